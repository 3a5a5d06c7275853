# ---------------------------------------------------------------------------
# irb_chip_async.sdc  Asynchronous pins bounded by one core period
# ---------------------------------------------------------------------------

set async_bound 8.51

# ---------------------------------------------------------------------------
# clk: SPI
# ---------------------------------------------------------------------------
# The SPI inputs are sampled by two-flop synchronizers on clk and carry no
# clock of their own, so only their wire delay to the first stage is bounded.
# The zero input delay only gives the timer a start for the bound.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk 0.0 $spi_inputs
set_max_delay $async_bound -ignore_clock_latency -from $spi_inputs
# Hold is meaningless for an input that has no launching clock.
set_false_path -hold -from $spi_inputs

# spi_miso is read by the master several core cycles after it changes, so
# only the delay from its clk register to the pin is bounded.
set_max_delay $async_bound -ignore_clock_latency -to [get_ports spi_miso]
# The master samples spi_miso long after the change, so hold is not a risk.
set_false_path -hold -to [get_ports spi_miso]

# ---------------------------------------------------------------------------
# clk and tck: resets
# ---------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through synchronizers (or
# directly in test mode), so its path to every reset pin is bounded instead.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set resets [get_ports {rst_n trst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $resets
# The resets have no launching clock, so hold is not checked from them.
set_false_path -hold -from $resets
