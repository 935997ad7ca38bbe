# =============================================================================
# outline.tcl    Die and core outline from the synthesised area
# =============================================================================

# The flow removes the synthesis buffers right after this hook, so they are
# removed here first and left out of the area.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell and SRAM area
# -----------------------------------------------------------------------------
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The free core is the core less the part of the north-east keep-out (a
# quarter of the die each way) that lies inside it. The die height is found by
# bisection on that area.
set utilisation $::env(CORE_UTILIZATION_TARGET)
set aspect      $::env(CORE_ASPECT)
set spacing     $::env(CORE_SPACING)
set needed      [expr {($cell_area + $sram_area) / $utilisation}]

proc free_core_area {height aspect spacing} {
  set width [expr {$aspect * $height}]
  set core [expr {($width - 2 * $spacing) * ($height - 2 * $spacing)}]
  set keepout [expr {($width / 4 - $spacing) * ($height / 4 - $spacing)}]
  return [expr {$core - $keepout}]
}

set low  [expr {4 * $spacing + 1.0}]
set high [expr {sqrt($needed) * 4}]
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[free_core_area $middle $aspect $spacing] < $needed} {
    set low $middle
  } else {
    set high $middle
  }
}

# Core on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin_x    [expr {ceil($spacing / $site_width - 1e-6) * $site_width}]
set margin_y    [expr {ceil($spacing / $row_height - 1e-6) * $row_height}]
set core_height [expr {ceil(($high - 2 * $margin_y) / $row_height) * $row_height}]
set core_width  [expr {ceil(($aspect * $high - 2 * $margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set free [free_core_area $die_height $aspect $spacing]
puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um" \
  $cell_area $sram_area $die_width $die_height]
puts [format "Outline: free core %.0f um2, utilisation %.1f%%" \
  $free [expr {100 * ($cell_area + $sram_area) / $free}]]
