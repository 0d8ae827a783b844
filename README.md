# Nagara-SST: strobe tracker and eye-search histogram block

This block of the tester pin ASIC tracks a source-synchronous bus of 16 data
pins and 4 strobes, plus a clock pin, and keeps an eye-search histogram for
each of the 20 bus pins. Every 140 MHz core cycle the SiGe front end sends a
64-sample window per pin, and the block returns a 10-bit delay code per pin.
It is built in IHP SG13G2 as four identical hardened lanes (`sst_lane`, five
two-port 256x32 SRAMs each) and a top (`sst_top`) that holds the clock-pin
loop, the results unit and the ring master.

![Placed top level](doc/images/sst_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given there. Nothing is signed off yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, lane | 7.14 ns | +0.50 ns after placement (9 taps) | 002 | open: no sign-off run |
| Core clock, top | 7.14 ns | +0.68 ns after placement | 002 | open: no sign-off run |
| Ring clock | 50 ns | constrained, not yet timed after placement | | open |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s | bench workload | met on RTL |
| Event window to SRAM write | at most 6 cycles | 6 cycles by design | | own test pending |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles | bench loops | met on RTL |
| Lane utilization at start | 52% | 52.0% | 002 | met |
| Lane cells | about 14,000 | 17,050 at 5 taps | 003 | 22% over |
| Top cells | about 10,000 | 3,025 | 003 | under |
| Channels between lanes | at most 30 um | 24 um | 002 | met |
| Static IR drop | 1.5% per level | not run | | open |
| Pre-route RC against extraction | median within 10% | not run | | open |
| Stage slack against sign-off | at most 0.2 ns optimistic | not run | | open |

## Status

Closed: the specification and review table, the full RTL of both levels,
the self-checking testbench and reference model, synthesis with equivalence
proofs, and both levels placed at 140 MHz from the full netlists.

Open: clock trees, routing, GDS and the whole sign-off of both levels, the
hand-off views, the IR drop, the two flow results, scan shift and flat
timing checks, and coverage. Every miss stands in `signoff/pending`.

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
