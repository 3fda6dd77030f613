Horizontal demand in the top strip of top-route-7
================================================

The strip of top-route-7 is the 50.22 um above lane 0 (y 172.26 to 222.48 um)
on a 267.92 um die. The eight read-buffer macros (8.36 x 33.6 um) stand along
its north edge from y 187.78 um, so the band under the macros is 15.52 um high
and the macro band above it leaves M2 and M4 only in the gaps beside the
macros, where M6 can also pass over them. ``make strip-demand``
(``scripts/strip_demand.tcl``) measured it on two databases of top-route-7:
``6_final.odb`` from its routed wires, and ``5_1_grt.odb`` from the guides of
CUGR's global route after its repairs. Both sessions read the setup reports of
the sign-off run top-route-7b. Each ran on one thread. Reports are in
``build/strip_demand`` (``6_final.rpt``, ``5_1_grt.rpt``).

Capacity counts every track of a horizontal layer in the strip over the die's
width, less the length on which a wire would come within the layer's spacing
of a supply strap, a macro or cell obstruction, or a pin. Use is the
horizontal wire length routed on the layer in the strip. Guides count one
gcell (0.57 um) less than their length.

Capacity and use
----------------

========= ========= =========== =========== =========== ===========
Layer     Tracks    Capacity    Use, routed Use, guides Worst 10 um
                    (um)        (um)        (um)        column under
                                                        the macros
========= ========= =========== =========== =========== ===========
M2        1,302     228,236     10,971      0           8.8% / 0%
M4        1,046     234,223     57,930      66,016      65.9% / 71.2%
M6        784       178,508     45,096      48,644      66.7% / 68.9%
========= ========= =========== =========== =========== ===========

The last column is routed / guides, as a share of the column's own capacity,
in both cases at x 90 to 100 um, over u_top_regs and the middle of
u_wr_arbiter. On the whole strip M2 is 4.8% used and M4 and M6 about 25%. The
supply straps take 37,847 um of M2 and 31,542 um of M6, and the macros 58,386
um of M2 and 46,021 um of M4. CUGR put no horizontal guide on M2 in the
strip, and detailed routing used it only for short hops, so the M2 capacity is
not usable in practice.

The routed demand splits between the bands as follows (um, all three layers):

============== ========== ============ ==========
Band           M2         M4           M6
============== ========== ============ ==========
under macros   4,401      31,207       18,087
beside macros  6,507      25,850       18,530
over macros    64         874          8,479
============== ========== ============ ==========

Under the macros M4 is 36.1% used and beside them 17.8%. The band under the
macros carries 47% of the strip's horizontal wire on 31% of its tracks.

Demand by class
---------------

Nets are classed by what their buffer trees connect, with the driver traced
back and the loads traced forward through buffers and inverters.

============ ====== =============== ===============
Class        Nets   Routed (um)     Guides (um)
============ ====== =============== ===============
link         4,746  8,797           9,862
wr_arbiter   15,065 40,383          40,027
rd_buffer    4,316  25,559          25,256
settings     833    13,364          13,327
clock        932    7,882           7,835
scan         1,520  3,403           4,070
other        6,200  14,609          14,285
============ ====== =============== ===============

The write arbiter's landing buffers and W select take 35% of the strip's
horizontal wire, and the read buffer's write and read data 22%. The links
themselves turn into their columns with 8% of it.

Detours
-------

Of the 7,007 nets with every pin in the strip and a half-perimeter of at
least 5 um, 677 are routed longer than twice their half-perimeter (656 in the
global route), 45,547 um over it in all. Only 17 of them leave the strip (19
in the global route). Among the worst 30 by ratio, 3 leave (5 in the global
route). Those that leave are long, for example::

  net4943                      settings      636.7      90.4    7.0 yes
  net4965                      settings      617.2      88.1    7.0 yes
  u_wr_arbiter/net4318         wr_arbiter    661.2     100.0    6.6 yes

