# Penghu-CT

Penghu-CT is the beamlet corner-turn and UDP packetizer of a radio-telescope station
beamformer chip. Four lanes of 64 beamlets each take time-ordered dual-polarization int8
samples from the beamformer, transpose them through LPDDR5 over one 256-bit AXI4 port, and
send each packet of 4 beamlets by 64 time samples as a 1,098-byte UDP frame to one of four
25GbE MACs. It is built in ASAP7 at clk_core 1.0 GHz with OpenROAD-flow-scripts, as a top
level `ct_top` (eight `fakeregfile_128x64` read-buffer macros) around four copies of the
hardened lane partition `ct_lane` (four stage-1 macros each).

![ct_top routed (top-route-7): the top strip with its eight read-buffer macros along the north edge, the four lanes below, the links to lanes 1 to 3 on M7](runs/ct_top_final.png)

![ct_lane routed (lane-eco-2)](runs/ct_lane_final.png)

The specification, interface, integration notes and design review are in doc/. The runs
that decided something are recorded in runs/.

## Status

The lane is signed off: lane-eco-2 passed a whole `signoff run` in both modes (SIGNOFF
PASS, with its row in runs/signoff.csv), though its routed utilization stays 0.3 point
over the specification's band (below). The top is not signed off: its whole run ends in
SIGNOFF OPEN, every failure on the pending list.

`make signoff` has run once as a single command from a clean checkout (make-signoff-1,
commit b554e74, 152 minutes on eight threads). It rebuilt both levels to GDS, ran both
whole sign-off runs and the own scripts, and reproduced lane-route-7 and top-route-6 to the
last digit of every sign-off figure. The flow has changed since: the post-route repair
stage (flow/eco.tcl) and the top's repair after global routing have been added, and no
clean `make signoff` has run on the flow of this commit.

The lane figures below are from lane-eco-2, which is lane-route-7's routed database
through the post-route repair stage of 8f5a704 and the final stage. The top figures are
from top-route-7, built with the flow of 858ceb2 on lane-route-7's views and signed off on
lane-eco-2's GDS and final views; top-route-6 is kept where it is named. The RTL is that of
6c0e5c1.

Closed: the first pass through scan, clock trees, routing and GDS with a whole sign-off run
at both levels, the project's own scripts on the final databases, RTL freeze, and
`make signoff` as one command. Open for closure: every miss listed under Open items.

The RTL is frozen at commit 6c0e5c1 (its last change): coverage is 100% of lines and
branches at both levels, the mutants pass their bars at both levels, and coverage and
mutants run in CI. From here an RTL change needs a reason from a report, a review or a
failing test. No run since the freeze called for one.

| item | state |
|---|---|
| specification, interface, integration notes, design review (doc/) | written |
| Murphi models of the memory path (`make model`, outside CI) | pass, four fault variants fail as they must |
| RTL of both levels at full size | complete, frozen at 6c0e5c1 |
| testbench `ct_top_tb`, seven runs (`make bench`), and the lane bench `ct_lane_tb` (stream, skips, drops, stray) | pass at both levels |
| coverage (`make coverage`, in CI) | 100% of lines and branches at both levels |
| mutants (`make mutants`, in CI) | bars met at both levels; ct_lane 30 of 30 caught, ct_top 30 of 30 and 19 of 20 control (one survivor, below) |
| divider phase simulation (`make divider-phase`) | pass |
| lane through placement with its checks (`make ci-flow`) | pass |
| lane to GDS (`make lane-final`, with the post-route repair `make lane-eco`), views one corner a session (`make lane-final-views`) | lane-eco-2: routed with no router violation, DRC clean beyond the kit's stock classes, LVS pass |
| whole `signoff run` of the lane | lane-eco-2: SIGNOFF PASS, recorded in runs/signoff.csv |
| top to GDS on the routed lane's views (`make top-final` or its stages) | top-route-7: routed with no router violation, on lane-route-7's views and lane-eco-2's GDS |
| whole `signoff run` of the top | top-route-7: SIGNOFF OPEN, every failure in signoff/pending (ir, slack, electrical, record); 26 checks pass, clocks, levels, drc, lvs, equiv, rtl, gatesim and crossings among them |
| flat timing across the hierarchy (`make flat-timing`) | run on lane-eco-2 and top-route-7: misses setup and hold at the top and on the links (below) |
| clock figures across the hierarchy (`make hier-clock-report`) | run on lane-eco-2 and top-route-7: clk_core skew and both crossing skews miss (below) |
| lane clock report (`make lane-clock-report`) | pass on lane-eco-2 |
| floorplan, utilization, SLVT and scan targets of both routed levels (`make final-checks`) | top pass; lane utilization 58.3% (lane-eco-2) against 56% within 2 |
| final timing per mode and corner, one session each (`make final-timing`) | run by make-signoff-1 at both levels with every loaded net annotated; the top misses as sign-off does; not run on lane-eco-2 or top-route-7 |
| scan flush of every chain (`make scan-flush`) | pass on lane-eco-2 (4 chains) and top-route-7 (20 chains) |
| four-state reset simulation (`make reset-xprop`, `make reset-xprop-final`) | pass on the RTL and on the final netlists of lane-eco-2 and top-route-7 |
| hand-off views and `make signoff` (mk/handoff.mk) | make-signoff-1 ran from a clean checkout of b554e74 in 152 minutes and repeated lane-route-7 and top-route-6 exactly |

