# Nagara-SST: strobe tracker and eye-search histogram block

This block of the tester pin ASIC tracks a source-synchronous bus of 16 data
pins and 4 strobes, plus a clock pin, and keeps an eye-search histogram for
each of the 20 bus pins. Every 140 MHz core cycle the SiGe front end sends a
64-sample window per pin, and the block returns a 10-bit delay code per pin.
It is built in IHP SG13G2 as four identical hardened lanes (`sst_lane`, five
two-port 256x32 SRAMs each) and a top (`sst_top`) that holds the clock-pin
loop, the results unit and the ring master.

![Routed top level of release 1.4: four lanes, centre column and north strip](doc/images/sst_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
are [doc/integration.rst](doc/integration.rst). The layout flow is described
in [doc/flow.rst](doc/flow.rst) and its measured results in
[doc/correlation.rst](doc/correlation.rst). The pictures in doc/images are
made by `make views` (flow/route_picture.tcl), those of run 025.

## Release 1.4

Release 1.4 is the block's first power and area recovery, laid out again
at both levels from the RTL with release 1.3's function. Release 1.3's
patches are folded into `rtl/`, `model/`, `tb/` and `tests/cases/`, and the
testbench and the workload's vectors equal the locked copies. Against
release 1.3:

* 21 clock gates in each lane and 8 in the top, behind the `clock_gate`
  wrapper with `scan_en` as test enable, hold the register groups that load
  rarely: the estimator's totals, peaks, busy counts, crossings, offsets
  and results, the ring node's request, answer and output registers, lane
  control's clear and read addresses, and at the top the results unit, top
  control and the ring core's capture registers. Each gate opens on the
  group's own load condition and in reset. 2,144 of a lane's 3,601 flops
  and 256 of the top's 707 are now gated.
* Port A of a histogram bank is not read for an event whose count the add
  stage takes from a forwarded write (doc/plan.rst, Histogram bank).
* The clock tree aims at 0.15 ns of clock-pin slew at the slow corner, so
  its leaves drive 7.2 flops on average in place of 4.4. Tied inputs share
  ties, the lane's reset tree uses the smallest buffers, the placer keeps no
  timing buffers, and the lane's repairs stop at what sign-off needs
  (runs/024-release-1.4-trials.rst).
* The reset drivers are untimed until their trees exist, so every stage's
  slack shows data paths, and the top's reset tree is cut to a span per
  level for slew.

Function, the ports, the registers, the cycle behaviour, the outline and
every target of release 1.0 stay as they are. The measurement before any
change is run 023 (`scripts/power_audit.py`).

Release 1.4 is built and judged at commit 43ae405 in run 025: a clean
`make views`, `make signoff` and `make release` on a fresh clone. Sign-off
gives SIGNOFF PASS for `sst_lane` and `sst_top` with the release 1.4 goals,
and both release runs give SIGNOFF PASS. Every own check passes but the
pre-route RC result, which now misses at both levels (Status, below), so
`make signoff` ends with a failure and release 1.4 is not signed off by the
project's own standard. An earlier clean build in run 025 (commits 499eabb
and 28be7f9) recorded the figures and gave the same layout byte for byte.
Later commits change only documents and records.

## Earlier releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 0d64055 | 013 | both levels from the RTL, signed off and released |
| 1.1 | 2fa0503 | 014 | release 1.0 with the pin mask made as an ECO on its routed top |
| 1.2 | 3399373 | 020 | a new base: both levels laid out again from the RTL with the pin mask, reset trees and spare cells |
| 1.3 | 34056ea | 021, 022 | release 1.2's routed top with masked pins read as passing, made in metal from its spare cells |

Each is rebuilt and judged by `make signoff` and then `make release` on a
clean clone of its commit. In release 1.1 `make views` builds release 1.0's
top in `build/top` and the ECO'd top in `build/top_eco`. In release 1.3
`make views` builds release 1.2's top in `build/top` and the release 1.3 top
in `build/top_metal`, and `make signoff` judges the lane and both tops.

## Targets and results

