Integration notes
=================

The block is delivered as one hard macro, ``sst_top``, 6,312.48 x 1,262.52
um, with its four lanes inside. It sits between the SiGe front end on its
south edge and the pattern sequencer on its north edge, and joins the
chip's ring on its west and east edges. These notes describe release 1.4,
both levels laid out again from the RTL with release 1.3's function, as a
clean ``make signoff`` of the commit that the README names builds it
(run 025). The sections on release 1.3 describe the metal-only top that
commit 34056ea builds. A table that still rests on an earlier run names it.
The outline, the pins, their shapes and order, the clock entry points and
the power grid are those of release 1.0 (run 013).

Release 1.4
-----------

Release 1.4 recovers workload power and area. What the chip sees:

* Function, ports, registers and cycle behaviour are release 1.3's. A
  masked pin reads 1 on ``seq_pass``, as in release 1.3.
* Both levels are new layouts on the same outline and pins. The abstract's
  size, pins and supply straps are those of release 1.0, and every view
  (GDS, LEF, Liberty, netlist, SPEF, SDC) is new (Views, below).
* Workload power at the typical corner is 193.1 mW for the block (release
  1.3: 240.1 mW), 46.84 mW a lane, and 5.73 mW in the top's own cells.
  Static IR drop in the top is 0.981% on VDD and 0.804% on VSS.
* The clock insertion delay at the top's registers is 3.188, 2.005 and
  1.349 ns at the slow, typical and fast corners (release 1.3: 3.116,
  1.957 and 1.318 ns), with 0.108 ns of skew.
* The spare cells of release 1.2 stand again in each level, all free, at
  new places (Spare cells, below, for the kinds and counts).

Release 1.3
-----------

Release 1.3 changes one function of release 1.2 in metal only. A masked pin
now reads 1 on ``seq_pass`` and in PASS, and still 0 on ``seq_fail`` and in
FAIL (doc/interface.rst, Top registers). The sequencer can take a pattern's
pass as the AND of ``seq_pass`` and needs no copy of ``PIN_MASK``.

* The lane is release 1.2's, unchanged.
* The top is release 1.2's routed top with 25 of its spare cells joined
  into the next-state logic of the 20 ``seq_pass`` registers. No cell is
  added, removed, moved or resized, fill included, and every layer below
  Metal1 is as it was. Only Metal1 to Metal5 and their vias change, and
  TopMetal1, TopMetal2 and their vias keep every shape.
* Views: ``make views`` builds release 1.2's top in ``build/top`` and the
  release 1.3 top in ``build/top_metal``, with the same file names (Views,
  below). The abstract of the release 1.3 top equals release 1.2's, so
  the chip's floorplan and routing need not change. The Liberty views,
  netlist, SPEF and written SDC are new.
* The 20 cells that drove the rectified points are left with no load.
  They keep their places, and their inputs stay on their nets, so those
  nets keep their wires.

The taken spares keep their names. Each drives the net named in the table,
in place of the cell that drove it before, and a taken spare's unused
inputs stay on its own ties. The tables below are made by
``scripts/spare_report.py`` (``make views`` writes them to
``build/top_metal/spares.rst``). The origin is the cell's lower left
corner, and an input written as INV is the output of the spare above it.

============== ================ ================================================ ============= ======================
Spare          Origin (um)      Function                                         Drives        Register              
============== ================ ================================================ ============= ======================
spare_inv_12   3115.68, 1152.90 INV of _01359_                                   net _01167_   u_results.seq_pass[0] 
spare_nor2_28  3120.48, 1239.84 NOR2 of _01228_, net1892                         net _01204_   u_results.seq_pass[10]
spare_nor2_27  3163.20, 1236.06 NOR2 of _01380_, net2936                         net _01208_   u_results.seq_pass[11]
spare_inv_17   3192.00, 1243.62 INV of _01382_                                   net _01210_   u_results.seq_pass[12]
spare_inv_16   3205.44, 1232.28 INV of _01384_                                   net _01213_   u_results.seq_pass[13]
spare_nor2_29  3150.24, 1254.96 NOR2 of _01386_, net2936                         net _01217_   u_results.seq_pass[14]
spare_nand2_23 3234.72, 1186.92 INV of _01388_                                   the next gate u_results.seq_pass[15]
spare_nand2_25 3216.48, 1205.82 NAND2 of net1891, INV _01388_                    net _01220_   u_results.seq_pass[15]
spare_nand2_27 3270.72, 1232.28 INV of _01390_                                   the next gate u_results.seq_pass[16]
spare_nand2_29 3255.36, 1254.96 NAND2 of _00195_, INV _01390_                    net _01223_   u_results.seq_pass[16]
spare_nor2_19  3219.84, 1149.12 INV of net1720                                   the next gate u_results.seq_pass[17]
spare_mux2_3   3238.08, 1156.68 MUX2 of _01392_, INV net1720, net1893            net _01226_   u_results.seq_pass[17]
spare_mux2_8   3250.56, 1156.68 MUX2 of _00194_, u_results.received[10], _01394_ net _01230_   u_results.seq_pass[18]
spare_inv_10   3327.36, 1247.40 INV of _01396_                                   the next gate u_results.seq_pass[19]
spare_nand2_28 3228.96, 1232.28 NAND2 of _00195_, INV _01396_                    net _00196_   u_results.seq_pass[19]
spare_nor2_25  3108.96, 1202.04 INV of _01361_                                   net _01173_   u_results.seq_pass[1] 
spare_mux2_10  3066.24, 1213.38 MUX2 of _01177_, _01363_, net1891                net _01178_   u_results.seq_pass[2] 
spare_inv_13   3098.88, 1175.58 INV of _01365_                                   net _01180_   u_results.seq_pass[3] 
spare_nand2_21 3138.72, 1156.68 INV of _01367_                                   the next gate u_results.seq_pass[4] 
spare_nand2_26 3131.04, 1220.94 NAND2 of net1891, INV _01367_                    net _01184_   u_results.seq_pass[4] 
spare_mux2_11  3046.56, 1243.62 MUX2 of _01186_, _01369_, net1891                net _01187_   u_results.seq_pass[5] 
spare_nor2_23  3124.80, 1186.92 NOR2 of _01371_, net1897                         net _01190_   u_results.seq_pass[6] 
spare_nor2_20  3185.28, 1156.68 NOR2 of _01373_, net1897                         net _01195_   u_results.seq_pass[7] 
spare_nand2_22 3167.52, 1179.36 INV of _01375_                                   net _01197_   u_results.seq_pass[8] 
spare_nand2_24 3152.16, 1198.26 INV of _01377_                                   net _01200_   u_results.seq_pass[9] 
============== ================ ================================================ ============= ======================

