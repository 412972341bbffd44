Release 1.3: run 41
===================

Run 41 made ECO 2 again on all four starts that carry release 1.1's
function, with the patch step of commit 359da82 and the route stage's round
limit of commit 53ffd76, and signed off the four ECO 2 revisions. The starts
are run 40's: its build folder (``make b0-g1200``, ``make eco1 b0-eco1``
from an empty folder on commit 0396e67), whose final databases are byte
for byte run 39's. The sign-off command is signoff 1.6d.

Held wires over new cells
-------------------------

Run 40's grade layout failed sign-off's ``lvs`` on a short between two held
nets through the new scan flop's own M2. The patch step now lays each new
cell's pin and obstruction rectangles, per layer and orientation, at its
planned place and scans the wires of every net that the ECO route would
hold. A net with a wire or via rectangle on the same layer that overlaps a
cell shape or comes closer than the layer's minimum spacing is added to the
touched nets, so that the route stage takes its wires off and routes it
with the rest. The placement is unchanged. On run 40's final databases the
same scan found the two shorted nets on the grade and no held net on ECO 1's
base or on B0's ECO. A first version that took a via's whole box for each
of its layers also named one held net on each of those two, whose V1 box
came within 13 nm of the flop's M2 while its M2 landing stayed at least the
18 nm spacing away, and both had passed sign-off; the scan therefore takes
each layer rectangle of a via. On the starts it gives:

.. code-block:: text

   ECO 1's base     held net rerouted: _049525_, its wires over bridge.request_done$_DFF_P_ M2
   B0's ECO 1       held nets whose wires cross new cells: 0
   grade            held net rerouted: _000731_, its wires over bridge.request_done$_DFF_P_ M2
                    held net rerouted: net9244, its wires over bridge.request_done$_DFF_P_ M2
   grade's B0       held net rerouted: _052208_, its wires over bridge.request_done$_DFF_P_ M2
                    held net rerouted: _052221_, its wires over bridge.request_done$_DFF_P_ M2
                    held net rerouted: net13353, its wires over bridge.request_done$_DFF_P_ M2

On ECO 1's base, ``_049525_`` was already a neighbour that run 40's route
found in its first round, so run 40's layout passed. B0's patch is byte for
byte run 40's. Every revision gains the same five cells (the flop as a
scan twin SDFHx1, AND4 and AND3 of the take, INV and OA21 of the flop's
next state) and loses the AND5 of the old take; 26 or 27 fill cells make
room.

Route
-----

The touched nets were routed with every other net held, and each round's
neighbours in a violation were added to the next:

.. code-block:: text

   ECO 1's base   violations against held nets in rounds 1 to 6: 4, 5, 2, 4, 2, 0; 31 nets rerouted, 15 neighbours
   B0's ECO 1     rounds 1 to 3: 3, 2, 0; 20 nets rerouted, 5 neighbours
   grade          rounds 1 to 4: 3, 6, 3, 0; 29 nets rerouted, 12 neighbours
   grade's B0     rounds 1 to 5: 6, 4, 2, 5, 0; 34 nets rerouted, 16 neighbours

The violations were corner spacing on M2 and M3 and, on ECO 1's base
once, end-of-line keep-out on M4, between a rerouted and a held wire: the
router does not keep convex corner spacing against held wires. ECO 1's
base did not converge within the five rounds that the stage then allowed;
the violations did not grow from round to round, and the stage now allows
eight (commit 53ffd76). ECO 1's revisions converged within five rounds, so
the limit does not change them, and their stage inputs are unchanged.

The four layouts ran side by side at ``THREADS=8``. A scan of each final
database with the rule above found no held wire over a new cell.

The pictures show each revision near the bridge at the south edge: the
four new gates (red) and the wires of the rerouted nets.

.. image:: img/loach_ptm_eco2.png

.. image:: img/loach_ptm_b0_eco2.png

.. image:: img/loach_ptm_g1200_eco2.png

.. image:: img/loach_ptm_b0_g1200_eco2.png

Sign-off
--------

``make signoff-eco2 signoff-b0-eco2 signoff-g1200-eco2
signoff-b0-g1200-eco2`` with ``SIGNOFF_CORES=4 SIGNOFF_ARGS=--record``,
up to three side by side. The grade's first run stopped in ``lvs`` on the
pending row of run 40's short, which no longer failed (``pending/shorts:
nothing fails under the pending row``); the rows were removed and the run
started again.

All four passed:

