# Wompoo-DPD rev B sign-off

# The ECO writes the names that [frozen] excepts: the observation pins that it
# moves and the cells that it takes off their old path.
include = ["signoff/wompoo_dpd.limits.toml", "build/wompoo_dpd_revb/frozen_except.toml"]
design = "design.json"

[files]
synth = "build/wompoo_dpd/1_2_yosys.v"
odb = "build/wompoo_dpd_revb/6_final.odb"
gds = "build/wompoo_dpd_revb/6_final.gds"

# Kit SRAM behind dpd_sram_512x32
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The layout is made with the flow's run-time copy of the kit's abstract
# (flow/scripts/sram_views.py): the same pins, with a gate area on each
# input and the met1 and met2 ring along the edges obstructed.
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Modes
[[mode]]
name = "func_revb"
sdc = ["constraints/func_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Rev B sample budgets
[[timing.port]]
name = ["tx_*"]
modes = ["func_revb"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["dac_*"]
modes = ["func_revb"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["obs_*"]
modes = ["func_revb"]
input_pct = [0.0, 50.0]

# SRAM pins with a slew limit that no cell meets
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0", "u_*/u_macro/addr1", "u_*/u_macro/wmask0"]
reason = "The SRAM Liberty gives these buses a 0.04 ns slew limit, which is only the last point of its tables and out of reach of any sky130hd driver at the slow corner. An SDC limit cannot name a macro pin, so sign-off holds them to the SDC's 1.0 ns on every pin. The flow holds them to 0.5 ns, the limit that the same Liberty gives the macro's clock, data and select inputs, through its run-time copy of the view."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_revb"]
reason = "Each reset asserts asynchronously and is released through a two-stage reset synchronizer in its own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so that the tester drives every reset pin directly. The tester holds both resets high while it shifts."

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request_toggle"]
reason = "The APB request toggle, through a two-flop synchronizer on clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync/second_stage"]
reason = "The APB reset state, seen by the core through a two-flop synchronizer on clk before it accepts a request."

[[crossing]]
scheme = "qualified"
from = ["u_apb/held_addr", "u_apb/held_wdata", "u_apb/held_write"]
reason = "The held access is loaded with the request toggle and copied by the core only after the toggle has passed its synchronizer."

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/acknowledge_toggle"]
reason = "The core acknowledge toggle, through a two-flop synchronizer on pclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/core_ready"]
reason = "The core reset state, seen by the APB side through a two-flop synchronizer on pclk before it starts an access."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/irq_level"]
reason = "The interrupt level, registered in the core and passed to the irq flop through a two-flop synchronizer on pclk."

[[crossing]]
scheme = "qualified"
from = ["u_apb/response_rdata", "u_apb/response_error"]
reason = "The held read data and response are loaded with the acknowledge toggle and read on the APB side only after the toggle has passed its synchronizer."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after synthesis and the eight chains are stitched after placement. The RTL leaves scan_in unread and ties scan_out low."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "A lockup latch is placed wherever a scan chain passes between the clk and pclk domains."

# ECO on rev A's routed database
[frozen]
start = "build/wompoo_dpd/6_final.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
# Signals stop at met4, so met5 and via4 carry only the power grid.
layers = ["met5", "via4"]

# At most 1,500 standard cells added, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# Observation input at 50% of the core period, timed with the rest of func_revb at the slow corner
[[goal]]
figure = "observation_budget_slack_ns"
value = "setup_slack_func_revb_ss_100C_1v60_ns"
min = 0.0
