Interface
=========

This note gives every port and register of ``sst_top`` and ``sst_lane`` and
the outcome wherever two requests meet on one address or resource. Cycle
numbers count rising edges of ``core_clk`` unless a ``ring_clk`` cycle is
named. "Cycle n" is the cycle that begins at rising edge n. A value "in cycle
n" is stable at the edge that ends it.

Top ports
---------

Front end, south edge (``core_clk``, input delay 2.9 ns, output delay 3.2 ns):

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``fe_win_l0`` .. l3  in    320    windows of lane k: pin p on bits 64p+63..64p
``fe_win_ck``        in    64     window of the clock pin
``fe_code_l0`` .. l3 out   50     delay codes of lane k: pin p on 10p+9..10p
``fe_code_ck``       out   10     delay code of the clock pin
``fe_slot``          out   1      readout-and-clear slot, one cycle in eight
==================== ===== ====== ===========================================

Pin p of lane k is bus pin 4k+p for p = 0 to 3 (data) and strobe k for p = 4.
Its status bit on ``seq_pass`` and ``seq_fail`` is bit 5k+p.

Sequencer, north edge (``core_clk``, 3.6 ns each way):

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``seq_run``          in    1      count events and run the interval timer
``seq_hold``         in    1      keep the frozen set: start no clear
``seq_clear``        in    1      restart tracking: offsets and loops to reset
``seq_ready``        out   1      all banks cleared and the next slot marker
                                  seen
``seq_locked``       out   1      the four strobe loops and the clock-pin loop
                                  are locked
``seq_readable``     out   1      the frozen set of every bank is stable
``seq_result_valid`` out   1      ``seq_pass`` and ``seq_fail`` hold the
                                  results of the current frozen set
``seq_pass``         out   20     pin passed its eye check or is masked,
                                  bit 5k+p
``seq_fail``         out   20     pin failed its eye check and is not
                                  masked, bit 5k+p
==================== ===== ====== ===========================================

Ring (``ring_clk``, 20 ns each way):

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``ring_clk``         in    1      20 MHz ring clock, west
``ring_rst_n``       in    1      ring reset, active low, west
``ring_in_valid``    in    1      word valid, west
``ring_in_data``     in    32     word, west
``ring_out_valid``   out   1      word valid, east
``ring_out_data``    out   32     word, east
==================== ===== ====== ===========================================

Clock, reset and test, north edge:

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``core_clk``         in    1      140 MHz core clock, north centre
``core_rst_n``       in    1      core reset, active low
``scan_en``          in    1      scan shift enable
``test_mode``        in    1      bypasses the reset synchronizers
``scan_in``          in    36     chain inputs: lane k on 8k+7..8k, top on
                                  35..32 (35 in ``ring_clk``)
``scan_out``         out   36     chain outputs, same order
==================== ===== ====== ===========================================

The top takes the parameter ``RING_ID`` (4 bits, default 5), this block's
station number on the chip's ring.

Lane ports
----------

Every lane port is registered inside the lane. Outputs leave from a flip-flop
and inputs go to a flip-flop, apart from the clock, reset and scan ports.

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``fe_win``           in    320    windows, pin p on 64p+63..64p, south
``fe_code``          out   50     codes, pin p on 10p+9..10p, south
``core_clk``         in    1      core clock
``core_rst_n``       in    1      core reset from the top's synchronizer
``ctl_slot``         in    1      slot marker: the window of the next cycle is
                                  the slot window
``ctl_run``          in    1      with ``ctl_slot``: count this frame
``ctl_swap``         in    1      with ``ctl_slot``: swap the sets
``ctl_clear``        in    1      with ``ctl_slot``: start the clear pass
``ctl_restart``      in    1      with ``ctl_slot``: offsets and loop to reset
``corr_value``       in    10     clock-pin correction, two's complement
``rn_in_valid``      in    1      internal ring flit valid
``rn_in_data``       in    16     internal ring flit
``rn_out_valid``     out   1      internal ring flit valid
``rn_out_data``      out   16     internal ring flit
``res_valid``        out   1      result word valid
``res_data``         out   16     result word
``sts_ready``        out   1      all banks cleared and the next slot marker
                                  seen
``sts_locked``       out   1      strobe loop locked
``sts_readable``     out   1      frozen set stable
``sts_passes_done``  out   1      both estimator passes done on the frozen set
``sts_clear_done``   out   1      clear pass done on the frozen set
``scan_en``          in    1      scan shift enable
``test_mode``        in    1      bypasses the lane's reset stages
``scan_in``          in    8      chain inputs
``scan_out``         out   8      chain outputs
==================== ===== ====== ===========================================

``ctl_swap`` and ``ctl_clear`` never come with one ``ctl_slot``, and both are
ignored with the ``ctl_slot`` that makes the lane ready.

The lane takes the parameter ``KERNEL_TAPS`` (odd, 5 to 15). The top sets no
parameter on it.

