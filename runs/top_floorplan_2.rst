Top global route and the second floorplan
=========================================

top-route-1 stopped in global routing with an overflow of 23,019 after ten
rounds (``top_route_1.rst``). The runs below find the causes on that run's
database (top-cts-1) and then on new placements, with OpenROAD's
``global_route`` in a session of its own on four threads or fewer. They
judge each idea at global route, before any detailed routing.

Causes
------

**Layer assignment.** FastRoute routes in 2D and assigns layers after. On
top-cts-1 with every layer derated by 0.1, it left the vertical runs of the
links to lanes 1 to 3 on M3 and M5, which the lanes block, and used M7 for
7% of its capacity:

.. code-block:: text

   M3              582533        308551           52.97%             1 /  6 / 90761
   M5              439718        186747           42.47%             0 /  5 / 64833
   M7              346599         24860            7.17%             0 /  4 / 1330

Its congestion report put 3,872 of the congested gcells over lane 0, with no
capacity, spread evenly in x. Nearly all of their nets were
``wr_link_data`` and ``rd_link_data``. Shaving the lane's M5 and M6
obstructions at its north edge changed nothing. CUGR (``global_route
-use_cugr``), which routes in 3D, put those runs on M7 on the same database:
its guides cover 67,574 um² of M7 over the lanes against 9,049 um² of M3 and
5,183 um² of M5, and its overflow was 12,130 wire tracks.

**Lane 3's south pins.** Lane 3 stood on the die's south edge, and its ring,
scan and test pins lie on its own south edge, with no room below them:

.. code-block:: text

   [WARNING GRT-0274] Pin 1 of net ring_data\[8\] is hard to access.
   [WARNING GRT-0274] Pin 1 of net test_mode is hard to access.

**Port buffers.** Global placement kept the ``mac_*`` port buffers out of the
soft-blocked east channel and drew them up to 36 um north of their ports, so
588 nets ran along the 4.32 um channel.

**The strip.** With these fixed (top-place-5, die 254.96 x 213.84 um, side
channels of 6.48 um, strip 41.6 um at 62.6%), CUGR still overflowed by 11,865
tracks, on M3, M4 and M6 across the strip and worst in its southern 10 um,
where the links of all four lanes turn into their columns. A 4.86 um channel
between lane 0 and the strip (top-place-6) took only 7% off.

Fixes
-----

* The top is routed globally with CUGR (``GLOBAL_ROUTE_ARGS`` in
  ``flow/ct_top/config.mk``), with M7 derated by 0.1 and the layers below by
  0.25 (``flow/ct_top/fastroute.tcl``).
* The lanes stand 4.32 um above the south edge (``LANE_Y``).
* ``flow/port_buffers.tcl`` moves every port buffer beside its port after
  global placement, and adds a buffer to every output port that still meets
  logic (the lane's ``clk_half_o``, ``clk_qtr_o`` and ``scan_out[3]``, the
  top's constant AXI outputs).
* The die follows its lanes at 1.2:1 again: 267.92 x 222.48 um with side
  channels of 12.96 um and a strip of 50.22 um (top-place-7). The lanes'
  link columns are 17 M5 tracks wide (218 um in all, from 207 um).

Results
-------

Overflow is CUGR's total wire overflow on the placed database, with the
derates above. top-place-8 is top-place-7 placed again with the port buffer
fix below.

============== ===================== ======== ============ ========== =========
Run            die (um)              strip    strip util.  overflow   wire (um)
============== ===================== ======== ============ ========== =========
top-cts-1      250.64 x 209.52       42.93    61.8%        12,130     604,113
top-place-5    254.96 x 213.84       41.58    62.6%        11,865     558,025
top-place-6    254.96 x 218.16       41.04    not measured 11,089     544,152
top-place-7    267.92 x 222.48       50.22    49.2%        1,679      463,702
top-place-8    267.92 x 222.48       50.22    49.2%        1,679      463,702
============== ===================== ======== ============ ========== =========

What failed or was not checked
------------------------------

The first version of the port buffer script kept the port's net name on the
logic side of the new buffer. The written netlist then joined the buffer's
input and output, and the lane of lane-route-3 failed sign-off on the loops
through ``clk_half_o`` and ``clk_qtr_o`` (structure, equiv, rtl, gatesim,
power and ir):

.. code-block:: text

   fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (port_buffer_0), (port_buffer_1)

The port now keeps its net and the logic moves to a new one. top-place-5 to
top-place-7 were placed with the faulty script and were used only for their
global route. Detailed routing was not run on any of them.
