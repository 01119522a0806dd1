Tile first placement
====================

Level ``nlpt_tile`` at N = 9 (commit 980787a), through detailed placement
with ideal clocks at SS: outline 160.000 x 28.080 um, 100 rows, from the
synthesized area with every flop counted as its scan twin at 58%.

==========================  ============
figure                      value
==========================  ============
cells (placed)              18,377
utilization at floorplan    57.6%
utilization placed          61.2%
setup WNS / TNS             +18.5 ps / 0
hold WNS (ideal clocks)     -13.0 ps
global route overflow       0 (trial, M2 to M5; M4 busiest at 48%)
==========================  ============

Hold was left negative on purpose: every tile pin carries 30 ps of hold
margin for the top's registers, which can be clocked up to 30 ps from the
tile's mean, and hold is repaired after the clock tree.

What it decided: the outline was too wide for the macro. With the tile 160 um
wide and 28 um tall the top came to 193 x 580 um, about 1:3, against the
roughly 1:4 that the specification asks for. The next run narrowed the tile
at the same area and utilization (run 04).
