# top-level scenario testbench: cases, model tests, Verilator runs

BENCH_TOP_DIR   ?= build/bench_top
BENCH_TOP_RUNS  ?= workload,period_write,period_write_nav dump_osc,dump_nav,dump_after_search,dump_after_search_nav \
                   hits silent,switch,thaw_lag,thaw_lag_nav saturate,overflow_flags,overflow_flags_nav \
                   dump_chain,restart_thaw,restart_thaw_nav silent_masked,masked_dumps,masked_dumps_nav,thaw_dark,thaw_dark_nav \
                   unmask_osc,unmask_nav,masked_overflow,masked_overflow_nav \
                   idle_read,idle_read_nav,idle_mid,idle_mid_nav idle_last,idle_last_nav,idle_replaced,idle_replaced_nav \
                   thaw_carried,thaw_carried_nav,reset_window,reset_window_nav
BENCH_THREADS   ?= 4
PYTHON          ?= python3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_TOP_KIT := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v

BENCH_TOP_RTL := $(wildcard rtl/*.sv)
BENCH_TOP_SOURCES := $(BENCH_TOP_KIT) $(BENCH_TOP_RTL) tb/ctr_top_tb.sv

.PHONY: cases model-test bench-top bench-top-build bench-top-poppy

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_ctr_model.py

$(BENCH_TOP_DIR)/files.f: $(BENCH_TOP_SOURCES)
	mkdir -p $(BENCH_TOP_DIR)
	printf '%s\n' $(BENCH_TOP_SOURCES) > $@

# Verilator drives none of the delayed signals of a $$recrem check, which
# leaves the nav leg's latch in reset: its runs take a run-time copy of the
# cell models in which the latch's delayed reset follows its pin
VERILATOR_CELLS_FIX := /^module sg13g2_dllrq_1 /,/^endmodule/ s/^\(\s*wire delayed_D, delayed_RESET_B, delayed_GATE_N;\)$$/\1\n\tassign delayed_RESET_B = RESET_B;/

$(BENCH_TOP_DIR)/verilator_cells.v: $(CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed '$(VERILATOR_CELLS_FIX)' $< > $@
	grep -q 'assign delayed_RESET_B = RESET_B;' $@

$(BENCH_TOP_DIR)/verilator.f: $(BENCH_TOP_DIR)/files.f $(BENCH_TOP_DIR)/verilator_cells.v
	sed 's|^$(CELL_MODELS)/sg13g2_stdcell.v$$|$(BENCH_TOP_DIR)/verilator_cells.v|' $< > $@

bench-top-build: $(BENCH_TOP_DIR)/verilator.f
	verilator --binary --timing -j $(BENCH_THREADS) --top-module ctr_top_tb \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Mdir $(BENCH_TOP_DIR)/obj -f $(BENCH_TOP_DIR)/verilator.f \
	  > $(BENCH_TOP_DIR)/build.log 2>&1 || (tail -40 $(BENCH_TOP_DIR)/build.log; exit 1)

# each run is one plusargs string, with the clk_osc period last as sign-off adds it;
# the simulator's own report lines start with a dash and are skipped
bench-top: bench-top-build
	@fail=0; for run in $(BENCH_TOP_RUNS); do \
	  start=$$(date +%s.%N); \
	  taskset -c 0-$$(($(BENCH_THREADS) - 1)) $(BENCH_TOP_DIR)/obj/Vctr_top_tb +test=$$run +period_ns=8.333 \
	    > $(BENCH_TOP_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_TOP_DIR)/$$run.log | tail -n 1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_TOP_DIR)/$$run.log; then fail=1; fi; \
	done; exit $$fail

bench-top-poppy: $(BENCH_TOP_DIR)/files.f
	@fail=0; for run in $(BENCH_TOP_RUNS); do \
	  poppy sim -f $(BENCH_TOP_DIR)/files.f --top ctr_top_tb --seed 1 --threads $(BENCH_THREADS) \
	    +test=$$run +period_ns=8.333 > $(BENCH_TOP_DIR)/poppy_$$run.log 2> $(BENCH_TOP_DIR)/poppy_$$run.err; \
	  last=$$(grep -v '^- ' $(BENCH_TOP_DIR)/poppy_$$run.log | tail -n 1); \
	  printf '%-12s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
