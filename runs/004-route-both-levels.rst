004: clock trees, routing and the first quick sign-off of both levels
=====================================================================

Both levels were taken from detailed placement to a routed, filled GDS from
the 5-tap netlists (commit 694946e), and judged with the sign-off command's
slack and electrical checks.

=========== ======== ======== ========== =========== ======== ============
Stage       Level    WNS      Worst      Overflow    Router   Area
                     (ns)     hold (ns)              DRC
=========== ======== ======== ========== =========== ======== ============
clock tree  lane     +0.80    +0.10                           55%
global      lane     +0.40    +0.09      4 edges              889,923 um2
route       lane     +1.23    +0.08                  0
final       lane     +1.23    +0.14                  0        891,928 um2
clock tree  top      +0.14    -0.06                           85%
global      top      +0.11    -0.14      1 edge
final       top      +0.47    -0.00                  0
=========== ======== ======== ========== =========== ======== ============

Sign-off (``--only slack,electrical``): the lane passed (setup +1.224 ns,
hold +0.139 ns); the top passed slack (+0.466 / +0.108 ns) and failed
electrical on 1,544 ports without a buffer.

* The lane's tree clocks the SRAMs 0.897 ns before the flops' mean at slow,
  after one buffer was added ahead of the flops' root (0.799 ns before).
  Lane insertion delay is 1.397 ns slow and 0.628 ns fast.
* Two top global routes failed with GRT-0116. The first put 1,725 antenna
  diodes beside lane pins with no rows to hold them, the second let hold
  repair drag the port-to-lane nets through the centre column. Diodes now go
  only to nets with a top-level cell.
* Global-route slack reads about 0.8 ns worse than after routing.

Not run: DRC, LVS, IR and the top's whole sign-off.
