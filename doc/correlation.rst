Correlation record
==================

The lane (``sst_lane``) and the top (``sst_top``) are laid out by the same
stages, from a technology set-up that ``tech/make_tech.py`` writes from the
installed kit. The flow is delivered with two measured results:

* the pre-route RC of each layer agrees with OpenRCX on the routed design,
  with a median error within 10% for nets over 100 um;
* no stage's worst setup slack, less the setup margin it declares, is more
  than 0.2 ns optimistic against sign-off, at either level.

Every figure here is measured on the layout of run 008, which ``make views``
built from commit a0a1385 (``runs/runs.rst``). Both results hold at both
levels. What they leave out is listed at the end.

Per-layer RC from the kit
-------------------------

``make_tech.py`` reads the kit's OpenRCX pattern rules
(``IHP_rcx_patterns.rules``, the file that the flow's extraction also uses),
the technology LEF and the cell LEF, and writes one resistance and one
capacitance per um for each routing layer:

* Resistance is the rules' value for the layer. Via resistance is the cut
  resistance of the technology LEF.
* Capacitance comes from the rules' coupling and fringe tables at the
  layer's width and track pitch. Metal1 to Metal5 take the cell grid's
  pitch (0.48 um in x, 0.42 um in y), the top metals their LEF pitch.
* On each side of the wire, the next track is taken with probability 0.2
  (0.1 for clock wires). If it is free, the track after it is taken with the
  same probability, and so on out to the table's last distance, beyond which
  the wire counts as alone on that side.
* Above and below, a wire runs under or over a crossing wire on 36% of its
  length where the neighbour layer is one of Metal2 to Metal5 (a crossing
  wire covers two tracks, so 1 - 0.8 x 0.8). Over Metal1 the share is the
  rail width plus one track over the row height, 22.8%. TopMetal1 and
  TopMetal2 count as empty, since they carry supply straps in the lane. The
  rules' tables for a wire with nothing, a layer below, a layer above and
  layers on both sides are weighted by these shares.
* The slow and fast files scale capacitance by 1.12 and 0.88, as sign-off
  scales the nominal rules at its maximum and minimum RC corners.

The occupancy of 0.2 was measured on this project's routed blocks (run 006).
The kit has no figure for it. The values in ``build/tech/rc_summary.tsv``:

=========== ========== ============ ============ ============ ==============
Layer       Pitch (um) R (ohm/um)   C (fF/um)    Clock C      Covers its
                                                 (fF/um)      neighbours
=========== ========== ============ ============ ============ ==============
Metal1      0.42       0.6875       0.1282       0.1128       22.8%
Metal2      0.48       0.4400       0.1344       0.1184       36.0%
Metal3      0.42       0.4400       0.1428       0.1225       36.0%
Metal4      0.48       0.4400       0.1339       0.1166       36.0%
Metal5      0.42       0.4400       0.1322       0.1082       36.0%
TopMetal1   2.28       0.0110       0.1272       0.1202       0
TopMetal2   4.0        0.0055       0.0899       0.0761       0
=========== ========== ============ ============ ============ ==============

Vias Via1 to Via4 are 20 ohm a cut, TopVia1 4 ohm and TopVia2 2.2 ohm. The
router's estimates apply the layer values to every net, clock nets
included, as its estimate log states. The clock capacitance reaches the
flow's files only through ``set_wire_rc -clock``, which those estimates
leave aside.

Pre-route RC against OpenRCX
----------------------------

``make check-rc`` measures the result on each level's final database:

* The estimate is the router's global-route estimate with the nominal
  values (``build/tech/rc_nominal.tcl``), made on the global routes that the
  final layout was routed from (``scripts/rc_estimate.tcl``). It is written
  a second time with each layer at its clock capacitance, for the clock
  rows.
* The extraction is the level's hand-off SPEF, ``build/LEVEL/final.spef``,
  which OpenRCX writes from the final DEF with the nominal rules
  (``flow/extract.tcl``).
* Nets with over 100 um of routed wire count. For each net we compare wire
  capacitance, wire resistance and the largest Elmore delay from the driver
  to a load over the wire network, as (estimate - extraction) / extraction.
  We give the median over the nets and, as the spread, the 10th to the 90th
  percentile.
* Per layer, a net counts under the layer that carries most of its routed
  length. Long nets use several layers, so the median share of that layer
  is 54 to 66% in the lane and 58 to 99% at the top.
* Only the medians of the signal nets as a whole are judged, against 10%.
  Per-layer and clock rows are reported.

Totals, from ``make check-rc`` with this commit's ``scripts/rc_estimate.tcl``
and ``scripts/rc_correlation.py``, on run 008's final databases and SPEF
files:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over 100 um
     - Count
     - C error
     - C spread
     - R error
     - Delay error
     - Verdict
   * - lane
     - signal
     - 2,596
     - -5.9%
     - -23.6 to +16.1%
     - +3.6%
     - -4.9%
     - pass
   * - lane
     - clock, layer values
     - 292
     - +4.5%
     - -3.6 to +16.7%
     - +5.3%
     - +4.2%
     - not judged
   * - lane
     - clock, clock capacitance
     - 292
     - -9.6%
     - -16.5 to +0.8%
     - +5.3%
     - -9.9%
     - not judged
   * - lane
     - signal and clock
     - 2,888
     - -4.1%
     - -23.0 to +16.2%
     - +3.9%
     - -3.9%
     - not judged
   * - top
     - signal
     - 903
     - -0.2%
     - -24.0 to +27.1%
     - +2.1%
     - -0.3%
     - pass
   * - top
     - clock, layer values
     - 59
     - +10.9%
     - -2.0 to +30.9%
     - +1.5%
     - +22.6%
     - not judged
   * - top
     - clock, clock capacitance
     - 59
     - -4.3%
     - -17.2 to +12.4%
     - +1.5%
     - +1.4%
     - not judged
   * - top
     - signal and clock
     - 962
     - +0.5%
     - -23.6 to +28.0%
     - +2.0%
     - +0.6%
     - not judged

The signal medians are the same as in run 008's own checks. The median
absolute error of the signal nets is 12.3% (lane) and 14.4% (top) for
capacitance, 9.8% and 9.2% for resistance, and 20.3% and 20.4% for delay.

Per layer, same run. Clock rows give the capacitance error at the layer
values and at the clock capacitance. The spread is that of the capacitance
error at the values named first.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Main layer
     - Count
     - C error
     - C spread
     - C error, clock capacitance
     - R error
   * - lane
     - signal
     - Metal2
     - 119
     - -7.0%
     - -20.3 to +8.9%
     -
     - +13.6%
   * - lane
     - signal
     - Metal3
     - 709
     - -11.4%
     - -25.2 to +6.5%
     -
     - +15.2%
   * - lane
     - signal
     - Metal4
     - 944
     - -5.5%
     - -24.1 to +16.5%
     -
     - +0.7%
   * - lane
     - signal
     - Metal5
     - 824
     - +0.1%
     - -21.7 to +21.0%
     -
     - +0.7%
   * - lane
     - clock
     - Metal2
     - 86
     - +3.4%
     - -3.4 to +10.6%
     - -9.9%
     - +17.0%
   * - lane
     - clock
     - Metal3
     - 146
     - +3.6%
     - -4.7 to +12.0%
     - -11.0%
     - +4.1%
   * - lane
     - clock
     - Metal4
     - 47
     - +13.1%
     - -0.2 to +27.6%
     - -1.7%
     - -10.0%
   * - lane
     - clock
     - Metal5
     - 13
     - +13.0%
     - +4.0 to +25.3%
     - -5.4%
     - -7.3%
   * - top
     - signal
     - Metal2
     - 51
     - +3.9%
     - -1.7 to +13.9%
     -
     - +0.9%
   * - top
     - signal
     - Metal3
     - 282
     - -4.6%
     - -24.1 to +26.2%
     -
     - +8.5%
   * - top
     - signal
     - Metal4
     - 143
     - -1.4%
     - -21.3 to +22.7%
     -
     - +5.3%
   * - top
     - signal
     - Metal5
     - 427
     - -0.2%
     - -24.8 to +30.3%
     -
     - +0.7%
   * - top
     - clock
     - Metal2
     - 6
     - +11.1%
     - +1.1 to +21.1%
     - -3.2%
     - +14.1%
   * - top
     - clock
     - Metal3
     - 16
     - +6.3%
     - +2.5 to +29.5%
     - -7.8%
     - +10.8%
   * - top
     - clock
     - Metal4
     - 10
     - +5.0%
     - -0.7 to +21.4%
     - -9.2%
     - +0.8%
   * - top
     - clock
     - Metal5
     - 24
     - +23.4%
     - -4.1 to +40.0%
     - +1.2%
     - +1.4%
   * - top
     - clock
     - TopMetal1
     - 3
     - +9.1%
     - +3.9 to +23.8%
     - +2.8%
     - +0.0%

The spreads of resistance and delay are in ``build/checks/rc_lane/table.rst``
and ``rc_top/table.rst``. What we read from these figures:

* Signal nets meet the result at both levels. The least room is 4.1 points
  in the lane (capacitance) and 7.9 points at the top (resistance).
* Per layer, the lane's signal nets that run mostly on Metal3 read 11.4% low
  in capacitance, outside 10% were each layer judged alone. Run 006 gave
  -9.4% for Metal3 on the layout of run 004. The lane's Metal2 and Metal3
  nets also carry 14 to 15% more resistance in the estimate than in the
  extraction. Neither is explained yet.
* The spread is wide. At each level at least a tenth of the long signal
  nets read over 20% low in capacitance, and the delay error of the middle
  80% runs from about -38% to +37% (lane) and +44% (top). The result holds
  for the median, and a single net can be far from it.
* The router prices clock nets with the layer values. These fit the lane's
  clock nets (+4.5%) and read 10.9% high on the top's, most of all on
  Metal5 (+23.4%), which carries the lanes' clock trunk and the upper nets
  of the top's own tree. The clock capacitance fits the top (-4.3%, Metal5
  +1.2%) and reads 9.6% low on the lane, whose long clock nets run mostly
  on Metal2 and Metal3 among the cells. No single clock occupancy fits both
  levels.
