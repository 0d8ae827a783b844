001: first synthesis and the kernel length
==========================================

The first synthesis of the full RTL counted far more registers in the lane
than the plan assumed, and far fewer cells in the top.

============== ========= ========= ========== ===========================
Level          Taps      Cells     Registers  Area (um2, SRAMs included)
============== ========= ========= ========== ===========================
``sst_lane``   9         19,528    4,371      838,502
``sst_lane``   5         17,050    3,601      784,219
``sst_top``    n/a       3,019     686        54,865 (lanes apart)
============== ========= ========= ========== ===========================

Cause. The estimator holds a kernel window of 33-bit bin sums per pin and
tap (1,485 registers at 9 taps), and the bank pipelines hold 1,210 including
the 320 window registers. The plan had counted about 2,600 registers in all.
The top's logic is small because the lanes hold nearly all the state.

Decision. ``KERNEL_TAPS`` is set to 5, the value nearest the planned 14,000
instances per lane. At 5 taps the lane is still 3,050 cells (22%) above the
plan. Neither padding the top nor cutting function was considered. The lane
outline is derived from the 5-tap count in the plan, and the top stays at
about 3,000 cells against 10,000 planned, which leaves the centre column and
the north strip mostly empty.

Not checked: the estimate's slack is synthesis's own layout estimate, not
placed timing.
