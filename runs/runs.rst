Runs
====

One row per run that decided something. Slack is at ``slow_1p08V_125C`` in
``func`` with OCV and uncertainty, from the stage's own timer unless the row
says sign-off. Commit is the commit the run was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - lane
     - 89bec61
     - synthesis, 9 taps
     - +0.12 (estimate)
     - 0
     - not run
     - none
     - not run
     - 838,502 um2 with SRAMs, 19,528 cells
   * - 001
     - top
     - 89bec61
     - synthesis
     - +0.01 (estimate)
     - 0
     - not run
     - none
     - not run
     - 54,865 um2, 3,019 cells
   * - 002
     - lane
     - 89bec61
     - detailed placement, 9 taps
     - +0.50
     - 0
     - not run
     - 0
     - not run
     - 1.523 x 1.153 mm, 54.5%
   * - 002
     - top
     - 89bec61
     - detailed placement
     - +0.68
     - 0
     - not run
     - 0
     - not run
     - 6.464 x 1.293 mm
   * - 003
     - lane
     - 2533b94
     - synthesis, 5 taps
     - not read
     - not read
     - not run
     - none
     - not run
     - 784,219 um2 with SRAMs, 17,050 cells
   * - 004
     - lane
     - 694946e
     - routed, quick sign-off
     - +1.224 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 4 edges at global route
     - 0 (router)
     - 891,928 um2 cells and SRAMs, 55%
   * - 004
     - top
     - 694946e
     - routed, quick sign-off
     - +0.466 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 1 edge at global route
     - 0 (router)
     - 6.256 x 1.251 mm
   * - 005
     - top
     - ee9ab66
     - routed, quick sign-off
     - +0.715 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 1 gcell at global route
     - 0 (router)
     - 6.369 x 1.274 mm, 82%
   * - 007
     - lane
     - a67ae04
     - whole sign-off, SIGNOFF PASS
     - +0.619 (sign-off)
     - 0
     - +0.127 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 55.2%
   * - 007
     - top
     - a67ae04
     - routed, quick sign-off
     - +0.378 (sign-off)
     - 0
     - +0.135 (sign-off)
     - none
     - 0 (router)
     - 6.369 x 1.274 mm
   * - 008
     - lane
     - a0a1385
     - whole sign-off, SIGNOFF PASS
     - +0.626 (sign-off)
     - 0
     - +0.111 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 55.2%
   * - 008
     - top
     - a0a1385
     - every check but drc passed
     - +0.859 (sign-off)
     - 0
     - +0.132 (sign-off)
     - none
     - drc running
     - 6.312 x 1.263 mm, 83.5%
   * - 009
     - both
     - fcb52ce
     - bench, coverage, mutants and gatesim, saturation run
     - not read
     - not read
     - not read
     - not run
     - not run
     - as run 008
   * - 010
     - both
     - 8e81c9b
     - views, four clean builds byte-identical to run 008's
     - +0.681 lane, +0.876 top
     - 0
     - +0.12 lane, +0.13 top
     - not read
     - not run
     - as run 008
   * - 011
     - lane
     - daca10f
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.626 (sign-off)
     - 0
     - +0.111 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 55.2%
   * - 011
     - top
     - daca10f
     - clean make signoff, every check but drc passed
     - +0.859 (sign-off)
     - 0
     - +0.132 (sign-off)
     - none
     - main and four extra groups 0, two extra groups not ended
     - 6.312 x 1.263 mm, 83.5%
   * - 012
     - top
     - cab49e6
     - drc alone after the row cuts and wide fill, 0 violations
     - +0.346 (sign-off)
     - 0
     - +0.131 (sign-off)
     - none
     - 0, slowest extra group 568 s
     - 6.312 x 1.263 mm, 83.5%
   * - 013
     - lane
     - 0d64055
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.926 (sign-off)
     - 0
     - +0.137 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 55.2%
   * - 013
     - top
     - 0d64055
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.346 (sign-off)
     - 0
     - +0.131 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included)
     - 6.312 x 1.263 mm, 83.5%
   * - 014
     - lane
     - 2fa0503
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.926 (sign-off)
     - 0
     - +0.137 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 55.2%
   * - 014
     - top, release 1.0
     - 2fa0503
     - clean make signoff, SIGNOFF PASS
     - +0.346 (sign-off)
     - 0
     - +0.131 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included)
     - 6.312 x 1.263 mm, 83.5%
   * - 014
     - top, release 1.1 (ECO)
     - 2fa0503
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.337 (sign-off)
     - 0
     - +0.137 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included)
     - 6.312 x 1.263 mm, 83.6%
   * - 015
     - lane
     - 0b85b7f
     - routed, release 1.0's flow on the 1.2 RTL
     - +0.926 (sign-off)
     - 0
     - +0.137 (sign-off)
     - none
     - not run
     - 1.478 x 1.100 mm, 55.2%
   * - 015
     - top
     - 0b85b7f
     - routed, release 1.0's flow on the 1.2 RTL
     - +0.623 (sign-off)
     - 0
     - +0.148 (sign-off)
     - none
     - not run
     - 6.312 x 1.263 mm
   * - 016
     - lane
     - bfe9d45
     - routed, per-level RC
     - +0.795 (sign-off)
     - 0
     - +0.138 (sign-off)
     - none
     - not run
     - 1.478 x 1.100 mm
   * - 016
     - top
     - bfe9d45
     - routed, per-level RC
     - +0.305 (sign-off)
     - 0
     - +0.128 (sign-off)
     - none
     - not run
     - 6.312 x 1.263 mm
   * - 017
     - lane
     - 6785c92
     - routed, margins, reset trees, spares; whole sign-off SIGNOFF PASS
     - +0.759 (sign-off)
     - 0
     - +0.139 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1.478 x 1.100 mm, 56.1%
   * - 017
     - top
     - 6785c92
     - routed, margins, reset trees, spares; sign-off without DRC and LVS
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - not run
     - 6.312 x 1.263 mm, 83.6%
   * - 018
     - lane
     - d75031f
     - clean make signoff, SIGNOFF PASS, release PASS
     - +0.759 (sign-off)
     - 0
     - +0.139 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical, 272 rules)
     - 1.478 x 1.100 mm, 56.1%
   * - 018
     - top
     - d75031f
     - clean make signoff, SIGNOFF PASS, release PASS; RC result missed
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical, 272 rules)
     - 6.312 x 1.263 mm, 83.6%
   * - 019
     - lane
     - 40072eb
     - clean make signoff with the bench's last two tests, SIGNOFF PASS, release PASS; layout equal to run 018's
     - +0.759 (sign-off)
     - 0
     - +0.139 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical, 272 rules)
     - 1.478 x 1.100 mm, 56.1%
   * - 019
     - top
     - 40072eb
     - clean make signoff with the bench's last two tests, SIGNOFF PASS, release PASS; layout equal to run 018's; RC result missed
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical, 272 rules)
     - 6.312 x 1.263 mm, 83.6%
   * - 020
     - lane
     - 3399373
     - clean make signoff with the drain case, SIGNOFF PASS, release PASS; layout equal to run 018's
     - +0.759 (sign-off)
     - 0
     - +0.139 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical in run 019)
     - 1.478 x 1.100 mm, 56.1%
   * - 020
     - top
     - 3399373
     - clean make signoff with the drain case, SIGNOFF PASS, release PASS; layout equal to run 018's; RC result missed
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical in run 019)
     - 6.312 x 1.263 mm, 83.6%
   * - 021
     - lane
     - 34056ea
     - clean make signoff of release 1.3, SIGNOFF PASS, release PASS; layout equal to run 018's
     - +0.759 (sign-off)
     - 0
     - +0.139 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical in run 019)
     - 1.478 x 1.100 mm, 56.1%
   * - 021
     - top, release 1.2
     - 34056ea
     - clean make signoff of release 1.3, SIGNOFF PASS, release PASS; layout equal to run 018's; RC result missed
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical in run 019)
     - 6.312 x 1.263 mm, 83.6%
   * - 021
     - top, release 1.3
     - 34056ea
     - metal-only ECO from 25 spares, SIGNOFF PASS, release PASS; 0 cells added, removed, moved or resized, 82 nets routed again
     - +0.369 (sign-off)
     - 0
     - +0.129 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical, 272 rules, on run 021's GDS after the run)
     - 6.312 x 1.263 mm, 83.6%
   * - 023
     - lane and top, release 1.3
     - 0d26da0
     - clean make views, power and placement only: the measurement before release 1.4 (58.11 mW lane, 7.72 mW top's own cells)
     - not run
     - not run
     - not run
     - none
     - not run
     - lane 420,570 um2 of cells
   * - 024
     - lane, trial t6
     - 940dc4f
     - release 1.4 trials t1 to t6; t6 chosen: 46.84 mW, 398,408 um2
     - +0.229 (sign-off)
     - 0
     - +0.083 (sign-off)
     - none
     - not run
     - 1.478 x 1.100 mm
   * - 024
     - top, trial t3
     - 755a7e8
     - first top of release 1.4, on trial t3's lane: 5.78 mW of its own
     - +0.752 (sign-off)
     - 0
     - +0.122 (sign-off)
     - none
     - not run
     - 6.312 x 1.263 mm
   * - 025
     - lane, release 1.4
     - 499eabb, 28be7f9, 43ae405
     - clean build, SIGNOFF PASS with the goals, release run; RC result missed
     - +0.229 (sign-off)
     - 0
     - +0.083 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical in run 025's record)
     - 1.478 x 1.100 mm, 398,424 um2 of cells
   * - 025
     - top, release 1.4
     - 499eabb, 28be7f9, 43ae405
     - clean build, SIGNOFF PASS with the goals, release run; RC result missed
     - +0.319 (sign-off)
     - 0
     - +0.134 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical in run 025's record)
     - 6.312 x 1.263 mm
   * - 026
     - lane, trials
     - a1ea42f
     - six layouts at placement densities 0.51 to 0.59, for the stage margins
     - +0.177 to +0.334 (sign-off)
     - 0
     - +0.075 to +0.100 (sign-off)
     - none
     - not run
     - 1.478 x 1.100 mm
   * - 026
     - top, trials
     - a1ea42f
     - four layouts at placement densities 0.56 to 0.64 on the final lane, for the stage margins
     - +0.230 to +0.682 (sign-off)
     - 0
     - +0.123 to +0.129 (sign-off)
     - none
     - not run
     - 6.312 x 1.263 mm
   * - 026
     - lane, checks
     - b3615f7
     - two layouts at placement densities 0.52 and 0.58, used for no margin, judged with the release's margins
     - +0.174 to +0.278 (sign-off)
     - 0
     - not read
     - none
     - not run
     - 1.478 x 1.100 mm
   * - 026
     - top, checks
     - b3615f7
     - two layouts at placement densities 0.57 and 0.63 on the final lane, used for no margin
     - +0.234 to +0.361 (sign-off)
     - 0
     - not read
     - none
     - not run
     - 6.312 x 1.263 mm
   * - 026
     - lane, release 1.5
     - 3f0c172, c4f8334
     - clean build, SIGNOFF PASS with the goals, release run; RC result missed; the layout of run 025
     - +0.229 (sign-off)
     - 0
     - +0.083 (sign-off)
     - none
     - 0 (sign-off drc; hierarchical in run 025's record, same DEF)
     - 1.478 x 1.100 mm, 398,424 um2 of cells
   * - 026
     - top, release 1.5
     - 3f0c172, c4f8334
     - clean build, SIGNOFF PASS with the goals, release run; RC result missed
     - +0.369 (sign-off)
     - 0
     - +0.127 (sign-off)
     - none
     - 0 (sign-off drc, extra rules included; hierarchical, 0 in 272)
     - 6.312 x 1.263 mm
