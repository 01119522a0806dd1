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

# $(call stage,LEVEL,SCRIPT,INPUT,OUTPUTS): a layout stage of flow/LEVEL,
# rerun when its script, its input or the level's settings and procs change
define stage
build/$(1)/$(2).stamp: flow/$(1)/$(2).tcl $(3) $$($(1)_settings) $$($(1)_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(4) &: build/$(1)/$(2).stamp
	$$(call layout,flow/$(1)/$(2).tcl,build/$(1),$(2))
endef

# $(call timing_model,LEVEL,SCRIPT,INPUT,CORNER): one Liberty view a corner,
# each in a session of its own, as several loaded corners mix their delays
define timing_model
build/$(1)/$(2)_$(4).stamp: flow/$(1)/$(2).tcl $(3) $$($(1)_settings) $$($(1)_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

build/$(1)/abstract/$(1)_$(4).lib: build/$(1)/$(2)_$(4).stamp
	$$(call layout,flow/$(1)/$(2).tcl,build/$(1),$(2)_$(4),CORNER=$(4))
endef

# $(call picture,LEVEL,DEF): DEF drawn to the same name with .png
define picture
build/$(1)/$(notdir $(2:.def=))_picture.stamp: $(2) flow/common/picture.tcl flow/common/platform.tcl FORCE
	$$(call stamp,$$^,)

$(2:.def=.png): build/$(1)/$(notdir $(2:.def=))_picture.stamp
	@QT_QPA_PLATFORM=offscreen DESIGN=$(1) DEF=$(2) IMAGE=$$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > build/$(1)/logs/$(notdir $(2:.def=))_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/$(notdir $(2:.def=))_picture.log; exit 1; }
endef

# $(call spare_picture,LEVEL): the final layout with its spare groups marked
define spare_picture
build/$(1)/spares_picture.stamp: build/$(1)/final.def flow/common/spare_picture.tcl flow/common/platform.tcl flow/$(1)/settings.tcl FORCE
	$$(call stamp,$$^,)

build/$(1)/spares.png: build/$(1)/spares_picture.stamp
	@mkdir -p build/$(1)/logs
	@QT_QPA_PLATFORM=offscreen DESIGN=$(1) DEF=build/$(1)/final.def IMAGE=$$@ \
	  openroad -gui -no_splash -exit flow/common/spare_picture.tcl > build/$(1)/logs/spares_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/spares_picture.log; exit 1; }
endef

# the top's floorplan with its flop and gate groups marked
build/nlpt/spare_groups.png: build/nlpt/final.def scripts/floorplan_picture.py scripts/power_map.py
	python3 scripts/floorplan_picture.py --def $< --out $@ --spares

.PHONY: spare-pictures
spare-pictures: build/nlpt_tile/spares.png build/nlpt/spares.png build/nlpt/spare_groups.png

# nlpt_tile
# nlpt_tile runs through detailed placement; the clock tree, routing, ECO,
# final layout and the views for the top follow in their own targets.

tile := build/nlpt_tile
nlpt_tile_rtl := rtl/nlpt_pkg.sv rtl/nlpt_sincos_pkg.sv rtl/nlpt_clock_gate.sv \
  rtl/nlpt_power.sv rtl/nlpt_window.sv rtl/nlpt_sincos.sv rtl/nlpt_rotate.sv \
  rtl/nlpt_slicer.sv rtl/nlpt_gradient.sv rtl/nlpt_tile.sv
nlpt_tile_settings := flow/common/platform.tcl flow/nlpt_tile/settings.tcl \
  constraints/nlpt_tile_func.sdc $(constraint_helpers)
nlpt_tile_procs := flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/spare_sites.py \
  $(layout_hooks)
nlpt_tile_final := $(tile)/final.odb $(tile)/final.def $(tile)/final.v $(tile)/final.spef $(tile)/final.gds

