# hand-off views of both levels, from their final layouts; the layouts are
# read from SLICE_BUILD and TOP_BUILD and never written

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
SLICE_VIEWS = $(HANDOFF)/voq_slice
TOP_VIEWS = $(HANDOFF)/voq_top
VIEW_CORNERS = SS TT FF

SLICE_MODES = func shift
TOP_MODES = func func_sw_off shift

SLICE_VIEW_FILES = voq_slice.gds voq_slice.lef $(foreach corner,$(VIEW_CORNERS),voq_slice_$(corner).lib) \
  voq_slice.v voq_slice.spef $(foreach mode,$(SLICE_MODES),$(foreach corner,$(VIEW_CORNERS),voq_slice_$(mode)_$(corner).sdc)) \
  voq_slice_ir_vdd.png voq_slice_ir_vss.png voq_slice_ir.rpt voq_slice_power.csv
TOP_VIEW_FILES = voq_top.gds voq_top.lef $(foreach corner,$(VIEW_CORNERS),voq_top_$(corner).lib) \
  voq_top.v voq_top.spef $(foreach mode,$(TOP_MODES),$(foreach corner,$(VIEW_CORNERS),voq_top_$(mode)_$(corner).sdc)) \
  voq_top.upf voq_top_bumps.csv voq_top_ir_vdd.png voq_top_ir_vdd_sw.png voq_top_ir_vss.png voq_top_ir_vdd_sw_off.png \
  voq_top_ir_func.rpt voq_top_ir_func_sw_off.rpt voq_top_power.csv

# power and drop results of make buffer-power slice-ir-125 top-ir-125, and
# the run that the power tables name
POWER_RESULTS = buffer/power.rpt buffer/buffer_power.tsv ir_125_slice/ir.rpt ir_125_top/ir_func.rpt \
  ir_125_top/ir_func_sw_off.rpt $(foreach rail,vdd vss,maps/ir_125_slice_$(rail).png) \
  $(foreach rail,vdd vdd_sw vss vdd_sw_off,maps/ir_125_top_$(rail).png)
POWER_RUN ?= $(POWER_BUILD)
HANDOFF_POWER = python3 scripts/handoff_power.py --run "$(POWER_RUN)" $(POWER_BUILD)/buffer/power.rpt \
  $(POWER_BUILD)/buffer/buffer_power.tsv

# a layout folder must hold these before its views are written
define need_layout
	@for file in final.odb final.gds final.v final.spef; do \
	  if [ ! -s $(1)/$$file ]; then echo "handoff: $(1)/$$file is missing or empty"; exit 1; fi; \
	done
endef

# the manifest of both folders, which fails on a missing or empty view
define check_views
	@echo "slice from $(SLICE_BUILD), top from $(TOP_BUILD)"
	@status=0; \
	scripts/check_views.sh $(SLICE_VIEWS) $(SLICE_VIEW_FILES) || status=1; \
	scripts/check_views.sh $(TOP_VIEWS) $(TOP_VIEW_FILES) || status=1; \
	exit $$status
endef

# The hand-off SDC must time each compared port exactly as the project's SDC
# with the helper does, at SS in the func mode.
SLICE_CHECK_PORTS = ing_valid egr_valid
TOP_CHECK_PORTS = sch_rx_valid sch_tx_valid axi_awvalid axi_rvalid
SLICE_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) LEVEL=slice BUILD=$(SLICE_BUILD) CORNER=SS SLICE_VT="$(SLICE_VT)" \
  PORTS="$(SLICE_CHECK_PORTS)"
TOP_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) LEVEL=top BUILD=$(TOP_BUILD) CORNER=SS TOP_VT="$(TOP_FINAL_VT)" \
  SLICE_LEF=$(SLICE_VIEWS)/voq_slice.lef SLICE_LIB=$(SLICE_VIEWS)/voq_slice_SS.lib PORTS="$(TOP_CHECK_PORTS)"

# figures of a level's own SDC: $(1) the environment, $(2) the SDC, $(3) the work folder
define sdc_figures
	mkdir -p $(3)
	$(1) SDC=$(2) OUTPUT=$(3)/project.tsv $(LAYOUT) scripts/handoff_sdc_check.tcl > $(3)/project.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(3)/project.log; exit 1; }
endef

# the same figures from a hand-off SDC, compared; $(4) the hand-off SDC
define sdc_compare
	status=0; \
	$(1) SDC=$(4) COMPARE=$(3)/project.tsv OUTPUT=$(3)/handoff.tsv $(LAYOUT) scripts/handoff_sdc_check.tcl \
	  > $(3)/handoff.log 2>&1 || status=$$?; \
	echo "$(4) against $(2)"; \
	if grep -q '^port ' $(3)/handoff.log; then sed -n '/^port /,$$p' $(3)/handoff.log; else grep -E 'Error|ERROR' $(3)/handoff.log; fi; \
	exit $$status
