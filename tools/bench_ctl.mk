# make -f tools/bench_ctl.mk [verilator|poppy|fault|all] from the project root

CTL_DIR ?= build/bench_ctl
CTL_TOP := ctr_top_ctl_tb
CTL_BENCH := tb/ctr_top_ctl_tb.sv
CTL_THREADS ?= 4
CTL_CPUS ?= 0-$(shell echo $$(($(CTL_THREADS) - 1)))
CTL_SEED ?= 1

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_FILES := $(foreach m,1P_256x32 1P_512x32 1P_512x64 2P_512x32,$(SRAM_MODELS)/RM_IHPSG13_$(m)_c2_bm_bist.v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v

# design.json gives the source order once it exists
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  (ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$$'))

# one run a word, its plusargs joined by colons
CTL_RUNS := \
  test=regs \
  test=backpressure:seed=3 \
  test=core_reset,reset_reads \
  test=tdc_reset,nav_stop_tdc_reset \
  test=por_reset:seed=4 \
  test=reset_combo:seed=5:verilator+rand+reset+2:verilator+seed+5 \
  test=reset_sweep \
  test=cut_ingress \
  test=cut_egress \
  test=clock_switch:seed=6 \
  test=nav_loss \
  test=scan_clocks

PERIOD := +period_ns=8.333

# a run that must fail, on a bench built with its fault injection
FAULT_RUN := +test=nav_loss +fault=no_clear $(PERIOD)

.PHONY: all verilator poppy fault ctl_clean

all: verilator poppy

$(CTL_DIR)/files.f: $(CTL_BENCH) $(RTL_FILES)
	mkdir -p $(CTL_DIR)
	printf '%s\n' $(CTL_BENCH) $(RTL_FILES) $(KIT_FILES) > $@

# Verilator drives none of the delayed signals of a $$recrem check, which
# leaves the nav leg's latch in reset: its runs take a run-time copy of the
# cell models in which the latch's delayed reset follows its pin
VERILATOR_CELLS_FIX := /^module sg13g2_dllrq_1 /,/^endmodule/ s/^\(\s*wire delayed_D, delayed_RESET_B, delayed_GATE_N;\)$$/\1\n\tassign delayed_RESET_B = RESET_B;/

$(CTL_DIR)/verilator_cells.v: $(CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed '$(VERILATOR_CELLS_FIX)' $< > $@
	grep -q 'assign delayed_RESET_B = RESET_B;' $@

$(CTL_DIR)/verilator.f: $(CTL_DIR)/files.f $(CTL_DIR)/verilator_cells.v
	sed 's|^$(CELL_MODELS)/sg13g2_stdcell.v$$|$(CTL_DIR)/verilator_cells.v|' $< > $@

VERILATOR_BUILD = taskset -c $(CTL_CPUS) verilator --binary --timing -j $(CTL_THREADS) -Wno-fatal -Wno-lint \
  -Wno-style --timescale 1ns/1ps --top-module $(CTL_TOP) -f $(CTL_DIR)/verilator.f

$(CTL_DIR)/vl/V$(CTL_TOP): $(CTL_DIR)/verilator.f
	$(VERILATOR_BUILD) -Mdir $(CTL_DIR)/vl > $(CTL_DIR)/verilator_build.log 2>&1

$(CTL_DIR)/vl_fault/V$(CTL_TOP): $(CTL_DIR)/verilator.f
	$(VERILATOR_BUILD) -DCTL_BENCH_FAULTS -Mdir $(CTL_DIR)/vl_fault > $(CTL_DIR)/verilator_fault_build.log 2>&1

verilator: $(CTL_DIR)/vl/V$(CTL_TOP)
	@set -e; start=$$(date +%s.%N); \
	for r in $(CTL_RUNS); do \
	  args="+$$(echo $$r | sed 's/:/ +/g') $(PERIOD)"; name=$$(echo $$r | sed 's/^test=//; s/[:+=]/_/g'); \
	  taskset -c $(firstword $(subst -, ,$(CTL_CPUS))) $(CTL_DIR)/vl/V$(CTL_TOP) $$args > $(CTL_DIR)/vl_$$name.log 2>&1 || true; \
	  echo "$$name: $$(grep -E '^BENCH (PASS|FAIL)' $(CTL_DIR)/vl_$$name.log | tail -1)"; \
	done; \
	echo "verilator runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"

# poppy takes the random start as its own option instead of the verilator plusargs
poppy: $(CTL_DIR)/files.f
	@for r in $(CTL_RUNS); do \
	  args="+$$(echo $$r | sed 's/:verilator+rand+reset+2//; s/:verilator+seed+[0-9]*//; s/:/ +/g') $(PERIOD)"; \
	  extra=""; case $$r in *rand+reset*) extra="--two-state=random:$(CTL_SEED) --two-state-module ctr_top";; esac; \
	  name=$$(echo $$r | sed 's/^test=//; s/[:+=]/_/g'); \
	  taskset -c $(CTL_CPUS) poppy sim -f $(CTL_DIR)/files.f --top $(CTL_TOP) --seed $(CTL_SEED) \
	    --build-threads $(CTL_THREADS) --threads 1 -notimingchecks $$extra $$args > $(CTL_DIR)/poppy_$$name.log 2>&1 || true; \
	  echo "$$name: $$(grep -E '^BENCH (PASS|FAIL)' $(CTL_DIR)/poppy_$$name.log | tail -1)"; \
	done

# passes only when the injected fault ends the run in BENCH FAIL
fault: $(CTL_DIR)/vl_fault/V$(CTL_TOP)
	@log=$(CTL_DIR)/vl_fault_no_clear.log; \
	taskset -c $(firstword $(subst -, ,$(CTL_CPUS))) $< $(FAULT_RUN) > $$log 2>&1 || true; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	echo "nav_loss_no_clear: $$result"; \
	grep -q 'fault: the nav latch clear never asserts' $$log || { echo "fault not injected, see $$log"; exit 1; }; \
	case "$$result" in "BENCH FAIL"*) echo "fault caught";; *) echo "fault missed, see $$log"; exit 1;; esac

ctl_clean:
	rm -rf $(CTL_DIR)/vl $(CTL_DIR)/vl_fault $(CTL_DIR)/files.f
