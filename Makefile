# ---------------------------------------------------------------------------
# Makefile  Build targets of the Lawton-IRB chip
# ---------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SIGNOFF_CONFIG = signoff/irb_chip.toml

# Standard cell Liberty of every corner, the flow's one setting
include flow/liberty.mk

.DEFAULT_GOAL := place

# ===========================================================================
# Model, cases and bench
# ===========================================================================
include model/cases.mk
include tb/bench.mk

# ===========================================================================
# Continuous integration
# ===========================================================================
# Function checks on the sources, the flow through global placement with its
# own checks, and the constraints judged early on the placed database.
.PHONY: ci ci-function ci-early

ci: liberty-check ci-function ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# ===========================================================================
# Sign-off
# ===========================================================================
# The whole chip from a clean checkout to the sealed and filled GDS, then
# the checks of the final database side by side: the sign-off command's
# whole run, which writes its figures to runs/signoff.csv, the concurrent
# MBIST power and the own checks, each with its log in build/signoff_logs.
# All of them run to the end, and the target fails if any of them failed.
# 'make release' is the sign-off command's release run (the release bars;
# an open item fails it), which compares its figures with that record, so
# it follows 'make signoff' on the same database.
SIGNOFF_CORES = 6
SIGNOFF_LOGS  = build/signoff_logs
SIGNOFF_CAPTURE_JOBS = 4
MBIST_POWER   = -D power_run=test=mbist,case=bitmap_fill_throughput -D power_mode=mbist \
                -D power_from=mbist_start_ns -D power_to=mbist_end_ns

.PHONY: signoff release signoff-checks power-mbist

signoff: final
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; \
	echo "checks of $(FLOW_VARIANT) at $$(git rev-parse --short HEAD 2>/dev/null), started $$(date -u +%FT%TZ)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --record \
	  > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory power-mbist > $(SIGNOFF_LOGS)/power_mbist.log 2>&1 & power=$$!; \
	$(MAKE) --no-print-directory own-checks CAPTURE_JOBS=$(SIGNOFF_CAPTURE_JOBS) \
	  > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	for job in run power own; do \
	  eval pid=\$$$$job; \
	  if wait $$pid; then echo "$$job: exit 0"; else echo "$$job: FAILED"; status=1; fi; \
	done; \
	for log in $(SIGNOFF_LOGS)/*.log; do echo "== $$log"; tail -3 $$log; done; \
	echo "checks ended $$(date -u +%FT%TZ)"; \
	exit $$status

release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --release \
	  --out build/signoff/release

# Power and static drop of the concurrent MBIST load, with its own folder
power-mbist:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) \
	  $(MBIST_POWER) --out build/signoff/power_mbist

# ===========================================================================
# Physical flow
# ===========================================================================
# ORFS runs from this directory with flow/config.mk. Each ORFS stage is
# rebuilt only when its inputs are newer than its database.

FLOW_VARIANT ?= chip
FLOW_CONFIG   = $(CURDIR)/flow/config.mk
FLOW_WORK     = build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/irb_chip/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/irb_chip/$(FLOW_VARIANT)
FLOW_OBJECTS  = $(FLOW_WORK)/objects/ihp-sg13g2/irb_chip/$(FLOW_VARIANT)
FLOW_PLAN     = $(FLOW_WORK)/floorplan/$(FLOW_VARIANT)
FLOW_VARS     = $(FLOW_OBJECTS)/vars.sh
FLOW_TCL_VARS = $(FLOW_OBJECTS)/vars.tcl
FLOW_SDC      = $(wildcard constraints/irb_chip_*.sdc)

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
           FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD = openroad -exit -no_init -threads 6
PYROAD   = openroad -python -exit -no_init

# Database judged by the checks, and --before-scan for one without chains
CHECK_ODB  ?= 3_3_place_gp.odb
CHECK_SCAN ?=
CHECK_SDC   = flow func shift capture mbist jtag
TIMED_MODES   = func mbist
TIMED_CORNERS = slow fast

