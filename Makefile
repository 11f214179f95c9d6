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
OPENROAD ?= openroad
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

LAYOUT_COMMON = flow/common.tcl flow/$(1).cfg.tcl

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

$(2)/4_place_%.stamp: $(2)/4_place.odb FORCE
	$$(call stamp,$$< flow/report.tcl $(call LAYOUT_COMMON,$(1)) $(SDC_DIR)/$(1)/$$*.sdc)

$(2)/4_place_%.timing.txt: $(2)/4_place_%.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),report.tcl,4_place_$$*.report.log,STAGE=4_place MODE=$$*),report_$$*)

$(2)/placed.png: $(2)/4_place.odb flow/image.tcl
	cd $(2) && QT_QPA_PLATFORM=offscreen DEF=4_place.def QUAD_DIR=$(abspath $(QUAD_DIR)) DESIGN=$(1) BUILD_DIR=$(abspath $(2)) \
	  taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(CURDIR)/flow/image.tcl > image.log 2>&1 || { tail image.log; exit 1; }
endef

$(eval $(call level,ctr_quad,$(QUAD_DIR),))
$(eval $(call level,ctr_top,$(TOP_DIR),ctr_quad,$(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib)))

# partition views, one session for each corner
$(QUAD_DIR)/abstract.stamp: $(QUAD_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/abstract.tcl $(call LAYOUT_COMMON,ctr_quad) $(SDC_DIR)/ctr_quad/func_osc.sdc)

$(QUAD_DIR)/ctr_quad_%.lib: $(QUAD_DIR)/abstract.stamp
	$(call timed,$(call run_layout,ctr_quad,$(QUAD_DIR),abstract.tcl,abstract_$*.log,CORNER=$*),abstract_$*)

$(QUAD_DIR)/ctr_quad.lef: $(QUAD_DIR)/ctr_quad_slow.lib
	@test -f $@

.PHONY: synth-quad place-quad abstract-quad synth-top place-top images check-floorplan check-floorplan-selftest FORCE
synth-quad: $(QUAD_DIR)/synth.v
place-quad: $(QUAD_DIR)/4_place.odb $(foreach m,$(MODES),$(QUAD_DIR)/4_place_$(m).timing.txt) $(QUAD_DIR)/placed.png
abstract-quad: $(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib)
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/4_place.odb $(foreach m,$(MODES),$(TOP_DIR)/4_place_$(m).timing.txt) $(TOP_DIR)/placed.png
images: $(QUAD_DIR)/placed.png $(TOP_DIR)/placed.png

check-floorplan: $(QUAD_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(QUAD_DIR)/4_place.def --scan $(QUAD_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(TOP_DIR)/4_place.def --lef $(QUAD_DIR)/ctr_quad.lef \
	  --scan $(TOP_DIR)/scan_chains.txt

# the check must reject the bad case for the pin on the wrong edge, not for any other reason
check-floorplan-selftest:
	@mkdir -p build; status=0; $(PYTHON) scripts/check_floorplan.py --level ctr_quad \
	  --def tests/cases/floorplan_bad/ctr_quad.def > build/check_floorplan_selftest.txt || status=$$?; cat build/check_floorplan_selftest.txt; \
	if [ $$status -eq 1 ] && grep -q "pin rd_valid .* is on the N edge, not S" build/check_floorplan_selftest.txt; then \
	  echo "check_floorplan rejected tests/cases/floorplan_bad as it should"; \
	else echo "check_floorplan did not reject tests/cases/floorplan_bad (exit $$status)"; exit 1; fi

FORCE:
