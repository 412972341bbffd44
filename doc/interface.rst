==========================================
Loach-PTM Interface
==========================================

1 Ports
=======

All ports are listed below by interface. Sample 0 is the earlier sample of a
cycle, and C is the chain, 0 or 1. Every ``clk_core`` input is captured at the
rising edge into a flop by its pin, and every ``clk_core`` output is launched
by a flop by its pin.

.. table:: Ports

   =======================================  ===  ====  ==========  =============
   Port                                     Dir  Bits  Clock       Edge
   =======================================  ===  ====  ==========  =============
   ``fe_ch0_valid``, ``fe_ch1_valid``       in   1     clk_core    west
   ``fe_chC_i0``, ``fe_chC_q0``             in   16    clk_core    west
   ``fe_chC_i1``, ``fe_chC_q1``             in   16    clk_core    west
   ``fe_frame``                             in   1     clk_core    west
   ``dac_chC_therm0``, ``dac_chC_therm1``   out  31    clk_core    east
   ``dac_chC_bin0``, ``dac_chC_bin1``       out  5     clk_core    east
   ``pm_ch1_phase0``, ``pm_ch1_phase1``     out  12    clk_core    notch, vertical
   ``pm_ch0_phase0``, ``pm_ch0_phase1``     out  12    clk_core    notch, horizontal
   ``reg_req``, ``reg_we``                  in   1     clk_reg     south
   ``reg_addr``                             in   12    clk_reg     south
   ``reg_wdata``                            in   32    clk_reg     south
   ``reg_ack``                              out  1     clk_reg     south
   ``reg_rdata``                            out  32    clk_reg     south
   ``clk_core``, ``clk_reg``                in   1                 south
   ``rst_core_n``, ``rst_reg_n``            in   1     async       south
   ``scan_en``, ``scan_mode``               in   1                 south
   ``scan_in``                              in   17                south
   ``scan_out``                             out  17                south
   =======================================  ===  ====  ==========  =============

The west edge has 131 pins, the east edge 144, each notch edge 24 and the south
edge 119. The north edge has none.

2 Sample interface
==================

A chain's pair is taken when ``fe_chC_valid`` is high at a rising edge of
``clk_core`` and the chain is enabled. There is no backpressure. I and Q are
signed, full scale 2^15. ``fe_frame`` is a one-cycle strobe for both chains and
is taken at every edge at which the chain runs, whether or not the pair is
valid.

Both samples of a pair leave at the edge L = 19 edges after the capture (at
N = 12, with zero programmed delay), on ``dac_chC_therm0``, ``dac_chC_bin0`` and
``pm_chC_phase0`` for sample 0 and the ``*1`` ports for sample 1. With delay D
the amplitude of sample n is formed from samples n - k and n - k - 1, as the
plan specifies. Where the aligned valid is low the ``dac_`` lines of that
sample are low. Where the valid is low the ``pm_`` words hold.

3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds all
four until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high,
and is zero after a write. The master then lowers ``reg_req``, and ``reg_ack``
falls at the next ``clk_reg`` edge. One access is outstanding at a time. A new
request may be raised once ``reg_ack`` is low, and the bridge takes it when the
core has ended the previous access. After an access to the core, the bridge
takes the next request no earlier than the third ``clk_reg`` edge after the
edge at which ``reg_ack`` rose, and otherwise at the first edge that sees it.

After power-up ``reg_req`` must be low for at least one ``clk_reg`` edge before
the first request is raised, because the release 1.3 bridge clears its record
of an acknowledged request, which powers up unknown, at the first such edge.

Addresses are 32-bit word addresses.

.. table:: Address map

   ================  =================================================  ==========
   Range             Content                                            Clock
   ================  =================================================  ==========
   0x000 to 0x00F    bridge registers                                   clk_reg
   0x010 to 0x01F    chain 0 registers                                  clk_core
   0x020 to 0x02F    chain 1 registers                                  clk_core
   0x400 to 0x7FF    chain 0 table window                               clk_core
   0x800 to 0xBFF    chain 1 table window                               clk_core
   other             reads return zero, writes are ignored              clk_core
   ================  =================================================  ==========

Every address above 0x00F is answered by the core, so it waits while the core
is in reset.

3.2 Bridge registers
--------------------

.. table:: Bridge registers

   =======  ===========  ====  ==========================================
   Address  Name         Bits  Content
   =======  ===========  ====  ==========================================
   0x000    ID           31:0  0x4C50544D, read only
   0x001    CORE_STATUS  0     1 while ``rst_core_n`` is low, read only
   =======  ===========  ====  ==========================================

The other bridge addresses read zero. Writes to the bridge range are ignored.
A bridge register access is acknowledged at the ``clk_reg`` edge that takes
it. CORE_STATUS follows ``rst_core_n`` through a two-flop synchronizer, two
``clk_reg`` edges late.

