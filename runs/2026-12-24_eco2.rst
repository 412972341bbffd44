ECO 2 and release 1.3: run 40
=============================

ECO 2 stops the bridge from taking again a register-port request whose
``reg_ack`` has risen, when the master still holds it after a bridge reset
("Loach-PTM Design Review", R28; "Loach-PTM Polar Transmit Modulator",
section 26). Run 40 rebuilt the starts from an empty build folder on a new
machine and made the ECO on the final databases of the four revisions that
carry release 1.1's function. The sign-off command is signoff 1.6d.

Starts
------

The build folder was empty at the start of run 40. ``make b0-g1200`` and
``make eco1 b0-eco1`` (``THREADS=8``) ran side by side on commit 0396e67,
whose stage inputs are those of run 39, and rebuilt the base, the grade,
ECO 1 and, later, B0 and the grade's B0. The final databases of the base,
ECO 1 and the grade are byte for byte run 39's (``runs/product_digests.txt``);
so are those of B0, B0's ECO 1 and, last, the grade's B0, whose first
detailed route was killed (below).

Change in logic
---------------

The patched RTL adds one flop, ``bridge.request_done``, and one term to the
take. Synthesized with release 1.0's settings it gives 56,457 cells against
ECO 1's 59,233, because ABC maps the whole flat block again (ECO 1's RTL
synthesized in a scratch folder at four cores gave 59,233 again, so the
count does not follow the core count). The patch stage
(``eco/eco2_patch.py``) matched every register by signatures, added the new
one, and found one database net whose replacement by the netlist's new take
mends all 46 changed registers (45 of the held fields and the request
level). On ECO 1's base:

.. code-block:: text

   registers: 4562 matched, 0 only in the database, 1 only in the netlist, 46 changed
   new register: bridge.request_done$_DFF_P_
   cut: database net _049228_ takes the function of netlist net _049823_, 79 registers in its cone, 1 cuts tried
   patched netlist: all 4563 registers as in the new netlist
   new cell: eco2_cell_0 AND4x1_ASAP7_75t_L output eco2_net_1 inputs _000334_ _000336_ eco2_net_0 _004398_
   new cell: eco2_cell_1 AND3x1_ASAP7_75t_L output eco2_net_2 inputs eco2_net_1 net2874 _049227_
   new cell: eco2_cell_2 INVx1_ASAP7_75t_L output eco2_net_3 inputs eco2_net_0
   new cell: eco2_cell_3 OA21x2_ASAP7_75t_L output eco2_net_4 inputs net3102 eco2_net_3 net2874
   new register: bridge.request_done$_DFF_P_ SDFHx1_ASAP7_75t_L output eco2_net_0 input eco2_net_4
   loads moved from _049228_ to eco2_net_2: 11
   removed cell: _099930_ AND5x1_ASAP7_75t_L
   scan: bridge.request_done$_DFF_P_ on chain 16 at position 83, before bridge.held_address[2]$_DFFE_PP_,
         clock clknet_3_6__leaf_clk_reg and scan enable net3221 of bridge.held_address[2]$_DFFE_PP_

On the grade the first patch cut the take below a placement buffer
(``place8300``, 47 loads): it moved the buffer's input to the new take and
left the AND5 that forms the take, whose other load feeds ``reg_ack`` and
``reg_rdata``, on the old function. The random signatures did not see the
difference, which needs the bridge's own address decode (eight address bits
at zero) at the same time as an open take, and the patched netlist's check
passed. Sign-off's ``equiv`` found it (below). The patch stage now climbs
from the cut through repair buffers to the net that computes the take and
moves every load of that net, as it already did on ECO 1's base, where its
patch came out the same. On the grade it then removes the take's AND5
(``_106007_``) and moves its two loads. Every revision gained the
same five cells: the flop as a scan twin (SDFHx1), the take (AND4, AND3) and
the flop's next state (INV, OA21), placed on fill within 12 rows of their
drivers, with 27 fill cells removed under them. The flop joined chain 16
where it adds the least wire, and took the clock leaf and scan enable net of
its nearest chain flop, so both of those nets were routed again.

The touched nets (15 on each start: the new ones, the take's inputs, the
clock leaf, the scan enable net and the chain link) were routed with ECO
1's route stage, every other net held. The router's own check found
neighbours in a violation with the new wires in the first rounds, and the
stage converged in round 4 on both starts:

.. code-block:: text

   ECO 1's base   round 1: 15 nets to route, 3 violations against 3 other nets
                  round 4: 0 violations; nets rerouted: 22, of which 7 neighbours
   grade          round 1: 15 nets to route, 2 violations against 2 other nets
                  round 4: 0 violations; nets rerouted: 22, of which 7 neighbours

The flow's final reports give the start's figures: +47.7 ps setup and
+3.0 ps hold on ECO 1's base (ECO 1: +47.7 and +3.0), +18.7 and +4.8 ps on
the grade (the grade: +18.7 and +4.8), each read with both corners loaded.

The picture shows ECO 1's base near the bridge, at the south edge below
the southern row of SRAMs: the four new gates (red) and the wires of the 15
touched nets and of the three neighbours of the first round. The list of
the later rounds' neighbours was overwritten when a later make started the
stage again on an unchanged patch; the database and its sign-off are those
of the first build.

.. image:: img/loach_ptm_eco2.png

Sign-off
--------

