# =============================================================================
# unit_cells.tcl    Cell count of each unit, synthesised apart
# =============================================================================

yosys -import

set libraries $::env(LIB_FILES)
set dont_use  {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES) $::env(CLKGATE_MAP_FILE)
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Mapping as in the flow, without flattening
# -----------------------------------------------------------------------------
synth -top $::env(DESIGN_NAME) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $libraries 0] {*}$dont_use
opt

set constraints [open $::env(UNIT_CELLS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty [lindex $libraries 0] {*}$dont_use \
  -constr $::env(UNIT_CELLS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
tee -q -o $::env(UNIT_CELLS_DIR)/stat.json stat -json {*}$liberty_args

# The SystemVerilog front end names each module instance apart, after its
# path (record_store$harebell_sbp.u_store), so the local counts of a unit's
# modules add up to the unit's cells.
package require json
set file [open $::env(UNIT_CELLS_DIR)/stat.json]
set modules [dict get [json::json2dict [read $file]] modules]
close $file

dict for {module stat} $modules {
  set unit top
  regexp "$::env(DESIGN_NAME)\\.(u_\\w+)" [lindex [split $module \$] end] -> unit
  dict for {cell count} [dict get $stat num_cells_by_type] {
    if {[string match RM_* $cell]} continue
    dict incr cells $unit $count
    if {[string match sg13g2_buf_* $cell]} {
      dict incr buffers $unit $count
    }
    if {[string match sg13g2_df* $cell]} {
      dict incr flops $unit $count
    }
  }
}

set report [open $::env(UNIT_CELLS_DIR)/unit_cells.rpt w]
puts $report [format "%-14s %8s %8s %8s %8s" unit cells buffers "no buf" flops]
foreach unit [lsort [dict keys $cells]] {
  set buffered [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
  set registers [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $report [format "%-14s %8d %8d %8d %8d" $unit [dict get $cells $unit] $buffered \
    [expr {[dict get $cells $unit] - $buffered}] $registers]
}
close $report