3.3 Chain registers
-------------------

Chain C has its registers at 0x010 + 0x010 x C plus the offset below. Fields not
listed read zero, and writes to them are ignored. Every field resets to zero.

.. table:: Chain registers

   ======  =======  =====  ======  ===============================================
   Offset  Name     Bits   Access  Content
   ======  =======  =====  ======  ===============================================
   0x0     CTRL     0      RW      ENABLE
   0x1     COMMIT   0      W       1 requests a commit, and a write with bit 0
                                   clear has no effect
                    1      W       BANK, the bank active after the commit,
                                   0 for A and 1 for B
                    0      R       commit pending
                    1      R       BANK of the pending commit, else 0
   0x2     SELECT   1:0    RW      staged select
   0x3     DELAY    7:0    RW      staged delay D, a write above 128 stores 128
   0x4     STATUS   0      R       active bank, 0 for A and 1 for B
                    1      R       commit pending
                    2      R/W1C   sticky error, a refused access
                    3      R       chain runs (enabled or draining)
                    5:4    R       active select
                    15:8   R       carried delay, the last one applied
   ======  =======  =====  ======  ===============================================

3.4 Table window
----------------

The table window of chain C starts at 0x400 x (C + 1). Within it the word
address holds the lane in bit 9, the entry in bits 8:1 and the half in bit 0.
The low half is bits 31:0 of the entry, {GS, GV}, and the high half is bits
63:32, {PS, PV}.

