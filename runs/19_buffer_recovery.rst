Run 19: hold and repair buffers recovered at their cause
========================================================

The layout runs between release 1.0 and release 1.1, on the working build,
each judged at global route or on the routed top's own extraction, the
decisive ones signed off with ``signoff run --only``. Run 18 gave the causes:
the tile's -30 ps hold budget at every pin, hold buffers of BUFx2 and BUFx4
cells, a tile chain stitched across gated and free clock branches, and at
the top the trial buffers that timing-driven placement kept under ideal
clocks. The RTL did not change.

Tile
----

Three changes, judged together on the routed tile (its whole flow takes
under a minute):

* Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
  dont-use list bars with every other ``*xp*`` cell. An HB4xp67 gives 34 to
  41 ps at FF for the area of a BUFx4, which gives 18 to 25 ps. Setup and
  design repair still may not use them (``repair_hold`` in
  ``flow/common/stage.tcl``).
* The tile's hold budgets count the launching cell: -15 ps for inputs from
  top or tile registers (the 30 ps clock offset less the 15 ps clock-to-output
  of the fastest LVT scan flop at FF) and 150 ps for ``sym_in`` from the
  register file's read port. At the top, every tile pin had at least 76 ps of
  hold slack on release 1.0's tile model, so the budget was far from binding
  there.
* After the tree, the chain is stitched again leaf by leaf, so that a flop
  shifts into one on the same clock buffer (``scan_restitch``).

Restricting hold repair to HB3xp67 and HB4xp67 was tried and dropped: small
needs then went to 825 BUFx2 cells and the tile had 1,483 hold cells
against 1,334 with all four.

The first restitch broke the function. The equivalence check failed on
``chain_out[260]``: the old chain's last flop fed ``scan_out`` through an
inverter that repair had shared with that output, and the restitch moved
the inverter's input to the new last flop. The workload bench on the final
netlist failed on the same bit. The last flop now stays last and nothing on
its output side is rewired; equivalence and the bench pass.

Top
---

Removing the trial buffers of placement was the first step. Of the ideas
that followed, four were dropped and three kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Judged at
     - Top cells
     - Result
   * - release 1.0
     - sign-off
     - 45,648
     - 14,136 rebuffer and 5,772 hold cells
   * - placement keeps none of its trial buffers, HB hold cells
     - global route
     - 42,263
     - kept; repair_design then puts 10,265 buffers on the long nets
   * - planned lines of repeaters on every net spanning 200 or 100 um of
       the column, loads on the nearest stop, stops held from repair
     - global route, detailed route
     - 39,384 at global route
     - dropped: every line ran at its loads' median x, global routing found
       areas at 122% with 5.9% of the die over 100%, and detailed routing
       left 2,055 violations. Set 8 um apart, 1.0% of the die lay over 100%,
       but clock leaves in the centre channel detoured (a leaf of 92 ps at
       FF), hold missed by 31 ps at global route and setup by 39.5 ps after
       routing, with 40,383 cells
   * - two and three HB4xp67 in series at each symbol input
     - global route
     - 39,428
     - dropped: setup repair took most of them out again as buffers that
       don't pay; held with dont_touch, the top kept 3,815 hold cells
       against 4,098 without, and three in series gave 5,494
   * - hold margin of 6 ps in place of 10 ps
     - routed
     - 39,636
     - dropped: 3,737 hold cells against 3,711, hold +7.6 ps at FF
   * - port nets kept (dont_touch) behind their port buffers, the reset
       root's repeater line run both ways from a head beside its driver
     - sign-off slack and electrical
     - 41,498
     - kept: without them 23 APB pins met logic directly (electrical
       check) and, with the root placed mid-column, the south resets saw
       805 ps of slew
   * - signal wires estimated from the routed top's layer mix, 0.019 kohm
       and 0.158 fF per um (48% of the wire on M7) in place of the
       platform's 0.032 and 0.173
     - routed
     - 39,509
     - kept
   * - planned ``scan_en`` tree: head, 9 repeaters up the column, 27 band
       buffers, 252 branch buffers of at most 32 pins
     - routed, sign-off
     - 38,935
     - kept; a first version without band buffers missed slew at the first
       spine stop (4 drivers), which repair could not touch

Figures
-------

From the recorded runs on the final layouts (the tile's whole run, SIGNOFF
PASS; the top's placement, size, slack, power, routing, constraint and
exception checks, all passing, and its goals for placed cells and power),
against release 1.0's run 17:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 19
   * - tile placed cells
     - 21,906
     - 19,425
   * - tile hold buffers
     - 3,832
     - 1,524
   * - tile power at TT (internal, switching)
     - 13.11 mW (7.90, 5.20)
     - 11.94 mW (7.05, 4.88)
   * - tile setup at SS, hold at FF
     - +10.8 ps, +9.9 ps
     - +2.5 ps, +11.9 ps
   * - top placed cells
     - 45,648
     - 38,935
   * - top hold and rebuffer cells
     - 5,772 and 14,136
     - 3,558 and 2,518
   * - top design repair cells (load slew, max length, wire)
     - 1,631, 703, 236
     - 7,788, 677, 288
   * - top setup at SS, hold at FF
     - +49.8 ps, +9.7 ps
     - +45.3 ps, +9.5 ps
   * - power of the macro's run at TT
     - 298.9 mW
     - 278.2 mW
   * - flat timing, setup at SS and hold at FF
     - +22.1 ps, +9.7 ps
     - +10.5 ps, +9.5 ps
   * - macro placed cells
     - 396,144
     - 349,735

The top's design repair cells rose because the long nets that placement
had buffered now get their buffers from ``repair_design``, in chains of
small buffers about 35 um apart. They are the largest class left at the
top, and planned lines on those nets are the next step, once the lines can
be spread without moving the clock leaves.

Not run here: the top's DRC, LVS, IR drop and the other checks of a whole
run, which the release run makes. The tile's setup slack fell from 10.8 to
2.5 ps on its own constraints; in flat timing across both levels the worst
setup path lies in the tile (``u_window.products[111]``) at 10.5 ps.
