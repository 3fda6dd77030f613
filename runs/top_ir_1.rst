Top static drop at the lane pins
================================

The sign-off run of top-route-7 (sign-off folder ``top-route-7b``, lanes from
the lane-eco-2 abstract) reads a static drop of 1.918% on VSS and 1.695% on
VDD. The top's share of the 2% per rail is 1% (the specification's section
Floorplan), and the lane's own run, lane-eco-2-final, reads 0.787%. The worst
point of both nets is the current node of a lane, and all four lanes read the
same voltage:

.. code-block:: text

   Worstcase IR drop: 1.34e-02 V
   Percentage drop  : 1.92 %
   u_lane3,VSS,M1,107.9000,27.2140,0.013427
   u_lane2,VSS,M1,107.9000,70.4140,0.013427
   u_lane1,VSS,M1,107.9000,113.6140,0.013427
   u_lane0,VSS,M1,107.9000,156.8140,0.013427
   hold6422,VSS,M1,104.0850,218.1600,0.004702

Cause
-----

Sign-off feeds the top over its block pins on M7. Every M7 strap of the grid
is such a pin over the whole die height (25 straps per net, 0.544 um wide,
from y = -0.009 to 222.489 um), so each M7 node is held at the supply and M7
adds no drop. The drop therefore cannot depend on where a lane sits, which is
why the four lanes agree to the last digit.

The solver models each supply pin of a hardened block as one current node at
the average of its pin shapes, joined through 1 mOhm to one node at the centre
of each pin shape. A lane has ten M6 shapes per net: seven that run 240.9 um
across it and three short ones along its north edge. Its whole 53.98 mA
(37.788 mW at 0.7 V) is drawn at those ten points, seven of them at
x = 133.947 um. On a full VSS pin the nearest V6 via lies 2.347 um west of the
centre, at x = 131.6 um. The 3.86 mA on that stretch of 0.288 um wide M6
(3.09 Ohm) gives 11.9 mV of the 13.4 mV. Sign-off's current file shows the
path, including the short north pin whose single via carries 9.49 mA:

.. code-block:: text

   M6,131.6000,26.7030,M7,131.6000,26.5510,3.760e-03
   M6,131.6000,26.7030,M6,133.9470,26.7030,3.860e-03
   M6,133.9470,26.7030,M6,142.4000,26.7030,1.164e-03
   M6,22.8240,41.0080,M6,23.6000,41.0080,9.486e-03

A reduced model of that network holds the lane pin shapes and the top's V6
vias on them (21 cuts each, 9 where a VDD strap covers only part of a pin
end), takes the M7 end of every via at the supply and uses the database's
resistances. It gives the same via currents (3.760, 1.133 and 9.485 mA), and
13.414 mV at the VSS node and 11.854 mV at the VDD node against sign-off's
13.427 and 11.866 mV. The difference is the database's M6 sheet
resistance of 0.3796 Ohm against the 0.38 Ohm that sign-off sets. An own
``analyze_power_grid`` run on a copy of the database, with the instance powers
of sign-off's power report and the database's resistances, read the same
13.414 mV at the VSS node.

The same network with each lane's current drawn where its own sign-off run
drew it (the M5 to M6 via currents of lane-eco-2-final, 363 points per net)
gives the drop that the top's grid really adds at the lane pins. All figures
are for u_lane3 in mV, and the other lanes read the same:

=========================================== ========= ========= ======== ========
point                                       VDD       VSS       VDD      VSS
                                            one node  one node  lane map lane map
=========================================== ========= ========= ======== ========
M7 sources                                  0         0         0        0
M7 straps over the lane                     0         0         0        0
M6 end of the V6 vias on the full pins      0-1.74    0-1.47
M6 end of the V6 vias on the short pins     0.36-2.27 0.43-3.70
M6 end of the V6 vias, highest              2.27      3.70      0.69     0.68
lane pin shapes, highest                    11.85     13.41     4.45     4.47
solver's lane node                          11.854    13.414
=========================================== ========= ========= ======== ========

With the lane's own map, the highest VSS drop is at the west end of the full
pins (x = 14.46 um), 9.1 um short of the first VSS via at x = 23.6 um, and the
highest VDD drop lies midway between the VDD straps at x = 45.872 and
56.672 um. 75% of the lane's current enters its pins within 70 um of its west
end, over the stage-1 macros. A uniform spread over the pin length would give
2.12 and 2.27 mV, so it is not used.

