# views of the routed top for the chip top, and their read-back

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(CHECK_DIR)/handoff
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/ctr_top/report.json
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_JOBS ?= $(THREADS)
HANDOFF_WALL ?= 900
SIGNOFF_HELPER := /opt/signoff/sdc.tcl
# the sign-off reads the platform's copy of the standard cells' Liberty
SIGNOFF_CELL_LIBS = $(PLATFORM_DIR)/lib
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_TABLE_MODES = $(MODES)
# the clocks whose insertion the chip top balances, in the functional modes
HANDOFF_CLOCK_MODES := func_osc func_nav
HANDOFF_CLOCKS := core_clk clk_osc clk_nav tdc_clk

.PHONY: handoff handoff-views handoff-selftest abstract-top

# the top's views, one corner a session
$(TOP_DIR)/abstract.stamp: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/abstract.tcl flow/clocks.tcl $(call LAYOUT_COMMON,ctr_top) $(SDC_DIR)/ctr_top/func_osc.sdc \
	  $(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib))

$(TOP_DIR)/ctr_top_%.lib: $(TOP_DIR)/abstract.stamp
	$(call timed,$(call run_layout,ctr_top,$(TOP_DIR),abstract.tcl,abstract_$*.log,CORNER=$*),abstract_$*)

$(TOP_DIR)/ctr_top.lef: $(TOP_DIR)/ctr_top_slow.lib
	@test -f $@

abstract-top: $(TOP_DIR)/ctr_top.lef $(foreach c,$(CORNERS),$(TOP_DIR)/ctr_top_$(c).lib)

# $(call handoff_openroad,DESIGN,DIR,SCRIPT,LOG,VARIABLES)
handoff_openroad = env DESIGN=$(1) BUILD_DIR=$(abspath $(2)) QUAD_DIR=$(abspath $(QUAD_DIR)) THREADS=$(THREADS) $(5) \
  timeout $(HANDOFF_WALL) $(PIN_CPUS) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/$(3) > $(4) 2>&1

# $(call handoff_sta,TASK,LOG,VARIABLES)
handoff_sta = env DESIGN=ctr_top BUILD_DIR=$(abspath $(TOP_DIR)) QUAD_DIR=$(abspath $(QUAD_DIR)) \
  VIEWS=$(abspath $(HANDOFF_DIR)) MACROS="$(SRAMS)" TASK=$(1) $(3) \
  timeout $(HANDOFF_WALL) $(PIN_CPUS) $(STA) -no_init -no_splash -exit scripts/handoff_flat.tcl > $(2) 2>&1

# Sessions of a group run side by side, HANDOFF_JOBS at a time; each one
# leaves its result only when it ends well.
# $(call handoff_side_by_side,NAMES,COMMAND with $$name)
define handoff_side_by_side
running=0; for name in $(1); do \
  ( $(2) ) & running=$$((running + 1)); \
  if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
done; wait
endef

$(HANDOFF_DIR)/ctr_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ctr_top_%.lib: $(TOP_DIR)/ctr_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ctr_top.lef: $(TOP_DIR)/ctr_top.lef $(TOP_DIR)/final.def scripts/handoff_lef.py scripts/handoff_def.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_lef.py --def $(TOP_DIR)/final.def --lef $< --out $@

# netlists with and without fill, and parasitics, of each level
# $(call handoff_level,DESIGN,DIR,EXTRA_INPUTS)
define handoff_level
$(HANDOFF_DIR)/$(1).spef $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_fill.v $(HANDOFF_WORK)/$(1).cells.txt &: \
    $(2)/final.def $(3) scripts/handoff_level.tcl flow/common.tcl flow/$(1).cfg.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$$(call handoff_openroad,$(1),$(2),handoff_level.tcl,$(HANDOFF_WORK)/level_$(1).log,\
	  OUT_DIR=$(abspath $(HANDOFF_DIR)) WORK_DIR=$(abspath $(HANDOFF_WORK))) || { tail -20 $(HANDOFF_WORK)/level_$(1).log; exit 1; }
endef

$(eval $(call handoff_level,ctr_quad,$(QUAD_DIR),))
$(eval $(call handoff_level,ctr_top,$(TOP_DIR),$(QUAD_DIR)/ctr_quad.lef))
HANDOFF_LEVELS = $(foreach d,ctr_top ctr_quad,$(HANDOFF_DIR)/$(d).spef $(HANDOFF_DIR)/$(d).v $(HANDOFF_DIR)/$(d)_fill.v)

