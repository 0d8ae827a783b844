Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the failing case, the fix
now in the specification, and the test or run that covers it. Rows R1 to R8
are serious. Rows N1 to N6 come from a second reading of the plan and were
entered when they held. Rows R1.1-a to R1.1-h come from a reading of the
release 1.1 pin mask against the design of release 1.0. Rows R1.2-a to
R1.2-g come from a reading of release 1.2, the new base that takes the pin
mask into the RTL and lays both levels out again, against the design of
release 1.1. Rows R1.3-a to R1.3-e come from a reading of release 1.3,
masked pins read as passing made as a metal-only ECO with the spare cells,
against the design of release 1.2. Rows R1.4-a to R1.4-e come from a
reading of release 1.4, the power and area recovery on a new base, against
the design of release 1.3. Rows R1.5-a to R1.5-d come from a reading of
release 1.5, the ring crossing's held words and the stage margins, against
the design of release 1.4.

Bench runs are named by their ``+test=`` value, and numbered runs are the
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - A lane of 1.30 x 1.04 mm at 52% leaves 222,000 um2 for 14,000 cells
       after the five SRAMs (481,000 um2), while its 2,560 scan flops alone
       need 162,000 um2.
     - Lane sized from the flop count, about 1.40 x 1.06 mm, derived again
       from the first synthesis.
     - Run 001 (first synthesis counts) and the placed-design checker on
       the lane (52.0% at the floorplan)
   * - R2
     - serious
     - A centre column of 0.18 mm holds 0.187 mm2, which the top's 10,000
       cells fill to 64-85% before the clock tree and repair.
     - Centre column about 300 um and a north strip of about 130 um that
       takes part of the top's logic.
     - Runs 005 and 007: column of 444 um, one global-route cell over
       capacity and none after routing
   * - R3
     - serious
     - Offsets moved in mid-interval apply one error twice at the minimum
       interval, so a pin 10 bins off oscillates 10, 20, 20, 10, 0.
     - Offsets load only at a swap and are computed from the offset under
       which the frozen set was counted, times the scale register.
     - ``estimator``: pin skewed by 10 bins settles within two intervals
   * - R4
     - serious
     - A clear in the second pass zeroes the set before the ring reads it,
       and a hold raised mid-clear leaves words uncleared in the next
       accumulating set.
     - Clear in the 128 frames before the swap, started only after the
       passes and with ``seq_hold`` low; the swap waits for every bank's
       clear; readable status.
     - ``interval``: hold during passes and mid-clear, reads after result
       valid
   * - R5
     - serious
     - A ring reset during a histogram read lets the old answer complete and
       be taken for the next request.
     - Ring reset synchronized into ``core_clk`` clears the core half, tag
       on each transaction, no new request until the acknowledge is low.
     - ``ring_reset``
   * - R6
     - serious
     - After a core reset the ring side accepts requests long before the
       banks are cleared, and a histogram read returns stale counts.
     - Error answers until every lane is ready, seen through a synchronizer
       in ``ring_clk``.
     - ``core_reset``: access in the first cycle after reset and during the
       clear
   * - R7
     - serious
     - A stuck pin has an all-zero histogram, a 64-way tie for the peak, an
       offset that jumps every interval and a width that can pass.
     - Minimum event count per pin (``MIN_EVENTS``); below it the offset is
       kept and the pin fails with no transitions.
     - ``estimator``: stuck-high pin and sparse pin
   * - R8
     - serious
     - SRAM input hold of up to 1.03 ns against a flop clock-to-output of
       0.3 ns fails about 52 pins per SRAM by 0.8 ns.
     - SRAM clock pins clocked 0.8 to 1.0 ns early by the lane's tree, which
       also helps the read path, and channels sized for the hold buffers.
     - Run 004 (SRAMs clocked 0.90 ns early) and the lane's sign-off,
       run 007 (hold +0.127 ns at fast)
   * - R9
     - minor
     - The first read of a new frozen set meets old-set writes in flight.
     - No read of the new frozen set before the next frame's free read.
     - ``hazards``: same-bin burst just before a swap
   * - R10
     - minor
     - The strobe edge bit is undefined in a cycle without a strobe event.
     - Stated toggle rule, re-aligned by each strobe event.
     - ``loops``: strobe with missing edges
   * - R11
     - minor
     - A ring request that arrives during a transaction has no outcome.
     - Answered busy.
     - ``ring``: back-to-back requests
   * - R12
     - minor
     - Bins and code steps differ, so a fixed gain is right at one data rate
       only.
     - Bins-to-code scale register ``SCALE``.
     - ``estimator``: two scale values
   * - R13
     - minor
     - The SRAM datasheet requires ``A_DLY`` and ``B_DLY`` tied to 1, which
       sign-off does not judge.
     - Tied in the SRAM wrapper.
     - Tie check in the lane's floorplan stage
   * - R14
     - minor
     - TopMetal2 straps at the stock pitch, fed from the west and east ends
       over 6 mm, drop about 4.8%.
     - Wide, dense TopMetal2 straps, about 100 um of width per rail.
     - Top sign-off's ir check fed at the strap ends: 1.12% (run 008)
   * - N1
     - serious
     - A ring answer has no safe place among passing words: a full ring
       either loses a passing word or stalls the answer, and an answer in a
       gap inside another message corrupts it.
     - Two-word messages that are never split. An answer starts only at an
       idle input cycle, and passing words that arrive meanwhile wait in a
       two-word buffer and leave whole and in order. The order of busy and
       transaction answers is stated.
     - ``ring``: answers on a busy ring
   * - N2
     - serious
     - ``seq_hold`` raised during a clear freezes an empty set, blocks the
       swap, and leaves a sequencer waiting for readable forever.
     - A started clear always finishes and the swap follows, so a hold
       always ends on a stable, readable set.
     - ``interval``: hold raised mid-clear
   * - N3
     - serious
     - The trunk from the north centre to the lanes and the lane tree have no
       latency budget, so lanes that pass alone can fail hold and output
       budgets in the top.
     - Port budgets count from the mean arrival at the registers, and the
       top's tree balances its registers against the lanes' registers, with
       the lane's insertion delay taken from its timing views.
     - Run 005 (lanes within 21 ps of the top's registers) and the flat
       timing check across both levels
   * - N4
     - serious
     - Heavy ring reads stretch the passes into the clear, so bins are zeroed
       before the width pass reads them.
     - The clear starts only after every lane reports both passes done.
     - ``interval``: ring reads that delay the passes
   * - N5
     - serious
     - The delay from ``fe_slot`` to the empty window is undefined, so the
       block can discard a real edge in every frame.
     - The window two cycles after ``fe_slot`` is the slot window, which
       the front end reaches with one register.
     - ``hazards``: edge in the slot window and either side
   * - N6
     - serious
     - After a ring reset a late answer can carry the tag of a new request.
     - The core half holds its acknowledge high until the outstanding
       internal answer has returned and been discarded.
     - ``ring_reset``: histogram read of lane 0 cut by a ring reset of one
       ring period while ``core_clk`` stands, and a next request with the
       dropped tag (in the earlier lane 3 case the answer returns while
       the core half is still in reset)
   * - R1.1-a
     - moderate
     - The ring run of release 1.0 reads station 0 address 0x009 and expects
       an error. With ``PIN_MASK`` listed there it gets data 0.
     - The patched ring run probes 0x00A, which is still unlisted, and keeps
       the rest of the run.
     - ``ring`` on the patched design
   * - R1.1-b
     - serious
     - Twenty new flops on the nearest ``core_clk`` leaf break the fanout
       limit of 8 and delay that leaf's other sinks, among them the
       ``seq_`` port registers.
     - The new flops get three new leaf buffers of at most eight sinks,
       each fed from the parent of the nearest leaf whose parent has room,
       and no existing leaf gains a sink.
     - Sign-off's ``electrical`` (fanout) and ``clocks`` checks and
       ``frozen`` (clock tree) on the ECO'd top, run 014
   * - R1.1-c
     - serious
     - The nearest chain by placement can be the ``ring_clk`` chain 35,
       whose flops sit at the north end of the centre column, which mixes
       clocks in a chain.
     - The new flops join only the top's ``core_clk`` chains, the one whose
       slice by x holds them, between two flops of that chain, so no chain
       ends on a new flop.
     - Scan shift through all 36 chains of the ECO'd top, run 014
   * - R1.1-d
     - moderate
     - The router's incremental route also moves neighbouring nets and
       clock trunks near the change, so the lanes' clock levelling and the
       port budgets that rest on it can shift.
     - Measured, not held: the ECO stage prints the lanes' clock arrivals
       and the port slacks before and after, and sign-off counts the nets
       routed again.
     - Run 014 (figures) and flat timing across both levels on the ECO'd
       top
   * - R1.1-e
     - serious
     - A write to ``PIN_MASK`` in the cycle in which results load could
       mask the set already shown, or let the outputs change apart from
       ``seq_result_valid``.
     - The mask that applies is the register's value in the cycle in which
       the results load, so a write takes effect with the next results.
     - ``mask``: mask written in mid-interval
   * - R1.1-f
     - moderate
     - A masked pin that dropped out of the completion count would hold
       ``seq_result_valid`` low for ever.
     - A masked pin's result still arrives and counts toward the set being
       complete.
     - ``mask``: masked passing and failing pins, data pins and strobes
   * - R1.1-g
     - moderate
     - A ring reset that cleared the mask would unmask pins in the middle of
       a test, and a core reset that kept it would mask pins of the next
       test.
     - The mask resets with the core, like the other configuration
       registers, and a ring reset alone keeps it.
     - ``mask``: core reset alone in mid-traffic, ring reset alone
   * - R1.1-h
     - minor
     - Bits 31..20 of a write could be stored and read back.
     - The register holds bits 19..0, and bits 31..20 read 0.
     - ``mask``: ones written to bits 31..20
   * - R1.2-a
     - serious
     - Spare flops look like unstitched scan flops. A stitch stage that
       chains them lengthens chains with cells that drive nothing, a scan
       check that passes any unchained flop hides a dropped functional
       flop, a dont_touch spare flop stops the tree builder, and spares
       could load a functional net or add code that coverage counts.
     - Spares are named ``spare_<kind>_<n>`` and have their own tie cells.
       The stitch stage passes over spare flops by name, and the scan check
       exempts exactly those names, on no chain, with every input on its
       own tie cell and no load. Spare gates are dont_touch, spare flops
       are left free with their clock tied low, so the tree does not carry
       them. Spares are made in the layout, so the RTL and coverage do not
       see them.
     - ``make check-scan`` and its fault cases (a functional flop renamed
       as a spare, on and off its chain), sign-off's ``clocks`` and
       ``equiv``, run 018
   * - R1.2-b
     - moderate
     - The RC check judged clock nets at the averaged clock capacitance,
       which only the placement stages read. Global route prices clock
       nets at the layer values, so a clock error there was not seen.
     - Clock nets are judged at the layer values, as the global-route
       estimate prices them, in total, per layer and as trunk and leaf
       nets. Rows at the clock capacitance are shown, not judged.
     - ``make check-rc``, run 018 (doc/correlation.rst)
   * - R1.2-c
     - moderate
     - Stage margins judged on the layout they were set from always pass,
       and the margins of the repairing stages change that layout.
     - The margins are set from trial run 016 and judged on the final
       layout of run 018. The record names the stages whose databases the
       two runs share.
     - ``make check-stage-slack``, run 018
   * - R1.2-d
     - moderate
     - A mutant survivor that no legal stimulus reaches cannot get a
       better test, and changing the design to remove it is not allowed.
     - Such a survivor is argued in the run record with its case, and
       every other survivor gets a stronger test. Each draw seed's caught
       counts are recorded before and after.
     - Mutant draws with seeds 2 to 5 at both levels, run 018
   * - R1.2-e
     - moderate
     - A layer with only a few long nets gives a median that means
       nothing, and passing it on shorter nets judges another population.
     - Such a layer is printed as not measured, with its count and its
       share of the long nets' routed length. It is never passed.
     - ``make check-rc``, run 018
   * - R1.2-f
     - moderate
     - The pin mask's fault case lived in release 1.1's ECO configuration,
       which leaves the build. Without it nothing repeatable shows that the
       bench fails a design without the mask.
     - The fault case ``unmasked_results`` moves into the top's sign-off
       configuration, rebased on ``rtl/``.
     - Sign-off's ``faults``, run 018
   * - R1.2-g
     - minor
     - The RTL was declared frozen at release 1.0, and release 1.2 changes
       it.
     - The RTL freeze section lists the pin mask as a change after freeze,
       with release 1.1's reason and review rows.
     - doc/plan.rst, RTL freeze
   * - R1.3-a
     - serious
     - A spare that an ECO renames counts in the frozen figures as one cell
       removed and one added, and the own scan and floorplan checks exempt
       every cell named as a spare, so a taken spare would break the
       figures or escape the checks.
     - A taken spare keeps its name. The ECO stage writes the list of taken
       spares, and both checks read it: they exempt exactly the free
       spares, judge a taken one as a functional cell, and fail on a free
       spare that is loaded or off its ties, on a taken spare left off the
       list, and on a listed name that is no spare or is still free.
     - ``make check-scan-metal``, ``check-floorplan-metal`` and
       ``check-spare-faults``; sign-off's ``frozen`` on the ECO top
   * - R1.3-b
     - serious
     - The base fault cases patch ``rtl/``, which the ECO's bench does not
       compile, so none of them is caught there. Pointed at the patched
       copy, the eight results-unit cases whose lines the release 1.3 patch
       rewrites no longer apply, and a case that does not build is no
       catch.
     - The ECO's configuration carries its own cases in ``eco/faults/``,
       planted in the patched copy: every base case, those eight rebased,
       and ``masked_pass_zero`` with release 1.2's behaviour (a masked pin
       reads 0 on ``seq_pass``). A masked pin that passes reads as it would
       unmasked, so the race writes of the ``mask`` run move the mask of
       failing pins only.
     - Sign-off's ``faults`` on the ECO top: ``masked_pass_zero``,
       ``unmasked_results`` and the 22 ``mask_*`` cases; ``mask`` on the
       patched copy
   * - R1.3-c
     - serious
     - With ``core_clk`` held, or slower than about 100 ns, a ring reset of
       one ring period meets no ``core_clk`` edge. The core half then never
       sees it and answers the next request that reuses the tag with the
       cut read's data.
     - The specification gives a least ring reset width in rising
       ``core_clk`` edges with its reason, and the interface note says what
       the ring side sees when it is broken. The RTL stays as it is. A core
       half that sees a ring reset with ``core_clk`` held is an RTL change
       for a later base.
     - ``ring_reset``: slow-clock phase (core_clk at 60 ns, a 300 ns ring
       reset), and the fault case ``ring_reset_no_drain``
   * - R1.3-d
     - moderate
     - A metal-only change may still move wires of nets it does not touch,
       the clock's among them, when the router clears a way for a new
       wire, and a frozen layer list that names a layer the change uses
       fails for no fault.
     - The ECO stage routes on Metal2 to Metal5 only, so TopMetal1,
       TopMetal2 and their vias are frozen. It removes the wires of the
       changed nets alone and lists every other net whose wire changed,
       with its cause.
     - The metal stage's log and sign-off's ``frozen`` on the ECO top
   * - R1.3-e
     - minor
     - The bench already has twelve runs, the most that sign-off runs, so
       the slow-clock case cannot be a run of its own. A drain fault that
       no legal stimulus catches would fail sign-off's ``faults`` for good.
     - The slow-clock case is a phase of the ring reset run, and the bench
       stays well under its 40 s. The drain fault is listed because that
       phase catches it.
     - ``ring_reset`` and sign-off's ``bench`` and ``faults``
   * - R1.4-a
     - serious
     - Folding release 1.3's patches into ``rtl/`` rewrites the results
       unit's mask lines, so the base fault cases on those lines
       (``unmasked_results``, ``mask_01`` to ``mask_06``, ``mask_09``) no
       longer apply, and a case that does not build is no catch. The clock
       gates of release 1.4 then move the lines of most other cases.
     - The rebased cases of release 1.3, ``masked_pass_zero`` included,
       replace the base ones in the top's configuration, and every case is
       rebased again on the gated RTL with the same fault. Each applies
       without offset.
     - Sign-off's ``faults`` on the top (25 cases)
   * - R1.4-b
     - serious
     - A register behind a new clock gate whose reset value is not 0
       (``INTERVAL``, the tolerances) sees no clock while the gate is
       closed. A simulator that starts with the reset already low sees no
       reset edge, so such a register keeps its initial value through
       reset in the RTL simulation, unlike silicon.
     - Every new gate also opens while its domain's reset is asserted, as
       the ring node's configuration gate does.
     - The bench's reset runs and ``make check-control-x-rtl``
   * - R1.4-c
     - moderate
     - A goal on the top's whole power passes on the lanes' savings alone,
       so the top's own cells could grow unseen.
     - The top has a second goal on its own cells, ``power_mw`` less
       ``macro_power_mw``, at 10% under release 1.3's 7.7 mW.
     - Sign-off's ``goals`` on the top
   * - R1.4-d
     - moderate
     - The clock tree's cluster size is already 8, the fanout limit of the
       constraints and the library, so a larger cluster cannot fill the
       leaves.
     - The leaves were held at three or four flops by the tree builder's
       slew aim of 83.6 ps, not by the cluster size (run 023). The tree now
       aims at 0.15 ns at the slow corner, under sign-off's 150 ps at the
       typical one, and the leaves drive seven flops on average with the
       fanout limit of 8 kept.
     - Runs 023 and 024, sign-off's ``clocks`` and ``electrical``
   * - R1.4-e
     - minor
     - The first reading of the power table had wrong pointers: the bank
       history registers load in every cycle, not at every event, the
       spares take 7,820 um2 and not 15,100, and the small leaves were put
       down to the cluster size.
     - Run 023 measures release 1.3 again with ``scripts/power_audit.py``
       before any change, and the changes are chosen from that record.
     - Run 023
   * - R1.5-a
     - serious
     - A core reset in the two ring edges after the ring side's acknowledge
       synchronizer has taken the acknowledge clears the answer's tag,
       error and data, and the ring side still takes the word: a read of ID
       with tag 0 is answered done with data 0, and a write to an unlisted
       register is answered done.
     - The answer word has no reset and is loaded only with the acknowledge
       that qualifies it (doc/plan.rst, Ring).
     - ``core_reset`` (core reset swept over a read's answer in 3 ns steps),
       the ring side's held-answer assertion, fault case
       ``answer_word_reset``
   * - R1.5-b
     - serious
     - A ring reset in the core edges between the request synchronizer
       taking the request and the capture clears the request word while
       the core half takes it, so the core half carries out a request that
       nobody sent (all zero in simulation, and in silicon possibly a write
       with part of its address or data cleared).
     - The request word has no reset and is loaded only with the next
       request's header, never in the ring reset.
     - ``ring_reset`` (ring reset swept over a write's handshake in 3 ns
       steps), the core half's held-request assertion, fault case
       ``request_word_reset``
   * - R1.5-c
     - moderate
     - With the answer word held, a core half that decodes a request right
       after a core reset, before ready, loads a new error answer while the
       ring side can still see the acknowledge from before the reset, so
       the word changes under the edge that takes it.
     - The core half takes no request before ready, and the ring side
       answers it with the error when it sees the block not ready.
     - ``core_reset`` with the held-answer assertion, fault case
       ``answer_before_ready``
   * - R1.5-d
     - moderate
     - Stage margins read from the layout that the stage slack check then
       judges pass by construction, so the result measures nothing.
     - The margins are read from trial layouts at other placement densities
       and judged on the final layout (doc/plan.rst, Stage setup margins).
     - Run 026, ``make check-stage-slack``

