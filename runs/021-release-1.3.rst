021: release 1.3, masked pins read as passing, made in metal
============================================================

Release 1.3 changes the results unit so that a masked pin reads 1 on
``seq_pass``, and makes the change on release 1.2's routed top from its
spare cells. The RTL, model, bench and case changes are patches in
``eco/``, and ``scripts/eco_metal.py`` with the stage ``12_metal``
(doc/flow.rst, Metal-only ECO) writes the release 1.3 top in
``build/top_metal``. The same commit adds the slow-clock phase to the ring
reset run and the fault case of the core half without its drain
(runs/018-mutant-draws.rst, Fifth round).

``make signoff`` and then ``make release`` ran on a fresh clone of commit
34056ea, with an empty build folder, at a path beside the locked limits,
on 4 threads. ``make signoff`` started at 01:46 and ended at 03:10
with exit status 2 after 83.7 minutes, because the per-layer RC check
failed at the top, as in runs 018 to 020. The hierarchical DRC of the
release 1.3 top ran beside it from the end of the views, and CI ran
beside it for part of the time.

The same base
-------------

The final DEFs of the lane and of release 1.2's top equal those of runs
018 to 020 byte for byte. Release 1.3's final DEF, its edits, its list of
taken spares and its abstract equal those of the working build on which
the change was made and judged first, and the two GDS files hold the same
shapes on every layer. The views took 15 minutes, the lane's sign-off 9,
each top's 20 and the own checks 19.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS sst_top_metal: 33 passed; not applicable: rebuilt

Every figure of the lane's and release 1.2's top's ``report.json`` equals
run 020's but the bench time (5.19 and 4.85 s). Release 1.3's top differs
from release 1.2's in the figures of the change: wire, vias, wire
capacitance (+0.4%), synthesis count (3,161 cells against 3,144), mean
clock arrival (+0.8 ps at slow), workload power (+0.002 mW) and slack
within 0.3 ps. The top's coverage is 1043 of 1045 lines and 436 of 438 branches for
both tops, the default mutant draws caught 29 of 30 in the lane and 30 of
30 at both tops, and the top's ``faults`` caught all 24 cases of release
1.2 and the ECO's all 25. The ``record`` check passed on all three, the
release 1.3 top against the row first recorded from a whole run of the
working build.

The change
----------

``scripts/eco_metal.py`` found the 20 ``u_results.seq_pass`` registers
changed and no other. For 15 of them one spare gate rectifies the
register, and for 5 two (an inverter and the gate it feeds), so 25 spares
are taken: 9 ``nand2``, 7 ``nor2``, 5 ``inv`` and 4 ``mux2``. One choice
was refuted by the solver on the first search (a ``mux2`` for
``seq_pass[17]`` that agreed on every random vector), and its
counterexample led to the chosen pair. The integration notes list every
taken spare with its place and function (doc/integration.rst, Release
1.3).

===================================== ============== ==============
Figure                                Release 1.2    Release 1.3
===================================== ============== ==============
Cells added, removed, moved, resized                 0, 0, 0, 0
Nets routed again (sign-off)                         82
Nets whose connections changed                       81, 5 of them new
Nets moved by the router                             1
Wire on Metal2, changed nets (um)     529.7          655.5
Wire on Metal3, changed nets (um)     1,145.8        2,056.2
Wire on Metal4, changed nets (um)     460.8          1,617.3
Wire on Metal5, changed nets (um)     181.9          355.2
Vias 1 to 4, changed nets             400            527
Total wire (sign-off, um)             842,720        845,086
Free spares                           108 gates      83 gates
===================================== ============== ==============

The wire figures are ``build/top_metal/route_changes.txt``, over the 82
nets whose routing differs. The net that the router moved is ``net2645``,
a ``scan_en`` buffer net of the ring side's flops: its Metal2 wire at x =
3,254.89 um jogs 0.48 um west over 2.5 um round y = 1,159.6 um, where the
new wire reaches an input pin of ``spare_mux2_8`` under it. Its length goes
from 90.80 to 91.76 um. No clock net and no other net moved.

Shapes that differ between the release 1.2 and 1.3 top GDS
(``build/top_metal/layer_changes.rst``):

