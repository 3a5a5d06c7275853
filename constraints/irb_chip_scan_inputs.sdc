# ---------------------------------------------------------------------------
# irb_chip_scan_inputs.sdc  Scan inputs in the modes without shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# smp_clk into tck: scan input of the TAP chain
# ---------------------------------------------------------------------------
# Each scan-in buffer drives only the scan data pin of its chain's first
# flip-flop, which takes it only while scan_en is high. With scan_en held
# low, the arc through the buffer is disabled, so vin_data[7] is not timed
# into the falling-edge TDO register that heads the TAP chain.
set_disable_timing -from A -to X [get_cells {u_core.u_testctl.u_scan_in_buf_*}]
