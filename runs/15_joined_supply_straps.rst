Supply straps joined across the shared edge
===========================================

Run 11 found that the M9 straps of two abutted instances line up in x and
layer but do not touch: pdngen ended them at the core area, 0.531 um inside
the north and south edges, so the ends of a pair lay 1.062 um apart. The
chip joins the instances' supplies on M9, so the straps should meet.

The M9 stripe of the top's grid now takes ``-extend_to_boundary``
(``flow/nlpt/4_power.tcl``, commit b10fd36), so every M9 strap runs the full
height of the die. M8 and the stacked vias below it still keep 0.7 um clear
of the north and south edges, as before. The signal routing is unchanged:
apart from the M9 shapes of ``VDD`` and ``VSS`` and their pins, the DEF is
the one of run 14, and the netlist is the same file. The bump points, which
lie on the straps under the pads, are unchanged too.

``scripts/abutment_drc.py`` now fails when the M9 straps of the two copies do
not touch, or when no M9 strap reaches the edge. On the layout of run 14 it
fails as it should:

.. code-block:: text

   abutment straps: M9: 52 from the south copy and 52 from the north copy run into the edge, 52 line up in x, their ends 1.062 to 1.062 um apart
   FAIL abutment straps: M9: the straps of the two copies do not touch across the edge

``make abutment`` on the rebuilt top (working build at commit 86b8555):

.. code-block:: text

   abutment drc: pair: 4197 markers in 40 rules, 0 of them between instances
   abutment drc: south_alone: 768 markers in 38 rules, 0 of them between instances
   abutment drc: north_alone: 3441 markers in 29 rules, 0 of them between instances
   abutment straps: M5: 61 from the south copy and 61 from the north copy run into the edge, 61 line up in x, their ends 1.272 to 1.304 um apart
   abutment straps: M9: 52 from the south copy and 52 from the north copy run into the edge, 52 line up in x, their ends 0.000 to 0.000 um apart
   abutment pins: 180 pins of the south copy's north edge meet a pin of the north copy's south edge
   PASS abutment drc
   PASS abutment straps
   PASS abutment pins
   abutment_timing SS setup: southward slack 317.4 ps, sender 292.0 ps and receiver 312.7 ps of the cycle, together 604.6 ps against 760, end south/north_pwr_in[48]
   abutment_timing SS setup: northward slack 312.7 ps, sender 314.8 ps and receiver 294.4 ps of the cycle, together 609.3 ps against 760, end north/south_pwr_in[1]
   abutment_timing FF hold: southward slack 173.1 ps, data changes 75.4 ps after the edge and must hold -105.7 ps, end south/north_pwr_in[8]
   abutment_timing FF hold: northward slack 175.7 ps, data changes 75.8 ps after the edge and must hold -108.0 ps, end north/south_pwr_in[67]

The deck gives the same markers on the pair as on the layout of run 14, and
no rule has more markers in the pair than in the copies alone. The clocks,
resets and scan pins left the south edge in run 13, so every pin on the
shared edge now meets its partner. The M5 straps of the top's rows still end
short of the edge (1.272 to 1.304 um apart); they are a signal layer there,
beside the neighbour-power pins, and are not joined.

The neighbour-power figures come from the macro's models of this layout. They
differ from run 11, which timed the layout before the pins moved (run 13):

=====================  ==============  ==============
figure                 run 11          this run
=====================  ==============  ==============
both sides, SS         578.2 ps        609.3 ps
setup slack, SS        +343.8 ps       +312.7 ps
hold slack, FF         +188.3 ps       +173.1 ps
M9 strap ends apart    1.062 um        0 (joined)
=====================  ==============  ==============

Both sides together still use at most 609.3 ps of the 760 ps that the two
380 ps budgets allow.
