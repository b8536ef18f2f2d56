# Release 1.1: the engineering change on the routed top of release 1.0
# (specification, Release 1.1 change), signed off under the top's locked
# limits as a variant of fal_top.
include = "signoff/fal_top.limits.toml"
name = "fal_top-eco"
design = "designs/fal_top_eco.json"
patience = 3

[files]
synth = "build/fal_top_eco/1_synth.v"
def = "build/fal_top_eco/6_final.def"
gds = "build/fal_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fal_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fal_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fal_lane"
lef = "build/fal_lane/final/fal_lane.lef"
gds = "build/fal_lane/6_final.gds"
lib = { slow = "build/fal_lane/final/fal_lane_slow.lib", typical = "build/fal_lane/final/fal_lane_typ.lib", fast = "build/fal_lane/final/fal_lane_fast.lib" }
report = "build/signoff/fal_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave starts a transfer on psel in either phase and ends it with pready, so it needs no phase bit (interface specification, APB transfers)"

[[allow]]
what = "unread_input"
names = ["pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register field lies above bit 28"

# clock and reset crossings (specification, clocking and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset reaches its own domain through a reset synchronizer, asserted at once and released on the second edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that the tester drives every clear pin itself"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "the four-phase request and acknowledge and the core-ready status each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data"]
reason = "held in pclk registers from before the request rises until the acknowledge returns, and loaded by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_value", "u_regs.response_error"]
reason = "held in core registers from before the acknowledge rises until the request falls, and loaded by the pclk side under the synchronized acknowledge"

# What the ECO must leave as release 1.0 built it
[frozen]
start = "build/fal_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells of the old read multiplexer and decode that the sweep removed,
# the nine new registers, which the clock tree gains on existing leaves,
# and the nine leaf buffers that take them, one size up and moved by up to
# 8 um where the larger cell did not fit (reports/eco_patch.txt of the ECO
# build lists all three).
except = [
    "_09416_", "_09461_", "_09466_", "_09468_", "_09471_", "_09492_", "_09493_", "_09494_",
    "_09497_", "_09498_", "_09499_", "_09500_", "_09508_", "_09509_", "_09510_", "_09511_",
    "_09514_", "_09515_", "_09516_", "_09517_", "_09518_", "_09519_", "_09520_", "_09522_",
    "_09523_", "_09524_", "_09525_", "_09527_", "_09528_", "_09529_", "_09530_", "_09532_",
    "_09533_", "_09535_", "_09536_", "_09537_", "_09540_", "_09541_", "_09549_", "_09550_",
    "_09551_", "_09552_", "_09553_", "_09554_", "_09557_", "_09558_", "_09560_", "_09561_",
    "_17944_", "_17945_", "rebuffer15278", "rebuffer15286", "rebuffer15287", "remap14308",
    "remap14309",
    "u_regs.viol_count*", "u_regs.violated*",
    "clkbuf_leaf_414_clk", "clkbuf_leaf_421_clk", "clkbuf_leaf_424_clk", "clkbuf_leaf_425_clk",
    "clkbuf_leaf_426_clk", "clkbuf_leaf_434_clk", "clkbuf_leaf_435_clk", "clkbuf_leaf_436_clk",
    "clkbuf_leaf_445_clk",
]
reason = "the changed registers' old cones are swept once their data pins move to the new cones, and the new status registers join the clock tree at existing leaves, whose smallest buffers go one size up to keep the clock slew limit"

# The ECO's own targets (specification, Release 1.1 change): the copied
# cones with their registers and the repair's buffers, the swept cells, the
# resized clock leaves and repairs, no old cell moved but a resized clock
# leaf, and the nets that the incremental route may touch.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 9

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 700
