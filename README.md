# Penghu-CT

Penghu-CT is the beamlet corner-turn and UDP packetizer of a radio-telescope station
beamformer chip. Four lanes of 64 beamlets each take time-ordered dual-polarization int8
samples from the beamformer, transpose them through LPDDR5 over one 256-bit AXI4 port, and
send each packet of 4 beamlets by 64 time samples as a 1,098-byte UDP frame to one of four
25GbE MACs. It is built in ASAP7 at clk_core 1.0 GHz with OpenROAD-flow-scripts, as a top
level `ct_top` (eight `fakeregfile_128x64` read-buffer macros) around four copies of the
hardened lane partition `ct_lane` (four stage-1 macros each).

<img src="runs/ct_top_final.png" width="420" alt="ct_top of top-route-28 (make-signoff-7): the read-buffer macros along the north edge, the four lanes below, the links to lanes 1 to 3 on M7">

The specification, interface, integration notes and design review are in doc/. The runs
that decided something are recorded in runs/.

## Status

The last clean run is make-signoff-7: one `make signoff` from a clean checkout of 5f8d61a,
beside the locked limits so that both sign-off runs compare the lock, with an empty build
folder and an empty HOME at eight threads (runs/make_signoff_7.rst). Its levels are
lane-route-15 and top-route-28, and every figure below is from it unless a run is named.
The commits after 5f8d61a change only documents, run records, signoff/pending and
`patches/`, which the build does not read. Every step of the run passed; the top's
sign-off step is OPEN, not PASS, on its ir `tool:` row alone, so make ends in an error.

- `ct_lane` is signed off. Its whole `signoff run` gives SIGNOFF PASS (28 checks, the lock
  included); its record row in runs/signoff.csv is unchanged by the run's `--record`.
  `signoff run --release` gave SIGNOFF PASS (29 checks) in make-signoff-3 on a lane whose
  record it matches; it was not run again.
