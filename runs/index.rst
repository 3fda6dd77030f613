Runs
====

Each run below took one level of Penghu-CT through the ORFS flow of this
repository. Timing figures are from ``make placed-timing`` on ``3_place.odb``,
with ideal clocks, parasitics estimated from the placement, the scan flops in
place, 5% derates and the specified uncertainty. WNS and TNS are the worst
setup figures of any clock group in mode func at SS, and hold is the worst
hold slack in mode func at FF, all in ps. Before routing, the overflow column
gives the final overflow of global placement. Utilization counts macros and
lanes as used area.

=============== ======= ============= ======= ========== ====== ======== ===== =========== ======= =====
Run             Level   Stage reached WNS     TNS        Hold   Overflow DRC   Cell area   Cells   Util.
                                                                               (um2)
=============== ======= ============= ======= ========== ====== ======== ===== =========== ======= =====
lane-place-1    ct_lane 3_place       +127.6  0          -16.4  0.0978   n/a   3,739.9     25,850  57.5%
lane-place-2    ct_lane 3_place       +129.4  0          -16.4  n/a      n/a   n/a         n/a     n/a
lane-place-3    ct_lane 3_place       +168.4  0          -14.7  0.0985   n/a   3,821.8     26,089  58.5%
top-floorplan-1 ct_top  2_4 (failed)  n/a     n/a        n/a    n/a      n/a   n/a         n/a     n/a
top-place-1     ct_top  3_place       -206.1  -18,651.1  -8.3   0.0992   n/a   5,950.9     41,693  83.9%
top-place-2     ct_top  3_place       +229.2  0          -9.7   0.0984   n/a   6,034.6     41,619  84.1%
lane-place-4    ct_lane 3_place       +114.2  0          -14.7  0.0996   n/a   3,821.8     26,135  56.3%
top-place-3     ct_top  3_place       +181.7  0          -0.5   0.0977   n/a   4,535.8     32,882  81.1%
top-place-4     ct_top  3_place       +182.4  0          -0.5   0.0977   n/a   4,537.5     32,887  81.1%
lane-cts-1      ct_lane 4_cts         +10.7   0          -168.1 n/a      n/a   n/a         28,799  n/a
lane-route-1    ct_lane 6_final       +4.6    0          +2.6   0        0     4,226.3     30,760  60.9%
top-cts-1       ct_top  4_cts         +24.8   0          -77.3  n/a      n/a   4,680.3     33,758  81.4%
top-route-1     ct_top  5_1 (failed)  n/a     n/a        n/a    23,019   n/a   4,680.3     33,758  81.4%
lane-cts-2      ct_lane 4_cts         +54.9   0          +6.6   n/a      n/a   n/a         27,100  n/a
lane-route-2    ct_lane 6_final       +11.6   0          +5.6   0        0     4,100.1     29,029  59.5%
top-place-5     ct_top  3_place       n/a     n/a        n/a    n/a      n/a   n/a         n/a     n/a
top-place-6     ct_top  3_place       n/a     n/a        n/a    n/a      n/a   n/a         n/a     n/a
top-place-7     ct_top  3_place       n/a     n/a        n/a    n/a      n/a   n/a         n/a     n/a
top-place-8     ct_top  3_place       n/a     n/a        n/a    n/a      n/a   n/a         n/a     73.6%
lane-route-3    ct_lane 6_final       n/a     n/a        n/a    n/a      n/a   n/a         n/a     56.9%
lane-route-4    ct_lane 6_final       +36.1   0          +3.3   n/a      n/a   n/a         n/a     n/a
lane-route-5    ct_lane 6_final       +9.5    0          +5.1   n/a      1     n/a         n/a     n/a
top-route-2     ct_top  5_1 (lost)    +133.2  0          +9.9   2,294    n/a   n/a         n/a     73.6%
lane-route-6    ct_lane 6_final       +22.3   0          +6.3   0        0     4,129.1     27,570  58.2%
top-place-9     ct_top  3_place       n/a     n/a        n/a    n/a      n/a   n/a         n/a     73.6%
lane-route-7    ct_lane 6_final       +41.9   0          -0.6   0        0     4,133.8     27,627  58.3%
top-route-3     ct_top  6_final       n/a     n/a        n/a    2,192    33    n/a         n/a     n/a
top-route-4     ct_top  6_final       -1288.7 -166,800   -65.5  2,511    0     4,688.6     30,618  74.4%
top-route-5     ct_top  6_final       -499.0  -17,440    -69.1  2,235    0     4,658.8     30,216  74.3%
top-route-6     ct_top  6_final       -440.0  -17,820    -79.4  2,395    0     4,658.8     30,216  74.1%
lane-route-8    ct_lane 6_final       +41.9   0          -0.6   0        0     4,133.8     27,627  58.3%
top-route-8     ct_top  6_final       -440.0  -17,820    -79.4  2,395    0     4,658.8     30,216  74.1%
lane-eco-1      ct_lane 6_final       +40.2   0          +2.4   0        n/a   4,135.7     27,649  58.3%
lane-eco-2      ct_lane 6_final       +37.5   0          +2.9   0        0     4,135.9     27,649  58.3%
top-route-7     ct_top  6_final       -310.4  -8,323     -22.8  2,242    0     5,043.3     34,168  74.8%
lane-route-9    ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-place-10    ct_top  5_1 (probe)   +227.3  0          n/a    200      n/a   n/a         n/a     n/a
top-route-9     ct_top  6_final       +168.5  0          -3.2   255      0     4,874.5     31,859  69.6%
top-route-9b    ct_top  5_1           +165.6  0          -22.4  300      n/a   n/a         n/a     n/a
top-route-10    ct_top  6_final       +168.7  0          +5.8   255      0     4,896.5     31,973  69.6%
lane-route-10   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-13    ct_top  6_final       +168.1  0          +5.5   457      0     4,898.8     31,983  69.6%
top-route-11    ct_top  5_2 (stop)    n/a     n/a        n/a    255      298   n/a         n/a     n/a
top-route-11b   ct_top  5_2 (killed)  n/a     n/a        n/a    255      n/a   n/a         n/a     n/a
top-route-12    ct_top  6_final       +168.5  0          -0.35  260      0     4,880.3     31,832  69.6%
top-route-14    ct_top  6_final       +170.2  0          +1.2   203      0     4,960.8     32,620  69.7%
top-route-15    ct_top  6_final       +169.9  0          -1.5   239      0     4,964.2     32,666  69.7%
top-route-16    ct_top  6_final       +169.9  0          +0.4   239      0     4,964.2     32,666  69.7%
top-route-17    ct_top  6_final       +169.9  0          +1.0   239      0     4,964.2     32,666  69.7%
top-route-18    ct_top  6_final       +169.9  0          +2.05  239      0     4,964.2     32,666  69.7%
top-route-19    ct_top  6_final       +169.7  0          +2.2   n/a      0     4,960.3     32,612  69.7%
lane-route-11   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-20    ct_top  6_final       +168.4  0          +2.9   259      0     4,933.5     32,247  69.7%
top-route-21    ct_top  6_final       +168.0  0          +2.2   259      0     4,933.5     32,247  69.7%
lane-route-12   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-22    ct_top  6_final       +168.5  0          +3.4   259      0     4,933.4     32,250  69.7%
lane-route-13   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-23    ct_top  6_final       +136.4  0          +1.9   291      4     4,929.0     32,210  69.7%
top-route-24    ct_top  6_final       +136.4  0          +2.3   291      0     4,929.0     32,210  69.7%
top-route-25    ct_top  6_final       +136.4  0          +2.3   291      0     4,928.8     32,208  69.7%
lane-route-14   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-26    ct_top  6_final       +140.9  0          +2.6   242      0     4,925.7     32,182  69.7%
top-route-27    ct_top  6_final       +140.9  0          +2.6   242      0     4,925.6     32,181  69.7%
lane-route-15   ct_lane 6_final       +58.2   0          +0.05  0        0     4,155.0     27,933  56.2%
top-route-28    ct_top  6_final       +133.2  0          +1.5   259      0     4,931.7     32,230  69.7%
top-route-29    ct_top  6_final       +133.2  0          +1.5   259      0     4,931.6     32,229  69.7%
=============== ======= ============= ======= ========== ====== ======== ===== =========== ======= =====

