# =============================================================================
# cts_repair.tcl    SRAM clock schedule and timing repair on the tree
# =============================================================================

# Every clock pin keeps a net. In run 011 the tree builder dropped a gate
# clone that shared its pin location with another, and the block was routed
# with one channel word unclocked.
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "Clock tree: [llength $unclocked] clock pins left without a net, first [lrange $unclocked 0 4]"
}

# With CLOCK_GATE_DRIVERS at 1 each gate clone drives an inverter pair, which
# holds its rise and fall balance only on a short net from the gate. The
# registers around the gates leave about 2% of the sites free, and the
# legaliser put the pairs of run 014 up to 78 um from their gates; trading
# places with nearby logic (run 019's first trials) still left a tenth of
# them over 36 um away, and those lost as much as a gate alone. Each gate
# and its pair are therefore set side by side in the gate's row, or in the
# nearest row within four that has room within 40 um, and held there
# (LOCKED) for the rest of the flow. The legaliser then moves the logic
# that was in their way, and repair after the tree times it.
proc place_triples {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  # Fixed cells and held triples, per row
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Macros and blockages with their halo (tree_cells.tcl)
  set macros $::blocked
  set placed 0
  set moved_gates 0
  set failed {}
  set triples {}
  foreach inst [$block getInsts] {
    if {![string match *_duty_a [$inst getName]]} continue
    set b [$block findInst [string range [$inst getName] 0 end-1]b]
    set gate ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    lassign [$gate getLocation] gx gy
    set wg [[$gate getMaster] getWidth]
    set wa [[$inst getMaster] getWidth]
    set wb [[$b getMaster] getWidth]
    set width [expr {$wg + $wa + $wb}]
    set height [[$gate getMaster] getHeight]
    set best ""
    foreach r {0 1 -1 2 -2 3 -3 4 -4} {
      set y [expr {$gy + $r * $height}]
      if {![dict exists $rows $y]} continue
      if {$best ne "" && abs($r) * $height >= [lindex $best 0]} break
      set segments [dict get $rows $y]
      set row_orient [lindex $segments 0 2]
      set row_taken [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      for {set step 0} {$step <= 40 * [$block getDbUnitsPerMicron] / $site} {incr step} {
        set cost [expr {$step * $site + abs($r) * $height}]
        if {$best ne "" && $cost >= [lindex $best 0]} break
        set hit ""
        foreach sign {-1 1} {
          set x0 [expr {$gx + $sign * $step * $site}]
          set x1 [expr {$x0 + $width}]
          set inside 0
          foreach segment $segments {
            if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} { set inside 1; break }
          }
          if {!$inside} continue
          set clash 0
          foreach interval $row_taken {
            lassign $interval t0 t1
            if {$x0 < $t1 && $x1 > $t0} { set clash 1; break }
          }
          if {!$clash} {
            foreach m $macros {
              lassign $m m0 n0 m1 n1
              if {$x0 < $m1 && $x1 > $m0 && $y < $n1 && $y + $height > $n0} { set clash 1; break }
            }
          }
          if {!$clash} { set hit $x0; break }
        }
        if {$hit ne ""} { set best [list $cost $hit $y $row_orient]; break }
      }
    }
    set found ""
    if {$best ne ""} { lassign $best cost found found_y orient }
    if {$found eq ""} { lappend failed [$gate getName]; continue }
    if {$found != $gx || $found_y != $gy} { incr moved_gates }
    foreach cell [list $gate $inst $b] offset [list 0 $wg [expr {$wg + $wa}]] {
      $cell setOrient $orient
      $cell setLocation [expr {$found + $offset}] $found_y
      $cell setPlacementStatus LOCKED
    }
    dict lappend taken $found_y [list $found [expr {$found + $width}]]
    lappend triples $gate $inst $b
    incr placed
  }
  puts [format "Gate triples: %d held beside their gates, %d gates moved, %d without room (%s)" $placed $moved_gates [llength $failed] [lrange $failed 0 4]]
  return $triples
}

