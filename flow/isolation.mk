# isolation gates of slices 4 to 7 by name on the routed top; the route and
# finishing stages run the same check on their own databases

ISOLATION_STAGE ?= final

.PHONY: top-isolation-check top-isolation-check-bad

top-isolation-check:
	@test -s $(TOP_BUILD)/$(ISOLATION_STAGE).odb || { echo "top-isolation-check: $(TOP_BUILD)/$(ISOLATION_STAGE).odb is missing"; exit 1; }
	$(TOP_FINAL_ENV) STAGE=$(ISOLATION_STAGE) $(LAYOUT) flow/top/check_isolation.tcl > $(TOP_BUILD)/isolation_$(ISOLATION_STAGE).log 2>&1 \
	  || { grep -E 'check_isolation|Error' $(TOP_BUILD)/isolation_$(ISOLATION_STAGE).log; exit 1; }
	grep 'check_isolation:' $(TOP_BUILD)/isolation_$(ISOLATION_STAGE).log

# a gate renamed in the session must fail the check on its name
top-isolation-check-bad:
	@test -s $(TOP_BUILD)/$(ISOLATION_STAGE).odb || { echo "top-isolation-check-bad: $(TOP_BUILD)/$(ISOLATION_STAGE).odb is missing"; exit 1; }
	status=0; \
	$(TOP_FINAL_ENV) STAGE=$(ISOLATION_STAGE) ISOLATION_EDIT=tests/cases/isolation_gate_renamed.tcl \
	  $(LAYOUT) flow/top/check_isolation.tcl > $(TOP_BUILD)/isolation_bad.log 2>&1 || status=$$?; \
	grep 'check_isolation:' $(TOP_BUILD)/isolation_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'u_isolation5.u_clamp_egr_data.* is gone' $(TOP_BUILD)/isolation_bad.log; then \
	  echo "the isolation check gave exit $$status on its bad case, a missing gate was expected"; exit 1; fi
