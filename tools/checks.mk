# command lines of the project's own checks, those that signoff does not
# make, for the root Makefile; every check prints its figures and ends with a
# PASS or FAIL line

POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800
checks := build/checks

own_checks := check-floorplan check-slvt check-buffers check-spares check-pin-map check-reset check-scan-shift \
  check-clock-latency check-flat-timing check-tile-models check-macro-models

levels := nlpt_tile nlpt
floorplan_checks := $(foreach level,$(levels),check-floorplan-$(level))
scan_checks := $(foreach level,$(levels),check-scan-shift-$(level))
corner_modes := SS-func SS-shift FF-func FF-shift
clock_checks := $(foreach case,$(corner_modes),check-clock-latency-$(case))
flat_checks := $(foreach case,$(corner_modes),check-flat-timing-$(case))
model_checks := $(foreach corner,SS TT FF,check-tile-models-$(corner))
macro_model_checks := $(foreach corner,SS TT FF,check-macro-models-$(corner))

.PHONY: checks signoff census $(own_checks) $(floorplan_checks) $(scan_checks) \
  $(clock_checks) $(flat_checks) $(model_checks) $(macro_model_checks)

checks:
	@$(MAKE) --no-print-directory -k $(own_checks)

# $(call check,NAME,LOG,COMMAND): COMMAND with a time-out, its output in LOG.
# The check's own lines are shown. It passes only if COMMAND ends with 0 and
# printed its PASS line, so a crash, a time-out or an early end fails.
define check
@mkdir -p $(dir $(2))
@timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL)|^$(1)[ :]' $(2); \
if [ $$status -ne 0 ] || ! grep -q '^PASS $(1)' $(2); then \
  if [ $$status -eq 124 ]; then echo "FAIL $(1): no end after $(CHECK_TIMEOUT) s, see $(2)"; \
  elif ! grep -q '^FAIL' $(2); then tail -n 20 $(2); echo "FAIL $(1): ended with $$status and no verdict, see $(2)"; fi; \
  exit 1; \
fi
endef

# The checks read each level's own final netlist and parasitics, written by
# its final stage from the platform's extraction rules with the kit's via
# resistances, as signoff extracts them. The rules have one corner, so the
# same parasitics serve SS, TT and FF. Reading the layout's own files keeps a
# check and its planted faults on the layout just built.
# The top's folder is NLPT_BUILD, build/nlpt unless named.
NLPT_BUILD ?= build/nlpt
level_dir = $(if $(filter nlpt,$(1)),$(NLPT_BUILD),build/$(1))
level_netlist = $(call level_dir,$(1))/final.v
level_spef = $(call level_dir,$(1))/final.spef

# a database or view that a check reads, and fails without
define needs
@for file in $(1); do \
  [ -s "$$file" ] || { echo "FAIL $(2): $$file does not exist yet"; exit 1; }; \
done
endef

# floorplan and scan targets, on the placed databases
FLOORPLAN_STAGE ?= placed

check-floorplan:
	@$(MAKE) --no-print-directory -k $(floorplan_checks)

$(floorplan_checks): check-floorplan-%:
	$(call needs,build/$*/$(FLOORPLAN_STAGE).odb,floorplan $*)
	$(call check,floorplan $*,$(checks)/floorplan/$*.log,\
	  env DESIGN=$* DB=build/$*/$(FLOORPLAN_STAGE).odb $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_floorplan.tcl)

# SLVT share of the final layouts
LAYOUT_STAGE ?= final

check-slvt:
	$(call needs,build/nlpt_tile/$(LAYOUT_STAGE).def $(NLPT_BUILD)/$(LAYOUT_STAGE).def,slvt)
	$(call check,slvt,$(checks)/slvt.log,\
	  python3 scripts/check_slvt.py --tile build/nlpt_tile/$(LAYOUT_STAGE).def --top $(NLPT_BUILD)/$(LAYOUT_STAGE).def)

