ECO stage crashed in its detailed route
=======================================

The first routed block of the 12-iteration RTL left no router violation,
no setup or hold miss at either corner (setup +34.9 ps, hold +1.5 ps) and two
slew violations with extracted parasitics.

.. code-block:: text

   _105282_/Y                            320.00  340.52  -20.52 (VIOLATED)
   _105292_/Y                            320.00  332.05  -12.05 (VIOLATED)

Both drivers are AO21x1 cells by the west pins that drive an address pin of
``chain_slice[1].lane_slice[1].table_bank.sram_a`` 79 um away, over the chain 1
SRAMs, with 26 fF of wire and pin. The ECO stage repaired them (7 buffers in
4 nets) and added 9 hold buffers for its 5 ps margin. It then cleared the
wires of the 13 nets of new, resized or moved cells, routed them
incrementally and ran the detailed router over the block. The router
reported nets far from any change as broken, then stopped.

.. code-block:: text

   Error: chain_slice\[0\].lane_slice\[0\].lane.cordic.iteration\[1\].rotation.out_y\[12\] 1 pin not visited #guides = 6
   Error: checkConnectivity break, net reg_wdata[25]
   Command terminated by signal 11

Several hundred nets that the repair had not touched lost pins, so the old
wires and the guides of the incremental global route no longer agreed.

Two changes followed. The global route stage now repairs slew and load to
10% below their limits. Where the ECO stage still has to repair, every
signal and clock net loses its wires, and the detailed router routes the
whole block again on its global routes.

The margin did not catch the two nets. Their global route estimate stayed
under 288 ps, and the second routed block showed the same two drivers at
340.4 ps and 330.2 ps. The ECO stage then took the new path, which routed
62,556 nets again and ended clean.

.. table:: Before and after

   ==================================  =================  ==================
   Figure                              First ECO run      Second ECO run
   ==================================  =================  ==================
   Slew violations before the ECO      2                  2
   Buffers added for slew              7 in 4 nets        7 in 4 nets
   Hold buffers added                  9                  11
   Nets routed again                   13                 62,556
   Result                              signal 11          0 router
                                                          violations
   Setup, hold after, SS and FF        -                  +37.9 ps, +5.3 ps
   Slew and load violations after      -                  0
   Wall time                           1,574 s            3,736 s
   ==================================  =================  ==================

The second run costs a full detailed route. A driver sized up in the
placement stages, or an address mux placed by its SRAM pair, would avoid
the ECO for these two nets, and neither was tried.
