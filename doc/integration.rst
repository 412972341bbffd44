==========================================
Loach-PTM Integration Notes
==========================================

.. contents::
   :depth: 1
   :local:

1 Block
=======

Loach-PTM is the transmit modulator of the transceiver. It sits between the
digital front end and the RF-DACs, and the chip has one instance. It is one
flat ASAP7 block, ``loach_ptm``, whose outline is a rectangle with its
northeast quarter notched out for the loop filter of the phase modulator. The
I/Q samples and the frame strobe enter at the west edge, the amplitude lines
leave at the east edge and the phase words at the two inner edges of the
notch. The register port, the clocks, the resets and scan are on the south
edge, and the north edge has no pin. Signals use M1 to M7, and M8 and M9
carry only the two supplies.

The block is built on two outlines with the same function, ports and
targets, the base and B0. The B0 outline gives up a full-width band of
20 rows (5.40 um) along its south edge to the observation-receiver capture
block below it. Its netlist is equivalent to the base's and differs only in
sizing, buffering and Vt.

2 Revisions
===========

Both outlines ship, because the B0 stepping awaits the customer's approval.
The chip takes the base outline until then, and the B0 outline once the
customer approves the stepping. Each outline ships in release 1.3, which
replaces releases 1.0 to 1.2, with ``clk_core`` at 941 ps or, in the 1.2 GHz
grade, at 833 ps. The releases differ in the outcomes that "Loach-PTM
Interface", section 4, lists. The four revisions that ship are listed below.

.. table:: Revisions

   ========  ========  =====================  =================================  ===========================
   Revision  clk_core  Die bounding box (um)  Build folder                       Sign-off (run 41)
   ========  ========  =====================  =================================  ===========================
   Base      941 ps    200.232 x 131.220      ``build/loach_ptm_eco2``           SIGNOFF PASS;
                                                                                 ``--release``: SIGNOFF PASS
   B0        941 ps    200.232 x 125.820      ``build/loach_ptm_b0_eco2``        SIGNOFF PASS;
                                                                                 ``--release``: SIGNOFF PASS
   Grade     833 ps    200.232 x 131.220      ``build/loach_ptm_g1200_eco2``     SIGNOFF PASS;
                                                                                 ``--release``: SIGNOFF PASS
   Grade B0  833 ps    200.232 x 125.820      ``build/loach_ptm_b0_g1200_eco2``  SIGNOFF PASS;
                                                                                 ``--release``: SIGNOFF PASS
   ========  ========  =====================  =================================  ===========================

Each revision has its own sign-off configuration. Those at 941 ps include the
locked limits, and the grade's include the grade's limits, which differ only
in the period and the throughput. The revisions are described in the plan
("Loach-PTM Polar Transmit Modulator", sections 23, 25 and 26).

3 Outline
=========

3.1 Frame and vertices
----------------------

Both revisions use one coordinate frame, in um, with its origin at the
southwest corner of the base die. The B0 die keeps every edge of the base
but the south one, which lies at y = 5.400, so a position in one revision
compares directly with the same position in the other. The core is the die
inset by 1.080 um on every edge, the notch edges included. The vertices are
listed below, counterclockwise from the southwest corner.

.. table:: Die and core vertices (um)

   ======  ==================  ==================  ==================  ==================
   Vertex  Base die            Base core           B0 die              B0 core
   ======  ==================  ==================  ==================  ==================
   1       0, 0                1.080, 1.080        0, 5.400            1.080, 6.480
   2       200.232, 0          199.152, 1.080      200.232, 5.400      199.152, 6.480
   3       200.232, 65.610     199.152, 64.530     200.232, 65.610     199.152, 64.530
   4       100.116, 65.610     99.036, 64.530      100.116, 65.610     99.036, 64.530
   5       100.116, 131.220    99.036, 130.140     100.116, 131.220    99.036, 130.140
   6       0, 131.220          1.080, 130.140      0, 131.220          1.080, 130.140
   ======  ==================  ==================  ==================  ==================

The areas that follow from the vertices are listed below.