=============== ======================================================= ===================
Run             RTL                                                      Record
=============== ======================================================= ===================
lane-place-1    b2d0d24                                                  lane_place_1.rst
lane-place-2    b2d0d24                                                  lane_place_1.rst
lane-place-3    0f66546                                                  lane_place_1.rst
top-floorplan-1 b2d0d24 with uncommitted first versions of ct_top,       top_grid.rst
                ct_wr_arbiter, ct_rd_sequencer and ct_rd_buffer
top-place-1     0f66546                                                  top_place_1.rst
top-place-2     0f66546                                                  top_place_1.rst
lane-place-4    6c0e5c1, with the flow and constraints of its record     top_channels.rst
                uncommitted
top-place-3     6c0e5c1, likewise                                        top_channels.rst
top-place-4     6c0e5c1, likewise                                        top_channels.rst
lane-cts-1      6c0e5c1                                                  lane_route_1.rst
lane-route-1    6c0e5c1                                                  lane_route_1.rst
top-cts-1       6c0e5c1, with the flow of its record uncommitted         top_route_1.rst
top-route-1     6c0e5c1, likewise                                        top_route_1.rst
lane-cts-2      6c0e5c1                                                  lane_route_1.rst
lane-route-2    6c0e5c1                                                  lane_route_1.rst
top-place-5     6c0e5c1, with the flow of its record uncommitted         top_floorplan_2.rst
top-place-6     6c0e5c1, likewise                                        top_floorplan_2.rst
top-place-7     6c0e5c1, likewise                                        top_floorplan_2.rst
top-place-8     6c0e5c1, with the flow of 6521907                        top_floorplan_2.rst
lane-route-3    6c0e5c1, with the flow of fac83dd                        full_pass_2.rst
lane-route-4    6c0e5c1, with the flow of 6521907 uncommitted            full_pass_2.rst
lane-route-5    6c0e5c1, with the flow of 6521907 uncommitted            full_pass_2.rst
top-route-2     6c0e5c1, with the flow of ac67eaa uncommitted            full_pass_2.rst
lane-route-6    6c0e5c1, with the flow of 09e5b12                        full_pass_2.rst
top-place-9     6c0e5c1, with the flow of 09e5b12                        full_pass_2.rst
lane-route-7    6c0e5c1, with the flow of 3f40c33                        full_pass_2.rst
top-route-3     6c0e5c1, with the flow of 09e5b12                        full_pass_2.rst
top-route-4     6c0e5c1, with the flow of 3f40c33, on lane-route-6       full_pass_2.rst
top-route-5     6c0e5c1, with the flow of 3f40c33 and the supply fix     full_pass_2.rst
                of c84c51d in its final stage