Figures come from run 025 on commit 43ae405
([runs/025-release-1.4.rst](runs/025-release-1.4.rst)), unless a row names
another run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.229 ns slow, hold +0.083 ns fast | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.319 ns slow, hold +0.134 ns fast | met |
| Ring clock, top | 50 ns | sign-off's slack check, every mode and corner | met |
| Scan shift | 40 ns | setup +21.9 ns lane, +4.52 ns top | met |
| Flat timing across levels | no negative slack | setup +0.229 ns, hold +0.248 ns slow and +0.041 ns fast | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels, modes and corners | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s (bench workload) | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles (`make check-latency`) | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles (bench loops) | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 0.981% VDD, 0.804% VSS; lane 0.068% and 0.068% | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | met |
| Lane utilization at start | 52% | 52.0% of the frozen core | met |
| Channels between lanes | at most 30 um | 24 um | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | met |
| Lane workload power (goal) | at most 52.3 mW | 46.84 mW | met |
| Top's own workload power (goal) | at most 6.9 mW | 5.73 mW | met |
| Top workload power (goal) | at most 216.1 mW | 193.1 mW | met |
| Lane cell area after routing (goal) | at most 399,500 um2 | 398,424 um2 | met |
| Pre-route RC against OpenRCX | net medians and each measured signal layer within 10%, nets over 100 um | lane signal nets -11.2% C and delay, Metal4 -14.4%; top signal nets -12.4% C and -14.9% delay, Metal3 -11.6% and Metal5 alone +19.6%; top clock nets within | missed at both levels |
| Stage slack against sign-off | at most 0.2 ns optimistic, repairing stages at most 0.2 ns pessimistic | lane -0.106 to +0.112 ns, top -0.025 to +0.042 ns | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers | met |
| Mutants caught, default draw | sign-off's bar | lane 27 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | met |
| Seeded draws, seeds 2 to 5 | sign-off's bar | all pass but the lane's seed 3, 25 of 30 (run 024) | missed once |
| Lines and branches | 90% | sign-off's coverage check passes at both levels | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers; hierarchical, all rules, 0 in 272 (run 025) | met |
| DRC, top | no marker, with the kit's extra rules | 0 markers; hierarchical, all rules, 0 in 272 (run 025) | met |

Release 1.3 against release 1.4, each from its own sign-off run (release
1.3: run 021, whose lane and top figures equal release 1.2's of run 018;
the by-kind tables from `scripts/power_audit.py` on run 023, which
rebuilt release 1.3 for it):

