Release runs: B0 clock tree and port nets, one run of both revisions
====================================================================

Run 17 took B0 through every stage, at four threads, with the clock steps of
commit 6b5fec7 and the port cells held by commit b3ce7e4, on the base final
database of run 15. Run 18 is one ``make signoff`` from an empty build folder
on commit b3ce7e4 at eight threads; it stopped at the B0 final stage on a
race in the make rules, and went on in the same folder on commit db7c482.
Run 19 is one ``make signoff`` from an empty build folder on commit db7c482
at eight threads. Run 20 tried a change of the B0 floorplan stage on B0
alone. Run 21 is one ``make signoff`` from an empty build folder on commit
498fccb at eight threads, which carries that change: it is the release run.
The sign-off command is signoff 1.6d.

.. image:: img/loach_ptm_b0_routed.png
   :alt: B0 revision of run 21, routed, M3 to M7

Port nets of B0 (run 17)
------------------------

The B0 views of run 15 failed their read-back on one arc.

.. code-block:: text

   FAIL SS clk_core -> dac_ch0_therm0[0]: view 383.4 ps, flat 377.1 ps

The view's table for that output gives 377.6 ps at the 10 fF load of the
read-back, in line with flat timing, but the view also gives the output a
pin capacitance of 2.27 fF, which the read-back adds to the load: the table
at 12.27 fF gives 383.4 ps. ``write_timing_model`` takes that capacitance
from the port net inside the block, whose wire the arc already includes, so
a parent counts it twice. In the base the largest such capacitance is
0.48 fF; in run 15's B0 41 outputs carried over 1 fF, ``scan_out[1]``
18.15 fF. The spreading step of the refit had drawn the port buffers along
their inner nets, up to 112 um from their pins.

.. code-block:: text

   112.004 {scan_out[1]} _104574_/Y 129.708 5.5
    86.168 {scan_out[9]} _104582_/Y 170.508 5.5
    54.176 clk_core clkbuf_0_clk_core/A 104.172 5.5

