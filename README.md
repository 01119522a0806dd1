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

The design is **signed off and released as 1.0**. One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit 20a28fe (run 17)
rebuilt both levels to GDS and gave SIGNOFF PASS at `nlpt_tile` and at `nlpt`
under the release bars, the hand-off views were built, and every own check
passed on the same layouts; `signoff/pending` is empty. The first pass at
both levels was run 13 (commit 5d5fde5), and the first clean-checkout pass
run 14 (commit 377db09). The RTL is frozen at commit fb697b1. Figures below
come from run 17 unless the row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock at SS, tile | 952 ps | setup +10.8 ps, TNS 0 (sign-off) | 17, 20a28fe |
| compute clock at SS, top | 952 ps | setup +49.8 ps, TNS 0 (sign-off) | 17, 20a28fe |
| hold at FF, tile / top | met | +9.9 ps / +9.7 ps (sign-off) | 17 |
| flat timing across both levels | met | setup +22.1 ps at SS, hold +9.7 ps at FF | own check, 17 |
| throughput | 16 symbols per cycle | 16 (bench workload) | 17 |
| tap-update loop | at most 36 cycles | 29 | 17 |
| port-register clock latency at SS | 450 to 590 ps | 518 to 557 ps (clk), 508 to 511 ps (pclk) | own check, 17 |
| port-register skew at SS | at most 100 ps | 38.6 ps (clk), 3.8 ps (pclk) | own check, 17 |
| distance from the port mean (design target) | 30 ps | 24.7 ps at SS, 9.9 ps at FF | own check, 17 |
| tile utilization | 58% | 57.6% at floorplan, 61.3% placed | 04, 1fd8c29 |
| channels between tiles | at most 10 um | 5.13 um | 17 |
| outline | about 1:4 | 165.1 x 657.5 um (1:4.0), 108,531 um2 | 17 |
| layers | tile M1 to M5, top M1 to M7, M8/M9 power | as stated | own floorplan check, sign-off routing |
| static IR drop, tile | 0.5% | 0.27% | 17 |
| static IR drop, top | 2.0% | 1.58% VDD (11.0 mV), 1.80% VSS (12.6 mV), at register files | 17 |
| SLVT share | at most 28% | 0% of 396,144 cells | own check, 17 |
| timing models of the tile | 5 ps or 3% | within the bar at SS, TT and FF | own check, 17 |
| timing models of the macro | 5 ps or 3% | worst arc 4.0%, 18.2%, 5.2% of the bar at SS, TT, FF | own check, 17 |
| DRC, tile / top | no rule beyond a stock block's | pass / pass | 17 |
| LVS, tile / top | clean | clean / clean | 17 |
| neighbour powers across two abutted instances | 380 ps each way | 609.3 ps of 760 ps used; hold +173.1 ps at FF; M9 straps joined | 15, 86b8555 |
| placed cells | about 450,000 planned | 396,144 (see below) | 17 |

Size: the plan put the macro at about 450,000 placed cells, from 27,000 a
tile and 17,000 of the top's own. The first tile synthesis showed that the
plan counted about 60% more logic per tap product than a 12 x 11 multiplier
with its pre-add needs (run 01), so N was set to 9, the largest accepted
half-length. At N = 9 the macro has 396,144 placed cells: 21,906 in each
tile (16,330 at synthesis, the rest clock, scan, repair and hold buffers)
and 45,648 in the top (21,726 at synthesis; the repair and hold buffers of
the routed top make up most of the rest). That measured size replaces the
planned 450,000.

Open items are in `signoff/pending`; it is empty. Weaknesses that no check
fails on are listed in the run records and the integration notes: one
mutant that only timing can see (run 13), the register files' typical-only
model under the IR drop, power and the paths through them, the bump rows
across the shared edge of two instances, which carry the same net 57.45 um
apart, and the integration constraints, which name reference registers of
this layout.

## Hand-off

`make handoff` builds the views for the chip into `build/handoff/`: the
merged GDS, the LEF abstract, Liberty at SS, TT and FF, the netlists of both
levels, SPEF, the integration constraints of both modes and the pin tables
(committed in `handoff/` and held to the rebuilt ones by the sign-off's
rebuilt check). `make abutment` checks two abutted instances: DRC across the
shared edge, straps and pins, and the neighbour-power paths on the macro's
own models. `doc/integration.rst` is the hand-off note.

## Release

Release 1.0 is commit 20a28fe. From a clean checkout of that commit, `make
signoff SIGNOFF_ARGS=--release` (run 17) gave:

* `signoff run signoff/nlpt_tile.toml --release`: SIGNOFF PASS, 29 checks;
* `make handoff`: every view built, and both integration constraints timing
  the top as the flow's do (the top's rebuilt check then held the pin tables
  and bump points equal to the committed ones);
* `signoff run signoff/nlpt.toml --release`: SIGNOFF PASS, 32 checks;
* `make checks`: every own check passed, the macro's Liberty models within
  5 ps or 3% at SS, TT and FF.

Nothing is open under the release bars. The commits after 20a28fe change
only run records and documents. The first release run (run 16, commit
86b8555) failed at the top on two recorded figures only, which were
recorded again.

## Building

`make` builds the tile through detailed placement; `make nlpt` does the same
for the top. `make nlpt_tile-final nlpt_tile-views` and `make nlpt-final
nlpt-views` carry each level through clock tree, routing, ECO, fill and GDS,
and write the LEF and Liberty views. `make signoff` rebuilds every level from
a clean checkout to GDS, runs the sign-off command on the tile and then the
top, and runs the project's own checks (`make checks`); `make signoff
SIGNOFF_ARGS=--record` also records the runs' figures in
`runs/signoff.csv`, and `make signoff SIGNOFF_ARGS=--release` applies the
release bars. Every stage is redone only when the content of its
inputs changes. Build results go to `build/`.

The test command, which CI runs, is `bash .ci/run` (it calls `make ci`): the
bench, coverage and mutants of both levels through the sign-off command, the
tile through detailed placement with two equivalence proofs of its stitched
netlist against the RTL, early sign-off of both levels, and the floorplan
check.

The project needs the sign-off command `signoff` (1.6d), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference models of the top and the tile, their shared arithmetic, and the register file's two-port model |
| `tb/` | the self-checking testbenches of the top and the tile |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level, in OpenROAD's Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `handoff/` | the integration constraints and the committed pin tables with their generator |
| `tests/` | benches of the own checks (`tests/cases`) and planted faults |
| `signoff/` | the sign-off configuration, the locked limits, the generated bump points and the open items (`pending`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and design review |
