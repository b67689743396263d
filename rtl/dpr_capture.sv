// Detector window capture
module dpr_capture (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        cap_adc_rst_n,
  input  logic        scan_mode,
  input  logic [7:0]  det_sample,
  input  logic        det_valid,
  output logic        win_a_en,
  output logic        win_a_we,
  output logic [9:0]  win_a_addr,
  output logic [7:0]  win_a_wdata,
  output logic        win_b_en,
  output logic        win_b_we,
  output logic [9:0]  win_b_addr,
  output logic [7:0]  win_b_wdata,
  input  logic        clk_dac,
  input  logic        cap_dac_rst_n,
  input  logic        arm,
  input  logic        end_scan,
  output logic        done,
  output logic [10:0] count
);

  localparam logic [10:0] WINDOW_SAMPLES = 11'd1600;
  localparam logic [10:0] COUNT_MAX = 11'd2047;

  logic       arm_toggle;
  logic       end_toggle;
  logic       arm_seen;
  logic       arm_last;
  logic       end_seen;
  logic       end_last;
  logic       arm_event;
  logic       end_event;
  logic       capturing;
  logic       done_toggle;
  logic       done_seen;
  logic       done_last;
  logic       gclk;
  logic       gate_enable;
  logic       sample_valid;
  logic [7:0] sample;
  logic       store;
  logic [5:0] row;
  logic [5:0] column;
  logic [9:0] address;
  logic       row_end;

  // Send arm and end as toggles
  always_ff @(posedge clk_dac or negedge cap_dac_rst_n) begin
    if (!cap_dac_rst_n) begin
      arm_toggle <= 1'b0;
      end_toggle <= 1'b0;
    end else begin
      arm_toggle <= arm_toggle ^ arm;
      end_toggle <= end_toggle ^ end_scan;
    end
  end

  dpr_sync #(
    .STAGES (3)
  ) u_arm_sync (
    .clk   (clk_adc),
    .rst_n (cap_adc_rst_n),
    .d     (arm_toggle),
    .q     (arm_seen)
  );

  dpr_sync #(
    .STAGES (3)
  ) u_end_sync (
    .clk   (clk_adc),
    .rst_n (cap_adc_rst_n),
    .d     (end_toggle),
    .q     (end_seen)
  );

  // Detect arm and end
  always_ff @(posedge clk_adc or negedge cap_adc_rst_n) begin
    if (!cap_adc_rst_n) begin
      arm_last <= 1'b0;
      end_last <= 1'b0;
    end else begin
      arm_last <= arm_seen;
      end_last <= end_seen;
    end
  end

  assign arm_event = arm_seen ^ arm_last;
  assign end_event = end_seen ^ end_last;

  // Track the capture window
  always_ff @(posedge clk_adc or negedge cap_adc_rst_n) begin
    if (!cap_adc_rst_n) begin
      capturing <= 1'b0;
      done_toggle <= 1'b0;
    end else if (end_event) begin
      capturing <= 1'b0;
      done_toggle <= ~done_toggle;
    end else if (arm_event) begin
      capturing <= 1'b1;
    end
  end

  // Register the detector port
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= det_valid;
    end
  end

  // Gate the sample and position registers
  // The gates open in the arm cycle as well, so that the sample register holds
  // the sample of the first edge after the arm is seen.
  assign gate_enable = capturing | arm_event;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk_adc),
    .enable      (gate_enable || !cap_adc_rst_n),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // Register the sample on the window gate
  // The sample register takes every edge of the capture window, and store
  // picks the samples that came with det_valid, so no port drives a gate enable.
  always_ff @(posedge gclk) begin
    sample <= det_sample;
  end

  // Store the first 1600 samples
  assign store = capturing & sample_valid & (count < WINDOW_SAMPLES);
  assign row_end = (column == 6'd39);

  assign win_a_en = store & ~row[0];
  assign win_a_we = win_a_en;
  assign win_a_addr = address;
  assign win_a_wdata = sample;
  assign win_b_en = store & row[0];
  assign win_b_we = win_b_en;
  assign win_b_addr = address;
  assign win_b_wdata = sample;

  // Count samples
  // The count is handed to clk_dac with done, so the capture reset leaves it
  // alone: a done already on its way must still read this scan's count. Only
  // the next arm clears it, and no arm comes before clk_dac has read the count
  // or dropped the wait for it.
  always_ff @(posedge gclk) begin
    if (arm_event) begin
      count <= 11'd0;
    end else if (capturing && sample_valid && (count != COUNT_MAX)) begin
      count <= count + 11'd1;
    end
  end

  // Step the serpentine address
  // Odd rows arrive from column 39 down to 0, so the address counts down on
  // them and stays put across a row turn on the even side.
  always_ff @(posedge gclk or negedge cap_adc_rst_n) begin
    if (!cap_adc_rst_n) begin
      row <= 6'd0;
      column <= 6'd0;
      address <= 10'd0;
    end else if (arm_event) begin
      row <= 6'd0;
      column <= 6'd0;
      address <= 10'd0;
    end else if (capturing && sample_valid) begin
      if (store) begin
        if (row_end) begin
          column <= 6'd0;
          row <= row + 6'd1;
          if (row[0]) begin
            address <= address + 10'd40;
          end
        end else begin
          column <= column + 6'd1;
          if (row[0]) begin
            address <= address - 10'd1;
          end else begin
            address <= address + 10'd1;
          end
        end
      end
    end
  end

  // Return done to clk_dac
  dpr_sync #(
    .STAGES (3)
  ) u_done_sync (
    .clk   (clk_dac),
    .rst_n (cap_dac_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  always_ff @(posedge clk_dac or negedge cap_dac_rst_n) begin
    if (!cap_dac_rst_n) begin
      done_last <= 1'b0;
      done <= 1'b0;
    end else begin
      done_last <= done_seen;
      done <= done_seen ^ done_last;
    end
  end

endmodule
