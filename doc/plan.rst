==========================================
Loach-PTM Polar Transmit Modulator
==========================================

.. contents::
   :depth: 1
   :local:

1 Design
========

Loach-PTM is the transmit modulator of a 2x2 Wi-Fi 7 and handset transceiver.
It sits between the digital front end and the RF-DACs, and the chip has one
instance. Each of its two chains takes two I/Q samples per ``clk_core`` cycle
and produces, for each sample, a noise-shaped 10-bit amplitude code on 36 lines
(31 thermometer and 5 binary) and a 12-bit phase word. At 1.0625 GHz this is
2.125 GS/s per chain.

The block holds four sample lanes, two per chain. Each lane converts I/Q to
amplitude and phase in a pipelined vectoring CORDIC, reads its predistortion
table with the top amplitude bits and interpolates an AM-AM gain and an AM-PM
phase offset. Each chain then delays amplitude against phase by a programmed
fraction of a sample, noise-shapes the amplitude to 10 bits and encodes it.
The tables sit in eight 256x64 single-port SRAMs, an active and a shadow table
for each lane, so that firmware rewrites the shadow while transmit reads the
active one. A frame strobe from the front end swaps them.

The design is one flat level, ``loach_ptm``, in ASAP7. Release 1.0 is the
base and B0. ECO 1 is a functional change made on the routed database of
each (section 24), and the two ECO 1 revisions make release 1.1. Release 1.2
is the 1.2 GHz grade of release 1.1 (section 25). ECO 2 (section 26) is made
on the final databases of releases 1.1 and 1.2, and its four revisions make
release 1.3. The revisions of releases 1.0 and 1.1 are listed below, and all
four include the limits file ``signoff/loach_ptm.limits.toml``.

.. table:: Revisions

   ==========  ==================================  ==================================  =====
   Revision    Start                               Sign-off configuration              ECO 1
   ==========  ==================================  ==================================  =====
   base        frozen RTL, full flow               ``signoff/loach_ptm.toml``          no
   B0          base final database, outline refit  ``signoff/loach_ptm_b0.toml``       no
   base ECO 1  base final database                 ``signoff/loach_ptm_eco1.toml``     yes
   B0 ECO 1    B0 final database                   ``signoff/loach_ptm_b0_eco1.toml``  yes
   ==========  ==================================  ==================================  =====

The ports and registers are specified in "Loach-PTM Interface". This document
specifies the function, the number formats, the pipeline, the clocks and
resets, the floorplan and the flow.

2 Parameters
============

The design is sized by one parameter, the number of CORDIC iterations N, which
is set within 12 to 16 from the cell count of the first synthesis. The other
figures follow from it. They are package constants in ``rtl/ptm_pkg.sv``.

.. table:: Package constants

   ============================  ==========  =================================
   Constant                      Value       Rule
   ============================  ==========  =================================
   ``CORDIC_ITERATIONS`` (N)     12          12 to 16
   ``CORDIC_RANKS`` (R)          6           ceil(N / 2), two iterations a rank
   ``LATENCY`` (L)               19          13 + R, at most 24
   ``DRAIN_CYCLES``              24          L + 5
   ============================  ==========  =================================

3 Number formats
================

Every value below is an integer. Shifts written ``>>`` on signed values are
arithmetic (they round toward minus infinity), and ``mod`` always returns a
value in the range of its modulus.

.. table:: Formats

   ====================  =======  ========  ===========================================
   Quantity              Bits     Kind      Scale
   ====================  =======  ========  ===========================================
   I, Q input            16       signed    full scale 2^15
   CORDIC x, y           20       signed    input scale times 4 (2 guard bits)
   CORDIC z              18       modulo    one turn is 2^18
   Amplitude a           16       unsigned  0.75 x CORDIC gain x input magnitude
   Phase p               16       modulo    one turn is 2^16
   Fraction f            10       unsigned  a[9:0], 2^-10 of a segment
   AM-AM gain G          16       unsigned  Q2.14, 1.0 is 16384
   AM-PM offset P        16       modulo    one turn is 2^16
   Corrected amplitude   16       unsigned  a x G / 2^14, saturated
   Delay D               8        unsigned  0 to 128, in 1/16 sample
   Amplitude code        10       unsigned  0 to 1023
   Phase word            12       modulo    one turn is 2^12
   ====================  =======  ========  ===========================================

The amplitude scaling of 0.75 keeps the largest input magnitude inside 16 bits.
The largest magnitude, at I = Q = -32768, is 46,341. The CORDIC gain raises it
to 76,313, and the scaling to 57,235, below 65,536 with 12% to spare. The
scaling costs one adder per lane, ``(3 x x) >> 4`` on the quarter-unit x, and
uses 87% of the code range, where a plain halving would use 58%.

4 Lane pipeline and latency
===========================

Registers are counted by rank. Rank 0 is the input register that captures a
sample pair at the ``fe_`` pins. Rank L is the output register that launches the
result at the ``dac_`` and ``pm_`` pins. The latency L is the number of
``clk_core`` edges from capture to launch, and is equal for amplitude and phase
and for both chains. The ranks of one lane are listed below for N = 12.

.. table:: Lane ranks (N = 12, R = 6)

   ======  ===================  =============================================
   Rank    Stage                Content
   ======  ===================  =============================================
   0       Input                I, Q, valid and frame strobe, by the west pins
   1       CORDIC fold          rotate into the right half plane, preset z
   2 to 7  CORDIC iterations    two iterations per rank
   8       Table address        a = (3 x x) >> 4, address, select, bank
   9       SRAM                 the macro's own input register
   10      Read data            bank mux into the read-data register
   11      Interpolation 1      slope x fraction, AM-AM and AM-PM
   12      Interpolation 2      G = sat(value + product), P = value + product
   13      Correction 1         a x G in two 16x8 partial products, q = p + P
   14      Correction 2         c = sat((a x G) >> 14), phase word rounding
   15      Transport            amplitude zeroed when invalid, history input
   16      Alignment 1          select c(n - k) and c(n - k - 1)
   17      Alignment 2          fractional interpolation
   18      Noise shaper         both samples of the cycle in one clock
   19      Output               encoder into the output flops at the pins
   ======  ===================  =============================================

For other N the ranks after the iterations shift by R - 6. The phase of a lane
leaves the CORDIC at rank 1 + R, is corrected at rank 7 + R, rounded at
rank 8 + R and then carried by plain registers to the output rank, so that it
leaves at the same edge as the amplitude.

N was set from the first synthesis of the complete RTL. At N = 14 it gave
63,738 cells, and each iteration costs about 300 cells in each of the four
lanes, so N = 12, the smallest accepted count, comes nearest the planned
50,000 cells. The run record of the first placement gives the figures.
At N = 12 the iterations leave an angle of at most atan(2^-11), 0.3 LSB of
the 12-bit phase word. The phase word also carries the error of the rounded
angle constants, the truncating shifts and its own rounding.

The table read takes three ranks because the SRAM registers its address inside
the macro. The address register of rank 9 is placed beside the macro and the
read data register of rank 11 beside the bank mux. Each 16x16 multiplication
is split over two ranks, because a full product in one rank of 941 ps leaves no
room for the wire across the die at the slow corner.

5 CORDIC
========

The CORDIC is the vectoring form described in "Obvious and non-obvious aspects
of digital Self-Excited-Loops for SRF cavity control", section "CORDIC". Its
gain A (1.64676 for any N from 12 to 16) is not removed in the lane. The AM-AM values in the
tables absorb it together with the 0.75 scaling.

The fold at rank 1 moves the input into the right half plane.

.. table:: Fold

   ==========  ===========  ===========  =========
   Condition   x0           y0           z0
   ==========  ===========  ===========  =========
   I >= 0      4 x I        4 x Q        0
   I < 0       -4 x I       -4 x Q       2^17
   ==========  ===========  ===========  =========

Iteration i, for i = 0 to N - 1, uses the old x and y on both lines.

.. table:: Iteration i

   ===========  ========================  ========================  ===================
   Condition    x(i+1)                    y(i+1)                    z(i+1)
   ===========  ========================  ========================  ===================
   y(i) >= 0    x(i) + (y(i) >> i)        y(i) - (x(i) >> i)        z(i) + t(i) mod 2^18
   y(i) < 0     x(i) - (y(i) >> i)        y(i) + (x(i) >> i)        z(i) - t(i) mod 2^18
   ===========  ========================  ========================  ===================

The angle constants are t(i) = round(atan(2^-i) x 2^18 / (2 pi)).

.. table:: Angle constants

   ===  ======  ===  =====  ===  ====  ===  ===
   i    t(i)    i    t(i)   i    t(i)  i    t(i)
   ===  ======  ===  =====  ===  ====  ===  ===
   0    32768   4    2604   8    163   12   10
   1    19344   5    1303   9    81    13   5
   2    10221   6    652    10   41    14   3
   3    5188    7    326    11   20    15   1
   ===  ======  ===  =====  ===  ====  ===  ===

The lane outputs are the amplitude a = (3 x x(N)) >> 4 and the phase
p = z(N) >> 2, both 16 bits. x(N) stays below 2^19, so a fits in 16 bits for
every input.

6 Predistorter and tables
=========================

6.1 Table entry
---------------

Each lane reads a 256-entry table with the index {S[1:0], a[15:10]}, where S is
the chain's active select (band and gain state). Each select owns 64 segments.
An entry holds four 16-bit fields.

.. table:: Table entry

   ========  ======  ========  ===========================================
   Bits      Name    Kind      Meaning
   ========  ======  ========  ===========================================
   15:0      GV      unsigned  AM-AM gain at the segment start, Q2.14
   31:16     GS      signed    AM-AM gain slope over one segment, Q2.14
   47:32     PV      signed    AM-PM offset at the segment start, 2^-16 turn
   63:48     PS      signed    AM-PM slope over one segment, 2^-16 turn
   ========  ======  ========  ===========================================

6.2 Interpolation and correction
--------------------------------

With f = a[9:0], the lane computes

- G = min(max(GV + ((GS x f) >> 10), 0), 65535)
- P = (PV + ((PS x f) >> 10)) mod 2^16
- c = min((a x G) >> 14, 65535)
- q = (p + P) mod 2^16

c is the corrected amplitude and q the corrected phase. The products GS x f
and PS x f are 26-bit signed values, and a x G is a 32-bit unsigned value.

6.3 Banks
---------

Each lane owns two SRAMs, bank A and bank B. Each chain has one bank bit that
names the active bank of both its lanes. The active SRAM is read every cycle
while the chain runs (section 11). The register port reaches only the shadow
SRAMs, so a table access never stalls transmit. A table write goes to the
shadow SRAMs of both lanes of the chain, which keeps the lanes equal. A table
read names the lane.

The SRAM clock pins are on the free-running ``clk_core`` tree, and their chip
enables select the cycles that access them. A clock gate in front of a macro
would add the gate's delay to a clock pin that must be early (section 13), and
the chip enable already stops the macro's internal clock.

7 Configuration change
======================

A chain's select, delay and bank change together, at a frame strobe, through
this sequence:

1. Firmware writes the shadow tables if they change, then the chain's staged
   SELECT and DELAY.
2. Firmware sets COMMIT, with BANK naming the bank that is to be active.
3. ``fe_frame`` is captured with the sample pairs of both chains and travels
   beside them. The change is decided once, at the edge that loads the strobe
   pair into the table address rank. At that edge the bank bit takes BANK,
   the active select takes the staged select, the carried delay takes the
   staged delay, and COMMIT clears. The strobe pair is the first
   pair read from the new bank with the new select.
4. Every pair carries the delay that was current when it entered the table
   address rank, and the alignment stage uses the delay carried by the pair
   it is producing. The new delay therefore takes effect with the strobe pair.
   A commit that changes D drops (D lowered) or repeats (D raised) up to
   eight amplitude samples at the strobe pair.

A strobe pair that reaches the table address rank without COMMIT changes
nothing. A chain that is not running applies a commit at the edge of the
COMMIT write. A running chain with COMMIT pending that stops running applies
it at the first edge at which it no longer runs, which follows the last
drained pair, so every pair captured before the stop is corrected with the old
settings. After a bank change the shadow holds the previous table.

COMMIT names the bank rather than toggling it, because a request that the
master still holds when ``rst_reg_n`` ends can be performed again (section
12.3). Repeated, it leaves the same bank active.

While COMMIT is pending, writes to the chain's SELECT and DELAY, table writes
and table reads of the chain and COMMIT writes with bit 0 set are acknowledged
without effect and set the chain's sticky error bit. A refused read returns
zero. This keeps a late write out of a table or setting that is about to
become active.

8 Alignment
===========

The alignment stage delays amplitude against phase by D/16 samples. Each chain
forms one sample stream at the sample rate, in which sample 2m is sample 0 of
cycle m and sample 2m + 1 is sample 1 of cycle m. The stream carries the
corrected amplitude c of section 6.2. With k = D >> 4 and f = D mod 16, the
aligned amplitude of sample n is

- A = c(n - k)
- B = c(n - k - 1) when f is not 0
- aligned = A + ((f x (B - A)) >> 4) when f is not 0, else A

where B - A is a 17-bit signed difference. The aligned value lies between A
and B, so it fits in 16 bits. Every sample of a cycle with valid low is taken
as zero, and the transport rank writes zero into the history for it. The
history holds ten samples (five cycles), which covers D = 128 because k = 8
occurs only with f = 0.

The aligned valid of sample n is valid(n - k), ORed with valid(n - k - 1) when f
is not 0. From the alignment stage on, the amplitude path uses the aligned
valid. Phase is not delayed.

A write of DELAY above 128 stores 128.

9 Noise shaper
==============

Each chain has a second-order error-feedback noise shaper with the noise
transfer function (1 - z^-1)^2 at the sample rate. Its state is the 6-bit
residue e of the last two samples. For sample n with aligned value x,

- v = x + 2 e(n - 1) - e(n - 2)
- e(n) = v mod 64
- code = min(max(v >> 6, 0), 1023)

The saturation error is not fed back. For a sample whose aligned valid is low,
code is 0 and e(n) is 0. Reset clears both residues.

The two samples of a cycle are shaped in one clock. The residue of sample 1
depends on that of sample 0 in the same cycle, but only through the low six
bits, so the loop holds two 8-bit additions in series. The upper part,
x[15:6] plus the carry out of those additions, is formed beside the loop.
The loop is not pipelined, because that would change the noise transfer
function.

10 Encoder and phase word
=========================

For each sample the encoder drives therm[j] = (code[9:5] > j) for j = 0 to 30
and bin = code[4:0]. The phase word is w = ((q + 8) mod 2^16) >> 4, which is q
rounded to 12 bits modulo 4096.

The ``dac_`` lines of a sample whose aligned valid is low are all low. The
``pm_`` word of a sample whose valid is low holds its last value. A burst
therefore ends with its last aligned sample at any D.

11 Valid, enable and drain
==========================

Each chain has an ENABLE bit. The input register captures
``fe_chC_valid`` AND ENABLE, using ENABLE as it stood before the capturing edge,
so a sample is accepted at every edge up to and including the one at which a
write of ENABLE = 0 takes effect. The valid bit travels with the pair.

A chain runs while ENABLE is set and for DRAIN_CYCLES = L + 5 cycles after it
clears. The drain lets the aligned tail of the last burst leave at D = 128
(four cycles after the last pair) and then loads zero into the ``dac_`` output
flops, while the ``pm_`` words hold, before the chain's clock stops. The
chain's clock gate is open while the chain runs, while the synchronized core
reset is asserted, and in scan mode.

12 Clocks and resets
====================

12.1 Clocks
-----------

.. table:: Clocks

   ============  ==========  =================================================
   Clock         Frequency   Domain
   ============  ==========  =================================================
   ``clk_core``  1.0625 GHz  lanes, chains, core registers, SRAMs
   ``clk_reg``   100 MHz     register port bridge
   ============  ==========  =================================================

The two clocks are asynchronous. In the ``shift`` mode both run at 100 MHz from
their pins.

12.2 Clock-domain crossings
---------------------------

