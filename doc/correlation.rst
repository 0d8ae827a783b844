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
checks. The stage result holds at both levels. The RC result holds for the
net totals but misses per layer at both levels. What the figures leave out
is listed at the end.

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
  to a load over the wire network, as (estimate - extraction) / extraction,
  and give the median over the nets and the 10th to 90th percentile.
* The signal nets, and the clock nets priced at the clock capacitance, are
  judged on their medians against 10%. The clock nets priced at the layer
  values, as the router's own estimates charge them, are shown beside.

A long net runs on several layers, and in the lane a median of 53 to 64%
of it lies on its main one, so a net total cannot tell one layer from
another. Per layer we
therefore compare unit values, measured the same way on both sides:

* The estimate's lengths are not the global routes' lengths. On a net and
  layer it may charge a quarter more length to capacitance than to resistance,
  and over all the lane's long nets it charges 0.76 of the routed Metal3
  length to Metal3 and 1.12 of the routed Metal5 length to Metal5. The
  estimate step therefore prices each layer alone at 1 ohm and 1 fF per um,
  and the vias alone, which gives for every net the length that the real
  estimate charged to each layer.
* The unit C and R of each side are fitted over all long nets of a group:
  the estimate's net totals on the lengths it charged, the extraction's net
  totals on the routed length per layer and the routed vias per cut. The
  fit makes the net totals err high as often as low, the median form of
  least squares, so a few nets in unusual surroundings do not move it. On
  the estimate side it returns the set-up's values exactly, which checks the
  method.
* A layer is measured when at least 20 long nets of the group carry a
  quarter of their routed length on it. It passes when its fitted C and R
  are within 10% of the extraction's and, where at least 20 nets lie 90% or
  more on it (vias aside), their median capacitance error is within 10% as
  well. These alone nets need no fit, but they are the long straight runs
  of a layer and often lie in other surroundings than the mixed nets.
* A layer with too few nets fails and says so. Vias are judged as one
  scale on the set-up's cut values. Every failure is printed as a line
  that starts with FAIL and names the group and the layer, and the check
  then exits non-zero.

We chose the fit over alone nets alone because the lane's long nets almost
never lie on Metal2 alone (2 nets) and no clock net lies on one layer, so
alone nets would leave the lane's lowest layer and every clock layer
unmeasured. We chose it over a per-segment comparison because the SPEF
files hold no layer per segment.

Results
~~~~~~~

Every figure here is from ``make check-rc`` run on the layout of run 013
(the final databases and SPEF files in ``build/``), after the run, with the
per-layer method above. Net totals:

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
     - clock, clock capacitance
     - 283
     - -10.0%
     - -17.9 to -0.3%
     - +7.3%
     - -7.6%
     - pass
   * - lane
     - clock, layer values
     - 283
     - +4.1%
     - -5.2 to +15.5%
     - +7.3%
     - +7.2%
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
     - clock, clock capacitance
     - 54
     - -7.4%
     - -16.2 to +6.0%
     - +1.4%
     - -4.7%
     - pass
   * - top
     - clock, layer values
     - 54
     - +9.6%
     - -1.1 to +27.0%
     - +1.4%
     - +12.8%
     - not judged

Per layer, signal nets. C is in fF/um, nets on it are those with a
quarter of their routed length on the layer, and the charged length is the
length the estimate charged to the layer over the routed length:

========= ========= ====== ======= ======== ======== ======= ======= ====== ======= =========
Level     Layer     Nets   Charged C set-up C        C error R error Alone  Alone C Verdict
                    on it  length           OpenRCX                  nets   error
========= ========= ====== ======= ======== ======== ======= ======= ====== ======= =========
lane      Metal2    503    1.00    0.1344   0.1378   -2.4%   -0.0%   2      too few pass
lane      Metal3    1,251  0.76    0.1428   0.1400   +2.0%   -0.1%   49     +4.7%   pass
lane      Metal4    1,406  0.97    0.1339   0.1377   -2.8%   +0.1%   99     -8.2%   pass
lane      Metal5    1,140  1.12    0.1322   0.1094   +20.8%  +0.2%   72     +13.9%  FAIL
top       Metal2    79     0.74    0.1344   0.0967   +38.9%  +0.1%   42     +42.2%  FAIL
top       Metal3    448    1.10    0.1428   0.1492   -4.3%   -0.0%   76     +16.6%  FAIL
top       Metal4    167    0.81    0.1339   0.0967   +38.5%  +0.1%   54     +44.9%  FAIL
top       Metal5    499    0.98    0.1322   0.1210   +9.3%   +0.0%   115    +17.3%  FAIL
top       TopMetal1 1      0.70    0.1272   0.1634   -22.2%  -13.2%  0      too few too few
========= ========= ====== ======= ======== ======== ======= ======= ====== ======= =========

Per layer, clock nets at the clock capacitance. No clock net lies on one
layer alone, so only the fits count:

========= ========= ====== ======= ======== ======== ======= ======= =========
Level     Layer     Nets   Charged C set-up C        C error R error Verdict
                    on it  length           OpenRCX
