Run 26: the long-tap freeze as a metal-only ECO on release 1.3's spares
=======================================================================

Release 1.4 adds CONTROL bit 1, freeze_long, which holds g0 to g3 while h0
to hN adapt (*thornback-nlpt specification*, Tap update). It was made on
release 1.3's routed top (commit 7bc80e9, run 25) with that top's spare
cells alone, and signed off with the base layers frozen
(``signoff/nlpt_eco.toml``). These runs were made in the working build, whose
release 1.3 top and tile equal run 25's by sha256.

The plan
--------

``flow/nlpt/eco_plan.py`` reads release 1.3's final netlist and placement
and finds the cut points by query (specification, Long-tap freeze on the
spare cells). The compute-side freeze register drives a tree of 17 nets and
158 pins. Each pin's fan-out cone was traced to the registers that it
reaches: 23 pins reach only accumulators 240 to 335 (g0 to g3), 135 reach no
long tap, and none reaches both, so the long taps' freeze can be replaced on
those 23 pins without touching h0 to hN. The next state of the compute-side
freeze comes from one AO32, whose other inputs are the apply and hold
selects; CONTROL's clock gate has the write enable on its ENA; the read data's
bit 1 is loaded by an AO32 with the hold register on one input, and bit 4's
AO32 holds the CONTROL read term that returns step there.

.. code-block:: text

   pins of the tree that reach only the long taps: 23 (9 of freeze, 14 of its complement)
   pins that reach no long tap: 135
   apply select net80313 and hold select net80315 of _45982_ (AO32x1_ASAP7_75t_R)
   CONTROL write enable _12106_ (u_apb_regs.u_control_gate.u_icg/ENA), APB reset _12105_, write data bit 1 net87685
   read data bit 1 _30969_ (AO32x1_ASAP7_75t_R): load enable net81038, TAP read net81903, hold bit 1 _12157_
   pclk: group 86 at 71.35 18.16, 11.9 um from the cut points' centre (used)
   clk: group 82 at 113.64 15.35, 7.6 um from the cut points' centre (used)
   spare cells used 13, released cells rewired 24, nets routed 32, nets rerouted under their old and new names 34

Group 86 is one of the top's two ``pclk`` groups, and group 82 the nearest
``clk`` group to the long taps' pins. Each side fits in its group: CONTROL bit
1 takes a flop, a NOR2 and two AOI21s (a mux from its own output, since the
spare flops hang on the ungated tree), its read-back a NAND2, a NOR2 and an
AO22 in front of bit 1's AO32, and the compute side a flop, an inverter, an
AO22 for the next state and a NAND2 and a NOR2 for the long taps' freeze in
both polarities.

The ECO stage
-------------

``flow/nlpt/16_eco.tcl`` reads release 1.3's final database, holds it to the
final DEF's digest, clears dont_touch on the 13 spares, makes 11 nets,
renames the two spare flops' output nets and moves 64 pins. The router keeps
clear of every net's wires but routes only regular nets, so the other
48,715 routed nets are made special for the route and plain again after it,
and the stage then compares every held net's shapes with release 1.3's.

.. code-block:: text

   eco: 13 spares used, 64 pins moved, 32 nets changed
   eco: 48715 nets held
   [INFO GRT-0014] Routed nets: 32
   [INFO DRT-0199]   Number of violations = 0.
   eco: 32 nets routed, every other net as in release 1.3
   16_eco: 8 s
   17_eco_final: 44 s

The first version copied each held net's shapes into special wires as
well. The router then reported 391,696 cut shorts of those copies with the
routing that it also reads, and routed the 32 nets exactly as without the
copies, so the copies were dropped. ``check_drc`` on the result, with every
net plain again, finds no violation.

The first routed patch took CONTROL bit 1's write data at the port buffer.
Its input then missed hold at FF by 2.4 ps (``apb_pwdata[1]`` at 0 ps
against the flop's clock 37 ps after the port registers' mean). The plan now
takes the end of the port's buffer chain, as the TAP value's bit 1 does, and
the path has +21.3 ps.

A damaged copy of the base database (the clock pin fault of
``tests/faults/clock_pin_to_root.tcl``) stopped the ECO stage:

.. code-block:: text

   Error: 16_eco.tcl, 20 /var/cache/eco-try/bad/final.odb is not release 1.3's layout: its DEF has digest 272a185b...

Results
-------

Sign-off's logic checks on the ECO's layout (``--only
frozen,equiv,crossings,structure,rtl``) passed: the equivalence checker
matched both spare flops to the patched RTL's registers, the crossing check
took CONTROL bit 1 as a qualified word, and the frozen check found the base
layers, ports, pins, pin order, outline, clock tree and M8, M9, V7 and V8 as
in release 1.3:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  frozen       10 of 10 items passed, 131 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 34
   note: not a full proof: 125 of 29267 compare points rest on 20000 random cycles (u_lms.long_sum[10] ...)

