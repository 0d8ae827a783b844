023: workload power and cell area of release 1.3, before any change
===================================================================

Release 1.4 recovers workload power and cell area. Before anything was
changed we measured release 1.3 again with our own script,
``scripts/power_audit.py``, which reads sign-off's power run (each
instance's power, and the workload's activity on every pin) beside the
routed DEF and the LEFs. It sorts the cells by kind, traces each clock from
its port through repeaters and clock gates to the registers, and counts
each flop's state changes against the clock's cycles.

What was run
------------

A fresh clone of commit 0d26da0 (release 1.3's sources) with an empty
build folder, on 4 threads: ``make lane-outputs``, then ``make
top-outputs`` on those lane views, then ``signoff run NAME.toml --only
power,placement`` at each level and the script on each result::

    python3 scripts/power_audit.py --run build/signoff-runs/lane-power --def build/lane/final.def \
      --lef $KIT/sg13g2_stdcell.lef --lef $KIT/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    python3 scripts/power_audit.py --run build/signoff-runs/top-power --def build/top/final.def \
      --lef ... --lef build/lane/sst_lane.lef --clock core_clk --clock ring_clk

Sign-off's figures equal run 021's: the lane 58.105 mW and 420,570 um2 of
cells, the top's own cells 7.72 mW (this top run had no lane figure to add,
so ``power_mw`` is the top's own share alone).

Lane
----

===================== ===== ========== ==========
Kind                  Cells Power (mW) Area (um2)
===================== ===== ========== ==========
SRAM                  5     32.80      -
flops                 3601  16.91      228,957
clock tree and gates  1014  6.17       13,122
other logic           12206 0.90       116,851
hold cells            723   0.59       9,331
repair buffers        1566  0.58       11,246
fanout buffers        298   0.07       2,315
remapped cells        498   0.05       4,612
port buffers          81    0.02       1,176
slew buffers          482   0.02       3,524
reset tree            741   0.00       12,302
spares and their ties 670   0.00       7,820
tie cells             1270  0.00       9,217
total                 23155 58.11      420,473
===================== ===== ========== ==========

A flop is idle here when it changes state in under 2% of the workload's
``core_clk`` cycles.

=============== ===== ===== ===== ======== =============== =======
Unit            Flops mW    Gated Gated mW Idle, not gated Idle mW
=============== ===== ===== ===== ======== =============== =======
u_estimator     2056  5.15  1196  0.26     855             4.86
histogram banks 1212  9.99  0     0.00     465             2.87
u_ring_node     157   0.67  43    0.00     114             0.67
u_control       67    0.40  0     0.00     52              0.29
u_codes         60    0.34  0     0.00     31              0.16
u_strobe_loop   47    0.34  0     0.00     14              0.08
u_reset_sync    2     0.01  0     0.00     2               0.01
total           3601  16.91 1239  0.26     1533            8.94
=============== ===== ===== ===== ======== =============== =======

The largest idle groups are the estimator's ``best`` (185 flops, 1.08 mW),
``peak`` (165, 0.97), ``total`` (160, 0.92), ``result`` (65, 0.35), the
offsets ``counted``, ``in_force`` and ``pending`` (120, 0.67) and ``busy``
(35, 0.19), and the banks' ``data_word``, ``written_data``, ``write_data``
and ``oldest_data`` (110 idle bits each over five banks, about 0.68 mW each).

The clock tree has 1,006 buffers and 8 clock gates over 3,606 sinks (3,601
flops and the five SRAMs' clock pins). 817 buffers drive flops, 4.41 each:

============ ==== ==== ==== ==== ==== ==== ====
Flops driven 1    2    3    4    5..7 8    all
Leaf buffers 4    26   196  420  56   115  817
============ ==== ==== ==== ==== ==== ==== ====

Top
---

The top's own cells take 7.72 mW: flops 3.67, clock tree 1.94, other logic
1.82, repair and hold cells 0.30. 527 of its 707 flops are idle and take
every edge (2.35 mW): the ring (275 flops, 0.95 mW), the results unit (113,
0.62), top control (84, 0.49) and the clock-pin loop (51, 0.27). None of
the top's flops is behind a clock gate.

What the measurement says of the first reading
-----------------------------------------------

* Confirmed: 1,533 idle flops outside gates for 8.94 mW, 855 of them in the
  estimator (4.86 mW), and 440 bank data bits; the clock tree's 1,006
  buffers and 8 gates; the inserted cells (clock tree and gates 13,122 um2,
  reset tree 12,302, repair buffers 11,246, 723 hold cells 9,331, remapped
  cells 4,612, slew buffers 3,524, fanout buffers 2,315); 1,270 tie cells at
  one a pin (9,217 um2).
* Not so: ``data_word``, ``written_data`` and ``oldest_data`` load in every
  cycle, not at every event, and only ``write_data`` loads with each count
  or clear write. ``written_data`` and ``oldest_data`` copy a register that
  changes only when the write register loads, so a gate on that load would
  reach them after all, with one more flop for the second stage.
* Not so: the spares and their ties take 7,820 um2, not 15,100 (290 gates,
  30 flops and 350 ties by the LEF sizes).
* The leaves are not held to small clusters by the cluster size. The tree
  builder's own message says why: "leaves of the tree aim at a slew of
  83.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew
  sets another) and drive 8 pin(s) at most". The slew aim, not the cluster
  size of 8, leaves most leaves at three or four flops. Sign-off allows
  150 ps of clock slew at the typical corner.

Not run
-------

No timing, equivalence or deck ran on this baseline: its layouts are
release 1.3's, whose sign-off run 022 holds. The hold cells on the
``fe_win`` inputs were not traced by the script.
