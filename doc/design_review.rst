Penghu-CT design review
=======================

The architecture was reviewed before design work by reviewers who had no part in it, with
only the requirements and the plan to go on. Each finding below was shown with a concrete
failing case, and the plan was fixed before the RTL was written. A second review of the
protocol as fixed for the RTL found the six cases S1 to S6. The divider was changed from
registered outputs to clock gates once the top's memory path had been written, and that
change of the architecture is D1. The outline and the clock budget re-planned at RTL freeze
(the specification's sections Floorplan and Clock tree) were reviewed in the same way, from
the requirements, the limits and those sections alone, and that review found F1 to F15.
Bench runs are named as
``test=NAME`` of the top-level testbench (``ct_top_tb``). Timing and layout findings name
the script or sign-off run that covers them and the stage of the flow that runs it.

Severity is serious where the failing case loses or corrupts data, stops a lane, breaks a
sign-off target or keeps simulation from showing what the silicon does, and moderate where
it costs margin or makes a figure unreliable.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Legal register values gave illegal AXI bursts. With stride 320 and base 0, beamlet
       51's 8-beat read runs from 16,320 to 16,575 and crosses the 4 KB boundary at 16,384.
       Base 0x80 with stride 256 crosses at 4,096, stride 300 misaligns every beat, and
       ``blocks`` = 1 drops more than half of every block.
     - serious
     - ``base`` and ``stride`` hold address bits 8 and up, and ``blocks`` below 2 is used as
       2. Every write is then an aligned beat and no read crosses 4 KB.
     - ``test=layout`` (stride 3, three slots, bases near the 4 GB wrap), with the memory
       model's checks on alignment and 4 KB crossings in all runs.
   * - O2
     - Two read-buffer slots rode out only about 300 ns of read latency, and no budget was
       stated. At 350 ns a lane fell 272 ns behind per block and stage 1 began dropping
       within three blocks.
     - moderate
     - Each 8-beat quarter of a slot is freed once it has been read out, and its next read
       issued at once. The budget of 90 clk_half cycles is derived in the specification
       (DDR read latency).
     - ``test=workload`` runs at the budget (180 ns). ``test=wstall`` runs two blocks at
       four times the budget, requires counted drops, and then requires no further drops
       after the return to the budget.
   * - O3
     - ``frame_qtr_cycles`` depended on the measurement window. Frames leave in runs of 16
       per block, so a 40-frame window gave 120.4 or 135.6 clk_qtr cycles depending on where
       it started.
     - moderate
     - The figure is measured over whole blocks, from the first frame of block k to the
       first frame of block k+n, divided by 16n, on the worst port.
     - ``test=workload`` prints the figure from block 1 to block 4, on the worst lane.
   * - E1
     - ``rst_n`` alone in mid-traffic left half-done AXI and stream transfers. The
       controller kept an AW whose W never came, lane 0's first W after release paired with
       lane 2's old AW, and a MAC joined a frame cut without ``tlast`` to the next.
     - serious
     - ``rst_n`` is also the reset of the AXI and AXI4-Stream partners.
     - ``test=reset_core`` asserts ``rst_n`` alone four times in mid-frame, each in another
       phase of clk_qtr and at another point of the AXI traffic (unpaired AW or W, B
       pending, R burst half sent, AR waiting), with the memory model and MAC sinks reset
       with it, and checks the traffic after each release.
   * - E2
     - A stage-1 drop left a block short and stopped the lane for good. A long MAC stall
       stopped reads, the overwrite rule stopped writes, and the top waited forever for the
       block's 512th response. A long W stall, and a 16-bit block index wrapping at a slot
       count that does not divide it, ended the same way.
     - serious
     - A dropped buffer sends a skip tag that counts as its 64 writes, frames of such a
       block carry a flag, and the slot is a counter that wraps at ``blocks``.
     - ``test=backpressure`` (one MAC held for 3 blocks until blocks drop, then no further
       drops), ``test=wstall`` (a W stall of 600 clk_half cycles must skip buffers, with
       only whole buffers lost in flagged frames) and ``test=layout`` (three slots in strict
       order 0, 1, 2, 0, 1).
   * - E3
     - ``cfg_rst_n`` alone cleared values that the running core used. A toggle handshake
       read the falling request as a new one and loaded base 0 and stride 0 while enabled,
       and per-bit synchronizers gave a mix of old and new bits.
     - serious
     - The core uses its own copies, reset by ``rst_n`` and loaded by a four-phase handshake
       that completes only while the unit is idle. A vanished request is ignored.
     - ``test=reset_cfg`` (``cfg_rst_n`` alone 8 times in mid-traffic with no drop allowed,
       pending loads lost, and a ring write in the first cycle after each release).
   * - E4
     - The divided-clock phase was set by an unguarded pulse. A second ``clk_align`` in
       traffic gave clk_qtr one 3 ns period mid-frame, and without a pulse the five dividers
       kept random phases.
     - serious
     - A pulse is taken only while the core reset is held, and the core leaves reset only
       after one. The record of a taken pulse is unknown at power-up, so the first reset
       after power-up must carry a pulse. The integration notes give the cycle count from
       the pulse to the first aligned edge, so the partners align their dividers to it. No
       clock is forwarded.
     - The divider phase simulation ``tests/divider_phase/run`` (five dividers from six
       random start states, failing for a late pulse and for at least one of four random
       starts without a pulse), and ``test=reset_both`` (after a first reset with a pulse,
       a reset without one holds the block for 4,000 cycles, and pulses in four phases
       while running change nothing).
   * - E5
     - Shift mode removed the divider's delay but kept its compensation. The divided leaves
       got clk_core from the early tap, 34 to 47 ps early at FF and 74 to 95 ps at SS, so a
       chain hop or a half-to-core path missed hold by about 55 ps at FF.
     - moderate
     - The bypass is the test enable of the divider's clock gates, so both modes take the
       divided clocks through the same cell with the same delay, and no matched delay is
       needed. Chains stay in one group of clock leaves, the flow repairs hold against both
       modes, and the skew targets are judged in functional mode.
     - Sign-off timing in mode shift at FF (``signoff run`` of each level after routing),
       and the scan shift simulation through all chains, which is written with the scan
       insertion and runs in ``make signoff``.
   * - B1
     - The top's clk_core registers were balanced to the lane pins, not the lane registers.
       Lane registers are clocked 105 to 250 ps after the lane pin, and top-to-lane skew
       exceeded 100 ps and the top's core-to-half crossings exceeded 80 ps.
     - serious
     - All registers of the clk_core family have one target arrival (500 ps), and the top
       reaches each lane pin early by the lane's latency from its view.
     - The project's skew and crossing-skew scripts on flat timing of the routed levels.
       They are written with clock-tree synthesis and run in ``make signoff`` once the top
       is routed.
   * - B2
     - The lane's timing view had no arcs for ports on the divided clocks made inside it.
       OpenSTA's timing model ignores paths on clocks created inside the block (warning
       1383), so about 670 link and MAC ports per lane were unconstrained at the top.
     - serious
     - The lane brings its divided clocks out on ``clk_half_o`` and ``clk_qtr_o`` and back
       on the clock inputs ``clk_half_i`` and ``clk_qtr_i``, where its SDC creates them.
       The top creates generated clocks on the ``_o`` pins.
     - The arc count of the first placed lane's Liberty view in ``make lane-views``, and
       the links in flat timing after top routing.
   * - B3
     - 56% could not be reached at a 38 um lane without breaking 1.2:1. About 3,900 um² of
       lane cells needed a 236 um width at 38 um, which gave a 1.11:1 die.
     - moderate
     - The lane height, not its width, is set from the measured area in whole rows (floor
       35.4 um), and the die follows (specification, Floorplan). The placed lane is 242.0 x
       36.99 um at 56.3%, and the die 250.64 x 209.52 um (1.196:1).
     - The floorplan check of ``make ci-flow`` (utilization within 2 points of 56%,
       keep-outs, pin sides, layers) on every landing, and ``make top-checks`` on the
       placed top (die, strip, channels).
   * - S1
     - After a MAC stall, the skip tags owed for the buffers lost in the stall made the lane
       replay stale blocks, and it kept dropping after the stall had ended.
     - serious
     - Whole blocks are dropped at the block boundary under a limit of 2 blocks in flight
       per lane, and no tags pile up. Skip tags exist only for buffers dropped inside an
       accepted block, at most 8 per block.
     - ``test=backpressure`` (drops during the stall, none after), and the memory-path
       Murphi model (``make model``) for the in-flight limit and the overwrite rule.
   * - S2
     - A disable left part of a block unsent, and the frames after the next enable were
       mislabelled, because ``ct_header``'s packet count slipped.
     - serious
     - A disable is a drain. Acceptance stops at a block boundary, every accepted block is
       sent whole, and the status reports disabled. The frame sequence restarts at 0 when
       the enable rises, and the top reads every complete block whole, so the packet count
       cannot slip.
     - ``test=reset_cfg`` (all lanes disabled in traffic, drained and enabled again) and
       ``test=backpressure`` (lane 3 enabled in mid-stream, and lane 0 disabled and enabled
       inside one block while frames go out), with the sequence, packet order and
       whole-block checks that all runs make on each frame.
   * - S3
     - A settings write to a running unit blocked the disable, because both shared one
       handshake that the core took only while idle.
     - serious
     - The enable has a separate handshake channel, which completes whether the lane runs or
       not.
     - ``test=reset_cfg`` (a settings write to a running lane waits, the disable still
       completes, and the settings load once the lane is idle).
   * - S4
     - ``cfg_rst_n`` during a settings transfer could load corrupt values, because the
       holding registers were cleared while the core was taking them.
     - serious
     - The holding registers are not reset by ``cfg_rst_n`` and change only while request
       and acknowledge are both low.
     - ``test=reset_cfg`` (``cfg_rst_n`` at 8 offsets after an enable write, so that it
       meets each phase of the transfer between clocks, with the core copies in use
       checked in the header of each frame).
   * - S5
     - Lane timing omitted the divider loop's delay, and shift mode had no clock on the
       divided trees.
     - serious
     - The lane's SDC sets a source latency on ``clk_half_i`` and ``clk_qtr_i`` per corner
       from the extracted loop, and the shift SDC puts 10 ns clocks on both pins.
     - Sign-off timing of the lane in both modes after lane routing. The loop latency is
       taken again from the extracted loop and checked in flat timing once the top is
       routed.
   * - S6
     - The timestamp had no defined origin.
     - moderate
     - Each lane counts T from the first ``bf_first`` after ``rst_n``, enabled or not.
       Blocks begin only at multiples of 64, and a frame's timestamp is its block's first T.
     - The timestamp check of all runs (a block start of the lane's own T count), with
       lane 3 enabled late after alignment errors in ``test=backpressure``.
   * - D1
     - With the registered divider outputs used as clocks, every clk_core to divided-clock
       path was captured one cycle early in zero-delay RTL and netlist simulation, because
       the divided clock rose a delta after the clk_core flops had updated. Simulation
       showed ``axi_bready`` and ``axi_rready`` leaving reset at the release edge X instead
       of X+2, and it could hide or invent real cycle errors on every such path.
     - serious
     - Each divider gates clk_core with a kit clock gate (``ICGx2_ASAP7_75t_R`` behind
       ``ct_clk_gate``), enabled for the edges after which the count is even (clk_half) or
       0 (clk_qtr), so the divided edges come from clk_core in the same time step. In scan
       mode ``test_mode`` drives the gates' test enable (E5).
     - The reset-window check of every bench run (``axi_bready`` and ``axi_rready`` low
       through X+1 and high from X+2), and the divider phase simulation
       ``tests/divider_phase/run``.
   * - F1
     - The top's clk_core registers against a lane's clk_qtr registers were budgeted at 72 ps
       of the 80 ps crossing limit, with the lane feed taken as exact. A feed 4 ps early
       after routing, or a rebuilt lane whose earliest clk_qtr register is 4 ps earlier,
       gives 81 ps.
     - serious
     - The budget is balanced again on the global routes, and the crossing is measured on the
       extracted layout, not taken from the budget.
     - ``make hier-clock-report`` (crossing_core_divided, clk_core to laneN_clk_qtr) at SS on
       lane-route-9 and top-route-9.
   * - F2
     - The budget's ranges would put the top's clk_half registers against a lane's clk_core
       registers at up to 94 ps, and a lane's clk_qtr against the top's clk_half at up to 92
       ps, if either class had flop pairs.
     - serious
     - Neither class has a timed flop pair: the links run between divided clocks, and the top
       reaches a lane's clk_core and clk_qtr registers only from its own clk_core reset and
       alignment registers.
     - The pair counts of ``make hier-clock-report``, which list every launch and capture
       class with its pairs (top-route-7 and top-route-9).
   * - F3
     - Delays can only be added, so the latest group sets the target, and a top clk_half tree
       as late as top-route-7's (498 to 580 ps) would carry the lanes' clk_core registers to
       593 ps or more, near the 600 ps insertion limit.
     - moderate
     - The divider gates are tapped through a chain of delay buffers, which the balancing on
       the global routes shortens as well as lengthens, so the top's clk_half registers move
       either way and only the top's clk_core registers and the lanes set the target.
     - The balancing step's log (the chain added or removed) and insertion_clk_core of ``make
       hier-clock-report`` on top-route-9.
   * - F4
     - The tolerances of the top's groups are not produced by any step, since the balancing
       moves whole groups and never narrows the spread inside one, and the text named no
       corner for it. top-route-7's top clk_half spread was 82 ps.
     - moderate
     - Balancing is at SS in mode func. The spread inside a group is the tree builder's and
       is measured, not set.
     - Arrival per group at SS and FF on the extracted top-route-9, with skew and crossing
       figures of ``make hier-clock-report``.
   * - F5
     - Inside a lane, clk_core against clk_qtr could differ by 106 ps if the extremes of the
       two ranges met on one path.
     - moderate
     - The crossing limit is judged on timed flop pairs only, not on the ranges.
     - crossing_skew of ``make lane-clock-report`` at SS and FF on lane-route-9.
   * - F6
     - The lane figures that the top is built round come from a narrower lane, the view's
       latency figure was not named, and the lane SDC's loop latency was an estimate.
     - moderate
     - The top's tree reads the middle of the view's minimum and maximum clock-tree paths of
       the routed lane's own view. The lane SDC's loop latency is the extracted loop, checked
       within 2 ps by the lane clock report.
     - loop_error and the insertion and skew figures of ``make lane-clock-report`` on lane-
       route-9, and the top's tree log on its final views.
   * - F7
     - Hold on the lane-to-top write links was not budgeted, although the top may capture up
       to 64 ps after a lane launches, and lane 0's links are short.
     - moderate
     - The arrivals are balanced first and hold repair takes what remains. The hold buffers
       added after global routing are counted.
     - Sign-off hold at FF and SS in both modes on top-route-9, and the hold-buffer counts of
       its repair logs.
   * - F8
     - With a minimum input delay of zero at every input pin, each input would need 300 ps of
       hold padding at FF.
     - moderate
     - Not a fault of the design: the top's SDC references every input and output delay to
       the mean clock arrival at its port registers, so the budgets follow the tree.
     - Sign-off's port budget and hold checks on top-route-9.
   * - F9
     - The budget left out cfg_clk, which clocks the ring in the top and in every lane and
       has the same skew limits.
     - moderate
     - cfg_clk has no divided clock and crosses only through synchronizers. Its skew across
       the hierarchy is measured against 100 ps.
     - skew_cfg_clk of ``make hier-clock-report`` (55.3 ps in top-route-7) on top-route-9.
   * - F10
     - The north pin row's stated density does not add up to its width, so two engineers
       would draw different pin maps.
     - minor
     - The pin map is the one that the footprint script draws, with each data bit in its link
       column.
     - The floorplan check's pin sides and columns on every placed top.
   * - F11
     - The macros' stated 1.08 um gap below the north edge is 22.5 M4 pitches, so the macros'
       pins could stand half a track off the grid.
     - minor
     - The macro row is placed on the 0.048 um grid at least 1.08 um below the edge.
     - Detailed routing of the top with no pin-access error, and the floorplan check's macro
       edge gap.
   * - F12
     - The rule that no cell other than buffers stands in a channel would exclude taps, ties
       and antenna diodes.
     - minor
     - The check passes taps, end caps, fill, buffers, inverters and delay cells, and fails
       on any other cell, ties and diodes included. The flow places neither in a channel.
     - ``make final-checks`` on top-route-9.
   * - F13
     - The strip height was chosen, not derived from a capacity.
     - moderate
     - The height is derived from the strip's measured horizontal demand: the band under the
       macros needs 3.24 um more at 60% of the raw tracks, and the outline gives 15.1 um.
     - The run record of the strip demand on top-route-7, and global-route overflow and
       detours on top-route-9.
   * - F14
     - The utilization band and the stage it is judged at were not stated, and a placed lane
       checked against 56% would fail at about 52%.
     - moderate
     - The routed lane is held to 56% within 2 points and the placed lane to 52% within 2,
       the routed target less what the tree, port and hold buffers added.
     - The floorplan check in CI on the placed lane (52.2% for the lane of 252 um), and
       ``make final-checks`` on lane-route-9.
   * - F15
     - Some history figures of the floorplan section did not agree with each other.
     - minor
     - The text was corrected from the run records.
     - None needed.
