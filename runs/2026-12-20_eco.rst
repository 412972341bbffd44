ECO stage crashed in its detailed route
=======================================

The first routed block of the 12-iteration RTL left no router violation,
no setup or hold miss at either corner (setup +34.9 ps, hold +1.5 ps) and two
slew violations with extracted parasitics.

.. code-block:: text

   _105282_/Y                            320.00  340.52  -20.52 (VIOLATED)
   _105292_/Y                            320.00  332.05  -12.05 (VIOLATED)

The ECO stage repaired them (7 buffers in 4 nets) and added 9 hold buffers
for its 5 ps margin. It then cleared the wires of the 13 nets of new, resized
or moved cells, routed them incrementally and ran the detailed router over
the block. The router reported nets far from any change as broken, then
stopped.

.. code-block:: text

   Error: chain_slice\[0\].lane_slice\[0\].lane.cordic.iteration\[1\].rotation.out_y\[12\] 1 pin not visited #guides = 6
   Error: checkConnectivity break, net reg_wdata[25]
   Command terminated by signal 11

Over 200 nets that the repair had not touched lost pins, so the old wires
and the guides of the incremental global route no longer agreed. The two
drivers were 4% and 6% over the limit with extracted parasitics, while the
global route estimate had passed them.

Two changes followed. The global route stage now repairs slew and load to
10% below their limits, so that the routed block should reach the ECO
without a miss. Where the ECO stage still has to repair, every signal and
clock net now loses its wires, and the detailed router routes the whole
block again on the global routes, at the cost of a full detailed route
(44 minutes of routing in this run).

.. table:: Before and after

   ==================================  =================  ==================
   Figure                              First run          Second run
   ==================================  =================  ==================
   Slew violations after routing       2                  not run
   ECO result                          signal 11 after    not run
                                       1,574 s
   ==================================  =================  ==================

The second run, with the 10% margins in the global route stage and the
full-reroute path of the ECO stage, had not finished when this record was
written, so neither change has been seen to work.
