set mode shift
source [file join [file dirname [info script]] voq_slice.sdc]

# The inner-edge inputs come from the top's registers in shift too, and the
# top closes their hold at the slice pins, as in the functional mode.
set_input_delay {*}$outside -min 80 [get_ports {gnt_valid gnt_dest[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
