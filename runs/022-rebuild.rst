022: release 1.3 rebuilt on a replaced machine
==============================================

``make signoff``, ``make release`` and ``make checks-fail-on-faults`` ran
on a fresh clone of commit 0224db4 (release 1.3's sources; later commits
change only documents, records and the hierarchical DRC's thread count),
with an empty build folder, on 4 threads, on a machine that had replaced
run 021's.

* ``make signoff``: 41.9 minutes, exit status 2 for the top's pre-route RC
  check alone, with the same four medians as run 021 (+10.6%, +15.0%,
  +18.6%, +11.7%). Every other own check passed::

      SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS sst_top: 32 passed; not applicable: frozen, rebuilt
      SIGNOFF PASS sst_top_metal: 33 passed; not applicable: rebuilt

  Sign-off's ``record`` check passed on all three, and every figure that
  ``runs/signoff.csv`` holds equals this run's ``report.json`` to the
  digits recorded (setup +0.759474, +0.368932 and +0.368637 ns; hold
  +0.139199, +0.12878 and +0.128736 ns).
* ``make release``: 27.0 minutes, SIGNOFF PASS for all three.
* ``make checks-fail-on-faults`` as a whole: exit status 0, each of its 22
  bad inputs failing as expected.
* The hierarchical DRC, the kit's whole deck on one thread: lane 0 markers
  in 272 rules (29.3 minutes), release 1.2's top 0 in 272 (48.4 minutes),
  release 1.3's top 0 in 272 (48.5 minutes), the three side by side with
  the release runs.

MD5 of this run's outputs, for comparison by later rebuilds (run 021's
files were lost with its machine, so they were not compared byte for
byte):

=========================== ================================
File                        MD5
=========================== ================================
build/lane/final.def        c94b8368d318806e8907bf912521832e
build/top/final.def         260213eed99f08e8e6e00f25f6d22cfb
build/top_metal/final.def   d8be48ab34585ee119bc2c2d63217738
build/lane/final.gds        e9c06efabde309b53cb25035fdf3a73d
build/top/final.gds         0d0fbb09f566aa48d2fe716b0f4fbc0f
build/top_metal/final.gds   82c2ef8226defde4cfb33c9fb994c0b2
=========================== ================================

The run times are shorter than run 021's because the machine ran nothing
else during ``make signoff``.
