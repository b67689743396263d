// Template correlator

module dpr_correlator #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  output logic        busy,
  output logic        tmpl_busy,
  output logic        done,

  output logic        win_a_en,
  output logic [9:0]  win_a_addr,
  input  logic [7:0]  win_a_rdata,
  output logic        win_b_en,
  output logic [9:0]  win_b_addr,
  input  logic [7:0]  win_b_rdata,

  output logic        tmpl_en,
  output logic [9:0]  tmpl_addr,
  input  logic [7:0]  tmpl_rdata,

  output logic        surf_we,
  output logic [7:0]  surf_waddr,
  output logic [31:0] surf_wdata,
  output logic        surf_ren,
  output logic [7:0]  surf_raddr,
  input  logic [31:0] surf_rdata,

  output logic [15:0] surface_cycles
);

  function automatic int greatest_common_divisor(int a, int b);
    int x;
    int y;
    int remainder;
    x = a;
    y = b;
    while (y != 0) begin
      remainder = x % y;
      x = y;
      y = remainder;
    end
    return x;
  endfunction

  // Lane schedule
  localparam int GROUP = greatest_common_divisor(LANES, 32);
  localparam int PHASES = 32 / GROUP;
  localparam int STEP = LANES / GROUP;
  localparam int PHASE_BITS = $clog2(PHASES);
  localparam bit STRADDLE = GROUP != LANES;
  localparam int LEVELS = $clog2(LANES) + 1;

  function automatic int node_count(int level);
    if (level == 0)
      return 2 * LANES;
    return (LANES + (1 << (level - 1)) - 1) >> (level - 1);
  endfunction

  function automatic int node_width(int level);
    if (level == 0)
      return 12;
    if (level < 6)
      return 15 + level;
    return 21;
  endfunction

  // Tree nodes that can lie wholly before a segment boundary
  function automatic logic [31:0] segment_nodes(int level);
    logic [31:0] nodes;
    nodes = '0;
    for (int boundary = GROUP; boundary < LANES; boundary += GROUP)
      if (((boundary >> (level - 1)) & 1) == 1)
        nodes[(boundary >> (level - 1)) - 1] = 1'b1;
    return nodes;
  endfunction

  // Window bytes that take the next tail byte after a segment end
  function automatic bit tail_position(int position);
    int distance;
    distance = 63 - LANES - position;
    return position >= 32 - LANES && distance % GROUP == 0 && distance / GROUP < PHASES;
  endfunction

  function automatic int tail_phase(int position);
    return (63 - LANES - position) / GROUP;
  endfunction

  logic begin_surface;
  logic running;
  logic done_q;
  logic gated_clk;
  logic control_clk;

  // Gate the datapath clock
  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (running || !rst_n),
    .test_enable (scan_mode),
    .gclk        (gated_clk)
  );

  // Gate the sequencing registers
  // They also take the start edge, and they settle before running falls, so
  // they hold still between surfaces. The gate stays open in reset, so that
  // registers behind it take their reset values at a clock edge even when the
  // reset never shows a falling edge.
  dpr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (running || start || !rst_n),
    .test_enable (scan_mode),
    .gclk        (control_clk)
  );

  assign begin_surface = start && !busy;
  assign busy = running || done_q;
  assign done = done_q;

  // Step sequence
  logic [5:0] next_row_index;
  logic [3:0] next_lag_y;
  logic [5:0] next_window_row;
  logic [8:0] row_select;
  logic [5:0] released;

  // Operand cycle
  logic                  operand_valid;
  logic [PHASE_BITS-1:0] operand_phase;
  logic [3:0]            operand_lag_x;
  logic [3:0]            operand_lag_y;
  logic                  operand_first_row;
  logic                  operand_last_step;

  // Row loads
  logic [4:0] window_a_row;
  logic [5:0] window_a_column;
  logic [9:0] window_a_address;
  logic [3:0] window_a_slot;
  logic [4:0] window_a_rows_done;
  logic       window_a_issue;
  logic [3:0] window_a_read_slot;
  logic       window_a_read_last;
  logic       window_a_arrival;
  logic [3:0] window_a_arrival_slot;
  logic       window_a_arrival_last;
  logic       window_a_write;
  logic [3:0] window_a_write_slot;
  logic       window_a_write_last;

  logic [4:0] window_b_row;
  logic [5:0] window_b_column;
  logic [9:0] window_b_address;
  logic [3:0] window_b_slot;
  logic [4:0] window_b_rows_done;
  logic       window_b_issue;
  logic [3:0] window_b_read_slot;
  logic       window_b_read_last;
  logic       window_b_arrival;
  logic [3:0] window_b_arrival_slot;
  logic       window_b_arrival_last;
  logic       window_b_write;
  logic [3:0] window_b_write_slot;
  logic       window_b_write_last;

  logic [10:0] template_address;
  logic [5:0]  template_rows_done;
  logic        template_issue;
  logic        template_read_last;
  logic        template_arrival;
  logic        template_arrival_last;
  logic        template_write;
  logic        template_write_last;

  // Issue window row A
  assign window_a_issue = running && window_a_row < 5'd20
                          && {window_a_row, 1'b0} < 6'(released + 6'd9);

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      window_a_row <= '0;
      window_a_column <= '0;
      window_a_address <= '0;
      window_a_slot <= '0;
      win_a_en <= 1'b0;
      win_a_addr <= '0;
      window_a_read_slot <= '0;
      window_a_read_last <= 1'b0;
    end else begin
      win_a_en <= window_a_issue;
      if (begin_surface) begin
        window_a_row <= '0;
        window_a_column <= '0;
        window_a_address <= '0;
        window_a_slot <= '0;
      end else if (window_a_issue) begin
        win_a_addr <= window_a_address;
        window_a_read_slot <= window_a_slot;
        window_a_read_last <= window_a_column == 6'd39;
        window_a_address <= window_a_address + 10'd1;
        if (window_a_column == 6'd39) begin
          window_a_column <= '0;
          window_a_row <= window_a_row + 5'd1;
          window_a_slot <= window_a_slot > 4'd6 ? window_a_slot - 4'd7 : window_a_slot + 4'd2;
        end else begin
          window_a_column <= window_a_column + 6'd1;
        end
      end
    end

  // Issue window row B
  assign window_b_issue = running && window_b_row < 5'd20
                          && {window_b_row, 1'b1} < 6'(released + 6'd9);

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      window_b_row <= '0;
      window_b_column <= '0;
      window_b_address <= '0;
      window_b_slot <= 4'd1;
      win_b_en <= 1'b0;
      win_b_addr <= '0;
      window_b_read_slot <= '0;
      window_b_read_last <= 1'b0;
    end else begin
      win_b_en <= window_b_issue;
      if (begin_surface) begin
        window_b_row <= '0;
        window_b_column <= '0;
        window_b_address <= '0;
        window_b_slot <= 4'd1;
      end else if (window_b_issue) begin
        win_b_addr <= window_b_address;
        window_b_read_slot <= window_b_slot;
        window_b_read_last <= window_b_column == 6'd39;
        window_b_address <= window_b_address + 10'd1;
        if (window_b_column == 6'd39) begin
          window_b_column <= '0;
          window_b_row <= window_b_row + 5'd1;
          window_b_slot <= window_b_slot > 4'd6 ? window_b_slot - 4'd7 : window_b_slot + 4'd2;
        end else begin
          window_b_column <= window_b_column + 6'd1;
        end
      end
    end

  // Issue template row
  assign template_issue = running && !template_address[10] && {1'b0, template_address[9:5]} <= released;

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      template_address <= '0;
      tmpl_en <= 1'b0;
      tmpl_addr <= '0;
      template_read_last <= 1'b0;
    end else begin
      tmpl_en <= template_issue;
      if (begin_surface) begin
        template_address <= '0;
      end else if (template_issue) begin
        tmpl_addr <= template_address[9:0];
        template_read_last <= template_address[4:0] == 5'd31;
        template_address <= template_address + 11'd1;
      end
    end

  // Track reads to their row writes
  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      window_a_arrival <= 1'b0;
      window_a_arrival_slot <= '0;
      window_a_arrival_last <= 1'b0;
      window_a_write <= 1'b0;
      window_a_write_slot <= '0;
      window_a_write_last <= 1'b0;
      window_b_arrival <= 1'b0;
      window_b_arrival_slot <= '0;
      window_b_arrival_last <= 1'b0;
      window_b_write <= 1'b0;
      window_b_write_slot <= '0;
      window_b_write_last <= 1'b0;
      template_arrival <= 1'b0;
      template_arrival_last <= 1'b0;
      template_write <= 1'b0;
      template_write_last <= 1'b0;
    end else begin
      window_a_arrival <= win_a_en;
      window_a_arrival_slot <= window_a_read_slot;
      window_a_arrival_last <= window_a_read_last;
      window_a_write <= window_a_arrival;
      window_a_write_slot <= window_a_arrival_slot;
      window_a_write_last <= window_a_arrival_last;
      window_b_arrival <= win_b_en;
      window_b_arrival_slot <= window_b_read_slot;
      window_b_arrival_last <= window_b_read_last;
      window_b_write <= window_b_arrival;
      window_b_write_slot <= window_b_arrival_slot;
      window_b_write_last <= window_b_arrival_last;
      template_arrival <= tmpl_en;
      template_arrival_last <= template_read_last;
      template_write <= template_arrival;
      template_write_last <= template_arrival_last;
    end

  // Count complete rows
  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      window_a_rows_done <= '0;
      window_b_rows_done <= '0;
      template_rows_done <= '0;
      tmpl_busy <= 1'b0;
    end else if (begin_surface) begin
      window_a_rows_done <= '0;
      window_b_rows_done <= '0;
      template_rows_done <= '0;
      tmpl_busy <= 1'b1;
    end else begin
      if (window_a_write && window_a_write_last)
        window_a_rows_done <= window_a_rows_done + 5'd1;
      if (window_b_write && window_b_write_last)
        window_b_rows_done <= window_b_rows_done + 5'd1;
      if (template_write && template_write_last)
        template_rows_done <= template_rows_done + 6'd1;
      if (template_rows_done == 6'd32)
        tmpl_busy <= 1'b0;
    end

  // Register read data
  logic [7:0] window_a_data;
  logic [7:0] window_b_data;
  logic [7:0] template_data;

  always_ff @(posedge gated_clk) begin
    window_a_data <= win_a_rdata;
    window_b_data <= win_b_rdata;
    template_data <= tmpl_rdata;
  end

  // Shift rows into the slots
  // Each slot is a byte shift register: after its 40 writes, column c sits in byte c.
  logic [319:0] slot_word [9];
  logic [319:0] row_word;

  for (genvar slot = 0; slot < 9; slot++) begin : window_slot
    logic shift_a;
    logic shift_b;

    assign shift_a = window_a_write && window_a_write_slot == 4'(slot);
    assign shift_b = window_b_write && window_b_write_slot == 4'(slot);

    always_ff @(posedge gated_clk)
      if (shift_a || shift_b)
        slot_word[slot] <= {shift_b ? window_b_data : window_a_data, slot_word[slot][319:8]};
  end

  always_comb begin
    row_word = '0;
    for (int slot = 0; slot < 9; slot++)
      if (row_select[slot])
        row_word = row_word | slot_word[slot];
  end

  // Load the next template row
  logic [255:0] template_next;

  always_ff @(posedge gated_clk)
    if (template_write)
      template_next <= {template_data, template_next[255:8]};

  // Start and advance steps
  logic [PHASE_BITS:0]   phase_sum;
  logic                  segment_end;
  logic                  segment_straddle;
  logic [PHASE_BITS-1:0] phase_following;
  logic [4:0]            segment_boundary;
  logic                  step_end;
  logic                  advance;
  logic                  row_ready;
  logic                  step_ready;
  logic                  begin_step;

  assign phase_sum = (PHASE_BITS + 1)'(operand_phase) + (PHASE_BITS + 1)'(STEP);
  assign segment_end = phase_sum >= (PHASE_BITS + 1)'(PHASES);
  assign segment_straddle = STRADDLE && phase_sum > (PHASE_BITS + 1)'(PHASES);
  assign phase_following = segment_end ? PHASE_BITS'(phase_sum - (PHASE_BITS + 1)'(PHASES))
                                       : PHASE_BITS'(phase_sum);
  assign segment_boundary = segment_straddle ? 5'((PHASES - int'(operand_phase)) * GROUP) : 5'd0;

  assign step_end = operand_lag_x == 4'd8 && segment_end;
  assign advance = operand_valid && !step_end;

  assign row_ready = next_window_row[0] ? window_b_rows_done > next_window_row[5:1]
                                        : window_a_rows_done > next_window_row[5:1];
  assign step_ready = running && !next_row_index[5] && row_ready
                      && (next_lag_y != 4'd0 || template_rows_done > next_row_index);
  assign begin_step = !advance && step_ready;

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      next_row_index <= '0;
      next_lag_y <= '0;
      next_window_row <= '0;
      row_select <= 9'd1;
      released <= '0;
      operand_valid <= 1'b0;
      operand_phase <= '0;
      operand_lag_x <= '0;
      operand_lag_y <= '0;
      operand_first_row <= 1'b0;
      operand_last_step <= 1'b0;
    end else if (begin_surface) begin
      next_row_index <= '0;
      next_lag_y <= '0;
      next_window_row <= '0;
      row_select <= 9'd1;
      released <= '0;
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_phase <= phase_following;
      if (segment_end)
        operand_lag_x <= operand_lag_x + 4'd1;
    end else if (begin_step) begin
      operand_valid <= 1'b1;
      operand_phase <= '0;
      operand_lag_x <= '0;
      operand_lag_y <= next_lag_y;
      operand_first_row <= next_row_index == 6'd0;
      operand_last_step <= next_row_index == 6'd31 && next_lag_y == 4'd8;
      if (next_lag_y == 4'd0)
        released <= next_row_index + 6'd1;
      if (next_lag_y == 4'd8) begin
        next_lag_y <= '0;
        next_row_index <= next_row_index + 6'd1;
        next_window_row <= next_row_index + 6'd1;
        row_select <= {row_select[6:0], row_select[8:7]};
      end else begin
        next_lag_y <= next_lag_y + 4'd1;
        next_window_row <= next_window_row + 6'd1;
        row_select <= {row_select[7:0], row_select[8]};
      end
    end else begin
      operand_valid <= 1'b0;
    end

  // Step the operand registers
  // The window register holds the next 32 bytes of the product stream k = dx * 32 + j.
  // Lanes take bytes 0 to LANES - 1; the bytes consumed return one column further on,
  // and the byte after a segment end comes from the tail (columns 32 to 39).
  logic [255:0] window_work;
  logic [63:0]  window_tail;
  logic [255:0] template_work;
  logic [255:0] window_rotate;
  logic [255:0] window_shift;

  assign window_rotate = {window_work[8 * LANES + 7:8], window_work[255:8 * LANES]};

  for (genvar position = 0; position < 32; position++) begin : window_next
    if (tail_position(position)) begin : tail_entry
      assign window_shift[8 * position +: 8] = operand_phase == PHASE_BITS'(tail_phase(position))
                                               ? window_tail[7:0] : window_rotate[8 * position +: 8];
    end else begin : rotate_entry
      assign window_shift[8 * position +: 8] = window_rotate[8 * position +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      window_work <= window_shift;
      if (segment_end)
        window_tail <= {8'd0, window_tail[63:8]};
    end else begin
      window_work <= row_word[255:0];
      window_tail <= row_word[319:256];
    end

    if (begin_step && next_lag_y == 4'd0)
      template_work <= template_next;
    else if (advance || begin_step)
      template_work <= {template_work[8 * LANES - 1:0], template_work[255:8 * LANES]};
  end

  // Lane operands
  logic [7:0] lane_window [LANES];
  logic [7:0] lane_template [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_operand
    assign lane_window[lane] = window_work[8 * lane +: 8];
    assign lane_template[lane] = template_work[8 * lane +: 8];
  end

  // Tags along the lane pipeline
  // Stage 1 holds the half products, 2 and 3 the tree at levels 2 and 4, 4 the root.
  logic       tag_valid [1:4];
  logic [4:0] tag_boundary [1:4];
  logic       tag_emit [1:4];
  logic [3:0] tag_lag_x [1:4];
  logic [3:0] tag_lag_y [1:4];
  logic       tag_first_row [1:4];
  logic       tag_last [1:4];

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_boundary[stage] <= '0;
        tag_emit[stage] <= 1'b0;
        tag_lag_x[stage] <= '0;
        tag_lag_y[stage] <= '0;
        tag_first_row[stage] <= 1'b0;
        tag_last[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= operand_valid;
      tag_boundary[1] <= segment_boundary;
      tag_emit[1] <= operand_valid && segment_end;
      tag_lag_x[1] <= operand_lag_x;
      tag_lag_y[1] <= operand_lag_y;
      tag_first_row[1] <= operand_first_row;
      tag_last[1] <= operand_last_step && step_end;
      for (int stage = 2; stage <= 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_boundary[stage] <= tag_boundary[stage - 1];
        tag_emit[stage] <= tag_emit[stage - 1];
        tag_lag_x[stage] <= tag_lag_x[stage - 1];
        tag_lag_y[stage] <= tag_lag_y[stage - 1];
        tag_first_row[stage] <= tag_first_row[stage - 1];
        tag_last[stage] <= tag_last[stage - 1];
      end
    end

  // Multiply and add
  // Level 0 holds two 8 x 4 half products per lane, level 1 the lane products.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = node_count(level);
    localparam int WIDTH = node_width(level);

    logic [WIDTH-1:0] sum [COUNT];
    logic [WIDTH-1:0] node [COUNT];

    for (genvar index = 0; index < COUNT; index++) begin : adder
      if (level == 0 && index % 2 == 0) begin : low_half
        assign sum[index] = 12'(lane_window[index / 2]) * 12'(lane_template[index / 2][3:0]);
      end else if (level == 0) begin : high_half
        assign sum[index] = 12'(lane_window[index / 2]) * 12'(lane_template[index / 2][7:4]);
      end else if (level == 1) begin : product
        assign sum[index] = 16'(tree[0].node[2 * index]) + {tree[0].node[2 * index + 1], 4'd0};
      end else if (2 * index + 1 < node_count(level - 1)) begin : pair
        assign sum[index] = WIDTH'(tree[level - 1].node[2 * index])
                            + WIDTH'(tree[level - 1].node[2 * index + 1]);
      end else begin : single
        assign sum[index] = WIDTH'(tree[level - 1].node[2 * index]);
      end

      if (level == 0 || level == 2 || level == 4 || level == LEVELS) begin : stage
        always_ff @(posedge gated_clk)
          node[index] <= sum[index];
      end else begin : through
        assign node[index] = sum[index];
      end
    end
  end

  logic [20:0] total;

  assign total = 21'(tree[LEVELS].node[0]);

  // Split a straddling cycle
  logic        straddle;
  logic [20:0] first_part;
  logic [20:0] second_part;

  if (STRADDLE) begin : segmented
    // Pick the nodes below the boundary, the in-stage level from its registered children
    logic [20:0] pick_left [2:5];
    logic [20:0] pick_right [2:5];
    logic [20:0] prefix_low;
    logic [20:0] prefix_low_q;
    logic [20:0] prefix_high;
    logic [20:0] prefix_q;

    for (genvar level = 2; level <= 5; level++) begin : pick
      localparam int BASE = level - level % 2;
      localparam int STAGE = BASE / 2 + 1;
      localparam logic [31:0] NODES = segment_nodes(level);
      localparam int COUNT = node_count(level);

      logic [20:0] left [COUNT];
      logic [20:0] right [COUNT];

      for (genvar index = 0; index < COUNT; index++) begin : node_pick
        logic chosen;

        assign chosen = tag_boundary[STAGE][level - 1]
                        && 5'(tag_boundary[STAGE] >> (level - 1)) == 5'(index + 1);

        if (NODES[index] && level == BASE) begin : direct
          assign left[index] = chosen ? 21'(tree[BASE].node[index]) : 21'd0;
          assign right[index] = 21'd0;
        end else if (NODES[index]) begin : children
          assign left[index] = chosen ? 21'(tree[BASE].node[2 * index]) : 21'd0;
          assign right[index] = chosen ? 21'(tree[BASE].node[2 * index + 1]) : 21'd0;
        end else begin : unused
          assign left[index] = 21'd0;
          assign right[index] = 21'd0;
        end
      end

      always_comb begin
        pick_left[level] = '0;
        pick_right[level] = '0;
        for (int index = 0; index < COUNT; index++) begin
          pick_left[level] = pick_left[level] | left[index];
          pick_right[level] = pick_right[level] | right[index];
        end
      end
    end

    assign prefix_low = pick_left[2] + pick_left[3] + pick_right[3];
    assign prefix_high = prefix_low_q + pick_left[4] + pick_left[5] + pick_right[5];

    always_ff @(posedge gated_clk) begin
      prefix_low_q <= prefix_low;
      prefix_q <= prefix_high;
    end

    assign straddle = tag_boundary[4] != 5'd0;
    assign first_part = prefix_q;
    assign second_part = total - prefix_q;
  end else begin : aligned
    assign straddle = 1'b0;
    assign first_part = 21'd0;
    assign second_part = 21'd0;
  end

  // Accumulate per lag x
  // Idle cycles fall only between steps, where every segment has ended, so they clear the sum.
  logic [20:0] accumulator;
  logic [20:0] partial;
  logic [20:0] partial_q;

  assign partial = accumulator + (straddle ? first_part : total);

  always_ff @(posedge gated_clk) begin
    if (!tag_valid[4])
      accumulator <= '0;
    else if (straddle)
      accumulator <= second_part;
    else if (tag_emit[4])
      accumulator <= '0;
    else
      accumulator <= partial;

    if (tag_valid[4] && tag_emit[4])
      partial_q <= partial;
  end

  // Fold into the surface
  // The read leaves from stage 2 so that its data is registered when the partial sum is.
  // A fold reads its address three cycles before its write lands, so no address may
  // return within three cycles. Folds come at most one a cycle in the order i, dy, dx,
  // and the nine folds of one (i, dy) go to nine different addresses, so an address
  // returns only with the same dy of the next i, at least 81 cycles later.
  logic        fold_write;
  logic [7:0]  fold_address;
  logic        fold_first_row;
  logic        fold_last;
  logic [25:0] fold_data;
  logic [25:0] fold_sum;

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      surf_ren <= 1'b0;
      surf_raddr <= '0;
      fold_write <= 1'b0;
      fold_address <= '0;
      fold_first_row <= 1'b0;
      fold_last <= 1'b0;
    end else begin
      surf_ren <= tag_valid[2] && tag_emit[2] && !tag_first_row[2];
      surf_raddr <= {tag_lag_y[2], tag_lag_x[2]};
      fold_write <= tag_valid[4] && tag_emit[4];
      fold_address <= {tag_lag_y[4], tag_lag_x[4]};
      fold_first_row <= tag_first_row[4];
      fold_last <= tag_valid[4] && tag_last[4];
    end

  always_ff @(posedge gated_clk)
    fold_data <= surf_rdata[25:0];

  // Sums stay below 2^26, so the upper bits are written as zero.
  assign fold_sum = 26'(partial_q) + (fold_first_row ? 26'd0 : fold_data);

  assign surf_we = fold_write;
  assign surf_waddr = fold_address;
  assign surf_wdata = {6'd0, fold_sum};

  // Run control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= fold_write && fold_last;
      if (begin_surface)
        running <= 1'b1;
      else if (running && fold_write && fold_last)
        running <= 1'b0;
    end

  // Count the surface cycles
  logic [15:0] cycle_count;

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      cycle_count <= '0;
      surface_cycles <= '0;
    end else if (begin_surface) begin
      cycle_count <= 16'd1;
    end else if (running) begin
      cycle_count <= cycle_count + 16'd1;
      if (fold_write && fold_last)
        surface_cycles <= cycle_count;
    end

endmodule
