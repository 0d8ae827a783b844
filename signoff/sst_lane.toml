include = "signoff/sst_lane.limits.toml"
design = "designs/sst_lane.json"

[files]
synth = "build/synth/sst_lane/sst_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sst_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sst_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
