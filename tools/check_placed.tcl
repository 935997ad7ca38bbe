# =============================================================================
# check_placed.tcl    Legal macros and connected supplies after placement
# =============================================================================

set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set misses 0

# -----------------------------------------------------------------------------
# Macros inside the core, apart and on the placement grid
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  puts "FAIL [llength $macros] macros placed, 9 expected"
  incr misses
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr misses
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL [$inst getName] lies outside the core"
    incr misses
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "FAIL [$inst getName] overlaps [$other getName]"
      incr misses
    }
  }
}

# Standard cells legal against rows and macros
if {[catch {check_placement} message]} {
  puts "FAIL check_placement: $message"
  incr misses
}

# -----------------------------------------------------------------------------
# Every supply pin on a supply net
# -----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL $unconnected supply pins unconnected"
  incr misses
}

if {$misses > 0} {
  puts "check_placed: FAIL ($misses misses)"
  exit 1
}
puts "check_placed: PASS ([llength $macros] macros, supplies connected)"