Ring messages
-------------

A message on the chip's ring is two consecutive valid words, a header and a
payload. The second word is always valid in the cycle after the header.

Header word:

========= ====================================================================
Bits      Field
========= ====================================================================
31..28    destination station
27..24    source station
23        0 request, 1 answer
22..21    request: 0 read, 1 write (2 and 3 are answered with an error);
          answer: 0 done, 1 error, 2 busy
20..16    tag, returned unchanged in the answer
15..0     register address: station in 15..12, register in 11..0
========= ====================================================================

The payload is the write data of a write request and the read data of a read
answer. It is 0 in other answers, and ignored in read requests.

* A request whose destination is ``RING_ID`` is taken off the ring. Every
  other word passes east with one ``ring_clk`` cycle of delay, answers with
  this block's source included.
* The answer goes to the request's source, with source ``RING_ID`` and the
  request's tag and address.
* An answer starts only in a cycle whose incoming word is idle and when no
  passing word is waiting. Words that arrive while it is sent wait, in order,
  and leave as whole messages right after it, so a passing word is held up
  at most one more cycle. That delay is taken back at the next idle input
  cycle. Passing words are never lost or reordered, and no answer is placed
  inside another message. A ring with no idle cycle gets no answer.
* A request arrives with its header. A header whose next word is not valid
  is dropped.
* One transaction is in flight, from the request's arrival until its answer
  has left. A request that arrives meanwhile is answered busy, before ready
  too. One busy answer can wait, until its header leaves. A request that
  arrives while a busy answer is still waiting is dropped without an answer,
  and the requester must time out.
  A request whose header arrives in the cycle in which the answer's payload,
  or the waiting busy answer's header, is on ``ring_out_data`` finds that
  answer gone.
* When the transaction's answer and a busy answer both wait, the
  transaction's answer leaves first.
* Until ready, every request for the block is answered with an error. A
  transaction that the block had already answered in the handshake when a
  core reset came can instead get that answer.

Ring reset
----------

After a ring reset of at least the specification's least width (Resets), a
request for the block gets its own answer, also when it reuses the tag of
the dropped request. If the dropped request was a lane access still out on
the internal ring, the next request waits in the handshake until that
access has returned, so its answer comes later by the rest of that access.

When a ring reset spans fewer rising ``core_clk`` edges than that width, as
it can with ``core_clk`` slow or held, the core half may miss the reset or
clear its handshake only after the ring side has raised the next request.
The ring side can then see:

* with the reset missed, the core half completes the dropped access and
  raises its acknowledge with that answer. A next request with the dropped
  request's tag takes it as its own, so it is answered with the dropped
  access's status and data, whatever register it names;
* with the handshake cleared late, the acknowledge held for the drain
  carries the dropped request's tag and data 0, so a next request with that
  tag is answered done with data 0.

A next request with another tag sees the tag differ, lowers its request and
is answered correctly once the acknowledge has fallen. A next request with
another tag that rises while the acknowledge of a dropped access that the
core half completed is still in the ring side's synchronizer can take its
own answer while the core half loads it, so that answer is not defined.

Internal ring
-------------

A packet is four consecutive flits (``rn_*_valid`` high in each). Only one
packet is on the internal ring at a time.

===== ============================================ ============================
Flit  Request                                      Answer
===== ============================================ ============================
0     kind (15..14: 1 read, 2 write), hop count    kind 3, status in 13..12
      (13..11), zero                               (0 done, 1 error), zero
1     register address (11..0)                     zero
2     write data 31..16                            read data 31..16 (0 in write
                                                   and error answers)
3     write data 15..0                             read data 15..0 (0 in write
                                                   and error answers)
===== ============================================ ============================

A lane that receives a request with hop count 1 serves it and sends its
answer once the request's last flit is in: answer flit 0 leaves three cycles
after request flit 3 arrives, or for a histogram read three cycles after the
edge at which port A samples the free read. A histogram read takes the first
free read whose port A edge is at least four cycles after request flit 3
arrives. A request of kind 0 with hop count 1 is answered with an
error. It passes any other request with the hop
count less one, and passes answers unchanged. The master sends hop count
k+1 for lane k. A lane delays a passing flit by two cycles (its input and
output registers).

Top registers (station 0)
-------------------------

======== ============= ===== ==================================================
Address  Name          Type  Content (reset value)
======== ============= ===== ==================================================
0x000    ID            RO    0x53535401
0x001    STATUS        RO    0 ready, 1 locked, 2 readable, 3 result valid,
                             4 clock-pin loop locked, 6..5 interval state
                             (0 from the swap until the clear starts, 1 clear,
                             2 waiting for the swap)
0x002    INTERVAL      RW    15..0 frames per interval (400); a write below
                             400 stores 400
