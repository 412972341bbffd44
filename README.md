# Loach-PTM

Loach-PTM is the transmit modulator of a 2x2 Wi-Fi 7 and handset transceiver.
Each of its two chains takes two I/Q samples per 1.0625 GHz cycle, converts
them to amplitude and phase in pipelined vectoring CORDICs, corrects both with
interpolated AM-AM and AM-PM tables held in eight 256x64 SRAMs, aligns
amplitude against phase, noise-shapes amplitude to 10 bits and drives 36
amplitude lines and a 12-bit phase word per sample. It is one flat ASAP7 block
with an outline notched at its northeast quarter.

![Routed block](runs/img/loach_ptm_routed.png)

## Release state

Release 1.0 is built by run 21 of the run table (`runs/README.rst`): one
`make signoff THREADS=8 SIGNOFF_CORES=6` from an empty build folder on
commit 498fccb, which builds the base from synthesis to sign-off, builds B0
as a refit of the base's final database, signs both off and runs every own
check and the pin comparison. The figures below come from that run, and the
hand-off views (`make views`) of both revisions were built from its
databases. Timing, power and drop are the sign-off command's own figures.
Paths and power that touch the SRAMs rest on their typical-only model and
are estimates. The base of run 21 is byte for byte that of run 19, the first
release run; its B0 differs by the floorplan change of commit 3fef027, which
keeps the cells of west and east pins at their height.

- Base: SIGNOFF PASS (28 checks passed, 6 not applicable), and
  `signoff run --release`: SIGNOFF PASS (29 checks passed). Every own check
  passes but the starting utilization, and its views read back clean.
- B0: SIGNOFF OPEN, not signed off (28 checks passed, 5 not applicable). The
  one item open is the `pin_order` item of the `frozen` check, which gives
  each pin the nearest side of the die's bounding box: B0's box starts
  5.40 um higher, so four notch pins that did not move count as moved to the
  south edge. It stands in `signoff/pending` with a `tool:` reason, and the
  own pin comparison stands in for it and passes. signoff 1.6d, run again in
  run 21, gives the same result. `signoff run --release`: SIGNOFF FAIL on
  `frozen` alone (29 checks passed), since the release bars admit no open
  item. Every own check passes but the starting utilization, and its views
  read back clean (largest output pin capacitance 0.59 fF).
- Open own items: the starting utilization of both revisions (49.53% against
  51.5%, 53.84% against 56%).

Release 1.0 is therefore not complete: B0 lacks SIGNOFF PASS, for a fault of
the sign-off command's check, and both revisions miss their starting
utilization.

| Target | Specification | Base | B0 | Source |
|---|---|---|---|---|
| Throughput per chain | 2,125 MS/s | 2,125.4 MS/s, both chains, on RTL and the final netlist | 2,125.4 MS/s, both chains, on the final netlist | bench `workload`, sign-off `gatesim` (four starts each) |
| Latency, amplitude and phase | at most 24 cycles, equal | 19 and 19 on both chains | 19 and 19 on both chains | bench `workload`, sign-off `gatesim` |
| Setup at SS, 941 ps, 30 ps uncertainty, 5% OCV | slack >= 0 | +5.3 ps (func), +679.0 ps (shift) | +19.5 ps (func), +688.3 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +9.0, +6.8, +4.5 ps | +9.5, +7.4, +2.6 ps | sign-off `slack` |
| Port budgets | fe_ 330 ps, dac_ 375 ps, pm_ 470 ps, reg_ 4.0 ns | met; port registers within 24.8 ps of their clock's mean (sign-off limit 47 ps, own 30 ps) | met; port registers within 28.2 ps of the mean | sign-off `clocks`; `make checks`, `make checks-b0` |
| Clock pin slew at TT | at most 60 ps | 29.9 ps | 27.4 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 8.04% | 7.74% | `make check-slvt`, `make check-slvt-b0` |
| Starting utilization of the free area | 51.5% (base), 56% (B0) | 49.53%: missed, open | 53.84%: missed, open | floorplan check |
| Static IR drop | within 2% per rail | 1.61% VDD, 1.29% VSS at 76.5 mW (estimate) | 1.65% VDD, 1.29% VSS at 76.3 mW (estimate) | sign-off `ir` |
| Size | about 50,000 cells | 56,137 synthesized, 59,047 placed | 56,137 synthesized, 58,652 placed | sign-off `size`, `placement` |
| Outline | 208.332 x 129.600 um, notched (B0: band of 20 rows off the south edge) | 26,999.8 um2 bounding box | 208.332 x 124.200 um, 25,874.8 um2 | sign-off `goals` |
| Pins | B0: kept edges and notch unmoved, south pins straight north by the band | - | 323 kept pins unmoved, 119 south pins 5.400 um north in order | `make compare-pins` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; every own check passes but the utilization | SIGNOFF OPEN on `frozen` (pin order, `tool:` row); every own check passes but the utilization | `make signoff` |