# hold buffers, setup repair buffers and the macro's placed cells, on the
# final layouts
check-buffers:
	$(call needs,build/nlpt_tile/$(LAYOUT_STAGE).def $(NLPT_BUILD)/$(LAYOUT_STAGE).def,buffers)
	$(call check,buffers,$(checks)/buffers.log,\
	  python3 scripts/check_buffers.py --tile build/nlpt_tile/$(LAYOUT_STAGE).def --top $(NLPT_BUILD)/$(LAYOUT_STAGE).def)

# spare-cell groups of the final layouts, with the cells' sizes and pins
# from the kit's LEFs and the macros' abstracts
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
spare_lefs = $(addprefix $(kit_lef)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef) $(TILE_VIEWS)/nlpt_tile.lef

spare_checks := check-spares-nlpt_tile check-spares-nlpt
spare_option_nlpt_tile := --tile
spare_option_nlpt := --top

.PHONY: $(spare_checks)

check-spares:
	@$(MAKE) --no-print-directory -k $(spare_checks)

$(spare_checks): check-spares-%:
	$(call needs,$(call level_dir,$*)/$(LAYOUT_STAGE).def $(kit_lef)/asap7_tech_1x_201209.lef $(spare_lefs),spares $*)
	$(call check,spares,$(checks)/spares/$*.log,\
	  python3 scripts/check_spares.py $(spare_option_$*) $(call level_dir,$*)/$(LAYOUT_STAGE).def \
	  --tech $(kit_lef)/asap7_tech_1x_201209.lef --lef $(spare_lefs) --registers $(checks)/spares/$*_registers.tsv)

# north and south pins of the final DEF and LEF against the pin map
TOP_LEF ?= $(NLPT_BUILD)/abstract/nlpt.lef

check-pin-map:
	$(call needs,$(NLPT_BUILD)/$(LAYOUT_STAGE).def $(TOP_LEF) $(NLPT_BUILD)/pin_map.csv,pin_map)
	$(call check,pin_map,$(checks)/pin_map.log,\
	  python3 scripts/check_pin_map.py --def $(NLPT_BUILD)/$(LAYOUT_STAGE).def --lef $(TOP_LEF) --map $(NLPT_BUILD)/pin_map.csv)

# four-state reset of the top's RTL, with the kit's model of the clock gate
cell_model_folder := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

check-reset:
	$(call check,reset,$(checks)/reset/nlpt.log,\
	  $(POPPY) sim $(nlpt_rtl) model/fakeregfile_64x64.sv $(cell_model_folder)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/cases/nlpt_reset_tb.sv --top nlpt_reset_tb -nospecify --threads $(CHECK_THREADS))

# Scan shift on each level's final netlist. A level without one yet is
# written from its latest database, and the check says so.
final_or_latest = $(if $(wildcard $(call level_dir,$(1))/final.v),$(call level_dir,$(1))/final.v,$(checks)/scan/$(1)_latest.v)

$(checks)/cells/asap7.v: scripts/cell_models.py
	@python3 scripts/cell_models.py --out $@

