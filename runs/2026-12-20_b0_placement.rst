B0 refit: placement of the compressed south part
================================================

Run 13 took the final database of run 12 (the base at commit a6d1ca9)
through the first B0 stages in four ways, to find how the cells of the band
should leave it. Every variant moved the die and core south edges north by
20 rows (5.40 um), kept the track lattice, moved the 119 south pins straight
north, compressed the cells between the old core south edge and the notch
height (1.08 to 63.72 um onto 6.48 to 63.72 um), moved the chain 0 SRAM
pairs 4.32 um north and placed the taps again. Variants A and B ran at four
threads, C and D at two.

Legaliser alone
---------------

Variant A legalised the compressed cells directly. Over the chain 0 SRAMs the
band takes 5.40 um of the 16.64 um of rows below and above them, a third,
where the rest of the SE quarter loses one row in twelve. The legaliser moved
0.7 um on average, but pushed the cells just above the SRAMs up to 41.3 um
sideways, and a predistorter path of chain 0 lane 1 lost 281 ps.

.. code-block:: text

   average displacement        0.7 u
   max displacement           41.3 u
   legal placement: setup -281.1 ps, hold 6.8 ps

The repair at placement brought it to -159.7 ps with 55 endpoints failing,
and the variant was dropped. Variant C compressed each strip above and below
the SRAMs on its own before legalising; it read -383.7 ps at the legal
placement and was stopped.

Global placement from the compressed places
-------------------------------------------

Variant B ran a global placement from the compressed places
(``-skip_initial_place``) before the legaliser, at a density of 0.75, the
lowest that the B0 free area allows. It read -32.8 ps at the legal
placement and -0.3 ps after the repair of the place stage, but -65.5 ps at
the start of the global route repair, on a chain 1 path, and it left 100
slew faults after that repair. The placer had moved the cells of the whole
core, the NW quarter included, which the band does not reach.

.. code-block:: text

   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   0* | ... | -65.525 | ... | chain_slice\[1\].lane_slice\[1\].lane.predistort.phase_step\[15\]$_DFF_P_/D

Variant D held every cell north of 63.72 um in place and made the placement
timing-driven. Its global route read -2.5 ps, and its slew faults were all
on the scan enable tree of chain 0 lane 1 (up to 522.7 ps against 320).

.. code-block:: text

   chain_slice[0].lane_slice[1].lane.predistort.entry_read[44]$_DFF_P_/SE  320.0  522.7 -202.7 (VIOLATED)

Repair skips nets under case analysis, and only the scan stitch stage of the
base lifts it, so no B0 stage reached that tree. The place stage now lifts
the case analysis on ``scan_en`` and ``scan_mode`` for its repair, as the
scan stitch stage does (commit 2345f7b). That left one scan enable net at
343 ps at global route. It runs in the strip under the chain 0 SRAMs, where
its global routes read a third more than the placement estimate, so the
place stage repairs the tree once more on global routes (commit 66fc25b).

.. table:: B0 placement variants, run 13 (worst slack at SS, hold at SS and FF)

   ======================================  ===========  ===========  ===========  ===========
   Figure                                  A            B            D            66fc25b
   ======================================  ===========  ===========  ===========  ===========
   Setup at legal placement                -281.1 ps    -32.8 ps     -13.4 ps     -13.4 ps
   Hold at legal placement                 +6.8 ps      -26.2 ps     -96.7 ps     -96.7 ps
   Setup after the place stage             -159.7 ps    -0.3 ps      +7.0 ps      +6.8 ps
   Hold buffers of the place stage         10           254          868          868
   Setup at global route                   -            -26.0 ps     -2.5 ps      -0.6 ps
   Setup faults at global route            -            7            1            1
   Hold at global route                    -            +10.0 ps     +9.4 ps      +10.0 ps
   Slew faults at global route             -            100          39           0
   ======================================  ===========  ===========  ===========  ===========

The last column is the flow of commit 66fc25b on the same base database at
six threads, the start of run 14. Its hold misses at the legal placement
come from clock tree buffers that moved with their sinks, and the place
stage mended them with 868 buffers, about as many as the clock tree stage of
the base (880).
