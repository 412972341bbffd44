1.2 GHz grade: runs 35 and 36
=============================

Run 35 is one ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
from an empty build folder on commit 8784ec1, in a clean clone of that
commit. It built release 1.1's four revisions as run 34 did, and the grade
``loach_ptm_g1200`` from synthesis at 833 ps to GDS with the grade's
constraints, grid and settings ("Loach-PTM Polar Transmit Modulator",
section 25), and took the grade's B0 through the B0 stages to detailed
routing. The sign-off command is signoff 1.6d. The whole ``make signoff``
took 158.8 minutes and stopped with an error: the ECO stage of the grade's
B0 stopped on RSZ-0074, so ``signoff-b0-g1200`` and ``checks-b0-g1200`` were
not made. Every other target of ``make signoff`` was made. Run 36 took the
grade's B0 ECO stage twice more, each with a changed ECO script that was not
kept (below).

Not run in run 35 or after it: ``signoff run --release`` on any
configuration, ``make views``, and ``make check-floorplan`` on the base
revisions. The release 1.1 databases were not compared byte for byte with
run 34's, whose build folder was on a machine that is gone; their sign-off
figures were compared (below).

Release 1.1 again
-----------------

.. code-block:: text

   SIGNOFF PASS loach_ptm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_b0_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clean clone has no locked folder beside it, so ``lock`` is not
applicable here; in the working checkout ``signoff lock`` passes. With
``--record`` the sign-off command rewrote ``runs/signoff.csv`` and changed no
row of the four revisions: their recorded figures are run 34's. B0's open
item is again ``pin_order`` of ``frozen`` with the same seven changes (the
``tool:`` row of ``signoff/pending``, tried again as asked).

The grade
---------

.. code-block:: text

   SIGNOFF PASS loach_ptm_g1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS SLVT share 16.375% within 28%
   PASS port clocks SS: every port register within 22.4 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 54.2 ps
   PASS port clocks TT: every port register within 21.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 40.0 ps
   PASS port clocks FF: every port register within 20.7 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 33.0 ps
   floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   SCAN SHIFT PASS: 17 chains, 624 shift cycles

The grade's stages, each stage's own report (ideal clocks and placement
parasitics up to ``detail_place``, the built tree from ``cts``, global route
parasitics at ``global_route``, the extracted parasitics from
``detail_route``):

.. table:: Run 35, the grade by stage

   ==============  =========  ===========  =========  =========  ===============
   Stage           Instances  Utilization  WNS (ps)   TNS (ps)   Hold (ps)
   ==============  =========  ===========  =========  =========  ===============
   floorplan       61,151     51.03%       +53.7      0          -15.0 (128)
   global_place    63,747     55.15%       -85.5      -2,121.9   -8.0 (125)
   repair_place    64,245     55.52%       -7.9       -31.7      +10.3
   detail_place    64,245     55.52%       -17.3      -177.7     +10.4
   cts             66,427     57.81%       -19.4      -211.4     +10.0
   vt_swap         66,427     57.81%       +17.3      0          +10.0
   global_route    66,506     57.89%       +0.2       0          +10.0
   detail_route    66,506     57.89%       +18.5      0          -2.5 (1)
   eco             66,510     57.90%       +18.7      0          +4.8
   ==============  =========  ===========  =========  =========  ===============

Placement ended 17.3 ps short of 833 ps with ideal clocks, within the 5% of
the period that section 25 allows, with no overflow at global route. The
clock tree took 2.1 ps more; the Vt stage's SLVT twins took setup to +17.3
ps (16.4% SLVT cells). The ECO stage repaired the one hold miss of the
detailed route and routed every net again (1,322 s).

Worst paths by unit, from ``scripts/unit_paths.tcl`` on the grade's
``detail_place.odb`` with ideal clocks (before) and on ``final.odb`` with
its SPEF (after), at SS with OCV and the 30 ps uncertainty:

.. table:: Run 35, worst setup slack by unit (ps)

   ==============================  ==================  ==================
   Unit                            Placement (ideal)   Final (extracted)
   ==============================  ==================  ==================
   predistorter, read to step      -17.3               +18.7
   predistorter, other             -6.2                +36.3
   CORDIC ranks                    -2.0                +28.2
   table address to SRAM           +214.0              +95.7
   table SRAM read                 +360.1              not reported
   noise shaper loop               +324.8              +325.7
   noise shaper code               +6.5                +77.8
   encoder                         +299.8              +256.0
   alignment                       +54.9               +53.5
   control                         +27.8               +86.8
   input ports                     +317.9              +259.3
   output ports                    +161.5              +141.2
   ==============================  ==================  ==================

The script printed no path for the SRAM read at the final stage; that row
is a gap of the script on the routed database, not a pass. Sign-off's
``slack`` check times every path and passed.

