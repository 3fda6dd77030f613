Post-route repair after the full route, and the lanes' clock arrival
====================================================================

Misses
------

top-route-12 (``top_links_1.rst``) left four misses at the top, each
examined on its own databases:

- slew over 320 ps at SS on 16 pins;
- hold at FF 0.35 ps short on one scan path inside the top;
- clk_core skew across the hierarchy 101.0 ps of 100;
- flat hold at FF, -1.2 ps on a read link into u_lane0 in func and -5.8
  ps on the top's ``axi_wdata`` outputs in shift.

The post-route repair (``flow/eco.tcl``) runs three sessions: the design
and setup repair at SS in func, hold at FF in func, and hold at FF in shift,
which then routes the whole level again. Each session times the database
from its own extraction. Its first session on top-route-12's routed database
read the same 16 pins as sign-off, to the picosecond, so the repair and
sign-off see the same figures; what it did not see is the route that comes
after it.

Slew
----

The slew of every net's pins was read at SS twice: on
``5_3_fillcell.odb`` with the first session's extraction, ahead of the
repair, and on ``6_final.odb`` with sign-off's SS extraction. Thirteen of the
16 pins are inverters of size 1 that drive a read link into u_lane2, a ring
hop or an output port buffer over 90 to 115 um. Their nets were straight in
both routes, almost all on M7, yet their slew rose from 188 to 255 ps to 325
to 424 ps, up to 1.9 times as much: the full route packs the links side by
side on M7. At the repair's margin of 20% (256 ps) none of them was a miss
when it ran.

=====================================  ========  ========  ===============
net                                    before    after     driver
=====================================  ========  ========  ===============
``rd_link_data[603]`` to u_lane2       259 ps    435 ps    INVx1
``rd_link_data[697]`` to u_lane2       228 ps    401 ps    INVx1
``rd_link_data[758]`` to u_lane2       190 ps    390 ps    INVx1
``ring_data[28]`` to u_lane0           239 ps    335 ps    INVx1
``net1049`` to an output port buffer   229 ps    379 ps    INVx1
lane3 ``ring_out_data[6]`` to a        213 ps    358 ps    u_lane3's
buffer 173 um away                                         output
``net6404``, a repeater's 196 um wire  248 ps    331 ps    BUFx16f
=====================================  ========  ========  ===============

(worst pin of each net, in ps; the table lists the extremes and the three
that no driver size reaches.) 382 inverters and buffers of size 1 or 2
reached more than 160 ps before the route, 267 of them inverters on read
links. Two of the 16 pins, the lane output and the repeater's wire, are
decided by the wire and not by the driver.

Fix in the first session:

- The repair's slew margin goes from 20% to 35% (208 ps), which takes in the
  lane output (213 ps) and the repeater's wire (248 ps).
- After the setup repair, each inverter or buffer of size 1 or 2 whose net
  reaches 160 ps, half the limit, on any pin is sized to 3 in its own
  threshold voltage (kind ``drivers``). It comes last in the session because
  the resizer refuses raw edits after the parasitics are read (EST-0104).

A repair after the full route, routing only its own changes, was tried
first. In a new session the detailed router takes up every net that has a
guide, over the wires already there: on top-route-12's final database,
with FastRoute's incremental route for the 31 changed nets, it reported
309,960 violations 30% into its first pass, a full route again, and was
stopped. FastRoute's incremental mode started ahead of the repair left the
resizer's parasitics inconsistent (EST-0104), and with the global route as
their source they no longer matched sign-off's extraction. That path was
dropped.

Hold
----

The scan path ``u_wr_arbiter/slot_base[1][17]`` to ``row[1][15]`` met the
8 ps margin of the hold sessions and lost it in the full route that
followed. Flat timing read the read link ``rd_link_data[199]`` into u_lane0
9.2 ps worse than the top did on the lane's view (-1.2 ps against +8 ps). The
hold margin of the post-route repair goes from 8 to 12 ps.

clk_core skew across the hierarchy
----------------------------------

Flat timing of top-route-12 at SS (``make flat-timing``'s netlists and
extraction, read again by a query script) gives the arrivals behind the
101.0 ps:

