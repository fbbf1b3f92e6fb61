# scan shift through every chain and unknowns after reset, on the placed slice
# (the routed one for sign-off) and on the routed top

SCAN_SHIFT ?= tools/scan_shift.sh
XCHECK ?= tools/xcheck.sh
CLAMP_SIM ?= tools/clamp_sim.sh
CLAMP_BUILD ?= build/clamp
SLICE_CHECK_NETLIST ?= $(SLICE_BUILD)/place.v

.PHONY: slice-scan-shift slice-scan-shift-bad slice-xcheck slice-xcheck-bad \
  top-scan-shift top-scan-shift-bad top-xcheck top-xcheck-bad \
  top-clamp top-clamp-bad top-clamp-rtl top-clamp-rtl-bad

slice-scan-shift: $(SLICE_CHECK_NETLIST)
	$(SLICE_ENV) $(SCAN_SHIFT) voq_slice $(SLICE_BUILD)/scan_shift $<

# each bad case must be caught (exit 1); a run that could not be made gives 2
slice-scan-shift-bad: $(SLICE_CHECK_NETLIST)
	for edit in tests/cases/scan_shift_enable_low.sed tests/cases/scan_shift_open_link.sed; do \
	  status=0; \
	  $(SLICE_ENV) SCAN_EDIT=$$edit $(SCAN_SHIFT) voq_slice $(SLICE_BUILD)/scan_shift_bad $< || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan shift gave exit $$status on $$edit, 1 was expected"; exit 1; fi; \
	done

slice-xcheck: $(SLICE_CHECK_NETLIST)
	$(SLICE_ENV) $(XCHECK) voq_slice $(SLICE_BUILD)/xcheck_rtl --rtl designs/voq_slice.json
	$(SLICE_ENV) $(XCHECK) voq_slice $(SLICE_BUILD)/xcheck $<

slice-xcheck-bad: $(SLICE_CHECK_NETLIST)
	status=0; \
	$(SLICE_ENV) XCHECK_EDIT=tests/cases/xcheck_no_reset.sed $(XCHECK) voq_slice $(SLICE_BUILD)/xcheck_bad $< || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the reset check gave exit $$status on its bad case, 1 was expected"; exit 1; fi

# the top's netlist holds the slices as instances
TOP_NETLIST ?= $(TOP_BUILD)/final.v
TOP_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v

# the clamps of slices 4 to 7 open only at the end of a power-up (about 400
# cycles) and hold in test mode, so the shift starts after a reset and one
TOP_SCAN_ARGS ?= +setup_reset=16 +setup_cycles=2000 +scan_shift

# the idle run covers the power-up of slices 4 to 7
TOP_XCHECK_ARGS ?= +idle_cycles=3000

top-scan-shift: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	$(TOP_FINAL_ENV) SCAN_ARGS="$(TOP_SCAN_ARGS)" $(SCAN_SHIFT) voq_top $(TOP_BUILD)/scan_shift $^

top-scan-shift-bad: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	status=0; \
	$(TOP_FINAL_ENV) SCAN_ARGS="$(TOP_SCAN_ARGS)" SCAN_EDIT=tests/cases/top_scan_shift_enable_low.sed \
	  $(SCAN_SHIFT) voq_top $(TOP_BUILD)/scan_shift_bad $^ || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan shift gave exit $$status on its bad case, 1 was expected"; exit 1; fi

top-xcheck: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	$(TOP_FINAL_ENV) XCHECK_ARGS="$(TOP_XCHECK_ARGS)" $(XCHECK) voq_top $(TOP_BUILD)/xcheck $^

top-xcheck-bad: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	status=0; \
	$(TOP_FINAL_ENV) XCHECK_ARGS="$(TOP_XCHECK_ARGS)" XCHECK_EDIT=tests/cases/top_xcheck_no_reset.sed \
	  $(XCHECK) voq_top $(TOP_BUILD)/xcheck_bad $^ || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the reset check gave exit $$status on its bad case, 1 was expected"; exit 1; fi

# slices 4 to 7 forced unknown while off, on the final netlists and on the RTL
top-clamp: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	$(TOP_FINAL_ENV) $(CLAMP_SIM) $(CLAMP_BUILD)/top $^

top-clamp-bad: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	status=0; \
	$(TOP_FINAL_ENV) CLAMP_EDIT=tests/cases/clamp_open.sed $(CLAMP_SIM) $(CLAMP_BUILD)/top_bad $^ || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the clamp simulation gave exit $$status on its bad case, 1 was expected"; exit 1; fi

top-clamp-rtl:
	$(CLAMP_SIM) $(CLAMP_BUILD)/rtl --rtl designs/voq_top.json

top-clamp-rtl-bad:
	status=0; \
	CLAMP_EDIT=tests/cases/clamp_open_rtl.sed $(CLAMP_SIM) $(CLAMP_BUILD)/rtl_bad --rtl designs/voq_top.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the clamp simulation gave exit $$status on its bad case, 1 was expected"; exit 1; fi
