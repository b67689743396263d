# Reset ports

# Bound the reset ports to one clk_dac period. They are asynchronous, reach
# only the dpr_reset_sync stages in functional mode, and every reset they
# release is timed inside its own domain.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_dac_n rst_adc_n rst_pat_n rst_reg_n}]
