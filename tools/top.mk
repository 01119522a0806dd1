# command lines of the top, nlpt, for the root Makefile: synthesis and
# layout through detailed placement (nlpt), then the clock tree, routing, ECO
# and the final layout with its GDS (nlpt-final)

top := build/nlpt
nlpt_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nlpt.json"))["files"]))')

# the tile's abstract and timing models (nlpt_tile.lef, nlpt_tile_SS.lib,
# _TT, _FF), and its GDS for the merge
TILE_VIEWS ?= build/nlpt_tile/abstract
TILE_GDS ?= build/nlpt_tile/final.gds
export TILE_VIEWS TILE_GDS
nlpt_tile_views := $(TILE_VIEWS)/nlpt_tile.lef $(TILE_VIEWS)/nlpt_tile_SS.lib
nlpt_tile_fast := $(TILE_VIEWS)/nlpt_tile_FF.lib

nlpt_settings := flow/common/platform.tcl flow/nlpt/settings.tcl \
  constraints/nlpt_func.sdc $(constraint_helpers) $(nlpt_tile_views)
nlpt_procs := flow/common/stage.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/spare_sites.py flow/nlpt/spares.tcl \
  flow/nlpt/column.tcl $(layout_hooks)
nlpt_late_procs := $(nlpt_procs) flow/nlpt/clock.tcl $(nlpt_tile_fast)

# routing and the ECO take a fixed count of threads, so that the tile's
# runs keep theirs
NLPT_ROUTE_THREADS ?= 8

.PHONY: nlpt nlpt-synth nlpt-floorplan nlpt-scan_swap nlpt-power \
  nlpt-global_place nlpt-scan_stitch nlpt-detail_place nlpt-pin_map \
  nlpt-picture nlpt-early nlpt-clock_tree nlpt-global_route \
  nlpt-detail_route nlpt-eco nlpt-final nlpt-views nlpt-signoff clean-nlpt

nlpt: nlpt-detail_place nlpt-pin_map nlpt-picture
nlpt-synth: $(top)/1_synth/netlist.v
nlpt-floorplan: $(top)/2_floorplan.odb
nlpt-scan_swap: $(top)/3_scan_swap.odb
nlpt-power: $(top)/4_power.odb
nlpt-global_place: $(top)/5_global_place.odb
nlpt-scan_stitch: $(top)/6_scan_stitch.odb
nlpt-detail_place: $(top)/placed.def
nlpt-pin_map: $(top)/pin_map.csv
nlpt-picture: $(top)/placed.png
nlpt-clock_tree: $(top)/9_clock_tree.odb
nlpt-global_route: $(top)/10_global_route.odb
nlpt-detail_route: $(top)/routed.odb
nlpt-eco: $(top)/12_eco.odb
nlpt-final: $(top)/final.gds $(top)/final.png
nlpt-views: $(top)/abstract/nlpt.lef $(foreach corner,SS TT FF,$(top)/abstract/nlpt_$(corner).lib)

# synthesis, with the tiles and register files as black boxes; gatesyn only
# warns of a constraint that it can't apply (SDC-002), so that fails here
$(top)/1_synth.stamp: $(nlpt_rtl) tools/synth_top.tcl $(nlpt_settings) FORCE
	$(call stamp,$^,$(synth_version))

$(top)/1_synth/netlist.v: $(top)/1_synth.stamp
	@mkdir -p $(top)/1_synth
	@start=$$(date +%s); \
	RTL_FILES='$(nlpt_rtl)' $(GATESYN) tools/synth_top.tcl $(top)/1_synth > $(top)/1_synth.log 2>&1 \
	  || { tail -n 20 $(top)/1_synth.log; exit 1; }; \
	if grep '\[SDC-' $(top)/1_synth.log; then rm -f $@; exit 1; fi; \
	echo "synthesis of nlpt: $$(( $$(date +%s) - start )) s" | tee $(top)/1_synth.time

# $(call nlpt_stage,SCRIPT,INPUT,OUTPUTS[,PROCS[,THREADS]])
define nlpt_stage
$(top)/$(1).stamp: flow/nlpt/$(1).tcl $(2) $$(nlpt_settings) $$(or $(4),$$(nlpt_procs)) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(3) &: $(top)/$(1).stamp
	@mkdir -p $(top)/logs
	@start=$$$$(date +%s); \
	BUILD_DIR=$(top) LAYOUT_HOOKS=$$(layout_hooks) $$(LAYPNR) -threads $$(or $(5),$$(THREADS)) -no_splash -exit flow/nlpt/$(1).tcl > $(top)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(top)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(top)/logs/$(1).time
