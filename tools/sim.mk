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
# without their specify blocks. The timed runs report timing checks, which
# scripts/netsim_check.py judges.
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

.PHONY: scan-sim xprop-sim switch-sim switch-sim-doc netsim scan-sim-selftest xprop-sim-selftest switch-sim-selftest \
  switch-checks-selftest netsim-selftest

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

# benches of the switch runs
SCENARIO_TB ?= tb/ctr_top_tb.sv
SWITCH_TB ?= tests/switch_tb.sv
TIMED_TOP ?= tests/timed_top.sv

# The timed runs take their delays at the slow and the fast corner from SDF
# that the router's timer writes from the final parasitics, as flat timing
# reads them, and the corner's Liberty views. Each SDF holds one corner and
# leaves the typical value of each triple empty, so the runs take max.
SDF_DIR := $(NETSIM_DIR)/switch_sdf
SDF_CORNERS ?= slow fast
# The partitions take their own SDF, so the top's SDF must not time them again
# at their pins. That leaves the top's wires into the partition pins unannotated.
# $(call sdf_of,BENCH_TOP,CORNER)
sdf_of = +define+NETLIST=dut.routed -sdf_macro none -sdf max:$(1).dut.routed=$(SDF_DIR)/ctr_top_$(2).sdf \
  $(foreach q,0 1 2 3,-sdf max:$(1).dut.routed.u_quad$(q)=$(SDF_DIR)/ctr_quad_$(2).sdf)
SDF_WRITER = timeout $(NETSIM_WALL) taskset -c $(NETSIM_CPUS) $(LAYPNR) -threads $(NETSIM_THREADS) -no_init -exit \
  $(CURDIR)/scripts/write_sdf.tcl

