# =============================================================================
# eco_route.tcl    Full reroute of the repaired block
# =============================================================================

# Run 006 rerouted only the nets on moved cells, and its detailed router
# also ripped up the clock trunk, whose wiring rule doubles spacing. With no
# guide for those nets the trunk came back in pieces. Here every net gets a
# new guide and its wires are destroyed, so the router routes the whole
# block as in the flow's own detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_final.sdc
source flow/scripts/fastroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]

# SRAM pin diodes
# The ECO's legalisation can push the diode of an SRAM input across the
# SRAM. In run 023 sram_antenna_776, on the net of u_demod.u_state1_ram's
# A_DIN[41], stood above the SRAM, 70 um from its pin on the bottom edge,
# and the net, routed over the SRAM on Metal5, shorted the SRAM's supply
# straps in both reroutes. A diode that does not lie on the outer side of
# the edge that its SRAM input sits on is put back one row outside that
# edge and legalised there. The diodes of SRAM outputs stand at the gates
# that the outputs drive, and the rows at the SRAM pins are too full to
# bring every diode closer (tried on run 023: 735 diodes more than 20 um
# from their pins ended up to 287 um away).
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_diodes {}
foreach inst [$block getInsts] {
  if {![string match sram_antenna_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box  [$inst getBBox]
    set edge [$macro getBBox]
    set edges [list [expr {abs($pin_y - [$edge yMin])}] bottom [expr {abs($pin_y - [$edge yMax])}] top \
                    [expr {abs($pin_x - [$edge xMin])}] left [expr {abs($pin_x - [$edge xMax])}] right]
    set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $side {
      bottom { set outside [expr {[$box yMax] <= [$edge yMin]}] }
      top    { set outside [expr {[$box yMin] >= [$edge yMax]}] }
      left   { set outside [expr {[$box xMax] <= [$edge xMin]}] }
      right  { set outside [expr {[$box xMin] >= [$edge xMax]}] }
    }
    if {$outside} continue
    switch $side {
      bottom { $inst setLocation $pin_x [expr {[$edge yMin] - $row_height}] }
      top    { $inst setLocation $pin_x [$edge yMax] }
      left   { $inst setLocation [expr {[$edge xMin] - [[$inst getMaster] getWidth]}] $pin_y }
      right  { $inst setLocation [$edge xMax] $pin_y }
    }
    lappend moved_diodes [list $inst $iterm]
  }
}
if {[llength $moved_diodes] > 0} {
  detailed_placement
  foreach entry $moved_diodes {
    lassign $entry inst iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    puts [format "ECO: diode %s back beside %s/%s, %.1f um from it" [$inst getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]]
  }
}

# Hub sides
# With two hub cells, the branch chains that start south of the hubs share
# one hub net and the others the second. In run 023 the hubs split the
# branches by x, and the south-east chain, alone among the eastern half's
# northern chains, routed about 2,000 um round the FFT logic (0.570 ns at
# its first repeater at slow); run 022 had routed it beside the south-west
# chains on one net (0.309 ns). From run 024 the tree step assigns them so,
# and names the second hub clock_hub_north.
set south_hub [$block findInst clock_hub]
set north_hub [$block findInst clock_hub_east]
if {$south_hub ne "NULL" && $north_hub ne "NULL"} {
  lassign [$south_hub getLocation] hub_x hub_y
  set south_net [[$south_hub findITerm X] getNet]
  set north_net [[$north_hub findITerm X] getNet]
  set chains {}
  foreach net [list $south_net $north_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend chains $iterm $net
      }
    }
  }
  set moved 0
  foreach {iterm net} $chains {
    lassign [[$iterm getInst] getLocation] x y
    set target [expr {$y < $hub_y ? $south_net : $north_net}]
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  puts "ECO: $moved branch chains moved to the hub of their side"
}

global_route -congestion_iterations 30 -verbose

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO: wires of $destroyed nets destroyed"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Long rerouted nets can break antenna rules again. Each round starts from
# the checker's count: run 022 inserted three diodes in its first round and
# none in the next two, and each of those still cost a detailed route.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
# Any violation left is the sign-off antenna check's to report
puts "ECO: [check_antennas] antenna violations after $round rounds of repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
