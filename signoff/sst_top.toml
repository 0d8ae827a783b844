include = "signoff/sst_top.limits.toml"
design = "designs/sst_top.json"
# The top has under 10,000 cells of its own, so its drc runs the kit's extra
# rule groups over the whole merged GDS, each flat on one core. With the rows
# cut (flow/rows.tcl) the slowest group took 568 s (runs/012-row-cuts.rst),
# well inside the three hours that a group gets at the default patience, so
# none is set.

[files]
synth = "build/synth/sst_top/sst_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sst_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sst_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "sst_lane"
lef = "build/lane/sst_lane.lef"
gds = "build/lane/final.gds"
lib = { slow_1p08V_125C = "build/lane/sst_lane_slow.lib", typ_1p20V_25C = "build/lane/sst_lane_typ.lib", fast_1p32V_m40C = "build/lane/sst_lane_fast.lib" }

# PORT BUDGETS
# The locked entries give the functional budgets. Shift keeps the same
# budgets at 40 ns, and the scan ports get 40% of the shift period.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# POWER
# The chip grid joins the block at the west and east ends of its TopMetal2
# straps, so each strap is fed 5 um inside both die edges. The points follow
# the die of the current layout (6,312.48 x 1,262.52 um); a point off a strap
# makes the ir check fail.
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 93.78], ["TopMetal2", 6307.48, 93.78],
  ["TopMetal2", 5.0, 213.78], ["TopMetal2", 6307.48, 213.78],
  ["TopMetal2", 5.0, 333.78], ["TopMetal2", 6307.48, 333.78],
  ["TopMetal2", 5.0, 453.78], ["TopMetal2", 6307.48, 453.78],
  ["TopMetal2", 5.0, 573.78], ["TopMetal2", 6307.48, 573.78],
  ["TopMetal2", 5.0, 693.78], ["TopMetal2", 6307.48, 693.78],
  ["TopMetal2", 5.0, 813.78], ["TopMetal2", 6307.48, 813.78],
  ["TopMetal2", 5.0, 933.78], ["TopMetal2", 6307.48, 933.78],
  ["TopMetal2", 5.0, 1053.78], ["TopMetal2", 6307.48, 1053.78],
  ["TopMetal2", 5.0, 1173.78], ["TopMetal2", 6307.48, 1173.78],
]
sources.VSS = [
  ["TopMetal2", 5.0, 33.78], ["TopMetal2", 6307.48, 33.78],
  ["TopMetal2", 5.0, 153.78], ["TopMetal2", 6307.48, 153.78],
  ["TopMetal2", 5.0, 273.78], ["TopMetal2", 6307.48, 273.78],
  ["TopMetal2", 5.0, 393.78], ["TopMetal2", 6307.48, 393.78],
  ["TopMetal2", 5.0, 513.78], ["TopMetal2", 6307.48, 513.78],
  ["TopMetal2", 5.0, 633.78], ["TopMetal2", 6307.48, 633.78],
  ["TopMetal2", 5.0, 753.78], ["TopMetal2", 6307.48, 753.78],
  ["TopMetal2", 5.0, 873.78], ["TopMetal2", 6307.48, 873.78],
  ["TopMetal2", 5.0, 993.78], ["TopMetal2", 6307.48, 993.78],
  ["TopMetal2", 5.0, 1113.78], ["TopMetal2", 6307.48, 1113.78],
  ["TopMetal2", 5.0, 1233.78], ["TopMetal2", 6307.48, 1233.78],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage[1]"]
modes = ["func"]
reason = "the released ring reset reaches the core half of the handshake through a synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.seq_ready", "u_ring.u_ring_core.acknowledge", "u_ring.u_ring_side.request"]
reason = "ready, request and acknowledge are levels of the four-phase handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_core.answer_data", "u_ring.u_ring_core.answer_error", "u_ring.u_ring_core.answer_tag"]
reason = "the answer has no reset and is loaded only with the acknowledge that qualifies it, so it stays as it was while the ring side can still see the acknowledge, also after a core reset has dropped it, and the ring side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_side.txn_word", "u_ring.u_ring_side.request_tag", "u_ring.u_ring_side.request_address", "u_ring.u_ring_side.request_kind"]
reason = "the request word has no reset and is loaded only with a new request, before the request rises and never in the ring reset, so it stays as it was while the core half can still see the request, also after a ring reset has dropped it, and the core half takes it only after the synchronized request"

# FAULTS
# The results unit must fail the bench in the mask run with a masked pin read as 0 in the pass
# word (release 1.2's rule) and with the pin mask dropped.
[[fault]]
name = "masked_pass_zero"
build = "patch -p1 -s < tests/cases/faults/masked_pass_zero.patch"
fails = "bench"

[[fault]]
name = "unmasked_results"
build = "patch -p1 -s < tests/cases/faults/unmasked_results.patch"
fails = "bench"

