include tools/ci.mk
include tools/equivalence.mk

CI_DIR ?= build/ci
SIGNOFF ?= signoff
CI_STEPS := ci-model ci-function ci-flow $(CI_EQUIVALENCE_STEP) ci-early ci-floorplan
CI_PLACED_STEPS := ci-flow $(CI_EQUIVALENCE_STEP) ci-early ci-floorplan
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
MODEL_TESTS := $(wildcard model/test_*.py)
CHECK_BAD_DIR := $(CI_DIR)/check_placed_bad

.PHONY: ci ci-model ci-function ci-function-quad ci-function-top ci-flow check-placed-quad check-placed-selftest \
  ci-early ci-early-quad ci-early-top ci-floorplan ci-floorplan-quad

# Each step runs with -k into its own log. The partition is placed once,
# with the first step that needs it, and a failed placement is not tried
# again by the steps after it.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/ci-*.log $(CI_DIR)/ci-*.skipped
	@passed=0; failed=0; skipped=0; placement=; \
	for step in $(CI_STEPS); do \
	  log=$(CI_DIR)/$$step.log; start=$$(date +%s); verdict=PASS; : > $$log; \
	  case " $(CI_PLACED_STEPS) " in *" $$step "*) \
	    if [ -z "$$placement" ]; then \
	      if $(MAKE) --no-print-directory place-quad >> $$log 2>&1; then placement=done; else placement=failed; fi; \
	    fi; \
	    if [ $$placement = failed ]; then echo "not run: make place-quad failed, see $(CI_DIR)/$(firstword $(CI_PLACED_STEPS)).log" >> $$log; verdict=FAIL; fi;; \
	  esac; \
	  if [ $$verdict = PASS ]; then $(MAKE) --no-print-directory -k $$step >> $$log 2>&1 || verdict=FAIL; fi; \
	  if [ $$verdict = PASS ] && [ -f $(CI_DIR)/$$step.skipped ]; then verdict=SKIP; fi; \
	  if [ $$verdict = FAIL ]; then tail -n 25 $$log | sed 's/^/    /'; fi; \
	  printf '%-4s  %-12s %5d s  %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $$log; \
	  case $$verdict in PASS) passed=$$((passed + 1));; SKIP) skipped=$$((skipped + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]

# model
ci-model:
ifeq ($(MODEL_TESTS),)
	@mkdir -p $(CI_DIR)
	@echo "model/ has no test_*.py, so the model has no tests to run" | tee $(CI_DIR)/ci-model.skipped
else
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS)
endif

# $(call signoff_run,CONFIG,OUT,OPTIONS): a run that leaves checks out passes
# with the verdict PARTIAL or OPEN, and only with exit status 0
define signoff_run
@mkdir -p $(CI_DIR)
@status=0; $(SIGNOFF) run $(1) $(3) --out $(2) > $(2).txt 2>&1 || status=$$?; cat $(2).txt; \
verdict=$$(tail -n 1 $(2).txt); \
case "$$verdict" in "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) ;; *) status=$$(( status ? status : 1 ));; esac; \
echo "$(1): exit status $$status"; exit $$status
endef

# function
ci-function: ci-function-quad ci-function-top
ci-function-quad:
	$(call signoff_run,signoff/ctr_quad.toml,$(CI_DIR)/quad_function,--only $(FUNCTION_CHECKS))
ci-function-top:
	$(call signoff_run,signoff/ctr_top.toml,$(CI_DIR)/top_function,--only $(FUNCTION_CHECKS))

# $(call placed_reports,DIR): each mode's timing reports of the placement, by
# mode and corner where the flow reports each corner
placed_reports = $(patsubst %.timing.txt,%,$(if $(value reports),$(call reports,$(1),4_place),\
  $(foreach mode,$(MODES),$(1)/4_place_$(mode).timing.txt)))

# $(call check_placed,DESIGN,DIR): the timing reports, then the layout
define check_placed
status=0; ( $(call check_reports,$(call placed_reports,$(2))) ) || status=1; \
( $(call run_layout,$(1),$(2),check_placed.tcl,check_placed.log) && tail -n 1 check_placed.log ) || status=1; \
exit $$status
endef

# placed partition
ci-flow: check-placed-quad check-placed-selftest activ-fill-selftest

