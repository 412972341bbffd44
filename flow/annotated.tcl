# ============================================================================
# annotated.tcl  Constraints read over extracted parasitics
# ============================================================================

# The port budgets count from the register that at_mean_arrival picks, the
# one nearest the mean clock arrival in the timing that the session holds
# when the SDC is read. Read before the parasitics, the SDC picks it from
# unannotated wires, and the input hold of the routed block then reads up to
# 13 ps better than sign-off's, which reads the SPEF first. The SPEF is
# therefore read first, and once more after the SDC, so that the SDC's port
# loads reach the nets' reduced models.
proc read_constraints_on {spef} {
  read_spef $spef
  read_constraints
  read_spef $spef
}
