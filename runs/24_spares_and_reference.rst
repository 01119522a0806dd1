Run 24: both levels again from synthesis, with spare groups and the reference picked on wires
================================================================================================

Release 1.3 implements both levels again from the synthesis of the RTL that
holds the TAP write, which release 1.2 had made as an ECO. The working runs
below were made in one build folder with ``make nlpt_tile-final
nlpt_tile-views`` and ``make nlpt-final nlpt-views`` at the default thread
count, and judged with ``signoff run ... --only slack`` (tile) or ``--only
slack,clocks,electrical,goals`` (top) and ``make check-spares``. The layout
described last is the one of commit c137b6d and later; run 25 is its
release run.

The folded RTL against release 1.2's patched copy
-------------------------------------------------

The RTL differs from release 1.2's patched copy only in three ``(* keep *)``
attributes on ``accumulator_update``, ``accumulator_held`` and ``held`` in
``rtl/nlpt_lms.sv``, which held release 1.1's update as a net of its own for
the ECO's cone copy, and in one comment. The equivalence checker proved the
top's synthesized netlist, made from the folded RTL, equal to the reference
of release 1.2's patched RTL (mode replace, registers free, clocks ``clk``
and ``pclk``, the tiles and register files compared at their pins; 13,270
points, 5,303 registers a side, 7 s), and equal to the reference of the
folded RTL. The reference of one RTL could not be proved against the other
directly, since the checker takes no word-level cells on the candidate side.
A copy of the patched RTL with one accumulator load inverted gave NOT
EQUIVALENT with 336 points differing. These runs were made outside the
build, and are not part of ``make``.

.. code-block:: text

   rtl_synth: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 24
   head_synth: Verdict: EQUIVALENT (exit 0) ... (same claim)