| Figure | Lane 1.3 | Lane 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| Workload power | 58.11 mW | 46.84 mW | 240.1 mW | 193.1 mW |
| SRAMs | 32.80 mW | 29.33 mW | - | - |
| Flops | 16.91 mW | 12.02 mW | 3.67 mW | 2.24 mW |
| Clock tree and gates | 6.17 mW | 3.38 mW | 1.94 mW | 1.31 mW |
| Other logic, hold, repair | 2.23 mW | 2.11 mW | 2.11 mW | 2.18 mW |
| Top's own cells | - | - | 7.72 mW | 5.73 mW |
| Power by unit: banks, estimator, ring node, control, codes, strobe loop, layout cells | 42.81, 5.16, 0.67, 0.40, 0.34, 0.34, 8.36 mW | 39.34, 1.00, 0.15, 0.23, 0.34, 0.34, 5.42 mW | - | - |
| Idle flops outside a gate | 1,533 (8.94 mW) | 629 (3.72 mW) | 527 (2.35 mW) | 274 (0.91 mW) |
| Cell area after routing | 420,565 um2 | 398,424 um2 | 111,188 um2 | 110,354 um2 |
| Flops | 228,957 um2 | 228,988 um2 | 44,923 um2 | 44,930 um2 |
| Logic from synthesis | 116,851 um2 | 125,306 um2 | 37,310 um2 | 36,638 um2 |
| Clock tree and gates | 13,122 um2 | 8,974 um2 | 2,988 um2 | 2,642 um2 |
| Reset tree | 12,302 um2 | 5,764 um2 | 2,762 um2 | 3,182 um2 |
| Repair, slew, fanout and port buffers, remapped cells | 22,873 um2 | 12,586 um2 | 3,704 um2 | 1,905 um2 |
| Hold cells | 723 (9,331 um2) | 502 (6,980 um2) | 567 (6,505 um2) | 709 (7,936 um2) |
| Tie cells outside the spares | 1,270 (9,217 um2) | 274 (1,989 um2) | 2 | 1 |
| Clock buffers, gates, flops a leaf | 1,006, 8, 4.4 | 628, 21, 7.2 | 181, 0, not counted | 153, 8, 7.1 |
| Setup, func: slow, typical, fast | +0.759, +2.305, +2.561 ns | +0.229, +2.113, +2.497 ns | +0.369, +1.488, +2.119 ns | +0.319, +1.464, +2.105 ns |
| Hold, func: slow, typical, fast | +0.398, +0.242, +0.139 ns | +0.269, +0.144, +0.083 ns | +0.383, +0.215, +0.129 ns | +0.426, +0.244, +0.134 ns |
| Setup, shift: slow, typical, fast | +22.267, +22.765, +23.021 ns | +21.898, +22.573, +22.957 ns | +4.759, +5.674, +6.190 ns | +4.524, +5.509, +6.092 ns |
| Hold, shift: slow, typical, fast | +0.398, +0.242, +0.141 ns | +0.269, +0.144, +0.083 ns | +0.383, +0.215, +0.129 ns | +0.426, +0.244, +0.134 ns |
| Flat timing: setup slow, hold slow, hold fast | | | +0.527, +0.290, +0.084 ns | +0.229, +0.248, +0.041 ns |
| IR drop, VDD and VSS | 0.055%, 0.049% | 0.068%, 0.068% | 1.123%, 0.900% | 0.981%, 0.804% |
| Wire length | 1,369,449 um | 1,440,904 um | 842,720 um | 873,891 um |
| Pin edge rate | 122.55 M/s | 122.55 M/s | 122.55 M/s | 122.55 M/s |
| Window to SRAM write, clock pin to codes | 6, 7 cycles | 6, 7 cycles | | |

The top's power counts each lane at its own sign-off's figure. The first
estimate of the sizes was about 14,000 cells a lane and 10,000 in the top's
own logic; synthesis now gives 17,009 a lane and 2,909 in the top.

## Status

Closed:

* the specification, interface and review table, with the release 1.4
  cases settled (review rows R1.4-a to R1.4-e) and the new port A read
  rule in doc/plan.rst, Histogram bank;
* the RTL of both levels with release 1.3 folded in and release 1.4's clock
  gates and read skip, listed as a change after freeze in doc/plan.rst, RTL
  freeze;
* the testbench and workload, equal to the locked copies. Sign-off plants
  25 fault cases in the top, rebased on the final RTL, each caught;
* the measurement before any change (run 023) and the trials that chose
  the changes (run 024);
* the layout of both levels to GDS with the hand-off views, from a clean
  checkout in run 025, with the four power and area goals met;
* sign-off of the lane and the top (SIGNOFF PASS, run 025) and every own
  check but the RC result: scan shift through all chains, no unknown
  control output after reset, flat timing across both levels, the written
  SDC against its source, the write latency, the strict antenna check and
  the stage slack result at both levels;
* the release runs of both levels (SIGNOFF PASS, run 025), and the
  hierarchical DRC with the kit's whole deck, 0 markers in 272 rules at
  each level;
* the seeded mutant draws at seeds 2 to 5 at both levels on the final RTL,
  all at or above the bars but one (below).

Open:

* the pre-route RC result misses at both levels. In the lane the signal
  nets' estimate reads 11.2% low in capacitance and delay (Metal4 14.4%
  low), where release 1.3's lane met it: the wiring of release 1.4 is
  denser than that of run 015, whose measured surroundings the lane's
  per-layer values still use. A trial with them measured again on run
  025's lane passed the signal medians but missed Metal2, Metal5 and the
  clock delay by 11 to 13% the other way, because the layout moved with
  the estimate (run 025, Trial t7), so release 1.4 keeps run 015's values. At the top the clock nets
  now pass, and the signal nets read 12.4% low in capacitance and 14.9% in
  delay (Metal3 11.6% low, Metal5 alone 19.6% high), after three attempts
  of release 1.2 (doc/correlation.rst). Both misses stand in `tb/pending`,
  and `make signoff` ends with a failure for them;