top-route-6     6c0e5c1, top-route-5's tree stage routed with the flow   full_pass_2.rst
                of 45e95a8
lane-route-8    6c0e5c1, make signoff on a clean clone of b554e74        closure_1.rst
top-route-8     6c0e5c1, the same make signoff run                       closure_1.rst
lane-eco-1      6c0e5c1, lane-route-7 through flow/eco.tcl before        closure_1.rst
                8f5a704 (database written after extraction)
lane-eco-2      6c0e5c1, lane-route-7 through flow/eco.tcl of 8f5a704    closure_1.rst
top-route-7     6c0e5c1, with the flow of 858ceb2, on lane-route-7's     closure_1.rst
                views and lane-eco-2's GDS
lane-route-9    6c0e5c1, with the flow of 558aff5                        closure_2.rst
top-place-10    6c0e5c1, global route of the new outline on the placed   closure_2.rst
                lane's views, no clock tree
top-route-9     6c0e5c1, with the flow of db449a7, on lane-route-9's     closure_2.rst
                final views and GDS
top-route-9b    6c0e5c1, top-route-9's tree with TOP_CTS_HOLD = 0,       closure_2.rst
                to global routing
top-route-10    6c0e5c1, top-route-9's routed database through the      closure_2.rst
                post-route repair of d8aedc5
lane-route-10   6c0e5c1, make signoff on a clean clone of 92e027f        README (release)
                (make-signoff-2, release 1.0)
top-route-13    6c0e5c1, the same make signoff run                       README (release)
top-route-11    6c0e5c1, top-route-9's global route with the first       top_links_1.rst
                form of the link guides, stopped in detailed routing
top-route-11b   6c0e5c1, the same with the guides of the next commit,    top_links_1.rst
                killed for want of memory in detailed routing
top-route-12    6c0e5c1, top-route-9's repaired tree through the clock   top_links_1.rst
                balance, link guides and post-route repair of the
                commit after release 1.0, on lane-route-9's views
top-route-14    6c0e5c1, top-route-12's filled route through the        top_eco_3.rst
                post-route repair of 730e073 without lane_clock and
                the last sessions
top-route-15    6c0e5c1, the same with lane_clock in its first          top_eco_3.rst
                session and the shift SDC of 730e073
top-route-16    6c0e5c1, top-route-15's last route through hold_vt      top_eco_3.rst
top-route-17    6c0e5c1, top-route-15's last route through the last     top_eco_3.rst
                sessions of 730e073 (lane_clock at 85 ps, hold_vt)
top-route-18    6c0e5c1, the same with hold_vt of 1183884 (the          top_eco_3.rst
                launching register as a candidate)
