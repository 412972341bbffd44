Rank tree: run 38
=================

Run 38 answers whether a clock tree that joins the leaves of neighbouring
predistorter ranks below the lane's root helps the 1.2 GHz grade
("Loach-PTM Polar Transmit Modulator", section 25.9). It is a probe and a
judgement run on run 37's grade build (commit 112ebe4, eight threads), not a
release run, and it changes no stage of the flow: the join lives in
``scripts/rank_tree.tcl``, which only the probe and the judgement run
source. Both ran on commit 10a94da's files with the scripts of this record
added, in a folder of their own:

.. code-block:: text

   make rank-tree-probe-g1200 THREADS=1 RANK_PROBE_DB=<run 37>/build/loach_ptm_g1200/cts.odb \
        RANK_PROBE_RANKS="amplitude_read gain_step phase_step"
   make rank-tree-probe-g1200 THREADS=1 RANK_PROBE_DB=<run 37>/build/loach_ptm_g1200/cts.odb \
        RANK_PROBE_RANKS="amplitude_read gain_step"
   make rank-tree-probe-g1200 THREADS=1 RANK_PROBE_DB=<run 37>/build/loach_ptm_g1200/cts.odb \
        RANK_PROBE_MODE=tree RANK_PROBE_RANKS="amplitude_read gain_step phase_step"
   make rank-tree-judge-g1200 THREADS=4 RANK_JUDGE_START=<run 37>/build/loach_ptm_g1200/scan_stitch.odb

An earlier form of the probe script, at two and four threads, gave the same
figures; so did a first judgement run at four threads, which ran the three
stages by hand with the join put into a copy of the tree stage.

The tree as built
-----------------

At run 37's clock tree stage, with the placement estimate at SS, all ten
worst setup paths start at ``amplitude_read`` and end at ``gain_step`` or
``phase_step`` in chain 0, lane 1, and part at the root buffer of that
lane's tree:

