# ---------------------------------------------------------------------------
# spef_check.tcl  Parasitics of one corner against a database
# ---------------------------------------------------------------------------
# Run as: IRB_CORNER=slow|fast IRB_CHECK_ODB=DB IRB_CHECK_SPEF=SPEF
#         openroad -exit -no_init -threads 1 flow/spef_check.tcl
# The caller reads the output: every STA-1651 line (a SPEF pin that is no
# longer on its net) and every partially annotated driver stop the round.

foreach lib $::env([string toupper $::env(IRB_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IRB_CHECK_ODB)
read_spef $::env(IRB_CHECK_SPEF)
report_parasitic_annotation
