# command lines of release 1.4's long-tap freeze, a metal-only ECO on the
# spare cells of release 1.3's routed top, for the root Makefile: the patched
# copy of the sources and its synthesis, the check of the rebuilt base, the
# plan and the ECO stages on the base's database, and the patched top's
# final layout and views in build/nlpt_eco

eco := build/nlpt_eco
eco_base := build/nlpt
eco_tile := build/nlpt_tile
eco_src := build/eco/src
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sdc := constraints/nlpt_freeze_long.sdc

# the patched copy of the RTL, the model, the bench and the design's file
# list, which names the copy's files
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nlpt.json"))["files"]))')
eco_rtl_files = $(addprefix $(eco_src)/,$(eco_rtl))

.PHONY: eco-sources eco-base nlpt_eco nlpt_eco-synth nlpt_eco-plan nlpt_eco-route nlpt_eco-final \
  nlpt_eco-views nlpt_eco-picture nlpt_eco-signoff clean-nlpt_eco

nlpt_eco: nlpt_eco-final nlpt_eco-views nlpt_eco-picture
eco-sources: build/eco/nlpt.json
nlpt_eco-synth: $(eco)/1_synth/netlist.v
nlpt_eco-plan: $(eco)/eco_plan.tcl
nlpt_eco-route: $(eco)/16_eco.odb
nlpt_eco-final: $(eco)/1_synth/netlist.v $(eco)/final.gds
nlpt_eco-views: $(eco)/abstract/nlpt.lef $(foreach corner,SS TT FF,$(eco)/abstract/nlpt_$(corner).lib) \
  $(eco)/bumps.toml $(eco)/pin_map.csv
nlpt_eco-picture: $(eco)/final.png $(eco)/eco_south.png

build/eco/sources.stamp: $(eco_patches) $(shell git ls-files rtl model tb designs 2>/dev/null) FORCE
	$(call stamp,$^,)

build/eco/nlpt.json: build/eco/sources.stamp
	@rm -rf $(eco_src) && mkdir -p $(eco_src)
	@cp -r rtl model tb designs $(eco_src)/
	@for patch in $(eco_patches); do \
	  patch -s -p1 -d $(eco_src) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design $(eco_src)/designs/nlpt.json --prefix $(eco_src) --out $@

# The ECO starts from release 1.3's top and tile as make rebuilds them, and
# stops unless they equal release 1.3's by sha256.
eco-base: $(eco)/base.ok

$(eco)/base.ok: eco/release_1_3.sha256 $(eco_base)/final.def $(eco_base)/final.v $(eco_base)/final.odb \
  $(eco_tile)/final.def $(eco_tile)/final.v $(eco_tile)/final.gds
	@mkdir -p $(@D)
	@sha256sum --check --strict eco/release_1_3.sha256 \
	  || { echo "eco: the rebuilt base is not release 1.3"; exit 1; }
	@touch $@

# synthesis of the patched RTL, the reference for sign-off's proofs
$(eco)/1_synth.stamp: build/eco/nlpt.json tools/synth_top.tcl $(nlpt_settings) FORCE
	$(call stamp,$^,$(synth_version))

$(eco)/1_synth/netlist.v: $(eco)/1_synth.stamp
	@mkdir -p $(eco)/1_synth
	@start=$$(date +%s); \
	RTL_FILES='$(eco_rtl_files)' $(GATESYN) tools/synth_top.tcl $(eco)/1_synth > $(eco)/1_synth.log 2>&1 \
	  || { tail -n 20 $(eco)/1_synth.log; exit 1; }; \
	if grep '\[SDC-' $(eco)/1_synth.log; then rm -f $@; exit 1; fi; \
	echo "synthesis of the patched nlpt: $$(( $$(date +%s) - start )) s" | tee $(eco)/1_synth.time

# the plan, from the base's netlist and placement
$(eco)/plan.stamp: $(eco)/base.ok flow/nlpt/eco_plan.py scripts/netlist.py FORCE
	$(call stamp,$^ $(eco_base)/final.v $(eco_base)/final.def,)

$(eco)/eco_plan.tcl: $(eco)/plan.stamp
	@mkdir -p $(eco)/reports
	python3 flow/nlpt/eco_plan.py --netlist $(eco_base)/final.v --def $(eco_base)/final.def \
	  --tcl $@ --report $(eco)/reports/eco_plan.txt > $(eco)/plan.log || { cat $(eco)/plan.log; rm -f $@; exit 1; }
	@tail -n 1 $(eco)/reports/eco_plan.txt

