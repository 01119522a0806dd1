Run 29: release 1.5
===================

``make signoff SIGNOFF_ARGS=--release`` was run in a clean checkout of
commit d7e1da1, with an empty build folder, at the default thread count. It
rebuilt the tile from synthesis and held it to release 1.3's digests,
rebuilt the top from synthesis, signed off the tile, built the hand-off
views, signed off the top and ran every own check, in 95 minutes. It gave
SIGNOFF PASS at ``nlpt_tile`` and at ``nlpt`` under the release bars, every
own check passed, and the target exited 0. ``signoff/pending`` is empty.

The rebuilt tile equals release 1.3's by sha256, as make checks before the
top is built:

.. code-block:: text

   build/nlpt_tile/final.def: OK
   build/nlpt_tile/final.v: OK
   build/nlpt_tile/final.gds: OK

The top's final DEF and netlist equal those of run 28's working build by
sha256 (``0a830a95...``, ``442fabd3...``). Its merged GDS differs from the
working build's only in the date records that the top's stream writes
(1,356 bytes).

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS reference_registers
   PASS pin_tables
   PASS handoff_sdc
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  bench        16 of 16 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 3550 s
   PASS  drc          3 of 3 items passed, 4212 s
   PASS  faults       11 of 11 items passed, 126 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=22254 ... wire_length_um=6.4514e+05 power_mw=279.34 period_ns=0.952 setup_slack_ns=0.048357 hold_slack_ns=0.009386 ...
   SIGNOFF PASS nlpt: 32 passed; not applicable: frozen, antenna

   spares nlpt: 0 mixed groups (0 cells), 85 flop groups (258 cells), 31 gate groups (527 cells)
   spares nlpt clock clk: worst 27.7 um ... 0 of 5217 registers over 30 um, 82 spare flops
   spares nlpt clock pclk: worst 25.6 um ... 0 of 86 registers over 30 um, 6 spare flops
   spares nlpt gates: worst 57.0 um ... the nearest free oai, 0 of 5303 registers over 60 um, 31 groups with free gates
   spares nlpt: 785 spare cells of 40934 placed cells, 1.92% (at most 2%)
   flat_timing SS func: setup: worst slack 8.1 ps; flat_timing FF func: hold: worst slack 9.0 ps
   clock_latency SS func: clk, 1402 port registers, mean 546.0 ps, 523.3 to 570.3 ps, skew 47.0 ps
   buffers: macro placed cells 353742 (at most 360000), from 40910 of the top and 16 x 19552 of the tile

Every own check passed: floorplan, SLVT (0%), buffers, spares at both
levels, pin map, the four-state reset, scan shift through every chain of
both levels, clock latency, flat timing, and the tile's and the macro's
models at SS, TT and FF (worst arc 3.4%, 3.8% and 3.4% of the bar). The
top's sign-off faults include the two new ones of the spare check (a gate
group removed, an RVT spare flop).

Release 1.5 against release 1.4 (run 27 against this run):

=========================================  ==============  ==============
figure                                     release 1.4     release 1.5
=========================================  ==============  ==============
top setup at SS / hold at FF (sign-off)    +44.7 / +10.6   +48.4 / +9.4
flat setup at SS / hold at FF              +8.1 / +10.6    +8.1 / +9.0
top placed cells (sign-off)                41,834          40,910
top spare cells / share                    1,672 / 3.99%   785 / 1.92%
top synthesized cells                      22,555          22,254
top hold and rebuffer cells                6,103           6,097
top wire length                            641,035 um      645,143 um
macro placed cells                         354,666         353,742
macro power at TT                          279.9 mW        279.3 mW
IR drop, top VDD / VSS                     1.56% / 1.75%   1.55% / 1.75%
port-register latency at SS, clk           528.4 to 563.4  523.3 to 570.3
macro models, worst arc, SS / TT / FF      3.3 / 3.7 /     3.4 / 3.8 /
                                           4.6% of bar     3.4% of bar
sign-off checks passed, top                33 (nlpt_eco)   32
own checks                                 all but the     all
                                           spare share
=========================================  ==============  ==============

Release 1.4's synthesized cells are those of its reference synthesis of the
patched RTL; its layout kept release 1.3's cells. The top's sign-off run
has one check fewer than release 1.4's, whose ``frozen`` check held the ECO
to release 1.3's base layers.

Nothing was left out of the run. ``make abutment`` was not part of it; it
passed on run 28's identical layout. In function mode the integration
constraints take ``spare_f82_flop_1`` as the reference register of ``pclk``'s
port budgets, the register nearest the mean; a later change that moves that
flop's clock pin moves the reference with it.