============== ==== ============= ============= ==============
Layer          GDS  Shapes in 1.2 Shapes in 1.3 Shapes changed
============== ==== ============= ============= ==============
Metal1.drawing 8/0     15,432,466    15,432,453            101
Metal2.drawing 10/0     9,076,944     9,076,993            769
Via1.drawing   19/0     6,517,710     6,517,697            101
Via2.drawing   29/0     3,616,353     3,616,420            259
Metal3.drawing 30/0     3,395,139     3,395,347            672
Via3.drawing   49/0     2,016,533     2,016,593            118
Metal4.drawing 50/0       396,279       396,420            237
Via4.drawing   66/0       838,963       838,976             13
Metal5.drawing 67/0       134,677       134,697             20
============== ==== ============= ============= ==============

Sign-off's ``frozen`` passed its 11 items: ports, pins, pin order,
outline, placement, base layers and clock tree with 0 changes, and
TopMetal1, TopVia1, TopMetal2 and TopVia2 with 0 changes. The abstract of
the release 1.3 top equals release 1.2's (``build/top_metal/abstract_changes.txt``
is empty).

Timing
------

Worst slack of both tops in ns, from the sign-off runs:

============= =========== ================ ================
Mode          Corner      Release 1.2      Release 1.3
============= =========== ================ ================
func setup    slow        +0.369           +0.369
func setup    typ         +1.488           +1.488
func setup    fast        +2.119           +2.119
func hold     slow        +0.383           +0.383
func hold     typ         +0.215           +0.215
func hold     fast        +0.129           +0.129
shift setup   slow        +4.759           +4.759
shift setup   typ         +5.675           +5.674
shift setup   fast        +6.190           +6.190
shift hold    slow        +0.383           +0.383
shift hold    typ         +0.215           +0.215
shift hold    fast        +0.129           +0.129
============= =========== ================ ================

No timing repair was needed, so no spare serves timing and the stage
sizes nothing. The block's worst paths do not pass through the change.
Through the taken spares the worst paths are:

============================== ============ ============ ============
Stage                          Setup, slow  Hold, slow   Hold, fast
============================== ============ ============ ============
``12_metal``, flow extraction  +1.076       +0.907       +0.340
Sign-off parasitics, flat      +0.798       +0.913       +0.330
============================== ============ ============ ============

The setup path runs from ``u_results.received[15]`` to
``u_results.seq_pass[4]`` and the hold path from ``u_results.pin_mask[12]``
to ``u_results.seq_pass[12]`` (``make report-spare-slack``). The stage slack
check reads the metal stage and the final stage at +0.397 ns, 0.028 ns
over sign-off. Flat timing across both levels gives setup +0.527 ns and
hold +0.290 ns slow and +0.084 ns fast for the release 1.3 top, against
+0.526, +0.295 and +0.084 ns for release 1.2's.

Electrical checks pass with no pin over its limit. Taken spares load the
completion's buffer nets, and the script keeps each net within the
constraints' fanout limit of 8; the worst fanout is 8 on both tops. A
first trial without that limit put 12 loads on one buffer.

IR drop and power
-----------------

================== ================ ================
Figure             Release 1.2      Release 1.3
================== ================ ================
IR drop, VDD       1.123%           1.123%
IR drop, VSS       0.900%           0.900%
Workload power     240.1 mW         240.1 mW
================== ================ ================

Own checks
----------

``make -k -j 3 checks check-latency checks-metal`` ran:

* scan shift: PASS at both levels and on the release 1.3 top (36
  chains, 120 spares of which 25 taken);
* floorplan check on the release 1.3 top's routed DEF: all passed, 95 free
  spares without a load and on their own ties, 25 taken spares in use;
* control outputs after reset: PASS on the RTL, the synthesized and the
  final netlists of both tops;
* flat timing: PASS for both tops in ``func`` and ``shift``;
* written SDC against its source: 0.00 ps apart in every file of the lane
  and both tops;
* write latency: 6 cycles on the RTL and on the patched RTL;
* strict antenna: 0 markers in 31 rules on both tops;
* stage slack: PASS at both levels and at the metal stage (+0.028 ns);
* pre-route RC: PASS at the lane, FAIL at the top with run 018's four
  lines (clock nets +10.6% in capacitance and +15.0% in delay, Metal3 and
  Metal5 alone nets +18.6% and +11.7%), so ``make signoff`` ended with
  exit status 2.

Release runs
------------

``make release`` ran from 03:10 to 03:58 and ended with exit status 0:

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS sst_top_metal: 33 passed; not applicable: rebuilt

