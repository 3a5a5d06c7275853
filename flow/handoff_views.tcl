# ---------------------------------------------------------------------------
# handoff_views.tcl  Hand-off views of the final database
# ---------------------------------------------------------------------------

set step $::env(IRB_HANDOFF_STEP)
set out  $::env(IRB_HANDOFF_DIR)
set work $::env(IRB_HANDOFF_WORK)
if { $step ni {mode corner layout} } {
  error "unknown hand-off step $step"
}

# Kit Liberty by corner: standard cells, pads and SRAMs. The kit's SRAMs
# have no fast view at -40 C, so the -55 C one stands in.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner { corner } {
  global kit corner_views
  if { ![dict exists $corner_views $corner] } {
    error "no Liberty set for corner $corner"
  }
  lassign [dict get $corner_views $corner] cells pads srams
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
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

read_db $::env(IRB_HANDOFF_ODB)

# ===========================================================================
# Mode constraints
# ===========================================================================
# The mode's SDC sources its shared files from the repository root. Clocks
# are propagated in the written file, as on the routed layout.
if { $step == "mode" } {
  set mode $::env(IRB_HANDOFF_MODE)
  read_corner slow_1p08V_125C
  read_sdc constraints/irb_chip_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out/irb_chip_$mode.sdc
}

# ===========================================================================
# Corner views: parasitics and timing model
# ===========================================================================
if { $step == "corner" } {
  set corner $::env(IRB_HANDOFF_CORNER)
  set listing [open $work/liberty_$corner.txt w]
  puts $listing [join [read_corner $corner] "\n"]
  close $listing

  # Extraction
  # The kit's rules hold one nominal corner. As in sign-off, the slow and
  # fast corners scale every capacitance (IRB_HANDOFF_C_SCALE), which the
  # SPEF carries in its capacitance unit; resistances stay nominal.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(IRB_HANDOFF_RULES)
  write_spef $work/irb_chip_${corner}_nominal.spef
  source [file join [file dirname [info script]] spef_scale.tcl]
  write_scaled_spef $work/irb_chip_${corner}_nominal.spef $out/irb_chip_$corner.spef \
    $::env(IRB_HANDOFF_C_SCALE)
  file delete $work/irb_chip_${corner}_nominal.spef
  read_spef $out/irb_chip_$corner.spef

  # Model constraints
  # The functional mode's written SDC without driving cells, since
  # write_timing_model would count the clock port's driver into every arc,
  # and without the generated vout_clk, which the model writer turns into
  # arcs clocked by vout_clk itself. forwarded_clock.py then gives vout_clk
  # its arc from smp_clk.
  set source [open $out/irb_chip_func.sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set model_sdc $work/irb_chip_func_model_$corner.sdc
  set target [open $model_sdc w]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*set_driving_cell\s} $line] || [string match "*vout_clk*" $line] } {
      continue
    }
    puts $target $line
  }
  close $target
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # A source latency would be folded into every arc of the model
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name irb_chip_$corner -cell_name irb_chip $work/irb_chip_$corner.lib
}

# ===========================================================================
# Layout views: abstract and netlists
# ===========================================================================
# The netlists leave out cells without function: core and pad fill,
# corners and bond pads. Antenna diodes stay, since the SPEF holds their pins.
if { $step == "layout" } {
  write_abstract_lef -bloat_occupied_layers $out/irb_chip.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP}
           || [string match ENDCAP* [$master getType]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/irb_chip.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/irb_chip_pg.v
}

