# ---------------------------------------------------------------------------
# keep_test_cells.tcl  Protect the test buffers before buffer removal
# ---------------------------------------------------------------------------

# The mode buffer carries the MBIST case analysis and the scan buffers wait
# for the chain stitcher. Buffer removal and dead-logic removal would take
# all of them.
set test_cells [get_cells {u_core.u_testctl.u_mbist_mode_buf
                           u_core.u_testctl.u_scan_in_buf_*
                           u_core.u_testctl.u_scan_out_buf_*}]
if { [llength $test_cells] != 17 } {
  error "expected 17 test buffers in u_core.u_testctl, found [llength $test_cells]"
}
set_dont_touch $test_cells
