B0 refit: first routed and signed B0 revision
=============================================

Run 14 took the flow of commit 66fc25b from the final database of run 12
through every B0 stage to GDS at six threads, and ran the sign-off command
on ``signoff/loach_ptm_b0.toml``. Run 15 is one ``make signoff`` from an
empty build folder on commit 66fc25b at eight threads. It rebuilt the base
(SIGNOFF PASS, every own check passing, figures equal to run 12's) and took
B0 through detailed routing, where its figures equalled run 14's. It was
then stopped, and ``make signoff-b0 checks-b0 compare-pins`` went on in the
same build folder, first on commit 1915d40 and then on commit 6e202d3, whose
B0 ECO stages add the SLVT twins below. The content stamps held every
earlier stage, so only the B0 ECO, final, GDS and checking steps ran again.

.. image:: img/loach_ptm_b0_routed.png
   :alt: B0 revision of run 15, routed, M3 to M7

ECO and SLVT twins
------------------

The base's ECO stage found three setup misses at SS after the B0 detailed
route, repaired them and routed the block again, and left one.

.. code-block:: text

   before the ECO: 3 setup, 0 hold, 0 slew or load, 0 router violations
   nets rerouted: 59095
   worst setup slack (ps)       -1.8

The sign-off command read the same figure in run 14.

.. code-block:: text

   fail setup/func/SS: -0.001814 ns (at least 0), chain_slice[0].lane_slice[1].lane.predistort.amplitude_read[3]$_DFF_P_/QN
        to chain_slice[0].lane_slice[1].lane.predistort.phase_step[0]$_DFF_P_/D; 1 of 9707 endpoints miss

A further repair would mean another full route of about 40 minutes. An SLVT
twin keeps the footprint and pins of its LVT cell, so the B0 ECO stage now
ends by giving every LVT data cell on a path with less than 10 ps of setup
slack its twin, with the routed wires left as they are. On the ECO database
of run 14 it swapped 48 cells, took setup from -1.8 to +13.6 ps and left hold
at +5.8 ps.

The first form of that stage (commit 1915d40) wrote the database from the
session in which the base's ECO stage had extracted the repaired block.
Extraction drops the router's patches from the wires in memory, as the
base's ECO stage notes, and the sign-off command then read 20,758 faults in
its routing check and 22,636 DRC markers.

.. code-block:: text

   fail rules/Min_Area/M2: 14716 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 3983 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 20916 of 'enclosure of V1 by M2 on one side : 5nm'

The stage now picks the twins in that session and applies them by name to
the database that the base's ECO stage wrote before extracting (commit
6e202d3), and the B0 ECO, final and GDS steps of run 15 ran again.

Against the base
----------------

The sign-off command's figures of both revisions in run 15 are listed
below. The frozen check counts cells against the base's final database, tap
cells included: the refit removed the base's 2,034 taps and placed 1,572 on
the new rows.

.. table:: Base and B0 in run 15

   ========================================  ==============  ==============
   Figure                                    Base            B0
   ========================================  ==============  ==============
   Cells added, removed, resized, moved      -               1,954, 2,202,
                                                             57, 47,855
   Nets routed again                         -               60,058
   Placed cells                              59,047          58,799
   Cell area                                 7,268.79 um2    7,244.15 um2
   Worst setup, SS, func                     +5.3 ps         +13.6 ps
   Worst hold (FF)                           +4.5 ps         +3.7 ps
   Router faults, DRC markers                0, 0            0, 0
   Drop, VDD and VSS                         1.61%, 1.29%    1.65%, 1.29%
   Power on the workload                     76.5 mW         76.3 mW
   Starting utilization of the free area     49.53%          53.84%
   Wire length                               291,187 um      270,671 um
   Clock skew                                90.2 ps         160.7 ps
   Clock pin slew at TT                      29.9 ps         113.6 ps
   Port registers from the mean, SS          24.8 ps         64.8 ps
   Verdict                                   SIGNOFF PASS    SIGNOFF FAIL
                                                             (clocks, frozen)
   ========================================  ==============  ==============

The workload on each final netlist (gate simulation of the sign-off command)
gave 2,125.4 MS/s on both chains and latencies of 19 cycles on amplitude and
phase, in both revisions. The pin comparison passed: 131 west, 144 east and
48 notch pins unmoved, 119 south pins 5.400 um north in order. The own
checks of B0 passed the SLVT share (7.80%) and the scan shift through 17
chains, and failed the port clocks (64.8 ps at SS, SRAM clock pin slew
109.0 ps at TT); ``make views-b0`` failed its read-back on one arc (SS view
383.4 ps against 377.1 ps flat).

Clock tree
----------

