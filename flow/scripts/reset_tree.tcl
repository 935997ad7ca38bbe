# =============================================================================
# reset_tree.tcl    Buffer trees for the large reset nets
# =============================================================================

source [file join [file dirname [info script]] tree_cells.tcl]

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# Left to fanout repair, the core reset became chains of buf_1 repeaters
# with transitions up to 1.77 ns, 7.4 ns from the synchroniser to the
# farthest RESET_B pin, and it set the worst recovery slack (run 013). A
# register's recovery time at slow grows from 0.18 ns at a sharp reset edge
# to 2.08 ns at 1.26 ns, so the reset gets a tree of its own, built like
# the clock's leaves: eight loads to a buffer at their centre, each level
# with a wider span and a stronger cell, and a root beside the driver.
set reset_fanout  8
set reset_minimum 64
set reset_levels {
  sg13g2_buf_2   60
  sg13g2_buf_4  250
  sg13g2_buf_8  700
}
set reset_top  sg13g2_buf_16
set reset_root sg13g2_buf_16

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# Every net with more than reset_minimum RESET_B loads
set reset_nets {}
foreach reset_net [$::block getNets] {
  set reset_count 0
  foreach reset_iterm [$reset_net getITerms] {
    if {[[$reset_iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_count
    }
  }
  if {$reset_count > $reset_minimum} {
    lappend reset_nets $reset_net
  }
}

foreach reset_net $reset_nets {
  set reset_name  [$reset_net getName]
  set reset_loads [net_loads $reset_net]
  set reset_sinks [llength $reset_loads]
  set reset_level 0
  foreach {reset_master reset_span} $reset_levels {
    if {[llength $reset_loads] <= $reset_fanout} break
    set reset_loads [buffer_level $reset_net $reset_loads $reset_master ${reset_name}_tree_$reset_level $reset_fanout $reset_span SIGNAL]
    incr reset_level
  }
  while {[llength $reset_loads] > $reset_fanout} {
    set reset_loads [buffer_level $reset_net $reset_loads $reset_top ${reset_name}_tree_$reset_level $reset_fanout 100000 SIGNAL]
    incr reset_level
  }

  # The synchroniser's output gate is a small cell, so the root sits beside it
  foreach reset_iterm [$reset_net getITerms] {
    if {[$reset_iterm isOutputSignal]} {
      set reset_driver [$reset_iterm getInst]
    }
  }
  set reset_root_cell [add_cell $reset_root ${reset_name}_tree_root [$reset_driver getLocation]]
  drive $reset_root_cell $reset_loads ${reset_name}_tree_root SIGNAL
  [input_pin $reset_root_cell] connect $reset_net
  puts [format "Reset tree: %s, %d loads, %d levels below the root" $reset_name $reset_sinks $reset_level]
}
