002: trial placement of both levels at 140 MHz
==============================================

Both levels were placed from the 9-tap netlists, with scan flops, clock
gates, OCV and uncertainty in and ideal clocks.

============================= =========== =========== ============= =========
Step                          Lane WNS    Top WNS     Utilization   Overflow
============================= =========== =========== ============= =========
first placement               +0.11       -0.14       lane 53%      0
buffers on every long wire    -0.83       -0.54                     0
driven scan links, read       +0.50       +0.68       lane 54.5%    0
registers at ``A_DOUT``
============================= =========== =========== ============= =========

Cause and fix:

* A scan link of 900 um loaded ``u_clkpin.event_bin[0]`` with 0.20 pF
  (1.17 ns). Buffering every wire over 300 um made timing worse, so only
  chain hops over 150 um get a buffer next to their flop.
* Placing the read-data registers against the SRAMs' ``A_DOUT`` pins raised
  the read path's slack from 0.62 to 0.92 ns, and moved the long wire to the
  register's output. Those registers take the stronger flop.
* Placing port registers at their pins gave -1.90 ns, because the
  ``corr_value`` register at the north edge feeds the code adders in the
  south band. That was reverted.
* Cells that global placement left over an SRAM were legalized onto its far
  side with a 2.78 ns slew, so the global stage now legalizes before the
  chains are stitched.

Worst lane paths after the fixes: the estimator's busy-bin count from a
bank's read register (+0.50 ns), the SRAM read (+0.92 ns), ``fe_win`` input
(+3.34 ns). The tightest global-route cell was 95% at the east mouth of the
bank 1 and 2 channel. The top's worst path was ``seq_run`` to the interval
counter (+0.68 ns).

Not run: the clock tree, hold, routing, IR drop. The outline of this run
(lane 1.52 x 1.15 mm, top 6.46 x 1.29 mm) came from the 9-tap count.