## Targets

Figures name the run that measured them; runs/index.rst has the runs and their commits.
The routed figures are from sign-off's own extraction unless a script is named.

| target | bound | measured | run |
|---|---|---|---|
| setup, both modes, SS, lane | 0 ps | func +37.5 ps, shift +1,615 ps | lane-eco-2 (sign-off) |
| hold, both modes, FF, lane | 0 ps | +2.9 ps in both modes (was -0.6 ps in lane-route-7) | lane-eco-2 (sign-off) |
| setup, top | 0 ps | func -310.4 ps at SS (40 endpoints, u_top_regs to u_wr_arbiter through routes round the lanes); shift +4,713 ps | top-route-7 (sign-off) |
| hold, top | 0 ps | func -22.8 ps at FF (43 endpoints), -20.0 ps at SS (9); shift -22.8 ps at FF (47) | top-route-7 (sign-off) |
| setup and hold, flat across the hierarchy | 0 ps | func SS setup -310.4 ps (40 top endpoints); func FF hold -22.8 ps (top), -17.3 ps (lane-to-top links, 11 endpoints), -5.7 ps (`clk_align` input); shift FF hold -31.9 ps (top, 211 endpoints) and -17.3 ps (links); inside the lanes met in both modes (+5.1 ps func, +6.9 ps clk_half) | `make flat-timing` on lane-eco-2 and top-route-7 |
| lane utilization | 56% | 58.3% routed (fill left out), 0.3 point over the band | lane-eco-2, `make final-checks` |
| outline | about 1.2:1 | 267.92 x 222.48 um, 1.204:1 | top-route-7 |
| channels between lanes | at most 10 um, buffers only | 4.86 um; no logic cell, 2,350 buffers routed | top-route-7, `make final-checks` |
| insertion delay, lane, SS | 600 ps clk_core, 700 ps divided | clk_core 320.4 ps, clk_half 273.0 ps, clk_qtr 227.8 ps | lane-eco-2, `make lane-clock-report` |
| insertion delay across the hierarchy, SS | 600 ps clk_core, 700 ps divided | clk_core 512.9 ps, top clk_half 583.7 ps (633.4 ps in top-route-6), lane clk_half up to 460.3 ps | `make hier-clock-report` on lane-eco-2 and top-route-7 |
| skew inside a lane, SS | 80 ps | clk_core 74.8 ps, clk_half 30.8 ps, clk_qtr 13.8 ps | lane-eco-2, `make lane-clock-report` |
| skew across the hierarchy, SS | 100 ps | clk_core 102.2 ps (97.6 ps in top-route-6), cfg_clk 55.3 ps | `make hier-clock-report` on lane-eco-2 and top-route-7 |
| crossing skew, core to divided | 80 ps | lane 59.9 ps SS, 51.9 ps FF (lane-eco-2); across the hierarchy 117.9 ps SS (142.5 ps in top-route-6) | `make lane-clock-report`, `make hier-clock-report` |
| crossing skew, lane divider to top divider | 100 ps | 138.9 ps SS (153.2 ps in top-route-6) | `make hier-clock-report` on lane-eco-2 and top-route-7 |
| SLVT share | at most 35% | lane 23.6% (lane-eco-2), top 10.3% (top-route-7) | `make final-checks` |
| static IR drop | 1% lane, 1% top | lane 0.79% (lane-eco-2); top 1.92% (VSS), 1.70% (VDD), at u_lane3's node (top-route-7) | sign-off ir |
| layers | lane M1 to M6, top M1 to M7 | within them (sign-off routing passes at both levels) | lane-eco-2, top-route-7 |
| frame period, worst MAC port | at most 128 clk_qtr | 128.000 | sign-off bench, test=workload |
| dropped samples, workload | 0 | 0 | sign-off bench, test=workload |
| lane size | about 26,000 cells | 25,548 at synthesis, 27,649 placed in the routed lane | lane-eco-2 |
| top's own size | about 15,000 cells | 25,332 at synthesis, 34,168 placed in the routed top (114,915 logic cells at all levels as sign-off counts them) | top-route-7 |
| timing arcs of the lane view on wr_link_, rd_link_, mac_ | present (finding B2) | 934 arcs at each corner; only rd_link_last has none | lane-route-7 final views |

The SRAM timing rests on the kit's typical-only abstract, so every path through a macro
is an estimate. The SDC sets no slew limit on clock paths, so no clock-slew script is
needed; the clock report prints the worst clock slew without a verdict, and sign-off's
clocks check holds clock pins to 60 ps at TT.

## Open items

Each miss of a sign-off check stands in signoff/pending with its figure. runs/full_pass_2.rst
and runs/closure_1.rst have the causes found so far.