.PHONY: nlpt_tile nlpt_tile-synth nlpt_tile-floorplan nlpt_tile-scan_swap \
  nlpt_tile-power nlpt_tile-global_place nlpt_tile-scan_stitch \
  nlpt_tile-detail_place nlpt_tile-picture nlpt_tile-cts nlpt_tile-route \
  nlpt_tile-eco nlpt_tile-final nlpt_tile-views nlpt_tile-abstract \
  nlpt_tile-early nlpt_tile-signoff nlpt_tile-release clean-nlpt_tile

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
nlpt_tile-cts: $(tile)/8_cts.odb
nlpt_tile-route: $(tile)/9_route.odb
nlpt_tile-eco: $(tile)/10_eco.odb
nlpt_tile-final: $(nlpt_tile_final) $(tile)/final.png
nlpt_tile-views: $(tile)/abstract/nlpt_tile.lef \
  $(foreach corner,SS TT FF,$(tile)/abstract/nlpt_tile_$(corner).lib)
nlpt_tile-abstract: nlpt_tile-views

$(tile)/1_synth.stamp: $(nlpt_tile_rtl) tools/synth.tcl $(nlpt_tile_settings) FORCE
	$(call stamp,$^,$(synth_version))

$(tile)/1_synth/netlist.v: $(tile)/1_synth.stamp
	$(call synthesize,nlpt_tile,$(tile)/1_synth,$(nlpt_tile_rtl))

$(eval $(call stage,nlpt_tile,2_floorplan,$(tile)/1_synth/netlist.v,$(tile)/2_floorplan.odb))
$(eval $(call stage,nlpt_tile,3_scan_swap,$(tile)/2_floorplan.odb,$(tile)/3_scan_swap.odb))
$(eval $(call stage,nlpt_tile,4_power,$(tile)/3_scan_swap.odb,$(tile)/4_power.odb))
$(eval $(call stage,nlpt_tile,5_global_place,$(tile)/4_power.odb,$(tile)/5_global_place.odb))
$(eval $(call stage,nlpt_tile,6_scan_stitch,$(tile)/5_global_place.odb,$(tile)/6_scan_stitch.odb))
$(eval $(call stage,nlpt_tile,7_detail_place,$(tile)/6_scan_stitch.odb,$(tile)/placed.odb $(tile)/placed.def))
$(eval $(call picture,nlpt_tile,$(tile)/placed.def))
$(eval $(call stage,nlpt_tile,8_cts,$(tile)/placed.odb,$(tile)/8_cts.odb))
$(eval $(call stage,nlpt_tile,9_route,$(tile)/8_cts.odb,$(tile)/9_route.odb))
$(eval $(call stage,nlpt_tile,10_eco,$(tile)/9_route.odb flow/common/extract.tcl,$(tile)/10_eco.odb))
$(eval $(call stage,nlpt_tile,11_final,$(tile)/10_eco.odb flow/common/extract.tcl flow/common/stream.py,$(nlpt_tile_final)))
$(eval $(call picture,nlpt_tile,$(tile)/final.def))
$(eval $(call spare_picture,nlpt_tile))
$(eval $(call spare_picture,nlpt))
$(eval $(call stage,nlpt_tile,12_abstract,$(tile)/final.odb,$(tile)/abstract/nlpt_tile.lef))
$(foreach corner,SS TT FF,$(eval $(call timing_model,nlpt_tile,13_timing_model,$(tile)/final.odb $(tile)/final.spef,$(corner))))

nlpt_tile-early: $(tile)/placed.def
	signoff run signoff/nlpt_tile.toml --early $(tile)/placed.def

nlpt_tile-signoff: $(nlpt_tile_final)
	signoff run signoff/nlpt_tile.toml --out build/signoff/nlpt_tile -j 4

# The tile is release 1.3's: its RTL and scripts are unchanged, and its
# rebuilt layout must equal release 1.3's by sha256.
nlpt_tile-release: $(nlpt_tile_final)
	@sha256sum --check --strict flow/nlpt_tile/release_1_3.sha256 \
	  || { echo "nlpt_tile: the rebuilt tile is not release 1.3's"; exit 1; }

