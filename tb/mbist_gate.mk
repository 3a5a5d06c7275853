# ===========================================================================
# mbist_gate.mk  MBIST runs on the final netlist with slow-corner SDF
# ===========================================================================
#
# Included by the top Makefile, whose OWN_ODB, OWN_OUT and FLOW_RESULTS it
# uses, or given after it:
#   make -f Makefile -f tb/mbist_gate.mk own-mbist_gate FLOW_VARIANT=main

ifndef MBIST_GATE_MK
MBIST_GATE_MK := 1

# ---------------------------------------------------------------------------
# Inputs and settings
# ---------------------------------------------------------------------------
# The netlist and parasitics are those of the database judged. Each
# simulation is one vvp thread, and OpenROAD writes the SDF on as many.
MBIST_GATE_NETLIST ?= $(basename $(OWN_ODB)).v
MBIST_GATE_SPEF    ?= $(basename $(OWN_ODB)).spef
MBIST_GATE_OUT     ?= $(OWN_OUT)/mbist_gate
MBIST_GATE_JOBS    ?= 4
MBIST_GATE_ARGS    ?=

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# No prerequisites, so that a missing database ends in the script's own
# FAIL line and never in a flow rebuild.
.PHONY: own-mbist_gate

own-mbist_gate:
	python3 scripts/mbist_gate_sim.py --odb $(OWN_ODB) --netlist $(MBIST_GATE_NETLIST) \
	  --spef $(MBIST_GATE_SPEF) --out $(MBIST_GATE_OUT) --jobs $(MBIST_GATE_JOBS) $(MBIST_GATE_ARGS)

endif
