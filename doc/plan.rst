Strobe tracker and eye-search histogram block
=============================================

The block sits between the SiGe front end (south) and the pattern sequencer
(north) of the tester pin ASIC. It tracks a source-synchronous bus of 16 data
pins and 4 strobes, plus one clock pin. For each of the 20 bus pins it keeps
an eye-search histogram, and for every pin it returns a 10-bit delay code in
every core cycle. The front end delivers one 64-sample window per pin and
cycle, spanning two unit intervals around the tracked edge. The block is
built in IHP SG13G2 as four identical hardened lanes (``sst_lane``) and a
top (``sst_top``), closed at 140 MHz.

Ports and registers are listed in the interface note. This note is the
specification: function, cycle budgets, clocking, floorplan and the sizes
and margins behind them.

Levels
------

============ ========================== ============== =======
Level        Instances                  Cells          SRAMs
============ ========================== ============== =======
``sst_lane`` ``u_lane0`` .. ``u_lane3``  16,913 each    5 each
``sst_top``  one                        3,144 own      none
============ ========================== ============== =======

The cell counts are those of synthesis at ``KERNEL_TAPS`` = 5 (run 018,
release 1.2, the top with the pin mask; 3,010 in release 1.0). The layout
adds 320 spare cells to each lane and 120 to the top.
The first estimate was 14,000 cells a lane and 10,000 in the top. The lane
came out larger because it holds far more registers than estimated: the
estimator keeps a window of 33-bit bin sums per pin and tap, and the bank
pipelines hold 1,210 registers with the 320 window registers (run 001). The
top came out smaller because the lanes hold nearly all the state. Neither
level was padded or cut to meet the estimate, and the floorplan is sized
from the measured counts (Sizes and floorplan).

Lane k serves strobe k and data pins 4k to 4k+3, west to east. Inside a lane
pin p is 0 to 3 for the data pins and 4 for the strobe. The lane parameter
``KERNEL_TAPS`` (odd, 5 to 15) is the length of the estimator's smoothing
kernel. It is set from the first synthesis count.

Frames and the slot
-------------------

Core cycles are grouped in frames of eight. One cycle in each frame is the
readout-and-clear slot, in which no edge is sampled, so each pin counts at
most 7 edges per 8 cycles (122.5 M edges/s at 140 MHz).

* The top drives ``fe_slot`` high for one cycle in every eight. It is first
  high in the cycle that begins at the third ``core_clk`` edge after
  ``core_rst_n`` rises (the first in ``test_mode``).
* When ``fe_slot`` is high in cycle n, the window on ``fe_win`` in cycle n+2
  is the slot window. The block discards it whatever it holds. The front end
  registers ``fe_slot`` once and leaves that window empty.
* The frame is the slot window and the seven windows that follow it.
* ``seq_run``, ``seq_hold`` and ``seq_clear`` are sampled in the cycle in
  which ``fe_slot`` is high, and apply to the frame that it announces.

Inside the top the slot marker reaches each lane as ``ctl_slot``, one cycle
before the slot window reaches the lane's ``fe_win``. ``ctl_run``,
``ctl_swap``, ``ctl_clear`` and ``ctl_restart`` are read only in that cycle.

Window encoder
--------------

Sample i of a window is bit 64p+i of the pin's field, sample 0 the earliest.
A transition lies at bin b (1 to 63) when sample b differs from sample b-1.
Its polarity is rising (1) when sample b is 1. The encoder reports the
transition nearest bin 32, that is the one with the smallest absolute value
of b-32. When two lie at the same distance, the lower bin wins. A window
without a transition is no event. Bin 0 never holds an event.

The event of a window is discarded when the window is a slot window, while
the lane is not ready, and for counting (not for the loops) when the frame's
``ctl_run`` was low.

Strobe edge
-----------

Every event of a cycle is counted under that cycle's strobe edge, which is
the same for the five banks of a lane:

* in a cycle with a strobe event, the edge is that event's polarity;
* in a sampled cycle without one, the edge is the inverse of the previous
  sampled cycle's edge;
* the slot window does not advance it, only sampled cycles of a ready lane
  do, and when the lane becomes ready the previous edge is 0 (falling).

Data events are never dropped for lack of a strobe event.

Histogram bank
--------------

