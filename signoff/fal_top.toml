include = "signoff/fal_top.limits.toml"
design = "designs/fal_top.json"
patience = 3

[files]
synth = "build/fal_top/1_synth.v"
def = "build/fal_top/6_final.def"
gds = "build/fal_top/6_final.gds"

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

# release 3.0: sign-off's workload power at 148.5 MHz of the top with its
# lanes, release 2.1's energy per cycle plus 20% for the new cuts'
# registers and the sizing (specification, Release 3.0)
[[goal]]
figure = "power_mw"
max = 59.3
