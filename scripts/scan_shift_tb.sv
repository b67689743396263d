// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 16;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // All four clocks from one 25 MHz tester clock
  always #20 clock = ~clock;

  dpr dut (
    .clk_dac    (clock),
    .clk_adc    (clock),
    .clk_pat    (clock),
    .clk_reg    (clock),
    .rst_dac_n  (1'b1),
    .rst_adc_n  (1'b1),
    .rst_pat_n  (1'b1),
    .rst_reg_n  (1'b1),
    .dac_x      (),
    .dac_y      (),
    .dac_blank  (),
    .dac_strobe (),
    .det_sample (8'd0),
    .det_valid  (1'b0),
    .pat_tdata  (64'd0),
    .pat_tvalid (1'b0),
    .pat_tlast  (1'b0),
    .pat_tready (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .reg_irq    (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int          length [CHAINS];
  int          compared [CHAINS];
  int          errors [CHAINS];
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      sent[chain] = 32'h6d2b_79f5 ^ (32'h9e37_79b9 * (chain + 1));
      expected[chain] = sent[chain];
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // Flush every chain, then compare a full chain length and more. Each bit
    // is set at the falling edge, taken at the next rising edge, and must be
    // back on scan_out exactly length rising edges later.
    cycles = 2 * longest + EXTRA_CYCLES;
    $display("scan_shift: shifting %0d cycles at 40 ns", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = next_state(expected[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected[chain][0]) begin
            errors[chain]++;
          end
        end
        sent[chain] = next_state(sent[chain]);
        scan_in[chain] = sent[chain][0];
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d compared %0d errors %0d %s", chain, length[chain],
               compared[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      failed += errors[chain] == 0 ? 0 : 1;
    end
    $display("scan_shift: done, %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
