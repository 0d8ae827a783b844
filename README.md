# Nagara-SST: strobe tracker and eye-search histogram block

This block of the tester pin ASIC tracks a source-synchronous bus of 16 data
pins and 4 strobes, plus a clock pin, and keeps an eye-search histogram for
each of the 20 bus pins. Every 140 MHz core cycle the SiGe front end sends a
64-sample window per pin, and the block returns a 10-bit delay code per pin.
It is built in IHP SG13G2 as four identical hardened lanes (`sst_lane`, five
two-port 256x32 SRAMs each) and a top (`sst_top`) that holds the clock-pin
loop, the results unit and the ring master.

![Routed top level: four lanes, centre column and north strip](doc/images/sst_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
are [doc/integration.rst](doc/integration.rst). The layout flow is described
in [doc/flow.rst](doc/flow.rst) and its measured results in
[doc/correlation.rst](doc/correlation.rst). The pictures in doc/images are
made by `make views` (flow/route_picture.tcl).

## Release 1.2

Release 1.2 is a new base for the block. It lays both levels out again from
the RTL, which now holds the pin mask `PIN_MASK` (station 0, address 0x009)
of release 1.1 as ordinary source. The flow gives each level its own
per-layer RC, sets every stage's setup margin again from a trial layout,
builds the reset fan-out of both levels as a placed buffer tree, and places
spare cells for a later metal-only change. The testbench gained the runs
that the mutant draws asked for, and is held fixed for the next job. The
outline, the die area, the locked limits and the targets of release 1.0
stay as they were.

Release 1.2 was first built and judged at commit d75031f in run 018.
Commits 40072eb and 3399373 add the bench's last three cases, and runs 019
and 020 (`make signoff` and `make release` on a clean clone of each) built
the same layout byte for byte and gave the same sign-off figures, apart
from the bench's time and, in run 020, the top's coverage. Sign-off gives SIGNOFF PASS for
`sst_lane` and `sst_top`, and both release runs give SIGNOFF PASS. Every
own check passed but one: the pre-route RC result at the top misses after
three attempts, so `make signoff` ends with a failure, the miss stands in
`signoff/pending`, and release 1.2 is not signed off by the project's own
standard (Status, below). The lane meets that result. Commits after
3399373 change only documents and records.

## Earlier releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 0d64055 | 013 | both levels from the RTL, signed off and released |
| 1.1 | 2fa0503 | 014 | release 1.0 with the pin mask made as an ECO on its routed top |

Each is rebuilt and judged by `make signoff` and then `make release` on a
clean clone of its commit. In release 1.1 `make views` builds release 1.0's
top in `build/top` and the ECO'd top in `build/top_eco`.

## Targets and results

Figures come from run 020, `make signoff` and `make release` on a clean
clone of commit 3399373 ([runs/020-release-1.2-drain.rst](runs/020-release-1.2-drain.rst)),
unless a row names another run. Its layout and sign-off figures equal those
of runs 018 and 019 but for the bench's time and coverage. Run 018's record
([runs/018-release-1.2.rst](runs/018-release-1.2.rst)) gives the tables
behind them, and run 019's
([runs/019-release-1.2-bench.rst](runs/019-release-1.2-bench.rst)) the
hierarchical DRC of this layout. The trials that led to it are in
[runs/015-release-1.2-trials.rst](runs/015-release-1.2-trials.rst).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.759 ns slow, hold +0.139 ns fast | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.369 ns slow, hold +0.129 ns fast | met |
| Ring clock, top | 50 ns | see the table below | met |
| Scan shift | 40 ns | setup +22.3 ns lane, +4.76 ns top | met |
| Flat timing across levels | no negative slack | setup +0.526 ns, hold +0.084 ns fast | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels, modes and corners | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s (bench workload) | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles (`make check-latency`) | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles (bench loops) | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 1.123% VDD, 0.900% VSS; lane 0.055%, 0.049% | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | met |
| Lane utilization at start | 52% | 52.0%, 56.1% after routing | met |
| Channels between lanes | at most 30 um | 24 um | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | met |
| Pre-route RC against OpenRCX | net medians and each measured signal layer within 10%, nets over 100 um | lane within; top clock nets +10.6% C and +15.0% delay, Metal3 and Metal5 alone nets +18.6% and +11.7% | lane met, top missed |
| Stage slack against sign-off | at most 0.2 ns optimistic, repairing stages at most 0.2 ns pessimistic | lane -0.130 to +0.055 ns, top -0.027 to +0.031 ns | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers in 31 rules | met |
| Mutants caught | sign-off's bar | lane 29 of 30, top 30 of 30 | met |
| Lines and branches | 90% | lane 100% and 100%, top 99.8% and 99.5% | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers; hierarchical, all rules, 0 in 272 (run 019) | met |
| DRC, top | no marker, with the kit's extra rules | 0 markers; hierarchical, 0 in 272 (run 019) | met |

Not measured on the routed design, for too few nets over 100 um with a
quarter of their length on the layer (runs 018 to 020): the top's signal TopMetal1
(0 nets), its clock Metal2, Metal4 and TopMetal1 (2, 19 and 3 nets), and
the clock leaf nets' Metal5 in the lane (5 nets).

The top's `ring_clk` group and the crossings, from the top's sign-off
timing tables of run 020 (`make clock-groups`, the same as runs 018 and 019), worst slack in ns:

| Mode | Group | Setup, slow | Hold, fast |
|---|---|---|---|
| func | `ring_clk` to `ring_clk` | +4.267 | +0.129 |
| shift | `ring_clk` to `ring_clk` | +13.486 | +0.129 |
| func | `core_clk` to `ring_clk`, bound 7.14 ns | +4.759 | no hold check |
| func | `ring_clk` to `core_clk`, bound 7.14 ns | +5.625 | no hold check |

The first estimate of the sizes was about 14,000 cells a lane and 10,000 in
the top's own logic. Synthesis gives 16,913 a lane at 5 kernel taps and
3,144 in the top, and the specification plans with these counts
(doc/plan.rst, Levels). Neither level was padded or cut. The layout adds
320 spare cells to each lane and 120 to the top.

## Status

Closed:

* the specification, interface and review table, with the release 1.2
  cases settled (review rows R1.2-a to R1.2-g);
* the RTL of both levels with the pin mask, whose only change after freeze
  is listed in doc/plan.rst, RTL freeze, with the self-checking testbench
  and the reference model. The bench gained the `sweep` and `kernel` runs,
  stronger estimator and mask runs, a core reset pulse with `core_clk`
  held, a request that meets a held acknowledge and one that meets the
  drain after a ring reset, for survivors of mutant draws with seeds 2 to
  5 (runs/018-mutant-draws.rst). Every
  survivor of those draws is caught or argued unreachable, and sign-off
  plants 23 fault cases, the pin mask dropped and 22 faults in its lines,
  each caught;
* the layout of both levels to GDS with the hand-off views, rebuilt from a
  clean checkout in runs 018 to 020 with the figures recorded from trial
  run 017;
* the per-level RC set-up and the stage margins set from trial layouts,
  the planned reset trees and the spare cells (runs 015 to 018);
* sign-off of both levels (SIGNOFF PASS, runs 018 to 020) and every own check but
  one: scan shift through all chains with the spares off them, no unknown
  control output after reset, flat timing across both levels, the written
  SDC against its source, the write latency, the strict antenna check, the
  stage slack result at both levels and the RC result at the lane;
* the release runs of both levels (SIGNOFF PASS, runs 018 to 020), and
  the kit's whole DRC deck run hierarchically, extra rules included, on
  the lane and on the top: 0 markers in 272 rules each (run 019, 60.7 and
  98.4 minutes; run 018 gave the same).

Open:

* the pre-route RC result at the top. Three attempts (one occupancy for
  both levels, a measured surroundings model per level, TopMetal1 at the
  clock wire's value) leave the clock nets at the layer values +10.6% in
  capacitance and +15.0% in delay, and the nets that lie on Metal3 or
  Metal5 alone +18.6% and +11.7% (run 018; best on run 016 at +9.9%,
  +12.9%, +14.4% and +13.0%). The router's estimate takes one value per
  layer for every net and no via capacitance, and at the top the clock's
  and the long single-layer nets' surroundings are emptier than the rest
  (doc/correlation.rst). The miss stands in `signoff/pending`, `make
  signoff` ends with a failure for it, and release 1.2 is therefore not
  signed off by the project's own standard, although sign-off gives
  SIGNOFF PASS at both levels;
* the lane draw with seed 3 catches 23 of 30 mutants, below sign-off's bar
  of 26. Its seven survivors are argued as unreachable by legal stimulus
  (runs/018-mutant-draws.rst);
* the bench holds `core_clk` low in three places and never holds or slows
  `ring_clk`. No run has a slow but running core clock, the only case in
  which the core half's drain after a ring reset changes what the ports
  show, so a core half without its drain passes the bench
  (runs/018-mutant-draws.rst, Fourth round);
* the bench bounds the pin mask that applies at a results load to the
  ring transactions around it, not to the exact cycle. No port shows the
  core cycle in which a ring write lands, so two faults that take the mask
  one cycle early or late (`tests/cases/faults/mask_07.patch` and
  `mask_08.patch`) are not caught and are not sign-off fault cases;
* the top's core reset tree reaches 1.07 ns of slew on its long branch
  wires in the north strip at the slow corner, within the library's limit
  but no better than release 1.1's repair chains;
* the lane's `rtl` check leaves 2 of 12,432 compare points
  (`u_estimator.delta_word[3]` and `[4]`) on random cycles. They are proved
  only through the chain of the `equiv` check and the own equivalence runs
  (doc/flow.rst, Equivalence);
* two lane mutants of the default draw are argued equivalent, not killed
  (run 009);
* the router's setup repair before detailed routing still resizes about
  1,600 to 1,900 cells a stage in the lane, most on paths that meet, with
  the margins set where the stages read (doc/correlation.rst).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the lane
through global placement with the placed-design checker, an equivalence
proof of that netlist against the RTL, and the early constraint checks of
both levels. It took 7 minutes on a clean clone of commit b3eaf91 with an
empty home folder, beside other runs.

The kit is found through `PDK_ROOT` (the folder that holds `ihp-sg13g2`)
and the open flow's IHP platform through `FLOW_HOME`, as the machine sets
them; `.ci/run` gives both a default.

* `make` (or `make views`) builds both levels from the RTL to GDS with the
  hand-off views, in 9 minutes on 4 threads (run 020). Every view, with its target and path, is
  listed in [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and on
  the top, and the own checks. In run 020 it took 48 minutes: 9 for the
  views, 9 for the lane's sign-off, 17 for the top's and 13 for the own
  checks. `make release` then runs the
  release bars on both levels.
* `make checks` runs the own checks, `make check-latency` measures the
  write latency, and `make checks-fail-on-faults` shows each own check
  failing on a bad input. `make report-reset-trees` reports the reset
  trees after a sign-off run.
* `make check-drc-deep` runs the kit's whole DRC deck hierarchically on the
  lane and the top, about an hour for the lane and two hours for the top
  on 4 threads.
* A functional ECO on the routed top takes its RTL, model and testbench
  changes as patches in `eco/`, which release 1.2 does not have.
  `make eco-sources` applies them to a copy in `build/eco/src`, and the
  ECO's stage builds the patched top in `build/top_eco`
  (doc/flow.rst, Functional ECO).

Build results go to `build/`, which is never committed.

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Z3,
Python 3, GNU make and GNU patch.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top and the SRAM model that preloads the saturation run |
| `model/` | Python reference model of the specification |
| `tests/cases/` | generated test vectors, bad inputs for the own checks, and their generators |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `tech/` | generator of the technology set-up from the installed kit |
| `flow/` | layout stages, their settings and the hand-off views |
| `tools/` | everything that names the project's tools |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | own checks and their scripts |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, review, integration, flow and correlation notes |
