==========================================
Loach-PTM Design Review
==========================================

1 Scope
=======

The plan was reviewed before design work from the requirements and the plan
alone. Each finding was worked through a concrete case and the plan was
corrected. The specification in the plan document carries the corrections.
Findings R12 to R15 came from a second reading of the plan against the
requirements, once the RTL was written. R16 was found by the ``core_reset_short``
run after the RTL freeze and changed the frozen RTL. R17 is the weakness that
ECO 1 removes (plan, section 24). The fix was reviewed before its RTL patch,
from the specification and the fix alone, by working resets of either clock
domain and of both across every kind of access, and an access in the first
cycle after each reset, through it. That review gave R18 to R20. Findings
R21 to R27 came from a review of the 1.2 GHz grade (plan, section 25), made
from the specification and the plan alone before the grade's first routed
run. R24 is closed in the plan and R27 by the release run of release 1.2
(run 39); the fixes of R21, R22, R23, R25 and R26 are not made, and their
cases passed sign-off in run 39. R28 is the weakness that ECO 2 removes in
release 1.3 (plan, section 26), closed by run 41. Each finding is covered by a testbench run or
a flow report, named in the last column. Runs of the
testbench are named by their ``+test`` argument.

2 Findings
==========

The findings, their fixes and their coverage are listed below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM clock pins 60 ps later than the flops that drive them need
       60 + 55 + 8 = 123 ps of hold against about 30 ps of clock-to-output at
       FF, so every one of the 592 SRAM inputs misses hold by about 90 ps.
     - high
     - The SRAM clock pins are tapped about 60 ps early on the register tree,
       with no clock gate in front of a macro (plan, section 6.3).
     - Clock-tree report of SRAM clock-pin latency against the driving flops,
       and hold at FF in the sign-off run with the hold-buffer count in runs/.
   * - R2
     - A synchronous reset that clears ENABLE shuts the chain gate from the
       second edge, so output flops keep their last code through reset, and
       at power-up no gated flop sees the reset.
     - high
     - Every gate is open while the synchronized core reset is asserted. The
       valid pipeline, residues and output flops are reset, and ``clk_core``
       runs for eight cycles in reset (plan, sections 11 and 12.3).
     - Four-state reset simulation, and ``core_reset``.
   * - R3
     - Zero forcing with the valid bit before the delay drops the last eight
       aligned samples of a burst at D = 128 and zeroes pair j - 4 at a
       one-cycle gap at pair j.
     - high
     - Valid passes through the alignment history, and the aligned valid
       drives zero forcing and residue clearing (plan, section 8).
     - ``align`` with D = 0, 1, 16, 127 and 128 and bursts that end and
       restart.
   * - R4
     - Every commit swapped the banks, so a select-only commit after a swap
       returned to a stale table.
     - high
     - The bank changes only to the bank that COMMIT's BANK field names
       (plan, section 7).
     - ``commit``: a swap, then a select-only and a delay-only commit.
   * - R5
     - The commit was sampled at two stages, so a COMMIT between them changed
       the delay alone and two close strobes flipped the bank twice.
     - medium
     - The change is decided once, at the table address rank, the delay
       travels with every pair, and accesses are refused while COMMIT is
       pending (plan, section 7).
     - ``commit``: COMMIT swept across every offset to a strobe, and strobes
       1 to 10 cycles apart.
   * - R6
     - The active SRAM stopped at the disable while the tail of the burst
       still needed table reads.
     - medium
     - The active SRAM's chip enable follows the chain's running state,
       drain included (plan, sections 6.3 and 11).
     - ``drain``: a chain disabled in mid-burst, every sample of the drain
       checked.
   * - R7
     - D = 128 read the corrected amplitude c(n - 9), outside the ten-sample
       history, which gave X in RTL and a mismatch with the netlist.
     - medium
     - With f = 0 the aligned amplitude is c(n - k) alone (plan, section 8).
     - ``align`` at D = 128, and gate simulation from random starts.
   * - R8
     - Four SRAMs in a row did not fit a quadrant with their halos and took
       the east edge where the 144 output flops sit.
     - high
     - SRAM pairs face each other across a pin-access channel, the outline and
       arrangement follow from the first synthesis by region, and an east
       strip of at least 12 um holds no macro (plan, floorplan section).
     - Region table in the plan, the floorplan check in CI, and the
       congestion map and density by region in runs/.
   * - R9
     - With LVT and SLVT both offered, mapping and repair pick SLVT wherever
       timing is tight, and nothing holds the share under 28%.
     - high
     - Synthesis, placement and repair use LVT only, and a Vt stage swaps the
       worst paths to SLVT up to 26% of cells.
     - The SLVT share script on every final database, with the share in the
       README's targets table.
   * - R10
     - 8% of the free area over the estimated width was 21.47 rows, so whole
       rows gave 56.1% or 55.6%, and SE SRAMs sat inside the band.
     - medium
     - The core width is chosen so that 8% of the free area is a whole number
       of rows, and no macro lies within the band plus 2 um.
     - The utilization script on both revisions and the floorplan check.
   * - R11
     - The kit's SRAM model ORs each write into the old word and drives X on
       a read with the chip enable low.
     - note
     - The project's own model of the macro is named in the sign-off
       configuration.
     - ``registers``: table writes that clear bits, read back.
   * - R12
     - The reset synchronizer's output asserted between clock edges and
       drove clock-gate enables and synchronous resets directly. A gate
       latch closing as its enable changed could clip an SRAM clock, and
       some synchronous flops reset a cycle before others.
     - high
     - Two plain flops on the free-running clock follow each synchronizer,
       and only the last drives synchronous resets and gate enables. The
       bridge request stays masked by the asynchronous stage as well
       (plan, section 12.3).
     - Four-state reset simulation with the new edge counts, ``core_reset``
       and ``reg_reset``.
   * - R13
     - A chain disabled with a commit pending could apply the commit while
       pairs captured before the stop still drained, so the burst would end
       with a step in gain and phase.
     - medium
     - Already specified: a running chain includes its drain, and the commit
       applies at the first edge at which the chain no longer runs
       (plan, section 7).
     - ``commit``: a bank and select change pending when ENABLE is cleared
       in mid-burst, every drained pair checked against the old table.
   * - R14
     - SWAP toggled the bank. A request still held when ``rst_reg_n`` ends
       is performed again, so one SWAP could execute twice and restore the
       old table.
     - high
     - COMMIT carries BANK, the bank wanted active, so a repeated request
       changes nothing (plan, sections 7 and 12.3).
     - ``reg_reset``: a COMMIT with BANK performed, ``rst_reg_n`` pulsed
       before ``reg_ack``, the request held and performed again.
   * - R15
     - A high-half table write waiting through a core reset landed in the
       other bank, because reset makes bank A active, and overwrote the
       table that the reset keeps.
     - high
     - Each chain has a staged flag, set by a low-half write and cleared by
       an entry write or core reset. A high-half write without it is
       refused with the sticky error (plan, section 12.3).
     - ``core_reset``: a low half staged, ``rst_core_n`` pulsed, the high
       half refused and the kept tables read back.
   * - R16
     - A core reset shorter than three ``clk_reg`` cycles could end before the
       bridge dropped its request. The core then performed a read again and
       rewrote its read-data register while the bridge captured it on the
       acknowledge of the first read, so the word taken could mix bits of
       both reads.
     - medium
     - The acknowledge level is reset with the bridge, through a third
       reset synchronizer on ``clk_core``, and is kept through a core reset.
       An access done before the core registers reset stays acknowledged
       with its word held, and is never performed again; one that the reset
       cuts short is performed once after it (plan, section 12.3; interface,
       section 4).
     - ``core_reset_short``: reads of a register that the reset changes with
       the pin falling at each ``clk_core`` edge across the access, the
       word and the single ``reg_ack`` checked; the same for a high-half
       write. Four-state reset simulation with ``clk_core`` starting after
       ``rst_reg_n`` is released.

   * - R17
     - A high-half write whose SRAM write falls on the edge at which the
       core registers reset (``rst_core_n`` falling after the second
       ``clk_core`` edge after the taking edge) writes its entry, is performed
       again after the reset and is refused with the sticky error. With bank
       B active the entry lies in bank A, which the reset makes active.
     - medium
     - ECO 1: the entry write's done term is taken out of the core-reset
       mask, so the access is done at that edge, acknowledged once and not
       repeated (plan, section 24.1; interface, section 4). Release 1.0's
       databases keep the weakness.
     - ``core_reset_short`` of the ECO bench: the pin falling after edges 0
       to 4 across a high half, with bank A and with bank B active.
       ``make eco1-on-release`` shows the run failing on release 1.0.
   * - R18
     - The fix alone leaves the bench of release 1.0, which still expects
       the repeat and the sticky error, so the ECO's bench check fails in
       ``core_reset_short`` at the reset after edge 2. The released bench has
       no case with bank B active.
     - medium
     - The ECO bench patch (``eco/eco1/bench.patch``) checks the new outcome
       with either bank active and adds a table read swept across the reset.
     - ``core_reset_short`` of the ECO bench on both ECO netlists, and
       ``make eco1-on-release``.
   * - R19
     - The comment above the done condition still said that an access cut
       short by a core reset is not done, with no reason for the new term.
     - low
     - The RTL patch gives the reason in the comment.
     - none beyond R17, whose test fails on the reverted logic
   * - R20
     - ``rst_core_n`` and ``rst_reg_n`` falling together after edge 1 lose
       an access that had reached the core, and after edge 2 a high half
       writes its entry with no ``reg_ack``, in all four revisions. The
       interface gave no outcome for the pair, and its ECO 1 row promised an
       acknowledge.
     - low
     - No RTL change. The interface states the outcome of both resets, the
       edge at which a request has reached the core and the outcome of a
       repeated high half whose first write was lost (section 4).
     - ``reg_reset`` of the ECO bench: both pins falling together after
       edges 0 to 4 across a register write, a COMMIT and a high half with
       either bank active
   * - R21
     - The Vt stage gives an SLVT twin to every LVT data cell on a path with
       less than 80 ps of setup slack. It exempts flops, clock gates, tie
       cells and taps, but not the hold buffers of the clock tree stage
       (1,015 in run 28), so a hold buffer on such a path loses delay at FF,
       although the stage assumes that the clock tree stage's hold repair
       stands. At 833 ps the guarded paths hold 7,466 data cells (plan,
       section 25.2). In run 11 the 4,750 cells swapped at 941 ps needed 170
       new hold buffers on 150 endpoints. The new LVT buffers land mostly on
       endpoints with less than 80 ps of setup slack, and the stage does not
       fail on a hold miss that its repair leaves.
     - medium
     - The Vt stage and step 9 of the B0 refit leave the buffers of every
       hold repair in LVT. The Vt stage reports its hold buffers and the
       hold misses left at SS and FF, and fails on a miss.
     - The grade's Vt stage report (SLVT share, hold buffers, worst hold at
       FF) and grade sign-off hold at FF. Open.
   * - R22
     - The SRAM tap still aims 60 ps ahead of the driving flops at FF, a
       value fixed in the clock tree stage for 941 ps. The worst address path
       of run 34 at 833 ps gives 129.2 ps to the early SRAM clock at SS
       (launch 294.8 ps, capture 165.6 ps) and keeps +24.9 ps. Hold at the
       SRAM pins needs a lead of only about 55 + 8 - 30 = 33 ps at FF, and
       the worst SRAM input kept +29.7 ps of hold at FF in run 11. The
       +24.9 ps also rests on the typical-only view. Its setup check of
       55.0 ps is 50 ps derated by 10%, and if the macro slows from TT to SS
       as the routed clock tree of run 11 does (273.9 / 203.6 = 1.35), the
       check becomes 50 x 1.35 = 67 ps and takes 12 ps of the margin.
       Section 25.5 does not mark the figure as an estimate.
     - medium
     - The lead becomes a grade setting chosen from both checks. A lead of
       45 ps at FF keeps about 15 ps of the SRAM hold slack and returns about
       25 ps at SS, because the SS lead is about 1.65 times the FF lead (plan,
       section 19.2). The address path keeps at least 12 ps of setup slack
       beyond the derated check, and the SRAM figures of section 25 are
       marked as estimates.
     - SRAM lead table of ``scripts/check_port_clocks.tcl`` at SS and FF,
       and grade sign-off setup at SS and hold at FF on the SRAM pins, as
       estimates on the typical-only view. Open.
   * - R23
     - With the base grid the drop on VDD is expected at 14.6 mV (2.08%),
       and section 25.5 refers the change to a section 25.6 that does not
       exist. The grade's flow settings halve the M6 and M7 pitch to 5.4 um
       over the whole core, not only where the SRAMs draw their current. The
       M7 strap pairs (two 0.544 um straps 0.128 um apart) then take 22.5% of
       M7 instead of 11.3%, and the M6 pairs 12.4% instead of 6.2%. The
       change was declined in section 15 for its cost of 20% of M7 to
       signals, and the grade is denser, with clocks on M4 to M7 and signals
       that cross the SRAMs on M5 to M7 alone. The settings quote an estimate
       of 19.7 to 7.1 mV at 8.4 mW per SRAM, but the estimate script sets
       5 mW per SRAM in place of its Liberty power, so ``make
       ir-estimate-g1200`` cannot reproduce it, and no run record holds it.
     - medium
     - Section 25.6 gives the grid and its derivation. The denser M6 and M7
       straps are confined to the SRAM rows and their halos, or the grade's
       global route shows their cost. The estimate takes the SRAM power as a
       setting (5 mW and 27.0 / 8 = 3.4 mW of Liberty power at 1.2 GHz), and
       its figures stand in a run record as estimates.
     - The grade's global route congestion report and detailed route
       violations, and grade sign-off static drop on both rails, an estimate
       on the typical-only view. Open.
   * - R24
     - Section 25.5 says that the ports keep their margins of run 34. The
       ``fe_``, ``dac_`` and ``pm_`` budgets are fixed in ps, so each of their
       paths loses the whole 108 ps of the period. The functional budget of
       ``scan_in`` and ``scan_out`` bits 0 to 15 is 40% of the period, which
       becomes 333.2 ps and cuts their internal time from 564.6 to 499.8 ps,
       and the crossing bounds fall to 833 ps. Sections 16.3 and 16.4 still
       give 376.4 and 941 ps, and no table gives the grade's values. The
       paths still pass at 833 ps, with slacks of +281.4 ps at the inputs
       and of +161.3 ps at the ``pm_`` outputs (section 25.2).
     - low
     - One table gives the grade's functional budgets and exception bounds
       (scan ports 333.2 ps, crossings and reset pins 833 ps), with the port
       slacks at 833 ps in place of the claim.
     - Grade sign-off port budgets, and ``scripts/unit_paths.tcl`` on the
       grade's final database. Open.
   * - R25
     - The refit takes one row in three above and below the chain 0 SRAMs
       (5.40 of 16.64 um of rows), so cells at the SE quarter's average of
       57.8% of the rows (run 22) stand at about 57.8 / 0.675 = 85.6% there
       before spreading, and at 87.3% with the 2% of cell area that synthesis
       at 833 ps adds. In release 1.0 the refit cost 10.7 ps of setup
       (+47.7 ps on the base, +37.0 ps on B0, run 30), and step 9 once
       recovered a path left 1.8 ps short. In the grade the Vt stage has
       already swapped every LVT data cell on a path under 80 ps, so step 9
       finds mostly SLVT cells on the paths that the refit pushes under
       10 ps, and the repairs before it size and buffer in LVT alone.
       Section 25.5 gives the grade's B0 no setup budget.
     - medium
     - The plan sets the setup slack that the grade's final database must
       keep for the refit, at least the 10.7 ps of release 1.0, and the
       grade's Vt stage guard is raised until the grade keeps it. The refit's
       place stage reports the row use of the compressed strip after
       spreading.
     - The grade's B0 place and ECO stage reports (setup before and after
       step 9, cells swapped) and grade B0 sign-off setup at SS. Open.
   * - R26
     - Step 9 of the refit swaps after the last hold repair, has no stop at
       the SLVT cap, and fails only when hold reads below 0 ps in the flow.
       The ECO stage keeps 5 ps of hold margin because the flow, with one
       reference register for SS and FF, can read input hold above sign-off
       (-1.0 against -2.3 ps at SS on ``scan_in[15]`` of run 28's B0, plan,
       section 21.3). A swap that leaves the flow between 0 and 1.3 ps thus
       passes step 9 and fails sign-off. Section 25.5 says that the grade's
       B0 holds input hold to sign-off's reading at every corner, but the
       flow times SS and FF only and picks one register for both.
     - medium
     - Step 9 keeps the ECO stage's 5 ps hold margin at SS and FF, undoes a
       swap that breaks it, and stops at 26% SLVT as the Vt stage does. The
       plan states the 5 ps margin at SS and FF as the flow's means for input
       hold and leaves TT to sign-off.
     - The grade's B0 ECO stage report (cells swapped, hold after the swaps)
       and grade B0 sign-off hold at SS, TT and FF on the inputs. Open.
   * - R27
     - The grade's B0 keeps ``pin_order`` against the grade's final
       database, which has the base's outline, so the check finds the same
       seven changes as for B0 (``pm_ch1_phase0[0]`` to ``[3]`` counted on
       the other side of the new mid-height, 68.31 against 65.61 um). The
       pending list holds the ``tool:`` row for ``loach_ptm_b0`` alone, so
       the grade's B0 gives SIGNOFF FAIL instead of OPEN.
     - low
     - Once a run shows the seven changes, a row for
       ``loach_ptm_b0_g1200:frozen:pin_order`` with the same reason is added,
       and the pin comparison against the grade stands in for the item.
     - Grade B0 sign-off ``frozen`` check, ``make compare-pins-b0-g1200``
       and ``make compare-pins-b0-g1200-b0``. Closed by run 39.
   * - R28
     - A request whose ``reg_ack`` has risen and that the master still holds
       when ``rst_reg_n`` ends is taken again, with the fields then at the
       pins. With ``rst_reg_n`` low for four ``clk_reg`` cycles from 5 ns
       after ``reg_ack`` rises, a read of chain 0 STATUS (0x014) whose held
       request then carries a write of 3 to chain 1 SELECT (0x022) writes
       SELECT, which the master never issued. A read of 0x024 held for nine
       or ten edges after its ``reg_ack`` is performed again, and the master
       takes the repeat's ``reg_ack`` for its next request, a write of 77 to
       chain 0 DELAY (0x013), which is never performed.
     - high
     - ECO 2: a ``clk_reg`` flop in the bridge, ``request_done``, not reset
       by ``rst_reg_n``, is set while ``reg_ack`` is high, cleared while
       ``reg_req`` is low and blocks the take, so such a request ends when
       ``reg_req`` falls (plan, section 26; interface, section 4). Releases
       1.0 to 1.2 keep the weakness.
     - ``reg_reset_held`` (ECO 2 bench): both cases, the hold swept across
       the edge at which the bridge takes requests again and ``rst_reg_n``
       placed from before the take to after the acknowledge, on the RTL and
       the netlists. ``reg_reset`` expects no second acknowledge of a read
       held across the bridge reset. Four-state reset simulation of the
       patched RTL. Closed by run 41: the four ECO 2 revisions signed off,
       whose ``gatesim`` runs the ECO 2 bench on their netlists.

