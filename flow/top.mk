# top layout, one stage a script, on the slice's abstract; a stage runs again
# only when the content of its inputs changes (the .inputs files hold their
# hashes)

TOP_BUILD ?= build/top
TOP_VT ?= RVT LVT
SLICE_BUILD ?= build/slice
TOP_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

SLICE_LEF = $(SLICE_BUILD)/voq_slice.lef
SLICE_SLOW_LIB = $(SLICE_BUILD)/voq_slice_SS.lib
SLICE_FAST_LIB = $(SLICE_BUILD)/voq_slice_FF.lib
SLICE_GDS = $(SLICE_BUILD)/final.gds
TOP_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(TOP_BUILD) CORNER=SS TOP_VT="$(TOP_VT)" \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_SLOW_LIB)
TOP_HOLD_ENV = $(TOP_ENV) CORNER="SS FF" SLICE_LIB="$(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)"
# the ECO stage may give a few cells of the thinnest legs super-low threshold,
# so it and every step on the final netlist read those cells too
TOP_FINAL_VT ?= $(TOP_VT) SLVT
TOP_FINAL_ENV = $(TOP_ENV) TOP_VT="$(TOP_FINAL_VT)"
TOP_FINAL_HOLD_ENV = $(TOP_HOLD_ENV) TOP_VT="$(TOP_FINAL_VT)"

