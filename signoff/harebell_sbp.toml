# =============================================================================
# harebell_sbp.toml    Sign-off configuration of the flat block
# =============================================================================

include = "signoff/harebell_sbp.limits.toml"
design  = "design.json"
patience = 4

# The signed-off layout is the flow's eco variant; base is the routed block
# before the last repair
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/harebell_sbp/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/harebell_sbp/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/harebell_sbp/$variant/6_final.gds"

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

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pps"]
reason = "PPS has no clock at the chip and enters the time base through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_register_file.core_acknowledge", "u_apb.u_register_file.interrupt",
          "u_apb.u_slave.state[1]", "u_apb.u_slave.mode_select_red", "u_clock.pri_open", "u_clock.red_open",
          "u_store.notice_acknowledge", "u_store.u_fifo.read_binary", "u_store.u_fifo.read_gray",
          "u_store.u_fifo.write_binary", "u_store.u_fifo.write_gray",
          "u_store.u_reader.confirm_acknowledge", "u_store.u_sender.confirm_request",
          "u_store.u_sender.reset_notice"]
reason = "four-phase handshake levels, the clock mux's gate state and Gray-coded FIFO pointers, each seen through a two-flop synchroniser and held until seen; a reset moves a level only to its idle value, and clears a pointer only while the other side is reset with it or is stopped by the reset notice before it can push. The request level core_request is high exactly in the slave's CORE_ACCESS state, so synthesis merges it into that state's one-hot flop, u_apb.u_slave.state[1]"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_reset.u_core_reset.second_stage"]
reason = "rst_n is asserted asynchronously and released through a synchroniser in each domain it resets; the core reset also resets the downlink FIFO read side through that side's reset synchroniser, and reaches pclk through u_core_running, whose output is sampled once into core_running, the only view of it that the slave's decisions take"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "APB reset, released through its own synchroniser"

[[crossing]]
scheme = "reset"
from   = ["dl_rst_n"]
reason = "downlink reset, released through its own synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_slave.request_address", "u_apb.u_slave.request_data", "u_apb.u_slave.request_write"]
reason = "loaded with a register request and held until the next, which waits for the acknowledge to be seen low; they have no reset, so presetn leaves them too. The core side takes them only while the request is seen through u_request_sync, and after its own reset only once it has seen the request low"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_register_file.response_data", "u_apb.u_register_file.response_error"]
reason = "loaded with the acknowledge and held until the core takes the next request, which the APB side raises only after it has taken them. The data has no reset, and rst_n only sets the error flag, so that an access taken after the core reset has begun ends with an error. The APB side takes them only while the acknowledge is seen through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_store.u_fifo.entries"]
reason = "a FIFO word is written before the Gray write pointer that covers it moves, and is read only after that pointer is seen through g_write_sync"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are not decoded"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------
# Written by make power-sources (tools/power_sources.py): a point on each
# TopMetal1 stripe where an assumed chip TopMetal2 strap of its net crosses it

