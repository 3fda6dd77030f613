# Penghu-CT

Penghu-CT is the beamlet corner-turn and UDP packetizer of a radio-telescope station
beamformer chip. Four lanes of 64 beamlets each take time-ordered dual-polarization int8
samples from the beamformer, transpose them through LPDDR5 over one 256-bit AXI4 port, and
send each packet of 4 beamlets by 64 time samples as a 1,098-byte UDP frame to one of four
25GbE MACs. It is built in ASAP7 at clk_core 1.0 GHz with OpenROAD-flow-scripts, as a top
level `ct_top` (eight `fakeregfile_128x64` read-buffer macros) around four copies of the
hardened lane partition `ct_lane` (four stage-1 macros each).

![ct_top routed (top-route-6): the top strip with its eight read-buffer macros along the north edge, the four lanes below, the links to lanes 1 to 3 on M7](runs/ct_top_final.png)

![ct_lane routed (lane-route-7)](runs/ct_lane_final.png)

The specification, interface, integration notes and design review are in doc/. The runs
that decided something are recorded in runs/.

## Status

Not signed off. Both levels are built from a clean checkout to a routed database and a GDS
and have had a whole `signoff run` in both modes; neither passes. The figures below are
from lane-route-7, built with the flow of commit 3f40c33, and top-route-6, which is
top-route-5's repaired tree-stage database routed and finished with the flow of 45e95a8,
the sequence that `make signoff` runs; the RTL is that of 6c0e5c1. The own checks of
commit 8e3df29 and the sign-off configuration of 13a3d1c were run on them.

Closed: the first pass through scan, clock trees, routing and GDS with a whole sign-off run
at both levels, the project's own scripts on the final databases, and RTL freeze. Open from
that pass: one run of `make signoff` as a single command. Open for closure: every miss
listed under Open items.

The RTL is frozen at commit 6c0e5c1 (its last change): coverage is 100% of lines and
branches at both levels, the mutants pass their bars at both levels, and coverage and
mutants run in CI. From here an RTL change needs a reason from a report, a review or a
failing test. No run of this pass called for one.

| item | state |
|---|---|
| specification, interface, integration notes, design review (doc/) | written |
| Murphi models of the memory path (`make model`, outside CI) | pass, four fault variants fail as they must |
| RTL of both levels at full size | complete, frozen at 6c0e5c1 |
| testbench `ct_top_tb`, seven runs (`make bench`) | pass at both levels |
| coverage (`make coverage`, in CI) | 100% of lines and branches at both levels |
| mutants (`make mutants`, in CI) | bars met at both levels, two survivors without a test (below) |
| divider phase simulation (`make divider-phase`) | pass |
| lane through placement with its checks (`make ci-flow`) | pass |
| lane to GDS (`make lane-final`), views one corner a session (`make lane-final-views`) | lane-route-7: routed with no router violation, DRC clean beyond the kit's stock classes, LVS pass |
| whole `signoff run` of the lane | SIGNOFF FAIL: slack (hold -0.6 ps at FF, 4 endpoints), electrical (scan-input slew 0.329 ns of 0.32 at SS, 2 pins), record; the first two were listed in signoff/pending after the run, which was not repeated |
| top to GDS on the routed lane's views (`make top-final` or its stages) | top-route-6: routed with no router violation |
| whole `signoff run` of the top | SIGNOFF OPEN: every failure is in signoff/pending (slack, electrical, clocks, ir, levels, record); 24 checks pass, drc, lvs, equiv, rtl, gatesim, structure and crossings among them |
| flat timing across the hierarchy (`make flat-timing`) | run on both final netlists: misses setup and hold at the top (below) |
| clock figures across the hierarchy (`make hier-clock-report`) | run: crossing skew misses (below) |
| lane clock report (`make lane-clock-report`) | pass |
| floorplan, utilization, SLVT and scan targets of both routed levels (`make final-checks`) | top pass; lane utilization 58.3% against 56% within 2 |
| final timing per mode and corner, one session each (`make final-timing`) | runs at both levels with every loaded net annotated; the top misses as sign-off does (below) |
| scan flush of every chain (`make scan-flush`) | pass on both final netlists (20 chains at the top) |
| four-state reset simulation (`make reset-xprop`, `make reset-xprop-final`) | pass on the RTL and on both final netlists |
| hand-off views and `make signoff` (mk/handoff.mk) | written; `make signoff` as a whole has not been run from a clean checkout |

