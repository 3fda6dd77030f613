Divider phase on the final netlists
===================================

``make divider-phase-final`` runs the divider phase bench on the final netlists of both
levels, joined as the top instantiates the lanes: the netlist of ``ct_top`` written from
its final database with four instances of the netlist of ``ct_lane`` written from its own.
The standard cells are modelled from the kit's slow Liberty by Yosys, and the clock gate
and the macro by the project's own models, as in the scan flush. Verilator builds the
lane once as a hierarchical block. Every flop starts from a random value, so the five
dividers start in random phases, and the bench checks all five clk_half and clk_qtr nets
for 64 cycles from the first aligned edge. The RTL run (``make divider-phase``) is
unchanged.

The run was made on lane-eco-2 and top-route-7:

.. code-block:: text

   ct_lane build/lane-eco-2/results/asap7/ct_lane/base/6_final.odb 579abe9dac9c7b0b...
   ct_top build/top-r7/results/asap7/ct_top/base/6_final.odb f0d383594d9ba058...
   qtr and half before the pulse (top, lanes 0 to 3): 00 00 00 01 00
   qtr and half before the pulse (top, lanes 0 to 3): 11 01 00 00 01
   qtr and half before the pulse (top, lanes 0 to 3): 01 01 01 01 01
   PHASE PASS: all five dividers in phase for 64 cycles after the pulse
   divider phase: the late pulse and 4 of 4 runs without a pulse fail as they must
   divider phase: PASS

All six seeds pass. The same netlists with the pulse one cycle late fail in 63 of the 64
cycles, every divider one cycle behind, and all four runs without a pulse fail:

.. code-block:: text

   cycle 1 after the first aligned edge: qtr and half 11 11 11 11 11, expected 00
   PHASE FAIL: dividers out of phase in 63 of 64 cycles

The netlists were written, verilated and run in about two minutes at three threads. The
simulation has no cell delays, so it shows the logical phase only. The arrival of the
divided clocks is measured by the clock and crossing-skew reports.
