Layout and sign-off of the frozen RTL
=====================================

Run 9 took the frozen RTL (commit 3a18787) with the flow of commit d7c0f49
from an empty build folder to GDS with ``make gds THREADS=8``, and then ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``. The synthesis gave
59,103 cells and the outline of 208.332 x 129.600 um that section 22 of the
plan freezes.

.. table:: Stage results of run 9

   ============  ========  =========  ===========  ==========  ========  =========
   Stage         Wall (s)  Instances  Utilization  Parasitics  WNS (ps)  Hold (ps)
   ============  ========  =========  ===========  ==========  ========  =========
   scan          11        61,145     51.52%       none        +156.7    -
   detail_place  21        61,354     51.65%       placement   +22.5     +10.4
   scan_stitch   49        61,489     51.97%       placement   +21.2     +7.6
   cts           390       64,246     54.15%       placement   +0.7      +9.9
   vt_swap       72        64,249     54.15%       placement   +56.9     +10.0
   global_route  123       64,353     54.23%       routes      +4.5      +10.0
   detail_route  1,813     64,353     54.23%       extracted   +43.1     -0.5
   eco           1,660     64,391     54.25%       extracted   +34.7     +4.8
   final         70        221,563    54.25%       extracted   +34.7     +4.8
   ============  ========  =========  ===========  ==========  ========  =========

The global route had no overflow and no slew or load violation after its
repair to 20% below the limits. The detailed route left one hold miss of
-0.5 ps, so the ECO stage added three hold buffers and routed the block again
(0 router violations).

Sign-off passed every layout, timing and logic check, the clock slew item
among them (worst register clock pin 30.1 ps at TT), and the own SLVT check
passed. The own checks ran in order and stopped at the first failure, so the
scan shift simulation did not run; ``make signoff`` now runs them with
``-k``. The function checks failed on a bench run that was
being rewritten while sign-off ran, and are judged again in run 10.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 554 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  drc          3 of 3 items passed, 801 s

The own port-register check failed at both corners.

.. code-block:: text

   fe_       input  clk_core       132    266.9     -7.9    +37.9  chain_slice[1].lane_slice[0].lane.sample_q[15]$_DFF_P_/CLK
   scan_in   input  clk_core        16    269.7    -15.9    +36.4  chain_slice[0].lane_slice[1].lane.predistort.amplitude_memory[6]$_DFF_P_/CLK
   FAIL port clocks SS: 2 listed above, worst port register 37.9 ps from its mean

Both registers had been moved to a new leaf buffer by the far-sink step of
the clock tree stage, which ran on every tree and added 22 buffers. The
step now runs only on gated trees of at most 64 flops, the staging nets for
which it was written.

.. table:: Sign-off figures of run 9

   =========================================  ====================
   Figure                                     Value
   =========================================  ====================
   Setup slack, SS, func and shift            +34.7 ps, +684.8 ps
   Hold slack, worst corner                   +3.0 ps
   Port register skew against the mean        37.9 ps
   Clock skew, clock latency                  88.9 ps, 266.3 ps
   Power, workload (SRAMs)                    76.0 mW (63.9 mW)
   Static drop, VDD and VSS                   1.66%, 1.32%
   SLVT share (own check)                     6.73%
   Scan shift (own check)                     not run
   =========================================  ====================

Run 10
------

Run 10 took the same RTL with the flow of commit 92e3cee from the clock tree
stage to GDS and ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``,
which wrote ``runs/signoff.csv``. The far-sink step moved flops to 12 new
leaf buffers, all in the two staging trees. The detailed route left one hold
miss of -0.9 ps, and the ECO stage added 31 hold buffers and routed the block
again with no router violation. Picture: ``runs/img/loach_ptm_routed.png``.

.. code-block:: text

   SIGNOFF FAIL loach_ptm (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   fail run/test=core_reset_short: BENCH FAIL, after: ERROR core_reset_short: read 023 returned 00000047, expected one of: 00000000
   FAIL port clocks SS: 1 listed above, worst port register 38.5 ps from its mean
   SCAN SHIFT PASS: 17 chains, 624 shift cycles

Every layout, timing and logic check passed. The function checks failed on
one bench run, ``core_reset_short``, which repeats the in-flight accesses of
``core_reset`` with a core reset of eight cycles. Such a reset ends before the
bridge sees the acknowledge of an access that the core performed just before
it, so the core performs the access again after the reset. The interface
states this outcome (section 4), and the run's own checks accept it, but the
testbench's model has no hypothesis for an access performed twice, so its
read check fails. Coverage and mutants need every run to pass and were not
judged. Gate simulation passed every other run on both netlists.

The own port-register check still fails on one register, the first flop of a
scan chain, fed by ``scan_in``, at +38.5 ps at SS and +35.7 ps at FF. The
clock tree stage balances the last flop of each chain but not the first.
Sign-off's own port skew item, 5% of the period (47 ps), passes at 38.5 ps.

.. table:: Sign-off figures of run 10

   =========================================  ====================
   Figure                                     Value
   =========================================  ====================
   Setup slack, SS, func and shift            +44.9 ps, +687.5 ps
   Hold slack, SS and FF                      +2.6 ps, +5.4 ps
   Port register skew against the mean        38.5 ps
   Clock skew, clock latency, clock slew      67.0 ps, 266.5 ps, 46.1 ps
   Power, workload (SRAMs)                    76.0 mW (63.9 mW)
   Static drop, VDD and VSS                   1.66%, 1.31%
   Placed cells, cell area                    62,337, 7,542.63 um2
   Wire length                                238,273 um
   SLVT share (own check)                     6.73%
   Scan shift (own check)                     17 chains, pass
   SRAM clocks ahead of their flops, FF       chain 0: 58.1 to 61.8 ps,
                                              chain 1: 40.7 to 53.7 ps
   =========================================  ====================

After run 10 the testbench's model learned the access performed before a
short reset and again after it, and ``signoff run --only
design,bench,coverage,mutants,gatesim`` on the netlists of run 10 passed all
five: 15 of 15 bench items, 378 of 378 lines and 152 of 152 branches, 28 of
30 and 18 of 20 mutants, 22 of 22 gate simulation items. With the 24 checks
of the run 10 sign-off, every sign-off check has passed on this layout,
though not yet in one run. The own port-register check stays open.