## Targets

Figures name the run that measured them; runs/index.rst has the runs and their commits.
The routed figures are from sign-off's own extraction unless a script is named.

| target | bound | measured | run |
|---|---|---|---|
| setup, both modes, SS, lane | 0 ps | func +41.9 ps, shift +1,615 ps | lane-route-7 (sign-off) |
| hold, both modes, FF, lane | 0 ps | -0.6 ps on 4 `bf_data` inputs (func and shift) | lane-route-7 (sign-off) |
| setup, top | 0 ps | func -440.0 ps at SS (87 endpoints, u_top_regs to u_wr_arbiter through nets that routing made long); shift +4,694 ps | top-route-6 (sign-off) |
| hold, top | 0 ps | func -79.4 ps at FF (846 endpoints), -101.4 ps at SS, mostly lane-to-top link captures; shift -98.3 ps at FF | top-route-6 (sign-off) |
| setup and hold, flat across the hierarchy | 0 ps | func SS setup -440.0 ps (87 top endpoints, u_top_regs to u_wr_arbiter); func FF hold -79.4 ps (top) and -70.5 ps (lane-to-top links, 652 endpoints); shift FF hold -134.0 ps inside the lanes | `make flat-timing` on lane-route-7 and top-route-6 |
| lane utilization | 56% | 58.3% routed (fill left out), 0.3 point over the band | lane-route-7, `make final-checks` |
| outline | about 1.2:1 | 267.92 x 222.48 um, 1.204:1 | top-route-6 |
| channels between lanes | at most 10 um, buffers only | 4.86 um; no logic cell, 1,342 buffers routed | top-route-6, `make final-checks` |
| insertion delay, lane, SS | 600 ps clk_core, 700 ps divided | clk_core 321.3 ps, clk_half 271.9 ps, clk_qtr 228.0 ps | lane-route-7, `make lane-clock-report` |
| insertion delay across the hierarchy, SS | 600 ps clk_core, 700 ps divided | clk_core 509.5 ps, top clk_half 633.4 ps, lane clk_half up to 455.1 ps | `make hier-clock-report` on lane-route-7 and top-route-6 |
| skew inside a lane, SS | 80 ps | clk_core 75.4 ps, clk_half 30.2 ps, clk_qtr 14.2 ps | lane-route-7, `make lane-clock-report` |
| skew across the hierarchy, SS | 100 ps | clk_core 97.6 ps, cfg_clk 56.6 ps | `make hier-clock-report` |
| crossing skew, core to divided | 80 ps | lane 59.8 ps SS, 53.1 ps FF; across the hierarchy 142.5 ps SS | `make lane-clock-report`, `make hier-clock-report` |
| crossing skew, lane divider to top divider | 100 ps | 153.2 ps SS | `make hier-clock-report` |
| SLVT share | at most 35% | lane 23.6%, top 12.1% | `make final-checks` |
| static IR drop | 1% lane, 1% top | lane 0.79%; top 1.92% (VSS), 1.70% (VDD), worst at u_lane3 | lane-route-7, top-route-6 (sign-off ir) |
| layers | lane M1 to M6, top M1 to M7 | within them (sign-off routing passes at both levels) | lane-route-7, top-route-6 |
| frame period, worst MAC port | at most 128 clk_qtr | 128.000 | sign-off bench, test=workload |
| dropped samples, workload | 0 | 0 | sign-off bench, test=workload |
| lane size | about 26,000 cells | 25,548 at synthesis, 27,627 placed in the routed lane | lane-route-7 |
| top's own size | about 15,000 cells | 25,332 at synthesis, 30,216 placed in the routed top (114,915 at all levels) | top-route-6 |
| timing arcs of the lane view on wr_link_, rd_link_, mac_ | present (finding B2) | 934 arcs at each corner; only rd_link_last has none | lane-route-7 final views |

