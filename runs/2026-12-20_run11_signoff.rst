Run 11 sign-off: lost router patches and a short path end in the GDS
======================================================================

Run 11 built the RTL with the read-data fix (commit cbff81a, without its two
enum casts, which leave the synthesized netlist unchanged) from synthesis to
GDS with the flow of commit 503c11b (frozen outline, flipped chain 1 SRAMs,
chains in leaf order, port register leaves), and the sign-off command judged
it. Timing,
clocks, crossings, power, drop, equivalence and the function checks passed.
Three layout checks failed.

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 951 s
           fail rules/Min_Area/M2: 14578 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 3744 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed, 1148 s
           fail rule/V1.M2.EN.2: 19948 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          6 of 7 items passed, 198 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 5.823 um, ...
   SIGNOFF FAIL loach_ptm (not signed off): 25 passed; failed: routing, drc, lvs, record

Router patches
--------------

The detailed router reported no violation, and its stage writes the database
before extracting, because extraction drops the router's patches from the
wires in memory. The ECO stage extracted first, to learn what was left, found
nothing to repair and wrote its database all the same, without the patches.
In run 10 the ECO had hold buffers to place and routed the whole block again
after the extraction, which is why the fault had not shown. The ECO stage
now reads the detailed route stage's SPEF instead of extracting.

GDS path ends
-------------

KLayout's DEF reader joins a path whose last segment is shorter than its
width and then ends it at the last point without the extension that the
database gives the segment before. The router left eleven such ends, 3 nm
jogs with an extension of 0 after a via on scan nets.

.. code-block:: text

   - _001609_ ( ...amplitude_address\[9\]$_DFF_P_ SI ) ( ...amplitude_memory\[9\]$_DFF_P_ QN ) ( _096973_ A )
     + ROUTED M1 ( 71577 5625 ) VIA12 ( 71253 * ) VIA23 ( * 5823 ) VIA23 ( 70680 * )
     ( 70677 * 0 )

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
            (layer M2 (14/0), first point 71253,5823) (line=277259, cell=, file=final.def)

The GDS stage now draws the database's signal wire rectangles into the
streamed GDS once more (``flow/gds_wires.py``, ``flow/gds_patch.py``).

Check of both fixes
-------------------

The ECO and final stages of run 11 were run again by hand with the fixed ECO
script, the GDS streamed and patched as the Makefile does, and the three
checks run alone.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 118 s
   PASS  routing      6 of 6 items passed, 277 s
   PASS  drc          3 of 3 items passed, 556 s

.. table:: Run 11 sign-off figures (layout before the fixes; the fixes change no cell or wire)

   =========================================  ===================================
   Figure                                     Value
   =========================================  ===================================
   Setup slack, SS, func and shift            +5.3 ps, +679.0 ps
   Hold slack, worst corner                   +4.5 ps at FF
   Port register skew against the mean        24.8 ps
   Clock skew, latency, clock pin slew        90.2 ps, 273.9 ps, 29.9 ps
   Power, workload                            76.5 mW
   Static drop                                1.61%
   Placed cells, cell area                    59,047, 7,268.79 um2
   Wire                                       291,187 um
   =========================================  ===================================

The record check failed too, because runs/signoff.csv still held run 10's
figures. The next whole run records its own.
