006: pre-route RC against OpenRCX
=================================

The first measurement of the flow result failed at both levels. For nets
over 100 um, the estimated capacitance was 38.8% (lane) and 37.5% (top) over
OpenRCX, and resistance 50% and 41% under.

Causes:

* The technology set-up assumed half of every track taken, so three
  quarters of each wire sat under or over a crossing wire. In the routed
  blocks the next-track neighbour is present on only 12 to 25% of the wire
  length, and TopMetal1 over Metal5 in the lane carries supply straps only.
* The measurement used a placement-style estimate with one average layer and
  one via per pin, so the per-layer values were never applied, and about
  1.1 of the extraction's 1.87 ohm/um came from vias it left out.
* The reader dropped half of OpenRCX's coupling capacitors, those written
  with the other net's node first.

Fix: neighbour occupancy 0.2 (clock 0.1) and only Metal2 to Metal5 as
covering layers, derived from the kit's extraction rules; the estimate is
made per layer on each net's global routes, with its vias.

================= ========== ==========
Nets over 100 um  Before     After
================= ========== ==========
lane capacitance  +38.8%     -5.1%
lane resistance   -50.0%     +4.4%
lane delay        -19.9%     -4.0%
top capacitance   +37.5%     +1.6%
top resistance    -40.8%     +2.0%
top delay         -21.6%     +1.3%
================= ========== ==========

Per layer on the lane, Metal3 is closest to the limit (-9.4%). The 0.2
occupancy is a design figure taken from this project's routed geometry; the
kit has no data for it. The clock occupancy of 0.1 is not covered by this
check. These figures were measured on copies of the layouts of run 004
(commit b3c875c) and must be measured again on the next layout.
