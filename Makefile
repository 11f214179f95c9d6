SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS := 8
CPUS ?= 0-7
QUAD_DIR ?= build/ctr_quad
TOP_DIR ?= build/ctr_top
SDC_DIR := $(CURDIR)/constraints
MODES := func_osc func_nav scan_shift
CORNERS := slow typ fast
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# side of the top's south-east keep-out (flow/ctr_top.cfg.tcl, keepout_size)
TOP_KEEPOUT_UM := $(shell sed -n 's/^set keepout_size *\([0-9.]*\).*/\1/p' flow/ctr_top.cfg.tcl)
export PDK_ROOT FLOW_HOME

# RTL from the design description, else the file list, else every source
RTL_FILES ?= $(shell \
  if [ -f designs/ctr_top.json ]; then \
    $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ctr_top.json"))["files"]))'; \
  elif [ -f rtl/files.f ]; then grep -v -e '^\s*\#' -e '^\s*$$' rtl/files.f; \
  else ls rtl/*.sv; fi)

.DEFAULT_GOAL := place-quad

include tools/flow.mk

# content stamps: a stage reruns only when the bytes of its inputs change
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@start=$$(date +%s); ( $(1) ); echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/runtimes.txt
endef

LAYOUT_COMMON = flow/common.tcl flow/$(1).cfg.tcl $(LAYOUT_HOOKS)

# kit views for the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
# cells that the kit's SRAM layouts leave empty
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# a run-time copy of the platform's layer technology that names the LEFs and
# the layer map by full path, since the DEF reader would look for them beside the DEF
# $(call layer_tech,LYT,OUT,LEFS)
define layer_tech
sed -e 's,<lef-files>.*</lef-files>,$(foreach f,$(3),<lef-files>$(abspath $(f))</lef-files>),' \
  -e 's,<map-file>\(.*\)</map-file>,<map-file>$(dir $(1))\1</map-file>,' $(1) > $(2)
endef

# $(call level,DESIGN,DIR,BLACKBOXES,EXTRA_FLOORPLAN_INPUTS)
define level
$(2)/files.txt: FORCE
	@mkdir -p $(2)
	@printf '%s\n' $$(RTL_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/synth.stamp: $(2)/files.txt FORCE
	$$(call stamp,$$(RTL_FILES) $(2)/files.txt tools/synth.tcl $(SDC_DIR)/$(1)/func_osc.sdc,$(3))

$(2)/synth.v: $(2)/synth.stamp
	$$(call timed,$$(call run_synth,$(1),$(2),$(3)),synth)

$(2)/2_floorplan.stamp: $(2)/synth.v $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan.tcl $(call LAYOUT_COMMON,$(1)) $(SDC_DIR)/$(1)/func_osc.sdc)

$(2)/2_floorplan.odb: $(2)/2_floorplan.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),floorplan.tcl,2_floorplan.log),floorplan)

$(2)/3_pdn.stamp: $(2)/2_floorplan.odb FORCE
	$$(call stamp,$$< flow/pdn.tcl flow/pdn_$(1).tcl $(call LAYOUT_COMMON,$(1)))

$(2)/3_pdn.odb: $(2)/3_pdn.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),pdn.tcl,3_pdn.log),pdn)

$(2)/4_place.stamp: $(2)/3_pdn.odb FORCE
	$$(call stamp,$$< flow/place.tcl flow/scan.tcl $(call LAYOUT_COMMON,$(1)) $(SDC_DIR)/$(1)/func_osc.sdc)

$(2)/4_place.odb: $(2)/4_place.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),place.tcl,4_place.log),place)

$(2)/placed.png: $(2)/4_place.odb flow/image.tcl
	$$(call run_image,$(1),$(2),4_place.def,placed.png)
endef

