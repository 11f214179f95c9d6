# release 1.2: the ECO on the routed databases of release 1.1
#
# The project's files stay those of release 1.1, so that the stages above
# rebuild its databases. The patches in eco/ change the RTL, the model and
# the tests of a copy, which is synthesized and then patched into the
# routed databases (eco_layout.mk).

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tests.patch
ECO_COPIED := rtl tb tests model designs design.json tools
ECO_QUAD_DIR ?= $(ECO_DIR)/ctr_quad
ECO_TOP_DIR ?= $(ECO_DIR)/ctr_top
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth

# the patched copy, made again whenever a copied file or a patch changes
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort),)

$(ECO_SRC)/applied.txt: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	: > $@.new
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.new; \
	done
	mv $@.new $@

# design descriptions of the copy, with paths from the project's root, for
# the ECO's sign-off configurations
$(ECO_DIR)/design.json: $(ECO_SRC)/applied.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json > $@

$(ECO_DIR)/designs/ctr_quad.json: $(ECO_SRC)/applied.txt scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/designs/ctr_quad.json > $@

eco-src: $(ECO_DIR)/design.json $(ECO_DIR)/designs/ctr_quad.json

# synthesis of the patched copy, with the scripts and constraints of release 1.1
# $(call eco_synth,DESIGN,DIR,BLACKBOXES)
define eco_synth
$(2)/files.txt: $(ECO_SRC)/applied.txt
	@mkdir -p $(2)
	printf '%s\n' $$(ECO_RTL_FILES) > $$@

$(2)/synth.stamp: $(2)/files.txt FORCE
	$$(call stamp,$$(ECO_RTL_FILES) $(2)/files.txt tools/synth.tcl $(SDC_DIR)/$(1)/func_osc.sdc,$(3))

$(2)/synth.v: $(2)/synth.stamp
	$$(call timed,$$(call run_synth,$(1),$(2),$(3)),synth)
endef

$(eval $(call eco_synth,ctr_quad,$(ECO_QUAD_DIR),))
$(eval $(call eco_synth,ctr_top,$(ECO_TOP_DIR),ctr_quad))

eco-synth: $(ECO_QUAD_DIR)/synth.v $(ECO_TOP_DIR)/synth.v

include eco_layout.mk

# sign-off of the ECO at both levels, each into a folder named by its level,
# where the top's run and the own checks look for the partition's
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff

.PHONY: eco-signoff-quad eco-signoff-top eco-images eco-own-checks eco-check-floorplan eco-check-utilization eco-signoff \
  eco-handoff eco-doc

eco-signoff-quad: eco-quad eco-src
	$(SIGNOFF) run signoff/ctr_quad_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)/ctr_quad $(SIGNOFF_ARGS)

eco-signoff-top: eco-top eco-src
	$(SIGNOFF) run signoff/ctr_top_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)/ctr_top $(SIGNOFF_ARGS)

# the own checks on the ECO layout, with the patched scenario bench
ECO_LEVELS = QUAD_DIR=$(ECO_QUAD_DIR) TOP_DIR=$(ECO_TOP_DIR) CHECK_DIR=$(ECO_DIR)/checks \
  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) NETSIM_DIR=$(ECO_DIR)/netsim SCENARIO_TB=$(ECO_SRC)/tb/ctr_top_tb.sv \
  ECO_QUAD_START=$(QUAD_DIR) ECO_TOP_START=$(TOP_DIR)
# Named as the ECO's levels, the Makefile's own stages would claim the ECO's
# databases too, and the ECO's start would follow them, so the checks and
# the hand-off keep the start at release 1.1 and take the databases as they
# are.
ECO_KEEP = $(foreach d,$(ECO_QUAD_DIR) $(ECO_TOP_DIR),$(foreach f,patch.txt 2_floorplan.odb 3_pdn.odb 4_place.odb \
  5_cts.odb 5_grt.odb 5_route.odb 6_final.odb,-o $(d)/$(f)))
ECO_OWN_CHECKS := flat-timing clock-table eco-check-utilization eco-check-floorplan scan-sim xprop-sim switch-sim

# The ECO keeps the floorplan of release 1.1, so its checks read the final
# layouts, with the chains as the ECO left them.
eco-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(ECO_QUAD_DIR)/final.def --scan $(ECO_QUAD_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(ECO_TOP_DIR)/final.def --lef $(ECO_QUAD_DIR)/ctr_quad.lef \
	  --scan $(ECO_TOP_DIR)/scan_chains.txt

eco-check-utilization:
	@mkdir -p $(ECO_DIR)/checks
	@status=0; { \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(ECO_QUAD_DIR)/final.def \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(ECO_TOP_DIR)/final.def \
	    --lef $(ECO_QUAD_DIR)/ctr_quad.lef || status=1; \
	} > $(ECO_DIR)/checks/utilization.txt 2>&1; cat $(ECO_DIR)/checks/utilization.txt; exit $$status

eco-own-checks:
	@failed=0; for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $(ECO_LEVELS) $(ECO_KEEP) $$check; then echo "PASS  $$check (ECO)"; \
	  else echo "FAIL  $$check (ECO)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

eco-images: $(ECO_QUAD_DIR)/final.png $(ECO_TOP_DIR)/final.png

# the ECO after release 1.1, each step run even when one before it failed
eco-signoff:
	@failed=0; for step in eco-signoff-quad eco-signoff-top eco-images eco-own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# hand-off views of release 1.2 and their read-back
eco-handoff: eco-top
	$(MAKE) --no-print-directory $(ECO_LEVELS) $(ECO_KEEP) HANDOFF_DIR=$(ECO_DIR)/handoff \
	  SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/ctr_top/report.json handoff

# the clock table and the clock-switch simulation of the ECO layout, to doc/
eco-doc:
	@[ -n "$(RUN)" ] || { echo "eco-doc: name the run of the layouts, e.g. RUN=R37"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_LEVELS) $(ECO_KEEP) RUN=$(RUN) clock-table-doc switch-sim-doc