Hierarchical DRC
----------------

``make check-drc-deep-top-metal`` runs the kit's whole deck, extra rules
included, hierarchically over the release 1.3 top's merged GDS.

* On the working build's GDS, which holds the same shapes on every layer
  as run 021's (``scripts/gds_layer_changes.py`` finds no difference), it
  found 0 markers in 272 rules in 94.6 minutes.
* On run 021's own GDS, started when the views were done, the deck crashed
  with signal 11 after 47 minutes, in KLayout's multi-threaded local
  processing, while the sign-off runs shared the machine. A crash is a
  failed run. It was started again on the same file during the release
  runs, and had run for 2 hours 45 minutes, on one core for most of that
  time, without an end when the run 021 session stopped it.
* A third run on run 021's own GDS (``build/top_metal/final.gds``,
  written at 01:58 in run 021), with ``make check-drc-deep-top-metal`` in
  the same clone of 34056ea, on 4 threads, started at 06:04 on the next
  day with the machine otherwise given only to the seeded mutant draws
  below and a one-thread run of the same deck. It ended with exit status
  0 after 78.7 minutes::

      gds build/top_metal/final.gds top sst_top, 49 kit cells emptied as black boxes
      kit's full deck, hierarchical, 4 threads, 78.7 minutes
      rules 272 markers 0
      DEEP DRC PASS

  This closes the release 1.3 top's hierarchical DRC: 0 markers in 272
  rules on the file that run 021 built. The two failed attempts stay
  recorded above. The crash's backtrace ends in an insert into an ordered
  set in a worker thread of KLayout's local processing. We take that to
  be a race between the deck's threads, which was not proved; it means
  that a run on 4 threads can fail with no fault in the layout. A failed
  run is rerun, never counted.
* A run of the same deck on the same file on one thread
  (``scripts/drc_deep.py`` with ``--threads 1`` and a 400-minute limit,
  out folder ``build/checks/drc_deep/top_metal_t1``), started a minute
  later, also ended with exit status 0: 0 markers in 272 rules, in 83.3
  minutes. Most of the deck runs on one thread either way (``ps`` showed
  the 4-thread run at about one core for most of its time), so the
  ``check-drc-deep`` targets now run on one thread, for about 6% more
  time. One run on one thread is too few to show that it never crashes.

Seeded mutant draws on release 1.3's sources
--------------------------------------------

After run 021, the seeded draws ran on its build of the release 1.3 top,
in the same clone of 34056ea, two at a time beside the DRC runs above:
``signoff run signoff/sst_top_metal.toml --only mutants --seed N``, for
seeds 2 to 5. Each took 331 to 398 s, and each passed sign-off's bars
(26 of 30 over all modules, 14 of 20 in control logic):

===== ============== ============== ================================
Seed  All modules    Control logic  Survivors
===== ============== ============== ================================
2     28 of 30       15 of 20       0, 23; 91, 92, 96, 109, 111
3     29 of 30       18 of 20       7; 94, 105
4     28 of 30       17 of 20       24, 29; 96, 102, 106
5     26 of 30       17 of 20       11, 13, 26, 31; 103, 107, 108
===== ============== ============== ================================

Each survivor names the same change as in the draw of the same seed on
release 1.2's top (runs/018-mutant-draws.rst, Draws on the release
commit), and each is argued there. Seed 4 no longer keeps #103, the
request raised while the acknowledge is high, which the held-core test
of the third round catches. The lane is unchanged in release 1.3 and was
not drawn again.

Release 1.3 changes one RTL line, the load of ``seq_pass`` in
``results_unit.sv``. No drawn mutant falls on it: the draws' results-unit
mutants sit on the pin match, the ``passed`` load and the register
block's line, and all were caught. The changed line is judged by the
fault case ``masked_pass_zero`` (release 1.2's behaviour) and the other
cases of ``eco/faults/``, which sign-off's faults check runs, not by a
drawn mutant.

Not run or not judged
---------------------

* The hierarchical DRC of the lane and of release 1.2's top, whose layout
  equals run 019's; both ran on run 022's rebuild with 0 markers.
* ``make checks-fail-on-faults`` as a whole. Its new part,
  ``check-spare-faults``, ran on the working build and failed as expected
  on each of its four bad inputs, with the correct list passing; the whole
  target passed in run 022.
* The findings listed in runs 018 to 020 under the same heading stand.
