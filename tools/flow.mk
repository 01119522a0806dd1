# command lines of synthesis and layout, for the root Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr

synth_version := $(shell $(GATESYN) --version 2>&1)
layout_version := $(shell $(LAYPNR) --version 2>&1)

# options of laypnr's own, which the layout scripts ask for by step
layout_hooks := tools/layout_hooks.tcl

# $(call synthesize,DESIGN,FOLDER,RTL_FILES): netlist.v, stages/ and reports
# in FOLDER, log in FOLDER.log
# gatesyn only warns of a constraint that it can't apply (SDC-002), so such a
# warning fails the step here.
define synthesize
@mkdir -p $(2)
@start=$$(date +%s); \
RTL_FILES='$(3)' $(GATESYN) tools/synth.tcl $(1) $(2) > $(2).log 2>&1 \
  || { tail -n 20 $(2).log; exit 1; }; \
if grep '\[SDC-' $(2).log; then rm -f $(2)/netlist.v; exit 1; fi; \
echo "synthesis of $(1): $$(( $$(date +%s) - start )) s" | tee $(2).time
endef

# $(call layout,SCRIPT,BUILD_FOLDER,STAGE[,VARIABLES]): log and time in
# BUILD_FOLDER/logs; VARIABLES (NAME=VALUE ..) go to the script's environment
define layout
@mkdir -p $(2)/logs
@start=$$(date +%s); \
BUILD_DIR=$(2) LAYOUT_HOOKS=$(layout_hooks) $(4) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2)/logs/$(3).log 2>&1 \
  || { tail -n 20 $(2)/logs/$(3).log; exit 1; }; \
echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(2)/logs/$(3).time
endef
