010: repeatable builds
======================

Run 005 noted one build that placed the top differently from the builds
after it (its tree 0.4 ns longer), with no cause found. We checked whether a
clean build repeats, and looked for inputs that a stage reads but its sum
does not count.

Two clean clones of commit 8e81c9b, at two different paths, each with a
build folder of its own, ran
``make views`` with the pinned 4 threads. Every output was compared by md5
with the build in the main checkout, which ``make views`` made at a0a1385
(run 008). No file that the build reads has changed between the two
commits. Two more clean builds were compared the same way: one of dc03587,
and one of 8e81c9b with 2 threads for synthesis and the router.

Clean builds
------------

Every clean build matches the reference byte for byte at every stage. Logs
differ only in run times and in the checkout path, which synthesis and the
router print when they write a file. No netlist, database or view holds the
path. The SPEF carries its write time in ``*DATE``, and the GDS in its
library and cell dates. Both match once those are dropped.

==================================== ====================== ======= =======
Stage                                Compared               Lane    Top
==================================== ====================== ======= =======
Technology set-up                    build/tech, all files  same    same
Synthesis                            netlist, stages,       same    same
                                     reference, counts
1_floorplan to 7_detail              DEF and database       same    same
                                     of each stage
5_stitch netlist                     5_stitch.v             same    same
8_clock                              DEF, database,         same    same
                                     clock_latency.tsv
9_global, 10_route, 11_eco           DEF and database       same    same
final                                DEF, database,         same    same
                                     final.v, final.sdc
Abstract                             LEF                    same    same
Timing views                         slow, typ, fast        same    same
                                     Liberty
SPEF                                 without ``*DATE``      same    same
GDS                                  dates zeroed           same    same
Picture                              PNG                    same    same
==================================== ====================== ======= =======

The table holds for both clones of 8e81c9b, for the clone of dc03587 and for
the build on 2 threads. A clean checkout does not repeat the event of run
005. A build that reuses stages can make it, in the two ways below. Both were
reproduced on copies of the first clean build.

Stale lane insertion delay
--------------------------

The lane's clock stage (tree_repair.tcl) writes
``build/lane/clock_latency.tsv`` from placement estimates, and the final
stage writes it again from the extracted layout. The top's clock stage
balances the lanes' trunk against this file. When the lane's clock stage
runs again and saves the same database, the later lane stages see no change
and are skipped, so the file keeps the clock stage's figure. A comment line
added to tree_repair.tcl, which both levels' clock stages count, was enough:

.. code-block:: text

   lane insertion    slow 1.379 ns  fast 0.608 ns   final stage
                     slow 1.439 ns  fast 0.599 ns   clock stage

   clean   slow: trunk 1.659 ns, lane insertion 1.379 ns, lane registers 3.038 ns, top registers 3.057 ns
   reused  slow: trunk 1.787 ns, lane insertion 1.439 ns, lane registers 3.226 ns, top registers 3.228 ns

The top took one more balance step, a buffer on the trunk and a delay cell
ahead of its own tree. Its registers came 0.171 ns later, and every top
stage from the clock tree on differed from the clean build. Against the
lane's real insertion the lanes then lead the top by 62 ps, where the
balance allows 20 ps. After the lane's final stage ran again, the top came
back byte-identical to the clean build. This is the kind of difference that
run 005 saw, a longer top tree, but we cannot show that it was its cause.

Lane views counted only by the top's floorplan
----------------------------------------------

Every top stage reads the lane's abstract and slow view, and from the clock
tree on its fast view too, but only the floorplan stage counts them in its
sum. A change to the lane's views that leaves the top's netlist and
floorplan alone is not seen by placement, repair, the tree or routing. We
raised every hold constraint in a copy of the lane's fast view by 0.05 ns.
``make views`` then ran the top's floorplan again, which came out the same,
and kept every later stage. Forcing the top's clock stage gave a different
top from there on, with 233 delay cells and 2,998 buffers against 310 and
2,596.

Other findings
--------------

* The SDCs of both levels take ``SIGNOFF_MODE`` from the environment, and
  the stages do not set it. A shell that exports ``SIGNOFF_MODE=shift``
  would lay out both levels against the shift constraints, and no sum would
  change.
* /opt/signoff/sdc.tcl, which both SDCs source, is counted only by the clock
  and final stages. The kit's LEF, Liberty and extraction rules are counted
  by no stage, and the technology set-up is made again only when
  make_tech.py is newer than it. These change only with an installation.
* The views count fewer inputs than they read. The GDS merge leaves out its
  LEF files and layer map, and the SPEF and the top's views leave out the
  lane abstract. None of them feeds the layout.

Checked and found clean:

* Synthesis, the router and OpenROAD all take their thread count from make.
  The GDS merge and the set-up script run on one thread.
* The placer runs with its fixed default seed, and no script draws another.
* The SRAM and lane lists are sorted by name, the scan chains are ordered by
  Tcl's stable sort with ties in database order, and Tcl dicts keep their
  insertion order. No script iterates over a glob, an array or a folder.
* The set-up script sorts its only set (the scan cells), and the RTL list is
  sorted.

Fix
---

Applied to the flow after these trials:

* tree_repair.tcl no longer writes ``clock_latency.tsv``, so that the final
  stage alone writes it (nothing else reads the clock stage's figure);
* tools/pnr.mk counts the lane's LEF, slow and fast views in the sum of
  every top stage;
* tools/pnr.mk sets ``SIGNOFF_MODE=func`` on each stage's command line.

We tried the three on a scratch clone of 8e81c9b over a copy of the first
clean build:

=================================== ============================ ====================
Trial                               Stages run                   Top against clean
=================================== ============================ ====================
Flow as it is, comment line         lane 8_clock, top 8_clock    differs from 8_clock
                                    to final
Flow as it is, raised hold view     top 1_floorplan              unchanged, stale
Fix applied                         lane 8_clock, every top      same, GDS not
                                    stage                        written again
Fix, then comment line              lane 8_clock, top 8_clock    same
Fix, then raised hold view          every top stage              same as the forced
                                                                 run above
=================================== ============================ ====================

With the fix, the top stages run once more and give the same DEF, database,
netlist and views at both levels. The GDS is not written again, so the top's
DRC run stands. The fix is in the flow from commits 7094c8a and d39000b on, and
``make views`` in the working build then gave the same final DEF and GDS
(sha256 ``2d40952e`` for the top's GDS) as run 008.

Not tried: a shell with ``SIGNOFF_MODE`` set, the build of run 005 itself,
whose folder no longer exists, the pictures of the placed designs, the own
checks and sign-off.