Each bank owns one two-port 256x32 SRAM (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
behind the wrapper ``sram_2p_256x32``, with ``A_DLY`` and ``B_DLY`` tied to 1
as its datasheet requires and the BIST pins tied off. Port A reads and port B
writes. The word address is ``{set, edge, bin[5:0]}``: 64 bins for two strobe
edges and two sets. One set accumulates while the other is frozen. Counts are
32 bits and stop at 0xFFFFFFFF.

Pipeline, for a window on ``fe_win`` in cycle t:

===== ============================================ ============
Edge  Register or pin                              Place
===== ============================================ ============
t+1   window register                              south band
t+2   event register (bin, edge, set, valid)       south band
t+3   port A samples the read address              SRAM pins
t+4   read-data register on ``A_DOUT``             SRAM pin edge
t+5   write register, count plus one               bank channel
t+6   port B samples the write                     SRAM pins
===== ============================================ ============

The window's count is therefore in the SRAM at the sixth edge after the
cycle in which the window is on ``fe_win``, the limit of the specification. A read sees only writes sampled on earlier
edges, and a read and a write of one address on the same edge give undefined
data. The add stage therefore takes its base from the newest of the three
events ahead of it with the same address (those whose writes are sampled on
the read's edge or later), else from the SRAM. Compare, select and increment
close in one cycle. Back-to-back events on one bin all count.

Port A is not read for an event whose count the add stage takes from a
forwarded write, and the SRAM's read enable is low in that cycle. The bank
decides this at the read's edge by comparing the event's address with the
three events ahead of it, the same compares that the add stage registers one
edge later. A free read is always made.

The slot window's empty event leaves a hole in this pipeline, so port A has
one free read (at t+3 of the slot window) and port B one free write (at t+6)
in every frame. The free read serves the ring first, then the estimator. The
free write serves the clear pass.

Sets and the interval
---------------------

After core reset each bank writes zero to all 256 words through port B, one
word per cycle, while windows are ignored. A lane becomes ready at the first
slot marker after its five banks are done, and samples the windows of that
frame. The block is ready (``seq_ready``) when all four lanes are. With
``ctl_slot`` in cycle s, ``sts_ready`` rises at edge s+3, and ``seq_ready``
5 cycles after that frame's ``fe_slot``. Set 0 then
accumulates and set 1 is frozen. ``ctl_swap`` and ``ctl_clear`` are ignored
until ready.

The top counts frames whose ``seq_run`` was high, once the block is ready,
since the last swap (16 bits, stopping at 65,535). At the slot of frame F the
count covers the frames from the last swap frame (or the frame after the
one in which the lanes become ready) to F-1, so the swap frame counts toward the next interval. After
ready the sequence waits for the first swap (interval state 2) with
``seq_readable`` low. The interval sequence, decided by the top at each
slot:

1. A swap happens at a slot when at least ``INTERVAL`` counted frames have
   passed since the previous swap (or since ready) and the clear of the
   frozen set is done. The sets exchange for all lanes together. The swap
   frame's windows already count into the new accumulating set, and events
   still in flight finish in the old one.
2. In the frame after the swap the estimator starts its two passes over the
   new frozen set, and ``sts_readable`` rises. No read of the new frozen set
   happens earlier, so every write of the old set has landed.
3. When every lane reports both passes done, and ``seq_hold`` is low, the top
   starts the clear pass at a slot. ``sts_readable`` falls. Each bank writes
   zero to the 128 words of its frozen set, one per frame through the free
   write, so the clear takes 128 frames.
4. A clear that has started always finishes, and the swap then follows when
   it falls due, whatever ``seq_hold`` is. Holding therefore always ends in a
   stable, readable set: the one frozen by that swap.

While ``seq_hold`` is high after the passes, no clear starts and so no swap
happens: the frozen set stays readable. Ring reads of histogram words go on
in any state and see the word as it is at the read. ``INTERVAL`` is 400 to
65,535 frames (reset value 400). One frame of guard, two passes of 128 frames,
one frame in which the results reach the top and the clear of 128 take 386
frames, so 400 leaves 14 frames for ring reads that delay the passes. With more delay the swap waits for the clear, and the
interval stretches. Each histogram read delays only its own lane's passes,
by one frame, and the clear waits for the slowest lane.

``seq_readable`` and ``seq_result_valid`` change within 12 cycles after the
``fe_slot`` of the frame in which their cause falls, and ``seq_locked``
follows the loops within 12 cycles.

The throughput follows: with ``seq_run`` high and no hold, each swap comes
exactly ``INTERVAL`` frames after the previous one, and a pin with an edge in
every sampled window counts 7 events per frame.

Eye-centre estimator
--------------------

The estimator reads the frozen set through the free port A read of every
frame, all five banks of a lane at the same index, and steps only in frames
in which no ring read took the free read. Word index i (0 to 127) is address
``{frozen, edge = i[0], bin = i[6:1]}``, so the histogram of bin b,
h[b] = fall + rise (33 bits), is complete after index 2b+1.

Pass 1 smooths h with the fixed symmetric kernel w_j = K+1-\|j\| for
j = -K..K, K = (``KERNEL_TAPS``-1)/2, with h taken as 0 outside 0..63:

    s[b] = sum over j of w_j h[b+j]

The crossing c is the bin of the largest s[b]. On a tie the lower bin wins.
Pass 1 also gives the peak count hmax (the largest h[b]) and the event total
(the sum of h[b], stopping at 0xFFFFFFFF). The kernel multiplications are
shift-and-add constants with shared subexpressions, following "Implémentation
évolutive à faible complexité de circuits de multiplication par matrices
constantes", chapter 3.

Pass 2 counts the busy bins, those with h[b] greater than hmax shifted right
by ``WIDTH_SHIFT``. The eye width is 32 minus that count, and 0 if the count
exceeds 32.

A pin whose event total is below ``MIN_EVENTS`` has no transitions: its
result carries the flag, its offset is kept, and it fails the eye check.

EVENTS holds the running total during pass 1, stepping once per bin, after
its rise word, and the total until the next
pass 1. RESULT is loaded when pass 2 ends, with the width and crossing as
computed even for a pin without transitions. OFFSET changes at the swap. The five result words are sent once per
pass 2, strobe included, and ``sts_passes_done`` rises in the cycle after the last one.

Offsets
-------

Each data pin's code carries an offset (10 bits, modulo 1024). Three values
are kept per data pin: the offset in force, the offset under which the frozen
set was counted, and the pending offset. After pass 1:

    delta = floor(((c - 32) * SCALE + 8) / 16)
    pending = counted + delta (modulo 1024)

where ``SCALE`` (8 bits, reset 16) is the bins-to-code-steps scale in
sixteenths of a code step per bin, because a bin is UI/32 and a code step is
a fixed delay. A pin without transitions gets pending = in force. At the next
swap counted takes the value in force, and in force takes pending, so every
histogram is counted under one offset. A pin 10 bins off at the minimum
interval settles within two intervals. After reset, and on a restart, all
three are 0. The pending offset is computed from the counted offset at the
end of pass 1, so after a restart in mid-pass it starts from 0. Pass 1 ends
when the estimator's kernel has flushed, 7K + 9 to 7K + 12 core cycles after
its last bank read (23 to 26 at 5 taps, 58 to 61 at 15), so a restart before
then also clears the counted offset first, and the pending offset is then
computed from 0 (run 009). With the swap's ``ctl_slot`` in cycle s, the
offsets that it loads reach ``fe_code`` from edge s+5, as a restart's.

Strobe loop and clock-pin loop
------------------------------

Both loops use the same bang-bang detector and second-order filter
(``bang_bang_filter``). The decision of a cycle is +1 (late) for an event
above bin 32, -1 (early) for one below, and 0 for an event at bin 32 or no
event. The phase register P has 22 bits, 10 integer and 12 fraction bits,
and the integral register I is signed 18 bits in the same units, saturating
at +-131071. With decision d:

    P(next) = P + 1280 * d + I   (modulo 2^22)
    I(next) = I + 24 * d         (saturating)

The phase's integer part P[21:12] is the loop's code. Reset and restart set
P to 512 * 4096 and I to 0. The filter updates one cycle after the event
register, so the new code reaches the code register at t+4 for a window in
cycle t.

A loop is locked when its lock counter (6 bits) is 63. An event within
two bins of 32 increments it (stopping at 63), any other event clears it, and
cycles without an event leave it. A restart clears it.

The strobe loop of each lane gives the lane's base code. The clock-pin loop
in the top gives the clock pin's code, and its correction
``corr_value = P[21:12] - 512`` (modulo 1024) goes to every lane. The clock-pin loop uses
the windows from the cycle before ``seq_ready`` rises on, and discards
earlier ones.

Codes
-----

============ ==================================================
Pin          Code (modulo 1024)
============ ==================================================
data pin p   base + offset(p) + correction
strobe       base + correction
clock pin    clock-pin loop code
============ ==================================================

Codes are registered in the south band. For the clock pin's window in cycle
t, the path is window register (t+1), event register (t+2), filter (t+3),
correction register in the top centre (t+4), strip register (t+5), lane input
register (t+6) and code register (t+7), so all 20 codes carry the new
correction from edge t+7, within the 10 cycles allowed. The clock pin's own
code register loads at t+4.

Results
-------

After pass 2 each lane sends five result words on ``res_data`` in five
consecutive cycles, pins 0 to 4: ``{pin[2:0], no_transitions, width[5:0],
crossing[5:0]}``. The results unit marks a pin as passing when it has
transitions, its crossing lies within ``CENTER_TOL`` bins of 32, and its
width is at least ``MIN_WIDTH``. When all 20 results of a frozen set are in,
``seq_pass`` and ``seq_fail`` change together and ``seq_result_valid``
rises. It falls at the end of the ``fe_slot`` cycle of the next swap, while
the old results stay on ``seq_pass`` and ``seq_fail``. Before the first
results both are zero. The tolerance and the width limit are inclusive.

Release 1.1 adds the pin mask ``PIN_MASK`` (station 0, address 0x009),
because a pin that a test leaves idle has no transitions and fails its eye
check, so the sequencer could not tell it from a failing pin. From release
1.3, when the 20 results load, a masked pin reads 1 on ``seq_pass`` and 0
on ``seq_fail``. The mask in force is the register's value in the cycle in
which the results load, so a write takes effect with the next results, and
both words still change only together with the rise of
``seq_result_valid``.
The lanes, the result words, the completion of a set and the timing of
``seq_result_valid`` are as in release 1.0. The mask resets with the core,
not with the ring, and ``seq_pass`` still resets to 0.

The pattern sequencer decides a pattern's pass as the AND of ``seq_pass``
over the bus. In releases 1.1 and 1.2 a masked pin read 0 on both words, so
the sequencer had to keep its own copy of ``PIN_MASK`` to know which zeros
to ignore. Release 1.3 sets the masked pins' bits of ``seq_pass`` instead,
and nothing else changes. Release 1.1 made the mask as an ECO on the routed
top of release 1.0, release 1.2 took it into the RTL, and release 1.3 makes
its change as a metal-only ECO on the routed top of release 1.2 (RTL
freeze, below).

Ring
----

The ring master is the block's station on the chip's 20 MHz ring, and the
internal ring (master, lane 0, 1, 2, 3, master, in ``core_clk``) carries its
requests to the lanes. Message formats, the passing rules and the register
maps are in the interface note. One transaction is in flight at a time.

* A request for this block crosses into ``core_clk`` through a four-phase
  request/acknowledge handshake with a 5-bit tag. The request word stays
  stable while the request is high, and the answer while the acknowledge
  is high.
* The held words also stay stable through either reset. The ring side's
  request word (kind, tag, address and data) and the core half's answer
  (tag, error and data) have no reset, and each is loaded only with a new
  request or answer, before its request or acknowledge rises. The other
  side can still see a request or acknowledge for up to three edges of
  its own clock after a reset has dropped it (two synchronizer stages, one
  of which may resolve to the old level, and the edge that takes the
  word), and then takes the word as it was. The ring side loads no request
  word while it is in reset. That matters only with ``core_clk`` slow or
  held, since at 7.14 ns the core half has taken a dropped request before
  the next ring edge.
* Until the block is ready (seen through a synchronizer in ``ring_clk``)
  every request for it is answered with an error by the ring side.
* A histogram read waits in its lane for the next free read, so it takes
  several ring cycles.
* The crossing carries the request's own ring tag. On a tag mismatch the
  ring side lowers its request, waits for the acknowledge to fall, and
  raises the request again.
* Before ready the core half takes no request, so nothing enters the
  internal ring, and the ring side answers with an error once it sees the
  block not ready. A new answer before ready could replace a held one that
  the ring side still sees acknowledged from before a core reset. Unknown
  kinds and stations 5 and above are refused after the crossing.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through two-stage synchronizers in the top. Each lane re-times the
released core reset with its own two stages, so all lanes leave reset in the
same cycle. In ``test_mode`` the synchronizers are bypassed. Each reset is
held asserted for at least one period of its own clock (7.14 ns for
``core_rst_n``, 50 ns for ``ring_rst_n``), whether that clock runs or not.

Core reset alone:

* stops tracking: loops, codes and offsets return to their reset values
  (every code 512), ``fe_slot`` stays low, and windows are ignored;
* afterwards every bank clears its 256 words, then the block reports ready;
* the ring keeps passing words; requests for this block are answered with an
  error until ready, including a transaction whose crossing was under way.
  A transaction whose answer the core half had already acknowledged may
  instead be answered with that answer, which the ring side still takes
  through its acknowledge synchronizer.

Ring reset alone:

* the ring side drops the transaction in flight, its answers and any words
  waiting to pass, and sends nothing while in reset;
* words that arrive while the ring side is in reset, up to and including the
  second ``ring_clk`` edge after ``ring_rst_n`` rises, are dropped; from the
  third edge on they are handled normally;
* the ring reset is synchronized into ``core_clk``, where it clears the core
  half of the handshake. If an internal-ring transaction is outstanding, the
  core half holds its acknowledge high until that answer has returned and
  been discarded;
* the ring side raises no request until the acknowledge is low, and discards
  an answer whose tag does not match;
* tracking, counting and the interval sequence go on.

A ring reset must also stay low over at least four rising edges of
``core_clk``. The core half of the handshake has no asynchronous path from
the ring reset. It samples the released ring reset at ``core_clk`` edges
through a two-stage synchronizer, so it needs:

* one edge for each synchronizer stage and a third at which the handshake
  clears (state to idle, drain set if a lane access is out);
* one more edge, because an edge that meets the fall of ``ring_rst_n`` may
  resolve to the old level.

With four edges the handshake has cleared before ``ring_rst_n`` rises, and
so before the ring side leaves its own reset and can raise a request, at
any ratio of the clocks and also in ``test_mode``. At 7.14 ns one ring
period already spans seven edges, so the rule lengthens the ring reset only
when ``core_clk`` is slower than 12.5 ns. With ``core_clk`` held, the ring
reset must last until the clock has run for four rising edges. The ring
side's release synchronizer adds one to two ring periods to the reset that
the core half sees outside ``test_mode``, but the rule does not count on
it. What the ring side can see when the rule is broken is given in the
interface note (Ring reset). A core half that sees a ring reset while
``core_clk`` is held needs an asynchronous clear of its handshake, which is
an RTL change left for a later base.

Restart
-------

When ``seq_clear`` is high at a slot, the frame it announces starts with
every offset (in force, counted and pending) at 0 and both loop kinds at
their reset state. Histograms, results and the interval sequence go on. With
``ctl_slot`` at a lane in cycle s, the reset loop and offsets reach
``fe_code`` from edge s+5, the slot window's t+4.

Scan and clock gating
---------------------

Every flop is a scan flop. Lanes have 8 chains, the top 4 (3 in
``core_clk``, 1 in ``ring_clk``), each within one clock domain and none
ending on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1``
behind the wrapper ``clock_gate``, with ``scan_en`` as test enable. The
SRAMs' memory enables are held off while ``scan_en`` is high. Scan ports are
declared in the RTL with the outputs tied low, and the chains are stitched
in the layout.

Sizes and floorplan
-------------------

The lane's flops set its size. The plan counted about 2,600 scan flops at 9
taps. The first synthesis counted 4,371 registers at 9 taps and 3,601 at 5
taps, so ``KERNEL_TAPS`` is 5 (runs 001 and 003). At 5 taps the synthesized
lane holds 301,800 um2 of cells beside the five SRAMs (96,267 um2 each,
481,333 um2). With the scan flops swapped in (63.5 um2 each with scan and
reset), 52% utilization with the macros gives a core of 1.607 mm2 and a die
of 1,478.40 x 1,099.98 um, against the 1.40 x 1.06 mm first planned.

The lane's height follows from its SRAM column. Each SRAM is 702.8 um wide
and 137.0 um high with every signal pin on its bottom edge, and it blocks
Metal1 to Metal4. The column stands at the west side, from the south edge
up:

* a south band of 100 um under the 370 south pins, holding the 320 window
  registers, the encoders and the code registers, so only 8-bit events
  leave it;
* a bank channel of 90 um under the fifth SRAM, which stands upright and
  faces down onto it;
* two face-to-face pairs, each a mirrored SRAM with its pins facing up, a
  bank channel of 90 um, and an upright SRAM with its pins facing down. A
  channel holds both banks' pipelines and their hold buffers. Back-to-back
  SRAMs stand 7.56 um apart.

That gives 100 + 90 + 137 + 2 x (7.56 + 137 + 90 + 137) = 1,070 um, inside a
core of 1,092.42 um. The east region (about 760 um wide) holds the
estimator, the strobe loop, the ring node and control. Events run north
beside the SRAM column and read data runs east out of the channels.

The top's outline is 5:1 with its long edges north and south. The lanes
stand in a row along the south edge, ``u_lane0`` and ``u_lane1`` west of the
centre column, ``u_lane2`` and ``u_lane3`` east of it, with plain channels of
24 um. Every top port has a buffer. A lane pin's buffer stands straight across
the lane's 12.48 um keep-out from it, in a band of rows under the lanes, or in
the top row of the north strip for the scan ports.

* A lane has 370 south pins over 1,478 um, about 4.0 um apart. Each pin
  needs a port buffer (``sg13g2_buf_2``, 2.40 um), an antenna diode
  (1.44 um) and room for one hold cell (``sg13g2_dlygate4sd3_1``, 4.32 um),
  8.16 um of row in all. At 60% fill that is 8.16 / (4.0 x 0.6) = 3.4 rows,
  so the band has four rows of 3.78 um, and the south gap is
  3.78 + 4 x 3.78 + 12.48 = 31.38 um.
* A north strip of 130 um carries the top's horizontal wiring (correction,
  internal ring, results, control, ring in and out), its strip registers,
  its repeaters and the lanes' clock trunk.
* The height is 31.38 + 1,099.98 + 130 um, rounded up to 334 rows
  (1,262.52 um), and the width is five times that on the site grid,
  6,312.48 um. The die area is 7.97 mm2.
* The centre column takes what the lanes, the channels and the side margins
  of 7.68 um leave, 6,312.48 - 4 x 1,478.40 - 2 x 24 - 2 x 7.68 =
  335.52 um, against the 300 um it needs, because the lane height is fixed and the
  outline is held at 5:1. It holds the clock-pin loop at its south end,
  under the clock pin's window pins, and the results unit and the ring
  master at its north end, under the sequencer pins.

Clocking and budgets
--------------------

=========== ==================== ========= ======== ===========================
Clock       Port                 Func      Shift    Reaches
=========== ==================== ========= ======== ===========================
core_clk    north centre         7.14 ns   40 ns    lanes and top
ring_clk    west                 50 ns     40 ns    ring side of the master
=========== ==================== ========= ======== ===========================

The clocks are asynchronous, with no ratio assumed between them.
``core_clk`` may run slower than ``ring_clk`` or be held low for any time.
The ring side then goes on passing words and answering busy, and a request
for the block waits in the handshake until the core clock runs again. A
ring reset is then counted in ``core_clk`` edges as well (Resets).
Uncertainty is 0.21 ns for setup and 0.05 ns for hold, with 5% OCV
derates. Setup is signed off at ``slow_1p08V_125C``,
hold at slow and ``fast_1p32V_m40C``. The SRAM's only fast view is
``fast_1p32V_m55C``.

SRAM read and hold. The SRAM's clock-to-output is 5.3 to 5.6 ns at the slow
corner with OCV, which leaves about 1 ns for the read-data register's setup
and skew, so that register sits against the ``A_DOUT`` pins. The SRAM's input
hold is up to 1.03 ns at the slow corner against a flop clock-to-output of
about 0.3 ns. The lane's tree therefore clocks the SRAMs about 0.8 to 1.0 ns
before its flops, which helps the read path and the input hold together. The
address and write paths have several ns of setup to spare.

Port budgets count from the mean clock arrival at the registers. The top's
own registers get a tree from the tree builder. The lanes' clock pins get a
fixed H-tree in the north strip: a root under ``core_clk``, a centre midway
between the lane pairs, a branch point midway between the lanes of each pair
and a leaf over each lane's clock pin, with ``sg13g2_buf_8`` repeaters at
most 400 um apart on Metal5 and TopMetal1. Every path from the centre is
alike, so the lane pins arrive within 20 ps of each other. Cells ahead of the
top's tree or the trunk then level the lanes' registers (trunk plus the
lane's own insertion delay, as its timing views give it) with the top's
registers at both corners. These are the latency budgets, as the clock
stage measures them on global-route parasitics (run 013):

========= ============ ================ ================ ================
Corner    Trunk (ns)   Lane insertion   Lane registers   Top registers
                       (ns)             (ns)             (ns)
========= ============ ================ ================ ================
slow      1.648        1.435            3.083            3.090
fast      0.670        0.635            1.305            1.295
========= ============ ================ ================ ================

The lanes' registers lead by 7 ps at slow and lag by 10 ps at fast. That
offset comes out of the 0.3 ns of top wiring that each lane budget allows
over the top's. Lane budgets therefore count from the same mean arrival:

.. list-table::
   :header-rows: 1

   * - Lane port
     - In (ns)
     - Out (ns)
     - Reason
   * - ``fe_win``
     - 3.2
     -
     - top budget 2.9 and 0.3 of top wiring
   * - ``fe_code``
     -
     - 3.5
     - top budget 3.2 and 0.3 of top wiring
   * - north ports (``ctl_``, ``corr_``, ``rn_``, ``res_``, ``sts_``)
     - 3.5
     - 3.5
     - register to register through the north strip's registers

Minimum delays are 0 at both levels.

Stage setup margins
-------------------

Every stage of the layout times setup with the parasitics it has: ideal
wires up to the power grid, the placement estimate through placement and the
clock tree, global-route parasitics at global route, and extraction from
detailed routing on. Each stage declares a setup margin in ``setup_margins``
of ``flow/lane.tcl`` and ``flow/top.tcl``. A stage prints its worst setup
slack and margin when it saves its database, and the tree, global-route and
ECO stages repair setup up to their margin. The stage slack check requires
each stage's worst slack less its margin to stand at most 0.2 ns above the
sign-off setup slack, and the repairing stages also at most 0.2 ns below it,
because a margin too far below sign-off makes them repair paths that meet.

Margins judged on the layout they were read from always pass, so they are
read from trial layouts and judged on the final one. The trials are the
final sources laid out at other placement densities, which moves every cell,
wire and tree while the netlist and the rest of the flow stay. A stage that
steers no repair takes the largest of its worst slack less sign-off's over
the trials, rounded up to 0.05 ns, so that no trial reads optimistic. The
repairing stages keep the margins that release 1.2 read from its trial
run 016, because a new value there changes what they build.

=========== ========== ========== ========== ==========
Stage       Lane       Lane       Top        Top
            trials     margin     trials     margin
=========== ========== ========== ========== ==========
1_floorplan +0.88 to   1.05       +0.12 to   0.60
            +1.03                 +0.57
2_scan      +0.74 to   0.95       -0.03 to   0.45
            +0.90                 +0.42
3_grid      +0.74 to   0.95       -0.03 to   0.45
            +0.90                 +0.42
4_global    -3.48 to   -0.50      -0.49 to   0.0
            -0.52                 -0.04
5_stitch    -3.51 to   -0.50      -0.50 to   -0.05
            -0.55                 -0.06
6_repair    -0.37 to   0.10       -0.50 to   0.10
            +0.09                 +0.07
7_detail    -0.34 to   0.10       -0.48 to   0.10
            +0.10                 +0.08
8_clock     -0.15 to   -0.05      +0.03 to   0.10
            +0.13                 +0.08
9_global    -0.40 to   -0.30      -0.13 to   -0.10
            -0.23                 -0.06
10_route    +0.10 to   0.20       -0.05 to   0.05
            +0.17                 +0.04
11_eco      +0.10 to   0.05       -0.05 to   0.0
            +0.17                 +0.04
final       +0.10 to   0.20       -0.05 to   0.05
            +0.17                 +0.04
=========== ========== ========== ========== ==========

The trial columns give each stage's worst slack less sign-off's, in ns,
over six lane trials at densities 0.51 to 0.59 (the final lane is at 0.55)
and four top trials at 0.56 to 0.64 on the final lane (the final top is at
0.6), all of release 1.5's sources (runs/026-release-1.5.rst).

The ideal stages are optimistic by the wire delay that they leave out. The
placement stages before repair are the least predictable: their worst path
is the unbuffered fan-out of a few control nets (in the lane the slot
marker ``u_control.slot`` into ``u_estimator.best``), whose delay follows
where the placer puts each cell of the synthesized fan-out tree. In the lane
that stage read from -3.48 to -0.52 ns against sign-off over the trials,
and the final layout reads -0.40 ns, so a layout with better luck there can
read more than 0.2 ns optimistic with these margins. From 6_repair on the
fan-out is buffered and the stages move by 0.6 ns or less.

Power
-----

* Lane: Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
  supply pins, and TopMetal1 stripes as the lane's supply pins. Signals use
  Metal1 to Metal5.
* Top: TopMetal2 straps joined to the lanes' TopMetal1 pins, and its own grid
  in the strip and the column. Signals go up to TopMetal1.
* Static IR drop is limited to 3% per rail, shared as 1.5% in a lane and 1.5%
  in the top, because the drops of the two levels add. The top's straps are
  fed at their west and east ends, where the chip grid joins. At about 0.2 W
  over 6 mm that needs about 100 um of TopMetal2 width per rail across the
  die, so the top's straps are wide and dense: 10 um wide at a 120 um
  pitch, ten for VDD and eleven for VSS, each fed at both die edges. With
  0.2 W in the block (45 mW a lane, estimated) a first analysis of our own
  gives 0.81% on VDD and 0.66% on VSS.

The two levels' figures are taken so that every stretch of metal between
the chip grid and a cell is counted at least once:

* The top's figure runs from the feed points at the die edges along the
  TopMetal2 straps and down through TopVia2 into the lanes' TopMetal1
  straps. The solver carries each lane's current along those straps to their
  ends, so the TopMetal1 stretch is counted here as well. It also holds the
  top's own grid and cells.
* The lane's figure is fed only where the top's TopMetal2 straps of the same
  net cross its TopMetal1 straps (171 points on VDD and 200 on VSS), and runs
  from there through TopMetal1, Metal5 and the rails to every cell and SRAM
  pin.

On the layout of run 018 (release 1.2) the top reads 1.123% on VDD and
0.900% on VSS, and the lane 0.055% and 0.049%. The sums, 1.18% and 0.95%,
are under the 3% per rail, and the TopMetal1 stretch between the crossings
is counted by both.

RTL freeze
----------

The RTL is frozen at the commit that declares this section. Later changes
need a reason from a sign-off report, a review finding or a failing test.
The outline that the frozen RTL gives:

* lane: 1,478.40 x 1,099.98 um (1.626 mm2), 52% utilization at the start
  with the SRAMs, 55.2% after routing;
* top: 6,312.48 x 1,262.52 um, 5:1 with its long edges north and south, a
  die area of 7,969,632 um2 (7.97 mm2).

Changes after freeze:

========= ================= ==================================================
Release   Change            Reason
========= ================= ==================================================
1.2       pin mask in the   The change of release 1.1 (``PIN_MASK``, above),
          RTL               made there as a patch and an ECO, with its review
                            rows R1.1-a to R1.1-h. Release 1.2 lays both
                            levels out again, so the patch moves into
                            ``rtl/``, the model, the testbench and the cases.
                            No other function changes.
1.3       masked pins read  The pattern sequencer takes a pattern's pass as
          as passing        the AND of ``seq_pass``, and with masked pins at 0
                            it needs its own copy of ``PIN_MASK``. A masked
                            pin now reads 1 on ``seq_pass``, so the sequencer
                            no longer keeps the mask. ``rtl/`` stays at
                            release 1.2, so that make rebuilds that top. The
                            RTL, model, testbench and case generator changes
                            are patches in ``eco/``, and the top is changed
                            in metal with its spare cells. Review rows R1.3-a
                            to R1.3-e.
1.4       clock gates and   The power table of run 023 (release 1.3 measured
          the skipped       again): 1,533 lane flops that change in under 2%
          port A read       of the workload's cycles took every clock edge
                            (8.9 mW of 58.1), and each forwarded event still
                            read its SRAM. Release 1.4 folds release 1.3's
                            patches into the sources, gates the rarely loaded
                            register groups of both levels and skips the
                            forwarded reads. Function and the cycle behaviour
                            at the ports do not change. Review rows R1.4-a to
                            R1.4-e.
1.5       held crossing     A core or ring reset cleared the word that one
          words             domain held for the other while the other side
                            could still take it. The held words leave their
                            domain's reset, and the core half takes no
                            request before ready (Ring). The ports change
                            only in that a transaction already answered in
                            the handshake when a core reset comes may get
                            that answer in place of an error. Review rows
                            R1.5-a to R1.5-c.
========= ================= ==================================================
