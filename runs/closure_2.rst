Second closure pass: new outline and clock budget
=================================================

The outline of both levels was set again at RTL freeze, the lane from its routed area and
the top's strip from its measured demand (``top_strip_demand.rst``), and the top's clock
tree was built to the latency budget of the specification's section Clock tree. The lane
was rebuilt from synthesis as lane-route-9 and the top on its final views as
top-route-9, every stage by its make target at eight threads, on the flow of the commits
named below.

Lane
----

The lane was widened from 242.0 to 252.0 um at its 142 rows, and its SDC took the
divided-clock loop latency from lane-eco-2's extracted loop (60 ps SS, 41 ps TT, 30 ps FF,
in place of 34, 25 and 16 ps). lane-route-9 is ``make lane-place lane-views``,
``make lane-final`` (route, the post-route repair of ``flow/eco.tcl`` and the final stage)
and ``make lane-final-views`` from an empty work folder, on the flow of 558aff5.

======================================  ==============  ==============
figure                                  lane-eco-2      lane-route-9
======================================  ==============  ==============
outline                                 242.0 x 38.34   252.0 x 38.34
die area (sign-off)                     9,278 um²       9,662 um²
utilization, placed / routed            54.3% / 58.3%   52.2% / 56.2%
cells placed (sign-off)                 27,649          27,933
setup, SS, func (sign-off)              +37.5 ps        +58.2 ps
hold, FF, both modes (sign-off)         +2.9 ps         +0.05 ps
static drop (sign-off)                  0.79%           0.39%
clk_core insertion / skew, SS           320.4 / 74.8    307.9 / 59.6
clk_half / clk_qtr insertion, SS        273.0 / 227.8   270.2 / 235.1
crossing skew, SS / FF                  59.9 / 51.9     57.2 / 50.0
loop latency error, SS (half / qtr)     25.8 / 25.3     0.1 / 1.0
SLVT share                              23.6%           23.4%
======================================  ==============  ==============

The whole sign-off run of lane-route-9 ends in SIGNOFF PASS with 28 checks and wrote the
lane's row of ``signoff.csv`` (sign-off folder ``lane-route-9-record``). The insertion,
skew, crossing and loop figures are from ``make lane-clock-report``, the utilization and
SLVT share from ``scripts/check_floorplan.tcl``. The loop latency error is the new figure
of the lane clock report: the SDC's source latency on the ``_i`` pins against the gate's
own arrival, within 2 ps. On lane-eco-2 with the old SDC it reads 25.8 ps and fails.

The hold margin is thin. The worst hold path at FF is a scan shift inside ``u_stage1``
(``push_data[88]`` QN to ``push_data[86]`` SI, 0.05 ps), whose capture leaf has 55 ps of
slew on 26 fF. The post-route repair had a hold margin of 5 ps and ended at 0.0 ps in its
own session, with both corners loaded. Flat timing across the hierarchy, where hold inside
a block read 4 to 6 ps worse than alone in earlier runs, decides whether it holds at the
top.

Top clock tree
--------------

The step after the tree now matches the four lane pins one by one before the three groups
of the clk_core family are moved to one target. On placement's estimate it put the pins at
223.7 to 235.3 ps and the target at 488.2 ps. The new step ``flow/ct_top/clock_balance.tcl``
measures the same groups on a global route of its own after the tree stage's repairs::

   [INFO FLW-0083] global route: core 487.8 ps, clk_half 509.0 ps, lanes 424.1 420.5 439.8 442.7
   [INFO FLW-0085] target arrival 487.8 ps
   [INFO FLW-0086] divider gates: removed 1 delay buffers
   [INFO FLW-0087] u_lane0: added 2 delay buffers

Placement's estimate had put the lanes 46 to 67 ps later than the global route, after the
tree builder's own estimate. The step removed one buffer (26.2 ps) from the divider gates'
chain and added two to three to each lane's pin.

Two versions of the step failed before this one and are kept here:

- Balancing after the global route stage, on its stored routes, read the top's clk_half
  registers at 400.6 ps. A global route in the same session then read 560.4 ps for the
  same tree with two more buffers, and the routes of 1,001 pins were missing from the
  stored ones. The stored routes are not a sound basis for the tree, so the step routes
  the level itself.
- A second balancing pass with a second ``global_route`` in the same session counted every
  wire twice (19.6 against 10.6 m of wire) and ended with 54,956 tracks of overflow and
  GRT-0076. The step therefore measures once, edits once, and leaves the routing of its
  edits to the global route stage.

Top floorplan and global route
------------------------------

A global route of the new outline's placement on the placed lane's views (top-place-10,
no clock tree) reached 200 tracks of overflow against top-route-7's 2,242, with setup
+227.3 ps at ideal clocks. The tree stage of that probe is not usable, because the placed
lane's view has no clock tree (its clk_core pin carried 8.8 ns of arrival).

top-route-9
-----------

top-route-9 is the top on lane-route-9's final views and GDS, through ``make top-synth``,
``top-floorplan``, ``top-place``, ``top-cts``, ``top-repair``, ``top-grt``, ``top-route``
and ``top-finish``, on the flow of db449a7. The strip was routed at 39.1% utilization, and
global routing ended at 295 tracks of overflow, 255 after its repairs, against
top-route-7's 2,242. Setup held through every stage:

