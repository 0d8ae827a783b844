014: release 1.1, the pin mask as an ECO on release 1.0's routed top
====================================================================

``make signoff`` and then ``make release`` ran on a fresh clone of commit
2fa0503, with an empty build folder, at a path beside the locked limits.
``make signoff`` started at 09:39 and ended at 11:15 with exit status 2,
because the per-layer RC check failed (Own checks, below). It built the lane and release 1.0's top from the RTL to
GDS, then the release 1.1 top from release 1.0's routed database by the
ECO stage, with the hand-off views of all three, ran the sign-off
command's whole run on the lane, on release 1.0's top and on the ECO'd top
(``sst_top_eco``), and then the own checks on both tops. ``make release``
ended at 11:47 with exit status 0.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS sst_top_eco: 33 passed; not applicable: rebuilt

``signoff/pending`` was empty. The views took 17 minutes, the lane's
sign-off 11, release 1.0's top 23 and the ECO'd top 23, and the own checks
22. The machine was shared with CI and two hierarchical DRC runs, so these
are not idle-machine times. The ECO'd top's drc, with the kit's extra rules
over the whole merged GDS, passed with 0 violations in 1,362 s (release
1.0's top 1,351 s). Its ``frozen``, ``equiv``, ``rtl``, ``crossings`` and
``goals`` checks passed, and its bench ran every run of release 1.0 and the
new ``mask`` run, with 99.6% of lines and 99.3% of branches and 30 of 30
mutants caught. ``faults`` planted ``eco/faults/unmasked_results.patch``,
which the bench caught.

Release 1.0 rebuilt
-------------------

All 50 DEF, LEF, Liberty, netlist and written SDC files of the lane and
release 1.0's top are byte for byte those of run 013, and their SPEF files
differ only in the date line, so make still builds release 1.0 as it was
signed off. Its sign-off figures equal run 013's.

The ECO
-------

Synthesis of the patched top gives 3,163 cells and 707 registers, against
3,010 and 687. The patch script found 61 changed registers: ``seq_pass``
and ``seq_fail`` (40), ``answer_data[19:0]`` and ``answer_error`` of the
ring's core half. Every other register was proved unchanged by the solver,
and 20 registers are new (``u_results.pin_mask``). Their cones hold 423
nets. 72 of them were proved equal to a routed net and taken from the
routed netlist, and 358 gates were built anew. 213 gates of the frozen
netlist drove nothing afterwards and were swept.

From ``build/top_eco/12_patch.log``:

::

    fill cells taken out: 709
    cells swept: 213, nets left without pins: 213
    eco_clock_leaf_0: 6 registers, fed from clknet_4_8__f_core_clk beside clkbuf_leaf_71_core_clk (34.0 um away)
    eco_clock_leaf_1: 7 registers, fed from clknet_4_9__f_core_clk beside clkbuf_leaf_73_core_clk (24.3 um away)
    eco_clock_leaf_2: 7 registers, fed from clknet_4_6__f_core_clk beside clkbuf_leaf_56_core_clk (64.0 um away)
    chain 33: 11 new flops between u_control.swaps\[2\]$_DFFE_PP0P_ and u_control.swaps\[4\]$_DFFE_PP0P_, last link 59.8 um
    chain 34: 9 new flops between u_control.swaps\[16\]$_DFFE_PP0P_ and u_control.swaps\[19\]$_DFFE_PP0P_, last link 60.4 um
    nets whose pins changed: 653
    [INFO RSZ-0038] Inserted 105 buffers in 81 nets.

Sign-off's ``frozen`` check and its figures:

=========================== =========== =====================================
Figure                      Run 014     Goal and reason
=========================== =========== =====================================
Cells added                 486         at most 800
Cells moved                 0           0, start cells are locked
Cells removed               213         the swept gates, listed under except
Cells resized               0           not bounded
Nets routed again           1,097       at most 1,550
=========================== =========== =====================================

The 486 added cells are the 358 new gates, the 20 registers, the 3 leaf
buffers and 105 repair buffers. Fill is taken out only around the new
cells (709 cells) and put back where room is left (482).

Before and after, sign-off of release 1.0's top and of the ECO'd top in
this run:

=============================== ============== ==============
Figure                          Release 1.0    Release 1.1
=============================== ============== ==============
Setup, slow, ``func``           +0.346 ns      +0.337 ns
Hold, fast, ``func``            +0.131 ns      +0.137 ns
Setup, slow, ``shift``          +4.603 ns      +4.596 ns
Mean ``core_clk`` arrival, slow 2.938 ns       2.947 ns
Mean ``core_clk`` arrival, fast 1.240 ns       1.243 ns
IR drop, VDD                    1.107%         1.108%
Wire length                     853,207 um     895,911 um
Vias                            47,701         51,488
Placed cells                    7,774          8,048
Workload power                  237.7 mW       237.9 mW
=============================== ============== ==============

The ECO stage measured the lanes' clock pins and the ports before and
after the change with its own extraction (``12_patch.log``). The lanes'
clock arrivals rose by 4.8 to 5.4 ps at the slow corner and 1.8 to 2.4 ps
at the fast one, against 8.6 and 3.4 ps for the mean of the top's
registers, so the lanes moved less than 4 ps against the top's registers.
Of the 356 start nets whose wiring changed, 86 were neighbours whose pins
did not change. Among them are seven ``core_clk`` leaf nets and five nets
of the ``ring_clk`` tree, each within 4 um of its old length, and no net of
the lanes' trunk. The worst port slacks fell by up to 0.29 ns, at the
``seq_result_valid`` output (2.551 to 2.257 ns), and ``seq_fail``,
``seq_pass`` and ``seq_ready`` by 0.12 to 0.19 ns. Every port keeps more
than 0.35 ns.

Own checks
----------

``make -k -j 3 checks check-latency checks-eco`` ran after the sign-off.
Every check passed but the per-layer RC check:

* scan shift through all 8 lane chains and all 36 chains of both tops. In
  the ECO'd top chain 33 holds 184 flops (173 before) and chain 34 183
  (174), and the other chains keep their lengths;
* no unknown control output after reset, at the RTL, the synthesized and
  the final netlists of both tops;
* flat timing across both levels: release 1.0 setup +0.351 ns and hold
  +0.072 ns (fast), the ECO'd top setup +0.346 ns and hold +0.098 ns, and
  +4.596 ns setup in ``shift``;
* the written SDC against its source, 0.00 ps apart in every mode and corner
  of the lane and both tops;
* the strict antenna reading of both tops' GDS, 0 markers in 31 rules (17.6
  and 17.2 minutes);