# Faults placed by hand in the pin mask's lines. Two more patches there, a mask
# taken one cycle early or late, are not listed, because no port shows the cycle
# in which a ring write lands.
[[fault]]
name = "mask_pass_word"
build = "patch -p1 -s < tests/cases/faults/mask_01.patch"
fails = "bench"

[[fault]]
name = "mask_fail_word_unmasked"
build = "patch -p1 -s < tests/cases/faults/mask_02.patch"
fails = "bench"

[[fault]]
name = "mask_pass_inverted"
build = "patch -p1 -s < tests/cases/faults/mask_03.patch"
fails = "bench"

[[fault]]
name = "mask_fail_word"
build = "patch -p1 -s < tests/cases/faults/mask_04.patch"
fails = "bench"

[[fault]]
name = "mask_pass_bit19"
build = "patch -p1 -s < tests/cases/faults/mask_05.patch"
fails = "bench"

[[fault]]
name = "mask_fail_bit0"
build = "patch -p1 -s < tests/cases/faults/mask_06.patch"
fails = "bench"

[[fault]]
name = "mask_reload_on_write"
build = "patch -p1 -s < tests/cases/faults/mask_09.patch"
fails = "bench"

[[fault]]
name = "mask_reset_ones"
build = "patch -p1 -s < tests/cases/faults/mask_10.patch"
fails = "bench"

[[fault]]
name = "mask_kept_over_core_reset"
build = "patch -p1 -s < tests/cases/faults/mask_11.patch"
fails = "bench"

[[fault]]
name = "mask_written_every_cycle"
build = "patch -p1 -s < tests/cases/faults/mask_12.patch"
fails = "bench"

[[fault]]
name = "mask_write_shifted"
build = "patch -p1 -s < tests/cases/faults/mask_13.patch"
fails = "bench"

[[fault]]
name = "mask_bit19_unwritten"
build = "patch -p1 -s < tests/cases/faults/mask_14.patch"
fails = "bench"

[[fault]]
name = "mask_read_bit0"
build = "patch -p1 -s < tests/cases/faults/mask_15.patch"
fails = "bench"

[[fault]]
name = "mask_read_refused"
build = "patch -p1 -s < tests/cases/faults/mask_16.patch"
fails = "bench"

[[fault]]
name = "mask_write_refused"
build = "patch -p1 -s < tests/cases/faults/mask_17.patch"
fails = "bench"

[[fault]]
name = "mask_refused_write_lands"
build = "patch -p1 -s < tests/cases/faults/mask_18.patch"
fails = "bench"

[[fault]]
name = "mask_read_writes"
build = "patch -p1 -s < tests/cases/faults/mask_19.patch"
fails = "bench"

[[fault]]
name = "mask_lane_station_writes"
build = "patch -p1 -s < tests/cases/faults/mask_20.patch"
fails = "bench"

[[fault]]
name = "mask_write_data_shifted"
build = "patch -p1 -s < tests/cases/faults/mask_21.patch"
fails = "bench"

[[fault]]
name = "mask_strobe_from_min_width"
build = "patch -p1 -s < tests/cases/faults/mask_22.patch"
fails = "bench"

[[fault]]
name = "mask_read_zero"
build = "patch -p1 -s < tests/cases/faults/mask_23.patch"
fails = "bench"

[[fault]]
name = "mask_strobe_unconnected"
build = "patch -p1 -s < tests/cases/faults/mask_24.patch"
fails = "bench"

# The core half without its drain must fail the ring reset run, whose slow-clock
# phase sends the next request while a cut lane read is still out.
[[fault]]
name = "ring_reset_no_drain"
build = "patch -p1 -s < tests/cases/faults/drain_01.patch"
fails = "bench"

# The held words of the ring crossing must fail the bench: the answer cleared by the core
# reset, the request word cleared by the ring reset, loaded by a header that arrives in the
# ring reset or overwritten by the answer before the acknowledge is seen, and a request
# taken before ready, whose new answer replaces the held one while the ring side can still
# see the acknowledge from before the core reset.
[[fault]]
name = "answer_word_reset"
build = "patch -p1 -s < tests/cases/faults/answer_word_reset.patch"
fails = "bench"

[[fault]]
name = "request_word_reset"
build = "patch -p1 -s < tests/cases/faults/request_word_reset.patch"
fails = "bench"

[[fault]]
name = "request_word_in_reset"
build = "patch -p1 -s < tests/cases/faults/request_word_in_reset.patch"
fails = "bench"

[[fault]]
name = "answer_into_request"
build = "patch -p1 -s < tests/cases/faults/answer_into_request.patch"
fails = "bench"

[[fault]]
name = "answer_before_ready"
build = "patch -p1 -s < tests/cases/faults/answer_before_ready.patch"
fails = "bench"

# GOALS
# Release 1.4 recovers workload power: the top's own cells 10% under release 1.3's 7.7 mW, so that
# the top's figure does not pass on the lanes alone, and the whole top 10% under 240.1 mW.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 6.9

[[goal]]
figure = "power_mw"
max = 216.1
