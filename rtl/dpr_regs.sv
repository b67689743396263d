// Register file
module dpr_regs #(
  parameter int LANES = 16
) (
  input  logic               clk_reg,
  input  logic               reg_rst_n,
  input  logic               host_reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_irq,
  output logic               tmpl_en,
  output logic               tmpl_we,
  output logic [9:0]         tmpl_addr,
  output logic [7:0]         tmpl_wdata,
  input  logic [7:0]         tmpl_rdata,
  input  logic               clk_dac,
  input  logic               dac_rst_n,
  input  logic               host_dac_rst_n,
  input  logic               scan_mode,
  output logic               cfg_run,
  output logic               cfg_ref_en,
  output logic signed [17:0] cfg_a11,
  output logic signed [17:0] cfg_a12,
  output logic signed [17:0] cfg_a21,
  output logic signed [17:0] cfg_a22,
  output logic [15:0]        cfg_ref_x,
  output logic [15:0]        cfg_ref_y,
  output logic [7:0]         cfg_ref_pitch,
  output logic [15:0]        cfg_ref_dwell,
  output logic [15:0]        cfg_ref_settle,
  output logic [15:0]        cfg_ref_tail,
  output logic [31:0]        cfg_ref_interval,
  output logic [31:0]        cfg_fit_threshold,
  output logic [3:0]         cfg_fail_limit,
  output logic [5:0]         cfg_alpha,
  output logic [5:0]         cfg_beta,
  output logic               tmpl_host,
  output logic               resume,
  output logic               pred_load,
  output logic [47:0]        pred_pos_x,
  output logic [47:0]        pred_pos_y,
  output logic [47:0]        pred_rate_x,
  output logic [47:0]        pred_rate_y,
  input  logic               site_active,
  input  logic               scan_active,
  input  logic               scan_busy,
  input  logic               corr_busy,
  input  logic               corr_tmpl_busy,
  input  logic               paused,
  input  logic               underrun_event,
  input  logic               count_bad,
  input  logic               site_done,
  input  logic               site_aborted,
  input  logic               scan_done,
  input  logic               corr_done,
  input  logic               fit_done,
  input  logic [10:0]        sample_count,
  input  logic [31:0]        res_peak,
  input  logic [3:0]         res_lag_x,
  input  logic [3:0]         res_lag_y,
  input  logic [15:0]        res_sub_x,
  input  logic [15:0]        res_sub_y,
  input  logic [4:0]         res_flags,
  input  logic [3:0]         res_fail_run,
  input  logic [15:0]        surface_cycles,
  input  logic [47:0]        live_pos_x,
  input  logic [47:0]        live_pos_y,
  input  logic [47:0]        live_rate_x,
  input  logic [47:0]        live_rate_y
);

  // Register addresses
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_APPLY          = 8'h02;
  localparam logic [7:0] ADDR_STATUS         = 8'h03;
  localparam logic [7:0] ADDR_CLEAR          = 8'h04;
  localparam logic [7:0] ADDR_TMPL_ADDR      = 8'h08;
  localparam logic [7:0] ADDR_TMPL_DATA      = 8'h09;
  localparam logic [7:0] ADDR_WARP_A11       = 8'h10;
  localparam logic [7:0] ADDR_WARP_A12       = 8'h11;
  localparam logic [7:0] ADDR_WARP_A21       = 8'h12;
  localparam logic [7:0] ADDR_WARP_A22       = 8'h13;
  localparam logic [7:0] ADDR_REF_X          = 8'h14;
  localparam logic [7:0] ADDR_REF_Y          = 8'h15;
  localparam logic [7:0] ADDR_REF_PITCH      = 8'h16;
  localparam logic [7:0] ADDR_REF_DWELL      = 8'h17;
  localparam logic [7:0] ADDR_REF_SETTLE     = 8'h18;
  localparam logic [7:0] ADDR_REF_TAIL       = 8'h19;
  localparam logic [7:0] ADDR_REF_INTERVAL   = 8'h1A;
  localparam logic [7:0] ADDR_FIT_THRESHOLD  = 8'h1B;
  localparam logic [7:0] ADDR_FIT_CTRL       = 8'h1C;
  localparam logic [7:0] ADDR_PRED_X_LO      = 8'h20;
  localparam logic [7:0] ADDR_PRED_X_HI      = 8'h21;
  localparam logic [7:0] ADDR_PRED_Y_LO      = 8'h22;
  localparam logic [7:0] ADDR_PRED_Y_HI      = 8'h23;
  localparam logic [7:0] ADDR_RATE_X_LO      = 8'h24;
  localparam logic [7:0] ADDR_RATE_X_HI      = 8'h25;
  localparam logic [7:0] ADDR_RATE_Y_LO      = 8'h26;
  localparam logic [7:0] ADDR_RATE_Y_HI      = 8'h27;
  localparam logic [7:0] ADDR_LIVE_X_LO      = 8'h30;
  localparam logic [7:0] ADDR_LIVE_X_HI      = 8'h31;
  localparam logic [7:0] ADDR_LIVE_Y_LO      = 8'h32;
  localparam logic [7:0] ADDR_LIVE_Y_HI      = 8'h33;
  localparam logic [7:0] ADDR_LIVE_RATE_X_LO = 8'h34;
  localparam logic [7:0] ADDR_LIVE_RATE_X_HI = 8'h35;
  localparam logic [7:0] ADDR_LIVE_RATE_Y_LO = 8'h36;
  localparam logic [7:0] ADDR_LIVE_RATE_Y_HI = 8'h37;
  localparam logic [7:0] ADDR_UNDERRUNS      = 8'h40;
  localparam logic [7:0] ADDR_SAMPLE_COUNT   = 8'h41;
  localparam logic [7:0] ADDR_FIT_PEAK       = 8'h42;
  localparam logic [7:0] ADDR_FIT_LAG        = 8'h43;
  localparam logic [7:0] ADDR_FIT_SUB        = 8'h44;
  localparam logic [7:0] ADDR_FIT_RESULT     = 8'h45;
  localparam logic [7:0] ADDR_SURFACE_CYCLES = 8'h46;
  localparam logic [7:0] ADDR_COUNTS         = 8'h47;

  localparam logic [31:0] ID_VALUE = {16'h4450, 8'd1, 8'(LANES)};

  // Status bit positions
  localparam int STATUS_UNDERRUN = 8;
  localparam int STATUS_SAMPLE_BAD = 9;
  localparam int STATUS_FIT_FAILED = 10;
  localparam int STATUS_TEMPLATE_REFUSED = 11;
  localparam int STATUS_SITE_ABORTED = 12;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PLAYER,
    STATE_TEMPLATE,
    STATE_TEMPLATE_READ,
    STATE_ACK
  } state_t;

  // Host side, clk_reg
  logic               req_q;
  logic               request_seen;
  logic               we_q;
  logic [7:0]         addr_q;
  logic [31:0]        wdata_q;
  state_t             state;
  logic               access_start;
  logic               host_write;
  logic               player_address;
  logic [31:0]        host_rdata;
  logic               gclk_reg;
  logic               shadow_reset_seen_n;
  logic               shadow_rst_n;
  logic               port_clock;
  logic               access_clock;
  logic               access_enable;
  logic [3:0]         ctrl;
  logic [9:0]         template_address;
  logic signed [17:0] shadow_a11;
  logic signed [17:0] shadow_a12;
  logic signed [17:0] shadow_a21;
  logic signed [17:0] shadow_a22;
  logic [15:0]        shadow_ref_x;
  logic [15:0]        shadow_ref_y;
  logic [7:0]         shadow_ref_pitch;
  logic [15:0]        shadow_ref_dwell;
  logic [15:0]        shadow_ref_settle;
  logic [15:0]        shadow_ref_tail;
  logic [31:0]        shadow_ref_interval;
  logic [31:0]        shadow_fit_threshold;
  logic [3:0]         shadow_fail_limit;
  logic [5:0]         shadow_alpha;
  logic [5:0]         shadow_beta;
  logic               player_issued;
  logic               player_toggle;
  logic               player_done_seen;
  logic               player_complete;
  logic [7:0]         held_addr;
  logic               held_we;
  logic [31:0]        held_wdata;
  logic               template_request;
  logic               template_grant_seen;
  logic               template_answer_seen;
  logic               template_owned;
  logic               template_refuse;
  logic               template_go;
  logic               template_refused;
  logic               paused_seen;

  // Player side, clk_dac
  logic               player_request_seen;
  logic               player_ack;
  logic               player_event;
  logic [31:0]        player_rdata;
  logic [31:0]        player_read_value;
  logic               config_clock;
  logic               event_clock;
  logic               event_enable;
  logic               snapshot_clock;
  logic               read_clock;
  logic               apply_config;
  logic               take_snapshot;
  logic               clear_write;
  logic [15:0]        snapshot_pos_x_high;
  logic [47:0]        snapshot_pos_y;
  logic [47:0]        snapshot_rate_x;
  logic [47:0]        snapshot_rate_y;
  logic               template_request_seen;
  logic               template_request_held;
  logic               template_answer_pending;
  logic               template_answer;
  logic               template_grant;
  logic               template_busy;
  logic               template_busy_seen;
  logic               sticky_underrun;
  logic               sticky_sample_bad;
  logic               sticky_fit_failed;
  logic               sticky_site_aborted;
  logic               fit_done_delayed;
  logic [15:0]        underruns;
  logic [7:0]         sites_ended;
  logic [7:0]         scans_ended;
  logic [7:0]         correlations_ended;
  logic [7:0]         fits_ended;
  logic [31:0]        status_value;

  // Register the host port
  // The access registers open one cycle after req_q, so that no port drives a
  // gate enable, and request_seen marks the cycles in which they hold the
  // access. The host holds the access until reg_ack, so nothing is lost.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      req_q <= reg_req;
      request_seen <= req_q;
    end
  end

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_port_gate (
    .clk         (clk_reg),
    .enable      (req_q || !reg_rst_n),
    .test_enable (scan_mode),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      we_q <= 1'b0;
      addr_q <= 8'd0;
      wdata_q <= 32'd0;
    end else begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Decode the access
  assign access_start = (state == STATE_IDLE) & request_seen;
  assign host_write = access_start & we_q;

  always_comb begin
    player_address = 1'b0;
    if (addr_q == ADDR_APPLY || addr_q == ADDR_STATUS || addr_q == ADDR_CLEAR) begin
      player_address = 1'b1;
    end
    if (addr_q >= ADDR_LIVE_X_LO && addr_q <= ADDR_LIVE_RATE_Y_HI) begin
      player_address = 1'b1;
    end
    if (addr_q >= ADDR_UNDERRUNS && addr_q <= ADDR_COUNTS) begin
      player_address = 1'b1;
    end
  end

  // Gate the access registers
  // They change only while a request is seen or an access runs.
  assign access_enable = request_seen || (state != STATE_IDLE);

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_access_gate (
    .clk         (clk_reg),
    .enable      (access_enable || !reg_rst_n || !host_reg_rst_n),
    .test_enable (scan_mode),
    .gclk        (access_clock)
  );

  // Sequence the access
  always_ff @(posedge access_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= STATE_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            if (addr_q == ADDR_TMPL_DATA) begin
              state <= STATE_TEMPLATE;
            end else if (player_address) begin
              state <= STATE_PLAYER;
            end else begin
              state <= STATE_ACK;
              reg_ack <= 1'b1;
              reg_rdata <= we_q ? 32'd0 : host_rdata;
            end
          end
        end
        STATE_PLAYER: begin
          if (player_complete) begin
            state <= STATE_ACK;
            reg_ack <= 1'b1;
            reg_rdata <= player_rdata;
            if (held_addr == ADDR_STATUS && !held_we) begin
              reg_rdata[STATUS_TEMPLATE_REFUSED] <= template_refused;
            end
          end
        end
        STATE_TEMPLATE: begin
          if (template_refuse || (template_go && we_q)) begin
            state <= STATE_ACK;
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
          end else if (template_go) begin
            state <= STATE_TEMPLATE_READ;
          end
        end
        STATE_TEMPLATE_READ: begin
          state <= STATE_ACK;
          reg_ack <= 1'b1;
          reg_rdata <= {24'd0, tmpl_rdata};
        end
        STATE_ACK: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // Write the control registers
  always_ff @(posedge access_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ctrl <= 4'd0;
      template_address <= 10'd0;
    end else begin
      if (host_write && addr_q == ADDR_CTRL) begin
        ctrl <= wdata_q[3:0];
      end
      if (host_write && addr_q == ADDR_TMPL_ADDR) begin
        template_address <= wdata_q[9:0];
      end else if (template_refuse || template_go) begin
        template_address <= template_address + 10'd1;
      end
    end
  end

  // Delay the shadow reset
  // The player side sees a host reset only through its own synchronizer and
  // may copy the shadows for up to six clk_dac cycles after rst_reg_n falls.
  // The shadows are therefore cleared at the third clk_reg edge, at least
  // 100 ns later, so that an APPLY cut by the reset lands whole or not at all.
  // The OR keeps the release in step with reg_rst_n.
  dpr_sync #(
    .STAGES (3)
  ) u_shadow_reset_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (shadow_reset_seen_n)
  );

  assign shadow_rst_n = reg_rst_n | (shadow_reset_seen_n & ~scan_mode);

  // Gate the shadow registers
  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_reg_gate (
    .clk         (clk_reg),
    .enable      (host_write || !reg_rst_n),
    .test_enable (scan_mode),
    .gclk        (gclk_reg)
  );

  // Write the configuration shadows
  always_ff @(posedge gclk_reg or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      shadow_a11 <= 18'sh04000;
      shadow_a12 <= 18'sh00000;
      shadow_a21 <= 18'sh00000;
      shadow_a22 <= 18'sh04000;
      shadow_ref_x <= 16'h8000;
      shadow_ref_y <= 16'h8000;
      shadow_ref_pitch <= 8'd1;
      shadow_ref_dwell <= 16'd2;
      shadow_ref_settle <= 16'd16;
      shadow_ref_tail <= 16'd16;
      shadow_ref_interval <= 32'hFFFF_FFFF;
      shadow_fit_threshold <= 32'd0;
      shadow_fail_limit <= 4'd0;
      shadow_alpha <= 6'd0;
      shadow_beta <= 6'd0;
      pred_pos_x <= 48'd0;
      pred_pos_y <= 48'd0;
      pred_rate_x <= 48'd0;
      pred_rate_y <= 48'd0;
    end else if (host_write) begin
      case (addr_q)
        ADDR_WARP_A11: shadow_a11 <= wdata_q[17:0];
        ADDR_WARP_A12: shadow_a12 <= wdata_q[17:0];
        ADDR_WARP_A21: shadow_a21 <= wdata_q[17:0];
        ADDR_WARP_A22: shadow_a22 <= wdata_q[17:0];
        ADDR_REF_X: shadow_ref_x <= wdata_q[15:0];
        ADDR_REF_Y: shadow_ref_y <= wdata_q[15:0];
        ADDR_REF_PITCH: shadow_ref_pitch <= wdata_q[7:0];
        ADDR_REF_DWELL: shadow_ref_dwell <= wdata_q[15:0];
        ADDR_REF_SETTLE: shadow_ref_settle <= wdata_q[15:0];
        ADDR_REF_TAIL: shadow_ref_tail <= wdata_q[15:0];
        ADDR_REF_INTERVAL: shadow_ref_interval <= wdata_q;
        ADDR_FIT_THRESHOLD: shadow_fit_threshold <= wdata_q;
        ADDR_FIT_CTRL: begin
          shadow_fail_limit <= wdata_q[3:0];
          shadow_alpha <= wdata_q[13:8];
          shadow_beta <= wdata_q[21:16];
        end
        ADDR_PRED_X_LO: pred_pos_x[31:0] <= wdata_q;
        ADDR_PRED_X_HI: pred_pos_x[47:32] <= wdata_q[15:0];
        ADDR_PRED_Y_LO: pred_pos_y[31:0] <= wdata_q;
        ADDR_PRED_Y_HI: pred_pos_y[47:32] <= wdata_q[15:0];
        ADDR_RATE_X_LO: pred_rate_x[31:0] <= wdata_q;
        ADDR_RATE_X_HI: pred_rate_x[47:32] <= wdata_q[15:0];
        ADDR_RATE_Y_LO: pred_rate_y[31:0] <= wdata_q;
        ADDR_RATE_Y_HI: pred_rate_y[47:32] <= wdata_q[15:0];
        default: ;
      endcase
    end
  end

  // Read the host registers
  always_comb begin
    host_rdata = 32'd0;
    case (addr_q)
      ADDR_ID: host_rdata = ID_VALUE;
      ADDR_CTRL: host_rdata = {28'd0, ctrl};
      ADDR_TMPL_ADDR: host_rdata = {22'd0, template_address};
      ADDR_WARP_A11: host_rdata = {14'd0, shadow_a11};
      ADDR_WARP_A12: host_rdata = {14'd0, shadow_a12};
      ADDR_WARP_A21: host_rdata = {14'd0, shadow_a21};
      ADDR_WARP_A22: host_rdata = {14'd0, shadow_a22};
      ADDR_REF_X: host_rdata = {16'd0, shadow_ref_x};
      ADDR_REF_Y: host_rdata = {16'd0, shadow_ref_y};
      ADDR_REF_PITCH: host_rdata = {24'd0, shadow_ref_pitch};
      ADDR_REF_DWELL: host_rdata = {16'd0, shadow_ref_dwell};
      ADDR_REF_SETTLE: host_rdata = {16'd0, shadow_ref_settle};
      ADDR_REF_TAIL: host_rdata = {16'd0, shadow_ref_tail};
      ADDR_REF_INTERVAL: host_rdata = shadow_ref_interval;
      ADDR_FIT_THRESHOLD: host_rdata = shadow_fit_threshold;
      ADDR_FIT_CTRL: host_rdata = {10'd0, shadow_beta, 2'd0, shadow_alpha, 4'd0, shadow_fail_limit};
      ADDR_PRED_X_LO: host_rdata = pred_pos_x[31:0];
      ADDR_PRED_X_HI: host_rdata = {16'd0, pred_pos_x[47:32]};
      ADDR_PRED_Y_LO: host_rdata = pred_pos_y[31:0];
      ADDR_PRED_Y_HI: host_rdata = {16'd0, pred_pos_y[47:32]};
      ADDR_RATE_X_LO: host_rdata = pred_rate_x[31:0];
      ADDR_RATE_X_HI: host_rdata = {16'd0, pred_rate_x[47:32]};
      ADDR_RATE_Y_LO: host_rdata = pred_rate_y[31:0];
      ADDR_RATE_Y_HI: host_rdata = {16'd0, pred_rate_y[47:32]};
      default: host_rdata = 32'd0;
    endcase
  end

  // Issue player accesses
  // The issue state is cleared by either domain's reset while the access
  // itself stays pending, so an access cut by a player reset is sent again.
  always_ff @(posedge access_clock or negedge host_reg_rst_n) begin
    if (!host_reg_rst_n) begin
      player_issued <= 1'b0;
      player_toggle <= 1'b0;
    end else if (state == STATE_PLAYER) begin
      if (!player_issued) begin
        player_issued <= 1'b1;
        player_toggle <= ~player_toggle;
      end else if (player_complete) begin
        player_issued <= 1'b0;
      end
    end
  end

  // Hold the access for the player
  // No reset, because the player side may still decode it for a few cycles
  // after a host reset, and it is rewritten before every use.
  always_ff @(posedge access_clock) begin
    if (state == STATE_PLAYER && !player_issued) begin
      held_addr <= addr_q;
      held_we <= we_q;
      held_wdata <= wdata_q;
    end
  end

  dpr_sync #(
    .STAGES (3)
  ) u_player_done_sync (
    .clk   (clk_reg),
    .rst_n (host_reg_rst_n),
    .d     (player_ack),
    .q     (player_done_seen)
  );

  assign player_complete = player_issued & (player_done_seen == player_toggle);

  // Request the template
  // A new request waits until the last grant and answer have fallen, so that a
  // grant seen later always belongs to the current request.
  always_ff @(posedge clk_reg or negedge host_reg_rst_n) begin
    if (!host_reg_rst_n) begin
      template_request <= 1'b0;
    end else if (!ctrl[2]) begin
      template_request <= 1'b0;
    end else if (!template_grant_seen && !template_answer_seen) begin
      template_request <= 1'b1;
    end
  end

  dpr_sync #(
    .STAGES (3)
  ) u_template_grant_sync (
    .clk   (clk_reg),
    .rst_n (host_reg_rst_n),
    .d     (template_grant),
    .q     (template_grant_seen)
  );

  dpr_sync #(
    .STAGES (3)
  ) u_template_answer_sync (
    .clk   (clk_reg),
    .rst_n (host_reg_rst_n),
    .d     (template_answer),
    .q     (template_answer_seen)
  );

  // Accept or refuse template data
  // An access waits while the request is on its way, and is refused once the
  // player has answered without a grant.
  assign template_owned = ctrl[2] & template_request & template_grant_seen;
  assign template_refuse = (state == STATE_TEMPLATE) & (~ctrl[2] | (template_request & template_answer_seen & ~template_grant_seen));
  assign template_go = (state == STATE_TEMPLATE) & template_owned;

  assign tmpl_en = template_go;
  assign tmpl_we = template_go & we_q;
  assign tmpl_addr = template_address;
  assign tmpl_wdata = wdata_q[7:0];

  // Keep the refused flag
  always_ff @(posedge access_clock or negedge host_reg_rst_n) begin
    if (!host_reg_rst_n) begin
      template_refused <= 1'b0;
    end else if (template_refuse) begin
      template_refused <= 1'b1;
    end else if (state == STATE_PLAYER && player_complete && held_we && held_addr == ADDR_CLEAR && held_wdata[STATUS_TEMPLATE_REFUSED]) begin
      template_refused <= 1'b0;
    end
  end

  // Register the pause level before it crosses
  // paused is decoded from the sequencer's state and can glitch, so it must
  // leave clk_dac from a flop.
  logic paused_level;

  always_ff @(posedge clk_dac or negedge host_dac_rst_n) begin
    if (!host_dac_rst_n) begin
      paused_level <= 1'b0;
    end else begin
      paused_level <= paused;
    end
  end

  // Raise the interrupt
  dpr_sync u_paused_sync (
    .clk   (clk_reg),
    .rst_n (host_reg_rst_n),
    .d     (paused_level),
    .q     (paused_seen)
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= ctrl[3] & paused_seen;
    end
  end

  // Pass run and reference enable
  dpr_sync u_run_sync (
    .clk   (clk_dac),
    .rst_n (host_dac_rst_n),
    .d     (ctrl[0]),
    .q     (cfg_run)
  );

  dpr_sync u_ref_en_sync (
    .clk   (clk_dac),
    .rst_n (host_dac_rst_n),
    .d     (ctrl[1]),
    .q     (cfg_ref_en)
  );

  // Take player accesses
  dpr_sync #(
    .STAGES (3)
  ) u_player_request_sync (
    .clk   (clk_dac),
    .rst_n (host_dac_rst_n),
    .d     (player_toggle),
    .q     (player_request_seen)
  );

  always_ff @(posedge clk_dac or negedge host_dac_rst_n) begin
    if (!host_dac_rst_n) begin
      player_ack <= 1'b0;
    end else begin
      player_ack <= player_request_seen;
    end
  end

  assign player_event = player_request_seen ^ player_ack;
  assign apply_config = player_event & held_we & (held_addr == ADDR_APPLY) & held_wdata[0];
  assign take_snapshot = player_event & ~held_we & (held_addr == ADDR_LIVE_X_LO);
  assign clear_write = player_event & held_we & (held_addr == ADDR_CLEAR);

  // Copy the shadows on apply
  // The copy waits one cycle so that it lands in the same cycle as pred_load.
  // The new matrix and the new drift offset then reach the warp's stages on
  // the same output sample. The shadows stay held until the host sees reg_ack,
  // which is at least a clk_reg cycle after player_ack.
  // A host reset between the event and the copy cancels the copy, because it
  // also clears the shadows; it therefore takes the handshake's reset.
  logic apply_config_delayed;

  always_ff @(posedge clk_dac or negedge host_dac_rst_n) begin
    if (!host_dac_rst_n) begin
      apply_config_delayed <= 1'b0;
    end else begin
      apply_config_delayed <= apply_config;
    end
  end

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_config_gate (
    .clk         (clk_dac),
    .enable      (apply_config_delayed || !dac_rst_n),
    .test_enable (scan_mode),
    .gclk        (config_clock)
  );

  always_ff @(posedge config_clock or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      cfg_a11 <= 18'sh04000;
      cfg_a12 <= 18'sh00000;
      cfg_a21 <= 18'sh00000;
      cfg_a22 <= 18'sh04000;
      cfg_ref_x <= 16'h8000;
      cfg_ref_y <= 16'h8000;
      cfg_ref_pitch <= 8'd1;
      cfg_ref_dwell <= 16'd2;
      cfg_ref_settle <= 16'd16;
      cfg_ref_tail <= 16'd16;
      cfg_ref_interval <= 32'hFFFF_FFFF;
      cfg_fit_threshold <= 32'd0;
      cfg_fail_limit <= 4'd0;
      cfg_alpha <= 6'd0;
      cfg_beta <= 6'd0;
    end else begin
      cfg_a11 <= shadow_a11;
      cfg_a12 <= shadow_a12;
      cfg_a21 <= shadow_a21;
      cfg_a22 <= shadow_a22;
      cfg_ref_x <= shadow_ref_x;
      cfg_ref_y <= shadow_ref_y;
      cfg_ref_pitch <= shadow_ref_pitch;
      cfg_ref_dwell <= shadow_ref_dwell;
      cfg_ref_settle <= shadow_ref_settle;
      cfg_ref_tail <= shadow_ref_tail;
      cfg_ref_interval <= shadow_ref_interval;
      cfg_fit_threshold <= shadow_fit_threshold;
      cfg_fail_limit <= shadow_fail_limit;
      cfg_alpha <= shadow_alpha;
      cfg_beta <= shadow_beta;
    end
  end

  // Send the player pulses
  always_ff @(posedge clk_dac or negedge host_dac_rst_n) begin
    if (!host_dac_rst_n) begin
      pred_load <= 1'b0;
      resume <= 1'b0;
    end else begin
      pred_load <= player_event & held_we & (held_addr == ADDR_APPLY) & held_wdata[1];
      resume <= clear_write & held_wdata[0];
    end
  end

  // Snapshot the live predictor state
  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_snapshot_gate (
    .clk         (clk_dac),
    .enable      (take_snapshot || !dac_rst_n),
    .test_enable (scan_mode),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      snapshot_pos_x_high <= 16'd0;
      snapshot_pos_y <= 48'd0;
      snapshot_rate_x <= 48'd0;
      snapshot_rate_y <= 48'd0;
    end else begin
      snapshot_pos_x_high <= live_pos_x[47:32];
      snapshot_pos_y <= live_pos_y;
      snapshot_rate_x <= live_rate_x;
      snapshot_rate_y <= live_rate_y;
    end
  end

  // Read the player registers
  assign status_value = {19'd0, sticky_site_aborted, 1'b0, sticky_fit_failed, sticky_sample_bad, sticky_underrun,
                         3'd0, paused, template_grant, corr_busy, scan_active, site_active};

  always_comb begin
    player_read_value = 32'd0;
    case (held_addr)
      ADDR_STATUS: player_read_value = status_value;
      ADDR_LIVE_X_LO: player_read_value = live_pos_x[31:0];
      ADDR_LIVE_X_HI: player_read_value = {16'd0, snapshot_pos_x_high};
      ADDR_LIVE_Y_LO: player_read_value = snapshot_pos_y[31:0];
      ADDR_LIVE_Y_HI: player_read_value = {16'd0, snapshot_pos_y[47:32]};
      ADDR_LIVE_RATE_X_LO: player_read_value = snapshot_rate_x[31:0];
      ADDR_LIVE_RATE_X_HI: player_read_value = {16'd0, snapshot_rate_x[47:32]};
      ADDR_LIVE_RATE_Y_LO: player_read_value = snapshot_rate_y[31:0];
      ADDR_LIVE_RATE_Y_HI: player_read_value = {16'd0, snapshot_rate_y[47:32]};
      ADDR_UNDERRUNS: player_read_value = {16'd0, underruns};
      ADDR_SAMPLE_COUNT: player_read_value = {21'd0, sample_count};
      ADDR_FIT_PEAK: player_read_value = res_peak;
      ADDR_FIT_LAG: player_read_value = {20'd0, res_lag_y, 4'd0, res_lag_x};
      ADDR_FIT_SUB: player_read_value = {res_sub_y, res_sub_x};
      ADDR_FIT_RESULT: player_read_value = {20'd0, res_fail_run, 3'd0, res_flags};
      ADDR_SURFACE_CYCLES: player_read_value = {16'd0, surface_cycles};
      ADDR_COUNTS: player_read_value = {fits_ended, correlations_ended, scans_ended, sites_ended};
      default: player_read_value = 32'd0;
    endcase
  end

  // Answer player accesses
  // No reset, because the host side learns of a player reset only a few
  // clk_reg cycles later and may take the answer until then.
  dpr_clock_gate u_read_gate (
    .clk         (clk_dac),
    .enable      (player_event),
    .test_enable (scan_mode),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    player_rdata <= held_we ? 32'd0 : player_read_value;
  end

  // Gate the status and event counters
  always_ff @(posedge clk_dac or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      fit_done_delayed <= 1'b0;
    end else begin
      fit_done_delayed <= fit_done;
    end
  end

  assign event_enable = underrun_event || count_bad || site_done || site_aborted || scan_done || corr_done || fit_done
                        || fit_done_delayed || player_event;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_event_gate (
    .clk         (clk_dac),
    .enable      (event_enable || !dac_rst_n),
    .test_enable (scan_mode),
    .gclk        (event_clock)
  );

  // Keep the sticky status
  // A new event in the cycle of a clear wins, so the bit stays set.
  always_ff @(posedge event_clock or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      sticky_underrun <= 1'b0;
      sticky_sample_bad <= 1'b0;
      sticky_fit_failed <= 1'b0;
      sticky_site_aborted <= 1'b0;
    end else begin
      if (underrun_event) begin
        sticky_underrun <= 1'b1;
      end else if (clear_write && held_wdata[STATUS_UNDERRUN]) begin
        sticky_underrun <= 1'b0;
      end
      if (count_bad) begin
        sticky_sample_bad <= 1'b1;
      end else if (clear_write && held_wdata[STATUS_SAMPLE_BAD]) begin
        sticky_sample_bad <= 1'b0;
      end
      if (fit_done_delayed && !res_flags[0]) begin
        sticky_fit_failed <= 1'b1;
      end else if (clear_write && held_wdata[STATUS_FIT_FAILED]) begin
        sticky_fit_failed <= 1'b0;
      end
      if (site_aborted) begin
        sticky_site_aborted <= 1'b1;
      end else if (clear_write && held_wdata[STATUS_SITE_ABORTED]) begin
        sticky_site_aborted <= 1'b0;
      end
    end
  end

  // Count player events
  always_ff @(posedge event_clock or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      underruns <= 16'd0;
      sites_ended <= 8'd0;
      scans_ended <= 8'd0;
      correlations_ended <= 8'd0;
      fits_ended <= 8'd0;
    end else begin
      if (underrun_event && underruns != 16'hFFFF) begin
        underruns <= underruns + 16'd1;
      end
      if (site_done) begin
        sites_ended <= sites_ended + 8'd1;
      end
      if (scan_done) begin
        scans_ended <= scans_ended + 8'd1;
      end
      if (corr_done) begin
        correlations_ended <= correlations_ended + 8'd1;
      end
      if (fit_done) begin
        fits_ended <= fits_ended + 8'd1;
      end
    end
  end

  // Grant the template
  // The grant needs the request and an idle correlator for two cycles, so that
  // a scan started in the cycle the request arrives is always seen first.
  dpr_sync #(
    .STAGES (3)
  ) u_template_request_sync (
    .clk   (clk_dac),
    .rst_n (host_dac_rst_n),
    .d     (template_request),
    .q     (template_request_seen)
  );

  assign template_busy = scan_busy | corr_tmpl_busy;

  always_ff @(posedge clk_dac or negedge host_dac_rst_n) begin
    if (!host_dac_rst_n) begin
      template_request_held <= 1'b0;
      template_busy_seen <= 1'b0;
      template_grant <= 1'b0;
      template_answer_pending <= 1'b0;
      template_answer <= 1'b0;
    end else begin
      template_request_held <= template_request_seen;
      template_busy_seen <= template_busy;
      if (!template_request_seen) begin
        template_grant <= 1'b0;
        template_answer_pending <= 1'b0;
        template_answer <= 1'b0;
      end else begin
        if (template_request_held && !template_busy && !template_busy_seen) begin
          template_grant <= 1'b1;
        end
        template_answer_pending <= template_request_held;
        template_answer <= template_answer_pending;
      end
    end
  end

  assign tmpl_host = template_request_seen | template_grant;

endmodule