(distance from the pin in um, port, farthest cell on its net, pin x and y,
from run 15's B0 final database)

Commit b3ce7e4 holds the 348 cells on port nets in the compressed part
during the spreading, where the compression has already moved them north
with the south pins. The view check gained a test of every output's pin
capacitance against 1 fF, which fails on run 15's B0 views and passes on the
base's. Run 17 then took B0 through every stage from the final database of
run 15 at four threads.

.. table:: B0 stages of run 17

   ==========================  ===========  ==========  =====================
   Stage                       Setup, SS    Hold        Note
   ==========================  ===========  ==========  =====================
   floorplan (spreading)       +64.5 ps     +10.6 ps    run 15: +63.9 ps
   place (clock steps)         +15.3 ps     +9.4 ps     22 leaves made again,
                                                        15 split, 16 port
                                                        register buffers
   global route                +0.1 ps      +10.0 ps    no overflow
   detailed route              +13.5 ps     +4.6 ps     0 router violations
   ECO                         +13.5 ps     +4.6 ps     nothing to repair,
                                                        0 SLVT twins
   ==========================  ===========  ==========  =====================

The stage figures are the flow's own, with the stage's parasitics. The cells
on port nets ended within 6 um of their pins. ``signoff run --only
clocks,slack`` on run 17's B0 passed both.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 239 s
   FAIL  clocks       16 of 18 items passed, 562 s
         fail pending/port_skew*: nothing fails under the pending row loach_ptm_b0:clocks:port_skew*: remove the row
         fail pending/slew*: nothing fails under the pending row loach_ptm_b0:clocks:slew*: remove the row

The two rows were removed from ``signoff/pending`` (commit 7a4bfca). The
clock pin slew is 28.3 ps at TT (limit 60) and the port registers lie within
27.0 ps of the mean at SS (limit 47.05).

Chain record race (run 18)
--------------------------

Run 18 rebuilt the base (SIGNOFF PASS, 28 checks passed, figures equal to
run 12's, so ``--record`` left ``runs/signoff.csv`` unchanged) and took B0
to its ECO stage, where the final stage stopped.

.. code-block:: text

   Error: final.tcl, 45 scan chain record differs: traced {0 0 0 {chain_slice[0].lane_slice[0].lane.cordic.x_rank[2][11]$_DFF_P_}},
          recorded {0 0 0 {chain_slice[0].lane_slice[1].lane.sample_i[14]$_DFF_P_}}

The scan stitch stage writes the chain record, and the clock tree stage
writes it again when it stitches the chains in leaf order. The rule named
only the first, so with ``make -j 2`` the B0 copy of the record was taken at
23:43, after the scan stitch stage, and the clock tree stage rewrote the
base's record at 23:47. Commit db7c482 makes the record wait for the clock
tree stage. ``make -k -j 2 signoff-b0 checks checks-b0 compare-pins`` then
went on in the same folder on commit db7c482; the content stamps held every
stage before the B0 final stage. B0's sign-off verdict was SIGNOFF OPEN, with
only the ``frozen`` check's ``pin_order`` item open (29 checks passed).

``make views`` on run 18 passed on the base. On B0, the comparison with flat
timing now passes within 2.2 ps at SS (391.1 against 388.9 ps), but two
outputs still carry more than 1 fF.

.. code-block:: text

   FAIL loach_ptm_SS.lib: 2 of 242 outputs carry over 1 fF, such as dac_ch0_therm0[12] at 1.03 fF

Their buffers serve east pins in the compressed part. The compression moved
them north (4.3 um for ``dac_ch0_therm0[12]``) while the east and west pins
stay, and the hold of b3ce7e4 keeps them there, up to 6 um from their pins. Keeping the cells of
east and west pins at their base height would cure it; that has not been
run, and the item stays in ``signoff/pending`` (``b0_views``).

Pin order with signoff 1.6d
---------------------------

The ``pin_order`` item was run again with signoff 1.6d on run 15's B0 and
gave the same seven changes as before; the notch pins ``pm_ch1_phase0[0]``
to ``[3]`` did not move (pin comparison below). The row stays in
``signoff/pending`` with its ``tool:`` reason.

First release run (run 19)
--------------------------

Run 19 is one ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
from an empty build folder on commit db7c482. It ran from 01:54 to 04:25
UTC, with other runs beside it. Its final databases of both revisions are
byte for byte those of run 18, so runs 18 and 19 give the same figures.

.. code-block:: text

   SIGNOFF PASS loach_ptm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order
   PASS SLVT share 7.744% within 28%
   PASS port clocks SS: every port register within 27.0 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 52.5 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   OPEN B0 utilization 53.84% (base scan-stage cells 6888.3 um2 over B0 free 12793.4 um2), target 56.0%

The base's own checks passed as in run 15 (SLVT 8.04%, port registers within
24.8 ps, scan shift), with its utilization open. ``--record`` renewed the B0
rows of ``runs/signoff.csv``; the base rows did not change.

``signoff run --release`` was then run on both configurations in the same
build folder, each with its own ``--out``. The release bars admit no open
item, so B0's ``pin_order`` row fails there.

.. code-block:: text

   SIGNOFF PASS loach_ptm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

``make views`` built both revisions' sets. The base set read back clean.
The B0 set failed on two outputs with more than 1 fF, as in run 18.

.. table:: Base and B0 in run 19

   ========================================  ==============  ==============
   Figure                                    Base            B0
   ========================================  ==============  ==============
   Cells added, removed, resized, moved      -               1,753, 2,202,
                                                             3, 47,789
   Nets routed again                         -               59,868
   Placed cells                              59,047          58,598
   Cell area                                 7,268.79 um2    7,232.76 um2
   Worst setup, SS, func                     +5.3 ps         +13.5 ps
   Worst hold (FF)                           +4.5 ps         +1.6 ps
   Router faults, DRC markers                0, 0            0, 0
   Drop, VDD and VSS                         1.61%, 1.29%    1.65%, 1.29%
   Power on the workload                     76.5 mW         76.4 mW
   Starting utilization of the free area     49.53%          53.84%
   Wire length                               291,187 um      265,716 um
   Clock skew                                90.2 ps         91.4 ps
   Clock pin slew at TT                      29.9 ps         28.3 ps
   Port registers from the mean, SS          24.8 ps         27.0 ps
   Outputs over 1 fF in the views            0               2 (1.03 fF)
   Verdict                                   SIGNOFF PASS    SIGNOFF OPEN
                                                             (frozen,
                                                             pin_order)
   ========================================  ==============  ==============

The frozen check counts cells against the base's final database, tap cells
included: the refit removes the base's taps and places new ones on the new
rows. Against run 15's B0, the clock skew fell from 160.7 to 91.4 ps and the
clock pin slew from 113.6 to 28.3 ps; the worst hold fell from +3.7 to
+1.6 ps, on the input ``fe_ch1_q1[10]`` at FF. The workload on each final
netlist gave 2,125.4 MS/s on both chains and 19 cycles of latency on
amplitude and phase.

Side pins kept at their height (run 20)
---------------------------------------

Run 20 tried the cure of the two outputs over 1 fF, after run 19: the cells
on the nets of west and east pins keep their base height in the B0
floorplan stage instead of being compressed (204 cells). It took B0 from the
base final database of run 18 through every stage at four threads.

.. table:: B0 of run 20 against run 19

   ==========================================  ============  ============
   Figure                                      Run 19        Run 20
   ==========================================  ============  ============
   Farthest cell on a port net from its pin    5.9 um        3.6 um
   Setup at global route (flow)                +0.1 ps       -1.2 ps
   Setup after the ECO stage (flow)            +13.5 ps      +19.5 ps
   Setup, sign-off, SS                         +13.5 ps      +19.5 ps
   Hold, sign-off                              +1.6 ps       +2.6 ps
   Largest output pin capacitance, SS view     1.03 fF       0.59 fF
   Sign-off clocks                             pass          pass
   ==========================================  ============  ============

Run 20 was judged by the sign-off command's ``slack`` and ``clocks`` checks
and by the capacitance of its SS view alone; no whole run carries it yet.

Release run with the side pins kept (run 21)
--------------------------------------------

Run 21 is one ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
from an empty build folder on commit 498fccb, which carries the B0 floorplan
change of run 20 (commit 3fef027). It ran from 05:27 to 07:51 UTC. Its base
final database is byte for byte that of runs 15, 18 and 19, and its B0
databases, from the floorplan stage to the final one, are byte for byte those
of run 20, although run 20 ran at four threads. ``--record`` renewed the B0
rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS loach_ptm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       1 of 2 items passed, 204 s
         fail pin_order: 7 changes: clk_core (was bottom edge after clk_reg, is bottom edge after pm_ch1_phase0[3]), pm_ch1_phase0[0] (was top edge after the corner, is bottom edge after clk_reg), ...
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order
   PASS SLVT share 7.739% within 28%
   PASS port clocks SS: every port register within 28.2 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.9 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   OPEN B0 utilization 53.84% (base scan-stage cells 6888.3 um2 over B0 free 12793.4 um2), target 56.0% (listed as b0_floorplan_utilization in signoff/pending)

The ``pin_order`` item, run again with signoff 1.6d, gives the same seven
changes as in runs 15 to 19; its row keeps the ``tool:`` reason.
``signoff run --release`` on both configurations, each with its own
``--out``, gave the same verdicts as in run 19.

.. code-block:: text

   SIGNOFF PASS loach_ptm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

``make views`` (``-j 3``, two threads a session) built both revisions' sets,
and both read back clean. The ``b0_views`` row left ``signoff/pending``.

.. code-block:: text

   ok   loach_ptm_SS.lib: all 242 outputs at most 0.59 fF (scan_out[16])
   ok   SS clk_core -> dac_ch0_therm0[0]: view 395.2 ps, flat 395.0 ps
   ok   loach_ptm_pins.csv: 442 signal pins and 38 supply shapes agree with loach_ptm.lef
   ok   views and views hold the same 444 pin names
   views: all checks passed

.. table:: Base and B0 in run 21, with B0 of run 19

   ========================================  ==============  ==============  ==============
   Figure                                    Base            B0, run 21      B0, run 19
   ========================================  ==============  ==============  ==============
   Cells added, removed, resized, moved      -               1,807, 2,202,   1,753, 2,202,
                                                             1, 47,762       3, 47,789
   Nets routed again                         -               59,848          59,868
   Placed cells                              59,047          58,652          58,598
   Cell area                                 7,268.79 um2    7,238.31 um2    7,232.76 um2
   Worst setup, SS, func                     +5.3 ps         +19.5 ps        +13.5 ps
   Worst hold, SS, TT, FF                    +9.0, +6.8,     +9.5, +7.4,     +2.5, +2.9,
                                             +4.5 ps         +2.6 ps         +1.6 ps
   Router faults, DRC markers                0, 0            0, 0            0, 0
   Drop, VDD and VSS                         1.61%, 1.29%    1.65%, 1.29%    1.65%, 1.29%
   Power on the workload                     76.5 mW         76.3 mW         76.4 mW
   Starting utilization of the free area     49.53%          53.84%          53.84%
   Wire length                               291,187 um      266,013 um      265,716 um
   Clock skew                                90.2 ps         90.7 ps         91.4 ps
   Clock pin slew at TT                      29.9 ps         27.4 ps         28.3 ps
   Port registers from the mean, SS          24.8 ps         28.2 ps         27.0 ps
   Outputs over 1 fF in the views            0 (0.48 fF)     0 (0.59 fF)     2 (1.03 fF)
   SLVT share                                8.04%           7.74%           7.74%
   Verdict                                   SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF OPEN
                                                             (frozen,        (frozen,
                                                             pin_order)      pin_order)
   ========================================  ==============  ==============  ==============

The B0 worst hold is now inside the block, from
``amplitude_address[1]`` to ``amplitude_memory[1]`` of chain 0, lane 1, at
FF; the input ``fe_ch1_q1[10]`` of run 19 is no longer the worst. The port
registers of B0 lie 1.2 ps further from the mean than in run 19, within the
sign-off limit of 47.05 ps and the own limit of 30 ps. The workload on each
final netlist gave 2,125.4 MS/s on both chains and 19 cycles of latency on
amplitude and phase.
