Integration notes
=================

The block is delivered as one hard macro, ``sst_top``, with its four lanes
inside. It sits between the SiGe front end on its south edge and the
pattern sequencer on its north edge, and joins the chip's ring on its west
and east edges.

Views
-----

``make views`` builds the hand-off views of both levels from the routed
layout. ``make views-lane`` builds the lane's alone, and ``make views-top``
builds the lane's and then the top's, because the top is synthesized and
laid out against the lane's abstract and slow view. A view is rebuilt only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - Lane (``make views-lane``)
     - Top (``make views-top``)
   * - GDS
     - ``build/lane/final.gds``
     - ``build/top/final.gds``
   * - Abstract (LEF)
     - ``build/lane/sst_lane.lef``
     - ``build/top/sst_top.lef``
   * - Liberty at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - ``build/lane/sst_lane_slow.lib``, ``sst_lane_typ.lib``,
       ``sst_lane_fast.lib``
     - ``build/top/sst_top_slow.lib``, ``sst_top_typ.lib``,
       ``sst_top_fast.lib``
   * - Netlist (Verilog, fill cells left out)
     - ``build/lane/final.v``
     - ``build/top/final.v``
   * - Parasitics (SPEF) at the max, nominal and min RC corners
     - ``build/lane/sst_lane_rc_max.spef``, ``sst_lane_rc_nom.spef``,
       ``sst_lane_rc_min.spef``
     - ``build/top/sst_top_rc_max.spef``, ``sst_top_rc_nom.spef``,
       ``sst_top_rc_min.spef``
   * - Constraints (SDC) for ``func`` and ``shift`` at each corner
     - ``build/lane/sst_lane_MODE_CORNER.sdc``, six files
       (``sst_lane_func_slow.sdc`` to ``sst_lane_shift_fast.sdc``)
     - ``build/top/sst_top_MODE_CORNER.sdc``, six files

The views of one corner belong together:

========= ==================== ================= ==========================
Corner    Liberty              SPEF              SDC
========= ==================== ================= ==========================
slow      ``*_slow.lib``       ``*_rc_max.spef`` ``*_func_slow.sdc``,
                                                 ``*_shift_slow.sdc``
typical   ``*_typ.lib``        ``*_rc_nom.spef`` ``*_func_typ.sdc``,
                                                 ``*_shift_typ.sdc``
fast      ``*_fast.lib``       ``*_rc_min.spef`` ``*_func_fast.sdc``,
                                                 ``*_shift_fast.sdc``
========= ==================== ================= ==========================

Each Liberty view is written in an OpenROAD session of its own, with the
nominal extraction at every corner. ``build/*/final.spef`` is the flow's own
nominal extraction, the same as ``*_rc_nom.spef`` but for its date line.
The Liberty views and the flow's checks read it.

Parasitics
----------

Every SPEF is extracted by OpenRCX from the routed DEF. The kit's reference
rules (the platform's ``rcx_patterns.rules``, the same file as the kit's
``IHP_rcx_patterns.rules``) hold the nominal corner alone. The kit also
has OpenRCX rules made with open tools (``ihp-sg13g2.min.magic.rules``,
``nom`` and ``max``), but their nominal corner gives about 2.5 times the
reference rules' capacitance on this layout, so we take only their spread:

* the layout is extracted with the open-tool nominal rules and with the
  corner's rules, and the ground and coupling capacitance of the corner are
  scaled by the ratio of the two totals;
* resistance is scaled by the ratio of the open-tool rules' sheet
  resistance, which is the same on Metal2 to Metal5. Those rules leave via
  resistance alone, but the factor scales vias too, so the corner is a
  little wider than the kit's;
* the factors are applied to the reference extraction with ``adjust_rc``.

The factors on run 008's layout, as ``make views`` printed them in
``build/*/extract_max.log`` and ``extract_min.log``:

====== ====== ========== ================== ====================
Corner Level  Resistance Ground capacitance Coupling capacitance
====== ====== ========== ================== ====================
max    lane   1.1705     1.1400             1.1061
max    top    1.1705     1.1310             1.1062
min    lane   0.8295     0.8642             0.8893
min    top    0.8295     0.8720             0.8994
====== ====== ========== ================== ====================

Sign-off scales the capacitance of the nominal extraction by 1.12 and 0.88
and keeps its resistance, so the delivered max and min corners are slightly
wider than the ones the block was signed off with.

Constraints
-----------

The SDC files in ``constraints/`` take the mode from the environment and
measure the clock tree in the session, so they are not handed over.
``flow/write_sdc.tcl`` reads them on the routed layout, one mode and corner
at a time with that corner's Liberty and SPEF, writes them out with
OpenSTA's ``write_sdc``, and replaces each port budget's reference pin by a
number:

* an input delay is the budget plus the clock arrival at the reference
  register;
* an output delay is the budget minus that arrival, so minimum output
  delays are negative.

The reference register is the one whose clock arrival is nearest the mean
over the block's registers, as the source constraints choose it. Its late
arrival counts in max (setup) analysis and its early one in min (hold), so
each file belongs to one corner. The clocks are propagated, and the files
must be timed with the routed netlist and the SPEF of their corner. They
name no inner pin and no file or variable of this repository, and ports of
one bus that share a constraint are written as ``bus[*]``.

The arrivals in the files, in ns, early and late, are the same in both
modes:

====== ============ ============= ============= =============
Level  Clock        Slow          Typical       Fast
====== ============ ============= ============= =============
lane   ``core_clk`` 1.351, 1.493  0.841, 0.929  0.554, 0.613
top    ``core_clk`` 2.746, 3.035  1.715, 1.895  1.140, 1.260
top    ``ring_clk`` 1.065, 1.177  0.671, 0.742  0.436, 0.482
====== ============ ============= ============= =============

The numbers come from OpenROAD's timer, which sign-off uses. Another timer
can place the arrivals a few ps away (the router's own timer: 2.4 to 2.7 ps
on the lane at the slow corner).

Case analysis and exceptions, as the source constraints state them:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both levels, ``func``
     - Every scan mux stays on its functional input.
   * - ``set_case_analysis 1`` on ``scan_en``
     - both levels, ``shift``
     - Every scan mux stays on its chain input.
   * - ``set_case_analysis 0`` on ``test_mode``
     - both levels, ``func``
     - The resets are released through the top's synchronizers and each
       lane's own two stages.
   * - ``set_case_analysis 1`` on ``test_mode``
     - both levels, ``shift``
     - The tester drives the resets directly, past the synchronizers and the
       lanes' stages.
   * - ``set_max_delay -ignore_clock_latency`` of one core period (7.14 ns,
       40 ns in ``shift``) from ``core_rst_n`` and ``ring_rst_n``
     - top
     - The resets are asserted asynchronously and released through the
       synchronizers, so their wires keep only a delay bound.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``ring_rst_n``
     - top
     - An asynchronous reset input has no hold check.
   * - ``set_max_delay 7.14 -ignore_clock_latency`` from ``ring_clk`` to
       ``core_clk``
     - top, both modes
     - Requests reach the core through the tagged handshake and its
       synchronizers with the word held stable, so the crossing keeps one
       core period as its bound.
   * - ``set_max_delay 7.14 -ignore_clock_latency`` from ``core_clk`` to
       ``ring_clk``
     - top, both modes
     - Answers, the acknowledge and the ready flag reach the ring side
       through synchronizers with the word held stable, so the crossing
       keeps one core period as its bound.
   * - ``set_false_path -hold`` between ``ring_clk`` and ``core_clk``, both
       ways
     - top, both modes
     - The clocks are asynchronous, so hold has no meaning on the crossings.

``make check-sdc`` times each written file and its source constraints on
the routed layout with the same Liberty and SPEF, the written file in a
session without the repository's mode variable, and fails when their worst
setup or hold slacks differ by more than 1 ps. On run 008's layout every
file agreed to 0.00 ps, the typical-corner files too:

====== ======= ====== ============== =============
Level  Mode    Corner Setup (ns)     Hold (ns)
====== ======= ====== ============== =============
lane   func    slow   +0.6026        +0.3258
lane   func    fast   +2.5638        +0.1125
lane   shift   slow   +22.3147       +0.3258
lane   shift   fast   +23.0238       +0.1125
top    func    slow   +0.8556        +0.3943
top    func    fast   +2.3213        +0.1339
top    shift   slow   +4.6468        +0.3943
top    shift   fast   +6.1564        +0.1339
====== ======= ====== ============== =============

These slacks rest on the delivered RC corners and so differ from
sign-off's. ``make check-sdc-fault`` raises the maximum input delay of
``fe_win[0]`` by 3 ns in the lane's ``func`` slow file, and the check then
fails (setup -0.4096 ns against +0.6026 ns). The lane's ``func`` slow file
was also read by hand in standalone OpenSTA with ``final.v`` in place of the
DEF, and gave the same slacks. Sign-off itself still reads the source
constraints.

Clocks and resets
-----------------

* ``core_clk`` (140 MHz) enters at the north centre and ``ring_clk``
  (20 MHz) at the west edge. They are asynchronous to each other.
* Port budgets count from the mean clock arrival at the block's registers.
  The chip's clock tree must deliver ``core_clk`` to the pin with the
  latency that the block's timing views give.
* ``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted
  asynchronously. Each is released inside the block through a two-stage
  synchronizer, and either can be asserted alone.
* ``test_mode`` bypasses the reset synchronizers and must be 0 in
  functional mode.

Front end
---------

* The front end presents one 64-sample window per pin and cycle on
  ``fe_win_l0`` to ``fe_win_l3`` and ``fe_win_ck``, sample 0 the earliest.
* When ``fe_slot`` is high in cycle n, the front end must leave the window
  of cycle n+2 empty. The block discards that window whatever it holds.
* Codes on ``fe_code_*`` are registered and change once per cycle. Every
  code is 512 while the core is in reset.

Ring
----

* The block is station ``RING_ID`` (5 unless the parameter is set). It takes
  requests addressed to it off the ring and passes every other word east
  with one cycle of delay.
* Messages are two words and must not be split. The block answers only in
  a cycle whose incoming word is idle, so the chip's ring must leave idle
  cycles for answers to flow. An answer can hold a passing word up one
  cycle, which is taken back at the next idle cycle.
* A requester must wait for the answer before its next request to this
  block, and must time out a request that got no answer: a request that
  arrives while a busy answer waits is dropped.

Power
-----

* The supplies are on TopMetal2 straps, fed at their west and east ends,
  where the chip's grid joins. The static drop inside the block is
  budgeted at 1.5% of the supply, half of the chip's 3%.
* Signals use Metal1 to TopMetal1. The chip may route over the block on
  TopMetal2 only between the block's straps.

Scan
----

* 36 chains: lane k on ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``,
  the top's own on bits 32 to 35. Bit 35 is clocked by ``ring_clk``, the
  rest by ``core_clk``.
* Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. The SRAMs'
  memory enables are held off while ``scan_en`` is high.
