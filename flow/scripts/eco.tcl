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

# Clock buffers near the clock-path limit
# repair_design leaves clock nets alone, and OpenSTA's slew report holds
# clock pins to the data limit, so the clock-path limit is read from the
# constraints. A clock pin whose slew passes 85% of it gets the next larger
# cell for the plain buffer that drives its net. The trunk, which carries a
# wiring rule, keeps its cells, which were chosen for their duty balance. In
# run 016 the scan_clk repeaters (buf_4, 500 um apart) reached 0.348 ns
# against 0.30 ns in shift at slow.
set clock_limits {}
set sdc_file [open $::env(RESULTS_DIR)/6_final.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+)} $line -> value]} {
    lappend clock_limits $value
  }
}
close $sdc_file
if {$clock_limits eq ""} {
  error "ECO: no clock-path transition limit in 6_final.sdc"
}
set clock_limit [tcl::mathfunc::min {*}$clock_limits]

set larger  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.85 * $clock_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || ![dict exists $larger [[$inst getMaster] getName]]} continue
  if {[[[sta::sta_to_db_pin $driver] getNet] getNonDefaultRule] ne "NULL"} continue
  dict set drivers [get_full_name $cell] [dict get $larger [[$inst getMaster] getName]]
}
dict for {name master} $drivers {
  puts "ECO: clock driver $name to $master"
  replace_cell [get_cells $name] $master
}
puts "ECO: [dict size $drivers] clock drivers upsized against [format %.3f $clock_limit] ns"

# Downlink tree in shift
# In shift every tree carries scan_clk, which reaches the downlink test mux
# about 1.3 ns before the core_clk test muxes, and the dl_clk registers ran
# 1.46 ns ahead of the mean port register against sign-off's 1.2 ns (run
# 016). A delay cell on the mux's scan_clk input moves that tree in shift
# alone. The mux is held, so its flag is lifted while it is wired.
set mux        [$block findInst u_clock.u_downlink_test_mux.u_cell]
set scan_input NULL
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} continue
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match clock_scan* [[$other getInst] getName]]} {
      set scan_input $iterm
    }
  }
}
if {$scan_input eq "NULL"} {
  error "ECO: no scan_clk input found on the downlink test mux"
}
set scan_net [$scan_input getNet]
set delay    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] scan_downlink_delay]
$delay setLocation {*}[$mux getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block scan_downlink_delayed]
$delayed setSigType CLOCK
$mux setDoNotTouch 0
$scan_input disconnect
$scan_input connect $delayed
$mux setDoNotTouch 1
[$delay findITerm A] connect $scan_net
[$delay findITerm X] connect $delayed
puts "ECO: scan_clk to the downlink test mux delayed by [[$delay getMaster] getName]"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.06 -setup_margin 0.05
detailed_placement
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