.. table:: Areas (um2)

   ====================  ==========  ==========
   Figure                Base        B0
   ====================  ==========  ==========
   Die bounding box      26,274.4    25,193.2
   Die                   19,705.83   18,624.58
   Core                  18,994.56   17,924.97
   ====================  ==========  ==========

3.2 Abstract view
-----------------

The abstract LEF of each revision is written by OpenROAD's
``write_abstract_lef`` and then set to the outline of its DEF. Pin and
obstruction shapes stay in the frame above. ORIGIN carries the lower-left
corner of the die bounding box, so that the placed macro's box starts at its
placement point, and FOREIGN carries the same corner, so that the GDS lands
under the pins. The statements of both views are listed below.

.. table:: Abstract view statements

   =========  ======================  ======================
   Statement  Base                    B0
   =========  ======================  ======================
   ORIGIN     0 0                     0 -5.4
   FOREIGN    loach_ptm 0 0           loach_ptm 0 5.4
   SIZE       200.232 BY 131.22       200.232 BY 125.82
   =========  ======================  ======================

A chip-level position of a B0 pin is therefore its frame position less
5.40 um in y, plus the placement point. Every routing and cut layer is
obstructed over the die polygon alone, as the rectangles
(0, s) to (200.232, 65.61) and (0, 65.61) to (100.116, 131.22), where s is the
die south edge. The notch, and in B0 the band, are free for the neighbouring
blocks.

4 Pins
======

4.1 Signal pins
---------------

Every signal pin is a rectangle 0.024 um wide that reaches 0.200 um into the
block from its edge. The pins are listed below by edge, with the span of
their shapes along the edge.

.. table:: Pins by edge

   ==============================  =====  =====  ==========================  ==========================
   Edge                            Pins   Layer  Base span (um)              B0 span (um)
   ==============================  =====  =====  ==========================  ==========================
   West, x = 0                     131    M4     y 9.456 to 129.144          same
   East, x = 200.232               144    M4     y 9.456 to 63.528           same
   Notch, upright, x = 100.116     24     M4     y 66.576 to 78.600          same
   Notch, level, y = 65.610        24     M5     x 101.088 to 113.112        same
   South                           119    M5     x 2.064 to 198.168,         x 2.064 to 198.168,
                                                 y 0 to 0.200                y 5.400 to 5.600
   North                           0      -      -                           -
   ==============================  =====  =====  ==========================  ==========================

The west, east and notch pins of B0 keep the exact positions, layers and
shapes of the base. The 119 south pins move straight north by 5.400 um, on
M5 and in the same order, so the chip's wires to the register port, clocks,
resets and scan pins end 5.400 um further north. The order of the pins on
each edge is given in the plan (section 14.4).

4.2 Pin list
------------

``make views`` writes a pin list with each revision's hand-off views, in the
``views`` folder of its build folder (section 2). It holds one line for each
pin with the columns below.

.. table:: Pin list columns

   =========  ========================================================
   Column     Content
   =========  ========================================================
   name       port name, with the bit index of a bus
   direction  input or output
   layer      M4 or M5
   edge       west, east, notch upright, notch level or south
   x, y       position in um, in the frame of section 3.1
   =========  ========================================================

4.3 Supply pins
---------------

VDD and VSS are brought out as the M9 straps of the power grid. Each strap is
1.600 um wide, and one VDD and one VSS strap lie in every 10.800 um of width.
The straps are listed below.

.. table:: M9 supply straps

   ===========================  ========================  ========================
   Figure                       Base                      B0
   ===========================  ========================  ========================
   VDD straps                   19, x 5.480 to 201.480    19, x 5.480 to 201.480
   VSS straps                   19, x 2.280 to 198.280    19, x 2.280 to 198.280
   West of the notch, y span    1.071 to 128.529          6.471 to 128.529
   East of the notch, y span    1.071 to 63.800           6.471 to 63.800
   ===========================  ========================  ========================

5 Hand-off views
================

``make views`` writes each revision's hand-off set into the ``views`` folder
of its build folder. The set is listed below.