endef

.PHONY: handoff handoff-inputs handoff-slice handoff-top handoff-check handoff-bad handoff-sdc-check handoff-sdc-check-bad

handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory handoff-sdc-check
	$(check_views)

handoff-check:
	$(check_views)

# both layouts and every power result, before any view is written
handoff-inputs:
	$(call need_layout,$(SLICE_BUILD))
	$(call need_layout,$(TOP_BUILD))
	@missing=0; \
	for file in $(POWER_RESULTS); do \
	  if [ ! -s $(POWER_BUILD)/$$file ]; then echo "handoff: $(POWER_BUILD)/$$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: the power results are needed first (make buffer-power slice-ir-125 top-ir-125)"; exit 1; fi

handoff-sdc-check:
	$(call sdc_figures,$(SLICE_CHECK_ENV),constraints/voq_slice_func.sdc,$(HANDOFF_WORK)/sdc_check/voq_slice)
	$(call sdc_compare,$(SLICE_CHECK_ENV),constraints/voq_slice_func.sdc,$(HANDOFF_WORK)/sdc_check/voq_slice,$(SLICE_VIEWS)/voq_slice_func_SS.sdc)
	$(call sdc_figures,$(TOP_CHECK_ENV),constraints/voq_top_func.sdc,$(HANDOFF_WORK)/sdc_check/voq_top)
	$(call sdc_compare,$(TOP_CHECK_ENV),constraints/voq_top_func.sdc,$(HANDOFF_WORK)/sdc_check/voq_top,$(TOP_VIEWS)/voq_top_func_SS.sdc)

# the top's hand-off SDC with the output budget of sch_tx_valid 10 ps smaller
# must fail at that port
handoff-sdc-check-bad:
	rm -rf $(HANDOFF_WORK)/sdc_bad
	mkdir -p $(HANDOFF_WORK)/sdc_bad
	sed -f tests/cases/handoff_sdc_budget_edit.sed $(TOP_VIEWS)/voq_top_func_SS.sdc > $(HANDOFF_WORK)/sdc_bad/voq_top_func_SS.sdc
	@if cmp -s $(TOP_VIEWS)/voq_top_func_SS.sdc $(HANDOFF_WORK)/sdc_bad/voq_top_func_SS.sdc; then \
	  echo "handoff_sdc_budget_edit.sed changed nothing in voq_top_func_SS.sdc"; exit 1; fi
	$(call sdc_figures,$(TOP_CHECK_ENV),constraints/voq_top_func.sdc,$(HANDOFF_WORK)/sdc_bad)
	status=0; \
	( $(call sdc_compare,$(TOP_CHECK_ENV),constraints/voq_top_func.sdc,$(HANDOFF_WORK)/sdc_bad,$(HANDOFF_WORK)/sdc_bad/voq_top_func_SS.sdc) ) \
	  || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^sch_tx_valid .* required .* differs' $(HANDOFF_WORK)/sdc_bad/handoff.log; then \
	  echo "the SDC check gave exit $$status on a hand-off SDC with the budget of sch_tx_valid edited, a difference there was expected"; exit 1; fi

