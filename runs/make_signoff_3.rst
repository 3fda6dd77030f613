make-signoff-3: the flow of 6e9ac38 from a clean checkout
=========================================================

make-signoff-3 is one ``make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` with an
empty HOME, from a clean clone of 6e9ac38 beside the folder that holds the locked limits,
so that both sign-off runs compare the lock, and with an empty build folder. Its levels are
lane-route-11 and top-route-20 (runs/index.rst). It ran from 01:34 to 05:58 UTC on
2026-12-27. The steps and their minutes:

.. code-block:: text

   step                 result   minutes
   clean                pass     0
   lane-final           pass     58
   lane-final-views     pass     1
   top-synth            pass     1
   top-floorplan        pass     2
   top-place            pass     4
   top-final            pass     99
   signoff-ct_lane      pass     10
   signoff-ct_top       fail     23
   final-checks         pass     0
   final-timing         pass     5
   lane-clock-report    pass     1
   flat-timing          pass     15
   hier-clock-report    pass     7
   lane-crossing-report pass     2
   top-crossing-report  pass     15
   scan-flush           pass     3
   reset-xprop          pass     1
   divider-phase-final  pass     2
   handoff              pass     6
   handoff-check        pass     0
   total                         264

``make signoff`` stops with an error from its summary recipe, because the top's sign-off
run fails (below); every other step passes.

The step logs of the first six steps are lost. At 02:50, while top-final ran, a ``make
-pn signoff`` in the clone, meant to print the variables that the step lines use, ran every
step line that calls ``$(MAKE)``, as make does under ``-n``; each nested make only printed
its recipes, but the step lines themselves wrote a log and a status file, ``pass 0``, for
every step but the two sign-off runs. The real run went on and wrote the status and log of
each step from top-final on. The status files of clean, lane-final, lane-final-views,
top-synth, top-floorplan and top-place were written back by hand with the values read at
02:30 and 02:50:02, before the dry run (the six rows above), and the dry run's files of the
steps still to come were deleted before those steps ended. The flow's own stage logs of
both levels are whole. No make target runs ``make -n`` on ``signoff``.

The lane came out identical to lane-route-9 and lane-route-10: its row in runs/signoff.csv
was written again with the same figures, and its routed picture drawn from this run's GDS
is byte for byte the one in runs/. The top is a realization of its own: its post-route
repair differs from top-route-18 and top-route-19, which were built by hand from
top-route-12's route.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ct_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ct_top (not signed off): 27 passed; failed: electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The lane's record check reads "not applicable" because ``--record`` writes the figures
instead of comparing them; they equal the committed row. ``signoff run --release`` on the
lane, from the same clone on the same build folder at six threads while top-final ran,
gives SIGNOFF PASS with 29 checks (``make_signoff_3_ct_lane_release.txt``).

The top fails on two checks:

- electrical: one pin over the slew limit at SS in both modes, ``place5877/A`` at 342.4 ps
  of 320 (below);
- record: the pending row ``ct_top:record`` had nothing left under it, since this run
  wrote the top's row into runs/signoff.csv. The row is removed in the commit that carries
  these records.

ir stays open on its ``tool:`` row, with the same 2.3739% VDD and 2.1951% VSS at u_lane3
as on every top since top-route-9. Every other check passes: setup +168.4 ps at SS and
hold +2.9 ps at FF in both modes, clock slew 39.5 ps at TT, drc, lvs, equiv, crossings,
goals (66,034 um2, aspect 1.170) and levels among them. Excerpt:
``make_signoff_3_ct_top_signoff.txt``.

The slew miss
-------------

``place5877/A`` is the top's buffer at the far end of ``wr_link_data[1005]``, a write link
driven by u_lane3's output ``wr_link_data[237]``: 31.2 fF, 26.5 of them wire, from the lane
pin at (233, 43) to the buffer at (232, 186). The lane's own driver cannot be resized from
the top. The worst sink slew at SS of this net and four other write links of u_lane3,
read from each database with the extraction
of its own session (``scripts/net_slew.tcl``, one session a database, on a copy of
make-signoff-3's top build):

.. code-block:: text

   database                              extraction            wr_link_data[1005]  [952]  [814]  [781]  [810]
   5_3_fillcell (before the repair)      5_4_1_eco_before      197.6               164.0  200.3  187.7  182.2
   5_4_1_eco (after its first session)   5_4_2_eco_before      196.2               164.0  199.9  186.9  182.2
   5_4_6_eco (after the last route)      5_4_3_eco_after       342.4               300.2  271.5  265.8  255.8

The first session repairs slew with a 35% margin (208 ps), which the net met. The last
route, the whole level again, then took it up the side channel east of the lanes: from the
pin 36 um east on M4, 137 um north on M3 at x = 268.5 um, and back west on M6 (from the
routed DEF), where before it ran in its column. The link guides give a straight M7 guide
only to links whose guides are longer than 1.5 times their half-perimeter, and this one,
about 209 um of guide for 143 um, stayed under that (177 of 1,557 links given straight
guides in that session). After the last route only threshold voltage swaps follow, and
none of them reaches a driver inside a lane. 157 write links reach 160 ps at SS after the
last route, against 111 after the repair's first session; this is the only one over the
limit.

In the guides that the last route used (``5_4_3_eco.odb``), nine links of lanes 1 to 3
still had a guide below M7 running north or south in a side channel, this one among them
(``scripts/link_side_guides.tcl``; lanes from x = 12.96 to 264.96 um). Commit 44a5128
adds that as a second test to ``flow/ct_top/link_guides.tcl``: a link with such a guide gets
a straight guide whatever its length.

top-route-21 (after the run)
----------------------------

top-route-21 runs the post-route repair's last route again on a copy of make-signoff-3's
top, from its second session's database (``5_4_2_eco.odb``), with the new test, then the
sessions after the last route and the finish (``make top-eco-vt`` and ``make top-finish``),
at eight threads. The last route gave 187 of 1,557 links straight guides, against 177 in
make-signoff-3, and ended with no violation. After it, the flow's own report at SS shows no
slew miss; ``scripts/net_slew.tcl`` reads ``wr_link_data[1005]`` under 250 ps (342.4 in
top-route-20), and the worst cell pins at 308.4 ps (a net inside u_wr_arbiter) and 301.5 ps
(``wr_link_data[952]``). Hold at FF was +0.7 ps after the route and +2.2 ps after two
threshold voltage swaps; setup +168.4 ps at SS.

Its whole ``signoff run`` (``top_route_21_signoff.txt``), from a checkout beside the locked
limits, gives SIGNOFF FAIL with 27 checks passed: electrical fails only on the pending row
``ct_top:electrical``, under which nothing fails any more (the row is removed in the same
commit as the new test); levels and record fail because the lane's own sign-off run had
not been copied beside this build, so that sign-off found no run of the lane, took its
power as 0 (top 40.1 mW against the recorded 191.2) and read an ir drop of 0.62% that
means nothing. With the lane's run of make-signoff-3 copied in, ``signoff run --only
ir,power,levels`` gives power and levels PASS and ir OPEN on its ``tool:`` row at the same
2.3739% VDD and 2.1951% VSS. Setup +168.0 ps at SS, hold +2.2 ps at FF in both modes,
clock slew 37.9 ps at TT, drc, lvs and the other checks pass.

This is one run by hand on one realization, not a clean ``make signoff`` of the new flow,
which would route the top from its first global route with the new test.

Own scripts
-----------

Clock figures across the hierarchy, judged at SS (``make hier-clock-report``):

.. code-block:: text

   FIGURE insertion_clk_core                    566.2    600 PASS clk_core u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE insertion_clk_half                    498.9    700 PASS clk_core u_rd_buffer/g_bank[0].g_slice[3].u_sram/u_macro/rclk
   FIGURE skew_clk_core                          88.0    100 PASS u_reset_ctrl/lane_rst_n[1]$_DFF_P_/CLK u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE skew_cfg_clk                           67.4    100 PASS u_reset_ctrl/lane_cfg_rst_n[0]$_DFF_P_/CLK u_lane0/u_regs/u_counter_sync/stage[25]$_DFF_P_/CLK
   FIGURE crossing_core_divided                  59.9     80 PASS u_lane0/u_burst_fifo/entry[0][21]$_DFFE_PP_/CLK u_lane0/u_wr_link_tx/wr_link_data[21]$_DFF_P_/CLK
   FIGURE crossing_dividers                      84.0    100 PASS u_lane3/u_wr_link_tx/wr_link_data[250]$_DFF_P_/CLK u_wr_arbiter/link_data[1018]$_DFF_P_/CLK
   PASS hier clock report at slow: build/flat_timing/clock_func_slow.rpt

Flat timing (``make flat-timing``):

.. code-block:: text

   flat timing func setup at slow: worst 115.2 ps, build/flat_timing/func_slow.rpt
   flat timing func hold at fast: worst 0.0 ps, build/flat_timing/func_fast.rpt
   flat timing shift setup at slow: worst 4588.2 ps, build/flat_timing/shift_slow.rpt
   flat timing shift hold at fast: worst 0.0 ps, build/flat_timing/shift_fast.rpt

Final checks (``make final-checks``): lane utilization 56.2%, SLVT 23.4%; top utilization
69.7%, SLVT 11.0%, widest channel between lanes 4.86 um with no logic cell and 1,801
buffers, no unchained scan flop at either level. The lane clock report passes (clk_core
skew 59.6 ps, crossing skew 50.0 ps at FF, loop latency within 0.5 ps of the SDC).

The crossing-skew reports pass at both levels in mode func at SS and FF (between the lanes'
dividers and the top's at SS: lane to top -84.0 ps and top to lane 79.3 ps of 100). The scan flush passes at both levels (4 chains in the lane, 20 at the
top, 3,584 shift cycles) and fails as it must with one scan connection cut. The reset
simulation, the divider phase on the final netlists and the hand-off check pass.

``make lane-pin-drop`` is not a step of ``make signoff``. It ran afterwards on this run's
top database and lane sign-off run, from a checkout of 9703557, and read 0.655% of the
top's 1% (the same as on release 1.0).

The top's hold buffers: 2,445 in the tree stage's repair, 3 and 5 after global routing,
604 and 13 in the post-route repair's hold sessions, and one threshold voltage swap after
the last route.
