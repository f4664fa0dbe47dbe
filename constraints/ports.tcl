# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers once the tree is built
source /opt/signoff/sdc.tcl

# Input stream, west edge
set core [at_mean_arrival clk]
set inputs [get_ports {s_axis_tvalid s_axis_tdata s_axis_tdest s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core -max 330 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream, east edge
set outputs [get_ports {m_axis_tvalid m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tdest m_axis_tuser}]
set_output_delay {*}$core -max 420 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# APB, south edge
set apb [at_mean_arrival pclk]
set inputs [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set outputs [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 4500 $inputs
set_input_delay {*}$apb -min 0 $inputs
set_output_delay {*}$apb -max 4500 $outputs
set_output_delay {*}$apb -min 0 $outputs

# TAP, south edge
set tap [at_mean_arrival tck]
set inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max 10000 $inputs
set_input_delay {*}$tap -min 0 $inputs

# IEEE 1149.1 (clause 4.5) has TDO change only on the falling edge of TCK, and the chip's test controller
# samples it on the next falling edge, so the budget counts from the falling edge. Against the rising
# edge the 10 ns would leave the block nothing.
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tap_tdo]