# A level's netlist and DEF must come from one run of the final stage, since
# the layout may be rewritten while this runs; the parasitics were extracted
# from that DEF.
define sdf_views
	rm -rf $(SDF_DIR); mkdir -p $(SDF_DIR); { \
	for level in $(QUAD_DIR)/final $(TOP_DIR)/final; do \
	  if [ ! -f $$level.v ] || [ ! -f $$level.def ]; then echo "FAIL switch SDF: no routed $$level.v and $$level.def"; \
	  elif [ $$(( $$(stat -c %Y $$level.v) - $$(stat -c %Y $$level.def) )) -gt 10 ] \
	      || [ $$(( $$(stat -c %Y $$level.def) - $$(stat -c %Y $$level.v) )) -gt 10 ]; then \
	    echo "FAIL switch SDF: $$level.v and $$level.def come from different runs"; fi; \
	done; \
	cp $(QUAD_DIR)/final.v $(SDF_DIR)/ctr_quad.v || true; \
	cp $(TOP_DIR)/final.v $(SDF_DIR)/ctr_top.v || true; \
	sed 's/^module ctr_top (/module ctr_top_routed (/' $(SDF_DIR)/ctr_top.v > $(SDF_DIR)/ctr_top_routed.v || true; \
	for corner in $(SDF_CORNERS); do \
	  for level in ctr_quad:$(QUAD_DIR) ctr_top:$(TOP_DIR); do \
	    design=$${level%%:*}; \
	    env DESIGN=$$design BUILD_DIR=$(abspath $(SDF_DIR)) QUAD_DIR=$(abspath $(QUAD_DIR)) THREADS=$(NETSIM_THREADS) \
	      CORNER=$$corner NETLIST=$(SDF_DIR)/$$design.v LAYOUT_DIR=$${level#*:} SPEF_DIR=$(CHECK_DIR)/parasitics \
	      SIGNOFF_DIR=$(SIGNOFF_DIR) OUT=$(SDF_DIR)/$${design}_$$corner.sdf \
	      $(SDF_WRITER) > $(SDF_DIR)/$${design}_$$corner.log 2>&1 \
	      || echo "FAIL switch SDF: no SDF of $$design at $$corner, see $(SDF_DIR)/$${design}_$$corner.log"; \
	  done; \
	done; \
	} > $(SDF_DIR)/views.txt 2>&1
endef

# the scenario bench's switch case with the monitor as a second top, then the
# clk_nav stops, at zero delay and again with the routed delays of each corner
# $(call switch_sim,CHECK_OPTIONS)
define switch_sim
@$(call netsim_files,$(NETSIM_DIR)/switch/files.f,$(QUAD_NETLIST) $(TOP_NETLIST) $(SCENARIO_TB) $(SWITCH_TB))
@$(NETSIM) -f $(NETSIM_DIR)/switch/files.f --top ctr_top_tb --top switch_scenario_probe \
  +test=switch +period_ns=8.333 > $(NETSIM_DIR)/switch/scenario.log 2>&1 || true
@$(NETSIM) -f $(NETSIM_DIR)/switch/files.f --top switch_tb > $(NETSIM_DIR)/switch/nav_stop.log 2>&1 || true
@$(call sdf_views)
@$(call netsim_files,$(SDF_DIR)/files.f,$(SDF_DIR)/ctr_quad.v $(SDF_DIR)/ctr_top_routed.v $(TIMED_TOP) \
  $(SCENARIO_TB) $(SWITCH_TB))
@for corner in $(SDF_CORNERS); do mkdir -p $(SDF_DIR)/$$corner; \
  shift=$$(awk -v c=$$corner '$$1 == "clk_osc" && $$2 == c && $$3 == "flops" { print $$7 }' \
    $(TOP_DIR)/6_final.insertion_func_osc.txt 2>/dev/null); \
  if [ -z "$$shift" ]; then echo "FAIL switch SDF: no mean clk_osc arrival at $$corner in $(TOP_DIR)/6_final.insertion_func_osc.txt" \
    > $(SDF_DIR)/$$corner/scenario.log; continue; fi; \
  echo "packet inputs shifted by $$shift ns, the mean clk_osc arrival at $$corner" > $(SDF_DIR)/$$corner/port_shift.txt; \
  $(NETSIM_TIMED) -f $(SDF_DIR)/files.f --top ctr_top_tb --top switch_scenario_probe $(call sdf_of,ctr_top_tb,$$corner) \
    +define+PORT_SHIFT_NS=$$shift -tchk_report $(SDF_DIR)/$$corner/checks_scenario.txt +test=switch +period_ns=8.333 \
    > $(SDF_DIR)/$$corner/scenario.log 2>&1 || true; \
  $(NETSIM_TIMED) -f $(SDF_DIR)/files.f --top switch_tb $(call sdf_of,switch_tb,$$corner) \
    +define+PORT_SHIFT_NS=$$shift -tchk_report $(SDF_DIR)/$$corner/checks_nav_stop.txt > $(SDF_DIR)/$$corner/nav_stop.log 2>&1 || true; \
done
@$(PYTHON) scripts/netsim_check.py switch --log $(NETSIM_DIR)/switch/scenario.log \
  --nav-log $(NETSIM_DIR)/switch/nav_stop.log --netlists $(QUAD_NETLIST) $(TOP_NETLIST) \
  --sdf-dir $(SDF_DIR) --sdf-corners $(SDF_CORNERS) --sdf-netlists $(QUAD_DIR)/final.v $(TOP_DIR)/final.v $(1)
endef

switch-sim: $(SPEFS)
	$(call switch_sim)

# The document names the run, given as RUN=R17, and the commit of the scripts.
switch-sim-doc: $(SPEFS)
	@[ -n "$(RUN)" ] || { echo "switch-sim-doc: name the run of the netlists, e.g. RUN=R17"; exit 1; }
	$(call switch_sim,--doc doc/clock_switch.rst --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	  --target "make switch-sim-doc")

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
	  $(SCENARIO_TB) $(SWITCH_TB))
	@$(NETSIM) -f $(NETSIM_DIR)/switch_bad/files.f --top ctr_top_tb --top switch_scenario_probe \
	  +test=switch +period_ns=8.333 > $(NETSIM_DIR)/switch_bad/scenario.log 2>&1 || true
	@$(NETSIM) -f $(NETSIM_DIR)/switch_bad/files.f --top switch_tb > $(NETSIM_DIR)/switch_bad/nav_stop.log 2>&1 || true
	@status=0; $(PYTHON) scripts/netsim_check.py switch --log $(NETSIM_DIR)/switch_bad/scenario.log \
	  --nav-log $(NETSIM_DIR)/switch_bad/nav_stop.log > $(NETSIM_DIR)/switch_bad/verdict.txt || status=$$?; \
	cat $(NETSIM_DIR)/switch_bad/verdict.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL switch pulses: .* [1-9][0-9]* shorter" $(NETSIM_DIR)/switch_bad/verdict.txt; then \
	  echo "PASS switch-sim-selftest: tests/cases/switch_bad rejected for short core clock pulses"; \
	else echo "FAIL switch-sim-selftest: tests/cases/switch_bad not rejected for short core clock pulses"; exit 1; fi