# $(call eco_stage,SCRIPT,INPUTS,OUTPUTS[,THREADS])
define eco_stage
$(eco)/$(1).stamp: flow/nlpt/$(1).tcl $(2) $$(nlpt_settings) $$(nlpt_late_procs) flow/nlpt/eco.tcl $(eco_sdc) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(3) &: $(eco)/$(1).stamp
	@mkdir -p $(eco)/logs $(eco)/reports
	@start=$$$$(date +%s); \
	BASE_DIR=$(eco_base) BUILD_DIR=$(eco) ECO_SDC=$(eco_sdc) LAYOUT_HOOKS=$$(layout_hooks) \
	  $$(LAYPNR) -threads $$(or $(4),$$(THREADS)) -no_splash -exit flow/nlpt/$(1).tcl > $(eco)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(eco)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(eco)/logs/$(1).time
endef

$(eval $(call eco_stage,16_eco,$(eco)/base.ok $(eco)/eco_plan.tcl,$(eco)/16_eco.odb $(eco)/16_eco.def,$(NLPT_ROUTE_THREADS)))
$(eval $(call eco_stage,17_eco_final,$(eco)/16_eco.odb $(TILE_GDS) flow/nlpt/stream.py,$(eco)/final.odb $(eco)/final.def $(eco)/final.v $(eco)/final.spef $(eco)/final.gds))

# the views, by release 1.3's scripts on the patched top
$(eco)/14_abstract.stamp: flow/nlpt/14_abstract.tcl $(eco)/final.odb $(nlpt_settings) $(nlpt_procs) FORCE
	$(call stamp,$^,$(layout_version))

$(eco)/abstract/nlpt.lef: $(eco)/14_abstract.stamp
	$(call layout,flow/nlpt/14_abstract.tcl,$(eco),14_abstract)

define eco_timing_model
$(eco)/15_timing_model_$(1).stamp: flow/nlpt/15_timing_model.tcl $(eco)/final.odb $(eco)/final.spef \
  $(TILE_VIEWS)/nlpt_tile_$(1).lib $$(nlpt_settings) $$(nlpt_procs) FORCE
	$$(call stamp,$$^,$$(layout_version))

$(eco)/abstract/nlpt_$(1).lib: $(eco)/15_timing_model_$(1).stamp
	$$(call layout,flow/nlpt/15_timing_model.tcl,$(eco),15_timing_model_$(1),CORNER=$(1))
endef

$(foreach corner,SS TT FF,$(eval $(call eco_timing_model,$(corner))))

$(eco)/bumps.toml: $(eco)/final.def scripts/bump_points.py
	python3 scripts/bump_points.py --def $< --out $@

# the pins did not move, so release 1.3's pin map stands
$(eco)/pin_map.csv: $(eco_base)/pin_map.csv
	@mkdir -p $(@D)
	cp $< $@

# pictures: the whole top, and the south block with the spares that the ECO
# used
$(eco)/final_picture.stamp: $(eco)/final.def flow/nlpt/picture.tcl $(nlpt_settings) FORCE
	$(call stamp,$^,)

$(eco)/final.png: $(eco)/final_picture.stamp
	@mkdir -p $(eco)/logs
	@QT_QPA_PLATFORM=offscreen DEF=$(eco)/final.def IMAGE=$@ \
	  openroad -no_splash -exit flow/nlpt/picture.tcl > $(eco)/logs/final_picture.log 2>&1 \
	  || { tail -n 20 $(eco)/logs/final_picture.log; exit 1; }

$(eco)/eco_picture.stamp: $(eco)/final.def $(eco)/eco_plan.tcl flow/nlpt/eco_picture.tcl $(nlpt_settings) FORCE
	$(call stamp,$^,)

$(eco)/eco_south.png: $(eco)/eco_picture.stamp
	@mkdir -p $(eco)/logs
	@QT_QPA_PLATFORM=offscreen DEF=$(eco)/final.def IMAGE=$@ PLAN=$(eco)/eco_plan.tcl AREA="55 4 130 32" RESOLUTION=0.04 \
	  openroad -gui -no_splash -exit flow/nlpt/eco_picture.tcl > $(eco)/logs/eco_picture.log 2>&1 \
	  || { tail -n 20 $(eco)/logs/eco_picture.log; exit 1; }

nlpt_eco-signoff: nlpt_eco
	signoff run signoff/nlpt_eco.toml --out build/signoff/nlpt_eco -j 4

clean-nlpt_eco:
	rm -rf $(eco) build/eco
