Second full pass to GDS at both levels
======================================

These runs take both levels from the second floorplan (the 242 x 38.34 um
lane, the 267.92 x 222.48 um die of ``top_floorplan_2.rst``) through the
clock tree, repair, routing and GDS, and through a whole ``signoff run`` in
both modes. ORFS ran on the thread counts given with each run, sign-off on
five or six.

lane-route-3 to lane-route-5 and top-route-2 ran on an earlier build machine.
Their databases were lost with it before they were recorded, so only the
figures that were read from their logs at the time are given, and nothing
else about them was checked afterwards. lane-route-6, lane-route-7,
top-place-9 and top-route-3 were built from a clean checkout on one machine
(``build/`` empty), at the commits given in ``index.rst``.

Lane: port buffers, clock leaves and the macros' clock pins
-----------------------------------------------------------

**lane-route-3** was the first routed lane of 142 rows with a buffer on every
output port that meets logic (``flow/port_buffers.tcl``). That script kept the
port's net name on the logic side of the new buffer, and the written netlist
joined the buffer's input to its output; sign-off failed structure, equiv,
rtl, gatesim, power and ir on the two loops through ``clk_half_o`` and
``clk_qtr_o`` (``top_floorplan_2.rst``). Its routed utilization was 56.9%.

**lane-route-4** had the port keep its net. The script then also pulled every
port buffer to its port, which the top needs (its side channels are soft
blocked). In the lane that left the flop behind each buffer driving the whole
wire to the north edge: sign-off failed electrical on 11 port-buffer inputs
(0.39 ns of slew against 0.32 ns at SS). Everything else but the record
passed, clocks included (clock-pin slew 58.8 ps at TT). Setup +36.1 ps, hold
+3.3 ps, IR drop 0.956%, power 37.8 mW.

