Correlation record
==================

The lane (``sst_lane``) and the top (``sst_top``) are laid out by the same
stages, from a technology set-up that ``tech/make_tech.py`` writes from the
installed kit. The flow is delivered with two measured results:

* the pre-route RC of each layer agrees with OpenRCX on the routed design,
  with a median error within 10% for nets over 100 um;
* no stage's worst setup slack, less the setup margin it declares, is more
  than 0.2 ns optimistic against sign-off, at either level.

Every figure here is measured on the layout of run 013, a clean ``make
signoff`` of commit 0d64055, which built both levels with rows cut every
240 um and the kit's wide fill cells, signed both off and ran the own
checks. Both results hold at both levels. What they leave out is listed at
the end.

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
  is 53 to 64% in the lane and 49 to 97% at the top.
* Only the medians of the signal nets as a whole are judged, against 10%.
  Per-layer and clock rows are reported.

Totals, from ``make check-rc`` in the own checks of run 013, on that run's
final databases and SPEF files:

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
     - 2,760
     - -4.9%
     - -22.5 to +16.1%
     - +4.3%
     - -3.4%
     - pass
   * - lane
     - clock, layer values
     - 283
     - +4.1%
     - -5.2 to +15.5%
     - +7.3%
     - +7.2%
     - not judged
   * - lane
     - clock, clock capacitance
     - 283
     - -10.0%
     - -17.9 to -0.3%
     - +7.3%
     - -7.6%
     - not judged
   * - lane
     - signal and clock
     - 3,043
     - -3.3%
     - -21.8 to +16.0%
     - +4.5%
     - -2.3%
     - not judged
   * - top
     - signal
     - 877
     - +0.5%
     - -21.0 to +28.2%
     - +2.2%
     - +3.2%
     - pass
   * - top
     - clock, layer values
     - 54
     - +9.6%
     - -1.1 to +27.0%
     - +1.4%
     - +12.8%
     - not judged
   * - top
     - clock, clock capacitance
     - 54
     - -7.4%
     - -16.2 to +6.0%
     - +1.4%
     - -4.7%
     - not judged
   * - top
     - signal and clock
     - 931
     - +1.3%
     - -20.5 to +28.1%
     - +2.1%
     - +4.0%
     - not judged

The median absolute error of the signal nets is 11.2% (lane) and 13.2%
(top) for capacitance, 10.8% and 9.3% for resistance, and 20.0% and 21.3%
for delay.

Per layer, same run and check. Clock rows give the capacitance error at
the layer values and at the clock capacitance. The spread is that of the
capacitance error at the values named first.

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
     - 179
     - -6.2%
     - -20.0 to +7.0%
     -
     - +13.3%
   * - lane
     - signal
     - Metal3
     - 750
     - -10.5%
     - -24.3 to +9.1%
     -
     - +16.9%
   * - lane
     - signal
     - Metal4
     - 966
     - -5.5%
     - -22.3 to +15.7%
     -
     - +1.1%
   * - lane
     - signal
     - Metal5
     - 865
     - +3.2%
     - -19.9 to +20.0%
     -
     - +0.8%
   * - lane
     - clock
     - Metal2
     - 77
     - +3.3%
     - -5.0 to +10.1%
     - -10.1%
     - +16.5%
   * - lane
     - clock
     - Metal3
     - 144
     - +3.5%
     - -6.0 to +12.9%
     - -10.6%
     - +7.1%
   * - lane
     - clock
     - Metal4
     - 48
     - +7.5%
     - -1.3 to +22.4%
     - -6.8%
     - -6.6%
   * - lane
     - clock
     - Metal5
     - 14
     - +11.2%
     - +6.3 to +29.4%
     - -6.1%
     - +0.1%
   * - top
     - signal
     - Metal2
     - 55
     - +4.3%
     - -11.5 to +11.0%
     -
     - +10.4%
   * - top
     - signal
     - Metal3
     - 300
     - -1.5%
     - -20.4 to +31.3%
     -
     - +9.5%
   * - top
     - signal
     - Metal4
     - 119
     - +1.3%
     - -17.4 to +23.2%
     -
     - +4.1%
   * - top
     - signal
     - Metal5
     - 402
     - -0.2%
     - -23.8 to +28.7%
     -
     - +0.6%
   * - top
     - signal
     - TopMetal1
     - 1
     - -12.9%
     - -12.9 to -12.9%
     -
     - +18.7%
   * - top
     - clock
     - Metal2
     - 3
     - +6.1%
     - +6.0 to +6.7%
     - -7.2%
     - +14.0%
   * - top
     - clock
     - Metal3
     - 16
     - +9.8%
     - +2.2 to +29.6%
     - -5.8%
     - +10.6%
   * - top
     - clock
     - Metal4
     - 5
     - +0.5%
     - -1.0 to +13.0%
     - -14.1%
     - +8.9%
   * - top
     - clock
     - Metal5
     - 27
     - +11.9%
     - -0.6 to +27.5%
     - -8.3%
     - +1.2%
   * - top
     - clock
     - TopMetal1
     - 3
     - -1.0%
     - -8.2 to +7.7%
     - -8.3%
     - -0.3%

