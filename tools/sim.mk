# netlist simulations in Poppy of scan shift, reset from an unknown state and clock switching

NETSIM_DIR ?= build/netsim
NETSIM_CPUS ?= 8-11
NETSIM_THREADS ?= 4
NETSIM_WALL ?= 300
QUAD_DIR ?= build/ctr_quad
TOP_DIR ?= build/ctr_top
PYTHON ?= python3

# the routed netlist, else the placed one until the router has written it
netsim_netlist = $(if $(wildcard $(1)/final.v),$(1)/final.v,$(1)/4_place.v)
QUAD_NETLIST ?= $(call netsim_netlist,$(QUAD_DIR))
TOP_NETLIST ?= $(call netsim_netlist,$(TOP_DIR))

NETSIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_KIT := $(NETSIM_CELLS)/sg13g2_stdcell.v $(NETSIM_CELLS)/sg13g2_udp.v \
  $(foreach m,1P_256x32 1P_512x32 1P_512x64 2P_512x32,$(NETSIM_SRAM)/RM_IHPSG13_$(m)_c2_bm_bist.v) \
  $(NETSIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETSIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Every run starts from X in four states. At zero delay the kit's cells run
# without their specify blocks, and the timed runs only report timing checks.
NETSIM_TIMED = timeout $(NETSIM_WALL) taskset -c $(NETSIM_CPUS) poppy sim --seed 1 --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS)
NETSIM = $(NETSIM_TIMED) -nospecify -notimingchecks

# $(call netsim_files,LIST,SOURCES)
define netsim_files
	mkdir -p $(dir $(1)) && printf '%s\n' $(NETSIM_KIT) $(2) > $(1)
endef

# $(call scan_level,LEVEL,BENCH_TOP,NETLISTS,CHAIN_TABLES,DIR) sets status to 1 on a failure
define scan_level
	$(PYTHON) scripts/scan_sim.py stimulus --level $(1) $(4) --out $(5) || status=1; \
	printf '%s\n' $(NETSIM_KIT) $(3) tests/scan_shift_tb.sv > $(5)/files.f; \
	$(NETSIM) -f $(5)/files.f --top $(2) -f $(5)/run.args > $(5)/sim.log 2>&1 || true; \
	$(PYTHON) scripts/scan_sim.py check --level $(1) $(4) --out $(5) --log $(5)/sim.log --netlists $(3) || status=1
endef

.PHONY: scan-sim xprop-sim switch-sim netsim scan-sim-selftest xprop-sim-selftest switch-sim-selftest netsim-selftest

scan-sim:
	@mkdir -p $(NETSIM_DIR)/scan_quad $(NETSIM_DIR)/scan_top; status=0; \
	$(call scan_level,ctr_quad,scan_shift_quad_tb,$(QUAD_NETLIST),--quad-chains $(QUAD_DIR)/scan_chains.txt,$(NETSIM_DIR)/scan_quad); \
	$(call scan_level,ctr_top,scan_shift_top_tb,$(QUAD_NETLIST) $(TOP_NETLIST),--quad-chains $(QUAD_DIR)/scan_chains.txt \
	  --top-chains $(TOP_DIR)/scan_chains.txt,$(NETSIM_DIR)/scan_top); \
	exit $$status

xprop-sim:
	@$(call netsim_files,$(NETSIM_DIR)/xprop/files.f,$(QUAD_NETLIST) $(TOP_NETLIST) tests/xprop_tb.sv)
	@$(NETSIM) -f $(NETSIM_DIR)/xprop/files.f --top xprop_tb > $(NETSIM_DIR)/xprop/sim.log 2>&1 || true
	@$(PYTHON) scripts/netsim_check.py xprop --log $(NETSIM_DIR)/xprop/sim.log --netlists $(QUAD_NETLIST) $(TOP_NETLIST)

# The timed runs take their delays from the routed DEFs at the typical corner.
# OpenROAD cannot read the router's database, so the DEF is extracted again.
# Its SDF leaves the typical value of each triple empty, so the runs take max.
SDF_DIR := $(NETSIM_DIR)/switch_sdf
SDF_CORNER ?= typ
# The partitions take their own SDF, so the top's SDF must not time them again
# at their pins. That leaves the top's wires into the partition pins unannotated.
sdf_of = +define+NETLIST=dut.routed -sdf_macro none -sdf max:$(1).dut.routed=$(SDF_DIR)/ctr_top.sdf \
  $(foreach q,0 1 2 3,-sdf max:$(1).dut.routed.u_quad$(q)=$(SDF_DIR)/ctr_quad.sdf)
OPENROAD_SDF = timeout $(NETSIM_WALL) taskset -c $(NETSIM_CPUS) openroad -exit -no_init scripts/write_sdf.tcl