**lane-route-5** left the lane's port buffers where global placement put them
(``PORT_BUFFERS_AT_PORTS = 0`` in the lane's configuration, 1 at the top). The
flow's final report gave +9.5 ps setup at SS and +5.1 ps hold at FF. Its
sign-off run was stopped with the machine after routing and clocks had
reported: one Corner_Spacing marker on M3, and clock-pin slew of 71.9 ps at TT
on six pins, the clock pins of two macros hung on one clk_core leaf with that
leaf's flops.

Since then ``flow/post_cts.tcl`` gives each macro's pair of clock pins a
BUFx12 of its own (``clock_macro_N``), fed from the parent net of the nearest
register leaf and placed beside that leaf's buffer:

.. code-block:: text

   [INFO FLW-0052] u_stage1/u_bank3/u_macro clock pins on clock_macro_0, fed from clknet_5_15_0_clk_core, 4.3 um from clknet_leaf_99_clk_core
   [INFO FLW-0052] u_stage1/u_bank2/u_macro clock pins on clock_macro_1, fed from clknet_5_15_0_clk_core, 4.2 um from clknet_leaf_97_clk_core

lane-route-6: static drop beside the banks
------------------------------------------

lane-route-6 is the lane rebuilt from a clean checkout at 09e5b12 with
``make lane-place`` and ``make lane-final`` on eight threads (34 minutes from
placement to GDS), its views by ``make lane-final-views``. The flow's final
report (``6_corners.rpt``, 6_final.spef read for each corner) gave:

.. code-block:: text

   slow   setup worst     16.5 total        0.0
   slow   hold  worst     27.1 total        0.0
   fast   setup worst    138.2 total        0.0
   fast   hold  worst      6.3 total        0.0

Its whole sign-off run passed clocks and electrical, whose pending rows were
then removed, and every other check but ir and the record:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 743 s
           fail drop/VDD: 1.18 % (at most 1), 8.26 mV at clkbuf_5_11_0_clk_core (44.712, 18.9)
           fail drop/VSS: 1.1421 % (at most 1), 8 mV at clkload7 (44.55, 18.63)

Only 11 of 63,917 VDD pins in sign-off's voltage map dropped more than 7 mV,
and all of them stand in one row between x = 44.2 and 46.3 um: the west end of
the 12 um channel between banks 2 and 3, where two clk_core BUFx12 sit. The
lane grid's M5 straps within a bank's 1 um halo are cut, so that channel had
a single full-height M5 strap, at x = 49.57 um, and the rails at its west end
were fed from 5.4 um away. The lane grid's M5 offset was moved from 0.3 to
1.128 um, which puts two straps in each channel between banks (45.0 and
50.4 um in the second, read from the new floorplan's database); the M6 straps,
the supply pins and the lane's LEF are unchanged.

lane-route-6's routed utilization is 58.2% (``scripts/check_floorplan.tcl``
on 6_final.odb, fill left out), 0.2 point over the target of 56% within 2,
after 23.7% SLVT and the tree, port and hold buffers.

lane-route-7 is lane-route-6 with the new M5 offset, from its synthesis and
the first three floorplan steps (five threads). Sign-off's drop fell to 0.79%
(VDD) and ir passes. Setup improved to +41.9 ps, but two misses appeared that
lane-route-6 did not have:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 535 s
           fail hold/func/FF: -0.000636 ns (at least 0), bf_data[2] to u_input/pin_data[2]$_DFF_P_/D; 4 of 11357 endpoints miss, by 0.001663 ns in all
   FAIL  electrical   11 of 13 items passed, 534 s
           fail slew/func/SS: 2 pins over; worst u_burst_fifo/entry[0][75]$_DFFE_PP_/SI 0.3291 ns (at most 0.32), u_stage1/push_data[18]$_DFF_P_/SI 0.3255 ns (at most 0.32)

The flow's own final report gave +4.9 ps of hold at FF, so the flow's hold
margin of 10 ps after the tree left 5 ps too little for routing on these
input paths. Both misses want a post-route ECO on the routed database, which
this pass does not have. Its routed utilization is 58.3%.

Top: the read buffer against the north edge
-------------------------------------------

**top-route-3** (``build/ct_top``) is top-place-9, placed on lane-route-6's
views, with its tree and repair on them (12 threads), its global route
(CUGR, overflow 2,192) and detailed routing on ten threads. After 64 rounds
(1 hour 43 minutes) 33 violations were left, all within 0.2 um of the north
edge and all above the read-buffer banks:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:axi_wdata[41]
           bbox = (63.9250, 222.2880) - (64.0670, 222.3120) on Layer M4
   violation type: Short
           srcs: net:axi_wdata[41] inst:u_rd_buffer/g_bank\[1\].g_slice\[0\].u_sram/u_macro

The banks stood flush with the die's north edge, right under the ``axi_*``
pins of their bits. Their own M5 straps reached the edge, M1 to M4 are the
macros' obstruction, and the pins over a strap had no way in. The banks now
stand ``MACRO_NORTH_GAP`` = 1.08 um below the edge (1.104 um on the 0.048 um
grid), inside their 1 um halo, so that band holds no rows and no straps;
``scripts/check_floorplan.tcl`` holds them to that gap.

**top-route-4** (``build/top-r4``) has the gap, on lane-route-6's views and
GDS (five and six threads). CUGR's overflow was 2,511, and detailed routing
ended with no violation after 45 minutes. **top-route-5** (``build/top-r5``)
is the same flow on lane-route-7's views and GDS, the build that ``make
signoff`` repeats: overflow 2,235, no violation after 30 minutes on seven
threads.

The lane's LEF changed with the M5 offset: the M6 supply pins of its top
strap pair are cut where the M5 straps end, so three segments replaced two
at their west end. The top's grid joins those pins by vias placed at the
floorplan, so a top floorplanned on lane-route-6 does not fit lane-route-7,
and top-route-4 is kept on lane-route-6.

Top: the supply pins of late cells
----------------------------------

top-route-4's whole sign-off run failed grid and could not count ir:

.. code-block:: text

   fail pins: 138192 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_0_cfg_clk/VDD, ...

``flow/ct_top/lane_abstract.tcl`` takes the tree stage's database through DEF
and back, and DEF carries no global-connection rules, so ORFS's own
``global_connect`` in the final stage connected nothing. The rules are now
added again by ``flow/supply_connect.tcl``, sourced there, by both levels' grids and as the
top's ``PRE_FINAL_REPORT_TCL``, which fails if any supply pin stays on no net.
top-route-5's final stage was run again with it:

.. code-block:: text

   [INFO FLW-0095] every supply pin on its net

Top: what sign-off and flat timing found
----------------------------------------

top-route-5's whole sign-off run (``signoff run signoff/ct_top.toml -j 6``
on build/top-r5 with lane-route-7's views and GDS, 28 minutes) ended in
SIGNOFF FAIL. drc (0 markers beyond the stock classes), lvs, grid, routing,
macros, power, equiv, rtl, gatesim, corners, parasitics, sdc, constrained and
exceptions pass; they failed only on rows of ``signoff/pending`` under which
nothing failed any more, and those rows are gone. The misses:

============================ ============================================================
Item                         Figure
============================ ============================================================
slack setup, func SS         -499.0 ps, 73 of 14,274 endpoints, u_top_regs to u_wr_arbiter
slack hold, func FF          -69.1 ps, 886 of 14,269 endpoints (-97.3 ps at SS), mostly
                             ``wr_link_*`` captures from the lanes
slack hold, shift FF         -92.2 ps, 1,052 endpoints, the AXI read data captures
electrical slew, SS          2.07 ns against 0.32 ns on 340 pins
electrical capacitance, SS   89 fF against 46 fF on 13 pins
electrical port_buffers      ``scan_in[1]`` meets logic with no buffer
clocks slew, TT              86.1 ps against 60 ps on 44 of 6,196 clock pins
ir                           1.918% (VSS) and 1.695% (VDD) against 1%, at u_lane3
structure                    72 constant AXI outputs and 5 unread AXI inputs not listed
crossings                    the settings handshake, both reset synchronizers and the
                             settings holding register not listed
levels                       lane-route-7's run ends in SIGNOFF FAIL
record                       no row in ``runs/signoff.csv``
============================ ============================================================

The fixed AXI fields, the unread responses and the four crossings are now
listed in ``signoff/ct_top.toml`` with their reasons (the interface's AXI
memory port section; the specification's Enables and settings and Resets
sections), and ``signoff run --only
structure,crossings`` on the same database passed both checks' items
afterwards. Sign-off's figures: 30,216 cells in the top (114,915 at all
levels), 74.3% utilization, 423,766 um of signal wire, power 190.0 mW,
clock latency 489.6 ps and clock skew 125.9 ps.

