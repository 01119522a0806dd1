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

## Targets and results

The design is **not signed off**. The tile's whole sign-off run is OPEN
(every check passes but the control mutants and the record row, both listed
in `signoff/pending`); the top's first whole run failed on the items that
run 07 lists. Figures come from the runs named, at the commit given.

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock at SS, tile | 952 ps | setup +10.8 ps, TNS 0 (sign-off) | 05, ed864a9 |
| compute clock at SS, top | 952 ps | setup met in sign-off | 07, 9765eb5 |
| hold at FF, tile / top | met | +9.9 ps / met in sign-off | 05, ed864a9 / 07 |
| throughput | 16 symbols per cycle | 16.0 (bench workload) | CI, 9358287 |
| tap-update loop | at most 36 cycles | 29 | CI, 9358287 |
| port-register clock latency at SS | 450 to 590 ps | 475 to 538 ps (clk), 525 to 529 ps (pclk) | own check on 07's layout |
| port-register skew | at most 100 ps | 63 ps (clk), 4.6 ps (pclk) | own check on 07's layout |
| distance from the port mean (design target) | 30 ps | up to 40.1 ps at SS, open | own check on 07's layout |
| tile utilization | 58% | 57.6% at floorplan, 61.3% placed | 04, 1fd8c29 |
| channels between tiles | at most 10 um | 5.4 um | own floorplan check |
| outline | about 1:4 | 165.0 x 662.0 um (1:4.0) | 06, 46b7298 |
| layers | tile M1 to M5, top M1 to M7, M8/M9 power | as stated | own floorplan check, sign-off routing |
| static IR drop, tile | 0.5% | 0.21% | 05, 0d84da1 |
| static IR drop, top | 2.0% | 35.9% VDD, 91.2% VSS, open | 07, 9765eb5 |
| SLVT share | at most 28% | 0% | own check |
| timing models against the routed tile | 5 ps or 3% | within the bar at SS, TT, FF | own check |
| DRC, tile / top | no rule beyond a stock block's | 0 / 642 markers (M6.W.2), open | 05 / 07 |
| LVS, tile / top | clean | clean / clean | 05 / 07 |
| cells, tile / top's own | about 27,000 / 17,000 planned | 16,330 / 21,847 at synthesis | 01 |

Open items are in `signoff/pending`, each with its figure.

## Building

`make` builds the tile through detailed placement; `make nlpt` does the same
for the top. `make nlpt_tile-final nlpt_tile-views` and `make nlpt-final`
carry each level through clock tree, routing, ECO, fill and GDS, and write the
tile's LEF and Liberty views. `make signoff` rebuilds every level from a clean
checkout to GDS, runs the sign-off command on the tile and then the top, and
runs the project's own checks (`make checks`). Every stage is redone only
when the content of its inputs changes. Build results go to `build/`.

The test command, which CI runs, is `bash .ci/run` (it calls `make ci`): the
bench, coverage and mutants through the sign-off command, the tile through
detailed placement with two equivalence proofs of its stitched netlist
against the RTL, early sign-off of both levels, and the floorplan check.

The project needs the sign-off command `signoff` (1.6d), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference model and the register file's two-port model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level, in OpenROAD's Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `tests/` | benches of the own checks (`tests/cases`) and planted faults |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and design review |