=====================================  =============================
point                                  arrival at SS
=====================================  =============================
top's 22 clk_core registers            478.2 to 479.8 ps
last delay buffer before each lane's   251.1 (u_lane3) to 263.8 ps
``clk_core`` pin                       (u_lane1)
lanes' clk_core registers, median      519.3 to 532.0 ps
lanes' latest, a stage-1 macro         566.4 to 579.2 ps
=====================================  =============================

The clock balance aligns each lane's pin arrival plus the middle of its
view's clock latency (260.3 ps) with the top's clk_core registers on a global
route. Routed, the lanes' pins came about 35 ps later than that route gave,
and the top's registers 10 ps earlier, so every lane register lies after the
top's. The lane's own clock report puts its latest clk_core register 307.9 ps
after its pin.

Fix: the first session of the post-route repair, on the routed database at
SS, now measures each lane's pin arrival and the top's earliest clk_core
register, and while the pin arrival plus the lane's 307.9 ps lies more than
a bound after that register, makes the lane's delay buffers faster by one
threshold voltage step at a time, RVT to LVT to SLVT, on the same footprint
and wires (kind ``lane_clock``). The lane's insertion comes from its clock
report of the routed lane, made by ``top-eco`` itself. The bound was 90 ps
in top-route-15 and 16; on them the estimate read 88.1 ps where flat timing
read 97.3 ps, since flat timing drives the clock port with no cell and read
the top's earliest register 9 ps earlier. The step therefore runs again
after the last route, on its database, and the bound is 85 ps
(top-route-17).

Flat shift ports
----------------

In shift the top's SDC timed the ``axi_*`` ports against clk_core's mean
arrival. At the top alone that mean is the top's own clk_core registers; in
the hierarchy timed flat it is mostly the lanes', and the reference came 20
ps later at FF, so the ``axi_wdata`` outputs, launched by clk_half registers,
missed hold by 5.8 ps flat while sign-off met them by 33.8 ps. The shift SDC
now times the ``axi_*`` ports against clk_half, the clock of their logic, as
in func. ``signoff run --early`` on the top's synthesis netlist passes the
sdc and constrained checks with it.

Hold after the last route
-------------------------

top-route-15 ended with twelve ``bf_data`` inputs into u_lane2 and u_lane3
1.1 to 1.5 ps short of hold at FF, although the hold session ahead of the
full route had left them 12 ps. A repair that adds cells needs a route, and a
route moves hold again. The post-route repair therefore ends with sessions
that swap threshold voltages alone (kinds ``lane_clock`` and ``hold_vt``),
with the wires and fill of the last route kept and its SPEF read in place of
a new extraction: the first form of these sessions extracted again, which
drops the router's patches, and wrote a ``6_final.def`` 20 MB short; it was
discarded. ``hold_vt`` takes the worst hold paths again and again and makes
the first cell of each data path that has one a threshold voltage slower on
its footprint, until every path has 2 ps or its data path has no slower cell
left, which it reports. From top-route-18 on, a path whose gates have no
slower cell left has its launching register made slower instead, which costs
only setup.

Runs
----

Each run started from top-route-12's work folder (lane-route-9's views and
GDS) and ran the stages named, by hand, at eight threads unless named.

- top-route-14: the post-route repair from ``5_3_fillcell.odb`` with the new
  margins (35% slew, 12 ps hold) and ``drivers``. The first session repaired
  341 slew misses (134 resized, 299 buffers) and sized 258 drivers; the hold
  sessions added 641 and 2 buffers from a worst of -38.4 ps. Its shift
  session read the earlier shift SDC; its sign-off the new one. The session
  that routes ended with an error after it had written its database and
  report: its script had been edited while it ran, and OpenSTA's ``source``
  reads a script as it goes, so a script is never edited under a run again.
  The database was used as written.
- top-route-15: as 14, with ``lane_clock`` in the first session (u_lane0
  -13.2 ps, u_lane1 -6.7 ps at its pin) and the new shift SDC, at six
  threads.
