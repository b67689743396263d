// Pattern link refill
module dpr_refill (
  input  logic        clk_pat,
  input  logic        pat_rst_n,
  input  logic        link_pat_rst_n,
  input  logic        scan_mode,
  input  logic [63:0] pat_tdata,
  input  logic        pat_tvalid,
  input  logic        pat_tlast,
  output logic        pat_tready,
  output logic        bank0_en,
  output logic        bank0_we,
  output logic [8:0]  bank0_addr,
  output logic [63:0] bank0_wdata,
  output logic        bank1_en,
  output logic        bank1_we,
  output logic [8:0]  bank1_addr,
  output logic [63:0] bank1_wdata,
  input  logic        clk_dac,
  input  logic        link_dac_rst_n,
  output logic [1:0]  bank_ready,
  input  logic [1:0]  bank_release
);

  localparam int LAST_BIT = 49;

  logic        port_gclk;
  logic        word_gclk;
  logic        word_enable;
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic        ready_seen;
  logic        word_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        load_skid;
  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;
  logic        fill_bank;
  logic        fill_bank_next;
  logic [8:0]  fill_addr;
  logic [1:0]  fill_toggle;
  logic [1:0]  fill_toggle_next;
  logic [1:0]  drain_seen;
  logic [1:0]  bank_free;
  logic        sink_ready;
  logic        sink_ready_next;
  logic        write;
  logic        bank_done;
  logic [1:0]  drain_toggle;
  logic [1:0]  fill_seen;

  // Register the port
  always_ff @(posedge clk_pat or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pat_tvalid;
    end
  end

  // Take the data only while tready is high
  // A word can be transferred only at an edge where tready is high, so tready
  // opens the data gate and no port drives a gate enable. tready waits for the
  // registered tvalid, so the gate stays shut while the link idles.
  dpr_clock_gate u_port_gate (
    .clk         (clk_pat),
    .enable      (pat_tready || !pat_rst_n),
    .test_enable (scan_mode),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= pat_tdata;
    port_last <= pat_tlast;
  end

  // A word was taken at the last edge if tready was high there
  always_ff @(posedge clk_pat or negedge link_pat_rst_n) begin
    if (!link_pat_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= pat_tready;
    end
  end

  assign word_valid = port_valid & ready_seen;

  // Select the oldest word
  assign head_valid = skid_valid | word_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;

  // Find the banks owned by the refill
  for (genvar b = 0; b < 2; b++) begin : g_drain_sync
    dpr_sync #(
      .STAGES (3)
    ) u_drain_sync (
      .clk   (clk_pat),
      .rst_n (link_pat_rst_n),
      .d     (drain_toggle[b]),
      .q     (drain_seen[b])
    );
  end

  assign bank_free = ~(fill_toggle ^ drain_seen);
  assign sink_ready = bank_free[fill_bank];

  // Gate the skid slot and the fill pointer
  assign word_enable = word_valid || skid_valid;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_word_gate (
    .clk         (clk_pat),
    .enable      (word_enable || !link_pat_rst_n),
    .test_enable (scan_mode),
    .gclk        (word_gclk)
  );

  // Write the head word
  assign write = head_valid & sink_ready;
  assign bank_done = head_last | head_data[LAST_BIT] | (fill_addr == 9'd511);

  assign bank0_en = write & ~fill_bank;
  assign bank0_we = bank0_en;
  assign bank0_addr = fill_addr;
  assign bank0_wdata = {head_data[63:LAST_BIT+1], head_data[LAST_BIT] | head_last, head_data[LAST_BIT-1:0]};
  assign bank1_en = write & fill_bank;
  assign bank1_we = bank1_en;
  assign bank1_addr = fill_addr;
  assign bank1_wdata = bank0_wdata;

  // Advance the fill pointer
  always_comb begin
    fill_toggle_next = fill_toggle;
    fill_bank_next = fill_bank;
    if (write && bank_done) begin
      fill_toggle_next[fill_bank] = ~fill_toggle[fill_bank];
      fill_bank_next = ~fill_bank;
    end
  end

  always_ff @(posedge word_gclk or negedge link_pat_rst_n) begin
    if (!link_pat_rst_n) begin
      fill_bank <= 1'b0;
      fill_addr <= 9'd0;
      fill_toggle <= 2'b00;
    end else if (write) begin
      fill_bank <= fill_bank_next;
      fill_toggle <= fill_toggle_next;
      if (bank_done) begin
        fill_addr <= 9'd0;
      end else begin
        fill_addr <= fill_addr + 9'd1;
      end
    end
  end

  // Hold a word that cannot be written
  assign load_skid = word_valid & (skid_valid | ~sink_ready);
  assign skid_valid_next = load_skid | (skid_valid & ~write);

  always_ff @(posedge clk_pat or negedge link_pat_rst_n) begin
    if (!link_pat_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge word_gclk) begin
    if (load_skid) begin
      skid_data <= port_data;
      skid_last <= port_last;
    end
  end

  // Raise tready only if the link offers words and the skid slot and the next bank are free
  // One more word can arrive at the edge where tready falls, so tready is held
  // high only when the next cycle can still write a word straight to the bank.
  assign sink_ready_next = (fill_toggle_next[fill_bank_next] == drain_seen[fill_bank_next]);

  always_ff @(posedge clk_pat or negedge link_pat_rst_n) begin
    if (!link_pat_rst_n) begin
      pat_tready <= 1'b0;
    end else begin
      pat_tready <= port_valid & ~skid_valid_next & sink_ready_next;
    end
  end

  // Drain side in clk_dac
  always_ff @(posedge clk_dac or negedge link_dac_rst_n) begin
    if (!link_dac_rst_n) begin
      drain_toggle <= 2'b00;
    end else begin
      drain_toggle <= drain_toggle ^ bank_release;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_fill_sync
    dpr_sync #(
      .STAGES (3)
    ) u_fill_sync (
      .clk   (clk_dac),
      .rst_n (link_dac_rst_n),
      .d     (fill_toggle[b]),
      .q     (fill_seen[b])
    );
  end

  assign bank_ready = fill_seen ^ drain_toggle;

endmodule
