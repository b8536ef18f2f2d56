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