The bridge on ``clk_reg`` passes a request level into ``clk_core`` through a
two-flop synchronizer, and the core returns an acknowledge level through
another. Address, write enable and write data are held in bridge registers
while the request level is high, and the core captures them in the cycle in
which its synchronized request is first seen. The read data is held in a core
register while the acknowledge level is high, and the bridge captures it when
its synchronized acknowledge is first seen. These held words cross as
qualified data under a set_max_delay of one ``clk_core`` period. The raw
``rst_core_n`` also reaches the bridge through a synchronizer, for the core
reset status, and ``rst_reg_n`` reaches ``clk_core`` through the port reset
synchronizer, which resets the core's acknowledge level (section 12.3). There
is no other crossing.

12.3 Resets
-----------

Each reset synchronizer takes its pin asynchronously into two
asynchronous-reset flops, which release it at a clock edge. Two plain flops on
the same free-running clock follow, and every synchronous reset and every
clock-gate enable is driven from the last of them. An assertion that reached a
gate's enable between edges could clip a gated clock, an SRAM clock among them,
and would reset some synchronous flops a cycle before others. The synchronous
resets therefore take effect at the third edge after the pin falls, and the
registers leave reset at the fifth edge after the pin rises. The three
synchronizers are listed below.

.. table:: Reset synchronizers

   =====================  ==============  ============  ==========================================
   Synchronizer           Pin             Clock         Resets
   =====================  ==============  ============  ==========================================
   ``core_reset_sync``    ``rst_core_n``  ``clk_core``  lanes, chain back ends, chain controls,
                                                        core registers, clock-gate enables
   ``bridge_reset_sync``  ``rst_reg_n``   ``clk_reg``   register port bridge
   ``port_reset_sync``    ``rst_reg_n``   ``clk_core``  the core's acknowledge level
   =====================  ==============  ============  ==========================================

All other flops reset synchronously, or not at all. Datapath registers are not
reset. The valid and frame pipelines, the shaper residues, the ``dac_`` and
``pm_`` output flops, the core registers and the bridge are reset, except the
bridge's ``request_done`` flop of release 1.3 (section 26). The core's
acknowledge level belongs to the handshake with the bridge, so it is reset by
the port reset and not by the core reset.

``clk_core`` must run for at least eight cycles while ``rst_core_n`` is low, and
``clk_reg`` for at least four cycles while ``rst_reg_n`` is low. Every lane and
back-end clock gate is open while the synchronized core reset is asserted, so
every gated flop that has a reset sees it and the alignment history fills
with zeros. The staging gates are not held open in reset, because the
staging registers are not reset. A low half decoded at the edge at which the
core reset first acts still loads its staging register there, and loads it
again when it is performed after the reset.

The request level that the bridge sends to the core is masked by the bridge's
second synchronizer flop, which is asserted asynchronously, and by the clocked
bridge reset. At power-up the core can leave reset before ``clk_reg`` has
cleared the bridge, and an unknown level would otherwise start a core access
with an unknown address. The clocked reset holds the mask for the two edges
after the asynchronous one lifts, by which time the level is cleared. The
acknowledge level that the core returns is masked in the same way by both
forms of the port reset, because the bridge can leave reset before
``clk_core`` has run and cleared the level.

.. table:: Reset of one domain alone

   =====================  ===================================================
   Event                  Result
   =====================  ===================================================
   ``rst_core_n`` alone   valid pipeline and core registers clear, both chains
                          disabled, bank A active, select and delay 0, tables
                          kept, ``dac_`` lines low, ``pm_`` words zero. ``fe_``
                          samples are ignored. A register access in flight
                          is performed once, before or after the reset.
                          Bridge registers still answer.
   ``rst_reg_n`` alone    bridge idle, the core's acknowledge level cleared,
                          requests ignored. Transmit and the core registers
                          are unaffected. An access in flight is performed
                          in the core if the core captures its request by
                          the second ``clk_core`` edge after ``rst_reg_n``
                          falls, which it cannot while the core is in
                          reset, else lost. No acknowledge after the second
                          ``clk_reg`` edge after the fall.
   =====================  ===================================================

In the first cycle after ``rst_core_n`` is released at the core (the first edge
with the synchronized reset inactive), a sample presented at the ``fe_`` pins is
captured, but is ignored because ENABLE is 0. A core access that the reset
cut short is then performed. In the first ``clk_reg`` cycle after ``rst_reg_n`` is
released at the bridge, a new request at the pins is accepted.

An access is done at the edge that returns the core's access sequence to idle,
unless the synchronized core reset is asserted at that edge. From release 1.1
on an entry write is done at that edge whatever the core reset (section 24.1).
An access done before the core registers reset stays acknowledged through the
reset, with its word held in the read-data register, which is not reset. The
bridge completes it as without the reset, and the core does not perform it
again while the bridge holds the request, whatever the length of the reset. An
access that the reset cuts short is not done, and the core performs it after
the reset, on cleared registers. The clock edges of each case and the outcome
seen at the port are given in the interface document (section 4).

In release 1.0, a high-half table write whose SRAM write falls on the edge
at which the core registers reset is cut short after its entry is written.
It is performed again after the reset and is refused with the sticky error,
because the reset clears the chain's staged flag. The flag is set by a
low-half write and cleared by an entry write. Without it the repeated write
would land in the other bank, since the reset makes bank A active, with a low
half staged for the first. From release 1.1 on such a write counts as done at
that edge (section 24).

A request that the master still holds when ``rst_reg_n`` ends is taken as a new
access if its ``reg_ack`` has not risen. An access that the core performed
before the reset is then performed twice. A register write repeated has the
same effect, and a repeated high-half write is refused with the sticky error.
In release 1.3 a request whose ``reg_ack`` has risen is not taken again, across
a bridge reset too, and ends when ``reg_req`` falls (section 26). Releases 1.0
to 1.2 take every held request again, with the fields then at the pins.

12.4 Clock gates
----------------

Every clock gate is the kit's integrated clock gate behind the wrapper
``ptm_clock_gate``, with its test enable on ``scan_en``.

.. table:: Clock gates

   ================================  =========================================
   Gate                              Enable
   ================================  =========================================
   each lane, each chain back end    chain runs, or core reset, or scan mode
   table write staging, each chain   write to the low half of the chain's
                                     table window, or scan mode
   ================================  =========================================

13 Scan
=======

Scan is full scan on every flop except the asynchronous-reset flops of the
three reset synchronizers. There are 16 chains on ``clk_core`` and one on ``clk_reg``, so no
chain mixes clocks and no lockup latch is needed. ``scan_mode`` opens every
gate, holds the synchronized resets inactive and holds every SRAM chip enable
low. ``scan_en`` selects shift. In the ``shift`` mode both clocks run at 100 MHz
from their pins. The ASAP7 scan flops have only an inverting output and no
asynchronous reset, so the chains invert at each flop and the scan shift
simulation accounts for it.

14 Floorplan
============

14.1 Outline
------------

The block is a rectangle of W x H with its northeast quarter, W/2 x H/2, cut
away for the loop filter of the phase modulator. The core is the same
L-shape inset by 1.08 um (four rows) on every edge, the notch edges included.
OpenROAD takes the L-shape directly as a polygon die and core, and builds its
rows, tracks, taps and power grid inside it. Only the global placer spreads
cells over the bounding box, so a placement blockage covers the notch.

The outline, the notch and the B0 band are fixed figures of the floorplan
script. They are derived from the synthesized cell area by the rules below
and then frozen: a later netlist does not move them unless its area leaves
the utilization tolerance, and then they are derived again by the same
rules. The starting utilization is the cell area at the floorplan, scan
flops included and taps excluded, over the free area, which is the core
area less the macro footprints. Every plain flop becomes its scan twin in
the scan stage, which adds 0.27 x 0.27 um each, so that growth is counted
before sizing. The B0 band must remove 8% of the free area in whole rows of
0.27 um across the full core width, within 0.05 points (design review R10).
The band therefore sets the core width once its row count is chosen, and the
core height then gives the free area for 51.5%.

The row count is the largest that keeps the block wide enough for its SRAM
rows (section 14.3). The SE quarter must hold two facing SRAM pairs
(80.88 um), the 16 um east strip and a 2 um halo, which gives a narrowest
outline of 199.92 um. The width is rounded to two sites (0.108 um) and the
height to two rows (0.54 um), so that the notch corner lies on the row and
site grid. The floorplan stage prints the utilization of the netlist it
reads against the frozen free area.

The outline was first derived from the synthesis of the frozen RTL (59,103
cells, 7,165.18 um2 at the floorplan) as 208.332 x 129.600 um with a 20-row
band, 51.52% and 56.01%. The one RTL change after the freeze (section 22)
maps 277 um2 less standard-cell area, although it adds four flops and a few
gates, because the mapper takes the flat netlist as one network and a small
edit changes the structure that it starts from. On that outline its netlist
started at 49.53% (runs 11 to 21), 1.97 points under the target and outside
the tolerance, so the outline was derived again from the netlist of the RTL
at commit cbff81a and frozen again. The locked limits cap the die's bounding
box at 26,300 um2, the box that 51.5% gives on this netlist.

Keeping the height of 129.600 um would keep the rows, the west and east edge
lengths and the macro columns, and a width of about 202.8 um then gives
51.5%. A 20-row band across that core, however, removes 8.10% of the free
area, and at that height no width within the utilization tolerance brings
the band within 0.05 points of 8%: the nearest is 8.07%, at 51.0%. The
rules above, applied as for the first outline, give 20 rows at a width of
200.232 um, 0.31 um above the narrowest, and a height of 131.220 um, which
meet all three figures. The west edge then grows by 1.62 um, the east edge
by 0.81 um, and the SE quarter keeps its two SRAM pairs and the east strip
with 1.8 um between the pairs and the quarter's west side. The figures below
come from the floorplan of run 22, which read the netlist of run 21.

.. table:: Floorplan derivation (netlist of the RTL at cbff81a, run 22)

   ==============================  ====================  ========================================
   Figure                          Value                 Rule
   ==============================  ====================  ========================================
   Standard cell area, synthesis   6,556.16 um2          LEF areas, before taps
   Plain flops to scan             4,556                 DFFHQNx1 to SDFHx1, +0.0729 um2 each
   Cell area at the floorplan      6,888.29 um2          with the scan growth
   Free area target                13,375.32 um2         cell area / 0.515
   Macro area                      5,617.92 um2          8 x 16.72 x 42.00 um
   B0 band                         20 rows, 5.40 um      most rows with W above 199.92 um
   Outline W x H                   200.232 x 131.220 um  width from the band, height from the area
   Notch                           100.116 x 65.610 um   northeast quarter
   Die bounding box                26,274.44 um2         at most 26,300 um2
   Die area                        19,705.83 um2         L-shape
   Core area                       18,994.56 um2         L-shape inset 1.08 um
   Free area                       13,376.64 um2         core less macros
   Utilization                     51.49%                target 51.5%
   B0 band area                    1,069.59 um2          7.996% of the free area
   B0 utilization                  55.97%                target 56%
   ==============================  ====================  ========================================

The rounding of width and height leaves the utilization 0.01 points under
51.5% and the band 0.004 points under 8%. The floorplan check holds the
utilization to 51.5% within 0.5 points and the band to 8% within 0.05 points.

.. table:: The three outlines

   ==============================  ====================  ====================  ====================
   Figure                          Frozen RTL            Runs 11 to 21         Run 22 on
   ==============================  ====================  ====================  ====================
   Outline W x H                   208.332 x 129.600 um  208.332 x 129.600 um  200.232 x 131.220 um
   Cell area at the floorplan      7,165.18 um2          6,888.29 um2          6,888.29 um2
   Utilization                     51.52%                49.53%                51.49%
   B0 band, share of free area     8.006%                8.006%                7.996%
   B0 utilization                  56.01%                53.84%                55.97%
   ==============================  ====================  ====================  ====================

14.2 Regions
------------

The data flows from west to east. Each chain's samples enter at the west
edge, pass the CORDICs by the west pins, read their tables and leave as
amplitude lines at the east edge and as phase words at the chain's notch
edge. The three quarters are shared out so that each quarter's cells at
51.5% and its macros fit its area. The planned cell areas are the block
shares of a synthesis that kept every module (CORDIC 53%, predistorter 32%,
alignment, shaper and encoder 12%, control 3%), applied to the 7,690 um2
above. Each quarter holds about 6,800 um2 of core, so a quarter with four
SRAMs has room for about 2,060 um2 of cells and the SW quarter for 3,550 um2.

.. table:: Regions

   ======  =========================================================  ==========  ======
   Region  Content                                                    Cells       SRAMs
   ======  =========================================================  ==========  ======
   NW      chain 1 input registers and CORDICs by the west pins;      2,040 um2   4
           chain 1 SRAM pairs against the north edge, which has no
           pins; chain 1 phase output at the upright notch edge
   SW      chain 0 input registers and CORDICs by the west pins;      3,500 um2   0
           chain 1 predistorters by the inner corner; register
           bridge, reset synchronizers and core registers by the
           south pins
   SE      chain 0 SRAM pairs above the B0 band and clear of the      2,150 um2   4
           east strip; chain 0 predistorters between them and the
           inner corner; chain 0 phase output at the level notch
           edge; alignment, shaper and encoder of both chains in the
           east strip
   ======  =========================================================  ==========  ======

The global placement stage reports the cell area against the row area of each
quarter and the quarter in which each block's flops landed. Run 11 placed
cells at 55.8% of the rows in NW, 60.8% in SW and 54.7% in SE, on the first
outline; run 22, on the outline derived again, at 60.8%, 61.8% and 57.8%. Chain 0's
CORDICs sat in SW (687 of 698 flops), chain 1's were split between NW and SW
(265 and 433 flops), the predistorters lay on both sides of the inner corner,
and the back ends of both chains sat mainly in SE (594 of 978 flops).

14.3 Macros
-----------

The eight SRAMs are found by their master, ``fakeram_256x64``, and sorted by
their hierarchical names, which orders them by chain, lane and bank. Their
pins lie on M4 along the west edge in R0, with the clock, address and write
pins at the north end, and their obstruction covers M1 to M4 only, so M5 to
M7 pass over them. Both SRAMs of a lane face each other across a 5 um pin
channel, bank A with its pins on its east edge and bank B with its pins on
its west edge. The read data of both banks and the shared write data meet in
the channel, which opens toward the lane's logic. The two lanes of a chain
stand side by side, 4 um apart. The orientations are listed below.

.. table:: SRAM orientation

   =====  ======  ======  ===========================================
   Chain  Bank A  Bank B  Clock, address and write pins
   =====  ======  ======  ===========================================
   0      MY      R0      north end of the channel
   1      R180    MX      south end of the channel
   =====  ======  ======  ===========================================

Chain 1 is flipped north to south, because its SRAMs stand against the north
edge. Its clock, address and write pins then lie at the south end of each
channel, next to the chain's logic and the clock tree. Rows shorter than 3 um
are dropped, which leaves the channels and the lane gaps without cells.

A row of two pairs is 80.88 um wide and 42 um tall. It fits a quarter of
this outline with room for the east strip. A square outline of the same
area (162 um) would give quarters of 81 um, which hold the row but not the
16 um east strip beside it. This is why the outline is 1.53 times wider than
it is tall.

Macro origins lie on a grid of 2.16 um in y, so that the SRAM pins meet the
M4 tracks and the macro edges meet the rows, and of 0.432 um in x, the
common step of sites and M5 tracks. A flipped SRAM puts its pins half an M4
pitch off that grid, so the origin of chain 1 lies 1.08 um above a grid step
to keep its pins on the M4 tracks. The placements on the outline of run 22
are listed below.

.. table:: SRAM placement (run 22)

   =====  ====  ====  ========  =======  ===========
   Chain  Lane  Bank  x (um)    y (um)   Orientation
   =====  ====  ====  ========  =======  ===========
   0      0     A     101.952   8.640    MY
   0      0     B     123.672   8.640    R0
   0      1     A     144.392   8.640    MY
   0      1     B     166.112   8.640    R0
   1      0     A     18.144    87.480   R180
   1      0     B     39.864    87.480   MX
   1      1     A     60.584    87.480   R180
   1      1     B     82.304    87.480   MX
   =====  ====  ====  ========  =======  ===========