.. table:: Table window accesses

   ===========  ======================================================
   Access       Effect
   ===========  ======================================================
   write, low   stores the word in the chain's staging register
   write, high  writes {word, staging} to the entry in the shadow SRAMs
                of both lanes of the chain; the lane bit is ignored
                (refused, see below, unless a low half was staged since
                the chain's last entry write or core reset)
   read         reads the half of the entry from the shadow SRAM of
                the lane that bit 9 names
   ===========  ======================================================

4 Ordering and outcomes
=======================

Where two requests can meet on one register, table or resource, the outcome is
given below.

.. table:: Outcomes

   ==========================================  ===============================================
   Case                                        Outcome
   ==========================================  ===============================================
   table write or read while COMMIT pending    refused, sticky error set, read returns zero
   SELECT or DELAY write while COMMIT pending  refused, sticky error set
   COMMIT write with bit 0 while pending       refused, sticky error set, BANK unchanged
   COMMIT write and strobe pair at one edge    the strobe pair does not see the write; the
                                               next strobe pair applies the commit
   strobe pair after COMMIT write              applies the commit: the bank named by BANK
                                               becomes active, select and delay change,
                                               COMMIT clears
   two strobes any distance apart              the first after the COMMIT write applies it,
                                               the second changes nothing
   commit while the chain does not run         applied at the edge of the write
   chain stops running with COMMIT pending     applied at the first edge at which the chain
                                               no longer runs, DRAIN_CYCLES + 1 edges after
                                               the write of ENABLE = 0
   ENABLE cleared during a burst               pairs captured up to and including the edge
                                               of the write are sent in full, at any D that
                                               does not change during the drain
   ENABLE set                                  pairs are captured from the next edge on
   low half written, then another entry's      the high-half write uses the last low half
   high half                                   staged, whatever its entry
   high half with no low half staged since     refused, sticky error set, no SRAM write
   the chain's last entry write or core
   reset (a second high half after one low
   half, or one held through ``rst_core_n``)
   access in flight at ``rst_core_n``, done    performed once, before the reset. ``reg_ack``
   before the core registers reset             rises as without the reset, a read returns
                                               the word from before the reset, and the
                                               reset clears what the access wrote to a
                                               chain register
   access in flight at ``rst_core_n``, not     performed once, after the core leaves reset,
   done before the core registers reset        and a read returns the word from after the
                                               reset
   high half whose SRAM write falls on the     Releases 1.1 to 1.3: performed once, before
   edge at which the core registers reset      the reset. The entry is written, ``reg_ack``
                                               rises as without the reset unless
                                               ``rst_reg_n`` falls with ``rst_core_n``, and
                                               the sticky error is not set. Release 1.0:
                                               the entry is written, and the access is
                                               performed again after the reset and refused
                                               with the sticky error
   access in flight at ``rst_reg_n``           performed in the core if the core captures
                                               its request by the second ``clk_core`` edge
                                               after ``rst_reg_n`` falls, which it cannot
                                               while the core is in reset, else lost. No
                                               acknowledge after the second ``clk_reg``
                                               edge after the fall
   request still held when ``rst_reg_n`` ends  Release 1.3: a request whose ``reg_ack`` has
                                               risen is not taken again and ends when
                                               ``reg_req`` falls, and any other is taken as
                                               a new access. Releases 1.0 to 1.2: every
                                               held request is taken as a new access, with
                                               the fields then at the pins
   access in flight at ``rst_core_n`` and      what the core finished before its registers
   ``rst_reg_n`` falling together              reset stands, and an access that the core
                                               reset cuts short is lost. A high half whose
                                               SRAM write falls on the reset edge writes
                                               its entry. No acknowledge after the second
                                               ``clk_reg`` edge after the fall
   access in the first cycle after either      accepted as in normal operation
   reset
   ==========================================  ===============================================

The strobe pair enters the table address rank 2 + R edges after ``fe_frame``
is captured (8 edges at N = 12). A COMMIT write performed by the core up to
1 + R edges after that capture is applied by that strobe pair. The core's
write edge follows the register port's handshake and is not under firmware
control, so firmware reads COMMIT back to learn when the change was applied.

A DELAY write stores bits 7:0 of the word, with values from 129 to 255 stored
as 128.

The core's registers reset at the third ``clk_core`` edge after ``rst_core_n``
falls and leave reset at the fifth edge after it rises. A register access is
done at the fourth ``clk_core`` edge after the ``clk_reg`` edge that takes the
request, a high-half write one edge later, after its SRAM write, and a table
read two edges later. An access is refused if COMMIT is pending before the
fourth ``clk_core`` edge after the taking edge, and a refused access is done at
that edge. A register read returns the value that the register holds before the
edge at which the read is done. An access done at or before the second edge
after the pin falls is done before the reset, and ``reg_ack`` rises at the
third ``clk_reg`` edge after the taking edge, as without the reset. In releases
1.1 to 1.3 a high-half write whose SRAM write falls on the third edge is done
at that edge too, and is acknowledged in the same way. An access held through a
core reset is captured at the fifth ``clk_core`` edge after ``rst_core_n``
rises, so a register access takes effect at the sixth, and ``reg_ack`` rises at
the third ``clk_reg`` edge after the access is done. The bridge resets at the
third ``clk_reg`` edge after ``rst_reg_n`` falls, so ``reg_ack`` can still rise
at the first two edges, and it takes a request again from the fifth edge after
``rst_reg_n`` rises. Firmware should write the chain registers again after a
core reset, which clears them.

A high-half write done at the edge at which the core registers reset lands
in the bank that was the shadow before the reset. With bank A active before
the reset, that is bank B, which stays the shadow. With bank B active, it is
bank A, which the reset makes active, so the entry is then in the active
table from the first pair after the reset, and the register port can read it
back only once a commit has made bank A the shadow again.

The revisions differ in two outcomes of this section, as listed below.

.. table:: Revisions and their outcomes at a reset

   =======  ===========================  ====================  ===============================
   Release  Sign-off configuration       High half at a core   Request held when ``rst_reg_n``
                                         reset                 ends
   =======  ===========================  ====================  ===============================
   1.0      ``loach_ptm``                repeated and refused  taken again
   1.0      ``loach_ptm_b0``             repeated and refused  taken again
   1.1      ``loach_ptm_eco1``           performed once        taken again
   1.1      ``loach_ptm_b0_eco1``        performed once        taken again
   1.2      ``loach_ptm_g1200``          performed once        taken again
   1.2      ``loach_ptm_b0_g1200``       performed once        taken again
   1.3      ``loach_ptm_eco2``           performed once        taken again if not acknowledged
   1.3      ``loach_ptm_b0_eco2``        performed once        taken again if not acknowledged
   1.3      ``loach_ptm_g1200_eco2``     performed once        taken again if not acknowledged
   1.3      ``loach_ptm_b0_g1200_eco2``  performed once        taken again if not acknowledged
   =======  ===========================  ====================  ===============================

Every other outcome in this section holds for every revision.

A request has reached the core once the first flop of the core's request
synchronizer has taken it, at the first ``clk_core`` edge after the
``clk_reg`` edge that takes the request. An access whose ``rst_reg_n`` falls
before that edge is lost. The core in reset captures no request, so an access
in flight at ``rst_reg_n`` while the core is in reset is lost even if its
request had reached the core.

Firmware should treat an access in flight at ``rst_reg_n`` as unknown and
repeat it after the reset. In release 1.3 an access whose ``reg_ack`` has
risen is complete and is not performed again. In releases 1.0 to 1.2 a
request still held when the reset ends is performed again even after its
``reg_ack`` has risen, and the master can take the acknowledge of that repeat
for its next request. A repeated COMMIT names the same bank, so it leaves
the same bank active. A repeated high-half write is refused and sets the sticky
error, because the first cleared the staged flag. The entry then holds the
first write, or its old word where a core reset at the same time cut the
first short. A high half whose first request had not reached the core is
performed once, without an error.
