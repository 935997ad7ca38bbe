# =============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# =============================================================================

# On this kit scan_replace crashes once the power grid exists, so it runs in
# front of the grid.
scan_replace

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0

foreach inst [$block getInsts] {
  set data   [$inst findITerm SCD]
  set enable [$inst findITerm SCE]
  if {$data eq "NULL" || $enable eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_enable
  incr flops
}

puts "Scan swap: $flops scan flops on scan_en"
