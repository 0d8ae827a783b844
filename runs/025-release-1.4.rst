025: release 1.4, clean build, sign-off and release
===================================================

Release 1.4 was built twice from a fresh clone with an empty build folder,
on 4 threads.

The first build recorded the figures:

1. commit 499eabb: ``make views`` (4.3 minutes), then ``signoff run
   signoff/sst_lane.toml --record`` (4.1 minutes) and ``signoff run
   signoff/sst_top.toml --record`` (9.8 minutes), which gave SIGNOFF PASS at
   both levels and wrote the figures that ``runs/signoff.csv`` now holds;
2. commit 28be7f9, pulled into the same clone, sets the top's stage margins
   from this build's own stage slacks. The margins of stages that steer no
   repair do not change what the flow builds, and every top stage ran
   again: ``build/top/final.def`` came out byte for byte the same (MD5
   f375b5b32f523980526f003d0fc4c19c);
3. ``make signoff`` (24.4 minutes), then ``make release``, the hierarchical
   DRC of both levels and ``make checks-fail-on-faults``, side by side.

The stage slack check of that ``make signoff`` timed the saved 5_stitch
database with the reset drivers timed and read -118.1 ns in the lane and
-15.6 ns at the top through the unbuffered reset, where the stage's own log
reads -0.211 and -0.213 ns. Commit 43ae405 leaves the drivers untimed
wherever 5_stitch is loaded, and times them again in 6_repair once the
trees stand. The second build, a fresh clone of 43ae405 with an empty build
folder, ran ``make views`` (4.1 minutes), ``make signoff`` and ``make
release``. Its DEFs equal the first build's byte for byte (lane
5eb87b62e235c6cb42d0d582c214040a, top f375b5b32f523980526f003d0fc4c19c),
and its GDS files equal them but for the timestamps of the library and
cell records. The lane also equals trial t6 of run 024. The figures below
are the second build's, which equal the first's; the hierarchical DRC and
the bad-input cases ran on the first build's files.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt

Sign-off's ``record`` check passed at both levels against the recorded
figures, and ``goals`` passed the four release 1.4 goals:

============================== ============ ============
Goal                           Limit        Measured
============================== ============ ============
lane ``power_mw``              52.3 mW      46.84 mW
lane ``cell_area_um2``         399,500 um2  398,424 um2
top ``power_mw``               216.1 mW     193.09 mW
top ``own_power_mw``           6.9 mW       5.73 mW
============================== ============ ============

``make signoff`` ended with exit status 2 for the RC checks alone. Every
other own check passed: scan shift through all 8 lane chains and 36 top
chains, no unknown control output after reset on the RTL, the synthesized
and the final netlists, flat timing in both modes (setup +0.229 ns, hold
+0.248 ns slow and +0.041 ns fast), the written SDC against its source
(0.00 ps apart everywhere), the write latency (6 cycles at each of six
probes), the strict antenna check on the top's GDS, and the stage slack
check at both levels.

Timing
------

Worst slack in ns, sign-off:

===== ====== ========= ========= ========= ========= ========= =========
Level Mode   Setup     Hold      Setup     Hold      Setup     Hold
             slow      slow      typical   typical   fast      fast
===== ====== ========= ========= ========= ========= ========= =========
lane  func   +0.229    +0.269    +2.113    +0.144    +2.497    +0.083
lane  shift  +21.898   +0.269    +22.573   +0.144    +22.957   +0.083
top   func   +0.319    +0.426    +1.464    +0.244    +2.105    +0.134
top   shift  +4.524    +0.426    +5.509    +0.244    +6.092    +0.134
===== ====== ========= ========= ========= ========= ========= =========

Mean ``core_clk`` arrival at the registers: lane 1.416, 0.890 and 0.591 ns
at the slow, typical and fast corners, top 3.188, 2.005 and 1.349 ns. The
lane's largest clock-pin slew at the typical corner is 111 ps (limit 150),
the top's 101 ps.

Stage slack check (``make check-stage-slack``), less margin over sign-off:
lane -0.106 to +0.112 ns, top -0.025 to +0.042 ns, with 5_stitch at +0.010
and +0.018 ns on the second build.

RC result
---------

The RC check misses at both levels (``make check-rc-lane``,
``check-rc-top``)::

    FAIL signal wire capacitance: median -11.2% over 3165 nets           (lane)
    FAIL signal Elmore wire delay: median -11.2% over 3165 nets
    FAIL signal Metal4: capacitance per um -14.4% against extraction, over 1635 nets
    FAIL signal wire capacitance: median -12.4% over 942 nets            (top)
    FAIL signal Elmore wire delay: median -14.9% over 942 nets
    FAIL signal Metal3: capacitance per um -11.6% against extraction, over 451 nets
    FAIL signal Metal5: capacitance +19.6% against extraction, median of the 106 nets that lie on it alone

The top's clock nets, which missed in releases 1.2 and 1.3, now pass
(-6.6% in capacitance, -0.3% in delay). The lane met the result in release
1.3. Its per-layer values come from the surroundings measured on run 015's
lane, and release 1.4's lane has 5% more wire and fuller tracks beside it:
measured again on this run's lane (``python3 tech/make_tech.py --measure
lane build/lane/final.def``), the first track beside a Metal4 signal wire
is taken 36% of the time against 25%. Putting those values in changes
every stage's estimate and so the layout, which would have to be judged
again, so the release keeps run 015's values and lists the miss in
``tb/pending``.

Trial t7: surroundings measured again
-------------------------------------

One trial put the lane surroundings measured on this run into the set-up
(a clone of commit 28be7f9 with only ``tech/make_tech.py`` changed) and
laid the lane out again. The signal medians then passed (-5.1% in
capacitance, -2.1% in delay over 3,231 nets), but the layout moved with the
new estimate, and three rows missed the other way::

    FAIL clock, layer values Elmore wire delay: median +11.8% over 355 nets
    FAIL signal Metal2: capacitance per um +10.8% against extraction, over 552 nets
    FAIL signal Metal5: capacitance per um +13.1% against extraction, over 898 nets

So one measurement does not settle it: the surroundings depend on the
layout that the estimate steers. The release keeps run 015's values, and the
lane's miss stays open for a fit over both layouts. The top was not laid
out on t7's lane, and t7 was not signed off.

Release runs, hierarchical DRC and bad inputs
---------------------------------------------

* ``make release`` (9.6 minutes on the first build, and again on the
  second): SIGNOFF PASS for ``sst_lane`` and ``sst_top``.
* ``make check-drc-deep-lane``: the kit's whole deck, hierarchical, one
  thread, 27.2 minutes, 0 markers in 272 rules.
* ``make check-drc-deep-top``: the same, 48.5 minutes, 0 markers in 272 rules.
* ``make -k checks-fail-on-faults``: every bad input failed as expected but
  the last one. The RC check's case raises the lane's Metal4 capacitance by
  20% in the set-up and expects ``FAIL signal Metal4: capacitance``; with
  the lane's Metal4 estimate now 14.4% low, the raised value lands within
  10% and the check passes, so the target ends with a failure. The case
  assumes a set-up that meets the result, which release 1.4's lane no
  longer does. It stays as it is, listed with the RC miss.
