# ---------------------------------------------------------------------------
# config.mk  ORFS settings for irb_chip
# ---------------------------------------------------------------------------

IRB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IRB_ROOT := $(abspath $(IRB_FLOW)/..)

export DESIGN_NAME     = irb_chip
export DESIGN_NICKNAME = irb_chip
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(IRB_ROOT)/build/flow
export FLOW_VARIANT   ?= base
export NUM_CORES       = 6

export IRB_FLOW
export IRB_ROOT
export IRB_CONSTRAINTS = $(IRB_ROOT)/constraints

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
IRB_SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IRB_IO_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IRB_SRAM_CELLS  = RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x48_c2_bm_bist \
                  RM_IHPSG13_1P_64x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x16_c2_bm_bist \
                  RM_IHPSG13_2P_256x16_c2_bm_bist
IRB_PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
include $(IRB_FLOW)/liberty.mk

export ADDITIONAL_LEFS = $(foreach cell,$(IRB_SRAM_CELLS),$(IRB_SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(IRB_SRAM_CELLS),$(IRB_SRAM_DIR)/gds/$(cell).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(IRB_STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IRB_IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach cell,$(IRB_SRAM_CELLS),$(IRB_SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(IRB_STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IRB_IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach cell,$(IRB_SRAM_CELLS),$(IRB_SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pads would otherwise serve ABC and the resizer as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export VERILOG_FILES         ?= $(sort $(wildcard $(IRB_ROOT)/rtl/*.sv))
export SDC_FILE               = $(IRB_CONSTRAINTS)/irb_chip_flow.sdc
export SYNTH_SCRIPT           = $(IRB_FLOW)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 8510
export IRB_CLOCK_GATE         = sg13g2_slgcp_1
export IRB_CLOCK_GATE_MIN     = 4
export IRB_SCAN_ENABLE_PAD    = u_pad_scan_en

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# floorplan.py writes the outline, the pad ring, the macro places and the
# keep-out into IRB_FLOORPLAN_DIR from the synthesized netlist.
export IRB_FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
-include $(IRB_FLOORPLAN_DIR)/outline.mk

export FOOTPRINT_TCL       = $(IRB_FLOORPLAN_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(IRB_FLOORPLAN_DIR)/macros.tcl
export PDN_TCL             = $(IRB_FLOW)/pdn.tcl
export TAPCELL_TCL         = $(IRB_FLOW)/rows.tcl

export PRE_FLOORPLAN_TCL  = $(IRB_FLOW)/keep_test_cells.tcl
export POST_FLOORPLAN_TCL = $(IRB_FLOW)/scan_swap.tcl
export POST_PDN_TCL       = $(IRB_FLOORPLAN_DIR)/keepout.tcl

export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS  = 1
export MACRO_PLACE_HALO   = 10 10
# Placement and its repairs estimate routes on Metal2 to Metal5. Global and
# detailed routing add TopMetal1 and TopMetal2 between the straps, since with
# Metal5 as the top the association array's nets took long detours and the
# full route after repair left 2 gcells over capacity.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export IRB_TOP_SIGNAL_LAYER = TopMetal2

# Sign-off times the slow corner with the extracted capacitance 12% over
# the nominal rules and the fast corner 12% under. Estimates and the
# extracted routes of the ECO are scaled alike (flow/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(IRB_FLOW)/layer_rc.tcl
export IRB_RC_SLOW_SCALE     = 1.12
export IRB_RC_FAST_SCALE     = 0.88

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The standard cells fill about a third of the room between the macros and
# the keep-out. At 0.60 the association array packed into the core's centre
# and left the east band empty, and its routes detoured around the crowd.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(IRB_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(IRB_FLOW)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL  = $(IRB_FLOW)/repair_detailed.tcl

# Setup is repaired with 0.2 ns in hand at placement and after the tree, so
# that the repair on the global routes stays small. Slew and load keep 20%
# below their limits for the longer detailed routes.
export SETUP_SLACK_MARGIN     = 0.2
export HOLD_SLACK_MARGIN      = 0.05
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds at most 8 sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The tree is built of sg13g2_buf_8. Left to choose, the tree builder took
# sg13g2_buf_16 for all 2,179 tree buffers (98,839 um2, 12% of the cell
# area), which put utilization at 54.4% against 53 +- 1%. With sg13g2_buf_8
# the tree takes 51,397 um2 and the clock slew rounds below add the
# buffers that the longer leaf nets need (runs/clock_buffers.rst).
export CTS_BUF_LIST           = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1

# Register clock pins over 0.15 ns at the slow corner, which reads about
# 1.25 times the typical corner's slew, get a buffer halfway to their
# driver, one for each group of pins within 60 um.
export IRB_CLOCK_SLEW_NS     = 0.15
export IRB_CLOCK_GROUP_UM    = 60
export IRB_CLOCK_SLEW_BUFFER = sg13g2_buf_8
export POST_CTS_TCL           = $(IRB_FLOW)/repair_clocked.tcl

# Each register tree of a clock that also drives clock gates gets a chain
# of buffers ahead of its root, up to the median latency of the gated
# registers (flow/balance_clock_latency.tcl).
export IRB_CLOCK_DELAY_BUFFER = sg13g2_buf_2
export IRB_CLOCK_DELAY_MAX    = 16

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The worst 30% of nets by slack are routed ahead of the rest in the
# congestion iterations, so that the detours fall on nets that can afford them.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 \
                               -critical_nets_percentage 30 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(IRB_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(IRB_FLOW)/repair_global.tcl
export SKIP_ANTENNA_REPAIR   = 1

# The global router's cell: 15 Metal3 pitches. flow/floorplan.py puts the
# inner macros' pin edges on its lines (GCELL there), and
# flow/macro_edges.tcl closes Metal4 and Metal5 out to them.
export IRB_GCELL = 7.2

# The stock repair at global route would pad the video outputs for hold
# against a vout_clk latency that mixes the corners, so the hook repairs
# with those outputs left out.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock nets without their non-default rule in detailed routing
export PRE_DETAIL_ROUTE_TCL = $(IRB_FLOW)/route_clock_rules.tcl


# Timing ECO on the detailed routes
# One round ahead of the filler cells, and the last round in the density
# fill stage, a session of its own, because a second round in one session
# loses the extracted parasitics after its first change. The settings that
# the fill stage drops are passed on under saved names.
export PRE_FILLCELL_TCL               = $(IRB_FLOW)/repair_rounds.tcl
export IRB_ECO_ROUNDS                 = 1
export POST_DENSITY_FILL_TCL          = $(IRB_FLOW)/repair_filled.tcl
export PRE_FINAL_REPORT_TCL           = $(IRB_FLOW)/report_leftovers.tcl
export IRB_DETOUR_BUFFER              = sg13g2_buf_8
export IRB_SAVED_FILL_CELLS           = $(FILL_CELLS)
export IRB_SAVED_SETUP_SLACK_MARGIN   = $(SETUP_SLACK_MARGIN)
export IRB_SAVED_HOLD_SLACK_MARGIN    = $(HOLD_SLACK_MARGIN)
export IRB_SAVED_TNS_END_PERCENT      = $(TNS_END_PERCENT)
export IRB_SAVED_MATCH_CELL_FOOTPRINT = $(MATCH_CELL_FOOTPRINT)

# Plain fill only, since the decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
# Hooks and sourced constraint files that ORFS does not list itself
IRB_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(IRB_RESULTS)/clock_period.txt: $(wildcard $(IRB_CONSTRAINTS)/irb_chip_*.sdc)
$(IRB_RESULTS)/1_2_yosys.v: $(IRB_FLOW)/synth.tcl $(IRB_FLOW)/liberty.mk
$(IRB_RESULTS)/2_1_floorplan.odb: $(IRB_FLOW)/keep_test_cells.tcl $(IRB_FLOW)/scan_swap.tcl
$(IRB_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(IRB_RESULTS)/3_3_place_gp.odb: $(IRB_FLOW)/scan_stitch.tcl $(IRB_FLOW)/connect_supplies.tcl \
                                $(IRB_FLOW)/spare_cells.tcl
$(IRB_RESULTS)/3_4_place_resized.odb: $(IRB_FLOW)/repair_placed.tcl $(IRB_FLOW)/rebuffer_strings.tcl
$(IRB_RESULTS)/3_5_place_dp.odb: $(IRB_FLOW)/repair_detailed.tcl $(IRB_FLOW)/layer_rc.tcl
$(IRB_RESULTS)/4_1_cts.odb: $(IRB_FLOW)/stale_parasitics.tcl $(IRB_FLOW)/repair_clocked.tcl $(IRB_FLOW)/balance_outputs.tcl \
                             $(IRB_FLOW)/balance_clock_latency.tcl \
                             $(IRB_FLOW)/repair_clock_slew.tcl $(IRB_FLOW)/layer_rc.tcl \
                             $(IRB_FLOW)/split_clock_fanout.tcl $(IRB_FLOW)/shift_hold.tcl \
                             $(IRB_FLOW)/shift_hold_report.tcl $(IRB_CONSTRAINTS)/irb_chip_flow.sdc
$(IRB_RESULTS)/5_1_grt.odb: $(IRB_FLOW)/stale_parasitics.tcl $(IRB_FLOW)/repair_global.tcl $(IRB_FLOW)/connect_supplies.tcl \
                             $(IRB_FLOW)/route_layers.tcl $(IRB_FLOW)/keepout_layers.tcl \
                             $(IRB_FLOW)/strap_keepaway.tcl $(IRB_FLOW)/macro_edges.tcl \
                             $(IRB_FLOW)/shift_hold.tcl $(IRB_FLOW)/shift_hold_report.tcl
$(IRB_RESULTS)/5_2_route.odb: $(IRB_FLOW)/route_clock_rules.tcl
$(IRB_RESULTS)/5_3_fillcell.odb: $(IRB_FLOW)/stale_parasitics.tcl $(IRB_FLOW)/spef_check.tcl \
                                 $(IRB_FLOW)/repair_rounds.tcl $(IRB_FLOW)/repair_routed.tcl \
                                 $(IRB_FLOW)/wire_scale.tcl $(IRB_FLOW)/weak_drivers.tcl \
                                 $(IRB_FLOW)/rebuffer_strings.tcl $(IRB_FLOW)/eco_leftovers.tcl \
                                 $(IRB_FLOW)/repair_detours.tcl $(IRB_FLOW)/macro_outputs.tcl $(IRB_FLOW)/eco_state.tcl \
                                 $(IRB_FLOW)/route_changes.tcl \
                                 $(IRB_FLOW)/repair_clock_slew.tcl $(IRB_FLOW)/layer_rc.tcl \
                                 $(IRB_FLOW)/extract_routed.tcl \
                                 $(IRB_FLOW)/shift_hold.tcl $(IRB_FLOW)/shift_hold_report.tcl \
                                 $(IRB_FLOW)/route_layers.tcl $(IRB_FLOW)/keepout_layers.tcl \
                                 $(IRB_FLOW)/strap_keepaway.tcl $(IRB_FLOW)/macro_edges.tcl
$(IRB_RESULTS)/6_1_fill.odb: $(IRB_FLOW)/stale_parasitics.tcl $(IRB_FLOW)/spef_check.tcl \
                             $(IRB_FLOW)/repair_filled.tcl $(IRB_FLOW)/repair_routed.tcl \
                             $(IRB_FLOW)/wire_scale.tcl $(IRB_FLOW)/weak_drivers.tcl \
                             $(IRB_FLOW)/rebuffer_strings.tcl $(IRB_FLOW)/eco_leftovers.tcl \
                             $(IRB_FLOW)/repair_detours.tcl $(IRB_FLOW)/macro_outputs.tcl $(IRB_FLOW)/eco_state.tcl \
                             $(IRB_FLOW)/route_changes.tcl $(IRB_FLOW)/shift_hold_report.tcl \
                             $(IRB_FLOW)/shift_hold.tcl \
                             $(IRB_FLOW)/repair_clock_slew.tcl $(IRB_FLOW)/extract_routed.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: \
                             $(IRB_FLOW)/report_leftovers.tcl $(IRB_FLOW)/final_leftovers.tcl \
                             $(IRB_FLOW)/load_report.tcl $(IRB_FLOW)/macro_outputs.tcl $(IRB_FLOW)/eco_state.tcl \
                             $(IRB_FLOW)/route_changes.tcl $(IRB_FLOW)/shift_hold.tcl \
                             $(IRB_FLOW)/shift_hold_report.tcl $(IRB_FLOW)/extract_routed.tcl \
                             $(IRB_FLOW)/eco_leftovers.tcl $(IRB_FLOW)/stale_parasitics.tcl
