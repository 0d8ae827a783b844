Layout flow
===========

Both levels are laid out by the router in twelve stages, from the netlist
that synthesis writes. The lane is built first. The top is synthesized and
laid out against the lane's abstract and slow timing view, so that it sees
the lane's real pin times. The Tools notes in ``tools/`` name the tools,
their versions and which one runs each step. ``make views`` runs the whole
flow.

Technology set-up
-----------------

``make tech`` runs ``tech/make_tech.py``, which writes ``build/tech`` from
the installed kit. It reads the platform's technology LEF, cell LEF, slow
Liberty and make settings (don't-use, fill and tie cells), and from the kit
its cell set-up for the open flow (antenna diode, clock root buffer and
clock buffers), its synthesis and layout exclude lists and its OpenRCX
pattern rules. It only tightens or removes, and it fails when a file is
missing, when a cell that it names is not in the slow Liberty, or when the
kit bars one.

* Layers: signals and clocks route on Metal2 to Metal5 in the lane, whose
  supply pins are on TopMetal1, and on Metal2 to TopMetal1 at the top, whose
  supply is on TopMetal2. Metal1 carries no signal routing.
* Tracks: Metal1 to Metal5 on the cell grid (0.48 um in x, 0.42 um in y),
  because the platform's tracks miss it. The top metals keep their LEF
  pitch.
* Don't-use: the kit's and the platform's lists, and the three-state
  buffers and inverters, since the design has no three-state logic.
  Synthesis is further barred from the hold, fill, decap, antenna and scan
  cells and the lockup latch, which only the layout inserts. The clock gate
  ``sg13g2_slgcp_1`` stays barred, since it is only instantiated behind its
  wrapper.
* Cells by purpose: clock root buffer ``sg13g2_buf_16``, clock buffers
  ``sg13g2_buf_8``, ``_4`` and ``_2``, clock inverters, hold cells
  ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, fill ``sg13g2_fill_8``, ``_4``,
  ``_2`` and ``_1`` (the platform names only the last two: the wide ones
  are added so that empty rows take a quarter of the instances and half of
  the contacts, which the flat DRC of the top runs through), tie cells, the antenna diode, the scan flops with the twin of
  each plain flop, and the lockup latch ``sg13g2_dllrq_1``.
* Per-layer RC from the OpenRCX rules, nominal and scaled for the slow and
  fast corners. The correlation record gives the derivation and its
  measured error.

Stages
------

Each stage reads the previous database, runs its script from ``flow/``
and saves ``build/LEVEL/STAGE.odb`` and ``.def``, with ``STAGE.log``
beside them. 5_stitch also writes the stitched netlist ``5_stitch.v``, and
final writes ``final.v``, ``final.sdc`` and ``clock_latency.tsv``. When a
stage saves, it prints its worst setup slack and its setup margin, declared
in ``setup_margins`` of ``flow/lane.tcl`` or ``flow/top.tcl``. The margins
below are release 1.5's, read from its trial layouts (doc/plan.rst, Stage
setup margins).

=========== ================================================ ========== ==========
Stage       Script                                           Margin,    Margin,
                                                             lane (ns)  top (ns)
=========== ================================================ ========== ==========
1_floorplan ``lane_floorplan.tcl``, ``top_floorplan.tcl``    1.05       0.60
2_scan      ``scan_swap.tcl``                                0.95       0.45
3_grid      ``lane_grid.tcl``, ``top_grid.tcl``              0.95       0.45
4_global    ``global_place.tcl``                             -0.50      0.0
5_stitch    ``spares.tcl``, ``scan_stitch.tcl``              -0.50      -0.05
6_repair    ``reset_tree.tcl``, ``repair_place.tcl``         0.10       0.10
7_detail    ``detail_place.tcl``                             0.10       0.10
8_clock     ``lane_clock.tcl``, ``top_clock.tcl``            -0.05      0.10
9_global    ``global_route.tcl``                             -0.30      -0.10
10_route    ``detail_route.tcl``                             0.20       0.05
11_eco      ``eco.tcl``                                      0.05       0.0
final       ``final.tcl``                                    0.20       0.05
=========== ================================================ ========== ==========