# each mode's constraints evaluated on the routed top, at every corner at once
HANDOFF_SDCS = $(foreach m,$(MODES),$(HANDOFF_DIR)/$(m).sdc)
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: $(SDC_DIR)/ctr_top/%.sdc $(HANDOFF_DIR)/ctr_top.spef $(TOP_DIR)/final.def \
    $(QUAD_DIR)/ctr_quad.lef $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib) scripts/handoff_sdc.tcl
	$(call handoff_openroad,ctr_top,$(TOP_DIR),handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,MODE=$* SDC=$< \
	  CORNERS="$(CORNERS)" SPEF=$(abspath $(HANDOFF_DIR))/ctr_top.spef HELPER=$(SIGNOFF_HELPER) OUT=$(abspath $@)) \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# both levels flat: SDF at each corner, and clock and port timing for the tables
HANDOFF_SDFS = $(foreach c,$(CORNERS),$(HANDOFF_DIR)/ctr_top_$(c).sdf)
HANDOFF_FLAT_SCENES = $(foreach m,$(HANDOFF_TABLE_MODES),$(foreach c,$(CORNERS),$(m)_$(c)))
HANDOFF_FLAT = $(foreach s,$(HANDOFF_FLAT_SCENES),$(HANDOFF_WORK)/flat/$(s).tsv) \
  $(foreach c,$(CORNERS),$(HANDOFF_WORK)/flat/sdf_$(c).tsv)

