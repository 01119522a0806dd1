Run 27: release 1.4
===================

``make signoff SIGNOFF_ARGS=--release`` was run in a clean checkout of
commit 1dca118, with an empty build folder, at the default thread count. It
rebuilt the tile and release 1.3's top from synthesis, held them to release
1.3's digests, made the ECO on them, signed off the tile, built the hand-off
views from the ECO's top, signed off the ECO's top and ran every own check
on it, in 100 minutes. It gave SIGNOFF PASS at ``nlpt_tile`` and at
``nlpt_eco`` under the release bars, and every own check passed except the
top's spare share, so ``make signoff`` ended with a failure (exit 2).

The rebuilt tile and release 1.3 top equal run 25's by sha256, as make
checks before the ECO:

.. code-block:: text

   build/nlpt/final.def: OK
   build/nlpt/final.v: OK
   build/nlpt_tile/final.def: OK
   build/nlpt_tile/final.v: OK
   build/nlpt_tile/final.gds: OK
   spare cells used 13, released cells rewired 24, nets routed 32, nets rerouted under their old and new names 34

The ECO's final DEF and netlist equal those of run 26's working build by
sha256 (``1fd9b595...``, ``6fc28777...``). Its merged GDS differs from the
working build's only in the date records that the top's stream writes (1,338
bytes); ``make check-masks`` compares shapes, not bytes.

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS handoff_sdc
   PASS  frozen       10 of 10 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 1078 s
   PASS  gatesim      24 of 24 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 3956 s
   PASS  faults       10 of 10 items passed, 433 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=22555 wire_length_um=6.4104e+05 power_mw=279.89 setup_slack_ns=0.044704 hold_slack_ns=0.010615 timed_endpoints=46252
   SIGNOFF PASS nlpt_eco: 33 passed; not applicable: antenna

   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 34
   PASS masks: only M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 changed, all within M1-M7 and V1-V6
   spares nlpt: 13 spare cells used, 1571 left besides the tie cells
   spares nlpt clock clk: worst 27.9 um ... 0 of 5217 registers over 30 um, 171 spare flops
   spares nlpt clock pclk: worst 24.3 um ... 0 of 86 registers over 30 um, 3 spare flops
   FAIL spares nlpt: 1672 spare cells of 41858 placed cells, 3.99% (at most 2%)
   flat_timing SS func: setup: worst slack 8.1 ps; flat_timing FF func: hold: worst slack 10.6 ps
   clock_latency SS func: clk, 1401 port registers, mean 545.4 ps, 528.4 to 563.4 ps, skew 35.0 ps

Every other own check passed: floorplan, SLVT (0%), buffers, pin map, the
four-state reset of the patched RTL, scan shift through every chain of both
levels with the two used spare flops in theirs, clock latency, flat timing,
and the tile's and the macro's models at SS, TT and FF.

Release 1.4 against release 1.3 (run 25 against this run):

=========================================  ==============  ==============
figure                                     release 1.3     release 1.4
=========================================  ==============  ==============
top setup at SS / hold at FF (sign-off)    +44.7 / +10.6   +44.7 / +10.6
flat setup at SS / hold at FF              +8.1 / +8.5     +8.1 / +10.6
top placed cells                           41,834          41,834
top synthesized cells (reference)          22,241          22,555
top wire length                            640,782 um      641,035 um
macro power at TT                          279.9 mW        279.9 mW
IR drop, top                               1.75%           1.75%
macro models, worst arc, SS / TT / FF      3.3 / 14.0 /    3.3 / 3.7 /
                                           4.6% of bar     4.6% of bar
spare cells used / free                    0 / 1,584       13 / 1,571
sign-off checks passed, top                32              33
=========================================  ==============  ==============

The reference synthesis of the patched RTL has 314 cells more than release
1.3's; it is only what the equivalence and gate-level checks compare with,
and the layout keeps release 1.3's cells. The top's sign-off run has one
check more than release 1.3's (frozen).

Nothing was left out of the run. The bench sequence of both resets with
freeze_long set (design review E5) is not in the bench, as run 26 records.