The top's own cells are fed through the same M7 nodes and do not see the lane
currents. An own ``analyze_power_grid`` run with the lanes at 0 W read 4.70 mV
on VSS (0.67%) and 4.91 mV on VDD (0.70%), at ``hold6422`` and
``clkbuf_leaf_171_clk_half`` near (104.1, 218.2) um in the north strip, the
same as the worst pins of sign-off's file outside the lanes.

========================================= ======== ======== =======================
figure                                    VDD      VSS      from
========================================= ======== ======== =======================
sign-off, at the lane node                1.695%   1.918%   top-route-7b
top cells, lanes at 0 W                   0.70%    0.67%    own PSM run
top at the lane pins, lane's current map  0.635%   0.638%   ``make lane-pin-drop``
lane pins plus lane's own, at most        1.21%    1.42%    with lane-eco-2-final
========================================= ======== ======== =======================

The top's grid adds 0.64% at the lane pins and 0.70% at its own cells, both
within its 1%. Added to the lane's own 0.57% (VDD) and 0.79% (VSS), the drop
over both levels is at most 1.42% of 2%. The rest of sign-off's figure is the
solver's model of a hardened block.

Grid
----

``flow/ct_top/pdn.tcl`` and ``flow/ct_top/supply_pins.tcl`` are unchanged.
In the reduced model, four M7 offsets moved the lane-map figure by less than
0.3 mV (4.18 to 4.47 mV) and the one-node figure from 3.7 to 13.4 mV, because
an offset only moves the straps against the solver's centre points. A pair of
M7 straps astride the pin centres would read 5.18 mV (VSS) and 4.59 mV (VDD)
in the one-node model. That figure comes from the reduced model alone, with no
floorplan or PSM run, and such a grid would be fitted to the solver's model
rather than to the lane's current, so it was not built. The real share is set
by the M7 pitch over the lanes' west end. M7 over the lanes also carries the
links to lanes 1 to 3, so a finer pitch there would cost link tracks, and the
share is within the top's 1% without it.

Check
-----

``make lane-pin-drop`` (``mk/ir.mk``) reads the routed top database with
``scripts/lane_pin_drop.tcl`` and solves the reduced model with
``scripts/lane_pin_drop.py``. Its inputs are the database, the lane's sign-off
report (power and supply) and its ``ir`` folder, and the top's sign-off
configuration and limits. It fails on a lane pin over the top's
``ir_drop_pct``, and also when an input is missing or not understood, a pin
shape has no via, a via meets no block pin, a top wire lies on a pin, part of
the current map misses the pin shapes, or the top has ``power.sources``. It
also prints the one-node figure for comparison with sign-off. By default it
takes the final top database and the lane run of ``make signoff``. On
top-route-7 it ran as
``make lane-pin-drop LANE_PIN_TOP_ODB=build/top-r7/results/asap7/ct_top/base/6_final.odb LANE_PIN_LANE_RUN=build/signoff/lane-eco-2-final``
in about 10 s, and it was seen to fail on bad inputs:

=================================================== =============================== ======
input                                               figure or message               result
=================================================== =============================== ======
top-route-7 with lane-eco-2-final                   0.638%                          pass
lane power ten times higher                         6.385%                          fail
7 VSS vias at x = 23.6 um off the full u_lane3 pins 3.863% (one node 13.414 mV)     fail
the same 7 and the short pin's via                  no via on the pin shape         fail
lane run without its ``ir`` folder                  cannot read the current map     fail
no database                                         no database                     fail
``power.sources`` in the limits                     M7 pins are not its feed        fail
=================================================== =============================== ======

With the 7 vias removed, an own ``analyze_power_grid`` run still read
13.414 mV and 1.92% for VSS, so the solver's model does not see a missing via
column at the west end of a lane, where the lane draws most of its current.

Not run
-------

Sign-off was not run again and the grid was not changed, so no floorplan or
PSM run of a new grid was made. The new floorplan (die near 277.92 x 232 um,
lanes 252 um wide) was not examined. The check uses the lane's current map
from a run whose pins were held at the supply, and is not iterated with the
top's drop. It holds only while sign-off feeds the top over its M7 pins. The
top cells' figure comes from the own PSM runs, not from the check.