.PHONY: synth floorplan place cts route final chip-gds ci-flow flow-check floorplan-check \
        placed-timing clocked-timing scan-sim layout-image route-images doc-image clean-flow

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# The sign-off configuration must name the standard cell Liberty that
# flow/liberty.mk sets, at every corner
.PHONY: liberty-check

liberty-check:
	python3 scripts/check_liberty.py

synth: liberty-check
	$(ORFS) synth
	@cat $(FLOW_REPORTS)/synth_cells.txt

floorplan: synth
	$(MAKE) --no-print-directory $(FLOW_PLAN)/floorplan.json
	$(ORFS) floorplan

$(FLOW_PLAN)/floorplan.json: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py
	$(PYROAD) flow/floorplan.py --odb $< --out $(FLOW_PLAN)

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory placed-timing layout-image

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory clocked-timing

# Routing and the final stage run on their own thread count
ROUTE_CORES = 12

route: cts
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

final: route
	$(ORFS) finish NUM_CORES=$(ROUTE_CORES)
	$(MAKE) --no-print-directory chip-gds

# ---------------------------------------------------------------------------
# Chip GDS: seal ring and fill on the merged layout
# ---------------------------------------------------------------------------
# The kit's seal ring is placed as a cell in irb_chip, in the outer 70 um
# of the die that the pad ring leaves free. flow/chip_fill.py then places
# Activ, GatPoly and Metal1 to Metal5 fill into irb_chip in about five
# minutes. Activ and GatPoly fill keep out of every placed cell. Metal fill
# keeps out of the pads, out of the macros on the layers that they draw,
# and at least 0.42 um off any other metal.
# The kit's filler script is not used, since its Activ and GatPoly step
# runs for hours on a die of this size.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
CHIP_GDS    = $(FLOW_RESULTS)/6_final.gds
SEALED_GDS  = $(FLOW_RESULTS)/6_2_sealed.gds

chip-gds: $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_PLAN)/outline.mk flow/chip_fill.py
	side=$$(awk '/^export DIE_AREA/ { print $$6 }' $(FLOW_PLAN)/outline.mk); \
	  $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< -rd output=$(SEALED_GDS) \
	  -rd width=$$side -rd height=$$side
	$(KLAYOUT_KIT) -r flow/chip_fill.py -rd input=$(SEALED_GDS) -rd output=$(CHIP_GDS)

# ---------------------------------------------------------------------------
# Continuous integration: through global placement, then the checks
# ---------------------------------------------------------------------------
ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-check floorplan-check CHECK_ODB=3_3_place_gp.odb

$(FLOW_VARS): $(FLOW_CONFIG) $(FLOW_PLAN)/floorplan.json
	rm -f $(FLOW_OBJECTS)/vars.*
	$(ORFS) vars

flow-check: $(FLOW_VARS)
	@for sdc in $(CHECK_SDC); do \
	  layout=$$(test $$sdc = flow && echo 1 || echo 0); \
	  IRB_FLOW=flow IRB_VARS=$(FLOW_TCL_VARS) IRB_CHECK_ODB=$(FLOW_RESULTS)/$(CHECK_ODB) \
	    IRB_CHECK_SDC=constraints/irb_chip_$$sdc.sdc IRB_CHECK_LAYOUT=$$layout \
	    IRB_CHECK_BEFORE_SCAN=$(if $(CHECK_SCAN),1,0) \
	    IRB_CHECK_GLOBAL=$(if $(filter 3_3_place_gp.odb,$(CHECK_ODB)),1,0) \
	    $(OPENROAD) flow/check_placed.tcl > $(FLOW_REPORTS)/check_$$sdc.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|CHECK)" $(FLOW_REPORTS)/check_$$sdc.log; \
	  test $$status -eq 0 || exit 1; \
	done

floorplan-check: $(FLOW_VARS)
	$(PYROAD) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/$(CHECK_ODB) --vars $(FLOW_VARS) \
	  --plan $(FLOW_PLAN)/floorplan.json $(CHECK_SCAN)