clean-nlpt_tile:
	rm -rf $(tile)

# the bumps' feed points on the routed top's supply straps, for the IR
# analysis; signoff/nlpt.bumps.toml is this file, held to it by [[rebuilt]]
.PHONY: nlpt-bumps
nlpt-bumps: $(top)/bumps.toml
nlpt-views: $(top)/bumps.toml

$(top)/bumps.toml: $(top)/final.def scripts/bump_points.py
	python3 scripts/bump_points.py --def $< --out $@

FORCE:

# hand-off
# The views for the chip in build/handoff: the routed macro's GDS with its
# tiles, its abstract and timing models, both levels' netlists and
# parasitics, the integration constraints and the pin tables. HANDOFF_TOP
# names the top's build folder.

handoff := build/handoff
abutment := build/abutment
corners := SS TT FF
HANDOFF_TOP ?= build/nlpt

.PHONY: handoff abutment abutment-drc abutment-timing-SS abutment-timing-FF

# The extraction rules have one corner, so one SPEF of each level serves
# SS, TT and FF, linked under each corner's name. The integration
# constraints are filled in from the templates in handoff/ with the
# reference registers that the flow's constraints pick on the routed macro.
handoff: nlpt-final nlpt-views nlpt-pin_map nlpt_tile-final
	@mkdir -p $(handoff)
	cp $(HANDOFF_TOP)/final.gds $(handoff)/nlpt.gds
	cp $(HANDOFF_TOP)/abstract/nlpt.lef $(foreach corner,$(corners),$(HANDOFF_TOP)/abstract/nlpt_$(corner).lib) $(handoff)/
	cp $(HANDOFF_TOP)/final.v $(handoff)/nlpt.v
	cp build/nlpt_tile/final.v $(handoff)/nlpt_tile.v
	cp $(HANDOFF_TOP)/final.spef $(handoff)/nlpt_SS.spef
	cp build/nlpt_tile/final.spef $(handoff)/nlpt_tile_SS.spef
	for level in nlpt nlpt_tile; do \
	  for corner in TT FF; do ln -f $(handoff)/$${level}_SS.spef $(handoff)/$${level}_$$corner.spef || exit 1; done; \
	done
	cp doc/integration.rst $(handoff)/
	python3 handoff/reference_registers.py --out $(handoff) --netlist $(HANDOFF_TOP)/final.v --spef $(HANDOFF_TOP)/final.spef
	python3 handoff/pin_tables.py --lef $(handoff)/nlpt.lef --flow-map $(HANDOFF_TOP)/pin_map.csv --out $(handoff)
	python3 handoff/check_sdc.py --netlist $(HANDOFF_TOP)/final.v --spef $(HANDOFF_TOP)/final.spef
	cd $(handoff) && sha256sum nlpt* integration.rst > SHA256SUMS

# Two copies of the macro abutted north to south: the kit's DRC deck across
# the shared edge, the straps and pins that meet there, and the neighbour
# powers timed on the macro's own models. Both parts run, and the target
# fails if either failed.
abutment:
	@$(MAKE) --no-print-directory -k abutment-drc abutment-timing-SS abutment-timing-FF

abutment-drc:
	$(call needs,$(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/abstract/nlpt.lef,abutment)
	$(call check,abutment,$(abutment)/drc.log,\
	  python3 scripts/abutment_drc.py --gds $(HANDOFF_TOP)/final.gds --lef $(HANDOFF_TOP)/abstract/nlpt.lef \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --out $(abutment)/drc)

# setup at SS and hold at FF, each corner in a session of its own
abutment-timing-SS abutment-timing-FF: abutment-timing-%:
	$(call needs,$(HANDOFF_TOP)/abstract/nlpt_$*.lib,abutment_timing $*)
	$(call check,abutment_timing $*,$(abutment)/timing_$*.log,\
	  env LIB=$(HANDOFF_TOP)/abstract/nlpt_$*.lib CORNER=$* OUT=$(abutment)/timing \
	  sta -no_splash -exit scripts/abutment_timing.tcl)
