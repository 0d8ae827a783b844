018: release 1.2, both levels laid out again
=============================================

``make signoff`` and then ``make release`` ran on a fresh clone of commit
d75031f, with an empty build folder, at a path beside the locked limits, on
4 threads. ``make signoff`` started at 16:37 and ended at 17:45 with exit
status 2, because the per-layer RC check failed at the top (Own checks,
below). It built both levels from the RTL to GDS with the hand-off views in
11 minutes, ran the sign-off command's whole run on the lane (17 minutes)
and on the top (24 minutes, the 23 fault cases included), and then the own
checks (16 minutes). The hierarchical DRC of the lane and the top ran
beside it from the end of the views.

Every figure of this run equals the second pass of trial run 017
(runs/015-release-1.2-trials.rst), whose sign-off figures
``runs/signoff.csv`` records, so sign-off's ``record`` check compared them
and passed at both levels.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

``signoff/pending`` was empty. The top's ``faults`` planted the 23 fault
cases (the pin mask dropped from the results, and 22 faults in the mask's
lines) and the bench caught each, in 215 s. Its drc, with the kit's extra
rules over the whole merged GDS, passed with 0 violations in 1,305 s, the
lane's in 805 s.

Against release 1.1
-------------------

Release 1.1's figures are those of run 014: its lane is run 013's, and its
top the ECO'd top.

=============================== ============ ============ ============ ============
Figure                          Lane 1.1     Lane 1.2     Top 1.1      Top 1.2
=============================== ============ ============ ============ ============
Synthesis cells                 16,913       16,913       3,163        3,144
Registers                       3,601        3,601        707          707
Spares: gates, flops            none         290, 30      none         108, 12
Placed cells                    not recorded 23,167       8,048        8,265
Utilization at start            52.0%        52.0%        as 1.0       as 1.0
Utilization after routing       55.2%        56.1%        83.6%        83.6%
Cell area                       405,484 um2  420,565 um2  107,543 um2  111,188 um2
Wire length                     1,373,230 um 1,369,449 um 895,911 um   842,720 um
Setup, slow, ``func``           +0.926 ns    +0.759 ns    +0.337 ns    +0.369 ns
Hold, fast, ``func``            +0.137 ns    +0.139 ns    +0.137 ns    +0.129 ns
Setup, slow, ``shift``          +22.183 ns   +22.267 ns   +4.596 ns    +4.759 ns
IR drop, VDD                    0.052%       0.055%       1.108%       1.123%
IR drop, VSS                    0.092%       0.049%       not recorded 0.900%
Workload power                  57.5 mW      58.1 mW      237.9 mW     240.1 mW
Mutants caught (default draw)   29 of 30     29 of 30     30 of 30     30 of 30
Lines, branches                 100%, 100%   100%, 100%   99.6%, 99.3% 99.6%, 99.3%
=============================== ============ ============ ============ ============

The top's utilization counts the lanes as placed area. The lane's cell area
grew by 15,081 um2 with the spares and their ties (about 7,800 um2) and the
reset tree's larger buffers. The top's synthesis gives 3,144 cells, 19 fewer
than release 1.1's synthesis of the same RTL, which ran against release
1.0's lane views. The difference was not traced further.

Every corner, sign-off, worst slack in ns:

===== ====== ========= ========= ========= ========= ========= =========
Level Mode   Setup     Hold      Setup     Hold      Setup     Hold
             slow      slow      typical   typical   fast      fast
===== ====== ========= ========= ========= ========= ========= =========
lane  func   +0.759    +0.398    +2.305    +0.242    +2.561    +0.139
lane  shift  +22.267   +0.398    +22.765   +0.242    +23.021   +0.141
top   func   +0.369    +0.383    +1.488    +0.215    +2.119    +0.129
top   shift  +4.759    +0.383    +5.674    +0.215    +6.190    +0.129
===== ====== ========= ========= ========= ========= ========= =========

Mean ``core_clk`` arrival at the registers (sign-off): lane 1.388, 0.873
and 0.582 ns at the slow, typical and fast corners, top 3.116, 1.957 and
1.318 ns. Clock skew is 0.115 ns in the lane and 0.109 ns at the top.

Spares and reset trees
----------------------

Each stage's log counts the spares in its database. Both levels hold the
same count from the stitch stage to the final database:

::

    lane 5_stitch to final: spares: 290 gates, 30 flops, 350 ties
    top  5_stitch to final: spares: 108 gates, 12 flops, 132 ties

``make report-reset-trees``, with sign-off's parasitics of each corner:

::

    reset tree lane reset1 slow: 6 levels, 741 cells (1 sg13g2_buf_16, 167 sg13g2_buf_8, 573 sg13g2_buf_4), worst fanout 8, worst slew 0.457 ns, recovery 4.224 ns, removal 1.807 ns
    reset tree lane reset1 fast: 6 levels, 741 cells (...), worst fanout 8, worst slew 0.330 ns, recovery 5.734 ns, removal 0.712 ns
    reset tree top reset1 slow: 5 levels, 124 cells (1 sg13g2_buf_16, 34 sg13g2_buf_8, 89 sg13g2_buf_4), worst fanout 8, worst slew 1.068 ns, recovery 4.142 ns, removal 1.780 ns
    reset tree top reset1 fast: 5 levels, 124 cells (...), worst fanout 8, worst slew 0.785 ns, recovery 5.725 ns, removal 0.665 ns
    reset tree top reset2 slow: 3 levels, 37 cells (1 sg13g2_buf_16, 6 sg13g2_buf_8, 30 sg13g2_buf_4), worst fanout 8, worst slew 0.134 ns, recovery 48.309 ns, removal 1.095 ns
    reset tree top reset2 fast: 3 levels, 37 cells (...), worst fanout 8, worst slew 0.094 ns, recovery 49.159 ns, removal 0.431 ns

