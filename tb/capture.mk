# ===========================================================================
# capture.mk  Scan capture simulation on the judged database
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
# 32 patterns for each of clk, smp_clk and tck at both corners. The
# simulations run three at a time, one thread each.
CAPTURE_PATTERNS ?= 32
CAPTURE_CORNERS  ?= slow,fast
CAPTURE_JOBS     ?= 3
CAPTURE_ARGS     ?=

# ---------------------------------------------------------------------------
# Own check
# ---------------------------------------------------------------------------
.PHONY: own-scan_capture

own-scan_capture: $(OWN_ODB)
	openroad -python -exit -no_init -threads 1 scripts/scan_capture.py --odb $< --vars $(FLOW_TCL_VARS) \
	  --out $(OWN_OUT)/scan_capture --patterns $(CAPTURE_PATTERNS) --corners $(CAPTURE_CORNERS) \
	  --jobs $(CAPTURE_JOBS) $(CAPTURE_ARGS)