The sign-off command found two faults of the clock tree in run 14.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.06477 ns (at most 0.04705), core_regs.staging_chain[0].staging[21]$_DFF_P_/CLK
        at 0.3248, mean 0.2601; 8 of 355 port registers over
   fail slew/func/TT: 113.57 ps (at most 60), chain_slice[0].lane_slice[1].lane.predistort.amplitude_product[2]$_DFF_P_/CLK;
        45 of 4562 pins over

The refit keeps the base's tree buffers and moves them with the other
cells. Under the chain 0 SRAMs the band takes a third of the rows, and the
spreading placement drew the sinks of some leaves out along that strip. The
leaf of ``amplitude_product[2]`` had its 13 sinks within 7 um of each other
and of its BUFx12 in the base. In B0 they span 112 to 196 um in x, and its
buffer stands at their east end. 26 clock nets span more than 60 um of
half-perimeter, against 23 in the base. The port registers of the register
port moved away from their own leaf buffers in the same way, and the mean
register latency at SS fell from 273.9 to 260.1 ps. Neither fault is
repaired in these runs. The remedy is to split such leaves and give the port
registers their leaves again after the spreading, before the repairs of the
place stage.

Pin order
---------

The ``pin_order`` item of the frozen check also failed.

.. code-block:: text

   fail pin_order: 7 changes: clk_core (was bottom edge after clk_reg, is bottom edge after pm_ch1_phase0[3]),
        pm_ch1_phase0[0] (was top edge after the corner, is bottom edge after clk_reg), ...

No pin moved but the south ones. The pin comparison found all 323 west,
east and notch pins unchanged and the 119 south pins 5.40 um north in
order. The four pins ``pm_ch1_phase0[0]`` to ``[3]`` lie on the upright
edge of the notch at y = 65.8 to 67.3 um. The check gives each pin the
nearest side of the die's bounding box. In the base that is the north side
(63.8 um away against 65.8 um), and in B0, whose box starts at y = 5.40 um,
the south side (60.4 um against 63.8 um), so these pins count as moved to
another edge and the pins after them as reordered. The item is listed in
``signoff/pending`` with a reason that starts with ``tool:``, and the pin
comparison stands in.

Clock leaves made again (run 16)
--------------------------------

Run 16 took the power grid database of run 14 through the place stage of
commit 6b5fec7 and the global route stage at four threads. The place stage now
mends the tree on the legal placement before its repairs, in three steps.

1. A clock gate or SRAM clock buffer more than 15 um from the centroid of its
   loads is moved onto it. The spreading had drawn the staging clock gate of
   chain 0 97 um from the tree buffer that it drives, so that its ICGx1 drove
   the wire and its flops arrived 89 ps after the mean, and had left the
   chain 0 SRAM clock buffers 27 to 31 um from their pins. Three cells moved.
2. A leaf whose register clock pins span more than 30 um, or whose buffer
   stands more than 15 um from their centroid, is cut by k-means into the
   fewest groups of at most 30 um. In the base only 7 of 459 register leaves
   span more than 30 um, the widest 43 um. The buffer keeps the group nearest
   to it, and every other group gets a BUFx12 of its own fed from the same
   net. 30 leaves were rebuilt, 25 of them split, with 31 new buffers.
3. Port registers more than 22 ps from their clock's mean get leaf buffers
   of their own, by the method of the base's clock tree stage. 12 were added,
   and the worst port register came from 63.0 to 21.9 ps. The step repeats
   about 40 lines of the base's clock tree stage, because the base's scripts
   stay as they are while B0 is built on them.

.. table:: B0 place and global route stages with and without the clock steps

   ==========================================  ============  ============  ============  ============
   Figure                                      Place,        Place,        Global        Global
                                               before        after         route,        route,
                                                                           before        after
   ==========================================  ============  ============  ============  ============
   Worst setup at SS                           +6.8 ps       +14.7 ps      -0.6 ps       +0.6 ps
   Worst hold                                  +10.0 ps      +9.9 ps       +10.0 ps      +10.0 ps
   Hold buffers                                868           863           -             98
   Worst register clock pin slew at TT         97.1 ps       24.7 ps       141.2 ps      29.8 ps
   Register clock pins over 60 ps              34            0             56            0
   Worst SRAM clock pin slew at TT             106.2 ps      38.8 ps       150.5 ps      41.2 ps
   Worst port register from the mean, SS       106.1 ps      22.3 ps       -             -
   ==========================================  ============  ============  ============  ============

The slews were read with the stage's parasitics (placement estimate, then
global routes), and the port registers with the placement estimate by the
own port clock check. The "before" slew and port figures come from an
earlier run of the same flow from an identical power grid database, whose
setup figures were +7.0 and -2.5 ps. Run 16 was not routed in detail nor
judged by the sign-off command, so the clock faults of run 15 stay open
until a whole run carries this stage.