check-placed-quad: place-quad
	@$(call check_placed,ctr_quad,$(QUAD_DIR))

# The bad case is made from the current placement, and the check must name
# each of its defects and neither of the two clean modes.
CHECK_BAD_REASONS := \
  "^4_place_func_osc[a-z_]*: check_setup findings" \
  "^ +rd_valid$$" \
  "^4_place_func_osc[a-z_]*: constraints that match nothing" \
  "port 'epoch_strobe' not found" \
  "macro u_hist.u_hist_low.u_macro lies outside the core" \
  "macro u_hist.u_hist_high.u_macro is not placed" \
  "macros u_code_fetch.u_code_even.u_macro and u_code_fetch.u_code_odd.u_macro overlap" \
  "macro u_code_fetch.u_code_odd.u_macro is off the manufacturing grid" \
  "check_placement rejects the placement" \
  "supply pin VDD of .* is not connected"

# mode and corner from a report's name, 4_place_MODE or 4_place_MODE_CORNER
CHECK_BAD_REPORT = STAGE=4_place MODE=$$mode CORNER=$$corner SDC_DIR=$(abspath $(CHECK_BAD_DIR))/constraints

check-placed-selftest: place-quad
	rm -rf $(CHECK_BAD_DIR)
	mkdir -p $(CHECK_BAD_DIR)/constraints/ctr_quad
	cp $(QUAD_DIR)/4_place.odb $(CHECK_BAD_DIR)/
	$(call run_layout,ctr_quad,$(CHECK_BAD_DIR),../tests/cases/check_placed_bad/damage.tcl,damage.log)
	@grep '^damage:' $(CHECK_BAD_DIR)/damage.log
	for mode in $(MODES); do cp $(SDC_DIR)/ctr_quad/$$mode.sdc $(CHECK_BAD_DIR)/constraints/ctr_quad/; done
	cat tests/cases/check_placed_bad/extra.sdc >> $(CHECK_BAD_DIR)/constraints/ctr_quad/func_osc.sdc
	for report in $(notdir $(call placed_reports,$(CHECK_BAD_DIR))); do \
	  name=$${report#4_place_}; \
	  mode=; for candidate in $(MODES); do case $$name in $$candidate|$${candidate}_*) mode=$$candidate;; esac; done; \
	  corner=$${name#$$mode}; corner=$${corner#_}; \
	  ( $(call run_layout,ctr_quad,$(CHECK_BAD_DIR),report.tcl,$$report.report.log,$(CHECK_BAD_REPORT)) ); \
	done
	@status=0; ( $(call check_placed,ctr_quad,$(CHECK_BAD_DIR)) ) > $(CHECK_BAD_DIR)/check.txt 2>&1 || status=$$?; \
	cat $(CHECK_BAD_DIR)/check.txt; missing=0; \
	for reason in $(CHECK_BAD_REASONS); do \
	  grep -qE -- "$$reason" $(CHECK_BAD_DIR)/check.txt || { echo "not reported: $$reason"; missing=1; }; \
	done; \
	if grep -E '^4_place_(func_nav|scan_shift)' $(CHECK_BAD_DIR)/check.txt; then echo "a clean mode was reported"; missing=1; fi; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "the placed-partition check rejected $(CHECK_BAD_DIR) for each defect"; \
	else echo "the placed-partition check did not reject $(CHECK_BAD_DIR) as it should (exit $$status)"; exit 1; fi

# early sign-off of the placed partition and the synthesized top
ci-early: ci-early-quad ci-early-top
ci-early-quad: place-quad
	$(call signoff_run,signoff/ctr_quad.toml,$(CI_DIR)/quad_early,--early $(QUAD_DIR)/4_place.def)
ci-early-top: abstract-quad synth-top
	$(call signoff_run,signoff/ctr_top.toml,$(CI_DIR)/top_early,--early $(TOP_DIR)/synth.v)

# floorplan of the placed partition alone, since CI does not place the top
ci-floorplan: check-floorplan-selftest ci-floorplan-quad
ci-floorplan-quad: place-quad
	$(PYTHON) scripts/check_floorplan.py --level ctr_quad --def $(QUAD_DIR)/4_place.def --scan $(QUAD_DIR)/scan_chains.txt
	@echo "ctr_top: floorplan not checked, since CI does not place the top"
