007: first whole sign-off of the lane
=====================================

The first whole run (on the layout of run 004) failed on four causes, all
fixed before the second run:

* ``design``: the lane's bench listed the lane's own RTL again among the
  files above it, which read as two parameter overrides.
* ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir`` and
  ``gatesim`` could not read the final netlist: a scan link buffer had the
  same name as the net it drove, and 18 such nets had no parasitics.
* ``sdc``: no budget, driver or load was stated for the lane's ports.
* ``mutants``: 24 of 30 caught, below the bar of 26. The bench gained tests
  for the survivors.

The kit's extra DRC rules ran for over an hour on one core without a marker
and were stopped. Like a release of over 10,000 cells, later runs leave them
out, and every run says so.

Second run, on the layout rebuilt from commit a67ae04 (``make views``), with
the bench as it stood in the work tree while its survivor tests were added:

.. code-block:: text

   PASS  bench        11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for sst_lane

=============================== ===================
Figure                          Run 2
=============================== ===================
Setup slack (slow)              +0.619 ns
Hold slack (fast)               +0.127 ns
Lines / branches covered        100% / 99.6%
Mutants caught                  93% / 95% (control)
Power (workload)                58.1 mW
Static IR drop                  0.07%
Die                             1,478.4 x 1,100.0 um
Utilization (final)             55.2%
Synthesized cells               16,913
=============================== ===================

The setup slack fell from +1.224 ns (run 004) to +0.619 ns, because the new
per-layer RC of run 006 makes the placement stages less pessimistic, so they
repair less. The only failure left, ``record``, asks for a run with
``--record``, which followed.
