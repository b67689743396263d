// Dwell sequencer
module dpr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        cap_rst_n,
  input  logic        scan_mode,

  output logic        bank0_en,
  output logic [8:0]  bank0_addr,
  input  logic [63:0] bank0_rdata,
  output logic        bank1_en,
  output logic [8:0]  bank1_addr,
  input  logic [63:0] bank1_rdata,
  input  logic [1:0]  bank_ready,
  output logic [1:0]  bank_release,

  input  logic        cfg_run,
  input  logic        cfg_ref_en,
  input  logic [15:0] cfg_ref_x,
  input  logic [15:0] cfg_ref_y,
  input  logic [7:0]  cfg_ref_pitch,
  input  logic [15:0] cfg_ref_dwell,
  input  logic [15:0] cfg_ref_settle,
  input  logic [15:0] cfg_ref_tail,
  input  logic [31:0] cfg_ref_interval,

  input  logic        phase_zero,
  output logic        site_active,

  output logic [15:0] out_x,
  output logic [15:0] out_y,
  output logic        out_blank,
  output logic        out_strobe,
  output logic        out_active,

  output logic        cap_arm,
  output logic        cap_end,
  input  logic        cap_done,
  input  logic [10:0] cap_count,
  input  logic        corr_busy,
  input  logic        tmpl_host,
  output logic        corr_start,
  output logic        count_bad,
  output logic        scan_busy,
  output logic        scan_active,

  input  logic        pause_req,
  input  logic        resume,
  output logic        paused,

  output logic        underrun_event,
  output logic        site_done,
  output logic        site_aborted,
  output logic        scan_done,
  output logic [10:0] sample_count
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PLAY,
    PAUSE,
    SCAN
  } state_t;

  typedef enum logic [1:0] {
    SETTLE,
    RASTER,
    TAIL,
    RETURN
  } scan_phase_t;

  localparam logic [10:0] FULL_SCAN = 11'd1600;

  state_t      state;
  state_t      state_next;
  scan_phase_t scan_phase;

  // Read side state
  logic [9:0]  read_ptr;
  logic [9:0]  read_ptr_next;
  logic        read_valid;
  logic        read_wanted;
  logic        read_enable;
  logic [63:0] read_word;
  logic [1:0]  bank_done;
  logic [1:0]  bank_usable;
  logic [1:0]  release_now;
  logic        loaded;

  // Current dwell
  logic [15:0] dwell_count;
  logic [15:0] dwell_x;
  logic [15:0] dwell_y;
  logic        dwell_blank;
  logic        dwell_last;
  logic        dwell_ref_ok;
  logic        dwell_bank;
  logic        dwell_bank_end;
  logic        dwell_first;
  logic        dwell_scanned;
  logic        dwell_held;

  // Play decisions
  logic        start;
  logic        play_cycle;
  logic        count_last;
  logic        count_near;
  logic        dwell_end;
  logic        site_end;
  logic        site_abort;
  logic        aborting;
  logic        abort_end;
  logic        site_stop;
  logic        boundary;
  logic        pause_hit;
  logic        resume_block;
  logic        load;
  logic        underrun;
  logic        enter_pause;

  // Reference scan
  logic        scan_due;
  logic        scan_defer;
  logic        scan_want;
  logic        scan_go;
  logic        hold_pause;
  logic        scan_cycle;
  logic        scan_step_end;
  logic        raster_end;
  logic        tail_end;
  logic        scan_end;
  logic [15:0] scan_count;
  logic [5:0]  scan_column;
  logic [5:0]  scan_row;
  logic [15:0] scan_x;
  logic [15:0] scan_y;
  logic        scan_blank;
  logic        scan_strobe;
  logic [15:0] pitch;
  logic [15:0] raster_start_x;
  logic [15:0] raster_start_y;
  logic [15:0] raster_dwell;
  logic        settle_on;
  logic [31:0] ref_tick;
  logic        interval_hit;

  // Capture and correlation hand-off
  logic        cap_wait;
  logic        done_seen;

  logic        gclk;
  logic        datapath_enable;

  // Gate the dwell datapath
  assign datapath_enable = site_active || out_active || done_seen;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable || !rst_n || !link_rst_n),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // Bank availability
  assign bank_usable = bank_ready & ~bank_done;

  // Start a site on drift phase zero
  assign start = (state == IDLE) && cfg_run && bank_usable[read_ptr[9]] && phase_zero;
  assign site_active = (state != IDLE) || start;

  // Insert a due scan before a ref_ok dwell
  // The scan's place is a dwell boundary, so a pause that holds there wins.
  // The dwell then waits in its registers and the scan stays due.
  assign scan_defer = corr_busy || tmpl_host || scan_busy;
  assign scan_want = (state == PLAY) && dwell_first && !dwell_scanned && dwell_ref_ok && scan_due && cfg_ref_en
                     && !scan_defer && !aborting;
  assign hold_pause = scan_want && pause_hit;
  assign scan_go = scan_want && !pause_hit;

  // Dwell boundary decisions
  assign play_cycle = (state == PLAY) && !scan_want;
  assign count_last = (dwell_count <= 16'd1);
  assign count_near = (dwell_count <= 16'd2);
  assign dwell_end = play_cycle && count_last;
  assign site_end = dwell_end && dwell_last;
  assign boundary = ((dwell_end && !dwell_last) || (state == WAIT)) && !aborting;
  assign pause_hit = pause_req && !resume_block;
  assign load = boundary && !pause_hit && read_valid;
  assign enter_pause = boundary && pause_hit;
  assign underrun = dwell_end && !dwell_last && !pause_hit && !read_valid && !aborting;

  // End the site after a pattern link reset
  // The dwell or scan under way finishes first, and an underrun or a pause ends
  // at once. The link reset has cleared the read pointer to bank 0, address 0,
  // and no dwell loads after it, so the next site starts there.
  assign aborting = site_abort || !link_rst_n;
  assign abort_end = aborting && (dwell_end || (state == WAIT) || (state == PAUSE) || ((state == SCAN) && scan_end));
  assign site_stop = site_end || abort_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_abort <= 1'b0;
    end else begin
      site_abort <= (state != IDLE) && !site_stop && aborting;
    end
  end

  // Scan progress
  assign scan_cycle = scan_go || (state == SCAN);
  assign scan_step_end = (scan_count <= 16'd1);
  assign raster_end = (scan_phase == RASTER) && (scan_column == 6'd39) && (scan_row == 6'd39);
  assign tail_end = scan_cycle && scan_step_end && ((scan_phase == TAIL) || (raster_end && (cfg_ref_tail == 16'd0)));
  assign scan_end = settle_on ? (scan_cycle && scan_step_end && (scan_phase == RETURN)) : tail_end;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (aborting) begin
          state_next = IDLE;
        end else if (enter_pause) begin
          state_next = PAUSE;
        end else if (load) begin
          state_next = PLAY;
        end
      end
      PLAY: begin
        if (scan_go) begin
          state_next = SCAN;
        end else if (hold_pause) begin
          state_next = PAUSE;
        end else if (site_stop) begin
          state_next = IDLE;
        end else if (enter_pause) begin
          state_next = PAUSE;
        end else if (underrun) begin
          state_next = WAIT;
        end
      end
      PAUSE: begin
        if (aborting) begin
          state_next = IDLE;
        end else if (resume && dwell_held) begin
          state_next = PLAY;
        end else if (resume) begin
          state_next = WAIT;
        end
      end
      SCAN: begin
        if (abort_end) begin
          state_next = IDLE;
        end else if (scan_end) begin
          state_next = PLAY;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Read data is valid only in its arrival cycle and the count loads from it directly,
  // so no read data may reach an address or enable. The next address is read_ptr, or
  // read_ptr plus one when a dwell loads at this edge, since that dwell may last one
  // cycle. Reads are speculative: read_valid marks data for read_ptr, the rest is dropped.
  assign read_ptr_next = load ? read_ptr + 10'd1 : ((site_stop && (read_ptr[8:0] != 9'd0)) ? {~read_ptr[9], 9'd0} : read_ptr);

  // Read when the next dwell may be needed at the following edge
  always_comb begin
    read_wanted = 1'b0;
    if (load || (state_next == WAIT)) begin
      read_wanted = 1'b1;
    end else if ((state_next == PLAY) && !dwell_last) begin
      read_wanted = play_cycle ? count_near : count_last;
    end
  end

  assign read_enable = read_wanted && bank_usable[read_ptr_next[9]];
  assign bank0_en = read_enable && !read_ptr_next[9];
  assign bank1_en = read_enable && read_ptr_next[9];
  assign bank0_addr = read_ptr_next[8:0];
  assign bank1_addr = read_ptr_next[8:0];

  always_ff @(posedge gclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_ptr <= 10'd0;
      read_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_valid <= read_enable;
    end
  end

  // Release a bank after its last dwell
  assign release_now[0] = loaded && (dwell_last || dwell_bank_end) && !dwell_bank;
  assign release_now[1] = loaded && (dwell_last || dwell_bank_end) && dwell_bank;

  always_ff @(posedge gclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      bank_release <= 2'b00;
    end else begin
      bank_release <= release_now;
    end
  end

  // Hold a released bank until the refill takes it back
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      bank_done <= 2'b00;
    end else begin
      bank_done <= release_now | (bank_done & bank_ready);
    end
  end

  // Load the dwell from read data in its arrival cycle
  assign read_word = read_ptr[9] ? bank1_rdata : bank0_rdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= 16'd0;
      dwell_blank <= 1'b1;
      dwell_last <= 1'b0;
      dwell_ref_ok <= 1'b0;
      dwell_bank <= 1'b0;
      dwell_bank_end <= 1'b0;
    end else if (load) begin
      dwell_count <= read_word[47:32];
      dwell_blank <= read_word[48];
      dwell_last <= read_word[49];
      dwell_ref_ok <= read_word[50];
      dwell_bank <= read_ptr[9];
      dwell_bank_end <= (read_ptr[8:0] == 9'd511);
    end else if (play_cycle && !count_last) begin
      dwell_count <= dwell_count - 16'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      dwell_x <= read_word[15:0];
      dwell_y <= read_word[31:16];
    end
  end

  // Track the first cycle of each dwell, and a dwell held by its scan or a pause
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_first <= 1'b0;
      dwell_scanned <= 1'b0;
      dwell_held <= 1'b0;
      loaded <= 1'b0;
    end else begin
      loaded <= load;
      if (load) begin
        dwell_first <= 1'b1;
      end else if (play_cycle) begin
        dwell_first <= 1'b0;
      end
      if (load) begin
        dwell_scanned <= 1'b0;
      end else if (scan_go) begin
        dwell_scanned <= 1'b1;
      end
      if (hold_pause) begin
        dwell_held <= 1'b1;
      end else if (state != PAUSE) begin
        dwell_held <= 1'b0;
      end
    end
  end

  // Ignore pause_req after resume until it falls, because the fit clears its failure
  // run a cycle or two after the resume pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_block <= 1'b0;
    end else begin
      resume_block <= resume || (resume_block && pause_req);
    end
  end

  // Count play cycles between scans
  // A compare by magnitude, so that an interval lowered below the running
  // count takes effect at once instead of after the count wraps.
  assign interval_hit = (ref_tick >= cfg_ref_interval);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tick <= 32'd1;
    end else if (site_active) begin
      ref_tick <= interval_hit ? 32'd1 : ref_tick + 32'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_due <= 1'b0;
    end else begin
      scan_due <= cfg_ref_en && !site_stop && ((site_active && interval_hit) || (scan_due && !scan_go));
    end
  end

  // Raster start values
  assign pitch = {8'd0, cfg_ref_pitch};
  assign raster_start_x = cfg_ref_x - (pitch << 4) - (pitch << 2);
  assign raster_start_y = cfg_ref_y - (pitch << 4) - (pitch << 2);
  assign raster_dwell = (cfg_ref_dwell < 16'd2) ? 16'd2 : cfg_ref_dwell;
  assign settle_on = (cfg_ref_settle != 16'd0);

  // Step the scan. While no scan runs its first sample is reloaded every cycle, so that
  // the cycle that decides on a scan can already send it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase <= SETTLE;
      scan_count <= 16'd0;
      scan_column <= 6'd0;
      scan_row <= 6'd0;
      scan_blank <= 1'b1;
      scan_strobe <= 1'b0;
    end else if (scan_cycle && !scan_end) begin
      if (!scan_step_end) begin
        scan_count <= scan_count - 16'd1;
        scan_strobe <= 1'b0;
      end else if (tail_end) begin
        scan_phase <= RETURN;
        scan_count <= cfg_ref_settle;
        scan_blank <= 1'b1;
        scan_strobe <= 1'b0;
      end else if (scan_phase == SETTLE) begin
        scan_phase <= RASTER;
        scan_count <= raster_dwell;
        scan_blank <= 1'b0;
        scan_strobe <= 1'b1;
      end else if (raster_end) begin
        scan_phase <= TAIL;
        scan_count <= cfg_ref_tail;
        scan_blank <= 1'b1;
        scan_strobe <= 1'b0;
      end else begin
        scan_count <= raster_dwell;
        scan_strobe <= 1'b1;
        if (scan_column == 6'd39) begin
          scan_column <= 6'd0;
          scan_row <= scan_row + 6'd1;
        end else begin
          scan_column <= scan_column + 6'd1;
        end
      end
    end else begin
      if (settle_on) begin
        scan_phase <= SETTLE;
        scan_count <= cfg_ref_settle;
      end else begin
        scan_phase <= RASTER;
        scan_count <= raster_dwell;
      end
      scan_column <= 6'd0;
      scan_row <= 6'd0;
      scan_blank <= settle_on;
      scan_strobe <= !settle_on;
    end
  end

  // Serpentine raster position
  always_ff @(posedge gclk) begin
    if (scan_cycle && !scan_end) begin
      if (scan_step_end && (scan_phase == RASTER) && !raster_end) begin
        if (scan_column == 6'd39) begin
          scan_y <= scan_y + pitch;
        end else if (scan_row[0]) begin
          scan_x <= scan_x - pitch;
        end else begin
          scan_x <= scan_x + pitch;
        end
      end
    end else begin
      scan_x <= raster_start_x;
      scan_y <= raster_start_y;
    end
  end

  // Output register to the warp
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_blank <= 1'b1;
      out_strobe <= 1'b0;
      out_active <= 1'b0;
    end else if (play_cycle) begin
      out_blank <= dwell_blank;
      out_strobe <= dwell_first;
      out_active <= 1'b1;
    end else if (scan_cycle) begin
      out_blank <= scan_blank;
      out_strobe <= scan_strobe;
      out_active <= 1'b1;
    end else begin
      out_blank <= 1'b1;
      out_strobe <= 1'b0;
      out_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (play_cycle) begin
      out_x <= dwell_x;
      out_y <= dwell_y;
    end else if (scan_cycle && (scan_phase == RETURN)) begin
      out_x <= dwell_x;
      out_y <= dwell_y;
    end else if (scan_cycle) begin
      out_x <= scan_x;
      out_y <= scan_y;
    end
  end

  // Wait for the capture after a scan
  always_ff @(posedge clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      cap_wait <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      cap_wait <= scan_go || (cap_wait && !cap_done);
      done_seen <= cap_done && cap_wait;
    end
  end

  // Read the sample count in the cycle after done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
      count_bad <= 1'b0;
    end else begin
      corr_start <= done_seen && (cap_count == FULL_SCAN);
      count_bad <= done_seen && (cap_count != FULL_SCAN);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 11'd0;
    end else if (done_seen) begin
      sample_count <= cap_count;
    end
  end

  // Hold scan_busy through the result pulse so that no scan starts before the
  // correlator raises its own busy.
  assign scan_busy = cap_wait || done_seen || corr_start || count_bad;

  // Event pulses
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_event <= 1'b0;
      site_done <= 1'b0;
      site_aborted <= 1'b0;
      cap_arm <= 1'b0;
      cap_end <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      underrun_event <= underrun;
      site_done <= site_stop;
      site_aborted <= abort_end;
      cap_arm <= scan_go;
      // No end once a capture reset has dropped the wait, or its late answer
      // would be taken as the next scan's
      cap_end <= tail_end && cap_wait;
      scan_done <= scan_end;
    end
  end

  assign paused = (state == PAUSE);
  assign scan_active = (state == SCAN);

endmodule
