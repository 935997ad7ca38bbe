# =============================================================================
# eco_upsize.tcl    Larger drivers for long wires near the slew limit
# =============================================================================

# The resizer judges a net by the slew at its driver, which a long wire
# hides: run 016 signed off 16 far pins up to 1.275 ns against the 1.0 ns
# data limit, behind wire and fanout buffers. On the extraction of the
# repaired and rerouted block, every plain buffer that drives a load above
# 80% of its limit gets a cell two sizes larger. A resized cell keeps its
# nets, so the reroute keeps their routes, where repeaters placed halfway
# along them left shorts that the router could not clear (run 017).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(UPSIZE_SPEF)
est::set_parasitics_src placement
remove_fillers

# Drivers over 80% of the limit. A driver that has no larger cell in the
# table (a register or a logic gate) gets a buf_8 beside it instead, once a
# load passes 90% of the limit: in run 021 a register's far load signed off
# at 1.049 ns against the 1.0 ns limit.
sta::redirect_string_begin
report_check_types -max_slew -max_count 2000 -digits 4
set report [sta::redirect_string_end]
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16}
set drivers {}
set isolated {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit slew]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [sta::is_clock $pin] || $slew <= 0.8 * $limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![dict exists $larger $master]} {
    if {$slew > 0.9 * $limit && ![string match sg13g2_buf_* $master]} {
      dict set isolated [get_full_name $driver] $slew
    } else {
      puts "ECO: [get_full_name $cell] ($master) left at [format %.3f $slew] ns"
    }
    continue
  }
  dict set drivers [get_full_name $cell] [dict get $larger $master]
}
if {$drivers eq "" && ![regexp {VIOLATED|MET} $report]} {
  error "ECO: no slew check parsed"
}
dict for {name master} $drivers {
  puts "ECO: long-wire driver $name to $master"
  replace_cell [get_cells $name] $master
}
puts "ECO: [dict size $drivers] long-wire drivers upsized"

# insert_buffer appends a number to the names it is given
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name slew} $isolated {
  set pin  [get_pins $name]
  set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$cell getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_drive -net_name eco_drive_net]
  puts "ECO: $name ([format %.3f $slew] ns at a load) drives its wire through [get_full_name $buffer]"
}

detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_eco_upsize.odb
