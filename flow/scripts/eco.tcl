# =============================================================================
# eco.tcl    Slew, capacitance and setup repair on the routed block
# =============================================================================

# The flow's last repair runs on global-route estimates. This step repairs
# what extraction shows on the routed block, with the sign-off parasitics of
# each corner. Without an estimate for the nets that it changes, the
# resizer falls back to wire-load models (EST-0027), which left weak buffers
# on long enable nets in run 006.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source flow/scripts/eco_parasitics.tcl

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers

# Run 009's reroute left four pins up to 6% over the slew limit
repair_design -slew_margin 20 -cap_margin 20

# Capacitance left by repair_design
# The resizer judges a net that it would buffer by its Steiner estimate, so
# a routed net that detours stays over the limit (seconds[11] in run 011,
# 310 fF against 300), and the reroute after the ECO adds a few percent
# (time_word[25] in run 012, 300 fF before it and 303 fF after). Each
# driver above 90% of its limit on the extraction gets a buffer beside it
# for all of its loads. An SRAM output takes 70%, because the message RAM's
# A_DOUT[61] went from 78% to 103% of its 64 fF in run 012.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 1000 -digits 4
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names {}
set rows  0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit cap]} continue
  incr rows
  set pin [get_pins -quiet $name]
  set share 0.9
  if {[llength $pin] == 1 && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set share 0.7
  }
  if {$cap > $share * $limit} {
    lappend names $name
  }
}
if {$rows == 0} {
  error "ECO: no capacitance check parsed"
}
set split 0
foreach name [lsort -unique $names] {
  if {[llength [get_ports -quiet $name]] > 0} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO: capacitance driver $name is not one pin"
  }
  if {[sta::is_clock $pin]} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set driver [sta::sta_to_db_pin $pin]
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cap_split_$split -net_name cap_split_${split}_net
  incr split
}
puts "ECO: $split capacitance splits"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.06 -setup_margin 0.05
detailed_placement
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