* stage slack against sign-off: lane -0.003 ns at worst, release 1.0's top
  +0.009 ns, and the ECO stage and the ECO'd top's final stage +0.015 ns,
  all within 0.2 ns. The worst path of both stages is the ``seq_run`` input
  path, so this judges no new path;
* the write latency, 6 cycles from an event's window to its SRAM write;
* pre-route RC against OpenRCX, FAIL at both levels: the net totals pass
  (lane signal C -4.9%, top +0.5%), but the per-layer fit reads lane Metal5
  +20.8%, top Metal2 +38.9%, Metal3 +16.6% on the nets that lie on it
  alone, Metal4 +38.5% and Metal5 +17.3%, and TopMetal1 and most clock
  layers have too few nets to judge. The layout is run 013's, and these are
  the figures of doc/correlation.rst.

Release
-------

``make release`` ran the release bars on the build of this run, each with
its own output folder, after ``make signoff``:

* ``signoff run signoff/sst_lane.toml --release``, 11:15 to 11:25, SIGNOFF
  PASS (30 passed). As a release of over 10,000 cells it leaves out the
  kit's extra DRC rules, which ``make check-drc-deep-lane`` covers.
* ``signoff run signoff/sst_top_eco.toml --release``, 11:25 to 11:47,
  SIGNOFF PASS (33 passed), with the extra rules.

``make release`` ended with exit status 0.

Hierarchical DRC of the top
---------------------------

