020: release 1.2 with the drain case in the bench
=================================================

Commit 3399373 adds a case to the bench's ring reset run that reaches the
core half's drain after a ring reset (runs/018-mutant-draws.rst, Fourth
round) and states each reset's least width in the specification. No source
of the layout changed. This run rebuilds release 1.2 and judges it with that
bench, as run 019 did with the one before.

``make signoff`` and then ``make release`` ran on a fresh clone of commit
3399373, with an empty build folder, at a path beside the locked limits, on
4 threads. ``make signoff`` started at 22:10 and ended at 22:58 with
exit status 2 after 47.7 minutes, because the per-layer RC check
failed at the top, as in runs 018 and 019. CI ran beside it for part of the
time.

The same layout
---------------

The final DEFs of both levels equal those of runs 018 and 019 byte for
byte. The GDS files differ from run 019's only in the date fields of their
library and structure records (247 records in the lane, 316 at the top).
The hierarchical DRC of run 019 (0 markers in 272 rules at both levels) was
therefore not run again.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

Every figure in both ``report.json`` files equals run 019's except these:

================== ============ ============ ============ ============
Figure             Lane, 019    Lane, 020    Top, 019     Top, 020
================== ============ ============ ============ ============
Lines covered      100%         100%         99.62%       99.81%
Branches covered   100%         100%         99.32%       99.54%
rtl_simulation_s   4.96         4.61         5.50         5.23
================== ============ ============ ============ ============

The top's coverage is 1043 of 1045 lines and 436 of 438 branches. The
default mutant draws caught 29 of 30 in the lane (19 of 20 in control
logic, run 009's two survivors) and 30 of 30 at the top (20 of 20). The
top's ``faults`` caught all 23 fault cases. The ``record`` check passed.

Own checks
----------

``make -k -j 3 checks check-latency`` gave run 019's results. The tables of
the flat timing, RC and stage slack checks equal run 019's byte for byte,
the strict antenna summary differs only in its run time (0 markers in 31
rules), and the write latency is 6 cycles. Every check passed but the
per-layer RC check at the top, with run 019's four FAIL lines (clock nets
+10.6% in capacitance and +15.0% in delay at the layer values, Metal3 and
Metal5 alone nets +18.6% and +11.7%).

Release runs
------------

``make release`` ran from 22:58 to 23:26 and ended with exit status 0:

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

Not run or not judged
---------------------

* The hierarchical DRC and the ECO tools, for the reasons above and in
  run 019.
* The seeded mutant draws on this commit.
* The findings listed in runs 018 and 019 under the same heading stand.