[power]
sources.VDD = [
  ["TopMetal1", 50.08, 100.0], ["TopMetal1", 90.08, 100.0], ["TopMetal1", 130.08, 100.0], ["TopMetal1", 170.08, 100.0],
  ["TopMetal1", 210.08, 100.0], ["TopMetal1", 250.08, 100.0], ["TopMetal1", 290.08, 100.0], ["TopMetal1", 330.08, 100.0],
  ["TopMetal1", 370.08, 100.0], ["TopMetal1", 410.08, 100.0], ["TopMetal1", 450.08, 100.0], ["TopMetal1", 490.08, 100.0],
  ["TopMetal1", 530.08, 100.0], ["TopMetal1", 570.08, 100.0], ["TopMetal1", 610.08, 100.0], ["TopMetal1", 650.08, 100.0],
  ["TopMetal1", 690.08, 100.0], ["TopMetal1", 730.08, 100.0], ["TopMetal1", 770.08, 100.0], ["TopMetal1", 810.08, 100.0],
  ["TopMetal1", 850.08, 100.0], ["TopMetal1", 890.08, 100.0], ["TopMetal1", 930.08, 100.0], ["TopMetal1", 970.08, 100.0],
  ["TopMetal1", 1010.08, 100.0], ["TopMetal1", 1050.08, 100.0], ["TopMetal1", 1090.08, 100.0], ["TopMetal1", 1130.08, 100.0],
  ["TopMetal1", 1170.08, 100.0], ["TopMetal1", 1210.08, 100.0], ["TopMetal1", 1250.08, 100.0], ["TopMetal1", 1290.08, 100.0],
  ["TopMetal1", 1330.08, 100.0], ["TopMetal1", 1370.08, 100.0], ["TopMetal1", 1410.08, 100.0], ["TopMetal1", 1450.08, 100.0],
  ["TopMetal1", 1490.08, 100.0], ["TopMetal1", 1530.08, 100.0], ["TopMetal1", 1570.08, 100.0], ["TopMetal1", 1610.08, 100.0],
  ["TopMetal1", 1650.08, 100.0], ["TopMetal1", 1690.08, 100.0],
  ["TopMetal1", 50.08, 300.0], ["TopMetal1", 90.08, 300.0], ["TopMetal1", 130.08, 300.0], ["TopMetal1", 170.08, 300.0],
  ["TopMetal1", 210.08, 300.0], ["TopMetal1", 250.08, 300.0], ["TopMetal1", 290.08, 300.0], ["TopMetal1", 330.08, 300.0],
  ["TopMetal1", 370.08, 300.0], ["TopMetal1", 410.08, 300.0], ["TopMetal1", 450.08, 300.0], ["TopMetal1", 490.08, 300.0],
  ["TopMetal1", 530.08, 300.0], ["TopMetal1", 570.08, 300.0], ["TopMetal1", 610.08, 300.0], ["TopMetal1", 650.08, 300.0],
  ["TopMetal1", 690.08, 300.0], ["TopMetal1", 730.08, 300.0], ["TopMetal1", 770.08, 300.0], ["TopMetal1", 810.08, 300.0],
  ["TopMetal1", 850.08, 300.0], ["TopMetal1", 890.08, 300.0], ["TopMetal1", 930.08, 300.0], ["TopMetal1", 970.08, 300.0],
  ["TopMetal1", 1010.08, 300.0], ["TopMetal1", 1050.08, 300.0], ["TopMetal1", 1090.08, 300.0], ["TopMetal1", 1130.08, 300.0],
  ["TopMetal1", 1170.08, 300.0], ["TopMetal1", 1210.08, 300.0], ["TopMetal1", 1250.08, 300.0], ["TopMetal1", 1290.08, 300.0],
  ["TopMetal1", 1330.08, 300.0], ["TopMetal1", 1370.08, 300.0], ["TopMetal1", 1410.08, 300.0], ["TopMetal1", 1450.08, 300.0],
  ["TopMetal1", 1490.08, 300.0], ["TopMetal1", 1530.08, 300.0], ["TopMetal1", 1570.08, 300.0], ["TopMetal1", 1610.08, 300.0],
  ["TopMetal1", 1650.08, 300.0], ["TopMetal1", 1690.08, 300.0],
  ["TopMetal1", 50.08, 500.0], ["TopMetal1", 90.08, 500.0], ["TopMetal1", 130.08, 500.0], ["TopMetal1", 170.08, 500.0],
  ["TopMetal1", 210.08, 500.0], ["TopMetal1", 250.08, 500.0], ["TopMetal1", 290.08, 500.0], ["TopMetal1", 330.08, 500.0],
  ["TopMetal1", 370.08, 500.0], ["TopMetal1", 410.08, 500.0], ["TopMetal1", 450.08, 500.0], ["TopMetal1", 490.08, 500.0],
  ["TopMetal1", 530.08, 500.0], ["TopMetal1", 570.08, 500.0], ["TopMetal1", 610.08, 500.0], ["TopMetal1", 650.08, 500.0],
  ["TopMetal1", 690.08, 500.0], ["TopMetal1", 730.08, 500.0], ["TopMetal1", 770.08, 500.0], ["TopMetal1", 810.08, 500.0],
  ["TopMetal1", 850.08, 500.0], ["TopMetal1", 890.08, 500.0], ["TopMetal1", 930.08, 500.0], ["TopMetal1", 970.08, 500.0],
  ["TopMetal1", 1010.08, 500.0], ["TopMetal1", 1050.08, 500.0], ["TopMetal1", 1090.08, 500.0], ["TopMetal1", 1130.08, 500.0],
  ["TopMetal1", 1170.08, 500.0], ["TopMetal1", 1210.08, 500.0], ["TopMetal1", 1250.08, 500.0], ["TopMetal1", 1290.08, 500.0],
  ["TopMetal1", 1330.08, 500.0], ["TopMetal1", 1370.08, 500.0], ["TopMetal1", 1410.08, 500.0], ["TopMetal1", 1450.08, 500.0],
  ["TopMetal1", 1490.08, 500.0], ["TopMetal1", 1530.08, 500.0], ["TopMetal1", 1570.08, 500.0], ["TopMetal1", 1610.08, 500.0],
  ["TopMetal1", 1650.08, 500.0], ["TopMetal1", 1690.08, 500.0],
  ["TopMetal1", 50.08, 700.0], ["TopMetal1", 90.08, 700.0], ["TopMetal1", 130.08, 700.0], ["TopMetal1", 170.08, 700.0],
  ["TopMetal1", 210.08, 700.0], ["TopMetal1", 250.08, 700.0], ["TopMetal1", 290.08, 700.0], ["TopMetal1", 330.08, 700.0],
  ["TopMetal1", 370.08, 700.0], ["TopMetal1", 410.08, 700.0], ["TopMetal1", 450.08, 700.0], ["TopMetal1", 490.08, 700.0],
  ["TopMetal1", 530.08, 700.0], ["TopMetal1", 570.08, 700.0], ["TopMetal1", 610.08, 700.0], ["TopMetal1", 650.08, 700.0],
  ["TopMetal1", 690.08, 700.0], ["TopMetal1", 730.08, 700.0], ["TopMetal1", 770.08, 700.0], ["TopMetal1", 810.08, 700.0],
  ["TopMetal1", 850.08, 700.0], ["TopMetal1", 890.08, 700.0], ["TopMetal1", 930.08, 700.0], ["TopMetal1", 970.08, 700.0],
  ["TopMetal1", 1010.08, 700.0], ["TopMetal1", 1050.08, 700.0], ["TopMetal1", 1090.08, 700.0], ["TopMetal1", 1130.08, 700.0],
  ["TopMetal1", 1170.08, 700.0], ["TopMetal1", 1210.08, 700.0], ["TopMetal1", 1250.08, 700.0], ["TopMetal1", 1290.08, 700.0],
  ["TopMetal1", 1330.08, 700.0], ["TopMetal1", 1370.08, 700.0], ["TopMetal1", 1410.08, 700.0], ["TopMetal1", 1450.08, 700.0],
  ["TopMetal1", 1490.08, 700.0], ["TopMetal1", 1530.08, 700.0], ["TopMetal1", 1570.08, 700.0], ["TopMetal1", 1610.08, 700.0],
  ["TopMetal1", 1650.08, 700.0], ["TopMetal1", 1690.08, 700.0],
  ["TopMetal1", 50.08, 900.0], ["TopMetal1", 90.08, 900.0], ["TopMetal1", 130.08, 900.0], ["TopMetal1", 170.08, 900.0],
  ["TopMetal1", 210.08, 900.0], ["TopMetal1", 250.08, 900.0], ["TopMetal1", 290.08, 900.0], ["TopMetal1", 330.08, 900.0],
  ["TopMetal1", 370.08, 900.0], ["TopMetal1", 410.08, 900.0], ["TopMetal1", 450.08, 900.0], ["TopMetal1", 490.08, 900.0],
  ["TopMetal1", 530.08, 900.0], ["TopMetal1", 570.08, 900.0], ["TopMetal1", 610.08, 900.0], ["TopMetal1", 650.08, 900.0],
  ["TopMetal1", 690.08, 900.0], ["TopMetal1", 730.08, 900.0], ["TopMetal1", 770.08, 900.0], ["TopMetal1", 810.08, 900.0],
  ["TopMetal1", 850.08, 900.0], ["TopMetal1", 890.08, 900.0], ["TopMetal1", 930.08, 900.0], ["TopMetal1", 970.08, 900.0],
  ["TopMetal1", 1010.08, 900.0], ["TopMetal1", 1050.08, 900.0], ["TopMetal1", 1090.08, 900.0], ["TopMetal1", 1130.08, 900.0],
  ["TopMetal1", 1170.08, 900.0], ["TopMetal1", 1210.08, 900.0], ["TopMetal1", 1250.08, 900.0], ["TopMetal1", 1290.08, 900.0],
  ["TopMetal1", 1330.08, 900.0], ["TopMetal1", 1370.08, 900.0], ["TopMetal1", 1410.08, 900.0], ["TopMetal1", 1450.08, 900.0],
  ["TopMetal1", 1490.08, 900.0], ["TopMetal1", 1530.08, 900.0], ["TopMetal1", 1570.08, 900.0], ["TopMetal1", 1610.08, 900.0],
  ["TopMetal1", 1650.08, 900.0], ["TopMetal1", 1690.08, 900.0],
  ["TopMetal1", 50.08, 1100.0], ["TopMetal1", 90.08, 1100.0], ["TopMetal1", 130.08, 1100.0], ["TopMetal1", 170.08, 1100.0],
  ["TopMetal1", 210.08, 1100.0], ["TopMetal1", 250.08, 1100.0], ["TopMetal1", 290.08, 1100.0], ["TopMetal1", 330.08, 1100.0],
  ["TopMetal1", 370.08, 1100.0], ["TopMetal1", 410.08, 1100.0], ["TopMetal1", 450.08, 1100.0], ["TopMetal1", 490.08, 1100.0],
  ["TopMetal1", 530.08, 1100.0], ["TopMetal1", 570.08, 1100.0], ["TopMetal1", 610.08, 1100.0], ["TopMetal1", 650.08, 1100.0],
  ["TopMetal1", 690.08, 1100.0], ["TopMetal1", 730.08, 1100.0], ["TopMetal1", 770.08, 1100.0], ["TopMetal1", 810.08, 1100.0],
  ["TopMetal1", 850.08, 1100.0], ["TopMetal1", 890.08, 1100.0], ["TopMetal1", 930.08, 1100.0], ["TopMetal1", 970.08, 1100.0],
  ["TopMetal1", 1010.08, 1100.0], ["TopMetal1", 1050.08, 1100.0], ["TopMetal1", 1090.08, 1100.0], ["TopMetal1", 1130.08, 1100.0],
  ["TopMetal1", 1170.08, 1100.0], ["TopMetal1", 1210.08, 1100.0], ["TopMetal1", 1250.08, 1100.0], ["TopMetal1", 1290.08, 1100.0],
  ["TopMetal1", 1330.08, 1100.0], ["TopMetal1", 1370.08, 1100.0], ["TopMetal1", 1410.08, 1100.0], ["TopMetal1", 1450.08, 1100.0],
  ["TopMetal1", 1490.08, 1100.0], ["TopMetal1", 1530.08, 1100.0], ["TopMetal1", 1570.08, 1100.0], ["TopMetal1", 1610.08, 1100.0],
  ["TopMetal1", 1650.08, 1100.0], ["TopMetal1", 1690.08, 1100.0],
  ["TopMetal1", 50.08, 1300.0], ["TopMetal1", 90.08, 1300.0], ["TopMetal1", 130.08, 1300.0], ["TopMetal1", 170.08, 1300.0],
  ["TopMetal1", 210.08, 1300.0], ["TopMetal1", 250.08, 1300.0], ["TopMetal1", 290.08, 1300.0], ["TopMetal1", 330.08, 1300.0],
  ["TopMetal1", 370.08, 1300.0], ["TopMetal1", 410.08, 1300.0], ["TopMetal1", 450.08, 1300.0], ["TopMetal1", 490.08, 1300.0],
  ["TopMetal1", 530.08, 1300.0], ["TopMetal1", 570.08, 1300.0], ["TopMetal1", 610.08, 1300.0], ["TopMetal1", 650.08, 1300.0],
  ["TopMetal1", 690.08, 1300.0], ["TopMetal1", 730.08, 1300.0], ["TopMetal1", 770.08, 1300.0], ["TopMetal1", 810.08, 1300.0],
  ["TopMetal1", 850.08, 1300.0], ["TopMetal1", 890.08, 1300.0], ["TopMetal1", 930.08, 1300.0], ["TopMetal1", 970.08, 1300.0],
  ["TopMetal1", 1010.08, 1300.0], ["TopMetal1", 1050.08, 1300.0], ["TopMetal1", 1090.08, 1300.0], ["TopMetal1", 1130.08, 1300.0],
  ["TopMetal1", 1170.08, 1300.0], ["TopMetal1", 1210.08, 1300.0], ["TopMetal1", 1250.08, 1300.0], ["TopMetal1", 1290.08, 1300.0],
  ["TopMetal1", 1330.08, 1300.0], ["TopMetal1", 1370.08, 1300.0], ["TopMetal1", 1410.08, 1300.0], ["TopMetal1", 1450.08, 1300.0],
  ["TopMetal1", 1490.08, 1300.0], ["TopMetal1", 1530.08, 1300.0], ["TopMetal1", 1570.08, 1300.0], ["TopMetal1", 1610.08, 1300.0],
  ["TopMetal1", 1650.08, 1300.0], ["TopMetal1", 1690.08, 1300.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 200.0], ["TopMetal1", 70.08, 200.0], ["TopMetal1", 110.08, 200.0], ["TopMetal1", 150.08, 200.0],
  ["TopMetal1", 190.08, 200.0], ["TopMetal1", 230.08, 200.0], ["TopMetal1", 270.08, 200.0], ["TopMetal1", 310.08, 200.0],
  ["TopMetal1", 350.08, 200.0], ["TopMetal1", 390.08, 200.0], ["TopMetal1", 430.08, 200.0], ["TopMetal1", 470.08, 200.0],
  ["TopMetal1", 510.08, 200.0], ["TopMetal1", 550.08, 200.0], ["TopMetal1", 590.08, 200.0], ["TopMetal1", 630.08, 200.0],
  ["TopMetal1", 670.08, 200.0], ["TopMetal1", 710.08, 200.0], ["TopMetal1", 750.08, 200.0], ["TopMetal1", 790.08, 200.0],
  ["TopMetal1", 830.08, 200.0], ["TopMetal1", 870.08, 200.0], ["TopMetal1", 910.08, 200.0], ["TopMetal1", 950.08, 200.0],
  ["TopMetal1", 990.08, 200.0], ["TopMetal1", 1030.08, 200.0], ["TopMetal1", 1070.08, 200.0], ["TopMetal1", 1110.08, 200.0],
  ["TopMetal1", 1150.08, 200.0], ["TopMetal1", 1190.08, 200.0], ["TopMetal1", 1230.08, 200.0], ["TopMetal1", 1270.08, 200.0],
  ["TopMetal1", 1310.08, 200.0], ["TopMetal1", 1350.08, 200.0], ["TopMetal1", 1390.08, 200.0], ["TopMetal1", 1430.08, 200.0],
  ["TopMetal1", 1470.08, 200.0], ["TopMetal1", 1510.08, 200.0], ["TopMetal1", 1550.08, 200.0], ["TopMetal1", 1590.08, 200.0],
  ["TopMetal1", 1630.08, 200.0], ["TopMetal1", 1670.08, 200.0],
  ["TopMetal1", 30.08, 400.0], ["TopMetal1", 70.08, 400.0], ["TopMetal1", 110.08, 400.0], ["TopMetal1", 150.08, 400.0],
  ["TopMetal1", 190.08, 400.0], ["TopMetal1", 230.08, 400.0], ["TopMetal1", 270.08, 400.0], ["TopMetal1", 310.08, 400.0],
  ["TopMetal1", 350.08, 400.0], ["TopMetal1", 390.08, 400.0], ["TopMetal1", 430.08, 400.0], ["TopMetal1", 470.08, 400.0],
  ["TopMetal1", 510.08, 400.0], ["TopMetal1", 550.08, 400.0], ["TopMetal1", 590.08, 400.0], ["TopMetal1", 630.08, 400.0],
  ["TopMetal1", 670.08, 400.0], ["TopMetal1", 710.08, 400.0], ["TopMetal1", 750.08, 400.0], ["TopMetal1", 790.08, 400.0],
  ["TopMetal1", 830.08, 400.0], ["TopMetal1", 870.08, 400.0], ["TopMetal1", 910.08, 400.0], ["TopMetal1", 950.08, 400.0],
  ["TopMetal1", 990.08, 400.0], ["TopMetal1", 1030.08, 400.0], ["TopMetal1", 1070.08, 400.0], ["TopMetal1", 1110.08, 400.0],
  ["TopMetal1", 1150.08, 400.0], ["TopMetal1", 1190.08, 400.0], ["TopMetal1", 1230.08, 400.0], ["TopMetal1", 1270.08, 400.0],
  ["TopMetal1", 1310.08, 400.0], ["TopMetal1", 1350.08, 400.0], ["TopMetal1", 1390.08, 400.0], ["TopMetal1", 1430.08, 400.0],
  ["TopMetal1", 1470.08, 400.0], ["TopMetal1", 1510.08, 400.0], ["TopMetal1", 1550.08, 400.0], ["TopMetal1", 1590.08, 400.0],
  ["TopMetal1", 1630.08, 400.0], ["TopMetal1", 1670.08, 400.0],
  ["TopMetal1", 30.08, 600.0], ["TopMetal1", 70.08, 600.0], ["TopMetal1", 110.08, 600.0], ["TopMetal1", 150.08, 600.0],
  ["TopMetal1", 190.08, 600.0], ["TopMetal1", 230.08, 600.0], ["TopMetal1", 270.08, 600.0], ["TopMetal1", 310.08, 600.0],
  ["TopMetal1", 350.08, 600.0], ["TopMetal1", 390.08, 600.0], ["TopMetal1", 430.08, 600.0], ["TopMetal1", 470.08, 600.0],
  ["TopMetal1", 510.08, 600.0], ["TopMetal1", 550.08, 600.0], ["TopMetal1", 590.08, 600.0], ["TopMetal1", 630.08, 600.0],
  ["TopMetal1", 670.08, 600.0], ["TopMetal1", 710.08, 600.0], ["TopMetal1", 750.08, 600.0], ["TopMetal1", 790.08, 600.0],
  ["TopMetal1", 830.08, 600.0], ["TopMetal1", 870.08, 600.0], ["TopMetal1", 910.08, 600.0], ["TopMetal1", 950.08, 600.0],
  ["TopMetal1", 990.08, 600.0], ["TopMetal1", 1030.08, 600.0], ["TopMetal1", 1070.08, 600.0], ["TopMetal1", 1110.08, 600.0],
  ["TopMetal1", 1150.08, 600.0], ["TopMetal1", 1190.08, 600.0], ["TopMetal1", 1230.08, 600.0], ["TopMetal1", 1270.08, 600.0],
  ["TopMetal1", 1310.08, 600.0], ["TopMetal1", 1350.08, 600.0], ["TopMetal1", 1390.08, 600.0], ["TopMetal1", 1430.08, 600.0],
  ["TopMetal1", 1470.08, 600.0], ["TopMetal1", 1510.08, 600.0], ["TopMetal1", 1550.08, 600.0], ["TopMetal1", 1590.08, 600.0],
  ["TopMetal1", 1630.08, 600.0], ["TopMetal1", 1670.08, 600.0],
  ["TopMetal1", 30.08, 800.0], ["TopMetal1", 70.08, 800.0], ["TopMetal1", 110.08, 800.0], ["TopMetal1", 150.08, 800.0],
  ["TopMetal1", 190.08, 800.0], ["TopMetal1", 230.08, 800.0], ["TopMetal1", 270.08, 800.0], ["TopMetal1", 310.08, 800.0],
  ["TopMetal1", 350.08, 800.0], ["TopMetal1", 390.08, 800.0], ["TopMetal1", 430.08, 800.0], ["TopMetal1", 470.08, 800.0],
  ["TopMetal1", 510.08, 800.0], ["TopMetal1", 550.08, 800.0], ["TopMetal1", 590.08, 800.0], ["TopMetal1", 630.08, 800.0],
  ["TopMetal1", 670.08, 800.0], ["TopMetal1", 710.08, 800.0], ["TopMetal1", 750.08, 800.0], ["TopMetal1", 790.08, 800.0],
  ["TopMetal1", 830.08, 800.0], ["TopMetal1", 870.08, 800.0], ["TopMetal1", 910.08, 800.0], ["TopMetal1", 950.08, 800.0],
  ["TopMetal1", 990.08, 800.0], ["TopMetal1", 1030.08, 800.0], ["TopMetal1", 1070.08, 800.0], ["TopMetal1", 1110.08, 800.0],
  ["TopMetal1", 1150.08, 800.0], ["TopMetal1", 1190.08, 800.0], ["TopMetal1", 1230.08, 800.0], ["TopMetal1", 1270.08, 800.0],
  ["TopMetal1", 1310.08, 800.0], ["TopMetal1", 1350.08, 800.0], ["TopMetal1", 1390.08, 800.0], ["TopMetal1", 1430.08, 800.0],
  ["TopMetal1", 1470.08, 800.0], ["TopMetal1", 1510.08, 800.0], ["TopMetal1", 1550.08, 800.0], ["TopMetal1", 1590.08, 800.0],
  ["TopMetal1", 1630.08, 800.0], ["TopMetal1", 1670.08, 800.0],
  ["TopMetal1", 30.08, 1000.0], ["TopMetal1", 70.08, 1000.0], ["TopMetal1", 110.08, 1000.0], ["TopMetal1", 150.08, 1000.0],
  ["TopMetal1", 190.08, 1000.0], ["TopMetal1", 230.08, 1000.0], ["TopMetal1", 270.08, 1000.0], ["TopMetal1", 310.08, 1000.0],
  ["TopMetal1", 350.08, 1000.0], ["TopMetal1", 390.08, 1000.0], ["TopMetal1", 430.08, 1000.0], ["TopMetal1", 470.08, 1000.0],
  ["TopMetal1", 510.08, 1000.0], ["TopMetal1", 550.08, 1000.0], ["TopMetal1", 590.08, 1000.0], ["TopMetal1", 630.08, 1000.0],
  ["TopMetal1", 670.08, 1000.0], ["TopMetal1", 710.08, 1000.0], ["TopMetal1", 750.08, 1000.0], ["TopMetal1", 790.08, 1000.0],
  ["TopMetal1", 830.08, 1000.0], ["TopMetal1", 870.08, 1000.0], ["TopMetal1", 910.08, 1000.0], ["TopMetal1", 950.08, 1000.0],
  ["TopMetal1", 990.08, 1000.0], ["TopMetal1", 1030.08, 1000.0], ["TopMetal1", 1070.08, 1000.0], ["TopMetal1", 1110.08, 1000.0],
  ["TopMetal1", 1150.08, 1000.0], ["TopMetal1", 1190.08, 1000.0], ["TopMetal1", 1230.08, 1000.0], ["TopMetal1", 1270.08, 1000.0],
  ["TopMetal1", 1310.08, 1000.0], ["TopMetal1", 1350.08, 1000.0], ["TopMetal1", 1390.08, 1000.0], ["TopMetal1", 1430.08, 1000.0],
  ["TopMetal1", 1470.08, 1000.0], ["TopMetal1", 1510.08, 1000.0], ["TopMetal1", 1550.08, 1000.0], ["TopMetal1", 1590.08, 1000.0],
  ["TopMetal1", 1630.08, 1000.0], ["TopMetal1", 1670.08, 1000.0],
  ["TopMetal1", 30.08, 1200.0], ["TopMetal1", 70.08, 1200.0], ["TopMetal1", 110.08, 1200.0], ["TopMetal1", 150.08, 1200.0],
  ["TopMetal1", 190.08, 1200.0], ["TopMetal1", 230.08, 1200.0], ["TopMetal1", 270.08, 1200.0], ["TopMetal1", 310.08, 1200.0],
  ["TopMetal1", 350.08, 1200.0], ["TopMetal1", 390.08, 1200.0], ["TopMetal1", 430.08, 1200.0], ["TopMetal1", 470.08, 1200.0],
  ["TopMetal1", 510.08, 1200.0], ["TopMetal1", 550.08, 1200.0], ["TopMetal1", 590.08, 1200.0], ["TopMetal1", 630.08, 1200.0],
  ["TopMetal1", 670.08, 1200.0], ["TopMetal1", 710.08, 1200.0], ["TopMetal1", 750.08, 1200.0], ["TopMetal1", 790.08, 1200.0],
  ["TopMetal1", 830.08, 1200.0], ["TopMetal1", 870.08, 1200.0], ["TopMetal1", 910.08, 1200.0], ["TopMetal1", 950.08, 1200.0],
  ["TopMetal1", 990.08, 1200.0], ["TopMetal1", 1030.08, 1200.0], ["TopMetal1", 1070.08, 1200.0], ["TopMetal1", 1110.08, 1200.0],
  ["TopMetal1", 1150.08, 1200.0], ["TopMetal1", 1190.08, 1200.0], ["TopMetal1", 1230.08, 1200.0], ["TopMetal1", 1270.08, 1200.0],
  ["TopMetal1", 1310.08, 1200.0], ["TopMetal1", 1350.08, 1200.0], ["TopMetal1", 1390.08, 1200.0], ["TopMetal1", 1430.08, 1200.0],
  ["TopMetal1", 1470.08, 1200.0], ["TopMetal1", 1510.08, 1200.0], ["TopMetal1", 1550.08, 1200.0], ["TopMetal1", 1590.08, 1200.0],
  ["TopMetal1", 1630.08, 1200.0], ["TopMetal1", 1670.08, 1200.0],
]