Chain 1 ends 0.66 um below the north core edge and 0.012 um short of the
upright notch edge of the core, which leaves a 17 um strip by the west pins
for its input registers. Chain 0 starts at the first grid step above the B0
band and its 2 um margin (8.64 um from the die edge), and ends 16.3 um short
of the east core edge, so that the east strip holds no macro. On the first
outline (runs 11 to 21) every origin lay 4.1 um (chain 1) and 8.2 um
(chain 0) further east, and chain 1 2.16 um lower.

14.4 Pins
---------

Every pin is placed by the floorplan script in the order below, spread
evenly along its stretch of edge and snapped to the track grid. Pins on
upright edges are on M4 and pins on level edges on M5, each 0.2 um deep. No
west, east or notch pin lies within the B0 band and its margin. The stretches
below are the pin centres of run 22 on the outline derived again.

.. table:: Pin placement

   ==============  ===================================================  =====  ====================
   Edge            Order (first to last)                                Layer  Stretch (um)
   ==============  ===================================================  =====  ====================
   West            ``fe_ch0`` q1, i1, q0, i0, valid; ``fe_frame``;      M4     y 9.468 to 129.132
                   ``fe_ch1`` valid, i0, q0, i1, q1 (south to north)
   East            ``dac_ch0`` therm0, bin0, therm1, bin1, then         M4     y 9.468 to 63.516
                   ``dac_ch1`` alike (south to north)
   Notch, upright  ``pm_ch1_phase0``, ``pm_ch1_phase1`` from the        M4     y 66.588 to 78.588
                   inner corner
   Notch, level    ``pm_ch0_phase0``, ``pm_ch0_phase1`` from the        M5     x 101.100 to 113.100
                   inner corner
   South, west     ``scan_in``, register port inputs and outputs,       M5     x 2.076 to 98.124
                   ``rst_reg_n``, ``clk_reg``
   South, east     ``clk_core`` at the middle, ``rst_core_n``,          M5     x 100.140 to 198.156
                   ``scan_en``, ``scan_mode``, ``scan_out``
   ==============  ===================================================  =====  ====================

Buses run from bit 0. The north edge has no pin. In the B0 revision the south
pins move straight north by the band height (5.40 um), on M5 and in the same
order, and every other pin keeps its position, layer and shape (section 23).

15 Power grid
=============

The grid feeds the M1 rails of every row from straps on M5, M6 and M7, which
lead up to M8 and M9. M8 and M9 carry nothing but the two supplies, and the
M9 straps are the block's supply pins. The M5 straps cross the SRAMs and drop
onto their M4 supply bars, which run across each macro every 0.768 um. The
rails stop 2 um short of each SRAM, which keeps them out of the pin channels.
The grid layers are listed below, with one VDD and one VSS strap per pitch.

.. table:: Grid layers

   =====  =========  ==========  ==========  ==========================
   Layer  Direction  Width (um)  Pitch (um)  Use
   =====  =========  ==========  ==========  ==========================
   M1     level      0.018       0.54        rails along the rows
   M2     level      0.018       0.54        rails along the rows
   M5     upright    0.12        5.4         rails and SRAM supply bars
   M6     level      0.288       10.8        current to M7
   M7     upright    0.544       10.8        current to M8
   M8     level      1.6         10.8        supplies only
   M9     upright    1.6         10.8        supplies only, block pins
   =====  =========  ==========  ==========  ==========================

The vias between M6 and M7 use a cut pitch of 0.078 um, because the default
array leaves 34 nm between cuts where the rule asks for 45 nm. The vias
between M8 and M9 use 0.114 um for the cut rules of the GDS.

The pitches were chosen from OpenROAD's static analysis of the placed block
of run 1 (14 iterations) at the typical corner (``make ir-estimate``), with
20% activity on every net, 5 mW for each SRAM and M8 and M9 given the resistance of the kit's extraction
rules. The figures below are estimates: the clock is ideal, the parasitics
come from placement, and the SRAM has a typical-only view. The M8 and M9
pitch of 10.8 um cut the median drop by a third against 21.6 um, at no cost
to the signal layers. Halving the M5 or the M6 and M7 pitch lowered it further, at a
cost of 9% of M5 or 20% of M7 to signals, and was not taken.

.. table:: Static drop estimate, VDD at 0.70 V

   ===============================  =========  ================
   Figure                           Drop (mV)  Share of supply
   ===============================  =========  ================
   Median over cell supply pins     4.7        0.7%
   99th percentile                  11.8       1.7%
   Worst                            29.7       4.2%
   ===============================  =========  ================

Of the 390 cells over 2% (of 66,017), 383 lie within 40 um of the eight clock
gates, which the placer put close together near the inner corner. Before the clock tree each gate drives its
whole gated clock net, about 600 flops, so its switching power sits in one
spot. The clock tree spreads that load over its buffers, and the drop is to
be measured again on the routed block, where the specification's 2% applies.

The sign-off drop is taken with the power of the testbench's workload run on
the final netlist, 5 mW for each SRAM and the typical corner. Each rail is fed
over its M9 straps, which are the block pins. M9 is the kit's top routing
layer, so the chip grid must join the block on these straps, and the block
assumes that it joins each strap along its whole length, with no point of the
block farther than one strap pitch (10.8 um) from a feed. The sign-off
configuration therefore names no other source points. A chip that feeds the
straps only at their ends or at sparse bumps sees a larger drop, which is for
the chip's own analysis.

16 Constraints
==============

16.1 Files and modes
--------------------

The constraints are written in ps and fF, the units of the ASAP7 Liberty
files. Each mode has its own file, which creates the clocks, sets the mode
pins by case analysis and gives the port budgets. A shared file holds what
the modes have in common. The files are listed below.

.. table:: Constraint files

   ======================================  ===========================================
   File                                    Content
   ======================================  ===========================================
   ``constraints/loach_ptm_func.sdc``      functional mode, clk_core at 941 ps
   ``constraints/loach_ptm_shift.sdc``     scan shift, both clocks at 10 ns
   ``constraints/loach_ptm_shared.sdc``    uncertainty, derates, drivers and loads,
                                           crossings and resets, sourced by both
   ======================================  ===========================================

Port budgets are set with ``at_mean_arrival`` from the sign-off tool's
``sdc.tcl``, so that after the clock tree they count from the mean clock
arrival at the registers. The SDC names ports and leaf pins only, because
the layout is timed flat.

16.2 Clocks and margins
-----------------------

Both clocks come from their pins and are asynchronous to each other.

.. table:: Clocks

   ============  =================  ==================  ==================
   Clock         func period (ps)   shift period (ps)   Uncertainty (ps)
   ============  =================  ==================  ==================
   ``clk_core``  941                10,000              30 setup, 8 hold
   ``clk_reg``   10,000             10,000              30 setup, 8 hold
   ============  =================  ==================  ==================

Cells and nets are derated by 5% early and late. The SRAM has a typical view
only, so its arcs are derated by 10% either way and its setup and hold checks
grow by 10%. Every input but the clocks is driven by BUFx2_ASAP7_75t_L, the
clocks by BUFx4_ASAP7_75t_L, and every output drives 10 fF.

16.3 Port budgets
-----------------

In the functional mode the budgets are the specification's, and ``scan_en``
and ``scan_mode`` are held at 0. Scan chains 0 to 15 run on ``clk_core`` and
chain 16 on ``clk_reg``. The chain ends have no function in this mode and get
40% of their clock's period outside the block, so that no endpoint is left
unconstrained. The functional budgets are listed below.

.. table:: Functional mode budgets

   ====================================  ========  ========  ========
   Ports                                 Clock     Max (ps)  Min (ps)
   ====================================  ========  ========  ========
   ``fe_*`` inputs                       clk_core  330       0
   ``dac_*`` outputs                     clk_core  375       0
   ``pm_*`` outputs                      clk_core  470       0
   ``reg_*`` inputs and outputs          clk_reg   4,000     0
   ``scan_in``, ``scan_out`` bits 0-15   clk_core  376.4     0
   ``scan_in``, ``scan_out`` bit 16      clk_reg   4,000     0
   ====================================  ========  ========  ========

In the shift mode ``scan_en`` and ``scan_mode`` are held at 1, and both clocks
run at 10 ns from their pins. The specification gives no shift budget, so the
tester is taken to drive and sample every data pin with 40% of the shift
period outside the block, as the register port does in the functional mode.
That leaves 6 ns inside, which any pin path meets, and keeps every pin
constrained. The shift budgets are listed below.

.. table:: Shift mode budgets

   =================================================  ========  ========  ========
   Ports                                              Clock     Max (ps)  Min (ps)
   =================================================  ========  ========  ========
   ``fe_*``, ``scan_in`` bits 0-15                    clk_core  4,000     0
   ``dac_*``, ``pm_*``, ``scan_out`` bits 0-15        clk_core  4,000     0
   ``reg_*``, ``scan_in[16]``, ``scan_out[16]``       clk_reg   4,000     0
   =================================================  ========  ========  ========

These project budgets also stand as port limits in the sign-off
configuration: 40% of the period for the scan chain ends in both modes, and
for every ``fe_``, ``dac_``, ``pm_`` and ``reg_`` pin in the shift mode.

16.4 Exceptions
---------------

Every exception bounds a path rather than cutting it, and each names the
registers it covers. They apply in both modes and are listed below.

.. table:: Exceptions

   ============================================  ===========================================
   Paths                                         Constraint
   ============================================  ===========================================
   clk_reg to the request synchronizer and the   max delay 941 ps without clock latency,
   core's captured address, write enable and     no hold check
   write data
   clk_core to the acknowledge synchronizer and  max delay 941 ps without clock latency,
   the bridge's read data register               no hold check
   ``rst_core_n``, ``rst_reg_n`` to the three    max delay 941 ps without clock latency,
   reset synchronizers and the bridge's core     no hold check
   reset synchronizer
   ============================================  ===========================================

The held words do not change while they are read, because the request and
acknowledge levels reach the reading side only through two synchronizer
stages. One functional ``clk_core`` period bounds their skew against the
level. The reset pins have no port budget. They are asserted asynchronously
and released through their synchronizers, so they are bounded by the same
period and have no hold check.

17 Implementation flow
======================

17.1 Stages
-----------

ORFS synthesizes the RTL, read by the slang front end. The project's own
OpenROAD stages follow, each reading the database of the stage before and
writing its own under ``build/loach_ptm/``, with a report in ``reports/`` of
the timing, the areas and the utilization of the free area. The stages up to
detailed placement time the slow corner with ideal clocks and the LVT
libraries alone. From the clock tree on, the slow and fast corners are timed
together with propagated clocks, and from the Vt stage on the SLVT libraries
are loaded as well, though no repair may use them. The stages are listed
below.

.. table:: Stages

   ============  ==============================  ====================  ==========================================
   Stage         Script                          Database              Content
   ============  ==============================  ====================  ==========================================
   synth         ``flow/config.mk`` (ORFS)       ``synth.v``           flat synthesis, LVT, SS
   floorplan     ``flow/floorplan.tcl``          ``floorplan.odb``     outline, tracks, SRAMs, pins, taps
   pdn           ``flow/pdn.tcl``                ``pdn.odb``           power grid, supply connections
   scan          ``flow/scan.tcl``               ``scan.odb``          plain flops to SDFH, SE and SI tied
   global_place  ``flow/global_place.tcl``       ``global_place.odb``  constraint and supply checks,
                                                                       timing-driven placement, regions
   repair_place  ``flow/repair_place.tcl``       ``repair_place.odb``  port buffers, electrical and setup repair
   detail_place  ``flow/detail_place.tcl``       ``detail_place.odb``  legal placement
   scan_stitch   ``flow/scan_stitch.tcl``        ``scan_stitch.odb``   17 chains by placement, tie and mode pin
                                                                       repair (section 18)
   cts           ``flow/cts.tcl``                ``cts.odb``           clock trees, SRAM clocks, chains in
                                                                       leaf order, port register leaves,
                                                                       repair at SS and FF (section 19)
   vt_swap       ``flow/vt_swap.tcl``            ``vt_swap.odb``       SLVT twins on the worst paths, hold
                                                                       repair (section 20)
   global_route  ``flow/global_route.tcl``       ``global_route.odb``  notch obstruction, global routes, repair
                                                                       with their parasitics (section 21)
   detail_route  ``flow/detail_route.tcl``       ``detail_route.odb``  routing on M2 to M7, extraction
   eco           ``flow/eco.tcl``                ``eco.odb``           last repair with extracted parasitics
   final         ``flow/final.tcl``              ``final.odb``         fill, chain check, DEF, netlist, SPEF
   gds           ``Makefile`` (KLayout)          ``final.gds``         the final DEF streamed with the cells'
                                                                       layouts, database wires drawn again
   ============  ==============================  ====================  ==========================================

Synthesis maps without the stock adder map and without Yosys's own ABC pass,
and the flow's ABC pass maps the whole design against the 941 ps period.
Yosys would map every flop to DFFHQx4, which has no scan twin, so that cell
is held back. The synthesis is flat, because a trial that kept every module
boundary came out 54% larger. The scan stage rebuilds every plain flop as its
SDFH twin, because ``scan_replace`` crashes on ASAP7. SE follows
``scan_en``, and SI takes the flop's own QN until the chains are stitched.
The reset synchronizers keep their asynchronous-reset flops.

``make place`` runs every stage through detailed placement, ``make layout``
runs on to the GDS, and ``make flow-ci`` runs through global placement and
then the floorplan check and its test. ``make scan_stitch``, ``cts``,
``vt_swap``, ``route``, ``eco``, ``final`` and ``gds`` stop after their stage.
A stage reruns when the content of its inputs or of a stage before it
changes, whatever the file dates. ``THREADS`` (default 8) sets the threads of
OpenROAD and of the ORFS synthesis. ``make image`` draws the placed block and
``make image-routed`` the routed one. ``make ir-estimate`` runs the drop
estimate of section 15 on the placed block, and ``make ir-final`` runs it on
the final block with its extracted parasitics.

17.2 Checks
-----------

The global placement stage fails on an endpoint or input that no constraint
times, on a register clock pin without a clock, on a macro outside the core,
in the notch, overlapping another or not fixed, and on an unconnected supply
pin. Every OpenROAD stage fails when a constraint matches no object.
``scripts/check_floorplan.py`` holds the placed design to the rules below.
A miss whose key stands in the sign-off pending list is reported as OPEN and
does not fail the check, which is how run 11 passes with its utilization
(section 14.1). ``tests/test_check_floorplan.sh`` shows that the check fails
on an SRAM moved into the east strip, on a missing database, on a design
without scan flops and on a scan database with a tenth of its simple gates
removed, and that the last is reported as OPEN once its key is listed.

.. table:: Floorplan check

   ==================  ==============================================================
   Rule                Measure
   ==================  ==============================================================
   Outline             200.232 x 131.220 um as frozen, northeast quarter notched
   Utilization         51.5% within 0.5 points, on the scan stage's database
   B0 band             the frozen 20 rows, 8% of the free area within 0.05 points
   Keep-out            no macro, and no west, east or notch pin, within the B0 band
                       and 2 um of the south core edge
   East strip          no macro within 12 um of the east edge
   Macro orientation   chain 0 bank A in MY and bank B in R0, chain 1 bank A in R180
                       and bank B in MX, facing across a 4 to 6 um channel at equal
                       height
   Pin sides           ``fe_`` west, ``dac_`` east, ``pm_ch1_`` upright notch edge,
                       ``pm_ch0_`` level notch edge, all others south
   Layers              pins on M2 to M7, no signal shape on M8 or M9, supply straps
                       on both, signal routing set to M2 to M7
   Scan                every flop a scan flop but the reset synchronizers, with SE
                       and SI connected
   ==================  ==============================================================

The sign-off command judges the routed block (``make signoff``). The checks
below cover what it does not measure. Each has a test that feeds it a bad
input and expects it to fail, and each fails when an input or a report line
is missing. ``make checks`` runs the first three on the final views and
the floorplan check on the global placement, ``make checks-b0`` the same
on B0 with its floorplan check on the final database, and ``make
test-checks`` runs their tests.

