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
set halved {}
set halved_limit {}
set over 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit slew]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && ![sta::is_clock $pin] && $slew > $limit} {
    incr over
  }
  if {[llength $pin] != 1 || [sta::is_clock $pin] || $slew <= 0.8 * $limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {$slew > 0.9 * $limit && $master in {sg13g2_buf_8 sg13g2_buf_16}} {
    if {![dict exists $halved [get_full_name $cell]] || [dict get $halved [get_full_name $cell]] < $slew} {
      dict set halved [get_full_name $cell] $slew
      dict set halved_limit [get_full_name $cell] $limit
    }
    continue
  }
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
# The flow reroutes after this round only where a pin is over the limit
puts "ECO: $over pins over the slew limit"
set count_file [open $::env(RESULTS_DIR)/6_eco_upsize_over.txt w]
puts $count_file $over
close $count_file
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

# A buf_8 or buf_16 that drives a load above 90% of the limit drives a wire
# that a larger cell barely shortens: its loads are split in two by place,
# and a second buf_16 on the same input net beside it takes the half farther
# from it; the buffer itself becomes a buf_16. In run 022 the second round
# made fanout5377 a buf_16, and its net, about 600 um round
# u_demod.u_state0_ram and u_demod.u_message_ram, still signed off two loads
# at 1.032 and 1.002 ns against 1.0 ns. A buffer whose loads do not split
# is only upsized. A buffer with a single load over the limit gets a buf_8
# repeater on its route, which takes the load: in run 024 load_slew5496,
# made a buf_16 by the second round, still signed off its one load at
# 1.052 ns against 1.0 ns, at the end of a 528 fF route from north of the
# demodulator SRAMs round their west end to south of them, out to x 256 um.
# The repeater goes to the route's point farthest from both pins, which
# on a detour is near its middle and on a direct route is its middle. A
# repeater halfway between the pins (1172, 435 um) left the first half as
# long as before; one halfway to a load at 0.923 ns stood in the channel
# between two demodulator SRAMs, and its net shorted their Metal5 straps in
# seven places that the router could not clear.
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
set block [ord::get_db_block]
# A later round starts its numbers after the cells of the earlier rounds
set half_index 0
while {[$block findInst eco_half_$half_index] ne "NULL"} { incr half_index }
set repeat_index 0
while {[$block findInst eco_repeat_$repeat_index] ne "NULL"} { incr repeat_index }
dict for {name slew} $halved {
  set inst [$block findInst $name]
  set output {}
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    replace_cell [get_cells $name] sg13g2_buf_16
  }
  if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0 \
        && $slew > [dict get $halved_limit $name]} {
    lassign [$inst getLocation] bx by
    lassign [load_point [lindex $loads 0]] lx ly
    set place [list [expr {($bx + $lx) / 2}] [expr {($by + $ly) / 2}]]
    set wire [[$output getNet] getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set farthest -1
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] px py
        set reach [expr {min(abs($px - $bx) + abs($py - $by), abs($px - $lx) + abs($py - $ly))}]
        if {$reach > $farthest} {
          set farthest $reach
          set place [list $px $py]
        }
      }
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_repeat_$repeat_index]
    $repeater setLocation {*}$place
    $repeater setPlacementStatus PLACED
    set repeat_net [odb::dbNet_create $block eco_repeat_${repeat_index}_net]
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [$output getNet] }
      if {[$iterm isOutputSignal]} { $iterm connect $repeat_net }
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $repeat_net
    puts "ECO: $name ([format %.3f $slew] ns at a load) made a buf_16, its one load behind eco_repeat_$repeat_index at [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] um"
    incr repeat_index
    continue
  }
  if {[llength $loads] < 2 || [llength [[$output getNet] getBTerms]] > 0} {
    puts "ECO: $name ([format %.3f $slew] ns at a load) made a buf_16, [llength $loads] load"
    continue
  }
  # Two means, seeded by the two loads farthest apart
  set points {}
  foreach iterm $loads { lappend points [load_point $iterm] }
  set seeds {0 0}
  set widest -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$distance > $widest} {
        set widest $distance
        set seeds [list $i $j]
      }
    }
  }
  set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
  for {set round 0} {$round < 10} {incr round} {
    set sides {}
    set sums {{0 0 0} {0 0 0}}
    foreach point $points {
      lassign $point x y
      set costs {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend costs [expr {abs($x - $cx) + abs($y - $cy)}]
      }
      set side [expr {[lindex $costs 1] < [lindex $costs 0] ? 1 : 0}]
      lappend sides $side
      lassign [lindex $sums $side] sx sy count
      lset sums $side [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }
    for {set side 0} {$side < 2} {incr side} {
      lassign [lindex $sums $side] sx sy count
      if {$count > 0} {
        lset centres $side [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  # The side whose centre lies farther from the buffer moves to the new one
  lassign [$inst getLocation] bx by
  set far [expr {abs([lindex $centres 1 0] - $bx) + abs([lindex $centres 1 1] - $by) > \
                 abs([lindex $centres 0 0] - $bx) + abs([lindex $centres 0 1] - $by) ? 1 : 0}]
  set moved {}
  foreach iterm $loads side $sides {
    if {$side == $far} { lappend moved $iterm }
  }
  if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
    puts "ECO: $name ([format %.3f $slew] ns at a load) made a buf_16, its loads form one group"
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] eco_half_$half_index]
  $twin setLocation $bx $by
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block eco_half_${half_index}_net]
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [$input getNet] }
    if {[$iterm isOutputSignal]} { $iterm connect $twin_net }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "ECO: $name ([format %.3f $slew] ns at a load) shares its [llength $loads] loads with eco_half_$half_index, which takes [llength $moved]"
  incr half_index
}
global_connect

detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_eco_upsize.odb