.. code-block:: text

   SIGNOFF PASS loach_ptm_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_b0_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_g1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS loach_ptm_b0_g1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of the ECO 2 revisions (run 41, ``scripts/signoff_figures.py``)

   =============================  =================  =================  ====================  =======================
   Figure                         loach_ptm_eco2     loach_ptm_b0_eco2  loach_ptm_g1200_eco2  loach_ptm_b0_g1200_eco2
   =============================  =================  =================  ====================  =======================
   clk_core period (ps)           941                941                833                   833
   Setup at SS, func (ps)         +47.7              +37.0              +18.7                 +10.0
   Setup at SS, shift (ps)        +686.6             +733.2             +603.8                +599.6
   Hold at SS, TT, FF (ps)        +10.6, +9.7, +5.6  +4.4, +6.6, +4.7   +10.0, +10.0, +5.3    +14.1, +13.4, +5.6
   Clock skew (ps)                50.0               64.2               49.3                  74.2
   Port registers from mean (ps)  22.5               24.1               22.4                  24.2
   Clock pin slew at TT (ps)      26.3               26.9               31.3                  32.7
   Static drop VDD, VSS           1.939%, 1.645%     1.920%, 1.480%     0.731%, 0.760%        0.763%, 0.743%
   Power on the workload (mW)     75.76              75.89              80.65                 80.71
   Synthesized cells              56,457             56,457             56,457                56,457
   Placed cells                   58,741             58,412             64,596                63,375
   Cell area (um2)                7,222.84           7,202.27           7,745.17              7,650.46
   Wire length (um)               236,569.2          251,192.2          251,256.6             275,647.3
   Nets rerouted (sign-off)       31                 21                 28                    33
   Throughput per chain (MS/s)    2,125.4            2,125.4            2,401.0               2,401.0
   Latency, amplitude / phase     19 / 19            19 / 19            19 / 19               19 / 19
   =============================  =================  =================  ====================  =======================

Against their starts (runs 34 and 39), setup and hold are unchanged at the
reported digits but for B0's ECO (hold at FF +4.7 against +4.8 ps) and the
grade's B0 (setup +10.0 against +10.1 ps); shift setup moved by the flop in
chain 16. ``loach_ptm_eco2``'s figures equal run 40's at the reported
digits. With ``--record`` the command wrote all four revisions' figures to
``runs/signoff.csv``.

The own checks (``make checks-eco2 checks-b0-eco2 checks-g1200-eco2
checks-b0-g1200-eco2``) passed on all four:

.. code-block:: text

   revision          SLVT     port registers from mean, SS/TT/FF (ps)  scan shift            floorplan  pins
   loach_ptm_eco2    6.221%   22.5 / 18.4 / 16.0                       17 chains, 624 cycles  passed     442 unmoved
   loach_ptm_b0_eco2 5.992%   24.1 / 19.7 / 18.3                       17 chains, 624 cycles  passed     442 unmoved
   grade ECO 2       16.374%  22.4 / 21.1 / 20.7                       17 chains, 624 cycles  passed     442 unmoved
   grade B0 ECO 2    15.995%  24.2 / 22.3 / 21.0                       17 chains, 624 cycles  passed     442 unmoved

Each pin comparison holds the revision against its start. ``make
views-release13`` wrote the hand-off sets of the four revisions and read
them back: all checks passed (39 ports and 634 arcs in each Liberty view).

``signoff run --release``, each configuration with its own ``--out``, at
``-j 4``, two side by side:

.. code-block:: text

   SIGNOFF PASS loach_ptm_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_b0_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_g1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS loach_ptm_b0_g1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check found every figure equal to ``runs/signoff.csv``.
The ECO 2 revisions of B0 and the grade's B0 are held by ``frozen`` against
their starts, which have the same outline, so their pin order passes; the
``tool:`` rows stay with B0 and the grade's B0 alone.

Products
--------

``make check-digests`` found the six starts' final databases, netlists and
SPEF the same as run 39's; the GDS of the base, B0 and the grade, which run
40 had not made, were made from their final databases and are the same too.
``make write-digests`` over all ten revisions then wrote
``runs/product_digests.txt``. A clean clone of commit 054a0d4 passed
``.ci/run`` with an empty ``HOME`` in 25.2 minutes.

The ``tool:`` rows of ``pin_order`` for B0 and the grade's B0 were tried
again with ``signoff run --only frozen``: the same seven changes on both.

Not run, and run again
----------------------

The starts were not built again in this run, and ``make
signoff-release13`` was not run as one target from an empty build folder.

``make eco2-on-eco1`` ran again on the same inputs as in run 40 and gave
the same result:

.. code-block:: text

   ok   bench: 10 runs pass, run/test=reg_reset and run/test=reg_reset_held fail
   ok   gatesim: 20 runs pass, final/test=reg_reset and final/test=reg_reset_held and synth/test=reg_reset and synth/test=reg_reset_held fail
   PASS on ECO 1: the new outcome fails on ECO 1 alone