Skew on the ten worst setup paths (``scripts/path_skew.tcl`` on the final
database with its SPEF): 17.6 ps on average (run 34's base: 13.9 ps), 8.6 to
24.6 ps a path. Eight of the ten part at the root buffer of chain 0 lane 1's
tree (``clkbuf_0``) and two at a first-level buffer of lane 0. The tree that
joins neighbouring predistorter ranks below the lane's root was not built
(README, Weaknesses).

The grade's B0
--------------

Run 35 took the grade's final database through the B0 stages:

.. table:: Run 35, the grade's B0 by stage

   ==============  =========  ===========  =========  ===============  ========
   Stage           Instances  Utilization  WNS (ps)   Hold (ps)        Wall (s)
   ==============  =========  ===========  =========  ===============  ========
   place           64,811     61.86%       -1.7       +9.8             143
   global_route    65,175     62.16%       -16.8      +10.0            145
   detail_route    65,175     62.16%       -4.1       -10.9 (1)        1,575
   ==============  =========  ===========  =========  ===============  ========

Its ECO stage found 3 setup and 1 hold miss and stopped at the start of the
setup repair:

.. code-block:: text

   before the ECO: 3 setup, 1 hold, 0 slew or load, 0 router violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'chain_slice\[0\].lane_slice\[1\].lane.predistort.amplitude_read\[3\]$_DFF_P_/QN'
     and net '_001522_' at grid (105165, 10245): found route to 1 pins, expected 3

Run 36 tried the stage twice more, each time with a change to
``eco/b0_eco.tcl`` that applied to the grade's B0 alone:

1. Setup repair without the buffering moves (``-skip_buffering``): the move
   list became UnbufferMove, SizeUpMove, SwapPinsMove, CloneMove, and the
   same error came at the same net.
2. A full global route of every net, with the global route stage's layer
   adjustment, before the stage's incremental global route: the same error.

Neither change was kept. The net has four pins in the compressed south part
(y 9.75 to 10.6 um), above the B0 die's south edge at 5.40 um; its driver
and loads are placed and its wires and guides exist. The cause is not yet
found. B0 (release 1.0) has the same die origin and its ECO stage repaired
hold only, with no setup repair. So the grade's B0 has no final database, no
sign-off and no own checks in this record.

Figures
-------

.. table:: Run 35, sign-off figures of the grade against run 34's base and B0

   ===============================  ==============  ==============  ==============
   Figure                           Base (run 34)   B0 (run 34)     Grade
   ===============================  ==============  ==============  ==============
   Verdict                          PASS            OPEN            PASS
   ``clk_core`` period (ps)         941             941             833
   Setup at SS, func (ps)           +47.7           +37.0           +18.7
   Setup at SS, shift (ps)          +685.2          +733.1          +602.4
   Hold at SS / TT / FF (ps)        +10.7 / +9.7    +4.4 / +6.6     +10.0 / +10.0
                                    / +5.6          / +4.7          / +5.3
   Clock skew (ps)                  50.0            64.2            49.3
   Port registers from mean (ps)    22.5            24.1            22.4
   Clock pin slew at TT (ps)        26.2            26.9            31.3
   Ten worst paths, mean skew (ps)  13.9            -               17.6
   Static drop VDD / VSS            1.939% /        1.920% /        0.730% /
                                    1.645%          1.480%          0.760%
   Power on the workload (mW)       75.76           75.89           80.65
   SLVT share                       6.22%           5.99%           16.38%
   Synthesized cells                56,137          56,137          59,233
   Placed cells                     58,735          58,406          64,592
   Cell area (um2)                  7,222.14        7,201.57        7,744.59
   Utilization (sign-off)           50.45%          52.55%          52.49%
   Wire length (um)                 236,425.6       251,075.0       251,179.0
   Vias                             507,789         525,390         553,601
   Throughput per chain (MS/s)      2,125.4         2,125.4         2,401
   Latency, amplitude / phase       19 / 19         19 / 19         19 / 19
   ===============================  ==============  ==============  ==============

The drop is the sign-off command's worst case over the 0.7 V supply (VDD
5.11 mV, VSS 5.32 mV): the grade's M6 and M7 straps at 5.4 um
(``flow/g1200.tcl``) carry the SRAMs' current, which the base's 10.8 um
grid brought to 1.94%. The grade's power is 80.65 mW, of which 66.89 mW is
macro power (the SRAMs' Liberty power at 1.2 GHz and the limits' 5 mW per
SRAM) and 1.22 mW leakage at the sign-off command's power corner.
Utilization here is the sign-off command's figure; the own utilization
figure over the free area is the stage report's 57.90%.

Tool lines
----------

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
   note: 51407 markers lie in 18 rules that stock blocks break too, and are not judged
   note: the deck ran on 59 of the die's 294 windows; --seed draws others

Pictures: ``runs/img/loach_ptm_g1200_placement.png`` (final placement by
unit) and ``runs/img/loach_ptm_g1200_routed.png`` (GDS), both of run 35.
