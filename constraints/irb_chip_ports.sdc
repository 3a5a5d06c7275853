# ---------------------------------------------------------------------------
# irb_chip_ports.sdc  Port drivers, loads and delays by interface
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Video-in and video-out budgets, widened to a quarter period in scan
if { $::irb_mode in {shift capture} } {
  set vin_max  10.0
  set vout_max 10.0
} else {
  set vin_max  9.0
  set vout_max 8.0
}

# ---------------------------------------------------------------------------
# smp_clk: video in
# ---------------------------------------------------------------------------
set video_in [get_ports {vin_data[*] vin_sos vin_valid}]
set_input_delay -clock smp_clk -max $vin_max $video_in
set_input_delay -clock smp_clk -min 0.0      $video_in

# ---------------------------------------------------------------------------
# vout_clk: video out
# ---------------------------------------------------------------------------
set video_out [get_ports {vout_data[*] vout_sos vout_valid}]
set_output_delay -clock vout_clk -max $vout_max $video_out
set_output_delay -clock vout_clk -min 0.0       $video_out

# ---------------------------------------------------------------------------
# tck: JTAG
# ---------------------------------------------------------------------------
set jtag_quarter [expr {0.25 * $::irb_period(tck)}]
set_input_delay  -clock tck -max $jtag_quarter [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0.0           [get_ports {tms tdi}]
set_output_delay -clock tck -max $jtag_quarter [get_ports tdo]
set_output_delay -clock tck -min 0.0           [get_ports tdo]

# ---------------------------------------------------------------------------
# clk: test pins
# ---------------------------------------------------------------------------
set clk_quarter [expr {0.25 * $::irb_period(clk)}]
set_input_delay -clock clk -max $clk_quarter [get_ports {test_mode scan_en}]
set_input_delay -clock clk -min 0.0          [get_ports {test_mode scan_en}]
