Run 28: the top laid out again with freeze_long in its RTL and spares by kind
=============================================================================

Release 1.5 lays out the top again from RTL that holds freeze_long, with its
spare cells split into flop groups and gate groups (*thornback-nlpt
specification*, Spare cells), so that the spares fit the 2% share that
release 1.3 missed at 3.99%. The tile is release 1.3's: make rebuilt it in a
fresh build folder, and its final DEF, netlist and GDS equal release 1.3's
by sha256 (``make nlpt_tile-release``). These runs were made in the working
build.

Sources
-------

Release 1.4's patches in ``eco/`` were applied to ``rtl/``, ``model/``,
``tb/`` and ``designs/nlpt.json``; the four folders are byte for byte the
patched copy that commit 1dca118 builds. The ECO's stages, plan, mask script
and configuration left the tree, and CONTROL's freeze_long bit joined the
held words of the constraints, the hand-off templates and the qualified
crossing. The equivalence checker proved the synthesized top equal to that
RTL, with the tiles and the register files compared at their pins (``make
nlpt-equivalence``, 25 s):

.. code-block:: text

   size of diff0 outputs: 0
   size of diff1 outputs: 0
   No difference was found.
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), ...; control_rule: off (glitches on clocks
     and resets are not looked for); boxes, compared at their pins alone: 24

Sign-off's own equivalence check passed too; it notes that 125 of its 29,243
compare points, in the LMS's long-term sum, rest on 20,000 random cycles and
not on a proof.

The spare plan
--------------

The specification derives the split from what release 1.4's change took:
one flop per side next to the registers that it joined, and seven gates on
the ``pclk`` side and four on the ``clk`` side. A flop group is one SDFHx1
with an INVx1 for a true output and a TIELOx1, on each clock's cover at
27 um; a gate group is eight common gates in two strengths with a TIELOx1,
on a cover of every register at 56 um. Both covers are repaired after
legalisation (28 and 58 um), and the groups are then held. The covers and
counts:

==================================  ============  ===========  ================  =======
layout                              flop groups   gate groups  spare cells       share
==================================  ============  ===========  ================  =======
release 1.3 (one kind, 19 cells)    88 mixed      88 mixed     1,672 of 41,858   3.99%
plan, on release 1.3's places       87            29           756               1.85%
first layout                        85            31           782 of 41,074     1.90%
second layout (this release)        85, 3 with    31           785 of 40,934     1.92%
                                    two flops
==================================  ============  ===========  ================  =======

On the second layout the cover reaches every register within 27.7 um of a
spare flop on its clock (25.6 um on ``pclk``), and within 57.0 um of a free
gate of every type; the repair added no group.

.. code-block:: text

   spares nlpt: 0 mixed groups (0 cells), 85 flop groups (258 cells), 31 gate groups (527 cells)
   spares nlpt clock clk: worst 27.7 um from u_lms.chain_register\[19\]$_SDFF_PP0_ to spare_f77_flop_0, 0 of 5217 registers over 30 um, 82 spare flops
   spares nlpt clock pclk: worst 25.6 um from u_apb_regs.apb_prdata\[23\]$_DFFE_PP_ to spare_f83_flop_0, 0 of 86 registers over 30 um, 6 spare flops
   spares nlpt clock clk: second spare flop on the clock at most 60.4 um away, from lms_reset$_DFF_P_
   spares nlpt clock pclk: second spare flop on the clock at most 27.2 um away, from u_apb_regs.apb_prdata\[23\]$_DFFE_PP_
   spares nlpt gates: worst 57.0 um from u_output_stage.sym_out_data\[303\]$_SDFF_PP0_ to spare_g14_oai_0 of group g14, the nearest free oai, 0 of 5303 registers over 60 um, 31 groups with free gates
   spares nlpt: 785 spare cells of 40934 placed cells, 1.92% (at most 2%)
   PASS spares

.. image:: images/nlpt_spare_groups.png

The top's floorplan with its flop groups (blue) and gate groups (magenta),
drawn by ``scripts/floorplan_picture.py --spares`` at 0.5 um a pixel.

The plan's review
-----------------

