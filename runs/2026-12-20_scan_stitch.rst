Scan stitching left scan_en and the tie nets unrepaired
=======================================================

The first scan_stitch run stitched the 17 chains on the detailed placement of
the 14-iteration RTL and ran ``repair_design`` for the long chain ends. Timing
was clean, but the electrical check of the next stage showed two kinds of net
that no repair had touched.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   scan_en_buffer2743/Y                  320.00 37983.09 -37663.09 (VIOLATED)
   chain_slice[1].lane_slice[1].lane.cordic.x_rank[0][19]$_SDFF_PN0_/D  320.00  573.00 -253.00 (VIOLATED)

``scan_en`` reached all 4,780 SE pins and the eight clock gates from the
single BUFx2 that the repair_place stage gives each input port. The second
net was a TIELO cell from synthesis that had driven the 17 scan outputs and
nine D pins across the lanes. ``repair_design`` skips every net whose value is
set by case analysis, and both SDC modes hold ``scan_en`` and ``scan_mode``,
so neither net was ever buffered. The stage before (detail_place) already
reported 4,582 slew violations on the run of the 12-iteration RTL.

The stage now gives every tie input its own tie cell (``repair_tie_fanout``)
and lifts the case analysis of the two mode pins for its own
``repair_design``, then sets it again. That repair buffered ``scan_en`` with 94
buffers in a trial on the same database.

The figures below are those of the stage report. The first column is the
first run on the 14-iteration RTL, the second the run of the layout record on
the 12-iteration RTL, where the chains hold 4,465 and 83 flops.

.. table:: Before and after

   ===============================  ================  =================
   Figure                           First run         With the fix
   ===============================  ================  =================
   Slew violations at the stage     9                 0
   Tie cells added                  0                 14
   Buffers added by the repair      15                105
   Worst setup slack, placement     10.3 ps           13.9 ps
   Utilization of the free area     51.81%            52.14%
   ===============================  ================  =================

The chain trace of the stage was seen to fail on two databases broken on
purpose in a scratch session: one SI pin moved back onto its own QN
("scan chain 0: 0 scan loads after position 1"), and chain 16 rewired to end
on ``bridge.acknowledge_sync.first_stage`` ("scan chain 16 ends on the
synchronizer flop"). The scan shift simulation that reads the chain record
was not run.
