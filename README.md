# Penghu-CT

Penghu-CT is the beamlet corner-turn and UDP packetizer of a radio-telescope station
beamformer chip. Four lanes of 64 beamlets each take time-ordered dual-polarization int8
samples from the beamformer, transpose them through LPDDR5 over one 256-bit AXI4 port, and
send each packet of 4 beamlets by 64 time samples as a 1,098-byte UDP frame to one of four
25GbE MACs. It is built in ASAP7 at clk_core 1.0 GHz with OpenROAD-flow-scripts, as a top
level `ct_top` (eight `fakeregfile_128x64` read-buffer macros) around four copies of the
hardened lane partition `ct_lane` (four stage-1 macros each).

<img src="runs/ct_top_final.png" width="420" alt="ct_top of release 1.0 (make-signoff-2): the read-buffer macros along the north edge, the four lanes below, the links to lanes 1 to 3 on M7">

The specification, interface, integration notes and design review are in doc/. The runs
that decided something are recorded in runs/.

## Status

Release 1.0 is commit 65a607e. Its figures come from make-signoff-2,
one `make signoff` from a clean checkout of 92e027f, whose flow, constraints and RTL the
release commit carries unchanged. It ran at eight threads with an empty build folder and
took 244 minutes. Its levels are lane-route-10 and top-route-13 in runs/index.rst. The
lane came out identical to lane-route-9, down to its netlist and views.

- `ct_lane` is signed off. Its whole `signoff run` in make-signoff-2 gives SIGNOFF PASS
  (28 checks, the lock not compared from that checkout), and `signoff run --release` on
  the same database from a checkout beside the lock gives SIGNOFF PASS (29 checks, the
  lock included).
- `ct_top` is not signed off. Its whole run gives SIGNOFF OPEN (25 checks pass; ir,
  clocks, electrical and record are open on their pending rows), and `signoff run
  --release` gives SIGNOFF FAIL (26 checks pass with the lock; ir, clocks, electrical and
  record fail, since the release bars leave nothing open). Setup and hold are met at every
  corner in both modes. The misses are slew on 59 pins and capacitance on one (56 of them
  on links to lanes 1 to 3 that the global router sends round the lane stack), clock slew
  at TT on 11 pins beside a read-buffer macro, clk_core skew across the hierarchy (105.0
  ps of 100), and the static drop, whose sign-off figure is the solver's one-node model of
  a hardened block (a `tool:` row; the own check reads 0.655% of 1%).

The design is therefore not signed off, and the release stands on the best routed
database, that of make-signoff-2. Every own script was run on it by `make signoff`: final
checks, timing per mode and corner, the lane clock report, the crossing-skew reports of
both levels, the scan flush, the four-state reset simulation and the divider phase on the
final netlists pass; flat timing and the clock figures across the hierarchy report the
misses listed below.

On the flow after the release (commits 730e073 and 1183884), top-route-18 was run stage
by stage on lane-route-9's views. It meets every check of the top's sign-off but ir (the
`tool:` row) and record, and it passes the project's flat timing and clock figures across
the hierarchy (Since release 1.0). No `make signoff` has run on that flow.

Closed: the first pass through scan, clock trees, routing and GDS with a whole sign-off
run at both levels, RTL freeze, the re-planned outline and clock budget, the hand-off
views and integration notes, and release 1.0. Open: the items under Open items.

The RTL is frozen at commit 6c0e5c1 (its last change): coverage is 100% of lines and
branches at both levels, the mutants pass their bars at both levels, and coverage and
mutants run in CI. From here an RTL change needs a reason from a report, a review or a
failing test. No run since the freeze called for one.

