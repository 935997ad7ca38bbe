# =============================================================================
# tree_cells.tcl    Grouping and placement of buffer trees
# =============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Centre of the bounding box of the cells on the pins
proc spread_centre {iterms} {
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Pins are cut along the longer side of their spread, in proportion to the
# number of groups each half will hold, until no group holds more than size
# pins or spreads wider than span um
proc split_groups {iterms size span} {
  set count [llength $iterms]
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[pin_point $iterm] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span * $::dbu)} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]

  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first  [expr {$count * ($groups / 2) / $groups}]
  set lower  [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 2}]
  set upper  [lmap point [lrange $points $first end] {lindex $point 2}]
  return [concat [split_groups $lower $size $span] [split_groups $upper $size $span]]
}

# Macros and the keep-out, with a halo, take no clock cells
set ::blocked {}
set halo [expr {10 * $::dbu}]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_point {x y} {
  set core [$::block getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::blocked {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      foreach exit [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $exit exit_x exit_y
        if {$exit_x < [$core xMin] || $exit_x > [$core xMax] || $exit_y < [$core yMin] || $exit_y > [$core yMax]} continue
        set distance [expr {abs($exit_x - $x) + abs($exit_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $exit_x $exit_y]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# The tree builder keys its sinks by pin location, and in run 011 it dropped
# a gate clone that stood exactly on another one, so a cell placed on a taken
# point moves along by one site
set ::site_width  [[[lindex [$::block getRows] 0] getSite] getWidth]
set ::used_points {}

proc add_cell {master name point} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [free_point {*}$point] x y
  while {[dict exists $::used_points "$x $y"]} {
    incr x $::site_width
  }
  dict set ::used_points "$x $y" 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A net is named after its driver. Netlist readers refuse a net and a cell
# of one name, so such a net takes a suffix.
proc drive {inst loads name {type CLOCK}} {
  if {[$::block findInst $name] ne "NULL"} {
    append name _net
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  [output_pin $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# One buffer for every group of loads, placed at the centre of its group,
# with its input left on net; returns the buffer inputs
proc buffer_level {net loads master name size span {type CLOCK}} {
  set inputs {}
  set index 0
  foreach group [split_groups $loads $size $span] {
    set buffer [add_cell $master ${name}_$index [centre $group]]
    drive $buffer $group ${name}_$index $type
    [input_pin $buffer] connect $net
    lappend inputs [input_pin $buffer]
    incr index
  }
  return $inputs
}

# Number of macros, with their halo, that an upright or level segment crosses
proc crossings {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count 0
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      incr count
    }
  }
  return $count
}

# Corner of the L-shaped path between two points that crosses fewer macros.
# Clock nets route on Metal4 and Metal5, and Metal4 cannot cross an SRAM, so
# a path over one detours to its end.
proc path_corner {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set best {}
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set count [expr {[crossings $start $corner] + [crossings $corner $end]}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $corner]
    }
  }
  return [lindex $best 1]
}

# Repeaters every spacing um along that L-shaped path, or a given number of
# them evenly spaced, the last one at the end point; returns the last
# repeater and the nets of the chain
proc repeater_chain {net start end spacing master name {stages 0}} {
  set corner [path_corner $start $end]
  lassign $start x0 y0
  lassign $corner xc yc
  lassign $end x1 y1
  set first  [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  if {$stages == 0} {
    set stages [expr {max(1, int(ceil($length / double($::dbu) / $spacing)))}]
  }
  set chain_nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $first && $first > 0} {
      set fraction [expr {$distance / double($first)}]
      set point [list [expr {round($x0 + ($xc - $x0) * $fraction)}] [expr {round($y0 + ($yc - $y0) * $fraction)}]]
    } else {
      set fraction [expr {($distance - $first) / double(max(1, $length - $first))}]
      set point [list [expr {round($xc + ($x1 - $xc) * $fraction)}] [expr {round($yc + ($y1 - $yc) * $fraction)}]]
    }
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set inst [add_cell $master $name$suffix $point]
    [input_pin $inst] connect $net
    lappend chain_nets $net
    if {$stage < $stages} {
      set net [drive $inst {} $name$suffix]
    }
  }
  return [list $inst $chain_nets]
}

# Repeaters that a path of this length needs
proc chain_stages {start end spacing} {
  set corner [path_corner $start $end]
  set length 0
  foreach {from to} [list $start $corner $corner $end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return [expr {max(1, int(ceil($length / double($::dbu) / $spacing)))}]
}
