# ---------------------------------------------------------------------------
# irb_chip.toml  Sign-off configuration of the Lawton-IRB chip
# ---------------------------------------------------------------------------

include = ["signoff/irb_chip.limits.toml", "signoff/irb_chip.crossings.toml"]
design  = "design.json"
patience = 4

# The flow variant and stage judged. Sign-off reads the final stage, and an
# earlier one (-D stage=5_1_grt) gives the logic checks a preview.
[vars]
variant    = "closecr"
stage      = "6_final"
power_run  = "test=workload"
power_mode = "func"
power_from = "stream_start_ns"
power_to   = "stream_end_ns"

[files]
synth = "build/flow/results/ihp-sg13g2/irb_chip/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/irb_chip/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Corners: the kit's, with the pad ring's Liberty
# ---------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/irb_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irb_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/irb_chip_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/irb_chip_mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/irb_chip_jtag.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v", "tb/models/sram_model.v"]

# ---------------------------------------------------------------------------
# Output pads into the board's 10 pF
# ---------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_vout_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "10 pF board load exceeds the pad's Liberty capacitance limit; held to its delay tables' range of 30 pF"

# ---------------------------------------------------------------------------
# Scan and test logic added in the layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# ---------------------------------------------------------------------------
# Lockup latches of the scan chains
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches, added by flow/scan_stitch.tcl where a scan chain passes from one clock domain to another, hold the shifted bit for half a cycle"

# ---------------------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------------------
# Dense-interference video between the first and the last blanked word. The
# concurrent MBIST load is measured by make power-mbist over the first 140 us
# of the March. The heavier of the two is the default here.
[power]
workload = "$power_run"
mode     = "$power_mode"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ---------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_width_um"
max    = 2412.0

[[goal]]
figure = "die_height_um"
max    = 2412.0