# ---------------------------------------------------------------------------
# Placed and clock tree timing
# ---------------------------------------------------------------------------
placed-timing: $(foreach mode,$(TIMED_MODES),$(FLOW_REPORTS)/placed_$(mode)_slow.rpt)
	@for mode in $(TIMED_MODES); do head -2 $(FLOW_REPORTS)/placed_$${mode}_slow.rpt | tail -1; done

$(FLOW_REPORTS)/placed_%_slow.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) flow/report_placed.tcl $(FLOW_VARS)
	IRB_FLOW=flow IRB_VARS=$(FLOW_TCL_VARS) IRB_MODE=$* IRB_REPORT=$@ IRB_CHECK_ODB=$< $(OPENROAD) flow/report_placed.tcl

# Clock tree timing, one session for each mode and corner
CLOCKED_REPORTS = $(foreach mode,$(TIMED_MODES),$(foreach corner,$(TIMED_CORNERS),\
                    $(FLOW_REPORTS)/clocked_$(mode)_$(corner).rpt))

clocked-timing: $(CLOCKED_REPORTS)
	@for report in $(CLOCKED_REPORTS); do head -2 $$report | tail -1; done

$(FLOW_REPORTS)/clocked_%.rpt: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SDC) flow/report_clocked.tcl $(FLOW_VARS)
	IRB_FLOW=flow IRB_VARS=$(FLOW_TCL_VARS) IRB_MODE=$(word 1,$(subst _, ,$*)) \
	  IRB_CORNER=$(word 2,$(subst _, ,$*)) IRB_REPORT=$@ IRB_CHECK_ODB=$< \
	  $(OPENROAD) flow/report_clocked.tcl

# ---------------------------------------------------------------------------
# Scan shift simulation on a netlist of the stitched database
# ---------------------------------------------------------------------------
SIM_ODB ?= 3_place.odb

scan-sim: $(FLOW_RESULTS)/$(SIM_ODB)
	$(PYROAD) scripts/scan_shift_sim.py --odb $< --out build/scan_sim/$(FLOW_VARIANT)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
layout-image: $(FLOW_WORK)/irb_chip_placed.png

$(FLOW_WORK)/irb_chip_placed.png: $(FLOW_RESULTS)/3_place.odb flow/save_image.tcl
	IRB_IMAGE_ODB=$< IRB_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/save_image.tcl

# Routed chip, and the congestion estimate over the globally routed cells
route-images: $(FLOW_WORK)/irb_chip_routed.png $(FLOW_WORK)/irb_chip_congestion.png

$(FLOW_WORK)/irb_chip_routed.png: $(FLOW_RESULTS)/6_final.odb flow/save_image.tcl
	IRB_IMAGE_ODB=$< IRB_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/save_image.tcl

$(FLOW_WORK)/irb_chip_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb flow/save_image.tcl
	IRB_IMAGE_KIND=congestion IRB_IMAGE_ODB=$< IRB_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/save_image.tcl

# Small pictures for the README and the specification, scaled down here
doc-image: $(FLOW_WORK)/irb_chip_routed.png $(FLOW_WORK)/irb_chip_congestion.png
	mkdir -p doc/images
	convert $(FLOW_WORK)/irb_chip_routed.png -resize 560x560 doc/images/irb_chip_routed.png
	convert $(FLOW_WORK)/irb_chip_congestion.png -resize 560x560 doc/images/irb_chip_congestion.png

clean-flow:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_OBJECTS) $(FLOW_PLAN) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/irb_chip/$(FLOW_VARIANT)

# ===========================================================================
# Own checks
# ===========================================================================
# Both simulate a netlist written from the newest of 6_final.odb, 4_cts.odb
# and 3_place.odb. OWN_CHECK_ARGS takes --netlist FILE or --odb DB, or --rtl
# for latency.
OWN_CHECK_ARGS ?=

.PHONY: x-check latency

x-check:
	python3 scripts/reset_x_check.py $(OWN_CHECK_ARGS)

latency:
	python3 scripts/latency_check.py $(OWN_CHECK_ARGS)

