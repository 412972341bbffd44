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
``signoff-g1200`` and B0's final database, and B0's GDS was made after it
for its digests. Commit d9d648a changes no stage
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
B0 in the same run give neither warning. B0's ECO stage gives GRT-0304 twice,
on the input nets ``fe_ch0_i1[8]`` and ``fe_ch0_i1[13]`` during its hold
repair, which builds no tree from a route; its report reads +37.0 ps setup
and +4.7 ps hold, as in run 34.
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

After the stage's detailed route the twins of B0's ECO stage did the rest:

.. code-block:: text

   SLVT twins: 163 cells, setup -0.7 -> 10.1 ps, hold 3.7 -> 3.7 ps

The detailed route after the hold repair left setup at -0.7 ps on one
endpoint and hold at +3.7 ps (below the stage's 5 ps margin, above 0 ps);
the twins took setup to +10.1 ps and left hold where it was. The final stage
report reads +10.1 ps setup and +3.7 ps hold with its SPEF, 65,179
instances and 62.16% of the free area.

Own checks of the grade's B0 (``make checks-b0-g1200`` in the same folder):

.. code-block:: text

   PASS SLVT share 15.996% within 28%
   PASS port clocks SS: every port register within 24.2 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 55.0 ps
   PASS port clocks TT: every port register within 22.3 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 41.2 ps
   PASS port clocks FF: every port register within 21.0 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 34.3 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order

The first pin comparison is against B0 (every pin where B0 has it), the
second against the grade (the refit's rule). The pictures
``runs/img/loach_ptm_b0_g1200_placement.png`` and
``runs/img/loach_ptm_b0_g1200_routed.png`` are drawn from this build.

Sign-off of the grade's B0
--------------------------

``make signoff-b0-g1200 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in the same
folder:

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 336 s
           fail pin_order: 7 changes: clk_core (was bottom edge after clk_reg, is bottom edge after pm_ch1_phase0[3]), pm_ch1_phase0[0] (was top edge after the corner, is bottom edge after clk_reg), ... and 2 more
   SIGNOFF FAIL loach_ptm_b0_g1200 (not signed off): 27 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check but ``frozen`` passed, ``slack``, ``clocks``, ``routing``,
``drc``, ``lvs``, ``equiv``, ``ir``, ``bench`` and ``gatesim`` among them.
The one failed item is ``pin_order`` with the seven changes that B0 gives
(review finding R27): the grade's B0 is kept against the grade's final
database, which has the base's outline. The clone had no pending row for it
then, so the verdict was FAIL rather than OPEN. The row
``loach_ptm_b0_g1200:frozen:pin_order`` with a ``tool:`` reason is now in
``signoff/pending``, and the two pin comparisons above stand in. With
``--record`` the command added the grade's B0 rows to
``runs/signoff.csv``:

.. table:: Run 37, the grade's B0 against run 35's grade

   ===============================  ==============  ==============
   Figure                           Grade (run 35)  Grade's B0
   ===============================  ==============  ==============
   Setup at SS, func (ps)           +18.7           +10.1
   Worst hold (ps)                  +5.3 (FF)       +5.6 (FF)
   Power (mW)                       80.6            80.7
   Cell area (um2)                  7,744.59        7,649.88
   Die area (um2)                   26,274.4        25,193.2
   Wire length (um)                 251,179         275,609
   Throughput per chain (MS/s)      2,401           2,401
   Latency, amplitude and phase     19 and 19       19 and 19
   ===============================  ==============  ==============

Hold at the inputs, from sign-off's own hold reports of mode ``func``, which
list the ten worst paths of each corner in order of slack: +14.1 ps at SS
and +13.4 ps at TT (``scan_in[9]``, the worst path of either corner), and
+10.5 ps at FF (``reg_wdata[11]``, the seventh path; the six before it start
at flops). The grade's B0 meets hold at its inputs at every corner.

``signoff run signoff/loach_ptm_g1200.toml --release`` on run 37's grade
(``-j 4``, its own output folder):

.. code-block:: text

   SIGNOFF PASS loach_ptm_g1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clean clone has no locked folder beside it, so ``lock`` is not
applicable in run 37.

Not run
-------

``signoff run --release`` on the grade's B0, ``make views`` for either grade
revision, sign-off of B0 and the ECO 1 revisions in this build, and the skew
tree of section 25.4. The grade's B0's digests are in ``runs/product_digests.txt`` too; its ECO
stage may still change (review finding R26: hold is +3.7 ps in the flow
after the twins, under the stage's 5 ps margin, with +5.6 ps at sign-off).

Configuration found short after the run
---------------------------------------

Run in the working checkout, beside the locked folder, the ``lock`` check of
``signoff run signoff/loach_ptm_b0_g1200.toml`` failed: the configuration
included the grade's limits file through ``loach_ptm_g1200.common.toml``,
not the locked ``loach_ptm_b0_g1200.limits.toml`` of its own name. The two
files differ only in their comments, so the limits that run 37 judged were
the same; run 37's clone had no locked folder beside it, so its ``lock`` was
not applicable there. Each grade configuration now includes the limits file
of its name and the common settings, and ``--only lock`` passes on all six
configurations in the working checkout.

Readings on run 37's build after the record
-------------------------------------------

Run 37's build folder was then checked out at commit fc508c7, whose stage
inputs for these revisions are those that built it, and read again:

- ``make views-g1200 views-b0-g1200 THREADS=2``: both hand-off sets written
  and read back, "views: all checks passed" for each (Liberty views at SS,
  TT and FF at 833 ps, 634 arcs each; the grade's pin list against the
  base's and the grade's B0's against B0's, 444 pin names each; the grade
  B0's abstract at ORIGIN 0 -5.4 with its 125.82 um height).
- ``signoff run signoff/loach_ptm_b0_g1200.toml --only frozen``: SIGNOFF
  PARTIAL with ``frozen`` OPEN on ``pin_order`` alone, now that its
  ``tool:`` row is listed.
- ``signoff run signoff/loach_ptm_b0_g1200.toml --release -j 6``:
  SIGNOFF FAIL on ``frozen`` alone (28 passed; not applicable: lock,
  antenna, rebuilt, levels, faults). ``--release`` counts the ``tool:`` row
  as a failure, as it does B0's in release 1.1 (run 34).

Before that checkout, on commit 112ebe4's files, ``signoff run
signoff/loach_ptm_b0.toml --only frozen`` tried B0's ``tool:`` row again on
run 37's B0 with this machine's command (signoff 1.6d): the same seven
changes, OPEN.

Worst paths by unit of the grade's B0, from ``scripts/unit_paths.tcl`` run
by hand on run 37's build at SS with OCV and the 30 ps uncertainty: on its
place stage's database with the built tree and the placement estimate
(before closure), and on its final database with its SPEF (after):

.. table:: Run 37, the grade's B0, worst setup slack by unit (ps)

   ==============================  ==================  ==================
   Unit                            Place (estimate)    Final (extracted)
   ==============================  ==================  ==================
   predistorter, read to step      +5.9                +10.1
   predistorter, other             +34.6               +13.3
   CORDIC ranks                    -1.7                +11.7
   table address to SRAM           +119.2              +108.4
   table SRAM read                 not reported        not reported
   noise shaper loop               +316.1              +317.6
   noise shaper code               +5.4                +36.0
   encoder                         +254.3              +256.5
   alignment                       +39.8               +29.6
   control                         +103.3              +80.2
   input ports                     +236.6              +238.5
   output ports                    +125.9              +122.9
   ==============================  ==================  ==================

As for the grade, the script printed no path for the SRAM read; that row is
a gap of the script, not a pass. Skew on the ten worst setup paths
(``scripts/path_skew.tcl`` on the final database with its SPEF): 26.1 ps on
average, 9.0 to 49.6 ps a path, against the grade's 17.6 ps. Seven of the
ten part at a lane's root buffer (``clkbuf_0``) and three at a first-level
buffer (``clkbuf_1_1_0``). Why the refit raises the mean was not measured.

These are readings of run 37's products, not of a release run.
