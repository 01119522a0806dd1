Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit 2d8a335
with an empty build folder: both levels rebuilt from the RTL to GDS, the
tile's release run, the hand-off views (``make handoff``), the top's release
run, and every own check. The target ended with status 0 after 72
minutes (4 threads). The rebuilt DEFs of both levels are byte for byte those
of the working build on which ``make abutment`` ran for this record.

A first release run of commit ce394a9 passed at the tile and failed at the
top in one item of the electrical check: ``scan_out[7]`` and ``scan_out[8]``
met cells with no buffer between, because each chain's last flop had come to
share its net with other cells in the repairs after placement. The top's ECO
stage now gives such a scan output its port buffer on the routed top (two
cells, placement unchanged), and the recorded top figures were written again
(cell area 5,281.6 um2, power 278.25 mW, slacks unchanged). This run is the
second.

.. image:: images/nlpt_routed.png

The picture leaves out the supply nets and the top's M6 to M9, whose signal
wires run over the whole tile column; it shows the cells and the routing on
M1 to M5.

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS pin_tables
   PASS handoff_sdc
   PASS  ir           2 of 2 items passed, 898 s
         drop/VDD 1.5406 % (at most 2), 10.8 mV at u_delay_line.g_memory[3].u_sram.u_macro
         drop/VSS 1.7427 % (at most 2), 12.2 mV at u_delay_line.g_memory[0].u_sram.u_macro
   PASS  mutants      2 of 2 items passed, 2214 s
   PASS  drc          3 of 3 items passed, 3073 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 101 s
   PASS  record       17 of 17 items passed, 0 s
   figures: power_mw=278.25 setup_slack_ns=0.045347 hold_slack_ns=0.009479 exceptions=22 excepted_endpoints=756
   SIGNOFF PASS nlpt: 32 passed; not applicable: frozen, antenna

Own checks, on the same layouts:

.. code-block:: text

   buffers: nlpt_tile hold buffers 1524 (at most 1900), from build/nlpt_tile/final.def
   buffers: nlpt hold and rebuffer cells 6076 (at most 13300), from build/nlpt/final.def, 3558 hold and 2518 rebuffer
   buffers: macro placed cells 349737 (at most 360000), from 38937 of the top and 16 x 19425 of the tile
   slvt macro: 0.0% SLVT, 0 of 349737 cells, from 16 tiles and the top (at most 28%)
   flat_timing SS func: setup: worst slack 10.5 ps, total negative 0.0 ps
   flat_timing FF func: hold: worst slack 9.5 ps, total negative 0.0 ps
   clock_latency SS func: clk, 1402 port registers, mean 531.2 ps, 516.1 to 554.5 ps, skew 38.4 ps, farthest 23.2 ps from the mean
   clock_latency SS func: pclk, 56 port registers, mean 509.4 ps, 507.0 to 511.1 ps, skew 4.1 ps, farthest 2.4 ps from the mean
   clock_latency FF func: clk, 1402 port registers, mean 346.5 ps, 337.0 to 359.5 ps, skew 22.5 ps, farthest 13.0 ps from the mean
   macro_models SS:   4.9%  clk to clk min_pulse_width fall_constraint: 190.0 ps in the model, 190.3 ps extracted
   macro_models TT:   3.6%  clk to clk min_pulse_width rise_constraint: 92.8 ps in the model, 93.0 ps extracted
   macro_models FF:   4.0%  clk to scan_en setup_rising rise_constraint: 378.2 ps in the model, 378.6 ps extracted
   PASS floorplan, slvt, buffers, pin_map, reset, scan_shift at both levels
   PASS clock_latency and flat_timing at SS and FF in func and shift
   PASS tile_models and macro_models at SS, TT and FF

Before and after, against release 1.0 (run 17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - tile placed cells, hold buffers, rebuffer cells
     - 21,906, 3,832, 604
     - 19,425, 1,524, 591
   * - top placed cells, hold, rebuffer, design repair (load slew, max length, wire)
     - 45,648, 5,772, 14,136, 2,570
     - 38,937, 3,558, 2,518, 8,753
   * - macro placed cells
     - 396,144
     - 349,737
   * - tile power, internal / switching / leakage
     - 13.11 mW, 7.90 / 5.20 / 0.01
     - 11.94 mW, 7.05 / 4.88 / 0.01
   * - tile power, clock / sequential / combinational
     - 1.55 / 5.62 / 5.94 mW
     - 1.54 / 5.51 / 4.89 mW
   * - macro power at TT, the top's own cells (internal / switching / leakage)
     - 298.9 mW (61.7 / 11.9 / 1.05)
     - 278.2 mW (60.0 / 11.7 / 1.05)
   * - tile setup at SS / hold at FF
     - +10.8 / +9.9 ps
     - +2.5 / +11.9 ps
   * - top setup at SS / hold at FF
     - +49.8 / +9.7 ps
     - +45.3 / +9.5 ps
   * - flat setup at SS / hold at FF
     - +22.1 / +9.7 ps
     - +10.5 / +9.5 ps
   * - IR drop, tile / top VDD / top VSS
     - 0.27% / 1.58% / 1.80%
     - 0.23% / 1.54% / 1.74%
   * - macro models, worst arc at SS / TT / FF, share of the bar
     - 4.0% / 18.2% / 5.2%
     - 4.9%, 3.6%, 4.0%
   * - neighbour powers across the edge, used of 760 ps, hold at FF
     - 609.3 ps, +173.1 ps (run 15)
     - 495.4 ps, +167.2 ps

The top's macro power counts each tile at the 11.94 mW of its own run and
each register file at its typical-only model; the top's own cells draw the
rest. The design repair cells of the top rose because the long nets that
placement had buffered under ideal clocks are now buffered by repair after
placement, with the routed top's own wire values.

``make abutment`` on the same layouts: no DRC marker between the instances
beyond those of each copy alone, all 180 pin pairs meet, the 52 M9 straps of
each net join, and the neighbour powers use at most 495.4 ps of the 760 ps
at SS, with hold slack of at least 167.2 ps at FF.
