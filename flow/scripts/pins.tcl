# =============================================================================
# pins.tcl    Block pins by side, beside the logic they serve
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set keepout_left   [expr {double([$box xMin]) / $dbu}]
    set keepout_bottom [expr {double([$box yMin]) / $dbu}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(u_[a-z0-9]+_ram)} [$inst getName] -> name
    set box [$inst getBBox]
    set macro($name) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Pin rows
# -----------------------------------------------------------------------------
# Pins are spread evenly over a span of one edge, in the order given, on
# Metal2 for the north and south edges and Metal3 for the east and west.
# Centres sit on the routing tracks (0.48 um in x, 0.42 um in y).
proc place_pin_row {side names from to} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set ports {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $name [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    set found [lsort -dictionary $found]
    if {![llength $found]} {
      error "Pin placement: no port matches $name"
    }
    lappend ports {*}$found
  }

  set count [llength $ports]
  set pitch [expr {($to - $from) / $count}]
  if {$pitch < 1.44} {
    error "Pin placement: $count $side pins do not fit between $from and $to um"
  }

  if {$side in {north south}} {
    set layer Metal2
    set grid  0.48
    set size  {0.30 1.00}
  } else {
    set layer Metal3
    set grid  0.42
    set size  {1.00 0.30}
  }

  set position [expr {$from + $pitch / 2}]
  foreach port $ports {
    set along [expr {round($position / $grid) * $grid}]
    switch $side {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# -----------------------------------------------------------------------------
# West: samples, between the upper frame bank and the window RAM
# -----------------------------------------------------------------------------
set low  [lindex $macro(u_bank1_ram) 3]
set high [lindex $macro(u_window_ram) 1]
set middle [expr {($low + $high) / 2}]
place_pin_row west {smp_valid smp_i* smp_q*} [expr {$middle - 60}] [expr {$middle + 60}]

# -----------------------------------------------------------------------------
# North: APB after the power RAM, references beside the keep-out
# -----------------------------------------------------------------------------
set apb_start [expr {[lindex $macro(u_power_ram) 2] + 20}]
set clock_start [expr {$keepout_left - 30}]
place_pin_row north {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                     apb_prdata* apb_pready apb_pslverr} $apb_start [expr {$clock_start - 10}]
place_pin_row north {rst_n clk_red clk_pri} $clock_start [expr {$keepout_left - 1}]

# -----------------------------------------------------------------------------
# East: downlink, between the record store and the message RAM
# -----------------------------------------------------------------------------
set low  [lindex $macro(u_record_ram) 3]
set high [lindex $macro(u_message_ram) 1]
set middle [expr {($low + $high) / 2}]
place_pin_row east {dl_clk dl_rst_n dl_ready dl_valid dl_last dl_data*} \
  [expr {$middle - 60}] [expr {$middle + 60}]

# -----------------------------------------------------------------------------
# South: scan, PPS and interrupt, between the lower frame bank and the record store
# -----------------------------------------------------------------------------
set low  [expr {[lindex $macro(u_bank0_ram) 2] + 20}]
set high [expr {[lindex $macro(u_record_ram) 0] - 20}]
place_pin_row south {scan_clk scan_mode scan_en scan_in* scan_out* pps irq} $low $high
