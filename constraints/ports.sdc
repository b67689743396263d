# Ports by edge

source /opt/signoff/sdc.tcl

# East: DAC outputs on clk_dac
set dac_outputs [get_ports {dac_x[*] dac_y[*] dac_blank dac_strobe}]
set outside [at_mean_arrival clk_dac]
set_output_delay {*}$outside -max $dpr_budget(east) $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# South: detector inputs on clk_adc
set det_inputs [get_ports {det_sample[*] det_valid}]
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max $dpr_budget(south) $det_inputs
set_input_delay {*}$outside -min 0 $det_inputs

# West: AXI4-Stream on clk_pat
set pat_inputs [get_ports {pat_tdata[*] pat_tvalid pat_tlast}]
set pat_outputs [get_ports pat_tready]
set outside [at_mean_arrival clk_pat]
set_input_delay {*}$outside -max $dpr_budget(west) $pat_inputs
set_input_delay {*}$outside -min 0 $pat_inputs
set_output_delay {*}$outside -max $dpr_budget(west) $pat_outputs
set_output_delay {*}$outside -min 0 $pat_outputs

# North: register port on clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max $dpr_budget(north) $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max $dpr_budget(north) $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