endef

$(eval $(call nlpt_stage,2_floorplan,$(top)/1_synth/netlist.v,$(top)/2_floorplan.odb))
$(eval $(call nlpt_stage,3_scan_swap,$(top)/2_floorplan.odb,$(top)/3_scan_swap.odb))
$(eval $(call nlpt_stage,4_power,$(top)/3_scan_swap.odb,$(top)/4_power.odb))
$(eval $(call nlpt_stage,5_global_place,$(top)/4_power.odb,$(top)/5_global_place.odb))
$(eval $(call nlpt_stage,6_scan_stitch,$(top)/5_global_place.odb,$(top)/6_scan_stitch.odb))
$(eval $(call nlpt_stage,7_detail_place,$(top)/6_scan_stitch.odb,$(top)/placed.odb $(top)/placed.def))
$(eval $(call nlpt_stage,8_pin_map,$(top)/placed.odb,$(top)/pin_map.csv))
$(eval $(call nlpt_stage,9_clock_tree,$(top)/placed.odb,$(top)/9_clock_tree.odb,$(nlpt_late_procs)))
$(eval $(call nlpt_stage,10_global_route,$(top)/9_clock_tree.odb,$(top)/10_global_route.odb,$(nlpt_late_procs)))
$(eval $(call nlpt_stage,11_detail_route,$(top)/10_global_route.odb,$(top)/routed.odb $(top)/routed.spef,$(nlpt_late_procs),$(NLPT_ROUTE_THREADS)))
$(eval $(call nlpt_stage,12_eco,$(top)/routed.odb $(top)/routed.spef,$(top)/12_eco.odb,$(nlpt_late_procs),$(NLPT_ROUTE_THREADS)))
$(eval $(call nlpt_stage,14_abstract,$(top)/final.odb,$(top)/abstract/nlpt.lef))
$(eval $(call nlpt_stage,13_final,$(top)/12_eco.odb $(TILE_GDS) flow/nlpt/stream.py,$(top)/final.odb $(top)/final.def $(top)/final.v $(top)/final.spef $(top)/final.gds,$(nlpt_late_procs)))

# timing models, one a corner, each in a session of its own, as several
# loaded corners mix their delays; the tiles count by their model at the
# same corner
define nlpt_timing_model
$(top)/15_timing_model_$(1).stamp: flow/nlpt/15_timing_model.tcl $(top)/final.odb $(top)/final.spef \
  $(TILE_VIEWS)/nlpt_tile_$(1).lib $$(nlpt_settings) $$(nlpt_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(top)/abstract/nlpt_$(1).lib: $(top)/15_timing_model_$(1).stamp
	$$(call layout,flow/nlpt/15_timing_model.tcl,$(top),15_timing_model_$(1),CORNER=$(1))
endef

$(foreach corner,SS TT FF,$(eval $(call nlpt_timing_model,$(corner))))

# pictures, drawn by OpenROAD since laypnr has no viewer
# $(call nlpt_picture,NAME): NAME.def drawn to NAME.png
define nlpt_picture
$(top)/$(1)_picture.stamp: $(top)/$(1).def flow/nlpt/picture.tcl $$(nlpt_settings) FORCE
	$$(call stamp,$$^,)

$(top)/$(1).png: $(top)/$(1)_picture.stamp
	@QT_QPA_PLATFORM=offscreen DEF=$(top)/$(1).def IMAGE=$$@ \
	  openroad -no_splash -exit flow/nlpt/picture.tcl > $(top)/logs/$(1)_picture.log 2>&1 \
	  || { tail -n 20 $(top)/logs/$(1)_picture.log; exit 1; }
endef

$(eval $(call nlpt_picture,placed))
$(eval $(call nlpt_picture,final))

nlpt-early: $(top)/placed.def
	signoff run signoff/nlpt.toml --early $(top)/placed.def

nlpt-signoff: $(top)/final.gds
	signoff run signoff/nlpt.toml --out build/signoff/nlpt -j 4

clean-nlpt:
	rm -rf $(top)
