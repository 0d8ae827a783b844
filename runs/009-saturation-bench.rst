009: saturation bench and the mutant survivors
==============================================

Bank words and event totals stop at 0xFFFFFFFF, and the histogram of a bin
(fall plus rise) has 33 bits. No bench run got near those values, because a
pin counts at most 7 events per frame. The mutant check of commit 8e81c9b
left two survivors that live in those high bits, one at each level, and the
saturation branch of the event total (``rtl/eye_estimator.sv:181``) was the
only lane branch that coverage did not reach. Survivor 7 (lane) needs bit 29
of a kernel operand and survivor 27 (top) bit 27 of a forwarded count, that
is 2^29 and 2^27 events on one word, or about four hours and one hour in
Verilator.

Preload through the SRAM model
------------------------------

A first saturation run wrote chosen bank words into the kit model's array by
hierarchical reference from the testbench. Copies of survivors 7 and 27,
applied by hand to the RTL, failed it, but sign-off could not run it. The
design check forbids a bench that reaches inside the design, and the mutant
check and gatesim build against a flattened design or netlist, in which the
scopes that the bench named do not exist:

.. code-block:: text

   FAIL  design   fail bench/inside: 20 places where the bench reaches inside
                  the design: tb/sst_tb.sv:282 dut.u_lane0, ...
   ERROR mutants  the bench does not build: %Error: tb/sst_tb.sv:282:22: Can't
                  find definition of 'g_bank' in dotted scope/variable:
                  'dut.u_lane0.g_bank'

The preload now comes from the SRAM's behavioural model, which both sign-off
configurations name as the model of ``RM_IHPSG13_2P_256x32_c2_bm_bist``. It
therefore serves the RTL, the mutated design and both netlists alike.

* ``tb/sram_2p_model.sv`` is a module with the macro's name and the pins of
  its LEF. It instantiates the kit's core model
  (``SRAM_2P_behavioral_bm_bist``, read from ``$PDK_ROOT`` at run time) and
  connects every port to it, the BIST select included, as the kit's own
  wrapper does. Reads and writes are the kit's.
* With ``+sram_preload=FILE`` the model reads 256 words and writes them into
  its array once every word has been written, at the next falling edge of
  ``B_CLK``. An image written at time zero would be lost, because each bank
  clears all 256 words after reset. Each instance prints one line when it
  takes the image.
* The model cannot tell which bank it is without hierarchical names, so one
  image serves all 20 banks. The pins differ through their events, and the
  two sets carry two different tests.
* ``tests/cases/gen_cases.py`` writes the image to
  ``tests/cases/saturation_sram.hex`` and sets a preload flag in the case
  file's header. The reference model starts every bank from the same image.
  The testbench stops with ``BENCH FAIL`` when a case carries the flag and
  the run has no ``+sram_preload``.

