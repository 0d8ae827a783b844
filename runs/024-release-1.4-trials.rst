024: release 1.4 trials, power and area recovery
================================================

Release 1.4 gates the rarely loaded register groups of both levels, skips
the port A read of a forwarded event, and changes the flow to spend less
area on the clock tree, ties, the reset tree and repair. Each trial below
was laid out in a clone of its own with an empty or copied build folder on
4 threads, and judged with ``signoff run NAME.toml --only
power,placement,goals`` and ``--only slack,electrical,clocks``, and with
``scripts/power_audit.py``. The trial folders are not kept.

Trials
------

======== ================================================ ========= ============ ======== ========
Trial    Change over the one before                       Lane mW   Lane cells   Setup    Hold
                                                                    (um2)        (ns)     (ns)
======== ================================================ ========= ============ ======== ========
base     release 1.3 (run 023)                            58.11     420,473      +0.759   +0.139
t1       flow only, on release 1.3's RTL: tree slew aim   56.31     414,041      not run  not run
         0.15 ns, ties shared
t2       gated RTL and the read skip                      46.99     408,260      +0.764   +0.135
t3       outline held at its frozen size, placer keeps    46.83     402,664      not run  not run
         no timing buffers, reset tree of buf_2 and buf_4
t4       t3 and cells downsized after routing on paths    47.08     402,151      +0.015   +0.134
         with slack (``repair_timing -recover_power 50``),
         ties shared over 40 um
t5       t4 without the downsizing, hold repaired to      46.85     399,765      +0.568   +0.082
         0.05 ns, reset tree of buf_1 and buf_2
t6       t5 and setup repair on failing paths alone       46.84     398,408      +0.229   +0.083
         (``-few_cells``)
======== ================================================ ========= ============ ======== ========

Findings, in the order they decided the flow:

* t1. The tree builder's slew aim, not the cluster size, held the leaves
  small (run 023). With ``-max_slew 0.15`` the tree had 606 buffers in
  place of 1,006, 7.4 flops a leaf in place of 4.4, and took 4.61 mW in
  place of 6.17. The largest clock-pin slew was 149.7 ps at the slow corner.
  Tie sharing removed 920 ties at 6_repair, but the tree builder split them
  again ("Tie cells held too many pins or too much wire: added 920"), so
  the shared ties are now dont_touch.
* t2. The first layout of the gated RTL stopped in the reset tree, where a
  gate enable's inverter on the reset net read as a reset pin that sees the
  reset inverted. Such an inverter now stays as a sink of the tree. The
  layout gave 46.99 mW, setup +0.764 and hold +0.135 ns, but its lane was
  0.48 um wider than the frozen outline, because the floorplan still sized
  the core from the cells at 52%. The core is now fixed at 1,470.72 x
  1,092.42 um, and the start utilization is 52.0%.
* t3. The placer's timing passes had kept some 2,000 buffers, of which the
  reset tree removed about 930, and the rest were the largest share of the
  repair buffers. With ``-keep_resize_below_overflow 0`` the repair
  buffers fell from 8,709 to 3,725 um2, and fanout buffers rose from 2,154
  to 4,342 um2. The top's first attempt ran out of memory in the reset
  tree: with a span limit, the groups of the upper levels never merged. The
  span now doubles with each level, and a level that does not merge is an
  error.
* t4. Downsizing after routing recovered 515 um2 and took setup from
  +0.68 to +0.015 ns, so it was dropped.
* t5. With hold repaired to 0.05 ns the hold cells fell from 9,947 to
  7,140 um2, and sign-off's hold slack from +0.134 to +0.082 ns. 373 of the
  lane's hold cells sit on the ``fe_win`` inputs and 170 on scan links
  (traced on t4). The first follow the inputs' zero least delay and the
  clock insertion, which the SRAMs' clock lead fixes. The lane's tree stage
  read +0.07 ns before its repair, which then resized 1,966 cells on paths
  that met.
* t6. With ``-few_cells`` the setup repairs change the cells of failing
  paths alone. Cells fell to 398,408 um2 and setup to +0.229 ns.

