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

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run 007
is the layout built by `make views` at commit a67ae04: the lane's whole
sign-off (its figures are in runs/signoff.csv) and the top's quick sign-off
of slack, electrical, clocks and parasitics.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns, slow corner with OCV | setup +0.619 ns, hold +0.127 ns | 007 | met, signed off |
| Core clock, top | 7.14 ns | setup +0.378 ns, hold +0.135 ns (quick sign-off) | 007 | met, whole run open |
| Ring clock | 50 ns | included in the top's slack | 007 | met |
| Scan shift | 40 ns | lane setup +22.3 ns | 007 | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | bench workload | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles | `make check-latency` | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | bench loops | met |
| Lane utilization at start | 52% | 52.0% at floorplan, 55.2% final | 007 | met |
| Channels between lanes | at most 30 um | 24 um | 005 | met |
| Static IR drop, lane | 1.5% | 0.07% | 007 | met, signed off |
| Static IR drop, top | 1.5% | 0.81% (own estimate) | 005 | open: sign-off run pending |
| Pre-route RC against OpenRCX | median within 10% | lane -5.1%, top +1.6% (capacitance) | 006 | met on copies of run 004; to be measured again |
| Stage slack against sign-off | at most 0.2 ns optimistic | lane +0.011, top +0.167 ns (run 004) | 004 | to be measured again |
| Lane cells | about 14,000 | 16,913 at 5 taps | 007 | 21% over, no padding or cuts |
| Top cells | about 10,000 | 3,006 own | 007 | under |

## Status

Closed:

* the specification, interface and review table, with the second review's
  cases settled;
* the full RTL of both levels, the self-checking testbench and the
  reference model, with 100% of lines and 99.6% of branches covered and
  93% of mutants caught at the lane;
* the lane, signed off by the sign-off command with every check run
  (SIGNOFF PASS), the kit's extra DRC rules left out as at a release;
* the own checks: scan shift through all 36 chains, no unknown control
  output after reset, flat timing across both levels, the write latency.

Open:

* the top's whole sign-off run;
* the two flow results, measured again on the current layouts;
* the top's LEF and Liberty views (the lane's are built);
* RTL freeze is not declared yet.

Every miss that a sign-off run shows stands in `signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the lane
through global placement with the placed-design checker, an equivalence
proof of that netlist against the RTL, and the early constraint checks of
both levels.

`make` builds both levels through placement and their pictures. Build
results go to `build/`, which is never committed.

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
| `scripts/` | own checks and helpers |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, review and integration notes |
