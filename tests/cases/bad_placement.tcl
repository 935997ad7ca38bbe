# =============================================================================
# bad_placement.tcl    Placed database with an overlapping, turned macro
# =============================================================================

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Second frame bank onto the first, turned
set first  [$block findInst u_fft.u_bank0_ram.g_512x32.u_macro]
set second [$block findInst u_fft.u_bank1_ram.g_512x32.u_macro]
set box    [$first getBBox]
$second setPlacementStatus PLACED
$second setOrient R0
$second setLocation [$box xMin] [$box yMin]

# One cell off its supply
set cell [lindex [$block getInsts] 100]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_DATABASE)
