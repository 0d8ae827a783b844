013: sign-off of both levels from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit 0d64055, with an empty
build folder, at a path beside the locked limits so that the lock check
compared them. It started at 04:34 and ended at 05:29 with exit status 0.
It built both levels from the RTL to GDS with the hand-off views, ran the
sign-off command's whole run on the lane and then on the top, and then the
own checks. The final DEFs of both levels are byte for byte those of the
build in which run 012 measured the top's drc.

Verdicts
--------

::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's sign-off took 8 min 55 s (04:42 to 04:51), the top's 22 min 51 s
(04:51 to 05:14), and the own checks 15 minutes. The top's drc, with the
kit's extra rules over the whole merged GDS, passed in 1,371 s with 0
violations. ``signoff/pending`` was empty. Its deck groups took 156 s (front),
158 s (back), 174 s (wells), and 714, 585, 300, 210, 367 and 196 s (extra 0
to 5). The extra 5 report again holds the Metal4 area marker inside
``u_lane2`` that run 012 describes, which sign-off does not count.

=========================== ===================== =====================
Figure                      Lane                  Top
=========================== ===================== =====================
Setup, slow, ``func``       +0.926 ns             +0.346 ns
Hold, fast, ``func``        +0.137 ns             +0.131 ns
Setup, slow, ``shift``      +22.183 ns            +4.603 ns
IR drop, VDD and VSS        0.052%, 0.092%        1.107%, 0.886%
Workload power              57.5 mW               237.7 mW
Mutants caught              29 of 30 (96.7%)      30 of 30 (100%)
Lines, branches             100%, 100%            99.6%, 99.3%
Synthesis cells             16,913                3,010
Cell area after routing     405,484 um2           103,377 um2
Die                         1,478.40 x 1,099.98   6,312.48 x 1,262.52
drc                         0 markers, 535 s      0 markers, 1,371 s
=========================== ===================== =====================

The top's worst setup path starts at the input ``seq_run`` (3.6 ns budget
from the mean clock arrival) and ends at ``u_control.frames[14]``. The lane
reads IR drop at its TopMetal1 pins under the top's TopMetal2 straps, so
the two levels add to 1.16% on VDD and 0.98% on VSS against 3%.

Own checks
----------

Every own check passed (``make -k -j 3 checks check-latency``):

* scan shift through all 8 lane chains and all 36 top chains;
* no unknown control output after reset, at the RTL, the synthesized and
  the final netlists;
* flat timing across both levels, worst setup +0.351 ns (slow) and hold
  +0.072 ns (fast) in ``func``, and +4.603 ns setup in ``shift``, with no
  unannotated net;
* the written SDC against its source, 0.00 ps apart in every mode and
  corner of both levels;
* pre-route RC against OpenRCX and stage slack against sign-off, both
  levels (doc/correlation.rst gives the figures);
* the strict antenna reading of the top's GDS, 0 markers in 31 rules, in
  14.7 minutes;
* the write latency, 6 cycles from an event's window to its SRAM write.

Release
-------

Both release runs read the build of this run, each with its own output
folder, while the top's sign-off ran:

* ``signoff run signoff/sst_lane.toml --release``, 04:54 to 05:08, SIGNOFF
  PASS (30 passed). As a release of over 10,000 cells it leaves out the
  kit's extra DRC rules.
* ``signoff run signoff/sst_top.toml --release``, 04:54 to 05:17, SIGNOFF
  PASS (31 passed), with the extra rules (drc 1,331 s).

Rebuild after the run
---------------------

Commit d7aae6d changes the row cutter's comment and nothing else that the
build reads. ``make`` on a clean clone of it, at 05:36, gave the same files
as run 013: all 50 DEF, LEF, Liberty, SDC and netlist files of both levels
byte for byte, and the SPEF files but for their date line.

Not run or left open
--------------------

* The machine was shared during this run, with two flat DRC jobs on an
  older top build and, until 05:06, a hierarchical run of the kit's whole
  deck on this layout. Run times here are not those of an idle machine.
* The kit's extra rules are read inside the lanes by no sign-off run: the
  lane's own run leaves them out over 10,000 cells, and the top's counts no
  marker inside a lane. A first run of the kit's whole deck over the merged
  GDS was stopped after 33 minutes to free the machine. Afterwards, on the
  build in the main checkout, whose views are the same as this run's,
  ``scripts/drc_deep.py`` ran the kit's whole deck hierarchically on 4
  threads, as ``make check-drc-deep-lane`` and ``check-drc-deep-top`` now
  run it:

  - on the lane's GDS, 0 markers in 272 rules, in 46.5 minutes
    (``DEEP DRC PASS``);
  - on the top's merged GDS, the deck ran to its end in 4,978 s and wrote
    its report with no marker, and KLayout then crashed on exit (signal 11).
    The check fails on the crash, and the top's run stands as failed.
* The lane's two surviving mutants, 0 (``kernel_centre`` never reset) and
  100 (``answer_pending && !in_valid`` stuck at 1), are the ones that run
  009 argues equivalent. They are not killed.
