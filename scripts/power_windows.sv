// Power activity windows

// Second top-level module beside dpr_tb. It marks the sustained window (the
// site of the workload run, with its scan, correlation and fit) and the idle
// window that follows it, and presents the macros' read data for annotation.
module dpr_power_windows;

  import "DPI-C" function void power_window(input int mark);

  localparam int SUSTAINED_BEGIN = 0;
  localparam int SUSTAINED_END = 1;
  localparam int IDLE_BEGIN = 2;
  localparam int IDLE_END = 3;

  // Settling time after the site and idle length, in clk_dac cycles
  // The idle window spans whole 256-cycle drift periods, so that it holds
  // exactly one bulk predictor step per period.
  localparam int SETTLE_CYCLES = 2048;
  localparam int IDLE_CYCLES = 32 * 256;

  // Macro read ports
  dpr_power_read_port #(32) u_bank0_lo_dout1 (
    .clk    (dpr_tb.dut.u_bank0_lo.clk1),
    .enable (dpr_tb.dut.u_bank0_lo.en1),
    .dout   (dpr_tb.dut.u_bank0_lo.rdata1),
    .data   ()
  );

  dpr_power_read_port #(32) u_bank0_hi_dout1 (
    .clk    (dpr_tb.dut.u_bank0_hi.clk1),
    .enable (dpr_tb.dut.u_bank0_hi.en1),
    .dout   (dpr_tb.dut.u_bank0_hi.rdata1),
    .data   ()
  );

  dpr_power_read_port #(32) u_bank1_lo_dout1 (
    .clk    (dpr_tb.dut.u_bank1_lo.clk1),
    .enable (dpr_tb.dut.u_bank1_lo.en1),
    .dout   (dpr_tb.dut.u_bank1_lo.rdata1),
    .data   ()
  );

  dpr_power_read_port #(32) u_bank1_hi_dout1 (
    .clk    (dpr_tb.dut.u_bank1_hi.clk1),
    .enable (dpr_tb.dut.u_bank1_hi.en1),
    .dout   (dpr_tb.dut.u_bank1_hi.rdata1),
    .data   ()
  );

  dpr_power_read_port #(8) u_window_a_dout1 (
    .clk    (dpr_tb.dut.u_window_a.clk1),
    .enable (dpr_tb.dut.u_window_a.en1),
    .dout   (dpr_tb.dut.u_window_a.rdata1),
    .data   ()
  );

  dpr_power_read_port #(8) u_window_b_dout1 (
    .clk    (dpr_tb.dut.u_window_b.clk1),
    .enable (dpr_tb.dut.u_window_b.en1),
    .dout   (dpr_tb.dut.u_window_b.rdata1),
    .data   ()
  );

  dpr_power_read_port #(8) u_template_dout1 (
    .clk    (dpr_tb.dut.u_template.clk1),
    .enable (dpr_tb.dut.u_template.en1),
    .dout   (dpr_tb.dut.u_template.rdata1),
    .data   ()
  );

  dpr_power_read_port #(8) u_template_dout0 (
    .clk    (dpr_tb.dut.u_template.clk0),
    .enable (dpr_tb.dut.u_template.en0 & ~dpr_tb.dut.u_template.we0),
    .dout   (dpr_tb.dut.u_template.rdata0),
    .data   ()
  );

  dpr_power_read_port #(32) u_surface_dout1 (
    .clk    (dpr_tb.dut.u_surface.clk1),
    .enable (dpr_tb.dut.u_surface.en1),
    .dout   (dpr_tb.dut.u_surface.rdata1),
    .data   ()
  );

  // Mark the windows
  initial begin
    do @(posedge dpr_tb.clk_dac); while (!dpr_tb.dut.site_active);
    $display("power windows: sustained window opens at %0.1f ns, first cycle of the site", $realtime);
    power_window(SUSTAINED_BEGIN);

    do @(posedge dpr_tb.clk_dac); while (dpr_tb.dut.site_active);
    $display("power windows: sustained window closes at %0.1f ns, end of the site", $realtime);
    power_window(SUSTAINED_END);

    repeat (SETTLE_CYCLES) @(posedge dpr_tb.clk_dac);
    do @(posedge dpr_tb.clk_dac); while (!dpr_tb.dut.phase_zero);
    $display("power windows: idle window opens at %0.1f ns, %0d clk_dac cycles follow", $realtime, IDLE_CYCLES);
    power_window(IDLE_BEGIN);

    repeat (IDLE_CYCLES) @(posedge dpr_tb.clk_dac);
    $display("power windows: idle window closes at %0.1f ns", $realtime);
    power_window(IDLE_END);
  end

endmodule
