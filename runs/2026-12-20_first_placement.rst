==============================================
Run 2026-12-20: first synthesis and placement
==============================================

1 Purpose
=========

The first run took the complete RTL at N = 14 through synthesis, floorplan,
power grid, scan flop replacement and placement, to count cells, size the
outline and measure placed timing at the slow corner.

2 Result
========

The placed block met the functional constraints with ideal clocks. The
stage reports gave the figures below (8 threads).

.. table:: Stages at N = 14

   ============  ========  ===============  ===========  ================
   Stage         Wall (s)  Cell area (um2)  Utilization  Worst setup (ps)
   ============  ========  ===============  ===========  ================
   synth         131       7,341.83         49.29%       +167.7
   scan          17        7,690.29         51.63%       +149.7
   global_place  382       7,665.42         51.46%       +30.0
   repair_place  68        7,712.75         51.78%       +30.0
   detail_place  33        7,712.75         51.78%       +20.0
   ============  ========  ===============  ===========  ================

The synthesis report counted the netlist as follows::

    63738  12845.6 cells
   Chip area for module '\loach_ptm': 12845.599900

The worst placed paths lay inside single ranks, none across the die.

.. table:: Worst placed endpoints

   ===========================  ==========  ===========
   Endpoint group               Slack (ps)  Logic depth
   ===========================  ==========  ===========
   predistorter phase product   +20.0       23
   predistorter gain product    +36.1       25
   CORDIC y                     +43.6       24
   CORDIC x and z               +48.6       26
   shaper code of sample 1      +55.9       26
   ===========================  ==========  ===========

3 Diagnosis and decision
========================

The cell count, 63,738, lies above the planned 50,000 cells. Trial synthesis
of one lane gave about 270 generic cells, and about 300 mapped cells, per
CORDIC iteration. Each step of two iterations therefore moves the block by
about 2,400 cells across the four lanes, and throughput does not change. N was
set to 12, the smallest count the specification accepts, which comes nearest
50,000 cells and shortens the latency from 20 to 19 cycles.

4 Not checked
=============

Clock tree, hold, routing and sign-off were not run. Timing used ideal clocks
and placement parasitics, with the slow corner alone.
