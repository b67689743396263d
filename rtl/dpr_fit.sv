// Surface peak fit

module dpr_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               start,
  input  logic               count_bad,
  output logic               busy,

  output logic               surf_ren,
  output logic [7:0]         surf_raddr,
  input  logic [31:0]        surf_rdata,

  input  logic [31:0]        cfg_threshold,
  input  logic [7:0]         cfg_pitch,
  input  logic signed [17:0] cfg_a11,
  input  logic signed [17:0] cfg_a12,
  input  logic signed [17:0] cfg_a21,
  input  logic signed [17:0] cfg_a22,
  input  logic [3:0]         cfg_fail_limit,
  input  logic               resume,
  output logic               pause_req,

  output logic               upd_valid,
  output logic               upd_coarse,
  output logic signed [23:0] upd_err_x,
  output logic signed [23:0] upd_err_y,

  output logic               done,
  output logic [31:0]        res_peak,
  output logic [3:0]         res_lag_x,
  output logic [3:0]         res_lag_y,
  output logic [15:0]        res_sub_x,
  output logic [15:0]        res_sub_y,
  output logic [4:0]         res_flags,
  output logic [3:0]         res_fail_run
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    JUDGE,
    NEIGHBOUR,
    PREPARE,
    DIVIDE,
    OFFSET,
    SCALE,
    WARP,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    READ_SCAN,
    READ_LEFT,
    READ_RIGHT
  } read_kind_t;

  // Result flags, bits 4 to 0
  localparam logic [4:0] FLAG_OK = 5'b00001;
  localparam logic [4:0] FLAG_BORDER = 5'b00010;
  localparam logic [4:0] FLAG_LOW_PEAK = 5'b00100;
  localparam logic [4:0] FLAG_SAMPLE_BAD = 5'b10000;

  state_t     state;
  logic [4:0] outcome;
  logic       axis_y;
  logic [2:0] count;
  logic [3:0] fail_run;
  logic       gated_clk;
  logic       control_clk;
  logic       control_enable;

  // Gate the datapath clock
  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_mode),
    .gclk        (gated_clk)
  );

  // Gate the sequencing registers, which also change on start, count_bad and resume
  assign control_enable = busy || start || count_bad || resume;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable || !rst_n),
    .test_enable (scan_mode),
    .gclk        (control_clk)
  );

  assign busy = state != IDLE;

  // Surface read tags
  logic       issue_active;
  logic [3:0] issue_lag_x;
  logic [3:0] issue_lag_y;
  logic       issue_next;
  logic [7:0] issue_address;
  read_kind_t issue_kind;

  read_kind_t read_kind;
  logic       read_first;
  logic       read_last;
  logic [7:0] read_lag;
  logic       arrival_valid;
  read_kind_t arrival_kind;
  logic       arrival_first;
  logic       arrival_last;
  logic [7:0] arrival_lag;
  logic       ready_valid;
  read_kind_t ready_kind;
  logic       ready_first;
  logic       ready_last;
  logic [7:0] ready_lag;

  logic [25:0] peak;
  logic [3:0]  peak_lag_x;
  logic [3:0]  peak_lag_y;
  logic [3:0]  axis_lag;

  assign axis_lag = axis_y ? peak_lag_y : peak_lag_x;

  // Pick the next address
  logic       neighbour_right;
  logic [3:0] neighbour_lag;
  logic [7:0] neighbour_address;

  assign neighbour_right = issue_lag_x[0];
  assign neighbour_lag = neighbour_right ? axis_lag + 4'd1 : axis_lag - 4'd1;
  assign neighbour_address = axis_y ? {neighbour_lag, peak_lag_x} : {peak_lag_y, neighbour_lag};

  always_comb begin
    issue_next = 1'b0;
    issue_kind = READ_SCAN;
    issue_address = {issue_lag_y, issue_lag_x};
    if (state == SCAN && issue_active) begin
      issue_next = 1'b1;
    end else if (state == NEIGHBOUR && issue_active) begin
      issue_next = 1'b1;
      issue_address = neighbour_address;
      if (neighbour_right)
        issue_kind = READ_RIGHT;
      else
        issue_kind = READ_LEFT;
    end
  end

  // The first flags reset to their idle value, because the gate holds them
  // until the first start.
  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      surf_ren <= 1'b0;
      surf_raddr <= '0;
      read_kind <= READ_SCAN;
      read_first <= 1'b1;
      read_last <= 1'b0;
      read_lag <= '0;
      arrival_valid <= 1'b0;
      arrival_kind <= READ_SCAN;
      arrival_first <= 1'b1;
      arrival_last <= 1'b0;
      arrival_lag <= '0;
      ready_valid <= 1'b0;
      ready_kind <= READ_SCAN;
      ready_first <= 1'b1;
      ready_last <= 1'b0;
      ready_lag <= '0;
    end else begin
      surf_ren <= issue_next && !count_bad;
      surf_raddr <= issue_address;
      read_kind <= issue_kind;
      read_first <= issue_address == 8'h00;
      read_last <= issue_kind == READ_RIGHT || issue_address == 8'h88;
      read_lag <= issue_address;
      arrival_valid <= surf_ren && !count_bad;
      arrival_kind <= read_kind;
      arrival_first <= read_first;
      arrival_last <= read_last;
      arrival_lag <= read_lag;
      ready_valid <= arrival_valid && !count_bad;
      ready_kind <= arrival_kind;
      ready_first <= arrival_first;
      ready_last <= arrival_last;
      ready_lag <= arrival_lag;
    end

  // Register read data
  logic [25:0] read_data;

  always_ff @(posedge gated_clk)
    read_data <= surf_rdata[25:0];

  // Peak search
  // A sum larger than the running peak waits one cycle as the candidate, so that the
  // compare drives one flop and the peak registers load from a registered enable. The
  // next sum is compared with the candidate while it waits. A later sum must be strictly
  // larger to win, so the first of equal sums is kept.
  logic [25:0] candidate;
  logic [7:0]  candidate_lag;
  logic        candidate_pending;
  logic        scan_sample;
  logic        above_candidate;
  logic        above_peak;
  logic        take_sample;

  assign scan_sample = ready_valid && ready_kind == READ_SCAN;
  assign above_candidate = read_data > candidate;
  assign above_peak = read_data > peak;
  assign take_sample = scan_sample && (ready_first || (candidate_pending ? above_candidate : above_peak));

  always_ff @(posedge gated_clk) begin
    if (scan_sample) begin
      candidate <= read_data;
      candidate_lag <= ready_lag;
    end
    if (candidate_pending) begin
      peak <= candidate;
      peak_lag_y <= candidate_lag[7:4];
      peak_lag_x <= candidate_lag[3:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n)
      candidate_pending <= 1'b0;
    else
      candidate_pending <= take_sample;

  // Neighbour differences
  // The peak is the largest sum, so both differences are never negative.
  logic [25:0] difference_left;
  logic [25:0] difference_right;

  always_ff @(posedge gated_clk) begin
    if (ready_valid && ready_kind == READ_LEFT)
      difference_left <= peak - read_data;
    if (ready_valid && ready_kind == READ_RIGHT)
      difference_right <= peak - read_data;
  end

  // Curvature and shift magnitude
  // K = 2C - L - R is the sum of the differences and 128 (R - L) / K has
  // magnitude 128 |dl - dr| / (dl + dr), which is at most 128.
  logic [26:0] curvature;
  logic        negative;
  logic [26:0] left_minus_right;
  logic [25:0] right_minus_left;

  assign left_minus_right = {1'b0, difference_left} - {1'b0, difference_right};
  assign right_minus_left = difference_right - difference_left;

  always_ff @(posedge gated_clk)
    if (state == PREPARE) begin
      curvature <= 27'(difference_left) + 27'(difference_right);
      negative <= left_minus_right[26];
    end

  // Restoring division
  // The register holds the partial remainder already doubled for the next trial.
  logic [27:0] remainder_shifted;
  logic [28:0] trial;
  logic        fits;
  logic [27:0] remainder_next;
  logic [7:0]  quotient;

  assign trial = {1'b0, remainder_shifted} - {2'b00, curvature};
  assign fits = !trial[28];
  assign remainder_next = fits ? trial[27:0] : remainder_shifted;

  always_ff @(posedge gated_clk)
    if (state == PREPARE) begin
      remainder_shifted <= {2'b00, left_minus_right[26] ? right_minus_left : left_minus_right[25:0]};
      quotient <= '0;
    end else if (state == DIVIDE) begin
      remainder_shifted <= {remainder_next[26:0], 1'b0};
      quotient <= {quotient[6:0], fits};
    end

  // Subpixel shift and lag error
  logic signed [8:0]  shift;
  logic signed [11:0] lag_error;
  logic signed [8:0]  shift_x;
  logic signed [8:0]  shift_y;
  logic signed [11:0] error_x;
  logic signed [11:0] error_y;

  assign shift = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign lag_error = $signed({axis_lag - 4'd4, 8'd0});

  always_ff @(posedge gated_clk)
    if (state == JUDGE) begin
      shift_x <= '0;
      shift_y <= '0;
      error_x <= $signed({peak_lag_x - 4'd4, 8'd0});
      error_y <= $signed({peak_lag_y - 4'd4, 8'd0});
    end else if (state == OFFSET && !axis_y) begin
      shift_x <= shift;
      error_x <= lag_error + 12'(shift);
    end else if (state == OFFSET) begin
      shift_y <= shift;
      error_y <= lag_error + 12'(shift);
    end

  // Scale by the pitch
  // Two 12 x 4 products are added in the following cycle, x first, then y. The
  // pitch is copied in the first cycle, with the matrix, so that an APPLY
  // during the step cannot scale the two axes differently.
  logic signed [11:0] scale_source;
  logic        [7:0]  scale_pitch;
  logic        [7:0]  pitch;
  logic signed [16:0] product_low;
  logic signed [16:0] product_high;
  logic signed [19:0] scaled;

  assign scale_source = count[0] ? error_y : error_x;
  assign scale_pitch = (count == 3'd0) ? cfg_pitch : pitch;
  assign scaled = 20'(product_low) + $signed({product_high[15:0], 4'd0});

  always_ff @(posedge gated_clk)
    if (state == SCALE) begin
      pitch <= scale_pitch;
      product_low <= scale_source * $signed({1'b0, scale_pitch[3:0]});
      product_high <= scale_source * $signed({1'b0, scale_pitch[7:4]});
    end

  // Convert to DAC codes through the warp matrix
  // Shift-add over the coefficient bits with one adder, x first, then y: for
  // each bit the x error is added for a11 (a21), then the y error for a12
  // (a22), and the sum shifts right by one. Bit 17 has negative weight, so its
  // steps subtract. After 36 steps the sum holds (a11 dx + a12 dy) >>> 18 and
  // the last four bits shifted out. The matrix is copied as the step starts,
  // so an APPLY during it cannot mix two matrices. The coefficient bit of each
  // step is picked one cycle ahead, so the 72-way select stays off the adder path.
  logic [19:0] scaled_x;
  logic [19:0] scaled_y;
  logic        warp_axis;
  logic        warp_odd;
  logic [4:0]  warp_bit;
  logic        warp_last;
  logic        next_axis;
  logic        next_odd;
  logic [4:0]  next_bit;
  logic        sign_step;
  logic [17:0] matrix [4];
  logic        take;
  logic [21:0] term;
  logic [21:0] addend;
  logic [21:0] total;
  logic [21:0] sum;
  logic [3:0]  sum_low;
  logic [23:0] result_x;

  assign sign_step = warp_bit == 5'd17;
  assign warp_last = sign_step && warp_odd;
  assign next_odd = !warp_odd;
  assign next_bit = !warp_odd ? warp_bit : (warp_last ? 5'd0 : warp_bit + 5'd1);
  assign next_axis = warp_axis ^ warp_last;
  assign term = warp_odd ? 22'($signed(scaled_y)) : 22'($signed(scaled_x));
  assign addend = take ? (sign_step ? ~term : term) : '0;
  assign total = sum + addend + {21'd0, take & sign_step};

  always_ff @(posedge gated_clk)
    if (state == SCALE && count == 3'd1)
      scaled_x <= scaled;
    else if (state == SCALE && count == 3'd2)
      scaled_y <= scaled;

  always_ff @(posedge gated_clk)
    if (state == SCALE && count == 3'd0) begin
      matrix[0] <= cfg_a11;
      matrix[1] <= cfg_a12;
      matrix[2] <= cfg_a21;
      matrix[3] <= cfg_a22;
    end

  always_ff @(posedge gated_clk)
    if (state == SCALE) begin
      warp_axis <= 1'b0;
      warp_odd <= 1'b0;
      warp_bit <= '0;
      take <= matrix[0][0];
      sum <= '0;
    end else if (state == WARP) begin
      warp_axis <= next_axis;
      warp_odd <= next_odd;
      warp_bit <= next_bit;
      take <= matrix[{next_axis, next_odd}][next_bit];
      if (!warp_odd)
        sum <= total;
      else if (warp_last && !warp_axis)
        sum <= '0;
      else
        sum <= {total[21], total[21:1]};
    end

  always_ff @(posedge gated_clk)
    if (state == WARP && warp_odd)
      sum_low <= {total[0], sum_low[3:1]};

  // Keep the x result while y is formed
  always_ff @(posedge gated_clk)
    if (state == WARP && warp_last && !warp_axis)
      result_x <= {total[20:0], sum_low[3:1]};

  // The results hold until the next fit's conversion, and the predictor reads
  // them only with upd_valid
  assign upd_err_x = result_x;
  assign upd_err_y = {sum[19:0], sum_low};

  // Latch the results
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      res_peak <= '0;
      res_lag_x <= '0;
      res_lag_y <= '0;
      res_sub_x <= '0;
      res_sub_y <= '0;
      res_flags <= '0;
      upd_coarse <= 1'b0;
    end else if (state == FINISH) begin
      res_flags <= outcome;
      upd_coarse <= outcome == FLAG_BORDER;
      if (outcome == FLAG_SAMPLE_BAD) begin
        res_peak <= '0;
        res_lag_x <= '0;
        res_lag_y <= '0;
      end else begin
        res_peak <= {6'd0, peak};
        res_lag_x <= peak_lag_x;
        res_lag_y <= peak_lag_y;
      end
      if (outcome == FLAG_OK) begin
        res_sub_x <= 16'(shift_x);
        res_sub_y <= 16'(shift_y);
      end else begin
        res_sub_x <= '0;
        res_sub_y <= '0;
      end
    end

  // Step through the fit
  logic scan_complete;
  logic below_threshold;
  logic on_border;

  assign below_threshold = {6'd0, peak} < cfg_threshold;
  assign on_border = peak_lag_x == 4'd0 || peak_lag_x == 4'd8 || peak_lag_y == 4'd0 || peak_lag_y == 4'd8;

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      outcome <= '0;
      axis_y <= 1'b0;
      count <= '0;
      issue_active <= 1'b0;
      issue_lag_x <= '0;
      issue_lag_y <= '0;
      scan_complete <= 1'b0;
    end else if (count_bad) begin
      state <= FINISH;
      outcome <= FLAG_SAMPLE_BAD;
      issue_active <= 1'b0;
      scan_complete <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            issue_active <= 1'b1;
            issue_lag_x <= '0;
            issue_lag_y <= '0;
          end
        end

        SCAN: begin
          if (issue_active) begin
            if (issue_lag_x == 4'd8) begin
              issue_lag_x <= '0;
              issue_lag_y <= issue_lag_y + 4'd1;
              issue_active <= issue_lag_y != 4'd8;
            end else begin
              issue_lag_x <= issue_lag_x + 4'd1;
            end
          end
          if (scan_sample && ready_last)
            scan_complete <= 1'b1;
          if (scan_complete) begin
            scan_complete <= 1'b0;
            state <= JUDGE;
          end
        end

        JUDGE: begin
          axis_y <= 1'b0;
          if (below_threshold) begin
            state <= FINISH;
            outcome <= FLAG_LOW_PEAK;
          end else if (on_border) begin
            state <= SCALE;
            outcome <= FLAG_BORDER;
            count <= '0;
          end else begin
            state <= NEIGHBOUR;
            issue_active <= 1'b1;
            issue_lag_x <= '0;
          end
        end

        NEIGHBOUR: begin
          if (issue_active) begin
            issue_lag_x <= issue_lag_x + 4'd1;
            issue_active <= issue_lag_x == 4'd0;
          end
          if (ready_valid && ready_last)
            state <= PREPARE;
        end

        PREPARE: begin
          state <= DIVIDE;
          count <= '0;
        end

        // K is at least 1: the peak is the first maximum, so L < C and R <= C
        DIVIDE: begin
          count <= count + 3'd1;
          if (count == 3'd7)
            state <= OFFSET;
        end

        OFFSET: begin
          if (axis_y) begin
            state <= SCALE;
            outcome <= FLAG_OK;
            count <= '0;
          end else begin
            state <= NEIGHBOUR;
            axis_y <= 1'b1;
            issue_active <= 1'b1;
            issue_lag_x <= '0;
          end
        end

        SCALE: begin
          count <= count + 3'd1;
          if (count == 3'd2)
            state <= WARP;
        end

        WARP: begin
          if (warp_last && warp_axis)
            state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end

  // Pulses and failure run
  // A resume that meets a failing fit clears the run first, so that the failure still counts.
  logic       fit_failed;
  logic [3:0] fail_base;
  logic [3:0] fail_count;

  assign fit_failed = state == FINISH && outcome != FLAG_OK;
  assign fail_base = resume ? 4'd0 : fail_run;
  assign fail_count = fail_base == 4'd15 ? 4'd15 : fail_base + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      done <= state == FINISH;
      upd_valid <= state == FINISH && (outcome == FLAG_OK || outcome == FLAG_BORDER);
    end

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      fail_run <= '0;
      res_fail_run <= '0;
    end else begin
      if (fit_failed) begin
        fail_run <= fail_count;
        res_fail_run <= fail_count;
      end else if (state == FINISH) begin
        fail_run <= '0;
        res_fail_run <= '0;
      end else if (resume) begin
        fail_run <= '0;
      end
    end

  assign pause_req = cfg_fail_limit != 4'd0 && fail_run >= cfg_fail_limit;

endmodule
