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
are [doc/integration.rst](doc/integration.rst). The pictures in doc/images
are made by `make views` (flow/route_picture.tcl).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run 008
is the layout built by `make views` at commit a0a1385: the lane's whole
sign-off (SIGNOFF PASS, figures in runs/signoff.csv) and the top's sign-off
of every check but DRC, with the own checks of `make checks`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns, slow corner, OCV | setup +0.626 ns, hold +0.111 ns | 008 | met, signed off |
| Core clock, top | 7.14 ns | setup +0.859 ns, hold +0.132 ns | 008 | met |
| Ring clock | 50 ns | inside the top's slack | 008 | met |
| Scan shift | 40 ns | setup +22.3 ns lane, +4.65 ns flat | 008 | met |
| Flat timing across levels | no negative slack | setup +0.626 ns, hold +0.054 ns fast | 008 | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | bench workload | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles | `make check-latency` | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | bench loops | met |
| Static IR drop | 1.5% per level | lane 0.07%, top 1.12% | 008 | met |
| Lane utilization at start | 52% | 52.0%, 55.2% after routing | 008 | met |
| Channels between lanes | at most 30 um | 24 um | 008 | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | 008 | met |
| Pre-route RC against OpenRCX | median within 10%, nets over 100 um | capacitance lane -5.9%, top -0.2% | 008 | met |
| Stage slack against sign-off | at most 0.2 ns optimistic | lane +0.016 ns, top +0.017 ns | 008 | met |
| DRC, top | no marker | running: extra rules not finished | 008 | open |
| Lane cells | about 14,000 | 16,913 at 5 taps | 008 | 21% over, neither padded nor cut |
| Top cells | about 10,000 | 3,003 own | 008 | under |

## Status

The lane is signed off: the sign-off command gives SIGNOFF PASS with every
check run, the kit's extra DRC rules left out as a release of over 10,000
cells does. The top passes every check but DRC, which was still running the
kit's extra rules when this was written, so the top is not signed off and
stands in signoff/pending.

Closed:

* the specification, interface and review table, with the second review's
  cases settled;
* the RTL of both levels, frozen (doc/plan.rst, RTL freeze), with the
  self-checking testbench and reference model: lines and branches 100% and
  99.6% at the lane, 99.6% and 99.1% at the top, and 93% and 97% of mutants
  caught;
* the layout of both levels to GDS, with the hand-off views;
* the own checks: scan shift through all 36 chains, no unknown control
  output after reset, flat timing across both levels, the write latency, and
  the two flow results.

Open:

* the top's DRC run, and so the top's sign-off;
* the ECO stage is scripted and runs in every build, but no change has been
  made as an ECO yet.

The own checks run with `make checks` and `make check-latency`. The
placed-design checker runs in CI.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the lane
through global placement with the placed-design checker, an equivalence
proof of that netlist against the RTL, and the early constraint checks of
both levels.

`make` builds both levels to GDS with the hand-off views: GDS, abstract LEF,
Liberty for each corner, netlist and SPEF of each level under `build/lane`
and `build/top`, with the SDC in `constraints/`. `make signoff` rebuilds
everything and runs the sign-off command on both levels and the own checks.
Build results go to `build/`, which is never committed.

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top |
| `model/` | Python reference model of the specification |
| `tests/cases/` | generated test vectors and their generator |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `tech/` | generator of the technology set-up from the installed kit |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the project's tools |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | own checks and their scripts |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, review and integration notes |
