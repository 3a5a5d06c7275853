# ---------------------------------------------------------------------------
# corner_liberty.tcl  Liberty of one corner, as sign-off reads it
# ---------------------------------------------------------------------------

# Liberty by corner, the files that sign-off reads. The standard cells come
# from the folder that flow/liberty.mk sets (IRB_STDCELL_LIB_DIR, the kit's
# revision 0.1.4), which the Makefile exports. Pads and SRAMs come from
# the kit, whose SRAMs have no fast view at -40 C, so the -55 C one stands
# in.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Reads the corner's files on the loaded database and returns their list
proc read_corner { corner } {
  global kit corner_views
  if { ![dict exists $corner_views $corner] } {
    error "no Liberty set for corner $corner"
  }
  lassign [dict get $corner_views $corner] cells pads srams
  if { ![info exists ::env(IRB_STDCELL_LIB_DIR)] } {
    error "IRB_STDCELL_LIB_DIR is not set (flow/liberty.mk)"
  }
  set files [list $::env(IRB_STDCELL_LIB_DIR)/sg13g2_stdcell_$cells.lib \
                  $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [lsearch $macros [$master getName]] < 0 } {
      lappend macros [$master getName]
      lappend files $kit/sg13g2_sram/lib/[$master getName]_$srams.lib
    }
  }
  foreach file $files {
    if { ![file exists $file] } {
      error "Liberty $file not found"
    }
    read_liberty $file
  }
  return $files
}
