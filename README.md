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

The design is **not signed off**. The tile's whole sign-off run is OPEN:
every check passes but the draw of control mutants and the record row, both
listed in `signoff/pending`. The top's latest whole run (run 09) passes 27
checks, timing included, and fails on static IR drop, on a planted fault
that read the previous layout's views, and on the record row. The RTL is
frozen at commit fb697b1. Figures come from the runs named (`runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock at SS, tile | 952 ps | setup +10.8 ps, TNS 0 (sign-off) | 05, ed864a9 |
| compute clock at SS, top | 952 ps | setup +64.6 ps, TNS 0 (sign-off) | 09, e99badb |
| hold at FF, tile / top | met | +9.9 ps / +8.4 ps (sign-off) | 05 / 09 |
| flat timing across both levels | met | setup +22.1 ps at SS, hold +8.3 ps at FF | own check on run 07's layout |
| throughput | 16 symbols per cycle | 16.0 (bench workload) | CI, e99badb |
| tap-update loop | at most 36 cycles | 29 | CI, e99badb |
| port-register clock latency at SS | 450 to 590 ps | 513 to 558 ps (clk), 525 to 530 ps (pclk) | own check on 09's layout |
| port-register skew | at most 100 ps | 45 ps (clk), 4.8 ps (pclk) at SS | own check on 09's layout |
| distance from the port mean (design target) | 30 ps | 26.1 ps at SS, 12.0 ps at FF | own check on 09's layout |
| tile utilization | 58% | 57.6% at floorplan, 61.3% placed | 04, 1fd8c29 |
| channels between tiles | at most 10 um | 5.13 um | 09 |
| outline | about 1:4 | 165.1 x 657.5 um (1:4.0) | 09 |
| layers | tile M1 to M5, top M1 to M7, M8/M9 power | as stated | own floorplan check, sign-off routing |
| static IR drop, tile | 0.5% | 0.26% | 05, ed864a9 |
| static IR drop, top | 2.0% | 4.47% VDD, 5.23% VSS, **open** | 09, e99badb |
| SLVT share | at most 28% | 0% | own check |
| timing models against the routed tile | 5 ps or 3% | within the bar at SS, TT and FF | own check |
| DRC, tile / top | no rule beyond a stock block's | 0 / 0 | 05 / 09 |
| LVS, tile / top | clean | clean / clean | 05 / 09 |
| cells, tile / top's own | about 27,000 / 17,000 planned | 16,330 / 21,726 at synthesis | 01, 09 |

The top's IR drop is the main open target: the macro draws 266 mW on
0.109 mm2 (2.4 W/mm2), above the 1.1 to 1.5 W/mm2 for which the bump map was
sized, so the drop is limited by the bump pitch and the thin M8 and M9; two
attempts are recorded in runs 07 and 09. No `runs/signoff.csv` row has been
recorded yet, so the record check is open at both levels.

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