- `ct_top` is not signed off. Its whole run gives SIGNOFF OPEN: 28 checks pass, and ir
  stays open on its `tool:` row (2.37% VDD and 2.20% VSS from the solver's one-node lane
  model; the own check `make lane-pin-drop` reads 0.655% of the top's 1%). Setup +133.2 ps
  at SS and hold +1.5 ps at FF are met in both modes, no pin is over the slew limit (worst
  314.6 ps of 320 at SS), and drc, lvs, routing, equiv, rtl, crossings, clocks,
  electrical, goals and levels pass.
- The own scripts pass: flat timing, the clock figures across the hierarchy (clk_core
  skew 97.9 ps of 100), final checks, timing per mode and corner, both crossing-skew
  reports, the lane clock report, the scan flush, the four-state reset simulation, the
  divider phase on the final netlists and the hand-off with its check, all steps of the
  run; `make lane-pin-drop`, run on its build after it, passes too.

The design is therefore not signed off at the top: the static drop stands on a `tool:` row
of sign-off's model of a hardened block, with the own check in its place.

Release 1.0 is commit 65a607e, from make-signoff-2 (one `make signoff` from a clean
checkout of 92e027f; runs/release_1.rst): `ct_lane` SIGNOFF PASS, `ct_top` SIGNOFF OPEN
with 25 checks passed (ir, clocks, electrical and record open).

Closed: the first pass through scan, clock trees, routing and GDS with a whole sign-off
run at both levels, RTL freeze, the re-planned outline and clock budget, the hand-off
views and integration notes, release 1.0, and a clean `make signoff` of the flow with the
route fix in which every step passes. Open: the items under Open items.

The RTL was frozen at commit 6c0e5c1. Its one change since is 053db78, from a four-state
simulation in which lanes 2 and 3 were no longer granted: the three round-robin arbiters
index `request` with an unsigned candidate (`make round-robin` tests it). Coverage is 100%
of lines and branches at both levels, the mutants pass their bars at both levels, and
coverage and mutants run in CI.

| item | state |
|---|---|
| specification, interface, integration notes, design review (doc/) | written; the outline and clock budget re-planned at freeze and reviewed (F1 to F15) |
| Murphi models of the memory path (`make model`, outside CI) | pass, four fault variants fail as they must |
| RTL of both levels at full size | complete; frozen at 6c0e5c1, the round-robin index mended at 053db78 |
| testbench `ct_top_tb`, seven runs (`make bench`), and the lane bench `ct_lane_tb` (stream, skips, drops, stray) | pass at both levels |
| coverage (`make coverage`, in CI) | 100% of lines and branches at both levels |
| mutants (`make mutants`, in CI) | bars met at both levels; ct_lane 30 of 30 caught, ct_top 30 of 30 and 19 of 20 control; the one survivor is proved invisible under the read-link protocol (`make rx-empty-proof`, in CI) |
| lane through placement with its checks (`make ci-flow`) | pass, placed at 52.2% |
| `make signoff` from a clean checkout | make-signoff-7 (5f8d61a): every step passes, 272 minutes in all; the top's sign-off run is OPEN on ir alone (runs/make_signoff_7.rst) |
| whole `signoff run` of the lane | SIGNOFF PASS (28 checks, the lock included); SIGNOFF PASS with `--release` (29 checks) in make-signoff-3 |
| whole `signoff run` of the top | SIGNOFF OPEN, 28 checks pass; ir open on its `tool:` row |
| flat timing across the hierarchy (`make flat-timing`) | met in both modes, judged on the unrounded slack; setup +131.2 ps in func at SS, hold 0.0 ps at FF in both modes (inside a lane); the same step fails, as it must, with 50 ps of hold uncertainty (-42.0 ps) |
| clock figures across the hierarchy (`make hier-clock-report`) | pass; clk_core skew 97.9 ps of 100, cfg_clk 53.4 ps; crossing skews 59.8 of 80 and 62.9 of 100 ps |
| crossing-skew reports (`make lane-crossing-report`, `make top-crossing-report`) | pass in mode func at SS and FF at both levels |
| lane clock report (`make lane-clock-report`) | pass, loop latency within 1.0 ps of the SDC |
| floorplan, utilization, SLVT and scan targets (`make final-checks`) | pass at both levels; lane routed at 56.2% |
| timing per mode and corner (`make final-timing`) | ran at both levels, one mode and corner a session |
| top's drop at the lane pins (`make lane-pin-drop`) | 0.655% of 1% |
| scan flush (`make scan-flush`) and four-state reset simulation (`make reset-xprop`, `make reset-xprop-final`) | pass on the final netlists of both levels |
| four-state runs of the round-robin arbiters (`make round-robin`, in CI) | pass on the RTL; fail, as they must, with the old signed index |
| divider phase simulation (`make divider-phase`, `make divider-phase-final`) | pass on the RTL (in CI) and on the final netlists |
| hand-off views (`make handoff`, `make handoff-check`) | built for both levels with their MANIFEST, and `make handoff-check` passes on them |

## Flow changes after release 1.0

runs/flow_after_release_1.rst gives each commit after release 1.0 that changed the top's
flow, the cause that each answers, and the figures of the runs before and after it.
runs/clock_tree.rst gives the clock tree figures that set each step of the method in the
specification's Clock tree section, with the run record that holds each.

## Targets

Figures are from make-signoff-7 (commit 5f8d61a; lane-route-15 and top-route-28);
runs/index.rst has the runs and their commits. The routed figures are from sign-off's own
extraction unless a script is named.

| target | bound | measured | run |
|---|---|---|---|
| setup, both modes, SS, lane | 0 ps | func +58.2 ps, shift +4,282 ps | sign-off |
| hold, both modes, FF, lane | 0 ps | +0.05 ps in both modes | sign-off |
| setup, top | 0 ps | func +133.2 ps at SS; shift +4,890 ps | sign-off |
| hold, top | 0 ps | +1.5 ps at FF in both modes, +12.9 ps at SS | sign-off |
| slew and capacitance, top | 320 ps, Liberty's | no pin over; worst slew 314.6 ps at SS | sign-off |
| clock pin slew at TT, top | 60 ps | 49.4 ps | sign-off |
| setup and hold, flat across the hierarchy | 0 ps, on the unrounded slack | setup met in both modes (+131.2 ps worst in func, +4,590 ps in shift); FF hold met in both modes (0.0 ps, inside the lanes) | `make flat-timing` |
| lane utilization, routed | 56% within 2 | 56.2% (52.2% placed, held to 52% within 2) | `make final-checks` |
| lane die area | at most 9,800 um2 | 9,662 um2 (252.0 x 38.34 um) | sign-off goals |
| top die area | at most 68,000 um2 | 66,034 um2 (277.92 x 237.6 um) | sign-off goals |
| top aspect, width over height | 1.15 to 1.25 | 1.170 | sign-off goals |
| channels between lanes | at most 10 um, buffers only | 4.86 um; no logic cell, 1,854 buffers | `make final-checks` |
| insertion delay, lane, SS | 600 ps clk_core, 700 ps divided | clk_core 307.9 ps, clk_half 270.2 ps, clk_qtr 235.1 ps | `make lane-clock-report` |
| insertion delay across the hierarchy, SS | 600 ps clk_core, 700 ps divided | clk_core 571.1 ps, top clk_half 551.7 ps, lanes' clk_half up to 531.0 ps | `make hier-clock-report` |
| skew inside a lane, SS | 80 ps | clk_core 59.6 ps, clk_half 29.4 ps, clk_qtr 5.9 ps | `make lane-clock-report` |
| skew across the hierarchy, SS | 100 ps | clk_core 97.9 ps, cfg_clk 53.4 ps | `make hier-clock-report` |
| crossing skew, core to divided | 80 ps | lane 57.2 ps SS, 50.0 ps FF; across the hierarchy 59.8 ps SS | `make lane-clock-report`, `make hier-clock-report` |
| crossing skew, lane divider to top divider | 100 ps | 62.9 ps SS | `make hier-clock-report` |
| divided-clock loop latency in the lane's SDC | the extracted loop, within 2 ps | 0.1 ps (clk_half) and 1.0 ps (clk_qtr) at SS | `make lane-clock-report` |
| SLVT share | at most 35% | lane 23.4%, top 9.9% | `make final-checks` |
| static IR drop | 1% lane, 1% top, 2% per rail | lane 0.39% (sign-off); top 0.655% at the lane pins (`make lane-pin-drop`), against sign-off's 2.37% from its one-node lane model (a `tool:` row) | sign-off, `make lane-pin-drop` |
| layers | lane M1 to M6, top M1 to M7 | within them (sign-off routing passes at both levels) | sign-off |
| frame period, worst MAC port | at most 128 clk_qtr | 128.000 | sign-off bench, test=workload |
| dropped samples, workload | 0 | 0 | sign-off bench, test=workload |
| lane size | about 26,000 cells | 25,548 at synthesis, 27,933 placed in the routed lane | sign-off |
| top's own size | about 15,000 cells | 25,294 at synthesis, 32,230 placed in the routed top (114,864 logic cells at all levels as sign-off counts them) | sign-off |
| timing arcs of the lane view on wr_link_, rd_link_, mac_ | present (finding B2) | present at each corner; only rd_link_last has none | final views |

The SRAM timing rests on the kit's typical-only abstract, so every path through a macro
is an estimate. Sign-off's clocks check holds clock pins to 60 ps at TT; the lane clock
report prints the worst clock slew without a verdict.

![ct_lane of make-signoff-7 (lane-route-15; its record row and picture are those of the earlier clean runs)](runs/ct_lane_final.png)

## Open items

Each miss of a sign-off check or an own script on the current flow stands in
signoff/pending with its figure. runs/make_signoff_7.rst has the figures of the last clean
run and of the route fix patch on its top; runs/make_signoff_6.rst,
runs/make_signoff_5.rst, runs/make_signoff_4.rst, runs/make_signoff_3.rst,
runs/top_eco_3.rst, runs/closure_2.rst, runs/closure_1.rst and runs/full_pass_2.rst the
earlier passes.

- clk_core skew across the hierarchy meets its bound by 2.1 ps: 97.9 ps of 100. After
  the last route every lane lay 97.1 to 113.8 ps after the top's earliest clk_core
  register by the post-route repair's estimate, even with its delay buffers all in SLVT.
  The route fix takes at most one delay buffer from a lane, and u_lane1 ended at 92.0 ps
  of the 85 ps estimate with its two remaining buffers in SLVT. The patch
  `patches/route_fix_delay_chain.patch` makes the route fix take delay buffers from the
  pin back until the estimate lies within 85 ps; run by hand on make-signoff-7's top it
  took two from u_lane1 and gave 91.8 ps (top-route-29). It is not in the flow, and no
  clean `make signoff` has run with it. Its estimate counts each removed buffer at its
  whole delay in SLVT, likely a few ps more than the lane gains from it.
- The top's back end does not repeat exactly at eight threads: make-signoff-6's clock
  balance database differed from make-signoff-5's in two bytes although the database
  before it was the same, and the tops differ from there on. make-signoff-7's last route
  left the lanes 97.1 to 113.8 ps late by the estimate with SLVT buffers, where
  make-signoff-6's left them 74.2 to 94.9 ps. The cause was not looked for.
- Top slew after the last route: the route fix routes again every net over the limit at
  SS and stops the flow if one is left. The threshold voltage swaps for hold that follow
  it slow cells down and are not checked for slew before sign-off; the worst is 314.6 ps
  of 320 at SS.
- Hold after the last route is met by threshold voltage swaps, which run out on some
  paths: on top-route-18 the input `bf_data[65]` into u_lane2 was left at +1.8 ps with no
  slower cell on its path (its launch is a port). make-signoff-7 needed seven swaps in
  func and met +1.5 ps at FF, with one path left under the sessions' 2 ps margin; a route
  that moves such an input further would need a cell added and routed.
- Top static drop: sign-off reads 2.37% from its model of a hardened block, which draws
  each lane's current at the centre of each of its M6 pin shapes, and signoff 1.6d reads
  the same on every routed top since top-route-12. The own check (`make lane-pin-drop`),
  with the current where the lane's own sign-off drew it, reads 0.655% of the top's 1%,
  and with the lane's 0.39% the sum stays inside 2% per rail. This is a `tool:` row
  (runs/top_ir_1.rst); the grid was not refitted to the solver's model. While it stands,
  the top's verdict can be SIGNOFF OPEN at best, not PASS.
- The records in runs/signoff.csv were written with `--record` by make-signoff-7: the
  lane's (unchanged) and the top's (top-route-28). The next whole run of either level
  compares against them.
- The strip's data paths are not held in their bit columns by regions or guides. The
  measured demand called for 3.24 um more strip and the outline gives 15.1 um.
- The top's own logic is 25,294 cells at synthesis against the plan's estimate of 15,000.
  The write arbiter's landing buffers and the select onto W are most of it (the
  specification's Size section); nothing was padded or cut.
- The top's flow report `6_corners.rpt` loads both corners in one session, which gives the
  top's divided clocks the slow corner's latency at the fast corner; `make final-timing`
  (one mode and corner a session) gives the per-corner figures.
- The project's Verilator benches cannot show an out-of-range index that a signed
  expression makes, since Verilator reads such an index as unsigned. `make round-robin`
  runs the three round-robin arbiters alone in Icarus; the top's wiring of them with real
  lane traffic is not run in a four-state simulator beyond the reset simulation's 400
  cycles.
- The lane bench's drops and stray runs catch two mutants at `ct_lane` only, not at a
  release, where the design's own bench binds. The third survivor, on `rx_empty`'s link
  term at `ct_top`, is shown invisible at the ports by a k-induction proof under the
  read-link protocol's assumptions (runs/rx_empty_proof.rst), not by a test.
- The integration notes give the figures of release 1.0's hand-off (clk_core skew
  105.0 ps among them), not those of make-signoff-7.
