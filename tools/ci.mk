# tools that come with the machine, since no registry has them
CI_TOOLS := signoff gatesyn laypnr eqcheck poppy verilator openroad

.PHONY: ci-tools
ci-tools:
	@missing=0; for tool in $(CI_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "$$tool: $$(command -v $$tool)"; \
	  else echo "$$tool: not found on PATH, and CI cannot install it"; missing=1; fi; \
	done; exit $$missing

# $(call check_reports,REPORTS): timing reports of a placed level, given
# without their endings, none with a check_setup finding or a constraint
# that matches nothing
define check_reports
status=0; for report in $(1); do \
  findings=$$report.check_setup.txt; log=$$report.report.log; \
  if [ ! -f $$findings ] || [ ! -f $$log ]; then echo "$$(basename $$report): no timing report"; status=1; continue; fi; \
  if [ -s $$findings ]; then \
    echo "$$(basename $$report): check_setup findings in $$findings:"; head -20 $$findings | sed 's/^/  /'; status=1; fi; \
  unmatched=$$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$log || true); \
  if [ -n "$$unmatched" ]; then \
    echo "$$(basename $$report): constraints that match nothing in $$log:"; echo "$$unmatched" | sed 's/^/  /'; status=1; fi; \
done; exit $$status
endef