- top-route-16: top-route-15's routed database through ``hold_vt`` in both
  modes (36 swaps in func, none left to make in shift; 13 endpoints left
  between +0.2 and +1.6 ps with no slower cell).
- top-route-17: top-route-15's routed database through ``lane_clock`` at 85
  ps (one step each on u_lane1, u_lane2 and u_lane3) and ``hold_vt`` (15
  swaps; 2 endpoints left at +1.0 and +1.8 ps).
- top-route-18: the same with the launching register in ``hold_vt`` of
  1183884 (16
  swaps; the scan path inside ``u_wr_arbiter`` met by its launching register,
  one endpoint left, ``bf_data[1]`` into u_lane2 at +1.8 ps, whose launch is
  a port). u_lane1's delay buffers are all in SLVT after it, so
  ``lane_clock`` has no step left there (85.7 ps estimated).

Whole sign-off runs of the top (``signoff run``, one a level, on lane-route-9's
views), and the project's own scripts on the same databases:

=====================================  =============  =============  =============  =============  =============
figure                                 top-route-12   top-route-14   top-route-15   top-route-16   top-route-17
=====================================  =============  =============  =============  =============  =============
setup, func, SS                        +168.5 ps      +170.2 ps      +169.9 ps      +169.9 ps      +169.9 ps
hold, FF, both modes                   -0.35 ps       +1.2 ps        -1.5 ps,       +0.4 ps        +1.0 ps
                                                                     12 pins
slew over 320 ps, SS                   16 pins        none           none           none           none
worst slew, SS                         0.42 ns        0.300 ns       0.288 ns       0.288 ns       0.288 ns
clock slew, TT (limit 60 ps)           48.3 ps        40.2 ps        39.8 ps        39.8 ps        39.8 ps
wire length                            378,025 um     377,616 um     377,723 um     377,723 um     377,723 um
cells, fill and taps aside             31,832         32,620         32,666         32,666         32,666
flat hold at FF, func and shift        -1.2, -5.8 ps  not run        not run        0.0, 0.0 ps    0.0, 0.0 ps
clk_core skew across the hierarchy     101.0 ps       not run        not run        97.3 ps        91.6 ps
crossing skew, lane and top divider    88.8 ps        not run        not run        86.1 ps        80.9 ps
verdict                                OPEN           FAIL           FAIL           FAIL           FAIL
=====================================  =============  =============  =============  =============  =============

The FAIL of top-route-14 to 17 is sign-off's refusal of pending rows under
which nothing fails any more (slack and electrical, written for
top-route-12), with ir (2.37% VDD and 2.20% VSS in each, the ``tool:`` row)
and record open on theirs; top-route-15's hold miss stands under the slack
row. The rows are gone from signoff/pending, and top-route-17 was signed off
again on it (below). Flat hold at 0.0 ps is the lanes' own worst path
inside a lane, as in the release. Each of these runs was built by hand, not
by ``make signoff``, and none is a release.

top-route-18 differs from top-route-17 only in threshold voltages. Its whole
sign-off run on signoff/pending of commit 1b827ab gives SIGNOFF OPEN with 28
checks passed; ir and record are open on their rows. Hold at FF is +2.05 ps
in both modes (``bf_data[65]`` into u_lane2), setup +169.9 ps at SS, no slew
or capacitance miss (worst 0.288 ns), clock slew 39.8 ps at TT. Flat timing
meets setup and hold in both modes (the top's worst hold +2.1 ps at FF), and
the clock figures across the hierarchy are those of top-route-17
(``top_route_18_signoff.txt``, ``top_route_18_flat.txt``).

signoff/pending of commit 1b827ab drops the slack and electrical rows. On it,
top-route-17's whole sign-off run (folder top-route-17b, eight threads) gives
SIGNOFF OPEN with 28 checks passed, drc, lvs, equiv, mutants and levels among
them; ir and record are open on their rows.
Flat timing meets setup (+133.2 ps worst, in func at SS) and hold at FF in
both modes, and the clock figures across the hierarchy pass at SS: clk_core
skew 91.6 ps, crossing skew 59.7 ps core to divided and 80.9 ps between a
lane's divider and the top's, insertion 568.0 ps.