.. table:: Own checks

   ==========================  ===========================================  ================================
   Check                       Measure                                      Test input that fails it
   ==========================  ===========================================  ================================
   ``check_slvt.py``           SLVT cells over all standard cells, fill,    one SLVT cell over 28%, a cell
                               taps and macros excluded, at most 28%        with no Vt flavour
   ``check_port_clocks.tcl``   clock arrival at every port register at SS,  a ``dac_`` register clocked
                               TT and FF, each within 30 ps of its clock's  through four added buffers,
                               mean; SRAM clock lead over the driving       an SRAM pair on a BUFx2 leaf
                               flops by chain; SRAM clock-pin slew at each  buffer
                               corner, at most 60 ps at TT
   ``scan_shift.sh``           a shift through all 17 chains at once in     an open SI, two SI nets
                               Icarus, each ``scan_out`` after exactly its  exchanged
                               chain's length, QN inversions counted
   ``reset_xsim.sh``           no control output unknown after reset, in    output flops without their
                               four-state simulation of RTL and netlist     reset, gates shut in reset
   ``check_views.py``          Liberty views of every corner readable,      views with corners swapped,
                               alike, ordered SS over TT over FF, and one   truncated, or off their flat
                               arc within 5 ps of flat timing               timing
   ``check_floorplan.py``      the floorplan rules above                    an SRAM in the east strip, a
                                                                            tenth of the gates removed
   ==========================  ===========================================  ================================

The block is one flat level, so sign-off times it flat and no flat timing
script across levels is needed.

17.3 Placement
--------------

Run 11 placed the RTL with the change of section 22 with ``make place
THREADS=8``. Its timing uses placement parasitics, ideal clocks, the slow
corner, 5% derates and 30 ps of setup uncertainty. The results of each stage
are listed below.

.. table:: Stage results of run 11 through detailed placement

   ============  ========  =========  ===========  ===========  ========  ========
   Stage         Wall (s)  Instances  Cells (um2)  Utilization  WNS (ps)  TNS (ps)
   ============  ========  =========  ===========  ===========  ========  ========
   synth         69        56,145     6,556.16     47.14%       +167.3    0
   floorplan     10        58,179     6,556.16     47.14%       +167.3    0
   pdn           36        58,179     6,556.16     47.14%       +167.3    0
   scan          8         58,179     6,888.29     49.53%       +146.7    0
   global_place  205       58,240     6,898.91     49.61%       -314.3    -9,067.3
   repair_place  63        58,742     6,949.48     49.97%       -16.2     -26.7
   detail_place  17        58,742     6,949.48     49.97%       -21.2     -79.9
   ============  ========  =========  ===========  ===========  ========  ========

The synthesis row gives the cells of the netlist, the SRAMs included, and the
timing of the floorplan. Instances from the floorplan on include 2,034 taps
and endcaps. The global placement row precedes the repair of the next stage.
The placement target is a worst setup slack of -47 ps or better, which the
run meets by 25.8 ps with 12 failing endpoints. The worst of them lie in the
arithmetic of chain 0 lane 1, each within one rank, as listed below.

.. table:: Worst setup paths of run 11 after detailed placement

   ================================================  ==========
   Endpoint in ``chain_slice[0].lane_slice[1]``      Slack (ps)
   ================================================  ==========
   ``lane.cordic.y_rank[2][18]``                     -21.2
   ``lane.predistort.gain_step[14]``                 -17.6
   ``lane.predistort.gain_step[13]``                 -9.4
   ``lane.predistort.phase_step[15]``                -9.2
   ================================================  ==========

The clock tree stage repairs these paths with the built tree, and the Vt
stage leaves none (section 20).

18 Scan chains
==============

18.1 Stitching
--------------

The scan stage swaps every plain flop for its SDFH twin before placement,
and the scan_stitch stage connects the twins into 17 chains once detailed
placement has fixed their places. Stitching after placement lets each chain
follow the rows, and the port and repair buffers that stitching adds are
legalised in the same stage. Chains 0 to 15 hold the 4,471 scan flops on
``clk_core`` and chain 16 the 85 on ``clk_reg`` (run 11). The six
asynchronous-reset flops of the three reset synchronizers have no scan twin
and stay off the chains.

The ``clk_core`` flops are sorted along a Hilbert curve over the die and cut
into 16 runs of equal length, 279 or 280 flops, so that each chain takes one
compact patch. Within a chain the order starts at the flop nearest the
chain's ``scan_in`` pin and steps to the nearest flop not yet taken. A
synchronizer stage (a flop with ``first_stage``, ``request_sync``,
``acknowledge_sync`` or ``core_reset_sync`` in its name) never ends a chain,
because its output would then also drive ``scan_out``, and the crossing check
allows a synchronizer stage no load but the next stage. A stage that would
end a chain moves in front of the nearest other flop.

Each SI pin takes the QN net of the flop before it. The ``scan_out`` buffers of
the synthesized netlist stay as the port buffers and move from their tie
cell to the last flop of their chain, and each ``scan_in`` port gets a
BUFx2_ASAP7_75t_L. Every chain starts at the southwest corner and ends on the
south edge east of ``clk_core``.

The order by placement does not know the clock tree, so neighbours on a
chain often hang on different leaves, and a capture flop clocked later than
its launch flop needs a hold buffer on SI. Once the tree is built, the clock
tree stage stitches each chain again from its own flops, with these rules:

- The first and last flops are the port registers of ``scan_in`` and
  ``scan_out``. Each is the flop nearest its port among those within 12 ps of
  the clock's mean arrival at both corners, and the last is never a
  synchronizer stage.
- From the first flop the chain steps to the nearest flop left, by placement
  distance plus 10 um for leaving the current leaf of the tree and 5 um for
  each ps by which the capture clock arrives more than 5 ps after the launch
  clock at either corner.
- Buffers left driving nothing on the old scan nets are removed.

The figures of run 11 at the clock tree stage are listed below.

.. table:: Chains stitched again in clock leaf order (run 11)

   ======================================  ============  ==============
   Figure                                  By placement  By leaf
   ======================================  ============  ==============
   Scan wire, all 17 chains                11.3 mm       15.0 mm
   Hops with the capture clock over 5 ps   417           65
   later than the launch clock
   Chain ends from the clock's mean        -             within 11.9 ps
   Scan buffers removed                    -             17
   ======================================  ============  ==============

The longer scan wire is the price of far fewer late hops, and the clock tree
stage repairs hold with 880 buffers (section 19.4).

18.2 Chain record
-----------------

Every SDFH flop has an inverting output only, so each flop inverts. The
scan_stitch stage writes ``build/loach_ptm/scan_chains.txt`` for the scan shift
simulation, and the clock tree stage writes it again after stitching the
chains in leaf order. It holds one line for each stop of a chain, with the columns below.

.. table:: Chain record

   ============  ============================================================
   Column        Content
   ============  ============================================================
   chain         0 to 15 on ``clk_core``, 16 on ``clk_reg``
   position      0 for the flop at ``scan_in``, counting toward ``scan_out``
   inverted      inversions between ``scan_in`` and this stop, modulo 2
   flop or port  flat instance name, or ``scan_out[k]`` as the last stop
   ============  ============================================================

A value applied at ``scan_in[k]`` with ``scan_en`` high is stored by the flop
at position p after p + 1 rising edges of the chain's clock, inverted where
the third column is 1. The last line of a chain gives the number of flops
and the inversion seen at ``scan_out[k]``.

Each stage that writes the record first traces every chain from its
``scan_in`` port to its ``scan_out`` port through buffers and inverters, and
fails on a break, a loop, a flop on no chain or on two, a flop on the wrong
clock, or a chain that ends on a synchronizer stage. The final stage traces
the chains again after every repair and fails unless they match the record.

18.3 Mode pins and tie cells
----------------------------

``repair_design`` skips every net whose value is set by case analysis, and both
modes hold ``scan_en`` and ``scan_mode``. After detailed placement ``scan_en``
still reached every scan flop from one BUFx2, with 4,582 slew violations. The
scan_stitch stage lifts the case analysis of both pins for its own repair,
which buffers their nets, and sets it again. The tie cells of the synthesis
drove up to nine inputs across a lane each, and each input gets its own tie
cell.

19 Clock trees
==============

19.1 Structure
--------------

``clk_core`` enters at the middle of the south edge and drives one tree. Its
first levels feed the eight clock gates, one for each lane, each chain's back
end and each chain's table staging, and the 159 ungated registers of the
core registers, the chain controls and the reset synchronizers. Each gate
drives a tree of its own, and the tree builder balances the gated branches
against the ungated ones with delay buffers on the ungated branch.
``clk_reg`` drives a small tree for the bridge in the SW region. Both trees
use BUFx12_ASAP7_75t_L alone. Clock wires are estimated with the resistance
and capacitance of M5 (19 ohm/um), the middle of the clock layers M4 to M7,
because the platform's default of 51 ohm/um fits none of them.

The latencies of run 11 at the clock tree stage are listed below. They are
taken midway between early and late arrival with placement parasitics, as
the port budgets measure them.

.. table:: Register clock latency after the clock tree stage (run 11)

   ============  =============  =============  ==========================
   Clock         SS mean (ps)   FF mean (ps)   Tree cells
   ============  =============  =============  ==========================
   ``clk_core``  296.9          175.5          520 BUFx12, 14 delay
                                               buffers, 408 dummy loads
   ``clk_reg``   86.4           50.6           in the counts above
   ============  =============  =============  ==========================

The SRAM clock buffers and the port register leaves of sections 19.2 and
19.3 add 16 BUFx12 to these counts.

19.2 SRAM clocks
----------------

The SRAM clock is not gated in the RTL, because each SRAM has its own chip
enable. The clock tree stage takes the eight SRAM clock pins off
``clk_core`` before the tree is built, since the tree builder would give them
a macro tree of its own with an arrival of its choosing. Each facing pair is
then hung back on the tree ahead of the clock gates through two BUFx12, one
at the tap, so that the tree sees one input pin, and one beside the pins,
which drives the pair's 50 fF.

The tap is chosen so that the pins arrive 60 ps ahead of the mean of the
pair's 89 driving flops (address, write data, write enable and chip enable)
at the fast corner. There the SRAM hold of 55 ps (50 ps and the 10% derate of
its typical-only view) and 8 ps of uncertainty meet about 30 ps of
clock-to-output, and an SRAM clock that came late would need several hold
buffers on each of its 75 inputs. The read path gains the same lead. The
stage tries up to five taps for each pair and keeps the closest. The
results of run 11 at the clock tree stage are listed below.

.. table:: SRAM clock pins against their driving flops, run 11 (ps)

   ==============  ===========  =======  ===========  ===========  =======  ===========
   Pair            SS pin       SS       SS ahead     FF pin       FF       FF ahead
                                flops                              flops
   ==============  ===========  =======  ===========  ===========  =======  ===========
   chain 0 lane 0  211.5-212.2  305.5    93.3-94.0    122.6-123.2  179.7    56.4-57.1
   chain 0 lane 1  199.2-200.2  304.4    104.2-105.2  120.0-120.8  179.1    58.3-59.2
   chain 1 lane 0  198.6-199.2  300.5    101.3-101.9  115.9-116.4  176.4    60.0-60.5
   chain 1 lane 1  191.6-192.6  298.0    105.4-106.3  110.9-111.7  175.1    63.4-64.3
   ==============  ===========  =======  ===========  ===========  =======  ===========

The flop columns give the mean arrival at the pair's driving flops. Both
chains lead by 56.4 to 64.3 ps at the fast corner. The chain 1 clock pins lie
at the south end of their channels (section 14.3), near the tree, so their
taps come within 1 ps of the target, and no hold buffer of the clock tree
stage drives an SRAM input.

The own check of section 17.2 also measures the clock slew at every SRAM clock
pin at SS, TT and FF, and holds it to 60 ps at TT, the limit that sign-off
sets for register clock pins. A weak or distant leaf buffer would stretch the
macro's clock edge, which the typical-only SRAM view does not model. On the
final block of run 11 the worst SRAM clock pin sees 42.2 ps at TT (chain 0
lane 1), and no chain 1 pin sees more than 37.9 ps. These slews are estimates,
because the load at the pin comes from the typical-only SRAM view.

19.3 Port registers
-------------------

Registers on port paths must sit within 30 ps of their clock's mean arrival
at every corner. The chain ends of section 18.1 are chosen within 12 ps of
the mean. A functional port register can sit at the far end of its gated
tree, up to 40 ps after the mean, or near its root, up to 28 ps before it.
The clock tree stage therefore groups the port registers more than 22 ps
from the mean at either corner by tree, by side of the mean and by 25 um
square, and gives each group a BUFx12 leaf of its own. Each leaf is fed from
the net of the same tree whose arrival brings the group nearest the mean,
trying up to four nets. The procedure lives in ``flow/clock_leaves.tcl``,
which the B0 placement stage uses too (section 23.2).

Up to run 21 the new leaf took its input from the tapped net directly, and
the wire from the tap to the group, up to 97 um, hung on that net. In run 21
three such leaves hung 80 to 97 um of wire on one branch net of the tree of
chain 0, lane 1, and every register below that branch arrived 20 to 66 ps
after the clock's mean, the launch flops of the worst setup paths among
them. Since run 24 the feed is a second BUFx12 that stands at the driver of
the tapped net and drives the wire to the leaf, as for the SRAM clocks
(section 19.2), so the tapped net carries one more input pin and no long
wire. On the outline of run 22, at the clock tree stage, the port registers
then lay within -20.2 to +18.1 ps of the mean at SS (run 24) instead of
-31.5 to +16.4 ps (run 22), and the two leaves came within 1.8 and 5.7 ps.
Run 11 made eight leaves, for 41 registers, with the direct feed on the
first outline; the figures below are those of run 11.

.. table:: Port registers against the mean arrival, run 11 after the clock tree (ps)

   ===============================  =========  ==============  ==============
   Ports                            Registers  SS              FF
   ===============================  =========  ==============  ==============
   ``fe_*`` inputs                  132        -25.1 to +14.6  -15.1 to +9.6
   ``dac_*`` outputs                144        -21.7 to -3.1   -12.7 to +1.8
   ``pm_*`` outputs                 48         -24.5 to -2.9   -13.0 to -1.1
   ``scan_in`` bits 0-15            16         -12.4 to +23.3  -3.5 to +18.1
   ``scan_out`` bits 0-15           16         -13.3 to +23.4  -4.5 to +18.2
   ``reg_*`` inputs                 79         -1.3 to +1.4    -1.3 to +1.3
   ``reg_*`` outputs                33         -1.3 to +1.4    -1.3 to +1.3
   ===============================  =========  ==============  ==============

19.4 Repair
-----------

Once the trees are built, ``::clock_tree_built`` is set and the constraints are
read again, so that the port budgets count from the mean register arrival.
``repair_timing`` then repairs setup and hold at the slow and fast corners
together, with the LVT libraries alone and 10 ps of hold margin for the
routed parasitics. Every later stage sets the same flag before it reads the
constraints. The hold buffers of each stage of run 11 are listed below.

.. table:: Hold buffers by stage (run 11)

   ============  ============  ==========================================
   Stage         Hold buffers  Endpoints with a hold miss before repair
   ============  ============  ==========================================
   cts           880           416
   vt_swap       170           150
   global_route  89            93
   ============  ============  ==========================================

The shift paths from one flop's QN to the next flop's SI carry no logic, so
they take most of the hold buffers that remain after the chains follow the
clock leaves. OpenSTA times the SI checks in the
functional mode too, with ``scan_en`` held at 0, so the flow repairs them
without a session of the shift mode.

19.5 Skew on the worst setup paths
----------------------------------

``scripts/path_skew.tcl`` takes the worst setup path to each of the ten worst
``clk_core`` endpoints at SS and gives, for each, the launch clock's late
arrival at the start flop, the capture clock's early arrival at the end
flop, the reconvergence credit and the skew that the path gives up: launch
less capture less credit. The clock tree stage appends it to its report,
with placement parasitics, and ``make path-skew`` writes it for the tree and
for the final database with its SPEF.