The bench on the folded RTL: ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` pass at the top, with the two survivors of release 1.2
(13, the register file's write clock inverted, and 103, ``reset`` inverted
in the accumulator gate's enable).

The reference register
----------------------

Every stage after the clock tree now estimates or extracts its wires before
it reads the constraints, so that ``at_mean_arrival`` picks the register
nearest the mean on them, and prints that register's offset from the mean
at each corner, stopping past 2 ps (run 21's bound). Offsets in the final
layouts:

==========================  ==================================  ===================
stage                       tile, ``clk`` (slow / fast, ps)     top, ``clk`` / ``pclk``
==========================  ==================================  ===================
clock tree repair           +0.1 / -0.1                         -0.8 / +0.9, +0.5 / +0.4
route (placement estimate)  -0.0 / +0.0                         -0.9 / +0.9, +0.5 / +0.3
detailed route              (same stage)                        +0.2 / +0.3, +0.4 / +0.3
ECO and final               -0.0 / -0.0                         +0.8 / -0.8, +0.1 / -0.0
==========================  ==================================  ===================

Release 1.1's route stage had taken a register 8.9 ps and 10.2 ps off the
mean. The first order tried read the constraints after the global route, on
its own estimate. In the tile that gave sign-off's setup +6.4 ps without
spares. At the top the global route then ran without constraints: setup
before repair was -40.1 ps (+22.3 with the constraints read first), and
after detailed routing, which also ran without them, hold was -2.0 ps, so
the ECO stage added 789 hold cells. Both routers follow the timing, so the
route stages now read the constraints on the placement's estimate ahead of
global routing, and the detailed route stage on the global routes' estimate
ahead of the router. The tile then gave +14.7 ps of setup and +7.8 ps of
hold with RVT spares.

A setup target in the tile's ECO stage was also tried and dropped: with
repair to 10 ps of setup and 8 ps of hold on the extracted tile, setup
repair was taken back by the tool (it ended worse once timed in full), hold
repair added 284 buffers, and the tile ended at +5.1 ps and +5.0 ps on its
own extraction, no better than without it.

With LVT spares (below) sign-off's tile setup slack is +8.5 ps and hold
+12.7 ps. The worst path is no longer a ``chain_in`` path but an internal
one, ``u_window.window[120]`` to ``u_window.products[88]``, whose launching
clock-gate branch arrives 28 ps after the capturing one at SS; the
``chain_in`` paths follow at +9.1 ps. The layout's own report reads +3.6 ps,
on ``chain_out`` output paths, where it counts the reference's clock
differently from sign-off; sign-off's figure is the one judged.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 83 s
   figures: period_ns=0.952 setup_slack_ns=0.008461 hold_slack_ns=0.012702
   Startpoint: u_window.window[120]$_DFF_P_   Endpoint: u_window.products[88]$_DFF_P_   0.0085 slack (MET)
   Startpoint: chain_in[260] (input port)     Endpoint: u_gradient.chain_out[279]$_SDFF_PP0_   0.0091 slack (MET)

Spare groups
------------

``flow/common/spares.tcl`` places the groups after global placement, at
sites from ``flow/common/spare_sites.py``, a greedy cover of each clock's
placed registers at 27 um, and stitches their flops with the rest. The
first top layout had one register, ``u_lms.taps_center[52]`` in the channel
at the column centre, 32.2 um from its nearest spare flop: repair and
legalisation had moved it 5 um after the cover. After detailed placement,
every register past 28 um now gets a group of its own, and the groups are
then held FIRM. That added one group at the top and none in the tile.

The same first top had ``scan_out[8]`` fail sign-off's port-buffer item,
since the chain ended on a spare flop, whose D is tied: no chain now ends on
a spare flop. The review of the plan (design review, S1 to S11) led to LVT
spares, since an RVT to LVT swap changes the base layers.

.. code-block:: text

   spares nlpt_tile clock clk: worst 26.4 um from u_window.tap_register\[85\]$_DFF_P_ to spare_03_flop_0, 0 of 2668 registers over 30 um, 16 spare flops
   spares nlpt_tile: 152 spare cells of 19552 placed cells, 0.78% (at most 2%)
   spares nlpt clock clk: worst 27.9 um from u_power_history.history\[317\]$_SDFF_PP0_ to spare_39_flop_0, 0 of 5216 registers over 30 um, 172 spare flops
   spares nlpt clock pclk: worst 24.3 um from u_apb_regs.tap_value\[2\]$_DFFE_PP_ to spare_86_flop_1, 0 of 85 registers over 30 um, 4 spare flops
   FAIL spares nlpt: 1672 spare cells of 41858 placed cells, 3.99% (at most 2%)

.. image:: images/nlpt_tile_spares.png

The tile with its eight groups highlighted (132 x 33.75 um).

.. image:: images/nlpt_spares.png

The top with its 88 groups highlighted, in the west and east strips, the
channels and the south block. Both pictures are drawn by ``make
spare-pictures`` and reduced to 40% with 16 colours by ImageMagick.

The top's share
---------------

The top misses the 2% share. Its registers lie along both edges of a 621 um
column, in the 15 channels and in the south block, and every one must have a
spare flop within 30 um. Three covers were tried on placed tops:

=========================================================  ======  =====
cover                                                       groups  share
=========================================================  ======  =====
27 um on the registers' sites, and groups for registers
moved past 28 um (this layout)                              88      4.0%
25 um on the registers' sites (a trial placement)           96      4.4%
30 um, sites anywhere on a 2 um grid, on the placement
without spares (no margin for legalisation)                 63      2.9%
=========================================================  ======  =====

2% of the top's placed cells allows 43 groups of 19. Even the cover with no
margin and free sites needs 63, and a reach of about 45 um would be needed
for 43. The miss stands in ``signoff/pending`` as the project's own row, with
this figure. The tile takes 0.78%.

Not checked
-----------

No change was made with the spares, so the claim that a change can be
wired to them on the metal and via layers alone rests on the plan and the
review, not on a trial ECO.
