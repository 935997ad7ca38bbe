# =============================================================================
# eco_parasitics.tcl    Extracted parasitics with placement estimates
# =============================================================================

# Nets that the repair changes lose their extracted values. Naming placement
# as the source makes the resizer estimate those nets from their Steiner
# trees, where it would otherwise fall back to wire-load models (EST-0027).
set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $names $corner].spef
}
est::set_parasitics_src placement