# The damaged SDF raises the data hold limit of an ordinary flop, a second and
# a first synchronizer stage; the switch case runs once with it at the fast
# corner. It takes the SDF and file list of the last switch-sim, or writes them.
CHECKS_BAD_DIR := $(NETSIM_DIR)/switch_checks_bad
CHECKS_BAD_SDF := $(CHECKS_BAD_DIR)/ctr_top_fast.sdf

switch-checks-selftest: $(SPEFS)
	@if [ ! -f $(SDF_DIR)/ctr_top_fast.sdf ] || [ ! -f $(SDF_DIR)/ctr_quad_fast.sdf ]; then $(call sdf_views); fi
	@$(call netsim_files,$(SDF_DIR)/files.f,$(SDF_DIR)/ctr_quad.v $(SDF_DIR)/ctr_top_routed.v $(TIMED_TOP) \
	  $(SCENARIO_TB) $(SWITCH_TB))
	@rm -rf $(CHECKS_BAD_DIR); mkdir -p $(CHECKS_BAD_DIR)
	@$(PYTHON) tests/cases/switch_checks_bad/damage.py $(SDF_DIR)/ctr_top_fast.sdf $(CHECKS_BAD_SDF) \
	  > $(CHECKS_BAD_DIR)/damage.txt
	@shift=$$(awk '$$1 == "clk_osc" && $$2 == "fast" && $$3 == "flops" { print $$7 }' \
	  $(TOP_DIR)/6_final.insertion_func_osc.txt 2>/dev/null); \
	$(NETSIM_TIMED) -f $(SDF_DIR)/files.f --top ctr_top_tb --top switch_scenario_probe +define+NETLIST=dut.routed \
	  -sdf_macro none -sdf max:ctr_top_tb.dut.routed=$(CHECKS_BAD_SDF) \
	  $(foreach q,0 1 2 3,-sdf max:ctr_top_tb.dut.routed.u_quad$(q)=$(SDF_DIR)/ctr_quad_fast.sdf) \
	  +define+PORT_SHIFT_NS=$${shift:-2.5} -tchk_report $(CHECKS_BAD_DIR)/checks_scenario.txt +test=switch \
	  +period_ns=8.333 > $(CHECKS_BAD_DIR)/scenario.log 2>&1 || true
	@status=0; $(PYTHON) scripts/netsim_check.py tchk --report $(CHECKS_BAD_DIR)/checks_scenario.txt \
	  --name switch_fast > $(CHECKS_BAD_DIR)/verdict.txt || status=$$?; cat $(CHECKS_BAD_DIR)/damage.txt \
	  $(CHECKS_BAD_DIR)/verdict.txt; \
	ordinary=$$(sed -n 's/^ordinary: //p' $(CHECKS_BAD_DIR)/damage.txt); \
	second=$$(sed -n 's/^second stage: //p' $(CHECKS_BAD_DIR)/damage.txt); \
	first=$$(sed -n 's/^first stage: //p' $(CHECKS_BAD_DIR)/damage.txt); \
	if [ $$status -eq 1 ] && grep -q "^FAIL switch_fast timing checks: .* on 2 registers," $(CHECKS_BAD_DIR)/verdict.txt \
	    && grep -qF "      $$ordinary: " $(CHECKS_BAD_DIR)/verdict.txt && grep -qF "      $$second: " $(CHECKS_BAD_DIR)/verdict.txt \
	    && ! grep -qF "$$first" $(CHECKS_BAD_DIR)/verdict.txt \
	    && awk -F '\t' -v name="ctr_top_tb.dut.routed.$$first" '$$2 == name { found = 1 } END { exit !found }' \
	      $(CHECKS_BAD_DIR)/checks_scenario.txt; then \
	  echo "PASS switch-checks-selftest: tests/cases/switch_checks_bad rejected for the ordinary flop and the second stage alone"; \
	else echo "FAIL switch-checks-selftest: tests/cases/switch_checks_bad not rejected for exactly its two flops"; exit 1; fi

netsim-selftest: scan-sim-selftest xprop-sim-selftest switch-sim-selftest switch-checks-selftest
