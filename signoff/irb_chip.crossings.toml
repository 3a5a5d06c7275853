# ---------------------------------------------------------------------------
# irb_chip.crossings.toml  Clock domain crossings of the Lawton-IRB chip
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of clk and smp_clk"

# Release of trst_n near a tck edge can only leave the TAP in
# Test-Logic-Reset or move it to Run-Test/Idle, as IEEE 1149.1 intends.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset without a synchronizer. The two states reachable at its release differ in one state bit, and every other TAP register keeps its reset value there except the done synchronizer, which samples an asynchronous level anyway"

# ---------------------------------------------------------------------------
# SPI pins into clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "unclocked SPI pins, each oversampled on clk through a two-flop synchronizer ahead of the edge detect"

# ---------------------------------------------------------------------------
# Scan chain tails into the scan outputs (capture)
# ---------------------------------------------------------------------------
# The chains are stitched by placement, so the tail registers follow the
# layout; the flow's scan chain report names them. This entry stands ahead
# of the FIFO entries because a chain may end on an output FIFO word, whose
# direct path to vout_data in test mode is a chain tail, not a FIFO read.
[[crossing]]
scheme = "other"
from   = ["u_core.u_assoc.gen_slot[*].u_slot.hits[*]_reg",
          "u_core.u_assoc.gen_slot[*].u_slot.width[*]_reg",
          "u_core.u_trk.pri_dout[*]_reg",
          "u_core.u_vout.u_fifo.storage[*]_reg"]
to     = ["vout_data"]
modes  = ["capture"]
reason = "tails of the clk chains, which reach the scan outputs vout_data[7:0] through the test-mode multiplexer. The tester compares them after each pulse, and only one domain is pulsed per capture cycle"

# ---------------------------------------------------------------------------
# Video FIFOs, smp_clk and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_vin.u_fifo.g_pointer_sync[*].u_wr_to_rd.d_reg",
          "u_core.u_vin.u_fifo.g_pointer_sync[*].u_rd_to_wr.d_reg",
          "u_core.u_vout.u_fifo.g_pointer_sync[*].u_wr_to_rd.d_reg",
          "u_core.u_vout.u_fifo.g_pointer_sync[*].u_rd_to_wr.d_reg"]
reason = "Gray-coded FIFO pointers with a two-flop synchronizer on every bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_vout.g_level_sync[*].u_sync.d_reg"]
reason = "Gray count of output FIFO writes for the prefill level, with a two-flop synchronizer on every bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_vin.u_fifo.storage[*]_reg"]
reason = "input FIFO head word, selected by the read pointer and taken only while the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_vout.u_fifo.storage[*]_reg"]
reason = "output FIFO head word, selected by the read pointer and taken only while the synchronized write pointer shows it written"

# ---------------------------------------------------------------------------
# Status flags
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.fill_done_reg", "u_core.u_vin.overflow_reg", "u_core.u_vout.u_underflow_sync.d_reg"]
reason = "single-bit levels through two-flop synchronizers, fill done into smp_clk and the sticky overflow and underflow into clk"

# ---------------------------------------------------------------------------
# MBIST control and result, tck and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.mbist_mode_tck_reg", "u_core.mbist_start_tck_reg", "u_core.mbist_done_reg"]
reason = "MBIST mode and start levels into clk and the done level into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.mbist_pass_reg", "u_core.mbist_fail[*]_reg"]
reason = "pass and fail settle on the clk edge that sets done, and the TAP loads them only on the first tck edge that sees the synchronized done"

# ---------------------------------------------------------------------------
# Scan capture
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers, so the pin drives every clk and smp_clk reset directly. The tester must hold it steady around each capture pulse, and its paths are bounded by one core period"

[[crossing]]
scheme = "static"
from   = ["u_core.scan_quiet_reg"]
to     = ["vout_data", "vout_sos", "vout_valid"]
modes  = ["capture"]
reason = "QUIET is written through the TAP only while test_mode is low and is on no scan chain, so it holds still through shift and capture"
