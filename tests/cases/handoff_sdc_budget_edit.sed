# The scheduler link's transmit budget drops from 550 to 540 ps in a copy of
# the top's hand-off SDC, so the required time at sch_tx_valid must move.
s/port_budget \$core output 550 \[get_ports {sch_tx_valid/port_budget $core output 540 [get_ports {sch_tx_valid/
