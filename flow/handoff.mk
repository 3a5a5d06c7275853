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
HANDOFF_ENV    = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) IRB_STDCELL_LIB_DIR=$(IRB_STDCELL_LIB_DIR) \
                 IRB_HANDOFF_ODB=$(HANDOFF_ODB) \
                 IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_WORK=$(HANDOFF_WORK)

# Timing models: the func mode as irb_chip_CORNER, the shift mode for the
# scan ports as irb_chip_shift_CORNER
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),irb_chip_$(corner) irb_chip_shift_$(corner))
HANDOFF_LIBS   = $(addsuffix .lib,$(HANDOFF_MODELS))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),irb_chip_$(corner).spef)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),irb_chip_$(mode).sdc)
HANDOFF_VIEWS = irb_chip.gds irb_chip.lef irb_chip.v irb_chip_pg.v irb_chip_pinout.csv \
                irb_chip_clocks.csv $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

.PHONY: handoff pinout
.NOTPARALLEL: handoff
.SECONDARY: $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LIBS) $(addsuffix _ocv.tsv,$(HANDOFF_MODELS)) \
  $(addsuffix _model.sdc,$(HANDOFF_MODELS)))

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
# Corner parasitics
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/irb_chip_%.spef $(HANDOFF_WORK)/liberty_%.txt: \
    $(HANDOFF_ODB) $(HANDOFF_RULES) flow/handoff_views.tcl flow/spef_scale.tcl flow/config.mk
	@mkdir -p $(HANDOFF_WORK)
	case $* in slow_*) scale=$(HANDOFF_C_SLOW);; fast_*) scale=$(HANDOFF_C_FAST);; *) scale=1;; esac; \
	$(HANDOFF_ENV) IRB_HANDOFF_STEP=corner IRB_HANDOFF_CORNER=$* IRB_HANDOFF_RULES=$(HANDOFF_RULES) \
	  IRB_HANDOFF_C_SCALE=$$scale \
	  $(HANDOFF_ROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/corner_$*.log; \
	       rm -f $(HANDOFF_DIR)/irb_chip_$*.spef $(HANDOFF_WORK)/liberty_$*.txt; exit 1; }

# ---------------------------------------------------------------------------
# Timing models with the sign-off derates and the forwarded clock arc
# ---------------------------------------------------------------------------
# Model name to mode and corner
handoff_mode   = $(if $(findstring _shift_,$(1)),shift,func)
handoff_corner = $(patsubst irb_chip_%,%,$(patsubst irb_chip_shift_%,%,$(1)))

define handoff_model
$(HANDOFF_WORK)/$(1).lib $(HANDOFF_WORK)/$(1)_ocv.tsv $(HANDOFF_WORK)/$(1)_model.sdc &: \
    $(HANDOFF_ODB) $(HANDOFF_DIR)/irb_chip_$(call handoff_corner,$(1)).spef \
    $(HANDOFF_DIR)/irb_chip_$(call handoff_mode,$(1)).sdc flow/handoff_views.tcl
	$(HANDOFF_ENV) IRB_HANDOFF_STEP=model IRB_HANDOFF_MODEL=$(1) \
	  IRB_HANDOFF_MODE=$(call handoff_mode,$(1)) IRB_HANDOFF_CORNER=$(call handoff_corner,$(1)) \
	  $(HANDOFF_ROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1).log; \
	       rm -f $(HANDOFF_WORK)/$(1).lib $(HANDOFF_WORK)/$(1)_ocv.tsv $(HANDOFF_WORK)/$(1)_model.sdc; exit 1; }

$(HANDOFF_DIR)/$(1).lib: $(HANDOFF_WORK)/$(1).lib $(HANDOFF_WORK)/$(1)_ocv.tsv \
    flow/model_ocv.py flow/forwarded_clock.py flow/liberty_text.py
	python3 flow/model_ocv.py --lib $(HANDOFF_WORK)/$(1).lib --margins $(HANDOFF_WORK)/$(1)_ocv.tsv \
	  --sdc $(HANDOFF_WORK)/$(1)_model.sdc --out $(HANDOFF_WORK)/$(1)_ocv.lib || exit 1
	python3 flow/forwarded_clock.py --lib $(HANDOFF_WORK)/$(1)_ocv.lib --out $$@ \
	  --pin vout_clk --clock smp_clk || { rm -f $$@; exit 1; }
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_model,$(model))))

