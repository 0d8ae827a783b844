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

## Release 1.1

Release 1.1 adds the pin mask `PIN_MASK` (station 0, address 0x009), which
lets the pattern sequencer mask idle pins on `seq_pass` and `seq_fail`. It
is made as a functional ECO on the routed top of release 1.0, with the RTL,
model and testbench changes as patches in `eco/` that make applies to a
copy of the frozen sources, and one scripted stage on release 1.0's routed
database (doc/flow.rst, Release 1.1 ECO). The lane is that of release 1.0.

Release 1.1 is the state of commit 2fa0503, built and judged in run 014
(`make signoff` and `make release` on a clean clone). Sign-off gives
SIGNOFF PASS for `sst_lane`, for release 1.0's `sst_top` and for the ECO'd
top `sst_top_eco`, and both release runs (`sst_lane`, `sst_top_eco`) give
SIGNOFF PASS. Every own check passed on both tops but one: the per-layer
RC flow result, which this release judges layer by layer for the first
time, misses on several layers at both levels, so `make signoff` itself
ends with a failure and that flow result is open (Status, below). Release
1.0 stays buildable: make still builds its top in `build/top`, and in run
014 its DEF, LEF, Liberty, netlist and SDC files were byte for byte those
of run 013. Later commits change only documents, records, CI and the
hierarchical DRC check, none of which the build reads.

## Release 1.0

Release 1.0 is the state of commit 0d64055, built and judged in run 013.
Both levels were signed off there, the top's DRC with the kit's extra rules
included, and both release runs gave SIGNOFF PASS.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run 014
is `make signoff` and `make release` on a clean clone of commit 2fa0503;
its record is [runs/014-release-1.1.rst](runs/014-release-1.1.rst). The
top's figures are those of the release 1.1 top.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.926 ns slow, hold +0.137 ns fast | 014 | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.337 ns slow, hold +0.137 ns fast | 014 | met |
| Ring clock, top | 50 ns | see the table below | 014 | met |
| Scan shift | 40 ns | setup +22.2 ns lane, +4.60 ns top | 014 | met |
| Flat timing across levels | no negative slack | setup +0.346 ns, hold +0.098 ns fast | 014 | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels, modes and corners | 014 | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | 014, bench workload | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles | 014, `make check-latency` | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | 014, bench loops | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 1.108% VDD, 0.887% VSS; lane 0.052%, 0.092% | 014 | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | 014 | met |
| Lane utilization at start | 52% | 52.0%, 55.2% after routing | 014 | met |
| Channels between lanes | at most 30 um | 24 um | 014 | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | 014 | met |
| Pre-route RC against OpenRCX | median within 10% per layer, nets over 100 um | net totals within; lane Metal5 and top Metal2 to TopMetal1 miss | 014 | missed |
| Stage slack against sign-off | at most 0.2 ns optimistic | lane -0.003 ns (pessimistic), top +0.015 ns (ECO stage and final) | 014 | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers in 31 rules | 014 | met |
| Mutants caught | sign-off's bar | lane 97%, top 100%, ECO top 100% | 014 | met |
| Lines and branches | 90% | lane 100% and 100%, ECO top 99.6% and 99.3% | 014 | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers | 014 | met |
| DRC, top | no marker, with the kit's extra rules | 0 markers | 014 | met |

The ECO's own targets stand as goals in `signoff/sst_top_eco.toml`, each
with its reason:

| Target | Goal | Measured (run 014) | State |
|---|---|---|---|
| Cells added | at most 800 | 486 | met |
| Cells moved | 0 | 0 | met |
| Cells removed and resized | not bounded | 213 removed, 0 resized | measured |
| Nets routed again | at most 1,550 | 1,097 | met |
| Setup, hold, IR drop, DRC | as release 1.0 | +0.337 ns, +0.137 ns, 1.108%, 0 markers | met |

The top's worst setup slack went from +0.346 ns to +0.337 ns with the ECO
and hold from +0.131 ns to +0.137 ns (sign-off, slow and fast corners).

The top's `ring_clk` group and the crossings, from the release 1.1 top's
sign-off timing tables of run 014 (`make clock-groups`), worst slack in ns:

| Mode | Group | Setup, slow | Hold, fast |
|---|---|---|---|
| func | `ring_clk` to `ring_clk` | +4.797 | +0.137 |
| shift | `ring_clk` to `ring_clk` | +14.055 | +0.137 |
| func | `core_clk` to `ring_clk`, bound 7.14 ns | +4.596 | no hold check |
| func | `ring_clk` to `core_clk`, bound 7.14 ns | +4.898 | no hold check |

