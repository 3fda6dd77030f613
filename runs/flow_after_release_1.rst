The top's flow after release 1.0
================================

Six commits after the release change the top's flow, each from causes found on the runs
before them. The figures of the first three below were first measured on runs built by
hand from top-route-9's repaired tree on lane-route-9's views, stage by stage;
make-signoff-3 then ran the flow with those three from a clean checkout,
make-signoff-4 and make-signoff-5 with four, and make-signoff-6 with five. The sixth was
run by hand on make-signoff-5's and make-signoff-6's tops, and make-signoff-7 ran all six
from a clean checkout (the last column of the table).

Commit 9c15dea (top_links_1.rst), measured on top-route-12:

- The global route stage ends by giving each link to lanes 1 to 3 that CUGR sends round
  the lane stack a straight guide in its column, jogging on M6 past the M7 straps
  (``flow/ct_top/link_guides.tcl``), and the post-route repair does the same after its
  route. Links routed round the stack fell from 157 of 2,048 in the release to 8.
- The post-route repair gives each read-buffer macro a clock leaf buffer of its own.
- The clock balance trims each lane's rest off the target by the threshold voltage of its
  delay buffers (about -9 ps in SLVT, +12 ps in RVT).

Commits 730e073 and 1183884 (top_eco_3.rst), measured on top-route-14 to 18:

- The post-route repair's last session routes the whole level again, which packed the read
  links on M7 and raised their slew up to 1.9 times. Its first session now repairs slew at
  a 35% margin and sizes every inverter or buffer of size 1 or 2 whose net reaches 160 ps
  to size 3; the hold sessions keep 12 ps.
- The lanes' pins came out about 35 ps later routed than on the global route that balanced
  them. The post-route repair now makes the lanes' delay buffers faster by threshold
  voltage until each lane's latest register, from the lane's own clock report, lies within
  85 ps of the top's earliest clk_core register, in its first session and again after the
  last route.
- After the last route, hold is met by threshold voltage swaps alone, which keep every wire
  and the router's patches (``hold_vt`` in ``flow/eco.tcl``): the data path's gates first,
  then the launching register.
- In shift the ``axi_*`` ports are timed against clk_half, the clock of their logic, as in
  func, and no longer against clk_core, whose registers lie almost all in the lanes.

Commit 44a5128 (make_signoff_3.rst), from make-signoff-3's one slew miss:

- A link to lanes 1 to 3 with a guide below M7 running north or south in a side channel
  now gets a straight guide whatever its length; before, only links whose guides were over
  1.5 times their half-perimeter did, and make-signoff-3's last route sent one such link
  137 um up the east side channel on M3 (342.4 ps of slew at SS).

.. csv-table::
   :header-rows: 1

   "figure", "release 1.0 (top-route-13)", "top-route-12", "top-route-18", "make-signoff-3 (top-route-20)", "make-signoff-4 (top-route-22)", "make-signoff-5 (top-route-23)", "its route fix (top-route-24)", "make-signoff-6 (top-route-26)", "its route fix of dd3c1f6 (top-route-27)", "make-signoff-7 (top-route-28)"
   "slew over 320 ps at SS", "59 pins, worst 0.90 ns", "16 pins, worst 0.42 ns", "none, worst 0.288 ns", "1 pin, 0.342 ns", "none, worst 0.286 ns", "3 pins, worst 0.446 ns", "none, worst 0.315 ns", "none, worst 0.291 ns", "none, worst 0.291 ns", "none, worst 0.315 ns"
   "capacitance", "1 pin over", "none over", "none over", "none over", "none over", "none over", "none over", "none over", "none over", "none over"
   "shorts and routing rules", "none", "none", "none", "none", "none", "1 short, 4 markers", "none", "none", "none", "none"
   "clock slew at TT (60 ps)", "77.2 ps on 11 pins", "48.3 ps", "39.8 ps", "39.5 ps", "37.5 ps", "42.8 ps", "42.8 ps", "44.1 ps", "44.1 ps", "49.4 ps"
   "hold at FF", "+5.5 ps", "-0.35 ps on one scan path", "+2.1 ps", "+2.9 ps", "+3.4 ps", "+1.9 ps", "+2.3 ps", "+2.6 ps", "+2.6 ps", "+1.5 ps"
   "setup at SS", "+168.1 ps", "+168.5 ps", "+169.9 ps", "+168.4 ps", "+168.5 ps", "+136.4 ps", "+136.4 ps", "+140.9 ps", "+140.9 ps", "+133.2 ps"
   "clk_core skew across the hierarchy (100 ps)", "105.0 ps", "101.0 ps", "91.6 ps", "88.0 ps", "88.3 ps", "105.5 ps", "105.5 ps", "100.9 ps", "90.3 ps", "97.9 ps"
   "crossing skew, lane and top divider (100 ps)", "91.2 ps", "88.8 ps", "80.9 ps", "84.0 ps", "82.9 ps", "73.1 ps", "73.1 ps", "66.0 ps", "51.7 ps", "62.9 ps"
   "flat hold at FF, func and shift", "0.0 and -0.8 ps", "-1.2 and -5.8 ps", "0.0 and 0.0 ps (inside a lane, as in the release)", "0.0 and 0.0 ps", "0.0 and 0.0 ps", "0.0 and 0.0 ps", "0.0 and 0.0 ps", "0.0 and 0.0 ps", "0.0 and 0.0 ps", "0.0 and 0.0 ps"
   "sign-off of the top", "OPEN (ir, clocks, electrical, record)", "OPEN (ir, slack, electrical, record)", "OPEN (ir, record), 28 checks pass", "FAIL (electrical, record; ir open), 27 checks pass", "OPEN (ir), 28 checks pass", "FAIL (electrical, routing, lvs; ir open), 25 checks pass", "OPEN (ir), 28 checks pass", "OPEN (ir), 28 checks pass", "OPEN (ir), 29 checks pass", "OPEN (ir), 28 checks pass"


Commit 6851cf6 (make_signoff_5.rst), from make-signoff-5's top:

- After the post-route repair's last route, the nets over the slew limit at SS and the
  nets that its detailed router left in a violation are routed again alone, around the
  wires in place (``flow/ct_top/route_fix.tcl``, ``make top-route-fix``). A two-pin net
  between cells gets a straight guide on M7, and a link to a repeater in a side channel a
  guide through the gap above its lane and the channel. The flow stops if a violation or
  a slew miss is left.

Commit dd3c1f6 (make_signoff_6.rst), from the clk_core skew of make-signoff-5 and
make-signoff-6:

- The route fix also measures each lane with its delay buffers all made SLVT. A lane
  whose latest register still lies more than 85 ps after the top's earliest clk_core
  register loses the delay buffer that drives its pin; its other delay buffers go back to
  RVT, the net to the pin is routed again, and the threshold voltage step after the route
  fix makes them faster only as far as the lane needs. It took one buffer from u_lane1 on
  make-signoff-6's top (95.0 ps of 85 estimated, 100.9 ps flat) and one each from u_lane1
  and u_lane3 on make-signoff-5's (99.5 and 86.8 ps estimated, 105.5 ps flat).

.. image:: ct_top_route_18.png
   :width: 420
   :alt: ct_top of top-route-18, on the flow of 1183884: the links to lanes 1 to 3 in straight M7 columns over the lanes

Excerpts: top_route_18_signoff.txt (sign-off) and top_route_18_flat.txt (flat
timing and the clock figures across the hierarchy).