* Until this commit the check left clock nets out altogether. It timed with
  ideal clocks, and the estimator leaves ideal clock nets out, so none of the
  292 long clock nets of the lane and the 59 of the top had an estimate. The
  check now propagates clocks as on a built tree. The signal nets' estimates
  are the same, net for net, as before.

Stage setup margins
-------------------

Each stage prints its worst setup slack when it saves its database, over
the clock path groups at the slow corner, with the parasitics that it last
estimated or extracted. ``make check-stage-slack`` opens each saved database
again, times it the same way, subtracts the stage's margin from
``setup_margins`` in ``flow/lane.tcl`` or ``flow/top.tcl``, and compares the
result with the setup slack in the level's sign-off ``report.json``. A stage
passes when it stands at most 0.2 ns above sign-off.

Sign-off's worst setup slack on the final layout is +0.626 ns for the lane
(run 008, SIGNOFF PASS) and +0.859 ns for the top (run 008, every check but
``drc`` passed). The stage figures are from run 008's own checks
(``make checks``). A later ``make check-stage-slack`` on the same
databases gave the same tables at both levels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Lane WNS (ns)
     - Lane margin (ns)
     - Lane less margin, over sign-off (ns)
     - Top WNS (ns)
     - Top margin (ns)
     - Top less margin, over sign-off (ns)
   * - 1_floorplan
     - ideal
     - 1.192
     - 0.55
     - +0.016
     - -4.373
     - 0
     - -5.232
   * - 2_scan
     - ideal
     - 0.941
     - 0.30
     - +0.015
     - -4.821
     - 0
     - -5.680
   * - 3_grid
     - ideal
     - 0.941
     - 0.30
     - +0.015
     - -4.821
     - 0
     - -5.680
   * - 4_global
     - placement
     - 0.537
     - 0
     - -0.089
     - 0.247
     - 0
     - -0.612
   * - 5_stitch
     - placement
     - 0.523
     - 0
     - -0.103
     - 0.153
     - 0
     - -0.706
   * - 6_repair
     - placement
     - 0.530
     - 0
     - -0.096
     - 0.157
     - 0.20
     - -0.902
   * - 7_detail
     - placement
     - 0.553
     - 0
     - -0.073
     - 0.173
     - 0.20
     - -0.886
   * - 8_clock
     - placement
     - 0.873
     - 0.25
     - -0.003
     - 0.788
     - 0.10
     - -0.163
   * - 9_global
     - global route
     - 0.251
     - 0.10
     - -0.475
     - 0.724
     - 0.10
     - -0.235
   * - 10_route
     - extracted
     - 0.681
     - 0.05
     - +0.005
     - 0.875
     - 0
     - +0.016
   * - 11_eco
     - extracted
     - 0.681
     - 0.05
     - +0.005
     - 0.876
     - 0
     - +0.017
   * - final
     - extracted
     - 0.681
     - 0.05
     - +0.005
     - 0.876
     - 0
     - +0.017