The worst path of runs 11 to 21 runs from ``y_rank[1][19]`` to
``y_rank[2][14]`` in the CORDIC of chain 0, lane 1. After routing in run 21
its clocks read 305.3 ps at launch and 267.2 ps at capture, but 30.3 ps of
that difference is the 5% derate on the part of the tree the two paths
share, which the reconvergence credit gives back: the path gives 7.9 ps to
skew, and the ten worst paths 0 to 12.6 ps, 8.4 ps on average (0.9% of the
period). At the clock tree stage of run 21 they gave 10.1 to 70.0 ps, 25.4 ps
on average. There the launch flops hung on leaves 50 to 66 ps after the
clock's mean: the branch net ``clknet_1_0_0`` of that lane's tree carried
three port-register leaves fed directly over 80 to 97 um of wire
(section 19.3), and one branch buffer below it fed leaves up to 93 um away
along the west edge.

Two changes were tried at the clock tree stage on the outline of run 22.
Moving every leaf more than 20 ps from the mean onto a buffer of its own fed
from a net of its tree (run 23) hung more long wires on the upper nets: the
leaves more than 20 ps from the mean went from 29 to 58, the worst from
30.0 to 75.2 ps, the ``dac_`` port registers reached +79.6 ps, hold repair
took 1,481 buffers instead of 1,036, and setup fell from +0.3 to -6.1 ps. It
was dropped. Feeding the port-register leaves through a tap buffer (run 24)
kept those nets free of long wires; it is kept (section 19.3). The
figures of the three runs and of run 21 are listed below.

.. table:: Skew on the ten worst setup paths at SS (ps)

   ===========================  ===========  ===========  ===========  =================
   Run                          Tree, mean   Tree, worst  Final, mean  Final, worst
   ===========================  ===========  ===========  ===========  =================
   21, first outline            25.4         70.0         8.4          12.6
   22, outline derived again    19.3         25.8         15.3         21.1
   24, port leaves fed by tap   21.1         28.6         -            -
   26 and 28, release runs      21.1         28.6         13.9         23.1
   ===========================  ===========  ===========  ===========  =================

On the new outline the skew at the tree falls by a quarter and its worst by
nearly two thirds, but after routing it rises from 8.4 to 15.3 ps on
average, while the worst setup slack rises from +5.3 to +46.9 ps (run 22,
final stage report): the worst paths are now other paths, in the
predistorter of chain 0, lane 1, whose launch and capture part at the root
of that lane's tree.

Runs 26 and 28 took the tap feed through routing, to the same base. Their ten
worst paths all run from an ``amplitude_read`` to a ``gain_step`` or
``phase_step`` rank of one predistorter, eight of them in lane 1 of either
chain, and give 5.3 to 23.1 ps to skew, 13.9 ps on average (1.5% of the
period), at a worst setup slack of +47.7 ps. Against run 22, on the same
outline, the tap feed does not lower the path skew: at the tree the mean rises
by 1.8 ps and the worst by 2.8 ps, and after routing the mean falls by 1.4 ps
and the worst rises by 2.0 ps. It is kept for what it does to the port
registers and to the slack at both stages: at the tree the ``fe_`` registers
sit 12.5 ps early at SS instead of 31.5 ps (the own check's limit is 30 ps),
and the worst setup slack rises from +0.3 to +1.4 ps at the tree and from
+46.9 to +47.7 ps after routing. Against run 21, the worst path gives 23.1 ps
to skew instead of 12.6 ps, but the worst setup slack is +47.7 ps instead of
+5.3 ps. The launch and capture leaves of the worst paths part at the root
buffer of the lane's tree (``clkbuf_0_...``); a tree that joins them lower has
not been built.

20 Threshold voltage
====================

The Vt stage follows the clock tree, so that it sees propagated clocks and
the repaired netlist. Every LVT data cell on a path with less than 80 ps of
setup slack at the slow corner takes its SLVT twin of the same footprint
(``*_ASAP7_75t_L`` to ``*_ASAP7_75t_SL``), worst path first, until no such path
has a cell left to swap or 26% of the cells are SLVT. The 26% keeps 2 points
below the specification's cap of 28%, so that later sizing of an SLVT cell
cannot cross it. Flops, clock gates, tie cells and the clock tree keep their
flavour, so that the tree and the hold repair stand. The 80 ps guard is
twice what the global route cost the worst paths against the placement
estimate in a trial on the 14-iteration RTL. The share counts every
standard cell but the taps and the fill. The stage then repairs hold with LVT
buffers, since the faster cells also shorten some hold paths.

.. table:: Vt stage of run 11

   ====================================  ========================
   Figure                                Value
   ====================================  ========================
   SLVT share                            8.09%, 4,750 of 58,734
   Swap rounds                           4
   Setup WNS before and after, SS        -10.6 ps, +16.2 ps
   Hold buffers                          170
   ====================================  ========================

The stage reads the SLVT LEF into the database, so every later stage has the
SLVT masters, and the later stages load the SLVT libraries of both corners.
Only this stage spends the share. The repairs after it hold the SLVT cells
back as don't-use.

21 Routing and final views
==========================

21.1 Global routing
-------------------

Signals are routed on M2 to M7 and clocks on M4 to M7, as the limits of the
specification allow. M8 and M9 carry the supplies alone. The routers see the
bounding box of the die, and without a block they took the phase word nets
through the notch to their pins on its edges, so the global route stage puts
an obstruction over the notch on every routing layer. A quarter of every
layer's tracks is held back for the detailed router.

After the routes, the stage repairs slew, load, setup and hold with the
route parasitics at both corners, again with the LVT libraries alone, and
legalises the new cells within 60 um inside an incremental route. Slew and
load are repaired to 10% below their limits, because the extracted
parasitics of the routed block put two drivers up to 6% over a limit that
the estimate had passed. The
resizer legalises its own buffers within 27 um, which a repeater on a route
over the chain 1 SRAMs cannot meet, since the SRAMs are 42 um tall against
the north edge. The stage passes over that one error of the resizer and
legalises with the wider reach.

21.2 Detailed routing and antennas
----------------------------------

The detailed router runs on 8 threads on the layers above and reports its
violations in ``reports/detail_route_drc.rpt``. The stage writes its database
before extraction, because extraction drops the router's patches, and then
times both corners with parasitics extracted by OpenRCX from the platform's
rules. It keeps them in ``detail_route.spef`` for the ECO stage. ASAP7's
technology LEF carries no antenna rules, so no antenna repair runs and
``check_antennas`` has nothing to find.

21.3 ECO
--------

The ECO stage reads ``detail_route.spef`` instead of extracting the routed
block again, because an extraction drops the router's patches from the wires
in memory and the stage writes its database even when it repairs nothing. It
then counts the setup, hold, slew and load misses left at both corners and the
router's violations. With none, it writes the database unchanged. Router
violations alone send the block back to the detailed router. Timing or slew
misses are repaired inside an incremental global route, and cells that the
repair left alone are locked while the new and resized ones are legalised. A
detailed route over the old wires with only the touched nets cleared broke
untouched nets and crashed, so every signal and clock net then loses its wires
and the whole block is routed again on its global routes, which takes about as
long as the detailed route stage.

The stage reads the SDC over the SPEF: the SPEF first, then the SDC, then the
SPEF once more, so that the SDC's port loads reach the nets' reduced models
(``flow/annotated.tcl``). The final stage and the mode views read it the same
way. The port budgets count from the register that ``at_mean_arrival``
picks, the one nearest the clock's mean arrival in the timing that the
session holds when the SDC is read. Up to run 28 the stage read the SDC
before the SPEF, so the register was picked from unannotated wires. On run
28's final B0 database and SPEF, ``scripts/reference_pick.tcl`` shows the
effect: read before the SPEF, the SDC picks a CORDIC register of chain 0,
lane 1, and the worst input hold at SS reads +11.1 ps; read over it, the SDC
picks a CORDIC register of chain 1, lane 1, and the same endpoint
(``scan_in[15]``) reads -1.0 ps, against sign-off's -2.3 ps. At FF the worst
input (``scan_in[3]``) reads +3.3 ps before and -3.0 ps over the SPEF,
against sign-off's -2.4 ps. The rest of the gap comes from one register
serving two corners: with SS and FF loaded, the SDC picks the register
nearest the mean at both, while sign-off reads one corner at a time and
picks one for each. The repair's hold margin of 5 ps is meant to cover it.
On the base's routed database of run 28 the new order finds no miss (hold
+3.1 ps at FF), so the base's ECO stage still repairs nothing.

21.4 Final views
----------------

The final stage fills every row gap with FILLER_ASAP7_75t_L and
FILLERxp5_ASAP7_75t_L, or their SLVT twins beside an SLVT cell, whose implant
the fill must continue. Decap cells are left out, because cells dropped in
after routing can break spacing to the wires already there. The stage traces the
scan chains once more, writes ``final.odb``, ``final.def``, the netlist
``final.v`` without fill and taps, an abstract ``loach_ptm.lef`` and the
constraints as read, ``final.sdc``, and then extracts ``final.spef``.

The GDS is streamed by KLayout from ``final.def`` with the platform's
technology file and the LVT and SLVT cell layouts, as the stock flow does.
KLayout finds the LEF files of its technology relative to the DEF's folder,
and a DEF read from elsewhere loses its vias with a warning only, so the
technology file is written next to the DEF with relative paths. The stream
fails on any such warning. The SRAM has no layout and stays an empty cell.
Pins are drawn on datatype 251 and labelled on datatype 2, as the platform's
layer map gives them. KLayout's DEF reader also ends a path whose last segment
is shorter than its width without the extension that the database gives it,
which cut short eleven 3 nm jogs on the scan nets of run 11. The signal wire
rectangles of ``final.odb`` are therefore drawn into the streamed GDS once
more (``flow/gds_wires.py``, ``flow/gds_patch.py``).

``make views`` writes a Liberty view of the routed block for each of the SS,
TT and FF corners with ``flow/views.tcl``, one corner to a session, because
with several corners loaded the fast view takes the slow clock-to-output. The
views are written from the functional constraints without the port drivers
(``::timing_model`` set), because ``write_timing_model`` would count the clock
driver into every arc, and with the parasitics of ``final.spef``. The target
then copies the GDS, LEF, netlist, SPEF and SDC beside them into
``build/loach_ptm/views``, and ``scripts/check_views.py`` reads every view back.

The views carry no derate, so the parent must apply its own 5% to the block's
arcs, and each output has one arc, the late path at its corner, so hold at the
parent is optimistic by the difference between early and late paths (21.5 ps
at FF in the first comparison). They model the functional mode alone, and the
SRAM's typical-only view serves every corner.

``write_timing_model`` gives each output pin the capacitance of its port net
inside the block, although the output's arcs already include that wire, so a
parent that adds the pin capacitance to its load counts the wire twice. On a
long port net the view is then slower than flat timing, which makes hold at
the parent optimistic. The view check therefore fails any output over 1 fF,
beside its comparison of one output arc with flat timing (tolerance 5 ps).
Run 15's B0 views failed both, with 41 outputs over 1 fF (scan_out[1] at
18.15 fF) and ``dac_ch0_therm0[0]`` 6.3 ps over flat timing at SS, from port
buffers that its spreading step had moved away from their pins (section
23.2); the base's largest is 0.48 fF.

21.5 Layout runs
----------------

Run 11 takes the RTL with the change of section 22 through the flow of
sections 17 to 21 with ``make layout THREADS=8``. Setup is the worst slack at
SS and hold the worst at SS and FF, each with the parasitics named, so none
of them is a sign-off figure. The stages after placement are listed below.

.. table:: Stage results of run 11 after placement

   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========
   Stage         Wall (s)  Instances  Cells (um2)  Utilization  Parasitics  WNS (ps)  TNS (ps)  Hold (ps)
   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========
   detail_place  17        58,742     6,949.48     49.97%       placement   -21.2     -79.9     +10.7
   scan_stitch   39        58,893     6,997.22     50.32%       placement   -50.9     -329.4    +6.7
   cts           527       60,776     7,239.66     52.06%       placement   -10.6     -23.5     +10.0
   vt_swap       63        60,946     7,252.05     52.15%       placement   +16.2     0         +10.1
   global_route  185       61,089     7,268.79     52.27%       routes      +4.8      0         +10.1
   detail_route  1,953     61,089     7,268.79     52.27%       extracted   +5.3      0         +1.0
   eco           63        61,089     7,268.79     52.27%       extracted   +5.3      0         +1.0
   final         72        224,701    7,268.79     52.27%       extracted   +5.3      0         +1.0
   gds           9         -          -            -            -           -         -         -
   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========

Up to detailed placement the clocks are ideal. The global route had no
overflow, and the detailed router ended with no violation after seven
iterations, using up to 17.4 GB. With extracted parasitics the worst hold
slack fell from +10.1 ps to +1.0 ps, at a scan input at FF. That is no miss,
so the ECO stage found nothing to repair and left the block as routed. The
instances of the final stage include 163,612 fill cells and 2,034 taps and
endcaps, and the cell area counts neither. No signal wire lies in the notch.

The eco, final and gds stages were run again once the ECO stage read the
detailed route SPEF and the GDS step drew the database wires (sections 21.3
and 21.4). The reruns gave the same cells, wires and timing. Their wall times
were not recorded, so the table gives those of the first pass.

The final block of run 11 is summarized below.

.. table:: Final block of run 11

   ==================================  ==============================================
   Figure                              Value
   ==================================  ==============================================
   Standard cells, taps and fill out   59,047
   SLVT cells                          4,750 (8.04%)
   Hold buffers                        1,139
   Clock tree cells                    536 BUFx12, 14 delay buffers, 408 dummy loads
   Scan chains                         16 of 279 or 280 flops, 1 of 85
   Signal wire                         291,187 um, 544,917 vias
   Router violations                   0
   Antenna violations                  none found (no rules in the kit)
   ==================================  ==============================================

With the parasitics of ``final.spef``, the own checks of section 17.2 measured
the register clocks, the port registers and the SRAM clocks as listed below.
The SRAM rows rest on the typical-only SRAM view and are estimates. The last
row is taken from sign-off.

.. table:: Routed clocks of run 11, extracted parasitics (ps)

   ===============================================  ==============  ==============  ==============
   Figure                                           SS              TT              FF
   ===============================================  ==============  ==============  ==============
   ``clk_core`` mean register latency               273.9           203.6           163.8
   ``clk_core`` registers                           246.7 to 337.0  180.5 to 261.7  143.2 to 219.0
   ``clk_reg`` mean register latency                74.0            55.4            44.5
   Port registers against their mean                -24.8 to +15.1  -18.0 to +11.8  -14.6 to +11.2
   Chain 0 SRAM clocks ahead of their flops         88.6 to 100.9   67.0 to 72.6    55.4 to 57.0
   Chain 1 SRAM clocks ahead of their flops         99.7 to 106.0   74.3 to 80.0    60.8 to 66.1
   Worst hold slack at an SRAM input                +104.4          +57.5           +29.7
   ===============================================  ==============  ==============  ==============

The chain 0 pairs end 3 to 5 ps short of the lead of 60 ps at FF, within the
8 ps to which the clock tree stage searches its taps. The worst SRAM input at
FF is a chain 0 lane 1 write-data pin, and no SRAM input needed a hold buffer.

The sign-off command judged run 11 on the layout before the fixes of
sections 21.3 and 21.4. Timing in both modes at every corner, the clocks,
crossings, power, static drop, equivalence and the function checks passed.
The routing, DRC and LVS checks failed, because the ECO stage had written its
database without the router's patches and the GDS lacked the ends of the
short jogs. After the fixes the three checks, run alone, passed. The record
check failed as well, because the run table still held the figures of run
10. The run record "Run 11 sign-off: lost router patches and a short path
end in the GDS" quotes the tool's lines. Run 12, one ``make signoff`` from an
empty build folder on the fixed flow (commit a6d1ca9), built the same cells
and wires, gave the same figures and SIGNOFF PASS, and passed every own check
(run record "Run 12: one whole run from an empty build folder"). The block is
still not signed off, because the starting utilization of section 14.1 is
missed. The timing figures of sign-off are listed below; they are those of
both runs.

.. table:: Sign-off timing of run 11 (ps)

   ===================================  ========  ========  ========
   Figure                               SS        TT        FF
   ===================================  ========  ========  ========
   Setup slack, functional mode         +5.3      +252.1    +358.0
   Setup slack, shift mode              +679.0    +760.7    +806.0
   Hold slack, both modes               +9.0      +6.8      +4.5
   ===================================  ========  ========  ========