Flat timing (``make flat-timing``, both final netlists with their SPEF, four
sessions on three threads):

============ ====== ============ ============ ======== ==========
mode, corner region WNS (ps)     TNS (ps)     failing  endpoints
============ ====== ============ ============ ======== ==========
func SS      top    -499.0       -17,366.8    73       11,593
func FF      top    -68.3        -4,498.2     224      11,593
func FF      link   -67.1        -15,673.9    635      2,080
shift FF     lane   -133.7       -32,799.7    448      26,740
shift FF     top    -81.0        -16,375.8    306      378
============ ====== ============ ============ ======== ==========

Every other group and region of the four reports meets timing; the lanes'
own paths in mode func meet setup and hold in flat timing too. ``make
hier-clock-report`` on the same inputs, SS:

.. code-block:: text

   FIGURE insertion_clk_core                    509.0    600 PASS
   FIGURE insertion_clk_half                    616.0    700 PASS
   FIGURE skew_clk_core                          97.5    100 PASS
   FIGURE skew_cfg_clk                           97.0    100 PASS
   FIGURE crossing_core_divided                 124.0     80 FAIL
   FIGURE crossing_dividers                     160.5    100 FAIL

``make final-checks`` passes the top (74.1% of its configured core, SLVT
12.1%, 1,342 buffers and no logic in the channels, strip 51.3%) and misses the
lane's utilization (58.3%). The scan flush passes through all 20 chains of the
top and the four of the lane on their final netlists, and the four-state reset
simulation passes on both; each failed as it must on its planted fault (a cut
reset, a broken chain).

The flow's ``6_corners.rpt`` of the top is not a sign-off figure, for two
reasons. It loads both corners in one session, where the top's divided clocks
take the slow corner's latency up to their divider at the fast corner too: on
top-route-3 it put the capture of a lane-to-top link at 483.9 ps at FF against
366.9 ps in a session with the fast corner alone. And its ``read_spef`` found
only part of the nets: the database that ``flow/ct_top/lane_abstract.tcl``
reads back from DEF names nets such as ``u_wr_arbiter/_02470_`` with a slash
that the SPEF reader takes for hierarchy, and the session printed 1,000
STA-1650 warnings (``net ... not found``) before it stopped counting. Both
figures above come from such sessions. ``make final-timing`` times each level
one mode and corner a session and now fails when a driver that reaches a load
has no parasitics: it passes the lane and fails the top (29,099 unannotated
drivers), so the top's figures here are sign-off's and flat timing's, whose
Verilog netlist takes every net of the SPEF (no STA-1650 warning).

**Setup at the top.** The worst setup paths run from ``u_top_regs`` to
``u_wr_arbiter`` in clk_half through nets that routing made long: ``stride[14]``
carries 121.6 fF in the flow's own SPEF (127 fF in sign-off's), 0.99 ns of
slew at SS, and the path misses by 1.29 ns. After the tree the flow measured
+157 ps on the placement's estimate. The top's configuration skips repair
after global routing (``SKIP_INCREMENTAL_REPAIR``), because that repair would
start the hold repair that the tree stage leaves out, so nothing buffered
these nets once they were routed.