Settings and their reasons:

* 1_floorplan. The lane's core is sized from its cell area, scan flops
  counted, at 52% and so that four lanes, their channels and the centre
  column fill the top's 5:1 outline. The five SRAMs stand in a column at
  the west side over a 100 um band, face to face in pairs with 90 um
  channels and a 5 um halo. Window and code pins are grouped per bus pin on
  the south edge. The stage stops if an SRAM's ``A_DLY`` or ``B_DLY`` is not
  tied high. The top places the lanes 24 um apart around the centre column
  with a 12.48 um keep-out, puts each top pin across from its lane pin, and
  fixes that pin's port buffer in the band of rows under the lanes or in
  the north strip's top row.
* 2_scan swaps every flop for its scan twin before the grid and placement,
  so the placer sees the scan flops' size.
* 3_grid. The lane has Metal1 rails, TopMetal1 stripes as its supply pins
  and Metal5 straps over the SRAMs that cross their Metal4 supply pins. The
  top adds TopMetal2 straps 10 um wide at a 120 um pitch, sized for the IR
  drop with feeds at both ends of the die. Once the grid stands, every row
  is cut every 240 um with a gap of six sites (``flow/rows.tcl``), at the
  same places in every row; at the top a gap that would stand on a fixed
  port buffer moves to the nearest free place in its row, or is left out.
  The gaps keep the tie diffusion, wells and implants that abutting cells
  draw from merging into strips as long as the die, through which some of
  the kit's DRC rules take time in the square of their length when run
  flat (run 012). The
  Metal1 rails run on across the gaps, and each piece is at least 80 um
  long, so that it crosses the supply stripes.
* 4_global places timing- and routability-driven at a density of 0.55 in
  the lane and 0.6 at the top, and keeps none of the placer's timing
  buffers or resized cells (release 1.4), since repair comes later.
  Up to here the reset drivers are left untimed, as ideal nets. The register on each SRAM data output is
  pulled to its pin and given the stronger flop, because the SRAM's
  clock-to-output leaves about 1 ns.
* 5_stitch first places the spare cells (doc/integration.rst, Spare cells)
  in free sites, each with its own tie cells, and legalizes them without
  moving a functional cell. It then builds the chains by location (8 in the
  lane, 3 in ``core_clk`` and 1 in ``ring_clk`` at the top), passing over
  the spare flops by name, buffers links over 150 um and ends no chain on a
  synchronizer. It stops when the constraints leave a gap other than the
  spare flops' tied clock pins.