The top was laid out once on t3's lane (trial t3-top): its own cells took
5.78 mW (release 1.3: 7.72), with setup +0.752 and hold +0.122 ns. The
ideal stages now read +0.872 ns at the floorplan, where release 1.3 read
-4.75 ns through the unbuffered core reset.

Lane t6 and top t3-top by kind
------------------------------

===================== ========= ========== ========= ==========
Kind                  Lane mW   Lane um2   Top mW    Top um2
===================== ========= ========== ========= ==========
SRAM                  29.33     -          -         -
flops                 12.02     228,988    2.23      44,919
clock tree and gates  3.38      8,974      1.42      2,689
other logic           1.33      125,306    1.93      36,767
hold cells            0.46      6,980      0.15      7,659
slew buffers          0.15      5,401      0.03      998
fanout buffers        0.14      5,603      0.00      339
repair buffers        -         -          0.01      657
port buffers          0.04      1,582      0.00      45
reset tree            0.00      5,764      0.00      3,378
spares and ties       0.00      7,820      0.00      2,983
tie cells             0.00      1,989      0.00      15
===================== ========= ========== ========= ==========

In the lane 2,144 of 3,601 flops are now behind 21 clock gates, and 629
idle flops outside a gate take 3.72 mW, against 1,533 and 8.94 mW before.
Of those, 465 are bank data bits (2.83 mW), which the release leaves on the
free clock. The SRAMs fell from 32.80 to 29.33 mW with the skipped reads.
In the top 256 of 707 flops are gated and the idle ones outside a gate take
0.91 mW, against 2.35.

Stage margins
-------------

The margins of the stages that steer no repair are set again from t6
(lane, sign-off +0.229 ns) and t3-top (top, sign-off +0.752 ns), each the
stage's worst slack less sign-off's, rounded to 0.05 ns. The tree,
global-route and ECO stages keep release 1.2's margins, because a new
value there changes what they build. The top's placement stages read 1.2
to 1.3 ns pessimistic, as the placer no longer buffers the strip's long
wires. Its 4_global stage read -1.065 ns on a first build of t3-top and
-0.458 ns on the second, after the reset tree and tie changes, which come
later in the flow. The cause was not found, and the margins hold both.

Mutant draws
------------

``signoff run signoff/NAME.toml --only mutants [--seed N]`` on commit 755a7e8
(the final RTL), in a clone of its own. The bars are 26 of 30 over all
modules and 14 of 20 in control logic.

======= ======= ========== ==========
Level   Seed    All        Control
======= ======= ========== ==========
lane    default 27 of 30   19 of 20
lane    2       27 of 30   19 of 20
lane    3       25 of 30   18 of 20
lane    4       29 of 30   20 of 20
lane    5       29 of 30   19 of 20
top     default 28 of 30   18 of 20
top     2       26 of 30   16 of 20
top     3       28 of 30   17 of 20
top     4       28 of 30   18 of 20
top     5       27 of 30   17 of 20
======= ======= ========== ==========

The lane draw at seed 3 stays under the bar, as release 1.3's did (23 of
30). One survivor is on a changed line: 15, the crossing gate's enable
``start | stage_valid[3]`` stuck at 1. The crossing registers then also
load when ``stage_valid[3]`` is low, from the stale kernel stage. A bench
monitor over all twelve runs showed that the kernel is always idle at a
swap or start, with ``stage_pin[3]`` at 5 (no pin) or the stale
``smoothed`` at 0, because the top swaps only after every lane's results
are sent. No stimulus at the ports reaches it, and the bench is locked, so
it stays listed. The other four survivors of the draw (the SRAM wrapper's
read select stuck at 1, bit 35 of ``plane`` stuck at 1, bit 14 of the clear
write data stuck at 0, ``crossing`` never reset) are on lines that the
release did not change.

Not run
-------

No full sign-off, deep DRC or own checks ran on the trials. t1 and t3 were
not timed by sign-off.
