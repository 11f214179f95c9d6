# tool invocations of the flow; the Makefile names none of the tools itself

GATESYN ?= gatesyn
LAYPNR ?= laypnr
PIN_CPUS ?= taskset -c $(CPUS)

# the router's own forms of some layout steps, read by flow/common.tcl
LAYOUT_HOOKS := tools/laypnr.tcl

# $(call run_synth,DESIGN,DIR,BLACKBOXES)
define run_synth
$(PIN_CPUS) $(GATESYN) tools/synth.tcl $(1) $(2) $(SDC_DIR)/$(1)/func_osc.sdc $(2)/files.txt $(3) \
  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call run_layout,DESIGN,DIR,SCRIPT,LOG[,VARIABLES])
define run_layout
cd $(2) && env DESIGN=$(1) BUILD_DIR=$(abspath $(2)) SDC_DIR=$(SDC_DIR) QUAD_DIR=$(abspath $(QUAD_DIR)) \
  LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) $(5) \
  $(PIN_CPUS) $(LAYPNR) -threads $(THREADS) -no_init -exit $(CURDIR)/flow/$(3) > $(4) 2>&1 \
  || { tail -30 $(4); exit 1; }
endef

# pictures and the GDS merge are made by open tools

KLAYOUT ?= klayout
OPENROAD ?= openroad

# $(call run_image,DESIGN,DIR,DEF,PNG)
define run_image
cd $(2) && env QT_QPA_PLATFORM=offscreen DESIGN=$(1) BUILD_DIR=$(abspath $(2)) QUAD_DIR=$(abspath $(QUAD_DIR)) DEF=$(3) IMAGE=$(4) \
  $(PIN_CPUS) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(CURDIR)/flow/image.tcl > image_$(basename $(4)).log 2>&1 \
  || { tail image_$(basename $(4)).log; exit 1; }
endef

# $(call run_gds,DESIGN,DIR,DEF,GDS,CELL_GDS,EMPTY_CELLS)
define run_gds
cd $(2) && env GDS_ALLOW_EMPTY='$(6)' $(PIN_CPUS) $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(3) -rd in_files="$(abspath $(5))" \
  -rd seal_file= -rd out_file=$(4) -rd tech_file=klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail gds.log; exit 1; }
endef

tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@poppy --version
	@eqcheck --version
