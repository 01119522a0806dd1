# thornback-nlpt: make builds every level from the committed files; the tools'
# own command lines are in tools/

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE

# A stamp holds the digest of a stage's inputs and is rewritten only when
# that digest changes, so a stage reruns after an edit but not after a touch.
# $(call stamp,INPUTS,VERSIONS)
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

constraint_helpers := /opt/signoff/sdc.tcl

include $(sort $(wildcard tools/*.mk))

# nlpt_tile

tile := build/nlpt_tile
tile_rtl := rtl/nlpt_pkg.sv rtl/nlpt_sincos_pkg.sv rtl/nlpt_clock_gate.sv \
  rtl/nlpt_power.sv rtl/nlpt_window.sv rtl/nlpt_sincos.sv rtl/nlpt_rotate.sv \
  rtl/nlpt_slicer.sv rtl/nlpt_gradient.sv rtl/nlpt_tile.sv
tile_settings := flow/common/platform.tcl flow/nlpt_tile/settings.tcl \
  constraints/nlpt_tile_func.sdc $(constraint_helpers)
tile_procs := flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl

.PHONY: nlpt_tile nlpt_tile-synth nlpt_tile-floorplan nlpt_tile-scan_swap \
  nlpt_tile-power nlpt_tile-global_place nlpt_tile-scan_stitch \
  nlpt_tile-detail_place nlpt_tile-picture nlpt_tile-early clean-nlpt_tile

all: nlpt_tile
nlpt_tile: nlpt_tile-detail_place nlpt_tile-picture
nlpt_tile-synth: $(tile)/1_synth/netlist.v
nlpt_tile-floorplan: $(tile)/2_floorplan.odb
nlpt_tile-scan_swap: $(tile)/3_scan_swap.odb
nlpt_tile-power: $(tile)/4_power.odb
nlpt_tile-global_place: $(tile)/5_global_place.odb
nlpt_tile-scan_stitch: $(tile)/6_scan_stitch.odb
nlpt_tile-detail_place: $(tile)/placed.def
nlpt_tile-picture: $(tile)/placed.png

$(tile)/1_synth.stamp: $(tile_rtl) tools/synth.tcl $(tile_settings) FORCE
	$(call stamp,$^,$(synth_version))

$(tile)/1_synth/netlist.v: $(tile)/1_synth.stamp
	$(call synthesize,nlpt_tile,$(tile)/1_synth,$(tile_rtl))

# $(call tile_stage,SCRIPT,INPUT,OUTPUTS)
define tile_stage
$(tile)/$(1).stamp: flow/nlpt_tile/$(1).tcl $(2) $(tile_settings) $(tile_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(3) &: $(tile)/$(1).stamp
	$$(call layout,flow/nlpt_tile/$(1).tcl,$(tile),$(1))
endef

$(eval $(call tile_stage,2_floorplan,$(tile)/1_synth/netlist.v,$(tile)/2_floorplan.odb))
$(eval $(call tile_stage,3_scan_swap,$(tile)/2_floorplan.odb,$(tile)/3_scan_swap.odb))
$(eval $(call tile_stage,4_power,$(tile)/3_scan_swap.odb,$(tile)/4_power.odb))
$(eval $(call tile_stage,5_global_place,$(tile)/4_power.odb,$(tile)/5_global_place.odb))
$(eval $(call tile_stage,6_scan_stitch,$(tile)/5_global_place.odb,$(tile)/6_scan_stitch.odb))
$(eval $(call tile_stage,7_detail_place,$(tile)/6_scan_stitch.odb,$(tile)/placed.odb $(tile)/placed.def))

$(tile)/picture.stamp: $(tile)/placed.def flow/common/picture.tcl flow/common/platform.tcl FORCE
	$(call stamp,$^,)

$(tile)/placed.png: $(tile)/picture.stamp
	@QT_QPA_PLATFORM=offscreen DESIGN=nlpt_tile DEF=$(tile)/placed.def IMAGE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(tile)/logs/picture.log 2>&1

nlpt_tile-early: $(tile)/placed.def
	signoff run signoff/nlpt_tile.toml --early $(tile)/placed.def

clean-nlpt_tile:
	rm -rf $(tile)

FORCE:
