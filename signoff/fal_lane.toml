include = "signoff/fal_lane.limits.toml"
design = "designs/fal_lane.json"

[files]
synth = "build/fal_lane/1_synth.v"
def = "build/fal_lane/6_final.def"
gds = "build/fal_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fal_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fal_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the ring banks, which the bench of the whole design simulates around the lane
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# port budgets, the lane's shares of the top's (specification, port budgets)
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.29]

[[timing.port]]
name = ["lum_*", "cnt_*"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_cell_w[0]", "cfg_cell_w[1]", "cfg_cell_w[2]", "cfg_cell_w[5]"]
reason = "CELL_W is 16, 24 or 32, so bits 3 and 4 alone give the beats of a cell (2, 3 or 4); the port keeps the register's whole field"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane holds no reset synchronizer to bypass; the port stands in the lane's scan interface so that its abstract and the top's scan wiring match"

# release 3.0: sign-off's workload power at 148.5 MHz, release 2.0's energy
# per cycle plus 20% for the new cuts' registers and the sizing
# (specification, Release 3.0)
[[goal]]
figure = "power_mw"
max = 10.8
