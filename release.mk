# whole sign-off from a clean checkout

OWN_CHECKS := flat-timing clock-table check-utilization check-floorplan scan-sim xprop-sim switch-sim
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-quad signoff-top own-checks

# the partition first, since the top's run reads its report
signoff-quad: route-quad gds-quad abstract-quad
	$(SIGNOFF) run signoff/ctr_quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: route-top gds-top
	$(SIGNOFF) run signoff/ctr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# each own check runs even when one before it failed
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# both levels, their pictures and the project's own checks
signoff:
	@failed=0; for step in signoff-quad signoff-top images own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]
