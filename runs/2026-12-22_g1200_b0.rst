The grade's B0 ECO stage: run 37
================================

Run 37 started as one ``make signoff THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` from an empty build folder, in a clean clone of
commit 112ebe4, on a new machine. Its detailed routing took about three
times as long as in run 35 (the grade's detailed route stage 4,204 s against
1,397 s, its ECO stage 3,639 s against 1,322 s), so a whole run would not
have ended within the session. The run was therefore stopped by hand once
the base had been signed off and the grade's final database written, while
the ECO 1 route of the base and the grade's B0 outline stage were running.
The same build folder then went on with the grade's B0 ECO stage of commit
d9d648a (``eco/b0_g1200_eco.tcl``, "Loach-PTM Polar Transmit Modulator",
section 25.8) put into the clone by hand, with ``make -k -j2 THREADS=8
SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` on the grade's B0 GDS,
``signoff-g1200`` and B0's final database. Commit d9d648a changes no stage
script or stamp of the other revisions, so the stages of the base, the grade
and B0 in this folder are those of commit 112ebe4 either way.

Not run in run 37: the ECO 1 revisions, sign-off of B0, ``signoff run
--release`` on any configuration, ``make views``, the own checks and the
pictures. It is a closure run of the grade's B0, not a release run.

Base and grade
--------------

.. code-block:: text

   SIGNOFF PASS loach_ptm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_g1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the sign-off command rewrote ``runs/signoff.csv`` and
changed no row of either revision: their figures are those of run 35 (the
base's also those of run 34). The grade's stage reports give the same
slacks as run 35 at every stage (ECO stage: setup +18.7 ps, hold +4.8 ps).
The final products of both are kept as digests in
``runs/product_digests.txt`` (``make write-digests``), so that a later build
can show with ``make check-digests`` that it made them byte for byte; run 35's
folder is gone, so run 37's products were not compared with its files.

The grade's B0
--------------

The B0 stages before the ECO stage gave the figures of run 35:

.. table:: Run 37, the grade's B0 by stage

   ==============  =========  ===========  =========  ===============  ========
   Stage           Instances  Utilization  WNS (ps)   Hold (ps)        Wall (s)
   ==============  =========  ===========  =========  ===============  ========
   floorplan       -          -            -          -                791
   place           64,811     61.86%       -1.7       +9.8             297
   global_route    65,175     62.16%       -16.8      +10.0            356
   detail_route    65,175     62.16%       -4.1       -10.9 (1)        3,667
   ==============  =========  ===========  =========  ===============  ========

Its global route stage logs how a route comes to miss pins. The stage's
setup repair (191 endpoints at the start, RSZ-0062 at the end) undoes the
moves that do not pay, and the global router restores each touched net's
route from its guides. Fourteen restores on five nets found pins that the
guides no longer covered:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _018090_. The following pins are not covered: _068489_/B _068473_/B _068470_/B ...
   [WARNING EST-0026] Missing route to pin _068470_/B in net _018090_.

The parasitics estimate then found no route to 23 pins of two of those nets
(92 warnings EST-0026). The global route stages of the base, the grade and
B0 in the same run give neither warning, nor does any ECO stage of run 37.
The ECO stage of runs 35 and 36 stopped on the same kind of route: the net
``_001522_`` reached one of its three loads (RSZ-0074).

The grade's B0 ECO stage of commit d9d648a leaves the resizer's setup repair
out. Its log:

.. code-block:: text

   before the ECO: 3 setup, 1 hold, 0 slew or load, 0 router violations
   setup repair by the resizer left out: the SLVT twins close setup
           0 |       0 |       0 |            0 |    +0.0% | -10.904 | -10.904 | chain_slice[0].lane_slice[1].lane.predistort.gain_step[0]$_DFF_P_/SI
       final |       0 |       4 |            0 |    +0.0% |   5.302 |   0.000 | chain_slice[1].lane_slice[1].lane.predistort.entry_read[22]$_DFF_P_/SI
   nets rerouted: 63695

Hold was repaired with four buffers to +5.3 ps, and every signal and clock
net was routed again, as in every ECO stage that repairs.

A probe of the SLVT twins alone, on the detailed route database with its
SPEF and without the hold buffers (a session script outside the
repository), swapped 201 cells and took setup from -4.1 to +10.4 ps with
hold unchanged at -10.9 ps; it shows that the paths short after the B0
refit still had LVT cells to swap, against the concern of review finding
R25.