.. table:: Hand-off views

   ========================  ===========================================================
   View                      Content
   ========================  ===========================================================
   GDS                       the routed block, with the SRAM as an empty cell, because
                             the kit's ``fakeram_256x64`` has no layout
   Abstract LEF              pins, supply straps and obstructions (section 3.2)
   Liberty, SS, TT and FF    timing model of the functional mode at each corner
   Netlist                   the final netlist, without fill and tap cells
   SPEF                      parasitics extracted from the routed block
   SDC                       the constraints of the ``func`` and ``shift`` modes
   Pin list                  every signal pin with its layer, edge and position
   ========================  ===========================================================

The Liberty views carry no derate, so the chip applies a 5% derate to the
arcs of the block. Each output has one arc, its late path, which makes hold
at the chip optimistic by the difference between the early and late paths.
The plan gives the figures of the read-back check (section 21.4).

Each output pin of the Liberty views carries, as its capacitance, the wire
of its port net inside the block, which its arcs already include. A chip
tool that adds it to the load times the output that much later, which makes
hold at the chip optimistic again. In the views of run 30 no output
carries more than 0.29 fF in the base and 0.30 fF in B0 (``reg_rdata[3]``
in both); the view check fails any output over 1 fF. At SS
each fF adds about 2.5 ps to such an output.

The smallest hold slack of the base, from sign-off at FF in run 30, is
+5.6 ps, on a path inside the block. B0's is +4.4 ps at SS and +4.7 ps at
FF, at a scan input (``scan_in[8]``), with the input delays of the
constraints. Run 28 missed hold at B0's inputs by 2.4 ps before the flow
read its constraints over the extracted parasitics (plan, section 21.3):
hold at the inputs depends on which register the port budgets count from,
and on the leaf that clocks the capturing register. The chip must therefore
time hold at the block's inputs with the block's own netlist and SPEF, not
with the Liberty views alone.

6 Clocks
========

6.1 Clocks and port budgets
---------------------------

``clk_core`` runs at 1.0625 GHz (941 ps), or at 1.2 GHz (833 ps) in the grade,
from the transmit synthesizer's divider, and ``clk_reg`` at 100 MHz,
asynchronous to it. In the ``shift`` mode both run at 100 MHz from their pins.
``scan_en`` and ``scan_mode`` must be held low in functional operation.

The port budgets of the specification (330 ps for the ``fe_`` inputs, 375 ps
for the ``dac_`` lines, 470 ps for the ``pm_`` words and 4.0 ns for the
register port) count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore treat each clock pin as a sink whose
insertion delay is the mean register latency of section 6.2, and balance the
front end, the RF-DAC registers and the loop filter against it.

6.2 Insertion delay
-------------------

The insertion delay from each clock pin to the clock pins of its sinks is
written by ``make views`` with each revision's views
(``loach_ptm_latency_SS.rpt``, ``_TT`` and ``_FF``). Each corner is timed in
its own OpenROAD session on the final database and its SPEF, with the LVT and
SLVT libraries of the corner, the SRAM's Liberty view and the functional
constraints as read after the clock tree is built. Every figure is the
arrival of the rising edge, taken midway between its early and late arrival
(5% derate either way), with the constraints' BUFx4_ASAP7_75t_L driving the
pin. The SRAM rows rest on the typical-only SRAM view and are estimates. The
figures of run 30 are listed below; the base's equal run 28's.

.. table:: Clock insertion delay (ps)

   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   Sinks                            Base SS         Base TT         Base FF         B0 SS           B0 TT           B0 FF
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   ``clk_core`` registers, mean     261.5           193.9           155.6           264.1           196.0           157.5
   ``clk_core`` registers, range    241.7 to 291.7  176.7 to 219.9  140.0 to 182.0  240.2 to 304.4  174.9 to 231.0  137.8 to 189.8
   ``clk_core`` SRAM clock pins,    166.5           122.5           97.4            166.6           122.5           97.4
   mean
   ``clk_core`` SRAM clock pins,    156.2 to 176.5  116.7 to 129.3  93.8 to 102.3   155.7 to 176.0  116.2 to 128.5  93.4 to 101.5
   range
   ``clk_reg`` registers, mean      72.2            53.8            43.1            71.7            53.5            43.0
   ``clk_reg`` registers, range     70.8 to 73.6    52.3 to 55.2    41.6 to 44.5    69.8 to 73.4    51.6 to 55.3    41.0 to 44.9
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============

