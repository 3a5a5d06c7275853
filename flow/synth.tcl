# ---------------------------------------------------------------------------
# synth.tcl  Flat Yosys synthesis with clock gates
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Kit cells the back end needs
# The test buffers carry the mode case analysis and the scan ports, and the
# supply pads have no signal pin, so none of them may be swept away.
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*
setattr -set keep 1 */u_mbist_mode_buf */u_scan_in_buf_* */u_scan_out_buf_*

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -run :fine -extra-map $kogge_stone
synth -top $::env(DESIGN_NAME) -run fine:check -extra-map $kogge_stone
chformal -remove
delete t:\$print
opt -purge

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Every gate's SCE pin joins the core side of the scan_en pad, so that shift
# clocks every register whatever the functional enables hold.
set gate $::env(IRB_CLOCK_GATE)
clockgate -pos $gate GATE:CLK:GCLK -min_net_size $::env(IRB_CLOCK_GATE_MIN)

set pad $::env(IRB_SCAN_ENABLE_PAD)
set top $::env(DESIGN_NAME)
set found [tee -q -s result.string select -list $top/$pad %co:+\[p2c\] $top/w:* %i]
set scan_enable [lindex [split [lindex [split [string trim $found] "\n"] 0] "/"] end]
if { ![string match "$top/*" $found] } {
  error "no net on $pad/p2c for the clock gates' SCE pins"
}
set gates [split [string trim [tee -q -s result.string select -list t:$gate]] "\n"]
foreach name $gates {
  set cell [lindex [split $name "/"] end]
  connect -port $cell SCE $scan_enable
}
puts "Clock gates: [llength $gates], SCE on $scan_enable"

# ---------------------------------------------------------------------------
# Register names
# ---------------------------------------------------------------------------
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# ---------------------------------------------------------------------------
# Technology mapping
# ---------------------------------------------------------------------------
dfflibmap -liberty [lindex $::env(LIB_FILES) 0] {*}$lib_dont_use_args
opt

setundef -zero

set period $::env(ABC_CLOCK_PERIOD_IN_PS)
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Logic cells as sign-off counts them: buffers, ties, macros and pads aside
proc count_cells { selection } {
  regexp {\d+} [tee -q -s result.string select -count {*}$selection] count
  return $count
}
set all_cells [count_cells {t:*}]
set logic_cells [count_cells {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d}]
set flops [count_cells {t:sg13g2_df* t:sg13g2_sdf* %u}]
set gates [count_cells "t:$gate"]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report [format "%-12s %8d" all_cells $all_cells]
puts $report [format "%-12s %8d" logic_cells $logic_cells]
puts $report [format "%-12s %8d" flops $flops]
puts $report [format "%-12s %8d" clock_gates $gates]
close $report
puts "logic_cells $logic_cells (flops $flops, clock gates $gates)"

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
