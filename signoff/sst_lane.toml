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

# PORT BUDGETS
# The lane's budgets follow from the top's floorplan: the top's budget at its
# south pins plus 0.3 ns of top wiring, and register to register through the
# north strip for the north ports.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe_win*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "fe_code*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["core_rst_n", "ctl_*", "corr_*", "rn_in_*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rn_out_*", "res_*", "sts_*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 16.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.3]

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out. On the lane
# two of them ran for over an hour on one core without a marker.
[decks]
extra_rules = false
