# FAULTS
# Each case is planted in the patched copy that make eco-sources writes, and the ECO's bench
# runs on that copy. The base cases whose lines the release 1.3 patch rewrites are rebased, and
# the others are the base patches as they are.
[[fault]]
name = "masked_pass_zero"
build = "patch -p1 -s -d build/eco/src < eco/faults/masked_pass_zero.patch"
fails = "bench"

[[fault]]
name = "unmasked_results"
build = "patch -p1 -s -d build/eco/src < eco/faults/unmasked_results.patch"
fails = "bench"

[[fault]]
name = "mask_pass_word"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_01.patch"
fails = "bench"

[[fault]]
name = "mask_fail_word_unmasked"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_02.patch"
fails = "bench"

[[fault]]
name = "mask_pass_inverted"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_03.patch"
fails = "bench"

[[fault]]
name = "mask_fail_word"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_04.patch"
fails = "bench"

[[fault]]
name = "mask_pass_bit19"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_05.patch"
fails = "bench"

[[fault]]
name = "mask_fail_bit0"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_06.patch"
fails = "bench"

[[fault]]
name = "mask_reload_on_write"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_09.patch"
fails = "bench"

[[fault]]
name = "mask_reset_ones"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_10.patch"
fails = "bench"

[[fault]]
name = "mask_kept_over_core_reset"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_11.patch"
fails = "bench"

[[fault]]
name = "mask_written_every_cycle"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_12.patch"
fails = "bench"

[[fault]]
name = "mask_write_shifted"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_13.patch"
fails = "bench"

[[fault]]
name = "mask_bit19_unwritten"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_14.patch"
fails = "bench"

[[fault]]
name = "mask_read_bit0"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_15.patch"
fails = "bench"

[[fault]]
name = "mask_read_refused"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_16.patch"
fails = "bench"

[[fault]]
name = "mask_write_refused"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_17.patch"
fails = "bench"

[[fault]]
name = "mask_refused_write_lands"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_18.patch"
fails = "bench"

[[fault]]
name = "mask_read_writes"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_19.patch"
fails = "bench"

[[fault]]
name = "mask_lane_station_writes"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_20.patch"
fails = "bench"

[[fault]]
name = "mask_write_data_shifted"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_21.patch"
fails = "bench"

[[fault]]
name = "mask_strobe_from_min_width"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_22.patch"
fails = "bench"

[[fault]]
name = "mask_read_zero"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_23.patch"
fails = "bench"

[[fault]]
name = "mask_strobe_unconnected"
build = "patch -p1 -s -d build/eco/src < eco/faults/mask_24.patch"
fails = "bench"

# The core half without its drain after a ring reset. The release 1.3 patch changes only the
# results unit, so the base case applies to the copy as it is.
[[fault]]
name = "ring_reset_no_drain"
build = "patch -p1 -s -d build/eco/src < eco/faults/drain_01.patch"
fails = "bench"