| item | state |
|---|---|
| specification, interface, integration notes, design review (doc/) | written; the outline and clock budget re-planned at freeze and reviewed (F1 to F15) |
| Murphi models of the memory path (`make model`, outside CI) | pass, four fault variants fail as they must |
| RTL of both levels at full size | complete, frozen at 6c0e5c1 |
| testbench `ct_top_tb`, seven runs (`make bench`), and the lane bench `ct_lane_tb` (stream, skips, drops, stray) | pass at both levels |
| coverage (`make coverage`, in CI) | 100% of lines and branches at both levels |
| mutants (`make mutants`, in CI) | bars met at both levels; ct_lane 30 of 30 caught, ct_top 30 of 30 and 19 of 20 control; the one survivor is proved invisible under the read-link protocol (`make rx-empty-proof`, in CI) |
| lane through placement with its checks (`make ci-flow`) | pass, placed at 52.2% |
| `make signoff` from a clean checkout | make-signoff-2 (92e027f): every step ran; the lane, lane views, top, both sign-off runs, the own scripts and the hand-off in 244 minutes (runs/release_1.rst) |
| whole `signoff run` of the lane | make-signoff-2: SIGNOFF PASS (28 checks), and SIGNOFF PASS with `--release` (29 checks, the lock included) |
| whole `signoff run` of the top | make-signoff-2: SIGNOFF OPEN, 25 checks pass (drc, lvs, equiv, crossings, slack, goals and levels among them); ir, clocks, electrical and record open; `--release`: SIGNOFF FAIL (26 checks pass with the lock; ir, clocks, electrical and record fail, since the release bars leave nothing open) |
| flat timing across the hierarchy (`make flat-timing`) | setup met in both modes, hold met in func; in shift two top output paths miss hold at FF by up to 0.8 ps |
| clock figures across the hierarchy (`make hier-clock-report`) | crossing skews pass; clk_core skew 105.0 ps of 100 |
| crossing-skew reports (`make lane-crossing-report`, `make top-crossing-report`) | pass at both levels in mode func at SS and FF (runs/crossing_skew_lane.txt, runs/crossing_skew_top.txt) |
| lane clock report (`make lane-clock-report`) | pass, loop latency within 1.0 ps of the SDC |
| floorplan, utilization, SLVT and scan targets (`make final-checks`) | pass at both levels; lane routed at 56.2% |
| timing per mode and corner (`make final-timing`) | ran at both levels, one mode and corner a session |
| top's drop at the lane pins (`make lane-pin-drop`) | 0.655% of 1% on the release database (run beside make-signoff-2) |
| scan flush (`make scan-flush`) and four-state reset simulation (`make reset-xprop`, `make reset-xprop-final`) | pass on the final netlists of make-signoff-2: 20 chains flushed in 3,584 shift cycles, no control output unknown after reset at either level, and the cut reset and skipped reset fail as they must |
| divider phase simulation (`make divider-phase`, `make divider-phase-final`) | pass on the RTL (in CI) and on the final netlists of make-signoff-2 (runs/divider_phase_final.rst) |
| hand-off views (`make handoff`, `make handoff-check`) | built by make-signoff-2 for both levels with their MANIFEST (commit 92e027f, tree clean), and `make handoff-check` passes on them |

## Since release 1.0

Three commits after the release change the top's flow, each from causes found on the runs
before them. None has had a `make signoff` yet, so the release and its figures above stay
those of make-signoff-2. Their figures are from runs built by hand from top-route-9's
repaired tree on lane-route-9's views, stage by stage.

Commit 9c15dea (runs/top_links_1.rst), measured on top-route-12:

- The global route stage ends by giving each link to lanes 1 to 3 that CUGR sends round
  the lane stack a straight guide in its column, jogging on M6 past the M7 straps
  (`flow/ct_top/link_guides.tcl`), and the post-route repair does the same after its
  route. Links routed round the stack fell from 157 of 2,048 in the release to 8.
- The post-route repair gives each read-buffer macro a clock leaf buffer of its own.
- The clock balance trims each lane's rest off the target by the threshold voltage of its
  delay buffers (about -9 ps in SLVT, +12 ps in RVT).

Commits 730e073 and 1183884 (runs/top_eco_3.rst), measured on top-route-14 to 18:

- The post-route repair's last session routes the whole level again, which packed the read
  links on M7 and raised their slew up to 1.9 times. Its first session now repairs slew at
  a 35% margin and sizes every inverter or buffer of size 1 or 2 whose net reaches 160 ps
  to size 3; the hold sessions keep 12 ps.
- The lanes' pins came out about 35 ps later routed than on the global route that balanced
  them. The post-route repair now makes the lanes' delay buffers faster by threshold
  voltage until each lane's latest register, from the lane's own clock report, lies within
  85 ps of the top's earliest clk_core register, in its first session and again after the
  last route.