Sign-off also reports a clock skew of 90.2 ps and at most 29.9 ps of slew at a
register clock pin at TT. The workload of the testbench ran both chains at
2,125.4 MS/s with a latency of 19 cycles on every output. Its power at TT is
76.5 mW, of which 63.9 mW falls in the SRAMs, each counted at the power of its
own model plus the 5 mW of the specification. The static drop with that power
is 11.3 mV (1.61%) on VDD, at a chain 1 lane 1 SRAM, and 9.05 mV (1.29%) on
VSS. The power and the drop are estimates, since the SRAM has a typical-only
view. ``make ir-final`` was not run on run 11.

The port clock, SLVT and scan shift checks passed on the final block of run
11. The scan shift simulation shifted all 17 chains (4,556 flops) through the
final netlist in 624 cycles without a mismatch. The four-state reset
simulation runs on the RTL, not on this netlist. ``make views`` wrote the
timing views of section 21.4 from run 12's database, which equals run 11's,
and its read-back check passed at SS, TT and FF (634 arcs each, the view
within 0.2 ps of flat timing on the checked output path).

The first layout run, on the RTL of commit 5cb260c, is described in the run
record "First layout run to GDS".

Run 10 took the frozen RTL, before the change of section 22, to GDS and
passed every layout, timing and logic check of sign-off. Its chain 1 SRAM
clocks led their flops by only 40.7 to 53.7 ps at FF, and its chain 1 SRAM
clock pins read 63 to 102 ps of slew at TT, which the SRAM clock slew limit of
section 19.2 no longer accepts. Its figures stand in the run record "Layout
and sign-off of the frozen RTL".

21.6 Release run
----------------

Run 30 is one ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
from an empty build folder on commit da0f03e, on the outline of section
14.1, with the clock tree stage of section 19.3 and the ECO stage of section
21.3. It is the release run, and supersedes run 28, the same command on
commit 8ee7693, whose ECO stage read the SDC before the SPEF. The base of
run 30 repeated run 28's byte for byte up to its final database, and every
stage report gave the same figures; the wall times below are run 28's, and
run 30's differ by up to 110 s a stage. The base stages are listed below,
with the parasitics named, so none of them is a sign-off figure.

.. table:: Base stage results of runs 28 and 30

   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========
   Stage         Wall (s)  Instances  Cells (um2)  Utilization  Parasitics  WNS (ps)  TNS (ps)  Hold (ps)
   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========
   scan          8         58,055     6,888.29     51.49%       none        +146.7    0         -8.7
   global_place  213       58,114     6,898.31     51.57%       placement   -74.1     -105.4    -8.0
   repair_place  33        58,538     6,933.08     51.83%       placement   +18.8     0         +10.3
   detail_place  15        58,538     6,933.08     51.83%       placement   +16.9     0         +10.4
   scan_stitch   39        58,675     6,977.10     52.16%       placement   +10.5     0         +8.3
   cts           433       60,568     7,210.33     53.90%       placement   +1.4      0         +10.0
   vt_swap       80        60,570     7,210.48     53.90%       placement   +59.1     0         +10.0
   global_route  121       60,653     7,222.14     53.99%       routes      +16.5     0         +10.0
   detail_route  2,127     60,653     7,222.14     53.99%       extracted   +47.7     0         +3.1
   eco           67        60,653     7,222.14     53.99%       extracted   +47.7     0         +3.1
   final         106       209,330    7,222.14     53.99%       extracted   +47.7     0         +3.1
   ============  ========  =========  ===========  ===========  ==========  ========  ========  ==========

Up to the scan stitch stage the clocks are ideal, and hold is repaired from
the placement repair stage on. The utilization column counts the stage's
cells over the free area. The floorplan check takes the scan stage's 6,888.29 um2, 51.49%, against the
specification's 51.5%. The clock tree stage inserted 1,015 hold buffers, and
the global route stage 34 more. The global route had no overflow, and the
detailed router ended with no violation. Sign-off judged the final block as
listed below; the figures are the sign-off command's.

.. table:: Sign-off of the base, runs 28 and 30

   ===================================  ==============  ==============  ==============
   Figure                               SS              TT              FF
   ===================================  ==============  ==============  ==============
   Setup slack, functional mode (ps)    +47.7           +289.6          +353.8
   Setup slack, shift mode (ps)         +685.2          +765.3          +809.3
   Hold slack, both modes (ps)          +10.7           +9.7            +5.6
   Port registers from the mean (ps)    22.5            18.3            16.0
   ===================================  ==============  ==============  ==============

Sign-off reports 58,735 placed cells (56,137 synthesized), 7,222.14 um2 of
cells, 236,426 um of signal wire with 507,789 vias, a clock skew of 50.0 ps
and at most 26.2 ps of slew at a register clock pin at TT. The power on the
workload at TT is 75.8 mW, 63.9 mW of it in the SRAMs, and the static drop
13.6 mV (1.94%) on VDD and 11.5 mV (1.65%) on VSS, at a chain 1 lane 1 SRAM.
Power and drop are estimates, since the SRAM has a typical-only view. The
own checks gave an SLVT share of 6.22% and port registers within 22.5 ps of
their clock's mean. Run 30 repeated every one of these figures. The B0
figures of run 30 are given in section 23.3.
Against run 21 on the first outline, the base gained 42.4 ps of setup slack
and lost 54,761 um of wire, and its static drop on VDD rose from 1.61% to
1.94%.

22 RTL freeze
=============

The RTL is frozen at commit 3a18787. From that commit on, an RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.
The outline follows from the synthesis of the RTL by the rules of section
14.1 and is fixed for the B0 refit. It was first derived from the frozen RTL
and derived once more from the RTL with the change below, whose netlist left
the first outline outside the utilization tolerance (section 14.1).

.. table:: Frozen outline (derived again, run 22 on)

   ===========================  =====================================
   Figure                       Value
   ===========================  =====================================
   Die bounding box             200.232 x 131.220 um, northeast
                                quarter of 100.116 x 65.610 um notched
   Die area                     19,705.83 um2
   Core area                    18,994.56 um2
   Free area                    13,376.64 um2
   Cell area, scan stage        6,888.29 um2 (51.49% of the free area)
   B0 band                      20 rows, 5.400 um (7.996% of the free
                                area, 55.97% utilization after it)
   First outline (to run 21)    208.332 x 129.600 um, 51.52% on the
                                frozen RTL, 49.53% on the changed RTL
   ===========================  =====================================

One change has been made after the freeze. It is listed below.

.. table:: RTL changes after the freeze

   ==================  ============================================================
   Item                Content
   ==================  ============================================================
   Reason              design review R16, read data after a core reset shorter
                       than three ``clk_reg`` cycles
   Fault               the core reset cleared the acknowledge level, so an access
                       that the core had done just before a short core reset was
                       done again after it, and a read returned the word from
                       after the reset
   Change              the core's acknowledge level is reset by ``rst_reg_n``
                       through the port reset synchronizer and kept through a core
                       reset, and the bridge's acknowledge input is masked by both
                       forms of the port reset instead of the core reset
                       (section 12.3)
   Files               ``rtl/loach_ptm.sv``, ``rtl/ptm_core_regs.sv``, the shared
                       constraints (reset ends) and the crossing list of the
                       sign-off configuration
   Effect on layout    four more flops, two of them scan flops, and 277 um2 less
                       standard-cell area from synthesis. The first outline
                       then missed its utilization, so the outline was derived
                       again from this netlist (section 14.1, run 22)
   First run           run 11
   ==================  ============================================================

23 B0 refit
===========

23.1 Outline and frame
----------------------

For the B0 stepping the observation-receiver capture block to the south
grows, and Loach-PTM gives up the band of section 14.1, 20 rows (5.40 um)
across the full width of its south edge. The B0 database keeps the
coordinate frame of the base. Its die south edge lies at y = 5.40 um and its
core south edge at y = 6.48 um, and every other die and core edge is that of
the base, so a position in one database compares directly with the same
position in the other. The figures of both outlines are listed below.

.. table:: Base and B0 outlines

   ==============================  ====================  ====================  ==============================
   Figure                          Base                  B0                    Rule
   ==============================  ====================  ====================  ==============================
   Die bounding box                200.232 x 131.220 um  200.232 x 125.820 um  south edge 5.40 um north
   Die south edge                  y = 0                 y = 5.400 um          base frame kept
   Core south edge                 y = 1.080 um          y = 6.480 um          inset 1.08 um
   Die area                        19,705.83 um2         18,624.58 um2         L-shape
   Core area                       18,994.56 um2         17,924.97 um2         less 198.072 x 5.40 um
   Free area                       13,376.64 um2         12,307.05 um2         core less macros
   Utilization                     51.49%                55.97%                6,888.29 um2 at the floorplan
   First outline, run 21           49.53%                53.84%                208.332 x 129.600 um
   ==============================  ====================  ====================  ==============================

The utilization of the B0 outline is the starting cell area of the base,
taken at the floorplan with the scan growth, over the B0 free area. It leaves
out the cells that the refit adds, so that both revisions are measured on the
same netlist. The band removes 8% of the free area, so a block that starts at
51.5% comes to 51.5 / 0.92 = 56.0%, the figure of the specification. The
frozen RTL gives 56.01%. The netlist of run 11 gives 53.84%, which carries
the starting miss of section 14.1.

23.2 Method
-----------

The refit is a scripted ECO on the final routed database of the base,
``build/loach_ptm/final.odb``. The RTL, constraints and flow scripts of the
base stay as they are, so ``make`` still rebuilds the base. The scripts of the
refit are kept in ``eco/``, and make rules run them into
``build/loach_ptm_b0/``, which receives the same files as the base build
folder. The steps are listed below.

.. table:: Refit steps

   ====  ==============  ==============================================================
   Step  Name            Action
   ====  ==============  ==============================================================
   1     Strip           fill and tap cells, routing guides, signal wiring and supply
                         wiring are removed
   2     Outline         die and core south edges move north by 5.40 um, the rows are
                         made on the new core and cut around the SRAMs at their new
                         places, the track grids keep the base's lattice, and the tap
                         cells are placed again
   3     South pins      the 119 south pins move straight north by 5.40 um, on M5 and
                         in the same order
   4     Cells           the core between the old core south edge and the notch
                         height is compressed in y, from 1.08 to 64.53 um onto 6.48 to
                         64.53 um, but for the cells on the nets of west and east
                         pins, which keep their height, and the chain 0 SRAM pairs
                         move north by 4.32 um
   5     Spreading       a timing-driven global placement starts from the compressed
                         places, with the cells north of 64.53 um, the cells on the
                         ports' nets and the clock tree's buffers and gates held, and
                         every cell is then legalized
   6     Power grid      the grid script of the base (section 15) builds the grid on
                         the new core
   7     Repair          clock gates and SRAM clock buffers move onto their loads,
                         clock leaves wider than 30 um are split, port registers far
                         from their clock's mean get leaf buffers of their own, long
                         clock wires get repeaters, and setup, hold, slew and load
                         are repaired at SS and FF together, by sizing and buffering
                         alone
   8     Routing         the global route, detailed route and ECO stages of the base
                         (section 21) run on the B0 database
   9     SLVT twins      every LVT data cell on a path with less than 10 ps of setup
                         slack at SS takes its SLVT twin, which keeps the routed wires
   10    Final           the final stage of the base and the GDS
   ====  ==============  ==============================================================

The compression moves a cell at height y north by
(64.53 - y) x 5.40 / 63.45 um on the outline of section 14.1 (63.72 um on
the first outline). Cells at the old core south edge move by the
whole band, and cells at the notch height do not move. The chain 0 SRAM pairs
move to y = 12.960 um, the step of the 2.16 um macro grid of section 14.3
nearest their compressed position, and end at 54.96 um, below the notch
height. Across the SE quarter this takes one row in twelve, but above and
below the chain 0 SRAMs it takes one in three, because the band there is
5.40 um of 16.64 um of rows. The legalizer alone then pushed those cells up
to 42 um sideways, and a path of chain 0 read -281 ps at the legal placement.
The spreading step moves them along their nets first. With every cell free
in that step, the placer also moved the NW quarter, and a chain 1 path read
-65 ps at global route, so the cells north of the compressed part are held
where the base put them. The cells on the ports' nets (348 in the compressed part) are
held too. Run 15 let the placer draw them along their inner nets, up to
112 um from their pins, and its B0 views then carried up to 18 fF of port
wire on 41 outputs, which a parent counts twice (section 21.4). The
compression has already moved them north with the south pins. The cells on
the nets of west and east pins (204) are not compressed, since those pins
stay: compressed, they stood up to 6 um from their pins, and two outputs of
the B0 views of runs 18 and 19 carried 1.03 fF. Run 20 tried this step on
B0 alone, and the release run 21 carries it: the largest output capacitance
of the B0 views fell to 0.59 fF at each corner. The clock tree's buffers and
gates in the compressed part (392 of 520 in run 28) are held as well. In run
26 the spreading drew chain 1's back-end clock gate and its root buffer
60 um west, with chain 1's alignment registers, while the gate's ``dac_``
registers stay at the east edge; the wire from the root buffer to the next
level grew from about 35 to 116 um, and those registers arrived up to
49.5 ps after the clock's mean in the final B0 (sign-off limit 47.05 ps, own
30 ps). Held, the tree keeps the base's shape, moved north by the
compression, and step 7 makes its leaves again. The repair of step 7 lifts the case
analysis on the scan enable, as the scan stitch stage of the base does,
because no later repair reaches that tree and the move had stretched its far
ends to 520 ps of slew.

Step 9 serves because the base's ECO stage, after its repair and a full
route, left B0 1.8 ps short on one path, and a further round would route the
block again. An SLVT twin has the footprint and pins of its LVT cell, so the
wires stand, and the twins are applied to the database that the ECO stage
wrote before its extraction, which drops the router's patches from the wires
in memory.

The clock tree of the base does not survive the move intact. Under the chain
0 SRAMs the spreading draws the sinks of some leaves out along the strip of
rows there, and the port registers of the register port away from their own
leaf buffers. Run 15, whose step 7 kept the tree as it was, left 45 register
clock pins over the 60 ps slew limit at TT and port registers up to 64.8 ps
from the mean. Step 7 therefore makes the leaves again before its repair.
A clock gate or SRAM clock buffer more than 15 um from the centroid of its
loads moves onto it. A leaf whose register clock pins span more than 30 um,
or whose buffer sits more than 15 um from them, is cut by k-means into the
fewest groups of at most 30 um; the buffer keeps the nearest group, and each
other group gets a BUFx12 fed from the buffer's input net, at the same depth
of the tree. Port registers more than 22 ps from their clock's mean get leaf
buffers of their own, fed through a tap buffer by the same procedure as in
the base's clock tree stage (section 19.3). In the base of run 15 only 7 of
459 register leaves spanned more than 30 um. Run 16 took this
to global route: every register clock pin under 42 ps of slew at TT and
port registers within 22.3 ps of the mean.

The netlist must stay equivalent to the base. Registers keep their names,
and the scan chains keep the order of the base, so the chain record of
section 18.2 holds for both revisions. The constraints and the limits are the
same.

23.3 Sign-off
-------------

The B0 revision is judged by ``signoff/loach_ptm_b0.toml``. It includes the
same locked limits file as the base and runs every check in both modes. Its
``[frozen]`` table starts from the final database of the base and keeps the
items below.

.. table:: Frozen items of B0

   ============  ====  ==============================================================
   Item          Kept  Reason
   ============  ====  ==============================================================
   logic         yes   only sizes, buffers, inverter pairs, cloned gates and swaps of
                       like pins may differ, and registers keep their names
   pin_order     yes   every pin keeps its edge and its place in the order
   outline       no    the die and core south edges move by design
   pins          no    the shapes of the south pins move by design
   ============  ====  ==============================================================