``make check-masks`` compared both merged GDS files (182 s):

.. code-block:: text

   PASS masks: only M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 changed, all within M1-M7 and V1-V6

The new paths, worst through each moved pin (``reports/final_eco_paths.txt``),
and the freeze paths into the same pins in release 1.3:

==================================  ==================  ==================
path                                release 1.3         ECO
==================================  ==================  ==================
freeze to g0 to g3, setup at SS     +245.6 ps           +210.9 ps
freeze and copy to g0 to g3, hold   +110.3 ps           +83.5 ps
APB inputs to CONTROL bit 1         none                +1919.5 / +21.3 ps
APB inputs to the read data         none                +1890.0 / +68.7 ps
CONTROL bit 1 to the compute copy   none                +730.3 ps (952 ps)
compute copy to itself              none                +704.6 / +52.9 ps
whole top, setup at SS / hold at FF  +44.7 / +10.6 ps   +44.7 / +10.6 ps
==================================  ==================  ==================

Against release 1.3 (run 25, and these runs in the working build):

=================================  ==============  ==============
figure                             release 1.3     ECO
=================================  ==============  ==============
top placed cells                   41,834          41,834
cells added, removed, moved        none            none
nets routed again                  none            34 (32 nets)
wire length                        640,782 um      641,035 um
timed endpoints                    46,248          46,252
macro power at TT                  279.9 mW        279.9 mW
IR drop, top                       1.75%           1.75%
spare cells used / left            0 / 1,584       13 / 1,571
worst register to a free spare     27.9 um         27.9 um (clk)
=================================  ==============  ==============

The picture shows the south block from x 55 to 130 um and y 4 to 32 um, with
the used spares in green, the released cells that were rewired in yellow and
the 32 routed nets, drawn by ``flow/nlpt/eco_picture.tcl`` at 0.08 um a
pixel:

.. image:: images/nlpt_eco_south.png

A whole sign-off run of ``signoff/nlpt_eco.toml`` with ``--record`` (66
minutes, ``-j 6``) passed 30 checks, among them bench, coverage and gatesim
on the patched bench's first list, mutants (survivors 13 and 103, as in
release 1.3), drc, lvs, ir, slack and frozen, and wrote the figures of
``nlpt_eco`` into ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2240 s
   PASS  drc          3 of 3 items passed, 2836 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: synth_cells=22555 wire_length_um=6.4104e+05 power_mw=279.89 setup_slack_ns=0.044704 hold_slack_ns=0.010615 timed_endpoints=46252 exceptions=28
   SIGNOFF FAIL nlpt_eco (not signed off): 30 passed; failed: design, faults

The draw of 50 mutants held none in the new lines of the patched RTL; the
bench writers and the plan's review planted faults there by hand, and the
bench caught each (the two that drop freeze from the long-tap select only in
the TAP write sequence).

What failed or went unchecked
-----------------------------

* The floorplan fault of the ECO's own checks named the ECO's folder in its
  needs, while the floorplan is checked on release 1.3's placement, which the
  ECO keeps; sign-off's copy then lacked ``build/nlpt/placed.odb`` and the
  check failed without the fault. The entry now needs that database.
* The ECO's own flat timing check first read the mode's constraints alone
  and timed CONTROL bit 1's crossing as a pclk to clk path (-290.3 ps at SS,
  -31.7 ps of hold at FF). It now reads the ECO's constraints as well: +8.1
  ps at SS and +10.6 ps of hold at FF. Release 1.3's worst flat hold path at
  FF (+8.5 ps, ``sym_out_data[358]``) moved to +10.6 ps because the port
  budgets' clk reference register, which the constraints pick on the routed
  top, is now ``u_power_history.g_ring[0].low[18]`` in place of
  ``u_power_history.history[568]``, both 0.8 ps from the mean at SS.

* The patched bench's first list had 18 runs, and sign-off's design check
  allows twelve: ``fail bench/runs: 18 runs (at most 12)``.
* The crossing constraint's reason stood above the query lines, and sign-off's
  exceptions check wants it right above the bound:
  ``1 of 28 exceptions have no reason``. It now stands there.
* The plan's review (*thornback-nlpt design review*, E1 to E7) found no
  functional fault; it corrected figures of the plan and one bound of the
  interface, added the digest check of the base database, and asked for a
  bench run of both resets with freeze_long set. That sequence was written
  and not run in time for the release, so E5 stays open: the bench applies
  both resets together before each freeze_long sequence, with bit 1 set from
  the one before, but checks nothing of that reset. The plan's reviewer ran
  the ECO's netlist in lockstep with the patched RTL through both resets at
  41 offsets, with no mismatch, which is a simulation outside the bench.
* The rtl check rests 125 compare points of the LMS's long-term sum on
  random cycles, as in release 1.3; none of them is in the changed logic.
* The changed nets were routed with the router's own settings; no antenna
  check applies (the kit has no antenna rules).
