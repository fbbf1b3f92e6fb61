source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_db $::env(BUILD)/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the pins on
# which the top's M7 straps land. The straps stand at a third (M5) and half
# (M6) of the kit's usual 5.4 um pitch, because the slice keeps only 0.4% of
# the supply for its own drop; the via stacks down to the rails and the V5
# cuts over the memories carry most of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories take their supply on M4 pins under the M5 straps
# At full load the register files drew most of the slice's drop through the
# small V4 cuts under the 0.12 um straps. Over them the M5 straps stand at
# half the core's pitch, which doubles the crossings with the files' M4 pins.
# Wider straps (0.216 um, two long cuts a crossing) drew less drop but make
# an M4 enclosure of 0.096 um on the files' pins, below the kit's M4 width.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pdn.odb
write_def $::env(BUILD)/pdn.def