* 6_repair first rebuilds every net that drives asynchronous reset pins as
  a placed buffer tree: the repeaters that placement left on it come out,
  the sinks are split by location into groups of at most 8, cut at a gap
  of over 20 um where one exists, and each group gets a buffer at the load
  nearest its centre, ``buf_1`` for leaves and ``buf_2`` above in the lane
  and ``buf_4`` and ``buf_8`` at the top, up to a ``buf_16`` beside the
  reset's scan mux. At the top a leaf group also spans at most 400 um of
  half perimeter, and the bound doubles with each level above, so the long
  north-strip branches get more, shorter wires. An inverter on the reset
  net into logic (a clock gate's enable that opens in reset) stays, as a
  sink of the tree. The trees are dont_touch, but for
  the nets into a lane's pin, on which global route hangs a diode. 6_repair
  and 7_detail then repair slew, capacitance and fanout on the placement
  estimate and legalize. Tied inputs within 40 um of each other then share
  one tie cell, up to 8 pins, and the shared ties are dont_touch, because
  the tree builder splits them again otherwise.
* 8_clock times both corners from here on. The lane's SRAM clock pins get a
  branch of their own that leads the flops by 0.8 to 1.0 ns, for the SRAMs'
  input hold and read path. The top's lanes hang on a fixed H-tree in the
  north strip on Metal5 and TopMetal1, levelled with the top's registers
  within 20 ps at both corners. Trees use a skew bound of 0.15 ns,
  clusters of 8, the Liberty fanout limit, and a clock-pin slew aim of
  0.15 ns at the slow corner, about 0.10 ns at the typical one where
  sign-off allows 0.15 ns. The tree builder's own aim of 84 ps had left
  most leaves at three or four flops. The SDC is read again so that
  port budgets count from the built tree, then setup is repaired to the
  margin and hold to 0.1 ns (0.05 ns in the lane from release 1.4). In the
  lane the setup repairs change the cells of failing paths alone. A negative margin stops the repair short of
  zero slack where the stage reads pessimistic (doc/plan.rst, Stage setup
  margins). At the top the router still sizes cells for slack and area in
  this repair and in the next stage's, most of them on paths that meet.
* 9_global routes globally with layer adjustments of 0.65 on Metal2, 0.5 on
  Metal3 and 0.15 above, because Metal2 and Metal3 carry the pin access
  under the SRAM strips. It repairs timing and antennas on the global
  routes. At the top it first puts a diode beside each gate on a lane pin's
  net, since the lane's abstract has no antenna data.
* 10_route routes in detail up to Metal5 (lane) or TopMetal1 (top) and
  fills with fill cells alone, because the decap cells break Metal1 spacing
  rule M1.b.
* 11_eco repairs on extracted parasitics and routes again only the nets
  whose cells changed.
* final times both corners on extracted parasitics and writes the netlist
  without fill, the SDC and the clock insertion delays that the top's
  balance reads.

After the final stage, the router writes the abstract, KLayout the GDS,
and OpenROAD the SPEF (OpenRCX) and one Liberty view per corner, each in a
session of its own.

Equivalence
-----------

The lane's netlists are proved against the RTL in three steps. ``make
equiv-synth-lane`` proves the synthesized netlist equal to the RTL, as
synthesis reads it, at the 97 outputs and the 1,540 SRAM input pins for
every input sequence after a core reset, with registers left free rather
than paired. ``make equiv-placed-lane``, which CI also runs, does the same
for the placed netlist with ``scan_en`` at 0 and ``scan_out`` left out.
Sign-off's ``equiv`` check pairs the final netlist's 3,601 registers with
the synthesized netlist's and proves every next state, clock and reset. Its
``rtl`` check, which compares the final netlist with the RTL directly,
proves all but a few of the next states. On run 018 it left two,
``u_estimator.delta_word[3]`` and ``[4]`` (three on run 013, up to
``[5]``), bits of the product of the centre error and the bins-to-code
scale. Its SAT step leaves them undecided, and they rest on random runs of
20,000 cycles with no difference, 2 of its 12,432 compare points. They are proved only through
the chain: the final netlist equals the synthesized one register by
register, and that equals the RTL at every output and SRAM pin. No
difference in these bits can therefore reach a port or an SRAM, but no run
proves them as register points against the RTL. On run 013's netlists both
equivalence targets gave EQUIVALENT with no difference, and CI proves the
placed lane of every commit.

Functional ECO
--------------

Release 1.1 added the pin mask as a functional ECO on release 1.0's routed
top (run 014). From release 1.2 the mask is in the RTL, but the ECO's tools
stay for a later change on the routed top of release 1.2. An ECO is built
beside the top in ``build/top_eco``.

* Sources: the RTL, model and testbench changes are patches in ``eco/``.
  ``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and
  ``tests/cases/`` to ``build/eco/src``, applies the patches there, and
  writes the copy's case files again with the patched generator. The
  patches of release 1.3 are there now.
* Synthesis: the patched top is synthesized from the copy against the
  lane's views with the same script, so that every register keeps its
  name (``build/synth/sst_top_eco``).
* Patch: ``scripts/eco_patch.py`` finds the registers whose next state
  differs between the frozen and the patched netlist, first by simulation
  and then, for those that agree, by an SMT proof (Z3). It copies the
  patched netlist's fan-in cones of the changed registers into the routed
  netlist. A gate is taken from the routed netlist where one of the same
  kind already has the same inputs, or where a routed net is proved to
  compute the same function or its complement. Gates of the frozen netlist
  that then drive nothing are swept. A new cell is put at the mean place of
  the changed registers that it feeds, and each of its inputs is taken from
  the member of the routed net's buffer tree whose driver is nearest. The
  script also writes the ``[frozen]`` table for the ECO's own sign-off
  configuration (``build/top_eco/frozen.toml``).
* Stage ``12_patch`` (``flow/eco_patch.tcl``): fill comes out only around
  the new cells, and every start cell is locked for the whole stage. The
  new registers come in as scan flops. Their clock comes from new leaf
  buffers of at most eight sinks, each fed from the parent of the nearest
  ``core_clk`` leaf whose parent has room under the fanout limit, so that
  they sit at the depth of their neighbours and no existing leaf gains a
  sink. They join the ``core_clk`` chain whose slice by x holds them,
  between the two neighbours that lengthen it least. The nets whose pins
  changed lose their wires and are routed again, incrementally. Repairs
  then run on the extracted routes with every start cell and every
  untouched net held (dont_touch), so they only size new cells and buffer
  touched nets. Hold is repaired with the flow's margin. The stage ends
  with a detailed route, the antenna check, fill, and a table of the lanes'
  clock arrivals and the port slacks before and after the change.
* The final stage, the views and the picture are made from the ECO's
  database as for the base. The final stage reads its input as
  ``11_eco``, which in ``build/top_eco`` is a link to ``12_patch``.

In release 1.1 sign-off's extraction read the new cones' long wires and
slews higher than the flow's (0.39 ns on one 6 ns path of a trial), and
setup repair works from the worst endpoint, which there was an unchanged
input path that the stage may not touch. The stage therefore repairs the
new nets to a slew of 0.45 ns, well inside the library's limit. Its sizing
settings in ``tools/`` weigh area far below slack, since a few hundred
cells are at stake and the base layout cannot move.

On run 018's build, with no patch in ``eco/``, ``make top-eco-outputs``
ran the tools end to end: the patch script found no changed register, the
stage changed no net, and the ECO's final DEF equals the base top's byte
for byte. Two faults that a 1.2 base showed were fixed for it: make hashed
the fault-case folder under ``tests/cases`` as a file, and the stage's
report failed on an empty list of new registers.

Metal-only ECO
--------------

Release 1.3 changes the top in metal only, from the spare cells of release
1.2's routed top (doc/integration.rst, Spare cells). It is built beside the
top in ``build/top_metal`` from the same patched sources and synthesis as
the functional ECO, and no cell is added, removed, moved or resized.

* Edits: ``scripts/eco_metal.py`` finds the changed registers as the
  functional ECO does. For each one it looks for a point in the register's
  routed cone that feeds that register alone, and for a function of routed
  nets that gives the patched next state when it drives the point's loads.
  Holding the point at 0 and at 1 shows where it matters. The function is
  one spare gate (inverter, NAND2, NOR2 or MUX2), or two where one gate is
  not enough, the second an inverter on one input. The search runs on
  random vectors, a third of them biased towards 1 and a third towards 0 so
  that the set's completion takes both values. Every choice is then proved
  by the SMT solver, and a counterexample joins the vectors for the next
  search.
* Spares: each gate takes the free spare of a kind that can make it that
  adds the least wire, over its input nets and the point's loads. A second
  gate counts as 150 um of wire, about its delay at the slow corner. The
  register that would lose most by waiting is served first, and no input
  net may pass the constraints' fanout limit of 8. An inverter can be an
  ``inv``, or a ``nand2`` or ``nor2`` whose other input stays on its own
  tie.
* Stage ``12_metal`` (``flow/eco_metal.tcl``): the point's old driver lets
  go of it, the spares take their inputs and the point, and only the nets
  whose connections changed lose their wires. The router then routes them
  incrementally, within the top's own layers, since a narrower layer range
  makes it take up every wire above that range. Every cell stays locked.
  The stage fails on a cell that was added, removed, moved or resized,
  lists each other net whose wire changed, and reports the worst slack
  through the taken spares at both corners. There is no repair, no fill
  and no diode.
* The final stage, the views and the picture are made as for the base,
  with ``11_eco`` a link to ``12_metal``. ``make views`` also writes the
  changed shapes on each layer against release 1.2's GDS
  (``scripts/gds_layer_changes.py``), the wire and vias added on each layer
  (``scripts/route_changes.py``), the abstract's differences and the spare
  tables of the integration notes (``scripts/spare_report.py``).

The cell that drove a point is left with no load. It keeps its place and
its inputs stay on their nets, so those nets keep their wires.

Threads and run time
--------------------

Every stage, every OpenROAD session of the views and the own checks run on
4 threads (``PNR_THREADS`` in ``tools/pnr.mk``, ``CHECK_THREADS`` in
``tools/checks.mk``), and synthesis on 4 as well. The counts are pinned, and
two clean builds of run 008 gave byte-identical final DEFs.

Run times below are from the stage logs of run 013, the clean ``make
signoff`` of commit 0d64055, whose first step builds both levels as ``make
views`` does. A stage's elapsed time runs from its ``.sum``, written just
before it starts, to the end of its log, at both levels, and synthesis is
timed in the same way from its ``inputs.sum``. The logged figure is the wall
time of the main commands as the router logs them, and a stage without one
logs no timed command.

=========== =============== =============== =============== ===============
Stage       Lane, elapsed   Lane, logged    Top, elapsed    Top, logged
            (s)             (s)             (s)             (s)
=========== =============== =============== =============== ===============
synthesis   8.0                             1.4
1_floorplan 0.6                             0.5
2_scan      0.4                             0.2
3_grid      0.6             0.1             0.7             0.3
4_global    4.7             4.4             2.4             2.2
5_stitch    0.5                             0.3
6_repair    1.2             0.9             0.5             0.3
7_detail    0.7             0.3             0.4             0.1
8_clock     22.7            19.3            19.4            9.4
9_global    8.2             6.8             4.4             3.7
10_route    10.1            8.3             3.5             2.8
11_eco      6.3             4.3             3.1             1.9
final       3.8             1.4             1.5             0.5
=========== =============== =============== =============== ===============

The lane's twelve stages took 60 s and the top's 37 s, or 38 s with its
synthesis. The views took 4 min 0 s for the lane, most of it in its three
corner extractions (74 s), its six SDC views (77 s) and its three Liberty
views (57 s), and 1 min 49 s for the top. The whole build, from the
technology set-up to the top's last SDC view, ran in about 7 min 40 s.
Synthesis logs no run time.

Run 013 did not have the machine (15 cores) to itself. Two flat DRC groups
of another build of the top ran on one core each through the whole run. The
kit's full deck ran in deep mode on 4 threads over another build's merged
GDS from 04:33 to 05:06, over the stages, the views, the lane's sign-off and
most of the top's. Two release runs of sign-off on run 013's build ran from
04:54 to 05:08 and 05:17, during the top's sign-off and the first minutes of
the own checks, and the load average read 36 at 04:56. Sign-off took
8 min 55 s for the lane and 22 min 51 s for the top, whose drc ended last,
and the own checks 15 min. These times compare within the run, not with a
run on an idle machine.

Restarting from a stage
-----------------------

A stage's ``.sum`` holds checksums of its inputs: the previous database,
its scripts, the level's settings, the SDC and the technology files. A
stage runs again when that sum changes, and the stages after it run again
only when the database that it saves differs.

* To run again from one stage, remove its ``.sum`` (or its database) and
  those of the stages after it that must run too, then make the last target
  wanted. The targets are ``lane-floorplan`` (to 3_grid), ``lane-place``
  (5_stitch), ``lane-detail-place``, ``lane-clock``, ``lane-route``
  (10_route), ``lane-final`` and ``lane-abstract``, and ``top-floorplan``
  to ``top-final`` alike.
* The top's synthesis takes the lane's slow view and abstract from
  ``build/lane`` whenever they exist. Lane views that change therefore
  bring a new top netlist, and every top stage runs again from it.
* Sign-off and the own checks read ``build/``, so after a restart they
  judge the new databases.