- The lane's routed utilization is 58.3% against 56% within 2 (`make final-checks`); the
  tree, port and hold buffers add 4 points to the placed 54.3%.
- The top (top-route-7) misses setup at SS by 310.4 ps on 40 endpoints and shows 222 slew
  and 2 capacitance misses, on nets from `u_top_regs` into `u_wr_arbiter` and `u_rd_sequencer`
  that CUGR routes round the lanes: one net of 87 um between its pins ran about 700 um down
  the west channel, along the channel between lanes 1 and 2 and up the east channel. The
  strip between the read-buffer macros and lane 0 has no horizontal capacity left, so the
  repairs after global and detailed routing cannot reach these nets; the floorplan must.
- The top misses hold by 22.8 ps at FF (43 endpoints) and 20.0 ps at SS (9), on lane-to-top
  link captures and a few `u_wr_arbiter` scan paths, after 3,263 hold buffers added after
  global routing (34,168 cells against top-route-6's 30,216).
- Across the hierarchy the top's clk_half registers arrive at up to 583.7 ps at SS and
  the lanes' at up to 460.3 ps (`make hier-clock-report` on lane-eco-2 and top-route-7).
  Crossing skew misses (core to divided 117.9 ps of 80, between dividers 138.9 ps of
  100), and clk_core's skew across the hierarchy is 102.2 ps of 100.
- The top's static drop is 1.92% against its 1%. Sign-off's solver gives each lane's
  37.8 mW to one node at the average of the lane's supply pin shapes, joined to one
  terminal node on each of the lane's ten 241 um M6 pin rectangles, and the worst drop is
  at those nodes. How far that places the lane's current differently from the silicon was
  read from the solver's source and sign-off's voltage file only, and no own check of the
  drop with the current spread over the lane has been written.
- The lane's SDC models the divided-clock loop as 34 ps at SS and 16 ps at FF, while its own
  part of the loop measures 59.8 and 30.3 ps. Flat timing, which has the real loop, meets
  hold inside the lanes in both modes since the shift fix of 1fa1c72 (+4.9 ps at FF in
  shift on top-route-6's netlists).
- The top has no row in runs/signoff.csv (the record check), since no whole top run
  passes.
- The top's own logic is 25,332 cells at synthesis against the plan's estimate of 15,000.
  The write arbiter's landing buffers and the select onto W are most of it (the
  specification's Size section); nothing was padded or cut.
- The top's flow report `6_corners.rpt` loads both corners in one session, which gives the
  top's divided clocks the slow corner's latency at the fast corner; `make final-timing`
  (one mode and corner a session) gives the per-corner figures.
- One mutant survives without a test: `rx_empty`'s link term in `ct_rd_link_rx`, drawn at
  `ct_top`. It differs from the design only in the clk_half cycle in which a beat sits in
  the link flop with the staging empty, and `ct_top_tb` cannot send a beat outside the
  read-link protocol. The lane bench's drops and stray runs catch the other two survivors
  (bit 13 of `dropped_blocks`, and `rx_empty`'s beat term); they count at `ct_lane` only
  and not at a release, where the design's own bench binds.
- The committed flow differs from the one that make-signoff-1 ran (b554e74): the post-route
  repair stage, the top's repair after global routing, its clock tree on M4 to M7, its
  leaf size and its scan-input port buffers. No clean `make signoff` has run on it.

## Running

The test command is `make ci`. It runs `signoff lock`; `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels; the divider
phase simulation and the four-state reset simulation;
`make ci-flow`, which takes `ct_lane` through placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
then holds the placed lane to its floorplan and scan targets; and `signoff run --early` on
the placed lane; then it writes the lane's timing views, synthesizes the top on them and
runs `signoff run --early` on the top's netlist. `.ci/run` calls it; from a clean clone of
commit da5048c, with an empty HOME and other runs on the machine beside it, it took 19
minutes.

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
| `make top-cts`, `top-repair`, `top-grt`, `top-route`, `top-eco`, `top-finish`, `make top-final` | the top's back end from its placement, stage by stage or whole, on the views that LANE_VIEWS names; `top-grt` repairs after global routing and `top-route` ends with the post-route repair (TOP_GRT_REPAIR = 0 and TOP_ECO = 0 leave them out) |
| `make lane-final-views`, `make handoff` | the lane's views from its final database, one corner a session; the hand-off views of both levels |
| `make final-checks`, `make final-timing` | floorplan, utilization, SLVT and scan targets, and timing per mode and corner, of both routed levels |
| `make flat-timing`, `make hier-clock-report` | flat timing of the top with its four lanes, and the clock figures across the hierarchy |
| `make reset-xprop-final`, `make lane-final-image`, `make top-final-image` | the reset simulation on both final netlists, and the routed pictures in runs/ |
| `make signoff` | every level from clean to GDS, both whole sign-off runs and the scripts above (hours) |

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog, OpenSTA (`sta`, for flat timing), KLayout (the pictures), Python 3, and
the ASAP7 platform of the flow. `make model` needs rumur, a Debian package.
