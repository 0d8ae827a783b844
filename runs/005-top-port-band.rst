005: top port buffers and the lanes' clock trunk
================================================

Sign-off's electrical check failed the top on 1,544 ports that ran straight
to the lanes' pins with no top cell. The cause was the floorplan: the south
gap of 7.56 um left no row between the lanes' 12.48 um keep-out and the die
edge.

Fix: a band of four rows under the lanes (south gap 31.38 um), one
``sg13g2_buf_2`` per port fixed straight across the keep-out from its lane
pin, and hold repair allowed on those nets. The outline was derived again at
5:1. The lanes' clock pins now hang on a fixed H-tree in the north strip, and
the trunk is balanced on a global route, so the latency repeats from run to
run (it had moved between 1.21 and 1.98 ns).

========================= ======================= =======================
Figure                    Before (run 004)        After (ee9ab66)  
========================= ======================= =======================
Die                       6,255.84 x 1,251.18 um  6,369.12 x 1,273.86 um
Centre column             330.72 um               444.00 um
Top cell area             69,400 um2              103,870 um2
Sign-off setup / hold     +0.466 / +0.108 ns      +0.715 / +0.136 ns
Electrical                FAIL, 1,544 ports       PASS
Lane registers against    +0.208 ns slow          -0.014 ns slow,
top registers                                     +0.021 ns fast
========================= ======================= =======================

One earlier build from the same scripts placed the top differently (tree
0.4 ns longer); three later clean builds were identical. The cause was not
found.

Not run: the top's DRC, LVS, power and IR in sign-off. The IR figures in the
plan come from an analysis of our own with 45 mW per lane assumed.
