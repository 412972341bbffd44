Chains in clock leaf order, port register leaves and flipped chain 1 SRAMs
==========================================================================

Run 11 took the RTL with the read-data fix from synthesis through the clock
tree stage three times, changing only the clock tree stage between them, and
once more without the new chain order to measure what it bought. It closed
three findings of the frozen layout: the hold buffers on scan inputs, the
first flop of a chain 38.5 ps from the mean, and the chain 1 SRAM clocks that
came only 41 to 54 ps ahead of their flops at FF.

Chain order
-----------

The chains were stitched by placement before the tree. Neighbours on a chain
then hung on different leaves, and wherever the capture flop's clock came
later than the launch flop's the repair put a hold buffer on SI. The clock
tree stage now stitches every chain again once the leaves are known. A chain
starts and ends at flops within 12 ps of the mean, which are the port
registers of ``scan_in`` and ``scan_out``, and steps to the nearest flop left,
paying 10 um for leaving a leaf and 5 um for each ps by which the capture
clock comes more than 5 ps after the launch clock. Buffers left without a load
on the old scan nets are removed. A ``repair_design`` after the removal
stopped with ORD-2018 (a pin that the database no longer has), so the new
scan wires are left to the repair of the global route stage.

The stage without the new order ran at four threads and the others at
eight, so its tree differs slightly.

.. table:: Clock tree stage, run 11, with and without the leaf order

   ========================================  ==============  ==============
   Figure                                    Placement       Leaf order
                                             order
   ========================================  ==============  ==============
   Hold buffers                              2,087           880
   SI hops with the capture clock over 5 ps  -               417 before,
   later than the launch clock                               65 after
   Scan wire, 17 chains                      11.3 mm         15.0 mm
   ``scan_in`` registers from the mean, SS   -25.5 / +54.8   -12.4 / +23.3
   ``scan_out`` registers from the mean, SS  -23.6 / +47.1   -13.3 / +23.4
   Worst setup, SS (before the Vt stage)     -4.5 ps         -10.6 ps
   Worst hold                                +10.0 ps        +10.0 ps
   ========================================  ==============  ==============

The order is kept: it takes 58% of the hold buffers away and brings the
chain ends within the port budget, for 3.7 mm more scan wire.

Port registers
--------------

The first tree on this netlist left the ``fe_`` registers of chain 0 lane 1,
at the west end of their gated tree, up to 41.5 ps after the mean at SS.

.. code-block:: text

   fe_       input  clk_core  132   293.7   -22.6  +41.5   173.4   -13.4  +37.4

Moving each such register to another leaf of its tree within 25 um changed
nothing, because the leaves around it were as late (the same attempt had
failed on an earlier RTL). Port registers more than 22 ps from the mean are
now grouped by tree, by side of the mean and by 25 um square, and each group
gets a BUFx12 of its own, fed from the net of its tree whose arrival brings
the group nearest the mean, tried as the SRAM taps are. Eight groups of 1 to
20 registers came within 1.2 to 19.5 ps.

.. code-block:: text

   fe_       input  clk_core  132   296.9   -25.1  +14.6   175.5   -15.1   +9.6
   dac_      output clk_core  144   296.9   -21.7   -3.1   175.5   -12.7   +1.8
   pm_       output clk_core   48   296.9   -24.5   -2.9   175.5   -13.0   -1.1

SRAM clocks
-----------

Chain 1's SRAMs stand against the north edge with their clock pins at the
north end of each pin channel, 70 um and more from the tree, and the leaf
buffer that should sit by the pins was legalised away from the channel,
which has no rows. Chain 1's pairs are now flipped north to south (R180 and
MX), so that their clock, address and write pins lie at the south end of
each channel, next to the logic and the tree, and the leaf buffer finds rows
within a few um. Their origin moves 1.08 um up so that the flipped pins stay
on M4 tracks.

.. table:: SRAM clock lead over the driving flops at FF, routed and extracted (ps, ``make checks``)

   ==============  ==============  ==============
   Chain           Run 10          Run 11
   ==============  ==============  ==============
   0               58.1 to 61.8    55.4 to 57.0
   1               40.7 to 53.7    60.8 to 66.1
   ==============  ==============  ==============

The chain 1 SRAM clock pins saw 63 to 102 ps of slew at TT in run 10 and
see 37.9 ps at most in run 11; the worst SRAM clock pin of the block is a
chain 0 pin at 42.2 ps, within the 60 ps that sign-off applies to register
clock pins. Chain 0 lands 3 to 5 ps short of the 60 ps target, inside the
8 ps to which the tap search works. No SRAM input needed a hold buffer, and
the worst SRAM input keeps +29.7 ps of hold at FF in sign-off (a chain 0
write-data pin), so the plan's figure of about 60 ps stands.

The read data of chain 1 now leaves from the north end of each channel,
about 24 um further from the logic. The worst read path of run 11 keeps
+640 ps of setup at SS (chain 1, from ``rd_out[56]``), against +5.3 ps for
the worst path of the block, a CORDIC register path.