top-route-19    6c0e5c1, top-route-12's filled route through the whole  this file,
                post-route repair of 6e9ac38 in one run, at eight       below
                threads
lane-route-11   6c0e5c1, make signoff on a clean clone of 6e9ac38       make_signoff_3.rst
                (make-signoff-3)
top-route-20    6c0e5c1, the same make signoff run                      make_signoff_3.rst
top-route-21    6c0e5c1, top-route-20's second repair session through   make_signoff_3.rst
                the last route with the side-channel test of the link
                guides, by hand at eight threads
lane-route-12   6c0e5c1, make signoff on a clean clone of 9a01331       make_signoff_4.rst
                (make-signoff-4)
top-route-22    6c0e5c1, the same make signoff run                      make_signoff_4.rst
lane-route-13   053db78, make signoff on a clean clone of 053db78        make_signoff_5.rst
                (make-signoff-5)
top-route-23    053db78, the same make signoff run                      make_signoff_5.rst
top-route-24    053db78, top-route-23's last route through the route    make_signoff_5.rst
                fix, threshold voltage sessions and finish of
                6851cf6, by hand at eight threads
top-route-25    053db78, top-route-23's last route through the route    make_signoff_6.rst
                fix with the lanes' clock step of dd3c1f6, threshold
                voltage sessions and finish, by hand at eight threads
lane-route-14   053db78, make signoff on a clean clone of 8dbfa78        make_signoff_6.rst
                (make-signoff-6)
top-route-26    053db78, the same make signoff run                      make_signoff_6.rst
top-route-27    053db78, top-route-26's last route through the route    make_signoff_6.rst
                fix of dd3c1f6, threshold voltage sessions and
                finish, by hand at eight threads
lane-route-15   053db78, make signoff on a clean clone of 5f8d61a        make_signoff_7.rst
                (make-signoff-7)
top-route-28    053db78, the same make signoff run                      make_signoff_7.rst
top-route-29    053db78, top-route-28's last route through the route    make_signoff_7.rst
                fix of 5f8d61a with the patch
                route_fix_delay_chain.patch, threshold voltage
                sessions and finish, by hand at six threads
=============== ======================================================= ===================

The pictures ``ct_lane_place.png`` (lane-place-4) and ``ct_top_place.png``
(top-place-4) are generated by ``make layout-images`` with
``scripts/layout_image.py``. Standard cells are blue, and macros and lanes
orange.

