019: release 1.2 with the last two bench tests
==============================================

Commit 40072eb adds two tests to the bench for the last open survivors of
the mutant draws (runs/018-mutant-draws.rst, Third round) and a sentence on
held and slow core clocks to the specification. No source of the layout
changed, so this run rebuilds release 1.2 and judges it with the new bench.

``make signoff`` and then ``make release`` ran on a fresh clone of commit
40072eb, with an empty build folder, at a path beside the locked limits, on
4 threads. ``make signoff`` started at 19:54 and ended at 20:59 with exit
status 2 after 64.5 minutes, because the per-layer RC check failed at the
top, as in run 018. It built both levels to GDS with the hand-off views in
10 minutes, ran the sign-off command's whole run on the lane (14 minutes)
and on the top (25 minutes, the 23 fault cases included), and then the own
checks (16 minutes). The hierarchical DRC of both levels ran beside it from
the end of the views.

The same layout
---------------

The final DEFs of both levels equal run 018's byte for byte. The GDS files
differ from run 018's only in the date fields of their library and
structure records (247 records in the lane, 316 at the top), which a
record-by-record comparison showed, and KLayout's layout comparison finds
them identical. The SPEFs differ only in their ``*DATE`` line. A rebuild of
commit 9627f31 earlier the same day gave the same result.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

``signoff/pending`` held only the own key ``rc-correlation-top``, which
names no check of the sign-off command. Every figure in both ``report.json`` files equals
run 018's but the bench's simulation time, ``rtl_simulation_s``, which
reads 4.96 s in the lane (4.66 s in run 018) and 5.50 s at the top (5.56 s).
The ``record`` check therefore passed against ``runs/signoff.csv``, and the
figures and tables of runs/018-release-1.2.rst hold for this run. Of the
inputs that sign-off hashes, only ``tb/sst_tb.sv`` and the GDS files (by
their date fields) differ from run 018.

The default mutant draws caught 29 of 30 in the lane (19 of 20 in control
logic) and 30 of 30 at the top (20 of 20), as in run 018. The top's
``faults`` caught all 23 fault cases in 249 s.

Own checks
----------

``make -k -j 3 checks check-latency`` gave the results of run 018. The
tables of the flat timing, RC and stage slack checks
(``build/checks/*/``) equal run 018's byte for byte, and the strict antenna
summary differs only in its run time (0 markers in 31 rules). Every check
passed but the per-layer RC check at the top:

::

    FAIL clock, layer values wire capacitance: median +10.6% over 50 nets
    FAIL clock, layer values Elmore wire delay: median +15.0% over 50 nets
    FAIL signal Metal3: capacitance +18.6% against extraction, median of the 90 nets that lie on it alone
    FAIL signal Metal5: capacitance +11.7% against extraction, median of the 113 nets that lie on it alone
    rc correlation top: FAIL

Hierarchical DRC and release runs
---------------------------------

``make release`` ran from 20:59 to 21:32 and ended with exit status 0:

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

``make check-drc-deep-lane`` ran the kit's whole deck hierarchically on
run 019's lane GDS in 60.7 minutes on 4 threads and found 0 markers in 272
rules. ``make check-drc-deep-top`` did the same on the top's merged GDS in
98.4 minutes and found 0 markers in 272 rules. Both ran beside the sign-off
and release runs, from 20:05.

Not run or not judged
---------------------

* The ECO tools (``make top-eco-outputs``) were not run in this run. The
  commits since run 018 do not touch them.
* The machine ran the seeded mutant draws of runs/018-mutant-draws.rst
  beside this run, so its times are not idle-machine times.
* The findings listed in run 018 under the same heading stand.
