# =============================================================================
# clock_phase.tcl    core_clk phases at the sinks and gate clock pins
# =============================================================================

# A report, not a check: the shortest high phase at the core_clk sinks and
# the longest high phase at the clock gates' CLK pins, from the rise and fall
# arrivals of one cycle with the reference at 50% duty. The gates' shortest
# low phase is the period less that longest high phase. Used to judge a tree
# on the placed or routed database before the switching simulation.
source [file join [file dirname [info script]] timing_session.tcl]

proc high_phase {pin} {
  expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}
}

# Register and SRAM clock pins, the clock mux itself left out
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"core_clk" ni $clocks || [string match u_clock.* [get_full_name $pin]]} continue
  lappend sinks [high_phase $pin]
}

# Gate clones and the gates they were cloned from
set gates {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "sg13g2_slgcp_1" || [string match u_clock.* [get_full_name $inst]]} continue
  lappend gates [high_phase [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]]
}

set period [get_property [get_clocks core_clk] period]
set sinks  [lsort -real $sinks]
set gates  [lsort -real $gates]
puts [format "FIGURE core_clk_sink_high_min_%s_ns  %.4f" $corner [lindex $sinks 0]]
puts [format "FIGURE core_clk_sink_high_max_%s_ns  %.4f" $corner [lindex $sinks end]]
puts [format "FIGURE core_clk_gate_low_min_%s_ns   %.4f" $corner [expr {$period - [lindex $gates end]}]]
puts [format "FIGURE core_clk_sinks_%s             %d" $corner [llength $sinks]]
puts [format "FIGURE core_clk_gates_%s             %d" $corner [llength $gates]]
