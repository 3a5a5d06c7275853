# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of the final chip
# ---------------------------------------------------------------------------

FLOW_VARIANT ?= main
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

HANDOFF_SOURCE  = build/flow/results/ihp-sg13g2/irb_chip/$(FLOW_VARIANT)
HANDOFF_ODB     = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_DIR     = build/handoff/$(FLOW_VARIANT)
HANDOFF_WORK    = $(HANDOFF_DIR)/work
# The kit's extraction rules that sign-off reads, in place of the
# platform's rcx_patterns.rules that the flow's ECO rounds extract with
HANDOFF_RULES   = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift capture mbist jtag

# Corner capacitance scales of the flow and sign-off, read from the flow's
# settings; the typical corner stays nominal.
HANDOFF_C_SLOW := $(shell sed -n 's/^export IRB_RC_SLOW_SCALE *= *//p' flow/config.mk)
HANDOFF_C_FAST := $(shell sed -n 's/^export IRB_RC_FAST_SCALE *= *//p' flow/config.mk)
ifeq ($(and $(HANDOFF_C_SLOW),$(HANDOFF_C_FAST)),)
$(error IRB_RC_SLOW_SCALE or IRB_RC_FAST_SCALE not found in flow/config.mk)
endif

# Each session takes 4 threads, so the sessions run one after another
HANDOFF_ROAD   = openroad -exit -no_init -threads 4
HANDOFF_PYROAD = openroad -python -exit -no_init -threads 4
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_ENV    = PDK_ROOT=$(PDK_ROOT) IRB_HANDOFF_ODB=$(HANDOFF_ODB) \
                 IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),irb_chip_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),irb_chip_$(corner).spef)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),irb_chip_$(mode).sdc)
HANDOFF_VIEWS = irb_chip.gds irb_chip.lef irb_chip.v irb_chip_pg.v irb_chip_pinout.csv \
                $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

.PHONY: handoff pinout
.NOTPARALLEL: handoff
.SECONDARY: $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LIBS))

# ---------------------------------------------------------------------------
# Listing
# ---------------------------------------------------------------------------
# The commit is that of the tree that wrote the views. A dirty tree, or a
# database built before the last commit, is shown as such.
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/check.log
	@commit=$$(git rev-parse HEAD) || exit 1; \
	changed=$$(git status --porcelain | wc -l); \
	if [ $$changed -eq 0 ]; then tree=clean; else tree="dirty, $$changed paths differ from the commit"; fi; \
	{ echo "irb_chip hand-off views, flow variant $(FLOW_VARIANT)"; \
	  echo "commit    $$commit ($$tree)"; \
	  echo "database  $(HANDOFF_ODB), $$(stat -c %s $(HANDOFF_ODB)) bytes, $$(date -u -r $(HANDOFF_ODB) '+%F %T') UTC"; \
	  echo "written   $$(date -u '+%F %T') UTC"; \
	  echo "check     $$(tail -1 $(HANDOFF_WORK)/check.log)"; \
	  echo; \
	  printf "%-32s %12s  %s\n" File Bytes SHA-256; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf "%-32s %12s  %s\n" $$view $$(stat -c %s $(HANDOFF_DIR)/$$view) \
	      $$(sha256sum $(HANDOFF_DIR)/$$view | cut -d' ' -f1) || exit 1; \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt.part
	mv $(HANDOFF_DIR)/MANIFEST.txt.part $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ---------------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------------
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)): $(HANDOFF_DIR)/irb_chip_%.sdc: \
    $(HANDOFF_ODB) $(wildcard constraints/irb_chip_*.sdc) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) IRB_HANDOFF_STEP=mode IRB_HANDOFF_MODE=$* \
	  $(HANDOFF_ROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/mode_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/mode_$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Corner views: SPEF, and the timing model with its forwarded clock arc
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/irb_chip_%.spef $(HANDOFF_WORK)/irb_chip_%.lib $(HANDOFF_WORK)/liberty_%.txt: \
    $(HANDOFF_ODB) $(HANDOFF_DIR)/irb_chip_func.sdc $(HANDOFF_RULES) flow/handoff_views.tcl \
    flow/spef_scale.tcl flow/config.mk
	@mkdir -p $(HANDOFF_WORK)
	case $* in slow_*) scale=$(HANDOFF_C_SLOW);; fast_*) scale=$(HANDOFF_C_FAST);; *) scale=1;; esac; \
	$(HANDOFF_ENV) IRB_HANDOFF_STEP=corner IRB_HANDOFF_CORNER=$* IRB_HANDOFF_RULES=$(HANDOFF_RULES) \
	  IRB_HANDOFF_C_SCALE=$$scale \
	  $(HANDOFF_ROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/corner_$*.log; \
	       rm -f $(HANDOFF_DIR)/irb_chip_$*.spef $(HANDOFF_WORK)/irb_chip_$*.lib $(HANDOFF_WORK)/liberty_$*.txt; \
	       exit 1; }

$(HANDOFF_DIR)/irb_chip_%.lib: $(HANDOFF_WORK)/irb_chip_%.lib flow/forwarded_clock.py
	python3 flow/forwarded_clock.py --lib $< --out $@ --pin vout_clk --clock smp_clk || { rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/irb_chip.lef $(HANDOFF_DIR)/irb_chip.v $(HANDOFF_DIR)/irb_chip_pg.v &: \
    $(HANDOFF_ODB) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) IRB_HANDOFF_STEP=layout $(HANDOFF_ROAD) flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; \
	       rm -f $(HANDOFF_DIR)/irb_chip.lef $(HANDOFF_DIR)/irb_chip.v $(HANDOFF_DIR)/irb_chip_pg.v; exit 1; }

$(HANDOFF_DIR)/irb_chip.gds: $(HANDOFF_SOURCE)/6_final.gds flow/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) flow/handoff_gds.py --gds $< --out $@

$(HANDOFF_DIR)/irb_chip_pinout.csv: $(HANDOFF_ODB) scripts/pinout_table.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYROAD) scripts/pinout_table.py --odb $< --csv $@ || { rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Read-back in OpenSTA
# ---------------------------------------------------------------------------
# Any warning, such as a name in the SPEF or an SDC that the netlist lacks,
# fails the check.
HANDOFF_SLOW = $(firstword $(HANDOFF_CORNERS))

$(HANDOFF_WORK)/check.log: $(filter-out %.gds %.csv %_pg.v %.lef,$(HANDOFF_FILES)) \
    $(HANDOFF_WORK)/liberty_$(HANDOFF_SLOW).txt flow/handoff_check.tcl
	IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  IRB_HANDOFF_MODES="$(HANDOFF_MODES)" IRB_HANDOFF_LIBERTY="$$(cat $(HANDOFF_WORK)/liberty_$(HANDOFF_SLOW).txt)" \
	  sta -no_init -no_splash -exit flow/handoff_check.tcl > $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	@if grep -q "^Warning" $@.part; then grep "^Warning" $@.part | head -20; \
	  echo "handoff_check: FAIL $$(grep -c '^Warning' $@.part) warnings"; exit 1; fi
	@mv $@.part $@
	@grep "^handoff_check" $@

# ---------------------------------------------------------------------------
# Pinout section of the interface specification
# ---------------------------------------------------------------------------
pinout: $(HANDOFF_ODB) scripts/pinout_table.py
	$(HANDOFF_PYROAD) scripts/pinout_table.py --odb $(HANDOFF_ODB) --doc doc/interface.rst
