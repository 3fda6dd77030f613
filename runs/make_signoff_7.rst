make-signoff-7: the flow of dd3c1f6 and f88f896 from a clean checkout
=====================================================================

make-signoff-7 is one ``make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` with an
empty HOME, from a clean clone of 5f8d61a beside the folder that holds the locked limits,
and with an empty build folder. 5f8d61a holds the route fix of dd3c1f6, which takes one
delay buffer from a lane that is too late for its SLVT delay buffers, and the one search
for the top's earliest clk_core register of f88f896; the commits after f88f896 up to
5f8d61a change only documents, run records and signoff/pending. Its levels are
lane-route-15 and top-route-28 (runs/index.rst). It ran from 14:26 to 18:58 UTC on
2026-12-28, 272 minutes in all, and ended in make's error because the top's sign-off
step is OPEN, not PASS. From 17:28 the by-hand runs at the end of this record shared
the machine with it.

.. code-block:: text

   step                 result   minutes
   clean                pass     0
   lane-final           pass     53
   lane-final-views     pass     1
   top-synth            pass     1
   top-floorplan        pass     2
   top-place            pass     3
   top-final            pass     114
   signoff-ct_lane      pass     11
   signoff-ct_top       open     24
   final-checks         pass     0
   final-timing         pass     6
   lane-clock-report    pass     1
   flat-timing          pass     18
   hier-clock-report    pass     8
   lane-crossing-report pass     2
   top-crossing-report  pass     13
   scan-flush           pass     2
   reset-xprop          pass     1
   divider-phase-final  pass     1
   handoff              pass     5
   handoff-check        pass     0
   total                         272

.. code-block:: text

   SIGNOFF PASS ct_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ct_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every step passes; the top's sign-off run is OPEN on its ir ``tool:`` row alone. The
lane's record row in runs/signoff.csv is unchanged; the top's row is this run's.

The lanes' clock
----------------

The post-route repair's first session left the lanes at 79.7 to 91.1 ps of the 85 ps
estimate, u_lane1 over it with its three delay buffers already SLVT:

.. code-block:: text

   u_lane0: clk_core pin 282.7 to 252.0 ps by 3 threshold voltage steps on 2 delay buffers; latest register 559.9 ps, 79.7 ps after the top's earliest clk_core register
   u_lane1: clk_core pin 267.3 to 263.4 ps by 1 threshold voltage steps on 3 delay buffers; latest register 571.3 ps, 91.1 ps after the top's earliest clk_core register
   u_lane2: clk_core pin 255.3 to 255.3 ps by 0 threshold voltage steps on 3 delay buffers; latest register 563.2 ps, 83.0 ps after the top's earliest clk_core register
   u_lane3: clk_core pin 258.1 to 253.0 ps by 1 threshold voltage steps on 3 delay buffers; latest register 560.9 ps, 80.7 ps after the top's earliest clk_core register

After the last route every lane lay 97.1 to 113.8 ps after the top's earliest clk_core
register even with all its delay buffers in SLVT, so the route fix took one delay buffer
from each lane. It also routed again the write valid that the last route left in a
violation, as in make-signoff-5 and make-signoff-6:

.. code-block:: text

   route fix: 0 nets over the slew limit (), 1 nets in a violation (wr_link_valid\[3\])
   route fix: u_lane0's latest register 102.5 ps after the top's earliest clk_core register, 97.2 ps with its 2 delay buffers in SLVT; clock_delay_balance_u_lane0_0_1 removed, clock_delay_balance_u_lane0_0_0 in RVT, clock_delay_balance_u_lane0_0_0_net routed again to its pin
   route fix: u_lane1's latest register 113.8 ps after the top's earliest clk_core register, 113.8 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane1_0_2 removed, clock_delay_balance_u_lane1_0_0, clock_delay_balance_u_lane1_0_1 in RVT, clock_delay_balance_u_lane1_0_1_net routed again to its pin
   route fix: u_lane2's latest register 106.3 ps after the top's earliest clk_core register, 97.1 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane2_0_1 removed, clock_delay_lane_u_lane2_0, clock_delay_balance_u_lane2_0_0 in RVT, clock_delay_balance_u_lane2_0_0_net routed again to its pin
   route fix: u_lane3's latest register 105.9 ps after the top's earliest clk_core register, 102.0 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane3_0_1 removed, clock_delay_lane_u_lane3_0, clock_delay_balance_u_lane3_0_0 in RVT, clock_delay_balance_u_lane3_0_0_net routed again to its pin
   route fix: 0 nets given straight guides, 1 links guided in the channels
   route fix: u_lane0's latest register now 100.7 ps after the top's earliest clk_core register
   route fix: u_lane1's latest register now 127.6 ps after the top's earliest clk_core register
   route fix: u_lane2's latest register now 85.7 ps after the top's earliest clk_core register
   route fix: u_lane3's latest register now 101.5 ps after the top's earliest clk_core register
   route fix: 5 nets routed again, none over the slew limit, no violation
   u_lane0: clk_core pin 274.8 to 258.4 ps by 1 threshold voltage steps on 1 delay buffers; latest register 566.3 ps, 84.3 ps after the top's earliest clk_core register
   u_lane1: clk_core pin 301.8 to 266.2 ps by 4 threshold voltage steps on 2 delay buffers; latest register 574.1 ps, 92.0 ps after the top's earliest clk_core register
   u_lane2: clk_core pin 259.8 to 254.5 ps by 1 threshold voltage steps on 2 delay buffers; latest register 562.4 ps, 80.4 ps after the top's earliest clk_core register
   u_lane3: clk_core pin 275.7 to 254.4 ps by 3 threshold voltage steps on 2 delay buffers; latest register 562.3 ps, 80.2 ps after the top's earliest clk_core register

u_lane1 ended at 92.0 ps of the 85 ps estimate with its two remaining delay buffers in
SLVT: the one buffer that the route fix takes was not enough for it. Flat timing read
its stage-1 macro 97.9 ps after the top's earliest clk_core register, inside the 100 ps
limit by 2.1 ps:

.. code-block:: text

   FIGURE skew_clk_core                          97.9    100 PASS u_reset_ctrl/phase[0]$_DFF_P_/CLK u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE skew_cfg_clk                           53.4    100 PASS u_ring_node/ring_out_data[3]$_DFF_P_/CLK u_lane0/u_regs/u_counter_sync/stage[25]$_DFF_P_/CLK
   FIGURE insertion_clk_core                    571.1    600 PASS clk_core u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE crossing_core_divided                  59.8     80 PASS u_lane0/u_burst_fifo/entry[0][21]$_DFFE_PP_/CLK u_lane0/u_wr_link_tx/wr_link_data[21]$_DFF_P_/CLK
   FIGURE crossing_dividers                      62.9    100 PASS u_rd_buffer/rd_link_data[393]$_DFF_P_/CLK u_lane1/u_rd_link_rx/link_data[137]$_DFF_P_/CLK

Flat timing is met in both modes and its negative case fails as it must:

.. code-block:: text

   flat timing func setup at slow: worst 131.2 ps
   flat timing func hold at fast: worst 0.0 ps
   flat timing shift setup at slow: worst 4590.0 ps
   flat timing shift hold at fast: worst 0.0 ps
   negative case, as it must: FAIL flat timing: func hold at fast: worst slack -41.9524 ps is negative

================================  ==========================
figure                            top-route-28
================================  ==========================
slew at SS (320 ps)               none over, worst 314.6 ps
capacitance                       none over
shorts and routing rules          none
setup at SS                       +133.2 ps
hold at FF                        +1.5 ps
hold at SS                        +12.9 ps
clock slew at TT (60 ps)          49.4 ps
placed cells                      32,230
cell area                         4,931.7 um2
wire length                       382,950 um
power                             191.24 mW
static drop (solver, tool row)    2.37% VDD, 2.20% VSS
top's drop at the lane pins       0.655% of 1% (``make lane-pin-drop``)
flat setup, func at SS            +131.2 ps
flat hold at FF, func and shift   0.0 and 0.0 ps
clk_core skew, hierarchy (100)    97.9 ps
cfg_clk skew, hierarchy (100)     53.4 ps
crossing skew, dividers (100)     62.9 ps
utilization, SLVT share           69.7%, 9.9%
================================  ==========================

The top's overflow at the post-route repair's own global route is 259, CUGR's total wire
overflow. The lane's figures are those of make-signoff-6: setup +58.2 ps and hold
+0.05 ps, 56.2% routed, SLVT 23.4%, skew 59.6 ps inside the lane. The picture
``runs/ct_top_final.png`` is drawn from top-route-28's GDS.

The route fix taking delay buffers down the chain (top-route-29)
----------------------------------------------------------------

The route fix of dd3c1f6 takes at most one delay buffer from a lane. The patch
``patches/route_fix_delay_chain.patch`` makes it take delay buffers from the pin back,
each counted at its own delay in SLVT, until the estimate lies within 85 ps or one delay
buffer is left. On a copy of make-signoff-7's top, from the database before its route
fix, ``make top-route-fix`` with the patch in a clone of 2b5cc6f was run by hand at six
threads, then ``make top-eco-vt`` and ``make top-finish``, and the top steps of ``make
signoff`` (top-route-29):

.. code-block:: text

   route fix: u_lane1's latest register 113.8 ps after the top's earliest clk_core register, 113.8 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane1_0_2, clock_delay_balance_u_lane1_0_1 removed (63.5 ps estimated in SLVT), clock_delay_balance_u_lane1_0_0 in RVT, clock_delay_balance_u_lane1_0_0_net routed again to its pin
   route fix: u_lane1's latest register now 93.7 ps after the top's earliest clk_core register
   u_lane1: clk_core pin 267.9 to 252.6 ps by 1 threshold voltage steps on 1 delay buffers; latest register 560.5 ps, 78.4 ps after the top's earliest clk_core register
   FIGURE skew_clk_core                          91.8    100 PASS u_reset_ctrl/phase[0]$_DFF_P_/CLK u_lane0/u_stage1/u_bank0/u_macro/rclk

The other three lanes took the same single buffer as in make-signoff-7 and came out at
the same figures. The patch's estimate counts each removed buffer at its whole delay in
SLVT, but the driver before it then drives the longer net. In make-signoff-7, u_lane1's
first buffer gained 21.8 ps (113.8 to 92.0 ps in SLVT), where the patch counted its two
buffers at 50.3 ps together, so its estimate is likely optimistic by a few ps a buffer;
the lanes were not measured again in SLVT after the patch's route. Flat timing, the clock figures
across the hierarchy, the final checks, timing per mode and corner, the lane clock and
both crossing-skew reports, the scan flush, the reset simulation and the divider phase
simulation passed on top-route-29. Its whole sign-off run, at six jobs without
``--record``, ran after the lane's sign-off run of make-signoff-7 had been copied into its
build folder (a first run without it failed on levels and record, since it then counted
the lanes with no power of their own):

.. code-block:: text

   SIGNOFF OPEN ct_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup +133.2 ps at SS, hold +1.5 ps at FF and the worst slew, 314.6 ps at SS, are those
of top-route-28. ``make handoff`` and ``make handoff-check``, run again after that
sign-off run, pass; the first check had run while the sign-off run was rewriting its
folder, and failed for want of its report. Excerpt: ``top_route_29_signoff.txt``.

The patch is not in the flow, so that the flow on main is the flow of make-signoff-7; it
applies to ``flow/ct_top/route_fix.tcl`` of 5f8d61a with ``git apply``.