Run 013's hierarchical run of the kit's whole deck over release 1.0's top
wrote a clean report and then crashed on exit (signal 11), so it stood as
failed. Its log holds KLayout's backtrace: the fault is in ``free()`` under
``db::Layout::clear`` and ``db::DeepShapeStore``'s destructor, which the DRC
engine's end-of-run step calls after it has saved the report. Short decks on
the same GDS, with 1 and 4 threads, and the whole deck on the lane ended
cleanly, so the fault needs the whole deck's working data on the merged
top. Its cause inside KLayout 0.30.8 was not found, and whether it depends
on threads was not measured.

The further attempt differs in one thing, for that reason:
``scripts/drc_deep.py`` now runs the kit's deck through a short driver,
which saves the report itself, writes a receipt of the rule and marker
counts it holds, and ends KLayout before the teardown. The check fails on
a non-zero exit, a missing receipt, a report that does not parse or
disagrees with the receipt or the deck's own total, a log line it does not
know, or a run past 180 minutes, and ``make check-drc-deep-fault`` still
fails on the planted NW.a marker. On a copy of release 1.0's top GDS, on 4
threads, from 08:12 to 09:48 on the main checkout's build:

::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 5757.88 seconds
    drc_deep: report saved, rules 272 markers 0
    DEEP DRC PASS

The teardown fault is worked round, not fixed.

With the same script after this run, on the main checkout's build, whose
DEF files are this run's (its GDS differs only in the library dates):

* ``make check-drc-deep-lane``, 0 markers in 272 rules, 61.0 minutes;
* ``make check-drc-deep-top-eco``, on the release 1.1 top, 0 markers in 272
  rules, 101.0 minutes.

Both ran side by side with this run's sign-off, so their times are not
those of an idle machine.

What went wrong on the way
--------------------------

The ECO stage took several trials on the build in the main checkout before
this run. Each is listed with its cause:

* Cells outside the change moved by up to 4 um. The repairs legalize as
  they go, and start cells were locked only around the stage's own
  legalization. They are now locked for the whole stage.
* Sign-off read the new ``answer_data`` cones 0.25 ns short where the flow
  read +0.19 ns: the new gates drove long wires at sizes from synthesis,
  and sign-off's extraction reads such paths up to 0.39 ns slower. A
  larger setup margin did not help, because setup repair works from the
  worst endpoint, the unchanged ``seq_run`` path, which the stage may not
  touch. The stage now repairs the new nets to a slew of 0.45 ns.
* New cells placed by attraction to their inputs landed over the lanes or
  half way to lane 3's pins, up to 750 um from a legal site. They are now
  placed at the mean of the changed registers that they feed.
* The first scan trace stopped at chain 33's 68th flop, where repair had
  put an inverter pair on a link, so the slices by x were wrong. Links are
  now followed through inverter pairs.

Not run or left open
--------------------

* The per-layer RC flow result misses at both levels (Own checks). The
  technology set-up takes one neighbour occupancy for every layer at both
  levels, and the sparse top and the lane's Metal5 read far below it. The
  derivation is fixed in the next release that lays the base out again, not
  in this ECO.
* No drawn mutant of the sign-off run fell in the new lines of the RTL
  patch. Twenty mutants placed by hand in the new code (mask bits stuck or
  inverted, the register's enable and reset, the write data, the read
  address and data, the write decode and the top's connection) were all
  caught by the ``mask`` run while the bench was written, but they are not
  kept as a repeatable check. The fault case ``unmasked_results`` is.
* The bench bounds the mask that applies at a results load to one ring
  transaction around the load, not to the exact cycle. A design that took
  the mask a few cycles early would pass it. The RTL takes it in the load
  cycle, and the final netlist is proved equal to that RTL.
* The ECO stage's flow timing reads the new cones' long paths optimistic
  against sign-off, by 0.39 ns on one 6 ns path of a trial. The stage slack
  check compares worst paths only, and the worst path is an unchanged one,
  so the check does not measure that optimism.
* The router's incremental route moved 86 neighbouring nets. They were
  measured, not held.
* The two lane mutants that run 009 argues equivalent are not killed.
