First closure pass
==================

These runs start from the second full pass (``full_pass_2.rst``). They add a
post-route repair stage at both levels, a repair after global routing at the
top, and the top's clock tree on upper metal, and they run ``make signoff``
once as a single command from a clean checkout.

make signoff from a clean checkout
----------------------------------

``make signoff FLOW_CORES=8 JOBS=8`` ran on a fresh clone of b554e74 with an
empty ``build/`` and an empty ``HOME``. It rebuilt the lane from its RTL to
GDS and its final views, the top on those views to GDS, ran both whole
sign-off runs, and ran the project's own scripts. Its two levels are recorded
as **lane-route-8** and **top-route-8**. They equal lane-route-7 and
top-route-6 to the last digit of every figure that sign-off reports (setup
+41.936 ps and hold -0.636 ps at the lane, setup -439.962 ps and hold
-101.42 ps at the top, 27,627 and 30,216 placed cells, 58.27% and 74.15%
utilization), so both levels repeat exactly from committed files at eight
threads.

The steps took 152 minutes in all (``build/signoff/steps/summary.txt``):

.. code-block:: text

   step                 result   minutes
   clean                pass     0
   lane-final           pass     32
   lane-final-views     pass     0
   top-synth            pass     1
   top-floorplan        pass     1
   top-place            pass     3
   top-final            pass     38
   signoff-ct_lane      open     11
   signoff-ct_top       open     23
   final-checks         fail     0
   final-timing         pass     5
   lane-clock-report    pass     0
   flat-timing          pass     14
   hier-clock-report    fail     8
   scan-flush           pass     3
   reset-xprop          pass     1
   handoff              pass     5
   total                         152

``make signoff`` exits 1, as it must while any step is short of a pass.

The lane's run ends in SIGNOFF OPEN, since its two misses had stood in
``signoff/pending`` since lane-route-7, and so does the top's. final-checks
fails on the lane's utilization (58.3% against 56% within 2), and
hier-clock-report on the crossing skews (142.5 and 153.2 ps). A step marked
``pass`` ran to completion and its script's own verdict passed or, for
final-timing and flat-timing, its reports were written; their figures are
those of lane-route-7 and top-route-6 in ``full_pass_2.rst``. In the clone
sign-off's lock check found no locked limits to compare, so it was not
applicable in these two runs; CI runs it.

Lane: post-route repair
-----------------------

The lane missed hold by 0.6 ps at FF on four ``bf_data`` inputs and slew by
9 ps at SS on two scan inputs. The flow's own figures on the same database
were +4.9 ps and no slew miss. Most of the hold difference came from the
clock port: the flow reads an SDC without a driving cell on the clock ports
(the timing views need that), and sign-off reads one with a BUFx4 there,
which delays the capture clock of every input path. With that driver the
flow's own extraction reads +2.0 ps, so 2.6 ps remain between the two
extractions. The slews were missed by the flow's margin only: its extraction
reads the same 329.05 and 325.51 ps as sign-off.

``flow/eco.tcl`` (``make lane-eco``, run by ``make lane-final``) loads the
routed, filled database, reads the level's SDC as sign-off does
(``SIGNOFF_MODE`` set, so the clock ports get their driver), extracts it with
OpenRCX, and repairs slew and capacitance with a 10% margin and hold with a
5 ps margin. The new and resized cells are legalized around locked ones,
and the level is routed again.

.. code-block:: text

   eco func slow fast before
   worst slack max 21.6
   worst slack min 2.0
   u_burst_fifo/entry[0][75]$_DFFE_PP_/SI  320.00  329.05   -9.05 (VIOLATED)
   u_stage1/push_data[18]$_DFF_P_/SI     320.00  325.51   -5.51 (VIOLATED)
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0096] 22 cells added, resized or moved; 43 nets to route again

Three things went wrong on the way:

- ``detailed_route`` on the routed database with only the changed nets'
  wires removed routed every net again over the existing wires: 478,649
  violations in the first pass, against 4,810 in the flow's own first pass.
  The run was stopped. The stage now removes every signal wire and routes
  the whole level again (25 minutes on four threads for the lane).
- **lane-eco-1** wrote its database after the closing extraction, which
  drops the router's patches. Sign-off then failed routing (8,242 Min_Area
  markers on M2, 1,663 Corner_Spacing on M3), drc and lvs, while slack and
  electrical passed. The stage now writes the database first.
