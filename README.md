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

## Release 1.0

Release 1.0 is the state of commit daca10f, built and judged in run 011
(`make signoff` on a clean clone). The lane is released: its whole
sign-off and its release run both give SIGNOFF PASS. **The top is not
signed off.** Every check of its sign-off passed except DRC, which runs the
kit's extra rule groups flat on one core each; two of them (well and
active, and latch-up) had not ended after 4 h 59 min on this 8 mm2 die, where
the other groups ended in under half an hour with no marker. The top stands
in `signoff/pending`, and the handed-over views are those of run 011's
routed layout.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run 011
is `make signoff` on a clean clone of commit daca10f: both levels built from
the RTL to GDS with the hand-off views, and the sign-off command's whole run
on each level. The own checks, which `make signoff` runs after the top, were
run by hand on the same build while the top's DRC went on. The DEFs of run
011 are byte for byte those of runs 008 and 010, and its GDS files differ
only in their write dates. The record is
[runs/011-closure.rst](runs/011-closure.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.626 ns slow, hold +0.111 ns fast | 011 | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.859 ns slow, hold +0.132 ns fast | 011 | met |
| Ring clock, top | 50 ns | see the table below | 011 | met |
| Scan shift | 40 ns | setup +22.3 ns lane, +4.65 ns top | 011 | met |
| Flat timing across levels | no negative slack | setup +0.626 ns, hold +0.054 ns fast | 011 | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels, modes and corners | 011 | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | bench workload | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles | `make check-latency` | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | bench loops | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 1.121% VDD, 0.903% VSS; lane 0.062%, 0.072%; sums 1.18%, 0.98% | 011 | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | 011 | met |
| Lane utilization at start | 52% | 52.0%, 55.2% after routing | 011 | met |
| Channels between lanes | at most 30 um | 24 um | 011 | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | 011 | met |
| Pre-route RC against OpenRCX | median within 10%, nets over 100 um | capacitance lane -5.9%, top -0.2% | 011 | met |
| Stage slack against sign-off | at most 0.2 ns optimistic | lane +0.016 ns, top +0.017 ns | 011 | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers in 31 rules | 011 | met |
| Mutants caught | sign-off's bar | lane 97%, top 100% | 011 | met |
| Lines and branches | 90% | lane 100% and 100%, top 99.6% and 99.3% | 011 | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers | 011 | met |
| DRC, top | no marker, with the kit's extra rules | main rules and four extra groups: 0 markers; two extra groups not ended after 4 h 59 min | 011 | open |

The top's `ring_clk` group and the crossings, from the top's sign-off timing
tables of run 011 (`make clock-groups`), worst slack in ns:

| Mode | Group | Setup, slow | Hold, fast |
|---|---|---|---|
| func | `ring_clk` to `ring_clk` | +4.956 (ring reset recovery) | +0.132 |
| shift | `ring_clk` to `ring_clk` | +14.356 | +0.132 |
| func | `core_clk` to `ring_clk`, bound 7.14 ns | +4.650 | no hold check |
| func | `ring_clk` to `core_clk`, bound 7.14 ns | +3.143 | no hold check |

The first estimate of the sizes was about 14,000 cells a lane and 10,000 in
the top's own logic. Synthesis gives 16,913 a lane at 5 kernel taps and
3,003 in the top, and the specification now plans with these counts
(doc/plan.rst, Levels). Neither level was padded or cut.

## Status

Closed:

* the specification, interface and review table, with the second review's
  cases settled;
* the RTL of both levels, frozen (doc/plan.rst, RTL freeze), with the
  self-checking testbench (nine runs, one of them counting from bank words
  preloaded near 2^32 by the testbench's SRAM model) and the reference
  model;
* the layout of both levels to GDS, rebuilt byte for byte from a clean
  checkout (runs 010 and 011), with the hand-off views;
* the lane's sign-off and release (SIGNOFF PASS);
* every check of the top's sign-off but DRC;
* the own checks on the layout of run 011: scan shift through all 36
  chains, no unknown control output after reset, flat timing across both
  levels, the written SDC against its source, the write latency, the strict
  antenna check, and the two flow results.

Open:

* the top's DRC with the kit's extra rules, and so the top's sign-off and
  release (signoff/pending, runs/011-closure.rst);
* an own check in place of the top's extra DRC groups: `make check-drc-deep`
  runs the kit's full deck hierarchically on 4 threads and fails on its bad
  input, but on the top's GDS it had not ended after 1 h 48 min;
* the top's fast Liberty view gives a clock tree path that does not match
  its own session (doc/integration.rst, Clocks);
* two lane mutants are argued equivalent, not killed (run 009).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the lane
through global placement with the placed-design checker, an equivalence
proof of that netlist against the RTL, and the early constraint checks of
both levels. It takes about 8 minutes.

The kit is found through `PDK_ROOT` (the folder that holds `ihp-sg13g2`)
and the open flow's IHP platform through `FLOW_HOME`, as the machine sets
them; `.ci/run` gives both a default.

* `make` (or `make views`) builds both levels from the RTL to GDS with the
  hand-off views, in about 10 minutes on 4 threads. Every view, with its
  target and path, is listed in
  [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and then
  on the top, and the own checks. The top has under 10,000 cells of its own,
  so its DRC runs the kit's extra rule groups over the whole merged GDS, and
  the target takes over five hours. In run 011 the lane was signed off
  after 25 minutes, and two of the top's extra DRC groups had not ended
  after 3 h 11 min.
* `make checks` runs the own checks on a built layout: scan shift through
  every chain, the four-state check after reset, flat timing across both
  levels, the written SDC against its source, the pre-route RC and stage
  slack flow results, and the strict antenna check of the top's GDS.
  `make check-latency` measures the write latency, and
  `make checks-fail-on-faults` shows each own check failing on a bad input.

Build results go to `build/`, which is never committed.

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and GNU make.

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