=============================================  ==============  ==============
figure                                         top-route-7     top-route-9
=============================================  ==============  ==============
setup, SS, at global route (flow's estimate)   -740.7 ps       +193.2 ps
setup, SS, routed before the repair            -82 ps          +168.6 ps
setup, SS, func (sign-off)                     -310.4 ps       +168.5 ps
hold, FF, both modes (sign-off)                -22.8 ps        -3.2 ps
slew / capacitance misses at SS (sign-off)     222 / 2         101 / 3
clock pin slew at TT (sign-off)                pass            77.1 ps, 14 pins
static drop (sign-off)                         1.918%          2.374%
top's drop at the lane pins (own check)        0.638%          0.655%
cells placed (sign-off)                        34,168          31,859
hold buffers, tree stage / global route        n/a / 3,263     2,653 / 5
crossing, core to divided (flat, SS)           117.9 ps        60.3 ps
crossing, lane to top divider (flat, SS)       138.9 ps        95.3 ps
clk_core skew across the hierarchy (SS)        102.2 ps        105.8 ps
=============================================  ==============  ==============

The whole sign-off run (folder ``top-route-9``) ends in SIGNOFF FAIL with 25 checks
passing, goals among them (66,034 um² and 1.170:1)::

   fail hold/func/FF: -0.003206 ns (at least 0), u_rd_buffer/send_beat[0][1]$_SDFFCE_PN0P_/QN
        to u_rd_buffer/g_bank[0].g_slice[1].u_sram/u_macro/raddr_in[1]; 5 of 14269 endpoints miss
   fail slew/func/SS: 101 pins over; worst u_rd_buffer/_3382_/Y 0.9599 ns (at most 0.32)
   fail slew/func/TT: 77.13 ps (at most 60), u_rd_sequencer/fill_data[237]$_DFF_P_/CLK;
        14 of 6196 pins over

The post-route repair found 168 slew misses on the routed level and fixed them (69 cells
resized, 32 buffers), and its full route of the level lengthened other nets, which sign-off
then found over the limit, among them nets of ``u_rd_buffer`` that were not on the first
list. The test enables of the divider gates kept 0.78 ns of slew: test_mode is held by
case analysis in mode func, which keeps the repair off its net, and the gates are
dont_touch.

The own scripts pass on top-route-9 with lane-route-9 except clk_core skew across the
hierarchy (105.8 ps of 100, ``make hier-clock-report``) and the FF hold misses of flat
timing (-3.2 ps in func, -7.4 ps in shift at the top). ``make final-checks``, both
crossing-skew reports, the lane clock report, scan flush, the four-state reset simulation,
the divider phase simulation on the joined final netlists and ``make lane-pin-drop``
(0.655%) pass.

top-route-9b took the same tree without hold repair in the tree stage. At global routing
its hold repair added 230 buffers and left -22.4 ps at FF in func and -21.5 ps in shift,
against top-route-9's -3.9 and -8.0 ps with 2,653 buffers from the tree stage and 5 after
it. It was not routed, and the flow keeps hold repair in the tree stage.

Not run on top-route-9: ``make final-timing``, ``make handoff`` and ``handoff-check``, and
``make signoff`` from a clean checkout.

``make strip-demand`` on top-route-9's routed database (folder ``build/strip_demand_r9``)
measured the new strip with the same classes as ``top_strip_demand.rst``. Of 6,420 nets
with every pin in the strip, 162 are routed over twice their half-perimeter (677 in
top-route-7) and none leaves the strip (17). M4 is 21.9% used under the macros (36.1%)
and M6 18.9%, and the worst 10 um column under the macros is at 37.7% on M4 and 39.5% on
M6 (71% and 69% in top-route-7's global routes).

top-route-10
------------

top-route-10 is top-route-9's routed and filled database (``5_3_fillcell.odb``) through
the post-route repair of d8aedc5 and the final stage, in a copy of its work folder. The
repair's margins went from 5% to 20% on slew and capacitance and from 5 to 8 ps on hold,
and its slew repair now sees test_mode, scan_en and the divider gates, which case analysis
and dont_touch had kept from it. The first try stopped on the gates::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clk_div/u_half_gate/u_gate/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

so the gates' dont_touch is lifted for the slew repair alone. The repair then found 256
nets at the wider margin, resized 113 cells, inserted 103 buffers on 147 nets and 97 hold
buffers, and routed the level again with no router violation.

=============================================  ==============  ==============
figure (sign-off)                              top-route-9     top-route-10
=============================================  ==============  ==============
setup, SS, func                                +168.5 ps       +168.7 ps
hold, FF, both modes                           -3.2 ps         +5.8 ps
hold, SS                                       +17.1 ps        +27.7 ps
slew misses at SS / capacitance misses         101 / 3         71 / 1
test enables of the divider gates              0.78 ns         within limit
clock pin slew at TT                           77.1 ps, 14     77.2 ps, 11
cells placed                                   31,859          31,973
=============================================  ==============  ==============

The whole sign-off run (folder ``top-route-10``) ends in SIGNOFF FAIL with 25 checks
passing. Its slack check failed only because the pending list still held top-route-9's
hold row ("nothing fails under the pending row ct_top:slack: remove the row"), which is
now removed. Of the 71 slew misses, 28 are D pins of ``u_wr_arbiter/link_data`` captures
from lanes 1 to 3, at the end of the repeated M7 links over the lanes.

Flat timing on lane-route-9 and top-route-10 meets setup in both modes and hold in mode
func (0.0 ps inside the lanes, +5.2 ps on the links, +5.8 ps at the top). In shift, hold at
FF misses by 6.0 ps at the top on ``u_wr_arbiter/axi_wdata[170]`` to its port, a path that
sign-off's shift run meets. ``make hier-clock-report`` gives clk_core skew 104.7 ps of 100
and the crossing skews 59.7 and 94.0 ps.
