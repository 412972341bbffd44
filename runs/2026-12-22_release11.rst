Release 1.1: run 34
===================

Run 34 is the release run of release 1.1: one ``make signoff THREADS=8
SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` from an empty build folder on commit
57a26ee, in a clean clone of that commit. It built release 1.0's base from
synthesis to GDS, B0 as the refit of the base's final database, ECO 1 on
each of the two final databases ("Loach-PTM Polar Transmit Modulator",
section 24), ran the sign-off command on all four revisions, the own checks
of each and the pin comparisons. The sign-off command is signoff 1.6d. The
whole ``make signoff`` took 154.5 minutes (``make -j 2``, eight threads a
flow stage, six cores a sign-off run). ``signoff run --release`` on the four
configurations, ``make views`` on the four revisions and ``make
check-floorplan`` then ran on the same build folder.

Release 1.0 rebuilt
-------------------

Commit 57a26ee leaves release 1.0's RTL, bench, model, constraints and the
base and B0 stages as they were at commit da0f03e, the commit of run 30,
release 1.0's release run. Run 34's products were compared with run 30's
build folder file by file:

.. table:: Run 34 against run 30

   ==============================  ===============================  ===============================
   Product                         Base                             B0
   ==============================  ===============================  ===============================
   ``final.odb``                   byte for byte the same           byte for byte the same
   ``final.v``                     byte for byte the same           byte for byte the same
   ``final.gds``                   the same, record by record,      the same, record by record,
                                   once the dates of the library    once the dates of the library
                                   and structure headers are        and structure headers are
                                   blanked                          blanked
   ``final.spef``                  the same but for its ``*DATE``   the same but for its ``*DATE``
                                   line                             line
   ``synth.v``                     the same but for the source      (the base's)
                                   paths in its ``src`` attributes
   ==============================  ===============================  ===============================

The GDS comparison was a one-off script outside the repository; it was
seen to report a difference between the base's and the base ECO's GDS.
So ``make gds`` and ``make b0`` on this commit rebuild release 1.0's
databases. The ECO 1 products of both revisions (``routed.odb``,
``eco.odb``, ``final.odb`` and ``final.v``) are byte for byte those of run
33, and their GDS record by record.

ECO 1 in run 34
---------------

The patch stage printed the same patch on both starts:

.. code-block:: text

   registers: 4562 matched, 0 only in the database, 1 changed
   changed register: core_regs.acknowledge$_SDFFE_PN0P_
   patch: 4 new cells, 2 cells removed, 1 registers rewired
   removed cell: _103468_ AND2x2_ASAP7_75t_L
   removed cell: _103467_ AO221x1_ASAP7_75t_L

The route stage needed five rounds on the base and three on B0:

.. code-block:: text

   round 1: 13 nets to route, 59051 nets held
   round 1: 7 violations against 6 other nets
   ...
   round 5: 24 nets to route, 59040 nets held
   round 5: 0 violations against 0 other nets
   round 1: 13 nets to route, 58722 nets held
   round 1: 5 violations against 5 other nets
   round 2: 18 nets to route, 58717 nets held
   round 2: 1 violations against 1 other nets
   round 3: 19 nets to route, 58716 nets held
   round 3: 0 violations against 0 other nets

The changed register's own slack in the flow, over the extracted wires:

.. code-block:: text

   loach_ptm_eco1/logs/apply.log:changed registers before the patch: {max 342.7} {min 46.2}
   loach_ptm_eco1/logs/routed_5.log:changed registers after the patch: {max 310.5} {min 45.6}
   loach_ptm_b0_eco1/logs/apply.log:changed registers before the patch: {max 275.6} {min 38.3}
   loach_ptm_b0_eco1/logs/routed_3.log:changed registers after the patch: {max 251.1} {min 38.5}

Sign-off
--------

``make signoff`` printed:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_b0_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0's open item is ``pin_order`` of ``frozen``, with the same seven changes
as in runs 26, 28 and 30 (``signoff/pending``). ``--record`` left
``runs/signoff.csv`` unchanged: every recorded figure of the four revisions
equals that of runs 30 and 33. ``signoff run --release``, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_b0_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars admit no open item, so B0's ``frozen`` fails there, on
``pin_order`` with the same seven changes, as in run 30.

The own checks, in the order of the four revisions (base, base ECO 1, B0,
B0 ECO 1; the port-clock lines at TT and FF are left out here and passed):

.. code-block:: text

   floorplan check passed
   PASS SLVT share 6.221% within 28%
   PASS port clocks SS: every port register within 22.5 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.1 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   PASS SLVT share 6.221% within 28%
   PASS port clocks SS: every port register within 22.5 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.1 ps
   floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   PASS SLVT share 5.993% within 28%
   PASS port clocks SS: every port register within 24.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.2 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order
   PASS SLVT share 5.992% within 28%
   PASS port clocks SS: every port register within 24.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.2 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   B0 floorplan check passed
   PASS pin comparison: 442 pins unmoved, 119 of them on the south edge

``make views`` built the hand-off sets of all four revisions, each Liberty
view in a session of its own corner, and read them back: all checks passed,
with 39 ports and 634 arcs at SS, TT and FF, no output over 0.29 fF on the
base and its ECO and 0.30 fF on B0 and its ECO (``reg_rdata[3]``), each view
within 0.4 ps of flat timing on the checked output, each
``loach_ptm_func.sdc`` equal to its database's own ``final.sdc``, and the
ECO revisions' sets with the same 444 pin names as their starts'. ``make
check-floorplan`` passed (51.49%, band 8.00%, B0 55.97%). ``make
eco1-on-release`` ran the ECO bench on release 1.0's RTL and run 34's
synthesized and final base netlists:

.. code-block:: text

   ok   bench: 10 runs pass, run/test=core_reset_short fail
   ok   gatesim: 20 runs pass, final/test=core_reset_short and synth/test=core_reset_short fail
   PASS eco1 on release: the new outcome fails on release 1.0 alone

Figures
-------

.. table:: Run 34, sign-off figures of the four revisions

   ===============================  ==============  ==============  ==============  ==============
   Figure                           Base            Base ECO 1      B0              B0 ECO 1
   ===============================  ==============  ==============  ==============  ==============
   Verdict                          PASS            PASS            OPEN            PASS
   ``--release``                    PASS            PASS            FAIL (frozen)         PASS
   Setup at SS, func (ps)           +47.7           +47.7           +37.0           +37.0
   Setup at SS, shift (ps)          +685.2          +685.2          +733.1          +733.0
   Hold at SS / TT / FF (ps)        +10.7 / +9.7    +10.6 / +9.7    +4.4 / +6.6     +4.4 / +6.6
                                    / +5.6          / +5.6          / +4.7          / +4.8
   Port registers from mean (ps)    22.5            22.5            24.1            24.1
   Clock skew (ps)                  50.0            50.0            64.2            64.2
   Clock pin slew at TT (ps)        26.2            26.3            26.9            26.9
   Static drop VDD / VSS            1.939% /        1.939% /        1.920% /        1.920% /
                                    1.645%          1.645%          1.480%          1.480%
   Wire length (um)                 236,425.6       236,531.6       251,075.0       251,124.1
   Vias                             507,789         508,017         525,390         525,481
   Placed cells                     58,735          58,737          58,406          58,408
   Cell area (um2)                  7,222.14        7,222.26        7,201.57        7,201.69
   Cells added / removed / resized  -               4 / 2 / 0       -               4 / 2 / 0
   Cells moved                      -               0               -               0
   Nets rerouted                    -               23              -               20
   Power on the workload (mW)       75.76           75.76           75.89           75.89
   Mutants, all / control           28 of 30 /      28 of 30 /      28 of 30 /      28 of 30 /
                                    19 of 20        19 of 20        19 of 20        19 of 20
   Throughput per chain (MS/s)      2,125.4         2,125.4         2,125.4         2,125.4
   ===============================  ==============  ==============  ==============  ==============

The B0 column's added, removed and moved cells in the sign-off report count
the refit against the base (1,518 added, 1,847 removed, 47,609 moved), not
an ECO, and are left out. Every figure equals run 30's for the base and B0
and run 33's for the ECO revisions. The pictures of runs 28, 30 and 33 stand
for run 34, whose databases are byte for byte theirs.

Not run
-------

The ECO stages contain no timing repair step; the change left margin, and
a miss would have failed sign-off.
