# make -f tools/bench_quad.mk [bench-quad | bench-quad-build | bench-quad-run RUN=N | bench-quad-poppy [RUN=N]],
# from the project root

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

QUAD_BENCH_DIR ?= build/bench_quad
QUAD_BENCH_CPUS ?= 0-3
QUAD_BENCH_PERIOD ?= 8.333
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

QUAD_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
QUAD_KIT := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v
QUAD_BENCH_FILES := $(QUAD_KIT) $(QUAD_RTL) tb/ctr_quad_tb.sv

# one entry a run; the sign-off adds +period_ns last
QUAD_RUNS := \
  +test=workload +seed=1|\
  +test=workload +seed=2 +core_ns=9.775|\
  +test=histogram +seed=3|\
  +test=forwarding +seed=4|\
  +test=saturation +seed=5|\
  +test=markers +seed=6|\
  +test=fifo +seed=7|\
  +test=resets +seed=8|\
  +test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9|\
  +test=registers +seed=10|\
  +test=stream_hold +seed=11

space := $(subst ,, )
QUAD_RUN_COUNT := $(words $(subst |, ,$(subst $(space),~,$(QUAD_RUNS))))
# spaces inside a run stand as ~ while the list is split, since plusargs hold _
run_args = $(subst ~, ,$(word $(1),$(subst |, ,$(subst $(space),~,$(QUAD_RUNS)))))

.PHONY: bench-quad bench-quad-build bench-quad-run bench-quad-exec bench-quad-files bench-quad-poppy

$(QUAD_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(QUAD_BENCH_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-quad-files: $(QUAD_BENCH_DIR)/files.f

$(QUAD_BENCH_DIR)/obj/Vctr_quad_tb: $(QUAD_BENCH_DIR)/files.f $(QUAD_BENCH_FILES)
	taskset -c $(QUAD_BENCH_CPUS) verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module ctr_quad_tb -Mdir $(QUAD_BENCH_DIR)/obj \
	  -f $(QUAD_BENCH_DIR)/files.f > $(QUAD_BENCH_DIR)/build.log 2>&1

bench-quad-build: $(QUAD_BENCH_DIR)/obj/Vctr_quad_tb

# every run, four at a time, with wall times
bench-quad: bench-quad-build
	@mkdir -p $(QUAD_BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	for n in $$(seq 1 $(QUAD_RUN_COUNT)); do echo $$n; done | \
	  xargs -P 4 -I{} $(MAKE) -s -f tools/bench_quad.mk bench-quad-exec RUN={}; \
	end=$$(date +%s.%N); \
	for n in $$(seq 1 $(QUAD_RUN_COUNT)); do \
	  log=$(QUAD_BENCH_DIR)/logs/run$$n.log; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-3s %-70s %6s s  %s\n' $$n "$$(head -n 1 $$log.args)" "$$(cat $$log.time)" "$$verdict"; \
	done; \
	echo "wall time of all runs: $$(echo "$$end - $$start" | bc) s"; \
	sum=0; for n in $$(seq 1 $(QUAD_RUN_COUNT)); do sum=$$(echo "$$sum + $$(cat $(QUAD_BENCH_DIR)/logs/run$$n.log.time)" | bc); done; \
	echo "sum of run times: $$sum s"

bench-quad-run: bench-quad-build
	@$(MAKE) -s -f tools/bench_quad.mk bench-quad-exec RUN=$(RUN)

# one run of a built bench; without prerequisites, so that parallel runs do
# not write the file list at once
bench-quad-exec:
	@mkdir -p $(QUAD_BENCH_DIR)/logs
	@log=$(QUAD_BENCH_DIR)/logs/run$(RUN).log; \
	echo "$(call run_args,$(RUN)) +period_ns=$(QUAD_BENCH_PERIOD)" > $$log.args; \
	start=$$(date +%s.%N); \
	taskset -c $(QUAD_BENCH_CPUS) $(QUAD_BENCH_DIR)/obj/Vctr_quad_tb $(call run_args,$(RUN)) \
	  +period_ns=$(QUAD_BENCH_PERIOD) > $$log 2>&1 || true; \
	echo "$$(date +%s.%N) - $$start" | bc > $$log.time

rparen := )

# the runs in Poppy, one after another (or RUN=N alone), without the verilator plusargs
QUAD_POPPY_THREADS ?= 4
bench-quad-poppy: $(QUAD_BENCH_DIR)/files.f
	@mkdir -p $(QUAD_BENCH_DIR)/logs
	@for n in $(if $(RUN),$(RUN),$$(seq 1 $(QUAD_RUN_COUNT))); do \
	  log=$(QUAD_BENCH_DIR)/logs/poppy_run$$n.log; \
	  case $$n in $(foreach n,$(shell seq 1 $(QUAD_RUN_COUNT)),$(n)$(rparen) args="$(filter-out +verilator+%,$(call run_args,$(n)))";;) esac; \
	  start=$$(date +%s.%N); \
	  taskset -c $(QUAD_BENCH_CPUS) poppy sim -f $(QUAD_BENCH_DIR)/files.f --top ctr_quad_tb --seed 1 \
	    --build-threads $(QUAD_POPPY_THREADS) --threads 1 -notimingchecks $$args +period_ns=$(QUAD_BENCH_PERIOD) > $$log 2>&1 || true; \
	  printf '%-3s %-60s %7.1f s  %s\n' $$n "$$args" $$(echo "$$(date +%s.%N) - $$start" | bc) "$$(grep -v '^- ' $$log | grep -E 'BENCH (PASS|FAIL)' | tail -n 1)"; \
	done

FORCE:
