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

Release 1.5 lays out the top again with freeze_long (CONTROL bit 1, which
holds the long taps g0 to g3 while the short taps adapt, *thornback-nlpt
specification*, Tap update) in its RTL, and with its spare cells split into
flop groups and gate groups, so that they fit the 2% share that release 1.3
missed. The tile is release 1.3's, rebuilt equal to it by sha256. The design
is **signed off and released as 1.5**: one `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit d7e1da1 (run 29)
gave SIGNOFF PASS at `nlpt_tile` and `nlpt` under the release bars, every
own check passed, `signoff/pending` is empty and the target exited 0;
`make abutment` passed on the identical layout of the working build
(run 28). Figures below come from run 29 unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, tile | 952 ps | setup +8.5 ps, TNS 0 (sign-off) | 25 |
| compute clock at SS, top | 952 ps, at least +30 ps | setup +48.4 ps, TNS 0 (sign-off) | 29 |
| hold at FF, tile / top | met | +12.7 ps / +9.4 ps (sign-off) | 25 / 29 |
| flat timing across both levels | met at SS and FF | setup +8.1 ps at SS, hold +9.0 ps at FF | own check, 29 |
| throughput | 16 symbols per cycle | 16 (bench workload) | 29 |
| tap-update loop | at most 36 cycles | 29 for the short taps (bench workload), 31 for the long taps (specification, Pipeline) | 29 |
| port-register clock latency at SS | 450 to 590 ps | 523.3 to 570.3 ps (clk), 517.3 to 524.2 ps (pclk) | own check, 29 |
| port-register skew at SS | at most 100 ps | 47.0 ps (clk), 6.9 ps (pclk) | own check, 29 |
| distance from the port mean (design target) | 30 ps | 24.3 ps at SS, 12.5 ps at FF | own check, 29 |
| tile utilization | 58% | 58% at floorplan; placed 61.8% with the spares, 61.3% without | own check, 25 |
| channels between tiles | at most 10 um | 5.13 um | 29 |
| outline | about 1:4 | 165.1 x 657.5 um (1:4.0), 108,531 um2, unchanged | 29 |
| layers | tile M1 to M5, top M1 to M7, M8/M9 power | as stated | own checks, sign-off routing, 29 |
| static IR drop, tile | 0.5% | 0.21% | 25 |
| static IR drop, top | 2.0% | 1.55% VDD, 1.75% VSS (12.2 mV) | 29 |
| SLVT share | at most 28% | 0% of 353,742 cells | own check, 29 |
| macro power at TT on the workload | at most 290 mW | 279.3 mW | 29 |
| timing models of the tile | 5 ps or 3% | within the bar at SS, TT and FF | own check, 29 |
| timing models of the macro | 5 ps or 3% | worst arc 3.4%, 3.8%, 3.4% of the bar at SS, TT, FF | own check, 29 |
| DRC, tile / top | no rule beyond a stock block's | pass / pass | 25 / 29 |
| LVS, tile / top | clean | clean / clean | 25 / 29 |
| neighbour powers across two abutted instances | 380 ps each way | 514.6 ps of 760 ps used; hold +161.8 ps at FF; M9 straps joined | 28 |
| spare flop within 30 um of every register, on its clock | tile / top | 26.4 um / 27.7 um | own check, 29 |
| free gate of every type within 60 um of every register | top | 57.0 um | own check, 29 |
| spare cells, share of placed cells | at most 2% | tile 0.78%; top 1.92% (785 of 40,934) | own check, 29 |

## Release 1.5

What changed and what it gained:

* **Sources.** Release 1.4's patches are folded into `rtl/`, `model/`,
  `tb/` and `designs/nlpt.json`, which are byte for byte the patched copy
  that commit 1dca118 builds, and the ECO's stages, plan, mask script and
  configuration are gone: `signoff/nlpt.toml` signs off the top built from
  them. The equivalence checker proved the synthesized top equal to that RTL
  (`make nlpt-equivalence`, run 28). CONTROL's freeze_long bit is held with
  the rest of CONTROL in the constraints, the hand-off templates and the
  crossings.
* **Spares by kind.** The specification derives the plan from what release
  1.4's change took (Spare cells): 85 flop groups of one SDFHx1, an INVx1 for
  a true output and a tie on each clock's 30 um cover (two flops in the
  three `pclk` groups), and 31 gate groups of eight common gates in two
  strengths and a tie on a 60 um cover of every register, all LVT, placed
  after global placement, held, and set back to their planned cells after
  each repair. They take 1.92% of the top, against release 1.3's 3.99%. A
  review of the plan against releases 1.3 and 1.4 is in the design review
  (S12 to S19); its high finding, repair turning the free spare flops RVT,
  was fixed before this layout. `make check-spares` measures the flop and
  gate distances, the second flop and the share, and holds every spare to
  its planned cell.
* **The bench** has one more sequence in its freeze_long run, for design
  review E5: freeze_long set and the long taps loaded, both resets together
  at their minimum length from a random point, and an access swept across
  their end at 57 offsets. Its last round, with `presetn` held past `rst_n`,
  is the one that sees a planted fault in the compute-side copy's reset
  (run 28). The top bench is out of the lock for this release; the tile's
  stays locked.

| target of release 1.5 | limit | release 1.5 (run 29) |
|---|---|---|
| top spare cells | at most 2% of placed cells | 1.92% |
| register to a spare flop on its clock, top | at most 30 um | 27.7 um |
| register to a gate group, top | at most 60 um | 57.0 um (every type) |
| top setup at SS | at least +30 ps | +48.4 ps |
| top placed cells | at most 42,172 | 40,910 |
| tile final DEF, netlist and GDS | release 1.3's | equal by sha256 |
| outline, LEF pins, pin tables | release 1.4's | unchanged |

Against release 1.4 (run 27 against run 29):

| figure | release 1.4 | release 1.5 |
|---|---|---|
| top spare cells / share | 1,672 / 3.99% | 785 / 1.92% |
| spare groups at the top | 88 of 19 cells | 85 flop, 31 gate |
| top placed cells | 41,834 | 40,910 |
| top hold and rebuffer cells | 6,103 | 6,097 |
| top wire length | 641,035 um | 645,143 um |
| top setup at SS / hold at FF | +44.7 / +10.6 ps | +48.4 / +9.4 ps |
| flat setup at SS / hold at FF | +8.1 / +10.6 ps | +8.1 / +9.0 ps |
| macro power at TT | 279.9 mW | 279.3 mW |
| IR drop, top VDD / VSS | 1.56% / 1.75% | 1.55% / 1.75% |
| macro models, worst arc of the bar at SS / TT / FF | 3.3% / 3.7% / 4.6% | 3.4% / 3.8% / 3.4% |
| masks | M2 to M7, V1 to V6 changed | every mask new |
| bench runs (of sign-off's twelve) | 12, six freeze_long sequences | 12, seven freeze_long sequences |

## Earlier releases

Each release stays buildable from its own commit with `make signoff
SIGNOFF_ARGS=--release` in a clean checkout. Release 1.4 is commit 1dca118
(run 27): there make rebuilds release 1.3's tile and top, holds them to
release 1.3's sha256 (`eco/release_1_3.sha256`), applies the patches in
`eco/` to a copy of the sources and makes the metal-only ECO into
`build/nlpt_eco`, signed off by `signoff/nlpt_eco.toml`. Release 1.3 is
commit 7bc80e9 (run 25), 1.2 is commit 3f5065e (run 23), 1.1 is commit
2d8a335 (run 20) and 1.0 is commit 20a28fe (run 17).

Release 1.4 added freeze_long as a metal-only ECO on release 1.3's spare
cells: 13 spares rewired, 64 pins moved and 32 nets routed, with every other
net held, and no cell added, removed, moved or resized (run 26). It kept
release 1.3's base layers, so the top's spare share stayed at 3.99%.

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
half-length. At N = 9 the macro has 353,742 placed cells: 19,552 in each
tile (16,330 at synthesis, 152 spares, the rest clock, scan, repair and hold
buffers) and 40,910 in the top (22,254 at synthesis and 785 spares). That
measured size replaces the planned 450,000.

`signoff/pending` is empty. Weaknesses that no check fails on are listed in
the run records and the integration notes: the compute-side copy of
freeze_long has a reset that no port shows when both resets are of equal
length, so the bench sees it only with `presetn` held past `rst_n` (run 28);
the south block's gate groups hold release 1.4's change but not a second one
of its size within 60 um (design review S15); two mutants that the bench
cannot see, the register file's write clock inverted (run 13) and `reset`
inverted in the accumulators' clock-gate enable, which changes only the
first edge of a compute reset taken while frozen (run 22); the tile's setup
slack of +8.5 ps, limited by 28 ps of clock skew between two clock-gate
branches (run 24); the register files' typical-only model under the IR drop,
power and the paths through them; the bump rows across the shared edge of
two instances, which carry the same net 57.45 um apart; the macro model's
minimum period at SS (952.0 ps), which comes from `scan_en`'s single-cycle
arcs, kept with what the chip must do about them (integration notes, Scan);
the top's design repair buffers, chained by repair on long nets, where
planned repeater lines were tried and dropped (run 19); the reference
register of `pclk`'s port budgets in function mode, which is a spare flop
(`spare_f82_flop_1`, run 29); and the top's GDS stream, which writes date
records, so that two builds of the GDS match only up to those bytes.

## Hand-off

`make handoff` builds the views for the chip into `build/handoff/` from the
top in `build/nlpt`: the merged GDS, the LEF abstract, Liberty at SS, TT and
FF, the netlists of both levels, SPEF, the integration constraints of both
modes (the templates in `handoff/` with the reference registers found on the
routed macro) and the pin tables (committed in `handoff/` and held to the
rebuilt ones by the sign-off's rebuilt check). `make abutment` checks two
abutted instances: DRC across the shared edge, straps and pins, and the
neighbour-power paths on the macro's own models. `doc/integration.rst` is
the hand-off note.

## Release

Release 1.5 is commit d7e1da1. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS=--release` (run 29, 95 minutes) gave:

* the rebuilt tile equal to release 1.3's by sha256 (`make
  nlpt_tile-release`);
* `signoff run signoff/nlpt_tile.toml --release`: SIGNOFF PASS, 29 checks;
* `make handoff`: every view built from the top, and both integration
  constraints timing it as the flow's constraints do;
* `signoff run signoff/nlpt.toml --release`: SIGNOFF PASS, 32 checks, its
  figures within the record's bounds;
* `make checks`: every own check passed, the spare share at 1.92%.

The top's final DEF and netlist equal run 28's working build by sha256, so
`make abutment`, which passed there, holds for the release. The commits
after d7e1da1 change only run records and documents. CI (`bash .ci/run`) on
a clean clone of this tree (commit 8957a75) passed its eight steps in 819
seconds.

Release 1.4 is commit 1dca118 (run 27) and release 1.3 commit 7bc80e9 (run
25); see Earlier releases.

## Building

`make` builds the tile through detailed placement, and `make nlpt` the top.
`make nlpt_tile-final nlpt_tile-views` carries the tile through clock tree,
routing, ECO, fill and GDS, and writes its LEF and Liberty views, and `make
nlpt_tile-release` holds its final DEF, netlist and GDS to release 1.3's
sha256 (`flow/nlpt_tile/release_1_3.sha256`); `make nlpt-final nlpt-views`
does the same for the top, and `make nlpt-equivalence` proves its
synthesized netlist against the RTL. `make spare-pictures` draws both
levels with their spare groups marked. `make signoff` rebuilds every level
from a clean checkout to GDS, runs the sign-off command on the tile and then
on the top, and runs the project's own checks (`make checks`); `make
signoff SIGNOFF_ARGS=--record` also records the runs' figures in
`runs/signoff.csv`, and `make signoff SIGNOFF_ARGS=--release` applies the
release bars. Every stage is redone only when the content of its inputs
changes. Build results go to `build/`.

The test command, which CI runs, is `bash .ci/run` (it calls `make ci`): the
bench, coverage and mutants of both levels through the sign-off command,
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
| `rtl/` | the design, one module per file |
| `model/` | the reference models of the top and the tile, their shared arithmetic, and the register file's two-port model |
| `tb/` | the self-checking testbenches of the top and the tile |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level, in OpenROAD's Tcl, and the tile's release digests |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `handoff/` | the templates of the integration constraints, the committed pin tables and their generators |
| `tests/` | benches of the own checks (`tests/cases`) and planted faults |
| `signoff/` | the sign-off configuration, the locked limits, the generated bump points and the open items (`pending`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and design review |