- After the last route, hold is met by threshold voltage swaps alone, which keep every wire
  and the router's patches (`hold_vt` in `flow/eco.tcl`): the data path's gates first,
  then the launching register.
- In shift the `axi_*` ports are timed against clk_half, the clock of their logic, as in
  func, and no longer against clk_core, whose registers lie almost all in the lanes.

| figure | release 1.0 (top-route-13) | top-route-12 | top-route-18 |
|---|---|---|---|
| slew over 320 ps at SS | 59 pins, worst 0.90 ns | 16 pins, worst 0.42 ns | none, worst 0.288 ns |
| capacitance | 1 pin over | none over | none over |
| clock slew at TT (60 ps) | 77.2 ps on 11 pins | 48.3 ps | 39.8 ps |
| hold at FF | +5.5 ps | -0.35 ps on one scan path | +2.1 ps |
| setup at SS | +168.1 ps | +168.5 ps | +169.9 ps |
| clk_core skew across the hierarchy (100 ps) | 105.0 ps | 101.0 ps | 91.6 ps |
| crossing skew, lane and top divider (100 ps) | 91.2 ps | 88.8 ps | 80.9 ps |
| flat hold at FF, func and shift | 0.0 and -0.8 ps | -1.2 and -5.8 ps | 0.0 and 0.0 ps (inside a lane, as in the release) |
| sign-off of the top | OPEN (ir, clocks, electrical, record) | OPEN (ir, slack, electrical, record) | OPEN (ir, record), 28 checks pass |

<img src="runs/ct_top_route_18.png" width="420" alt="ct_top of top-route-18, on the flow of 1183884: the links to lanes 1 to 3 in straight M7 columns over the lanes">

Excerpts: runs/top_route_18_signoff.txt (sign-off) and runs/top_route_18_flat.txt (flat
timing and the clock figures across the hierarchy).

## Targets

Figures are from make-signoff-2 (commit 92e027f; lane-route-10 and top-route-13) unless a
run is named; runs/index.rst has the runs and their commits. The routed figures are from
sign-off's own extraction unless a script is named.

| target | bound | measured | run |
|---|---|---|---|
| setup, both modes, SS, lane | 0 ps | func +58.2 ps, shift +1,615 ps | sign-off |
| hold, both modes, FF, lane | 0 ps | +0.05 ps in both modes | sign-off |
| setup, top | 0 ps | func +168.1 ps at SS (was -310.4 ps in top-route-7); shift +4,911 ps | sign-off |
| hold, top | 0 ps | +5.5 ps at FF in both modes, +28.3 ps at SS (was -22.8 ps at FF in top-route-7) | sign-off |
| slew and capacitance, top | 320 ps, Liberty's | 59 pins over at SS (worst 0.90 ns), 1 over capacitance (55.1 fF of 46.1) | sign-off |
| clock pin slew at TT, top | 60 ps | 77.2 ps on 11 of 6,196 pins | sign-off |
| setup and hold, flat across the hierarchy | 0 ps | setup met in both modes (+127.1 ps worst in func); FF hold met in func (0.0 ps inside the lanes, +6.6 ps on the links, +5.5 ps at the top); in shift -0.8 ps at the top on `u_wr_arbiter/axi_wdata[158]` to its port | `make flat-timing` |
| lane utilization, routed | 56% within 2 | 56.2% (52.2% placed, held to 52% within 2) | `make final-checks` |
| lane die area | at most 9,800 um2 | 9,662 um2 (252.0 x 38.34 um) | sign-off goals |
| top die area | at most 68,000 um2 | 66,034 um2 (277.92 x 237.6 um) | sign-off goals |
| top aspect, width over height | 1.15 to 1.25 | 1.170 | sign-off goals |
| channels between lanes | at most 10 um, buffers only | 4.86 um; no logic cell, 1,628 buffers | `make final-checks` |
| insertion delay, lane, SS | 600 ps clk_core, 700 ps divided | clk_core 307.9 ps, clk_half 270.2 ps, clk_qtr 235.1 ps | `make lane-clock-report` |
| insertion delay across the hierarchy, SS | 600 ps clk_core, 700 ps divided | clk_core 583.4 ps, top clk_half 510.9 ps | `make hier-clock-report` |
| skew inside a lane, SS | 80 ps | clk_core 59.6 ps, clk_half 29.4 ps, clk_qtr 5.9 ps | `make lane-clock-report` |
| skew across the hierarchy, SS | 100 ps | clk_core 105.0 ps, cfg_clk 83.2 ps | `make hier-clock-report` |
| crossing skew, core to divided | 80 ps | lane 57.2 ps SS, 50.0 ps FF; across the hierarchy 59.7 ps SS (117.9 ps in top-route-7) | `make lane-clock-report`, `make hier-clock-report` |
| crossing skew, lane divider to top divider | 100 ps | 91.2 ps SS (138.9 ps in top-route-7) | `make hier-clock-report` |
| divided-clock loop latency in the lane's SDC | the extracted loop, within 2 ps | 0.1 ps (clk_half) and 1.0 ps (clk_qtr) at SS | `make lane-clock-report` |
| SLVT share | at most 35% | lane 23.4%, top 11.0% | `make final-checks` |
| static IR drop | 1% lane, 1% top, 2% per rail | lane 0.39% (sign-off); top 0.655% at the lane pins (`make lane-pin-drop`), against sign-off's 2.37% from its one-node lane model (a `tool:` row) | sign-off, `make lane-pin-drop` |
| layers | lane M1 to M6, top M1 to M7 | within them (sign-off routing passes at both levels) | sign-off |
| frame period, worst MAC port | at most 128 clk_qtr | 128.000 | sign-off bench, test=workload |
| dropped samples, workload | 0 | 0 | sign-off bench, test=workload |
| lane size | about 26,000 cells | 25,548 at synthesis, 27,933 placed in the routed lane | sign-off |
| top's own size | about 15,000 cells | 25,332 at synthesis, 31,983 placed in the routed top (114,915 logic cells at all levels as sign-off counts them) | sign-off |
| timing arcs of the lane view on wr_link_, rd_link_, mac_ | present (finding B2) | present at each corner; only rd_link_last has none | final views |