The first estimate of the sizes was about 14,000 cells a lane and 10,000 in
the top's own logic. Synthesis gives 16,913 a lane at 5 kernel taps and
3,010 in the top (3,163 with the pin mask), and the specification plans
with these counts (doc/plan.rst, Levels). Neither level was padded or cut.

## Status

Closed:

* the specification, interface and review table, with the release 1.1
  cases settled (review rows R1.1-a to R1.1-h);
* the RTL of both levels, frozen (doc/plan.rst, RTL freeze), with the
  self-checking testbench and the reference model; release 1.1's changes
  to them are patches in `eco/`, and its bench adds the `mask` run;
* the layout of both levels to GDS, rebuilt byte for byte from a clean
  checkout (runs 010, 013 and 014), with the hand-off views;
* the release 1.1 ECO: the changed registers' cones copied into release
  1.0's routed top, start cells not moved, new leaf buffers and scan links,
  and sign-off of the result against the ECO's `[frozen]` table and goals.
  The router moved 86 neighbouring nets, which were measured, not held;
* the sign-off and release of the lane and of the release 1.1 top (SIGNOFF
  PASS, run 014), and the sign-off of release 1.0's top again in the same
  run;
* the own checks on both tops in run 014: scan shift through all 36
  chains, no unknown control output after reset, flat timing across both
  levels, the written SDC against its source, the write latency, the strict
  antenna check and the stage slack flow result;
* the kit's extra DRC rules inside the lanes, which no sign-off run reads
  there: the own hierarchical check of the kit's whole deck found 0 markers
  in 272 rules on the lane (61 minutes), on release 1.0's top (96 minutes)
  and on the release 1.1 top (101 minutes). On the top, KLayout 0.30.8
  crashed in its deep store's teardown after saving the report, so the
  check saves the report itself and ends KLayout before that step
  (runs/014-release-1.1.rst, Hierarchical DRC of the top).

Open:

* the per-layer RC flow result: `make check-rc` now fits each layer's unit
  R and C and judges every signal layer and the clock rows. On the layout
  of run 013, the same as run 014's, lane Metal5 reads +20.8% and the top's
  Metal2 to Metal5 miss too, and TopMetal1 and the top's clock layers have
  too few nets to judge, so the check fails and `make signoff` ends with a
  failure. The cause is the technology set-up's single neighbour occupancy
  for both levels (doc/correlation.rst). Its derivation is fixed in the
  next release that lays the base out again, not in this ECO;
* the bench bounds the pin mask that applies at a results load to one ring
  transaction around it, not to the exact cycle, so a design that took the
  mask a few cycles early would pass it. The RTL takes it in the load cycle,
  and the final netlist is proved equal to that RTL;
* no mutant that sign-off drew fell in the new lines of the RTL patch.
  Twenty mutants placed by hand in them were all caught by the `mask` run
  while the bench was written, but they are not kept as a repeatable check;
  the fault case `eco/faults/unmasked_results.patch` is, in sign-off's
  `faults`;
* the lane's `rtl` check leaves 3 of 12,432 compare points
  (`u_estimator.delta_word[3]` to `[5]`) on random cycles. They are proved
  only through the chain of the `equiv` check and the own equivalence runs
  (doc/flow.rst, Equivalence);
* two lane mutants are argued equivalent, not killed (run 009);
* the ECO's stage slack is judged on the worst path alone, which is the
  unchanged `seq_run` input path. On the new cones sign-off read paths up
  to 0.39 ns slower than the flow in a trial before the stage repaired the
  new nets to a tighter slew.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the lane
through global placement with the placed-design checker, an equivalence
proof of that netlist against the RTL, and the early constraint checks of
both levels. CI_TIME

The kit is found through `PDK_ROOT` (the folder that holds `ihp-sg13g2`)
and the open flow's IHP platform through `FLOW_HOME`, as the machine sets
them; `.ci/run` gives both a default.

* `make` (or `make views`) builds both levels from the RTL to GDS with the
  hand-off views. VIEWS_TIME Every view, with its target and path, is
  listed in [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and on
  the top, and the own checks. SIGNOFF_TIME `make release` then runs the
  release bars on both levels.
* `make checks` runs the own checks, `make check-latency` measures the
  write latency, and `make checks-fail-on-faults` shows each own check
  failing on a bad input. `make report-reset-trees` reports the reset
  trees after a sign-off run.
* `make check-drc-deep` runs the kit's whole DRC deck hierarchically on the
  lane and the top, about an hour for the lane and an hour and a half for
  the top on 4 threads.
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
