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

Release 1.0 is the state of commit 0d64055, built and judged in run 013
(`make signoff` on a clean clone). Both levels are signed off: the whole
sign-off run gives SIGNOFF PASS for the lane and for the top, the top's DRC
with the kit's extra rules included, and both release runs give SIGNOFF
PASS. Later commits change only documents, records, comments and the
targets of an own DRC check, none of which changes a build step, and a clean
`make` of commit d7aae6d gave the same views byte for byte. The
handed-over views are those of run 013's routed layout.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run 013
is `make signoff` on a clean clone of commit 0d64055: both levels built from
the RTL to GDS with the hand-off views, the sign-off command's whole run on
each level, and then the own checks. The record is
[runs/013-closure.rst](runs/013-closure.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.926 ns slow, hold +0.137 ns fast | 013 | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.346 ns slow, hold +0.131 ns fast | 013 | met |
| Ring clock, top | 50 ns | see the table below | 013 | met |
| Scan shift | 40 ns | setup +22.2 ns lane, +4.60 ns top | 013 | met |
| Flat timing across levels | no negative slack | setup +0.351 ns, hold +0.072 ns fast | 013 | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels, modes and corners | 013 | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | 013, bench workload | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles | 013, `make check-latency` | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | 013, bench loops | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 1.107% VDD, 0.886% VSS; lane 0.052%, 0.092%; sums 1.16%, 0.98% | 013 | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | 013 | met |
| Lane utilization at start | 52% | 52.0%, 55.2% after routing | 013 | met |
| Channels between lanes | at most 30 um | 24 um | 013 | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | 013 | met |
| Pre-route RC against OpenRCX | median within 10%, nets over 100 um | capacitance lane -4.9%, top +0.5% | 013 | met |
| Stage slack against sign-off | at most 0.2 ns optimistic | lane -0.003 ns (pessimistic), top +0.009 ns | 013 | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers in 31 rules | 013 | met |
| Mutants caught | sign-off's bar | lane 97%, top 100% | 013 | met |
| Lines and branches | 90% | lane 100% and 100%, top 99.6% and 99.3% | 013 | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers | 013 | met |
| DRC, top | no marker, with the kit's extra rules | 0 markers, 1,371 s | 013 | met |

The top's `ring_clk` group and the crossings, from the top's sign-off timing
tables of run 013 (`make clock-groups`), worst slack in ns:

| Mode | Group | Setup, slow | Hold, fast |
|---|---|---|---|
| func | `ring_clk` to `ring_clk` | +4.811 | +0.131 |
| shift | `ring_clk` to `ring_clk` | +14.211 | +0.131 |
| func | `core_clk` to `ring_clk`, bound 7.14 ns | +4.603 | no hold check |
| func | `ring_clk` to `core_clk`, bound 7.14 ns | +4.931 | no hold check |

The first estimate of the sizes was about 14,000 cells a lane and 10,000 in
the top's own logic. Synthesis gives 16,913 a lane at 5 kernel taps and
3,010 in the top, and the specification now plans with these counts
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
  checkout (runs 010 and 013), with the hand-off views;
* the sign-off and release of both levels (SIGNOFF PASS, run 013). The
  top's DRC, whose extra rule groups had not ended in five hours on the
  layout of run 011, now ends in under 23 minutes, since the rows are cut
  every 240 um and the wide fill cells are used (runs/012-row-cuts.rst);
* the own checks on the layout of run 013: scan shift through all 36
  chains, no unknown control output after reset, flat timing across both
  levels, the written SDC against its source, the write latency, the strict
  antenna check, and the two flow results.

Open:

* the kit's extra DRC rules are read inside the lanes by no sign-off run
  (the lane's own run leaves them out over 10,000 cells, and the top's
  counts no marker inside a lane). In their place, `make
  check-drc-deep-lane` runs the kit's whole deck over the lane's GDS and
  found 0 markers in 272 rules on the layout of run 013. The same run over
  the top's merged GDS (`make check-drc-deep-top`) crashed on exit after
  writing a report with no marker, so it stands as failed
  (runs/013-closure.rst);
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
  hand-off views, in about 8 minutes on 4 threads (run 013). Every view, with its
  target and path, is listed in
  [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and then
  on the top, and the own checks. The top has under 10,000 cells of its own,
  so its DRC runs the kit's extra rule groups over the whole merged GDS. In
  run 013 the whole target took 55 minutes on a shared machine: 9 for the
  lane's sign-off, 23 for the top's and 15 for the own checks.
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
