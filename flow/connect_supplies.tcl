# ---------------------------------------------------------------------------
# connect_supplies.tcl  Supply pins of cells added by placement and repair
# ---------------------------------------------------------------------------

# Buffers and resized cells come without supply connections. The test
# buffers are dont-touch, which global_connect would skip with a warning.
set test_cells [get_cells -quiet u_core.u_testctl.u_*_buf*]
unset_dont_touch $test_cells
global_connect
set_dont_touch $test_cells
