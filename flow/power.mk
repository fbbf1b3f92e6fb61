# power of the whole buffer and its static drop at 1.25 times full load, on
# the routed top and slice

POWER_BUILD ?= build/power
POWER_WINDOWS = $(POWER_BUILD)/windows
POWER_SCOPE = voq_top_tb/dut

# The layouts are only read here. Their databases have rules in the flow,
# which would rebuild a layout whose inputs differ from this checkout, so
# only files without a rule are prerequisites and the databases are tested.
TOP_NETLISTS = $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef
TOP_FINAL = $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef
SLICE_FINAL = $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef
have_database = @test -s $(1)/final.odb || { echo "$@: $(1)/final.odb is missing, the routed database is needed"; exit 1; }

# full load is 1.25 times the sustained workload for the drop, and the 3% of
# each rail is shared as 2.5% at the top and 0.5% in the slice
IR_SCALE = 1.25
IR_TOP_LIMIT = 2.5
IR_SLICE_LIMIT = 0.5
IR_RAIL_LIMIT = 3.0

.PHONY: buffer-power buffer-power-bad top-ir-125 top-ir-125-bad slice-ir-125 slice-ir-125-bad

# The top's workload runs on the final netlists of both levels, and its
# steady and idle windows are cut from the dump, which is removed (about
# 5 GB).
$(POWER_WINDOWS)/steady.vcd $(POWER_WINDOWS)/idle.vcd &: $(TOP_BUILD)/final.v $(SLICE_BUILD)/final.v \
  designs/voq_top.json tb/voq_top_tb.sv tb/voq_top_ref.sv $(wildcard tb/models/*.sv) $(ACTIVITY) scripts/vcd_window.py
	$(TOP_FINAL_ENV) $(ACTIVITY) designs/voq_top.json $(POWER_BUILD)/activity $(TOP_BUILD)/final.v $(SLICE_BUILD)/final.v
	mkdir -p $(POWER_WINDOWS)
	python3 scripts/vcd_window.py --log $(POWER_BUILD)/activity/sim.log --output $(POWER_WINDOWS) \
	  $(POWER_BUILD)/activity/workload.vcd steady idle
	rm $(POWER_BUILD)/activity/workload.vcd

BUFFER_POWER_ENV = FLOW_HOME=$(FLOW_HOME) CORNER=SS TOP_BUILD=$(TOP_BUILD) SLICE_BUILD=$(SLICE_BUILD) \
  WINDOWS=$(POWER_WINDOWS) SCOPE=$(POWER_SCOPE) SDC=constraints/voq_top_func.sdc

# A ratio above the limit still leaves the report, which the target judges;
# any other failure stops the rule.
$(POWER_BUILD)/buffer/power.rpt $(POWER_BUILD)/buffer/buffer_power.tsv &: $(POWER_WINDOWS)/idle.vcd $(TOP_NETLISTS) \
  scripts/buffer_power.tcl
	mkdir -p $(POWER_BUILD)/buffer
	rm -f $(POWER_BUILD)/buffer/power.rpt
	$(BUFFER_POWER_ENV) OUTPUT=$(POWER_BUILD)/buffer $(LAYOUT) scripts/buffer_power.tcl > $(POWER_BUILD)/buffer/power.log 2>&1 \
	  || grep -q 'idle standard-cell power is .* above' $(POWER_BUILD)/buffer/power.log \
	  || { grep -E 'Error|buffer_power:' $(POWER_BUILD)/buffer/power.log; exit 1; }

buffer-power: $(POWER_BUILD)/buffer/power.rpt
	cat $<
	awk '$$1 == "full_load_cells_mw" { found = 1; if ($$6 > $$8) { print "buffer-power: idle standard-cell power is " $$6 "% of full load, above " $$8 "%"; failed = 1 } } \
	  END { exit failed || !found }' $<

# every clock gate open in the idle window must fail on the ratio, not on a
# broken run
buffer-power-bad: $(POWER_WINDOWS)/idle.vcd $(TOP_NETLISTS) scripts/buffer_power.tcl
	mkdir -p $(POWER_BUILD)/buffer_bad
	status=0; \
	$(BUFFER_POWER_ENV) OUTPUT=$(POWER_BUILD)/buffer_bad IDLE_EDIT=tests/cases/idle_clock_gates_open.tcl \
	  $(LAYOUT) scripts/buffer_power.tcl > $(POWER_BUILD)/buffer_bad/power.log 2>&1 || status=$$?; \
	grep -E 'idle_clock_gates_open|idle_to_full_load|buffer_power:' $(POWER_BUILD)/buffer_bad/power.log; \
	if [ $$status -eq 0 ] || ! grep -q 'above 15.0%' $(POWER_BUILD)/buffer_bad/power.log; then \
	  echo "the idle power check gave exit $$status with every clock gate open, a failed ratio was expected"; exit 1; fi

# The slice is analysed alone with the activity of the slice whose cells drew
# most in the steady window, fed where the top's M7 straps cross its pins.
SLICE_IR_ENV = $(SLICE_ENV) SDC=constraints/voq_slice_func.sdc IR_POWER_SCALE=$(IR_SCALE) \
  ACTIVITY_VCD=$(POWER_WINDOWS)/steady.vcd
busiest_slice = $$(awk -F'\t' '$$1 == "steady" && $$2 ~ /^u_slice/ && $$4 > most { most = $$4; part = $$2 } END { print part }' \
  $(POWER_BUILD)/buffer/buffer_power.tsv)

$(POWER_BUILD)/ir_125_slice/ir.rpt: $(POWER_BUILD)/buffer/buffer_power.tsv $(SLICE_FINAL) flow/slice/ir.tcl flow/slice/ir_power.tcl
	$(call have_database,$(SLICE_BUILD))
	mkdir -p $(POWER_BUILD)/ir_125_slice
	slice=$(busiest_slice); \
	$(SLICE_IR_ENV) ACTIVITY_SCOPE=$(POWER_SCOPE)/$$slice OUTPUT=$(POWER_BUILD)/ir_125_slice \
	  $(DROP) slice > $(POWER_BUILD)/ir_125_slice/ir.log 2>&1 \
	  || { grep -E 'Error|slice ir:' $(POWER_BUILD)/ir_125_slice/ir.log; exit 1; }

slice-ir-125: $(POWER_BUILD)/ir_125_slice/ir.rpt
	mkdir -p $(POWER_BUILD)/maps
	python3 flow/top/ir_map.py --scale 0.25 $(POWER_BUILD)/ir_125_slice 3.15 $(POWER_BUILD)/maps/ir_125_slice_vdd.png \
	  $(POWER_BUILD)/ir_125_slice/ir_VDD.voltage.csv
	python3 flow/top/ir_map.py --scale 0.25 $(POWER_BUILD)/ir_125_slice 3.15 $(POWER_BUILD)/maps/ir_125_slice_vss.png \
	  $(POWER_BUILD)/ir_125_slice/ir_VSS.voltage.csv
	grep 'slice ir:' $(POWER_BUILD)/ir_125_slice/ir.log
	awk -F'\t' 'NR > 1 && $$4 > $(IR_SLICE_LIMIT) { print "slice-ir-125: " $$1 " drops " $$4 "%, above $(IR_SLICE_LIMIT)%"; failed = 1 } \
	  END { exit failed }' $(POWER_BUILD)/ir_125_slice/ir.rpt

# the top's straps eight times as far apart must fail on the slice's share
slice-ir-125-bad: $(POWER_BUILD)/buffer/buffer_power.tsv $(SLICE_FINAL) flow/slice/ir.tcl flow/slice/ir_power.tcl
	$(call have_database,$(SLICE_BUILD))
	mkdir -p $(POWER_BUILD)/ir_125_slice_bad
	status=0; slice=$(busiest_slice); \
	$(SLICE_IR_ENV) ACTIVITY_SCOPE=$(POWER_SCOPE)/$$slice OUTPUT=$(POWER_BUILD)/ir_125_slice_bad \
	  IR_LIMIT_PCT=$(IR_SLICE_LIMIT) IR_EDIT=tests/cases/ir_slice_sparse_feeds.tcl \
	  $(DROP) slice > $(POWER_BUILD)/ir_125_slice_bad/ir.log 2>&1 || status=$$?; \
	grep 'slice ir:' $(POWER_BUILD)/ir_125_slice_bad/ir.log; \
	if [ $$status -eq 0 ] || ! grep -q 'above $(IR_SLICE_LIMIT)%' $(POWER_BUILD)/ir_125_slice_bad/ir.log; then \
	  echo "the slice's drop check gave exit $$status with sparse feeds, a failed drop was expected"; exit 1; fi

# Both rails and VSS with every slice on, then VDD with VDD_SW off; the top's
# cells draw at the steady window's activity. Every run is made before the
# target fails.
TOP_IR_ENV = $(TOP_FINAL_ENV) STAGE=final IR_POWER_SCALE=$(IR_SCALE) ACTIVITY_VCD=$(POWER_WINDOWS)/steady.vcd \
  ACTIVITY_SCOPE=$(POWER_SCOPE)

top-ir-125: $(POWER_WINDOWS)/steady.vcd $(TOP_FINAL) flow/top/ir.tcl flow/top/ir_power.tcl $(POWER_BUILD)/ir_125_slice/ir.rpt
	$(call have_database,$(TOP_BUILD))
	mkdir -p $(POWER_BUILD)/ir_125_top $(POWER_BUILD)/maps
	status=0; \
	$(TOP_IR_ENV) MODE=func NETS="VDD VDD_SW VSS" SDC=constraints/voq_top_func.sdc IR_LIMIT_PCT=$(IR_TOP_LIMIT) \
	  OUTPUT=$(POWER_BUILD)/ir_125_top $(DROP) top > $(POWER_BUILD)/ir_125_top/ir_func.log 2>&1 || status=1; \
	$(TOP_IR_ENV) MODE=func_sw_off NETS=VDD SDC=constraints/voq_top_func_sw_off.sdc IR_LIMIT_PCT=$(IR_TOP_LIMIT) \
	  OUTPUT=$(POWER_BUILD)/ir_125_top $(DROP) top > $(POWER_BUILD)/ir_125_top/ir_func_sw_off.log 2>&1 || status=1; \
	grep -h -E '^ir:|Error' $(POWER_BUILD)/ir_125_top/ir_func.log $(POWER_BUILD)/ir_125_top/ir_func_sw_off.log; \
	for rail in VDD VDD_SW VSS; do \
	  python3 flow/top/ir_map.py --scale 1.0 $(POWER_BUILD)/ir_125_top 15.75 $(POWER_BUILD)/maps/ir_125_top_$$(echo $$rail | tr A-Z a-z).png \
	    $(POWER_BUILD)/ir_125_top/ir_func_$$rail.voltage.csv || status=1; \
	done; \
	python3 flow/top/ir_map.py --scale 1.0 $(POWER_BUILD)/ir_125_top 15.75 $(POWER_BUILD)/maps/ir_125_top_vdd_sw_off.png \
	  $(POWER_BUILD)/ir_125_top/ir_func_sw_off_VDD.voltage.csv || status=1; \
	python3 scripts/ir_budget.py --limit $(IR_RAIL_LIMIT) --slice $(POWER_BUILD)/ir_125_slice/ir.rpt \
	  $(POWER_BUILD)/ir_125_top/ir_func.rpt $(POWER_BUILD)/ir_125_top/ir_func_sw_off.rpt || status=1; \
	exit $$status

# one bump in four kept must fail on the top's share
top-ir-125-bad: $(POWER_WINDOWS)/steady.vcd $(TOP_FINAL) flow/top/ir.tcl flow/top/ir_power.tcl
	$(call have_database,$(TOP_BUILD))
	mkdir -p $(POWER_BUILD)/ir_125_top_bad
	status=0; \
	$(TOP_IR_ENV) MODE=func NETS=VDD_SW SDC=constraints/voq_top_func.sdc IR_LIMIT_PCT=$(IR_TOP_LIMIT) \
	  IR_EDIT=tests/cases/ir_top_sparse_bumps.tcl OUTPUT=$(POWER_BUILD)/ir_125_top_bad \
	  $(DROP) top > $(POWER_BUILD)/ir_125_top_bad/ir_func.log 2>&1 || status=$$?; \
	grep -E '^ir:' $(POWER_BUILD)/ir_125_top_bad/ir_func.log; \
	if [ $$status -eq 0 ] || ! grep -q 'above $(IR_TOP_LIMIT)%' $(POWER_BUILD)/ir_125_top_bad/ir_func.log; then \
	  echo "the top's drop check gave exit $$status with one bump in four, a failed drop was expected"; exit 1; fi
