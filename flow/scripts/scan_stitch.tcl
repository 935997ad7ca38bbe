# =============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# =============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# -----------------------------------------------------------------------------
# Net helpers
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The tree that clocks a register is named by the first cell up its clock
# net that is neither a buffer, an inverter nor a clock gate: the combining
# cell of core_clk, or the test mux of a reference, pclk or dl_clk.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [$source getName]
    }
  }
  return none
}

# -----------------------------------------------------------------------------
# Scan flops by clock tree
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend flops $inst
    set root($inst) [clock_root $inst]
    incr members($root($inst))
  }
}
set core_root [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get members]] 0]

# A synchroniser's first stage is kept right in front of its second stage, so
# that its output reaches only that register, even in shift.
set paired {}
foreach inst $flops {
  if {![string match "*first_stage*" [$inst getName]]} continue
  set second NULL
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists root($next)] && $root($next) eq $root($inst)} {
      set second $next
    }
  }
  if {$second eq "NULL"} {
    error "Scan stitch: no second stage after [$inst getName]"
  }
  set partner($inst) $second
  lappend paired $second
}

set units {}
foreach inst $flops {
  if {$inst in $paired} continue
  set members_of_unit [expr {[info exists partner($inst)] ? [list $inst $partner($inst)] : [list $inst]}]
  lassign [$inst getLocation] x y
  lappend units [list $x $y $root($inst) $members_of_unit]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The die is cut into upright strips of equal register count, one chain each.
# Each tree in a strip is visited north along its west half and south along
# its east half, so that a chain starts and ends at the south edge.
proc serpentine {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  return [concat $west $east]
}

# A chain starts and ends on core_clk registers, against which the scan
# ports are timed in PRI and RED. The PRI, RED, pclk and dl_clk registers of
# its strip are visited at the turn of the core_clk run, and every hop
# between trees is a crossing that the constraints already bound.
set leading_trees {*u_pri_test_mux* *u_red_test_mux* *u_apb_test_mux*}
set inner_trees   {*u_downlink_test_mux*}
foreach tree [array names members] {
  set known [expr {$tree eq $core_root}]
  foreach pattern [concat $leading_trees $inner_trees] {
    incr known [string match $pattern $tree]
  }
  if {!$known} {
    error "Scan stitch: no place in the chain order for the tree at $tree"
  }
}

proc tree_units {strip patterns} {
  set found {}
  foreach pattern $patterns {
    foreach unit $strip {
      if {[string match $pattern [lindex $unit 2]]} {
        lappend found $unit
      }
    }
  }
  return $found
}

set units [lsort -integer -index 0 $units]
set total [llength $flops]
set strips {}
set strip {}
set count 0
foreach unit $units {
  lappend strip $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= ([llength $strips] + 1) * $total / double($chains) && [llength $strips] < $chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

set tie_low       sg13g2_tielo
set and_master    [[ord::get_db] findMaster sg13g2_and2_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master    [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# scan_mode behind its port buffer where there is one
set scan_mode [[$block findBTerm scan_mode] getNet]
set loads [$scan_mode getITerms]
if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
  set scan_mode [output_net [[lindex $loads 0] getInst] X scan_mode_buffered]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  set core [serpentine [lsearch -all -inline -exact -index 2 $strip $core_root]]
  if {![llength $core]} {
    error "Scan stitch: chain $chain has no register on core_clk to end on"
  }
  set turn [expr {[llength $core] / 2}]
  set order [lrange $core 0 [expr {$turn - 1}]]
  foreach pattern $leading_trees {
    lappend order {*}[serpentine [tree_units $strip [list $pattern]]]
  }
  lappend order {*}[serpentine [tree_units $strip $inner_trees]]
  lappend order {*}[lrange $core $turn end]

  # Scan input, behind its port buffer where there is one
  set port [$block findBTerm "scan_in\[$chain\]"]
  set data [$port getNet]
  set loads [$data getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
    set data [output_net [[lindex $loads 0] getInst] X "scan_in_$chain"]
  }

  set length 0
  set lockups 0
  set previous NULL
  set trees {}
  foreach unit $order {
    set tree [lindex $unit 2]
    if {$previous ne "NULL" && $tree ne $root($previous)} {
      # Lockup latch on the tree that launches, open while its clock is low
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "scan_tie_${chain}_$lockups"]
      $latch setLocation {*}[$previous getLocation]
      $tie setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI "scan_tie_${chain}_${lockups}_high"]
      set data [output_net $latch Q "${name}_q"]
      incr lockups
    }
    if {$tree ni $trees} {
      lappend trees $tree
    }
    foreach inst [lindex $unit 3] {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $data
      set data [output_net $inst Q "scan_chain_${chain}_$length"]
      set previous $inst
      incr length
    }
  }

  # The chain's last register may have no reset, so the port is gated with
  # scan_mode and stays low in service, as the RTL ties it
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $scan_mode
  set data [output_net $gate X "scan_out_gated_$chain"]

  # Scan output through the port's buffer. The flow buffers no port that a
  # constant drives, so such a port gets a buffer here. The constant that
  # held the port low is removed.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$port getNet]]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X"} {
    set input [[$driver getInst] findITerm A]
    set held [$input getNet]
    $input disconnect
    $input connect $data
  } else {
    set held [$port getNet]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 10000)}] \
                        [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 10000)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $data
    $port connect [output_net $buffer X "scan_out_buffered_$chain"]
  }
  if {$held ne "NULL"} {
    set source [net_driver $held]
    if {[llength [$held getITerms]] <= 1 && [llength [$held getBTerms]] == 0} {
      if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq $tie_low} {
        odb::dbInst_destroy [$source getInst]
      }
      odb::dbNet_destroy $held
    }
  }

  puts $report [format "chain %d  registers %5d  lockups %d  trees %s  last %s" \
    $chain $length $lockups $trees [$previous getName]]
  puts [format "Scan stitch: chain %d, %d registers, %d lockup latches" $chain $length $lockups]
}
close $report

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] reset_tree.tcl]
