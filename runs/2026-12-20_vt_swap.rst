Guard band of the Vt stage
==========================

The Vt stage swaps the LVT data cells of every path below a guard band of
setup slack to their SLVT twins, worst path first, and stops at 26% of the
cells. The guard had to be set before any routed timing existed, so a global
route was first run on the clock tree database of the 14-iteration RTL, with
no Vt stage in between. It routed without overflow and showed what the
routes cost against the placement estimate.

.. code-block:: text

   Total          2539195        419243           16.51%             0 /  0 /  0
   worst slack max -30.53
   tns max -505.96

The worst setup slack went from +6.6 ps with placement parasitics to
-30.5 ps with global route parasitics, so the worst paths lost about 37 ps.
The same trial first ran ``pin_access`` ahead of the global route, as the
stock flow does. It had not finished after 10 minutes at 8 threads and was
stopped. The detailed router finds its own pin access, and the stage runs
without it.

Two guards were tried on that database. The stage was then run on the
12-iteration RTL in the layout record with the guard of 80 ps.

.. table:: Guard band against SLVT share, placement parasitics

   ========  =========================  ==============  ============  ============
   Guard     RTL                        SLVT cells      Setup WNS     Hold buffers
   ========  =========================  ==============  ============  ============
   50 ps     14 iterations              1,407 (2.11%)   not reported  failed
   80 ps     14 iterations              3,900 (5.86%)   +51.1 ps      1
   80 ps     12 iterations              3,858 (6.21%)   +36.4 ps      4
   ========  =========================  ==============  ============  ============

The setup slack before the stage was +6.6 ps on the 14-iteration database
and +4.8 ps on the 12-iteration one. The run with the 50 ps guard stopped in
its hold repair with ``[ERROR EST-0104] inconsistent parasitics state``,
because the swaps had left the parasitics of the swapped cells stale. The
stage estimates them again after the swaps. A guard of twice the loss at
global route was kept, because the share it spends is far below the 26% at
which the stage stops, and extracted parasitics can cost more than the
global route estimate. The leakage of the SLVT cells was not measured.