The B0 tree is the base's, moved with its sinks, with its leaves made again
after the refit's placement (plan, section 23.2). Its mean register latency
lies within 2.6 ps of the base's at every corner.

The base figures cover 4,475 registers and eight SRAM clock pins on
``clk_core`` and 87 registers on ``clk_reg``. The SRAM clock pins are tapped
ahead of the clock gates, so they arrive earlier than the registers that
drive them.

The Liberty views also carry the insertion delay, as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.
They are written with an ideal edge at the pin and without derates, and
their latest arrival lies 4 to 16 ps below that of the table. Their
rising-edge values are listed below.

.. table:: Clock tree path arcs of the base Liberty views, rising edge (ps)

   ============  ==============  ==============  ==============
   Clock         SS              TT              FF
   ============  ==============  ==============  ==============
   ``clk_core``  132.6 to 276.0  101.9 to 212.0  83.9 to 177.7
   ``clk_reg``   57.9 to 64.4    43.8 to 49.3    35.7 to 40.5
   ============  ==============  ==============  ==============

7 Resets
========

``rst_core_n`` resets the ``clk_core`` domain and ``rst_reg_n`` the register
port bridge. Both are active low. The rules that the chip must meet are
listed below.

.. table:: Reset rules

   ====================  ==========================================================
   Rule                  Requirement
   ====================  ==========================================================
   Assertion             asynchronous, at any time, with no timing relation to
                         either clock
   Release               asynchronous at the pin, because each reset is released
                         at a clock edge by its synchronizers inside the block
   Length                ``clk_core`` runs for at least eight cycles while
                         ``rst_core_n`` is low, and ``clk_reg`` for at least four
                         cycles while ``rst_reg_n`` is low
   Order                 free, either reset may be asserted or released alone
   ====================  ==========================================================

``scan_mode`` holds the synchronized resets inactive, so it must be low
whenever a reset is to take effect in functional operation.

While ``rst_core_n`` holds the core in reset, both chains are disabled, the
``dac_`` lines are low, the ``pm_`` words are zero and register accesses above
the bridge range wait. The tables keep their contents, and firmware must
write the chain registers again after a core reset. An access in flight at
``rst_reg_n`` must be taken as unknown and repeated. The edges at which each
reset takes effect, and the outcome of an access that meets a reset, are
given in the interface document ("Loach-PTM Interface", section 4) and in
the plan (section 12.3).

8 Power
=======

8.1 Feed
--------

The static drop of sign-off feeds each supply over its block pins on their
highest layer, which are the M9 straps of section 4.3. No other feed point is
named, so every strap is taken as joined to the chip's grid along its whole
length, and no point of the block lies farther than one strap pitch
(10.800 um) from a feed. M9 is the kit's top routing layer, so the chip grid
must join the block on these straps. A chip that feeds them only at their
ends or at sparse bumps will see a larger drop inside the block, which the
chip analysis must cover.

8.2 Drop budget
---------------

The 2% of the supply by which the specification bounds static drop on each
rail is the share of this block alone. The drop of the chip grid from its
supply to the M9 straps adds to it, so the chip budget must leave room for
both. The figures of sign-off in run 30, at TT (0.70 V) with the power of
the testbench's workload and 5 mW for each SRAM, are listed below.

.. table:: Power and static drop at TT

   ====================  ====================  ==========
   Figure                Base                  B0
   ====================  ====================  ==========
   Power                 75.8 mW               75.9 mW
   SRAM share of power   63.9 mW               63.9 mW
   Drop on VDD           13.6 mV (1.94%)       13.4 mV (1.92%)
   Drop on VSS           11.5 mV (1.65%)       10.4 mV (1.48%)
   ====================  ====================  ==========

9 Estimates
===========

The SRAM, ``fakeram_256x64``, has one Liberty view, a typical one, which is
used at every corner with a 10% derate either way. Every figure that rests on
it is an estimate. These are the SRAM rows of the insertion delay in
section 6.2, the SRAM arcs inside the Liberty views at SS and FF, the SRAM
share of power and the static drop in section 8.2, and the slew and hold
margins at the SRAM pins. They are to be measured again with a characterized
memory model.