# ---------------------------------------------------------------------------
# Own checks on one stage's database, the final one for sign-off
# ---------------------------------------------------------------------------
# Every check runs, even after a failure, and leaves its log in OWN_OUT. A
# check passes only on exit status 0 with its own PASS line, so a missing
# database, a crash or a cut-off log fails.
OWN_STAGE  ?= 6_final
OWN_ODB    ?= $(FLOW_RESULTS)/$(OWN_STAGE).odb
OWN_OUT     = build/own_checks/$(OWN_STAGE)
OWN_ROAD    = openroad -python -exit -no_init -threads 1
OWN_CHECKS  = scan_shift scan_capture reset_x latency tm2_spacing floorplan spares mbist_gate

.PHONY: own-checks shift-hold-cells $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(OWN_OUT); rm -f $(OWN_OUT)/*.log $(OWN_OUT)/summary.txt; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory own-$$check > $(OWN_OUT)/$$check.log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^[a-z0-9_]+: (PASS|FAIL)" $(OWN_OUT)/$$check.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q ": PASS"; then result=PASS; \
	  else result=FAIL; failed=$$((failed + 1)); \
	    test -n "$$verdict" || verdict="no verdict, status $$status: $$(tail -1 $(OWN_OUT)/$$check.log)"; fi; \
	  printf "%-4s  %-11s  %4s s  %s\n" $$result $$check $$(($$(date +%s) - start)) "$$verdict" \
	    | tee -a $(OWN_OUT)/summary.txt; \
	  grep -E "^(FAIL|MARKER|MISMATCH|FIGURE) |^PASS utilization " $(OWN_OUT)/$$check.log | head -5 \
	    | sed "s/^/      /" | tee -a $(OWN_OUT)/summary.txt; \
	done; \
	if [ $$failed -gt 0 ]; then \
	  echo "own-checks: FAIL $$failed of $(words $(OWN_CHECKS)) checks on $(OWN_STAGE)" | tee -a $(OWN_OUT)/summary.txt; \
	  exit 1; \
	fi; \
	echo "own-checks: PASS $(words $(OWN_CHECKS)) checks on $(OWN_STAGE)" | tee -a $(OWN_OUT)/summary.txt

own-scan_shift: $(OWN_ODB)
	$(OWN_ROAD) scripts/scan_shift_sim.py --odb $< --out $(OWN_OUT)/scan_shift

own-reset_x: $(OWN_ODB)
	python3 scripts/reset_x_check.py --odb $< --out $(OWN_OUT)/reset_x

own-latency: $(OWN_ODB)
	python3 scripts/latency_check.py --odb $< --out $(OWN_OUT)/latency

own-tm2_spacing: $(OWN_ODB)
	$(OWN_ROAD) scripts/check_tm2_spacing.py --odb $<

# Shift hold delay cells by stage and pin, and none on the worst func path
# of sign-off's report, which 'make signoff' writes first
SHIFT_HOLD_PATHS ?= build/signoff/irb_chip/timing/func/slow_1p08V_125C/setup.rpt

shift-hold-cells: $(OWN_ODB)
	$(OWN_ROAD) scripts/shift_hold_cells.py --odb $< --path $(SHIFT_HOLD_PATHS)

# Spare cell list for the integration notes, with its ties and placement
own-spares: $(OWN_ODB)
	@mkdir -p $(OWN_OUT)
	$(OWN_ROAD) scripts/spare_cells.py --odb $< --csv $(OWN_OUT)/spare_cells.csv

# Utilization, pads, macros, layers and chains; vars.sh is read as it
# stands, so that no flow file is rebuilt here
own-floorplan: $(OWN_ODB)
	$(OWN_ROAD) scripts/check_floorplan.py --odb $< --vars $(FLOW_VARS) --plan $(FLOW_PLAN)/floorplan.json

# ===========================================================================
# Gate-level test runs and hand-off views
# ===========================================================================
include tb/capture.mk
include tb/mbist_gate.mk
include flow/handoff.mk
include tests/proofs/proofs.mk
