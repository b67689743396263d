`timescale 1ns/1ps
// Four-state reset testbench
module xsim_reset_tb;

  localparam real DAC_PERIOD = 12.5;
  localparam real ADC_PERIOD = 20.0;
  localparam real PAT_PERIOD = 16.0;
  localparam real REG_PERIOD = 50.0;

  localparam real DAC_RESET = 200.0;
  localparam real ADC_RESET = 80.0;
  localparam real PAT_RESET = 64.0;
  localparam real REG_RESET = 200.0;

  localparam int REG_CYCLES = 400;
  localparam int ACK_TIMEOUT = 64;
  localparam int ERROR_PRINTS = 10;

  logic        clk_dac = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_pat = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_dac_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        rst_pat_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [7:0]  det_sample = 8'd0;
  logic        det_valid = 1'b0;
  logic [63:0] pat_tdata = 64'd0;
  logic        pat_tvalid = 1'b0;
  logic        pat_tlast = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  logic [15:0] dac_x;
  logic [15:0] dac_y;
  logic        dac_blank;
  logic        dac_strobe;
  logic        pat_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  dpr dut (
    .clk_dac    (clk_dac),
    .clk_adc    (clk_adc),
    .clk_pat    (clk_pat),
    .clk_reg    (clk_reg),
    .rst_dac_n  (rst_dac_n),
    .rst_adc_n  (rst_adc_n),
    .rst_pat_n  (rst_pat_n),
    .rst_reg_n  (rst_reg_n),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_blank  (dac_blank),
    .dac_strobe (dac_strobe),
    .det_sample (det_sample),
    .det_valid  (det_valid),
    .pat_tdata  (pat_tdata),
    .pat_tvalid (pat_tvalid),
    .pat_tlast  (pat_tlast),
    .pat_tready (pat_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(DAC_PERIOD / 2.0) clk_dac = ~clk_dac;
  always #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  always #(PAT_PERIOD / 2.0) clk_pat = ~clk_pat;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // Output checks
  bit checking = 1'b0;
  int errors = 0;
  int dac_cycles = 0;
  int adc_cycles = 0;
  int pat_cycles = 0;
  int reg_cycles = 0;
  int reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("xsim: ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  string port_names [9] = '{"dac_x", "dac_y", "dac_blank", "dac_strobe", "pat_tready",
                             "reg_ack", "reg_rdata", "reg_irq", "scan_out"};
  int unknown_samples [9];

  task automatic check_outputs(input string when);
    logic [8:0] unknown;
    unknown[0] = $isunknown(dac_x);
    unknown[1] = $isunknown(dac_y);
    unknown[2] = $isunknown(dac_blank);
    unknown[3] = $isunknown(dac_strobe);
    unknown[4] = $isunknown(pat_tready);
    unknown[5] = $isunknown(reg_ack);
    unknown[6] = $isunknown(reg_rdata);
    unknown[7] = $isunknown(reg_irq);
    unknown[8] = $isunknown(scan_out);
    for (int port = 0; port < 9; port++) begin
      if (unknown[port]) begin
        unknown_samples[port]++;
        fail($sformatf("%s unknown (%s)", port_names[port], when));
      end
    end
  endtask

  // Sample in mid-cycle of every clock, because every output comes from a register
  always @(negedge clk_dac) begin
    if (checking) begin
      dac_cycles++;
      check_outputs("clk_dac");
    end
  end

  always @(negedge clk_adc) begin
    if (checking) begin
      adc_cycles++;
      check_outputs("clk_adc");
    end
  end

  always @(negedge clk_pat) begin
    if (checking) begin
      pat_cycles++;
      check_outputs("clk_pat");
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      reg_cycles++;
      check_outputs("clk_reg");
    end
  end

  // Catch an unknown value between samples too
  always @(dac_x or dac_y or dac_blank or dac_strobe or pat_tready or reg_ack or reg_rdata or reg_irq or scan_out) begin
    if (checking)
      check_outputs("change");
  end

  // Read one register with the four-phase handshake
  task automatic reg_read(input logic [7:0] address);
    int wait_cycles;
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%02h within %0d clk_reg cycles", address, ACK_TIMEOUT));
      reg_req = 1'b0;
      return;
    end
    $display("xsim: read 0x%02h = 0x%08h after %0d clk_reg cycles", address, reg_rdata, wait_cycles);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after a read of 0x%02h", address));
    reads++;
  endtask

  // Idle reads of host and player registers and one unused address
  logic [7:0] read_addresses [10] = '{8'h00, 8'h01, 8'h03, 8'h14, 8'h1A, 8'h30, 8'h37, 8'h40, 8'h47, 8'hFF};

  initial begin
    real released;

    $display("xsim: clocks running, design state unknown, resets high");
    #(8 * REG_PERIOD + 3.7);

    // Confirm that the outputs start unknown
    // Known outputs here would mean that something initialized the state,
    // which would leave the check below without its four-state start.
    if ($isunknown({dac_x, dac_y, dac_blank, dac_strobe, pat_tready, reg_ack, reg_rdata, reg_irq}))
      $display("xsim: before reset dac_blank = %b, pat_tready = %b, reg_ack = %b, as expected",
               dac_blank, pat_tready, reg_ack);
    else
      fail("every output is known before any reset, so the state did not start unknown");

    // Assert all resets together off any clock edge
    rst_dac_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_pat_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("xsim: all resets asserted at %0.3f ns", $realtime);
    fork
      begin
        #(DAC_RESET);
        rst_dac_n = 1'b1;
        $display("xsim: rst_dac_n released after %0.1f ns", DAC_RESET);
      end
      begin
        #(ADC_RESET);
        rst_adc_n = 1'b1;
        $display("xsim: rst_adc_n released after %0.1f ns", ADC_RESET);
      end
      begin
        #(PAT_RESET);
        rst_pat_n = 1'b1;
        checking = 1'b1;
        check_outputs("first release");
        $display("xsim: rst_pat_n released after %0.1f ns, checking every output from now", PAT_RESET);
      end
      begin
        #(REG_RESET);
        rst_reg_n = 1'b1;
        $display("xsim: rst_reg_n released after %0.1f ns", REG_RESET);
      end
    join
    released = $realtime;

    // Read registers from the first clk_reg cycle after reset
    for (int pass = 0; pass < 2; pass++) begin
      foreach (read_addresses[i])
        reg_read(read_addresses[i]);
      repeat (40) @(negedge clk_reg);
    end

    // Stay idle for the rest of the window
    while (reg_cycles < REG_CYCLES)
      @(negedge clk_reg);
    checking = 1'b0;

    $display("xsim: checked %0d clk_dac, %0d clk_adc, %0d clk_pat and %0d clk_reg cycles, ending %0.1f ns after the last release",
             dac_cycles, adc_cycles, pat_cycles, reg_cycles, $realtime - released);
    for (int port = 0; port < 9; port++) begin
      if (unknown_samples[port] != 0)
        $display("xsim: %s unknown in %0d samples", port_names[port], unknown_samples[port]);
    end
    $display("xsim: %0d register reads completed, %0d errors", reads, errors);
    if (errors == 0 && reads == 2 * $size(read_addresses))
      $display("xsim: testbench PASS");
    else
      $display("xsim: testbench FAIL");
    $finish;
  end

endmodule