$(checks)/scan/%_latest.v: FORCE
	@mkdir -p $(@D)
	@db=$$(ls -t $(call level_dir,$*)/*.odb 2>/dev/null | head -n 1); \
	[ -n "$$db" ] || { echo "FAIL scan_shift $*: no database"; exit 1; }; \
	echo "scan_shift $*: no final netlist yet, written from $$db"; \
	DB=$$db NETLIST=$@ $(LAYPNR) -no_splash -exit scripts/write_netlist.tcl > $(@D)/$*_latest.log 2>&1 \
	  || { tail -n 20 $(@D)/$*_latest.log; exit 1; }

scan_netlists_nlpt_tile = $(call final_or_latest,nlpt_tile)
scan_netlists_nlpt = $(call final_or_latest,nlpt_tile) $(call final_or_latest,nlpt)
scan_files_nlpt_tile = $(scan_netlists_nlpt_tile)
scan_files_nlpt = model/fakeregfile_64x64.sv $(scan_netlists_nlpt)
scan_define_nlpt_tile = -DTILE
scan_tile_nlpt = --tile-netlist $(call final_or_latest,nlpt_tile)

check-scan-shift:
	@$(MAKE) --no-print-directory -k $(scan_checks)

$(scan_checks): check-scan-shift-%: $(checks)/cells/asap7.v
	$(if $(filter %_latest.v,$(scan_netlists_$*)),@$(MAKE) --no-print-directory $(filter %_latest.v,$(scan_netlists_$*)))
	@mkdir -p $(checks)/scan
	@python3 scripts/scan_chains.py --design $* --netlist $(call final_or_latest,$*) $(scan_tile_$*) \
	  > $(checks)/scan/$*.args 2> $(checks)/scan/$*_chains.log; status=$$?; \
	cat $(checks)/scan/$*_chains.log; exit $$status
	$(call check,scan_shift $*,$(checks)/scan/$*.log,\
	  $(POPPY) sim $(scan_define_$*) $(checks)/cells/asap7.v $(scan_files_$*) tests/cases/scan_shift_tb.sv \
	  --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) -f $(checks)/scan/$*.args)

# Clock latency of the top's port registers after the clock tree, on the
# routed top with its extracted parasitics. With CLOCK_SPEF empty, the
# parasitics are estimated from the placement, for a clock tree database.
CLOCK_DB ?= $(NLPT_BUILD)/final.odb
CLOCK_SPEF ?= $(call level_spef,nlpt)
corner_of = $(word 1,$(subst -, ,$(1)))
mode_of = $(word 2,$(subst -, ,$(1)))

check-clock-latency:
	@$(MAKE) --no-print-directory -k $(clock_checks)

$(clock_checks): check-clock-latency-%:
	$(call needs,$(CLOCK_DB) $(CLOCK_SPEF),clock_latency $(subst -, ,$*))
	$(call check,clock_latency $(subst -, ,$*),$(checks)/clock_latency/$*.log,\
	  env DB=$(CLOCK_DB) CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) SPEF=$(CLOCK_SPEF) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_clock_latency.tcl)

# flat timing of both levels, from their final netlists and parasitics
flat_inputs = $(call level_netlist,nlpt) $(call level_netlist,nlpt_tile) \
  $(call level_spef,nlpt) $(call level_spef,nlpt_tile)

check-flat-timing:
	@$(MAKE) --no-print-directory -k $(flat_checks)

$(flat_checks): check-flat-timing-%:
	$(call needs,$(call flat_inputs,$*),flat_timing $(subst -, ,$*))
	$(call check,flat_timing $(subst -, ,$*),$(checks)/flat_timing/$*.log,\
	  env CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) \
	  TOP_NETLIST=$(word 1,$(call flat_inputs,$*)) TILE_NETLIST=$(word 2,$(call flat_inputs,$*)) \
	  TOP_SPEF=$(word 3,$(call flat_inputs,$*)) TILE_SPEF=$(word 4,$(call flat_inputs,$*)) \
	  REPORT=$(checks)/flat_timing/$*_paths.txt \
	  $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_flat_timing.tcl)

# the tile's models that the top reads, against the routed tile's timing
# with its extracted parasitics
check-tile-models:
	@$(MAKE) --no-print-directory -k $(model_checks)

$(model_checks): check-tile-models-%:
	$(call needs,$(TILE_VIEWS)/nlpt_tile_$*.lib $(call level_netlist,nlpt_tile) $(call level_spef,nlpt_tile),tile_models $*)
	@mkdir -p $(checks)/tile_models
	@env CORNER=$* NETLIST=$(call level_netlist,nlpt_tile) SPEF=$(call level_spef,nlpt_tile) OUT=$(checks)/tile_models \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/tile_model.tcl \
	  > $(checks)/tile_models/$*_extracted.log 2>&1 \
	  || { tail -n 20 $(checks)/tile_models/$*_extracted.log; echo "FAIL tile_models $*: the extracted tile could not be timed"; exit 1; }
	$(call check,tile_models $*,$(checks)/tile_models/$*.log,\
	  python3 scripts/check_tile_models.py --corner $* --model $(TILE_VIEWS)/nlpt_tile_$*.lib \
	  --extracted $(checks)/tile_models/nlpt_tile_$*.lib --latency $(checks)/tile_models/latency_$*.txt)

# the macro's models against its flat timing, from both levels' netlists
# and parasitics
MACRO_VIEWS ?= $(NLPT_BUILD)/abstract

check-macro-models:
	@$(MAKE) --no-print-directory -k $(macro_model_checks)

$(macro_model_checks): check-macro-models-%:
	$(call needs,$(MACRO_VIEWS)/nlpt_$*.lib $(flat_inputs),macro_models $*)
	@mkdir -p $(checks)/macro_models
	@rm -f $(addprefix $(checks)/macro_models/,nlpt_$*.lib latency_$*.txt estimates_$*.txt)
	@env CORNER=$* TOP_NETLIST=$(word 1,$(flat_inputs)) TILE_NETLIST=$(word 2,$(flat_inputs)) \
	  TOP_SPEF=$(word 3,$(flat_inputs)) TILE_SPEF=$(word 4,$(flat_inputs)) OUT=$(checks)/macro_models \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/macro_model.tcl \
	  > $(checks)/macro_models/$*_extracted.log 2>&1 \
	  || { tail -n 20 $(checks)/macro_models/$*_extracted.log; echo "FAIL macro_models $*: the flat macro could not be timed"; exit 1; }
	$(call check,macro_models $*,$(checks)/macro_models/$*.log,\
	  python3 scripts/check_macro_models.py --corner $* --model $(MACRO_VIEWS)/nlpt_$*.lib \
	  --extracted $(checks)/macro_models/nlpt_$*.lib --latency $(checks)/macro_models/latency_$*.txt \
	  --estimates $(checks)/macro_models/estimates_$*.txt)

# where each level's hold and setup repair buffers come from, on its final
# layout and the sign-off run's per-instance power (a run record, not a check)
census:
	@mkdir -p $(checks)/census
	env LEVEL=nlpt_tile DB=build/nlpt_tile/final.odb SPEF=build/nlpt_tile/final.spef \
	  POWER=build/signoff/nlpt_tile/power/instances.tsv OUT=$(checks)/census/nlpt_tile.txt \
	  $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/hold_census.tcl > $(checks)/census/nlpt_tile.log 2>&1
	env LEVEL=nlpt DB=build/nlpt/final.odb SPEF=build/nlpt/final.spef TILE_VIEWS=build/nlpt_tile/abstract \
	  POWER=build/signoff/nlpt/power/instances.tsv OUT=$(checks)/census/nlpt.txt \
	  $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/hold_census.tcl > $(checks)/census/nlpt.log 2>&1
	for group in symbols broadcast gradient power_history power_exchange block_power scan_en reset tile_outputs others; do \
	  env LEVEL=nlpt GROUP=$$group DB=build/nlpt/final.odb SPEF=build/nlpt/final.spef TILE_VIEWS=build/nlpt_tile/abstract \
	    POWER=build/signoff/nlpt/power/instances.tsv OUT=$(checks)/census/nlpt_$$group.txt \
	    $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/hold_census.tcl > $(checks)/census/nlpt_$$group.log 2>&1 || exit 1; \
	done

# damage that a [[fault]] plants in a copy of a layout database, by
# tests/faults/NAME.tcl
fault-%: tests/faults/%.tcl
	@mkdir -p $(checks)
	@NLPT_BUILD=$(NLPT_BUILD) $(LAYPNR) -no_splash -exit $< > $(checks)/fault-$*.log 2>&1 || { tail -n 20 $(checks)/fault-$*.log; exit 1; }
	@grep '^fault:' $(checks)/fault-$*.log

# Every level from a clean checkout to GDS: release 1.3's tile, held to its
# sha256, and the top. Signoff runs on the tile and on the top (after the
# hand-off views, whose pin tables it holds to the committed ones), and every
# own check runs. All of them run, and the target fails if any of them
# failed. SIGNOFF_ARGS goes to both runs (--record, for one).
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) nlpt_tile nlpt_tile-final nlpt_tile-views nlpt_tile-release
	$(MAKE) nlpt nlpt-final nlpt-views nlpt-pin_map
	@status=0; \
	signoff run signoff/nlpt_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/nlpt.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