The SRAM timing rests on the kit's typical-only abstract, so every path through a macro
is an estimate. The SDC sets no slew limit on clock paths, so no clock-slew script is
needed; the clock report prints the worst clock slew without a verdict, and sign-off's
clocks check holds clock pins to 60 ps at TT.

## Open items

Each miss of a sign-off check stands in signoff/pending with its figure. runs/full_pass_2.rst
has the causes found so far.

- The lane's whole sign-off run misses hold by 0.6 ps at FF on four `bf_data` inputs and
  slew by 9 ps at SS on two scan inputs. Both want a post-route ECO on the routed database,
  which the flow does not have yet. Its routed utilization is 58.3% against 56% within 2.
- The top misses setup at SS by 440 ps on 87 endpoints: nets from `u_top_regs` into
  `u_wr_arbiter` that routing made long (121.6 fF on `stride[14]` in top-route-5) and that
  nothing buffered after global routing, since the top's configuration skips that repair.
  The same kind of net gives 376 slew and 14 capacitance misses. `scan_in[1]` meets logic without a port
  buffer.
- The top misses hold by about 80 ps at FF (and 101 ps at SS) on the lane-to-top link
  captures and the AXI inputs. Routed, the top's clk_half registers arrive as late as
  633 ps at SS (439 to 616 ps in top-route-5) against the 499 ps its tree was balanced to
  on estimated wires, while the lanes' clk_half registers arrive at 434 to 455 ps. The same
  shows in flat timing and as crossing skew (lane divider to top divider 153.2 ps of 100,
  core to divided 142.5 ps of 80), and the top's clock pins miss the slew limit at TT on
  34 pins (81.5 ps of 60).
- The top's static drop is 1.92% against its 1%, worst at lane 3's supply pins, where the
  top's M7 straps meet the lanes' M6 pins only every 10.8 um.
- In flat timing, mode shift misses hold by up to 134.0 ps inside the lanes: the lane's SDC
  models the divided-clock loop as 34 ps at SS and 16 ps at FF, its own part of the loop
  measures 59.8 and 30.3 ps, and the route through the top comes on top.
- No run has a row in runs/signoff.csv yet (the record check), since no whole run passes;
  the top's levels check follows the lane's verdict.
- The top's own logic is 25,332 cells at synthesis against the plan's estimate of 15,000.
  The write arbiter's landing buffers and the select onto W are most of it (the
  specification's Size section); nothing was padded or cut.
- The top's flow report `6_corners.rpt` loads both corners in one session, which gives the
  top's divided clocks the slow corner's latency at the fast corner; `make final-timing`
  (one mode and corner a session) gives the per-corner figures. In top-route-5, whose
  database had been through DEF, `read_spef` also missed 29,099 drivers, which
  `make final-timing` now fails on; top-route-6 skips that round trip.
- Mutant survivors with no test: `rx_empty`'s link and beat terms in `ct_rd_link_rx` (with
  no block in flight the link is always empty, so no legal traffic shows them), and bit 13
  of `dropped_blocks` (8,192 counted drops, too long for the bench).
- `make signoff`, which rebuilds every level from a clean checkout and runs the command and
  the scripts, has been written but not run as one command; lane-route-7 and top-route-6
  ran its steps one by one, with the thread counts in runs/full_pass_2.rst.

## Running

The test command is `make ci`. It runs `signoff lock`; `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels; the divider
phase simulation and the four-state reset simulation;
`make ci-flow`, which takes `ct_lane` through placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
then holds the placed lane to its floorplan and scan targets; and `signoff run --early` on
the placed lane; then it writes the lane's timing views, synthesizes the top on them and
runs `signoff run --early` on the top's netlist. `.ci/run` calls it; from a clean clone of
commit 97d73f9, with an empty HOME and other runs on the machine beside it, it took 20
minutes (1,187 s).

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
| `make lane-final`, `make lane-signoff`, `make lane-clock-report` | the lane from placement to GDS, its whole sign-off run, and its clock report (insertion, skew, crossing skew) |
| `make top-cts`, `top-repair`, `top-grt`, `top-route`, `top-finish`, `make top-final` | the top's back end from its placement, stage by stage or whole, on the views that LANE_VIEWS names |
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