The ``pin_order`` item gives each pin the nearest side of the die's
bounding box. The B0 box starts 5.40 um higher, and its mid-height lies at
68.31 um against the base's 65.61 um. The notch pins ``pm_ch1_phase0[0]`` to
``[3]`` sit on the notch's upright edge at x = 100.116 um, the die's
mid-width, at y = 66.6 to 68.2 um: in the base they lie nearer the north
side of the box, and in B0 nearer its south side, so they count as moved,
although no notch pin moves. With them ``clk_core``, ``pm_ch1_phase0[4]``
and ``pm_ch1_phase0[10]`` change neighbours, seven changes in all. The
tool's report names five of them and counts "2 more"; that these are
``pm_ch1_phase0[3]`` and ``[4]`` follows from the same rule, with pins at
one x ordered by name, and is not printed by the tool. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``, and the pin
comparison below stands in for it. Run again with signoff 1.6d on the
outline of section 14.1, in runs 26, 28 and 30, the item gave seven changes, as
on the first outline in runs 15 and 21. With that row alone open, B0's
verdict is SIGNOFF OPEN, and ``signoff run --release`` gives SIGNOFF FAIL on
``frozen``, since the release bars admit no open item.

In place of the pin shapes, a pin comparison script reads both databases.
It checks that every west, east and notch pin has the same position, layer
and shape in both, and that every south pin has moved north by exactly
5.40 um, with the same x, layer and shape, in the same order.

The B0 configuration has its own goal, ``die_area_um2``, for the B0 bounding
box of 200.232 x 125.820 um (25,193.2 um2).

In run 28, B0 passed 27 sign-off checks and every own check, and missed
hold at its inputs: -2.3 ps at SS on one endpoint (``scan_in[15]``) and
-2.4 ps at FF on five (``scan_in[3]``, ``scan_in[11]``, ``fe_ch0_i1[3]`` to
``[5]``), while the flow's final stage read +3.0 ps on the same database,
so the ECO stage of step 8 repaired nothing. The cause was the order in
which the ECO and final stages read the constraints: the SDC before the
SPEF, so that ``at_mean_arrival`` picked the input delays' reference
register from unannotated wires (section 21.3). Read over the SPEF, the
flow gives -1.0 ps and -3.0 ps on those endpoints.

In run 30, the release run, the ECO stage read the constraints over the
SPEF, counted 7 hold misses, inserted 10 hold buffers and routed the block
again with no router violation; the SLVT twins swapped no cell. B0 then
passed 28 sign-off checks, with ``frozen`` open on ``pin_order`` alone and
5 checks not applicable: SIGNOFF OPEN. Setup at SS is +37.0 ps in the
functional mode and +733.1 ps in the shift mode; hold is +4.4 ps at SS,
+6.6 ps at TT and +4.7 ps at FF, on a scan input of a chain 1 predistorter
register (``scan_in[8]``). The clock skew is 64.2 ps, the clock pin slew
26.9 ps at TT, the power 75.9 mW and the static drop 1.92% on VDD and 1.48%
on VSS. The own checks passed: the floorplan check at 55.97%, SLVT share
5.99%, port registers within 24.1 ps of the mean at SS, scan shift through
17 chains, the pin comparison and the read-back of its views.
``signoff run --release`` gives SIGNOFF FAIL on ``frozen`` alone.

24 ECO 1
========

24.1 Change
-----------

In release 1.0 one register access is not performed exactly once. A
high-half table write issues its SRAM write from the TABLE state of the
core's access sequence (``rtl/ptm_core_regs.sv``), and is done at the edge
that returns the sequence to IDLE, which is also the edge at which the SRAM
takes the write. Every access is counted as not done when the synchronized
core reset is asserted at the edge that would end it. For a register write or
a table read this is exact, because the reset clears what the register write
changed, and a read repeated after the reset has no effect. For a high-half
write it is not, because the SRAM is not reset and has taken the entry at
that edge. The access is then performed again after the reset and refused
with the sticky error, since the reset has cleared the staged flag, and
firmware sees an error for a write that took effect.

ECO 1 counts the end of an entry write as done whatever the state of the
core reset at that edge. The done term of the TABLE state is taken out of the
reset mask:

.. table:: Done condition of the core's access sequence

   ============  =========================================  =========================================
   State         Release 1.0                                ECO 1
   ============  =========================================  =========================================
   DECODE        register access, core reset inactive       register access, core reset inactive
   TABLE         entry write, core reset inactive           entry write
   READ          core reset inactive                        core reset inactive
   ============  =========================================  =========================================

The acknowledge level is then set at the reset edge, is kept through the reset
as for any access done before it (section 12.3) and stops the core from taking
the held request again. Where the port reset acts at the same edge, it clears
the level, and no acknowledge follows. The bridge completes the access as
without the reset, and the staged flag, which the reset clears, is not
consulted again. The entry lands in the bank that was the shadow at the edge of
the write, because the bank register changes to A at that same edge and the
SRAM enables are formed from its value before the edge. The interface document
gives the outcome at the port (section 4).

The change adds no register and no port. Only the next state of the
acknowledge level (``core_regs.acknowledge``) changes, so every other
register's next-state function is the same as in release 1.0.

24.2 Sources and synthesis
--------------------------

