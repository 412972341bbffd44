First layout run to GDS
=======================

``make layout THREADS=8`` took the 12-iteration RTL (5cb260c) from synthesis
to ``build/loach_ptm/final.gds``. It was started eight times, each time
rerunning from the first stage whose script had changed. The stops are
listed below.

.. table:: Stops on the way

   ==============  ==================================================  ====================================
   Stage           Tool's line                                         Fix
   ==============  ==================================================  ====================================
   floorplan       ``Signal 11`` in ``sta::CheckFanouts::check``       the stage report counts slew and
                                                                       load violations only, and only once
                                                                       parasitics exist
   global_route    ``[ERROR DPL-0036] Detailed placement failed``      resizer's legalisation error passed
                   (twice)                                             over, notch obstructed (record of
                                                                       the global route stage)
   detail_route    ``[ERROR DRT-0509] -bottom_routing_layer is         layers from ``set_routing_layers``
                   deprecated``                                        alone
   eco             ``checkConnectivity break``, signal 11              whole block routed again (record of
                                                                       the ECO stage)
   final           ``[ERROR DPL-0050] No fillers found for SLVTN.``    SLVT fill beside SLVT cells
   ==============  ==================================================  ====================================

The first clock tree run also ended with a scan_out register 32.9 ps from
the mean, which the chain-end move of the clock tree record fixed before
the stages after it were run.

The final run of each stage gave the figures below. Setup is at SS, hold at
SS and FF, with the parasitics named. These are the flow's own figures, not
sign-off figures.

.. table:: Stage results

   ============  ========  ===========  ==========  ========  =========  ========  ===
   Stage         Wall (s)  Cells (um2)  Parasitics  WNS (ps)  Hold (ps)  Overflow  DRC
   ============  ========  ===========  ==========  ========  =========  ========  ===
   scan_stitch   88        7,240.38     placement   +13.9     +7.3       -         -
   cts           569       7,525.83     placement   +4.8      +9.8       -         -
   vt_swap       98        7,526.12     placement   +36.4     +10.0      -         -
   global_route  300       7,533.12     routes      +5.4      +9.8       0         -
   detail_route  3,238     7,533.12     extracted   +35.8     +1.5       0         0
   eco           3,736     7,534.77     extracted   +37.9     +5.3       -         0
   final         103       7,534.77     extracted   +37.9     +5.3       -         -
   gds           14        -            -           -         -          -         -
   ============  ========  ===========  ==========  ========  =========  ========  ===

The total negative slack was 0 at every stage. The final block has 62,233
cells, 3,858 of them SLVT (6.20%), and 1,812 hold buffers. The picture of
the routed block is ``runs/img/loach_ptm_routed.png``.

A parse of ``final.def`` found none of its 1.42 million route points inside
the notch. The stream check of the Makefile was seen to fail on a technology
file whose LEF paths did not count from the DEF's folder ("Cannot determine
routing layers for via", "Macro not found in LEF file") and to pass on the
right one. ``make ir-final`` gave a worst drop of 1.67% on VDD and 1.33% on
VSS at the typical corner with 20% activity, an estimate. The sign-off run
was not started, and no DRC or LVS deck has read this GDS yet.