The spreads of resistance and delay are in ``build/checks/rc_lane/table.rst``
and ``rc_top/table.rst``. What we read from these figures:

* Signal nets meet the result at both levels. The least room is 5.1 points
  in the lane (capacitance) and 6.8 points at the top (delay).
* Per layer, the lane's signal nets that run mostly on Metal3 read 10.5% low
  in capacitance, outside 10% were each layer judged alone. Run 006 gave
  -9.4% for Metal3 on the layout of run 004, and run 008 gave -11.4%. The
  lane's Metal2 and Metal3 nets also carry 13 to 17% more resistance in the
  estimate than in the extraction. Neither is explained yet. The top's one
  long signal net that runs mostly on TopMetal1 reads 12.9% low, too few
  nets to read a layer from.
* The spread is wide. At each level at least a tenth of the long signal
  nets read over 20% low in capacitance, and the delay error of the middle
  80% runs from about -37% to +35% (lane) and -34% to +44% (top). The
  result holds for the median, and a single net can be far from it.
* The router prices clock nets with the layer values. These read 4.1% high
  on the lane's clock nets and 9.6% high on the top's, most of all on
  Metal5 (+11.9%), which carries the lanes' clock trunk and the upper nets
  of the top's own tree. The clock capacitance reads low at both levels,
  10.0% on the lane, whose long clock nets run mostly on Metal2 and Metal3
  among the cells, and 7.4% on the top. The clock nets of both levels lie
  between the two pricings. The layer values come closer in the lane, the
  clock capacitance at the top.
* Until commit c298241 the check left clock nets out altogether. It timed
  with ideal clocks, and the estimator leaves ideal clock nets out, so none
  of the 292 long clock nets of run 008's lane and the 59 of its top had an
  estimate. The check now propagates clocks as on a built tree. The signal
  nets' estimates were the same, net for net, as before.

Stage setup margins
-------------------

Each stage prints its worst setup slack when it saves its database, over
the clock path groups at the slow corner, with the parasitics that it last
estimated or extracted. ``make check-stage-slack`` opens each saved database
again, times it the same way, subtracts the stage's margin from
``setup_margins`` in ``flow/lane.tcl`` or ``flow/top.tcl``, and compares the
result with the setup slack in the level's sign-off ``report.json``. A stage
passes when it stands at most 0.2 ns above sign-off.

