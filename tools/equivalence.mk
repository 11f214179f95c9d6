EQCHECK ?= eqcheck
EQUIVALENCE_DIR ?= $(CI_DIR)/equivalence
CI_EQUIVALENCE_STEP := ci-eqcheck

design_field = $(shell $(PYTHON) -c 'import json; print(" ".join($(2) for item in json.load(open("$(1)"))["$(3)"]))')
QUAD_MACROS = $(call design_field,designs/ctr_quad.json,item,macros)
QUAD_CLOCKS = $(call design_field,designs/ctr_quad.json,item["port"],clocks)
SLOW_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(QUAD_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = '$(subst $(space),'$(comma)$(space)',$(strip $(1)))'

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the resolved folder with its inputs one folder below
.PHONY: ci-eqcheck
ci-eqcheck: $(QUAD_DIR)/4_place.odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in

	$(PIN_CPUS) $(GATESYN) ref --top ctr_quad $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v \
	  $$(cat $(QUAD_DIR)/files.txt) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@echo "reference findings by kind:"; awk '{ print $$1 }' $(EQUIVALENCE_DIR)/in/ref.findings | sort | uniq -c

	sed -e '/^module ctr_quad /,/);/{/^ *scan_out,$$/d}' \
	  -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)\{0,1\} *scan_out;/\1wire\2 scan_out;/' \
	  $(QUAD_DIR)/4_place.v > $(EQUIVALENCE_DIR)/in/net.v
	@if sed -n '/^module ctr_quad /,/);/p' $(EQUIVALENCE_DIR)/in/net.v | grep -w scan_out > /dev/null \
	    || grep -q '^ *output.* scan_out;' $(EQUIVALENCE_DIR)/in/net.v; then \
	  echo "scan_out is still a port of the netlist copy $(EQUIVALENCE_DIR)/in/net.v"; exit 1; fi

	sed -e 's/@TOP@/ctr_quad/' -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBERTY))|" \
	  -e "s/@CLOCKS@/$(call quoted_list,$(QUAD_CLOCKS))/" -e 's/@THREADS@/$(THREADS)/' \
	  tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml

	cd $$(realpath $(EQUIVALENCE_DIR)); status=0; \
	  $(PIN_CPUS) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -F 'Verdict:' eqcheck.out || tail -20 eqcheck.out; exit $$status

# The top against its RTL, the partitions compared at their pins as boxes,
# on the routed netlist. Top chains 16 to 20 are tied low in the RTL and
# stitched in layout, so scan_out leaves both sides.
TOP_EQUIVALENCE_DIR ?= $(CHECK_DIR)/equivalence_top
TOP_MACROS = $(filter-out ctr_quad,$(call design_field,design.json,item,macros))
TOP_CLOCKS = $(call design_field,design.json,item["port"],clocks)
TOP_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eqcheck-top
eqcheck-top: $(TOP_DIR)/final.v
	rm -rf $(TOP_EQUIVALENCE_DIR)
	mkdir -p $(TOP_EQUIVALENCE_DIR)/in

	$(PIN_CPUS) $(GATESYN) ref --top ctr_top $(addprefix --lib ,$(TOP_LIBERTY)) --blackbox ctr_quad --remove-port scan_out \
	  --threads $(THREADS) --findings $(TOP_EQUIVALENCE_DIR)/in/ref.findings -o $(TOP_EQUIVALENCE_DIR)/in/ref.v \
	  $$(cat $(TOP_DIR)/files.txt) > $(TOP_EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(TOP_EQUIVALENCE_DIR)/ref.log; exit 1; }
	@echo "reference findings by kind:"; awk '{ print $$1 }' $(TOP_EQUIVALENCE_DIR)/in/ref.findings | sort | uniq -c

	sed -e '/^module ctr_top /,/);/{/^ *scan_out,$$/d}' \
	  -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)\{0,1\} *scan_out;/\1wire\2 scan_out;/' \
	  $(TOP_DIR)/final.v > $(TOP_EQUIVALENCE_DIR)/in/net.v
	@if sed -n '/^module ctr_top /,/);/p' $(TOP_EQUIVALENCE_DIR)/in/net.v | grep -w scan_out > /dev/null \
	    || grep -q '^ *output.* scan_out;' $(TOP_EQUIVALENCE_DIR)/in/net.v; then \
	  echo "scan_out is still a port of the netlist copy $(TOP_EQUIVALENCE_DIR)/in/net.v"; exit 1; fi

	sed -e 's/@TOP@/ctr_top/' -e "s|@LIBERTY@|$(call quoted_list,$(TOP_LIBERTY))|" \
	  -e "s/@CLOCKS@/$(call quoted_list,$(TOP_CLOCKS))/" -e 's/@THREADS@/$(THREADS)/' \
	  tools/eqcheck_job.yaml > $(TOP_EQUIVALENCE_DIR)/job.yaml

	cd $$(realpath $(TOP_EQUIVALENCE_DIR)); status=0; \
	  $(PIN_CPUS) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -F 'Verdict:' eqcheck.out || tail -20 eqcheck.out; exit $$status
