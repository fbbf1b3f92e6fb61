# tool commands for flow/flow.mk and the Makefile

SYNTH := gatesyn tools/synth.tcl
SYNTH_TOP := gatesyn tools/synth_top.tcl
LAYOUT := LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init
# instances are coloured only in the GUI, which the script leaves by itself
PICTURE_GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_init

# flat timing across the hierarchy reads every netlist and SPEF in the
# router's timer, which takes seconds where the stand-alone timer takes minutes
FLAT_STA := $(LAYOUT)