Power of the base is 76.5 mW on the workload at TT. Of it, 12.6 mW is the
standard cells' (clock tree 2.9, sequential 3.9, combinational 5.8), and
63.9 mW the macros'. The macro figure is the SRAMs' own Liberty power on the
workload, 23.9 mW for eight (2.86 mW internal and 0.13 mW leakage each, from
`power/instances.tsv` of the sign-off run), plus the 5 mW for each SRAM that
the specification sets for IR and the locked limits add to every instance
(`power.macro_mw`), 40.0 mW in all.

## Status

What is closed and open is listed below. The RTL was frozen at commit
3a18787 and changed once after the freeze, at commit cbff81a, for design
review R16. The base outline stays at 208.332 x 129.600 um with its
104.166 x 64.800 um notch, and B0 gives up the 20-row (5.40 um) band.

| Item | State |
|---|---|
| Specification, interface, design review (R1 to R16) | written; R1 and R16 closed |
| Reference model and RTL cross-check | 0 mismatches |
| RTL | frozen at 3a18787, changed after the freeze at cbff81a for R16 (plan, section 22) |
| Testbench, eleven runs | all pass, on Verilator seeds 1 to 30 too |
| Coverage, mutants | 373 of 373 lines, 155 of 155 branches; mutants 28 of 30 and 19 of 20, survivors listed below |
| Gate simulation | 22 of 22 on the synthesized and the final netlist of each revision |
| Base layout and sign-off | run 21 from an empty build folder: SIGNOFF PASS, final database byte for byte that of runs 15, 18 and 19; `--release`: SIGNOFF PASS |
| Base own checks | SLVT share, port-register clocks and SRAM clock slew, scan shift and four-state reset pass; floorplan check open on the utilization; views read back clean |
| Starting utilization | open in both revisions: 49.53% against 51.5%, and 53.84% against 56% for B0 (records `runs/2026-12-20_synthesis_fix.rst`, `runs/2026-12-20_b0_placement.rst`) |
| B0 refit | built by `make b0` from the base's final database (plan, section 23); run 21 |
| B0 sign-off | SIGNOFF OPEN in run 21: 28 checks passed, `frozen` open on `pin_order` only (a `tool:` row), 5 not applicable; `--release`: SIGNOFF FAIL on `frozen` alone |
| B0 clock tree | closed: leaves made again in the place stage; clock pin slew 27.4 ps at TT, port registers within 28.2 ps of the mean in run 21 (record `runs/2026-12-21_release.rst`) |
| B0 own checks | SLVT share 7.74%, port clocks (28.2 ps at SS, SRAM clock pin slew 53.9 ps at SS), scan shift through 17 chains and the pin comparison pass; utilization open |
| B0 pin order | open with a `tool:` reason (signoff 1.6d gives the same result in run 21); `make compare-pins` passes |
| Pin comparison | PASS: 131 west, 144 east, 24 and 24 notch pins unmoved, 119 south pins moved 5.400 um north in order |
| Hand-off views | `make views` builds both revisions' sets and reads them back; both pass on run 21 (largest output pin capacitance 0.48 fF base, 0.59 fF B0; view against flat timing within 0.2 ps) |
| Release 1.0 | built by run 21; not complete while B0 lacks SIGNOFF PASS (a `tool:` row) and both revisions miss their starting utilization |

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

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the cross-check of the RTL against the model, the
four-state reset simulation and the test of the view check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the
RTL, the flow through global placement with the floorplan check, and
`signoff run --early` on the placed database. The main targets are listed
below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/loach_ptm/synth.v` |
| `make place` | placed database, `build/loach_ptm/detail_place.odb` |
| `make gds` | every stage to `final.odb`, `final.gds`, `final.v`, `final.spef`, `final.sdc` and the abstract LEF |
| `make b0` | the B0 refit from the base's final database to `build/loach_ptm_b0/final.gds` |
| `make views` | each revision's hand-off set in `build/loach_ptm/views` and `build/loach_ptm_b0/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin list and clock insertion delay, read back |
| `make signoff` | every sign-off check on both revisions, the own checks on both and the pin comparison |
| `make checks`, `make checks-b0` | SLVT share, port-register clocks with the SRAM clock lead and slew, and scan shift on each revision's final views; the B0 floorplan check |
| `make compare-pins` | the base-to-B0 pin comparison, report in `build/loach_ptm_b0/reports/pins.rpt` |
| `make test-layout-checks` | the tests of the own checks that need routed blocks, each on bad inputs |
| `make flow-ci` | flow through global placement and the floorplan check |
| `make test` | model tests, cross-check, reset simulation, view-check test |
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
| `eco/` | B0 refit stages on the base's final database |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
