Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit 20a28fe
with an empty build folder: both levels rebuilt from the RTL to GDS, the
tile's release run, the hand-off views (``make handoff``), the top's release
run, and every own check. The commit differs from run 16 only in the two
recorded figures. The target ended with status 0 after 77 minutes (4
threads; the top's DRC deck took 56 of them). The rebuilt DEFs of both
levels are byte for byte those of the working build of run 15.

.. image:: images/nlpt_routed.png

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   pin_tables: 1490 signal pins, 156 supply straps, 180 abutment pairs
   PASS pin_tables
   handoff_sdc: 2 modes agree with the flow's constraints within 0.05 ps
   PASS handoff_sdc
   PASS  exceptions   3 of 3 items passed, 917 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 2325 s
         note: survivor 13 (all): rtl/nlpt_sram_2p_64x64.sv:9: ... clk inverted at pin wclk of u_delay_line.g_memory[1].u_sram.u_macro
   PASS  drc          3 of 3 items passed, 3377 s
   PASS  faults       8 of 8 items passed, 106 s
   PASS  record       17 of 17 items passed, 0 s
   figures: power_mw=298.87 setup_slack_ns=0.049787 hold_slack_ns=0.009744 exceptions=22 excepted_endpoints=756
   SIGNOFF PASS nlpt: 32 passed; not applicable: frozen, antenna

Own checks, on the same layouts:

.. code-block:: text

   flat_timing SS func: setup: worst slack 22.1 ps, total negative 0.0 ps
   flat_timing FF func: hold: worst slack 9.7 ps, total negative 0.0 ps
   clock_latency SS func: clk, 1402 port registers, mean 532.0 ps, 518.1 to 556.7 ps, skew 38.6 ps, farthest 24.7 ps from the mean
   clock_latency SS func: pclk, 56 port registers, mean 510.0 ps, 507.5 to 511.2 ps, skew 3.8 ps, farthest 2.5 ps from the mean
   clock_latency FF func: clk, 1402 port registers, mean 345.4 ps, 336.6 to 355.3 ps, skew 18.7 ps, farthest 9.9 ps from the mean
   macro_models SS:   4.0%  - to clk min_clock_tree_path cell_fall: 523.6 ps in the model, 522.9 ps extracted
   macro_models TT:  18.2%  clk to clk min_pulse_width rise_constraint: 93.1 ps in the model, 94.0 ps extracted
   macro_models FF:   5.2%  - to clk max_clock_tree_path cell_fall: 398.5 ps in the model, 397.9 ps extracted
   PASS floorplan nlpt_tile, floorplan nlpt, slvt, pin_map, reset, scan_shift nlpt_tile, scan_shift nlpt
   PASS clock_latency and flat_timing at SS and FF in func and shift
   PASS tile_models and macro_models at SS, TT and FF

The macro's models meet the specification's accuracy at every corner. Their
worst arc uses 4.0% of the 5 ps or 3% bar at SS, 18.2% at TT and 5.2% at FF
(2,938 arcs on 1,490 pins at each corner); no arc rests on the register
files' typical-only model.

Figures against run 14, the previous clean-checkout pass:

==============================  ==================  ==================
figure                          run 14              this run
==============================  ==================  ==================
tile setup, SS / hold, FF       +10.8 / +9.9 ps     +10.8 / +9.9 ps
top setup, SS / hold, FF        +49.8 / +9.7 ps     +49.8 / +9.7 ps
flat setup, SS / hold, FF       +22.1 / +9.7 ps     +22.1 / +9.7 ps
top IR drop, VDD / VSS          1.57% / 1.80%       1.58% / 1.80%
tile IR drop                    0.27%               0.27%
top power                       298.9 mW            298.9 mW
exceptions, excepted endpoints  18, 760             22, 756
M9 straps across the edge       1.062 um apart      joined (run 15)
==============================  ==================  ==================

``build/handoff/`` holds the merged GDS (143.9 MB), the LEF, Liberty at SS,
TT and FF, the netlists of both levels, SPEF of both levels under each
corner's name (one extraction, since the rules have one corner), both
integration constraints, the integration notes, the pin map and pin summary,
and their SHA256SUMS.

Not run in this release run: ``make abutment``, which was run on the same
layout in run 15 (commit 86b8555, whose rebuilt DEFs equal those of this
run).