- A first version of the top's repair ran ``global_route -start_incremental``
  around its edits. With CUGR, ``-end_incremental`` had not finished the top's
  2,870 hold buffers after 36 minutes, so both stages now route globally anew.

**lane-eco-2** is lane-route-7's filled database through the stage of
8f5a704 (database written before extraction, global route still
incremental), then the final stage and its views one corner a session.

Its session wrote its database and its closing report, and then stopped on
a line of ``flow/eco.tcl`` that was being edited as it ran, so its database
was copied to ``5_route.odb`` by hand before the final stage. The stage
itself was not run again. Its closing report and the whole sign-off run:

.. code-block:: text

   eco func slow fast after
   worst slack max 16.9
   worst slack min 5.1
   SIGNOFF PASS ct_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================== =================== ===================
Figure                     lane-route-7        lane-eco-2
========================== =================== ===================
setup, func SS             +41.9 ps            +37.5 ps
hold, func and shift FF    -0.6 ps             +2.9 ps
worst scan-input slew, SS  0.329 ns            within 0.32 ns
placed cells               27,627              27,649
cell area                  4,133.8 um2         4,135.9 um2
utilization                58.27%              58.29%
static drop                0.787%              0.787%
========================== =================== ===================

That run wrote the lane's row in ``runs/signoff.csv`` (``--record``). It read
the lane bench while the stray-beat run was being written into it, so a
second whole run followed on the committed bench of 1c06d50: SIGNOFF PASS,
28 checks passed, record among them. The own
scripts on lane-eco-2: ``make lane-clock-report`` passes (insertion 320.4 ps
clk_core, skew 74.8 ps, crossing skew 59.9 ps at SS and 51.9 ps at FF), the
scan flush passes on its 4 chains and the reset simulation on its netlist,
and ``make final-checks`` misses only the lane's utilization (58.3%).

Top: repair after global routing, clock on M4 to M7
---------------------------------------------------

**top-route-7** (``build/top-r7``) placed the top again on lane-route-7's
final views, with three changes:

- clock nets routed on M4 to M7 (``set_routing_layers -clock``). top-route-6's
  clk_half tree ran 82% of its 10.2 mm on M2 to M4, where M2 and M3 have 46
  and 36 ohm/um against M5's 19, and arrived 134 ps later than its estimate;
- leaves of at most 8 sinks within 20 um, as in the lane;
- a port buffer on every ``scan_in`` port (``PORT_BUFFER_INPUTS``), which put
  one on ``scan_in[1]``.

After the tree and its repair the flow read +156.8 ps of setup at SS and
-1.5 ps of hold with parasitics estimated from the placement. CUGR then left
2,638 of overflow, and the parasitics of its routes gave -755.2 ps of setup.
``make top-grt`` now repairs after global routing in three sessions of one
mode and corner each:

============================ ========== ========== =========== ========
Session                      setup      hold       buffers     overflow
                             before     before     added       after
============================ ========== ========== =========== ========
func SS, design and setup    -740.7 ps  -93.3 ps   78 (slew)   2,341
func FF, hold                +72.8 ps   -42.1 ps   2,035       2,215
shift FF, hold               n/a        -48.2 ps   1,228       2,525
============================ ========== ========== =========== ========

With CUGR's routes as the resizer's source, ``repair_design`` stopped on
RSZ-0074 (a route it cannot rebuild) on one short net after another, 30 of
them before the test was stopped. The sessions therefore read the routes'
parasitics back as SPEF and let the resizer estimate only the nets it
changes. That keeps ``repair_design`` from seeing the routes of the nets it
judges: the first session still left -713.1 ps of setup once the level was
routed again. The worst path runs through ``u_wr_arbiter/place4319``, whose
net from (37.3, 213.8) to ``_24758_`` at (124.2, 219.5) CUGR routes down the
west channel to y = 88.9 um, east along the channel between lanes 1 and 2 to
x = 260 um, and back up the east channel, about 700 um for 87 um of
distance: 119 fF and 2.38 ns of slew at the load. The strip between the
read-buffer macros and lane 0 has no horizontal capacity left, so nets in it
take the channels round the lanes. That is a floorplan matter, and the
repairs after global routing cannot reach it.

