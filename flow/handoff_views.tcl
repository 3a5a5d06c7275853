# ---------------------------------------------------------------------------
# handoff_views.tcl  Hand-off views of the final database
# ---------------------------------------------------------------------------

set step $::env(IRB_HANDOFF_STEP)
set out  $::env(IRB_HANDOFF_DIR)
set work $::env(IRB_HANDOFF_WORK)
if { $step ni {mode corner model layout} } {
  error "unknown hand-off step $step"
}

source [file join [file dirname [info script]] corner_liberty.tcl]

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
# Corner parasitics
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
}

# ===========================================================================
# Timing model of one mode at one corner
# ===========================================================================
if { $step == "model" } {
  set corner $::env(IRB_HANDOFF_CORNER)
  set mode $::env(IRB_HANDOFF_MODE)
  set model $::env(IRB_HANDOFF_MODEL)
  read_corner $corner
  read_spef $out/irb_chip_$corner.spef

  # Model constraints
  # The mode's written SDC without driving cells, since
  # write_timing_model would count the clock port's driver into every arc,
  # and without the generated vout_clk, which the model writer turns into
  # arcs clocked by vout_clk itself. forwarded_clock.py then gives vout_clk
  # its arc from smp_clk. Port delays are left out too, since the model
  # writer sets them aside and the input margins below need the ports free.
  set source [open $out/irb_chip_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set model_sdc $work/${model}_model.sdc
  set target [open $model_sdc w]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]
         || [string match "*vout_clk*" $line] } {
      continue
    }
    puts $target $line
  }
  close $target
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # A source latency would be folded into every arc of the model
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name $model -cell_name irb_chip $work/$model.lib

  # Input margins with OCV
  # write_timing_model also sets the SDC's derates aside, so its setup and
  # hold margins of the inputs lack them. They are measured again here with
  # the derates in force, and model_ocv.py writes them into the model. With
  # the derates taken out, these margins equal the model writer's to 0.01 ps.
  source [file join [file dirname [info script]] input_margins.tcl]
  set margins [open $work/${model}_ocv.tsv w]
  foreach row [input_margins [data_inputs]] {
    puts $margins [join $row "\t"]
  }
  close $margins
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

