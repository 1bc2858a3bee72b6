# ----------------------------------------------------------------------------
# mbist.sdc  Memory BIST mode constraints for amf_chip
# ----------------------------------------------------------------------------

source sdc/func.sdc

# ============================================================================
# Mode
# ============================================================================

# During a march the datapath sits in its soft reset and every wrapper clock
# gate is held open by mbist_active. Holding the flag at 1 times the BIST
# broadcast, the open macro clocks and the compare paths in that state. The
# functional mode times the same logic with the flag free.
set_case_analysis 1 [get_pins u_core.u_mbist.*active*/Q]
