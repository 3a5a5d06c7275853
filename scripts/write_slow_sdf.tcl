# ---------------------------------------------------------------------------
# write_slow_sdf.tcl  SDF of the final layout at the slow corner
# ---------------------------------------------------------------------------
# Run as: IRB_SDF_LIBS="..." IRB_SDF_ODB=DB IRB_SDF_SPEF=SPEF IRB_SDF_OUT=SDF
#         openroad -exit -no_init -threads N scripts/write_slow_sdf.tcl

# Libraries and design
foreach lib $::env(IRB_SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(IRB_SDF_ODB)

# Clocks, port drivers and loads of the mbist mode. The case analysis of
# the mode file is left out, because the simulation toggles the MBIST mode
# bit and every arc needs its delay. Derates are removed, so that the
# delays are the corner's own.
set ::irb_mode mbist
source constraints/irb_chip_clocks.sdc
unset_timing_derate
source constraints/irb_chip_ports.sdc

# Parasitics
read_spef $::env(IRB_SDF_SPEF)

# Worst setup slack within clk, and of the paths from the macros' read
# data, which the March uses at every read
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -from [get_clocks clk] -to [get_clocks clk]] 0]
puts [format "SLACK clk %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set read_data [get_pins -of_objects $macros -filter "direction == output"]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -through $read_data] 0]
puts [format "SLACK read_data %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]

write_sdf -no_timestamp -digits 4 $::env(IRB_SDF_OUT)
