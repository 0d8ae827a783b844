018: mutant draws at seeds 2 to 5, survivors and the pin mask faults
=====================================================================

Release 1.2 holds the testbench fixed for the next job, so its holes were
closed first. Sign-off's mutant check draws 30 mutants over all modules and
20 in control logic. Its default draw is the one that ``make signoff``
judges. Other draws (``--seed``) were run at both levels to find what the
bench misses. The folders named below are those of the work trees where
the draws ran and are not kept. The draws on the release commit itself are
in the last section.

What was run
------------

Every draw is ``signoff run signoff/NAME.toml --only mutants [--seed N] --out build/signoff-runs/mut-LEVEL-SEED``,
from a copy of the work tree, so that edits made while the draws ran could not reach them.
The "before" column is commit 0b85b7f. The "after" column is the tree of
commit e0d7e8d, in folders ending in ``-after``; its copy differed from that
commit only in the fault list of ``signoff/sst_top.toml`` and in comments
of the case generator, with the same case files. The bars are 26 of 30 over all modules and 14 of
20 in control logic. Hung mutants count as caught.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Before: all
     - Before: control
     - After: all
     - After: control
     - Folders
   * - top
     - default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - ``mut-top-default``, ``mut-top-default-after``
   * - top
     - 2
     - 24 of 30 (below)
     - 14 of 20
     - 26 of 30
     - 14 of 20
     - ``mut-top-s2``, ``mut-top-s2-after``
   * - top
     - 3
     - 23 of 30 (below)
     - 18 of 20
     - 26 of 30
     - 18 of 20
     - ``mut-top-s3``, ``mut-top-s3-after``
   * - top
     - 4
     - 25 of 30 (below)
     - 16 of 20
     - 27 of 30
     - 16 of 20
     - ``mut-top-s4``, ``mut-top-s4-after``
   * - top
     - 5
     - 26 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20
     - ``mut-top-s5``, ``mut-top-s5-after``
   * - lane
     - default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - ``mut-lane-default``, ``mut-lane-default-after``
   * - lane
     - 2
     - 24 of 30 (below)
     - 17 of 20
     - 25 of 30 (below)
     - 18 of 20
     - ``mut-lane-s2``, ``mut-lane-s2-after``
   * - lane
     - 3
     - 22 of 30 (below)
     - 18 of 20
     - 22 of 30 (below)
     - 18 of 20
     - ``mut-lane-s3``, ``mut-lane-s3-after``
   * - lane
     - 4
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - ``mut-lane-s4``, ``mut-lane-s4-after``
   * - lane
     - 5
     - 25 of 30 (below)
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - ``mut-lane-s5``, ``mut-lane-s5-after``


Folders are under ``build/signoff-runs/`` of the work tree. "(below)" marks a count under
the bar. After the changes every top draw meets both bars. Two lane draws stay below the
bar over all modules:

- lane seed 2, 25 of 30: of its five survivors, #5, #16 and #24 are argued below as
  unreachable, and #7 (a kernel bit) and #14 (a lost reset after a start with the
  synchronizers bypassed) are open.
- lane seed 3, 22 of 30: of its eight survivors, #0, #10, #12, #26 and #27 are argued as
  unreachable, and #5, #8 and #17 are open.

Most of the lane's unreachable survivors can only be reached through the lane's own ports
(a ``ctl_swap`` without ``ctl_slot``, a second packet on the internal ring, a reset shorter
than a cycle). The lane is tested only inside the top, whose control never drives them.
The lane's default draw keeps run 009's two survivors, #0 (``kernel_centre`` never reset)
and #100 (the answer counter with a passing flit), with run 009's arguments.

Tests added
-----------

