Clock tree: the figures that set each step
==========================================

The specification's Clock tree section gives the method by which the top builds the
clk_core family's tree round the lanes. This record gives the measured figures that set
each of its steps, with the run that measured them and the record that holds the run.
Each figure is from the extracted layout at SS unless a corner is named.

The budget and the first plan
-----------------------------

- The budget's lane figures (clk_core registers 266 ps mean, 246 to 320 ps, at SS) are
  those of lane-eco-2 (closure_1.rst).
- The first plan's estimates gave one target of 500 ps. On top-route-7 the top's clk_half
  arrived about 123 ps after the lanes' clk_half registers, and clk_core's skew across
  the hierarchy read 102.2 ps (closure_1.rst). The specification's Clock tree section
  gave top-route-7's lanes' ``clk_core`` pins as 160 to 186 ps and the top's clk_half
  registers as 498 to 580 ps at 2154ed8; closure_1.rst does not hold those two
  ranges. The budget of the specification replaced that target.

Step 2: the balance on a global route of its own
------------------------------------------------

- The first version of the balance on a global route of its own read the lanes' pins at
  420.5 to 442.7 ps against a target of 487.8 ps; placement's estimate had put them 46 to
  67 ps later (closure_2.rst, Top clock tree).
- top-route-10: after that balance clk_core's skew across the hierarchy read 104.7 ps
  (closure_2.rst, top_links_1.rst), with u_lane1 20 ps after u_lane0 as the
  specification's Clock tree section gave it at 2154ed8.
- The trim by threshold voltage: the clock balance of top-route-12 measured -8.7 ps for a
  buffer in SLVT and +11.6 ps in RVT on the divider gates' chain (top_links_1.rst).

Step 3: the lanes' delay buffers after the route
------------------------------------------------

- top-route-12: routed, the lanes' pins came out about 35 ps later than on the global route
  that balanced them, and the top's clk_core registers 10 ps earlier, so that every lane
  register lay after the top's. u_lane1's latest register, a stage-1 macro, came 101.0 ps
  after the top's earliest clk_core register (top_links_1.rst, top_eco_3.rst).
- top-route-16: after the last route the estimate of the post-route repair read 88.1 ps
  where flat timing read 97.3 ps, since flat timing drives the clock port with no cell.
  The estimate is therefore held to 85 ps, 15 ps inside the limit (top_eco_3.rst).
- make-signoff-5: the last route left u_lane1 at 99.5 ps and u_lane3 at 86.8 ps of the
  85 ps estimate with their delay buffers all in SLVT, and the skew across the hierarchy
  at 105.5 ps (make_signoff_5.rst). make-signoff-6 left u_lane1 at 95.0 ps estimated
  and the skew at 100.9 ps (make_signoff_6.rst).
- The route fix of dd3c1f6 takes the delay buffer that drives such a lane's pin. Run by
  hand on make-signoff-5's top it took one buffer each from u_lane1 and u_lane3 and left
  the four lanes at 82.7 to 84.8 ps and the skew at 91.5 ps (top-route-25); on
  make-signoff-6's top it took one from u_lane1 and left the skew at 90.3 ps
  (top-route-27) (make_signoff_6.rst).
- make-signoff-7, the first clean run with that route fix: after the last route every lane
  lay 97.1 to 113.8 ps after the top's earliest clk_core register with its delay buffers
  all in SLVT. The route fix took one buffer from each lane; u_lane1 still ended at
  92.0 ps estimated with its remaining buffers in SLVT, and flat timing read the skew at
  97.9 ps. With ``patches/route_fix_delay_chain.patch``, which takes delay buffers down
  the chain until the estimate lies within 85 ps, the same top took two from u_lane1 and
  read 91.8 ps (top-route-29) (make_signoff_7.rst).

The read-buffer macros' leaves
------------------------------

- top-route-10: the tree builder gave each read-buffer macro's two clock pins (25 fF each)
  to a leaf with eight flops, and the flops furthest from the leaf buffer took 77.2 ps of
  clock slew at TT against 60 ps on 11 pins (closure_2.rst, top_links_1.rst). With a
  leaf buffer of its own for each macro (9c15dea) top-route-12 read 48.3 ps
  (top_links_1.rst).

The links and the post-route repair's last route
------------------------------------------------

- top-route-10: CUGR sent about 180 of the 1,464 links of lanes 1 to 3 round the lane
  stack, at up to five times their half-perimeter; with every M7 strap over the lanes
  taken out it detoured 177 (top_links_1.rst).
- top-route-12: the post-route repair's last route packed the links side by side on M7,
  and read links driven by inverters of size 1 rose from 188 to 255 ps of slew to 325 to
  424 ps (top_eco_3.rst).