if {[info exists ::env(CLOCK_GATE_DRIVERS)] && $::env(CLOCK_GATE_DRIVERS) == 1} {
  set ::gate_triples [place_triples]
  detailed_placement
  set distances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_duty_a [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    lassign [$gate getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    lappend distances [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set distances [lsort -real $distances]
  puts [format "FIGURE gate_inverter_distance_um median %.1f p90 %.1f max %.1f" [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {[llength $distances] * 9 / 10}]] [lindex $distances end]]
}

# -----------------------------------------------------------------------------
# Root lead
# -----------------------------------------------------------------------------
# An sg13g2_inv_4 and an sg13g2_inv_2 lead the root, chosen for the duty
# cycle. The tree's sinks lose high phase from placement to the routed block
# (16 ps at slow in run 022, 14 in run 023), the gates' low phase less
# (none in run 022, 5 ps in run 023). On
# run 023's placed two-hub tree the sinks' shortest high phase and the
# gates' shortest low phase read at slow:
#
#   lead                          sinks high   gates low
#   none                          4.340 ns     4.284 ns
#   buf_8 (to run 022)            4.330        4.295
#   buf_2                         4.305        4.320
#   inv_4, inv_4 (legalised)      4.326        4.298
#   inv_2, inv_4 (legalised)      4.322        4.303
#   inv_4, inv_2 (legalised)      4.316        4.308
#
# and inv_2, inv_4 read 4.339 and 4.303 ns at typical, 4.336 and 4.321 at
# fast. Run 023 built inv_2, inv_4 and its routed block read 4.308 ns at
# the sinks and 4.298 ns at the gates at slow; inv_4, inv_2 moves about
# 5 ps of placed margin from the sinks to the gates, which lose less of it
# in routing.
# The pair goes in after the tree builder, whose inverter repair ahead of it
# would clone the first inverter onto the held combining net.
set block      [ord::get_db_block]
set root       [$block findInst clock_root]
set root_input [$root findITerm A]
set core_net   [$root_input getNet]
lassign [$root getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$core_net setDoNotTouch 0
$root_input disconnect
set source $core_net
foreach index {1 2} master {sg13g2_inv_4 sg13g2_inv_2} {
  set lead [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_root_lead_$index]
  $lead setLocation $x [expr {$y + 2 * $index * $row_height}]
  $lead setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block clock_root_lead_${index}_net]
  $lead_net setSigType CLOCK
  [$lead findITerm A] connect $source
  [$lead findITerm Y] connect $lead_net
  set source $lead_net
}
$root_input connect $source
$core_net setDoNotTouch 1

# Scan clock balance between the trees, ahead of the port budgets that
# follow the trees' mean arrivals
set_propagated_clock [all_clocks]
source flow/scripts/clock_tree_balance.tcl

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again with propagated clocks. SDC_FILE is gone by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_max_fanout 8 [current_design]
estimate_parasitics -placement

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc load_count {net} {
  return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# -----------------------------------------------------------------------------
# Clock fanout
# -----------------------------------------------------------------------------
# The tree builder's first buffer under a tap can drive 16 or 32 buffers,
# over the kit's fanout limit of eight. Such a driver is cloned once for
# every further group of eight loads, each clone at its group's centre, so
# that no level is added and the loads keep their delay.
set clock_fanout 8
set split_count  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $clock_fanout} continue

  set input_net [[$driver findITerm A] getNet]
  set groups    [split_groups $loads $clock_fanout 100000]
  lassign [centre [lindex $groups 0]] x y
  $driver setLocation {*}[free_point $x $y]
  set index 1
  foreach group [lrange $groups 1 end] {
    set clone [add_cell [[$driver getMaster] getName] [$driver getName]_split_$index [centre $group]]
    [$clone findITerm A] connect $input_net
    drive $clone $group [$net getName]_split_$index
    incr index
    incr split_count
  }
  if {[load_count $input_net] > $clock_fanout} {
    puts "WARNING: [$input_net getName] drives [load_count $input_net] clock loads after the split"
  }
}
puts "FIGURE clock_fanout_clones $split_count"

# -----------------------------------------------------------------------------
# SRAM clock schedule
# -----------------------------------------------------------------------------
# Each SRAM clock buffer is tried on its own net and on up to three nets
# above it, and is left where its SRAM is clocked closest to sram_lead ns
# ahead of the mean flop arrival without leaving the skew window below the
# latest flop. Only the leaves' cell is used (buf_4, or buf_2 with
# CLOCK_GATE_DRIVERS at 1): buf_1 and the delay cells fall 20 to 60 ps
# slower than they rise, which shortens the SRAM's low clock phase below
# the 4.3 ns that the mode switch must keep. The trunk, which carries
# a wiring rule, and nets that already drive eight loads are never tapped.
# The window leaves room below the 0.6 ns limit for the growth of skew from
# placement to extraction (0.483 to 0.539 ns on run 010, window 0.45).
# The hook runs inside a procedure, so the two bounds are global.
set sram_lead    0.2
set skew_window  0.40
set sram_buffers [expr {[info exists ::env(CLOCK_GATE_DRIVERS)] && $::env(CLOCK_GATE_DRIVERS) == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]

set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"core_clk" in $clocks && ![string match "*/A_CLK" [get_full_name $pin]]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set mean     [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set ::sram_target   [expr {$mean - $sram_lead}]
set ::sram_earliest [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $skew_window}]

proc schedule_error {clock_pin} {
  set time [arrival $clock_pin]
  if {$time < $::sram_earliest} {
    return [expr {1.0 + $::sram_earliest - $time}]
  }
  return [expr {abs($time - $::sram_target)}]
}

proc place_sram_buffer {buffer net master} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}

set candidates {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro findITerm A_CLK]
  set buffer    [driver_of [$clock_pin getNet]]
  set net       [[$buffer findITerm A] getNet]
  set nets      [list $net]
  for {set level 0} {$level < 3} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} break
    if {[load_count $net] >= 8} continue
    lappend nets $net
  }
  dict set candidates $buffer [list $macro $clock_pin $nets]
}