The level then went through detailed routing (41 minutes on seven threads, no
violation) and the post-route repair, one mode and corner a session, the
last routing the whole top again (no violation):

============================ ========== ========== ==========================
Session (extracted)          setup      hold       repair
============================ ========== ========== ==========================
func SS, design and setup    -82.3 ps   -45.5 ps   45 buffers on 139 nets,
                                                   43 cells resized
func FF, hold                +362.0 ps  -24.2 ps   1 buffer, 21 cells moved
shift FF, hold               n/a        -34.4 ps   8 cells; -22.8 ps after
============================ ========== ========== ==========================

Detailed routing found much shorter ways than CUGR: the routed top read
-82.3 ps of setup where global routing's parasitics had read -713.1 ps.

top-route-7's whole sign-off run, on lane-eco-2's GDS and final views
(``-j 8``, 26 minutes), against top-route-6:

============================ ========================== ==========================
Item                         top-route-6                top-route-7
============================ ========================== ==========================
setup, func SS               -440.0 ps, 87 endpoints    -310.4 ps, 40 endpoints
hold, func FF                -79.4 ps, 846 endpoints    -22.8 ps, 43 endpoints
hold, func SS                -101.4 ps                  -20.0 ps, 9 endpoints
hold, shift FF               -98.3 ps, 1,034 endpoints  -22.8 ps, 47 endpoints
slew, SS                     2.63 ns on 376 pins        1.99 ns on 222 pins
capacitance, SS              83 fF on 14 pins           99.9 fF on 2 pins
port buffers                 ``scan_in[1]`` bare        pass
clocks (clock-pin slew, TT)  81.5 ps on 34 pins         pass
clock latency, skew          491.1 ps, 141.5 ps         496.8 ps, 77.6 ps
static drop                  1.918%                     1.918%
levels                       lane run FAIL              pass
placed cells                 30,216                     34,168
utilization                  74.1%                      74.8%
============================ ========================== ==========================

The run ended in SIGNOFF FAIL only because the clocks and levels rows of
``signoff/pending`` had nothing left to cover. With those rows removed the
run was repeated: SIGNOFF OPEN, 26 checks passed, clocks and levels among
them, with ir, slack, electrical and record open. The remaining setup misses are the paths
through the long routes above; the hold misses are lane-to-top link captures
and a few ``u_wr_arbiter`` scan paths. The repairs after global routing added
3,263 hold buffers (2,035 in func, 1,228 in shift), which is most of the
3,952 cells that top-route-7 has over top-route-6.

Flat timing in mode shift
-------------------------

In mode shift ``make flat-timing`` read hold -134.0 ps inside the lanes. The
worst path, ``u_lane0/u_mac_tx/read_ptr[2]`` to ``word_ready``, was launched
by ``lane0_clk_qtr`` at 87.6 ps of clock latency and captured by clk_core at
292.8 ps. OpenSTA passes no edge through a clock gate whose SE is held at 1,
and ``test_mode`` holds the dividers' gates so in shift, so the lanes'
divided clocks began at the lane pins with no latency. ``test_mode`` drives
nothing but those SE pins, and the shift SDC names every divided clock with
clk_core's edges, so ``scripts/flat_timing.tcl`` now takes its case analysis
off in shift, as ``flow/ct_top/repair.tcl`` already did. On top-route-6's
netlists (``/tmp`` output, one sta session, shift at FF):

.. code-block:: text

   group        region        WNS          TNS  failing  endpoints
   clk_core     lane          4.9          0.0        0      26737
   clk_core     top          -5.7         -5.7        1        378
   clk_half     link        -70.5     -16840.9      652       8348
   clk_half     top        -114.6     -12447.7      436      17113

Inside the lanes shift hold is met. The top's own misses and the links stay,
and the top's clk_half captures now read later than before (-114.6 ps on the
AXI read data, which sign-off reads as -98.3 ps).

``make flat-timing`` and ``make hier-clock-report`` on lane-eco-2 and
top-route-7 (``build/flat_timing_r7``):

