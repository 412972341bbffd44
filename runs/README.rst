==========================================
Loach-PTM Runs
==========================================

1 Run table
===========

Each run is listed below with the last stage it reached. Setup and hold are
the worst slacks of the stage report at SS (setup) and at SS and FF (hold),
with the parasitics of that stage. Cell area excludes the SRAMs. A dash marks
a figure that the stage does not produce.

.. table:: Runs

   ==  ==========  ====  ==============  =========  ========  ========  ========  ===  ==========  =============================
   #   RTL         N     Stage reached   WNS (ps)   TNS (ps)  Hold      Overflow  DRC  Cell area   Record
                                                                (ps)                   (um2)
   ==  ==========  ====  ==============  =========  ========  ========  ========  ===  ==========  =============================
   1   7b36622     14    detail_place    +20.0      0         -         -         -    7,712.75    first synthesis and placement
   2   7b36622     14    global route    -30.5      -506      -         0         -    -           Vt stage guard band
                         (trial on cts)
   3   5cb260c     12    detail_place    +16.5      0         -         -         -    7,195.90    -
   4   5cb260c     12    cts             +4.8       0         +9.8      -         -    7,526.05    clock tree stage
   5   5cb260c     12    vt_swap         +36.4      0         +10.0     -         -    7,526.34    Vt stage guard band
   6   5cb260c     12    global_route    +5.4       0         +9.8      0         -    7,532.19    global route repair
   7   5cb260c     12    detail_route    +34.9      0         +1.5      0         0    7,532.19    -
   8   3a18787,    12    sign-off        +33.6      0         +5.9      0         0    7,684.90    first sign-off run
       no mask
   9   3a18787     12    sign-off        +34.7      0         +3.0      0         0    7,544.49    frozen RTL
   10  3a18787     12    sign-off        +44.9      0         +2.6      0         0    7,542.63    frozen RTL
   11  cbff81a     12    sign-off        +5.3       0         +4.5      0         (a)  7,268.79    read-data synthesis, leaf
                                                                                                    order, run 11 sign-off
   12  cbff81a     12    sign-off        +5.3       0         +4.5      0         0    7,268.79    one whole run from an
                                                                                                    empty build folder
   13  cbff81a     12    B0 global       -0.6       -0.6      +10.0     0         -    7,243.99    B0 placement variants
                         route (trials)
   14  cbff81a     12    B0 sign-off     -1.8       -1.8      +3.7      0         0    7,244.15    B0 refit
   15  cbff81a     12    sign-off, base  +5.3       0         +4.5      0         0    7,268.79    B0 refit
   15  cbff81a     12    sign-off, B0    +13.6      0         +3.7      0         0    7,244.15    B0 refit
   16  cbff81a     12    B0 global       +0.6       0         +10.0     0         -    7,251.47    B0 refit, clock leaves
                         route                                                                      made again
   17  cbff81a     12    B0 ECO, then    +13.5      0         +1.6      0         -    7,232.76    release runs; B0 port
                         sign-off                                                                   cells held
                         clocks, slack
   18  cbff81a     12    sign-off, base  +5.3       0         +4.5      0         0    7,268.79    release runs; chain
                                                                                                    record race
   18  cbff81a     12    sign-off, B0    +13.5      0         +1.6      0         0    7,232.76    release runs
   19  cbff81a     12    sign-off, base  +5.3       0         +4.5      0         0    7,268.79    release runs; first
                                                                                                    release run
   19  cbff81a     12    sign-off, B0    +13.5      0         +1.6      0         0    7,232.76    release runs; first
                                                                                                    release run
   20  cbff81a     12    B0 ECO, then    +19.5      0         +2.6      0         -    7,238.31    release runs; side
                         sign-off                                                                   pin cells kept
                         clocks, slack
   21  cbff81a     12    sign-off, base  +5.3       0         +4.5      0         0    7,268.79    release runs; first
                                                                                                    outline, superseded
   21  cbff81a     12    sign-off, B0    +19.5      0         +2.6      0         0    7,238.31    release runs; first
                                                                                                    outline, superseded
   22  cbff81a     12    final           +46.9      0         +2.8      0         0    7,223.65    outline derived again
   23  cbff81a     12    cts (trial)     -6.1       -8.1      -         -         -    7,246.26    outline derived again; leaf
                                                                                                    re-tap dropped
   24  cbff81a     12    global_route    +16.5      0         +10.0     0         -    7,222.14    outline derived again; port
                                                                                                    leaves fed by tap
   25  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    outline derived again; cut
                                                                                                    off in B0 routing
   26  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    outline derived again
   26  cbff81a     12    sign-off, B0    +12.0      0         +0.8      0         0    7,217.06    outline derived again; B0
                                                                                                    clocks failed
   27  cbff81a     12    B0 final        +36.6      0         +3.0      0         0    7,199.82    outline derived again; B0
                                                                                                    clock tree held
   28  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    outline derived again;
                                                                                                    superseded by run 30
   28  cbff81a     12    sign-off, B0    +36.6      0         -2.4      0         0    7,199.82    outline derived again;
                                                                                                    superseded by run 30
   29  cbff81a     12    B0 sign-off     +37.0      0         +4.4      0         -    7,201.57    input hold; slack and
                         (slack,                                                                    clocks only
                         clocks)
   30  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    input hold; release 1.0
   30  cbff81a     12    sign-off, B0    +37.0      0         +4.4      0         0    7,201.57    input hold; release 1.0
   31  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         7    7,222.26    ECO 1; routing failed
       + ECO 1           base                                                                       (corner spacing)
   31  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         5    7,201.69    ECO 1; routing failed
       + ECO 1           B0                                                                         (corner spacing)
   32  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.26    ECO 1
       + ECO 1           base
   32  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,201.69    ECO 1
       + ECO 1           B0
   33  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.26    ECO 1
       + ECO 1           base
   33  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,201.69    ECO 1
       + ECO 1           B0
   34  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    release 1.1
   34  cbff81a     12    sign-off, B0    +37.0      0         +4.4      0         0    7,201.57    release 1.1
   34  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.26    release 1.1
       + ECO 1           base
   34  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,201.69    release 1.1
       + ECO 1           B0
   35  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    1.2 GHz grade
   35  cbff81a     12    sign-off, B0    +37.0      0         +4.4      0         0    7,201.57    1.2 GHz grade
   35  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.26    1.2 GHz grade
       + ECO 1           base
   35  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,201.69    1.2 GHz grade
       + ECO 1           B0
   35  cbff81a     12    sign-off,       +18.7      0         +5.3      0         0    7,744.59    1.2 GHz grade
       + ECO 1           grade
   35  cbff81a     12    detail_route,   -4.1       -5.8      -10.9     0         0    -           1.2 GHz grade
       + ECO 1           grade B0
   36  cbff81a     12    eco, grade B0   -          -         -         -         -    -           1.2 GHz grade
       + ECO 1           (stopped)
   37  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    grade B0 ECO stage
   37  cbff81a     12    sign-off,       +18.7      0         +5.3      0         0    7,744.59    grade B0 ECO stage
       + ECO 1           grade
   37  cbff81a     12    sign-off,       +10.1      0         +5.6      0         0    7,649.88    grade B0 ECO stage
       + ECO 1           grade B0
   38  cbff81a     12    cts, grade      -9.1       -38.2     +10.1     -         -    7,728.23    rank tree
       + ECO 1           (rank tree)
   38  cbff81a     12    global_route,   +0.3       0         +10.1     0         -    7,756.75    rank tree
       + ECO 1           grade (rank
                         tree)
   39  cbff81a     12    sign-off, base  +47.7      0         +5.6      0         0    7,222.14    release 1.2
   39  cbff81a     12    sign-off, B0    +37.0      0         +4.4      0         0    7,201.57    release 1.2
   39  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.26    release 1.2
       + ECO 1           base
   39  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,201.69    release 1.2
       + ECO 1           B0
   39  cbff81a     12    sign-off,       +18.7      0         +5.3      0         0    7,744.59    release 1.2
       + ECO 1           grade
   39  cbff81a     12    sign-off,       +10.1      0         +5.6      0         0    7,649.88    release 1.2
       + ECO 1           grade B0
   40  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.84    ECO 2, release 1.3
       + ECO 1           base
       + ECO 2
   41  cbff81a     12    ECO sign-off,   +47.7      0         +5.6      0         0    7,222.84    release 1.3
       + ECO 1           base
       + ECO 2
   41  cbff81a     12    ECO sign-off,   +37.0      0         +4.4      0         0    7,202.27    release 1.3
       + ECO 1           B0
       + ECO 2
   41  cbff81a     12    ECO sign-off,   +18.7      0         +5.3      0         0    7,745.17    release 1.3
       + ECO 1           grade
       + ECO 2
   41  cbff81a     12    ECO sign-off,   +10.0      0         +5.6      0         0    7,650.46    release 1.3
       + ECO 1           grade B0
       + ECO 2
   ==  ==========  ====  ==============  =========  ========  ========  ========  ===  ==========  =============================