# $(call stage,DESIGN,DIR,NAME,SCRIPT,INPUT,EXTRA_INPUTS)
define stage
$(2)/$(3).stamp: $(2)/$(5).odb FORCE
	$$(call stamp,$$< flow/$(4) $(6) $(call LAYOUT_COMMON,$(1)) $(wildcard $(SDC_DIR)/$(1)/*.sdc))

$(2)/$(3).odb: $(2)/$(3).stamp
	$$(call timed,$$(call run_layout,$(1),$(2),$(4),$(3).log),$(3))
endef

# timing of a stage in each mode and corner: STAGE_MODE_CORNER.timing.txt
corner_of = $(lastword $(subst _, ,$(1)))
mode_of = $(patsubst %_$(call corner_of,$(1)),%,$(1))
reports = $(foreach s,$(2),$(foreach m,$(MODES),$(foreach c,$(CORNERS),$(1)/$(s)_$(m)_$(c).timing.txt)))

# $(call stage_reports,DESIGN,DIR,STAGE)
define stage_reports
$(2)/$(3)_%.stamp: $(2)/$(3).odb FORCE
	$$(call stamp,$$< flow/report.tcl $(call LAYOUT_COMMON,$(1)) $(wildcard $(SDC_DIR)/$(1)/*.sdc))

$(2)/$(3)_%.timing.txt: $(2)/$(3)_%.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),report.tcl,$(3)_$$*.report.log,STAGE=$(3) MODE=$$(call mode_of,$$*) CORNER=$$(call corner_of,$$*)),report_$(3)_$$*)
endef

# the open router's antenna check of the routed level, which the final
# stage's antenna ECO reads
# $(call antenna_open,DESIGN,DIR)
define antenna_open
$(2)/5_route.antenna_open.txt: $(2)/5_route.odb flow/antenna_open.tcl
	cd $(2) && env DESIGN=$(1) BUILD_DIR=$(abspath $(2)) QUAD_DIR=$(abspath $(QUAD_DIR)) \
	  $(PIN_CPUS) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(CURDIR)/flow/antenna_open.tcl \
	  > 5_route.antenna_open.log 2>&1 || { tail 5_route.antenna_open.log; exit 1; }

$(2)/6_final.stamp: $(2)/5_route.antenna_open.txt
endef

STAGES := 4_place 5_cts 5_grt 5_route 6_final
LAYOUT_STAGES = \
  $(eval $(call stage,$(1),$(2),5_cts,cts.tcl,4_place,flow/clocks.tcl)) \
  $(eval $(call stage,$(1),$(2),5_grt,grt.tcl,5_cts,)) \
  $(eval $(call stage,$(1),$(2),5_route,route.tcl,5_grt,)) \
  $(eval $(call stage,$(1),$(2),6_final,final.tcl,5_route,flow/clocks.tcl flow/antenna.tcl flow/fill.json $(2)/5_route.antenna_open.txt)) \
  $(eval $(call antenna_open,$(1),$(2))) \
  $(foreach s,$(STAGES),$(eval $(call stage_reports,$(1),$(2),$(s))))

# final views of a routed level
define finish
$(2)/final.def $(2)/final.v: $(2)/6_final.odb
	@test -f $$@

$(2)/final.png: $(2)/final.def flow/image.tcl
	$$(call run_image,$(1),$(2),final.def,final.png)

$(2)/klayout.lyt: $$(PLATFORM_DIR)/sg13g2.lyt $(3)
	$$(call layer_tech,$$<,$$@,$$(TECH_LEFS) $(3))

ifeq ($(5),)
$(2)/final.gds: $(2)/final.def $(2)/klayout.lyt $(4)
	$$(call timed,$$(call run_gds,$(1),$(2),final.def,final.gds,$$(CELL_GDS) $(4),$$(EMPTY_CELLS)),gds)
else
# merged GDS, then Activ fill of the area outside every instance and the keep-out
$(2)/merged.gds: $(2)/final.def $(2)/klayout.lyt $(4)
	$$(call timed,$$(call run_gds,$(1),$(2),final.def,merged.gds,$$(CELL_GDS) $(4),$$(EMPTY_CELLS)),gds)

$(2)/activ_fill.stamp: $(2)/merged.gds FORCE
	$$(call stamp,$$< flow/activ_fill.py,$(5))

$(2)/final.gds: $(2)/activ_fill.stamp
	$$(call timed,$$(KLAYOUT_PYTHON) flow/activ_fill.py $(2)/merged.gds $$@ --keepout $(5) --report $(2)/activ_fill.txt > $(2)/activ_fill.log 2>&1 \
	  || { tail $(2)/activ_fill.log; exit 1; },activ_fill)
endif
endef

$(eval $(call level,ctr_quad,$(QUAD_DIR),))
$(eval $(call level,ctr_top,$(TOP_DIR),ctr_quad,$(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib)))
$(call LAYOUT_STAGES,ctr_quad,$(QUAD_DIR))
$(call LAYOUT_STAGES,ctr_top,$(TOP_DIR))
$(eval $(call finish,ctr_quad,$(QUAD_DIR),,))
$(eval $(call finish,ctr_top,$(TOP_DIR),$(QUAD_DIR)/ctr_quad.lef,$(QUAD_DIR)/final.gds,$(TOP_KEEPOUT_UM)))

# partition views from the routed partition, one session for each corner
$(QUAD_DIR)/abstract.stamp: $(QUAD_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/abstract.tcl flow/clocks.tcl $(call LAYOUT_COMMON,ctr_quad) $(SDC_DIR)/ctr_quad/func_osc.sdc)

$(QUAD_DIR)/ctr_quad_%.lib: $(QUAD_DIR)/abstract.stamp
	$(call timed,$(call run_layout,ctr_quad,$(QUAD_DIR),abstract.tcl,abstract_$*.log,CORNER=$*),abstract_$*)

$(QUAD_DIR)/ctr_quad.lef: $(QUAD_DIR)/ctr_quad_slow.lib
	@test -f $@

$(QUAD_DIR)/insertion.txt: $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib)
	@{ head -1 $(QUAD_DIR)/insertion_slow.txt; for c in $(CORNERS); do tail -n +2 $(QUAD_DIR)/insertion_$$c.txt; done; } > $@

# the top's clock tree stages read the partition's insertion table
$(TOP_DIR)/5_cts.odb $(TOP_DIR)/6_final.odb: $(QUAD_DIR)/insertion.txt

.PHONY: synth-quad place-quad route-quad gds-quad abstract-quad synth-top place-top route-top gds-top images
# The Activ fill's grid guard must pass a snapped fill and stop an
# off-grid one, on a small layout that the case draws itself.
.PHONY: activ-fill-selftest
activ-fill-selftest:
	@mkdir -p build
	@$(KLAYOUT_PYTHON) tests/cases/activ_fill_offgrid/selftest.py build/activ_fill_selftest > build/activ_fill_selftest.txt 2>&1 \
	  || { cat build/activ_fill_selftest.txt; echo "activ fill self-test failed"; exit 1; }
	@tail -n 3 build/activ_fill_selftest.txt

.PHONY: check-floorplan check-floorplan-selftest FORCE
synth-quad: $(QUAD_DIR)/synth.v
place-quad: $(QUAD_DIR)/4_place.odb $(call reports,$(QUAD_DIR),4_place) $(QUAD_DIR)/placed.png
route-quad: $(QUAD_DIR)/final.def $(call reports,$(QUAD_DIR),$(STAGES)) $(QUAD_DIR)/final.png
gds-quad: $(QUAD_DIR)/final.gds
abstract-quad: $(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib) $(QUAD_DIR)/insertion.txt
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/4_place.odb $(call reports,$(TOP_DIR),4_place) $(TOP_DIR)/placed.png
route-top: $(TOP_DIR)/final.def $(call reports,$(TOP_DIR),$(STAGES)) $(TOP_DIR)/final.png
gds-top: $(TOP_DIR)/final.gds
images: $(QUAD_DIR)/placed.png $(TOP_DIR)/placed.png $(QUAD_DIR)/final.png $(TOP_DIR)/final.png

check-floorplan: $(QUAD_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(QUAD_DIR)/4_place.def --scan $(QUAD_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(TOP_DIR)/4_place.def --lef $(QUAD_DIR)/ctr_quad.lef \
	  --scan $(TOP_DIR)/scan_chains.txt

# the check must reject the bad case for the pin on the wrong edge, not for any other reason
check-floorplan-selftest:
	@mkdir -p build; status=0; $(PYTHON) scripts/check_floorplan.py --level ctr_quad \
	  --def tests/cases/floorplan_bad/ctr_quad.def > build/check_floorplan_selftest.txt || status=$$?; \
	top=0; $(PYTHON) scripts/check_floorplan.py --level ctr_top \
	  --def tests/cases/floorplan_bad/ctr_top.def >> build/check_floorplan_selftest.txt || top=$$?; cat build/check_floorplan_selftest.txt; \
	if [ $$status -eq 1 ] && grep -q "pin rd_valid .* is on the N edge, not S" build/check_floorplan_selftest.txt \
	    && [ $$top -eq 1 ] && grep -q "FAIL ctr_top: aspect 1.346 outside 1.45 to 1.55" build/check_floorplan_selftest.txt; then \
	  echo "check_floorplan rejected tests/cases/floorplan_bad as it should"; \
	else echo "check_floorplan did not reject tests/cases/floorplan_bad (exit $$status, $$top)"; exit 1; fi

FORCE:
include ci.mk
include checks.mk
include release.mk
include handoff.mk
include tools/sim.mk
