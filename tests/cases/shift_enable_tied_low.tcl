# =============================================================================
# shift_enable_tied_low.tcl    Synchroniser first stage with SCE tied low
# =============================================================================

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# First synchroniser first stage by name
set names {}
foreach inst [$block getInsts] {
  if {[string match *_sync*.first_stage* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $names] 0]]
puts "Damaged: [$flop getName]"

# Scan enable off scan_en and onto a tie-low cell beside the flop
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] shift_enable_tie]
set net [odb::dbNet_create $block shift_enable_low]
set location [$flop getLocation]
$tie setLocation [lindex $location 0] [lindex $location 1]
$tie setPlacementStatus PLACED

set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $net
[$tie findITerm L_LO] connect $net

write_db $::env(BAD_DATABASE)