The spares left free, in all and in the box round the results unit and
control (2,988.2 to 3,277.2 um in x, 1,130.5 to 1,258.7 um in y) where the
layout set part of them:

====== ====== =============================================
Kind   In all Near the results unit and control
====== ====== =============================================
nand2      21      2
nor2       23      6
inv        13      3
buf        18      7
mux2        8      2
flop       12      5
====== ====== =============================================

A metal-only change reorders the masks of the layers whose shapes differ.
Shapes that differ between the release 1.2 and 1.3 top GDS, each counted
once for every placement of its cell, from ``scripts/gds_layer_changes.py``
(``make views`` writes ``build/top_metal/layer_changes.rst``):

============== ==== ============= ============= ==============
Layer          GDS  Shapes in 1.2 Shapes in 1.3 Shapes changed
============== ==== ============= ============= ==============
Metal1.drawing 8/0     15,432,466    15,432,453            101
Metal2.drawing 10/0     9,076,944     9,076,993            769
Via1.drawing   19/0     6,517,710     6,517,697            101
Via2.drawing   29/0     3,616,353     3,616,420            259
Metal3.drawing 30/0     3,395,139     3,395,347            672
Via3.drawing   49/0     2,016,533     2,016,593            118
Metal4.drawing 50/0       396,279       396,420            237
Via4.drawing   66/0       838,963       838,976             13
Metal5.drawing 67/0       134,677       134,697             20
============== ==== ============= ============= ==============

Every other layer of the kit, TopMetal1, TopMetal2 and their vias among
them, is the same shape for shape.

Release 1.2
-----------

Release 1.2 lays both levels out again from the RTL. For the chip it
differs from release 1.1 as follows.

* Function: ``PIN_MASK`` (station 0, address 0x009, doc/interface.rst) is
  part of the RTL. The register and its behaviour are those of release
  1.1.
* Spares: both levels carry spare gates and flops for a metal-only change
  (Spare cells, below). They drive nothing and are on no scan chain.
* Resets: the reset fan-out of both levels is a placed buffer tree
  (Resets, below). Slew at the lanes' ``core_rst_n`` pins is about 0.1 ns.
* Scan: the lane's chains hold 450 or 451 flops, and the top's 36 chains
  167 to 451 flops, the lanes' flops included.
* Views: every view of both levels is rebuilt (Views, below), with the
  same file names as release 1.0's in ``build/lane`` and ``build/top``.
  Pin shapes and obstructions of the abstracts follow the new routing, and
  the Liberty views, netlists, SPEF files and written SDC change with it.
* Timing: sign-off figures are in the README and ``runs/signoff.csv``.

The lanes (1,478.40 x 1,099.98 um each, all in orientation R0) stand in a
row along the south edge, two on each side of the centre column. The top's
own cells are placed in the centre column, in the north strip above the
lanes and in four rows of port buffers under them. No top cell comes within
12.48 um of a lane. Regions of the top, from ``build/top/1_floorplan.log``:

============== ========================== ==========================
Region         x (um)                     y (um)
============== ========================== ==========================
``u_lane0``    7.68 to 1,486.08           31.38 to 1,131.36
``u_lane1``    1,510.08 to 2,988.48       31.38 to 1,131.36
centre column  2,988.48 to 3,324.00       0 to 1,131.36
``u_lane2``    3,324.00 to 4,802.40       31.38 to 1,131.36
``u_lane3``    4,826.40 to 6,304.80       31.38 to 1,131.36
north strip    0 to 6,312.48              1,131.36 to 1,262.52
============== ========================== ==========================

Pins
----

Signal pins are 0.20 x 0.72 um. They are on Metal4 on the north and south
edges of both levels, and on Metal3 on the top's west and east edges. Each
pin is centred on a routing track, so a group spread evenly over a stretch
of edge shows two pitches one track step apart (0.48 um on Metal4, 0.42 um
on Metal3). Bus bits run in ascending order from west to east, and from
south to north on the side edges. Positions are pin centres from the
abstracts of run 013 (``build/top/sst_top.lef`` and
``build/lane/sst_lane.lef``). The pins are placed by
``flow/top_floorplan.tcl`` and ``flow/lane_floorplan.tcl``.