.. code-block:: text

   slack   launch  capture   crpr    skew   share  paths part after
   -19.4    312.9    269.4   23.4    20.1    2.4%  clkbuf_0_chain_slice[  ...amplitude_read[4] -> ...gain_step[12]
   -16.2    311.5    269.2   23.4    18.9    2.3%  clkbuf_0_chain_slice[  ...amplitude_read[7] -> ...gain_step[8]
   -14.9    311.5    282.7   23.4     5.4    0.7%  clkbuf_0_chain_slice[  ...amplitude_read[7] -> ...phase_step[13]
   mean skew 14.0 ps over 10 paths

The three ranks hold 48 registers a lane; in chain 0, lane 1 they sit on 7,
3 and 6 leaf buffers, which also clock other registers of the predistorter.

Probes
------

The probe (``scripts/rank_tree_probe.tcl``) reads the tree stage database,
joins the ranks in each lane below one new BUFx12, and times it again at SS
and FF with nothing repaired. In the ``leaves`` mode every leaf buffer that
clocks a register of the ranks hangs on the new buffer, which is tapped from
the lane's tree where its registers come nearest the clock's mean
(``own_leaves``, ``flow/clock_leaves.tcl``). In the ``tree`` mode the ranks'
registers leave their leaves and the tree builder builds them a tree of
their own below the new buffer (``-dont_use_dummy_load``: with dummy loads
it stopped with a segmentation fault in ``insertDummyCell``).

.. table:: Probes on run 37's tree stage (placement estimate)

   ==============================  ===================  ==========  =========  =============  ===========
   Join                            Leaves in chain 0,   WNS (ps)    TNS (ps)   Hold (ps),     Mean skew,
                                   lane 1                                      misses         ten worst
   ==============================  ===================  ==========  =========  =============  ===========
   none (run 37)                   -                    -19.4       -211.4     +10.0, 0       14.0
   three ranks, leaves             16 over 128.4 x      -38.5       -727.7     -13.7, 17      32.8
                                   52.1 um
   three ranks, own tree           (48 registers)       -35.9       -870.6     -21.2, 31      19.0
   ``amplitude_read`` and          10 over 87.5 x       -8.5        -88.3      +1.3, 0        17.7
   ``gain_step``, leaves           52.1 um
   ==============================  ===================  ==========  =========  =============  ===========

With all three ranks, chain 0, lane 1's group spans 128 um. The new buffer
then drives a net across it, and the ranks' arrivals spread: the worst path
launches 328.7 ps and captures 256.1 ps after the edge (72.6 ps apart,
against 43.5 ps), so the 33.7 ps of reconvergence credit below the new
buffer does not make up for it. With a tree of their own, that lane's group
arrives 19.6 ps after the clock's mean even when its buffer is fed from the
lane's root. With ``amplitude_read`` and ``gain_step`` alone the worst slack
rises by 10.9 ps; the ten worst paths then start at ``amplitude_read`` and
end at ``phase_step`` in chain 1, lane 0 and chain 0, lane 1, or are a CORDIC
path and ``entry_read`` to ``gain_step`` in chain 1, lane 1, and all but one
part at the root of their lane.

Judgement run
-------------

``make rank-tree-judge-g1200`` copies ``flow/`` and ``scripts/`` into its own
folder, patches the copy's clock tree stage to join the leaves of
``amplitude_read`` and ``gain_step`` after the tree and the far-sink split,
ahead of the SRAM clocks and the port registers
(``scripts/rank_tree_judge.patch``), and runs the tree, Vt and global route
stages on run 37's placement:

.. table:: Run 38 against run 37, the grade's stages

   ==============  ==================  ==================  ===========================
   Stage           WNS (ps),           Hold buffers,       Cell area (um2),
                   run 37 / run 38     run 37 / run 38     run 37 / run 38
   ==============  ==================  ==================  ===========================
   cts             -19.4 / -9.1        1,024 / 980         7,733.57 / 7,728.23
   vt_swap         +17.3 / +33.7       0 / 211             7,733.57 / 7,743.61
   global_route    +0.2 / +0.3         31 / 48             7,744.30 / 7,756.75
   ==============  ==================  ==================  ===========================

The tree and Vt stages time with the placement estimate; the global route
stage with the global router's parasitics, after its repair. Its setup
repair starts from the figures that say most (the repair's first row:
iteration, removed buffers, resized gates, inserted buffers, cloned gates,
pin swaps, area, WNS in ps, start and end TNS, violating endpoints, worst
endpoint):

.. code-block:: text

   run 37:
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.759 |      -41.0 |      -39.3 |      9 | chain_slice\[0\].lane_slice\[0\].lane.predistort.phase_step\[14\]$_DFF_P_/D
   run 38:
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.266 |      -30.2 |      -37.8 |     10 | chain_slice\[0\].lane_slice\[0\].lane.predistort.phase_step\[7\]$_DFF_P_/D

With global route parasitics the join gains 1.5 ps on the worst endpoint,
against 10.3 ps at the tree stage and 16.4 ps at the Vt stage with the
placement estimate, and the worst endpoints are in ``phase_step``, which
the join leaves out. The Vt stage's SLVT share is 16.27% against 16.40%.
Neither run reports overflow at global route (19.36% against 19.28% of the
routing resource used).

Outcome
-------

The rank tree is not built into the grade's flow. Joining the two ranks
that it can join without spreading a lane's group helps with the placement
estimate and not at global route, where paths into ``phase_step`` bind; a
join that takes in ``phase_step`` spreads chain 0, lane 1's group over
128 um and loses 19 ps at the tree stage. It also costs hold buffers. The
grade's own tree meets 833 ps with +18.7 ps at sign-off (runs 35 and 37).

Not run: the detailed route and sign-off with the join, so its effect on
the routed slack and on sign-off's port clocks is not measured; a placement
that brings the ranks together, which a tree below the root would need.
