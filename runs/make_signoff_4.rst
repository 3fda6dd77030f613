make-signoff-4: the flow of 9a01331 from a clean checkout
=========================================================

make-signoff-4 is one ``make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` with an
empty HOME, from a clean clone of 9a01331 beside the folder that holds the locked limits,
so that both sign-off runs compare the lock, and with an empty build folder. Its flow is
that of 44a5128, the link guides' side-channel test included; the RTL and constraints are
those of make-signoff-3. Its levels are lane-route-12 and top-route-22 (runs/index.rst).
It ran from 07:53 to 12:32 UTC on 2026-12-27, and nothing else wrote into its clone or
build folder while it ran. The steps and their minutes, from the status files of
``build/signoff/steps``:

.. code-block:: text

   step                 result   minutes
   clean                pass     0
   lane-final           pass     59
   lane-final-views     pass     1
   top-synth            pass     1
   top-floorplan        pass     2
   top-place            pass     5
   top-final            pass     102
   signoff-ct_lane      pass     12
   signoff-ct_top       open     26
   final-checks         pass     0
   final-timing         pass     7
   lane-clock-report    pass     1
   flat-timing          pass     17
   hier-clock-report    pass     8
   lane-crossing-report pass     2
   top-crossing-report  pass     16
   scan-flush           pass     3
   reset-xprop          pass     1
   divider-phase-final  pass     2
   handoff              pass     6
   handoff-check        pass     0
   total                         278

``make signoff`` ends with an error from its summary recipe, because the top's sign-off
run is OPEN, not PASS (below); every other step passes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ct_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ct_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both record checks read "not applicable" because ``--record`` writes the figures instead
of comparing them. The lane's row in runs/signoff.csv is unchanged. The top's row changes
in four figures against make-signoff-3's: cell area 4,933.36 um2 (4,933.49), hold slack
+3.369 ps (+2.918), power 191.223 mW (191.225), setup slack +168.493 ps (+168.411) and wire
length 377,734 um (378,339).

The lane came out identical to lane-route-11: its ``6_final.odb`` is byte for byte
make-signoff-3's, and its routed picture drawn from this run's GDS is byte for byte the one
in runs/. ``signoff run --release`` was not run on it in this session; make-signoff-3's
release run was on the same database.

The top passes every check but ir, which stays open on its ``tool:`` row at the same
2.3739% VDD and 2.1951% VSS at u_lane3 as on every top since top-route-9 (signoff 1.6d, the
version of make-signoff-3). Excerpts: ``make_signoff_4_ct_top_signoff.txt`` and
``make_signoff_4_ct_lane_signoff.txt``. The top's figures from the run:

.. code-block:: text

   setup/func/SS        +168.49 ps   rst_n to u_reset_ctrl/u_rst_sync/stage[0]$_DFF_P_/D
   hold/func/FF           +3.37 ps   u_wr_arbiter/slot[3][3]$_SDFFCE_PN0P_/QN to u_wr_arbiter/slot[3][0]$_SDFFCE_PN0P_/SI
   hold/func/SS          +25.00 ps   the same path
   slew/func/SS          285.5 ps    worst u_wr_arbiter/_18161_/B (at most 320), no pin over
   capacitance/func/SS   10.66 fF    worst u_rd_sequencer/_5580_/Y (at most 23.04)
   goals                 66,034 um2, aspect 1.1697
   power                 191.22 mW, each ct_lane at the 37.78 mW of its own run

Slew after the last route
-------------------------

make-signoff-3's one slew miss was a u_lane3 write link that the post-route repair's last
route sent up the east side channel. With the side-channel test, the link guides gave 206
of 1,557 links to lanes 1 to 3 straight guides at the first global route and 188 at the
last route (177 in make-signoff-3's last route, 187 in top-route-21's). No pin is over the
slew limit at any corner in either mode; the worst at SS is 285.5 ps, inside
u_wr_arbiter.

Hold buffers and threshold voltage swaps at the top: 2,445 in the tree stage's repair, 3
and 5 after global routing, 617 and 14 in the post-route repair's hold sessions, and one
swap after the last route (make-signoff-3: 2,445, 3, 5, 604, 13 and one swap). CUGR's
overflow at the post-route repair's global route is 259, as in make-signoff-3; detailed
routing ended with no violation and sign-off's routing check passes.

Own scripts
-----------

Clock figures across the hierarchy, judged at SS (``make hier-clock-report``):

.. code-block:: text

   FIGURE insertion_clk_core                    566.2    600 PASS clk_core u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE insertion_clk_half                    500.1    700 PASS clk_core u_rd_buffer/g_bank[0].g_slice[3].u_sram/u_macro/rclk
   FIGURE skew_clk_core                          88.3    100 PASS u_reset_ctrl/lane_div_align[1]$_DFF_P_/CLK u_lane1/u_stage1/u_bank0/u_macro/rclk
   FIGURE skew_cfg_clk                           69.6    100 PASS u_reset_ctrl/lane_cfg_rst_n[0]$_DFF_P_/CLK u_lane0/u_regs/u_counter_sync/stage[25]$_DFF_P_/CLK
   FIGURE crossing_core_divided                  59.9     80 PASS u_lane0/u_burst_fifo/entry[0][21]$_DFFE_PP_/CLK u_lane0/u_wr_link_tx/wr_link_data[21]$_DFF_P_/CLK
   FIGURE crossing_dividers                      82.9    100 PASS u_lane3/u_wr_link_tx/wr_link_data[250]$_DFF_P_/CLK u_wr_arbiter/link_data[1018]$_DFF_P_/CLK
   PASS hier clock report at slow: build/flat_timing/clock_func_slow.rpt

The lanes' clk_half and clk_qtr registers arrive at 520.2 to 526.1 ps and 483.0 to 488.9
ps at SS (700 ps).

Flat timing (``make flat-timing``):

.. code-block:: text

   flat timing func setup at slow: worst 115.3 ps, build/flat_timing/func_slow.rpt
   flat timing func hold at fast: worst 0.0 ps, build/flat_timing/func_fast.rpt
   flat timing shift setup at slow: worst 4579.9 ps, build/flat_timing/shift_slow.rpt
   flat timing shift hold at fast: worst 0.0 ps, build/flat_timing/shift_fast.rpt

Final checks (``make final-checks``): lane utilization 56.2%, SLVT 23.4%; top utilization
69.7%, SLVT 11.0%, strip 39.2%, widest channel between lanes 4.86 um with no logic cell and
1,804 buffers, no unchained scan flop at either level. The lane clock report passes
(clk_core skew 59.6 ps, crossing skew 57.2 ps at SS and 50.0 ps at FF, loop latency within
1.0 ps of the SDC).

The crossing-skew reports pass at both levels in mode func at SS and FF. At the top at SS:
core to half -59.9 ps, half to core 55.3 ps, core to quarter -52.0 ps (80), lane to top
-82.9 ps and top to lane 78.6 ps (100). The scan flush passes at both levels (4 chains in
the lane, 20 at the top, 3,584 shift cycles) and fails as it must with one scan connection
cut. The four-state reset simulation passes and fails as it must with one flop's reset
cut; the divider phase on the final netlists passes and fails as it must on its bad
inputs. The hand-off views of both levels were built with their MANIFEST, and ``make
handoff-check`` passes on them.

``make lane-pin-drop`` is not a step of ``make signoff``. It ran afterwards on this run's
top database and lane sign-off run, from a checkout of 9a01331, and read 0.655% of the
top's 1% (VSS at the west end of each lane's full pins, 4.58 mV; VDD 0.635%), the same as
on make-signoff-3; its one-node figures are the solver's 16.60 mV (VDD) and 15.35 mV (VSS).

What this run leaves open
-------------------------

- ct_top is not signed off: its verdict is SIGNOFF OPEN on the ir ``tool:`` row alone.
- The run ran on one machine at eight threads; a second clean run was not made.
