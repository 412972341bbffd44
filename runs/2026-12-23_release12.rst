Release 1.2: run 39
===================

Run 39 is the release run of release 1.2 ("Loach-PTM Polar Transmit
Modulator", section 25): all six revisions built from empty build folders
on one commit, 10a94da, and judged by the sign-off command, signoff 1.6d.
Since the six take longer than a working session on this machine, the run
is the two make targets of that commit, each in a clean clone of its own
with an empty build folder in the machine's cache:

- folder A: ``make signoff-release11 THREADS=8 SIGNOFF_CORES=6
  SIGNOFF_JOBS=1 SIGNOFF_ARGS=--record``, which builds release 1.1 (the
  base, B0 and both ECO 1 revisions), signs them off and runs their own
  checks and pin comparisons;
- folder B: ``make signoff-grade`` with the same settings, which builds
  the grade ``loach_ptm_g1200`` and the grade's B0 ``loach_ptm_b0_g1200``,
  signs them off and runs their own checks.

Both started at 00:46 on 2026-12-23 and were stopped at the end of the
working session at 06:13, in ECO 1's route of the base (folder A) and in
the grade B0's ECO stage (folder B); make deleted the database of each
stopped stage. In the next session the same targets were started again in
both folders, and stopped by hand at once: their sign-off goals are phony
and had begun to judge the base and the grade a second time, which empties
each one's sign-off folder. Each folder then went on with the goals that
its target had left, at the same settings, the finished stages held by
their content stamps:

- folder A: ``make -k -j 1 signoff-eco1 signoff-b0-eco1 checks checks-b0
  checks-eco1 checks-b0-eco1 compare-pins``;
- folder B: ``make -k -j 1 signoff-b0-g1200 checks-grade-own
  signoff-g1200``;

and the base's sign-off, whose folder the second start had emptied, ran
again with its make recipe's command at five cores instead of six
(``signoff run signoff/loach_ptm.toml -j 5 --record --out
build/signoff/loach_ptm``). Every make goal of both targets
was therefore made once on commit 10a94da; no stage of either folder ran on
another commit. After the targets, each folder ran ``signoff run --release``
on its configurations, each with its own ``--out``, and the hand-off views,
the floorplan check and the grade's pin comparisons with the base and B0
(below).

Products against run 37
-----------------------

``make check-digests`` compared the final products of each folder with the
digests in ``runs/product_digests.txt``, written from run 37's build:

.. code-block:: text

   folder A, loach_ptm loach_ptm_b0:           PASS product digests: 8 products the same
   folder B, loach_ptm_g1200 loach_ptm_b0_g1200: PASS product digests: 8 products the same

``final.odb``, ``final.v``, ``final.gds`` and ``final.spef`` of the base,
B0, the grade and the grade's B0 are thus byte for byte run 37's (the GDS
and SPEF in the form that ``scripts/product_digests.py`` gives them, with
their dates blanked). Run 37's base and B0 sign-off figures are run 34's,
and the grade's are run 35's. The ECO 1 revisions had no digests before
this run; their patch and route printed run 34's lines on both starts
(the revision labels are added here):

.. code-block:: text

   registers: 4562 matched, 0 only in the database, 1 changed
   changed register: core_regs.acknowledge$_SDFFE_PN0P_
   patch: 4 new cells, 2 cells removed, 1 registers rewired
   base ECO 1, round 5: 24 nets to route, 59040 nets held
   base ECO 1, round 5: 0 violations against 0 other nets
   B0 ECO 1, round 3: 19 nets to route, 58716 nets held
   B0 ECO 1, round 3: 0 violations against 0 other nets
   changed registers after the patch: {max 310.5} {min 45.6}   (base ECO 1)
   changed registers after the patch: {max 251.1} {min 38.5}   (B0 ECO 1)

and their sign-off figures equal run 34's (below). The digests of all six
revisions of run 39 are now in ``runs/product_digests.txt``.

Sign-off
--------

The make targets printed:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_b0_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_g1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0_g1200 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

The base's line comes from its second sign-off run, at ``-j 5``; the first,
at ``-j 6`` in session one of the run, had printed the same line and had
its folder emptied by the second start.

The clean clones have no locked folder beside them, so ``lock`` is not
applicable there; ``signoff run --only lock`` on each of the six
configurations in the working checkout, beside the locked folder:
``lock`` passed on each (3, 2, 2, 2, 3 and 3 items in the order of the
revisions above). B0's and the grade B0's open item is ``pin_order`` of
``frozen`` with the same seven changes as in runs 26 to 37, the ``tool:``
rows of ``signoff/pending``, tried again in this run with signoff 1.6d.
With ``--record`` the command rewrote ``runs/signoff.csv`` in the clones
and changed no recorded figure of any revision.

``signoff run --release``, each configuration with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_b0_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_g1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0_g1200 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

These ran at ``-j 4`` each, two to four side by side.

The release bars admit no open item, so the ``tool:`` rows of B0 and the
grade's B0 fail there, on ``pin_order`` alone, as B0's does in release 1.1
(run 34).

Hold at the inputs of the grade's B0, from sign-off's hold reports, which
list the ten worst paths of each corner and mode: in ``func`` +14.1 ps at
SS (``scan_in[9]``), +13.4 ps at TT (``scan_in[9]``) and +10.5 ps at FF
(``reg_wdata[11]``, the seventh path; the six before it start at flops);
``shift`` gives the same input paths. The grade's B0 meets hold at its
inputs at every corner by sign-off's reading (section 25, finding 4).

Own checks
----------

Folder A (base, B0, base ECO 1, B0 ECO 1; the port-clock lines of TT and
FF passed and are left out but for their worst figure):

.. code-block:: text

   PASS SLVT share 6.221% within 28%
   PASS port clocks SS: every port register within 22.5 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.1 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   floorplan check passed
   PASS SLVT share 5.993% within 28%
   PASS port clocks SS: every port register within 24.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.2 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS SLVT share 6.221% within 28%
   PASS port clocks SS: every port register within 22.5 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.1 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   PASS SLVT share 5.992% within 28%
   PASS port clocks SS: every port register within 24.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.2 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order

Folder B (the grade, then the grade's B0):

.. code-block:: text

   PASS SLVT share 16.375% within 28%
   PASS port clocks SS: every port register within 22.4 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 54.2 ps
   PASS port clocks TT: every port register within 21.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 40.0 ps
   PASS port clocks FF: every port register within 20.7 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 33.0 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   floorplan check passed
   PASS SLVT share 15.996% within 28%
   PASS port clocks SS: every port register within 24.2 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 55.0 ps
   PASS port clocks TT: every port register within 22.3 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 41.2 ps
   PASS port clocks FF: every port register within 21.0 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 34.3 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order

The last line compares the grade's B0 with the grade (``make
compare-pins-b0-g1200``). The port-clock worst figures at TT and FF of
folder A: base 18.3 and 16.0 ps, B0 19.7 and 18.3 ps, base ECO 1 18.4 and
16.0 ps, B0 ECO 1 19.7 and 18.3 ps.

Views and the grade's pin comparisons
-------------------------------------

``make views-base views-b0`` and then ``make views-eco1 views-b0-eco1`` in
folder A, and ``make views-g1200 views-b0-g1200 checks-grade-reference
REFERENCE_BUILD=<folder A>/build`` in folder B (``THREADS=1``, ``make -j
2``), wrote the six hand-off sets, each Liberty view in a session of its own
corner, and read them back: "views: all checks passed" for each, with 39
ports and 634 arcs at SS, TT and FF, TT faster than SS and FF faster than
TT on all 242 clock-to-output arcs, each view within 0.4 ps of flat timing
on the checked output, each ``loach_ptm_func.sdc`` equal to its database's
own ``final.sdc``, and the abstracts at ``ORIGIN 0 0`` (base outline) and
``ORIGIN 0 -5.4`` with a height of 125.82 um (B0 outline). The largest
output pin capacitance is 0.29 fF on the base and its ECO, 0.30 fF on B0 and
its ECO, 0.57 fF on the grade (``pm_ch0_phase0[9]``) and 0.36 fF on the
grade's B0 (``pm_ch0_phase0[6]``). The pin lists hold the same 444 names:
B0's, the base ECO's and the grade's as the base's, the B0 ECO's and the
grade B0's as B0's. Flat timing against each view on ``clk_core`` to
``dac_ch0_therm0[0]``:

.. code-block:: text

   base        SS view 361.6 ps, flat 361.4 ps   FF view 212.9 ps, flat 212.8 ps
   B0          SS view 386.6 ps, flat 386.2 ps   FF view 224.3 ps, flat 224.1 ps
   grade       SS view 370.9 ps, flat 370.7 ps   FF view 220.7 ps, flat 220.6 ps
   grade's B0  SS view 411.5 ps, flat 411.3 ps   FF view 243.9 ps, flat 243.8 ps

The ECO revisions print the base's and B0's lines. ``make
checks-grade-reference`` compared the grade's pins with the base's of
folder A (``make compare-pins-g1200``) and the grade B0's with B0's (``make
compare-pins-b0-g1200-b0``):

.. code-block:: text

   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge

Figures
-------

From the ``report.json`` of each sign-off run (``python3
scripts/signoff_figures.py``):

.. table:: Run 39, sign-off figures of the six revisions

   =============================  =================  =================  =================  =================  =================  =================
   Figure                         Base               B0                 Base ECO 1         B0 ECO 1           Grade              Grade's B0
   =============================  =================  =================  =================  =================  =================  =================
   Verdict                        PASS               OPEN               PASS               PASS               PASS               OPEN
   clk_core period (ps)           941                941                941                941                833                833
   Setup at SS, func (ps)         +47.7              +37.0              +47.7              +37.0              +18.7              +10.1
   Setup at SS, shift (ps)        +685.2             +733.1             +685.2             +733.0             +602.4             +599.7
   Hold at SS, func (ps)          +10.7              +4.4               +10.6              +4.4               +10.0              +14.1
   Hold at TT, func (ps)          +9.7               +6.6               +9.7               +6.6               +10.0              +13.4
   Hold at FF, func (ps)          +5.6               +4.7               +5.6               +4.8               +5.3               +5.6
   Hold, worst over modes (ps)    +5.6               +4.4               +5.6               +4.4               +5.3               +5.6
   Clock skew (ps)                50.0               64.2               50.0               64.2               49.3               74.2
   Port registers from mean (ps)  22.5               24.1               22.5               24.1               22.4               24.2
   Clock pin slew at TT (ps)      26.2               26.9               26.3               26.9               31.3               32.7
   Static drop VDD                1.939%             1.920%             1.939%             1.920%             0.731%             0.763%
   Static drop VSS                1.645%             1.480%             1.645%             1.480%             0.760%             0.743%
   Power on the workload (mW)     75.76              75.89              75.76              75.89              80.65              80.71
   Synthesized cells              56,137             56,137             59,233             59,233             59,233             59,233
   Placed cells                   58,735             58,406             58,737             58,408             64,592             63,371
   Cell area (um2)                7,222.14           7,201.57           7,222.26           7,201.69           7,744.59           7,649.88
   Utilization (sign-off)         50.45%             52.55%             50.45%             52.55%             52.49%             54.38%
   Wire length (um)               236,425.6          251,075.0          236,531.6          251,124.1          251,179.0          275,609.2
   Vias                           507,789            525,390            508,017            525,481            553,601            575,975
   Throughput per chain (MS/s)    2,125.4 / 2,125.4  2,125.4 / 2,125.4  2,125.4 / 2,125.4  2,125.4 / 2,125.4  2,401.0 / 2,401.0  2,401.0 / 2,401.0
   Latency, amplitude / phase     19 / 19            19 / 19            19 / 19            19 / 19            19 / 19            19 / 19
   =============================  =================  =================  =================  =================  =================  =================

Every figure of the four release 1.1 revisions equals run 34's, the grade's
run 35's and the grade B0's run 37's. Against run 34's base, the grade
spends 29.0 ps of setup margin for 108 ps of period, holds +5.3 ps at FF
against +5.6 ps, drops 0.73% and 0.76% against 1.94% and 1.65% with its
denser M6 and M7 straps (section 25, finding 1), draws 80.65 against 75.76
mW, and has 64,592 placed cells against 58,735, 7.2% more cell area, 6.2%
more wire and 9.0% more vias. The own figures that the sign-off command
does not give:

.. table:: Run 39, own figures

   ===============================  ======  ======  ==========  ========  ======  ==========
   Figure                           Base    B0      Base ECO 1  B0 ECO 1  Grade   Grade's B0
   ===============================  ======  ======  ==========  ========  ======  ==========
   SLVT share                       6.22%   5.99%   6.22%       5.99%     16.38%  16.00%
   Port registers from mean, SS     22.5    24.1    22.5        24.1      22.4    24.2
   (ps)
   Ten worst paths, mean skew (ps)  13.9    -       -           -         17.6    26.1
   ===============================  ======  ======  ==========  ========  ======  ==========

The skew figures are ``scripts/path_skew.tcl``'s on runs 34, 35 and 37,
whose final databases run 39 rebuilt byte for byte for the grade and the
grade's B0 (digests); the script was not run again in run 39.

Worst paths by unit
-------------------

``scripts/unit_paths.tcl`` of commit 9bf7261, which searches the SRAM read
paths from the macros (the script before it drew them from the 20,000
worst endpoints and missed them on routed databases), run by hand on run
39's databases at SS with OCV and the 30 ps uncertainty: run 34's design
(run 39's base final database with its SPEF, timed with the grade's
constraints at 833 ps), the grade's ``detail_place.odb`` with ideal clocks
(before closure) and its final database with its SPEF (after), and the
grade B0's place stage database with the built tree and the placement
estimate (before) and its final database with its SPEF (after):

.. table:: Run 39, worst setup slack by unit at 833 ps (ps)

   ==========================  ============  ==========  ==========  ==========  ==========
   Unit                        Base, final   Grade,      Grade,      Grade B0,   Grade B0,
                               at 833 ps     placement   final       place       final
   ==========================  ============  ==========  ==========  ==========  ==========
   predistorter, read to step  -60.3         -17.3       +18.7       +5.9        +10.1
   table SRAM read             +237.7        +85.2       +248.0      +261.0      +247.5
   predistorter, other         -46.1         -6.2        +36.3       +34.6       +13.3
   table address to SRAM       +24.9         +214.0      +95.7       +119.2      +108.4
   CORDIC ranks                -30.6         -2.0        +28.2       -1.7        +11.7
   noise shaper loop           +304.3        +324.8      +325.7      +316.1      +317.6
   noise shaper code           -7.7          +6.5        +77.8       +5.4        +36.0
   encoder                     +200.6        +299.8      +256.0      +254.3      +256.5
   alignment                   -10.2         +54.9       +53.5       +39.8       +29.6
   control                     -12.0         +27.8       +86.8       +103.3      +80.2
   input ports                 +281.4        +317.9      +259.3      +236.6      +238.5
   output ports                +161.3        +161.5      +141.2      +125.9      +122.9
   ==========================  ============  ==========  ==========  ==========  ==========

Every row but the SRAM read equals the readings of plan section 25.2 and of
runs 35 and 37. With ideal clocks at placement the SRAM is clocked with the
flops, without its early tap, so its read path has less time there than
after the tree. The worst SRAM read path ends at the register file's read
data (``core_regs.read_data``), with 380 to 396 ps of logic.

Tool lines
----------

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
   note: 50472 markers lie in 18 rules that stock blocks break too, and are not judged
   note: the deck ran on 55 of the die's 273 windows; --seed draws others
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The DRC lines are those of the grade B0's ``--release`` run; each run drew
its own windows.

Not run
-------

``scripts/path_skew.tcl`` on run 39's databases, and the ECO 1 revisions'
worst paths by unit. The pictures of runs 34, 35 and 37 stand for run 39,
whose final databases of the base, B0, the grade and the grade's B0 are
byte for byte run 37's; they were not drawn again. The stage reports of
run 39 were not compared with earlier runs' line by line; the final
products were, by their digests.

Wall times
----------

Detailed routing of the grade's B0 took 3,871 s and its ECO stage 3,847 s
(8 threads, peak 18.9 GB); ECO 1's route took five rounds of 296 to 490 s on
the base and three of 241 to 422 s on B0; each sign-off run took 25 to 45
minutes at four to six cores, the longer ones side by side.
