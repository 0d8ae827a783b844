008: both levels on the layout with stage setup margins
=======================================================

``make views`` at commit a0a1385 rebuilt both levels with a declared setup
margin for every stage. Two clean builds gave byte-identical final DEFs at
both levels. The lane was signed off whole again (SIGNOFF PASS, figures in
runs/signoff.csv). The top was run with every check but ``drc``, which runs
on its own (see below).

.. code-block:: text

   sst_lane  SIGNOFF PASS sst_lane: 28 passed
   sst_top   PASS  bench, coverage, mutants, gatesim, equiv, rtl, structure,
                   crossings, placement, macros, grid, routing, antenna,
                   power, ir, lvs, corners, parasitics, slack, clocks,
                   electrical, sdc, constrained, exceptions, levels, goals
   sst_top   drc   running when this record was written

=============================== =============== ===============
Figure                          Lane            Top
=============================== =============== ===============
Setup slack (slow)              +0.626 ns       +0.859 ns
Hold slack (fast)               +0.111 ns       +0.132 ns
Static IR drop                  0.07%           1.12%
Power (workload)                58.1 mW         240.1 mW
Lines / branches covered        100% / 99.6%    99.6% / 99.1%
Mutants caught                  93% / 95%       97% / 95%
Die                             1.626 mm2       7.970 mm2
=============================== =============== ===============

The two drops add to 1.19%, inside the 3% per rail that the chip allows.

The top's first whole run failed ``crossings`` on its unlisted reset
synchronizers and handshake, now listed with their schemes, and ``ir`` on
feed points east of the straps' ends (the die had narrowed with the lane),
now placed on the current straps.

The top has under 10,000 cells, so its ``drc`` runs the kit's extra rules as
well. Its run reported, from the sign-off run's own marker files:

.. code-block:: text

   front.lyrdb   0 markers      extra1.lyrdb  0 markers
   back.lyrdb    0 markers      extra2.lyrdb  0 markers
   wells.lyrdb   0 markers      extra3.lyrdb  0 markers
                                extra5.lyrdb  0 markers
   extra0 (well and active rules)   still running after 35 minutes
   extra4 (latch-up rules)          still running after 35 minutes

On the lane's 1.6 mm2 the same two groups had not finished after an hour,
and the top is 8 mm2. The check has no verdict, so the top stands in
signoff/pending under ``drc`` and is not signed off.

Own checks on this layout (``make checks``), all passing:

* scan shift through 8 lane chains and 36 top chains;
* no unknown control output after reset, on RTL, synthesized and final
  netlists;
* flat timing: func setup +0.626 ns, hold +0.192 ns slow and +0.054 ns fast
  (lane ``fe_code`` register to its port), shift setup +4.650 ns;
* pre-route RC against OpenRCX, nets over 100 um: lane capacitance -5.9%,
  resistance +3.6%; top capacitance -0.2%;
* stage slack less margin against sign-off: worst lane stage +0.016 ns
  (floorplan), worst top stage +0.017 ns (final).