The run ``+test=saturation +sram_preload=tests/cases/saturation_sram.hex`` is
the ninth of both ``designs/*.json``. It takes 2,800 frames and 0.33 s in
Verilator at the top.

The saturation run
------------------

* Set 0 is counted in the first interval. Data pins 0 and 1 and the strobe
  count on three rising words each (bins 19 to 21, 43 to 45 and 31 to 33).
  The middle word starts at 0xFFFFFC00 and saturates while it is forwarded
  at distances 1 to 3. Its neighbours hold a bit pattern and its complement,
  with bit 27 set in the strobe's bin 31.
* Five bins of 0xFFFFFFFF on both edges (53 to 57) saturate every event
  total and set the top bit of the kernel sum. They are eight bins from the
  nearest counting word, so the crossing does not depend on the kernel.
  Their hmax puts the busy-bin threshold at 0x3FFFFFFF, which bins 5, 7 and
  9 (0x40000000) exceed and bins 11 and 13 (0x3FFFFFFF) do not.
* Set 1 is counted in the second interval. Bins 27 and 29 hold 0x20000000
  and bin 28 holds 0x10000000, so the crossing is 28 and every pin with
  transitions passes. A fault that sets bit 29 of one kernel operand moves
  the crossing to 27, which fails.
* The totals of set 1 are 0x50000000 plus the pin's events. MIN_EVENTS is
  0xFFFFFFFF in lane 1, 0x50000001 in lane 2 and 0x50000000 in lane 3, so
  the quiet pins 2 and 3 fall one below the minimum in lane 2 and meet it
  exactly in lane 3.
* The hold keeps set 0 readable for 76 ring reads (totals, results, and the
  counting and threshold words of every lane), then lets the clear and the
  second swap through. ``seq_run`` is low for two frames either side of that
  swap, whose frame the clear leaves open by two. After the second passes,
  48 reads take the totals, results and two words of set 1.

Both survivors are now caught by sign-off's own mutant check, each by the
saturation run alone. Lines from the mutant tables and the runs' logs:

.. code-block:: text

   SRAM preload tests/cases/saturation_sram.hex written into
     sst_tb.dut.u_lane0.g_bank[0].u_bank.u_sram.u_macro at 2277.660 ns

   lane  7,all,caught,"test=saturation,sram_preload=saturation_sram.hex",
         "rtl/smoothing_kernel.sv:42: u_estimator.u_kernel.taps[128] stuck at 1 ..."
         ERROR 117295920 ns: cycle 16428: results pass 84010 fail 7bfef,
         expected pass fcc1f fail 033e0
   top   27,all,caught,"test=saturation,sram_preload=saturation_sram.hex",
         "rtl/hist_bank.sv:178: u_lane3.g_bank[4].u_bank.oldest_data[27] stuck at 0 ..."
         ERROR 86313000 ns: frame 1503: station 4 register a5f read 525a5ac5,
         expected 5a5a5ac5 (mask ffffffff)

Figures
-------

The first column is commit 8e81c9b, from the earlier attempt's runs. The
second is commit d39000b, whose RTL, bench, model and cases are those of
598c8f3 (the restart after pass 1, below). The third is the same commit with
the SRAM model and the saturation run in the work tree.

============================= =============== =============== ===============
Figure                        8e81c9b         598c8f3         SRAM preload
============================= =============== =============== ===============
Lane mutants, all             28 of 30 (93%)  28 of 30 (93%)  29 of 30 (97%)
Lane mutants, control         19 of 20 (95%)  19 of 20 (95%)  19 of 20 (95%)
Top mutants, all              29 of 30 (97%)  29 of 30 (97%)  30 of 30 (100%)
Top mutants, control          19 of 20 (95%)  20 of 20 (100%) 20 of 20 (100%)
Top mutants proved equivalent 2 and 1         2 and 1         2 and 1
Lane lines                    not run         668 of 668      668 of 668
Lane branches                 not run         270 of 271      271 of 271
Top lines                     not run         1035 of 1039    1035 of 1039
Top branches                  not run         430 of 434      431 of 434
Bench runs, time at the top   8               8 in 2.1 s      9 in 3.4 s
Gatesim, lane and top         not run         not run         pass and pass
============================= =============== =============== ===============

The lane's branches are now 271 of 271. The top's three branches left are
the ring's drain after a ring reset (``rtl/ring_core.sv:195``), a tag
mismatch (``rtl/ring_side.sv:158``) and the ring side's default state
(``rtl/ring_side.sv:172``), none of them new.

Runs:

* ``hE-lane`` and ``hE-top``: ``signoff run ... --only
  lock,design,bench,coverage,mutants,gatesim``, work tree over d39000b and
  over 2509dcd, which differ only in documents. Every check passed at both
  levels. Gatesim ran the nine runs on the synthesized and the final
  netlists already in ``build/``, from three random starts and from all
  ones, and the preload took in all of them.
* ``hE-lane-final`` and ``hE-top-final``: ``--only lock,design,bench`` on
  the final work tree over 2509dcd, after the generator's line breaks and
  the comment line of the image file had changed. Both passed.
* ``hE-before-lane`` and ``hE-before-top``: ``--only
  design,bench,coverage,mutants`` on a clean export of d39000b. The lock
  check was left out, because the export has no lock folder beside it.
* All nine runs passed in the simulator with the new model, and the
  saturation run without ``+sram_preload`` stopped as intended. The
  hand-made copies of survivors 7 and 27 (the first in ``u_lane0`` only),
  built in Verilator with the new model, fail the saturation run and pass
  the other eight.

Restart after pass 1
--------------------

Survivor 96 (``flush_centre`` forced high in lane 2) adds three kernel steps
after the flush. The extra centres never exceed the real ones, so all it
changes is the time of the pending offsets, about 18 cycles later. The
interval run now restarts four frames after the last read of its first
pass 1, once the pending offsets are taken, so the second swap must load
zeros. That catches it:

.. code-block:: text

   96,control,caught,test=interval,"rtl/eye_estimator.sv:212: 'flush_remaining
   >= 4'(HALF + 2)' stuck at 1, in the logic of u_lane2.u_estimator.flush_centre"

Placing that restart showed a gap between the model and the RTL. The lane
writes the pending offsets 23 to 26 cycles after the data of the last pass-1
read arrives, once the kernel has flushed. The model refused restarts only
up to one frame after that read, and took the offsets as done by then.
Restarts two and three frames after the read failed on the unmodified RTL,
which took the offsets after the restart, from a counted offset of zero:

.. code-block:: text

   restart at +2 frames  BENCH FAIL, first: cycle 8291 (frame 1028): code of
                         lane 0 pin 0 is 378, expected 382 or 382
   restart at +3 frames  BENCH FAIL, first: cycle 8291 (frame 1028): code of
                         lane 0 pin 0 is 443, expected 447 or 447
   restart at +4 frames  BENCH PASS
   restart at +5 frames  BENCH PASS

The specification's Offsets section said only that the pending offset is
computed at the end of pass 1, so we do not count this as an RTL fault. The
model now refuses restarts up to three frames after the last read, and the
plan's Offsets section states the window.

Survivors left
--------------

========= ======= ================================================= ===================
Mutant    Level   Change                                            Answer
========= ======= ================================================= ===================
0         lane    ``u_estimator.kernel_centre`` is never reset      equivalent
100       lane    ``answer_pending && !in_valid`` stuck at 1        equivalent in the block
========= ======= ================================================= ===================

* Mutant 0. ``kernel_centre`` reaches an output only through
  ``stage_centre[3]``, which loads the crossing only while ``stage_valid[3]``
  is high. That bit follows ``kernel_active`` three cycles later, and
  ``kernel_active`` is reset low and set only in the two branches that also
  load ``kernel_centre``. Every value that is used was therefore written
  after the last reset. The scan outputs are tied low in the RTL, so no
  other path shows the register.
* Mutant 100. With the condition forced high, ``answer_flit`` also counts
  while no answer is pending. Both branches that start an answer clear it,
  and ``answer_word`` reaches ``rn_out_data`` only while an answer is
  pending, so that is invisible. The one visible difference is an answer
  flit skipped when a flit arrives while the lane answers. The ring master
  launches a request only after the previous answer's last flit has come
  back (``returned``), after a ring reset it drains the outstanding answer
  before it takes the next request, and a core reset clears the lanes with
  it. Only one packet is ever on the internal ring, as the interface note
  states, so the mutant shows only at the lane's bare ports against that
  rule.

Neither is listed under ``[[mutants.keep]]``, which takes whole modules out
of the draw and is meant for modules whose delays are their function.

What was not checked
--------------------

* The layout's macros check, which compares the model's pins with the LEF
  and Liberty, was not run. The model's pins were written from the LEF.
* Event totals are never preloaded. The estimator clears them when pass 1
  starts, so the run reaches saturation from the bank words.
* The image goes in only after a complete pass of writes over the bank. A
  design that left a word unwritten after reset would never get the image,
  and the run would fail rather than pass without it. A second core reset
  clears the image, so only the first phase of a case can use it.
* The scan shift and four-state checks still take the kit's model through
  ``tools/``, where no preload is needed.
