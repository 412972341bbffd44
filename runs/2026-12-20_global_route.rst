Global route stage stopped in its repair
========================================

The first two runs of the global route stage on the 12-iteration RTL routed
without overflow and then stopped in the repair that follows the routes.

.. code-block:: text

   Total          2392967        415061           17.35%             0 /  0 /  0
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire4882
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 30 DPL-0036

The error came from inside ``repair_design``, which legalises its own buffers
within 500 sites and 100 rows (27 um) of where it put them. A scratch
session that caught the error showed the buffer at (74.2, 128.5) um, on the
address net ``chain_slice[1].lane_slice[1].table_bank.address_b[5]``, whose
route runs over the chain 1 SRAMs to pins at the top of a pin channel. The
SRAMs are 42 um tall and stand against the north edge, so no row lies within
27 um of that point. A legaliser reach of 60 um given to the stage's own
``detailed_placement`` did not help, because the failing call is the
resizer's, and neither ``-max_wire_length 250`` nor an earlier
``detailed_placement -max_displacement`` changed it. ``repair_design
-pre_placement`` crashed (signal 11).

The resizer makes all its changes before it legalises, so the stage now
passes over DPL-0036 from a repair, and any other error still stops it. Its
own legalisation with a reach of 60 um follows inside the incremental global
route, and it moved the buffer 44.5 um to the first row south of the SRAMs.
A scratch session showed no slew or load violation left.

The same investigation found that the global router had taken the 48 phase
word nets through the notch to their pins on its edges, because the routers
see the bounding box of the die.

.. code-block:: text

   guides in notch 156 nets 50 ['pm_ch1_phase0[6]', 'pm_ch1_phase0[4]', ...]

Every routing layer now has an obstruction over the notch. The guides of
the 48 pins still reach into the notch by part of a routing cell, so the
wires themselves must be checked in the routed database (section 21 of the
specification).

.. table:: Global route stage, 12-iteration RTL

   ===============================  ===============  ==================
   Figure                           Before the fix   After the fix
   ===============================  ===============  ==================
   Stage result                     DPL-0036         database written
   Overflow                         0                0
   Worst setup slack, SS            not reached      +5.4 ps
   Worst hold slack, FF             not reached      +9.8 ps
   Hold buffers                     not reached      64
   Wall time                        171 s            254 s
   ===============================  ===============  ==================

The ECO stage passes over the same error in the same way. Whether the
repair itself left every change it intended when it stopped was not checked
beyond the slew and load counts.