The released RTL, bench and model stay as released, so that ``make gds`` and
``make b0`` rebuild release 1.0's databases. ECO 1 is kept as patches in
``eco/eco1/``: ``rtl.patch`` changes ``rtl/ptm_core_regs.sv`` and
``bench.patch`` changes the bench and its model package. The model
(``model/ptm_model.py``) places each register access at an edge that its
caller gives, so it holds no rule of when an access is done and needs no
patch. ``make eco1-source`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco1/src`` and applies the patches there, and ``make eco1-synth``
synthesizes the patched RTL with release 1.0's settings
(``flow/config.mk``, the source list alone changed) into
``build/eco1/synth.v``. That netlist is the ``files.synth`` of both ECO
revisions, and equivalence proves each final netlist against it.

A one-line change in the RTL moves ABC's mapping of the whole flat design:
the patched netlist has 59,241 cells against release 1.0's 56,145, with
other gate names. It is therefore used to find and to rebuild the changed
logic, and never laid out itself.

24.3 ECO stages
---------------

Each ECO revision starts from the final database of its start revision and
runs the stages below. No start cell moves, and the routing of every net
that the change does not touch is kept as it was.

.. table:: ECO 1 stages

   ========  ==========================  ======================================================
   Stage     Script                      Work
   ========  ==========================  ======================================================
   patch     ``eco/eco1_patch.py``       finds the changed registers and the cells of the patch
   apply     ``eco/eco1_apply.tcl``      applies the patch, places the new cells on fill,
                                         removes the wires of the touched nets
   routed    ``eco/eco1_route.tcl``      routes the touched nets with every other net held
   merge     ``eco/eco1_merge.py``       restores what DEF drops and compares the routed block
                                         with the patched one
   final     ``flow/final.tcl``          fill, chain trace against the start's record, views
   ========  ==========================  ======================================================

The patch stage matches every register by name between the start database
and the patched netlist. It gives each register output, input port and SRAM
output 4,096 random bits, simulates both netlists with the cell functions of
the kit's Liberty, and compares each register's next-state signature. A
register whose signature differs has changed. The stage fails unless
exactly one register changes, since the change of section 24.1 touches
``core_regs.acknowledge`` alone. The new fan-in cone of that register is
rebuilt from the cells of the patched netlist, except that every node whose
signature a database net already carries is taken from that net. Cells of
the old cone that are then left without a load are removed. Signatures can
show a difference but prove no equality; equivalence in sign-off proves the
result.

Each new cell is placed on a run of fill cells in a row within 12 rows of
the mean position of its input drivers and the changed register, and the
fill under it is removed. The final stage fills what is left of the gap.

The detailed router works over the whole block even when a few nets need
routing. On the routed base (trial of section 24.5) it reached 118
violations in its first pass over nets that the ECO had not touched, and
stopped after 16 minutes with DRT-1231, a pin without an access point. The
route stage therefore holds every other routed net as a special net, with
its wires copied into special wires that the router takes as fixed shapes,
routes the touched nets, and then gives the held nets their own wires back.
In a session that read the routed database, the router crashed while writing
its pin access points back to the block (signal 11). The route stage
therefore reads the patched block from DEF. DEF leaves out the L-shaped core
outline, the locked status of the taps, the global supply connections and
the layer resistances that the flow keeps in the database. The route stage
sets the resistances again from the platform's file, and the merge stage
takes the rest from the patched database, then fails on any difference
between the two blocks other than the wires of the rerouted nets.

The router keeps every spacing rule against the held nets' special wires
but one: the convex corner spacing of M2 and M3 (20 nm in the technology
LEF). In the first trial sign-off found 7 such corners between new and held
wires on the base and 5 on B0. Once the held nets have their wires back,
the route stage therefore runs the router's own rule check
(``drt::check_drc``, ``eco/eco1_check.tcl``) over the cells of the rerouted
nets, 2 um wider on every side, in a session of its own, because the router
in the route session keeps the held nets as it read them. Every other net
that shares a violation with a rerouted net is routed again with them in the
next round, with the rest still held. Each round is a session of its own
that reads the block from the DEF of the round before, because a second
global route in one session gave the detailed router guides that missed the
pins of the added nets (DRT-0218). The stage fails if a violation is left
after eight rounds. The nets routed again are the touched nets and these
neighbours, and sign-off counts them as ``nets_rerouted``.

Two ways of routing only the touched nets were tried first. With the
other nets left plain, holding their wires but no route guides, the router
again worked over the whole block. With a routing blockage on each
violation's box, which sits against the held wires and the pins of the
touched nets, the router left one and six violations after six passes.
Both attempts were stopped. The neighbours
that are routed again are therefore a departure from keeping every other
net's wires, limited to the nets that the router's check finds against the
new wires.

24.4 Timing of the change
-------------------------

The stages repair no timing on their own. The patch adds four cells on the
acknowledge level's next state, which had 342.7 ps of setup and 46.2 ps of
hold slack in the base (275.6 and 38.3 ps in B0, the flow's figures over the
start's SPEF), and the rerouted neighbours keep their drivers and loads. The
route stage reports the level's slack after the patch, and the final stage
and sign-off time the whole block. The stages have no repair step: a miss
would fail sign-off, and a repair, sized and buffered on the rerouted nets
alone, would have to be added to the route stage's rounds first. No clock
net is touched, so no path gains skew from the change.

24.5 Sign-off
-------------

Each ECO revision has its own configuration, with the limits and modes of
its start and B0's outline goal where it applies. Its design file
(``eco/eco1/design.json``) names the patched sources, so that bench, gate
simulation, coverage and mutants run on the patched design, and its
``files.synth`` is the patched netlist. The ``[frozen]`` table starts from
the start's final database and keeps the items below.

.. table:: Frozen items of the ECO 1 revisions

   ==========  ====  =============================================================
   Item        Kept  Reason
   ==========  ====  =============================================================
   ports       yes   the change adds no port
   pins        yes   every pin shape stays as in the start
   pin_order   yes   every pin keeps its edge and its place in the order
   outline     yes   die and core stay as in the start
   placement   yes   no start cell moves; the two gates of the old next state
                     (``_103467_``, ``_103468_``) are removed, listed under
                     ``except``
   ==========  ====  =============================================================

The goals bound ``cells_moved`` at 0 and record ``cells_added`` and
``nets_rerouted``. Since ``loach_ptm_b0_eco1`` starts from B0's own database,
its ``pin_order`` item compares B0 with B0 and needs no ``tool:`` row. The
pin comparison in its same-outline mode (``make compare-pins-eco1``,
``make compare-pins-b0-eco1``) holds every pin of each ECO revision to its
start.

``make eco1-on-release`` runs the patched bench on release 1.0's RTL, its
synthesized netlist and its final netlist, and expects the run
``core_reset_short`` to fail on all three and every other run to pass.

24.6 Runs
---------

Runs 31 to 33 of the run table made ECO 1 on a copy of run 30's build folder
(run record "ECO 1 on the routed base and B0: runs 31 to 33"). In runs 32
and 33 both ECO revisions give SIGNOFF PASS, and in run 32 ``signoff run
--release`` SIGNOFF PASS, with 4 cells added, 2 removed and none moved or
resized, and 23 nets rerouted on the base and 20 on B0. Setup, hold, the
port registers, the drop and the power stay those of the start. Release 1.1
is built by run 34, one ``make signoff`` from an empty build folder on
commit 57a26ee (run record "Release 1.1: run 34"). It rebuilt release 1.0's
base and B0 byte for byte and both ECO revisions as in run 33: both give
SIGNOFF PASS and ``signoff run --release`` SIGNOFF PASS, with every own check
passed and their views read back.

25 1.2 GHz grade
================

25.1 Grade and revisions
------------------------

The grade runs ``clk_core`` at 833 ps (1.2 GHz, 2.4 GS/s per chain) with
release 1.1's function: the RTL with ECO 1's patch, checked by the bench
with ECO 1's bench patch. It changes no RTL. The period is reached by
synthesis, grid, threshold voltage, clock tree, placement and routing. Every
other target stays as section 16 gives it, and the grade's limits files
differ from the base's only in the period and in the bench's throughput of
at least 2,400 MS/s per chain.

.. table:: Grade revisions

   =======================  ===================================  ======================================
   Revision                 Start                                Sign-off configuration
   =======================  ===================================  ======================================
   ``loach_ptm_g1200``      ECO 1 RTL, full flow at 833 ps       ``signoff/loach_ptm_g1200.toml``
   ``loach_ptm_b0_g1200``   grade final database, B0 refit       ``signoff/loach_ptm_b0_g1200.toml``
   =======================  ===================================  ======================================

``loach_ptm_g1200`` keeps the base's outline and every pin where the base has
it, since the outline is the block's place on the chip. Its utilization of
the free area is recorded, not targeted. ``loach_ptm_b0_g1200`` is made from
the grade's final database by the B0 refit of section 23, under the same
rules as B0.

The grade has its own files where it differs from the base: its synthesis
settings (``flow/config_g1200.mk``, the base's with an ABC target of 833 ps
and the grade's constraints), its constraints (``constraints/g1200/``, which
set the core period and read the base's files) and its flow settings
(``flow/g1200.tcl``, read by every stage of the grade). The stage scripts are
shared. A setting that the base does not name leaves a stage as it is, so
that releases 1.0 and 1.1 rebuild byte for byte.

25.2 Paths of run 34 at 833 ps
------------------------------

Run 34's final base database was timed at 833 ps over its SPEF at SS
(``scripts/unit_paths.tcl``, which gives each of the 20,000 worst
``clk_core`` endpoints to a unit by its start and end and splits the worst
path of each unit into its budget). The table below lists the worst path of
each unit. Launch and capture are the clock arrivals at the two flops,
credit is the reconvergence pessimism given back, and the guarded cells are
the data cells on paths with less than the Vt stage's 80 ps guard, with how
many of them are LVT.

.. table:: Worst setup path of each unit, run 34 at 833 ps, SS (ps)

   ==========================  ======  =======  ======  =====  =====  =======  ======  =====  ============
   Unit                        Slack   Failing  Launch  Clk-Q  Logic  Capture  Credit  Setup  Guarded, LVT
   ==========================  ======  =======  ======  =====  =====  =======  ======  =====  ============
   Predistorter, read to step  -60.3   76       269.6   69.6   766.8  239.3    23.0    19.6   789, 506
   Predistorter, other         -46.1   19       278.4   144.5  664.4  236.1    26.2    24.1   1,153, 1,097
   CORDIC ranks                -30.6   72       271.9   100.3  705.3  230.5    32.3    19.0   4,845, 3,666
   Control                     -12.0   1        295.1   82.6   691.4  250.0    28.2    24.1   72, 59
   Alignment                   -10.2   3        263.7   66.5   711.6  228.7    24.7    24.7   446, 412
   Noise shaper code           -7.7    10       266.0   79.6   702.7  235.3    24.7    22.4   121, 82
   Table address to SRAM       +24.9   0        294.8   101.7  492.3  165.6    0.0     55.0   40, 40
   Output ports                +161.3  0        276.3   91.0   85.8   281.4    0.0     0.0    0, 0
   Encoder                     +200.6  0        287.0   66.3   489.1  259.0    0.0     18.9   0, 0
   Noise shaper loop           +304.3  0        266.0   79.6   388.5  227.8    31.0    23.5   0, 0
   Input ports                 +281.4  0        281.4   2.2    136.6  247.1    0.0     18.5   0, 0
   Table SRAM read             +237.7  0        171.8   239.8  395.6  251.2    9.0     18.4   0, 0
   ==========================  ======  =======  ======  =====  =====  =======  ======  =====  ============

Every path also carries the 30 ps setup uncertainty and the 5% derate, which
is inside the clock and data figures. 181 endpoints fail, all inside the
lanes and the back ends, and the ports, the encoder and the SRAM read keep
more than 160 ps. The same script at 941 ps gives +47.7 ps for the worst
path, sign-off's figure for run 34. The SRAM read row is that of the script
of commit 9bf7261, which searches the SRAM read paths from the macros; the
script before it drew every unit from the 20,000 worst endpoints, among
which the worst SRAM read path, into the register file's read data, was
missing, and gave +538.7 ps for a path with 65.0 ps of logic. The row was
read again on run 39's base, whose sign-off figures are run 34's and on
which every other row of the table reads as above (run record "Release
1.2: run 39").

25.3 Noise shaper loop
----------------------

The loop runs from the residue registers through two 6-bit additions in
series back to the residue registers (section 9). In run 34 at SS its worst
path takes 79.6 ps from clock to output and 388.5 ps of logic, with 23.5 ps
of setup, in LVT but for three SLVT cells on chain 1's path. With every LVT
cell of the loop's paths given its SLVT twin in the same session, clock to
output and logic fall from 468.1 to 414.6 ps on chain 0 and from 451.0 to
408.7 ps on chain 1. With the 30 ps uncertainty and a derated skew of up to
10 ps the loop alone closes at about 530 ps in LVT and 475 ps in SLVT, so it
leaves 300 ps of the 833 ps period in LVT and needs no SLVT share. The
shaper's code path, from the residues through the upper addition and the
clamp to the output code, is a different matter: it misses by 7.7 ps and is
closed as the other datapaths below.

25.4 Means
----------

The gap is 60 ps at worst, 7% of the period, on paths of 23 cells of which
four are SLVT. The means below close it, and the table gives the share of
the cap that each spends.

1. Synthesis at 833 ps. ABC's delay target follows the period, which gives
   the multiplier and the CORDIC adders shorter carry chains for about 2% of
   cell area.
2. Timing-driven placement and repair at 833 ps. The placement stages repair
   setup at the slow corner with LVT cells alone, as in the base, so that
   the SLVT share is spent only by the Vt stage.
3. SLVT on the guarded paths. The Vt stage swaps every LVT data cell on a
   path with less than 80 ps of slack to its SLVT twin, worst path first,
   up to 26% of the cells. In run 34's netlist at 833 ps that is 5,862 LVT
   cells of the 7,466 on guarded paths, about 10% of the cells on top of the
   3% already SLVT, so the cap does not bind. On the worst predistorter path
   the loop test above gives about 11% of the data delay, 85 ps.
4. Skew. The ten worst paths of run 34 give 13.9 ps to skew on average
   (section 19.5), 1.7% of 833 ps, because their leaves part at the root of
   the lane's tree. The grade's clock tree stage reports the same figure,
   and a tree that joins the leaves of neighbouring predistorter ranks lower
   is built only if the grade's worst paths still part at the root.

.. table:: SLVT spent by unit, run 34's netlist at 833 ps

   ==========================  ===========  ============
   Unit                        LVT swapped  Share (of 60,600 cells)
   ==========================  ===========  ============
   CORDIC ranks                3,666        6.0%
   Predistorter, other         1,097        1.8%
   Predistorter, read to step  506          0.8%
   Alignment                   412          0.7%
   Noise shaper code           82           0.1%
   Control                     59           0.1%
   Table address to SRAM       40           0.1%
   Total                       5,862        9.7%
   ==========================  ===========  ============

25.5 Other cases
----------------

Hold at FF. The SLVT cells shorten hold paths too, and the Vt stage repairs
hold at FF with LVT buffers after its swaps, as in the base. The hold
margin of the repairs stays 10 ps at the Vt stage and 5 ps in the ECO stage.

SRAM pins. The SRAM's clock is tapped early (section 19.2), which gives the
read path 237.7 ps of slack (section 25.2) and leaves the address 24.9 ps
at 833 ps. The
address path crosses from the chain's control to both lanes and is the first
to watch after routing. Its setup check carries the SRAM's 10% derate, since
the view is typical only.

Drop. Run 34's sign-off drop on VDD is 13.6 mV (1.94%) at the chain 1,
lane 1 SRAM, and all eight SRAMs lie above every standard cell, which read
at most 7.3 mV. The SRAMs draw 5 mW each and their Liberty power besides,
23.9 mW for the eight at 1.0625 GHz, which grows with the clock to about
27.0 mW at 1.2 GHz, and the logic's power grows by 13%. The grade's grid is
therefore changed where the SRAMs draw their current (section 25.6), since a
drop of about 14.6 mV (2.08%) is expected with the base's grid. The M8 and
M9 straps stay where they are, since they are the block's supply pins.

Ports. The ``fe_``, ``dac_`` and ``pm_`` budgets are fixed in ns, so each
port path loses the whole 108 ps by which the period shrinks. At 833 ps run
34's input paths keep +281.4 ps and its output paths +161.3 ps. The scan
ports keep 40% of the period outside the block, 333.2 ps, and the crossing
bounds of section 16.4 follow the core period and become 833 ps. Scan shift
and the register port keep their 10 ns clocks and 4.0 ns budgets. The
grade's functional budgets and bounds, which ``constraints/g1200/`` sets by
giving the shared constraints a ``core_period`` of 833 ps, are listed below
against the base's (sections 16.3 and 16.4); the shift mode's are those of
section 16.3.

.. table:: The grade's functional budgets and bounds

   ====================================  ========  ============  ============
   Ports or paths                        Clock     Base (ps)     Grade (ps)
   ====================================  ========  ============  ============
   ``fe_*`` inputs, max                  clk_core  330           330
   ``dac_*`` outputs, max                clk_core  375           375
   ``pm_*`` outputs, max                 clk_core  470           470
   ``reg_*`` inputs and outputs, max     clk_reg   4,000         4,000
   ``scan_in``, ``scan_out`` bits 0-15,  clk_core  376.4         333.2
   max (40% of the period)
   ``scan_in[16]``, ``scan_out[16]``     clk_reg   4,000         4,000
   every port, min                       -         0             0
   synchronizer and reset bounds (max    -         941           833
   delay without clock latency)
   ====================================  ========  ============  ============

On the grade's final database of run 35 with its SPEF at SS
(``scripts/unit_paths.tcl``, run record "1.2 GHz grade: runs 35 and 36"),
the worst path from an input port (``fe_``, ``scan_in`` and ``reg_`` inputs)
keeps +259.3 ps and the worst path to an output port (``dac_``, ``pm_`` and
``scan_out``) +141.2 ps. The script gives no figure a group; sign-off's
``slack`` check timed every port budget of the grade and passed in runs 35
and 37.

B0. The grade's B0 is made from a denser grade database by the refit of
section 23, whose compressed part then starts at a higher utilization. Its
hold at the inputs is read over the B0 ECO stage's SPEF at SS and FF, and
sign-off reads it at SS, TT and FF.

25.6 Grid
---------

The drop that the SRAMs cause was compared on the grade's floorplan with
each SRAM drawing 8.4 mW and no standard cell drawing current
(``make sram-drop-g1200``). The M5 straps reach each SRAM's M4 bars every
5.4 um, but they carry its current to an M6 strap only every 10.8 um, and
the M6 and M7 straps are the narrowest path up to M8. With the M6 and M7
pitch halved to 5.4 um the worst drop falls from 14.5 to 5.2 mV. The grade
takes that grid (``flow/g1200.tcl``). The straps then take 12.4% of M6 and
22.5% of M7, against 6.2% and 11.3%. Signals use M6 for 10% of its
capacity and M7 for 0.2% at the grade's global route, which reports no
overflow. M5, M8 and M9 stay as in section 15.


25.7 Run 35
-----------

Run 35 (run record "1.2 GHz grade: runs 35 and 36") took the grade from
synthesis to sign-off on the base's outline: placement 17.3 ps short with
ideal clocks and no overflow at global route, so the tree and routing went
ahead; the Vt stage gave +17.3 ps with 16.4% SLVT cells; sign-off read +18.7 ps setup at
833 ps, hold +5.3 ps at FF and a worst drop of 5.11 mV on VDD and 5.32 mV
on VSS (0.76%) on the grid of 25.6, near its 5.2 mV estimate for the SRAMs
alone. The skew tree of 25.4
item 4 was not built; the ten worst paths give 17.6 ps to skew. The grade's
B0 stopped at its ECO stage on RSZ-0074 and is not built.

25.8 The grade's B0 ECO stage
-----------------------------

In runs 35 and 36 the ECO stage of the grade's B0 stopped with RSZ-0074 at
the start of its setup repair: the resizer could not build the tree of net
``_001522_`` from its global route, which reached one of the net's three
loads. The global route stage of the same revision shows how such a route
arises (run 37). Its setup repair undoes the moves that do not pay, and the
global router then restores each touched net's route from its guides. For
five nets the guides no longer covered every pin (14 warnings GRT-0304,
"Fail to restore routing segments from guides ... The following pins are
not covered"), and the parasitics estimate then found no route to 23 pins
of two of them (EST-0026, 92 warnings). The global route stages of the
base, B0 and the grade give neither warning in the same run. The ECO stage's setup repair takes the same steps on the
routes that ``global_route -start_incremental`` gives it, and builds a
net's tree from its route before each move, so a route that misses pins
stops it. Leaving out the buffering moves and routing every net again
before the repair (run 36) did not avoid it.

The grade's B0 therefore runs B0's ECO stage with the resizer's setup repair
left out (``eco/b0_g1200_eco.tcl``). Its setup misses after the detailed
route are a few picoseconds on a handful of endpoints (-4.1 ps on three in
run 35). B0's ECO stage ends with SLVT twins on every path with less than
10 ps of slack; a twin has its LVT cell's footprint and pins, so no wire
changes. Hold, slew and load are repaired as in B0, with its 5 ps hold
margin. The stage does not fail when setup stays short after the twins;
sign-off does. Since the grade's Vt stage has already swapped the cells of
paths under 80 ps, the twins find fewer LVT cells there than in B0 (review
finding R25), so the stage report's setup after the swaps is the figure to
read.

The B0 make rule takes the ECO stage's script as an optional argument, and
only the grade's B0 names one. The ECO stage of B0 keeps its command and
the files of its content stamp, so no released product is built again.

25.9 Rank tree
--------------

Section 25.4 item 4 builds a tree that joins the leaves of neighbouring
predistorter ranks below the lane's root if the grade's worst paths still
part at that root. At the grade's clock tree stage of run 37 all ten worst
setup paths do: they run from ``amplitude_read`` to ``gain_step`` and
``phase_step`` in chain 0, lane 1, part at the lane's root buffer and give
14.0 ps to skew on average (23.4 ps of reconvergence credit). Run 38 tried
the join on run 37's grade (run record "Rank tree: run 38").

The probe (``make rank-tree-probe-g1200``, ``scripts/rank_tree_probe.tcl``)
joins the ranks on run 37's clock tree stage database and times it again
with nothing repaired:

- The leaves of all three ranks on one new buffer a lane: those of chain 0,
  lane 1 lie over 128.4 x 52.1 um, and the new buffer's net spreads their
  arrivals. Launch and capture then part below the new buffer with 33.7 ps
  of credit, but the worst path launches 72.6 ps after it captures, against
  43.5 ps, and the worst slack falls from -19.4 to -38.5 ps with 17 hold
  misses.
- The three ranks' registers on a tree of their own, built by the tree
  builder below the new buffer: the group arrives 19.6 ps after the clock's
  mean even when fed from the lane's root, and the worst slack is -35.9 ps
  with 31 hold misses.
- The leaves of ``amplitude_read`` and ``gain_step`` alone (87.5 x 52.1 um in
  chain 0, lane 1): the worst slack rises to -8.5 ps and no hold misses; the
  worst paths are then ``amplitude_read`` to ``phase_step``, a CORDIC path
  and ``entry_read`` to ``gain_step``, which still part at the root.

The judgement run (``make rank-tree-judge-g1200``) takes the last of these
into the grade's clock tree stage, ahead of the SRAM clocks and port
registers (``scripts/rank_tree_judge.patch`` on a copy of the flow), and on
through the Vt and global route stages, on run 37's placement at four
threads. The tree stage ends at -9.1 ps against -19.4 ps, and the Vt stage
at +33.7 ps against +17.3 ps, both with the placement estimate. With global
route parasitics the gain is gone: the stage's setup repair starts from
-8.3 ps on 10 endpoints against -9.8 ps on 9, and ends at +0.3 ps against
+0.2 ps, with ``phase_step`` endpoints worst in both. The join costs hold
buffers: 980 in the tree stage and 211 in the Vt stage, against 1,024 and
none.

The tree is therefore not built. The paths that it helps are the worst only
with the placement estimate; with global route parasitics the paths into
``phase_step`` bind, which the join leaves out, and a join that takes in
``phase_step`` spreads one lane's group over 128 um and loses 19 ps at the
tree stage. The detailed route was not run with the join, so its effect on
the routed slack is not measured. The grade's own tree meets
833 ps with +18.7 ps at sign-off (runs 35 and 37). A tree that helps the
routed paths would follow the predistorter's placement: its ranks would
have to be placed as neighbours first, which the flow's placement does not
do.

26 ECO 2
========

In releases 1.0 to 1.2 the bridge reset clears ``reg_ack``, and nothing
records that the request still on ``reg_req`` has been acknowledged, so the
bridge takes it again after the reset (section 12.3). ECO 2 adds that record
to ``ptm_reg_bridge`` as one ``clk_reg`` flop, ``request_done``, which blocks
the take (``accept``). The flop is set at an edge at which ``reg_ack`` is high
and cleared at an edge at which ``reg_req`` is low, and ``rst_reg_n`` does not
reset it. A request whose ``reg_ack`` has risen therefore ends when ``reg_req``
falls and is not taken again, across a bridge reset too. A request whose
``reg_ack`` has not risen is taken again after the reset, as before, because
the master holds it until ``reg_ack`` rises. The edge at which ``reg_ack``
falls sees ``reg_req`` low and clears the flop, so the next request is taken
as early as before. The flop adds no port and no clock-domain crossing. It
is a scan flop on chain 16, the ``clk_reg`` chain, placed in the chain where
it adds the least wire.

At power-up the flop is unknown until the first ``clk_reg`` edge at which
``reg_req`` is low, which makes a low ``reg_req`` before the first request a
rule for the master ("Loach-PTM Interface", section 3.1).

ECO 2 is made as an ECO on the final database of each of the four revisions
below, and the four ECO 2 revisions make release 1.3. Its RTL change is
``eco/eco2/rtl.patch``, applied after ECO 1's patches to a copy of the
sources, so that the released RTL and ECO 1's patches stay as they are. The
cells that the change adds are given in the ECO's run record.

The patch step puts each new cell on fill near its drivers. The scan flop
(SDFHx1) draws in M1, V1 and M2, where routed M2 runs over the rows, so a
site clear of M2 lies far from the bridge: keeping the flop's whole box
clear of M2 wires put it 60 um away on the grade. The patch step instead
lays each new cell's own pin and obstruction rectangles at its site and
routes again, with the touched nets, every net that the ECO route would
hold and whose wire or via rectangles on those layers overlap them or come
closer than the layer's minimum spacing. The route stage then routes those
nets around the cell. The rule needs no search for free tracks and keeps
the flop beside the bridge; its cost is a few more rerouted nets (one to
three on the four starts).

.. table:: ECO 2 revisions

   ===========================  ========================  ===================
   Revision                     Start, final database     Release of start
   ===========================  ========================  ===================
   ``loach_ptm_eco2``           ``loach_ptm_eco1``        1.1
   ``loach_ptm_b0_eco2``        ``loach_ptm_b0_eco1``     1.1
   ``loach_ptm_g1200_eco2``     ``loach_ptm_g1200``       1.2
   ``loach_ptm_b0_g1200_eco2``  ``loach_ptm_b0_g1200``    1.2
   ===========================  ========================  ===================
