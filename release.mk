# whole sign-off from a clean checkout, and the views for the chip top

HANDOFF_DIR ?= build/handoff
OWN_CHECKS := flat-timing clock-table check-utilization check-floorplan scan-sim xprop-sim switch-sim

.PHONY: signoff signoff-quad signoff-top own-checks handoff abstract-top

# the partition first, since the top's run reads its report
signoff-quad: route-quad gds-quad abstract-quad
	$(SIGNOFF) run signoff/ctr_quad.toml

signoff-top: route-top gds-top
	$(SIGNOFF) run signoff/ctr_top.toml

# each own check runs even when one before it failed
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

signoff:
	@failed=0; for step in signoff-quad signoff-top images own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# the top's views, one corner a session
$(TOP_DIR)/abstract.stamp: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/abstract.tcl flow/clocks.tcl $(call LAYOUT_COMMON,ctr_top) $(SDC_DIR)/ctr_top/func_osc.sdc)

$(TOP_DIR)/ctr_top_%.lib: $(TOP_DIR)/abstract.stamp
	$(call timed,$(call run_layout,ctr_top,$(TOP_DIR),abstract.tcl,abstract_$*.log,CORNER=$*),abstract_$*)

$(TOP_DIR)/ctr_top.lef: $(TOP_DIR)/ctr_top_slow.lib
	@test -f $@

abstract-top: $(TOP_DIR)/ctr_top.lef $(foreach c,$(CORNERS),$(TOP_DIR)/ctr_top_$(c).lib)

handoff: gds-top abstract-top $(SPEFS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/ctr_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/ctr_top.v
	cp $(QUAD_DIR)/final.v $(HANDOFF_DIR)/ctr_quad.v
	cp $(TOP_DIR)/ctr_top.lef $(HANDOFF_DIR)/ctr_top.lef
	for corner in $(CORNERS); do cp $(TOP_DIR)/ctr_top_$$corner.lib $(HANDOFF_DIR)/; done
	cp $(CHECK_DIR)/parasitics/ctr_top.spef $(CHECK_DIR)/parasitics/ctr_quad.spef $(HANDOFF_DIR)/
	for mode in $(MODES); do cp $(SDC_DIR)/ctr_top/$$mode.sdc $(HANDOFF_DIR)/$$mode.sdc; done
	@ls -l $(HANDOFF_DIR)