The rows from lane-cts-1 on are timed differently. The clock-tree rows give
the flow's own figures after the tree, with parasitics estimated from the
placement (the hold figure of lane-cts-1 is the two divided-clock outputs,
which the SDC of that time timed against the registers' mean arrival). The
routed rows give the figures of a whole ``signoff run`` with extracted
parasitics. They give the overflow of global routing and the
router's violations as DRC, and their cell count and area leave out fill and
include taps. The picture ``ct_lane_final.png`` (lane-route-2) shows the
routed lane's metal from M1 to M6, drawn by ``make lane-final-image``.

top-cts-1 gives the flow's own figures with both corners in one session, the
lanes timed through views written from lane-cts-1's database, and parasitics
estimated from the placement. Its hold is not repaired. top-route-1 stopped in
global routing, and its overflow is the total after 10 rounds.

The lanes at the top are timed through their Liberty views. Flat timing
across the hierarchy (``make flat-timing``) has been run on top-cts-1 with
the lane of lane-route-1 at global route, in both modes. Its figures are in
``top_route_1.rst``.

From lane-route-6 on, every level was built from an empty ``build/`` on one
machine, and the routed rows give the figures of a whole ``signoff run``
(setup at SS and hold at FF in mode func, TNS in ps, DRC as the router's
violations). top-route-3 had no sign-off run, and its DRC is the router's 33 violations
left after 64 rounds. The overflow of the top rows is CUGR's total wire overflow.
The pictures ``ct_lane_final.png`` (lane-eco-2) and ``ct_top_final.png``
(top-route-7) are drawn from the final GDS by ``make lane-final-image`` and
``make top-final-image``.

lane-route-8 and top-route-8 are the two levels of make-signoff-1, one
``make signoff`` from a clean clone. lane-eco-1's DRC is left blank: its
router ended with no violation, but sign-off's routing check found the
router's patches missing (``closure_1.rst``).

lane-route-9 and top-route-9 were built from an empty work folder by their make targets,
stage by stage, at eight threads. top-place-10 is a global route of the new outline's
placement on the placed lane's views, with ideal clocks, and top-route-9b stopped after its
repairs at global routing; their figures are the flow's own, at SS for setup and FF for
hold, and their overflow is CUGR's at the end of the stage. The pictures
``ct_lane_final.png`` (lane-route-9) and ``ct_top_final.png`` (top-route-10) are drawn from
the final GDS.

lane-route-10 and top-route-13 are the two levels of make-signoff-2, one ``make signoff``
from a clean clone of 92e027f with an empty build folder at eight threads, which is
release 1.0. The lane came out identical to lane-route-9, netlist and views byte for byte.
The top differs from top-route-10 from the repairs after global routing on (overflow 457
against 255 at the end of that stage), and its routed figures are its own. The pictures
``ct_lane_final.png`` and ``ct_top_final.png`` are drawn from make-signoff-2's GDS.

top-route-11, 11b and 12 were built by hand, at seven, six and four threads, on the flow
that follows release 1.0. top-route-11's DRC is the router's count when it was stopped.
top-route-14 to 18 were built by hand, at eight threads (top-route-15's repair at six), on
the flow of 730e073, the steps towards it and 1183884; their overflow is
CUGR's at the post-route repair's own global route. The picture ``ct_top_route_18.png`` is
drawn from top-route-18's GDS by ``scripts/routed_image.py``.

top-route-19 was built by hand at eight threads from top-route-12's filled route through
``make top-eco`` and ``make top-finish`` of 6e9ac38, the committed post-route repair in one
run. Its whole ``signoff run`` gave SIGNOFF OPEN with 28 checks passed (ir and record
open), hold +2.2 ps at FF in both modes, clock slew 40.1 ps at TT, 377,627 um of wire and
191.2 mW; flat timing gave setup +100.8 ps in func and hold 0.0 ps in both modes at FF,
and the clock figures across the hierarchy clk_core skew 91.6 ps, clk_core insertion 568.0
ps and cfg_clk skew 68.7 ps. Its build folder was lost with the machine before its overflow
was read or its excerpts were copied into runs/, so its overflow is given as n/a and the
figures here are the only record.

lane-route-11 and top-route-20 are the two levels of make-signoff-3, one ``make signoff``
from a clean clone of 6e9ac38 with an empty build folder at eight threads. The lane came
out identical to lane-route-9 and lane-route-10. The top's overflow is CUGR's at the
post-route repair's own global route. The picture ``ct_top_final.png`` is drawn from
make-signoff-3's GDS; ``ct_lane_final.png`` drawn from it is unchanged.

top-route-21 was built by hand after make-signoff-3 on a copy of its top: the post-route
repair's last route and the sessions after it, and the finish, with the link guides' side-channel
test. Its hold and setup are sign-off's; its placed cells and cell area, as sign-off counts them, equal
top-route-20's (runs/make_signoff_3.rst). On top-route-18, ``signoff run --only ir`` with signoff
1.6d read the same 2.3739% VDD and 2.1951% VSS at u_lane3 as before.

lane-route-12 and top-route-22 are the two levels of make-signoff-4, one ``make signoff``
from a clean clone of 9a01331 (the flow of 44a5128) with an empty build folder at eight
threads. The lane's database is byte for byte lane-route-11's. The top's overflow is again
CUGR's at the post-route repair's own global route.

lane-route-13 and top-route-23 are the two levels of make-signoff-5, one ``make signoff``
from a clean clone of 053db78 with an empty build folder at eight threads. The lane's
record row and routed picture are those of lane-route-12. top-route-23's DRC column counts
sign-off's routing markers of its one short; the overflow is CUGR's at the post-route
repair's own global route. top-route-24 is top-route-23 after the route fix of 6851cf6,
which routed four nets again.

top-route-25 is top-route-23 after the route fix of dd3c1f6, which also took one delay
buffer from the clock branches of u_lane1 and u_lane3. lane-route-14 and top-route-26 are
the two levels of make-signoff-6, one ``make signoff`` from a clean clone of 8dbfa78 with
an empty build folder at eight threads. The lane's database is byte for byte
lane-route-13's; the top's differs from top-route-23's from the clock balance's database
on. top-route-27 is top-route-26 after the route fix of dd3c1f6, which took one delay
buffer from u_lane1's branch.

lane-route-15 and top-route-28 are the two levels of make-signoff-7, one ``make signoff``
from a clean clone of 5f8d61a with an empty build folder at eight threads. The lane's
record row and routed picture are those of lane-route-14. The top's overflow is CUGR's at
the post-route repair's own global route. top-route-29 is top-route-28 after the route
fix with ``patches/route_fix_delay_chain.patch``, which took two delay buffers from
u_lane1's branch; the picture ``ct_top_final.png`` is drawn from top-route-28's GDS.