- `signoff run --release` has not run on either level since make-signoff-3.

## Running

The test command is `make ci`. It runs `signoff lock`; `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels; the proof of
the `rx_empty` mutant under the read-link protocol; the divider phase simulation, the
four-state reset simulation and the four-state runs of the three round-robin arbiters;
`make ci-flow`, which takes `ct_lane` through placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
then holds the placed lane to its floorplan and scan targets; and `signoff run --early` on
the placed lane; then it writes the lane's timing views, synthesizes the top on them and
runs `signoff run --early` on the top's netlist. `.ci/run` calls it; from a clean clone of
commit fb2a3f0 beside the locked limits, with an empty HOME and JOBS=4, it took 20 minutes.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench`, `make mutants` | signoff's bench and mutant checks at both levels |
| `make divider-phase` | all five dividers in phase after the alignment pulse, from random starts |
| `make reset-xprop` | four-state reset simulation (Icarus): no control output unknown after reset |
| `make round-robin` | each round-robin arbiter alone in Icarus, every lane requesting after each last grant: grants in turn and no unknown output, and the same runs with the signed index of the arbiters' old search put back, which must fail |
| `make scan-flush` | shifts a pattern through every scan chain of both levels' stitched netlists |
| `make model` | the Murphi models (installs the Debian package rumur if it is missing) |
| `make lane-place`, `make lane-views`, `make top-place` | the flow of each level through placement |
| `make placed-timing` | placed timing of both levels at SS and FF in both modes |
| `make lane-final`, `make lane-eco`, `make lane-signoff`, `make lane-clock-report` | the lane from placement to GDS with its post-route repair, the repair alone, its whole sign-off run, and its clock report (insertion, skew, crossing skew) |
| `make top-route-fix` | after the post-route repair's last route, the nets over the slew limit and the nets left in a router violation routed again alone, and a lane too late for its SLVT delay buffers given one fewer (part of `top-eco`) |
| `make top-cts`, `top-repair`, `top-grt`, `top-route`, `top-eco`, `top-finish`, `make top-final` | the top's back end from its placement, stage by stage or whole, on the views that LANE_VIEWS names; `top-grt` balances the tree again on a global route of its own, repairs after global routing and gives the detoured links straight guides (`make top-link-guides` alone), and `top-route` ends with the post-route repair (`top-eco`; `top-eco-vt` runs its last sessions alone, on the last route) (TOP_CLOCK_BALANCE = 0, TOP_GRT_REPAIR = 0, TOP_LINK_GUIDES = 0 and TOP_ECO = 0 leave them out, TOP_CTS_HOLD = 0 leaves hold out of the tree stage's repair) |
| `make lane-final-views`, `make handoff`, `make handoff-check` | the lane's views from its final database, one corner a session; the hand-off views of both levels with their MANIFEST; the hand-off against the signed-off databases and the lane views the top was built on |
| `make lane-crossing-report`, `make top-crossing-report` | crossing skew per level and class, mode func judged and shift for information, at SS and FF |
| `make divider-phase-final` | the divider phase simulation on the final netlists of both levels, joined as the top instantiates the lanes |
| `make rx-empty-proof` | k-induction proof that the `rx_empty` link-term mutant changes nothing under the read-link protocol |
| `make lane-pin-drop` | the top's static drop at the lane pin shapes with each lane's current where its own sign-off drew it |
| `make strip-demand` | horizontal routing demand of the top strip by layer, band and net class, with detours |
| `scripts/link_detours.tcl`, `scripts/link_detours_routed.py`, `scripts/m7_strap_experiment.tcl` | outside the build and CI: the links of lanes 1 to 3 routed round the lane stack, in the guides and in the routed wires, and the global route with the M7 straps over the lanes changed; they run at commit 9c15dea, on the databases of top-route-9, 10 and 12 (runs/top_links_1.rst) |
| `scripts/net_slew.tcl`, `scripts/link_side_guides.tcl` | outside the build and CI: the worst sink slew of each signal net, and the links with a guide below M7 in a side channel; they run at commits 57764ed and 9a01331, on make-signoff-3's top databases (runs/make_signoff_3.rst) |
| `patches/route_fix_delay_chain.patch` | outside the build and CI: the route fix taking delay buffers from a lane's pin back until its estimate lies within 85 ps; it applies with `git apply` to `flow/ct_top/route_fix.tcl` at 5f8d61a, and ran by hand on make-signoff-7's top (top-route-29, runs/make_signoff_7.rst) |
| `make final-checks`, `make final-timing` | floorplan, utilization, SLVT and scan targets, and timing per mode and corner, of both routed levels |
| `make flat-timing`, `make hier-clock-report` | flat timing of the top with its four lanes, and the clock figures across the hierarchy |
| `make reset-xprop-final`, `make lane-final-image`, `make top-final-image` | the reset simulation on both final netlists, and the routed pictures in runs/ |
| `make signoff` | every level from clean to GDS, both whole sign-off runs and the scripts above (hours) |

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog, OpenSTA (`sta`, for flat timing), KLayout (the pictures), Python 3 with
NumPy (the lane pin drop), SymbiYosys with Yices (the `rx_empty` proof), and the ASAP7
platform of the flow. `make model` needs rumur, a Debian package.
