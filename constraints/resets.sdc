# Reset ports

# Bound the reset ports to one clk_dac period. They are asynchronous. Each
# clears its own domain through dpr_reset_sync, and reaches the far side of
# each crossing only through a dpr_sync in that clock, whose first stage the
# crossing constraints also bound. Every reset that these stages release is
# timed inside its own domain as recovery and removal.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_dac_n rst_adc_n rst_pat_n rst_reg_n}]