# Every SRAM is moved at once for each level, so that the timing is updated
# four times in all
set trials {}
for {set level 0} {$level < 4} {incr level} {
  foreach master $sram_buffers {
    dict for {buffer candidate} $candidates {
      lassign $candidate macro clock_pin nets
      place_sram_buffer $buffer [lindex $nets [expr {min($level, [llength $nets] - 1)}]] $master
    }
    estimate_parasitics -placement
    dict for {buffer candidate} $candidates {
      lassign $candidate macro clock_pin nets
      dict lappend trials $buffer [list [schedule_error $clock_pin] [[$buffer findITerm A] getNet] $master]
    }
  }
}

# Two SRAMs may choose the same net, so a choice that would give it a ninth
# load falls to the next best
dict for {buffer candidate} $candidates {
  foreach trial [lsort -real -index 0 [dict get $trials $buffer]] {
    lassign $trial error net master
    if {$net eq [[$buffer findITerm A] getNet] || [load_count $net] < 8} break
  }
  place_sram_buffer $buffer $net $master
}
estimate_parasitics -placement
dict for {buffer candidate} $candidates {
  lassign $candidate macro clock_pin nets
  puts [format "FIGURE sram_offset_%s_ns %.3f (%s on %s)" [$macro getName] [expr {[arrival $clock_pin] - $mean}] \
    [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The gate clones share their enables, which now have hundreds of loads
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

# Repair buffers and clock cells join the supply nets here
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "FIGURE cts_setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE cts_hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "FIGURE cts_setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# High phase of core_clk at every sink, from the rise and fall arrivals of
# one cycle, against the reference's half period
set high_phases {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"core_clk" in $clocks} {
    lappend high_phases [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  }
}
puts [format "FIGURE cts_core_clk_high_min_ns %.4f" [tcl::mathfunc::min {*}$high_phases]]
puts [format "FIGURE cts_core_clk_high_max_ns %.4f" [tcl::mathfunc::max {*}$high_phases]]