$(HANDOFF_FLAT) $(HANDOFF_SDFS) &: $(HANDOFF_LEVELS) $(HANDOFF_SDCS) scripts/handoff_flat.tcl flow/common.tcl
	@mkdir -p $(HANDOFF_WORK)/flat; rm -f $(HANDOFF_FLAT) $(HANDOFF_SDFS)
	@$(call handoff_side_by_side,$(addprefix sdf_,$(CORNERS)) $(HANDOFF_FLAT_SCENES),\
	  corner=$${name##*_}; mode=$${name%_*}; log=$(HANDOFF_WORK)/flat/$$name.log; \
	  if [ $$mode = sdf ]; then \
	    $(call handoff_sta,sdf,$$log,CORNER=$$corner SDF=$(abspath $(HANDOFF_DIR))/ctr_top_$$corner.sdf \
	      OUT=$(abspath $(HANDOFF_WORK))/flat/$$name.tsv); \
	  else \
	    $(call handoff_sta,timing,$$log,CORNER=$$corner MODE=$$mode OUT=$(abspath $(HANDOFF_WORK))/flat/$$name.tsv); \
	  fi || { echo "flat session $$name failed: see $$log"; tail -5 $$log; })
	@missing=0; for file in $(HANDOFF_FLAT) $(HANDOFF_SDFS); do [ -f $$file ] || { echo "FAIL no $$file"; missing=1; }; done; \
	[ $$missing -eq 0 ]

$(HANDOFF_DIR)/ctr_top_clocks.csv $(HANDOFF_DIR)/ctr_top_ports.csv &: $(HANDOFF_FLAT) scripts/handoff_build.py
	$(PYTHON) scripts/handoff_build.py tables --clocks $(HANDOFF_DIR)/ctr_top_clocks.csv \
	  --ports $(HANDOFF_DIR)/ctr_top_ports.csv $(foreach s,$(HANDOFF_FLAT_SCENES),$(HANDOFF_WORK)/flat/$(s).tsv)

HANDOFF_VIEWS = $(HANDOFF_DIR)/ctr_top.gds $(HANDOFF_DIR)/ctr_top.lef \
  $(foreach c,$(CORNERS),$(HANDOFF_DIR)/ctr_top_$(c).lib) $(HANDOFF_LEVELS) $(HANDOFF_SDCS) $(HANDOFF_SDFS) \
  $(HANDOFF_DIR)/ctr_top_clocks.csv $(HANDOFF_DIR)/ctr_top_ports.csv

$(HANDOFF_DIR)/README.rst: $(HANDOFF_VIEWS) scripts/handoff_build.py flow/common.tcl
	$(PYTHON) scripts/handoff_build.py readme --dir $(HANDOFF_DIR) --top-dir $(TOP_DIR) --quad-dir $(QUAD_DIR) \
	  --report $(SIGNOFF_REPORT) --corners $(CORNERS) --modes $(MODES) \
	  --cells $(HANDOFF_WORK)/ctr_top.cells.txt $(HANDOFF_WORK)/ctr_quad.cells.txt \
	  --kit-lib $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --signoff-lib $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib --common flow/common.tcl

handoff-views: $(HANDOFF_DIR)/README.rst

# Read-back: each view is read once more and held against the routed
# layout or the sign-off. Every step runs, and the target fails if any does.
READBACK = $(HANDOFF_WORK)/readback
HANDOFF_CHECK_SCENES = $(foreach m,$(MODES),$(foreach c,$(HANDOFF_CHECK_CORNERS),$(m)_$(c)))
# The timing models are written in func_osc, where scan_clk is no clock, so
# they carry no arcs for scan_shift. func_nav times the same ports.
HANDOFF_MODEL_MODES := func_osc func_nav
HANDOFF_MODEL_SCENES = $(foreach m,$(HANDOFF_MODEL_MODES),$(foreach c,$(CORNERS),$(m)_$(c)))

# $(call readback_step,NAME,COMMANDS)
define readback_step
echo; echo "== $(1)"; ( $(2) ) 2>&1 | tee $(READBACK)/$(1).txt || failed="$$failed $(1)"
endef

handoff: handoff-views
	@echo "note: the platform's extraction rules hold one process corner, so ctr_top.spef and ctr_quad.spef serve the \
	$(CORNERS) corners alike, as $(HANDOFF_DIR)/README.rst says"
	@rm -rf $(READBACK); mkdir -p $(READBACK)/signoff $(READBACK)/model $(READBACK)/fill $(READBACK)/sdf; \
	start=$$(date +%s); failed=""; \
	$(call readback_step,layout,$(KLAYOUT_PYTHON) scripts/handoff_layout.py --def $(TOP_DIR)/final.def \
	  --quad-def $(QUAD_DIR)/final.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(HANDOFF_DIR)/ctr_top.lef --gds $(HANDOFF_DIR)/ctr_top.gds); \
	$(call readback_step,sdc,$(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_SDCS)); \
	$(call readback_step,signoff,$(PYTHON) scripts/handoff_check.py prepare --report $(SIGNOFF_REPORT) \
	  --common flow/common.tcl --dir $(READBACK)/signoff --corners $(HANDOFF_CHECK_CORNERS) --design ctr_top \
	  --spef $(HANDOFF_DIR)/ctr_top.spef --same $(TOP_DIR)/final.def \
	    $(foreach c,$(CORNERS),$(QUAD_DIR)/ctr_quad_$(c).lib) \
	  && for scene in $(HANDOFF_CHECK_SCENES); do \
	    mode=$${scene%_*}; corner=$${scene##*_}; \
	    $(call handoff_openroad,ctr_top,$(TOP_DIR),handoff_timing.tcl,$(READBACK)/signoff/$$scene.log,\
	      MODE=$$mode CORNER=$$corner VIEWS=$(abspath $(HANDOFF_DIR)) CELL_LIB_DIR=$(SIGNOFF_CELL_LIBS) \
	      SPEF=$(abspath $(READBACK))/signoff/ctr_top_$$corner.spef OUT=$(abspath $(READBACK))/signoff/$$scene.tsv) \
	      || echo "session $$scene failed: see $(READBACK)/signoff/$$scene.log"; \
	  done \
	  && $(PYTHON) scripts/handoff_check.py timing --report $(SIGNOFF_REPORT) --common flow/common.tcl \
	    --dir $(READBACK)/signoff --modes $(MODES) --corners $(HANDOFF_CHECK_CORNERS)); \
	$(call readback_step,model,$(PYTHON) scripts/handoff_build.py wrapper --netlist $(HANDOFF_DIR)/ctr_top.v \
	  --design ctr_top --top ctr_top_chip --instance u_ctr_top --out $(READBACK)/model/wrapper.v \
	  && for scene in $(HANDOFF_MODEL_SCENES); do \
	    mode=$${scene%_*}; corner=$${scene##*_}; \
	    env DESIGN=ctr_top BUILD_DIR=$(abspath $(TOP_DIR)) QUAD_DIR=$(abspath $(QUAD_DIR)) \
	      MODE=$$mode CORNER=$$corner LIBERTY=$(HANDOFF_DIR)/ctr_top_$$corner.lib WRAPPER=$(READBACK)/model/wrapper.v \
	      TOP=ctr_top_chip CELL=ctr_top SDC=$(HANDOFF_DIR)/$$mode.sdc PORTS=$(HANDOFF_DIR)/ctr_top_ports.csv \
	      OUT=$(READBACK)/model/model_$$scene.tsv \
	      timeout $(HANDOFF_WALL) $(PIN_CPUS) $(STA) -no_init -no_splash -exit scripts/handoff_model.tcl \
	      > $(READBACK)/model/model_$$scene.log 2>&1 || echo "session $$scene failed: see $(READBACK)/model/model_$$scene.log"; \
	  done \
	  && $(PYTHON) scripts/handoff_check.py model --dir $(READBACK)/model --modes $(HANDOFF_MODEL_MODES) \
	    --corners $(CORNERS) --unmodelled $(filter-out $(HANDOFF_MODEL_MODES),$(MODES))); \
	$(call readback_step,netlists,for level in ctr_top ctr_quad; do \
	    dir=$$([ $$level = ctr_top ] && echo $(TOP_DIR) || echo $(QUAD_DIR)); \
	    $(call handoff_openroad,$$level,$$dir,handoff_fill.tcl,$(READBACK)/fill/$$level.log,\
	      VIEWS=$(abspath $(HANDOFF_DIR)) OUT=$(abspath $(READBACK))/fill/$$level.tsv) \
	      || echo "session $$level failed: see $(READBACK)/fill/$$level.log"; \
	  done; \
	  $(PYTHON) scripts/handoff_check.py netlists --def $(TOP_DIR)/final.def --quad-def $(QUAD_DIR)/final.def \
	    --cells $(HANDOFF_WORK)/ctr_top.cells.txt $(HANDOFF_WORK)/ctr_quad.cells.txt \
	    --top-fill $(READBACK)/fill/ctr_top.tsv --quad-fill $(READBACK)/fill/ctr_quad.tsv \
	    --flat $(HANDOFF_WORK)/flat/sdf_$(firstword $(CORNERS)).tsv); \
	$(call readback_step,sdf,for corner in $(CORNERS); do \
	    $(call handoff_sta,sdf_read,$(READBACK)/sdf/$$corner.log,CORNER=$$corner \
	      SDF=$(abspath $(HANDOFF_DIR))/ctr_top_$$corner.sdf OUT=$(abspath $(READBACK))/sdf/sdf_$$corner.tsv) \
	      || echo "session $$corner failed: see $(READBACK)/sdf/$$corner.log"; \
	  done; \
	  $(PYTHON) scripts/handoff_check.py sdf $(foreach c,$(CORNERS),$(READBACK)/sdf/sdf_$(c).tsv)); \
	$(call readback_step,tables,$(PYTHON) scripts/handoff_check.py tables --clocks $(HANDOFF_DIR)/ctr_top_clocks.csv \
	  --ports $(HANDOFF_DIR)/ctr_top_ports.csv --modes $(HANDOFF_TABLE_MODES) --corners $(CORNERS) \
	  --clock-modes $(HANDOFF_CLOCK_MODES) --clocks-needed $(HANDOFF_CLOCKS)); \
	$(call readback_step,readme,$(PYTHON) scripts/handoff_check.py readme $(HANDOFF_DIR)/README.rst); \
	{ for step in layout sdc signoff model netlists sdf tables readme; do echo "== $$step"; cat $(READBACK)/$$step.txt; done; } \
	  > $(HANDOFF_DIR)/readback.txt; \
	verdict="PASS, every view read back"; [ -z "$$failed" ] || verdict="FAIL in$$failed"; \
	echo; echo "read-back of $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s: $$verdict" | tee -a $(HANDOFF_DIR)/readback.txt; \
	[ -z "$$failed" ]

# The bad case is an SDC that still sources the sign-off's helper and a LEF
# that lost a pin; each must be refused for that reason alone.
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_DIR = $(HANDOFF_WORK)/handoff_bad

handoff-selftest: $(HANDOFF_DIR)/ctr_top.lef
	@rm -rf $(HANDOFF_BAD_DIR); mkdir -p $(HANDOFF_BAD_DIR)
	@awk -v pin=rst_n -f $(HANDOFF_BAD)/drop_pin.awk $(HANDOFF_DIR)/ctr_top.lef > $(HANDOFF_BAD_DIR)/ctr_top.lef
	@status=0; $(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_BAD)/func_osc.sdc > $(HANDOFF_BAD_DIR)/check.txt 2>&1 \
	  || status=$$?; \
	layout=0; $(KLAYOUT_PYTHON) scripts/handoff_layout.py --def $(TOP_DIR)/final.def --quad-def $(QUAD_DIR)/final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(HANDOFF_BAD_DIR)/ctr_top.lef >> $(HANDOFF_BAD_DIR)/check.txt 2>&1 || layout=$$?; \
	cat $(HANDOFF_BAD_DIR)/check.txt; missing=0; \
	for reason in "FAIL func_osc.sdc: line 1 sources /opt/signoff/sdc.tcl" \
	    "FAIL func_osc.sdc: line 6 calls at_mean_arrival" \
	    "FAIL ctr_top.lef: pin rst_n of the routed DEF is missing"; do \
	  grep -qE -- "^$$reason$$" $(HANDOFF_BAD_DIR)/check.txt || { echo "not reported: $$reason"; missing=1; }; \
	done; \
	if [ $$(grep -cE '^FAIL (func_osc.sdc|ctr_top.lef):' $(HANDOFF_BAD_DIR)/check.txt) -ne 3 ]; then \
	  echo "other faults were reported"; missing=1; fi; \
	if [ $$status -eq 1 ] && [ $$layout -eq 1 ] && [ $$missing -eq 0 ]; then \
	  echo "the hand-off read-back rejected $(HANDOFF_BAD) for each defect"; \
	else echo "the hand-off read-back did not reject $(HANDOFF_BAD) as it should (exit $$status, $$layout)"; exit 1; fi