Top pins:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Position (um)
     - Pitch (um)
     - Order
   * - ``fe_win_l0`` .. ``l3``, ``fe_code_l0`` .. ``l3``
     - south, Metal4
     - x 13.44 to 1,480.32 (lane 0), 1,515.84 to 2,982.72 (lane 1),
       3,329.76 to 4,796.64 (lane 2), 4,832.16 to 6,299.04 (lane 3)
     - 3.84 or 4.32
     - straight under the lane pin that each bit feeds or reads, so in the
       lane's order
   * - ``fe_win_ck``, ``fe_code_ck``, ``fe_slot``
     - south, Metal4
     - x 2,990.88 to 3,321.60
     - 4.32 or 4.80
     - ``fe_win_ck[0..63]``, ``fe_code_ck[0..9]``, ``fe_slot``
   * - ``seq_*``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
     - north, Metal4
     - x 2,991.36 to 3,321.12
     - 5.28 or 5.76
     - ``seq_run``, ``seq_hold``, ``seq_clear``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``core_clk``, ``scan_in[32..35]``,
       ``scan_out[32..35]``, ``seq_ready``, ``seq_locked``,
       ``seq_readable``, ``seq_result_valid``, ``seq_pass[0..19]``,
       ``seq_fail[0..19]``
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - north, Metal4
     - x 1,017.12 to 1,151.04 (lane 0), 2,519.52 to 2,653.44 (lane 1),
       4,333.44 to 4,467.36 (lane 2), 5,835.84 to 5,969.76 (lane 3)
     - 8.16 or 8.64
     - over lane k: ``scan_in[8k..8k+7]``, a gap over the lane's clock
       pin, ``scan_out[8k..8k+7]``, each straight over its lane pin
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - west, Metal3
     - y 1,133.16 to 1,260.84
     - 3.78, twice 3.36
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0..31]``
   * - ``ring_out_valid``, ``ring_out_data``
     - east, Metal3
     - y 1,133.16 to 1,260.42
     - 3.78 or 4.20
     - ``ring_out_valid``, ``ring_out_data[0..31]``
   * - ``VDD``, ``VSS``
     - TopMetal2
     - straps over the full width (Power)
     -
     -

The ring pins lie beside the north strip. Every top port has a port buffer
(``sg13g2_buf_2``). The 1,546 buffers that serve a lane pin are fixed
straight across the lane's keep-out from it, in the lowest row under the
lanes or the highest row of the north strip (``build/top/1_floorplan.log``).

The lane's south pins are grouped by bus pin. For p = 0 to 4 the edge
carries ``fe_win[64p+63:64p]`` and then ``fe_code[10p+9:10p]``, so each bus
pin takes 74 pins and about 294 um of the edge, data pins 0 to 3 from the
west and the strobe last. The north pins start east of the SRAM column and
its halo (x 711.64 um) and follow the order of the table. Positions are in
the lane's own coordinates. In the top, a pin of lane k lies at the lane's
x above plus this x.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Edge, layer
     - x (um)
     - Pitch (um)
     - Connected in the top to
   * - ``fe_win``, ``fe_code``
     - south, Metal4
     - 5.76 to 1,472.64
     - 3.84 or 4.32
     - the top ports ``fe_win_lk`` and ``fe_code_lk`` straight below, each
       through its port buffer
   * - ``rn_in_valid``, ``rn_in_data``
     - north, Metal4
     - 715.68 to 850.08
     - 8.16 or 8.64
     - the internal ring from the ring master (lane 0) or from the lane to
       the west
   * - ``ctl_slot``, ``ctl_run``, ``ctl_swap``, ``ctl_clear``,
       ``ctl_restart``
     - north, Metal4
     - 858.24 to 891.84
     - 8.16 or 8.64
     - the top's control, a set of its own for each lane
   * - ``corr_value``
     - north, Metal4
     - 900.48 to 975.84
     - 8.16 or 8.64
     - the clock-pin loop, the same correction to every lane
   * - ``core_rst_n``, ``test_mode``, ``scan_en``
     - north, Metal4
     - 984.00 to 1,000.80
     - 8.16 or 8.64
     - the top's core reset synchronizer, and the top ports ``test_mode``
       and ``scan_en`` through their buffers
   * - ``scan_in``
     - north, Metal4
     - 1,009.44 to 1,068.00
     - 8.16 or 8.64
     - the top ports ``scan_in[8k+7:8k]`` straight above
   * - ``core_clk``
     - north, Metal4
     - 1,076.16
     -
     - a leaf buffer of the H-tree in the north strip
       (``u_lanek_clock_leaf``)
   * - ``scan_out``
     - north, Metal4
     - 1,084.80 to 1,143.36
     - 8.16 or 8.64
     - the top ports ``scan_out[8k+7:8k]`` straight above
   * - ``sts_ready``, ``sts_locked``, ``sts_readable``,
       ``sts_passes_done``, ``sts_clear_done``
     - north, Metal4
     - 1,152.00 to 1,185.12
     - 8.16 or 8.64
     - the top's control
   * - ``res_valid``, ``res_data``
     - north, Metal4
     - 1,193.76 to 1,327.68
     - 8.16 or 8.64
     - the results unit
   * - ``rn_out_valid``, ``rn_out_data``
     - north, Metal4
     - 1,336.32 to 1,470.24
     - 8.16 or 8.64
     - the internal ring to the lane to the east, or back to the ring
       master (lane 3)
   * - ``VDD``, ``VSS``
     - TopMetal1
     - straps over the full height (Power)
     -
     - the top's TopMetal2 straps, at every crossing

Clocks
------

