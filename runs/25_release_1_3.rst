Run 25: release 1.3
===================

``make signoff SIGNOFF_ARGS=--release`` was run in a clean checkout of
commit 7bc80e9, with an empty build folder, at the default thread count. It
rebuilt both levels from synthesis, signed off the tile, built the hand-off
views, signed off the top and ran every own check, in 98 minutes (a CI run
on another clone shared the machine for the first 15). It gave SIGNOFF PASS
at both levels under the release bars, and every own check passed except the
top's spare share, so ``make signoff`` ended with a failure. The rebuilt
final DEF and netlist of both levels equal those of run 24's working build
by sha256 (tile ``ef8663a8...``, ``eeb55502...``; top ``f4de7d15...``,
``4adbf33b...``), so the figures of run 24's sign-off runs, which were
recorded in ``runs/signoff.csv``, are this layout's. ``make abutment``
passed on the working build's identical layout.

.. image:: images/nlpt_routed.png

The routed top without the supply nets and its M6 to M9, drawn by
``scripts/record_picture.tcl`` at 0.78 um a pixel.

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS reference_registers
   PASS handoff_sdc
   SIGNOFF PASS nlpt: 32 passed; not applicable: frozen, antenna
   buffers: nlpt_tile hold buffers 1430 (at most 1900), from build/nlpt_tile/final.def
   buffers: nlpt hold and rebuffer cells 6103 (at most 13300), from build/nlpt/final.def, 4029 hold and 2074 rebuffer
   buffers: macro placed cells 354666 (at most 360000), from 41834 of the top and 16 x 19552 of the tile
   flat_timing SS func: setup: worst slack 8.1 ps, total negative 0.0 ps
   flat_timing FF func: hold: worst slack 8.5 ps, total negative 0.0 ps
   macro_models SS:   3.3%  - to clk min_clock_tree_path cell_rise: 502.5 ps in the model, 502.0 ps extracted
   PASS spares
   FAIL spares nlpt: 1672 spare cells of 41858 placed cells, 3.99% (at most 2%)

Against release 1.2
-------------------

=================================================  ======================  ======================
figure                                             release 1.2 (run 23)    release 1.3 (run 25)
=================================================  ======================  ======================
tile placed cells / of them spares                 19,425 / 0              19,552 / 152
tile hold buffers                                  1,524                   1,430
tile utilization placed, with / without spares     not recorded            61.8% / 61.3%
top synthesized cells                              22,680                  22,241
top placed cells / of them spares                  40,122 / 0              41,834 / 1,672
top hold and rebuffer cells                        6,236                   6,103 (4,029 and 2,074)
macro placed cells                                 350,922                 354,666
tile power at TT, workload                         11.94 mW                11.99 mW
macro power at TT, workload                        278.4 mW                279.9 mW
tile setup at SS / hold at FF                      +2.5 / +11.9 ps         +8.5 / +12.7 ps
top setup at SS / hold at FF                       +13.2 / +9.5 ps         +44.7 / +10.6 ps
flat setup at SS / hold at FF                      +10.5 / +9.5 ps         +8.1 / +8.5 ps
IR drop, tile                                      0.23%                   0.21%
IR drop, top VDD / VSS                             1.54% / 1.74%           1.56% / 1.75%
macro models, worst arc of the bar, SS / TT / FF   4.9% / 3.1% / 3.9%      3.3% / 14.0% / 4.6%
neighbour powers, cycle used / hold at FF          500.4 of 760 / +168.5   521.9 of 760 / +166.0
spare distance, worst, tile / top                  n/a                     26.4 / 27.9 um
spare share, tile / top                            n/a                     0.78% / 3.99%
=================================================  ======================  ======================

The tile's placed utilization of release 1.2 is not in its records. The top's setup slack is back within
0.6 ps of release 1.1's +45.3 ps, since the TAP write's load is now
synthesized with the accumulator update instead of added after it.

Open and unchecked
------------------

* The top's spare share, 3.99% against 2% (``make check-spares``, the only
  own check that fails; ``signoff/pending``).
* No change has been tried with the spares.
* The flat setup slack fell from +10.5 to +8.1 ps. Its worst path is the
  tile's internal ``u_window.window[120]`` to ``u_window.products[88]``, in
  every tile, which the tile's own sign-off reads at +8.5 ps.
* The two mutants of release 1.2 survive (13 and 103).