No stage is more than 0.2 ns optimistic. The closest are the lane's
floorplan stage (+0.016 ns) and the top's last two stages (+0.017 ns), each
with 0.18 ns to spare. Notes:

* The check's own timing of each database equals the slack the stage
  printed, except at the top's tree stage. That stage printed 0.788 ns, and
  the check read 0.796 ns and judged that (-0.163 ns).
* The top's ideal stages read 5.2 to 5.7 ns pessimistic, because the reset
  synchronizer's output is not buffered until placement repair.
* The margins were set from one measurement on the layout before run 008
  (``doc/plan.rst``, Stage setup margins). On run 008 the top's placement
  stages read 0.6 to 0.9 ns pessimistic, where that layout had 6_repair and
  7_detail 0.18 to 0.19 ns optimistic. Their 0.20 ns margins now only add
  pessimism. They steer no repair, since only the tree, global-route and ECO
  stages repair to their margin.
* The lane's global-route stage reads 0.475 ns pessimistic. On run 008 it
  had 0.27 ns before repair and found nothing to repair for setup. Were its
  slack to fall under its 0.10 ns margin, it would repair paths that the
  routed layout does not need.
* Each stage's worst slack is set against one figure, sign-off's worst slack
  on the final layout, whose path may differ from the stage's.

