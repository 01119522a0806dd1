# continuous integration: function and mutants, the tile through detailed
# placement (and on to its views, which the top's placement and early run
# read), equivalence of its netlists with the RTL, early sign-off of both
# levels and the floorplan check; `make ci` ends with a count of the steps

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
CI_THREADS ?= 8
ci := build/ci

ci_steps := ci-function ci-tile-function ci-tile-layout ci-tile-equivalence \
  ci-tile-early ci-top-layout ci-top-early ci-floorplan

.PHONY: ci $(ci_steps)

ci:
	@mkdir -p $(ci)
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/nlpt.toml --only lock,design,bench,coverage,mutants --out $(ci)/nlpt -j $(CI_THREADS)

ci-tile-function:
	signoff run signoff/nlpt_tile.toml --only lock,design,bench,coverage,mutants --out $(ci)/nlpt_tile -j $(CI_THREADS)

ci-tile-layout:
	$(MAKE) --no-print-directory nlpt_tile-detail_place

ci-tile-early: ci-tile-layout
	signoff run signoff/nlpt_tile.toml --early build/nlpt_tile/placed.def --out $(ci)/nlpt_tile.early -j $(CI_THREADS)

ci-top-layout:
	$(MAKE) --no-print-directory nlpt_tile-views nlpt-detail_place

ci-top-early: ci-top-layout
	signoff run signoff/nlpt.toml --early build/nlpt/placed.def --out $(ci)/nlpt.early -j $(CI_THREADS)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# Equivalence of the tile's last netlist through global placement and scan
# stitch with its RTL, in two proofs: the synthesized netlist against the RTL
# with synthesis's stages as hints, then the stitched netlist against the
# synthesized one, register by register with scan_en held at 0. The scan
# output is taken off both sides of the second proof, since only the stitched
# netlist drives it, and so are the spare cells, whose flops have no partner.
# The checker refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with the inputs one below.
eq_tile = $(realpath build)/ci/equivalence/nlpt_tile
eq_libs = $(shell FLOW_HOME=$(FLOW_HOME) tclsh scripts/print_libs.tcl SS LVT RVT)

ci-tile-equivalence: ci-tile-layout
	@rm -rf $(eq_tile) && mkdir -p $(eq_tile)/in
	$(GATESYN) ref --top nlpt_tile $(addprefix --lib ,$(eq_libs)) \
	  -o $(eq_tile)/in/rtl.v $(nlpt_tile_rtl) > $(eq_tile)/ref.log 2>&1 \
	  || { tail -n 20 $(eq_tile)/ref.log; exit 1; }
	cp build/nlpt_tile/1_synth/netlist.v $(eq_tile)/in/synth.v
	DB=build/nlpt_tile/6_scan_stitch.odb NETLIST=$(eq_tile)/in/stitched_full.v \
	  $(LAYPNR) -threads 4 -no_splash -exit scripts/write_netlist.tcl > $(eq_tile)/netlist.log 2>&1 \
	  || { tail -n 20 $(eq_tile)/netlist.log; exit 1; }
	python3 scripts/remove_port.py $(eq_tile)/in/synth.v nlpt_tile scan_out $(eq_tile)/in/synth_noscan.v
	python3 scripts/remove_port.py $(eq_tile)/in/stitched_full.v nlpt_tile scan_out $(eq_tile)/in/stitched_scan.v
	python3 scripts/remove_spares.py $(eq_tile)/in/stitched_scan.v $(eq_tile)/in/stitched.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/rtl.v', 'in/rtl.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/rtl.v.boxes']"; \
	  echo "verilog_design1_top: 'nlpt_tile'"; \
	  echo "verilog_design2_top: 'nlpt_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(eq_libs),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['$(realpath build)/nlpt_tile/1_synth/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: 4"; } > $(eq_tile)/rtl_synth.yaml
	@{ echo "input_paths:"; \
	  echo "  - ['in/synth_noscan.v']"; \
	  echo "  - ['in/stitched.v']"; \
	  echo "verilog_design1_top: 'nlpt_tile'"; \
	  echo "verilog_design2_top: 'nlpt_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(eq_libs),'$(lib)'))]"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: 4"; } > $(eq_tile)/synth_stitched.yaml
	cd $(eq_tile) && $(EQCHECK) --config rtl_synth.yaml > rtl_synth.log 2>&1; status=$$?; \
	  grep Verdict rtl_synth.log; [ $$status -eq 0 ]
	cd $(eq_tile) && $(EQCHECK) --config synth_stitched.yaml > synth_stitched.log 2>&1; status=$$?; \
	  grep Verdict synth_stitched.log; [ $$status -eq 0 ]

comma := ,

# Equivalence of the top's synthesized netlist with its RTL, the tiles and
# register files compared at their pins. Run outside CI, for the release's
# record.
eq_top = $(realpath build)/equivalence/nlpt
eq_top_macro_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: nlpt-equivalence

nlpt-equivalence: build/nlpt/1_synth/netlist.v
	@rm -rf $(eq_top) && mkdir -p $(eq_top)/in
	$(GATESYN) ref --top nlpt --blackbox nlpt_tile $(addprefix --lib ,$(eq_libs) $(eq_top_macro_libs)) \
	  -o $(eq_top)/in/rtl.v $(nlpt_rtl) > $(eq_top)/ref.log 2>&1 \
	  || { tail -n 20 $(eq_top)/ref.log; exit 1; }
	cp build/nlpt/1_synth/netlist.v $(eq_top)/in/synth.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/rtl.v', 'in/rtl.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/rtl.v.boxes']"; \
	  echo "verilog_design1_top: 'nlpt'"; \
	  echo "verilog_design2_top: 'nlpt'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(eq_libs) $(eq_top_macro_libs),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['$(realpath build)/nlpt/1_synth/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: 4"; } > $(eq_top)/rtl_synth.yaml
	cd $(eq_top) && $(EQCHECK) --config rtl_synth.yaml > rtl_synth.log 2>&1; status=$$?; \
	  grep Verdict rtl_synth.log; [ $$status -eq 0 ]