* `make checks-fail-on-faults` ends with a failure: its RC case raises the
  lane's Metal4 capacitance by 20% and expects the RC check to fail, but
  with the lane's Metal4 estimate now 14.4% low the raised value passes.
  Every other bad input fails as expected (run 025);
* the lane's mutant draw at seed 3 catches 25 of 30, under the bar of 26.
  Its survivor on a changed line, the crossing gate's enable stuck at 1,
  changes a result only when a swap or start meets a busy kernel, which
  the top never sends, so no stimulus at the ports reaches it and the
  locked bench keeps it (run 024). Its other four survivors lie on lines
  that release 1.4 did not change;
* 465 bank data bits of each lane (`data_word`, `written_data`,
  `write_data`, `oldest_data`) stay on the free clock for 2.8 mW;
  `written_data` and `oldest_data` could follow a gate on the write
  register's load (run 023);
* the core half of the ring handshake sees a ring reset only at
  `core_clk` edges, so a ring reset must span four rising `core_clk`
  edges (doc/plan.rst, Resets). Seeing one with `core_clk` held needs an
  asynchronous clear, an RTL change left for a later base;
* the bench bounds the pin mask that applies at a results load to the
  ring transactions around it, not to the exact cycle, so
  `tests/cases/faults/mask_07.patch` and `mask_08.patch` (the mask one
  cycle late or early) are not caught and are not fault cases;
* `ring_side.sv:158` (a tag mismatch) and `:172` (the default state) are
  never reached;
* the lane's `rtl` check leaves 3 of 12,432 compare points
  (`u_estimator.delta_word` bits) on random cycles. They are proved only
  through the chain of the `equiv` check (doc/flow.rst, Equivalence);
* the top's stage slacks before the tree moved by up to 0.9 ns between
  builds on different lane views (run 024), so its margins come from run
  025 itself; the top's repairs still resize cells on paths that meet.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the lane through global placement with the placed-design checker, an
equivalence proof of that netlist against the RTL, and the early
constraint checks of both levels. It took 6.3 minutes on a clean clone of
commit a42d9ed with an empty home folder, beside other runs.

The kit is found through `PDK_ROOT` (the folder that holds `ihp-sg13g2`)
and the open flow's IHP platform through `FLOW_HOME`, as the machine sets
them; `.ci/run` gives both a default.

* `make` (or `make views`) builds both levels from the RTL to GDS with the
  hand-off views, in about 20 minutes on 4 threads (run 025). Every view,
  with its target and path, is listed in
  [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and on
  the top, and the own checks. `make release` then runs the release bars
  on both levels.
* `make checks` runs the own checks, `make check-latency` measures the
  write latency, and `make checks-fail-on-faults` shows each own check
  failing on a bad input. `make report-reset-trees` reports the reset
  trees after a sign-off run.
* `scripts/power_audit.py` reads a sign-off power run with the routed DEF
  and gives power and area by kind and unit, idle flops outside clock gates
  and the clock tree's leaves (runs 023 and 025).
* `make check-drc-deep` runs the kit's whole DRC deck hierarchically on the
  lane and the top, on one thread, since on 4 the deck crashed once inside
  KLayout.
* An ECO on the routed top takes its RTL, model and testbench changes as
  patches in `eco/`, which holds none now. `make eco-sources` applies them
  to a copy in `build/eco/src`. The metal-only stage of release 1.3 and the
  functional ECO stage of release 1.1 are kept for later changes
  (doc/flow.rst, Metal-only ECO and Functional ECO); each needs its own
  sign-off configuration.

Build results go to `build/`, which is never committed.

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Z3,
Python 3, GNU make and GNU patch.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top, the SRAM model that preloads the saturation run, and the open items (`tb/pending`) |
| `model/` | Python reference model of the specification |
| `tests/cases/` | generated test vectors, bad inputs for the own checks, and their generators |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `tech/` | generator of the technology set-up from the installed kit |
| `flow/` | layout stages, their settings and the hand-off views |
| `tools/` | everything that names the project's tools |
| `signoff/` | sign-off configuration and locked limits |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | own checks and their scripts |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, review, integration, flow and correlation notes |