``loach_ptm_eco2`` passed with the figures of ECO 1 at the reported
digits, but the shift mode, whose chain 16 gained the flop:

.. table:: Sign-off figures, ECO 2 on ECO 1's base (run 40) and ECO 1 (runs 34, 39)

   =============================  ================  ================
   Figure                         loach_ptm_eco2    loach_ptm_eco1
   =============================  ================  ================
   Verdict                        PASS (29)         PASS (29)
   Setup at SS, func (ps)         +47.7             +47.7
   Setup at SS, shift (ps)        +686.6            +685.2
   Hold at SS, TT, FF (ps)        +10.6, +9.7,      +10.6, +9.7,
                                  +5.6              +5.6
   Port registers from mean (ps)  22.5              22.5
   Static drop VDD, VSS           1.939%, 1.645%    1.94%, 1.65%
   Power on the workload (mW)     75.76             75.76
   Synthesized cells              56,457            59,233
   Placed cells                   58,741            58,737
   Cells added, nets rerouted     5, 23             4, 23
   =============================  ================  ================

Its own checks passed: SLVT 6.221%, port registers within 22.5, 18.4 and
16.0 ps of their clock's mean at SS, TT and FF, scan shift through 17
chains (624 shift cycles), the floorplan check and 442 pins unmoved. ``make
eco2-on-eco1`` gave:

.. code-block:: text

   ok   bench: 10 runs pass, run/test=reg_reset and run/test=reg_reset_held fail
   ok   gatesim: 20 runs pass, final/test=reg_reset and final/test=reg_reset_held and synth/test=reg_re...
   PASS on ECO 1: the new outcome fails on ECO 1 alone

The second layout of ``loach_ptm_g1200_eco2`` passed its SLVT check
(16.374%) and failed sign-off's ``lvs`` on one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 393 s
           fail shorts: 1 shorts: _000731_ to net9244 to the inside of bridge.request_done$_DFF_P_

Both nets are held by the ECO route and run on M2 across the flop's box
(``_000731_`` from x 64.800 to 65.934 um at y 4.698 um, ``net9244`` from
64.512 to 65.610 um at y 4.770 um). SDFHx1 draws in M1, V1 and M2, where
the gates draw in M1 alone, and the patch step takes any run of fill near
the drivers. The route stage's check keeps only violations between two
nets, so a held wire against a cell's own shapes passes it. Sign-off's
``routing`` check found the same shapes:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2302 s
           fail rules/Lef58EolKeepOut/M2: 3 ... _000731_ and inst:bridge.request_done$_DFF_P_ at 65.930 4.698 um
           fail rules/Short/M2: 3 ... _000731_ and inst:bridge.request_done$_DFF_P_ at 65.166 4.707 um

Every other check of that run that ended passed (``equiv``, ``frozen``,
``crossings``, ``slack``, ``clocks``, ``ir``, ``sdc``, ``gatesim``, ``drc``
among them); the run was stopped after ``drc``. A placement that kept the flop's whole box clear of M2 wires
was tried on the three starts in memory: it left out over 96,000 fill cells,
put the grade's flop at x 3.564 um, 60 um from the bridge, and moved ECO 1's
base flop as well, whose layout passed ``lvs``; it was not kept. The fix
must test the master's own shapes, not its box. ``loach_ptm_b0_eco2`` was
laid out with the same rule and not signed off, and ECO 2 on the grade's B0
was not made.

What failed on the way
----------------------

- The first layout of ``loach_ptm_g1200_eco2`` (patch of commit 3cbe1e5)
  passed its own checks, but its sign-off failed ``equiv``:

  .. code-block:: text

     FAIL  equiv        5 of 6 items passed, 714 s
             fail registers: 33 of 4563 registers' next states differ from the synthesised
             netlist: bridge.reg_ack, bridge.reg_rdata[0], bridge.reg_rdata[10], ...

  The cause and fix are given above (commit 1f7410e). The layout was made
  again, and B0's ECO 2, whose first patch had the same fault below B0's
  own buffer on the take (``net5900``), was stopped in its apply stage and
  made again.

- The first sign-off of ``loach_ptm_eco2`` failed ``frozen`` on the removed
  gate ``_099930_``, which its configuration did not yet except. It was
  stopped, the gate was excepted as ECO 1's configuration excepts its
  removed gates, and the run was started again.
- A second make started at the same second as another recomputed the same
  content stamp (``build/eco1/source.hash``), and one ``mv`` failed, so the
  first sign-off of the grade's ECO 2 never started. Make processes side by
  side in one build folder race on shared stamps; the release target runs
  its goals in one make.
- The grade's B0 detailed route was killed by the kernel's OOM killer after
  31 minutes, with B0's ECO stage (17 GB), the grade's ECO 2 sign-off and
  the gate simulation builds of ``make eco2-on-eco1`` beside it. It was
  started again alone, and the grade's ECO 2 sign-off and
  ``eco2-on-eco1`` were stopped and run again later.

Not run
-------

``signoff run --release`` on any ECO 2 revision, ``make views-release13``,
the product digests of the ECO 2 revisions, the sign-off of B0's ECO 2, and
ECO 2 on the grade's B0, whose start was finished only at the end of the
run. The patch step's own simulation of the
patched netlist was seen to fail once while it was written (a new register
modelled without its clock pin), and it passed the grade's first, faulty
patch, which only sign-off's proof caught. ``tests/eco_on_start.py`` was
seen to fail on a report with one more failing run and on a missing report.
