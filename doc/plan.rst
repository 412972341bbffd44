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

The design is one flat level, ``loach_ptm``, in ASAP7. The base revision is
signed off by ``signoff/loach_ptm.toml``. The B0 revision, refit to an outline
shortened at its south edge, is signed off by ``signoff/loach_ptm_b0.toml``.
Both include the limits file ``signoff/loach_ptm.limits.toml``.

The ports and registers are specified in the interface document
(``doc/interface.rst``). This document specifies the function, the number
formats, the pipeline, the clocks and resets, the floorplan and the flow.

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
   16      Alignment 1          select a(n - k) and a(n - k - 1)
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
N = 12 leaves a phase error of at most atan(2^-11), 0.3 LSB of the 12-bit
phase word.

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
2. Firmware sets COMMIT, with SWAP when the tables change.
3. ``fe_frame`` is captured with the sample pairs of both chains and travels
   beside them. The change is decided once, at the edge that loads the strobe
   pair into the table address rank. At that edge the bank bit flips if SWAP
   is set, the active select takes the staged select, the carried delay takes
   the staged delay, and COMMIT and SWAP clear. The strobe pair is the first
   pair read from the new bank with the new select.
4. Every pair carries the delay that was current when it entered the table
   address rank, and the alignment stage uses the delay carried by the pair
   it is producing. The new delay therefore takes effect with the strobe pair.

A strobe pair that reaches the table address rank without COMMIT changes
nothing. A chain that is not running applies a commit at the edge of the
COMMIT write. A running chain with COMMIT pending that stops running applies
it at the first edge at which it no longer runs. After a swap the shadow holds the previous
table.

While COMMIT is pending, writes to the chain's SELECT and DELAY, table writes
and table reads of the chain and COMMIT writes with bit 0 set are acknowledged
without effect and set the chain's sticky error bit. A refused read returns
zero. This keeps a late write out of a table or setting that is about to
become active.

8 Alignment
===========

The alignment stage delays amplitude against phase by D/16 samples. Each chain
forms one sample stream at the sample rate, in which sample 2m is sample 0 of
cycle m and sample 2m + 1 is sample 1 of cycle m. With k = D >> 4 and
f = D mod 16, the aligned amplitude of sample n is

- A = a(n - k)
- B = a(n - k - 1) when f is not 0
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
(four cycles after the last pair) and then loads zero into the output flops
before the chain's clock stops. The chain's clock gate is open while the chain
runs, while the synchronized core reset is asserted, and in scan mode.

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
reset status. There is no other crossing.

12.3 Resets
-----------

Each reset pin is asserted asynchronously and released through its own
synchronizer of two asynchronous-reset flops. All other flops reset
synchronously, or not at all. Datapath registers are not reset. The valid and
frame pipelines, the shaper residues, the ``dac_`` and ``pm_`` output flops, the
core registers and the bridge are reset.

``clk_core`` must run for at least eight cycles while ``rst_core_n`` is low, and
``clk_reg`` for at least four cycles while ``rst_reg_n`` is low. Every lane and
back-end clock gate is open while the synchronized core reset is asserted, so
every gated flop that has a reset sees it and the alignment history fills
with zeros. The staging gates stay closed, because the staging registers are
not reset.

The request level that the bridge sends to the core is masked by the bridge's
synchronized reset, which is asserted asynchronously. At power-up the core can
leave reset before ``clk_reg`` has cleared the bridge, and an unknown level
would otherwise start a core access with an unknown address.

.. table:: Reset of one domain alone

   ===================  ===================================================
   Event                Result
   ===================  ===================================================
   ``rst_core_n`` alone valid pipeline and core registers clear, both chains
                        disabled, bank A active, select and delay 0, tables
                        kept, ``dac_`` lines low, ``pm_`` words zero. ``fe_``
                        samples are ignored. A core access waits
                        unacknowledged and is performed after the core
                        leaves reset. Bridge registers still answer.
   ``rst_reg_n`` alone  bridge idle, ``reg_ack`` low, requests ignored.
                        Transmit and the core registers are unaffected. An
                        access whose request had reached the core is
                        performed there, and its acknowledge is dropped.
   ===================  ===================================================

In the first cycle after ``rst_core_n`` is released at the core (the first edge
with the synchronized reset inactive), a sample presented at the ``fe_`` pins is
captured, but is ignored because ENABLE is 0. A core access pending at the
bridge is then performed. In the first ``clk_reg`` cycle after ``rst_reg_n`` is
released at the bridge, a request at the pins is accepted.

An access whose acknowledge has not reached ``reg_ack`` when ``rst_core_n`` is
asserted is performed after the core leaves reset. It may also have been
performed before the reset, and a register write is then performed again, on
cleared registers. A read acknowledged just before the reset returns the word
read before it, because the core's read-data register is not reset. A table write
performed twice writes the same entry, because the staging register is not
reset.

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

Scan is full scan on every flop except the flops of the two reset
synchronizers. There are 16 chains on ``clk_core`` and one on ``clk_reg``, so no
chain mixes clocks and no lockup latch is needed. ``scan_mode`` opens every
gate, holds the synchronized resets inactive and holds every SRAM chip enable
low. ``scan_en`` selects shift. In the ``shift`` mode both clocks run at 100 MHz
from their pins. The ASAP7 scan flops have only an inverting output and no
asynchronous reset, so the chains invert at each flop and the scan shift
simulation accounts for it.