Sign-off's worst setup slack on the final layout is +0.926 ns for the lane
and +0.346 ns for the top, both from run 013, in which both levels gave
SIGNOFF PASS. The stage figures are from the own checks of the same run
(``make checks``).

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
     - -0.284
     - -4.407
     - 0
     - -4.753
   * - 2_scan
     - ideal
     - 0.941
     - 0.30
     - -0.285
     - -4.854
     - 0
     - -5.200
   * - 3_grid
     - ideal
     - 0.941
     - 0.30
     - -0.285
     - -4.854
     - 0
     - -5.200
   * - 4_global
     - placement
     - 0.124
     - 0
     - -0.802
     - -0.051
     - 0
     - -0.397
   * - 5_stitch
     - placement
     - 0.100
     - 0
     - -0.826
     - -0.143
     - 0
     - -0.489
   * - 6_repair
     - placement
     - 0.201
     - 0
     - -0.725
     - -0.142
     - 0.20
     - -0.688
   * - 7_detail
     - placement
     - 0.209
     - 0
     - -0.717
     - -0.089
     - 0.20
     - -0.635
   * - 8_clock
     - placement
     - 0.790
     - 0.25
     - -0.386
     - 0.353
     - 0.10
     - -0.093
   * - 9_global
     - global route
     - 0.518
     - 0.10
     - -0.508
     - 0.228
     - 0.10
     - -0.218
   * - 10_route
     - extracted
     - 0.973
     - 0.05
     - -0.003
     - 0.355
     - 0
     - +0.009
   * - 11_eco
     - extracted
     - 0.973
     - 0.05
     - -0.003
     - 0.352
     - 0
     - +0.006
   * - final
     - extracted
     - 0.973
     - 0.05
     - -0.003
     - 0.352
     - 0
     - +0.006

No stage is more than 0.2 ns optimistic. The closest is the top's
detailed-route stage (+0.009 ns), with 0.19 ns to spare, then its ECO and
final stages (+0.006 ns). Every lane stage reads pessimistic, the routed
ones by 0.003 ns. Notes:

* The check's own timing of each database equals the slack the stage
  printed, except at the top's tree and global-route stages. These printed
  0.333 ns and 0.226 ns, and the check read 0.353 ns and 0.228 ns and judged
  those (-0.093 ns and -0.218 ns).
* The top's ideal stages read 4.8 to 5.2 ns pessimistic, because the reset
  synchronizer's output is not buffered until placement repair.
* The margins were set from one measurement on the layout before run 008
  (*Strobe tracker and eye-search histogram block*, Stage setup margins).
  On run 013 the top's placement stages read 0.40 to 0.69 ns pessimistic,
  where the layout that the margins were set on had 6_repair and 7_detail
  0.18 to 0.19 ns optimistic. Their 0.20 ns margins now only add
  pessimism. They steer no repair, since
  only the tree, global-route and ECO stages repair to their margin.
* The lane's ideal stages print the same slacks as on run 008, while
  sign-off's rose from +0.626 to +0.926 ns with the cut rows. Their 0.55 and
  0.30 ns margins, set in the same way, therefore leave them 0.28 ns
  pessimistic, where on run 008 they stood 0.015 to 0.016 ns optimistic.
  The margins of these stages steer no repair either.
* The lane's global-route stage reads 0.508 ns pessimistic. On run 013 it
  had 0.25 ns before repair, over its 0.10 ns margin, and its setup repair
  still resized 1,811 cells and put in 299 buffers for 206 that it removed,
  most of them on paths that met, as the repair reports. It printed
  0.518 ns after. On run 008 it had 0.27 ns before repair and found nothing
  to repair for setup.
* Each stage's worst slack is set against one figure, sign-off's worst slack
  on the final layout, whose path may differ from the stage's.

Runs, commits and what was not measured
---------------------------------------

============================ ========================================= ===============
Figures                      Made by                                   Layout
============================ ========================================= ===============
Per-layer RC values          ``make tech`` in run 013, with            none, from the
                             ``make_tech.py`` as changed by run 006's  kit alone
                             fix (b3c875c)
RC, signal nets (judged)     ``make check-rc`` in the own checks of    run 013,
                             run 013                                   0d64055
RC, per layer, clock nets    ``make check-rc`` in the own checks of    run 013,
                             run 013                                   0d64055
Stage slacks and margins     ``make check-stage-slack`` in the own     run 013,
                             checks of run 013                         0d64055
Sign-off setup slack         sign-off runs of run 013,                 run 013,
                             ``build/signoff/*/report.json``           0d64055
============================ ========================================= ===============

Every figure was read from the one build folder of run 013 after the run,
and no check was run again by hand.

Not measured:

* hold, the fast corner and the ``shift`` mode, for either result;
* the slow and fast RC files against sign-off's own corner extraction;
* the placement estimate (``estimate_parasitics -placement``) against
  extraction, since the RC check prices the final layout's global routes;
* nets of 100 um or less.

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
