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
