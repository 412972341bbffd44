# Loach-PTM

Loach-PTM is the transmit modulator of a 2x2 Wi-Fi 7 and handset transceiver.
Each of its two chains takes two I/Q samples per 1.0625 GHz cycle, converts
them to amplitude and phase in pipelined vectoring CORDICs, corrects both with
interpolated AM-AM and AM-PM tables held in eight 256x64 SRAMs, aligns
amplitude against phase, noise-shapes amplitude to 10 bits and drives 36
amplitude lines and a 12-bit phase word per sample. It is one flat ASAP7 block
with an outline notched at its northeast quarter.

![Routed block](runs/img/loach_ptm_routed.png)

![Placement by chain and unit](runs/img/loach_ptm_placement.png)

## Release 1.3

Release 1.3 is ECO 2: a functional change made on the final databases of
the four revisions that carry release 1.1's function, so that a register
port request whose `reg_ack` has risen is not taken again after a bridge
reset ("Loach-PTM Interface", section 4; "Loach-PTM Polar Transmit
Modulator", section 26; "Loach-PTM Design Review", R28). The bridge gains
one `clk_reg` scan flop, `request_done`, which `rst_reg_n` does not reset.
It is set while `reg_ack` is high, cleared while `reg_req` is low, and
blocks the take. The change lives in patches under `eco/eco2/` that make
applies, after ECO 1's, to a copy under `build/eco2/src`. The released RTL,
its bench and ECO 1's patches are unchanged, so make rebuilds releases 1.0
to 1.2 as they were, and those releases keep the old outcome.

Release 1.3 is built by run 41 (run record "Release 1.3: run 41"): ECO 2
made on the final databases of run 40's starts, which are byte for byte
run 39's, with the patch step of commit 359da82 and the route stage of
commit 53ffd76. All four revisions are signed off by signoff 1.6d. Run 41
ran the goals of `make signoff-release13` one by one in run 40's build
folder, not as that one target from an empty folder; the starts' final
products there equal run 39's by their digests.

| Revision | Start (final database) | `clk_core` | State (run 41) |
|---|---|---|---|
| `loach_ptm_eco2` | `loach_ptm_eco1` | 941 ps | SIGNOFF PASS (29 passed, 5 not applicable): setup +47.7 ps (func) and +686.6 ps (shift) at SS, hold +10.6, +9.7 and +5.6 ps at SS, TT and FF, drop 1.94% VDD and 1.65% VSS at 75.76 mW (estimate), 58,741 placed cells; `--release` SIGNOFF PASS (30 passed) |
| `loach_ptm_b0_eco2` | `loach_ptm_b0_eco1` | 941 ps | SIGNOFF PASS (29 passed): setup +37.0 ps (func) and +733.2 ps (shift), hold +4.4, +6.6 and +4.7 ps, drop 1.92% and 1.48% at 75.89 mW, 58,412 placed cells; `--release` SIGNOFF PASS (30 passed) |
| `loach_ptm_g1200_eco2` | `loach_ptm_g1200` | 833 ps | SIGNOFF PASS (29 passed): setup +18.7 ps (func) and +603.8 ps (shift), hold +10.0, +10.0 and +5.3 ps, drop 0.73% and 0.76% at 80.65 mW, 64,596 placed cells; `--release` SIGNOFF PASS (30 passed) |
| `loach_ptm_b0_g1200_eco2` | `loach_ptm_b0_g1200` | 833 ps | SIGNOFF PASS (29 passed): setup +10.0 ps (func) and +599.6 ps (shift), hold +14.1, +13.4 and +5.6 ps, drop 0.76% and 0.74% at 80.71 mW, 63,375 placed cells; `--release` SIGNOFF PASS (30 passed) |

Every own check passes on all four (SLVT share, port-register clocks at
SS, TT and FF, scan shift through 17 chains, floorplan check, every pin
where the start has it), and `make views-release13` wrote and read back the
hand-off sets of all four. `runs/product_digests.txt` holds the digests of
their final products with those of the six starts. Throughput and latency
are those of each start: 2,125.4 MS/s (941 ps) and 2,401 MS/s (833 ps) per
chain, 19 and 19 cycles.

The patch step (`eco/eco2_patch.py`) matches every register of the start's
database with the netlist of the patched RTL by random signatures, adds the
register that only the netlist has, and mends the 46 registers whose next
state changed at one database net, the take of a request, rebuilt from the
netlist's cells. It simulates the patched netlist again and stops unless
every register's next state equals the netlist's. Each revision gained five
cells: the flop as a scan twin, which joins chain 16 where it adds the
least wire, two gates of the take and two of the flop's next state; the old
take's AND5 is removed. New cells go on fill near their drivers, and every
net whose held wires overlap a new cell's own pin or obstruction shapes, or
come closer than the layer's minimum spacing, is routed again with the
touched nets (one net on ECO 1's base, two on the grade, three on the
grade's B0, none on B0). The route stage then routes again each neighbour
that its own check finds in a violation, for up to eight rounds; the stage
routed 20 to 34 nets on each revision.

ECO 2's bench adds the run `reg_reset_held`, which sweeps both failing cases
of a request held through a bridge reset (38 steps: the `rst_reg_n` fall
from before the take to after the acknowledge, the hold across the edge at
which the bridge takes requests again), and changes one step of
`reg_reset`, which now expects no second acknowledge of an ID read held
across the reset. All 16 bench items pass on the patched RTL and the four-
state reset simulation passes on it. `make eco2-on-eco1` finds `reg_reset_held` and `reg_reset` alone failing on ECO 1's RTL and on its synthesized and final netlists (10 other runs and 20 other gate simulations pass; runs 40 and 41).

## Release 1.2

Release 1.2 is a faster speed grade of release 1.1's function: `clk_core`
at 833 ps (1.2 GHz, 2.4 GS/s per chain), with the same outlines and pins
("Loach-PTM Polar Transmit Modulator", section 25). Its revisions are
`loach_ptm_g1200` (the base's outline) and `loach_ptm_b0_g1200` (the B0
refit of the grade). The grade has its own constraints
(`constraints/g1200/`), synthesis settings (`flow/config_g1200.mk`), grid
(`flow/g1200.tcl`: M6 and M7 straps at 5.4 um; M8 and M9 unchanged) and
sign-off configurations, and no RTL change.

Release 1.2 is built by run 39 of the run table (run record "Release 1.2:
run 39") on commit 10a94da: `make signoff-release11` and `make
signoff-grade THREADS=8 SIGNOFF_CORES=6 SIGNOFF_JOBS=1
SIGNOFF_ARGS=--record`, each from an empty build folder in a clean clone of
its own, then `signoff run --release` on all six configurations, `make
views` on all six revisions and `make checks-grade-reference`. Both targets
were stopped at the end of a working session and went on in the same
folders with the goals that they had left (the record lists them); every
goal was made once on commit 10a94da. The final products of the base, B0,
the grade and the grade's B0 are byte for byte those of run 37 (`make
check-digests`), and `runs/product_digests.txt` now holds the digests of
all six revisions of run 39. The commits after 10a94da change documents,
`signoff/pending`'s wording, the record scripts
(`scripts/signoff_figures.py`, `scripts/unit_paths.tcl`) and the rank tree
probe of run 38, none of them a stage input of the six revisions.

What is signed off:

- `loach_ptm_g1200`: SIGNOFF PASS (27 checks passed, 7 not applicable in
  the clean clone), `--release` SIGNOFF PASS (28 passed): setup +18.7 ps
  at SS at 833 ps (func), +602.4 ps (shift); hold +10.0, +10.0, +5.3 ps at
  SS, TT and FF; drop 0.73% VDD and 0.76% VSS; 80.65 mW; 2,401 MS/s per
  chain with 19 cycles on amplitude and phase. Its own checks pass: SLVT
  16.38%, port clocks (22.4 ps from the mean at SS), scan shift, the
  floorplan check, the pin comparison with the base (442 pins unmoved), and
  its views read back clean.
- Release 1.1 again: the base and both ECO 1 revisions SIGNOFF PASS and
  `--release` SIGNOFF PASS, with the figures of run 34, every own check
  passing and their views read back clean.

What is not signed off:

- `loach_ptm_b0_g1200`: SIGNOFF OPEN on its `pin_order` `tool:` row
  alone (27 passed), and `--release` SIGNOFF FAIL on that row alone (28
  passed), as B0 reads in release 1.1. The check finds the seven changes
  that it finds for B0, since the grade's B0 is kept against the grade's
  database on the base's outline; `make compare-pins-b0-g1200` (against
  the grade: 323 kept pins unmoved, 119 south pins 5.400 um north in
  order) and `make compare-pins-b0-g1200-b0` (against B0: 442 pins
  unmoved) stand in and pass. Every other check passed: setup +10.1 ps at
  SS at 833 ps, +599.7 ps (shift); hold +14.1, +13.4 and +5.6 ps at SS, TT
  and FF, at the inputs +14.1, +13.4 and +10.5 ps; drop 0.76% VDD and
  0.74% VSS; 80.71 mW; 2,401 MS/s per chain. Its own checks pass (SLVT
  16.00%, port clocks 24.2 ps at SS, scan shift, B0 floorplan check) and
  its views read back clean.
- B0 (release 1.0): SIGNOFF OPEN on its `pin_order` `tool:` row alone, as
  in run 34; `make compare-pins` stands in and passes.

The `tool:` rows of both were tried again in run 39 with signoff 1.6d and
gave the same seven changes. In the working checkout, beside the locked
folder, `signoff run --only lock` passes on all six configurations.

Answered findings of section 25: the drop (finding 1) is 0.73% and 0.76%
with the grade's grid; the tree that joins neighbouring predistorter ranks
below the lane's root (finding 2) is not built, by run 38 (run record "Rank
tree: run 38", section 25.9): it lifts the tree stage from -19.4 to -9.1 ps
but the global route stage's starting slack only from -9.8 to -8.3 ps,
where paths into `phase_step` bind, and its effect after detailed routing
is not measured; every timing report of the grade's stages after routing
reads the constraints over the extracted parasitics (finding 3); and the
grade's B0 meets hold at its inputs in every corner by sign-off's reading
(finding 4). Design review findings R21, R22, R23, R25 and R26 stay open
(Weaknesses); R24 and R27 are closed.

![Grade, routed (run 35)](runs/img/loach_ptm_g1200_routed.png)

![Grade, placement by unit (run 35)](runs/img/loach_ptm_g1200_placement.png)

![Grade's B0, routed (run 37)](runs/img/loach_ptm_b0_g1200_routed.png)

![Grade's B0, placement by unit (run 37)](runs/img/loach_ptm_b0_g1200_placement.png)

## Release 1.1

Release 1.1 is ECO 1: a functional change made on the routed databases of
both release 1.0 revisions, so that a high-half table write whose SRAM write
falls on the edge at which the core registers reset is performed once
("Loach-PTM Interface", section 4; "Loach-PTM Polar Transmit Modulator",
section 24). The revisions `loach_ptm_eco1` (on the base) and
`loach_ptm_b0_eco1` (on B0) carry the change; the base and B0 are release
1.0's databases and keep its function. The change lives in patches under
`eco/eco1/` that make applies to a copy under `build/eco1/src`.

Release 1.1 is built by run 34 of the run table (`runs/README.rst`, run
record "Release 1.1: run 34"): one `make signoff THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record` from an empty build folder on commit 57a26ee, which
built the base, B0 and both ECO revisions in 154.5 minutes. `signoff run
--release` on all four configurations, `make views` and `make
check-floorplan` then ran on the same build folder, and `make
eco1-on-release` found the ECO bench failing in `core_reset_short` alone on
release 1.0's RTL and run 34's base netlists. Timing, power and drop are the
sign-off command's own figures. The commits after 57a26ee change documents
and `signoff/pending`'s wording only.

Release 1.0 is rebuilt unchanged: run 34's base and B0 `final.odb` and
`final.v` are byte for byte run 30's, their GDS record by record once the
header dates are blanked, and their SPEF but for the date line. Since
commit da0f03e no file under `rtl/`, `flow/` or `constraints/`, no B0 stage
script, `b0.mk` or `design.json` has changed, and the Makefile only
includes `eco1.mk` in addition.

What is signed off:

- `loach_ptm_eco1`: SIGNOFF PASS (29 checks passed, 5 not applicable), and
  `signoff run --release`: SIGNOFF PASS (30 passed). Every own check passes,
  and its views read back clean.
- `loach_ptm_b0_eco1`: SIGNOFF PASS (29 passed), and `--release`:
  SIGNOFF PASS (30 passed). Its `pin_order` item compares B0 with B0 and
  passes, so it has no `tool:` row. Every own check passes, and its views read back clean.
- The base of release 1.0 again: SIGNOFF PASS, `--release` SIGNOFF PASS.

What is not signed off: B0, SIGNOFF OPEN on its `pin_order` tool row alone
(below, under release 1.0), with `make compare-pins` standing in; run 34
gave the same seven changes.

The ECO added 4 cells and removed 2 on each start, moved and resized none,
and routed 23 nets again on the base and 20 on B0: the touched nets and the
neighbours that the router's own check found against their new wires.
Setup, hold, port-register skew, drop and power are those of the start to
0.1 ps and at the reported digits. The ECO stages contain no timing repair
step, since none was needed (Weaknesses).

## Release 1.0

Release 1.0 is built by run 30 of the run table (`runs/README.rst`): one
`make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record` from an empty
build folder on commit da0f03e. It builds the base from synthesis to
sign-off, builds B0 as a refit of the base's final database, signs both off
and runs the own checks and the pin comparison. `signoff run --release`,
`make check-floorplan` and `make views` then ran on the same build folder.
The commits after da0f03e add ECO 1 and leave the flow of the base and B0
as it was (above): the figures below are run 30's, which run 34 gave
again on the same databases. Timing, power and
drop are the sign-off command's own figures. Paths and power that touch the
SRAMs rest on their typical-only model and are estimates. The run record
"B0 input hold: constraints read over the parasitics, release run 30"
compares run 30 with run 21 and run 28, the previous release runs.

What is signed off:

- Base: SIGNOFF PASS (28 checks passed, 6 not applicable), and
  `signoff run --release`: SIGNOFF PASS (29 checks passed). Every own check
  passes: the floorplan check (51.49% of the free area at the floorplan,
  target 51.5%), SLVT share, port-register clocks and SRAM clock slew at SS,
  TT and FF, scan shift through 17 chains, and the read-back of its views.
  Run 30's base is byte for byte run 28's.

What is not signed off, and what stands in:

- B0: SIGNOFF OPEN, not signed off (28 checks passed, 5 not applicable).
  The one open item is the `pin_order` item of `frozen`, which gives each
  pin the nearest side of the die's bounding box. B0's box starts 5.40 um
  higher, so the four notch pins `pm_ch1_phase0[0]` to `[3]`, which did
  not move, count as moved from the north to the south edge, and
  `clk_core`, `pm_ch1_phase0[4]` and `[10]` change neighbours with them:
  seven changes. It stands in `signoff/pending` with a `tool:` reason, the
  only row there. The own pin comparison (`make compare-pins`) stands in
  for it and passes: 323 pins of the west and east edges and the notch
  unmoved, 119 south pins moved 5.400 um north in order. `signoff run
  --release` gives SIGNOFF FAIL on `frozen` alone (29 checks passed), since
  the release bars admit no open item. Every own check of B0 passes, the floorplan check at
  55.97% (target 56%) included, and its views read back clean.

B0's hold at its inputs, missed by 2.4 ps in run 28, is met in run 30
(+4.4 ps at SS, +4.7 ps at FF): the ECO stage now reads the constraints
over the extracted parasitics, as sign-off does, so it saw the misses and
repaired them with 10 hold buffers ("Loach-PTM Polar Transmit Modulator",
section 21.3).

### Weaknesses

- ECO 2's patch step places new cells on fill near their drivers and
  routes again every held net with a wire or via rectangle that overlaps a
  new cell's pin or obstruction shape on its layer, or comes closer than
  that layer's minimum spacing. End-of-line and corner rules are not
  modelled there, and the route stage's own check lists only violations
  between two nets, so a held wire that breaks only such a rule against a
  new cell would first be seen at sign-off (none in run 41).

- ECO 2's patch step judges functions by random signatures, which can miss
  a difference that needs a rare input pattern such as the bridge's own
  address decode: its first grade patch left 33 registers on the old take,
  which sign-off's `equiv` proof found (run 40). The proof, not the patch
  step, is what shows a patched netlist equal to the RTL.
- `eco/eco2_patch.py` repeats about 60 lines of `eco/eco1_patch.py` (the
  cone builder and the sweep of dead cells), because `eco/eco1_patch.py` is
  a stage input of the released ECO 1 revisions and is kept as it is.
- Make processes started side by side in one build folder race on shared
  content stamps (run 40); the release targets run their goals in one make.

- The grade's B0 ECO stage leaves the resizer's setup repair out, because
  the repair stops on routes restored from stale guides (RSZ-0074 in runs
  35 and 36; run record "The grade's B0 ECO stage: run 37"). Its setup rests on the SLVT twins alone, and the stage does
  not fail when they leave setup short; sign-off does. In run 37 the flow
  read +3.7 ps of hold after the stage, under its 5 ps margin (sign-off
  +5.6 ps; review finding R26).
- The release runs take place in clean clones, where `lock` is not
  applicable; `signoff run --only lock` in the working checkout, beside
  the locked folder, passes on all six configurations (run 39).
- The grade's B0 global route stage times five nets whose routes, restored
  from guides, miss pins (GRT-0304, EST-0026 in run 37); their parasitics
  there are incomplete until the detailed route's extraction.
- The grade's setup margin is +18.7 ps at 833 ps; the ten worst paths give
  17.6 ps to skew, eight of them parting at a lane's root buffer. In the
  grade's B0 (+10.1 ps) they give 26.1 ps, and why the refit raises it was
  not measured.
- Design review findings of the grade that stay open, their fixes not made
  ("Loach-PTM Design Review", R21 to R26): the Vt stage swaps the tree
  stage's hold buffers and does not fail on a hold miss that its repair
  leaves (R21); the SRAM clock lead is still the 941 ps setting (R22); the
  denser M6 and M7 straps cover the whole core, not only the SRAM rows
  (R23); the refit has no setup budget on the grade (R25); and the grade
  B0's SLVT twins swap after the last hold repair with no margin kept
  (R26). Sign-off passed each case that they name, by the margins above.
- B0 and the grade's B0 lack SIGNOFF PASS for the sign-off command's
  `pin_order` rule (above); own pin comparisons stand in.
- The SRAM has a typical-only Liberty view. Every path, power and drop
  figure that touches it is an estimate, to be measured again with a
  characterized memory model ("Loach-PTM Integration Notes", section 9).
- The static drop on VDD is 1.94% of the supply in the base and 1.92% in
  B0, against 2%, at a chain 1 lane 1 SRAM: the margin rests on the SRAM
  power estimate and the 5 mW per SRAM of the specification. On the first
  outline it was 1.61%.
- Hold leaves +5.6 ps at FF in the base, inside the block, and +4.4 ps in
  B0, at a scan input. The chip must time hold at the block's inputs with
  its netlist and SPEF, not with the Liberty views alone ("Loach-PTM
  Integration Notes", section 5).
- With SS and FF loaded, the ECO and final stages count the port budgets
  from one register for both corners, while sign-off picks one for each
  corner; on run 28's B0 the flow read input hold up to 1.3 ps better than
  sign-off, inside the ECO stage's 5 ps hold margin. Up to commit 8784ec1
  the detailed route stage read the SDC before the SPEF, so its report read
  input hold optimistically (B0, run 30: +3.0 ps, where the ECO stage
  counted 7 misses); since then it reads them over the SPEF, as the ECO
  and final stages do (run 39 for every revision). It repairs nothing.
- The ten worst setup paths of the base give 5.3 to 23.1 ps of the period
  to skew after routing, 13.9 ps on average, against 8.4 ps in run 21. The
  tap feed of the port-register leaves is kept for the port registers and
  the slack, not for this skew, which it does not lower on this outline
  ("Loach-PTM Polar Transmit Modulator", section 19.5). A tree that joins the leaves of neighbouring
  predistorter ranks below the lane's root was probed on the grade (run
  38) and not built, since its gain is gone at global route (section 25.9).
- In release 1.0's databases a high-half table write whose SRAM write
  falls on the edge at which the core registers reset is performed again
  after the reset and refused with the sticky error ("Loach-PTM Design
  Review", R17; "Loach-PTM Interface", section 4). ECO 1 removes it in the
  ECO revisions.
- `rst_core_n` and `rst_reg_n` falling together lose an access that had
  reached the core, with no acknowledge, in all four revisions; the
  interface states it, and no RTL change was made ("Loach-PTM Design
  Review", R20).
- The ECO route stage routes again, besides the touched nets, every net
  that the router's own check finds in a violation with their new wires,
  because the router does not keep convex corner spacing against held
  wires: 11 neighbours on the base and 6 on B0 in runs 33 and 34, found in
  five and three rounds, and 5 to 16 on the ECO 2 revisions in run 41,
  found in three to six rounds, of the eight that the stage allows. Their
  wires are not the start's.
- The ECO stages have no timing repair step, where the specification of
  the change asks for sizing and buffering on the touched nets: none was
  needed, since the change left 310 ps of setup and 45 ps of hold on the
  changed register and every target holds, but a miss would stop at
  sign-off instead of being repaired.
- `flow/clock_leaves.tcl` and `flow/cts.tcl` keep one 7-line stretch of the
  same shape, the move of a tap buffer for the port-register leaves and for
  the SRAM clocks.

### Surviving mutants

The sign-off command's mutants check draws 30 mutants over all modules and
20 in control logic. Three survive, and no test can kill them, because none
changes an output under the interface's rules.

| Mutant | Change | Why no output changes |
|---|---|---|
| 10 | the reset of `history_valid` in `ptm_align` lost | A core reset must hold `rst_core_n` low for at least eight `clk_core` cycles. The valid bits that feed the four-deep history are reset at the first reset edge, and the open clock gate flushes the history within five edges, so every legal reset leaves the history empty either way. |
| 11 | the staging clock gate of chain 1 clocked on the inverted clock | The staging register then takes its word at the falling edge in the middle of the decode cycle instead of the rising edge at its end. The word changes only at rising edges and is read only by a later high-half write, so the same word is stored. The change is one of timing, which a zero-delay simulation cannot see. |
| 102 | the enable of chain 0's back-end clock gate stuck at 1 | The gate only saves power. A chain stops after its drain, when every back-end register holds a value that further clocking does not change (valids and residues 0, amplitudes 0, phase ranks loading only on valid), and the bench compares every output at every edge. |

The mutant that left the first stage of the core reset synchronizer without
its reset, a survivor of run 10's draw, is now killed by `core_reset_short`,
which checks the `clk_core` edge at which an access held through a core reset
takes effect.

### Targets

The grade `loach_ptm_g1200` (run 35, commit 8784ec1), against the grade's
limits: throughput 2,401 MS/s per chain (at least 2,400); latency 19 and 19
cycles on both chains; setup at SS at 833 ps +18.7 ps (func) and +602.4 ps
(shift); hold +10.0, +10.0, +5.3 ps at SS, TT and FF; port registers within
22.4 ps of the mean at SS; clock pin slew 31.3 ps; SLVT 16.38%; drop 0.73%
VDD, 0.76% VSS at 80.6 mW (estimate); 59,233 synthesized and 64,592 placed
cells; every pin where the base has it. `loach_ptm_b0_g1200` (run 37,
grade's B0 ECO stage of commit d9d648a): throughput 2,401 MS/s and latency
19 and 19 on both chains; setup +10.1 ps at SS; worst hold +5.6 ps at FF,
at the inputs +14.1, +13.4 and +10.5 ps at SS, TT and FF; port registers
within 24.2 ps of the mean at SS; SLVT 16.00%; 80.7 mW; 7,649.88 um2 of
cells on 25,193.2 um2; 323 kept pins unmoved and 119 south pins 5.400 um
north in order; sign-off open on `pin_order` alone.

The four release 1.1 columns of the table are run 34's on commit 57a26ee, the release run of release 1.1, repeated by run 39; the grade's are run 35's and the grade B0's run 37's, which run 39 (commit 10a94da, release 1.2) repeated figure for figure.
The base and B0 columns equal run 30's (release 1.0), whose databases run
34 rebuilt byte for byte.

| Target | Specification | Base | B0 | Base ECO 1 | B0 ECO 1 | Grade (runs 35, 39) | Grade B0 (runs 37, 39) | Source |
|---|---|---|---|---|---|---|---|---|
| Throughput per chain | 2,125 MS/s | 2,125.4 MS/s, both chains, on RTL and the final netlist | 2,125.4 MS/s, both chains, on the final netlist | 2,125.4 MS/s, both chains, on the patched RTL and both netlists | 2,125.4 MS/s, both chains, on the final netlist | 2,401 MS/s, both chains (at least 2,400 for the grade) | 2,401 MS/s, both chains | bench `workload`, sign-off `gatesim` (four starts each) |
| Latency, amplitude and phase | at most 24 cycles, equal | 19 and 19 on both chains | 19 and 19 on both chains | 19 and 19 on both chains | 19 and 19 on both chains | 19 and 19 on both chains | 19 and 19 on both chains | bench `workload`, sign-off `gatesim` |
| Setup at SS, 941 ps, 30 ps uncertainty, 5% OCV | slack >= 0 | +47.7 ps (func), +685.2 ps (shift) | +37.0 ps (func), +733.1 ps (shift) | +47.7 ps (func), +685.2 ps (shift) | +37.0 ps (func), +733.0 ps (shift) | at 833 ps: +18.7 ps (func), +602.4 ps (shift) | at 833 ps: +10.1 ps (func), +599.7 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.7, +9.7, +5.6 ps | +4.4, +6.6, +4.7 ps | +10.6, +9.7, +5.6 ps | +4.4, +6.6, +4.8 ps | +10.0, +10.0, +5.3 ps | +14.1, +13.4, +5.6 ps (inputs +14.1, +13.4, +10.5 ps) | sign-off `slack` |
| Port budgets | fe_ 330 ps, dac_ 375 ps, pm_ 470 ps, reg_ 4.0 ns | met; port registers within 22.5 ps of their clock's mean at SS (sign-off limit 47.05 ps, own 30 ps) | met; port registers within 24.1 ps of the mean at SS | met; within 22.5 ps of the mean at SS | met; within 24.1 ps of the mean at SS | met; port registers within 22.4 ps of the mean at SS | met; port registers within 24.2 ps of the mean at SS | sign-off `clocks`; `make checks`, `make checks-b0` |
| Clock pin slew at TT | at most 60 ps | 26.2 ps | 26.9 ps | 26.3 ps | 26.9 ps | 31.3 ps | 32.7 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 6.22% | 5.99% | 6.22% | 5.99% | 16.38% | 16.00% | `make check-slvt`, `make check-slvt-b0` |
| Starting utilization of the free area | 51.5% (base), 56% (B0) | 51.49% | 55.97% | as the base | as B0 | recorded, not targeted: 53.51% at the scan stage, 57.90% final | 61.38% at its floorplan, 62.16% final | floorplan checks |
| Static IR drop | within 2% per rail | 1.94% VDD, 1.65% VSS at 75.8 mW (estimate) | 1.92% VDD, 1.48% VSS at 75.9 mW (estimate) | 1.94% VDD, 1.65% VSS (estimate) | 1.92% VDD, 1.48% VSS (estimate) | 0.73% VDD, 0.76% VSS at 80.6 mW (estimate) | 0.76% VDD, 0.74% VSS at 80.7 mW (estimate) | sign-off `ir` |
| Size | about 50,000 cells | 56,137 synthesized, 58,735 placed | 56,137 synthesized, 58,406 placed | 59,233 synthesized (patched RTL), 58,737 placed | 59,233 synthesized, 58,408 placed | 59,233 synthesized, 64,592 placed | 59,233 synthesized, 63,371 placed | sign-off `size`, `placement` |
| Outline | bounding box at most 26,300 um2, northeast quarter notched (B0: band of 20 rows off the south edge) | 200.232 x 131.220 um, 26,274.4 um2 | 200.232 x 125.820 um, 25,193.2 um2 | as the base, 26,274.4 um2 | as B0, 25,193.2 um2 | as the base, 26,274.4 um2 | as B0, 25,193.2 um2 | sign-off `goals`, floorplan checks |
| Pins | B0: kept edges and notch unmoved, south pins straight north by the band | - | 323 kept pins unmoved, 119 south pins 5.400 um north in order | 442 pins where the base has them | 442 pins where B0 has them | 442 pins where the base has them (`make compare-pins-g1200`) | 442 pins where B0 has them; against the grade 323 kept pins unmoved, 119 south pins 5.400 um north in order (`make compare-pins-b0-g1200-b0`, `make compare-pins-b0-g1200`) | `make compare-pins` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS; every own check passes | SIGNOFF OPEN: `frozen` open on pin order alone (`tool:` row); `--release` SIGNOFF FAIL on it alone; every own check passes | SIGNOFF PASS; `--release` SIGNOFF PASS; every own check passes | SIGNOFF PASS; `--release` SIGNOFF PASS; every own check passes | SIGNOFF PASS; `--release` SIGNOFF PASS (runs 37 and 39); every own check passes | SIGNOFF OPEN: `frozen` open on pin order alone (`tool:` row, run 39); `--release` SIGNOFF FAIL on it alone (28 passed); every own check passes | `make signoff`, `signoff run --release` |

Release 1.3's revisions against the same targets (run 41, commits 359da82
and 53ffd76; the grade's columns against the grade's limits):

| Target | Specification | Base ECO 2 | B0 ECO 2 | Grade ECO 2 | Grade B0 ECO 2 | Source |
|---|---|---|---|---|---|---|
| Throughput per chain | 2,125 MS/s (grade: 2,400) | 2,125.4 MS/s, both chains | 2,125.4 MS/s | 2,401 MS/s | 2,401 MS/s | sign-off `bench`, `gatesim` |
| Latency, amplitude and phase | at most 24 cycles, equal | 19 and 19 on both chains | 19 and 19 | 19 and 19 | 19 and 19 | sign-off `gatesim` |
| Setup at SS, 30 ps uncertainty, 5% OCV | slack >= 0 | +47.7 ps (func), +686.6 ps (shift) at 941 ps | +37.0 ps, +733.2 ps at 941 ps | +18.7 ps, +603.8 ps at 833 ps | +10.0 ps, +599.6 ps at 833 ps | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.6, +9.7, +5.6 ps | +4.4, +6.6, +4.7 ps | +10.0, +10.0, +5.3 ps | +14.1, +13.4, +5.6 ps | sign-off `slack` |
| Port budgets | fe_ 330 ps, dac_ 375 ps, pm_ 470 ps, reg_ 4.0 ns | met; port registers within 22.5 ps of their clock's mean at SS | met; 24.1 ps | met; 22.4 ps | met; 24.2 ps | sign-off `clocks`, `make checks-release13` |
| Clock pin slew at TT | at most 60 ps | 26.3 ps | 26.9 ps | 31.3 ps | 32.7 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 6.22% | 5.99% | 16.37% | 16.00% | `make checks-release13` |
| Static IR drop | within 2% per rail | 1.94% VDD, 1.65% VSS at 75.76 mW (estimate) | 1.92%, 1.48% at 75.89 mW | 0.73%, 0.76% at 80.65 mW | 0.76%, 0.74% at 80.71 mW | sign-off `ir` |
| Size | about 50,000 cells | 56,457 synthesized (ECO 2's RTL), 58,741 placed | 58,412 placed | 64,596 placed | 63,375 placed | sign-off `size`, `placement` |
| Outline and pins | as the start | 26,274.4 um2; 442 pins unmoved | 25,193.2 um2; 442 pins unmoved | 26,274.4 um2; 442 pins unmoved | 25,193.2 um2; 442 pins unmoved | sign-off `goals`, `frozen`, `make checks-release13` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | `make signoff-release13`, `signoff run --release` |

Power of the base is 75.8 mW on the workload at TT. Of it, 11.8 mW is the
standard cells' (clock tree 2.7, sequential 3.8, combinational 5.4), and
63.9 mW the macros'. The macro figure is the SRAMs' own Liberty power on the
workload, 23.9 mW for eight, plus the 5 mW for each SRAM that the
specification sets for IR and the locked limits add to every instance
(`power.macro_mw`), 40.0 mW in all.

## Status

What is closed and open is listed below, from run 34 on commit 57a26ee
(and, for the grade's rows and release 1.2, run 39 on commit 10a94da, which
rebuilt runs 35 and 37's grade products byte for byte, and for ECO 2 and
release 1.3, run 41 on commits 359da82 and 53ffd76 over run 40's starts),
the release run of release 1.1, which rebuilt run 30's release 1.0
databases (commit da0f03e) byte for byte. The RTL was frozen at commit
3a18787 and changed once after the freeze, at commit cbff81a, for design
review R16; ECO 1 and ECO 2 change it only through `eco/eco1/rtl.patch` and
`eco/eco2/rtl.patch`. The outline
was derived again on the netlist of that RTL: 200.232 x 131.220 um with its
100.116 x 65.610 um notch, and B0 gives up the 20-row (5.40 um) band.

| Item | State |
|---|---|
| Specification, interface, design review (R1 to R20) | written; R1 and R16 to R20 closed (R17 in the ECO 1 revisions) |
| Reference model and RTL cross-check | 0 mismatches |
| RTL | frozen at 3a18787, changed after the freeze at cbff81a for R16 ("Loach-PTM Polar Transmit Modulator", section 22) |
| Testbench, eleven runs | all pass, on Verilator seeds 1 to 30 too |
| Coverage, mutants | 373 of 373 lines, 155 of 155 branches; mutants 28 of 30 and 19 of 20, survivors listed above |
| Gate simulation | 22 of 22 on the synthesized and the final netlist of each revision |
| Outline | derived again at 51.49% and 55.97% ("Loach-PTM Polar Transmit Modulator", section 14.1); both floorplan checks pass |
| Base layout and sign-off | run 34 (and run 30) from an empty build folder: SIGNOFF PASS; `--release`: SIGNOFF PASS |
| Base own checks | floorplan, SLVT share, port-register clocks and SRAM clock slew, scan shift and four-state reset pass; views read back clean |
| B0 refit | built by `make b0` from the base's final database ("Loach-PTM Polar Transmit Modulator", section 23); its spreading holds the clock tree since commit 8ee7693, which cured the port-register skew of run 26 |
| B0 sign-off | SIGNOFF OPEN in run 34 (and run 30): 28 checks passed, `frozen` open on `pin_order` (a `tool:` row), 5 not applicable; hold at the inputs, missed in run 28, met since the ECO stage reads the constraints over the SPEF (commit da0f03e) |
| B0 own checks | floorplan check (55.97%), SLVT share 5.99%, port clocks (24.1 ps at SS), scan shift through 17 chains and the pin comparison pass; views read back clean |
| B0 pin order | open with a `tool:` reason, run again in run 34 (seven changes, named in `signoff/pending`); `make compare-pins` passes |
| Hand-off views | `make views` built the sets of all four revisions in run 34 and read them back: all pass (largest output pin capacitance 0.29 fF on the base and its ECO, 0.30 fF on B0 and its ECO) |
| Skew on the worst setup paths | recorded before and after the tap feed ("Loach-PTM Polar Transmit Modulator", section 19.5); not lowered after routing |
| Release 1.0 | built by run 30 on commit da0f03e, rebuilt byte for byte by run 34: base signed off (SIGNOFF PASS, `--release` PASS); B0 SIGNOFF OPEN on the `tool:` row alone, with `make compare-pins` standing in |
| ECO 1 specification and review | interface and plan give the new outcome for the ECO revisions and keep release 1.0's; the fix was reviewed before its RTL patch (R17 to R20), and R20's wording is in the interface |
| ECO 1 bench | patched bench: `core_reset_short` sweeps the core reset across a high half with either bank active, `reg_reset` sweeps both resets; passes on the patched RTL, and `make eco1-on-release` finds `core_reset_short` alone failing on release 1.0's RTL, synthesized and final netlists |
| ECO 1 layout | `make eco1` and `make b0-eco1` on the final databases of the base and B0 (run 34, as runs 32 and 33): 4 cells added, 2 removed, none moved or resized; 23 and 20 nets rerouted |
| ECO 1 sign-off | both revisions SIGNOFF PASS and `--release` SIGNOFF PASS in run 34; every own check passes; views of both built and read back |
| Release 1.1 | built by run 34 on commit 57a26ee: both ECO revisions signed off; release 1.0 rebuilt byte for byte; B0 SIGNOFF OPEN on the `tool:` row alone |
| 1.2 GHz grade, `loach_ptm_g1200` | run 39 (release 1.2), as runs 35 and 37: SIGNOFF PASS at 833 ps (+18.7 ps setup, +5.3 ps hold at FF, 0.76% drop); own checks pass; `--release` SIGNOFF PASS (runs 37 and 39); views written and read back (run 39) |
| 1.2 GHz grade, `loach_ptm_b0_g1200` | run 39 (release 1.2), byte for byte run 37's with the ECO stage of commit d9d648a (no resizer setup repair, which stopped on RSZ-0074 in runs 35 and 36): SIGNOFF OPEN on `frozen` `pin_order` alone (its `tool:` row), `--release` SIGNOFF FAIL on it alone (28 passed); every other check passes (+10.1 ps setup, +5.6 ps hold); own checks and both pin comparisons pass; views written and read back |
| ECO 2 specification and review | interface, plan (section 26) and design review R28 give release 1.3's outcome for a request held after its `reg_ack` and keep releases 1.0 to 1.2's |
| ECO 2 bench | `reg_reset_held` and the changed `reg_reset` step pass on the patched RTL (16 of 16 items) with the four-state reset simulation; `make eco2-on-eco1` finds those two runs alone failing on ECO 1's RTL, synthesized and final netlists (run 40) |
| ECO 2 layout and sign-off | run 41: all four ECO 2 revisions SIGNOFF PASS and `--release` SIGNOFF PASS (30 passed); every own check passes; views of all four written and read back; product digests committed |
| Release 1.3 | built by run 41 on commits 359da82 and 53ffd76 over run 40's starts: all four ECO 2 revisions SIGNOFF PASS and `--release` SIGNOFF PASS; every own check passes; views of all four read back clean; digests of all ten revisions in `runs/product_digests.txt` |
| Release 1.2 | built by run 39 on commit 10a94da (two make targets, each from an empty build folder): the grade and release 1.1's base and ECO revisions SIGNOFF PASS and `--release` SIGNOFF PASS; B0 and the grade's B0 SIGNOFF OPEN on their `pin_order` `tool:` rows alone, with the own pin comparisons standing in; every own check passes; views of all six read back clean |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the cross-check of the RTL against the model, the
four-state reset simulation (on the RTL and on ECO 2's patched RTL) and the
test of the view check, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks on the RTL, its `lock`, `design` and `bench`
checks on the ECO 1 and ECO 2 sources, the flow through global placement
with the floorplan check, and `signoff run --early` on the placed database. The main targets are listed
below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/loach_ptm/synth.v` |
| `make place` | placed database, `build/loach_ptm/detail_place.odb` |
| `make gds` | every stage to `final.odb`, `final.gds`, `final.v`, `final.spef`, `final.sdc` and the abstract LEF |
| `make b0` | the B0 refit from the base's final database to `build/loach_ptm_b0/final.gds` |
| `make eco1`, `make b0-eco1` | ECO 1 on the base's and B0's final databases, to `build/loach_ptm_eco1/final.gds` and `build/loach_ptm_b0_eco1/final.gds` |
| `make eco1-on-release` | the ECO bench on release 1.0's RTL and netlists, expected to fail in `core_reset_short` alone |
| `make eco2`, `make b0-eco2`, `make g1200-eco2`, `make b0-g1200-eco2` | ECO 2 on the final databases of ECO 1's base and B0 and of the grade and its B0, to `build/loach_ptm_eco2/final.gds` and so on |
| `make eco2-on-eco1` | ECO 2's bench on ECO 1's RTL and netlists, expected to fail in `reg_reset_held` and `reg_reset` alone |
| `make signoff-release13` | the four ECO 2 revisions signed off, with their own checks and `eco2-on-eco1`, building their starts on the way (`SIGNOFF_JOBS` make jobs side by side) |
| `make checks-release13`, `make views-release13` | the own checks and the hand-off views of the four ECO 2 revisions |
| `make reset-xsim-eco2`, `make signoff-rtl-eco2` | the four-state reset simulation and the sign-off command's `lock`, `design` and `bench` checks on ECO 2's patched sources |
| `make views` | each revision's hand-off set in `build/REVISION/views` (`loach_ptm`, `loach_ptm_b0`, `loach_ptm_eco1`, `loach_ptm_b0_eco1`, `loach_ptm_g1200`, `loach_ptm_b0_g1200` and the four ECO 2 revisions): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin list and clock insertion delay, read back |
| `make signoff` | every sign-off check on the ten revisions (release 1.1's four, the grade's two and the four of ECO 2), the own checks on each and the pin comparisons |
| `make checks`, `make checks-b0`, `make checks-eco1`, `make checks-b0-eco1` | SLVT share, port-register clocks with the SRAM clock lead and slew, and scan shift on each revision's final views; the floorplan check of each revision (the base's on its global placement); for the ECO revisions, the pin comparison against the start |
| `make compare-pins` | the base-to-B0 pin comparison, report in `build/loach_ptm_b0/reports/pins.rpt` |
| `make test-layout-checks` | the tests of the own checks that need routed blocks, each on bad inputs |
| `make flow-ci` | flow through global placement and the floorplan check |
| `make g1200`, `make b0-g1200` | the 1.2 GHz grade from synthesis, and its B0 refit from the grade's final database, to `build/loach_ptm_g1200/final.gds` and `build/loach_ptm_b0_g1200/final.gds` |
| `make signoff-release11`, `make signoff-grade` | the release run in two parts, each from an empty build folder of one commit: the base, B0 and both ECO 1 revisions; the grade and its B0 with every own check that reads the grade alone (`SIGNOFF_JOBS` make jobs side by side, 2 by default) |
| `python3 scripts/signoff_figures.py NAME=report.json ...` | the sign-off figures of several runs side by side as a table for a run record, from each run's `report.json` |
| `make checks-grade-reference REFERENCE_BUILD=<folder>/build` | the grade's pin comparisons with the base's and B0's final databases in the folder named (this one's `build` by default) |
| `make rank-tree-probe-g1200`, `make rank-tree-judge-g1200` | the rank tree probe and judgement run of section 25.9 on a grade build without the join (`RANK_PROBE_DB`, `RANK_JUDGE_START`) |
| `make write-digests`, `make check-digests` | digests of the final products of the revisions named in `DIGEST_REVISIONS` written to `runs/product_digests.txt`; every revision that the list names compared with the build folder |
| `make test` | model tests, cross-check, reset simulation, view-check test, product digest test, sign-off figure table test |
| `make ci` | everything CI runs |

`build/` holds every product. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes.

## Tools

The project needs these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (ASAP7 platform) | synthesis flow, floorplan to routing, Liberty views; OpenSTA (`sta`) reads the views back |
| Yosys with the slang front end | synthesis |
| Verilator 5 | testbench and cross-check |
| Icarus Verilog | four-state reset simulation, scan shift simulation |
| KLayout | layout picture and GDS, with the database's wire rectangles drawn in again |
| Python 3 with pytest | model and its tests |

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | models of the SRAM macro and the clock gate cell |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, cross-check harness, own checks and their cases |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the OpenROAD stages |
| `eco/` | B0 refit stages on the base's final database; ECO 1 and ECO 2 stages and, in `eco/eco1/` and `eco/eco2/`, their RTL and bench patches and design files |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures, sign-off figures and product digests |