The SRAM timing rests on the kit's typical-only abstract, so every path through a macro
is an estimate. Sign-off's clocks check holds clock pins to 60 ps at TT; the lane clock
report prints the worst clock slew without a verdict.

![ct_lane of release 1.0 (make-signoff-2)](runs/ct_lane_final.png)

## Open items

Each miss of a sign-off check on the current flow stands in signoff/pending with its
figure (top-route-18 for the top). runs/closure_2.rst
has the causes and figures of the last closure pass, runs/closure_1.rst and
runs/full_pass_2.rst the earlier ones.

- No `make signoff` has run on the flow after the release. Release 1.0's top misses
  slew on 59 pins and capacitance on one, clock slew at TT on 11 pins and clk_core skew
  across the hierarchy (105.0 ps of 100), and its flat timing misses hold in shift by 0.8
  ps. On the flow after the release, top-route-18, built by hand, meets all of them
  (Since release 1.0), but only a clean `make signoff` closes them.
- Hold after the last route is met by threshold voltage swaps, which run out on some
  paths: on top-route-18 the input `bf_data[65]` into u_lane2 was left at +1.8 ps with no
  slower cell on its path (its launch is a port), and on top-route-16, before the
  launching register was a candidate, thirteen endpoints. A clean run whose last route
  moves such an input further would need a cell added and routed.
- Top static drop: sign-off reads 2.37% from its model of a hardened block, which draws
  each lane's current at the centre of each of its M6 pin shapes; signoff 1.6d reads the
  same on top-route-12 and top-route-14 to 19. The own check
  (`make lane-pin-drop`), with the current where the lane's own sign-off drew it, reads
  0.655% of the top's 1%, and with the lane's 0.39% the sum stays inside 2% per rail. This
  is a `tool:` row (runs/top_ir_1.rst); the grid was not refitted to the solver's model.
- The top has no row in runs/signoff.csv (the record check). It is to be written from a
  whole run of the committed flow by `make signoff`, which has not run on it.
- The strip's data paths are not held in their bit columns by regions or guides. The
  measured demand called for 3.24 um more strip and the outline gives 15.1 um; the
  detours that cost 310 ps in top-route-7 are gone.
- The top's own logic is 25,332 cells at synthesis against the plan's estimate of 15,000.
  The write arbiter's landing buffers and the select onto W are most of it (the
  specification's Size section); nothing was padded or cut.
- The top's flow report `6_corners.rpt` loads both corners in one session, which gives the
  top's divided clocks the slow corner's latency at the fast corner; `make final-timing`
  (one mode and corner a session) gives the per-corner figures.
- The lane bench's drops and stray runs catch two mutants at `ct_lane` only, not at a
  release, where the design's own bench binds. The third survivor, on `rx_empty`'s link
  term at `ct_top`, is shown invisible at the ports by a k-induction proof under the
  read-link protocol's assumptions (runs/rx_empty_proof.rst), not by a test.
- make-signoff-2 ran from a checkout outside the folder that holds the locked limits, so
  its own two sign-off runs report the lock as not applicable. The two `--release` runs
  were made from a checkout of the same commit beside it, on make-signoff-2's build folder,
  and compare the lock.

## Running

The test command is `make ci`. It runs `signoff lock`; `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels; the proof of
the `rx_empty` mutant under the read-link protocol; the divider phase simulation and the
four-state reset simulation;
`make ci-flow`, which takes `ct_lane` through placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
then holds the placed lane to its floorplan and scan targets; and `signoff run --early` on
the placed lane; then it writes the lane's timing views, synthesizes the top on them and
runs `signoff run --early` on the top's netlist. `.ci/run` calls it; from a clean clone of
commit 1b827ab, with an empty HOME, it took 22 minutes.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench`, `make mutants` | signoff's bench and mutant checks at both levels |
| `make divider-phase` | all five dividers in phase after the alignment pulse, from random starts |
| `make reset-xprop` | four-state reset simulation (Icarus): no control output unknown after reset |
| `make scan-flush` | shifts a pattern through every scan chain of both levels' stitched netlists |
| `make model` | the Murphi models (installs the Debian package rumur if it is missing) |
| `make lane-place`, `make lane-views`, `make top-place` | the flow of each level through placement |
| `make placed-timing` | placed timing of both levels at SS and FF in both modes |
| `make lane-final`, `make lane-eco`, `make lane-signoff`, `make lane-clock-report` | the lane from placement to GDS with its post-route repair, the repair alone, its whole sign-off run, and its clock report (insertion, skew, crossing skew) |
| `make top-cts`, `top-repair`, `top-grt`, `top-route`, `top-eco`, `top-finish`, `make top-final` | the top's back end from its placement, stage by stage or whole, on the views that LANE_VIEWS names; `top-grt` balances the tree again on a global route of its own, repairs after global routing and gives the detoured links straight guides (`make top-link-guides` alone), and `top-route` ends with the post-route repair (`top-eco`; `top-eco-vt` runs its last sessions alone, on the last route) (TOP_CLOCK_BALANCE = 0, TOP_GRT_REPAIR = 0, TOP_LINK_GUIDES = 0 and TOP_ECO = 0 leave them out, TOP_CTS_HOLD = 0 leaves hold out of the tree stage's repair) |
| `make lane-final-views`, `make handoff`, `make handoff-check` | the lane's views from its final database, one corner a session; the hand-off views of both levels with their MANIFEST; the hand-off against the signed-off databases and the lane views the top was built on |
| `make lane-crossing-report`, `make top-crossing-report` | crossing skew per level and class, mode func judged and shift for information, at SS and FF |
| `make divider-phase-final` | the divider phase simulation on the final netlists of both levels, joined as the top instantiates the lanes |
| `make rx-empty-proof` | k-induction proof that the `rx_empty` link-term mutant changes nothing under the read-link protocol |
| `make lane-pin-drop` | the top's static drop at the lane pin shapes with each lane's current where its own sign-off drew it |
| `make strip-demand` | horizontal routing demand of the top strip by layer, band and net class, with detours |
| `scripts/link_detours.tcl`, `scripts/link_detours_routed.py`, `scripts/m7_strap_experiment.tcl` | the links of lanes 1 to 3 routed round the lane stack, in the guides and in the routed wires, and the global route with the M7 straps over the lanes changed (runs/top_links_1.rst) |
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
