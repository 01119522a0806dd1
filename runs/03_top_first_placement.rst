Top first placement
===================

Level ``nlpt`` through detailed placement, with the tiles as macros from a
stand-in abstract of the planned tile size and the register files from the
kit, ideal clocks at SS (commits d4a701c, a6807cd, 9b510d3).

The first placement missed setup by 162 ps. The worst paths ended at
``scan_out[0]`` to ``scan_out[7]``: in function mode the scan ports had half
the period as their budget, and the chains' last flops sit up to 500 um from
the southwest corner where the scan pins are.

Fix: the eight ``clk`` chains' ports, idle in function, take a fifth of the
period (190 ps) as their budget in function mode, leaving the rest of the
cycle to the wire along the column, and each chain ends on the element
nearest its output port.

==================  ===========  ===========
figure              before       after
==================  ===========  ===========
setup WNS at SS     -162 ps      +55.2 ps
setup TNS           n/a          0
top's own cells     21,847 (synthesis)
==================  ===========  ===========

Not judged in this run: the clock tree, hold and routing. The stand-in
abstract was replaced by the real tile views in later runs.