- **Sweep run** (``+test=sweep``, new in both ``designs/*.json``, written by ``sweep()`` in
  ``tests/cases/gen_cases.py``). Every data pin and strobe takes transitions at every bin
  from 1 to 63 (two uniform spreads with glitches), then equidistant pairs (tie windows).
  Set 0 counts this in the first and the third interval, with a clear pass between, and is
  then held while the ring reads all 20 event totals and both bin-0 words of every pin. No
  transition can land at bin 0, so an encoder fault that loses the bin shows there, and a
  lost transition or a word that the clear skipped shows in the totals. After the third
  swap, five restarts make each loop in turn (clock pin first, then the four strobes) lock
  last, so that ``seq_locked`` follows that loop's own lock counter. The run takes 2,150
  frames and 0.43 s of simulator CPU time.
- **MIN_EVENTS after pass 1** (estimator run). Lane 2's MIN_EVENTS is written to 0 after
  pass 1 of the second interval has compared it and before pass 2 ends, and its quiet pin
  must still report no transitions in RESULT and in the pass/fail report. The minimum goes
  back to 64 before the next pass 1 ends. The reference model now takes ``no_transitions``
  at the end of pass 1 with the MIN_EVENTS value of that frame, as the RTL does, instead
  of at the swap. No other case file changed with that.
- **PIN_MASK at a lane station** (mask run). A write to register 0x009 of station 3 must
  be answered with an error and leave PIN_MASK as it was.

``make cases`` reproduces the case files from the generator (checked by running the
generator on the final tree and comparing with the work tree).

Survivors and their answers
---------------------------

Lines are the RTL's. "Caught" names the run that now fails on the mutant. Each was checked
with the mutant's own build from the "before" draw and the new case files, then again by
the "after" draw.

Caught by the new tests
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Id
     - Change
     - Caught by
   * - lane, 2
     - 15
     - ``eye_estimator.sv:106``, ``pass_one_end`` inverted
     - estimator, RESULT of lane 2 pin 0
   * - lane, 2
     - 95
     - ``eye_estimator.sv:199``, ``pass_one_end`` stuck at 1 as the load condition of ``no_transitions``
     - estimator, same read
   * - lane, 5
     - 15
     - ``win_encoder.sv:36``, `~(\
     - near[d-1:0])` stuck at 0 in pin 3
     - sweep, bin-0 word
   * - lane, 5
     - 18
     - ``win_encoder.sv:36``, `\
     - near[d-1:0]` stuck at 1 in pin 1
     - sweep, codes
   * - lane, 5
     - 29
     - ``win_encoder.sv:50``, ``lower_hit[20]`` stuck at 1 in pin 3
     - sweep, bin-0 word
   * - top, 2
     - 27
     - ``win_encoder.sv:46``, ``lower_hit[31]`` inverted, lane 1 strobe
     - sweep, bin-0 word
   * - top, 2
     - 33
     - ``win_encoder.sv:18``, ``window[62]`` stuck at 0, lane 1 pin 0
     - sweep, event total
   * - top, 3
     - 19
     - ``win_encoder.sv:50``, ``first[28]`` stuck at 0, lane 1 pin 0
     - sweep, bin-0 word
   * - top, 3
     - 23
     - ``win_encoder.sv:46``, ``first[4]`` inverted, lane 1 pin 3
     - sweep, codes
   * - top, 3
     - 24
     - ``win_encoder.sv:36``, ``near[18]`` stuck at 0, lane 0 pin 3
     - sweep, bin-0 word
   * - top, 4
     - 5
     - ``bang_bang_filter.sv:81``, bit 5 of ``lock_count + 1`` stuck at 1, clock pin
     - sweep, ``seq_locked``
   * - top, 4
     - 22
     - ``lane_control.sv:178``, bit 5 of ``clear_index + 1`` stuck at 1, lane 3
     - sweep, event total
   * - lane, 4
     - 11
     - ``smoothing_kernel.sv:34``, ``weighted[5]`` (a pre-add sum bit) stuck at 0
     - sweep (found by the after draw)
   * - lane, 5
     - 4
     - ``smoothing_kernel.sv:53``, ``weighted[2]`` inverted in a plane sum
     - sweep (found by the after draw)


Argued: no legal stimulus reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lost reset in this draw ties the register's reset pin inactive, so the register keeps
its clock through a reset. The lanes' reset lasts at least four ``core_clk`` edges (two in
the top's synchronizer after release, two in the lane), and the block is never reset for
less. Several arguments below rest on that. The ring run also starts the block with
``test_mode`` high and both resets released before the first clock edge, so that such a
register keeps its start value. Each lost-reset argument below also holds for that start:
the start value is either never used or is replaced before its first use.

- **lane s2 #5**, ``lane_control.sv:191``, ``free_read`` never reset. Its next value is 0
  unless ``frame_start`` is high, and ``frame_start`` is held low by the reset, so the register
  is 0 from the first edge in reset, as with its reset.
- **lane s2 #16**, ``ring_node.sv:265``, ``rn_out_data`` never reset. After a reset it can
  hold an old flit while ``rn_out_valid`` is low. The next lane and the ring master take
  internal flits only with their valid bit, so no output shows it.
- **lane s2 #24**, ``lane_control.sv:148``, ``slot`` inverted in ``slot & frame_swap``. The
  estimator's start then comes in the seven cycles after the swap's slot instead of at the
  next slot. The passes still begin at the next frame's free read, because the start holds
  ``index`` at 0 and the free read is granted only at ``frame_start``. Everything else the
  start clears (totals, peaks, busy counts, crossings, pending flags) is either already in
  that state or is cleared a frame earlier. The only difference at a port would be an
  EVENTS read that lands in those seven cycles, and a ring read cannot be placed on a core
  cycle (see the pin mask below).
- **lane s2 #92**, ``eye_estimator.sv:449``, ``swap || start`` stuck at 0 for ``res_data``.
  ``res_data`` loads only while results are sent, five cycles after pass 2, and a swap needs
  the clear, which starts after the passes. The start comes a frame after a swap. Neither
  meets the sending.
- **lane s2 #105**, ``lane_control.sv:107``, ``slot`` stuck at 1 in ``slot & swap``. The top
  drives ``ctl_swap`` from ``swap``, which already holds ``fe_slot``, and registers it in the same
  strip register as ``ctl_slot``, so ``ctl_swap`` is never high without ``ctl_slot``. The top's
  draw proved the same change in ``slot & clear`` equivalent (top seed 2, #97).
- **lane s3 #0**, ``sram_2p_256x32.sv:17``, port A ``read_select`` stuck at 1 in pin 2's bank.
  The extra reads return data that no register takes: the bank adds only with
  ``data_count``, and the estimator and ring node take read data only with their grants.
  Reads do not change the array.
- **lane s3 #10**, ``clock_gate.sv:9``, inverted clock at pin 1's kernel window gate. The
  window then shifts at the falling edge inside the cycle of the step instead of at its
  end. The kernel reads that window only in the five cycles after a step, and flush steps
  wait while the kernel is busy, so every read sees the same value. It is a timing change
  (a half-cycle path), which timing sign-off would show, not a functional one.
- **lane s3 #12**, ``eye_estimator.sv:186``, ``pass_two`` stuck at 1 in the busy-bin branch.
  The branch then runs on any odd-word read outside pass 1. Estimator reads are granted
  only while pass 1 or pass 2 runs, and each pass ends on the same edge as its last read's
  data, so no such read exists.
- **lane s3 #26**, ``hist_bank.sv:166``, bit 14 of ``write_data`` stuck at 0 in cycles with no
  write. The write port is idle in those cycles. ``written_data`` copies ``write_data`` on the
  edge after a write, before the bit is cleared, and the forwarding paths select
  ``write_data``, ``written_data`` and ``oldest_data`` only when the matching write was real.
  Only the RAM's data pins while idle change.
- **lane s3 #27**, ``ring_node.sv:275``, ``in_valid`` stuck at 0 in ``!in_valid`` for
  ``rn_out_valid``, and **lane s3 #108**, **top s2 #91**, **top s3 #94**, ``ring_node.sv:241``,
  ``hist_request && hist_valid`` inverted for ``answer_error``. Both change a lane only when a
  flit passes it while it answers: #27 sends its answer over the passing flit, and the
  others clear the error flag in the cycle after the answer's first flit would leave, which
  matters only if a passing flit delays that flit. Only one packet is ever on the internal
  ring (the ring master launches after the last answer flit is back, drains after a ring
  reset, and a core reset clears the lanes with it), so this is the argument that run 009
  gave for its lane survivor 100.
- **lane s3 #102**, ``eye_estimator.sv:359``, ``swap || start`` stuck at 0 for
  ``offset_pending``, and **top s3 #105**, the same line with the flag set instead of
  cleared. ``offset_pending`` rises at the end of pass 1 and falls some twenty cycles later
  when the offsets are computed, long before the next swap, so clearing it at a swap or a
  start changes nothing. Setting it at a swap or start makes the lane compute pending
  offsets from stale crossings once or twice more, but pass 1 of the same interval
  computes them again before the next swap loads them, and pending offsets reach no port
  until then (OFFSET shows the offsets in force).
- **lane s5 #3**, ``lane_control.sv:108``, ``ready`` stuck at 1 in ``slot & clear & ready``. The
  top raises ``ctl_clear`` only in the passes state, after a swap, and a swap needs
  ``seq_ready``, which needs every lane ready. Lanes and top share the core reset.
- **top s2 #0**, ``lane_control.sv:239``, the compare ``init_addr == 255`` inverted, and **top
  s4 #24**, the same compare against 253. Lane 0 or 1 then sets ``clear_done`` during the
  init clear instead of in its last cycle. Until every lane reports ready the ring answers
  with an error and no swap or clear is possible, so ``clear_done`` is read only after init,
  when it is 1 either way.
- **top s2 #96** and **top s4 #96**, ``ring_core.sv:145``, ``request_seen && !drain`` stuck at 1
  for ``write_data`` and ``register``. Both then reload from the request word in every idle
  cycle. They are used only in the decode cycle, which follows a load taken with
  ``request_seen``, and while the three request flits are sent after a launch. A ring reset
  that sends the core half back to idle lasts at least one ring cycle (seven core cycles),
  so the flits have left before an idle cycle can reload them.
- **top s2 #109**, ``eye_estimator.sv:300``, ``~swap`` stuck at 1 for ``stage_valid``. The kernel
  pipeline is empty at every swap: a swap needs the clear done, the clear starts after both
  passes, and the first swap after reset finds the estimator idle.
- **top s2 #111**, ``eye_estimator.sv:119``, ``start`` stuck at 0 for ``index``. Two passes of 128
  reads bring the 7-bit index back to 0, and a pass is never cut (no swap during the
  passes), so ``index`` is 0 at every start.
- **top s3 #7**, ``ring_node.sv:257``, lane 2 sends the low data half instead of 0 in answer
  flit 1. The ring master reads flits 0, 2 and 3 of an answer and ignores flit 1, and lane
  3 passes answers unchanged.
- **top s4 #29**, ``hist_bank.sv:155``, ``write_data`` never reset: in reset its next value is
  0, because ``init_active`` resets high and selects the zero write. **top s4 #102**,
  ``top_control.sv:131``, ``due`` never reset: its next value ``frames >= interval`` is 0 in
  reset. **top s4 #106**, ``clkpin_loop.sv:28``, ``slot_in_event`` never reset: it copies
  ``slot_in_window``, which is in reset. **top s5 #31**, ``lane_control.sv:213``,
  ``estimator_access`` never reset: it copies ``estimator_granted``, which is in reset. Each is
  at its reset value from the first edge in reset.
- **top s5 #11**, ``smoothing_kernel.sv:34``, ``weighted`` never reset in lane 0. Its clock
  gate is closed in reset. The first kernel step after reset loads it from the taps, and
  only ``stage_valid[3]`` lets a sum reach the crossing, so every value used was loaded after
  the reset (as for run 009's survivor 0).
- **top s5 #13**, ``sram_2p_256x32.sv:20``, inverted ``B_CLK`` on one bank of lane 2. Port B
  then writes at the falling edge, half a cycle earlier. Reads of a word written at
  distances 1 to 3 take the forwarded value, older writes have landed either way, and the
  design never reads a word on the edge that writes it. Only timing changes.
- **top s5 #103**, ``top_control.sv:96``, ``fe_slot`` stuck at 1 as the condition of the
  interval state. Only the clear's end lacks ``fe_slot`` of its own, so the state reaches
  "waiting for the swap" up to seven cycles before the next slot instead of at it. The swap
  is decided in that slot either way. STATUS bits 6..5 differ for those cycles alone,
  which a ring read cannot target.
- **top s5 #107**, ``ring_core.sv:205``, ``STATE_WAIT: acknowledge <= returned`` stuck at 0.
  The acknowledge of a lane access rises one core cycle later. The answer crosses back
  through a two-flop synchronizer into a clock seven times slower, and the interface gives
  no answer time in core cycles.
- **top s5 #108**, ``hist_bank.sv:161``, ``data_count`` stuck at 1 for ``write_enable`` only. Port
  B then writes in every cycle the word and value of the last real write again, which
  changes nothing in the array. A port A read of that word on the same edge gets a
  defined value from the kit's model. In silicon that collision gives undefined read
  data, which no functional check here can see.
- **top s2 #23**, ``bang_bang_filter.sv:81``, bit 1 of lane 1's ``lock_count + 1`` inverted.
  The counter then reaches 63 after 61 events instead of 63, two core cycles early. The
  specification gives ``seq_locked`` 12 cycles to follow the loops, and the lane's STATUS
  is read through the ring, so a lock two cycles early is within what the interface
  allows. The sweep run makes lane 1 lock last and still passes with it.

Open: reachable, no test yet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **lane s2 #14**, ``hist_bank.sv:75``, ``event_count`` of pin 2 never reset. After a reset
  with the clock running it is harmless: its next value ``encoder_valid & count_enable``
  needs ``ready``, which the reset holds low, so it is 0 from the first edge in reset (an
  extra run that read all 20 event totals after the core reset in mid-traffic passed with
  the mutant and was not kept). After a start like the ring run's, though, a start value
  of 1 sends one count into word 0 of set 0 and takes the write port from the init clear
  for one word, which then keeps its start value. No run counts after such a start. A
  run that does, and reads the pin totals of the first set, would catch it.
- **lane s2 #7**, **lane s3 #8**, **top s2 #16**, **top s3 #6** and **top s4 #10** (bits of
  the kernel's pre-add, planes and sum), **lane s3 #17** (``best`` bit 3 in the crossing
  compare), **top s3 #21** and **top s5 #26** (bits of a pin's peak, which sets the
  busy-bin threshold). Each moves a smoothed value or the threshold by a power of two.
  They need histograms whose crossing or width turns on that bit, which the saturation run
  does for bit 29 by preloading the banks. The sweep run's flat histograms caught two low
  bits (lane s4 #11, lane s5 #4). A family of preload images, one per bit range, would
  catch the others.
- **top s2 #4**, ``win_encoder.sv:52``, lane 2's strobe polarity forced to 1 when the
  nearest transition lies above bin 32. Data events of that lane then go to the other
  edge's words. Totals and bin-0 words do not change, so it needs HIST reads by edge.
- **top s2 #99**, lane 3's ``res_valid`` stuck at 1. The results unit then takes lane 3's
  last word (its strobe) in every cycle, so when lane 3 sends its results after the other
  lanes (a histogram read of lane 3 during its passes delays them by a frame) the results
  load one cycle before lane 3's strobe result arrives, with the previous interval's
  verdict. A case with such a read in an interval where lane 3's strobe verdict changes
  would catch it.
- **top s2 #92**, ``eye_estimator.sv:244``, lane 1's ``flush_evaluate`` inverted. With the
  feedback through the mutated value the flag toggles every cycle, so whether the flush
  centres (bins 62 and 63 at five taps) are evaluated depends on the cycle parity. A trial
  that moved lane 1 pin 1's first crossing to 63 in the estimator run still passed with it,
  so the parity seems to favour the flush. Not analysed further, and the trial was not kept.
- **top s3 #1**, ``eye_estimator.sv:399``, bit 8 of lane 1 pin 3's counted offset stuck at 0.
  Moving that pin's skew so its offset in force becomes 1023 (bit 8 set) did not catch it,
  and the cause was not found in time. The change was not kept.
- **lane s3 #5**, ``ring_node.sv:111``, bit 6 of the lane's request address inverted. This
  should turn every lane register access into an unlisted one, yet every run passes with
  it, the ring run included. Not explained yet.
- **top s4 #103**, ``ring_side.sv:155``, the ring side raises its request while the
  acknowledge is still high. After a ring reset during a drain the core half then sees a
  request that toggles until the acknowledge falls. The tag check seems to make this a
  matter of timing only, but that was not shown.

Pin mask faults
---------------

Each patch in ``tests/cases/faults/`` starts with a one-line description and applies with
``patch -p1``. Each was applied to a copy of the tree and `signoff run signoff/sst_top.toml
--only bench` was run on it. Runs 01 to 19 and 21 to 24 used the bench as checked out, 20
used the final bench (``build/signoff-runs/faults-before/``, ``fault-mask_20-newcase``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - First failure
   * - mask_01
     - ``seq_pass`` without the mask
     - mask: results pass b7069, expected a2041
   * - mask_02
     - ``seq_fail`` without the mask
     - mask: results fail 48f96, expected 00f04
   * - mask_03
     - ``seq_pass`` keeps only masked pins
     - workload: pass 00000, expected fffff
   * - mask_04
     - ``seq_fail`` sets every masked pin
     - mask: fail 5dfbe, expected 00f04
   * - mask_05
     - bit 19 left out of ``seq_pass``'s mask
     - mask: pass 80000, expected 00000
   * - mask_06
     - bit 0 left out of ``seq_fail``'s mask
     - mask: the raced results
   * - mask_07
     - mask applied one cycle late
     - not caught (below)
   * - mask_08
     - mask applied one cycle early
     - not caught (below)
   * - mask_09
     - a mask write reloads ``seq_pass``/``seq_fail``
     - mask: outputs changed without ``seq_result_valid`` rising
   * - mask_10
     - mask resets to all ones
     - workload: pass 00000, expected fffff
   * - mask_11
     - mask kept over a core reset
     - mask: PIN_MASK read 82f45 after the reset, expected 0
   * - mask_12
     - mask loaded from write data in every cycle
     - mask: results
   * - mask_13
     - mask written one bit up
     - mask: PIN_MASK read ba174, expected 5d0ba
   * - mask_14
     - mask bit 19 never written
     - mask: PIN_MASK read 22f45, expected a2f45
   * - mask_15
     - PIN_MASK read returns bit 0 as 0
     - mask: PIN_MASK read a2f44
   * - mask_16
     - PIN_MASK read answered with an error
     - ring: status 1, expected 0
   * - mask_17
     - PIN_MASK write refused
     - mask: write status 1, expected 0
   * - mask_18
     - refused PIN_MASK write still writes
     - mask: PIN_MASK read fffff after the cut write
   * - mask_19
     - PIN_MASK read writes its payload
     - mask: results
   * - mask_20
     - a write to 0x009 of any station writes the mask
     - mask (new op): PIN_MASK read 5a5a5, expected fffff
   * - mask_21
     - results unit takes write data bits 20..1
     - estimator: MIN_WIDTH read 0a, expected 14
   * - mask_22
     - mask write strobe from the MIN_WIDTH decode
     - estimator: results
   * - mask_23
     - ring master returns 0 for PIN_MASK
     - mask: PIN_MASK read 0, expected 5d0ba
   * - mask_24
     - mask write strobe left unconnected
     - mask: PIN_MASK read 0, expected 5d0ba


mask_20 passed the bench as checked out, because no run wrote register 0x009 of a lane
station. The new mask run operation catches it.

A first measurement with the one ``unmasked_results`` fault took 86 s in `signoff run
signoff/sst_top.toml --only faults`` (``build/signoff-runs/faults-one`), on a machine with a
load of about 25 on 15 cores. That pointed to 20 to 30 minutes for twenty, and a first
configuration kept eleven. Its run (``faults-final``, 12 faults) took 513 s at a load of
about 50, so the check costs some 45 s of fixed work and about 39 s a fault: twenty faults
add some 13 minutes, under the quarter hour even on the loaded machine. Every patch that
the bench catches is therefore listed in ``signoff/sst_top.toml``, 22 of them beside
``unmasked_results``. mask_07 and mask_08 are left out, because the bench cannot catch them
(below).

The final configuration's run, ``build/signoff-runs/faults-all``, passed: 23 of 23 faults
fail the bench, in 578 s. The check builds several faults at once, so its wall time grows
more slowly than the per-fault figure above suggests.

The load cycle
~~~~~~~~~~~~~~

The load cycle is visible at the ports: ``seq_result_valid`` rises on the edge that loads
``seq_pass`` and ``seq_fail``, and the bench already fails a change of either without that
rise. The cycle in which a PIN_MASK write lands is not. The request crosses from
``ring_clk`` into ``core_clk`` through a two-flop synchronizer, and the acknowledge crosses
back the same way into a clock seven times slower. The interface states no number of core
cycles from a request to its register write, and no port shows the register except the
next results load and a ring read, which crosses the same way. A design that writes the
register one edge later (its write strobe registered once more) or one edge earlier (the
write decoded as the request is taken), with the acknowledge where it is now, is legal
and shows at the ports exactly what mask_07 and mask_08 show. A bench that failed those
two would fail such a design, so the bench keeps bounding the applied mask by the last
write answered before the load and the one still in flight across it.

Bench time
----------

``signoff run ... --only lock,design,bench,coverage`` passes at both levels on commit
e0d7e8d (``final2-top``, ``final2-lane``). The bench check's figure
``rtl_simulation_s`` is 5.0 s for the top's eleven runs and 4.3 s for the lane's ten, against
the 40 s of ``designs/*.json`` (4.8 s and 4.3 s before the sweep run had its lock segment, and
3.9 s for the ten top runs as checked out). The runs' own wall times, on a machine loaded to
about 50 on 15 cores, add up to 27 s at the top and 21 s at the lane. The sweep run takes
0.43 s of CPU and 2.6 s of wall time there.

.. list-table::
   :header-rows: 1

   * - Run
     - Top CPU s
     - Top wall s
     - Lane CPU s
     - Lane wall s
   * - workload
     - 0.43
     - 2.62
     - 0.29
     - 0.91
   * - hazards
     - 0.48
     - 3.22
     - 0.49
     - 2.65
   * - interval
     - 0.42
     - 1.63
     - 0.48
     - 2.40
   * - estimator
     - 0.44
     - 2.71
     - 0.34
     - 1.54
   * - loops
     - 0.22
     - 0.96
     - 0.21
     - 1.50
   * - ring
     - 0.90
     - 4.62
     - 0.80
     - 3.61
   * - core_reset
     - 0.33
     - 2.12
     - 0.35
     - 2.11
   * - ring_reset
     - 0.30
     - 1.56
     - 0.36
     - 2.14
   * - saturation
     - 0.50
     - 2.51
     - 0.51
     - 2.32
   * - mask
     - 0.56
     - 2.71
     - not run
     - not run
   * - sweep
     - 0.43
     - 2.57
     - 0.44
     - 2.19


Coverage stays at 1041 of 1045 lines and 435 of 438 branches at the top, and 668 of 668
lines and 271 of 271 branches in the lane (bar 90%).

Weaknesses found
----------------

- The kernel's wide datapath is tested at only a few bits: ten of the 64 survivors were
  kernel or peak bits that move a smoothed value by a power of two, and the sweep run
  caught two of them.
- HIST words are read by edge in a few places only, so a wrong strobe edge on some
  windows (top s2 #4) goes unseen.
- Results that reach the results unit in different cycles per lane are not tested with a
  verdict that changes between intervals (top s2 #99).
- No run counts events after a start with the synchronizers bypassed and the resets
  released before the first clock edge, the one start in which a register without its
  reset keeps its start value (lane s2 #14).
- A same-address read and write on one edge is undefined in the macro but defined in the
  kit's model, so a fault that causes it (top s5 #108) cannot fail a functional run.
- The lane draw holds survivors that only the lane's own ports could reach (ring ordering,
  control timing from the top). The lane is tested only where it stands, so these count
  against the lane's bars although the top makes them unreachable.

Second round: the open survivors (commit af09354)
-------------------------------------------------

We took the fourteen open survivors again, with the lane draws below the bar first. Each
mutant's change was read from its draw's ``report.json`` and, where the report was not
enough, from the mutated netlist (``mutants/mutated.v``). Each new test was first tried on
the mutant's own build from the ``-after`` draw, then confirmed by a new draw of that seed
from a copy of the work tree (folders ending in ``-v2`` or ``-v3``).

Two things in the report's wording matter for several of them. A mutant marked "pin Q" of
a register changes the register's output, and that output also feeds the register's own
hold path. An inverted Q of a register that holds through a multiplexer therefore toggles
in every cycle that it holds, and reads the right value at an even distance from its last
load. A register behind a clock gate holds through the gate instead and is simply
inverted. Second, a flattened unpacked array puts element 0 at the top, so ``plane[71]`` of
``plane [0:1]`` is bit 35 of ``plane[0]``, and ``peak[140]`` of ``peak [0:4]`` is bit 8 of
``peak[0]``. The earlier notes read some of these indices from the other end.

Tests added
~~~~~~~~~~~

- **Kernel run** (``+test=kernel +sram_preload=tests/cases/kernel_sram.hex``, new in both
  ``designs/*.json``, written by ``kernel()`` in the case generator). Every bank starts from
  a preload and no pin counts, so each frozen set is exactly the image, on every pin of
  every lane. Set 0 holds 2048, 8188, 8192 and 2048 in bins 30 to 33 and 1040 in bin 10.
  Centres 31 and 32 then differ by 4 for every allowed kernel (the crossing is 32 at 5 to
  15 taps), 8192 is the only value with bit 13, bins 30 and 33 hold bit 11, and bin 10
  lies 16 above the busy-bin threshold of 1024. Set 1 holds 0x66666665 and 0x66666668 in
  bins 31 and 32, whose 5-tap sums are 2^33 - 1 and 2^33 + 2, and 41 bins of 0x0D000000
  in bins 0 to 20 and 44 to 63, just above the threshold of 0x0CCCCCCD. Every pin then
  passes in the first results and fails on its width in the second. RESULT of all 20
  pins is read in both intervals, and a histogram read of lane 3 during the second passes
  makes lane 3 send its results a frame after the other lanes (``pass_delay`` of (0, 1) for
  that interval). The run takes 2,800 frames and 0.58 s of simulator CPU time.
- **Lane 2 words by edge** (sweep run). The held set 0 is read at bins 39 and 60 of both
  edges for the four data pins of lane 2. The group's deadline moves to frame 2690 and the
  run to 2,700 frames (0.62 s of CPU).
- **Negative offset in lane 1** (estimator run). The skew of lane 1 pin 0 is now -10
  instead of 10, so that pin runs under offset 1019 from the second swap on, and bit 8 of
  every offset counted after that is set.

``make cases`` reproduces every case file (checked by running the generator on a copy of the
final tree and comparing). ``kernel.hex`` and ``kernel_sram.hex`` are new files.

Caught
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Id
     - Change
     - Caught by
   * - lane, 2
     - 7
     - ``smoothing_kernel.sv:34``, bit 13 of ``weighted[3]`` (the centre tap) stuck at 0
     - kernel, RESULT crossing 31 for 32 (``mut-lane-s2-v2``)
   * - lane, 3
     - 17
     - ``eye_estimator.sv:337``, bit 3 of ``best[2]`` inverted in ``smoothed > best[p]``
     - kernel, RESULT of pin 2 (``mut-lane-s3-v2``)
   * - top, 2
     - 4
     - ``win_encoder.sv:52``, polarity forced to 1 for an upper transition at distance 7 (bin 39) in lane 2's strobe
     - sweep, lane 2 word 0x827 read 0a, expected 0b (``mut-top-s2-v2``)
   * - top, 2
     - 16
     - ``smoothing_kernel.sv:115``, bit 33 of lane 3's ``smoothed`` inverted
     - kernel, set 1 crossing 31 for 32 (``mut-top-s2-v2``)
   * - top, 2
     - 99
     - ``eye_estimator.sv:440``, lane 3's ``res_valid`` stuck at 1
     - kernel, results pass 80000 fail 7ffff, expected 00000 and fffff (``mut-top-s2-v2``)
   * - top, 3
     - 6
     - ``smoothing_kernel.sv:113``, bit 15 of ``plane_term[1]`` (bit 14 of ``plane[1]``) stuck at 0 in lane 2
     - kernel, crossing 33 for 32 (``mut-top-s3-v2``)
   * - top, 3
     - 21
     - ``eye_estimator.sv:159``, bit 8 of lane 3's ``peak[0]`` stuck at 1 in the busy-bin threshold
     - kernel, width 30 for 29 (``mut-top-s3-v2``)
   * - top, 3
     - 1
     - ``eye_estimator.sv:399``, bit 8 of ``counted[0]`` stuck at 0 in its hold path, lane 1
     - estimator, code of lane 1 pin 0 is 486, expected 742 (own build only)
   * - top, 4
     - 10
     - ``smoothing_kernel.sv:42``, bit 11 of tap 4 (the oldest, centre - 2) stuck at 1 in the pre-add, lane 2
     - kernel, crossing 31 for 32 (own build only)


Notes on three of them:

- **top s2 #4** is narrower than the earlier notes said: the mutated value is the polarity
  of the loop iteration for distance 7 only, so it changes the strobe edge only when the
  strobe's nearest transition is a falling one at bin 39. The workload's lane 2 strobe
  has such events, but the data events of those cycles land on the edges of the
  distribution, which no run read. The sweep's uniform spread puts them on every word.
- **top s2 #99** needs the verdict of lane 3's strobe to change between intervals and lane
  3 to send last. The mask run has such a change, but pin 19 is masked at each of those
  results, so the kernel run carries it.
- **top s3 #1** is pin 0 of lane 1, not pin 3 (the index runs from the top), and the
  stuck bit sits in the hold path of ``counted``, so the bit is cleared one cycle after each
  swap loads it. An offset below zero has bit 8 set, which the estimator run now gives.
  The draw ``mut-top-s3-v2`` was started before this change and still lists #1. The
  mutant's own build fails the final estimator run.

Argued: no legal stimulus reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **lane s3 #5**, ``ring_node.sv:111``, ``request_addr[6]`` inverted at Q. The register loads
  from flit 1 and then holds through its multiplexer, so with the mutant bit 6 toggles in
  every cycle after the load. The address is used only in the cycle of ``request_done``
  (decode, ``hist_pin``, ``hist_word``, the answer and the configuration write), which is the
  last flit, two cycles after the load, where bit 6 is back to its loaded value. The
  flits of a packet are always consecutive (an idle cycle resets ``flit_index``), and the
  ring core sends them so, so that distance is always 2. That is why every lane access
  still worked in every run. In the mutated netlist the hold input of the register is
  ``{_1093_[11:7], _1849_, _1093_[5:0]}`` with ``_1849_ = _1093_[6] ^ on[5]``.
- **lane s3 #8**, ``smoothing_kernel.sv:92``, bit 35 of ``plane[0]`` stuck at 1 (element 0,
  see above). ``plane[0]`` is ``weighted[1] + weighted[3]``, at most 3 x (2^33 - 2), so bit 35
  is always 0, and the mutant adds 2^35 to every smoothed value. The largest sum is then
  below 13 x 2^33, under 2^37, so nothing wraps, and the crossing (the argmax) does not
  change. ``best`` is not visible at any port.
- **top s5 #26**, ``eye_estimator.sv:166``, bit 13 of lane 2's ``peak[0]`` inverted at Q.
  ``peak`` holds through its multiplexer, so the bit toggles in every cycle without a load.
  ``peak`` is used only in cycles of an odd-word read, which come at the frame's free read,
  so two of them, and a start and the first read after it, are always a multiple of 8
  cycles apart. A load comes in a read cycle, so the value seen at every later read is the
  loaded one, and after a start the count of cycles to the first read is also even. A
  ring read delays the estimator by whole frames. The kernel run has bit 13 set in the
  peak of set 0 and still passes with it.
- **top s2 #92**, ``eye_estimator.sv:244``, lane 1's ``flush_evaluate`` inverted at Q. It holds
  through its multiplexer as well. After the load at the last read of pass 1, the kernel
  is busy for five cycles with centre 61, so the flush steps that may evaluate a centre
  come exactly 6 and 12 cycles after the load, both even, and see the loaded 1. After a
  swap the load is 0 and the mutant evaluates centres 62 and 63, but the window then
  holds only zeros (the pass 1 flush emptied it), and a sum of 0 never passes
  ``smoothed > best``.

Still open
~~~~~~~~~~

- **lane s2 #14** (``event_count`` of pin 2 never reset) needs a start with the resets
  released before the first clock edge and a count afterwards, as described above. Not
  attempted in this round.
- **top s4 #103** (the ring side raises its request while the acknowledge is high) was not
  analysed further.

Mutant draws after these changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Before: all
     - Before: control
     - After: all
     - After: control
     - Folder
   * - lane
     - 2
     - 25 of 30 (below)
     - 18 of 20
     - 26 of 30
     - 18 of 20
     - ``mut-lane-s2-v2``, ``mut-lane-s2-v3``
   * - lane
     - 3
     - 22 of 30 (below)
     - 18 of 20
     - 23 of 30 (below)
     - 18 of 20
     - ``mut-lane-s3-v2``, ``mut-lane-s3-v3``
   * - top
     - 2
     - 26 of 30
     - 14 of 20
     - 28 of 30
     - 15 of 20
     - ``mut-top-s2-v2``
   * - top
     - 3
     - 26 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - ``mut-top-s3-v2``
   * - top
     - 4
     - 27 of 30
     - 16 of 20
     - not redrawn
     - 
     - #10 caught on its own build
   * - top
     - 5
     - 26 of 30
     - 17 of 20
     - not redrawn
     - 
     - #26 argued


The "before" columns are the ``-after`` draws above. The ``-v3`` lane draws ran the final
tree and give the same counts as the ``-v2`` draws, which ran a first form of the kernel run
(set 0 without bins 30 and 33, set 1 without the wide bins, no lane 3 read) and the old
sweep and estimator runs. The ``-v2`` top draws ran the final kernel and sweep runs and the
old estimator run, so top seed 3 should reach 29 of 30 on the final tree, and top seed 4
28 of 30. Neither was redrawn for lack of time (a top draw takes 8 to 15 minutes on the
loaded machine).

Lane seed 3 stays below the bar. Of its seven remaining survivors, #5 and #8 are argued
above and #0, #10, #12, #26 and #27 were argued before, so 23 is the most that this draw
can give with legal stimulus. Lane seed 2 now meets the bar with #5, #16 and #24 argued
and #14 open.

Bench time and coverage
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only lock,design,bench,coverage`` passes at both levels on the final
tree (``build/signoff-runs/final4-top``, ``final3-lane``). ``rtl_simulation_s`` is 5.8 s for the
top's twelve runs and 5.1 s for the lane's eleven (5.0 s and 4.3 s before), against 40 s.
Coverage is unchanged: 1041 of 1045 lines and 435 of 438 branches at the top, 668 of 668
lines and 271 of 271 branches in the lane.


Draws on the release commit
---------------------------

Every seed was drawn again on commit d75031f, the commit of run 018, with
``signoff run signoff/sst_LEVEL.toml --only mutants --seed N``. Run 018's
own sign-off runs judge the default draw, which caught 29 of 30 in the lane
(19 of 20 in control logic) and 30 of 30 at the top (20 of 20). The bars
are 26 of 30 over all modules and 14 of 20 in control logic.

===== ==== ============== ============== ================================
Level Seed All modules    Control logic  Survivors
===== ==== ============== ============== ================================
lane  2    26 of 30       18 of 20       5, 14, 16, 24; 92, 105
lane  3    23 of 30 (low) 18 of 20       0, 5, 8, 10, 12, 26, 27; 102,
                                         108
lane  4    30 of 30       20 of 20       none
lane  5    29 of 30       20 of 20       3
top   2    28 of 30       15 of 20       0, 23; 91, 92, 96, 109, 111
top   3    29 of 30       18 of 20       7; 94, 105
top   4    28 of 30       16 of 20       24, 29; 96, 102, 103, 106
top   5    26 of 30       17 of 20       11, 13, 26, 31; 103, 107, 108
===== ==== ============== ============== ================================

Every survivor in the table is argued above as one that no legal stimulus
reaches, except two that stay open: lane seed 2 #14 (``event_count`` of
pin 2 never reset, which only a start with the resets released before the
first clock edge and a count afterwards would show) and top seed 4 #103
(the ring side raising its request while the acknowledge is high). Lane
seed 3 stays below the bar over all modules, since its seven survivors
there are all argued unreachable.