Runs 1 and 3 time ideal clocks with placement parasitics. Runs 4 and 5 time
the built tree at SS and FF with placement parasitics. Runs 2 and 6 used
global route parasitics, and run 7 parasitics extracted by the flow from the
routed block. Run 7 is the detailed router's own count of violations, and
its report lists two slew violations. None of these figures is a sign-off
figure. Runs 8 to 10 each took an empty build folder (run 8) or the stages
after a changed script (runs 9 and 10) to GDS and were judged by the sign-off
command, whose figures they give: setup at SS, hold at the worst corner, and
the DRC deck's count on the windows it drew. Run 8 had the RTL of commit
3a18787 without its acknowledge mask. Run 9 used the flow of commit d7c0f49,
run 10 that of commit 92e3cee. Run 11 took the RTL with the read-data fix
through the flow of commit 503c11b; (a) its routed database had lost the
router's patches in the ECO stage (20,626 faults in sign-off's routing check)
and its GDS eight wire ends, and the ECO, final and GDS steps run again by
hand with both fixes gave 0. Run 12 is one ``make signoff`` from an empty
build folder on commit a6d1ca9, whose RTL is that of commit cbff81a.
Runs 13 to 15 start the B0 refit from the final database of the base. Run
13 tried four placements of the compressed south part to global route, at
four and two threads, and its row gives the one kept (commit 66fc25b). Run
14 took that flow to GDS and sign-off on the database of run 12 at six
threads. Run 15 is one ``make signoff`` from an empty build folder on commit
66fc25b at eight threads, which rebuilt the base and took B0 to detailed
routing. It went on in the same build folder with ``make signoff-b0
checks-b0 compare-pins`` on commit 6e202d3, whose B0 ECO stage adds SLVT
twins on the paths left short; the stages before it were held by their
content stamps. Its B0 row gives that run's figures. B0 setup and hold are
the sign-off command's, after the B0 ECO stage. Run 16 took the power grid
database of run 14 through the place stage of commit 6b5fec7, which makes the
clock leaves again, and the global route stage, at four threads.
Run 17 took B0 from the final database of run 15 through every B0 stage of
commit b3ce7e4 at four threads, and the sign-off command's clocks and slack
checks alone judged it. Run 18 is one ``make signoff`` from an empty build
folder on commit b3ce7e4 at eight threads; its B0 final stage stopped on a
chain record that make had copied too early, and ``make -k -j 2 signoff-b0
checks checks-b0 compare-pins`` went on in the same folder on commit db7c482.
Its base final database is byte for byte that of run 15. Run 19 is one
``make signoff`` from an empty build folder on commit db7c482 at eight
threads, the first release run. Run 20 took B0 from the base final
database of run 18 through every B0 stage at four threads, with the cells of
west and east pins kept at their base height, and the sign-off command's
clocks and slack checks alone judged it. Run 21 is one ``make signoff`` from
an empty build folder on commit 498fccb at eight threads, the release run on
the first outline, which run 28 supersedes: its base final database is byte for byte that of run 19, and its B0
databases those of run 20.
Runs 22 to 28 use the outline derived again, 200.232 x 131.220 um (commit
615b766). Run 22 took the base from the netlist of run 21 to the final
stage at eight threads, with the clock tree stage of run 21; its figures are
the final stage report's (extracted parasitics, hold at SS and FF). Run 23
tried a re-tap of clock leaves at the clock tree stage, from run 22's
database, and was dropped; its row gives the clock tree stage report. Run 24
took the port-register leaves fed through a tap buffer (commit 961c7c1) to
global route at four threads. Run 25 is one ``make signoff`` from an empty
build folder on commit 961c7c1 at eight threads; its base passed, and it was
cut off in B0's detailed routing when its machine was shut down. Run 26 is
the same command on commit 79f4daa; its base passed, and its B0 failed the
clock check of sign-off (a port register 49.5 ps from the mean against
47.05 ps) and the own port-clock check. Run 27 took B0 alone, with its clock
tree held in the spreading (commit 8ee7693), from the base of run 26 at
eight threads; its row gives the B0 final stage report. Run 28 is one
``make signoff`` from an empty build folder on commit 8ee7693 at eight
threads, the run of release 1.0; its B0 database is byte for byte that of
run 27, and its B0 missed hold at its inputs in sign-off (-2.4 ps at FF).
The base rows of runs 25, 26 and 28 give the sign-off command's figures,
which the three runs repeated, and the B0 rows of runs 26 and 28 the
sign-off command's. Run 29 took B0 alone, with the ECO, final and view
stages reading the SDC over the SPEF (commit da0f03e), from a copy of run
28's base build folder at eight threads; the sign-off command's slack and
clocks checks alone judged it. Run 30 is one ``make signoff`` from an empty
build folder on commit da0f03e at eight threads, the run of release 1.0: its
base final database is byte for byte that of run 28, its B0 ECO database
that of run 29, and its rows give the sign-off command's figures.
Runs 31 to 33 make ECO 1 on a copy of run 30's build folder, whose base and
B0 stages make found up to date, and give the sign-off command's figures
for the ECO revisions; their DRC column is the routing check's count. Run
31 used the route stage of commit 566dd40, which routed the touched nets
once with the rest held, and the first ``[frozen]`` table. Run 32 used
commit 61f1ae6, whose route stage adds the router's check and the rounds.
Run 33 built both ECO revisions again on commit 70edd11, whose ECO bench
adds the sweep of both resets and whose synthesis stamp reads the patched
RTL, and gave the same sign-off figures as run 32.
Run 34 is one ``make signoff`` from an empty build folder on commit
57a26ee at eight threads, the run of release 1.1. It rebuilt the base and B0
of run 30 byte for byte and both ECO revisions of run 33 byte for byte, and
its rows give the sign-off command's figures.
Run 35 is one ``make signoff`` from an empty build folder on commit
8784ec1 at eight threads. Its four release 1.1 rows give the sign-off
figures of run 34. The grade rows are the grade's sign-off figures and, for
the grade's B0, the detailed route stage's own report (hold at SS and FF
with the extracted parasitics), since its ECO stage stopped on RSZ-0074.
Run 36 took that stage twice more, with changed ECO scripts that were not
kept; both stopped on the same error.
Run 37 started as one ``make signoff`` from an empty build folder on
commit 112ebe4 at eight threads on a new machine, was stopped by hand once
the base was signed off and the grade's final database written, and went on
in the same folder with the grade's B0 ECO stage of commit d9d648a. Its base
and grade rows give the sign-off command's figures, which equal run 35's;
its grade B0 row gives the sign-off command's figures (SIGNOFF FAIL on
``frozen`` ``pin_order`` alone, before its ``tool:`` row was added).
Run 38 is a probe and a judgement run on run 37's grade build: the grade's
tree, Vt and global route stages on run 37's placement at four threads, with
the leaves of the predistorter's ``amplitude_read`` and ``gain_step`` ranks
joined below one buffer a lane (``make rank-tree-judge-g1200``); its rows
give the tree stage (placement estimate) and the global route stage.
Run 39 is the release run of release 1.2 on commit 10a94da: ``make
signoff-release11`` and ``make signoff-grade`` at eight threads, each from
an empty build folder in a clean clone of its own; both were stopped at the
end of a working session and went on in the same folders with the goals
that they had left. Its six rows give the sign-off command's figures, which
equal those of runs 34 (release 1.1), 35 (the grade) and 37 (the grade's
B0); the final products of the base, B0, the grade and the grade's B0 are
byte for byte run 37's.
Run 40 rebuilt the starts of ECO 2 from an empty build folder on commit
0396e67 and made ECO 2 on them (commit 3cbe1e5 and after); its rows give
the sign-off command's figures of the ECO 2 revisions signed off so far.
Run 41 made ECO 2 again on run 40's starts with the patch step of commit
359da82, which routes again the held nets whose wires cross a new cell, and
signed off all four ECO 2 revisions.

