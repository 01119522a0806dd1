Tile first synthesis and the short-window length
================================================

Level ``nlpt_tile``, synthesis only, at the slow corner (SS, 0.63 V,
100 C) with LVT and RVT cells, registers kept, clock 952 ps.

The specification plans the tile at about 27,000 cells with N = 8 and
accepts N from 6 to 9 after trial synthesis. The first synthesis of the tile
RTL at N = 8 (commit f7b6bf0) gave 15,247 cells, 2,489 registers and
2,127 um2. The synthesis report put the worst path through the slicer and
the tap products, with the clock met by its layout estimate.

===========  ========  ==========  =========
N            cells     registers   area um2
===========  ========  ==========  =========
8            15,247    2,489       2,127
9            16,330    2,668       2,277
===========  ========  ==========  =========

Cause of the gap: the estimate counted about 60% more logic per tap product
than synthesis needs for a 12 x 11 signed multiplier with its pre-add. The
size grows with N, so N = 9, the largest accepted value, brings the tile
nearest the plan. It was set in ``nlpt_pkg`` (commit fb697b1) and the
outline was fixed from the N = 9 synthesis.

The top's own logic came to 20,516 cells at N = 8 and 21,847 at N = 9
against the planned 17,000: the port registers, the 61-entry history with
its ring-sum trees, the 13 accumulators with per-tap copies of step and
leak, and the ring-sum delay to the decision stage are larger than the plan
assumed. Both stay inside the limits' ceilings (34,000 for the top, 54,000
for the tile).
