Tile narrowed, clock tree and routing
=====================================

Level ``nlpt_tile`` (commit 1fd8c29), from synthesis through routing, ECO,
fill and GDS.

The tile was narrowed from 160 to 132 um at the same area and 58%
utilization, so that the top comes to about 165 x 667 um, close to 1:4. The
outline is 132.000 x 33.750 um (core 130.896 x 32.670 um).

The clock tree uses LVT buffers with the clock pin at mid-width of the north
edge and clock wires estimated on M5. Setup and hold are repaired at SS and
FF together after the tree, and the mode's constraints are read again so
that the port budgets follow the tree.

==============================  ====================
figure                          value
==============================  ====================
clock latency at SS (min/max)   139 / 190 ps
mean clock arrival SS / FF      152.7 / 93.2 ps
setup WNS SS                    +2.2 ps, TNS 0
hold WNS FF                     +4.3 ps
global route overflow           0
router violations               0
wire length M2 / M3 / M4 / M5   22.4 / 28.3 / 35.5 / 16.0 mm
vias                            192,233
==============================  ====================

The insertion is above the planned 130 ps. The top's clock tree balances
the tile's clock pin against the row's registers with the latency that the
tile's Liberty gives, so the difference is taken up there.

.. image:: images/nlpt_tile_routed.png
