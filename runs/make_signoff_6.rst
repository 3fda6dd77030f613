make-signoff-6: the route fix from a clean checkout, and the lanes' clock after it
=================================================================================

make-signoff-6 is one ``make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` with an
empty HOME, from a clean clone of 8dbfa78 beside the folder that holds the locked limits,
and with an empty build folder. 8dbfa78 is make-signoff-5's commit 053db78 with the route
fix of 6851cf6 in the flow (``make top-route-fix`` inside ``top-eco``) and bcb3091's guard
of the flat-timing negative case. Its levels are lane-route-14 and top-route-26
(runs/index.rst). It ran from 01:15 to 06:20 UTC on 2026-12-28, 305 minutes in all, and
ended in make's error for the failed step; nothing else wrote into its clone or build
folder, but the by-hand runs below shared the machine with it, so its minutes are longer
than make-signoff-5's.

.. code-block:: text

   step                 result   minutes
   clean                pass     0
   lane-final           pass     61
   lane-final-views     pass     1
   top-synth            pass     1
   top-floorplan        pass     2
   top-place            pass     3
   top-final            pass     143
   signoff-ct_lane      pass     12
   signoff-ct_top       open     25
   final-checks         pass     0
   final-timing         pass     6
   lane-clock-report    pass     1
   flat-timing          pass     17
   hier-clock-report    fail     5
   lane-crossing-report pass     1
   top-crossing-report  pass     11
   scan-flush           pass     2
   reset-xprop          pass     1
   divider-phase-final  pass     1
   handoff              pass     4
   handoff-check        pass     0
   total                         305

.. code-block:: text

   SIGNOFF PASS ct_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ct_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lane's database came out byte for byte make-signoff-5's, and its record row in
runs/signoff.csv is unchanged. The top's did not: the clock balance's database
(``4_cts.odb``) differs from make-signoff-5's in two bytes, although ``4_4_repair.odb``
before it is the same, and from the global route on the two tops differ. Both runs were
at eight threads, so that step does not repeat exactly; its cause was not looked for.

The route fix found three nets over the slew limit, as make-signoff-5's had (one of them
the same read link's net), and the same write valid in a violation:

.. code-block:: text

   route fix: 3 nets over the slew limit (u_rd_buffer/net5512, u_rd_buffer/net5514, u_rd_buffer/net5542), 1 nets in a violation (wr_link_valid\[3\])
   route fix: 3 nets given straight guides, 1 links guided in the channels
   route fix: 4 nets routed again, none over the slew limit, no violation

Flat timing is met in both modes and its negative case fails as it must:

.. code-block:: text

   flat timing func setup at slow: worst 132.4 ps
   flat timing func hold at fast: worst 0.0 ps
   flat timing shift setup at slow: worst 4592.4 ps
   flat timing shift hold at fast: worst 0.0 ps
   negative case, as it must: FAIL flat timing: func hold at fast: worst slack -41.9524 ps is negative

The one miss is the clk_core skew across the hierarchy:

.. code-block:: text

   FIGURE skew_clk_core                         100.9    100 FAIL u_reset_ctrl/phase[0]$_DFF_P_/CLK u_lane1/u_stage1/u_bank0/u_macro/rclk

The lane_clock step after the route fix left u_lane1 at 95.0 ps of its 85 ps estimate
with its three delay buffers already SLVT, and the other lanes at 80.6 to 83.6 ps.

The lanes' clock after the route fix (top-route-25)
---------------------------------------------------

make-signoff-5's last route left two lanes over the 85 ps estimate of the lane_clock step
with every delay buffer already SLVT, so no threshold voltage could mend them, and the
clk_core skew across the hierarchy read 105.5 ps of 100. Commit dd3c1f6 adds to the
route fix: each lane is measured at SS with its delay buffers all made SLVT, and a lane
still over 85 ps loses the delay buffer that drives its clk_core pin. Its other delay
buffers go back to RVT, the net to the pin takes the removed net's guides and is routed
again with the route fix's other nets, and the gap is filled. The threshold voltage
session after the route fix then makes the lane's buffers faster only as far as the lane
needs.

On a copy of make-signoff-5's top, from the database before its route fix, the new
``make top-route-fix`` and then ``make top-eco-vt`` and ``make top-finish`` were run by hand
at eight threads, then the top's sign-off run (six jobs, without ``--record``) and every
top step of ``make signoff``, in a clone of 8dbfa78 with the new route_fix.tcl and
mk/flow.mk copied in (top-route-25). Their code is dd3c1f6's; dd3c1f6 changed only
comments in them after this run.

.. code-block:: text

   route fix: u_lane0's latest register 87.9 ps after the top's earliest clk_core register, 82.7 ps with its 2 delay buffers in SLVT
   route fix: u_lane1's latest register 99.5 ps after the top's earliest clk_core register, 99.5 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane1_0_2 removed, clock_delay_balance_u_lane1_0_0, clock_delay_balance_u_lane1_0_1 in RVT, clock_delay_balance_u_lane1_0_1_net routed again to its pin
   route fix: u_lane2's latest register 92.7 ps after the top's earliest clk_core register, 83.9 ps with its 3 delay buffers in SLVT
   route fix: u_lane3's latest register 90.7 ps after the top's earliest clk_core register, 86.8 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane3_0_1 removed, clock_delay_lane_u_lane3_0, clock_delay_balance_u_lane3_0_0 in RVT, clock_delay_balance_u_lane3_0_0_net routed again to its pin
   route fix: 6 nets routed again, none over the slew limit, no violation
   u_lane0: clk_core pin 261.2 to 256.0 ps by 1 threshold voltage steps on 2 delay buffers; latest register 563.9 ps, 82.7 ps after the top's earliest clk_core register
   u_lane1: clk_core pin 284.8 to 256.0 ps by 3 threshold voltage steps on 2 delay buffers; latest register 563.9 ps, 82.8 ps after the top's earliest clk_core register
   u_lane2: clk_core pin 265.9 to 257.1 ps by 2 threshold voltage steps on 3 delay buffers; latest register 565.0 ps, 83.9 ps after the top's earliest clk_core register
   u_lane3: clk_core pin 258.1 to 258.1 ps by 0 threshold voltage steps on 2 delay buffers; latest register 566.0 ps, 84.8 ps after the top's earliest clk_core register

The route fix's detailed route took 20 minutes and peaked at 22.4 GB; its first pass ended
with 24 violations and the third with none. The hold sessions then made 4 threshold
voltage swaps.

.. code-block:: text

   step                            result   minutes
   top-route-fix                   pass     about 25
   top-eco-vt, top-finish          pass     about 15
   signoff-ct_top                  open     33
   final-checks                    pass     0
   final-timing                    pass     6
   flat-timing                     pass     20
   hier-clock-report               pass     7
   top-crossing-report             pass     17
   scan-flush                      pass     4
   reset-xprop                     pass     2
   divider-phase-final             pass     2
   handoff                         pass     6
   handoff-check                   pass     0

.. code-block:: text

   SIGNOFF OPEN ct_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   FIGURE skew_clk_core                          91.5    100 PASS u_reset_ctrl/phase[0]$_DFF_P_/CLK u_lane3/u_stage1/u_bank0/u_macro/rclk

The handoff step first failed in that clone, because its build folder held only the top
and make-signoff-5's lane, not the lane's clock and crossing reports that the hand-off
copies; with those two reports copied in from make-signoff-5's build it passed. The
handoff-check step passed on the incomplete hand-off as well, since it checks only the
files that the MANIFEST lists.

The route fix of dd3c1f6 on make-signoff-6's top (top-route-27)
-----------------------------------------------------------------

On a copy of make-signoff-6's top, from the database before its route fix, ``make
top-route-fix`` of dd3c1f6 was run by hand at eight threads, once make-signoff-6's own
route fix had ended, then ``make top-eco-vt`` and ``make top-finish``, the top's sign-off run
(six jobs, without ``--record``) and every top step of ``make signoff``, in a clone of
dd3c1f6 whose build folder holds that copy and make-signoff-6's lane, its sign-off run
and, before the handoff step, its lane clock and crossing reports:

.. code-block:: text

   route fix: u_lane0's latest register 83.6 ps after the top's earliest clk_core register, 78.3 ps with its 2 delay buffers in SLVT
   route fix: u_lane1's latest register 94.9 ps after the top's earliest clk_core register, 94.9 ps with its 3 delay buffers in SLVT; clock_delay_balance_u_lane1_0_2 removed, clock_delay_balance_u_lane1_0_0, clock_delay_balance_u_lane1_0_1 in RVT, clock_delay_balance_u_lane1_0_1_net routed again to its pin
   route fix: u_lane2's latest register 82.9 ps after the top's earliest clk_core register, 74.2 ps with its 3 delay buffers in SLVT
   route fix: u_lane3's latest register 80.6 ps after the top's earliest clk_core register, 76.8 ps with its 3 delay buffers in SLVT
   route fix: 5 nets routed again, none over the slew limit, no violation
   u_lane0: clk_core pin 256.0 to 256.0 ps by 0 threshold voltage steps on 2 delay buffers; latest register 563.9 ps, 83.5 ps after the top's earliest clk_core register
   u_lane1: clk_core pin 281.3 to 250.8 ps by 3 threshold voltage steps on 2 delay buffers; latest register 558.7 ps, 78.3 ps after the top's earliest clk_core register
   u_lane2: clk_core pin 255.4 to 255.4 ps by 0 threshold voltage steps on 3 delay buffers; latest register 563.3 ps, 83.0 ps after the top's earliest clk_core register
   u_lane3: clk_core pin 253.1 to 253.1 ps by 0 threshold voltage steps on 3 delay buffers; latest register 561.0 ps, 80.6 ps after the top's earliest clk_core register

The route fix's detailed route took 21 minutes and peaked at 23.8 GB. The hold session
then made one threshold voltage swap. The lane_clock step's three threshold voltage steps
on u_lane1's two buffers moved its pin 30.5 ps, and the last of them took it from over 85
ps to 78.3 ps, under the other lanes.

.. code-block:: text

   step                            result   minutes
   top-route-fix                   pass     25
   top-eco-vt, top-finish          pass     7
   signoff-ct_top                  open     33
   final-checks                    pass     0
   final-timing                    pass     5
   flat-timing                     pass     15
   hier-clock-report               pass     6
   top-crossing-report             pass     13
   scan-flush                      pass     3
   reset-xprop                     pass     2
   divider-phase-final             pass     2
   handoff                         pass     6
   handoff-check                   pass     0

.. code-block:: text

   SIGNOFF OPEN ct_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   FIGURE skew_clk_core                          90.3    100 PASS u_reset_ctrl/phase[0]$_DFF_P_/CLK u_lane0/u_stage1/u_bank0/u_macro/rclk
   flat timing func setup at slow: worst 128.7 ps
   flat timing func hold at fast: worst 0.0 ps
   flat timing shift setup at slow: worst 4595.9 ps
   flat timing shift hold at fast: worst 0.0 ps
   negative case, as it must: FAIL flat timing: func hold at fast: worst slack -41.9524 ps is negative

================================  ==========================  ==========================
figure                            top-route-26                top-route-27
================================  ==========================  ==========================
slew at SS (320 ps)               none over, worst 291.3      none over, worst 291.3
shorts and routing rules          none                        none
setup at SS                       +140.9 ps                   +140.9 ps
hold at FF                        +2.6 ps                     +2.6 ps
clock slew at TT (60 ps)          44.1 ps                     44.1 ps
placed cells                      32,182                      32,181
wire length                       381,946 um                  381,946 um
static drop (solver, tool row)    2.37% VDD, 2.20% VSS        2.37% VDD, 2.20% VSS
flat setup, func at SS            +132.4 ps                   +128.7 ps
flat hold at FF, func and shift   0.0 and 0.0 ps              0.0 and 0.0 ps
clk_core skew, hierarchy (100)    100.9 ps                    90.3 ps
crossing skew, dividers (100)     66.0 ps                     51.7 ps
================================  ==========================  ==========================

``make lane-pin-drop`` reads 0.655% of the top's 1% on top-route-27 and on top-route-25.
The top's row of runs/signoff.csv is make-signoff-6's (top-route-26), written by its
``--record``; top-route-27's run passed its record check against it. The picture
``runs/ct_top_final.png`` is drawn from top-route-27's GDS.

Commit f88f896 moves the search for the top's earliest clk_core register, which the
lane_clock step and the route fix both make, into one procedure. On a copy of
top-route-27's top, ``make top-eco-vt`` of f88f896 printed the same lane lines and wrote the
same final database (same checksum) as dd3c1f6's, and the route fix of f88f896 on that
final database, with no violation report, found every lane within 85 ps and nothing to
route.

Not done in this session: a clean ``make signoff`` of dd3c1f6 or f88f896, and ``signoff run
--release`` on either level.
