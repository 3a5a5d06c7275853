# ---------------------------------------------------------------------------
# liberty.mk  Standard cell Liberty of every corner
# ---------------------------------------------------------------------------

# The one setting of the standard cell Liberty: the kit's own files,
# revision 0.1.4 (November 2025), for the slow, typical and fast corners.
# Synthesis, every flow stage and its repairs, the ECO rounds, the own
# checks' SDF and gate-level runs, the clock insertion table and the
# hand-off views read the corner's file from this folder. Pads and SRAMs
# are the kit's. flow/config.mk and the Makefile include this file, and
# 'make liberty-check' holds the sign-off configuration to it.
PDK_ROOT ?= /opt/pdk
export IRB_STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export IRB_STDCELL_REVISION = 0.1.4
