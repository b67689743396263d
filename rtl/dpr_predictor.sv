// Drift predictor
module dpr_predictor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               site_active,
  output logic               phase_zero,
  output logic signed [16:0] offset_x,
  output logic signed [16:0] offset_y,

  input  logic               load,
  input  logic [47:0]        load_pos_x,
  input  logic [47:0]        load_pos_y,
  input  logic [47:0]        load_rate_x,
  input  logic [47:0]        load_rate_y,

  input  logic               upd_valid,
  input  logic               upd_coarse,
  input  logic signed [23:0] upd_err_x,
  input  logic signed [23:0] upd_err_y,
  input  logic [5:0]         alpha_shift,
  input  logic [5:0]         beta_shift,

  output logic [47:0]        pos_x,
  output logic [47:0]        pos_y,
  output logic [47:0]        rate_x,
  output logic [47:0]        rate_y
);

  logic               gclk;
  logic               datapath_enable;

  logic [7:0]         phase;
  logic               drift_mode;
  logic               drift_mode_q;
  logic               bulk_step;
  logic               term_valid;
  logic               term_slot;
  logic               step_queued;
  logic               step_pending;
  logic               rate_stage;
  logic               rate_commit;
  logic               changed;

  logic [47:0]        load_pos [2];
  logic [47:0]        load_rate [2];
  logic signed [23:0] error [2];
  logic [47:0]        pos_live [2];
  logic [47:0]        rate [2];
  logic signed [16:0] offset [2];

  // Free-running drift phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
      phase_zero <= 1'b1;
    end else begin
      phase <= phase + 8'd1;
      phase_zero <= (phase == 8'd255);
    end
  end

  // Advance every cycle while a site plays and up to the next phase zero after it,
  // otherwise by 256 steps at phase 255. The step chosen in a cycle is registered and
  // added one cycle later, so the whole trajectory runs one cycle behind and stays exact.
  assign drift_mode = site_active || (drift_mode_q && !phase_zero);
  assign bulk_step = !drift_mode && (phase == 8'd255);

  // A fit correction rides on that cycle's step. It waits a cycle if it meets the
  // bulk step, which a single step never follows.
  assign term_slot = term_valid && !load && !bulk_step;
  assign step_queued = load || term_slot || drift_mode || bulk_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_mode_q <= 1'b0;
      step_pending <= 1'b0;
      term_valid <= 1'b0;
      rate_stage <= 1'b0;
      rate_commit <= 1'b0;
      changed <= 1'b0;
    end else begin
      drift_mode_q <= drift_mode;
      step_pending <= step_queued;
      term_valid <= !load && (upd_valid || (term_valid && !term_slot));
      rate_stage <= upd_valid && !load;
      rate_commit <= rate_stage && !load;
      changed <= step_pending || load;
    end
  end

  // Gate the datapath, one cycle longer than a position change to refresh the offset
  assign datapath_enable = step_queued || step_pending || upd_valid || term_valid || rate_stage || rate_commit || changed;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable || !rst_n),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  assign load_pos[0] = load_pos_x;
  assign load_pos[1] = load_pos_y;
  assign load_rate[0] = load_rate_x;
  assign load_rate[1] = load_rate_y;
  assign error[0] = upd_err_x;
  assign error[1] = upd_err_y;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [47:0] error_wide;
    logic signed [47:0] fine_pos;
    logic signed [47:0] fine_rate;
    logic [47:0]        pos_term;
    logic [47:0]        rate_term;
    logic               rate_carry;
    logic [24:0]        rate_low_total;
    logic [47:0]        step_rate;
    logic [47:0]        term_rate;
    logic [24:0]        term_low_total;
    logic [47:0]        step_value;
    logic               step_carry;
    logic [23:0]        pos_low;
    logic [23:0]        pos_high;
    logic               pos_carry;
    logic [24:0]        low_total;
    logic [23:0]        high_total;
    logic [23:0]        high_value;
    logic [24:0]        offset_total;

    // Shift the fit error into 16.32. Corrections must come at least three cycles apart,
    // because the rate half-sum is kept in rate_term.
    assign error_wide = {error[axis], 24'd0};
    assign fine_pos = error_wide >>> alpha_shift;
    assign fine_rate = error_wide >>> beta_shift;

    always_ff @(posedge gclk) begin
      if (upd_valid) begin
        pos_term <= upd_coarse ? error_wide : fine_pos;
        rate_term <= upd_coarse ? 48'd0 : fine_rate;
      end else if (rate_stage) begin
        rate_term[23:0] <= rate_low_total[23:0];
        rate_carry <= rate_low_total[24];
      end
    end

    // Add the rate term low half first, then commit both halves at once
    assign rate_low_total = {1'b0, rate[axis][23:0]} + {1'b0, rate_term[23:0]};

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        rate[axis] <= 48'd0;
      end else if (load) begin
        rate[axis] <= load_rate[axis];
      end else if (rate_commit) begin
        rate[axis] <= {rate[axis][47:24] + rate_term[47:24] + {23'd0, rate_carry}, rate_term[23:0]};
      end
    end

    // Select the next addend: a step, a fit correction with the step of its cycle, or none
    // The correction and the rate are added by halves, and the low half's carry goes to
    // the high half of the position in step_carry, so no add is wider than 24 bits.
    assign step_rate = load ? load_rate[axis] : rate[axis];
    assign term_rate = drift_mode ? rate[axis] : 48'd0;
    assign term_low_total = {1'b0, pos_term[23:0]} + {1'b0, term_rate[23:0]};

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        step_value <= 48'd0;
        step_carry <= 1'b0;
      end else if (term_slot) begin
        step_value <= {pos_term[47:24] + term_rate[47:24], term_low_total[23:0]};
        step_carry <= term_low_total[24];
      end else if (drift_mode) begin
        step_value <= step_rate;
        step_carry <= 1'b0;
      end else if (bulk_step) begin
        step_value <= {step_rate[39:0], 8'd0};
        step_carry <= 1'b0;
      end else begin
        step_value <= 48'd0;
        step_carry <= 1'b0;
      end
    end

    // The position is held as two 24-bit halves. The carry out of the low half is kept in
    // pos_carry and added to the high half at the next edge, so no add is wider than 24
    // bits. The value is {pos_high, pos_low} + pos_carry * 2^24 at every cycle.
    assign low_total = {1'b0, pos_low} + {1'b0, step_value[23:0]};
    assign high_total = pos_high + step_value[47:24] + {22'd0, pos_carry & step_carry, pos_carry ^ step_carry};

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pos_low <= 24'd0;
        pos_high <= 24'd0;
        pos_carry <= 1'b0;
      end else if (load) begin
        pos_low <= load_pos[axis][23:0];
        pos_high <= load_pos[axis][47:24];
        pos_carry <= 1'b0;
      end else begin
        pos_low <= low_total[23:0];
        pos_high <= high_total;
        pos_carry <= low_total[24];
      end
    end

    // Round to the nearest code
    assign high_value = pos_high + {23'd0, pos_carry};
    assign offset_total = {high_value[23], high_value} + 25'd128;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        offset[axis] <= 17'sd0;
      end else begin
        offset[axis] <= offset_total[24:8];
      end
    end

    assign pos_live[axis] = {high_value, pos_low};
  end

  assign offset_x = offset[0];
  assign offset_y = offset[1];
  assign pos_x = pos_live[0];
  assign pos_y = pos_live[1];
  assign rate_x = rate[0];
  assign rate_y = rate[1];

endmodule