# ---------------------------------------------------------------------------
# Clock insertion delay and skew
# ---------------------------------------------------------------------------
# One session for each mode at each corner, on the hand-off parasitics
$(HANDOFF_DIR)/irb_chip_clocks.csv: $(HANDOFF_ODB) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SPEFS)) \
    $(wildcard constraints/irb_chip_*.sdc) scripts/clock_insertion.tcl flow/corner_liberty.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@.part
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) IRB_STDCELL_LIB_DIR=$(IRB_STDCELL_LIB_DIR) IRB_CLOCK_ODB=$(HANDOFF_ODB) \
	    IRB_CLOCK_MODE=$$mode IRB_CLOCK_CORNER=$$corner IRB_CLOCK_SPEF=$(HANDOFF_DIR)/irb_chip_$$corner.spef \
	    IRB_CLOCK_TABLE=$@.part IRB_CONSTRAINTS=constraints \
	    $(HANDOFF_ROAD) scripts/clock_insertion.tcl > $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log; rm -f $@.part; exit 1; }; \
	done; done
	mv $@.part $@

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
# fails the check. Every mode is then timed at every corner on the written
# views and held to the sign-off report of the same database, and each
# model to the flat port timing (flow/handoff_compare.py gives the
# tolerance and its reason).
HANDOFF_SLOW     = $(firstword $(HANDOFF_CORNERS))
HANDOFF_SIGNOFF ?= build/signoff/irb_chip/report.json
HANDOFF_STA      = sta -no_init -no_splash -exit
HANDOFF_TIMED    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_WORK)/slack_$(mode)_$(corner).tsv)) \
                   $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/model_$(model).tsv)

# The session's log may hold no warning
handoff_quiet = if grep -q "^Warning" $(1); then grep "^Warning" $(1) | head -20; \
	  echo "handoff_check: FAIL warnings in $(1)"; rm -f $(2); exit 1; fi

define handoff_slack
$(HANDOFF_WORK)/slack_$(1)_$(2).tsv: $(HANDOFF_DIR)/irb_chip.v $(HANDOFF_DIR)/irb_chip_$(2).spef \
    $(HANDOFF_DIR)/irb_chip_$(1).sdc $(HANDOFF_WORK)/liberty_$(2).txt flow/handoff_timing.tcl
	IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_WORK=$(HANDOFF_WORK) IRB_HANDOFF_CHECK=mode \
	  IRB_HANDOFF_MODE=$(1) IRB_HANDOFF_CORNER=$(2) IRB_HANDOFF_RESULTS=$$@ \
	  $(HANDOFF_STA) flow/handoff_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; exit 1; }
	@$(call handoff_quiet,$$@.log,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_slack,$(mode),$(corner)))))

define handoff_flat
$(HANDOFF_WORK)/model_$(1).tsv: $(HANDOFF_DIR)/irb_chip.v $(HANDOFF_DIR)/irb_chip_$(call handoff_corner,$(1)).spef \
    $(HANDOFF_WORK)/$(1)_model.sdc $(HANDOFF_DIR)/$(1).lib \
    $(HANDOFF_WORK)/liberty_$(call handoff_corner,$(1)).txt flow/handoff_timing.tcl
	loads=$$$$(sed -n 's/^ *index_1("\([^"]*\)");/\1/p' $(HANDOFF_DIR)/$(1).lib | head -1 | tr -d ' '); \
	[ -n "$$$$loads" ] || { echo "handoff_check: FAIL no load points in $(1).lib"; exit 1; }; \
	IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_WORK=$(HANDOFF_WORK) IRB_HANDOFF_CHECK=model \
	  IRB_HANDOFF_MODEL=$(1) IRB_HANDOFF_CORNER=$(call handoff_corner,$(1)) IRB_HANDOFF_LOADS=$$$$loads \
	  IRB_HANDOFF_RESULTS=$$@ $(HANDOFF_STA) flow/handoff_timing.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; rm -f $$@; exit 1; }
	@$(call handoff_quiet,$$@.log,$$@)
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_flat,$(model))))

$(HANDOFF_WORK)/check.log: $(filter-out %.gds %.csv %_pg.v %.lef,$(HANDOFF_FILES)) \
    $(HANDOFF_WORK)/liberty_$(HANDOFF_SLOW).txt $(HANDOFF_TIMED) $(HANDOFF_SIGNOFF) \
    flow/handoff_check.tcl flow/handoff_compare.py
	IRB_HANDOFF_DIR=$(HANDOFF_DIR) IRB_HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  IRB_HANDOFF_MODES="$(HANDOFF_MODES)" IRB_HANDOFF_MODELS="$(HANDOFF_MODELS)" \
	  IRB_HANDOFF_LIBERTY="$$(cat $(HANDOFF_WORK)/liberty_$(HANDOFF_SLOW).txt)" \
	  $(HANDOFF_STA) flow/handoff_check.tcl > $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	@$(call handoff_quiet,$@.part,$@.part)
	python3 flow/handoff_compare.py --report $(HANDOFF_SIGNOFF) --odb $(HANDOFF_ODB) --odb-key $(HANDOFF_ODB) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --results $(HANDOFF_WORK) \
	  --models "$(HANDOFF_MODELS)" --model-dir $(HANDOFF_DIR) >> $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
	@grep "handoff_" $@

# ---------------------------------------------------------------------------
# Pinout section of the interface specification
# ---------------------------------------------------------------------------
pinout: $(HANDOFF_ODB) scripts/pinout_table.py
	$(HANDOFF_PYROAD) scripts/pinout_table.py --odb $(HANDOFF_ODB) --doc doc/interface.rst
