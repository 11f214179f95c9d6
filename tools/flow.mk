# tool invocations of the flow; the Makefile names none of the tools itself

GATESYN ?= gatesyn
LAYPNR ?= laypnr
PIN_CPUS ?= taskset -c $(CPUS)

# $(call run_synth,DESIGN,DIR,BLACKBOXES)
define run_synth
$(PIN_CPUS) $(GATESYN) tools/synth.tcl $(1) $(2) $(SDC_DIR)/$(1)/func_osc.sdc $(2)/files.txt $(3) \
  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call run_layout,DESIGN,DIR,SCRIPT,LOG[,VARIABLES])
define run_layout
cd $(2) && env DESIGN=$(1) BUILD_DIR=$(abspath $(2)) SDC_DIR=$(SDC_DIR) QUAD_DIR=$(abspath $(QUAD_DIR)) $(5) \
  $(PIN_CPUS) $(LAYPNR) -threads $(THREADS) -no_init -exit $(CURDIR)/flow/$(3) > $(4) 2>&1 \
  || { tail -30 $(4); exit 1; }
endef

tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@poppy --version
	@eqcheck --version
