# Nagara-SST: strobe tracker and eye-search histogram block

This block of the tester pin ASIC tracks a source-synchronous bus of 16 data
pins and 4 strobes, plus a clock pin, and keeps an eye-search histogram for
each of the 20 bus pins. Every 140 MHz core cycle the SiGe front end sends a
64-sample window per pin, and the block returns a 10-bit delay code per pin.
It is built in IHP SG13G2 as four identical hardened lanes (`sst_lane`, five
two-port 256x32 SRAMs each) and a top (`sst_top`) that holds the clock-pin
loop, the results unit and the ring master.

![Routed top level of release 1.3: four lanes, centre column and north strip](doc/images/sst_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
are [doc/integration.rst](doc/integration.rst). The layout flow is described
in [doc/flow.rst](doc/flow.rst) and its measured results in
[doc/correlation.rst](doc/correlation.rst). The pictures in doc/images are
made by `make views` (flow/route_picture.tcl), the top's from
`build/top_metal/sst_top.png` of run 021.

## Release 1.3

Release 1.3 changes one function of release 1.2 as a metal-only ECO on its
routed top. A masked pin now reads 1 on `seq_pass` (and in PASS) and 0 on
`seq_fail` (and in FAIL), so the pattern sequencer can take a pattern's
pass as the AND of `seq_pass` and needs no copy of `PIN_MASK`
(doc/interface.rst, Top registers). The change is made from 25 of the
top's spare cells. No cell is added, removed, moved or resized, every
layer below Metal1 is as it was, and TopMetal1, TopMetal2 and their vias
keep every shape. The lane, the top's abstract, the outline, the pins and
the targets of release 1.0 stay as they were. The specification also
gains a least ring reset width in `core_clk` edges, and the bench a
slow-clock phase that reaches the core half's drain after a ring reset.

Release 1.2's RTL, model, bench and case files stay in `rtl/`, `model/`,
`tb/` and `tests/cases/`, and the release 1.3 change is a set of patches in
`eco/`. `make views` builds release 1.2's top in `build/top` and the
release 1.3 top in `build/top_metal`, from release 1.2's routed top by the
stage `12_metal` (doc/flow.rst, Metal-only ECO).

Release 1.3 is built and judged at commit 34056ea in run 021, a clean
`make signoff` and `make release`. Sign-off gives SIGNOFF PASS for
`sst_lane`, `sst_top` (release 1.2's top) and `sst_top_metal` (release
1.3's), and the three release runs give SIGNOFF PASS. Every own check
passes but one: the pre-route RC result at the top misses as in release
1.2, so `make signoff` ends with a failure, the miss stands in
`tb/pending`, and release 1.3 is not signed off by the project's own
standard (Status, below). The hierarchical DRC of the release 1.3 top,
the kit's whole deck with its extra rules, gave 0 markers in 272 rules
on run 021's own GDS, at the third attempt: the first crashed inside
KLayout and the second did not end (runs/021-release-1.3.rst,
Hierarchical DRC). The seeded mutant draws on release 1.3's sources pass
sign-off's bars at seeds 2 to 5. Commits after 34056ea change only
documents, records and the thread count of the hierarchical DRC. Run 022
rebuilt release 1.3 on a replaced machine from commit 0224db4 with the
same verdicts and the same recorded figures (runs/022-rebuild.rst).

## Earlier releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 0d64055 | 013 | both levels from the RTL, signed off and released |
| 1.1 | 2fa0503 | 014 | release 1.0 with the pin mask made as an ECO on its routed top |
| 1.2 | 3399373 | 020 | a new base: both levels laid out again from the RTL with the pin mask, reset trees and spare cells |

Each is rebuilt and judged by `make signoff` and then `make release` on a
clean clone of its commit. In release 1.1 `make views` builds release 1.0's
top in `build/top` and the ECO'd top in `build/top_eco`. Release 1.2's top
is also built, byte for byte the same, in `build/top` by every later
commit.

## Targets and results

Figures come from run 021, `make signoff` and `make release` on a clean
clone of commit 34056ea ([runs/021-release-1.3.rst](runs/021-release-1.3.rst)),
unless a row names another run. The top's rows are those of the release
1.3 top. Release 1.2's top, rebuilt and judged in the same run, gives the
same figures within 1 ps but for its wire length and synthesis count, as
the record shows. The lane and release 1.2's layout equal those of runs
018 to 020 byte for byte.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, lane | 7.14 ns, OCV, every corner | setup +0.759 ns slow, hold +0.139 ns fast | met |
| Core clock, top | 7.14 ns, OCV, every corner | setup +0.369 ns slow, hold +0.129 ns fast | met |
| Ring clock, top | 50 ns | see the table below | met |
| Scan shift | 40 ns | setup +22.3 ns lane, +4.76 ns top | met |
| Flat timing across levels | no negative slack | setup +0.527 ns, hold +0.084 ns fast | met |
| Written SDC against its source | same worst slack | 0.00 ps apart, both levels and tops, modes and corners | met |
| Pin edge rate | at least 122.5 M/s | 122.55 M/s (bench workload) | met |
| Event window to SRAM write | at most 6 cycles | 6 cycles (`make check-latency`, and on the patched RTL) | met |
| Clock-pin window to all codes | at most 10 cycles | 7 cycles (bench loops) | met |
| Static IR drop | 1.5% a level, 3% a rail in all | top 1.123% VDD, 0.900% VSS; lane 0.055%, 0.049% | met |
| Die area | lane 1,626,300 um2, top 7,969,700 um2 | 1,626,210 and 7,969,632 um2 | met |
| Lane utilization at start | 52% | 52.0%, 56.1% after routing | met |
| Channels between lanes | at most 30 um | 24 um | met |
| Outline | 5:1 | 6,312.48 x 1,262.52 um | met |
| Pre-route RC against OpenRCX | net medians and each measured signal layer within 10%, nets over 100 um | lane within; top clock nets +10.6% C and +15.0% delay, Metal3 and Metal5 alone nets +18.6% and +11.7% | lane met, top missed |
| Stage slack against sign-off | at most 0.2 ns optimistic, repairing stages at most 0.2 ns pessimistic | lane -0.130 to +0.055 ns, top -0.027 to +0.031 ns, metal stage +0.028 ns | met |
| Strict antenna, top GDS | ratio within the kit's limit | 0 markers in 31 rules, both tops | met |
| Mutants caught | sign-off's bar | lane 29 of 30, top 30 of 30 (both tops) | met |
| Lines and branches | 90% | lane 100% and 100%, top 99.8% and 99.5% | met |
| DRC, lane | no marker, extra rules out over 10,000 cells | 0 markers; hierarchical, all rules, 0 in 272 (run 019) | met |
| DRC, top | no marker, with the kit's extra rules | 0 markers; hierarchical, 0 in 272 on run 021's GDS (third attempt) | met |

Not measured on the routed design, for too few nets over 100 um with a
quarter of their length on the layer (runs 018 to 021): the top's signal TopMetal1
(0 nets), its clock Metal2, Metal4 and TopMetal1 (2, 19 and 3 nets), and
the clock leaf nets' Metal5 in the lane (5 nets).

The top's `ring_clk` group and the crossings, from the release 1.3 top's
sign-off timing tables of run 021 (`scripts/clock_groups.py`, the same as
release 1.2's), worst slack in ns:

| Mode | Group | Setup, slow | Hold, fast |
|---|---|---|---|
| func | `ring_clk` to `ring_clk` | +4.267 | +0.129 |
| shift | `ring_clk` to `ring_clk` | +13.486 | +0.129 |
| func | `core_clk` to `ring_clk`, bound 7.14 ns | +4.759 | no hold check |
| func | `ring_clk` to `core_clk`, bound 7.14 ns | +5.625 | no hold check |

The metal-only change against release 1.2's top (run 021):

| Figure | Value |
|---|---|
| Changed registers | 20 (`u_results.seq_pass`) |
| Spares taken | 25: 9 `nand2`, 7 `nor2`, 5 `inv`, 4 `mux2` |
| Cells added, removed, moved, resized | 0, 0, 0, 0 (sign-off's `frozen`) |
| Nets routed again | 82: 81 whose connections changed (5 of them new) and 1 moved by the router |
| Wire added | Metal2 +126 um, Metal3 +910 um, Metal4 +1,157 um, Metal5 +173 um; vias +127 |
| Layers with changed shapes | Metal1 to Metal5 and Via1 to Via4; TopMetal1, TopMetal2 and their vias unchanged |
| Slack through the taken spares | setup +0.798 ns slow, hold +0.330 ns fast (sign-off parasitics) |
| Workload power | 240.1 mW, as release 1.2 |
| Abstract (LEF) | equal to release 1.2's |

The first estimate of the sizes was about 14,000 cells a lane and 10,000 in
the top's own logic. Synthesis gives 16,913 a lane at 5 kernel taps and
3,144 in the top, and the specification plans with these counts
(doc/plan.rst, Levels). Neither level was padded or cut. The layout adds
320 spare cells to each lane and 120 to the top, and release 1.3 takes 25
of the top's.

## Status

Closed:

* the specification, interface and review table, with the release 1.3
  cases settled (review rows R1.3-a to R1.3-e);
* the RTL of both levels, which stays at release 1.2, and release 1.3's
  change as patches in `eco/` of the RTL, model, bench and case generator,
  listed as a change after freeze in doc/plan.rst, RTL freeze;
* the self-checking testbench and the reference model. The bench has the
  twelve runs that sign-off allows. For mutant survivors it gained the
  `sweep` and `kernel` runs, stronger estimator and mask runs, a core
  reset pulse with `core_clk` held, a request that meets a held
  acknowledge, a ring reset that meets the drain, and a phase of the ring
  reset run with `core_clk` at 60 ns, slower than `ring_clk`, in which the
  drain shows at the ports (runs/018-mutant-draws.rst, Fifth round). Every
  survivor of the seeded draws is caught or argued unreachable. Sign-off
  plants 24 fault cases in release 1.2's top and 25 in the patched copy of
  release 1.3 (the base cases rebased, the core half without its drain
  and the release 1.2 behaviour), each caught. The patched bench checks
  masked pins on `seq_pass`, `seq_fail`, PASS and FAIL, a pin unmasked
  between two loads and masks written around a load;
* the layout of both levels and the metal-only ECO top to GDS with the
  hand-off views, rebuilt from a clean checkout in run 021. Release 1.2's
  layout is that of runs 018 to 020, byte for byte;
* the metal-only change: 20 registers rectified with 25 spares, each
  choice proved by an SMT solver, 0 cells added, removed, moved or
  resized, TopMetal1 and TopMetal2 untouched, the abstract unchanged;
* sign-off of the lane, release 1.2's top and release 1.3's top (SIGNOFF
  PASS, run 021) and every own check but one: scan shift through all
  chains with the free spares off them and the taken ones judged as
  functional cells, the floorplan check with the taken spares, no unknown
  control output after reset, flat timing across both levels, the written
  SDC against its source, the write latency, the strict antenna check, the
  stage slack result at both levels and at the metal stage, and the RC
  result at the lane;
* the release runs of all three (SIGNOFF PASS, run 021), and the kit's
  whole DRC deck run hierarchically, extra rules included: the lane and
  release 1.2's top 0 markers in 272 rules each (run 019), and the release
  1.3 top 0 markers in 272 rules on run 021's own GDS, on 4 threads and
  again on one (runs/021-release-1.3.rst, Hierarchical DRC). Two earlier
  attempts on that file failed, one by a crash inside KLayout and one
  that did not end, and are recorded there;
* the seeded mutant draws at seeds 2 to 5 on release 1.3's sources, each
  above sign-off's bars, with the same survivors as on release 1.2's top
  but for one that a later test catches (runs/021-release-1.3.rst). No
  drawn mutant falls on the one changed RTL line, which the fault case
  with release 1.2's behaviour judges.

Open:

* the pre-route RC result at the top, as release 1.2 left it. Three
  attempts (one occupancy for both levels, a measured surroundings model
  per level, TopMetal1 at the clock wire's value) leave the clock nets at
  the layer values +10.6% in capacitance and +15.0% in delay, and the nets
  that lie on Metal3 or Metal5 alone +18.6% and +11.7% (run 018; best on
  run 016 at +9.9%, +12.9%, +14.4% and +13.0%). The router's estimate takes
  one value per layer for every net and no via capacitance, and at the top
  the clock's and the long single-layer nets' surroundings are emptier than
  the rest (doc/correlation.rst). The miss stands in `tb/pending`,
  `make signoff` ends with a failure for it, and release 1.3 is therefore
  not signed off by the project's own standard, although sign-off gives
  SIGNOFF PASS at every level;
* the core half of the ring handshake sees a ring reset only at
  `core_clk` edges, so a ring reset must span four rising `core_clk`
  edges (doc/plan.rst, Resets). A core half that sees a ring reset with
  `core_clk` held needs an asynchronous clear, an RTL change left for a
  later base. The bench slows `core_clk` in one phase and holds it in
  three places, but never holds or slows `ring_clk`;
* the router moved one net that the change does not touch, `net2645` (a
  `scan_en` buffer net), by 0.48 um over 2.5 um of Metal2 to reach a
  taken spare's pin under it (runs/021-release-1.3.rst);
* several rectifications use the don't-care of the set's completion: a
  spare's function is exact only where the register loads, for instance a
  `mux2` whose input is one `received` bit (doc/integration.rst, Release
  1.3). Each is proved by the solver and by sign-off's equivalence checks;
* the lane draw with seed 3 catches 23 of 30 mutants, below sign-off's bar
  of 26. Its seven survivors are argued as unreachable by legal stimulus
  (runs/018-mutant-draws.rst). The lane is unchanged in release 1.3;
* the bench bounds the pin mask that applies at a results load to the
  ring transactions around it, not to the exact cycle. No port shows the
  core cycle in which a ring write lands, so two faults that take the mask
  one cycle early or late (`tests/cases/faults/mask_07.patch` and
  `mask_08.patch`) are not caught and are not sign-off fault cases;
* `ring_side.sv:158` (a tag mismatch) and `:172` (the default state) are
  never reached, and no legal stimulus for the first was found;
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
command's lock, design, bench and mutant checks at both levels, the bench
on release 1.3's patched sources, the lane through global placement with
the placed-design checker, an equivalence proof of that netlist against
the RTL, and the early constraint checks of both levels. It took 9
minutes on a clean clone of commit 34056ea with an empty home folder,
beside other runs.

The kit is found through `PDK_ROOT` (the folder that holds `ihp-sg13g2`)
and the open flow's IHP platform through `FLOW_HOME`, as the machine sets
them; `.ci/run` gives both a default.

* `make` (or `make views`) builds both levels from the RTL to GDS with the
  hand-off views, release 1.2's top in `build/top` and the release 1.3 top
  in `build/top_metal`, in 15 minutes on 4 threads (run 021). Every
  view, with its target and path, is listed in
  [doc/integration.rst](doc/integration.rst), Views.
* `make signoff` runs `make views`, the sign-off command on the lane and on
  both tops, and the own checks. In run 021 it took 84 minutes: 15 for the
  views, 9 for the lane's sign-off, 20 for each top's and 19 for the own
  checks.
  `make release` then runs the release bars on the lane and both tops.
* `make checks` runs the own checks, `make checks-metal` runs them on the
  release 1.3 top, `make check-latency` measures the write latency, and
  `make checks-fail-on-faults` shows each own check failing on a bad
  input. `make report-reset-trees` reports the reset trees and `make
  report-spare-slack` the paths through the taken spares after a sign-off
  run.
* `make check-drc-deep` runs the kit's whole DRC deck hierarchically on the
  lane and the top, and `make check-drc-deep-top-metal` on the release 1.3
  top, on one thread, since on 4 the deck crashed once inside KLayout and
  used about one core for most of its time. The release 1.3 top took 83
  minutes on one thread (run 021's record).
* An ECO on the routed top takes its RTL, model and testbench changes as
  patches in `eco/`. `make eco-sources` applies them to a copy in
  `build/eco/src`. The metal-only stage builds the release 1.3 top in
  `build/top_metal` from the spare cells (doc/flow.rst, Metal-only ECO),
  and the functional ECO stage of release 1.1, kept for later changes,
  builds a patched top with new cells in `build/top_eco` (doc/flow.rst,
  Functional ECO).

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
