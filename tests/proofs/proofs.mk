# ===========================================================================
# proofs.mk  Equivalence proofs of surviving mutants
# ===========================================================================

# ---------------------------------------------------------------------------
# Proofs and expected verdicts
# ---------------------------------------------------------------------------
PROOF_DIR    := tests/proofs
PROOF_OUT    := build/proofs
PROOF_PASS   := mutant11 mutant102_pred mutant102_claim
PROOF_FAIL   := mutant11_teeth mutant102_pred_teeth mutant102_claim_teeth
PROOF_PARTS  := $(addprefix $(PROOF_DIR)/,stage2_parts.sv stage2_parts_teeth.sv \
                  pred_parts.sv pred_miter.sv pred_miter_teeth.sv \
                  guarantee.sv guarantee_teeth.sv)
PROOF_SOURCE := rtl/irb_core.sv rtl/irb_pred.sv rtl/irb_det.sv rtl/irb_assoc.sv

.PHONY: proofs proof-parts

proof-parts: $(PROOF_PARTS)

$(PROOF_PARTS) &: $(PROOF_DIR)/make_parts.py $(PROOF_SOURCE)
	python3 $(PROOF_DIR)/make_parts.py

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A teeth run checks that its miter sees the change it is meant to catch,
# so it must end in FAIL. Each run records its verdict in NAME.verdict.
$(PROOF_OUT)/%.verdict: $(PROOF_DIR)/%.sby $(PROOF_PARTS) $(PROOF_DIR)/stage2_miter.sv rtl/irb_slot.sv
	@mkdir -p $(PROOF_OUT)
	@which sby yosys-abc > /dev/null || { echo "proofs: sby or yosys-abc not installed"; exit 1; }
	@rm -f $@
	@echo "proof $*"
	@cd $(PROOF_DIR) && sby -f -d $(CURDIR)/$(PROOF_OUT)/$* $*.sby > $(CURDIR)/$(PROOF_OUT)/$*.log 2>&1 || true
	@status=$$(cut -d ' ' -f 1 $(PROOF_OUT)/$*/status 2>/dev/null); \
	echo "$${status:-ERROR}" > $@

proofs: $(PROOF_PASS:%=$(PROOF_OUT)/%.verdict) $(PROOF_FAIL:%=$(PROOF_OUT)/%.verdict)
	@failed=0; \
	for name in $(PROOF_PASS); do \
	  verdict=$$(cat $(PROOF_OUT)/$$name.verdict); \
	  if [ "$$verdict" = PASS ]; then result=ok; else result=WRONG; failed=$$((failed + 1)); fi; \
	  printf '%-24s expect PASS  got %-6s %s\n' $$name $$verdict $$result; \
	done; \
	for name in $(PROOF_FAIL); do \
	  verdict=$$(cat $(PROOF_OUT)/$$name.verdict); \
	  if [ "$$verdict" = FAIL ]; then result=ok; else result=WRONG; failed=$$((failed + 1)); fi; \
	  printf '%-24s expect FAIL  got %-6s %s\n' $$name $$verdict $$result; \
	done; \
	rm -f $(PROOF_OUT)/*.verdict; \
	test $$failed -eq 0
