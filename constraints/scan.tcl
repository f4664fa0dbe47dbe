# Scan ports, north edge
set inputs [get_ports scan_in]
set outputs [get_ports scan_out]
set_input_delay {*}$core -max $scan_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $scan_budget $outputs
set_output_delay {*}$core -min 0 $outputs