# A level's netlist and DEF are copied together, and must come from one run of
# the final stage, since the layout may be rewritten while this runs.
define sdf_views
	mkdir -p $(SDF_DIR); { \
	for level in $(QUAD_DIR)/final $(TOP_DIR)/final; do \
	  if [ ! -f $$level.v ] || [ ! -f $$level.def ]; then echo "FAIL switch SDF: no routed $$level.v and $$level.def"; \
	  elif [ $$(( $$(stat -c %Y $$level.v) - $$(stat -c %Y $$level.def) )) -gt 10 ] \
	      || [ $$(( $$(stat -c %Y $$level.def) - $$(stat -c %Y $$level.v) )) -gt 10 ]; then \
	    echo "FAIL switch SDF: $$level.v and $$level.def come from different runs"; fi; \
	done; \
	cp $(QUAD_DIR)/final.v $(QUAD_DIR)/final.def $(SDF_DIR)/ || true; \
	sed 's/^module ctr_top (/module ctr_top_routed (/' $(TOP_DIR)/final.v > $(SDF_DIR)/ctr_top_routed.v || true; \
	cp $(TOP_DIR)/final.def $(SDF_DIR)/ctr_top.def || true; \
	CORNER=$(SDF_CORNER) DEF=$(SDF_DIR)/final.def OUT=$(SDF_DIR)/ctr_quad \
	  $(OPENROAD_SDF) > $(SDF_DIR)/ctr_quad.log 2>&1 || echo "FAIL switch SDF: no SDF of ctr_quad, see $(SDF_DIR)/ctr_quad.log"; \
	CORNER=$(SDF_CORNER) DEF=$(SDF_DIR)/ctr_top.def OUT=$(SDF_DIR)/ctr_top BLOCK_LEF=$(QUAD_DIR)/ctr_quad.lef \
	  BLOCK_LIB=$(QUAD_DIR)/ctr_quad_$(SDF_CORNER).lib \
	  $(OPENROAD_SDF) > $(SDF_DIR)/ctr_top.log 2>&1 || echo "FAIL switch SDF: no SDF of ctr_top, see $(SDF_DIR)/ctr_top.log"; \
	} > $(SDF_DIR)/views.txt 2>&1
endef

# the scenario bench's switch case with the monitor as a second top, then the
# clk_nav stops, at zero delay and again with the routed delays
switch-sim:
	@$(call netsim_files,$(NETSIM_DIR)/switch/files.f,$(QUAD_NETLIST) $(TOP_NETLIST) tb/ctr_top_tb.sv tests/switch_tb.sv)
	@$(NETSIM) -f $(NETSIM_DIR)/switch/files.f --top ctr_top_tb --top switch_scenario_probe \
	  +test=switch +period_ns=8.333 > $(NETSIM_DIR)/switch/scenario.log 2>&1 || true
	@$(NETSIM) -f $(NETSIM_DIR)/switch/files.f --top switch_tb > $(NETSIM_DIR)/switch/nav_stop.log 2>&1 || true
	@$(call sdf_views)
	@$(call netsim_files,$(SDF_DIR)/files.f,$(SDF_DIR)/final.v $(SDF_DIR)/ctr_top_routed.v tests/timed_top.sv \
	  tb/ctr_top_tb.sv tests/switch_tb.sv)
	@$(NETSIM_TIMED) -f $(SDF_DIR)/files.f --top ctr_top_tb --top switch_scenario_probe $(call sdf_of,ctr_top_tb) \
	  -tchk_report $(SDF_DIR)/checks_scenario.txt +test=switch +period_ns=8.333 > $(SDF_DIR)/scenario.log 2>&1 || true
	@$(NETSIM_TIMED) -f $(SDF_DIR)/files.f --top switch_tb $(call sdf_of,switch_tb) -tchk_report $(SDF_DIR)/checks_nav_stop.txt \
	  > $(SDF_DIR)/nav_stop.log 2>&1 || true
	@$(PYTHON) scripts/netsim_check.py switch --log $(NETSIM_DIR)/switch/scenario.log \
	  --nav-log $(NETSIM_DIR)/switch/nav_stop.log --netlists $(QUAD_NETLIST) $(TOP_NETLIST) \
	  --sdf-dir $(SDF_DIR) --sdf-netlists $(QUAD_DIR)/final.v $(TOP_DIR)/final.v

netsim: scan-sim xprop-sim switch-sim

# each check must reject its damaged netlist for the reason the damage gives, and for no other
SCAN_BAD_CHAIN := 1

