# =============================================================================
# clock_tree.tcl    core_clk root, trunk, leaf drivers and gate clones
# =============================================================================

# -----------------------------------------------------------------------------
# Cells and groups
# -----------------------------------------------------------------------------
# Groups of eight meet the kit's fanout limit. Repeaters and spans are in um.
#
# The cells are chosen by their rise and fall delays at their own load, so
# that the tree keeps the reference's duty cycle (the specification's clock
# section gives the Liberty figures). At slow, a lightly loaded buf_8 or
# buf_16 falls about 8 ps slower than it rises, which lengthens the high
# phase; a buf_4 at a leaf's load takes 20 to 24 ps from it, a buf_2 about
# 0 to 2 ps, and a gate clone 22 ps plus about 0.7 ps per fF. By default
# (CLOCK_GATE_DRIVERS at 0) the leaves are buf_4, which matches the gate
# clones' loss: the tree of runs 016 and 018, with a buf_16 root in place of
# their buf_8 since run 019's trial j. With CLOCK_GATE_DRIVERS at 1 (run
# 019's trial g, run 020) the leaves are buf_2 and each gate clone drives an
# inverter pair that gives back most of the gate's loss.
set ::gate_drivers [expr {[info exists ::env(CLOCK_GATE_DRIVERS)] && $::env(CLOCK_GATE_DRIVERS) == 1}]
set trunk_buffer      sg13g2_buf_16
set root_buffer       sg13g2_buf_8
set core_root_buffer  sg13g2_buf_16
set leaf_buffer       [expr {$::gate_drivers ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
set local_buffer      sg13g2_buf_4
set repeater_spacing  500
set group_size        8
set group_span        60

source [file join [file dirname [info script]] tree_cells.tcl]

# -----------------------------------------------------------------------------
# Clock mux cells
# -----------------------------------------------------------------------------
# Placement holds every u_clock cell with dont_touch, which also refuses any
# change to the nets on their pins. The flag is lifted while the tree is
# wired and set again at the end.
set clock_cells {}
foreach inst [$::block getInsts] {
  if {[string match "u_clock.*" [$inst getName]]} {
    lappend clock_cells $inst
    $inst setDoNotTouch 0
  }
}

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------
# The resizer cannot buffer a net with a dont_touch load, so scan_clk is
# carried from its south pin to the test muxes by repeaters placed here
set scan_port [$::block findBTerm scan_clk]
set scan_net  [$scan_port getNet]
set scan_box  [$scan_port getBBox]
set scan_pin  [list [$scan_box xCenter] [expr {[$scan_box yMax] + 10 * $::dbu}]]
set scan_loads [net_loads $scan_net]
foreach iterm $scan_loads {
  $iterm disconnect
}
set index 0
foreach group [split_groups $scan_loads 3 $repeater_spacing] {
  set name clock_scan_$index
  lassign [repeater_chain $scan_net $scan_pin [centre $group] $repeater_spacing $local_buffer $name] repeater
  drive $repeater $group $name
  incr index
}

# -----------------------------------------------------------------------------
# Test mux selects
# -----------------------------------------------------------------------------
# For the same reason each test mux select gets a buffer beside it. In run
# 021 the scan_mode wire to the pclk mux ran 840 um from a placement repair
# buffer, and the global route step's repair stopped with RSZ-3006 on it.
foreach mux {u_pri_test_mux u_red_test_mux u_apb_test_mux u_downlink_test_mux} {
  set select [[$::block findInst u_clock.$mux.u_cell] findITerm S]
  set net    [$select getNet]
  set buffer [add_cell $local_buffer scan_select_$mux [[$select getInst] getLocation]]
  drive $buffer [list $select] scan_select_$mux SIGNAL
  [input_pin $buffer] connect $net
}

# -----------------------------------------------------------------------------
# Reference side and port clocks
# -----------------------------------------------------------------------------
# Only the gate stays on each reference test mux output. The synchronisers
# and lockup latches move behind their own buffers, so the mux path carries
# one load.
foreach reference {pri red} {
  set gate_clock [[$::block findInst u_clock.u_${reference}_gate.u_cell] findITerm CLK]
  set loads [lsearch -all -inline -not -exact [net_loads [$gate_clock getNet]] $gate_clock]
  buffer_level [$gate_clock getNet] $loads $local_buffer clock_${reference}_sync $group_size $group_span
}

# pclk and dl_clk serve compact regions and get small trees of their own,
# level by level, until the test mux drives no more than one group. A root
# buffer beside the mux then drives that group, because the delay cells
# that the post-tree step puts after the mux are weak, and in run 013 the
# last one drove the top level with a 0.50 ns transition.
foreach {port mux} {pclk u_apb_test_mux dl_clk u_downlink_test_mux} {
  set output [[$::block findInst u_clock.$mux.u_cell] findITerm X]
  set net    [$output getNet]
  set loads  [net_loads $net]
  set span   $group_span
  set level  0
  while {[llength $loads] > $group_size} {
    set loads [buffer_level $net $loads $local_buffer clock_${port}_$level $group_size $span]
    set span  [expr {2 * $repeater_spacing}]
    incr level
  }
  set port_root [add_cell $root_buffer clock_${port}_root [[$output getInst] getLocation]]
  drive $port_root $loads clock_${port}_root
  [input_pin $port_root] connect $net
}

# -----------------------------------------------------------------------------
# Sinks of core_clk
# -----------------------------------------------------------------------------
set combine   [$::block findInst u_clock.u_combine.u_cell]
set core_net  [[$combine findITerm Y] getNet]
set flop_pins {}
set gate_pins {}
set sram_pins {}
foreach iterm [net_loads $core_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}

# -----------------------------------------------------------------------------
# Gate clones
# -----------------------------------------------------------------------------
# Each gate is cloned once for every group of its registers, with the same
# enable and test enable. The original keeps the first group and moves to it.
# The group size is set by the gate's duty loss, not by its slew: an
# sg13g2_slgcp_1 rises slower than it falls by about 22 ps plus 0.7 ps per
# fF of load at slow with a sharp input (Liberty), and with groups of five
# within 40 um the clones took up to 46 ps off their registers' high phase
# (runs 013 and 015). Groups of two within 20 um keep a clone's load low;
# without the pair below, routed, they still took up to 33 ps (run 016).
#
# With CLOCK_GATE_DRIVERS at 1 each gate clone drives only an sg13g2_inv_1,
# which drives an sg13g2_inv_4, which drives the group. The small inverter's
# slow rise into the larger one's input delays the group's falling edge,
# which gives back most of the gate's loss (Liberty, fall less rise of the
# three stages at 10 to 35 fF: -16 to -18 ps at slow, -8 to -10 at typical,
# -6 to -7 at fast; the gate alone at 20 fF: -34, -23 and -14 ps). It holds
# only while the gate drives the small inverter over a short wire: run 014's
# pairs, moved up to 78 um away by the legaliser, lost as much as the gate
# alone. The post-tree step therefore holds each gate and its pair side by
# side (cts_repair.tcl). The held cells crowded the dense register groups
# of u_alloc.u_table, and run 020 stopped in global route on congestion
# there, so the default (0) keeps the gates driving their groups directly.
set gate_group_size 2
set gate_group_span 20
set ::duty_first    sg13g2_inv_1
set ::duty_second   sg13g2_inv_4
set ::duty_pairs    {}

# The pair goes between a gate's output and the net of its group
proc duty_pair {gate group_net} {
  set name  [$group_net getName]
  set point [centre [net_loads $group_net]]
  set first  [add_cell $::duty_first ${name}_duty_a $point]
  set second [add_cell $::duty_second ${name}_duty_b $point]
  set gclk [$gate findITerm GCLK]
  $gclk disconnect
  set gate_net [odb::dbNet_create $::block ${name}_duty_gate]
  $gate_net setSigType CLOCK
  $gclk connect $gate_net
  [input_pin $first] connect $gate_net
  set inverted_net [odb::dbNet_create $::block ${name}_duty_inverted]
  $inverted_net setSigType CLOCK
  [output_pin $first] connect $inverted_net
  [input_pin $second] connect $inverted_net
  [output_pin $second] connect $group_net
  lappend ::duty_pairs $first $second
}

set leaf_inputs {}
set clones 0
set gated_nets {}
foreach gate_clock $gate_pins {
  set gate       [$gate_clock getInst]
  set gated_net  [[$gate findITerm GCLK] getNet]
  set groups     [split_groups [net_loads $gated_net] $gate_group_size $gate_group_span]

  lassign [centre [lindex $groups 0]] x y
  $gate setLocation {*}[free_point $x $y]
  lappend leaf_inputs $gate_clock
  lappend gated_nets $gate $gated_net

  set index 1
  foreach group [lrange $groups 1 end] {
    set clone [add_cell [[$gate getMaster] getName] [$gate getName]_clone_$index [centre $group]]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    lappend gated_nets $clone [drive $clone $group [$gated_net getName]_clone_$index]
    lappend leaf_inputs [$clone findITerm CLK]
    incr index
    incr clones
  }
}
if {$::gate_drivers} {
  foreach {gate gated_net} $gated_nets {
    duty_pair $gate $gated_net
  }
}

# -----------------------------------------------------------------------------
# Gate enables
# -----------------------------------------------------------------------------
# A gate's clones share its enable, and run 006 left over a thousand clone
# pins on a few enable nets, whose repair buffers missed the gating check
# by up to 0.95 ns. The enable is carried to every group of up to eight
# neighbouring clones by a buffer at the group's centre, so the enable net
# keeps one load per group.
set enable_buffer     sg13g2_buf_2
set enable_group_size 8
set enable_group_span 200
set enable_buffers 0
foreach gate_clock $gate_pins {
  set gate       [$gate_clock getInst]
  set gate_name  [$gate getName]
  set enable_net [[$gate findITerm GATE] getNet]
  set enable_pins {}
  foreach iterm [$enable_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "GATE" && ($name eq $gate_name || [string match "${gate_name}_clone_*" $name])} {
      lappend enable_pins $iterm
    }
  }
  if {[llength $enable_pins] < 2} continue

  set index 0
  foreach group [split_groups $enable_pins $enable_group_size $enable_group_span] {
    set buffer [add_cell $enable_buffer ${gate_name}_enable_$index [centre $group]]
    set net [odb::dbNet_create $::block ${gate_name}_enable_${index}_net]
    [output_pin $buffer] connect $net
    [input_pin $buffer] connect $enable_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
    incr enable_buffers
  }
}

# -----------------------------------------------------------------------------
# Leaf buffers
# -----------------------------------------------------------------------------
# The leaf cell drives each group of eight registers. At 25 to 35 fF a
# buf_2 keeps the high phase within 2.4 ps at every corner, where a buf_4
# takes 22 to 24 ps at slow, in about the same time (0.16 ns).
set leaf_buffers [buffer_level $core_net $flop_pins $leaf_buffer clock_leaf $group_size $group_span]
lappend leaf_inputs {*}$leaf_buffers

# SRAM clock pins get a buffer of their own, which the post-tree step moves
# up the tree so that the SRAMs are clocked early
lappend leaf_inputs {*}[buffer_level $core_net $sram_pins $leaf_buffer clock_sram 1 0]

# -----------------------------------------------------------------------------
# Root and trunk
# -----------------------------------------------------------------------------
# The root, a buf_16, sits beside the combining stage; it drives the first
# trunk wire about 0.023 ns faster than a buf_8 (run 019, trials g and j).
# The post-tree step puts a pair of inverters ahead of it (cts_repair.tcl).
foreach iterm $leaf_inputs {
  $iterm disconnect
}
set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
lassign [$combine getLocation] x y
set root [add_cell $core_root_buffer clock_root [list $x [expr {$y - 6 * $row_height}]]]
[input_pin $root] connect $core_net
set root_net [drive $root {} clock_root]

# The hub sits at the centre of the leaf drivers' spread
set hub_point [spread_centre $leaf_inputs]
lassign [repeater_chain $root_net [$root getLocation] $hub_point $repeater_spacing $trunk_buffer clock_hub] hub trunk_nets
set hub_net [drive $hub {} clock_hub]
lappend trunk_nets $hub_net

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The SRAMs wider than barrier_width um leave bands of rows between them that
# a clock net can leave only at the SRAMs' ends. Run 009's tree builder hung
# sinks of one band on buffers in the next, and those nets routed at up to
# eight times their span. Every tap therefore serves one region: a band
# between such SRAMs, or the open rows that are not in a band. A region of
# fewer than two groups joins the region nearest to it. The FFT bank SRAMs
# (417 um) count too: in run 021 a tap served both sides of
# u_fft.u_bank1_ram, its subtree's wires ran round the SRAM, and the routed
# insertion read 2.874 ns and the skew 0.809 ns on the sign-off extraction.
set barrier_width 400
set barriers {}
foreach inst [$::block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box getDX] >= $barrier_width * $::dbu} {
    lappend barriers [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_of {iterm barriers} {
  lassign [pin_point $iterm] x y
  set below open
  set above open
  set below_y -1
  set above_y 1e12
  foreach barrier $barriers {
    lassign $barrier name x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    if {$y1 <= $y && $y1 > $below_y} {
      set below_y $y1
      set below $name
    }
    if {$y0 >= $y && $y0 < $above_y} {
      set above_y $y0
      set above $name
    }
  }
  return [expr {$below eq "open" && $above eq "open" ? "open" : "$below $above"}]
}

set regions {}
foreach iterm $leaf_inputs {
  dict lappend regions [region_of $iterm $barriers] $iterm
}

set minimum_region [expr {2 * $group_size}]
dict for {name members} $regions {
  if {[llength $members] >= $minimum_region} continue
  dict unset regions $name
  foreach iterm $members {
    set best {}
    lassign [pin_point $iterm] x y
    dict for {other others} $regions {
      if {[llength $others] < $minimum_region} continue
      foreach other_iterm $others {
        lassign [pin_point $other_iterm] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {[crossings [list $x $y] [path_corner [list $x $y] [list $other_x $other_y]]] > 0} {
          set distance [expr {$distance + 1000 * $::dbu}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other]
        }
      }
    }
    dict lappend regions [lindex $best 1] $iterm
  }
}

# -----------------------------------------------------------------------------
# Branches and taps
# -----------------------------------------------------------------------------
# The tree builder gives a tap of up to tap_size sinks four levels, since it
# clusters sinks by seven and 112 sinks make at most 16 clusters. Taps of
# about equal count then end with equal levels. Each region splits into
# branches of up to four taps. Every path from the hub to a tap takes the
# same number of repeaters, so that long and short paths differ only in wire.
set tap_size      110
set branch_taps   4
set branch_groups {}
dict for {name members} $regions {
  set taps     [expr {int(ceil([llength $members] / double($tap_size)))}]
  set branches [expr {int(ceil($taps / double($branch_taps)))}]
  foreach group [split_groups $members [expr {int(ceil([llength $members] / double($branches)))}] 100000] {
    set group_taps [expr {int(ceil([llength $group] / double($tap_size)))}]
    lappend branch_groups [list $group [split_groups $group [expr {int(ceil([llength $group] / double($group_taps)))}] 100000]]
  }
}

# The hub's chains take up to 550 um a stage, so that the band below
# u_fft.u_bank1_ram, about 1,090 um from the hub, needs two stages as every
# other branch does, not three
set branch_spacing 550
set hub_stages 1
set tap_stages 1
foreach branch_group $branch_groups {
  lassign $branch_group group parts
  set branch_point [free_point {*}[spread_centre $group]]
  set hub_stages [expr {max($hub_stages, [chain_stages [$hub getLocation] $branch_point $branch_spacing])}]
  foreach part $parts {
    set tap_stages [expr {max($tap_stages, [chain_stages $branch_point [free_point {*}[spread_centre $part]] $repeater_spacing])}]
  }
}

# The hub drives one chain a branch, and the kit's fanout limit of eight
# binds it too: run 022's eight regions made ten branches, and the hub signed
# off at a fanout of ten. Beyond eight branches a second hub cell, fed by the
# same net beside the first, drives the chains whose branch point lies north
# of the hub, and the first keeps the southern ones. Chains that leave the
# hub the same way then share a net and its route: in run 023, whose hubs
# split the branches by x, the south-east chain alone on its hub's net
# routed about 2,000 um round the FFT logic.
lassign $hub_point hub_x hub_y
set branch_hubs {}
if {[llength $branch_groups] > $group_size} {
  set north_hub [add_cell $trunk_buffer clock_hub_north [$hub getLocation]]
  [input_pin $north_hub] connect [[input_pin $hub] getNet]
  set north_net [drive $north_hub {} clock_hub_north]
  lappend trunk_nets $north_net
  # Each hub keeps within the fanout limit: the southern count is clamped,
  # taking chains in order of their branch point's y
  set order {}
  set south_count 0
  for {set index 0} {$index < [llength $branch_groups]} {incr index} {
    set branch_y [lindex [free_point {*}[spread_centre [lindex $branch_groups $index 0]]] 1]
    lappend order [list $branch_y $index]
    if {$branch_y < $hub_y} {
      incr south_count
    }
  }
  set south_count [expr {min($group_size, max($south_count, [llength $branch_groups] - $group_size))}]
  set branch_hubs [lrepeat [llength $branch_groups] [list $north_hub $north_net]]
  foreach entry [lrange [lsort -real -index 0 $order] 0 [expr {$south_count - 1}]] {
    lset branch_hubs [lindex $entry 1] [list $hub $hub_net]
  }
} else {
  foreach branch_group $branch_groups {
    lappend branch_hubs [list $hub $hub_net]
  }
}

set tap_nets {}
foreach branch_group $branch_groups branch_hub $branch_hubs {
  lassign $branch_group group parts
  lassign $branch_hub branch_source branch_source_net
  set branch_point [free_point {*}[spread_centre $group]]
  lassign $branch_point x y
  set name clock_branch_[expr {$y < $hub_y ? "south" : "north"}]_[expr {$x < $hub_x ? "west" : "east"}]
  set suffix 0
  while {[$::block findInst ${name}_$suffix] ne "NULL"} {
    incr suffix
  }
  append name _$suffix
  lassign [repeater_chain $branch_source_net [$branch_source getLocation] $branch_point $branch_spacing $trunk_buffer $name $hub_stages] branch branch_nets
  lappend trunk_nets {*}[lrange $branch_nets 1 end]
  set branch_net [drive $branch {} $name]
  lappend trunk_nets $branch_net

  set index 0
  foreach part $parts {
    set tap_name [string map {branch tap} $name]_$index
    lassign [repeater_chain $branch_net [$branch getLocation] [free_point {*}[spread_centre $part]] $repeater_spacing $trunk_buffer $tap_name $tap_stages] tap tap_chain
    lappend trunk_nets {*}[lrange $tap_chain 1 end]
    lappend tap_nets [[drive $tap $part $tap_name] getName]
    incr index
  }
}
puts [format "Clock tree: %d regions, %d branches, %d hub cells, %d taps, %d repeaters to a branch, %d to a tap" \
  [dict size $regions] [llength $branch_groups] [llength [lsort -unique [lsearch -all -inline -index 0 -subindices $branch_hubs *]]] [llength $tap_nets] $hub_stages $tap_stages]

# -----------------------------------------------------------------------------
# Trunk wiring rule
# -----------------------------------------------------------------------------
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# -----------------------------------------------------------------------------
# Clock mux held again
# -----------------------------------------------------------------------------
# A select or enable pin of a held cell, or a data or reset pin of a held
# register, can share its net with ordinary logic. The resizer then tries to
# buffer in front of the held pin and stops with RSZ-3006, so each such pin
# is fed by a buffer of its own, and the net from that buffer is held too.
# With the transition limits, global route's repair stopped so at the D pin
# of u_clock.previous_mode_red.
set isolated 0
foreach inst $clock_cells {
  set is_gate     [expr {[$inst findITerm GCLK] ne "NULL"}]
  set is_register [expr {!$is_gate && [$inst findITerm CLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set held [expr {$pin eq "S" || ($pin in {GATE SCE} && $is_gate) || ($pin in {D SCD SCE RESET_B} && $is_register)}]
    if {![$iterm isInputSignal] || !$held} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] <= 2} continue
    set buffer [add_cell sg13g2_buf_1 [$inst getName]_${pin}_hold [pin_point $iterm]]
    set held_net [odb::dbNet_create $::block [$buffer getName]_net]
    [input_pin $buffer] connect $net
    $iterm disconnect
    $iterm connect $held_net
    [output_pin $buffer] connect $held_net
    $held_net setDoNotTouch 1
    incr isolated
  }
}
puts "Clock mux: $isolated held pins fed by their own buffers"

# The test muxes, gates, inverters and combining stage are balanced for duty
# cycle, so repair and legalisation must leave them and the nets between them
# exactly as they are
foreach inst $clock_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
foreach inst $clock_cells {
  if {[regexp {_(gate|invert)\.u_cell$} [$inst getName]]} {
    [[output_pin $inst] getNet] setDoNotTouch 1
  }
}
$core_net setDoNotTouch 1

# The inverter pairs behind the gates are chosen for their rise and fall
# delays, so repair must not resize them. The gates stay free, since the
# tree builder must reconnect their clock pins. global_connect skips an instance marked do not
# touch ("[WARNING ODB-0383] ... is marked do not touch and will be skipped
# in global connections", run 014), so the pairs join the supply nets first.
if {$::gate_drivers} {
  global_connect
}
foreach inst $::duty_pairs {
  $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Tree builder nets
# -----------------------------------------------------------------------------
# Only the taps get a tree from the tree builder. The cells above them and
# the leaf drivers below them are built here and must not be buffered again.
# The tap names are known only here, so they are added to CTS_ARGS.
#
# The tree builder leaves one load free on every net, so that the SRAM clock
# buffers can be moved up the tree after it. The post-tree step sets the
# kit's limit of eight again.
set_max_fanout 7 [current_design]

set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set ::env(CTS_ARGS) "$cts_args -clk_nets {$tap_nets}"

puts [format "Clock tree: %d enable buffers, %d gate clones, %d gate inverters, %d leaf buffers and drivers, %d SRAM buffers, %d trunk nets, taps %s" \
  $enable_buffers $clones [llength $::duty_pairs] [llength $leaf_buffers] [llength $sram_pins] [llength $trunk_nets] $tap_nets]