**The top's clk_half tree.** The tree stage balanced the top's clk_half
registers to 499 ps at SS on wires estimated at M5's resistance. Routed, they
arrive between 439 and 616 ps (``make hier-clock-report``), while the lanes'
clk_half registers arrive at 434 to 455 ps. The lane-to-top link captures
therefore miss hold by about 70 ps at FF in sign-off and in flat timing alike,
and the crossing skew between a lane's divider and the top's reads 160.5 ps
against 100. The same shift, about 80 ps at both SS and FF, points at wire
delay that the estimate did not carry.

**Scan shift in flat timing.** With both netlists flat, hold in mode shift
misses by up to 133.7 ps inside the lanes (448 clk_core endpoints at FF). In
shift the lanes' divided clocks are clk_core brought back through the top, and
the lane's SDC models that loop as 16 ps at FF. The lane's own clock report
measures its part of the loop at 30.3 ps at FF and 59.8 ps at SS against the
SDC's 16 and 34 ps; the route through the top comes on top of that.

top-route-6: without the DEF round trip
---------------------------------------

The round trip through DEF was there for a top floorplanned on an older lane
abstract. top-route-5 was floorplanned on the same final lane views that it
was routed on, so the trip only renamed nets. **top-route-6**
(``build/top-r6``) is top-route-5's repaired tree-stage database
(``4_4_repair.odb``, from before the trip) taken straight to global routing,
detailed routing and the final stage on six threads: CUGR's overflow was
2,395, detailed routing ended with no violation, every supply pin was on its
net, and ``make final-timing`` passed its annotation check on both levels.
The top's back end now skips the trip unless ``TOP_LANE_ABSTRACT = 1``
(45e95a8), so top-route-6 is the build that ``make signoff`` repeats.

top-route-6's whole sign-off run (``-j 8``, 26 minutes, on lane-route-7's
views and GDS, with the AXI fields and crossings listed) ended in SIGNOFF
OPEN: every failure is on the pending list, and 24 checks pass, drc (0
markers beyond the stock classes), lvs, equiv, rtl, gatesim, structure,
crossings, grid and power among them. Its misses are those of top-route-5 at
nearly the same figures:

============================ ============================================================
Item                         Figure
============================ ============================================================
slack setup, func SS         -440.0 ps, 87 of 14,274 endpoints, u_top_regs to u_wr_arbiter
slack hold, func FF          -79.4 ps, 846 endpoints (-101.4 ps at SS)
slack hold, shift FF         -98.3 ps, 1,034 endpoints, the AXI read data captures
electrical slew, SS          2.63 ns against 0.32 ns on 376 pins
electrical capacitance, SS   83 fF against 46 fF on 14 pins
electrical port_buffers      ``scan_in[1]`` meets logic with no buffer
clocks slew, TT              81.5 ps against 60 ps on 34 of 6,196 clock pins
ir                           1.918% (VSS) and 1.695% (VDD) against 1%, at u_lane3
levels                       lane-route-7's run ends in SIGNOFF FAIL
record                       no row in ``runs/signoff.csv``
============================ ============================================================

``make final-timing`` on top-route-6 gives, with every loaded net annotated,
func setup -440.0 ps at SS and hold -79.4 ps at FF in clk_half, as sign-off
does. Flat timing on lane-route-7 and top-route-6 (``build/flat_timing_r6``)
gives func SS setup -440.0 ps (top, 87 endpoints) and func FF hold -79.4 ps
(top, 166 endpoints) and -70.5 ps (links, 652 endpoints); in mode shift at FF,
hold misses by -134.0 ps inside the lanes (449 endpoints). ``make
hier-clock-report`` on it: clk_core insertion 509.5 ps, the top's clk_half
633.4 ps, skew across the hierarchy 97.6 ps (clk_core) and 56.6 ps (cfg_clk),
crossing skew 142.5 ps core to divided and 153.2 ps between dividers.
``make final-checks``, the scan flush and the four-state reset simulation
pass on top-route-6 as on top-route-5.

What was not checked
--------------------

The top's 4_cts database was not judged by sign-off, only by the flow. The
lane-route-6 and lane-route-7 sign-off runs were whole; top-route-4's was
whole but ran on lane-route-6 and before the supply fix, and is kept only for
the figures named here. ``make signoff`` as one command has not been run from
a clean checkout; its steps were run one by one as described above.