Runs, commits and what was not measured
---------------------------------------

============================ ========================================= ===============
Figures                      Made by                                   Layout
============================ ========================================= ===============
Per-layer RC values          ``make tech``, with ``make_tech.py`` as   none, from the
                             changed by run 006's fix (b3c875c)        kit alone
RC, signal nets (judged)     ``make check-rc`` in run 008's ``make     run 008,
                             checks``, and again with this commit's    a0a1385
                             scripts, same figures
RC, per layer and clock      ``make check-rc`` with this commit's      run 008,
nets                         scripts                                   a0a1385
Stage slacks and margins     ``make check-stage-slack`` in run 008's   run 008,
                             ``make checks``, and again, same figures  a0a1385
Sign-off setup slack         sign-off runs of run 008,                 run 008,
                             ``build/signoff/*/report.json``           a0a1385
============================ ========================================= ===============

The RC check of this commit ran on copies of run 008's final databases and
SPEF files (``RC_INPUT_DIR``), because the build folder's top was being
laid out again at the time. That build gave stage DEFs identical to run
008's, and the second stage check ran on it.

Not measured:

* hold, the fast corner and the ``shift`` mode, for either result;
* the slow and fast RC files against sign-off's own corner extraction;
* the placement estimate (``estimate_parasitics -placement``) against
  extraction, since the RC check prices the final layout's global routes;
* nets of 100 um or less;
* the top's ``drc``, which was still running in run 008, so the top is not
  signed off. Its timing checks passed.

Clock nets and single layers are measured but not judged.

To measure again, build the layout and sign it off, then run both checks
(4 threads each, ``CHECK_THREADS``). ``make signoff`` does all of this in
one go, with the other own checks:

.. code-block:: sh

   make views
   signoff run signoff/sst_lane.toml
   signoff run signoff/sst_top.toml
   make check-rc check-stage-slack

The tables land in ``build/checks/rc_lane``, ``rc_top``, ``stage_lane`` and
``stage_top``, each as ``table.rst``. ``RC_INPUT_DIR`` points the RC check
at another folder holding ``lane/`` and ``top/`` with ``final.odb`` and
``final.spef``, and ``SIGNOFF_OUT_LANE`` and ``SIGNOFF_OUT_TOP`` point the
stage check at other sign-off runs. The stage check always reads the stage
databases in ``build/lane`` and ``build/top``.