The rest detour inside the strip, mostly settings bits (``base[82]``,
``base[88]``, ``base[89]``) and read-sequencer nets of 12 to 18 um routed 70
to 110 um.

Critical paths
--------------

The setup report of the sign-off run lists 5 violating paths (func at SS,
clk_half, -310.4 to -278.4 ps), all from ``u_top_regs/base[89]`` to
``u_wr_arbiter/slot_base[1][*]``. They cross two settings nets and 25
write-arbiter nets::

  u_top_regs/_0089_            settings      103.0      24.4      20.7 no
  base\[89\]                   settings       81.6      11.9      11.9 no
  u_wr_arbiter/_09961_         wr_arbiter    139.8      71.3      69.9 no
  u_wr_arbiter/net4318         wr_arbiter    661.2     100.0      94.3 yes
  u_wr_arbiter/net4303         wr_arbiter    189.9      72.5      63.9 no

The settings fan-out from u_top_regs spans at most 21 um on these paths and
stays in the strip. The path is lost inside the write arbiter.
``u_wr_arbiter/net4318`` spans 94 um of the strip and is routed out of it
and back, its driver ``u_wr_arbiter/place4319`` sees 83.9 fF, and the next
stage ``u_wr_arbiter/_24758_`` takes 753 ps. The report names only the worst 5 of the 40 failing endpoints.

Congestion
----------

No congestion report was written. The reports folder holds no
``congestion*.rpt``, because CUGR writes none. Its log gives 2,638 wire
overflows and the bottleneck at ``(3, 169, 389)`` with a least resource of
-13.7. On the 0.57 um gcell grid that is x 96.3 um, y 221.7 um, the highest
gcell row, in the 1.1 um gap between the macros and the north edge. It lies
over ``u_rd_buffer/g_bank[0].g_slice[1]``, where the ``axi_*`` pins stand on
M4. The layer index is taken as counted from M1 = 0, which makes it M4. After
the post-route repair the bottleneck moves to x 115.1 um over
``g_bank[1].g_slice[1]`` in the same row. No gcell map of the overflow was
made.

Sizing
------

Measured against raw track capacity, no column of the strip is over 80% on
any layer, so the strip needs no more height for an 80% margin on raw tracks.
The global router derates M2 to M6 by 0.25 (``flow/ct_top/fastroute.tcl``), so
80% of what it sees is 60% of the raw tracks, and this is the margin taken
here. M2 is left out because the global router places no horizontal wire on
it. At 60% the worst column (x 90 to 100 um) needs the band under the macros
to grow by:

========= ========== ========== ===========================
Layer     Routed     Guides     Added tracks (guides)
========= ========== ========== ===========================
M4        1.54 um    2.89 um    60
M6        1.73 um    2.31 um    36
========= ========== ========== ===========================

The strip therefore needs about 2.9 um more height, rounded up to 3.24 um (12
rows) for a strip of 53.46 um. If the link turns and the read buffer's data
stayed in their bit columns, the worst column would drop to 56.6% on M4 and
54.4% on M6 in the global route, and the strip would need no added height at
60%.

Note that the strip's average use is far below these peaks. The detours and
the overflow come from the columns over u_top_regs and the middle of
u_wr_arbiter and from the north-edge gap, not from a strip short of tracks
over its whole width. A taller strip alone would not shorten
``u_wr_arbiter/net4318``.

Not checked
-----------

Vias, pin access and the router's own blockages were not subtracted from the
capacity. The displaced demand of nets that leave the strip was taken as their
x-span less their horizontal wire in the strip, which came to 43 um (routed)
and 73 um (guides), so it does not change the sizing. The sizing assumes that
the added height is like the band under the macros and that the demand stays
as it is. Timing was not run again. On ``3_place.odb``, which has neither
wires nor guides, the script stops with ``FAIL strip demand: no routed wires
and no guides``, and on a timing folder without setup reports with ``FAIL
strip demand: no setup report``.