3 Results
=========

The results of the covering runs are listed below. Layout figures come from
run 10 of the run table, the frozen RTL judged by the sign-off command, unless
a row names another run.

.. table:: Coverage results

   ====  ==============================================================
   ID    Result
   ====  ==============================================================
   R1    Run 12: chain 0 SRAM pairs clocked 55.4 to 57.0 ps ahead of
         their flops at FF, chain 1 pairs 60.8 to 66.1 ps after the
         chain 1 pairs were flipped north to south (``make checks``).
         Both chains are within the 8 ps to which the tap search works,
         the worst SRAM input keeps +29.7 ps of hold at FF and the worst
         read path +640 ps of setup at SS in sign-off (estimates, on the
         typical-only SRAM view), so the figure of about 60 ps stands and
         R1 is closed. No SRAM input has a hold buffer. Hold at sign-off
         +4.5 ps at FF, with 880 hold buffers from the clock tree stage.
   R2    Four-state reset simulation 8 of 8 runs pass on the RTL;
         ``core_reset`` passes
   R3    ``align`` passes
   R4    ``commit`` passes
   R5    ``commit`` passes
   R6    ``drain`` passes
   R7    ``align`` passes, and on both netlists from three random
         starts and all ones in gate simulation
   R8    Floorplan check passes, and its test fails on an SRAM moved
         into the east strip
   R9    SLVT share 6.73% (``make check-slvt``)
   R10   Starting utilization 51.52%, B0 band 20 rows removing 8.006%
         of the free area. B0 revision not built yet.
   R11   ``registers`` passes
   R12   Four-state reset simulation passes with the new edge counts;
         ``core_reset`` and ``reg_reset`` pass
   R13   ``commit`` passes
   R14   ``reg_reset`` passes
   R15   ``core_reset``, ``core_reset_short`` (eight-cycle resets) and
         ``registers`` pass, on Verilator seeds 1 to 30 and in gate
         simulation
   R16   ``core_reset_short`` passes on the RTL with the fix, on Verilator
         seeds 1 to 30 with random start values and 1 to 3 with all ones;
         four-state reset simulation 9 of 9. Gate simulation is part of
         the sign-off run of run 12
   R17   Fixed in the ECO 1 revisions: ``core_reset_short`` of the ECO
         bench passes on the patched RTL and, in sign-off, on the
         patched synthesized netlist and both ECO final netlists (runs
         32 and 33). ``make eco1-on-release`` finds it failing on
         release 1.0's RTL, synthesized netlist and final netlist, and
         no other run failing. Release 1.0's databases keep it
   R18   Closed by the ECO bench patch; see R17
   R19   Closed by the RTL patch
   R20   ``reg_reset`` of the ECO bench passes on the patched and on the
         released RTL; the interface states the outcome
   R21   Open; the fix is not made. Run 35: the grade's Vt stage took
         setup to +17.3 ps with 16.4% SLVT cells and kept hold at
         +10.0 ps in its report; sign-off hold +10.0, +10.0 and +5.3 ps
         at SS, TT and FF (run 37 the same)
   R22   Open; the lead is not yet a grade setting. Run 35: sign-off setup
         +18.7 ps; the table address to SRAM path keeps +95.7 ps at the
         final stage (``scripts/unit_paths.tcl``)
   R23   Open; the denser straps cover the whole core. Plan section 25.6
         gives the grid and its derivation (``make sram-drop-g1200``:
         14.5 to 5.2 mV); sign-off drop 0.73% VDD and 0.76% VSS in run 35,
         with no global route overflow
   R24   Closed in the plan: section 25.5 now tables the grade's
         functional budgets and bounds (scan ports 333.2 ps, crossings and
         reset pins 833 ps) with run 35's port slacks. Run 35: sign-off
         port budgets met; input ports +259.3 ps and output ports
         +141.2 ps at the final stage (``scripts/unit_paths.tcl``)
   R25   Open; no setup budget is set for the refit. Run 37: the grade's
         final database keeps +18.7 ps; the grade's B0 reads -1.7 ps at
         place, -16.8 ps at global route and -4.1 ps on three endpoints
         after the detailed route, and a probe of the SLVT twins alone on
         that database swapped 201 cells and reached +10.4 ps; the stage
         itself swapped 163 and ended at +10.1 ps (sign-off +10.1 ps)
   R26   Open; the fix is not made. Run 37: the grade's B0 ECO stage
         repaired hold to +5.3 ps, read +3.7 ps after its detailed route
         and kept it through 163 twins; sign-off hold +5.6 ps at FF, and
         at the inputs +14.1, +13.4 and +10.5 ps at SS, TT and FF
   R27   Run 37: sign-off ``frozen`` found the seven changes; the row
         ``loach_ptm_b0_g1200:frozen:pin_order`` with a ``tool:`` reason
         is now listed, and ``make compare-pins-b0-g1200`` and ``make
         compare-pins-b0-g1200-b0`` pass against the grade and against B0.
         On run 37's database with the row listed, ``frozen`` reads OPEN
         and ``--release`` SIGNOFF FAIL on it alone (28 passed), as B0's
         in release 1.1. Closed by run 39, the release run: SIGNOFF OPEN
         on the row alone (27 passed), the same seven changes, and both
         pin comparisons pass
   ====  ==============================================================

Release 1.0's databases keep R17, and the ECO 1 revisions remove it. In
release 1.0 a high-half write whose SRAM write falls on the edge at which
the core registers reset has written its entry, but it is not done, so the
core performs it again after the reset, and the repeat is refused with the
sticky error because the reset cleared the staged flag. If bank B was
active, the entry went to bank A, which the reset makes active. The
interface lists the case for each revision, and ``core_reset_short``
checks it: the released bench the release 1.0 outcome, the ECO bench the
new one.

The new directed reads were not run against the RTL before the fix. That it
returned the word from after the reset there is reasoned from its
acknowledge mask, not simulated.