========= ========= ====== ======= ======== ======== ======= ======= =========
lane      Metal2    160    0.87    0.1184   0.1094   +8.2%   +0.7%   pass
lane      Metal3    241    0.75    0.1225   0.1254   -2.3%   -0.6%   pass
lane      Metal4    103    0.87    0.1166   0.1051   +10.9%  +2.1%   FAIL
lane      Metal5    37     1.64    0.1082   0.0856   +26.4%  +0.5%   FAIL
top       Metal2    8      0.87    0.1184   0.1261   -6.1%   -2.1%   too few
top       Metal3    22     0.95    0.1225   0.1091   +12.3%  -0.2%   FAIL
top       Metal4    15     0.83    0.1166   0.1142   +2.1%   -0.3%   too few
top       Metal5    31     0.92    0.1082   0.1024   +5.7%   +0.4%   pass
top       TopMetal1 3      0.89    0.1202   0.1126   +6.7%   +0.2%   too few
========= ========= ====== ======= ======== ======== ======= ======= =========

A layer with too few nets fails. Its fitted figures are shown but rest on
too little wire to judge.

The vias read within 0.4% in every group. The check fails at both levels:

* Lane: signal Metal5 (+20.8%, and +13.9% on its 72 alone nets), clock
  Metal4 (+10.9%) and clock Metal5 (+26.4%).
* Top: signal Metal2 (+38.9%), Metal3 (+16.6% on its alone nets, -4.3%
  fitted), Metal4 (+38.5%) and Metal5 (+17.3% on its alone nets, +9.3%
  fitted), and clock Metal3 (+12.3%). Signal TopMetal1 and clock Metal2,
  Metal4 and TopMetal1 have too few nets to measure (1, 8, 15 and 3).

The net totals still pass because the layers err in both directions and
the estimate charges lengths to other layers than the routes use.

Causes
~~~~~~

* Resistance is right. The set-up takes each layer's resistance from the
  same rules as OpenRCX, and the fitted unit R agrees within 0.2% on every
  signal layer. The lane's Metal2 and Metal3 nets that read 13 to 17% high
  in resistance on run 013 did so through the lengths that the estimate
  charges, not through the unit values.
* The lane's Metal3 nets that read 10.5% low in capacitance on run 013 did
  so for the same reason. The estimate charges 0.76 of their routed Metal3
  length to Metal3 and more to Metal5. Metal3's unit C is within 2%.
* Capacitance rests on one next-track occupancy, 0.2 for signal wires and
  0.1 for clock wires, on every layer at both levels. ``make_tech.py``'s
  own model, with the same rules, widths and pitches, gives the fitted
  OpenRCX values at an occupancy of about 0.2 for the lane's Metal2 to
  Metal4, but about 0.1 for the lane's Metal5 and for the top's Metal5
  (0.12 to 0.15). The top's Metal2 and Metal4 read lower than the model
  gives for a wire with no neighbour on its own layer. They match only
  with the crossing layers' 36% coverage near zero as well, because these
  wires run mostly alone.
* The top's Metal3 nets disagree between the two measures, 0.149 fF/um
  fitted over 448 nets against 0.122 on its 76 alone nets (occupancy about
  0.23 and 0.10). The long straight Metal3 runs lie in emptier surroundings
  than the Metal3 of the mixed nets.
* Clock wires use no non-default rule. The lane's clock Metal2 and Metal3
  match the 0.1 occupancy, but its Metal4 and Metal5 read as with 0.04 and
  0.02, since the tree's upper wires run nearly alone. The clock nets'
  totals read 10.0% (lane) and 7.4% (top) low although most layers read
  high, because the estimate charges only 0.75 to 0.87 of the routed clock
  length on Metal2 to Metal4.

The per-layer values that would meet the extraction on run 013's layout,
from the fits above (fF/um):

========= ============= ============= ============= =============
Layer     Lane signal   Top signal    Lane clock    Top clock
========= ============= ============= ============= =============
Metal2    0.1344 (now)  0.097         0.1184 (now)  not measured
Metal3    0.1428 (now)  0.13 to 0.14  0.1225 (now)  0.109
Metal4    0.1339 (now)  0.097         0.105         not measured
Metal5    0.109         0.113 to 0.12 0.086         0.1082 (now)
TopMetal1               not measured                not measured
========= ============= ============= ============= =============

The two levels need different values on Metal2, Metal4 and Metal5, so one
set of per-layer RC for both levels cannot meet the result. The
derivation is not changed in this release, because the fix lays the base
out again. Its later release needs a value per level, or an occupancy per
level and layer, and a measure for TopMetal1 and the top's clock layers,
which carry too little long wire on this layout.

A bad input must fail. ``tests/cases/scale_layer_rc.py`` copies the
technology set-up with one layer's capacitance scaled. With the lane's
Metal4 at 1.2 times its value, the signal totals still pass (+2.2%) and
the check fails on ``FAIL signal Metal4: capacitance per um +16.7%``.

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
RC, per layer, clock nets    ``make check-rc`` with the per-layer      run 013,
                             fits, in the own checks of run 014        0d64055
Stage slacks and margins     ``make check-stage-slack`` in the own     run 013,
                             checks of run 013                         0d64055
Sign-off setup slack         sign-off runs of run 013,                 run 013,
                             ``build/signoff/*/report.json``           0d64055
============================ ========================================= ===============

Every figure but the per-layer ones was read from the one build folder of
run 013 after the run. The per-layer figures come from the RC check in the
own checks of run 014, whose lane and release 1.0 top are run 013's byte
for byte. Its tables equal those of a run by hand on run 013's folder, and
its net totals equal run 013's own.

Not measured:

* hold, the fast corner and the ``shift`` mode, for either result;
* the slow and fast RC files against sign-off's own corner extraction;
* the placement estimate (``estimate_parasitics -placement``) against
  extraction, since the RC check prices the final layout's global routes;
* nets of 100 um or less.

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
