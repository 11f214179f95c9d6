# checks of the routed levels: flat timing, clock trees, utilization

CHECK_DIR ?= build/checks
SIGNOFF_DIR ?= build/signoff
CHECK_CORNERS := slow fast
CLOCK_MODES := $(MODES)
FLAT_SCENES = $(foreach m,$(MODES),$(foreach c,$(CHECK_CORNERS),$(m)_$(c)))
CLOCK_SCENES = $(foreach m,$(CLOCK_MODES),$(foreach c,$(CHECK_CORNERS),$(m)_$(c)))

.PHONY: flat-timing flat-timing-selftest clock-table clock-table-doc clock-table-selftest check-utilization \
  check-utilization-selftest

# parasitics of each level's final layout
# $(call parasitics,DESIGN,DIR,EXTRA_INPUTS)
define parasitics
$(CHECK_DIR)/parasitics/$(1).stamp: FORCE
	$$(call stamp,$(2)/final.def $(3) scripts/extract_spef.tcl flow/common.tcl flow/$(1).cfg.tcl)

$(CHECK_DIR)/parasitics/$(1).spef: $(CHECK_DIR)/parasitics/$(1).stamp
	@$$(call run_layout,$(1),$(CHECK_DIR)/parasitics,../scripts/extract_spef.tcl,$(1).log,\
	  THREADS=$$(THREADS) DEF=$(abspath $(2))/final.def SPEF=$(1).spef)
endef

$(eval $(call parasitics,ctr_quad,$(QUAD_DIR),))
$(eval $(call parasitics,ctr_top,$(TOP_DIR),$(QUAD_DIR)/ctr_quad.lef))
SPEFS := $(CHECK_DIR)/parasitics/ctr_top.spef $(CHECK_DIR)/parasitics/ctr_quad.spef

