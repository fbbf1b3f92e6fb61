# targets of the specification that sign-off does not measure: SLVT share,
# idle against full-load power, the top's VDD drop with VDD_SW off and flat
# timing across the hierarchy

TARGETS_BUILD ?= build/targets
ACTIVITY ?= tools/activity.sh
FLAT_STA ?= sta -no_splash -exit

# the routed slice once it exists, else the placed one
SLICE_LAST_STAGE ?= $(if $(wildcard $(SLICE_BUILD)/final.odb),final,place)
SLICE_LAST_NETLIST = $(SLICE_BUILD)/$(SLICE_LAST_STAGE).v
SLICE_POWER = $(TARGETS_BUILD)/slice_power_$(SLICE_LAST_STAGE)

.PHONY: slice-slvt slice-slvt-bad slice-power slice-power-bad top-slvt top-ir-sw-off top-ir-sw-off-bad top-flat-timing top-flat-timing-bad \
  top-clock-arrivals top-clock-arrivals-bad

slice-slvt: $(SLICE_BUILD)/$(SLICE_LAST_STAGE).odb $(if $(filter place,$(SLICE_LAST_STAGE)),$(SLICE_LAST_NETLIST))
	python3 scripts/slvt_share.py $(SLICE_LAST_NETLIST)

# the check must fail on its own bad case, and only on the share
slice-slvt-bad: $(SLICE_BUILD)/$(SLICE_LAST_STAGE).odb $(if $(filter place,$(SLICE_LAST_STAGE)),$(SLICE_LAST_NETLIST))
	mkdir -p $(TARGETS_BUILD); \
	status=0; \
	python3 scripts/slvt_share.py --edit tests/cases/slvt_share_bad.sed $(SLICE_LAST_NETLIST) > $(TARGETS_BUILD)/slvt_bad.log 2>&1 || status=$$?; \
	cat $(TARGETS_BUILD)/slvt_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q 'above 28.0%' $(TARGETS_BUILD)/slvt_bad.log; then \
	  echo "the SLVT check gave exit $$status on its bad case, a failed share was expected"; exit 1; fi

