# =============================================================================
# picture.tcl    Small layout picture of a flow database
# =============================================================================

read_db $::env(PICTURE_DATABASE)

# Macros, pins, the keep-out and the cell density, without the power grid
set options {}
foreach {control value} {
  "Nets/Power"        false
  "Nets/Ground"       false
  "Layers/Metal5"     false
  "Layers/TopMetal1"  false
  "Layers/TopVia1"    false
  "Layers/Via1"       false
  "Layers/Via2"       false
  "Layers/Via3"       false
  "Layers/Via4"       false
  "Instances/Physical/Fill cell" false
  "Heat Maps/Placement Density"  true
} {
  lappend options -display_option [list $control $value]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
