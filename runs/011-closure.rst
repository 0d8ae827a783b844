011: sign-off of both levels from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit daca10f, with an empty build
folder, at a path beside the locked limits so that the lock check compared
them. It built both levels from the RTL to GDS and the hand-off views, ran
the sign-off command's whole run on the lane and then on the top, and then
the own checks. The layout came out as in runs 008 and 010: every DEF is
byte for byte the same, and the GDS files differ only in their write dates
(KLayout's layout comparison finds them equal).

Top DRC with the kit's extra rules
----------------------------------

The top has under 10,000 cells of its own, so its drc runs the kit's extra
rule groups over the whole merged GDS, lanes and SRAMs included. We gave
the top ``patience = 2`` and ran its drc alone first, on the layout of run
008, with ``signoff run signoff/sst_top.toml --only drc``. Group times from
the deck logs of that run:

=========== ========================================= ================== =======
Group       Rules                                     Time               Markers
=========== ========================================= ================== =======
front       main, front end                           309 s              0
back        main, back end                            210 s              0
wells       main, wells                               490 s              0
extra 1     extra                                     1,723 s            0
extra 2     extra                                     805 s              0
extra 3     extra                                     468 s              0
extra 5     extra, metal and via enclosure and area   292 s              0
extra 0     extra, 181 rules (NWell to GatPoly)       over 4 h 59 min    not ended
extra 4     extra, latch-up (LU.c, LU.c1)             over 4 h 59 min    not ended
=========== ========================================= ================== =======

Every group runs flat on one core, all at once, from 20:55 on the merged
GDS that sign-off writes with the kit's SRAMs as black boxes (44 MB). The
groups that ended found no marker. The well-and-active group and the
latch-up group were still running when this record was written, 4 h 59 min
after they started, while the time-out at patience 2 is six hours.

In run 011 itself the top's drc started at 22:43, with the same groups on
the same GDS content, and the same two groups had not ended after 3 h 11 min
when this record was written.

Strict antenna check
--------------------

The kit's antenna deck gives a net the protected limit as soon as a diode is
anywhere on it, even when only a higher metal joins the diode to the gate.
``make check-antenna`` writes a stricter reading of the deck at run time
(``scripts/strict_antenna.py``) and runs it on the top's merged GDS.

* On the layout of run 008 it found no marker in 31 rules, in 23.0 minutes.
* On its bad input, a 0.13 um2 gate on a 40 x 40 um Metal1 plate whose 1 um2
  diode is joined only on Metal2 (``scripts/antenna_bad_gds.py``), it gives
  7 markers (Ant.b on Metal1 to TopMetal2), while the kit's own deck passes
  the same GDS with none.

IR drop across the two levels
-----------------------------

The lane is now fed only where the top's TopMetal2 straps cross its
TopMetal1 straps (171 points on VDD, 200 on VSS, written by
``scripts/lane_power_sources.py`` and checked against the built views by
``make lane-power-sources``), so its figure holds the TopMetal1 stretch
between the crossings. The top's solver carries each lane's current along
the same straps to their ends, so that stretch is counted by both.

==== ======== ========= ========= ==========
Rail Top      Lane      Sum       Limit
==== ======== ========= ========= ==========
VDD  1.121%    0.062%    1.18%      3%
VSS  0.903%    0.072%    0.98%      3%
==== ======== ========= ========= ==========

Before the change the lane read 0.061% and 0.071% with its TopMetal1 pins
fed over their whole length (run 008).

Results
-------

The run started at 22:09. The views were built by 22:18, and the lane's
sign-off ran from 22:18 to 22:33:

.. code-block:: text

   SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off started at 22:33. Every check but drc passed, lvs last
after 1,188 s:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed

``make signoff`` runs the own checks after the top's sign-off, so they had
not started either. We ran the same targets on the build of run 011 from
23:16 to 23:41 (``make -k -j 2 CHECKS_DIR=build/checks-early check-scan
check-control-x check-flat-timing check-rc check-stage-slack-lane
check-antenna check-sdc check-latency``), and every one passed.
``check-stage-slack-top`` reads the top's sign-off report, which run 011
had not written, so it ran in the working build (the same layout) against
run 008's report, whose slack equals run 011's, and passed. ``make checks-fail-on-faults`` on
the working build saw every own check fail on its bad input.

=============================== =================== ===================
Figure                          Lane                Top
=============================== =================== ===================
Setup, slow (sign-off)          +0.626 ns           +0.859 ns
Hold, fast (sign-off)           +0.111 ns           +0.132 ns
IR drop, VDD and VSS            0.062%, 0.072%      1.121%, 0.903%
Mutants caught                  97%                 100%
Lines, branches                 100%, 100%          99.6%, 99.3%
Die area                        1,626,210 um2       7,969,632 um2
Flat timing, hold fast          +0.054 ns (flat)    +0.054 ns (flat)
Scan shift                      8 chains            36 chains
Strict antenna                  in the top's GDS    0 markers, 31 rules
Written SDC against source      0.00 ps apart       0.00 ps apart
Stage slack over sign-off       +0.016 ns           +0.017 ns
RC capacitance, median error    -5.9%               -0.2%
=============================== =================== ===================

Release runs
------------

Both release runs started at 22:43 on the build of run 011, while its top
sign-off was in progress, so that the top's release could end within the
session. They read the same files as run 011.

* ``signoff run signoff/sst_lane.toml --release`` ended at 23:01 with
  SIGNOFF PASS (30 passed).
* ``signoff run signoff/sst_top.toml --release`` passed every check up to
  lvs, and its drc had the same two extra groups still running after
  2 h 57 min.

Not run or left open
--------------------

* The top is not signed off. Its drc, and so its whole run and its release,
  had not ended when the work was landed. It stands in ``signoff/pending``
  with the times above.
* ``make signoff`` did not reach its own-check step, which follows the
  top's sign-off. The same checks were run on the same build by hand, as
  above.
* The stand-in, ``make check-drc-deep``, runs the kit's full deck
  hierarchically on 4 threads, with the kit's SRAMs as black boxes. It fails
  on its bad input (an NWell 0.30 um wide, NW.a), but its run on the top's
  GDS had not ended after 1 h 48 min either, so no own check yet stands in
  for the top's extra rules.
* The top's fast Liberty view gives a maximum clock tree path of 0.630 ns,
  where the session that wrote it reports 1.29 ns at the latest top
  register. The view's setup and hold arcs match the session, and the
  integration notes tell the chip to balance against sign-off's mean
  arrival. The cause was not found.
* Per layer, the lane's Metal3 signal nets read -11.4% in capacitance,
  outside 10% if each layer were judged alone (doc/correlation.rst).
* Survivors 0 and 100 of the lane's mutants are argued equivalent in run
  009 and not killed.
