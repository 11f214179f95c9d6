# layout of the ECO: each level's routed database of release 1.1 takes the
# patched synthesis (eco.mk), the partition first, then the top on the
# partition's new views

# the start of each level, the routed database of release 1.1
ECO_QUAD_START ?= $(QUAD_DIR)
ECO_TOP_START ?= $(TOP_DIR)
ECO_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
ECO_COMMON = $(call LAYOUT_COMMON,$(1)) flow/eco_common.tcl
ECO_REPORT_STAGES := 5_route 6_final

# The top's stages read the ECO's partition views. The setting is private,
# so that a 1.1 stage that make rebuilds on the way keeps the 1.1 views.
$(ECO_TOP_DIR)/%: private QUAD_DIR = $(ECO_QUAD_DIR)

# $(call eco_stage,DESIGN,DIR,START,NAME,SCRIPT,INPUTS)
define eco_stage
$(2)/$(4).stamp: $(6) FORCE
	$$(call stamp,$(6) flow/$(5) $$(call ECO_COMMON,$(1)) $(wildcard $(SDC_DIR)/$(1)/*.sdc),)

$(2)/$(4).odb: $(2)/$(4).stamp
	$$(call timed,$$(call run_layout,$(1),$(2),$(5),$(4).log,START_DIR=$(abspath $(3))),$(4))
endef

# $(call eco_level,DESIGN,DIR,START,LIBS,VIEWS)
define eco_level
# files of the start that its stages leave beside their databases
$(3)/scan_chains.txt: $(3)/4_place.odb
	@test -f $$@

$(3)/5_grt.guide: $(3)/5_grt.odb
	@test -f $$@

$(2)/patch.stamp: $(2)/synth.v $(3)/synth.v $(3)/final.v $(3)/final.def $(3)/scan_chains.txt FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) scripts/eco_patch.py scripts/eco_prove.py $(4),)

$(2)/patch.txt: $(2)/patch.stamp
	$$(call timed,$$(PIN_CPUS) $(PYTHON) scripts/eco_patch.py --level $(1) --old $(3)/synth.v --new $(2)/synth.v \
	  --routed $(3)/final.v --routed-def $(3)/final.def --chains $(3)/scan_chains.txt $(addprefix --lib ,$(4)) \
	  --out $(2) > $(2)/patch.log 2>&1 || { cat $(2)/patch.log; exit 1; },patch)

$(2)/patch_summary.txt $(2)/scan_chains.txt: $(2)/patch.txt
	@test -f $$@

$$(eval $$(call eco_stage,$(1),$(2),$(3),eco_1_patch,eco_patch.tcl,$(2)/patch.txt $(3)/6_final.odb $(5)))
$$(eval $$(call eco_stage,$(1),$(2),$(3),eco_2_place,eco_place.tcl,$(2)/eco_1_patch.odb))
$$(eval $$(call eco_stage,$(1),$(2),$(3),eco_3_grt,eco_grt.tcl,$(2)/eco_2_place.odb $(3)/5_grt.guide $(5)))
$$(eval $$(call eco_stage,$(1),$(2),$(3),5_route,eco_route.tcl,$(2)/eco_3_grt.odb $(5)))
$$(eval $$(call eco_stage,$(1),$(2),$(3),6_final,eco_final.tcl,$(2)/5_route.odb $(2)/5_route.antenna_open.txt \
  flow/clocks.tcl flow/antenna.tcl flow/fill.json $(5)))

# the open router's antenna check, which the final stage's antenna ECO reads
$(2)/5_route.antenna_open.txt: $(2)/5_route.odb flow/antenna_open.tcl
	cd $(2) && env DESIGN=$(1) BUILD_DIR=$$(abspath $(2)) QUAD_DIR=$$(abspath $$(QUAD_DIR)) \
	  $$(PIN_CPUS) $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit $$(CURDIR)/flow/antenna_open.tcl \
	  > 5_route.antenna_open.log 2>&1 || { tail 5_route.antenna_open.log; exit 1; }

$(2)/eco_paths_%.stamp: $(2)/6_final.odb $(5) FORCE
	$$(call stamp,$$< $(5) flow/eco_paths.tcl $$(call ECO_COMMON,$(1)) $(wildcard $(SDC_DIR)/$(1)/*.sdc),)

$(2)/eco_paths_%.txt: $(2)/eco_paths_%.stamp
	$$(call timed,$$(call run_layout,$(1),$(2),eco_paths.tcl,eco_paths_$$*.log,MODE=$$(call mode_of,$$*) \
	  CORNER=$$(call corner_of,$$*) START_DIR=$(abspath $(3))),paths_$$*)

$(2)/eco_report.txt: $(2)/final.gds $(call reports,$(2),$(ECO_REPORT_STAGES)) \
  $(foreach m,$(MODES),$(foreach c,slow fast,$(2)/eco_paths_$(m)_$(c).txt)) scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --level $(1) --start $(3) --eco $(2) --out $$@ > /dev/null
endef

ECO_QUAD_VIEWS := $(ECO_QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(ECO_QUAD_DIR)/ctr_quad_$(c).lib)

$(eval $(call eco_level,ctr_quad,$(ECO_QUAD_DIR),$(ECO_QUAD_START),$(ECO_LIBS),))
$(eval $(call eco_level,ctr_top,$(ECO_TOP_DIR),$(ECO_TOP_START),$(ECO_LIBS) $(ECO_QUAD_START)/ctr_quad_slow.lib,$(ECO_QUAD_VIEWS)))
$(foreach s,$(ECO_REPORT_STAGES),$(eval $(call stage_reports,ctr_quad,$(ECO_QUAD_DIR),$(s))))
$(foreach s,$(ECO_REPORT_STAGES),$(eval $(call stage_reports,ctr_top,$(ECO_TOP_DIR),$(s))))
$(eval $(call finish,ctr_quad,$(ECO_QUAD_DIR),,))
$(eval $(call finish,ctr_top,$(ECO_TOP_DIR),$(ECO_QUAD_DIR)/ctr_quad.lef,$(ECO_QUAD_DIR)/final.gds,$(TOP_KEEPOUT_UM)))

# partition views of the ECO, one session for each corner
$(ECO_QUAD_DIR)/abstract.stamp: $(ECO_QUAD_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/abstract.tcl flow/clocks.tcl $(call LAYOUT_COMMON,ctr_quad) $(SDC_DIR)/ctr_quad/func_osc.sdc)

$(ECO_QUAD_DIR)/ctr_quad_%.lib: $(ECO_QUAD_DIR)/abstract.stamp
	$(call timed,$(call run_layout,ctr_quad,$(ECO_QUAD_DIR),abstract.tcl,abstract_$*.log,CORNER=$*),abstract_$*)

$(ECO_QUAD_DIR)/ctr_quad.lef: $(ECO_QUAD_DIR)/ctr_quad_slow.lib
	@test -f $@

$(ECO_QUAD_DIR)/insertion.txt: $(foreach c,$(CORNERS),$(ECO_QUAD_DIR)/ctr_quad_$(c).lib)
	@{ head -1 $(ECO_QUAD_DIR)/insertion_slow.txt; for c in $(CORNERS); do tail -n +2 $(ECO_QUAD_DIR)/insertion_$$c.txt; done; } > $@

$(ECO_TOP_DIR)/6_final.odb: $(ECO_QUAD_DIR)/insertion.txt

.PHONY: eco-quad eco-top eco-patch
eco-patch: $(ECO_QUAD_DIR)/patch.txt $(ECO_TOP_DIR)/patch.txt
eco-quad: $(ECO_QUAD_DIR)/eco_report.txt $(ECO_QUAD_VIEWS) $(ECO_QUAD_DIR)/insertion.txt
eco-top: eco-quad $(ECO_TOP_DIR)/eco_report.txt