``reset1`` is the core reset at each level and ``reset2`` the top's ring
reset. In run 013 the lane's core reset ran through 18 stages of
``buf_1`` and ``inv_1`` with 0.72 ns of slew, and its worst recovery slack
was +1.62 ns. In the trial that first built the trees, the lane's worst
recovery and removal slacks over all reset pins were on the synchronizer's
own stages, which take ``core_rst_n`` from the port and are not on the
tree. This run did not read them there. The top's core tree spans the north strip, and its long
branch wires there give 1.07 ns of slew at the slow corner, within the
library's limit, which sign-off's electrical check judges, but not better
than the repair chains of release 1.1 (0.94 ns in a trial). Repair is kept
off the trees, so no repeater splits those wires.

Own checks
----------

``make -k -j 3 checks check-latency`` ran after the sign-off. Every check
passed but the per-layer RC check at the top:

* scan shift through all 8 lane chains (450 and 451 flops) and all 36 top
  chains (167 to 451), with the 320 and 120 spares off the chains;
* no unknown control output after reset, at the RTL, the synthesized and
  the final netlists;
* flat timing across both levels: setup +0.526 ns and hold +0.084 ns
  (fast) in ``func``, and +4.759 ns setup in ``shift``;
* the written SDC against its source, 0.00 ps apart in every mode and
  corner of both levels;
* the strict antenna reading of the top's GDS, 0 markers in 31 rules;
* stage slack against sign-off at both levels, within 0.2 ns both ways on
  the repairing stages (table below);
* the write latency, 6 cycles from an event's window to its SRAM write;
* pre-route RC against OpenRCX, PASS at the lane and FAIL at the top:

::

    FAIL clock, layer values wire capacitance: median +10.6% over 50 nets
    FAIL clock, layer values Elmore wire delay: median +15.0% over 50 nets
    FAIL signal Metal3: capacitance +18.6% against extraction, median of the 90 nets that lie on it alone
    FAIL signal Metal5: capacitance +11.7% against extraction, median of the 113 nets that lie on it alone
    rc correlation top: FAIL

The RC figures of both levels and their causes are in doc/correlation.rst.
The top's miss stands in ``signoff/pending`` after this run.

Stage slack, worst setup slack less the stage's margin, over sign-off's
(ns; ``build/checks/stage_*/table.rst``):

=========== ======= ======= =======
Stage       Lane    Top     Margin
                            from run
=========== ======= ======= =======
1_floorplan +0.033  -0.017  016, 017
2_scan      +0.032  +0.021  016, 017
3_grid      +0.032  +0.021  016, 017
4_global    +0.055  +0.009  016, 017
5_stitch    +0.055  +0.003  016, 017
6_repair    +0.040  +0.003  016, 017
7_detail    +0.028  +0.011  016, 017
8_clock     -0.130  +0.014  017, 016
9_global    -0.088  -0.027  016
10_route    -0.014  +0.031  016
11_eco      -0.014  +0.031  016
final       -0.014  +0.031  016
=========== ======= ======= =======

The margin column names the run each level's margin was set from, lane
first. A margin from run 017 was set on the second pass of that run for the
top's first seven stages, whose databases run 018 rebuilds unchanged, so
those margins were set on the layout that judges them. The lane's tree
margin comes from run 017's first pass, whose tree stage differs from run
018's. The margins from run 016 were set on another layout.

The lane's tree and global-route repairs, with margins of -0.05 and
-0.30 ns, still resized 1,616 and 1,870 cells and added 392 and 288
buffers. The router sizes every cell for slack and area before detailed
routing, most of them on paths that meet.

Hierarchical DRC and release runs
---------------------------------

``make release`` ran from 17:45 to 18:26 and ended with exit status 0:

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

``make check-drc-deep-lane`` ran the kit's whole deck hierarchically on the
lane's GDS in 66.7 minutes on 4 threads and found 0 markers in 272 rules.
``make check-drc-deep-top`` did the same on the top's merged GDS in
114.4 minutes and found 0 markers in 272 rules. Both ran beside the
sign-off and release runs.

ECO tools on the 1.2 base
-------------------------

After the release runs, ``make top-eco-outputs`` ran on the same build with
no patch in ``eco/``. It first stopped at the sources' checksum, because
``tests/cases`` now holds the folder ``faults``, and then at the end of the
``12_patch`` stage, whose report took the mean clock arrival of an empty
list of new registers. With both fixed (commit after this run), the patch
script found no changed register, the stage printed ``nets whose pins
changed: 0``, and ``build/top_eco/final.def`` equals ``build/top/final.def``
byte for byte.

Not run or not judged
---------------------

* The sign-off ``rtl`` check of the lane leaves 2 of 12,432 compare points
  (``u_estimator.delta_word[3]`` and ``[4]``) on 20,000 random cycles. They
  are proved only through the chain of the ``equiv`` check and the own
  equivalence runs (doc/flow.rst, Equivalence).
* Per-corner figures of release 1.1 other than those above are not in run
  014's record, so the corner table has no 1.1 column.
* The machine ran the mutant draws of runs/018-mutant-draws.rst beside
  this run, so its times are not idle-machine times.
