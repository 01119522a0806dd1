# command lines of the top, nlpt: synthesis and layout through detailed
# placement, for the root Makefile

top := build/nlpt
nlpt_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nlpt.json"))["files"]))')

# the tile's placed abstract: nlpt_tile.lef and nlpt_tile_SS.lib, _TT, _FF
TILE_VIEWS ?= build/nlpt_tile/abstract
export TILE_VIEWS
nlpt_tile_views := $(TILE_VIEWS)/nlpt_tile.lef $(TILE_VIEWS)/nlpt_tile_SS.lib

nlpt_settings := flow/common/platform.tcl flow/nlpt/settings.tcl \
  constraints/nlpt_func.sdc $(constraint_helpers) $(nlpt_tile_views)
nlpt_procs := flow/common/stage.tcl flow/common/scan.tcl flow/nlpt/column.tcl

.PHONY: nlpt nlpt-synth nlpt-floorplan nlpt-scan_swap nlpt-power \
  nlpt-global_place nlpt-scan_stitch nlpt-detail_place nlpt-pin_map \
  nlpt-picture nlpt-early clean-nlpt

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

# $(call nlpt_stage,SCRIPT,INPUT,OUTPUTS)
define nlpt_stage
$(top)/$(1).stamp: flow/nlpt/$(1).tcl $(2) $$(nlpt_settings) $$(nlpt_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(3) &: $(top)/$(1).stamp
	@mkdir -p $(top)/logs
	@start=$$$$(date +%s); \
	BUILD_DIR=$(top) $$(LAYPNR) -threads $$(THREADS) -no_splash -exit flow/nlpt/$(1).tcl > $(top)/logs/$(1).log 2>&1 \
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

# picture, drawn by OpenROAD since laypnr has no viewer
$(top)/picture.stamp: $(top)/placed.def flow/nlpt/picture.tcl $(nlpt_settings) FORCE
	$(call stamp,$^,)

$(top)/placed.png: $(top)/picture.stamp
	@QT_QPA_PLATFORM=offscreen DEF=$(top)/placed.def IMAGE=$@ \
	  openroad -no_splash -exit flow/nlpt/picture.tcl > $(top)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(top)/logs/picture.log; exit 1; }

nlpt-early: $(top)/placed.def
	signoff run signoff/nlpt.toml --early $(top)/placed.def

clean-nlpt:
	rm -rf $(top)
