# =============================================================================
# outline.tcl    Frozen die and core outline, and the synthesised area in it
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
# The die is frozen at the outline of the frozen RTL (the specification's
# Floorplan table). Run 022 sized it from its own synthesis, which widened
# it by one site over the locked die area. CORE_UTILIZATION_TARGET and
# CORE_ASPECT in flow/config.mk are the figures that sized it, and the
# floorplan check holds the placed block to them. The free core is the core
# less the part of the north-east keep-out (a quarter of the die each way)
# that lies inside it.
set die_width  1711.20
set die_height 1372.14
set spacing    $::env(CORE_SPACING)

proc free_core_area {width height spacing} {
  set core [expr {($width - 2 * $spacing) * ($height - 2 * $spacing)}]
  set keepout [expr {($width / 4 - $spacing) * ($height / 4 - $spacing)}]
  return [expr {$core - $keepout}]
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
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length pitch name} [list $core_width $site_width width $core_height $row_height height] {
  set count [expr {$length / $pitch}]
  if {abs($count - round($count)) > 1e-6} {
    error "Outline: core $name [format %.3f $length] um is not a whole number of [format %.3f $pitch] um"
  }
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set free [free_core_area $die_width $die_height $spacing]
puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um" \
  $cell_area $sram_area $die_width $die_height]
puts [format "Outline: free core %.0f um2, utilisation %.1f%%" \
  $free [expr {100 * ($cell_area + $sram_area) / $free}]]
