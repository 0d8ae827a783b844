Integration notes
=================

The block is delivered as one hard macro, ``sst_top``, with its four lanes
inside. It sits between the SiGe front end on its south edge and the
pattern sequencer on its north edge, and joins the chip's ring on its west
and east edges.

Views
-----

``make`` builds the hand-off views of both levels under ``build/``:

============================ ================================================
View                         Files
============================ ================================================
GDS                          ``build/top/final.gds``, ``build/lane/final.gds``
Abstract                     ``build/lane/sst_lane.lef`` and the top's LEF
Timing                       Liberty of each level at ``slow_1p08V_125C``,
                             ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
                             each written in a session of its own
Netlist                      ``build/*/final.v``
Parasitics                   ``build/*/final.spef`` (OpenRCX)
Constraints                  ``constraints/sst_top.sdc``, ``sst_lane.sdc``
============================ ================================================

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