A reviewer who had no part in the plan checked it against release 1.3's and
1.4's layouts and the first layout (*thornback-nlpt design review*, S12 to
S19). The high finding was in the layout, not the counts: the spare flops
were left free for the tree builder, and repair had made 82 of the first
layout's 85 spare flops SDFHx1 RVT and one SDFHx2, which the spare check
took as scan flops. Each stage that repairs now sets every spare back to its
planned cell before hold repair, the check holds every member to its
planned LVT cell, and a planted RVT spare flop fails it. The second layout
set back 83 cells after the placed stage's repair and none later, and holds
88 spare flops, all SDFHx1 LVT. The review also found the second flop up to
98 um away on ``pclk``, so the three ``pclk`` flop groups hold a second flop
(27.2 um at most now), and that the gate check took any free cell, so it now
takes the nearest free cell of every type. The detour that a gate group 60 um
away costs was repriced by driver (102 ps with x2 gates, 186 ps with x1 on
release 1.4's tightest path, timed from its placement).

Timing against release 1.4
--------------------------

===================================  ==============  ==============  ==============
figure                               release 1.4     first layout    second layout
===================================  ==============  ==============  ==============
top setup at SS / hold at FF         +44.7 / +10.6   +34.0 / +8.0    +48.4 / +9.4
flat setup at SS / hold at FF        +8.1 / +10.6    +8.1 / +8.1     +8.1 / +9.0
top hold and rebuffer cells          6,103           6,440           6,097
port-register latency at SS (clk)    528.4 to 563.4  519.2 to 560.8  523.3 to 570.3
port-register skew at SS (clk)       35.0 ps         41.6 ps         47.0 ps
===================================  ==============  ==============  ==============

Setup and hold are sign-off's (``--only slack,electrical`` on each layout;
the second layout's whole run follows). The first layout's setup fell to
+34.0 ps with its RVT spare flops; setting them back to LVT before repair
gave +48.4 ps. The flat setup at SS is the tile's own worst path (+8.1 ps,
release 1.3's tile).

Sign-off of the working layout
------------------------------

``signoff run signoff/nlpt.toml --record`` on the second layout passed 30
checks and failed ``levels``: the fresh build folder had no sign-off run of
the tile yet, so nothing had judged its GDS, and the power and IR checks
counted the tiles by their Liberty alone (87.5 mW, 1.47%). After
``signoff run signoff/nlpt_tile.toml --record`` (SIGNOFF PASS, 28 checks,
the tile's figures unchanged), ``--only power,ir,levels --record`` on the
top passed with the tiles at their own 11.99 mW. The whole run's figures and
those three checks' are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 2276 s
           note: survivor 13 (all): rtl/nlpt_sram_2p_64x64.sv:9: ... inverted at pin wclk of u_delay_line.g_memory[1].u_sram.u_macro
           note: survivor 103 (control): rtl/nlpt_lms.sv:83: u_lms.reset inverted in 'reset | ~freeze', ...
   PASS  drc          3 of 3 items passed, 2755 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 117 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail nlpt_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... synth_cells=22254 ... wire_length_um=6.4514e+05 power_mw=87.503 period_ns=0.952 setup_slack_ns=0.048357 hold_slack_ns=0.009386 ...
   (after the tile's run)
   PASS  power        4 of 4 items passed, 294 s
           note: each nlpt_tile counts with the 11.99 mW of its own run
   PASS  ir           2 of 2 items passed, 721 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=279.34

The IR drop is 1.55% on VDD and 1.75% on VSS (12.2 mV). Every own check
passed (``make checks``), and ``make abutment`` passed: 514.6 ps of the 760
used across the shared edge, hold +161.8 ps at FF.

The whole run's bench, coverage and mutants were those of the bench before
the new sequence, which was still being written. With the sequence in
place, ``--only lock,design,bench,coverage,mutants`` on a clean copy of the
tree passed, with the same two survivors (13 and 103); the sequence adds
nothing to the recorded figures. Sign-off counts 40,910 placed cells at the
top (the spare check counts the 24 macros too, 40,934).

The bench
---------

The top bench is release 1.4's patched bench with one more sequence for
design review E5, ``freeze_long_both_resets``, the seventh of the
freeze_long run, so the bench keeps sign-off's twelve runs. In 57 rounds it
sets freeze_long with random step and leak, loads g0 to g3 by TAP write,
runs random traffic with or without gaps, applies both resets together at
their minimum length at a random point, and sweeps a CONTROL read, a CONTROL
write or a TAP read across their end, one clk period apart from -28 to +28
periods. 6 accesses were answered before the resets took effect, 27 met
them, 19 came during the refresh and 5 after it. CONTROL, the long and
short taps and the swept access are checked against the interface and the
model, which compares every output bit as in every run. A last round holds
``presetn`` 300 clk periods past ``rst_n``: with resets of equal length the
refresh sets the compute-side copy of freeze_long before any accumulator can
move, so its reset is seen only when the compute side runs on its reset
values for a while.

.. code-block:: text

   freeze_long_both_resets: accesses answered before the resets 6, met by them 27, during the refresh 19, after it 5
   freeze_long_both_resets: done at clk cycle 104470, 0 mismatches
   PASS  bench        16 of 16 items passed, 170 s

With ``freeze_long <= 1'b0`` taken out of the compute reset of
``rtl/nlpt_config_sync.sv``, the older six sequences pass and the new one
fails in its last round:

.. code-block:: text

   BENCH FAIL at 99305900 ps: apb_prdata dut 00000112 model 00000845
   freeze_long_both_resets: done at clk cycle 104470, 4 mismatches

The freeze_long run takes 10 s (99 us simulated, 27.6 us of it in the new
sequence, against a watchdog of 40 us a sequence).

What failed or went unchecked
-----------------------------

* The first layout's spare flops were RVT (above); it was not signed off.
* The whole sign-off run of the second layout failed ``levels`` and counted
  the tiles' power by Liberty, for want of the tile's own run in the fresh
  build folder (above).
* Before its last round, the new sequence did not catch the copy's reset
  fault, for the reason above; the equal-length rounds stay in as the
  sequence that design review E5 asked for.
* The gate cover of the south block holds release 1.4's change but not a
  second one of its size within 60 um (design review S15); it is left so,
  since three more groups do not fit the share.
* The plan's detour figures rest on placement estimates, not on a routed
  change.