scan-sim-selftest:
	@mkdir -p $(NETSIM_DIR)/scan_bad
	@$(PYTHON) tests/cases/scan_bad/damage.py $(QUAD_NETLIST) $(QUAD_DIR)/scan_chains.txt $(SCAN_BAD_CHAIN) \
	  $(NETSIM_DIR)/scan_bad/ctr_quad.v
	@status=0; { $(call scan_level,ctr_quad,scan_shift_quad_tb,$(NETSIM_DIR)/scan_bad/ctr_quad.v,--quad-chains \
	  $(QUAD_DIR)/scan_chains.txt,$(NETSIM_DIR)/scan_bad); } > $(NETSIM_DIR)/scan_bad/verdict.txt; \
	cat $(NETSIM_DIR)/scan_bad/verdict.txt; \
	flops=$$(awk '$$1 == $(SCAN_BAD_CHAIN) {print $$2}' $(QUAD_DIR)/scan_chains.txt); \
	if [ $$status -ne 0 ] && grep -q "^FAIL scan ctr_quad chain $(SCAN_BAD_CHAIN): length $$((flops - 1)) measured, $$flops flops listed" \
	    $(NETSIM_DIR)/scan_bad/verdict.txt && [ $$(grep -c '^FAIL' $(NETSIM_DIR)/scan_bad/verdict.txt) -eq 1 ]; then \
	  echo "PASS scan-sim-selftest: tests/cases/scan_bad rejected for chain $(SCAN_BAD_CHAIN) one register short"; \
	else echo "FAIL scan-sim-selftest: tests/cases/scan_bad not rejected for the short chain $(SCAN_BAD_CHAIN)"; exit 1; fi

xprop-sim-selftest:
	@mkdir -p $(NETSIM_DIR)/xprop_bad
	@$(PYTHON) tests/cases/xprop_bad/damage.py $(TOP_NETLIST) $(NETSIM_DIR)/xprop_bad/ctr_top.v
	@$(call netsim_files,$(NETSIM_DIR)/xprop_bad/files.f,$(QUAD_NETLIST) $(NETSIM_DIR)/xprop_bad/ctr_top.v tests/xprop_tb.sv)
	@$(NETSIM) -f $(NETSIM_DIR)/xprop_bad/files.f --top xprop_tb > $(NETSIM_DIR)/xprop_bad/sim.log 2>&1 || true
	@status=0; $(PYTHON) scripts/netsim_check.py xprop --log $(NETSIM_DIR)/xprop_bad/sim.log \
	  > $(NETSIM_DIR)/xprop_bad/verdict.txt || status=$$?; cat $(NETSIM_DIR)/xprop_bad/verdict.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL xprop pkt_in_ready: [1-9][0-9]* unknown" $(NETSIM_DIR)/xprop_bad/verdict.txt \
	    && grep -q "^FAIL xprop reset sequence: pkt_in_ready still low" $(NETSIM_DIR)/xprop_bad/verdict.txt; then \
	  echo "PASS xprop-sim-selftest: tests/cases/xprop_bad rejected for an unknown pkt_in_ready"; \
	else echo "FAIL xprop-sim-selftest: tests/cases/xprop_bad not rejected for an unknown pkt_in_ready"; exit 1; fi

switch-sim-selftest:
	@mkdir -p $(NETSIM_DIR)/switch_bad
	@$(PYTHON) tests/cases/switch_bad/damage.py $(TOP_NETLIST) $(NETSIM_DIR)/switch_bad/ctr_top.v
	@$(call netsim_files,$(NETSIM_DIR)/switch_bad/files.f,$(QUAD_NETLIST) $(NETSIM_DIR)/switch_bad/ctr_top.v \
	  tb/ctr_top_tb.sv tests/switch_tb.sv)
	@$(NETSIM) -f $(NETSIM_DIR)/switch_bad/files.f --top ctr_top_tb --top switch_scenario_probe \
	  +test=switch +period_ns=8.333 > $(NETSIM_DIR)/switch_bad/scenario.log 2>&1 || true
	@$(NETSIM) -f $(NETSIM_DIR)/switch_bad/files.f --top switch_tb > $(NETSIM_DIR)/switch_bad/nav_stop.log 2>&1 || true
	@status=0; $(PYTHON) scripts/netsim_check.py switch --log $(NETSIM_DIR)/switch_bad/scenario.log \
	  --nav-log $(NETSIM_DIR)/switch_bad/nav_stop.log > $(NETSIM_DIR)/switch_bad/verdict.txt || status=$$?; \
	cat $(NETSIM_DIR)/switch_bad/verdict.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL switch pulses: .* [1-9][0-9]* shorter" $(NETSIM_DIR)/switch_bad/verdict.txt; then \
	  echo "PASS switch-sim-selftest: tests/cases/switch_bad rejected for short core clock pulses"; \
	else echo "FAIL switch-sim-selftest: tests/cases/switch_bad not rejected for short core clock pulses"; exit 1; fi

netsim-selftest: scan-sim-selftest xprop-sim-selftest switch-sim-selftest