# The workload runs on the netlist of the last stage, and its steady and idle
# windows are cut from the dump. The full dump is about 1 GB and is removed.
$(SLICE_POWER)/windows/idle.vcd: $(SLICE_BUILD)/$(SLICE_LAST_STAGE).odb $(if $(filter place,$(SLICE_LAST_STAGE)),$(SLICE_LAST_NETLIST)) \
  designs/voq_slice.json tb/voq_slice_tb.sv tb/voq_slice_ref.sv $(wildcard tb/models/*.sv) $(ACTIVITY) scripts/vcd_window.py
	$(SLICE_ENV) $(ACTIVITY) designs/voq_slice.json $(SLICE_POWER) $(SLICE_LAST_NETLIST)
	mkdir -p $(SLICE_POWER)/windows
	python3 scripts/vcd_window.py --log $(SLICE_POWER)/sim.log --output $(SLICE_POWER)/windows \
	  $(SLICE_POWER)/workload.vcd steady idle
	rm $(SLICE_POWER)/workload.vcd

SLICE_POWER_ENV = $(SLICE_ENV) LIBRARIES=flow/slice/libraries.tcl STAGE=$(SLICE_LAST_STAGE) \
  WINDOWS=$(SLICE_POWER)/windows SCOPE=voq_slice_tb/dut SDC=constraints/voq_slice_func.sdc

slice-power: $(SLICE_POWER)/windows/idle.vcd scripts/power.tcl
	$(SLICE_POWER_ENV) $(LAYOUT) scripts/power.tcl > $(SLICE_POWER)/power.log 2>&1 \
	  || { grep -E 'Error|power:' $(SLICE_POWER)/power.log; cat $(SLICE_POWER)/windows/power.rpt 2>/dev/null; exit 1; }
	cat $(SLICE_POWER)/windows/power.rpt

# a limit below the figure must fail on the limit, not on a broken run
slice-power-bad: $(SLICE_POWER)/windows/idle.vcd scripts/power.tcl
	status=0; \
	$(SLICE_POWER_ENV) IDLE_LIMIT_PCT=5 $(LAYOUT) scripts/power.tcl > $(SLICE_POWER)/power_bad.log 2>&1 || status=$$?; \
	grep -E 'power:' $(SLICE_POWER)/power_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'above 5.0%' $(SLICE_POWER)/power_bad.log; then \
	  echo "the idle power check gave exit $$status with a 5% limit, a failed ratio was expected"; exit 1; fi

# the top's own cells; each slice is counted in its own netlist
top-slvt:
	@test -s $(TOP_BUILD)/final.v || { echo "top-slvt: $(TOP_BUILD)/final.v is missing, the routed top is needed"; exit 1; }
	python3 scripts/slvt_share.py $(TOP_BUILD)/final.v

# static drop of VDD with VDD_SW off on the routed top, against the top's
# share of 2.0%; the check must fail on its own bad case, a limit of 0.1%
top-ir-sw-off:
	@test -s $(TOP_BUILD)/final.def || { echo "top-ir-sw-off: $(TOP_BUILD)/final.def is missing, the routed top is needed"; exit 1; }
	$(TOP_FINAL_ENV) STAGE=final MODE=func_sw_off IR_LIMIT_PCT=2.0 SDC=constraints/voq_top_func_sw_off.sdc \
	  $(DROP) top > $(TOP_BUILD)/ir_final_func_sw_off.log 2>&1 || { grep -E '^ir:|Error' $(TOP_BUILD)/ir_final_func_sw_off.log; exit 1; }
	grep '^ir:' $(TOP_BUILD)/ir_final_func_sw_off.log

top-ir-sw-off-bad:
	@test -s $(TOP_BUILD)/final.def || { echo "top-ir-sw-off-bad: $(TOP_BUILD)/final.def is missing, the routed top is needed"; exit 1; }
	status=0; \
	$(TOP_FINAL_ENV) STAGE=final MODE=func_sw_off IR_LIMIT_PCT=0.1 SDC=constraints/voq_top_func_sw_off.sdc \
	  $(DROP) top > $(TOP_BUILD)/ir_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'above 0.1%' $(TOP_BUILD)/ir_bad.log; then \
	  echo "the drop check gave exit $$status with a 0.1% limit, a failed drop was expected"; exit 1; fi

# setup at the slow corner and hold at both, in every mode; every run is
# made before the target fails
top-flat-timing:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	for mode in func func_sw_off shift; do \
	  for corner in SS FF; do \
	    log=$(TARGETS_BUILD)/flat_timing_$${mode}_$$corner.log; \
	    FLOW_HOME=$(FLOW_HOME) CORNER=$$corner TOP_BUILD=$(TOP_BUILD) SLICE_BUILD=$(SLICE_BUILD) \
	      OUTPUT=$(TARGETS_BUILD)/flat_timing/$$mode SDC=constraints/voq_top_$$mode.sdc \
	      $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$$mode: $$(grep -h -E '^flat timing|flat_timing:|Error' $$log | head -n 3)"; \
	  done; \
	done; \
	exit $$status

# the check must fail on its own bad case, setup eaten by the uncertainty
top-flat-timing-bad:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	FLOW_HOME=$(FLOW_HOME) CORNER=SS TOP_BUILD=$(TOP_BUILD) SLICE_BUILD=$(SLICE_BUILD) \
	  OUTPUT=$(TARGETS_BUILD)/flat_timing/bad SDC=tests/cases/flat_timing_no_margin.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(TARGETS_BUILD)/flat_timing_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'setup misses' $(TARGETS_BUILD)/flat_timing_bad.log; then \
	  echo "flat timing gave exit $$status on its bad case, a setup miss was expected"; exit 1; fi

# clock arrivals over the register clock pins of both levels, on the top
# after the tree with the routed slice in every instance; both corners are
# measured before the target fails
CLOCK_STAGE ?= cts
CLOCK_ARRIVALS = FLOW_HOME=$(FLOW_HOME) TOP_STAGE=$(CLOCK_STAGE) SLICE_BUILD=$(SLICE_BUILD) \
  SDC=constraints/voq_top_func.sdc SPREAD_LIMIT=100 OFFSET_LIMIT=30

top-clock-arrivals:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	for corner in SS FF; do \
	  log=$(TARGETS_BUILD)/clock_arrivals_$$corner.log; \
	  $(CLOCK_ARRIVALS) CORNER=$$corner TOP_BUILD=$(TOP_BUILD) OUTPUT=$(TARGETS_BUILD)/clock_arrivals \
	    $(FLAT_STA) scripts/clock_arrivals.tcl > $$log 2>&1 || status=1; \
	  grep -h -E '^corner|CLOCK ARRIVALS|clock_arrivals:' $$log; \
	done; \
	exit $$status

# the bad case is a copy of the netlist with a delay cell ahead of one
# column's tap, which must fail on the spread at SS
CLOCK_BAD = $(TARGETS_BUILD)/clock_arrivals_bad
top-clock-arrivals-bad:
	mkdir -p $(CLOCK_BAD)/top
	sed -E -f tests/cases/clock_column_delay.sed $(TOP_BUILD)/$(CLOCK_STAGE).v > $(CLOCK_BAD)/top/$(CLOCK_STAGE).v
	grep -q clock_column2_delay $(CLOCK_BAD)/top/$(CLOCK_STAGE).v
	for spef in $(wildcard $(TOP_BUILD)/$(CLOCK_STAGE).spef $(TOP_BUILD)/$(CLOCK_STAGE)_SS.spef); do \
	  ln -sf $(CURDIR)/$$spef $(CLOCK_BAD)/top/; done
	status=0; \
	$(CLOCK_ARRIVALS) CORNER=SS TOP_BUILD=$(CLOCK_BAD)/top OUTPUT=$(CLOCK_BAD) \
	  $(FLAT_STA) scripts/clock_arrivals.tcl > $(CLOCK_BAD)/clock_arrivals.log 2>&1 || status=$$?; \
	grep -h -E '^corner|clock_arrivals:' $(CLOCK_BAD)/clock_arrivals.log; \
	if [ $$status -eq 0 ] || ! grep -q 'arrivals spread over' $(CLOCK_BAD)/clock_arrivals.log; then \
	  echo "the clock arrival check gave exit $$status on its bad case, a failed spread was expected"; exit 1; fi

# figures of the core reset's order at the slices' ports and of the reset
# ports' untimed fall over their domains, for the open items; no bound is
# judged here
.PHONY: top-reset-order
top-reset-order:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	for corner in SS FF; do \
	  log=$(TARGETS_BUILD)/reset_order_$$corner.log; \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$$corner TOP_BUILD=$(TOP_BUILD) SLICE_BUILD=$(SLICE_BUILD) \
	    OUTPUT=$(TARGETS_BUILD)/reset_order SDC=constraints/voq_top_func.sdc \
	    $(FLAT_STA) scripts/reset_order.tcl > $$log 2>&1 || status=1; \
	  grep -h -E '^reset order|reset_order:|Error' $$log; \
	  cat $(TARGETS_BUILD)/reset_order/reset_order_$$corner.rpt 2>/dev/null; \
	done; \
	exit $$status
