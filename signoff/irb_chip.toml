# ---------------------------------------------------------------------------
# irb_chip.toml  Sign-off configuration of the Lawton-IRB chip
# ---------------------------------------------------------------------------

include = ["signoff/irb_chip.limits.toml", "signoff/irb_chip.crossings.toml"]
design  = "design.json"
patience = 4

# The flow variant and stage judged. Sign-off reads the final stage, and an
# earlier one (-D stage=5_1_grt) gives the logic checks a preview.
[vars]
variant    = "chip"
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
# Corners: the kit's, with its standard cell Liberty and the pad ring's
# ---------------------------------------------------------------------------
# lib is the kit's standard cell Liberty, revision 0.1.4, in place of the
# flow platform's copy (revision 0.1.3). The flow reads the same files
# from the folder that flow/liberty.mk sets, and 'make liberty-check'
# fails where an entry here names another file.
[[corner]]
name      = "slow_1p08V_125C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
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

# ---------------------------------------------------------------------------
# Faults planted for the own checks
# ---------------------------------------------------------------------------
# Each fault damages a copy of a built database or netlist in place. The
# simulations run on one thread and are cut to one run, one corner or one
# pattern, so that a fault takes a few minutes. Each says holds words of the
# check's finding on the damaged input, which a missing file or a stopped
# tool never prints.
# The tm2_spacing and floorplan faults are planted in the global route,
# which passed both checks on every layout, while the final database of the
# first closure layout failed them.

# Scan shift
[[fault]]
name    = "open_scan_enable"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/open_scan_enable.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"
command = "make own-scan_shift FLOW_VARIANT=$variant"
says    = "scan_shift_sim: FAIL shift through"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"]

# Scan capture, fast corner, one clk pattern
[[fault]]
name    = "slow_clock_branch"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/slow_clock_branch.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"
command = "make own-scan_capture FLOW_VARIANT=$variant CAPTURE_PATTERNS=1 CAPTURE_CORNERS=fast CAPTURE_JOBS=1 CAPTURE_ARGS='--pulse clk'"
says    = "bits wrong"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb",
           "build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.spef"]

# Reset
[[fault]]
name    = "reset_tied_off"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/reset_tied_off.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"
command = "make own-reset_x FLOW_VARIANT=$variant"
says    = "outputs unknown"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"]

# Latency
[[fault]]
name    = "skipped_stage"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/skipped_stage.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"
command = "make own-latency FLOW_VARIANT=$variant"
says    = "reads not written after 5 clk cycles"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"]

# TopMetal2 spacing
[[fault]]
name    = "strap_neighbour"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/strap_neighbour.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/5_1_grt.odb"
command = "make own-tm2_spacing FLOW_VARIANT=$variant OWN_STAGE=5_1_grt"
says    = "check_tm2_spacing: FAIL 1 marker"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/5_1_grt.odb"]

# Spare cells
[[fault]]
name    = "spare_input_rewired"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/spare_input_rewired.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"
command = "make own-spares FLOW_VARIANT=$variant"
says    = "spare_cells: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb"]

# Floorplan
[[fault]]
name    = "cell_in_keepout"
build   = "openroad -python -exit -no_init -threads 1 tests/faults/cell_in_keepout.py --odb build/flow/results/ihp-sg13g2/irb_chip/$variant/5_1_grt.odb"
command = "make own-floorplan FLOW_VARIANT=$variant OWN_STAGE=5_1_grt"
says    = "FAIL no instance in the keep-out"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/5_1_grt.odb"]

# MBIST on the timed netlist, the u_hist.u_mem3 fault run alone
[[fault]]
name    = "stuck_fail_flag"
build   = "python3 tests/faults/stuck_fail_flag.py --netlist build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.v"
command = "make own-mbist_gate FLOW_VARIANT=$variant MBIST_GATE_JOBS=1 MBIST_GATE_ARGS='--only fault_512x32'"
says    = "PASS 1 and FAIL 0x000, expected PASS 0"
needs   = ["build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.odb",
           "build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.v",
           "build/flow/results/ihp-sg13g2/irb_chip/$variant/6_final.spef"]