define top_inputs_hash
	@mkdir -p $(TOP_BUILD)
	@{ echo "$(TOP_VT) / $(TOP_FINAL_VT)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-stitch top-cts top-route top-eco top-final top-gds \
  top-ir top-picture FORCE
FORCE:

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-stitch: $(TOP_BUILD)/stitch.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-ir: $(TOP_BUILD)/ir_func.png $(TOP_BUILD)/ir_func_sw_off.png
top-picture: $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png

# the slices are black boxes of their slow timing view
$(TOP_BUILD)/synth.inputs: $(SLICE_LEF) FORCE
	$(call top_inputs_hash,$(TOP_SOURCES) $(SLICE_SLOW_LIB) tools/synth_top.tcl constraints/voq_top.sdc constraints/voq_top_func.sdc)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(SYNTH_TOP) constraints/voq_top_func.sdc $(TOP_BUILD) "$(TOP_VT)" $(SLICE_SLOW_LIB) $(TOP_SOURCES) \
	  > $(TOP_BUILD)/synth.log 2>&1

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.inputs FORCE
	$(call top_inputs_hash,$< $(SLICE_LEF) flow/top/libraries.tcl flow/top/floorplan.tcl constraints/voq_top.sdc constraints/voq_top_layout.sdc)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs $(TOP_BUILD)/synth.v
	$(TOP_ENV) NETLIST=$(TOP_BUILD)/synth.v SDC=constraints/voq_top_layout.sdc \
	  $(LAYOUT) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/floorplan.inputs FORCE
	$(call top_inputs_hash,$< flow/top/scan.tcl)
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs $(TOP_BUILD)/floorplan.odb
	$(TOP_ENV) $(LAYOUT) flow/top/scan.tcl > $(TOP_BUILD)/scan.log 2>&1

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/scan.inputs FORCE
	$(call top_inputs_hash,$< flow/top/pdn.tcl)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs $(TOP_BUILD)/scan.odb
	$(TOP_ENV) $(LAYOUT) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/pdn.inputs FORCE
	$(call top_inputs_hash,$< flow/top/place.tcl)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs $(TOP_BUILD)/pdn.odb
	$(TOP_ENV) SDC=constraints/voq_top_layout.sdc $(LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

# scan chains by location, on the placed cells
$(TOP_BUILD)/stitch.inputs: $(TOP_BUILD)/place.inputs FORCE
	$(call top_inputs_hash,$< flow/top/stitch.tcl flow/top/scan_stitch.tcl)
$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/stitch.inputs $(TOP_BUILD)/place.odb
	$(TOP_ENV) SDC=constraints/voq_top_layout.sdc $(LAYOUT) flow/top/stitch.tcl > $(TOP_BUILD)/stitch.log 2>&1

# from the tree on, hold is repaired at the slow and the fast corner together
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/stitch.inputs FORCE
	$(call top_inputs_hash,$< flow/top/cts.tcl flow/top/port_loads.tcl $(SLICE_FAST_LIB))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs $(TOP_BUILD)/stitch.odb
	$(TOP_HOLD_ENV) SDC=constraints/voq_top_layout.sdc $(LAYOUT) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.inputs FORCE
	$(call top_inputs_hash,$< flow/top/route.tcl flow/top/port_loads.tcl flow/top/check_isolation.tcl constraints/voq_top.sdc constraints/voq_top_func_sw_off.sdc)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs $(TOP_BUILD)/cts.odb
	$(TOP_HOLD_ENV) SDC=constraints/voq_top_layout.sdc $(LAYOUT) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1

# hold padded on the input legs, timed in the functional and the shift
# constraints, on the routed database
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.inputs FORCE
	$(call top_inputs_hash,$< flow/top/eco.tcl constraints/voq_top.sdc constraints/voq_top_func.sdc constraints/voq_top_shift.sdc)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs $(TOP_BUILD)/route.odb
	$(TOP_FINAL_HOLD_ENV) FUNC_SDC=constraints/voq_top_func.sdc SHIFT_SDC=constraints/voq_top_shift.sdc \
	  $(LAYOUT) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.inputs FORCE
	$(call top_inputs_hash,$< flow/top/finish.tcl flow/top/check_isolation.tcl)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs $(TOP_BUILD)/eco.odb
	$(TOP_FINAL_HOLD_ENV) SDC=constraints/voq_top_layout.sdc $(LAYOUT) flow/top/finish.tcl > $(TOP_BUILD)/final.log 2>&1

# the kit's cell layouts and the slice's own merged into the routed DEF
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.inputs FORCE
	$(call top_inputs_hash,$< flow/top/gds.py $(SLICE_GDS))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs $(TOP_BUILD)/final.odb
	$(TOP_FINAL_ENV) DEF=$(TOP_BUILD)/final.def SLICE_GDS=$(SLICE_GDS) GDS=$@ \
	  klayout -zz -r flow/top/gds.py > $(TOP_BUILD)/gds.log 2>&1

# static drop per rail from the bump map, and VDD again with VDD_SW off
$(TOP_BUILD)/ir.inputs: $(TOP_BUILD)/place.inputs FORCE
	$(call top_inputs_hash,$< flow/top/ir.tcl flow/top/ir_power.tcl signoff/voq_top.toml constraints/voq_top_func.sdc constraints/voq_top_func_sw_off.sdc)
$(TOP_BUILD)/ir_%.rpt: $(TOP_BUILD)/ir.inputs $(TOP_BUILD)/place.odb
	$(TOP_ENV) MODE=$* SDC=constraints/voq_top_$*.sdc $(DROP) top > $(TOP_BUILD)/ir_$*.log 2>&1

# drop maps, coloured up to the top's share of 2.0% of 0.63 V
$(TOP_BUILD)/ir_%.png: $(TOP_BUILD)/ir_%.rpt flow/top/ir_map.py
	python3 flow/top/ir_map.py $(TOP_BUILD) 12.6 $@ $(wildcard $(TOP_BUILD)/ir_$*_VDD*.voltage.csv)

# the routed top, with the stage flops and the clock trunk in colour, and its ends
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/picture_final.tcl
	$(TOP_FINAL_ENV) DEF=$(TOP_BUILD)/final.def IMAGE=$(abspath $@) $(PICTURE_GUI) flow/top/picture_final.tcl \
	  > $(TOP_BUILD)/picture_final.log 2>&1

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	$(TOP_ENV) DEF=$(TOP_BUILD)/place.def IMAGE=$(abspath $@) IMAGE_WIDTH=1200 HIDDEN_LAYERS="M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  $(PICTURE) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
