SRAM clock taps and port registers of the clock tree stage
==========================================================

The SRAM clock pins are taken off ``clk_core`` before the tree is built and
hung back on the tree ahead of the clock gates, so that each pair is clocked
about 60 ps before the flops that drive it at the fast corner. Three runs of
the stage decided how.

Tap fed from the tree directly
------------------------------

The first version put one BUFx12 beside each pair's clock pins and fed it
from the tree net whose arrival came closest to the target. The chain 0
pairs came within 5 ps of the target, but the wire from the tap to the
SRAMs, up to 100 um, hung on the tapped net and moved everything below it.
The ungated registers hang below the tapped delay chain and moved by 33 ps,
which widened the spread of register latencies at SS from 43 ps to 60 ps.

.. table:: Register latency at SS on the 14-iteration RTL (ps)

   ===========================  ==========  ================  ==============
   Figure                       No tap      Buffer at pins    Two buffers
   ===========================  ==========  ================  ==============
   Ungated registers, median    280.7       313.4             281.6
   All registers, lowest        257.0       263.7             240.1
   All registers, highest       300.2       324.2             314.0
   ===========================  ==========  ================  ==============

Each pair now has a second BUFx12 at the tap, so that the tree sees one
input pin and the buffer drives the wire. The ungated registers came back to
their place. The third column comes from a tree built on a placement that the
scan_stitch fix had changed, so its wider spread is that tree's own and not
the taps'.

The chain 1 pairs miss the target. Their clock pins lie at the north edge,
70 um and more from the nearest net ahead of the gates, and no tap brought
them nearer than about 145 ps at FF against a target of 107 to 112 ps.

.. code-block:: text

   chain_slice\[1\].lane_slice\[0\].table_bank: tap clknet_0_clk_core, estimate 169.6 ps, pins 155.5 ps, target 112.0 ps

Their inputs still keep hold at FF, because every path into them passes
logic after the launching flop. The layout record lists the figures of the
12-iteration run.

Chain ends
----------

The first run on the 12-iteration RTL left one scan_out register 32.9 ps
after the mean at SS, and the other port groups within 23.1 ps.

.. code-block:: text

   scan_out  output clk_core   16   286.0   -15.9  +32.9   170.5    -8.9  +28.6

An attempt to move port registers over 20 ps from the mean onto another leaf
of their own clock gate within 40 um made it worse, because the leaves near
them were as late and took extra load (``fe_`` +23.1 to +27.2 ps, ``scan_out``
+32.9 to +31.2 ps), and it was dropped. The last flop of a chain, however, can
be any flop near the chain's end. The stage now moves the flop closest to
the mean among the last twenty of a chain to its end, where the last flop
lies more than 15 ps from the mean, and writes the chain record again.

.. code-block:: text

   chain  9: chain_slice[1].lane_slice[0].lane.predistort.bank_memory$_DFF_P_ from +15.9 ps to chain_slice[1].lane_slice[1].lane.predistort.phase_memory[0]$_DFF_P_ at 5.0 ps
   chain 14: chain_slice[0].lane_slice[1].lane.predistort.partial_high[14]$_DFF_P_ from +32.9 ps to chain_slice[0].chain_back.amplitude_transport0[10]$_SDFF_PN0_ at 12.2 ps

.. table:: Scan_out registers against the mean (ps)

   ========  ==============  ==============
   Corner    Before          After
   ========  ==============  ==============
   SS        -15.9 to +32.9  -12.1 to +7.8
   FF        -8.9 to +28.6   -12.2 to +7.0
   ========  ==============  ==============

The rewired chain ends left three slew violations at the end of the stage,
which the repair of the global route stage buffers. Whether the sign-off
check reads its bound as 30 ps or as 5% of the period (47 ps) was not
settled, and the stage holds every port group within 30 ps.