2 Records
=========

The records of the runs that decided something are listed below.

.. table:: Records

   ====================================  ==============================================
   Record                                Decision
   ====================================  ==============================================
   ``2026-12-20_first_placement.rst``    CORDIC iterations set to 12 from the cell count
   ``2026-12-20_scan_stitch.rst``        tie cells split and scan_en buffered in the
                                         stitch stage
   ``2026-12-20_cts.rst``                SRAM clock taps and chain-end registers
   ``2026-12-20_vt_swap.rst``            80 ps guard band of the Vt stage
   ``2026-12-20_global_route.rst``       resizer legalisation error passed over, notch
                                         obstructed on every routing layer
   ``2026-12-20_eco.rst``                ECO detailed route crashed; slew margins and
                                         full reroute written, not yet run
   ``2026-12-20_layout.rst``             first run to GDS; stops on the way and fixes
   ``2026-12-20_first_signoff.rst``      clock slew of the staging nets, testbench
                                         faults under gate simulation
   ``2026-12-20_frozen_layout.rst``      frozen RTL signed off in layout and timing;
                                         far-sink split kept to small gated trees
   ``2026-12-20_synthesis_fix.rst``      utilization miss of the netlist with the
                                         read-data fix left open; outline kept frozen
   ``2026-12-20_leaf_order.rst``         chains stitched in clock leaf order, port
                                         register leaves, chain 1 SRAMs flipped
   ``2026-12-20_run11_signoff.rst``      ECO keeps the router's patches; database wires
                                         drawn into the GDS
   ``2026-12-20_closure.rst``            one whole run from an empty build folder
   ``2026-12-20_b0_placement.rst``       B0 cells spread by a timing-driven placement of
                                         the compressed part alone; scan enable tree
                                         repaired twice
   ``2026-12-20_b0_refit.rst``           SLVT twins after the B0 ECO; clock tree and pin
                                         order of B0 left open
   ``2026-12-21_release.rst``            B0 port cells held in the spreading; chain
                                         record waits for the clock tree stage; side
                                         pin cells kept at their height; release
                                         run 21 on the first outline, superseded
   ``2026-12-21_outline_again.rst``      outline derived again at 51.49%; port-register
                                         leaves fed by a tap buffer; B0 clock tree held
                                         in the spreading; release 1.0 run 28
   ``2026-12-21_input_hold.rst``         ECO, final and view stages read the SDC over
                                         the SPEF; B0 input hold repaired; release 1.0
                                         run 30
   ``2026-12-22_eco1.rst``               ECO 1 on both routed databases: patch by
                                         signatures, touched nets routed with the rest
                                         held, neighbours in a violation routed again
   ``2026-12-22_release11.rst``          release 1.1 run 34 from an empty build
                                         folder: release 1.0 rebuilt byte for byte,
                                         both ECO revisions signed off
   ``2026-12-22_g1200.rst``              1.2 GHz grade: run 35 from an empty build
                                         folder, grade signed off at 833 ps, grade B0
                                         stopped at its ECO stage (RSZ-0074)
   ``2026-12-22_g1200_b0.rst``           grade B0 ECO stage without the resizer's
                                         setup repair; cause of RSZ-0074 in routes
                                         restored from guides; product digests
   ``2026-12-23_rank_tree.rst``          rank tree of the grade probed and judged
                                         at global route, not built
   ``2026-12-23_release12.rst``          release 1.2 run 39: six revisions on one
                                         commit in two make targets; grade and
                                         grade's B0 built again byte for byte
   ``2026-12-24_eco2.rst``               ECO 2 and release 1.3, run 40: starts built
                                         again, one flop added by signature patch,
                                         ECO 2 on ECO 1's base signed off
   ``2026-12-24_release13.rst``          release 1.3 run 41: held wires over new
                                         cells routed again, route stage up to eight
                                         rounds, four ECO 2 revisions signed off
   ====================================  ==============================================
