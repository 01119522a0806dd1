# thornback-nlpt

thornback-nlpt is the nonlinear phase-noise tracker of a submarine coherent
receiver: an ASAP7 hard macro that takes 16 lanes of dual-polarization 16-QAM
per 1.05 GHz clock, predicts the phase that fiber nonlinearity adds to each
symbol from the optical power of its neighbors, removes it, and adapts its
prediction taps by decision-directed LMS. Four abutted instances serve one
67.2 GBd carrier. The macro has two hardened levels: the lane tile
`nlpt_tile`, placed 16 times, and the top `nlpt` with the front end, the
34-group delay line in eight 64x64 register files, the LMS, the APB register
file and every port register.

![the routed macro](runs/images/nlpt_routed.png)

The specification, the interface, the integration notes and the design review
are in `doc/`. The tools and which one runs each step are in
[tools/README.rst](tools/README.rst).

## Sign-off state

Release 1.4 adds CONTROL bit 1, freeze_long, which holds the long taps g0 to
g3 while the short taps adapt (*thornback-nlpt specification*, Tap update),
as a metal-only ECO on release 1.3's spare cells (below). The design is
**signed off and released as 1.4**, with one listed miss of its own (below).
One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
1dca118 (run 27) rebuilt release 1.3's tile and top equal to their release
by sha256, made the ECO on them, and gave SIGNOFF PASS at `nlpt_tile` and at
`nlpt_eco` (release 1.4's top) under the release bars; the hand-off views
were built from the ECO's top, and `make abutment` passed on the identical
layout of the working build (run 26). Every own check passed but one: the
top's spare cells take 3.99% of its placed cells against 2% (`make
check-spares`, listed in `signoff/pending`); the ECO could not change that,
since it keeps release 1.3's base layers.
Figures below come from run 27 unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, tile | 952 ps | setup +8.5 ps, TNS 0 (sign-off) | 25 |
| compute clock at SS, top | 952 ps | setup +44.7 ps, TNS 0 (sign-off) | 27 |
| hold at FF, tile / top | met | +12.7 ps / +10.6 ps (sign-off) | 25 / 27 |
| flat timing across both levels | met | setup +8.1 ps at SS, hold +10.6 ps at FF | own check, 27 |
| throughput | 16 symbols per cycle | 16 (bench workload) | 27 |
| tap-update loop | at most 36 cycles | 29 | 27 |
| port-register clock latency at SS | 450 to 590 ps | 528.4 to 563.4 ps (clk), 525.7 to 531.8 ps (pclk) | own check, 27 |
| port-register skew at SS | at most 100 ps | 35.0 ps (clk), 6.1 ps (pclk) | own check, 27 |
| distance from the port mean (design target) | 30 ps | 18.0 ps at SS, 11.6 ps at FF | own check, 27 |
| tile utilization | 58% | 58% at floorplan; placed 61.8% with the spares, 61.3% without | own check, 25 |
| channels between tiles | at most 10 um | 5.13 um | 25 |
| outline | about 1:4 | 165.1 x 657.5 um (1:4.0), 108,531 um2, unchanged | 27 |
| layers | tile M1 to M5, top M1 to M7, M8/M9 power | as stated; the ECO changed M2 to M7 and V1 to V6 | own checks, sign-off routing, 27 |
| static IR drop, tile | 0.5% | 0.21% | 25 |
| static IR drop, top | 2.0% | 1.56% VDD, 1.75% VSS (12.3 mV) | 27 |
| SLVT share | at most 28% | 0% of 354,666 cells | own check, 27 |
| timing models of the tile | 5 ps or 3% | within the bar at SS, TT and FF | own check, 27 |
| timing models of the macro | 5 ps or 3% | worst arc 3.3%, 3.7%, 4.6% of the bar at SS, TT, FF | own check, 27 |
| DRC, tile / top | no rule beyond a stock block's | pass / pass | 25 / 27 |
| LVS, tile / top | clean | clean / clean | 25 / 27 |
| neighbour powers across two abutted instances | 380 ps each way | 523.6 ps of 760 ps used; hold +165.1 ps at FF; M9 straps joined | 26 |
| spare flop within 30 um of every register, on its clock | tile / top | 26.4 um / 27.9 um, with the free spares | own check, 27 |
| spare cells, share of placed cells | at most 2% | tile 0.78%; **top 3.99% (missed)** | own check, 27 |

## Release 1.4

Release 1.4 is made on release 1.3's routed top, which make rebuilds from
release 1.3's RTL and flow scripts (unchanged in this tree) into
`build/nlpt` and holds to its sha256 digests (`eco/release_1_3.sha256`). The
RTL, model and bench changes are patches in `eco/`, which make applies to a
copy (`make eco-sources`). The plan (`flow/nlpt/eco_plan.py`) finds the cut
points in release 1.3's netlist by query and picks the nearest spare groups;
the ECO stage (`flow/nlpt/16_eco.tcl`) rewires 13 spares, moves 64 pins and
routes the 32 changed nets alone, with every other net held and checked
unchanged; the final stage streams the GDS and extracts it into
`build/nlpt_eco`, and release 1.3's view scripts write the abstract and the
models from it. The tile is not touched. `signoff/nlpt_eco.toml` signs it
off with release 1.3's limits and checks, a `[frozen]` table of the base
layers, ports, pins, pin order, outline, clock tree and the M8 and M9 mesh,
and goals of no cell added, removed, moved or resized. The plan had a review
of its own (*thornback-nlpt design review*, E1 to E7), and the run record is
run 26.

| target of release 1.4 | limit | release 1.4 (run 27) |
|---|---|---|
| cells added, removed, moved, resized | none | none |
| nets routed again | at most the plan's 34 and 2 | 34 (32 nets, 2 renamed) |
| layers changed | M1 to M7 and their vias only | M2 to M7, V1 to V6 |
| top placed cells | at most 42,172 | 41,834 |
| macro power at TT on the workload | at most 290 mW | 279.9 mW |
| tile final DEF, netlist and GDS | release 1.3's | equal by sha256 |
| outline, LEF pins, pin tables | release 1.3's | unchanged |

Against release 1.3 (run 25 against run 27):

| figure | release 1.3 | release 1.4 |
|---|---|---|
| spare cells used / free | 0 / 1,584 | 13 / 1,571 |
| top placed cells | 41,834 | 41,834 |
| top wire length | 640,782 um | 641,035 um |
| top setup at SS / hold at FF | +44.7 / +10.6 ps | +44.7 / +10.6 ps |
| flat setup at SS / hold at FF | +8.1 / +8.5 ps | +8.1 / +10.6 ps |
| freeze to the long taps, setup at SS | +245.6 ps | +210.9 ps |
| macro power at TT | 279.9 mW | 279.9 mW |
| IR drop, top | 1.75% | 1.75% |
| macro models, worst arc of the bar at SS / TT / FF | 3.3% / 14.0% / 4.6% | 3.3% / 3.7% / 4.6% |
| bench runs (of sign-off's twelve) | 12 | 12, six freeze_long sequences in one and rst_n with presetn in another |

To rebuild release 1.3 from this tree, `make nlpt_tile-final nlpt_tile-views
nlpt-final nlpt-views nlpt-pin_map` builds its tile and top; `signoff run
signoff/nlpt.toml` signs the top off, `make checks` runs the own checks on it
(`NLPT_BUILD` defaults to `build/nlpt`), and `make handoff
HANDOFF_TOP=build/nlpt HANDOFF_EXTRA_SDC=` builds its hand-off views. Releases
1.3 (commit 7bc80e9, run 25), 1.2 (commit 3f5065e, run 23), 1.1 (commit
2d8a335, run 20) and 1.0 (commit 20a28fe, run 17) also stay buildable from
their own commits.

## Release 1.3

Release 1.3 changes no function: the RTL is release 1.2's patched RTL with
the patches folded in, less three keep attributes that only the ECO needed
and one comment, and the equivalence checker proved the new top netlist equal to release
1.2's patched RTL (run 24). Its targets:

| target of release 1.3 | limit | release 1.3 (run 25) |
|---|---|---|
| tile placed cells | at most 20,000 and its 152 spares | 19,552 (19,400 and 152) |
| tile hold buffers | at most 1,900 | 1,430 |
| tile power at TT on the workload | at most 12.7 mW | 11.99 mW |
| tile setup slack at SS | at least +8 ps | +8.5 ps |
| top placed cells | at most 40,500 and its 1,672 spares | 41,834 (40,162 and 1,672) |
| top hold and rebuffer cells | at most 13,300 | 6,103 (4,029 and 2,074) |
| macro placed cells | at most 360,000 and all 4,104 spares | 354,666 |
| macro power at TT on the workload | at most 290 mW | 279.9 mW |
| Liberty of the macro at SS, TT, FF | 5 ps or 3% | 3.3%, 14.0%, 4.6% of the bar |

What changed and what it gained:

* **Spare cells.** Each level holds groups of two scan flops and two drive
  strengths of the common gates with a tie cell (19 LVT cells), placed after
  global placement by a cover of each clock's registers, so that every
  register lies within 30 um of a spare flop on its own clock: 8 groups in
  the tile, 88 at the top. The specification derives the plan (Spare cells),
  and the design review's S1 to S11 cover its review. `make check-spares`
  measures the distance, the clock of each register's nearest spare flop and
  the share. The top misses the 2% share, at 3.99%: its registers lie along
  both edges of a 621 um column, in 15 channels and in the south block, and
  43 groups, which 2% allows, reach about 45 um, not 30. Three covers were
  tried (run 24).
* **The reference register on estimated wires.** Every stage after the clock
  tree reads its constraints once its wires are estimated or extracted, and
  stops if the port budgets' reference register lies more than 2 ps from the
  mean; the route stages read them ahead of the routers, whose routes follow
  the timing. The tile's setup slack rose from +2.5 to +8.5 ps.
* **The top's setup slack** is +44.7 ps, against +45.3 ps in release 1.1 and
  +13.2 ps in release 1.2, whose ECO had put one more gate after the
  update on every accumulator bit. Built from synthesis, the load is
  synthesized with the update, and the top is back within 0.6 ps of
  release 1.1.
* **Integration constraints** get their reference registers from the routed
  macro at `make handoff`; none is typed in.

The outline, the LEF pins and the pin tables are release 1.2's: sign-off's
rebuilt check holds the pin tables that `make handoff` writes from the new
abstract to the committed ones, which did not change.

Against release 1.2 (run 23 against run 25):

| figure | release 1.2 | release 1.3 |
|---|---|---|
| tile placed cells / of them spares | 19,425 / 0 | 19,552 / 152 |
| tile hold buffers | 1,524 | 1,430 |
| top synthesized cells | 22,680 | 22,241 |
| top placed cells / of them spares | 40,122 / 0 | 41,834 / 1,672 |
| top hold and rebuffer cells | 6,236 | 6,103 |
| macro placed cells | 350,922 | 354,666 |
| tile power at TT | 11.94 mW | 11.99 mW |
| macro power at TT | 278.4 mW | 279.9 mW |
| tile setup at SS / hold at FF | +2.5 / +11.9 ps | +8.5 / +12.7 ps |
| top setup at SS / hold at FF | +13.2 / +9.5 ps | +44.7 / +10.6 ps |
| flat setup at SS / hold at FF | +10.5 / +9.5 ps | +8.1 / +8.5 ps |
| IR drop, tile / top VDD / top VSS | 0.23% / 1.54% / 1.74% | 0.21% / 1.56% / 1.75% |
| macro models, worst arc of the bar at SS / TT / FF | 4.9% / 3.1% / 3.9% | 3.3% / 14.0% / 4.6% |

## Release 1.2

Release 1.2 (commit 3f5065e) added the TAP write for the host: a write to
TAP k (0x100 + 4k) loads `acc_k` with `apb_pwdata[23:0]` at the edge that
applies the request, frozen or running (*thornback-nlpt interface*, APB). It
was made as a functional ECO on release 1.1's routed top (run 22): that
commit keeps `eco/` with the patches, the ECO's stages
(`flow/nlpt/16_eco.tcl`, `17_eco_repair.tcl`) and its sign-off
configuration with the `[frozen]` table. To rebuild it, check out 3f5065e and
run `make signoff SIGNOFF_ARGS=--release` in a clean checkout: make rebuilds
release 1.1's top in `build/nlpt_released`, applies the patches to a copy of
the sources and runs the ECO into `build/nlpt`. The ECO added 1,223 cells,
moved none, and left the top's setup slack at +13.2 ps.

## Release 1.1

Targets of release 1.1, which recovered hold and repair buffers at their
cause (run 18 measured the causes, run 19 records the changes):

| target of release 1.1 | limit | release 1.0 (run 17) | release 1.1 (run 20) |
|---|---|---|---|
| tile hold buffers | at most 1,900 | 3,832 | 1,524 |
| tile placed cells | at most 20,000 | 21,906 | 19,425 |
| top hold and rebuffer cells | at most 13,300 | 19,908 (5,772 and 14,136) | 6,076 (3,558 and 2,518) |
| top placed cells of its own | at most 39,000 | 45,648 | 38,937 |
| macro placed cells | at most 360,000 | 396,144 | 349,737 |
| tile power at TT on the workload | at most 12.7 mW | 13.11 mW | 11.94 mW |
| macro power at TT on the workload | at most 290 mW | 298.9 mW | 278.2 mW |

The hold-buffer and macro counts come from `make check-buffers` on the final
layouts, the placed cells and power from sign-off's goals.

What changed and what it gained:

* Hold repair at both levels may use the kit's hold buffers (HB1xp67 to
  HB4xp67), which give about twice the delay of a BUFx2 to BUFx4 for the
  same area. Setup and design repair still may not.
* The tile's hold budgets count the launching cell's clock-to-output (-15 ps
  for register-driven inputs, 150 ps for `sym_in` from the register file)
  instead of -30 ps at every pin; at the top every tile pin had kept 76 ps
  or more of hold slack. The tile's chain is stitched again by clock leaf
  after the tree. The tile's hold buffers fell from 3,832 to 1,524 and its
  power from 13.11 to 11.94 mW.
* The top's timing-driven placement keeps none of its trial buffers, which
  under ideal clocks had left 15,967 of them; the long nets are buffered by
  repair with the routed top's own wire values (48% of its wire is on M7),
  and `scan_en` has a planned tree of 289 cells in place of 818 repair
  buffers. The top fell from 45,648 to 38,937 placed cells and the macro's
  power from 298.9 to 278.2 mW.
* The tile's setup slack fell from +10.8 to +2.5 ps and the flat setup slack
  from +22.1 to +10.5 ps; both still meet the 952 ps clock with the
  same uncertainty and derates. Run 21 found the cause: the tile's route
  stage took its port-budget reference register before wires were estimated,
  9 to 10 ps from the mean, and hold repair padded the `chain_in` paths.

## Size and weaknesses

Size: the plan put the macro at about 450,000 placed cells, from 27,000 a
tile and 17,000 of the top's own. The first tile synthesis showed that the
plan counted about 60% more logic per tap product than a 12 x 11 multiplier
with its pre-add needs (run 01), so N was set to 9, the largest accepted
half-length. At N = 9 the macro has 354,666 placed cells: 19,552 in each
tile (16,330 at synthesis, 152 spares, the rest clock, scan, repair and hold
buffers) and 41,834 in the top (22,241 at synthesis and 1,672 spares). That
measured size replaces the planned 450,000.

Open items are in `signoff/pending`: the top's spare share. Weaknesses that
no check fails on are listed in the run records and the integration notes:
the bench has no sequence that sets freeze_long and applies both resets
together with an access across their end (design review E5, written and not
run); the draw of mutants held none in release 1.4's new lines, which were
tested with faults planted by hand (run 26); two mutants that the bench
cannot see, the register file's write clock
inverted (run 13) and `reset` inverted in the accumulators' clock-gate
enable, which changes only the first edge of a compute reset taken while
frozen (run 22); the tile's setup slack of +8.5 ps, limited by 28 ps of
clock skew between two clock-gate branches (run 24); the register files'
typical-only model under the IR drop, power and the paths through them; the
bump rows across the shared edge of two instances, which carry the same net
57.45 um apart; the macro model's minimum period at SS (952.0 ps), which
comes from `scan_en`'s single-cycle arcs, kept with what the chip must do
about them (integration notes, Scan); and the top's design repair buffers, chained by repair on long
nets, where planned repeater lines were tried and dropped (run 19).

## Hand-off

`make handoff` builds the views for the chip into `build/handoff/` from
release 1.4's top (`build/nlpt_eco`): the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the netlists of both
levels, SPEF, the integration constraints of both modes (the templates in
`handoff/` with the reference registers found on the routed macro) and the
pin tables (committed in `handoff/` and held to the rebuilt ones by the
sign-off's rebuilt check). The integration constraints end with the ECO's
crossing constraint. `make abutment` checks two abutted instances: DRC across the
shared edge, straps and pins, and the neighbour-power paths on the macro's
own models. `doc/integration.rst` is the hand-off note.

## Release

Release 1.4 is commit 1dca118. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS=--release` (run 27, 100 minutes) gave:

* the rebuilt tile and release 1.3 top equal to run 25's by sha256, and the
  ECO made on them;
* `signoff run signoff/nlpt_tile.toml --release`: SIGNOFF PASS, 29 checks;
* `make handoff`: every view built from the ECO's top, and both integration
  constraints timing it as the flow's constraints do;
* `signoff run signoff/nlpt_eco.toml --release`: SIGNOFF PASS, 33 checks, with no
  cell added, removed, moved or resized and 34 nets routed again;
* `make checks check-masks NLPT_BUILD=build/nlpt_eco`: every own check passed
  except `check-spares-nlpt` (the top's share, 3.99% against 2%); the masks
  that differ from release 1.3 are M2 to M7 and V1 to V6.

`make abutment` passed on the working build, whose final DEF and netlist of
both levels equal the release run's by sha256. The commits after 1dca118
change only run records, documents and the text of the open item. CI (`bash .ci/run`) on a
clean clone of this tree after run 27's record passed its nine steps in 680
seconds.

Release 1.3 is commit 7bc80e9 (run 25, SIGNOFF PASS at `nlpt_tile` and
`nlpt` under the release bars, every own check passing but the top's spare
share).

## Building

`make` builds the tile through detailed placement, and `make nlpt` the top.
`make nlpt_tile-final nlpt_tile-views` carries the tile through clock tree,
routing, ECO, fill and GDS, and writes its LEF and Liberty views; `make
nlpt-final nlpt-views` does the same for release 1.3's top, and `make
nlpt_eco` makes release 1.4's ECO on it into `build/nlpt_eco`. `make spare-pictures` draws
both levels with their spare groups marked. `make signoff` rebuilds every
level from a clean checkout to GDS, ECO included, runs the sign-off command
on the tile and then on the ECO's top (`signoff/nlpt_eco.toml`), and runs
the project's own checks on it (`make checks check-masks
NLPT_BUILD=build/nlpt_eco`); `make
signoff SIGNOFF_ARGS=--record` also records the runs' figures in
`runs/signoff.csv`, and `make signoff SIGNOFF_ARGS=--release` applies the
release bars. Every stage is redone only when the content of its inputs
changes. Build results go to `build/`.

The test command, which CI runs, is `bash .ci/run` (it calls `make ci`): the
bench, coverage and mutants of both levels through the sign-off command,
the patched bench of release 1.4 on the ECO's configuration,
the tile through detailed placement with two equivalence proofs of its
stitched netlist against the RTL, the top through detailed placement, early
sign-off of both levels, and the floorplan check.

The project needs the sign-off command `signoff` (1.6d), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator, ImageMagick for the run records' pictures, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file (release 1.3) |
| `eco/` | release 1.4's patches of the RTL, the model and the bench, and release 1.3's digests |
| `model/` | the reference models of the top and the tile, their shared arithmetic, and the register file's two-port model |
| `tb/` | the self-checking testbenches of the top and the tile |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level, in OpenROAD's Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `handoff/` | the templates of the integration constraints, the committed pin tables and their generators |
| `tests/` | benches of the own checks (`tests/cases`) and planted faults |
| `signoff/` | the sign-off configuration, the locked limits, the generated bump points and the open items (`pending`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and design review |