# The slice's own view script reads final.odb in BUILD and writes beside it,
# so it runs in a work folder that links the final database.
handoff-slice: handoff-inputs
	rm -rf $(SLICE_VIEWS) $(HANDOFF_WORK)/voq_slice
	mkdir -p $(SLICE_VIEWS) $(HANDOFF_WORK)/voq_slice
	ln -s $(abspath $(SLICE_BUILD))/final.odb $(HANDOFF_WORK)/voq_slice/final.odb
	for corner in $(VIEW_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) BUILD=$(HANDOFF_WORK)/voq_slice CORNER=$$corner SLICE_VT="$(SLICE_VT)" STAGE=final \
	    SDC=constraints/voq_slice_views.sdc $(LAYOUT) flow/slice/views.tcl \
	    > $(HANDOFF_WORK)/voq_slice/views_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/voq_slice/views_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_WORK)/voq_slice/voq_slice.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/voq_slice/voq_slice_$(corner).lib) $(SLICE_VIEWS)/
	cp $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/voq_slice.gds
	cp $(SLICE_BUILD)/final.v $(SLICE_VIEWS)/voq_slice.v
	cp $(SLICE_BUILD)/final.spef $(SLICE_VIEWS)/voq_slice.spef
	for mode in $(SLICE_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) LEVEL=slice BUILD=$(SLICE_BUILD) CORNER=$$corner SLICE_VT="$(SLICE_VT)" \
	      SDC=constraints/voq_slice_$$mode.sdc OUTPUT=$(SLICE_VIEWS)/voq_slice_$${mode}_$$corner.sdc \
	      $(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/voq_slice/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/voq_slice/sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep '^handoff_sdc:' $(HANDOFF_WORK)/voq_slice/sdc_$${mode}_$$corner.log; \
	  done; \
	done
	for rail in vdd vss; do cp $(POWER_BUILD)/maps/ir_125_slice_$$rail.png $(SLICE_VIEWS)/voq_slice_ir_$$rail.png; done
	cp $(POWER_BUILD)/ir_125_slice/ir.rpt $(SLICE_VIEWS)/voq_slice_ir.rpt
	$(HANDOFF_POWER) --slice $(SLICE_VIEWS)/voq_slice_power.csv

# the top is timed on the slice's hand-off views, one corner a session
handoff-top: handoff-slice
	rm -rf $(TOP_VIEWS) $(HANDOFF_WORK)/voq_top
	mkdir -p $(TOP_VIEWS) $(HANDOFF_WORK)/voq_top
	for corner in $(VIEW_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) BUILD=$(TOP_BUILD) CORNER=$$corner TOP_VT="$(TOP_FINAL_VT)" \
	    SLICE_LEF=$(SLICE_VIEWS)/voq_slice.lef SLICE_LIB=$(SLICE_VIEWS)/voq_slice_$$corner.lib \
	    SDC=constraints/voq_top_views.sdc VIEWS=$(TOP_VIEWS) $(LAYOUT) flow/top/abstract.tcl \
	    > $(HANDOFF_WORK)/voq_top/views_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/voq_top/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP_BUILD)/final.gds $(TOP_VIEWS)/voq_top.gds
	cp $(TOP_BUILD)/final.v $(TOP_VIEWS)/voq_top.v
	cp $(TOP_BUILD)/final.spef $(TOP_VIEWS)/voq_top.spef
	for mode in $(TOP_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) LEVEL=top BUILD=$(TOP_BUILD) CORNER=$$corner TOP_VT="$(TOP_FINAL_VT)" \
	      SLICE_LEF=$(SLICE_VIEWS)/voq_slice.lef SLICE_LIB=$(SLICE_VIEWS)/voq_slice_$$corner.lib \
	      SDC=constraints/voq_top_$$mode.sdc OUTPUT=$(TOP_VIEWS)/voq_top_$${mode}_$$corner.sdc \
	      $(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/voq_top/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/voq_top/sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep '^handoff_sdc:' $(HANDOFF_WORK)/voq_top/sdc_$${mode}_$$corner.log; \
	  done; \
	done
	cp doc/power.upf $(TOP_VIEWS)/voq_top.upf
	cp $(TOP_BUILD)/bumps.csv $(TOP_VIEWS)/voq_top_bumps.csv
	for rail in vdd vdd_sw vss vdd_sw_off; do cp $(POWER_BUILD)/maps/ir_125_top_$$rail.png $(TOP_VIEWS)/voq_top_ir_$$rail.png; done
	cp $(POWER_BUILD)/ir_125_top/ir_func.rpt $(TOP_VIEWS)/voq_top_ir_func.rpt
	cp $(POWER_BUILD)/ir_125_top/ir_func_sw_off.rpt $(TOP_VIEWS)/voq_top_ir_func_sw_off.rpt
	$(HANDOFF_POWER) --top $(TOP_VIEWS)/voq_top_power.csv

# Every check must fail on its own bad case: the views check on a copy of the
# top's folder with a timing view, a map and the power table missing or
# empty, the inputs check on power results without the top's VSS map, the
# power table on a report cut short, each level's views session on its
# functional SDC, which drives the ports, and the SDC check on an edited
# budget.
handoff-bad: handoff-sdc-check-bad
	rm -rf $(HANDOFF_WORK)/bad
	mkdir -p $(HANDOFF_WORK)/bad/voq_top
	for name in $(TOP_VIEW_FILES); do ln -s $(abspath $(TOP_VIEWS))/$$name $(HANDOFF_WORK)/bad/voq_top/$$name; done
	rm $(HANDOFF_WORK)/bad/voq_top/voq_top_FF.lib $(HANDOFF_WORK)/bad/voq_top/voq_top.spef \
	  $(HANDOFF_WORK)/bad/voq_top/voq_top_ir_vss.png $(HANDOFF_WORK)/bad/voq_top/voq_top_power.csv
	touch $(HANDOFF_WORK)/bad/voq_top/voq_top.spef $(HANDOFF_WORK)/bad/voq_top/voq_top_power.csv
	status=0; \
	scripts/check_views.sh $(HANDOFF_WORK)/bad/voq_top $(TOP_VIEW_FILES) > $(HANDOFF_WORK)/bad/check_views.log || status=$$?; \
	grep -E 'missing|empty' $(HANDOFF_WORK)/bad/check_views.log; \
	for fault in 'voq_top_FF.lib +missing' 'voq_top.spef +empty' 'voq_top_ir_vss.png +missing' 'voq_top_power.csv +empty'; do \
	  grep -qE "^$$fault$$" $(HANDOFF_WORK)/bad/check_views.log || status=0; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "check_views.sh passed a folder with missing and empty views, or did not name each of them"; exit 1; \
	fi
	mkdir -p $(HANDOFF_WORK)/bad/power
	for file in $(filter-out maps/ir_125_top_vss.png,$(POWER_RESULTS)); do \
	  mkdir -p $(HANDOFF_WORK)/bad/power/$$(dirname $$file); \
	  ln -s $(abspath $(POWER_BUILD))/$$file $(HANDOFF_WORK)/bad/power/$$file; \
	done
	status=0; \
	$(MAKE) --no-print-directory handoff-inputs POWER_BUILD=$(HANDOFF_WORK)/bad/power > $(HANDOFF_WORK)/bad/inputs.log 2>&1 || status=$$?; \
	grep '^handoff:' $(HANDOFF_WORK)/bad/inputs.log; \
	if [ $$status -eq 0 ] || ! grep -q 'maps/ir_125_top_vss.png is missing' $(HANDOFF_WORK)/bad/inputs.log; then \
	  echo "the hand-off inputs check passed power results without the top's VSS map"; exit 1; \
	fi
	head -n 5 $(POWER_BUILD)/buffer/power.rpt > $(HANDOFF_WORK)/bad/power_cut.rpt
	status=0; \
	python3 scripts/handoff_power.py --run bad --top $(HANDOFF_WORK)/bad/voq_top_power.csv \
	  $(HANDOFF_WORK)/bad/power_cut.rpt $(POWER_BUILD)/buffer/buffer_power.tsv > $(HANDOFF_WORK)/bad/power.log 2>&1 || status=$$?; \
	cat $(HANDOFF_WORK)/bad/power.log; \
	if [ $$status -eq 0 ] || ! grep -q 'has no row for idle' $(HANDOFF_WORK)/bad/power.log || [ -e $(HANDOFF_WORK)/bad/voq_top_power.csv ]; then \
	  echo "the power table was written from a report without its idle rows"; exit 1; \
	fi
	status=0; \
	FLOW_HOME=$(FLOW_HOME) BUILD=$(TOP_BUILD) CORNER=FF TOP_VT="$(TOP_FINAL_VT)" \
	  SLICE_LEF=$(SLICE_VIEWS)/voq_slice.lef SLICE_LIB=$(SLICE_VIEWS)/voq_slice_FF.lib \
	  SDC=constraints/voq_top_func.sdc VIEWS=$(HANDOFF_WORK)/bad $(LAYOUT) flow/top/abstract.tcl \
	  > $(HANDOFF_WORK)/bad/views_driven.log 2>&1 || status=$$?; \
	grep 'sets a driving cell' $(HANDOFF_WORK)/bad/views_driven.log; \
	if [ $$status -eq 0 ] || ! grep -q 'sets a driving cell' $(HANDOFF_WORK)/bad/views_driven.log \
	  || [ -e $(HANDOFF_WORK)/bad/voq_top_FF.lib ]; then \
	  echo "the top's views session wrote a view from an SDC with a driving cell"; exit 1; \
	fi
	mkdir -p $(HANDOFF_WORK)/bad/voq_slice
	ln -s $(abspath $(SLICE_BUILD))/final.odb $(HANDOFF_WORK)/bad/voq_slice/final.odb
	status=0; \
	FLOW_HOME=$(FLOW_HOME) BUILD=$(HANDOFF_WORK)/bad/voq_slice CORNER=FF SLICE_VT="$(SLICE_VT)" STAGE=final \
	  SDC=constraints/voq_slice_func.sdc $(LAYOUT) flow/slice/views.tcl \
	  > $(HANDOFF_WORK)/bad/views_driven_slice.log 2>&1 || status=$$?; \
	grep 'sets a driving cell' $(HANDOFF_WORK)/bad/views_driven_slice.log; \
	if [ $$status -eq 0 ] || ! grep -q 'sets a driving cell' $(HANDOFF_WORK)/bad/views_driven_slice.log \
	  || [ -e $(HANDOFF_WORK)/bad/voq_slice/voq_slice_FF.lib ]; then \
	  echo "the slice's views session wrote a view from an SDC with a driving cell"; exit 1; \
	fi