0x003    CENTER_TOL    RW    5..0 crossing tolerance in bins (4)
0x004    MIN_WIDTH     RW    5..0 least eye width in bins (8)
0x005    PASS          RO    19..0 as ``seq_pass``
0x006    FAIL          RO    19..0 as ``seq_fail``
0x007    SWAPS         RO    swaps since core reset, 32 bits, wrapping
0x008    CLOCK_CODE    RO    9..0 clock pin code
0x009    PIN_MASK      RW    19..0 mask of pin 5k+p on ``seq_pass`` and
                             ``seq_fail`` (0), from release 1.1
======== ============= ===== ==================================================

A set bit of ``PIN_MASK`` masks pin p of lane k, bit 5k+p, with the strobe
as p = 4. When the 20 results of a frozen set load, a masked pin reads 1 on
``seq_pass`` and 0 on ``seq_fail``, and so in PASS and FAIL, whatever its
eye check gave. The sequencer can therefore take a pattern's pass as the
AND of ``seq_pass`` over the bus. The mask that applies is the register's
value in the cycle in which the results load, so a write changes the
outputs only with the next results, and a pin unmasked between two loads
reads its own result at the second. A masked pin's result still arrives
and counts toward the set being complete, and ``seq_result_valid`` keeps
its timing. Both words are 0 after a core reset until the first results
load, masked pins included. Bits 31..20 are ignored on a write and read 0.
A core reset clears the mask, and a ring reset alone keeps it.

This is the behaviour of release 1.3. ``PIN_MASK`` was added by release
1.1, and in releases 1.1 and 1.2 a masked pin reads 0 on both ``seq_pass``
and ``seq_fail``. In release 1.0 address 0x009 is unlisted and answers
with an error.

Lane registers (station k+1)
----------------------------

========== =========== ===== ================================================
Address    Name        Type  Content (reset value)
========== =========== ===== ================================================
0x000      STATUS      RO    0 ready, 1 locked, 2 readable, 3 passes done,
                             4 clear done, 5 frozen set. Clear done is high
                             after the init clear, falls at a swap and at a
                             clear start, and rises when the last clear
                             write is issued. Passes done falls at a swap.
0x001      BASE        RO    9..0 strobe loop code
0x002      SCALE       RW    7..0 bins-to-code scale in 1/16 steps (16)
0x003      MIN_EVENTS  RW    31..0 least events per pin and interval (64)
0x004      WIDTH_SHIFT RW    2..0 busy-bin threshold shift (3)
0x005      KERNEL      RO    3..0 ``KERNEL_TAPS``
0x010+p    RESULT p    RO    12 no transitions, 11..6 width, 5..0 crossing
0x018+p    OFFSET p    RO    9..0 offset in force, data pins p = 0 to 3
0x020+p    EVENTS p    RO    31..0 event total of the frozen set (pass 1)
0x800 +    HIST        RO    count of pin p (0 to 4), edge e, bin b in the
128p+64e+b                   frozen set
========== =========== ===== ================================================

Writes use the listed bits and ignore the others, and unused bits read 0.
Requests are served from the fourth ``ring_clk`` edge after ``seq_ready``
rises. Configuration registers (INTERVAL, CENTER_TOL, MIN_WIDTH, SCALE,
MIN_EVENTS, WIDTH_SHIFT) return to their reset values on a core reset. The interval state reads
2 before the first swap.

A read of an address not listed, a histogram read of pin 5 to 7, a write to
a read-only or unlisted address, and any access to station 5 or above are
answered with an error and change nothing. RESULT, EVENTS and OFFSET read 0
before the first passes. A request answered with an error changes nothing. A
write whose transaction a ring reset drops may have taken effect.

Where requests meet
-------------------

* An event and a clear on one bank word cannot meet: events write the
  accumulating set and the clear writes the frozen set.
* An event and an estimator or ring read cannot meet on one word for the same
  reason. The estimator and the ring read share the free read. The ring takes
  it, and the estimator waits one frame.
* A histogram read takes the frozen set that is in force at its free read,
  and reads only the addressed pin's bank.
* A ring read during the clear returns the word as it is at the free read,
  cleared or not. ``sts_readable`` and ``seq_readable`` tell whether the set
  is stable.
* Back-to-back events on one bin are all counted, by forwarding.
* Each result word is judged with ``CENTER_TOL`` and ``MIN_WIDTH`` as they
  are in the cycle in which it arrives.
* An event on the same bin, edge and set as one of the three events ahead of
  it does not read port A, because its count comes from the forwarded write.
* A swap that falls due while ``seq_hold`` is high happens if the clear has
  started; otherwise it waits until the hold ends and the clear is done.
* A ring write of ``SCALE``, ``MIN_EVENTS`` or ``WIDTH_SHIFT`` during the
  passes takes effect from the next cycle. The pass uses the value at the
  cycle it reads it, so the order is free within a pass.
* ``seq_clear`` in the frame of a swap: the swap happens, and the offsets
  loaded by it are replaced by zero.
