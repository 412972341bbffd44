B0 input hold: constraints read over the parasitics, release run 30
=====================================================================

Run 28, the release run on commit 8ee7693, signed the base off and left B0
at SIGNOFF FAIL on ``slack``: hold at the block's inputs missed by -2.3 ps
at SS and -2.4 ps at FF, where the flow's final stage read +3.0 ps, so the
ECO stage repaired nothing. This record finds the cause of that gap, gives
the change (commit da0f03e) and its two runs: run 29 took B0 alone from the
base of run 28, and run 30 is one ``make signoff`` from an empty build
folder on commit da0f03e, the run of release 1.0. The sign-off command is
signoff 1.6d.

Cause
-----

The port budgets count from the register that ``at_mean_arrival`` picks,
the one nearest the clock's mean arrival in the timing that the session
holds when the SDC is read. The ECO and final stages read the SDC before
the SPEF, so the register was picked from unannotated wires. Sign-off reads
the SPEF first, and one corner at a time.

``scripts/reference_pick.tcl`` reads run 28's final B0 database and SPEF
with SS and FF loaded, as the ECO stage does, and reads the SDC in either
order:

.. table:: Run 28, final B0 database: reference register and worst input hold

   ============================  ================================  ================================  ==============
   Figure                        SDC before the SPEF               SDC over the SPEF                 Sign-off
   ============================  ================================  ================================  ==============
   ``clk_core`` reference        ``chain_slice[0].lane_slice[1]``  ``chain_slice[1].lane_slice[1]``  SS:
                                 ``.lane.cordic.x_rank[3][18]``    ``.lane.cordic.y_rank[5][13]``    ``chain_back``
                                                                                                     ``.word0[1][0]``;
                                                                                                     FF: ``chain_back``
                                                                                                     ``.phase1[9]``
                                                                                                     (chain 0)
   ``scan_in[15]``, SS (ps)      +11.1                             -1.0                              -2.3
   ``scan_in[3]``, FF (ps)       +3.3                              -3.0                              -2.4
   ``fe_ch0_i1[4]``, FF (ps)     +5.5                              -0.8                              -0.9
   ============================  ================================  ================================  ==============

The mean clock arrival is the same in both orders (264.0 ps at SS,
151.9 ps at FF); only the register picked changes. Read over the SPEF, the
flow is within 1.3 ps of sign-off on these endpoints. The rest comes from
one register serving two corners: with SS and FF loaded the SDC picks the
register nearest the mean at both, while sign-off picks one for each corner.
The repair's hold margin of 5 ps was left as it was to cover it. Read over
the SPEF, the base's routed database of run 28 shows no miss (worst hold
+3.1 ps at FF, on a path inside the block).

Change
------

Commit da0f03e adds ``flow/annotated.tcl``, whose procedure reads the SPEF,
then the SDC, then the SPEF again, so that the SDC's port loads reach the
nets' reduced models. The ECO stage reads ``detail_route.spef`` that way,
the final stage its own ``final.spef`` (so ``final.sdc`` names the register
that the extracted block gives), and the mode views ``final.spef``. The
detailed route stage still reads the SDC before the SPEF; it repairs
nothing, so only its report is affected, and it was left unchanged to keep
the routed databases as they were. Its report read +3.0 ps of hold on B0
in run 30, where the ECO stage, over the SPEF, counted 7 misses.

Run 29: B0 alone
----------------

Run 29 copied run 28's base build folder and ran ``make b0 THREADS=8`` on
commit da0f03e. The base's ECO and final stages ran again, since their
scripts changed: the ECO stage found nothing to repair, and the base's ECO
and final databases were byte for byte those of run 28. B0 was then built
from its floorplan. Its ECO stage printed::

   before the ECO: 0 setup, 7 hold, 0 slew or load, 0 router violations

and inserted 10 hold buffers, rerouted every signal and clock net (58,683)
with no router violation, and left the flow's worst hold at +4.7 ps; the
SLVT twins swapped no cell. ``signoff run signoff/loach_ptm_b0.toml --only
slack,clocks`` on it gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 466 s

Run 30: release run
-------------------

