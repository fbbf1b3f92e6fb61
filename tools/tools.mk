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

# Both levels' drop checks run in OpenROAD's solver, which attaches the
# current of a slice or a memory where its supply pins cross its centre, as
# sign-off's drop check does. The router's own solver spreads that current
# over every strap crossing and read half of sign-off's figure on the same
# top (runs/ir_125_4.rst). The instances' power comes from a router session
# before it (tools/drop.sh).
DROP := tools/drop.sh
