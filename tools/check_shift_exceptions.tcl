# =============================================================================
# check_shift_exceptions.tcl    Shift hold false paths end at muxed-off D pins
# =============================================================================

# Hold false paths as the SDC sets them. The calls are recorded and not passed
# on to OpenSTA, so that the hold paths each one would remove can be found.
# Other calls go on by tailcall, because OpenSTA parses the calling frame to
# name the SDC line in its warnings.
set hold_exceptions {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  if {"-hold" in $args} {
    lappend ::hold_exceptions $args
    return
  }
  tailcall sdc_set_false_path {*}$args
}

set ::env(CHECK_MODE) shift
source [file join [file dirname [info script]] timing_session.tcl]

set misses 0

proc figure {name value} {
  puts [format "FIGURE %-34s %s" $name $value]
}

# -----------------------------------------------------------------------------
# Endpoint test
# -----------------------------------------------------------------------------
# An endpoint passes when it is the D pin of a kit scan flop whose SCE is held
# at 1. Every sg13g2_sdf* cell loads (SCE*SCD)+(SCE'*D), so D is then unused.
proc endpoint_fault {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name   [get_property $pin lib_pin_name]
  if {![string match sg13g2_sdf* $master]} {
    return "$name of $master, no scan flop"
  }
  if {$name ne "D"} {
    return "$name of $master"
  }
  set enable ""
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq "SCE"} {
      set enable $candidate
    }
  }
  if {$enable eq ""} {
    return "no SCE pin on $master"
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "1"} {
    return "SCE at $value"
  }
  return ""
}

# -----------------------------------------------------------------------------
# Endpoints of each exception
# -----------------------------------------------------------------------------
# Pins named by a lone -to count even where no path reaches them. Path ends
# are taken from the hold analysis, because only those lose a check.
set path_limit 1000000
set selection_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}

if {[llength $hold_exceptions] == 0} {
  puts "MISS $sdc sets no hold false path, so there is nothing to prove"
  incr misses
}

set index 0
foreach call $hold_exceptions {
  incr index
  set selection {}
  set named_pins {}
  set form {}
  for {set i 0} {$i < [llength $call]} {incr i} {
    set word [lindex $call $i]
    lappend form $word
    if {$word in $selection_options} {
      set objects [lindex $call [incr i]]
      lappend selection $word $objects
      lappend form "([llength $objects] objects)"
      if {$word in {-to -rise_to -fall_to}} {
        foreach object $objects {
          if {[sta::object_type $object] eq "Pin"} {
            lappend named_pins $object
          }
        }
      }
    }
  }

  set endpoints {}
  if {[llength $selection] == 2} {
    foreach pin $named_pins {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set paths [find_timing_paths {*}$selection -path_delay min -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $paths] >= $path_limit} {
    puts "MISS exception $index has $path_limit paths or more, so some endpoints may be left out"
    incr misses
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }

  set faults {}
  dict for {name pin} $endpoints {
    set fault [endpoint_fault $pin]
    if {$fault ne ""} {
      dict lappend faults $fault $name
    }
  }

  set exception_misses 0
  foreach fault [lsort [dict keys $faults]] {
    set names [lsort [dict get $faults $fault]]
    incr exception_misses [llength $names]
    foreach name [lrange $names 0 4] {
      puts "MISS exception $index: $name ($fault)"
    }
    if {[llength $names] > 5} {
      puts "MISS exception $index: [expr {[llength $names] - 5}] more endpoints with $fault"
    }
  }

  puts "Exception $index: set_false_path [join $form] has [llength $paths] hold path ends"
  figure "shift_hold_exception_${index}_endpoints" [dict size $endpoints]
  figure "shift_hold_exception_${index}_misses" $exception_misses
  if {[dict size $endpoints] == 0} {
    puts "MISS exception $index covers no endpoint"
    incr misses
  }
  incr misses $exception_misses
}

if {$misses > 0} {
  puts "check_shift_exceptions: FAIL ($misses misses, [file tail $sdc])"
  exit 1
}
puts "check_shift_exceptions: PASS ([llength $hold_exceptions] hold false paths, [file tail $sdc])"