# one timing session of the flat design for each scene, MODE_CORNER
# $(call flat_sessions,SCRIPT,OUT_DIR,SCENES,SDC_DIR,SPEF_DIR,SIGNOFF_DIR,ENDING)
define flat_sessions
rm -rf $(2); mkdir -p $(2); \
for scene in $(3); do \
  mode=$${scene%_*}; corner=$${scene##*_}; \
  ( $(call run_layout,ctr_top,$(2),../scripts/$(1),$$scene.log,THREADS=$(THREADS) MODE=$$mode CORNER=$$corner \
    SDC_DIR=$(abspath $(4)) SPEF_DIR=$(abspath $(5)) SIGNOFF_DIR=$(abspath $(6)) TOP_DIR=$(abspath $(TOP_DIR)) \
    MACROS="$(SRAMS)" OUT=$(abspath $(2))/$$scene.$(7)) ) || true; \
done
endef

# flat timing: a row for each scene, then its worst paths and faults
# $(call flat_timing,OUT_DIR,SDC_DIR,SPEF_DIR,SIGNOFF_DIR)
define flat_timing
start=$$(date +%s); $(call flat_sessions,flat_timing.tcl,$(1),$(FLAT_SCENES),$(2),$(3),$(4),txt); \
{ printf '%-10s %-6s %9s %9s %9s %9s %11s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns unannotated verdict; \
  for scene in $(FLAT_SCENES); do \
    if [ -f $(1)/$$scene.txt ]; then head -n 1 $(1)/$$scene.txt; \
    else echo "$$scene: no result, see $(1)/$$scene.log"; fi; \
  done; echo; \
  for scene in $(FLAT_SCENES); do [ ! -f $(1)/$$scene.txt ] || tail -n +2 $(1)/$$scene.txt; done; \
  echo; echo "paths in $(1)/MODE_CORNER.paths.txt, $$(( $$(date +%s) - start )) s"; } > $(1).txt; \
cat $(1).txt; \
[ $$(grep -c ' PASS$$' $(1).txt) -eq $(words $(FLAT_SCENES)) ]
endef

flat-timing: $(SPEFS)
	@$(call flat_timing,$(CHECK_DIR)/flat_timing,$(SDC_DIR),$(CHECK_DIR)/parasitics,$(SIGNOFF_DIR))

# The bad case takes the current layouts, with a few nets of the
# partition's parasitics left out and late tags in func_osc.
FLAT_BAD := tests/cases/flat_timing_bad
FLAT_BAD_DIR := $(CHECK_DIR)/flat_timing_bad

flat-timing-selftest: $(SPEFS)
	@rm -rf $(FLAT_BAD_DIR); mkdir -p $(FLAT_BAD_DIR)/constraints/ctr_top $(FLAT_BAD_DIR)/parasitics
	@cp $(SDC_DIR)/ctr_top/*.sdc $(FLAT_BAD_DIR)/constraints/ctr_top/
	@cat $(FLAT_BAD)/extra.sdc >> $(FLAT_BAD_DIR)/constraints/ctr_top/func_osc.sdc
	@ln -s $(abspath $(CHECK_DIR))/parasitics/ctr_top.spef $(FLAT_BAD_DIR)/parasitics/ctr_top.spef
	@awk -f $(FLAT_BAD)/drop_nets.awk $(CHECK_DIR)/parasitics/ctr_quad.spef > $(FLAT_BAD_DIR)/parasitics/ctr_quad.spef
	@status=0; ( $(call flat_timing,$(FLAT_BAD_DIR)/out,$(FLAT_BAD_DIR)/constraints,$(FLAT_BAD_DIR)/parasitics,$(FLAT_BAD_DIR)/signoff) ) \
	  > $(FLAT_BAD_DIR)/check.txt 2>&1 || status=$$?; cat $(FLAT_BAD_DIR)/check.txt; missing=0; \
	for reason in "^func_osc +slow +-[0-9.]+ " "^func_osc +fast +-[0-9.]+ " \
	    "func_osc slow: worst setup across a partition boundary: -[0-9.]+ tag_time0\[[0-9]+\] -> u_quad0/" \
	    "func_(osc|nav) slow: FAIL unannotated net u_quad[0-3]/"; do \
	  grep -qE -- "$$reason" $(FLAT_BAD_DIR)/check.txt || { echo "not reported: $$reason"; missing=1; }; \
	done; \
	if grep -E '^(func_nav|scan_shift) +[a-z]+ +-' $(FLAT_BAD_DIR)/check.txt; then echo "a mode without late tags failed setup"; missing=1; fi; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "flat timing rejected $(FLAT_BAD) for each defect"; \
	else echo "flat timing did not reject $(FLAT_BAD) as it should (exit $$status)"; exit 1; fi

# clock arrivals of the flat design in every mode at the slow and fast corner, and the table
# $(call clock_table,OUT_DIR,SDC_DIR[,TABLE_OPTIONS])
define clock_table
start=$$(date +%s); $(call flat_sessions,clock_arrivals.tcl,$(1),$(CLOCK_SCENES),$(2),$(CHECK_DIR)/parasitics,$(SIGNOFF_DIR),tsv); \
status=0; $(PYTHON) scripts/clock_table.py --out $(1).rst $(3) $(foreach s,$(CLOCK_SCENES),$(1)/$(s).tsv) || status=$$?; \
echo "clock table: $$(( $$(date +%s) - start )) s"; exit $$status
endef

clock-table: $(SPEFS)
	@$(call clock_table,$(CHECK_DIR)/clock_table,$(SDC_DIR))

# The document names the run, given as RUN=R17, and the commit of the scripts.
clock-table-doc: $(SPEFS)
	@[ -n "$(RUN)" ] || { echo "clock-table-doc: name the run of the layouts, e.g. RUN=R17"; exit 1; }
	@$(call clock_table,$(CHECK_DIR)/clock_table,$(SDC_DIR),--doc doc/clock_table.rst --run $(RUN) \
	  --commit $$(git rev-parse --short HEAD) --target "make clock-table-doc")

# The bad case puts ideal latencies on a few sinks of the current layouts in
# the functional modes, and on one partition's tdc_clk pin in scan_shift.
CLOCK_BAD := tests/cases/clock_table_bad
CLOCK_BAD_DIR := $(CHECK_DIR)/clock_table_bad

clock-table-selftest: $(SPEFS)
	@rm -rf $(CLOCK_BAD_DIR); mkdir -p $(CLOCK_BAD_DIR)/constraints/ctr_top
	@cp $(SDC_DIR)/ctr_top/*.sdc $(CLOCK_BAD_DIR)/constraints/ctr_top/
	@for mode in func_osc func_nav; do cat $(CLOCK_BAD)/extra.sdc >> $(CLOCK_BAD_DIR)/constraints/ctr_top/$$mode.sdc; done
	@cat $(CLOCK_BAD)/shift.sdc >> $(CLOCK_BAD_DIR)/constraints/ctr_top/scan_shift.sdc
	@status=0; ( $(call clock_table,$(CLOCK_BAD_DIR)/out,$(CLOCK_BAD_DIR)/constraints) ) \
	  > $(CLOCK_BAD_DIR)/check.txt 2>&1 || status=$$?; cat $(CLOCK_BAD_DIR)/check.txt; missing=0; \
	for reason in "FAIL core_clk insertion [0-9.]+ ns in func_osc at slow, over 5.1 ns" \
	    "FAIL core_clk skew [0-9.]+ ns in func_nav at fast, over 0.7 ns" \
	    "FAIL tdc_clk skew [0-9.]+ ns in func_osc at slow, over 0.5 ns" \
	    "FAIL u_quad1/u_hist.u_hist_low.u_macro is clocked [0-9.]+ ns after its DOUT capture flops in func_nav at slow" \
	    "FAIL scan_clk reaches the tdc_clk pin of u_quad2 [0-9.]+ ns after its core_clk pin in scan_shift at slow, over 0.35 ns" \
	    "FAIL scan_clk reaches the tdc_clk pin of u_quad2 [0-9.]+ ns after its core_clk pin in scan_shift at fast, over 0.35 ns"; do \
	  grep -qE -- "$$reason" $(CLOCK_BAD_DIR)/check.txt || { echo "not reported: $$reason"; missing=1; }; \
	done; \
	if grep -E 'FAIL .*u_quad[023]/.*_macro' $(CLOCK_BAD_DIR)/check.txt; then echo "an undamaged macro was reported"; missing=1; fi; \
	if grep -E '^FAIL .*_macro .*in scan_shift' $(CLOCK_BAD_DIR)/check.txt; then echo "a macro was reported in scan_shift"; missing=1; fi; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "the clock table rejected $(CLOCK_BAD) for each defect"; \
	else echo "the clock table did not reject $(CLOCK_BAD) as it should (exit $$status)"; exit 1; fi

# The routed partition may sit 3 points either side of the plan's 52%. Its
# outline is frozen, so only the cell area moves the figure, and 3 points
# (about 6% of the cells) lets the clock tree and repairs add 8 to 22% to
# the scan netlist against the 15% that the floorplan allows for them.
UTILIZATION_TARGET := 52
UTILIZATION_TOLERANCE := 3

# the floorplan check on the routed levels, and the placed partition for comparison
check-utilization:
	@mkdir -p $(CHECK_DIR)
	@status=0; { \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(QUAD_DIR)/4_place.def || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(QUAD_DIR)/final.def \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(TOP_DIR)/final.def \
	    --lef $(QUAD_DIR)/ctr_quad.lef || status=1; \
	} > $(CHECK_DIR)/utilization.txt 2>&1; cat $(CHECK_DIR)/utilization.txt; exit $$status

UTILIZATION_BAD := tests/cases/utilization_bad

check-utilization-selftest:
	@mkdir -p $(CHECK_DIR); status=0; { \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(UTILIZATION_BAD)/ctr_quad.def \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) || status=$$?; \
	  $(PYTHON) scripts/check_floorplan.py --level ctr_top --def $(UTILIZATION_BAD)/ctr_top.def || status=$$?; \
	} > $(CHECK_DIR)/utilization_selftest.txt 2>&1; cat $(CHECK_DIR)/utilization_selftest.txt; missing=0; \
	for reason in "FAIL ctr_quad: utilization 5[6-9]\.[0-9]% outside 49 to 55%" \
	    "FAIL ctr_top: net pkt_out_data\[3\] is routed through the keep-out on Metal2, Metal3"; do \
	  grep -qE -- "$$reason" $(CHECK_DIR)/utilization_selftest.txt || { echo "not reported: $$reason"; missing=1; }; \
	done; \
	if [ $$(grep -c '^FAIL' $(CHECK_DIR)/utilization_selftest.txt) -ne 2 ]; then echo "other faults were reported"; missing=1; fi; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then echo "the utilization check rejected $(UTILIZATION_BAD) for each defect"; \
	else echo "the utilization check did not reject $(UTILIZATION_BAD) as it should (exit $$status)"; exit 1; fi
