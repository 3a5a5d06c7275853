# ---------------------------------------------------------------------------
# repair_detailed.tcl  Setup repair after legalization
# ---------------------------------------------------------------------------

# Legalization moves cells away from where the first repair sized them. A
# second pass that only sizes and swaps recovers part of that, and a second
# legalization places the resized cells.
# The stage read the platform's wire values again after its hook.
source $::env(IRB_FLOW)/layer_rc.tcl
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap"
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(IRB_FLOW)/connect_supplies.tcl
