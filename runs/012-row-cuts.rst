012: cut rows and wide fill for the top's DRC
=============================================

In run 011 the top's drc ran the kit's extra rule groups flat on one core
each, and two of them (extra 0, 179 front-end rules, and extra 4, latch-up
LU.c and LU.c1) had not ended after 4 h 59 min. This record gives the
measurements that found the cause, the change to the layout, and the drc
of the new layout.

Profiling the kit's deck
------------------------

KLayout's profiler was put round the kit's full deck
(``scripts/drc_profile/profile.drc``, which loads ``sg13g2_maximal.drc``
from ``$PDK_ROOT``), run flat on one thread, as sign-off runs the extra
groups. The inputs were windows of the lane of run 011
(``scripts/drc_profile/clip.py``, which can also refill a window's rows with
the kit's wide fill cells) and rows of fill alone
(``scripts/drc_profile/rows.py``). Times are wall times on this machine
while other runs shared it, so they compare within a table, not across.
Every window gave the same markers with either fill: metal area and
enclosure markers where the window cuts wires, and nothing else.

A window or a set of rows is made and profiled so::

    $PYTHON_EXE scripts/drc_profile/clip.py GDS X0 Y0 WIDTH HEIGHT OUT.gds [--wide-fill]
    $PYTHON_EXE scripts/drc_profile/rows.py WIDTH HEIGHT CUT OUT.gds
    klayout -b -r scripts/drc_profile/profile.drc -rd input=OUT.gds -rd topcell=clip \
      -rd report=OUT.lyrdb -rd run_mode=flat -rd threads=1 -rd no_recommended=false -rd log=/dev/null

Lane windows, fill_1 and fill_2 as run 011 placed them, against the same
window refilled with fill_8, fill_4, fill_2 and fill_1:

=========================== ================ ================= ===================
Window                      Fill cells       Whole deck        Profiled
=========================== ================ ================= ===================
300 x 300 um at (100, 100)  4,677 to 1,365   89 s to 58 s      169 s (fill_1, 2)
1000 x 1000 um at (0, 0)    81,551 to 26,773                   3,730 s to 1,786 s
=========================== ================ ================= ===================

In the 1 mm window the operation that took most time with narrow fill was
the deck's interaction test between two layers (its ``ext_interacting``,
1,169 s of 3,730), then its two-layer enclosure test (701 s). With wide fill
they took 178 s and 279 s.

Windows of the same area, 0.3 mm2, and different row lengths (profiled):

==================================================== ========= =================
Input                                                Whole     Interaction test
==================================================== ========= =================
lane, wide fill, 300 um wide and 1000 um tall        314 s     17 s
lane, wide fill, 1000 um wide and 300 um tall        692 s     85 s
fill_8 alone, rows of 300 um                         357 s     43 s
fill_8 alone, rows of 1000 um                        458 s     134 s
fill_8 alone, rows of 3000 um                        791 s     424 s
fill_8 alone, rows of 3000 um cut every 250 um       304 s     27 s
==================================================== ========= =================

The cause: every cell of the kit, fill included, draws its tie diffusion,
implants and well to its edges, and the fill cells' dummy diffusion touches
the tie diffusion. Flat, each row therefore merges into a few polygons as
long as the row, the tie strip with a tooth for every fill cell. The
interaction and enclosure tests take time in proportion to such a polygon's
size for each shape that they test against it, so in the square of the row's
length. The lanes' rows are 1.47 mm long, and the top's band and strip rows
run over the whole 6.3 mm die. Narrow fill gives the strips four times as
many teeth, and twice the contacts, as fill_8.

The change
----------

Commit ad7842e, with cab49e6 for the make rules:

* The technology set-up adds the kit's ``sg13g2_fill_8`` and ``_4`` to the
  fill cells that the platform names. The lane's fill instances fell from
  189,480 to 58,453 and the top's from 292,636 to 78,306.
* Once the grid stands, ``flow/rows.tcl`` cuts every row every 240 um with
  a gap of six sites (2.88 um), at the same places in every row. The wells
  on either side of a gap then stand 2.40 um apart, over the 1.8 um that
  the kit asks between wells of different nets. At the top a gap that would
  stand on a fixed port buffer moves to the nearest free place in its row
  within half a pitch, or is left out. No piece is shorter than 80 um, and
  the Metal1 rails run on across the gaps. The lane's 289 rows became 1,631
  pieces, the top's 332 rows 1,460 (20 gaps left out, all among the port
  buffers under the lanes).

Before the change went in, the kit's full deck ran flat on three windows of
the new layout: the top's north strip (700 x 131 um at (900, 1131.5)), its
south band (700 x 31.3 um at (900, 0)) and a lane window (600 x 300 um at
(700, 600)). None gave a marker other than metal area where the window cuts
wires.

DRC of the new layout
---------------------

``signoff run signoff/sst_top.toml --only drc`` on the build of commit
cab49e6 (04:03 to 04:21):

=========== ========================================= ========== ============
Group       Rules                                     Run 011    This run
=========== ========================================= ========== ============
front       main, front end                           309 s      116 s
back        main, back end                            210 s      108 s
wells       main, wells                               490 s      137 s
extra 0     extra, 179 rules (NWell to LBE)           over 5 h   568 s
extra 1     extra, LU.a                               1,723 s    522 s
extra 2     extra, LU.d                               805 s      210 s
extra 3     extra, LU.d1                              468 s      213 s
extra 4     extra, LU.c and LU.c1                     over 5 h   268 s
extra 5     extra, metal and via rules                292 s      226 s
=========== ========================================= ========== ============

The check passed with 0 violations in 1,042 s. One marker stands in
``extra5.lyrdb``: Metal4 area (M4.d) at (4663.58, 1128.74) um, inside the
outline of ``u_lane2``. Sign-off reads each lane only in a band along its
edge and counts no marker inside a lane (``black boxes, not checked
inside: sst_lane``). The band holds the lane's wire there but not the via
whose enclosure joins it; in the lane's own GDS the merged polygon is
0.1449 um2, over the kit's 0.144. The lane's own sign-off leaves the extra
rules out, as a design of over 10,000 cells may, so M4.d is read inside the
lanes by no sign-off run; ``make check-drc-deep`` runs the kit's whole deck
over the merged GDS.

Timing moved with the change (sign-off, slow corner, ``func``): the lane's
setup slack from +0.626 to +0.926 ns, the top's from +0.859 to +0.346 ns.
The top's worst path now runs from the input ``seq_run`` (budget 3.6 ns from
the mean clock arrival) through the frame counter's increment to
``u_control.frames[14]``. The top's synthesis gives 3,010 cells where it
gave 3,003. Two of its inputs changed, the lane's slow timing view and the
list of cells barred from synthesis, which now holds the wide fill. Hold
stayed at +0.137 ns (lane) and +0.131 ns (top).
