# =============================================================================
# timing_session.tcl    Layout, Liberty, SDC and parasitics of one mode
# =============================================================================

set database $::env(CHECK_DATABASE)
set mode     $::env(CHECK_MODE)
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# -----------------------------------------------------------------------------
# Liberty of the corner
# -----------------------------------------------------------------------------
# The kit characterises its SRAMs fast at -55 C, the cells at -40 C
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cell_library sram_corner corner_name
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/$cell_library.lib
foreach library [lsort [glob $srams/lib/RM_IHPSG13_1P_*_$sram_corner.lib]] {
  read_liberty $library
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $srams/lef/RM_IHPSG13_1P_*.lef]] {
    read_lef $lef
  }
  read_verilog $database
  link_design harebell_sbp
}

# The SPEF is read ahead of the SDC too, so that the port budgets' reference
# register, which the SDC picks from the mean clock arrival, is picked with
# the wires as sign-off picks it.
if {$spef ne ""} {
  read_spef [string map [list "{corner}" $corner_name] $spef]
}
set ::clock_tree_built 1
read_sdc $sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The SPEF path may hold {corner}, which becomes the corner's full name. It is
# read after the SDC, because a load set after the SPEF is timed wrongly.
if {$spef ne ""} {
  set spef [string map [list "{corner}" $corner_name] $spef]
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {[file extension $database] eq ".odb"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none"
}
puts "Session: [file tail $database], mode $mode, corner $corner_name, parasitics $parasitics"
