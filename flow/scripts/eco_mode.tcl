# =============================================================================
# eco_mode.tcl    Setup and hold repair against one sign-off mode
# =============================================================================

# The flow times PRI with the scan ports free, where scan_clk and the
# functional clocks are exclusive, so the scan inputs and the shift-mode
# outputs never meet a hold check there, and the bounded crossings of the
# sign-off modes (APB read data into core_clk, -1.34 ns in run 008) are not
# timed at all. Each mode's own constraints are read here in a session of
# their own, since OpenSTA cannot unset a mode's file. Setup is repaired
# first, then hold with a setup margin that keeps room for the other modes
# on shared paths.
set mode $::env(ECO_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. The extraction is read first, so the
# pick is made with the wires as sign-off makes it, and again after the SDC,
# whose loads are timed wrongly until it is. Run 023's sessions read the SDC
# first: they picked a register whose scan_clk arrival was 3.780 ns where
# sign-off's pick had 3.443 ns, left the APB inputs' shift hold at +0.060 ns,
# and sign-off read -0.142 ns.
source flow/scripts/eco_parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/scripts/eco_parasitics.tcl

puts "ECO repair, mode $mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The full reroute after this step moved hold by up to 0.056 ns on run 009,
# and the typical corner is not loaded, so hold keeps a 0.06 ns margin.
#
# A session with both corners mixes their clock latencies, and read hold at
# the twiddle RAM inputs 0.09 ns better than the fast corner alone (run 010).
# The session with the fast corner alone therefore repairs hold again, where
# setup at the slow corner is not seen. Its misses are few and short. The
# last session has the slow corner alone and repairs PRI setup only, since
# the session with both corners read the port paths at least 0.27 ns better
# than sign-off did (run 012, smp_valid to the front-end gate enables).
set corners $::env(CORNERS)
if {"slow" in $corners} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}

# -----------------------------------------------------------------------------
# Hold at ports
# -----------------------------------------------------------------------------
if {"fast" in $corners} {
  # The resizer leaves hold misses on pins that a port drives directly (the
  # scan inputs into the first flop of each chain, -0.48 ns in shift on run
  # 009). Each such pin gets a delay cell of its own, round by round, until
  # it meets hold with the same margin. This comes ahead of the resizer's own
  # hold repair, which in run 012 put one 0.617 ns delay cell behind
  # smp_valid for a shift hold miss at fast and so delayed the port's PRI
  # paths to the front-end gate enables as well (-0.205 ns at slow).
  #
  # With both corners loaded, the mean clock arrival that the shift budgets
  # refer to mixes the corners, and the session read no output hold miss
  # where sign-off read -0.129 ns at fast on run 009 (dl_data, APB read data).
  # A session with the fast corner alone reads it, and there the port buffer
  # of each such output gets a delay cell ahead of it.
  set block      [ord::get_db_block]
  set delay_cell sg13g2_dlygate4sd3_1
  set inserted   0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0.06 -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      if {[llength [get_ports -quiet $start]] > 0} {
        lappend pins $end
      } elseif {[$block findBTerm $end] ne "NULL"} {
        foreach driver [[[$block findBTerm $end] getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set buffer [$driver getInst]
          foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
              lappend pins "[$buffer getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
      }
    }
    if {[llength $pins] == 0} break

    foreach pin [lsort -unique $pins] {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold_$inserted -net_name port_hold_${inserted}_net
      incr inserted
    }
  }
  puts "ECO: $inserted delay cells at ports, corners $::env(CORNERS)"

  repair_timing -hold -hold_margin 0.06 -setup_margin 0.3
}

# -----------------------------------------------------------------------------
# Hold at SRAM inputs
# -----------------------------------------------------------------------------
# The reroute after this step took 0.063 and 0.078 ns of hold from the record
# RAM's A_DIN[35] (the run 012 trial and run 011, +0.060 ns in the ECO), so
# an SRAM input under 0.14 ns at fast gets a delay cell of its own.
if {"fast" in $corners} {
  set sram_inserted 0
  for {set round 0} {$round < 2} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0.14 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_pins -quiet [get_full_name [get_property $path endpoint]]]
      if {[llength $pin] != 1} continue
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {[llength $pins] == 0} break

    foreach pin [lsort -unique $pins] {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_hold_$sram_inserted -net_name sram_hold_${sram_inserted}_net
      incr sram_inserted
    }
  }
  puts "ECO: $sram_inserted delay cells at SRAM inputs, corners $::env(CORNERS)"
}

detailed_placement
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