Run 30 is one ``make signoff THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` from an empty build folder on commit da0f03e. It
ran from 16:24 to 19:29, beside run 29 for its first two hours. Its base
final database is byte for byte that of run 28, and its B0 ECO database
byte for byte that of run 29. The base's stages and sign-off figures are
therefore those of run 28 ("Outline derived again, skew on the worst paths,
B0 clock tree held, release run 28"). B0's stages:

.. table:: B0 stages of run 30 (stage reports; hold at SS and FF)

   ============  ========  =========  ===========  ===========  ==========  ========  ==========
   Stage         Wall (s)  Instances  Cells (um2)  Utilization  Parasitics  WNS (ps)  Hold (ps)
   ============  ========  =========  ===========  ===========  ==========  ========  ==========
   floorplan     523       59,446     7,133.95     57.97%       none        +70.8     +9.3
   place         257       60,117     7,194.30     58.46%       placement   +32.4     +10.0
   global_route  154       60,190     7,199.82     58.50%       routes      +12.9     +10.1
   detail_route  2,597     60,190     7,199.82     58.50%       extracted   +36.6     +3.0
   eco           2,403     60,214     7,201.57     58.52%       extracted   +37.0     +4.7
   final         106       172,383    7,201.57     58.52%       extracted   +37.0     +4.6
   ============  ========  =========  ===========  ===========  ==========  ========  ==========

The utilization column counts the stage's cells over B0's free area. The
detailed route stage's hold reads the SDC before the SPEF (above).

Sign-off:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN loach_ptm_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

B0's one open item is ``frozen``'s ``pin_order``, the ``tool:`` row of
``signoff/pending``, with the same seven changes as in runs 26 and 28. Its
slack and clock checks:

.. code-block:: text

   pass hold/func/SS: 0.004427 ns, scan_in[8] to chain_slice[1].lane_slice[0].lane.predistort.partial_low[11]$_DFF_P_/SI
   pass hold/func/TT: 0.006642 ns, same path
   pass hold/func/FF: 0.004748 ns, same path
   pass setup/func/SS: 0.036953 ns
   pass port_skew/func/SS/clk_core: 0.024083 ns (at most 0.04705), chain_slice[1].chain_back.align.history0[0][26]$_DFF_P_/CLK

The own checks of both revisions, run by the same command, printed:

.. code-block:: text

   floorplan check passed
   PASS SLVT share 6.221% within 28%
   PASS port clocks SS: every port register within 22.5 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.1 ps
   SCAN SHIFT PASS: 17 chains, 624 shift cycles
   PASS SLVT share 5.993% within 28%
   PASS port clocks SS: every port register within 24.1 ps of its clock's mean, limit 30.0 ps, worst SRAM clock slew 53.2 ps
   B0 floorplan check passed
   PASS pin comparison: 323 pins unmoved on the kept edges and the notch, 119 south pins moved north by 5.400 um in order
   SCAN SHIFT PASS: 17 chains, 624 shift cycles

(the first SLVT, port-clock and scan lines are the base's, the rest B0's;
the port-clock check passed at TT and FF too.) ``signoff run --release``
then ran on both configurations in the same build folder, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS loach_ptm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL loach_ptm_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The release bars admit no open item, so B0's ``frozen`` fails there, on
``pin_order`` with the same seven changes.
``make check-floorplan`` passed (51.49%, band 8.00%, B0 55.97%), and
``make views`` built both sets and read them back: all checks passed, with
no output over 0.29 fF in the base's views and 0.30 fF in B0's
(``reg_rdata[3]``), each view within 0.4 ps of flat timing on the checked
output, and each ``loach_ptm_func.sdc`` equal to its database's own
``final.sdc``.

.. image:: img/loach_ptm_b0_placement.png
   :alt: B0 revision of run 30, final placement coloured by chain and unit, B0 band hatched

The base's pictures are those of run 28, whose database run 30 repeated
byte for byte; B0's pictures were drawn again from run 30.

Before and after
----------------

.. table:: Run 21 (first outline), run 28 and run 30 (outline derived again), sign-off figures

   ========================================  ==============  ==============  ==============  ==============  ==============
   Figure                                    Base, run 21    Base, runs 28   B0, run 21      B0, run 28      B0, run 30
                                                             and 30
   ========================================  ==============  ==============  ==============  ==============  ==============
   Die bounding box (um)                     208.332 x       200.232 x       208.332 x       200.232 x       200.232 x
                                             129.600         131.220         124.200         125.820         125.820
   Starting utilization of the free area     49.53%          51.49%          53.84%          55.97%          55.97%
   Placed cells                              59,047          58,735          58,652          58,382          58,406
   Cell area (um2)                           7,268.79        7,222.14        7,238.31        7,199.82        7,201.57
   Worst setup, SS, func (ps)                +5.3            +47.7           +19.5           +36.6           +37.0
   Worst hold, SS, TT, FF (ps)               +9.0, +6.8,     +10.7, +9.7,    +9.5, +7.4,     -2.3, +1.7,     +4.4, +6.6,
                                             +4.5            +5.6            +2.6            -2.4            +4.7
   Wire length (um)                          291,187         236,426         266,013         251,059         251,075
   Clock skew (ps)                           90.2            50.0            90.7            64.6            64.2
   Clock pin slew at TT (ps)                 29.9            26.2            27.4            27.4            26.9
   Port registers from the mean, SS (ps)     24.8            22.5            28.2            24.6            24.1
   Drop, VDD and VSS                         1.61%, 1.29%    1.94%, 1.65%    1.65%, 1.29%    1.92%, 1.48%    1.92%, 1.48%
   Power on the workload (mW)                76.5            75.8            76.3            75.9            75.9
   SLVT share                                8.04%           6.22%           7.74%           5.99%           5.99%
   Largest output capacitance, views (fF)    0.48            0.29            0.59            0.30            0.30
   Verdict                                   SIGNOFF PASS    SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF FAIL    SIGNOFF OPEN
                                                                             (frozen)        (slack; frozen  (frozen)
                                                                                             open)
   ========================================  ==============  ==============  ==============  ==============  ==============

Each figure is the sign-off command's, but for the utilization (floorplan
checks), the SLVT share and port registers of the own checks and the output
capacitance of the view check. The 10 hold buffers of B0's ECO stage moved
setup by +0.3 ps and the wire by 16 um. The workload on each final netlist
gave 2,125.4 MS/s on both chains and 19 cycles of latency on amplitude and
phase.
