Synthesis after the read-data fix
==================================

The read-data fix of design review R16 keeps the core's acknowledge level
through a core reset. It resets that level from ``rst_reg_n``, synchronized
onto ``clk_core`` by a third reset synchronizer, and masks the level toward
the bridge with both forms of that reset. The change adds four flops (two of
them without scan) and a few gates. Synthesis with the settings of the
frozen RTL then gave 4.1% less standard-cell area, and the floorplan check,
which now takes the frozen outline as given, fails on the utilization.

.. code-block:: text

   outline 208.332 x 129.600 um, notch 104.166 x 64.800 um
   cells 6888.29 um2 (scan growth 332.13), free 13906.68 um2, utilization 49.53%, band 20 rows, 5.400 um
   FAIL utilization 49.53% (cells 6888.3 um2 over free 13906.7 um2), target 51.5%

Cause
-----

The flow's mapper takes the flat netlist as one network, and a small edit
changes the structure that it starts from. The synthesis of the frozen RTL
was repeated and gave the same area to the hundredth of a um2, as did a
renaming of a signal inside the core registers, so the flow itself is
repeatable. Each part of the fix, synthesized alone, moved the area by
180 to 280 um2. The cell counts moved between kinds (AOI21 and OAI21 fell by
about 800 each, XOR2 rose by 430), with the same 4,556 flops. The
gate-level simulation of the new netlist is part of the sign-off run.

.. table:: Standard-cell area of synthesis, with scan growth, over the frozen free area of 13,906.68 um2

   ===========================================  ============  ============  ===========
   RTL                                          Synthesis     At the        Utilization
                                                (um2)         floorplan
                                                              (um2)
   ===========================================  ============  ============  ===========
   frozen (3a18787), and again with a renamed   6,833.19      7,165.18      51.52%
   signal
   fix as built                                 6,556.16      6,888.29      49.53%
   fix with the acknowledge kept in the         6,602.80      6,934.93      49.87%
   sequence block
   top-level part of the fix alone              6,602.58      6,934.71      49.87%
   core-register part of the fix alone          6,652.72      6,984.71      50.23%
   fix with hierarchy kept in synthesis         8,879.07      -             -
   ===========================================  ============  ============  ===========

Decision
--------

The outline stays frozen, and the utilization miss stands in the pending
list with its cause. No formulation of the fix came within the check's
0.5 points, and choosing among equivalent formulations by their area would
not hold for the next edit. Keeping the hierarchy, which would shield the
unchanged modules from such edits, costs 35% more area and was not
pursued. The block starts 2 points below its utilization target, with the
same outline, band and macro placement.
