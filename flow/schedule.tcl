# Clock skew schedule

# Each entry: group, clock, pin query, offset in ns from the mean arrival of the
# unscheduled flops of that clock, and the path that needs it. Early offsets
# must stay within 0.5 ns because read data goes unknown 1 ns after the macro
# clock's rising edge. The bank, window and template reads aim at the limit:
# their hangs come in up to 0.2 ns early, short of one delay cell, and at
# -0.4 ns final-8's and final-9's read ports stood 0.21 to 0.27 ns early
# routed while bank0's read port, on offset, left the count load 0.043 ns
# short of setup on final-8.
set ::dpr_schedule {
  {bank_read clk_dac {u_bank*.u_macro/clk1} -0.5
    "Bank read data to the sequencer count register, half a cycle, may not be split"}
  {window_template_read clk_dac {u_window_a.u_macro/clk1 u_window_b.u_macro/clk1 u_template.u_macro/clk1} -0.5
    "Window and template read data to their read-data registers, half a cycle"}
  {surface_read clk_dac {u_surface.u_macro/clk1} -0.4
    "Surface read data to the fold read register, half a cycle"}
  {surface_write clk_dac {u_surface.u_macro/clk0} 0.0
    "Fold adder to the surface write data, a full cycle, may not be split"}
  {bank_write clk_pat {u_bank*.u_macro/clk0} 0.0
    "Refill writes, timed with the refill flops"}
  {window_write clk_adc {u_window_a.u_macro/clk0 u_window_b.u_macro/clk0} 0.0
    "Capture writes, timed with the capture flops"}
  {template_write clk_reg {u_template.u_macro/clk0} 0.0
    "Host writes and readback, timed with the host registers"}
}
