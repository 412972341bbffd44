# ============================================================================
# g1200.tcl  Flow settings of the 1.2 GHz grade
# ============================================================================

# Grid: M6 and M7 straps every 5.4 um, which cut the drop that the SRAMs
# cause from 14.5 to 5.2 mV at 8.4 mW each (make sram-drop-g1200)
set upper_strap_pitch 5.4
