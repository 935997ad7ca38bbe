# =============================================================================
# harebell_sbp.toml    Sign-off configuration of the flat block
# =============================================================================

include = "signoff/harebell_sbp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/harebell_sbp/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/harebell_sbp/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/harebell_sbp/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "pri"
sdc  = ["constraints/pri.sdc"]

[[mode]]
name = "red"
sdc  = ["constraints/red.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# South and shift-mode port budgets, chosen in the specification
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["pri"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["red"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["irq"]
modes     = ["pri", "red"]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "smp_*", "apb_*", "dl_*", "irq", "pps"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# -----------------------------------------------------------------------------
# Kit SRAMs
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan inserted by the layout flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after floorplan, so the RTL ties the chain outputs low"
