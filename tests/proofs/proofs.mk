# ===========================================================================
# proofs.mk  Formal proofs of the RTL and of surviving mutants
# ===========================================================================

# ---------------------------------------------------------------------------
# Proofs and expected verdicts
# ---------------------------------------------------------------------------
PROOF_DIR    := tests/proofs
PROOF_OUT    := build/proofs
PROOF_PASS   := mutant11 mutant102_pred mutant102_claim gray tap_reset slot_claim
PROOF_FAIL   := mutant11_teeth mutant102_pred_teeth mutant102_claim_teeth \
                gray_write_teeth gray_read_teeth gray_level_teeth tap_reset_teeth \
                slot_claim_mutant28
PROOF_OPEN   := mutant109
PROOF_PARTS  := $(addprefix $(PROOF_DIR)/,stage2_parts.sv stage2_parts_teeth.sv \
                  pred_parts.sv pred_miter.sv pred_miter_teeth.sv \
                  guarantee.sv guarantee_teeth.sv \
                  gray_pointers.sv gray_write_teeth.sv gray_read_teeth.sv gray_level_teeth.sv \
                  tap_reset_teeth.sv slot_mutant28.sv core_boxes.sv)
PROOF_SOURCE := $(wildcard rtl/*.sv) $(wildcard tb/models/RM_IHPSG13_*.v)
PROOF_CHECKS := $(addprefix $(PROOF_DIR)/,stage2_miter.sv gray_check.sv tap_reset.sv \
                  slot_claim.sv core_mutant109.sv)

.PHONY: proofs proof-parts proofs-open

proof-parts: $(PROOF_PARTS)

$(PROOF_PARTS) &: $(PROOF_DIR)/make_parts.py $(PROOF_SOURCE)
	python3 $(PROOF_DIR)/make_parts.py

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A teeth run checks that its property sees the change it is meant to catch,
# so it must end in FAIL. Each run records its verdict and wall time in
# NAME.verdict, and a run without a status file counts as ERROR.
$(PROOF_OUT)/%.verdict: $(PROOF_DIR)/%.sby $(PROOF_PARTS) $(PROOF_CHECKS) $(PROOF_SOURCE)
	@mkdir -p $(PROOF_OUT)
	@which sby yosys-abc yices-smt2 > /dev/null || { echo "proofs: sby, yosys-abc or yices-smt2 not installed"; exit 1; }
	@rm -f $@
	@echo "proof $*"
	@start=$$(date +%s); \
	(cd $(PROOF_DIR) && sby -f -d $(CURDIR)/$(PROOF_OUT)/$* $*.sby > $(CURDIR)/$(PROOF_OUT)/$*.log 2>&1) || true; \
	status=$$(cut -d ' ' -f 1 $(PROOF_OUT)/$*/status 2>/dev/null); \
	echo "$${status:-ERROR} $$(( $$(date +%s) - start ))" > $@

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
# Every run is listed as NAME:EXPECTED. An undecided verdict (TIMEOUT,
# UNKNOWN, ERROR) never matches, so it fails the target.
PROOF_REPORT = failed=0; \
	for run in $(1); do \
	  name=$${run%:*}; expect=$${run\#*:}; \
	  read verdict seconds < $(PROOF_OUT)/$$name.verdict; \
	  rm -f $(PROOF_OUT)/$$name.verdict; \
	  case "$$expect:$$verdict" in \
	    PASS:PASS|FAIL:FAIL|DECIDED:PASS|DECIDED:FAIL) result=ok ;; \
	    *) result=WRONG; failed=$$((failed + 1)) ;; \
	  esac; \
	  printf '%-24s expect %-7s  got %-7s %5s s  %s\n' $$name $$expect $$verdict $$seconds $$result; \
	done; \
	test $$failed -eq 0

proofs: $(PROOF_PASS:%=$(PROOF_OUT)/%.verdict) $(PROOF_FAIL:%=$(PROOF_OUT)/%.verdict)
	@$(call PROOF_REPORT,$(PROOF_PASS:%=%:PASS) $(PROOF_FAIL:%=%:FAIL))

# Runs that have not reached a verdict within their time-out. They are kept
# out of proofs and fail this target until they end in PASS or FAIL.
proofs-open: $(PROOF_OPEN:%=$(PROOF_OUT)/%.verdict)
	@$(call PROOF_REPORT,$(PROOF_OPEN:%=%:DECIDED))
