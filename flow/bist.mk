# memory BIST of every slice on the final netlists, started and read through
# the top's AXI4-Lite port

BIST_SIM ?= tools/bist_top_sim.sh
BIST_BUILD ?= build/bist
TOP_BIST_CASE ?= tests/cases/top_bist_stuck_cell.args

.PHONY: top-bist top-bist-bad

top-bist: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	$(TOP_FINAL_ENV) $(BIST_SIM) $(BIST_BUILD)/top $^

# the run must fail and name the planted macro, and no other
top-bist-bad: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	mkdir -p $(BIST_BUILD)
	status=0; \
	$(TOP_FINAL_ENV) BIST_CASE=$(TOP_BIST_CASE) $(BIST_SIM) $(BIST_BUILD)/top_bad $^ > $(BIST_BUILD)/top_bad.log 2>&1 || status=$$?; \
	cat $(BIST_BUILD)/top_bad.log; \
	macro=$$(sed -n 's/.*+stuck_macro=\([^ ]*\).*/\1/p' $(TOP_BIST_CASE)); \
	failed=$$(grep -c '^macro .*: FAIL$$' $(BIST_BUILD)/top_bad/sim.log || true); \
	if [ $$status -ne 1 ] || [ "$$failed" != 1 ] || ! grep -q -F " $$macro: FAIL" $(BIST_BUILD)/top_bad/sim.log; then \
	  echo "the BIST run gave exit $$status and $$failed failing macros on its bad case, exit 1 naming $$macro alone was expected"; exit 1; \
	fi; \
	grep -F " $$macro: FAIL" $(BIST_BUILD)/top_bad/sim.log