``core_clk`` (140 MHz) enters on the north edge in the centre column, at x
3,025.44 um on Metal4. It drives the top's own tree and a fixed H-tree in
the north strip, on Metal5 and TopMetal1, whose four leaves drive the
lanes' ``core_clk`` pins. The H-tree is levelled with the top's registers
(specification, Clocking and budgets). In run 013 the clock stage left the
lanes' registers 7 ps ahead of the top's at the slow corner and 10 ps
behind them at the fast corner (``build/top/clock_budget.tsv``).
``ring_clk`` (20 MHz) enters on the west edge, at y 1,133.16 um on Metal3,
and reaches only the ring side of the ring master. The two clocks are
asynchronous. In ``shift`` both have a period of 40 ns.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. When the chip's tree balances the block against the
registers on the other side of its ports, it must take that mean arrival as
the block's insertion delay.

Arrivals are in ns. The mean is sign-off's figure ``clock_arrival_*`` from
``build/signoff/sst_lane/report.json`` and
``build/signoff/sst_top/report.json`` of run 018, the same in ``func`` and
``shift``. The clock-tree paths are the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pins in the Liberty views of run 018,
rise and fall:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - Mean arrival (sign-off)
     - Min path (view)
     - Max path (view)
   * - lane, ``core_clk``
     - slow
     - 1.388
     - 0.381, 0.391
     - 1.321, 1.282
   * -
     - typical
     - 0.873
     - 0.278, 0.285
     - 0.861, 0.836
   * -
     - fast
     - 0.582
     - 0.218, 0.221
     - 0.596, 0.579
   * - top, ``core_clk``
     - slow
     - 3.116
     - 1.477, 1.495
     - 3.048, 3.129
   * -
     - typical
     - 1.957
     - 0.948, 0.973
     - 1.938, 1.979
   * -
     - fast
     - 1.317
     - 0.656, 0.666
     - 1.325, 1.336
   * - top, ``ring_clk``
     - slow
     - 1.353
     - 1.194, 1.145
     - 1.258, 1.181
   * -
     - typical
     - 0.868
     - 0.805, 0.774
     - 0.851, 0.803
   * -
     - fast
     - 0.582
     - 0.573, 0.553
     - 0.609, 0.578

* In the lane's views the min path ends at the SRAM clock pins, which the
  lane's tree clocks ahead of its flops, and the max path at the latest
  flop. In the top's views the min path ends at the lanes' clock
  pins and the max path at the latest top register
  (``build/lane/model_*.log``, ``build/top/model_*.log``).
* The views are written with the flow's nominal extraction at every corner
  (Views), while sign-off extracts in its own way, so the two sources are
  not one measurement and the mean can lie above the view's max.
* The paths in the views carry no OCV derate, while the session that
  writes each view reads the source constraints with their 5% derates. The
  latencies that a session reports are therefore its view's paths times
  0.95 (min) and 1.05 (max). In run 013 this holds for every path of the
  six views, to the 10 ps that the sessions print, and run 018 was not
  checked for it. For the top's ``core_clk`` the max paths at rise were, in
  run 013, 2.868, 1.831 and 1.273 ns at slow,
  typical and fast, against 3.01, 1.92 and 1.34 ns at the latest top
  register in the sessions (``build/top/model_*.log``).
* In run 011 the top's fast view gave a max path of 0.630 ns, barely above
  its min path, against 1.29 ns in its session, while its slow and typical
  views agreed with their sessions as above. The views of run 013 show no
  such gap. We have not found what caused it. The chip balances against
  the mean arrival in any case, not against a view's max path.
* The written SDC files carry the arrival of one reference register instead
  of the mean (Constraints).

Port budgets
------------

A budget is the delay outside the block in ns, counted from the clock's mean
arrival at the block's registers (Clocks). An input budget is how late after
that edge the data may reach the pin, and an output budget is the time that
the logic outside needs after the pin. Every minimum delay is 0 ns. Inputs
are timed as driven by ``sg13g2_buf_4`` and outputs with a 10 fF load, at
both levels.

Top, from ``signoff/sst_top.limits.toml`` and ``signoff/sst_top.toml``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in
     - ``func`` out
     - ``shift`` in
     - ``shift`` out
   * - ``fe_win_*``
     - ``core_clk``
     - 2.9
     -
     - 2.9
     -
   * - ``fe_code_*``, ``fe_slot``
     - ``core_clk``
     -
     - 3.2
     -
     - 3.2
   * - ``seq_run``, ``seq_hold``, ``seq_clear``
     - ``core_clk``
     - 3.6
     -
     - 3.6
     -
   * - ``seq_ready`` .. ``seq_fail``
     - ``core_clk``
     -
     - 3.6
     -
     - 3.6
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 20.0
     -
     - 20.0
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 20.0
     -
     - 20.0
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 3.6
     - 3.6
     - 16.0
     - 16.0
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - 3.6
     - 3.6
     - 16.0
     - 16.0
   * - ``scan_en``, ``test_mode``
     -
     - 3.6
     -
     - 16.0
     -

The functional budgets of the ``fe_``, ``seq_`` and ``ring_`` ports are the
locked limits. The rest is set in ``signoff/sst_top.toml``: ``shift`` keeps
the functional budgets at its 40 ns period, and the scan ports get 16 ns,
40% of that period. ``scan_en`` and ``test_mode`` are held constant by case
analysis in both modes' constraints. The resets have no budget. Their input
delay is 0, and their wires keep a bound of one core period (Constraints).

