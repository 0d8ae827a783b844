015 to 017: trial layouts of release 1.2
=========================================

Release 1.2 lays both levels out again, with the pin mask in the RTL, a
per-layer RC set-up for each level, new stage margins, planned reset trees
and spare cells. Three trial layouts led to it. Each built both levels from
the RTL to GDS and the hand-off views with ``make lane-outputs`` and ``make
top-outputs`` on 4 threads, and each was judged with ``signoff run --only
slack,electrical`` at both levels and with the own checks named below. The
final layout is run 018 (runs/018-release-1.2.rst).

Run 015: release 1.0's flow on the 1.2 RTL
------------------------------------------

Commit 0b85b7f, the pin mask moved from its patches into ``rtl/`` and no
flow change. The lane's RTL did not change, and its sign-off slacks equal
run 013's. The top's rose with its new synthesis and layout. Its worst
path was not compared with run 013's.

============ ============= ============= ============= =============
Level        Setup, slow   Hold, fast    Flow, final   Run 013
============ ============= ============= ============= =============
lane         +0.926 ns     +0.137 ns     +0.973 ns     +0.926 ns
top          +0.623 ns     +0.148 ns     +0.635 ns     +0.346 ns
============ ============= ============= ============= =============

The per-level surroundings of the new RC set-up (neighbour occupancy by
track, crossing shares above and below) were measured on this layout's
final DEFs with ``tech/make_tech.py --measure`` (doc/correlation.rst).

The stage slack check was changed to hold the tree, global-route and ECO
stages within 0.2 ns on the pessimistic side as well. It fails on this
layout's lane, as it must:

::

    8_clock      clock tree      placement       0.790     0.25         -0.386     FAIL, pessimistic
    9_global     global route    global_routing  0.518     0.10         -0.508     FAIL, pessimistic
    stage slack lane: FAIL

Run 016: the per-level RC set-up
--------------------------------

Commit bfe9d45 with the set-up written from run 015's surroundings. Every
stage reads the new values, so both levels were laid out again, and the
top was synthesized again against the new lane's views.

============ ============= ============= =============
Level        Setup, slow   Hold, fast    Flow, final
============ ============= ============= =============
lane         +0.795 ns     +0.138 ns     +0.859 ns
top          +0.305 ns     +0.128 ns     +0.311 ns
============ ============= ============= =============

``make check-rc`` passed at the lane and failed at the top, on the alone
nets of Metal3 (+14.4%) and Metal5 (+13.0%) and on the clock nets at the
layer values (capacitance +10.8%, delay +13.4%). A third attempt at the
top, on the routes of runs 015 and 016 without a new layout, found that
the router's estimate drops a via capacitance (``set_layer_rc -via ...
-capacitance`` leaves the estimate unchanged), that a via term in the fit
takes up layer capacitance, and that TopMetal1 at the top carries only the
lanes' clock trunk. Only the last is a change with a physical reason, so
the top's TopMetal1 now takes the clock wire's surroundings (commit
8983cbb). The causes of the rest are in doc/correlation.rst.

The stage margins were set from this layout's stage slacks against its
sign-off slacks (doc/plan.rst, Stage setup margins).

Run 017: the release 1.2 flow
-----------------------------

Commit 1e48fa3, with the margins of run 016, the reset trees and the spare
cells. A first layout without spares (commit bfd4172) had shown the new
margins at work: the lane's global-route repair, now aimed at -0.30 ns,
still resized 1,814 cells and added 312 buffers, because the router sizes
all cells for slack and area before detailed routing, most of them on
paths that meet.

============ ============= ============= ============= ====================
Level        Setup, slow   Hold, fast    Flow, final   Spares after each
                                                       stage
============ ============= ============= ============= ====================
lane         +0.764 ns     +0.140 ns     +0.827 ns     290 gates, 30 flops,
                                                       350 ties
top          +0.332 ns     +0.124 ns     +0.331 ns     108 gates, 12 flops,
                                                       132 ties
============ ============= ============= ============= ====================

The lane's whole sign-off run passed every check but ``record``, whose
figures were still those of run 013 (setup +0.764 against +0.926 ns
recorded). The top's run with every check but the bench, mutants, DRC,
LVS and those that need the lane's pass gave 18 of 18. Scan shift passed on
both levels with the spares off the chains (8 lane chains of 450 and 451
flops, 36 top chains of 167 to 451).

The RC check crashed on the lane: two nets with wire on Metal1 and
TopMetal2 made the per-layer fit singular. A layer that fewer than 10 nets
touch now leaves the fit with its nets (commit 639fb94), and the lane then
passed. The top failed again (signal capacitance median -11.2%, clock at
layer values +11.1% and +19.2% in delay, Metal3 alone nets +16.0%, Metal5
+12.4% on the fit and +19.1% alone).

The stage slack of the lane's tree stage read 0.209 ns pessimistic: the
reset tree, which run 016 did not have, took that stage to +0.705 ns
against sign-off's +0.764 ns, and its margin was still 0.15 ns. The margin
became -0.05 ns (commit 6785c92), and the lane and top were laid out again
from the tree stage. That second pass of run 017 is the layout that run 018
rebuilds from a clean checkout, and its sign-off figures were written to
``runs/signoff.csv`` with ``--record``.
