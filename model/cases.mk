# =============================================================================
# cases.mk  Regeneration of the top-level test cases
# =============================================================================

PYTHON ?= python3

.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py