Lane, from ``signoff/sst_lane.toml`` (the lane's locked limits hold no port
entry). Every lane port is timed against ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` in
     - ``func`` out
     - ``shift`` in
     - ``shift`` out
   * - ``fe_win``
     - 3.2
     -
     - 3.2
     -
   * - ``fe_code``
     -
     - 3.5
     -
     - 3.5
   * - ``core_rst_n``, ``ctl_*``, ``corr_value``, ``rn_in_*``
     - 3.5
     -
     - 3.5
     -
   * - ``rn_out_*``, ``res_*``, ``sts_*``
     -
     - 3.5
     -
     - 3.5
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 3.9
     -
     - 16.3
     -
   * - ``scan_out``
     -
     - 3.9
     -
     - 16.3

The lane's south budgets are the top's plus 0.3 ns of top wiring. The north
ports run register to register through the north strip's registers, with
3.5 ns each way. The scan ports get the top's 3.6 and 16 ns plus the same
0.3 ns. The small offset between the lanes' registers and the top's after
levelling comes out of that 0.3 ns (specification, Clocking and budgets).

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

The block is station ``RING_ID`` on the chip's 20 MHz ring (4 bits, 5
unless the parameter is set). Words enter on the west edge and leave on the
east edge, and every word that the block does not take passes east with one
``ring_clk`` cycle of delay. Message formats, register maps and the internal
ring are in the interface note (Ring messages). The rules that the chip must
keep:

* A message is two consecutive valid words, a header and its payload, and
  must never be split. A header whose next word is not valid is ignored.
  The header carries the destination station in bits 31..28 and the source
  in bits 27..24.
* The block starts an answer only in a cycle whose incoming word is idle
  (``ring_in_valid`` low) and while no passing word waits. The chip's ring
  must therefore leave at least one idle cycle at the block's west input
  for each answer, because a ring with no idle cycle gets no answer. An
  answer can hold a passing word up by one more cycle, which is taken back
  at the next idle input cycle. Passing words are never lost or reordered.
* One transaction is in flight at a time. A request that arrives meanwhile
  is answered busy, and one that arrives while a busy answer still waits is
  dropped without an answer. A requester must wait for the answer before its
  next request to this block, and must time out a request that gets none.
* Until the block is ready after a core reset, every request is answered
  with an error. Requests are served from the fourth ``ring_clk`` edge after
  ``seq_ready`` rises. A histogram read waits in its lane for a free SRAM
  read, so it takes several ring cycles.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Each is released inside the block through a two-stage
synchronizer in the top, clocked by its own clock. Either can be asserted
alone while the other domain runs on, and the specification states what each
does alone in its Resets section, so the chip needs no order between them.

.. list-table::
   :header-rows: 1

   * - Input
     - Synchronizers
     - Released
     - Asserted alone
   * - ``core_rst_n``
     - two stages in ``core_clk`` in the top (``u_core_reset``), then two
       more in each lane
     - the top's control, clock-pin loop, results unit and the core half of
       the ring master after the top's stages, and the four lanes two
       cycles later, all in the same cycle
     - Tracking stops, every code reads 512 and ``fe_slot`` stays low.
       After the release every bank clears its 256 words before
       ``seq_ready`` rises, and until then the ring side answers every
       request for the block with an error. The ring keeps passing words.
   * - ``ring_rst_n``
     - two stages in ``ring_clk`` in the top (``u_ring_reset``), and a
       two-flop synchronizer of the released ring reset into ``core_clk``
     - the ring side of the ring master, and through the second
       synchronizer the core half of the handshake
     - The transaction in flight, its answers and any words waiting to pass
       are dropped, and nothing is sent. Words that arrive up to and
       including the second ``ring_clk`` edge after the release are dropped,
       those for other stations too. Tracking, counting and the interval
       sequence go on.
   * - ``test_mode``
     - none, a static input
     - bypasses the top's two reset synchronizers and the lanes' stages, so
       both resets act directly (the ring reset's synchronizer into
       ``core_clk`` stays)
     - Must be 0 in functional operation and 1 in scan shift, together with
       ``scan_en``.

``fe_slot`` is first high in the cycle that begins at the third
``core_clk`` edge after ``core_rst_n`` rises (the first in ``test_mode``).

After each synchronizer, and the scan mux that ``test_mode`` sets, the
released reset reaches its registers through a buffer tree that the
layout places with them (``flow/reset_tree.tcl``): ``sg13g2_buf_16`` at
the root beside the mux, ``sg13g2_buf_8`` branches and ``sg13g2_buf_4``
leaves, at most 8 loads a buffer. In the lane the tree drives 3,599 reset
pins in 5 levels. The top's core reset tree drives 538 pins and the four
lanes' ``core_rst_n`` in 5 levels, and its ring reset tree 165 pins and the
ring reset's synchronizer into ``core_clk`` in 3 levels. Repair does not
change the trees, except the nets into a lane's pin, which take an antenna
diode. The trees' figures are in the run record of trial run 017.

Power
-----

The supplies ``VDD`` and ``VSS`` are on TopMetal2 straps 10 um wide at a
120 um pitch over the full width of the die (``flow/top_grid.tcl``). The
chip's grid joins them at their west and east ends. Sign-off feeds each
strap 5 um inside both die edges (``signoff/sst_top.toml``, ``[power]``).
In run 013 it took each point as a 10 x 10 um square of TopMetal2 at the
die edge (``build/signoff/sst_top/ir``).

====== ====== ============================= =================== ======
Net    Straps Strap centres, y (um)         Feed points, x (um) Points
====== ====== ============================= =================== ======
VDD    10     93.78 to 1,173.78, every 120  5.0 and 6,307.48    20
VSS    11     33.78 to 1,233.78, every 120  5.0 and 6,307.48    22
====== ====== ============================= =================== ======

Under the straps the top has its own grid in the centre column and the
north strip, with Metal1 rails and TopMetal1 stripes 4 um wide at a 75.6 um
pitch. The top's signals are routed on Metal2 to TopMetal1, and TopMetal2
carries only the straps (the top's sign-off of run 013 found no TopMetal2
wire). Neighbouring straps leave 50 um between them, and the chip may route
over the block on TopMetal2 only in those gaps.

A lane has no feed of its own. Its supply pins are TopMetal1 straps 4 um
wide over the lane's full height, ``VSS`` at x = 23.84 + 75.6k (20 straps)
and ``VDD`` at x = 61.64 + 75.6k (19 straps) in the lane's coordinates.
Nine ``VDD`` and ten ``VSS`` straps of the top cross every lane, and a
TopVia2 array joins each crossing of the same net, 171 on ``VDD`` and 200 on
``VSS`` in each of the four lanes (``build/top/final.def``). In the lane's
coordinates the joins lie at y = 62.4 + 120k on ``VDD`` and y = 2.4 + 120k
on ``VSS``. Inside the lane TopMetal1 feeds the Metal1 rails and the Metal5
straps over the SRAMs.

The static drop is limited to 3% per rail, shared as 1.5% in the top and
1.5% in a lane, because the drops of the two levels add. The two figures
leave no stretch of metal uncounted. The top's runs from its feed points
along the straps and down into the lanes' TopMetal1, which carries each
lane's current, and the lane's runs from the joins above to every cell and
SRAM pin (``signoff/sst_lane.toml``, ``[power]``, written again by ``make
lane-power-sources``).

====== ====== ======== ======== ===========================================
Level  Limit  VDD      VSS      Source
====== ====== ======== ======== ===========================================
top    1.5%   1.107%   0.886%   top sign-off of run 013
                                (``build/signoff/sst_top/ir``)
lane   1.5%   0.052%   0.092%   lane sign-off of run 013, fed at the joins
                                (``build/signoff/sst_lane/ir``)
sum    3%     1.16%    0.98%
====== ====== ======== ======== ===========================================

The top's figures rest on the workload power of run 013, 237.7 mW for the
block, of which 230.0 mW is in the four lanes, each counted with the
57.5 mW of the lane's own sign-off (top sign-off report).

Spare cells
-----------

Both levels carry spare cells for a later metal-only change. The layout
places them after global placement, at the start of the stitch stage
(``flow/spares.tcl``), in free sites between the placed cells, so no
functional cell moves for them. The RTL and the synthesized netlists have
none. Each spare has tie cells of its own (``sg13g2_tielo``, and
``sg13g2_tiehi`` where it needs one), so no spare loads a functional net.
The gates, the ties and the tie nets are dont_touch. The flops are left
free, because the tree builder stops at a flop that must not be touched.

==================== ========================= ====== ===== ============================
Kind                 Cell                      Lane   Top   Inputs
==================== ========================= ====== ===== ============================
``nand2``            ``sg13g2_nand2_2``        80     30    A, B high
``nor2``             ``sg13g2_nor2_2``         80     30    A, B low
``inv``              ``sg13g2_inv_2``          50     18    A low
``buf``              ``sg13g2_buf_4``          50     18    A low
``mux2``             ``sg13g2_mux2_1``         30     12    A0, A1, S low
``flop``             ``sg13g2_sdfrbpq_1``      30     12    RESET_B high, D, SCD, SCE, CLK low
Total                                          320    120
==================== ========================= ====== ===== ============================

A spare is named ``spare_<kind>_<n>``, numbered from 0 for each kind at
each level, and its ties ``spare_<kind>_<n>_tie_low`` and ``_tie_high`` on
the nets ``spare_<kind>_<n>_low`` and ``_high``. The lane's 320 spares are
about 1.4% of its other cells, and the top's 120 about 1.5% of its own.

* Lane: spread over the rows in proportion to their length, about one per
  3,300 um2 of rows, with a median of 53 um from one spare to the next.
* Top: 48 stand round the results unit and control (x 2,993 to 3,280 um, y
  1,130 to 1,259 um), where late fixes are most likely. The other 72 are
  spread as in the lane, 6 in the rows under the lanes, 21 in the centre
  column and 45 in the north strip.

The spare flops' clock pins are tied low, so the tree does not carry them.
A clocked spare would be one more sink on a leaf of at most 8, shift the
tree's balance and burn clock power. An ECO that takes a spare flop must
therefore bring it a clock from a leaf of its domain. Spare flops are on
no chain. The stitch stage passes over them by name.

An ECO that takes a spare clears its dont_touch and moves the inputs it
uses off the tie net. The spare keeps its name, because a renamed cell
counts as one cell removed and one added in the frozen figures. Its unused
inputs stay on its own ties, and a tie that a free spare still uses is
never lent to another cell. A taken flop also joins its domain's reset,
``scan_en`` and a chain of its domain.

The ECO stage writes the taken spares to a list beside the ECO top
(``build/top_metal/spares_taken.txt``), one instance name a line, with
``#`` starting a comment. The floorplan and scan shift checks read it
(``--taken``). They exempt the spares off the list and judge a taken spare
as a functional cell, so a taken flop must be on a chain. Each check fails
on:

* a spare off the list that drives a load, or has an input off its own
  tie or a tie shared with another cell;
* a name on the list that is no spare of the netlist;
* a spare on the list that is still free, with no load and every input on
  its own tie.

``make checks-fail-on-faults`` shows each of these failures on copies of
the routed top. The spare counts of every stage are in each stage's log
and in the run record.

Views
-----

``make views`` builds the hand-off views of both levels from the routed
layout. ``make views-lane`` builds the lane's alone, and ``make
views-top`` builds the lane's and then the top's, because the top is
synthesized and laid out against the lane's abstract and slow view. A view is rebuilt only when the content of
its inputs changes. The release 1.3 top has the same views, with the same
names, in ``build/top_metal`` (``make top-metal-outputs``, which ``make
views`` runs after the top's), and the top column below stands for both.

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

The factors on run 013's layout, as ``make views`` printed them in
``build/*/extract_max.log`` and ``extract_min.log``:

====== ====== ========== ================== ====================
Corner Level  Resistance Ground capacitance Coupling capacitance
====== ====== ========== ================== ====================
max    lane   1.1705     1.1404             1.1061
max    top    1.1705     1.1315             1.1062
min    lane   0.8295     0.8640             0.8896
min    top    0.8295     0.8715             0.9006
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

The arrivals in the files of run 013, in ns, early and late, are the same
in both modes:

====== ============ ============= ============= =============
Level  Clock        Slow          Typical       Fast
====== ============ ============= ============= =============
lane   ``core_clk`` 1.419, 1.568  0.879, 0.971  0.572, 0.632
top    ``core_clk`` 2.802, 3.097  1.753, 1.937  1.169, 1.293
top    ``ring_clk`` 1.158, 1.280  0.724, 0.801  0.470, 0.519
====== ============ ============= ============= =============

The numbers come from OpenROAD's timer, which sign-off uses. Another timer
can place the arrivals a few ps away. On the lane of run 008 the router's
own timer placed them 2.4 to 2.7 ps away at the slow corner, and this was
not measured again on run 013's layout.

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
setup or hold slacks differ by more than 1 ps. In run 013 every file
agreed to 0.00 ps, the typical-corner files too
(``build/checks/sdc/*.log``):

====== ======= ====== ============== =============
Level  Mode    Corner Setup (ns)     Hold (ns)
====== ======= ====== ============== =============
lane   func    slow   +0.8988        +0.4236
lane   func    fast   +2.5458        +0.1331
lane   shift   slow   +22.1735       +0.4236
lane   shift   fast   +23.0058       +0.1331
top    func    slow   +0.3457        +0.3917
top    func    fast   +2.1257        +0.1328
top    shift   slow   +4.6004        +0.3917
top    shift   fast   +6.1312        +0.1328
====== ======= ====== ============== =============

These slacks rest on the delivered RC corners and so differ from
sign-off's. ``make check-sdc-fault`` raises the maximum input delay of
``fe_win[0]`` by 3 ns in the lane's ``func`` slow file, and the check must
then fail. It is not part of ``make signoff`` and was not run on run 013's
layout. On run 008's layout it failed as intended (setup -0.4096 ns against
+0.6026 ns), and the lane's ``func`` slow file of that run, timed in
standalone OpenSTA with ``final.v`` in place of the DEF, gave the same
slacks. Sign-off itself still reads the source constraints.


Scan
----

Every flop is a scan flop. The chains were stitched by location in the
layout (``flow/scan_stitch.tcl``), each within one clock domain, and none
ends on a synchronizer stage. Links over 150 um got a buffer, 16 in the lane
and 20 in the top in run 013. Shift runs at 25 MHz with ``scan_en`` and
``test_mode`` high. While ``scan_en`` is high the SRAMs' memory enables are
held off, and the clock gates (``sg13g2_slgcp_1``, 21 in each lane and 8 in
the top from release 1.4) take it as their test enable.

The top has 36 chains. Bits 0 to 31 pass through the top's port buffers to
the lanes' own chains, lane k on bits 8k to 8k+7 in the lane's order, and
bits 32 to 35 are the top's own. Chain lengths come from the stitch logs of
run 013 (``build/lane/5_stitch.log``, ``build/top/5_stitch.log``) and agree
with the stitched netlists (3,601 scan flops in ``build/lane/5_stitch.v``,
687 in ``build/top/5_stitch.v``):

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Chains
     - Clock
     - Flops per chain
   * - lane
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 7
     - ``core_clk``
     - 450
   * - lane
     - ``scan_in[7]``, ``scan_out[7]``
     - 1
     - ``core_clk``
     - 451
   * - top
     - ``scan_in[8k+6:8k]``, ``scan_out[8k+6:8k]``, k = 0 to 3
     - 28
     - ``core_clk``
     - 450 (the lane's)
   * - top
     - ``scan_in[8k+7]``, ``scan_out[8k+7]``, k = 0 to 3
     - 4
     - ``core_clk``
     - 451 (the lane's)
   * - top
     - ``scan_in[33:32]``, ``scan_out[33:32]``
     - 2
     - ``core_clk``
     - 173
   * - top
     - ``scan_in[34]``, ``scan_out[34]``
     - 1
     - ``core_clk``
     - 174
   * - top
     - ``scan_in[35]``, ``scan_out[35]``
     - 1
     - ``ring_clk``
     - 167

The block holds 15,091 scan flops, 3,601 in each lane and 687 in the top.
A shift simulation through every chain passed on the stitched netlists of
run 013, 8 chains in the lane and 36 in the top
(``build/checks/scan_lane/shift.log``, ``build/checks/scan_top/shift.log``).

Antenna diodes at the lane pins
-------------------------------

The top does not rely on antenna data from the lane's abstract. Before
global routing its flow places an antenna diode (``sg13g2_antennanp``) at
every lane input whose net has a top cell on it, and beside every top cell
input that a lane output drives (``flow/global_route.tcl``). A net that
joins a lane pin to a top port alone has no gate on it and gets none. The
rows under the lanes were sized for one port buffer, one diode and one hold
cell per lane pin (specification, Sizes and floorplan).

Run 013 placed 1,838 diodes (``build/top/9_global.log``), all of which are in
``build/top/final.def``:

============== ======= ===================================================
Where          Diodes  Nets
============== ======= ===================================================
south band     1,480   the 1,280 window inputs, and the inputs of the 200
                       code port buffers
north strip    347     the lanes' north inputs, clock and scan pins
                       included, and the top cells that the lanes' north
                       outputs drive
centre column  11      status outputs that reach the top's control (6),
                       and five bits of ``u_lane3``'s ``rn_out_data``
                       where they reach the ring master
============== ======= ===================================================

The router's own check found no antenna violation on the top after routing
and the ECO stage (``build/top/11_eco.log``), and sign-off's antenna check
of the top passed in run 013.

Nets that cross a lane's edge are joined to their diodes only on the higher
metals, so we also read the kit's antenna deck strictly over the top's
merged GDS, lanes and SRAMs included (``make check-antenna``,
``scripts/strict_antenna.py``). The kit's deck gives a net the protected
limit once a diode sits anywhere on it. The strict reading counts each
metal's area against the unprotected limit until a diode is joined up to
that metal. On the GDS of run 013 (``build/top/final.gds``) it found 0
markers over its 31 rules and took 14.7 minutes
(``build/checks/antenna/top/summary.txt``). Its fault case, a diode joined
only on Metal2, which the kit's deck passes, gives 7 markers (``make
check-antenna-fault``). The fault case is not part of ``make signoff`` and
was not run in run 013.

Sign-off state
--------------

Release 1.3's sign-off state, with the lane and both tops, is in the
README and in runs/021-release-1.3.rst. The rest of this section is
release 1.0's hand-over, kept for its history.

Release 1.0 handed over the state of commit 0d64055, built from a clean
checkout and judged in run 013. ``make signoff`` ended with exit status 0.

* The lane gave SIGNOFF PASS with 30 checks passed and none failed
  (``build/signoff/sst_lane/report.json``). Four checks did not apply
  (frozen, rebuilt, levels and faults). As a design of over 10,000 cells,
  its DRC ran the kit's main rules and left the extra rule groups out.
* The top gave SIGNOFF PASS with 31 checks passed and none failed
  (``build/signoff/sst_top/report.json``). Three checks did not apply
  (frozen, rebuilt and faults). Its DRC ran the kit's main rules and all
  six extra rule groups over the merged GDS and counted 0 violations in
  1,371 s. The slowest group (extra 0) took 714 s.
* The top's DRC report keeps one marker that is not counted, Metal4 area
  (M4.d) at (4663.58, 1128.74) um. It lies inside the outline of
  ``u_lane2``, where sign-off counts no marker, and comes from the band of
  the lane that sign-off reads at the top, which holds the lane's wire
  there but not the via that joins it. In the lane's own GDS the merged
  shape is 0.1449 um2, which meets the kit's minimum of 0.144 um2
  (run 012).
* Neither report names an open item, and ``signoff/pending`` is empty at
  this commit.
* No sign-off run reads the kit's extra rules inside a lane. ``make
  check-drc-deep-lane`` runs the kit's whole deck hierarchically over the
  lane's GDS. It is not part of ``make signoff``. On a build with the same
  views as run 013 it found 0 markers in 272 rules in 46.5 minutes. The
  same run over the top's merged GDS (``make check-drc-deep-top``) wrote a
  report with no marker after 4,978 s and then crashed on exit, so it counts
  as failed (runs/013-closure.rst).

Worst slacks from the two reports, in ns:

====== ======= ========== ========== ========== ========= ========= =========
Level  Mode    Setup slow Setup typ  Setup fast Hold slow Hold typ  Hold fast
====== ======= ========== ========== ========== ========= ========= =========
lane   func    +0.926     +2.264     +2.542     +0.424    +0.247    +0.137
lane   shift   +22.183    +22.724    +23.002    +0.424    +0.247    +0.137
top    func    +0.346     +1.498     +2.127     +0.394    +0.221    +0.131
top    shift   +4.603     +5.570     +6.130     +0.394    +0.221    +0.131
====== ======= ========== ========== ========== ========= ========= =========

The workload power is 57.5 mW for a lane and 237.7 mW for the block, and
the static drops are in Power.

Every own check that ``make signoff`` runs passed in run 013
(``build/checks/``):

============================== ===============================================
Check                          Result
============================== ===============================================
scan shift                     8 chains in the lane and 36 in the top shifted
                               through the stitched netlists
control outputs after reset    no unknown control output, on the RTL, the
                               synthesized netlists and the final netlists
flat timing, ``func``          worst setup +0.351 ns at slow, hold +0.188 ns
                               at slow and +0.072 ns at fast, and +1.012,
                               +0.370 and +0.140 ns on paths through a lane
                               port
flat timing, ``shift``         worst setup +4.603 ns at slow, hold as in
                               ``func``, and +21.735 ns setup on paths
                               through a lane port
event window to SRAM write     6 cycles
RC estimate against extraction median wire capacitance error -4.9% (lane)
                               and +0.5% (top), resistance +4.3% and +2.2%
stage slack against sign-off   no stage of either level more than 0.2 ns
                               optimistic (at most +0.009 ns, the top's
                               routing stage)
written SDC against source     every file within 1 ps (Constraints)
strict antenna reading         0 markers (Antenna diodes at the lane pins)
============================== ===============================================

Both release runs read run 013's build while the top's sign-off ran, each
into an output folder of its own. ``signoff run signoff/sst_lane.toml
--release`` gave SIGNOFF PASS (30 passed), leaving out the kit's extra DRC
rules as a release of over 10,000 cells does, and ``signoff run
signoff/sst_top.toml --release`` gave SIGNOFF PASS (31 passed) with the
extra rules included. Release 1.0 is this state.