============================== ================== ==================
Figure                         top-route-6        top-route-7
============================== ================== ==================
func SS setup, top             -440.0 ps          -310.4 ps (40)
func FF hold, top              -79.4 ps           -22.8 ps (27)
func FF hold, links            -70.5 ps (652)     -17.3 ps (11)
shift FF hold, top             -114.6 ps          -31.9 ps (211)
hold inside the lanes          met                met (+5.1 ps)
clk_core insertion, SS         509.5 ps           512.9 ps
top clk_half insertion, SS     633.4 ps           583.7 ps
lane clk_half insertion, SS    up to 455.1 ps     up to 460.3 ps
clk_core skew, SS              97.6 ps            102.2 ps (of 100)
crossing, core to divided      142.5 ps           117.9 ps (of 80)
crossing, between dividers     153.2 ps           138.9 ps (of 100)
============================== ================== ==================

The top's clk_half now arrives 49.7 ps earlier, but still about 123 ps after
the lanes' clk_half registers, and clk_core's skew across the hierarchy has
grown past its bound.

Mutants
-------

The lane bench has a run ``+test=drops`` that holds two blocks in flight and
streams one-beamlet time samples, so that a block boundary comes every 128
cycles and 8,200 blocks are dropped in 1.05 ms of simulated time. It catches
the mutant on bit 13 of ``dropped_blocks``: the lane's control mutants are
now 20 of 20 caught (19 before). It counts alignment errors by the
specification's rule (Blocks, time and drops), since its stream raises them
on purpose.

The two ``rx_empty`` mutants (``!beat_valid`` and ``!link_valid`` stuck at 1
in ``ct_rd_link_rx``) cannot be seen in legal traffic. ``rx_empty`` reaches
only ``out_idle``, which reaches only the lane's ``idle``, which gates the
settings load. A beat arrives only while its block is in flight, and a block
leaves flight only once its last beat is taken, so whenever the rest of
``idle`` is true both terms are already 1. The lane bench's run
``+test=stray`` therefore sends one read-link beat that no block owns to a
disabled lane with no block in flight, and requires a settings write to stay
unacknowledged for 4,000 cycles, since the specification (Enables and
settings) counts a lane with a staged beat as not idle. The design holds the
load (it was also watched for 400,000 cycles), the mutant on the beat term
loads at once, and the lane's mutants are now 30 of 30 caught. The
interface document (Loading the core copies) had called a lane idle once it
had sent every block it accepted, which would have allowed the load; it now
gives the specification's definition. The mutant on the link term, drawn at
``ct_top``, differs only in the clk_half cycle in which a beat sits in the
link flop with the staging empty, and ``ct_top_tb`` cannot send a beat
outside the protocol, so it survives without a test. The drops and stray
runs count at ``ct_lane`` only: sign-off's release figure counts the
design's own bench (96.7% of all mutants, 90% of control), which stays above
its bars.

Static drop at the top
----------------------

Sign-off's drop analysis gives each lane its 37.8 mW as one instance. In the
voltage file the worst node of each lane is a single node at the average of
the lane's supply pin shapes (``u_lane3 VSS M1 (107.9, 27.214)``, 13.4 mV,
1.918% in both top-route-6 and top-route-7), and in top-route-6 the largest
current in one resistor was 9.49 mA. The solver's source joins that node to one terminal
node on each pin rectangle of the lane, ten M6 rectangles of 241 um on each
supply. The lane's current in silicon is spread over its rows. How much of
the drop comes from that modelling was read from the voltage file and the
source only; it was not measured by a run, and no own check of the top's
drop with the lane's current spread has been written. The top's grid was
not changed in this pass.

What was not checked
--------------------

make-signoff-1 ran the flow of b554e74. The flow of this pass (post-route
repair, the top's repair after global routing, its clock on M4 to M7, its
leaf size and scan-input buffers) has not run as one ``make signoff``:
lane-eco-2 and top-route-7 ran its stages by hand, lane-eco-2 from
lane-route-7's filled database and top-route-7 from placement, and
top-route-7 was built on lane-route-7's views while it was signed off on
lane-eco-2's. top-route-7 was placed with ``flow/port_buffers.tcl`` as it
stood before 8f5a704 reworked it into procedures (the same buffers, names and
order of creation), and its repairs after global routing and after routing
ran the scripts of 858ceb2. lane-eco-2's repair session stopped after writing its
database, and the copy into ``5_route.odb`` was made by hand. The top's
repair after global routing judges slew by the resizer's own estimate for
the nets it changes, so it cannot see a route's detour on them. The top's
drop with the lanes' current spread, and the lane's divided-clock loop
against its SDC, were not checked by any run of this pass.
