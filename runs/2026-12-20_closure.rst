Run 12: one whole run from an empty build folder
================================================

Run 12 is one ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
on a fresh checkout of commit a6d1ca9, with an empty build folder. It built
every stage from synthesis to GDS (about 50 minutes), ran the sign-off
command (about 15 minutes at eight jobs) and then ``make checks``. It
reproduced run 11's layout to the cell, wire and picosecond, with the ECO
and GDS fixes of the run 11 record in place. Two earlier starts of run 12, on
commits 5bc4571 and 60cd542, were stopped in the clock tree stage when run 11
showed the two faults, and are not counted.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 157 s
   PASS  lvs          7 of 7 items passed, 193 s
   PASS  crossings    11 of 11 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  routing      6 of 6 items passed, 594 s
   PASS  gatesim      22 of 22 items passed, 702 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  drc          3 of 3 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 862 s
   SIGNOFF PASS loach_ptm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS SLVT share 8.044% within 28%
   PASS port clocks SS: every port register within 24.8 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 56.1 ps
   PASS port clocks TT: every port register within 18.0 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 42.2 ps
   PASS port clocks FF: every port register within 14.6 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 35.4 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles

``make test-checks`` on the same build folder then ran the tests of the own
checks, each with its bad input: SLVT 5 of 5, port clocks 7 of 7 (the
database as built now passes at SS, and the BUFx2 leaf buffer fails the
SRAM clock slew bar), scan shift 5 of 5.

The floorplan check, which ``make signoff`` does not run, reads the
databases of the same run and reports the one open item.

.. code-block:: text

   ok   outline 208.332 x 129.600 um as frozen, northeast quarter notched
   OPEN utilization 49.53% (cells 6888.3 um2 over free 13906.7 um2), target 51.5% (listed as floorplan_utilization in signoff/pending)
   ok   B0 band 20 rows (5.40 um), 8.01% of the free area, B0 utilization 53.84%

The block is therefore not signed off: the sign-off command passes, every own
check passes, and ``signoff/pending`` holds the utilization miss of the
netlist with the read-data fix (record "Synthesis after the read-data fix").

.. table:: Sign-off figures of run 10 and run 12

   =========================================  ====================  ====================
   Figure                                     Run 10                Run 12
   =========================================  ====================  ====================
   Synthesized cells                          59,103                56,137
   Placed cells, cell area (um2)              62,337, 7,542.63      59,047, 7,268.79
   Setup slack, SS, func and shift (ps)       +44.9, +687.5         +5.3, +679.0
   Hold slack, SS, TT and FF (ps)             +2.6 at SS, +5.4 FF   +9.0, +6.8, +4.5
   Clock skew, latency, pin slew (ps)         67.0, 266.5, 46.1     90.2, 273.9, 29.9
   Port register skew, sign-off (ps)          38.5                  24.8
   Power, workload at TT (mW)                 76.0                  76.5
   Static drop, VDD and VSS                   1.66%, 1.31%          1.61%, 1.29%
   Wire (um), vias                            238,273               291,187, 544,917
   SLVT share (own check)                     6.73%                 8.04%
   SRAM clock lead at FF (ps)                 58.1 to 61.8,         55.4 to 57.0,
                                              40.7 to 53.7          60.8 to 66.1
   SRAM clock pin slew at TT, worst (ps)      102.3                 42.2
   Hold buffers at the clock tree stage       1,733                 880
   =========================================  ====================  ====================

The setup margin fell from +44.9 to +5.3 ps. The worst path is a CORDIC
register path of chain 0, lane 0 (``y_rank[1][19]`` to ``y_rank[2][14]``),
whose launch clock arrives at 305.3 ps and whose capture clock, with the
early derate, at 267.2 ps, so 38 ps of the period go to skew. The netlist of
the fix maps the CORDIC adders with more XOR2 and fewer AOI21 and OAI21 cells
than the frozen one. The wire grew by 22%; 3.7 mm of it comes from the
longer scan chains, and the rest was not broken down. The router left no
violation.

``make views`` was run on the same build folder afterwards, outside the
whole run, and its check passed.

.. code-block:: text

   ok   loach_ptm_SS.lib: 39 ports, 634 arcs read back
   ok   SS clk_core -> dac_ch0_therm0[0]: view 395.6 ps, flat 395.4 ps
   views: all checks passed

Unchecked here: ``make ir-final`` was not run; the sign-off drop above
stands for it. Figures of paths and power that touch the SRAMs rest on
their typical-only model and are estimates.
