# slice layout, one stage a script; a stage runs again only when the content
# of its inputs changes (the .inputs files hold their hashes)

SLICE_BUILD ?= build/slice
SLICE_VT ?= RVT LVT
SLICE_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(SLICE_BUILD) CORNER=SS SLICE_VT="$(SLICE_VT)"

# content hash of the named files and of the upstream stage; the file is
# rewritten only when the hash changes, so make's times follow content
define inputs_hash
	@mkdir -p $(SLICE_BUILD)
	@{ echo "$(SLICE_VT)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-cts slice-route slice-final slice-gds \
  slice-abstract slice-picture slice-check slice-check-bad FORCE
FORCE:

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-abstract: $(SLICE_BUILD)/voq_slice.lef
slice-picture: $(SLICE_BUILD)/final.png

$(SLICE_BUILD)/synth.inputs: FORCE
	$(call inputs_hash,$(SLICE_SOURCES) tools/synth.tcl constraints/voq_slice.sdc constraints/voq_slice_func.sdc)
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.inputs
	$(SYNTH) voq_slice constraints/voq_slice_func.sdc $(SLICE_BUILD) "$(SLICE_VT)" "" $(SLICE_SOURCES) > $(SLICE_BUILD)/synth.log 2>&1

$(SLICE_BUILD)/floorplan.inputs: $(SLICE_BUILD)/synth.inputs FORCE
	$(call inputs_hash,$< flow/slice/libraries.tcl flow/slice/floorplan.tcl constraints/voq_slice.sdc constraints/voq_slice_layout.sdc)
$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.inputs $(SLICE_BUILD)/synth.v
	$(SLICE_ENV) NETLIST=$(SLICE_BUILD)/synth.v SDC=constraints/voq_slice_layout.sdc \
	  $(LAYOUT) flow/slice/floorplan.tcl > $(SLICE_BUILD)/floorplan.log 2>&1

$(SLICE_BUILD)/scan.inputs: $(SLICE_BUILD)/floorplan.inputs FORCE
	$(call inputs_hash,$< flow/slice/scan.tcl)
$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/scan.inputs $(SLICE_BUILD)/floorplan.odb
	$(SLICE_ENV) $(LAYOUT) flow/slice/scan.tcl > $(SLICE_BUILD)/scan.log 2>&1

$(SLICE_BUILD)/pdn.inputs: $(SLICE_BUILD)/scan.inputs FORCE
	$(call inputs_hash,$< flow/slice/pdn.tcl)
$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pdn.inputs $(SLICE_BUILD)/scan.odb
	$(SLICE_ENV) $(LAYOUT) flow/slice/pdn.tcl > $(SLICE_BUILD)/pdn.log 2>&1

$(SLICE_BUILD)/place.inputs: $(SLICE_BUILD)/pdn.inputs FORCE
	$(call inputs_hash,$< flow/slice/place.tcl flow/slice/scan_stitch.tcl)
$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.inputs $(SLICE_BUILD)/pdn.odb
	$(SLICE_ENV) SDC=constraints/voq_slice_layout.sdc $(LAYOUT) flow/slice/place.tcl > $(SLICE_BUILD)/place.log 2>&1

# from the tree on, hold is repaired at the slow and the fast corner together
$(SLICE_BUILD)/cts.inputs: $(SLICE_BUILD)/place.inputs FORCE
	$(call inputs_hash,$< flow/slice/cts.tcl)
$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.inputs $(SLICE_BUILD)/place.odb
	$(SLICE_ENV) CORNER="SS FF" SDC=constraints/voq_slice_layout.sdc $(LAYOUT) flow/slice/cts.tcl > $(SLICE_BUILD)/cts.log 2>&1

$(SLICE_BUILD)/route.inputs: $(SLICE_BUILD)/cts.inputs FORCE
	$(call inputs_hash,$< flow/slice/route.tcl)
$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.inputs $(SLICE_BUILD)/cts.odb
	$(SLICE_ENV) CORNER="SS FF" SDC=constraints/voq_slice_layout.sdc $(LAYOUT) flow/slice/route.tcl > $(SLICE_BUILD)/route.log 2>&1

$(SLICE_BUILD)/final.inputs: $(SLICE_BUILD)/route.inputs FORCE
	$(call inputs_hash,$< flow/slice/finish.tcl)
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.inputs $(SLICE_BUILD)/route.odb
	$(SLICE_ENV) CORNER="SS FF" SDC=constraints/voq_slice_layout.sdc $(LAYOUT) flow/slice/finish.tcl > $(SLICE_BUILD)/final.log 2>&1

# the kit's cell layouts merged into the routed DEF; the memories have none
$(SLICE_BUILD)/gds.inputs: $(SLICE_BUILD)/final.inputs FORCE
	$(call inputs_hash,$< flow/slice/gds.py)
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.inputs $(SLICE_BUILD)/final.odb
	$(SLICE_ENV) DEF=$(SLICE_BUILD)/final.def GDS=$@ \
	  klayout -zz -r flow/slice/gds.py > $(SLICE_BUILD)/gds.log 2>&1

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb flow/slice/picture.tcl
	$(SLICE_ENV) DEF=$(SLICE_BUILD)/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=2000 \
	  $(PICTURE_GUI) flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

# the views come from the last stage
SLICE_VIEW_STAGE ?= final
$(SLICE_BUILD)/abstract.inputs: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).inputs FORCE
	$(call inputs_hash,$< flow/slice/abstract.tcl constraints/voq_slice_views.sdc)
$(SLICE_BUILD)/voq_slice.lef: $(SLICE_BUILD)/abstract.inputs $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
	for corner in SS TT FF; do \
	  $(SLICE_ENV) CORNER=$$corner STAGE=$(SLICE_VIEW_STAGE) SDC=constraints/voq_slice_views.sdc \
	    $(LAYOUT) flow/slice/abstract.tcl > $(SLICE_BUILD)/abstract_$$corner.log 2>&1 || exit 1; \
	done

slice-check: $(SLICE_BUILD)/place.odb
	$(SLICE_ENV) STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl
	$(SLICE_ENV) STAGE=place $(LAYOUT) scripts/check_floorplan.tcl

# the check must fail on its own bad case
slice-check-bad: $(SLICE_BUILD)/place.odb
	if $(SLICE_ENV) STAGE=place CHECK_EDIT=tests/cases/check_floorplan_bad.tcl \
	  $(LAYOUT) scripts/check_floorplan.tcl; then echo "check_floorplan passed a bad case"; exit 1; fi
