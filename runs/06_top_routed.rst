Top clock tree and routing
==========================

Level ``nlpt`` on the routed tile's views (commit 46b7298), from the placed
top through clock tree, routing, ECO, fill and GDS merged with the tile's.
Die 165.024 x 662.040 um.

The first routed top missed setup at SS by 187 ps (TNS -858 ps). The worst
paths ran from the reset tree's first level in the south block to the
per-tile leaves, up to 600 um north, and from the long products to the
long-window sum in the LMS:

.. code-block:: text

   Startpoint: compute_reset_root        Endpoint: tile_reset[0]   slack -187.01
   Startpoint: compute_reset_root        Endpoint: tile_reset[1]   slack -102.96
   Startpoint: u_lms.product_low[21]     Endpoint: u_lms.long_sum[28]  slack -57.46

The reset root sits in the south block and its leaves beside each tile, so
the first path is a single cycle along the whole column. Changes in the next
run: a placed repeater line along the column for the reset root; the macros
and pins on the routing tracks (2.16 um in y, 0.432 um in x); ``scan_en``
given four periods; and the clock built as the specification draws it, a
trunk from the southwest corner to the column center and a binary spine with
one tap in each channel, each tap driving its tile's clock pin and its row's
port, channel and register-file clocks, balanced on wires fitted to the
extraction, with ``pclk`` delayed into the same window. The LMS path closed
in the same run; its cause was not isolated.

================================  ==============  ==============
figure                            first route     after the fix
================================  ==============  ==============
setup WNS SS                      -187.0 ps       +62.3 ps
setup TNS SS                      -858.4 ps       0
hold WNS FF                       +13.0 ps        +8.3 ps
clk port registers at SS          505 to 539 ps   501 to 538 ps
clk port skew at SS / FF          33.9 ps / n/a   37.4 / 18.3 ps
pclk port registers at SS         525 to 527 ps   525 to 527 ps
router violations                 0               0
================================  ==============  ==============

Each port register lies within 21 ps of its clock's port mean at SS and
within 10 ps at FF, inside the design target of 30 ps. Wire length by layer
after detailed routing: M2 56.7, M3 88.1, M4 92.8, M5 106.4, M6 62.0 and
M7 263.6 mm.

.. image:: images/nlpt_routed.png
