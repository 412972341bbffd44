ECO 1 on the routed base and B0: runs 31 to 33
==============================================

ECO 1 removes the one register access that release 1.0 performs twice: a
high-half table write whose SRAM write falls on the edge at which the core
registers reset ("Loach-PTM Design Review", R17; "Loach-PTM Polar Transmit
Modulator", section 24). It is made on the final databases of release 1.0,
run 30's base and B0, which a copy of run 30's build folder held. Run 31
was the first trial, run 32 the trial with the route check of commit
61f1ae6, and run 33 the same on commit 70edd11, whose bench adds the sweep of
both resets (R20). The sign-off command is signoff 1.6d.

Change in logic
---------------

The patched RTL differs in one term: the entry write's done condition is
taken out of the core-reset mask, so only the next state of
``core_regs.acknowledge`` changes. Synthesized with release 1.0's settings
it gives 59,233 cells against 56,137, because ABC maps the whole flat block
again. The patch stage found the change by signatures and rebuilt only that
register's cone:

.. code-block:: text

   registers: 4562 matched, 0 only in the database, 1 changed
   changed register: core_regs.acknowledge$_SDFFE_PN0P_
   patch: 4 new cells, 2 cells removed, 1 registers rewired
   new cell: eco1_cell_0 INVx1_ASAP7_75t_L output eco1_net_0 inputs _000327_
   new cell: eco1_cell_1 AO22x1_ASAP7_75t_L output eco1_net_1 inputs eco1_net_0 _049421_ _052120_ _049476_
   new cell: eco1_cell_2 AO21x1_ASAP7_75t_L output eco1_net_2 inputs _052121_ _049173_ eco1_net_1
   new cell: eco1_cell_3 AND2x2_ASAP7_75t_L output eco1_net_3 inputs _052119_ eco1_net_2
   removed cell: _103468_ AND2x2_ASAP7_75t_L
   removed cell: _103467_ AO221x1_ASAP7_75t_L

The same patch came out on both starts, since B0 keeps the base's gates by
name. No cell was resized. The new cells went onto fill within 12 rows of
the mean of their drivers and the register, and 14 fill cells on the base
and 13 on B0 were removed under them. Fifteen nets were touched: the four
new ones, two left without pins and removed with their wires (the old next
state ``_005730_`` and one input of the removed gates), and nine that
gained or lost a load. Thirteen of them were routed.

What failed on the way
----------------------

- A plain detailed route on the patched base, over every old wire, worked
  over the whole block: 118 violations after its first pass and DRT-1231 (a
  pin without an access point) after 16 minutes.
- With every other net held as a special net, the router routed the 13
  nets in 49 s, and then crashed writing its pin access points back to the
  block read from the routed database (signal 11 in
  ``updateDbAccessPoints``). Read from DEF, it did not.
- The block read from DEF extracted to +57.3 ps of setup and +2.3 ps of
  hold at the flow's report, against +47.7 and +3.1 from the routed
  database: DEF carries no layer resistances, which the flow keeps in the
  database. With the platform's file read again both gave +47.7 and +3.1.
  DEF also drops the global supply connections, so the final stage first
  stopped on 24 unconnected fill supply pins. The merge step restores both.
- Run 31 signed the held route off with 27 and 26 checks passed. ``frozen``
  failed on the two removed gates, which the configuration did not yet
  except, and ``routing`` on convex corner spacing between new and held
  wires on M2 and M3, 7 corners on the base and 5 on B0 (``drc`` caught one
  of B0's too):

  .. code-block:: text

     fail rules/Corner_Spacing/M2: 4 in .../loach_ptm_eco1/routing/violations.txt:
       _025859_ and _052121_ at 76.422 39.249 um, _025859_ and eco1_net_1 at 76.524 39.285 um, ...
     fail rules/Corner_Spacing/M3: 3 in .../loach_ptm_eco1/routing/violations.txt:
       _005719_ and net1903 at 70.659 45.569 um, _049173_ and _052848_ at 87.471 38.815 um, ...

  The router keeps every other rule against the held special wires, but
  not this one. Its own check on the routed block, run in a fresh session,
  named exactly these nets.
- Routing the touched nets again with a blockage on each violation's box
  did not converge: one and six violations were left after six passes.
- Keeping every other net as a plain net with its wires, but without route
  guides, made the router work over the whole block again (88 violations
  at 60% of its first pass on the base), and was stopped there.

Fix
---

The route stage routes in rounds, one session a round. After each round
the router's check runs over the rerouted nets' area in a session of its
own, and every other net in a violation with a rerouted net joins the next
round. The neighbours found were:

.. table:: Route rounds of runs 32 and 33

   =====  ==========================================  ==========================================
   Round  Base                                        B0
   =====  ==========================================  ==========================================
   1      13 nets; 7 violations against 6 nets        13 nets; 5 violations against 5 nets
   2      19 nets; 3 violations against 3 nets        18 nets; 1 violation against 1 net
   3      22 nets; 1 violation against 1 net          19 nets; none
   4      23 nets; 1 violation against 1 net          -
   5      24 nets; none                               -
   =====  ==========================================  ==========================================

The neighbours' wires are therefore not kept. Sign-off counts 23 nets
rerouted on the base and 20 on B0, and the merge step held every other net
to its start wire by wire (59,041 and 58,717 nets). The base needed all
five rounds that the stage allows.

Results
-------

Run 32 is the first with every check passed. Both ECO revisions gave
SIGNOFF PASS (29 checks passed, 5 not applicable, with ``--record``), and
``signoff run --release`` SIGNOFF PASS (30 passed). Run 33 rebuilt both from
the synthesis of the patched RTL on, ran the ECO bench with the sweep of both
resets, and gave SIGNOFF PASS with every figure equal to run 32's, the
simulation time aside. The figures against release 1.0 (run 30) are below;
the sign-off command's.

.. table:: ECO 1 against its start (run 30, and runs 32 and 33)

   ===============================  ==============  ==============  ==============  ==============
   Figure                           Base, run 30    Base ECO 1      B0, run 30      B0 ECO 1
   ===============================  ==============  ==============  ==============  ==============
   Verdict                          PASS            PASS            OPEN            PASS
   Setup at SS, func (ps)           +47.7           +47.7           +37.0           +37.0
   Hold at SS / TT / FF (ps)        +10.7 / +9.7    +10.6 / +9.7    +4.4 / +6.6     +4.4 / +6.6
                                    / +5.6          / +5.6          / +4.7          / +4.8
   Port registers from mean (ps)    22.5            22.5            24.1            24.1
   Static drop VDD / VSS            1.939% /        1.939% /        1.920% /        1.920% /
                                    1.645%          1.645%          1.480%          1.480%
   Wire length (um)                 236,425.6       236,531.6       251,075.0       251,124.1
   Vias                             507,789         508,017         525,390         525,481
   Placed cells                     58,735          58,737          58,406          58,408
   Cell area (um2)                  7,222.14        7,222.26        7,201.57        7,201.69
   Cells added / removed / moved    -               4 / 2 / 0       -               4 / 2 / 0
   Nets rerouted                    -               23              -               20
   Power on the workload (mW)       75.76           75.76           75.89           75.89
   ===============================  ==============  ==============  ==============  ==============

The acknowledge level's own slack, in the flow over the extracted wires,
went from +342.7 to +310.5 ps of setup and from +46.2 to +45.6 ps of hold on
the base, and from +275.6 to +251.1 ps and +38.3 to +38.5 ps on B0. No clock
net was touched, so the skew of the paths through the new cells is that of
the start. The drop did not move at the reported digits, at the same chain
1 lane 1 SRAM. Equivalence against the patched netlist, coverage (373 of
373 lines, 155 of 155 branches), mutants (28 of 30, 19 of 20) and gate
simulation (22 of 22) passed on both.

The own checks passed on both: SLVT share (6.22% and 5.99%), port
registers within 22.5 ps and 24.1 ps of their clock's mean at SS, scan
shift through 17 chains, the floorplan checks, and the pin comparison in
its same-outline mode (442 pins unmoved, 119 of them on the south edge).

``make eco1-on-release`` ran the ECO bench on release 1.0's RTL,
synthesized netlist and final netlist: only ``core_reset_short`` failed, on
all three, with the outcome, ``reg_ack`` edge and STATUS errors at the reset
after edge 2 for either bank.

.. image:: img/loach_ptm_eco1.png

New cells (red) and the wires of the 24 rerouted nets on the base, by layer
(M2 blue, M3 green, M4 orange), over the cells and wires that stayed, in a
window 10 um wider than the new cells on each side (run 33,
``make image-eco1``). ``runs/img/loach_ptm_b0_eco1.png`` shows B0's 19.

The hand-off views of both ECO revisions were built and read back in run 33
(``make views-eco1 views-b0-eco1``): Liberty at SS, TT and FF with 39 ports
and 634 arcs, output pins at most 0.29 fF on the base and 0.30 fF on B0,
and the same 444 pin names as the start's views.

Not checked
-----------

The route stage repairs no timing, since the change left margin; a miss
would have failed sign-off. The neighbours' rerouting is a departure from
keeping every other net's wires, and a cascade longer than five rounds
would stop the stage; the base took all five. ``signoff run --release`` was
not repeated in run 33. The run of ``make signoff`` from an empty build
folder on the release commit, which builds release 1.0 again with both ECO
revisions, is run 34 (run record "Release 1.1: run 34").
