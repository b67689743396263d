// Missouri-DPR top-level testbench
`timescale 1ns/1ps

module dpr_tb;

  // Clock periods and minimum reset lengths
  localparam real ADC_PERIOD = 20.0;
  localparam real PAT_PERIOD = 16.0;
  localparam real REG_PERIOD = 50.0;
  localparam real RST_DAC_MIN = 200.0;
  localparam real RST_ADC_MIN = 80.0;
  localparam real RST_PAT_MIN = 64.0;
  localparam real RST_REG_MIN = 200.0;

  // Register map
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_APPLY = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h03;
  localparam logic [7:0] A_CLEAR = 8'h04;
  localparam logic [7:0] A_TMPL_ADDR = 8'h08;
  localparam logic [7:0] A_TMPL_DATA = 8'h09;
  localparam logic [7:0] A_WARP_A11 = 8'h10;
  localparam logic [7:0] A_WARP_A12 = 8'h11;
  localparam logic [7:0] A_WARP_A21 = 8'h12;
  localparam logic [7:0] A_WARP_A22 = 8'h13;
  localparam logic [7:0] A_REF_X = 8'h14;
  localparam logic [7:0] A_REF_Y = 8'h15;
  localparam logic [7:0] A_REF_PITCH = 8'h16;
  localparam logic [7:0] A_REF_DWELL = 8'h17;
  localparam logic [7:0] A_REF_SETTLE = 8'h18;
  localparam logic [7:0] A_REF_TAIL = 8'h19;
  localparam logic [7:0] A_REF_INTERVAL = 8'h1A;
  localparam logic [7:0] A_FIT_THRESHOLD = 8'h1B;
  localparam logic [7:0] A_FIT_CTRL = 8'h1C;
  localparam logic [7:0] A_PRED_X_LO = 8'h20;
  localparam logic [7:0] A_LIVE_X_LO = 8'h30;
  localparam logic [7:0] A_UNDERRUNS = 8'h40;
  localparam logic [7:0] A_SAMPLE_COUNT = 8'h41;
  localparam logic [7:0] A_FIT_PEAK = 8'h42;
  localparam logic [7:0] A_FIT_LAG = 8'h43;
  localparam logic [7:0] A_FIT_SUB = 8'h44;
  localparam logic [7:0] A_FIT_RESULT = 8'h45;
  localparam logic [7:0] A_SURFACE_CYCLES = 8'h46;
  localparam logic [7:0] A_COUNTS = 8'h47;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_REF_EN = 32'h2;
  localparam logic [31:0] CTRL_TEMPLATE_HOST = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h8;

  localparam int ST_SITE_ACTIVE = 0;
  localparam int ST_SCAN_ACTIVE = 1;
  localparam int ST_CORR_BUSY = 2;
  localparam int ST_TEMPLATE_HOST = 3;
  localparam int ST_PAUSED = 4;
  localparam int ST_UNDERRUN = 8;
  localparam int ST_SAMPLE_BAD = 9;
  localparam int ST_FIT_FAILED = 10;
  localparam int ST_TEMPLATE_REFUSED = 11;
  localparam int ST_SITE_ABORTED = 12;

  localparam logic [4:0] FIT_OK = 5'b00001;
  localparam logic [4:0] FIT_BORDER = 5'b00010;
  localparam logic [4:0] FIT_LOW_PEAK = 5'b00100;
  localparam logic [4:0] FIT_FLAT = 5'b01000;
  localparam logic [4:0] FIT_SAMPLE_BAD = 5'b10000;

  // Ports
  logic        clk_dac = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_pat = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_dac_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        rst_pat_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  wire  [15:0] dac_x;
  wire  [15:0] dac_y;
  wire         dac_blank;
  wire         dac_strobe;
  logic [7:0]  det_sample = 8'h00;
  logic        det_valid = 1'b0;
  logic [63:0] pat_tdata = 64'h0;
  logic        pat_tvalid = 1'b0;
  logic        pat_tlast = 1'b0;
  wire         pat_tready;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  dpr dut (
    .clk_dac(clk_dac),
    .clk_adc(clk_adc),
    .clk_pat(clk_pat),
    .clk_reg(clk_reg),
    .rst_dac_n(rst_dac_n),
    .rst_adc_n(rst_adc_n),
    .rst_pat_n(rst_pat_n),
    .rst_reg_n(rst_reg_n),
    .dac_x(dac_x),
    .dac_y(dac_y),
    .dac_blank(dac_blank),
    .dac_strobe(dac_strobe),
    .det_sample(det_sample),
    .det_valid(det_valid),
    .pat_tdata(pat_tdata),
    .pat_tvalid(pat_tvalid),
    .pat_tlast(pat_tlast),
    .pat_tready(pat_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  real dac_period = 12.5;
  real watchdog_ns = 5.0e6;
  int errors = 0;
  longint dac_cycle = 0;
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(string message);
    if (errors >= 25)
      return;
    errors++;
    $display("ERROR %0.1f ns, clk_dac cycle %0d: %s", $realtime, dac_cycle, message);
    if (errors >= 25) begin
      $display("run %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Pick one of two strings; a plain ?: of literals pads the shorter one
  function automatic string choose(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns  %s", $realtime, message);
  endfunction

  function automatic void check32(string what, logic [31:0] seen, logic [31:0] expected, string clause);
    if (seen !== expected)
      fail($sformatf("[%s] %s expected 0x%08h seen 0x%08h", clause, what, expected, seen));
  endfunction

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Clocks
  task automatic start_clocks();
    real offset_dac;
    real offset_adc;
    real offset_pat;
    real offset_reg;
    offset_dac = 0.5 + real'(random_range(0, 900)) / 100.0;
    offset_adc = 0.5 + real'(random_range(0, 1500)) / 100.0;
    offset_pat = 0.5 + real'(random_range(0, 1300)) / 100.0;
    offset_reg = 0.5 + real'(random_range(0, 4000)) / 100.0;
    fork
      begin
        #(offset_dac);
        forever #(dac_period / 2.0) clk_dac = ~clk_dac;
      end
      begin
        #(offset_adc);
        forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
      end
      begin
        #(offset_pat);
        forever #(PAT_PERIOD / 2.0) clk_pat = ~clk_pat;
      end
      begin
        #(offset_reg);
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  endtask

  // Configuration and predictor state
  typedef struct packed {
    logic [17:0] a11;
    logic [17:0] a12;
    logic [17:0] a21;
    logic [17:0] a22;
    logic [15:0] ref_x;
    logic [15:0] ref_y;
    logic [7:0]  pitch;
    logic [15:0] dwell;
    logic [15:0] settle;
    logic [15:0] tail;
    logic [31:0] interval;
    logic [31:0] threshold;
    logic [31:0] fit_ctrl;
  } config_t;

  typedef struct packed {
    config_t     cfg;
    logic [47:0] pos_x;
    logic [47:0] pos_y;
    logic [47:0] rate_x;
    logic [47:0] rate_y;
  } view_t;

  function automatic config_t reset_config();
    config_t c;
    c.a11 = 18'h04000;
    c.a12 = 18'h0;
    c.a21 = 18'h0;
    c.a22 = 18'h04000;
    c.ref_x = 16'h8000;
    c.ref_y = 16'h8000;
    c.pitch = 8'd1;
    c.dwell = 16'd2;
    c.settle = 16'd16;
    c.tail = 16'd16;
    c.interval = 32'hFFFF_FFFF;
    c.threshold = 32'h0;
    c.fit_ctrl = 32'h0;
    return c;
  endfunction

  function automatic view_t reset_view();
    view_t v;
    v.cfg = reset_config();
    v.pos_x = 48'h0;
    v.pos_y = 48'h0;
    v.rate_x = 48'h0;
    v.rate_y = 48'h0;
    return v;
  endfunction

  // Warp model
  function automatic longint sext48(logic [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  function automatic longint offset_code(logic [47:0] position);
    return (sext48(position) + 64'sh8000_0000) >>> 32;
  endfunction

  function automatic logic [15:0] warp_axis(logic [17:0] a, logic [17:0] b, logic [15:0] x, logic [15:0] y,
                                            longint offset);
    longint sum;
    sum = longint'($signed(a)) * longint'(x) + longint'($signed(b)) * longint'(y);
    sum = (sum >>> 14) + offset;
    if (sum < 0)
      return 16'h0000;
    if (sum > 65535)
      return 16'hFFFF;
    return sum[15:0];
  endfunction

  function automatic logic [31:0] warp_xy(view_t v, logic [15:0] x, logic [15:0] y);
    return {warp_axis(v.cfg.a21, v.cfg.a22, x, y, offset_code(v.pos_y)),
            warp_axis(v.cfg.a11, v.cfg.a12, x, y, offset_code(v.pos_x))};
  endfunction

  function automatic logic [31:0] raster_raw(config_t c, int k);
    int row;
    int column;
    logic [15:0] x;
    logic [15:0] y;
    row = k / 40;
    column = (row % 2 == 0) ? k % 40 : 39 - k % 40;
    x = c.ref_x + 16'((column - 20) * int'(c.pitch));
    y = c.ref_y + 16'((row - 20) * int'(c.pitch));
    return {y, x};
  endfunction

  function automatic logic [31:0] expected_xy(view_t v, bit raster, int k, logic [63:0] word);
    logic [31:0] raw;
    raw = raster ? raster_raw(v.cfg, k) : word[31:0];
    return warp_xy(v, raw[15:0], raw[31:16]);
  endfunction

  function automatic int dwell_length(logic [63:0] word);
    return (word[47:32] == 16'h0) ? 1 : int'(word[47:32]);
  endfunction

  function automatic int raster_length(config_t c);
    return (c.dwell < 16'd2) ? 2 : int'(c.dwell);
  endfunction

  // Case files and the correlation and fit model
  typedef struct packed {
    logic [31:0] peak;
    logic [3:0]  dyp;
    logic [3:0]  dxp;
    logic [15:0] ux;
    logic [15:0] uy;
    logic [4:0]  flags;
    logic [31:0] threshold;
    logic [31:0] err_x;
    logic [31:0] err_y;
    logic [7:0]  pitch;
  } fit_t;

  logic [7:0]  template_file [0:1023];
  logic [7:0]  scan_data [0:1599];
  logic [7:0]  scan_file [0:1599];
  logic [31:0] surface_file [0:80];
  logic [31:0] fit_file [0:6];
  logic [31:0] pitch_file [0:0];
  logic [31:0] cfg_file [0:7];
  logic [63:0] site_file [0:4095];
  logic [63:0] dac_file [0:4095];
  longint      surface_model [0:80];
  logic [7:0]  window_model [0:1599];
  int          lag_count = 9;
  int          template_size = 32;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit need_file(string name);
    if (file_exists(name))
      return 1;
    fail($sformatf("[Verification] case file %s is missing", name));
    return 0;
  endfunction

  function automatic bit load_template_file();
    if (!need_file("tests/cases/template.hex"))
      return 0;
    foreach (template_file[i])
      template_file[i] = 8'h00;
    $readmemh("tests/cases/template.hex", template_file);
    return 1;
  endfunction

  // Correlate scan_file against template_file and fit the peak
  function automatic fit_t model_fit(logic [31:0] threshold, logic [7:0] pitch);
    fit_t f;
    longint best;
    longint left;
    longint right;
    longint curvature_x;
    longint curvature_y;
    longint ux;
    longint uy;
    int row;
    int column;
    int dyp;
    int dxp;
    longint ex;
    longint ey;
    for (int k = 0; k < 1600; k++) begin
      row = k / 40;
      column = (row % 2 == 0) ? k % 40 : 39 - k % 40;
      window_model[row * 40 + column] = scan_file[k];
    end
    for (int dy = 0; dy < lag_count; dy++)
      for (int dx = 0; dx < lag_count; dx++) begin
        longint sum;
        sum = 0;
        for (int i = 0; i < template_size; i++)
          for (int j = 0; j < template_size; j++)
            sum += longint'(template_file[i * 32 + j]) * longint'(window_model[(i + dy) * 40 + j + dx]);
        surface_model[dy * 9 + dx] = sum;
      end
    best = -1;
    dyp = 0;
    dxp = 0;
    for (int index = 0; index < lag_count * lag_count; index++)
      if (surface_model[index] > best) begin
        best = surface_model[index];
        dyp = index / 9;
        dxp = index % 9;
      end
    f = '0;
    f.peak = best[31:0];
    f.dyp = dyp[3:0];
    f.dxp = dxp[3:0];
    f.threshold = threshold;
    f.pitch = pitch;
    if (best < longint'(threshold)) begin
      f.flags = FIT_LOW_PEAK;
    end else if (dyp == 0 || dyp == 8 || dxp == 0 || dxp == 8) begin
      f.flags = FIT_BORDER;
      f.err_x = 32'(256 * (dxp - 4) * int'(pitch));
      f.err_y = 32'(256 * (dyp - 4) * int'(pitch));
    end else begin
      left = surface_model[dyp * 9 + dxp - 1];
      right = surface_model[dyp * 9 + dxp + 1];
      curvature_x = 2 * best - left - right;
      ux = (curvature_x > 0) ? (128 * (right - left)) / curvature_x : 0;
      left = surface_model[(dyp - 1) * 9 + dxp];
      right = surface_model[(dyp + 1) * 9 + dxp];
      curvature_y = 2 * best - left - right;
      uy = (curvature_y > 0) ? (128 * (right - left)) / curvature_y : 0;
      if (curvature_x <= 0 || curvature_y <= 0) begin
        f.flags = FIT_FLAT;
      end else begin
        f.flags = FIT_OK;
        f.ux = ux[15:0];
        f.uy = uy[15:0];
        ex = (256 * longint'(dxp - 4) + ux) * longint'(pitch);
        ey = (256 * longint'(dyp - 4) + uy) * longint'(pitch);
        f.err_x = ex[31:0];
        f.err_y = ey[31:0];
      end
    end
    return f;
  endfunction

  // Load a fit case, recompute it from its samples and compare with the generated files
  function automatic bit load_fit_case(string name, output fit_t f);
    fit_t model;
    string prefix;
    prefix = "tests/cases/";
    f = '0;
    if (!need_file({prefix, "scan_", name, ".hex"}) || !need_file({prefix, "fit_", name, ".hex"}) ||
        !need_file({prefix, "surface_", name, ".hex"}) || !need_file({prefix, "pitch_", name, ".hex"}))
      return 0;
    foreach (scan_file[i])
      scan_file[i] = 8'h00;
    foreach (fit_file[i])
      fit_file[i] = 32'h0;
    pitch_file[0] = 32'd1;
    $readmemh({prefix, "scan_", name, ".hex"}, scan_file);
    $readmemh({prefix, "fit_", name, ".hex"}, fit_file);
    $readmemh({prefix, "surface_", name, ".hex"}, surface_file);
    $readmemh({prefix, "pitch_", name, ".hex"}, pitch_file);
    model = model_fit(fit_file[4], pitch_file[0][7:0]);
    for (int index = 0; index < lag_count * lag_count; index++)
      if (surface_model[index] != longint'(surface_file[index]))
        fail($sformatf("[Capture and correlation] surface_%s.hex S[%0d][%0d] is 0x%08h, the bench computes 0x%08h",
                       name, index / 9, index % 9, surface_file[index], surface_model[index]));
    check32({"fit_", name, ".hex FIT_PEAK"}, fit_file[0], model.peak, "Fit");
    check32({"fit_", name, ".hex FIT_LAG"}, fit_file[1], {20'h0, model.dyp, 4'h0, model.dxp}, "Fit");
    check32({"fit_", name, ".hex FIT_RESULT"}, fit_file[3], {27'h0, model.flags}, "Fit");
    if (model.flags == FIT_OK)
      check32({"fit_", name, ".hex FIT_SUB"}, fit_file[2], {model.uy, model.ux}, "Fit");
    if (model.flags == FIT_OK || model.flags == FIT_BORDER) begin
      check32({"fit_", name, ".hex err_x"}, fit_file[5], model.err_x, "Fit");
      check32({"fit_", name, ".hex err_y"}, fit_file[6], model.err_y, "Fit");
    end
    f = model;
    note($sformatf("case %s: peak 0x%08h at (%0d, %0d), flags %05b, error (%0d, %0d)/256, pitch %0d",
                   name, f.peak, f.dyp, f.dxp, f.flags, $signed(f.err_x), $signed(f.err_y), f.pitch));
    return 1;
  endfunction

  // Serve case loads from one process, so that the model is not copied into every caller
  string fit_case_name = "";
  bit    fit_case_busy = 1'b0;
  bit    fit_case_ok = 1'b0;
  bit    case_ok = 1'b0;
  fit_t  fit_case_result;

  initial begin : fit_case_server
    forever begin
      wait (fit_case_busy);
      fit_case_ok = load_fit_case(fit_case_name, fit_case_result);
      fit_case_busy = 1'b0;
    end
  end

  task automatic fit_case_task(input string name, output fit_t f, output bit ok);
    fit_case_name = name;
    fit_case_busy = 1'b1;
    wait (!fit_case_busy);
    f = fit_case_result;
    ok = fit_case_ok;
  endtask

  // Position half a step below or above a rounding boundary, so that a fit's step moves the rounded offset by one
  function automatic logic [47:0] placed_position(longint code, logic [31:0] err, int alpha);
    longint step;
    step = (longint'($signed(err)) <<< 24) >>> alpha;
    return 48'((code <<< 32) + 64'sh8000_0000 - step / 2 + 64'sh1357);
  endfunction

  // Warp a pre-warp error d (1/256 code) into output codes with the active matrix
  function automatic longint warp_error(logic [17:0] a, logic [17:0] b, longint dx, longint dy);
    return (longint'($signed(a)) * dx + longint'($signed(b)) * dy) >>> 14;
  endfunction

  // Shift in DAC codes (1/256 code) that a fit gives, after the pitch and the warp matrix
  function automatic void fit_shift(view_t v, fit_t f, output longint cx, output longint cy);
    longint dx;
    longint dy;
    if (f.flags == FIT_BORDER) begin
      dx = 256 * longint'(int'(f.dxp) - 4) * longint'(f.pitch);
      dy = 256 * longint'(int'(f.dyp) - 4) * longint'(f.pitch);
    end else begin
      dx = longint'($signed(f.err_x));
      dy = longint'($signed(f.err_y));
    end
    cx = warp_error(v.cfg.a11, v.cfg.a12, dx, dy);
    cy = warp_error(v.cfg.a21, v.cfg.a22, dx, dy);
  endfunction

  // Predictor state after a fit, with the matrix active when the fit ends
  function automatic view_t view_after_fit(view_t v, fit_t f);
    longint cx;
    longint cy;
    int alpha;
    int beta;
    alpha = int'(v.cfg.fit_ctrl[13:8]);
    beta = int'(v.cfg.fit_ctrl[21:16]);
    fit_shift(v, f, cx, cy);
    if (f.flags == FIT_OK) begin
      v.pos_x = 48'(sext48(v.pos_x) + ((cx <<< 24) >>> alpha));
      v.rate_x = 48'(sext48(v.rate_x) + ((cx <<< 24) >>> beta));
      v.pos_y = 48'(sext48(v.pos_y) + ((cy <<< 24) >>> alpha));
      v.rate_y = 48'(sext48(v.rate_y) + ((cy <<< 24) >>> beta));
    end else if (f.flags == FIT_BORDER) begin
      v.pos_x = 48'(sext48(v.pos_x) + (cx <<< 24));
      v.pos_y = 48'(sext48(v.pos_y) + (cy <<< 24));
    end
    return v;
  endfunction

  // The same case fitted at another pitch: the lag and subpixel shift depend on the samples alone
  function automatic fit_t at_pitch(fit_t f, logic [7:0] pitch);
    fit_t g;
    int ex;
    int ey;
    g = f;
    g.pitch = pitch;
    ex = 256 * (int'(f.dxp) - 4) + int'($signed(f.ux));
    ey = 256 * (int'(f.dyp) - 4) + int'($signed(f.uy));
    if (f.flags == FIT_BORDER) begin
      ex = 256 * (int'(f.dxp) - 4);
      ey = 256 * (int'(f.dyp) - 4);
    end
    if (f.flags == FIT_OK || f.flags == FIT_BORDER) begin
      g.err_x = 32'(ex * int'(pitch));
      g.err_y = 32'(ey * int'(pitch));
    end
    return g;
  endfunction

  // Host register model
  logic [31:0] host_reg [0:255];
  logic [7:0]  template_model [0:1023];
  bit          template_owned = 1'b0;
  logic [31:0] ctrl_value = 32'h0;

  function automatic logic [31:0] host_mask(logic [7:0] address);
    case (address)
      8'h01: return 32'h0000_000F;
      8'h08: return 32'h0000_03FF;
      8'h10, 8'h11, 8'h12, 8'h13: return 32'h0003_FFFF;
      8'h14, 8'h15, 8'h17, 8'h18, 8'h19: return 32'h0000_FFFF;
      8'h16: return 32'h0000_00FF;
      8'h1A, 8'h1B: return 32'hFFFF_FFFF;
      8'h1C: return 32'h003F_3F0F;
      8'h20, 8'h22, 8'h24, 8'h26: return 32'hFFFF_FFFF;
      8'h21, 8'h23, 8'h25, 8'h27: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void host_model_reset();
    foreach (host_reg[i])
      host_reg[i] = 32'h0;
    host_reg[A_WARP_A11] = 32'h4000;
    host_reg[A_WARP_A22] = 32'h4000;
    host_reg[A_REF_X] = 32'h8000;
    host_reg[A_REF_Y] = 32'h8000;
    host_reg[A_REF_PITCH] = 32'd1;
    host_reg[A_REF_DWELL] = 32'd2;
    host_reg[A_REF_SETTLE] = 32'd16;
    host_reg[A_REF_TAIL] = 32'd16;
    host_reg[A_REF_INTERVAL] = 32'hFFFF_FFFF;
  endfunction

  function automatic config_t host_config();
    config_t c;
    c.a11 = host_reg[A_WARP_A11][17:0];
    c.a12 = host_reg[A_WARP_A12][17:0];
    c.a21 = host_reg[A_WARP_A21][17:0];
    c.a22 = host_reg[A_WARP_A22][17:0];
    c.ref_x = host_reg[A_REF_X][15:0];
    c.ref_y = host_reg[A_REF_Y][15:0];
    c.pitch = host_reg[A_REF_PITCH][7:0];
    c.dwell = host_reg[A_REF_DWELL][15:0];
    c.settle = host_reg[A_REF_SETTLE][15:0];
    c.tail = host_reg[A_REF_TAIL][15:0];
    c.interval = host_reg[A_REF_INTERVAL];
    c.threshold = host_reg[A_FIT_THRESHOLD];
    c.fit_ctrl = host_reg[A_FIT_CTRL];
    return c;
  endfunction

  function automatic view_t host_view(view_t base, bit config_bit, bit predictor_bit);
    view_t v;
    v = base;
    if (config_bit)
      v.cfg = host_config();
    if (predictor_bit) begin
      v.pos_x = {host_reg[8'h21][15:0], host_reg[8'h20]};
      v.pos_y = {host_reg[8'h23][15:0], host_reg[8'h22]};
      v.rate_x = {host_reg[8'h25][15:0], host_reg[8'h24]};
      v.rate_y = {host_reg[8'h27][15:0], host_reg[8'h26]};
    end
    return v;
  endfunction

  // DAC monitor state
  typedef enum int {M_IDLE, M_DWELL, M_GAP, M_SETTLE, M_RASTER, M_TAIL, M_RETURN} monitor_state_t;

  typedef struct packed {
    logic [63:0] file;
    logic        has_file;
    logic        old;
    logic [63:0] word;
  } dwell_t;

  monitor_state_t monitor_state = M_IDLE;
  bit          monitor_on = 1'b0;
  dwell_t      expected_q[$];
  dwell_t      current_dwell;
  int          remaining = 0;
  logic [15:0] held_x = 16'h0;
  logic [15:0] held_y = 16'h0;
  bit          in_gap = 1'b0;
  int          raster_index = 0;
  int          settle_count = 0;
  int          tail_count = 0;
  int          return_count = 0;
  int          return_settle_last = -1;
  config_t     scan_config;
  int          site_phase = -1;
  longint      idle_since = 0;
  view_t       current_view;
  view_t       pending_q[$];
  bit          view_unknown = 1'b0;
  int          view_switches = 0;
  real         switch_time = -1.0;
  real         scan_switch_time = -1.0;
  longint      scan_switch_cycle = -1;
  int          gaps_at_scan_end = 0;
  int          sites_at_scan_end = 0;
  int          resets_at_scan_end = 0;
  bit          file_checks = 1'b0;
  bit          scans_allowed = 1'b0;
  longint      pat_cut_cycle = -1000;
  real         dac_reset_time = -1.0;
  real         template_host_since = -1.0;
  bit          abort_pending = 1'b0;
  int          dac_resets = 0;
  int          reg_resets = 0;
  int          gaps_at_dac_reset = 0;

  // Monitor counters, read by the tests
  int  dwells_played = 0;
  int  sites_started = 0;
  int  sites_ended = 0;
  int  gaps_seen = 0;
  int  scans_started = 0;
  int  scans_ended = 0;
  int  old_dwells_played = 0;
  int  old_dwells_dropped = 0;
  int  sites_aborted = 0;
  real scan_end_time = 0.0;
  longint scan_end_cycle = 0;
  real first_strobe_time = -1.0;
  real site_end_time = 0.0;

  // Detector front end state
  int  sample_q[$];
  real sample_due_q[$];
  real sample_delay = 45.0;
  int  sample_drop = -1;
  int  sample_extra = -1;
  int  sample_doubled = 0;
  bit  detector_silent = 1'b0;
  int  samples_sent = 0;
  real last_sample_time = 0.0;
  bit  stray_samples = 1'b0;

  function automatic void push_sample(int k);
    if (k == sample_drop || detector_silent)
      return;
    sample_q.push_back(k);
    sample_due_q.push_back($realtime - dac_period / 2.0 + sample_delay);
    if (k == sample_extra || k < sample_doubled) begin
      sample_q.push_back(k);
      sample_due_q.push_back($realtime - dac_period / 2.0 + sample_delay);
    end
  endfunction

  // Match an output position against the active view, then against views that may have been taken on since
  function automatic bit position_ok(bit raster, int k, logic [63:0] word, logic [15:0] ox, logic [15:0] oy);
    int found;
    found = -1;
    if (!view_unknown && expected_xy(current_view, raster, k, word) == {oy, ox})
      return 1;
    for (int i = 0; i < pending_q.size(); i++)
      if (found < 0 && expected_xy(pending_q[i], raster, k, word) == {oy, ox})
        found = i;
    if (found < 0)
      return 0;
    current_view = pending_q[found];
    for (int i = 0; i <= found; i++)
      void'(pending_q.pop_front());
    view_unknown = 1'b0;
    view_switches++;
    switch_time = $realtime - dac_period / 2.0;
    if (scan_switch_time < 0.0) begin
      scan_switch_time = switch_time;
      scan_switch_cycle = dac_cycle;
    end
    file_checks = 1'b0;
    return 1;
  endfunction

  // Whether the active view or a newly applied one gives this position, without taking the view on
  function automatic bit position_possible(bit raster, int k, logic [63:0] word, logic [15:0] ox, logic [15:0] oy);
    if (!view_unknown && expected_xy(current_view, raster, k, word) == {oy, ox})
      return 1;
    foreach (pending_q[i])
      if (expected_xy(pending_q[i], raster, k, word) == {oy, ox})
        return 1;
    return 0;
  endfunction

  // Report a position mismatch; name a mix of the matrix of one state and the drift offset of another if it fits
  bit unknown_reported = 1'b0;

  function automatic string state_name(int index);
    if (index == 0)
      return "the active state";
    if (index > pending_q.size())
      return "the reset values";
    return $sformatf("newly applied state %0d", index);
  endfunction

  function automatic view_t state_at(int index);
    if (index == 0)
      return current_view;
    if (index > pending_q.size())
      return reset_view();
    return pending_q[index - 1];
  endfunction

  function automatic void position_fail(string what, bit raster, int k, logic [63:0] word, logic [15:0] ox,
                                        logic [15:0] oy, string clause);
    logic [31:0] e;
    view_t mix;
    view_t source;
    string detail;
    if (view_unknown && unknown_reported)
      return;
    e = expected_xy(current_view, raster, k, word);
    detail = "";
    for (int matrix = 0; matrix <= pending_q.size() + 1; matrix++)
      for (int offset = 0; offset <= pending_q.size() + 1; offset++)
        if (detail == "" && matrix != offset) begin
          mix = state_at(matrix);
          source = state_at(offset);
          mix.pos_x = source.pos_x;
          mix.pos_y = source.pos_y;
          if (expected_xy(mix, raster, k, word) == {oy, ox})
            detail = {", which is the matrix of ", state_name(matrix), " with the drift offset of ", state_name(offset)};
        end
    if (detail == "" && pending_q.size() > 0)
      detail = ", nor any newly applied state";
    if (view_unknown) begin
      unknown_reported = 1'b1;
      fail($sformatf("[%s] %s: dac_x/dac_y 0x%04h/0x%04h match none of the %0d whole states offered%s", clause, what,
                     ox, oy, pending_q.size(), detail));
    end else begin
      fail($sformatf("[%s] %s: dac_x/dac_y expected 0x%04h/0x%04h seen 0x%04h/0x%04h%s", clause, what,
                     e[15:0], e[31:16], ox, oy, detail));
    end
  endfunction

  function automatic bit in_scan();
    return monitor_state == M_SETTLE || monitor_state == M_RASTER || monitor_state == M_TAIL;
  endfunction

  // The player learns of rst_pat_n through a synchronizer, so a dwell that starts at the outputs this many
  // cycles after the reset fell can still be the dwell under way
  localparam int PAT_CUT_WINDOW = 16;

  // Drop dwells lost by rst_pat_n once the player can no longer have started them
  function automatic void drop_old_dwells();
    while (expected_q.size() > 0 && expected_q[0].old && dac_cycle > pat_cut_cycle + PAT_CUT_WINDOW) begin
      void'(expected_q.pop_front());
      old_dwells_dropped++;
    end
  endfunction

  function automatic void start_dwell(bit from_idle, logic [15:0] ox, logic [15:0] oy, logic ob);
    dwell_t d;
    int phase;
    drop_old_dwells();
    if (expected_q.size() == 0) begin
      fail("[Dwell stream] dac_strobe 1 with no transferred dwell left to play");
      monitor_state = M_IDLE;
      held_x = ox;
      held_y = oy;
      return;
    end
    d = expected_q.pop_front();
    if (d.old)
      old_dwells_played++;
    else if (from_idle)
      abort_pending = 1'b0;
    if (from_idle) begin
      sites_started++;
      phase = int'(dac_cycle % 256);
      if (first_strobe_time < 0.0)
        first_strobe_time = $realtime - dac_period / 2.0;
      if (site_phase < 0)
        site_phase = phase;
      else if (phase != site_phase)
        fail($sformatf("[Play] site started at clk_dac cycle %0d mod 256, earlier sites at %0d: not at drift phase 0",
                       phase, site_phase));
    end
    if (ob !== d.word[48])
      fail($sformatf("[Play] dwell %0d: dac_blank expected %0d seen %0d", dwells_played, d.word[48], ob));
    if (!position_ok(0, 0, d.word, ox, oy))
      position_fail($sformatf("dwell %0d (word 0x%016h)", dwells_played, d.word), 0, 0, d.word, ox, oy, "Warp");
    if (file_checks && d.has_file) begin
      if ({oy, ox} !== d.file[31:0] || ob !== d.file[32])
        fail($sformatf("[Warp] dwell %0d: outputs 0x%04h/0x%04h blank %0d, model file 0x%04h/0x%04h blank %0d",
                       dwells_played, ox, oy, ob, d.file[15:0], d.file[31:16], d.file[32]));
      if (int'(d.file[63:48]) != dwell_length(d.word))
        fail($sformatf("[Dwell stream] dwell %0d: model file count %0d, word count %0d", dwells_played,
                       d.file[63:48], dwell_length(d.word)));
    end
    current_dwell = d;
    remaining = dwell_length(d.word) - 1;
    monitor_state = M_DWELL;
    in_gap = 1'b0;
    held_x = ox;
    held_y = oy;
    dwells_played++;
  endfunction

  function automatic void start_raster_dwell(logic [15:0] ox, logic [15:0] oy, logic ob);
    if (ob !== 1'b0)
      fail($sformatf("[Reference scan] raster dwell %0d: dac_blank expected 0 seen %0d", raster_index, ob));
    if (!position_ok(1, raster_index, 64'h0, ox, oy))
      position_fail($sformatf("raster dwell %0d", raster_index), 1, raster_index, 64'h0, ox, oy, "Reference scan");
    push_sample(raster_index);
    remaining = raster_length(scan_config) - 1;
    monitor_state = M_RASTER;
    held_x = ox;
    held_y = oy;
  endfunction

  function automatic void start_scan();
    drop_old_dwells();
    scans_started++;
    scan_config = current_view.cfg;
    if (!scans_allowed)
      fail("[Reference scan] a scan started where the test allows none (REF_EN 0 or not due)");
    if (expected_q.size() == 0 || !expected_q[0].word[50])
      fail("[Reference scan] a scan was inserted before a dwell without ref_ok");
    if (template_host_since >= 0.0 && $realtime > template_host_since + 20.0 * dac_period)
      fail("[Template ownership] a scan started while CTRL.TEMPLATE_HOST is 1");
    settle_count = 1;
    return_settle_last = -1;
    monitor_state = M_SETTLE;
  endfunction

  function automatic void end_scan();
    scans_ended++;
    scan_end_time = $realtime - dac_period / 2.0;
    scan_end_cycle = dac_cycle;
    scan_switch_time = -1.0;
    scan_switch_cycle = -1;
    gaps_at_scan_end = gaps_seen;
    sites_at_scan_end = sites_ended;
    resets_at_scan_end = dac_resets;
  endfunction

  function automatic void end_site(bit aborted);
    sites_ended++;
    if (aborted) begin
      sites_aborted++;
      drop_old_dwells();
    end
    abort_pending = 1'b0;
    site_end_time = $realtime - dac_period / 2.0;
    monitor_state = M_IDLE;
    idle_since = dac_cycle;
  endfunction

  function automatic void gap_cycle(logic [15:0] ox, logic [15:0] oy, logic ob);
    if (ob !== 1'b1)
      fail($sformatf("[Underrun] cycle between dwells with dac_blank %0d (dwell too long or missing strobe)", ob));
    if (ox === held_x && oy === held_y) begin
      if (!in_gap) begin
        in_gap = 1'b1;
        if (!abort_pending)
          gaps_seen++;
      end
    end else if (position_ok(1, 0, 64'h0, ox, oy)) begin
      start_scan();
      held_x = ox;
      held_y = oy;
    end else begin
      fail($sformatf("[Underrun] position not held between dwells: expected 0x%04h/0x%04h seen 0x%04h/0x%04h",
                     held_x, held_y, ox, oy));
      held_x = ox;
      held_y = oy;
    end
  endfunction

  // Check one clk_dac output cycle
  function automatic void monitor_cycle();
    logic [15:0] ox;
    logic [15:0] oy;
    logic ob;
    logic os;
    bit again;
    int guard;
    ox = dac_x;
    oy = dac_y;
    ob = dac_blank;
    os = dac_strobe;
    if (!monitor_on)
      return;
    if ($isunknown({ox, oy, ob, os})) begin
      fail($sformatf("[Ports] DAC outputs unknown: x %h y %h blank %b strobe %b", ox, oy, ob, os));
      return;
    end
    if (!rst_dac_n) begin
      if ($realtime > dac_reset_time + 1.0 && {ox, oy, ob, os} !== {16'h0, 16'h0, 1'b1, 1'b0})
        fail($sformatf("[Ports] in rst_dac_n: x %h y %h blank %b strobe %b, expected 0 0 1 0", ox, oy, ob, os));
      held_x = 16'h0;
      held_y = 16'h0;
      abort_pending = 1'b0;
      monitor_state = M_IDLE;
      idle_since = dac_cycle;
      in_gap = 1'b0;
      return;
    end
    guard = 0;
    do begin
      again = 1'b0;
      guard++;
      case (monitor_state)
        M_IDLE: begin
          if (os)
            start_dwell(1, ox, oy, ob);
          else if (ob !== 1'b1 || ox !== held_x || oy !== held_y)
            fail($sformatf("[Play] between sites: expected blank 1 at 0x%04h/0x%04h, seen blank %0d at 0x%04h/0x%04h",
                           held_x, held_y, ob, ox, oy));
        end
        M_DWELL: begin
          if (remaining > 0) begin
            if (os) begin
              fail($sformatf("[Play] dwell %0d cut short: %0d cycles were still due", dwells_played - 1, remaining));
              start_dwell(0, ox, oy, ob);
            end else begin
              if (ob !== current_dwell.word[48])
                fail($sformatf("[Play] dwell %0d: dac_blank expected %0d seen %0d", dwells_played - 1,
                               current_dwell.word[48], ob));
              if (!position_ok(0, 0, current_dwell.word, ox, oy))
                position_fail($sformatf("dwell %0d", dwells_played - 1), 0, 0, current_dwell.word, ox, oy, "Warp");
              held_x = ox;
              held_y = oy;
              remaining--;
            end
          end else begin
            if (current_dwell.word[49])
              end_site(0);
            else
              monitor_state = M_GAP;
            again = 1'b1;
          end
        end
        M_GAP: begin
          if (abort_pending && dac_cycle > pat_cut_cycle + PAT_CUT_WINDOW) begin
            end_site(1);
            again = 1'b1;
          end else if (os && ob === 1'b0 && expected_q.size() > 0 && expected_q[0].word[50] &&
                       !position_possible(0, 0, expected_q[0].word, ox, oy) && position_ok(1, 0, 64'h0, ox, oy)) begin
            // With REF_SETTLE 0 the scan opens with its first raster dwell
            start_scan();
            settle_count = 0;
            again = 1'b1;
          end else if (os) begin
            start_dwell(0, ox, oy, ob);
          end else begin
            gap_cycle(ox, oy, ob);
          end
        end
        M_SETTLE: begin
          if (os) begin
            if (settle_count != int'(scan_config.settle))
              fail($sformatf("[Reference scan] settle lasted %0d cycles, REF_SETTLE is %0d", settle_count,
                             scan_config.settle));
            raster_index = 0;
            start_raster_dwell(ox, oy, ob);
          end else begin
            if (ob !== 1'b1)
              fail("[Reference scan] settle cycle with dac_blank 0");
            if (!position_ok(1, 0, 64'h0, ox, oy))
              position_fail("settle", 1, 0, 64'h0, ox, oy, "Reference scan");
            settle_count++;
          end
        end
        M_RASTER: begin
          if (remaining > 0) begin
            if (os) begin
              fail($sformatf("[Reference scan] raster dwell %0d shorter than %0d cycles", raster_index,
                             raster_length(scan_config)));
              raster_index++;
              start_raster_dwell(ox, oy, ob);
            end else begin
              if (ob !== 1'b0)
                fail($sformatf("[Reference scan] raster dwell %0d: dac_blank 1 inside the dwell", raster_index));
              if (!position_ok(1, raster_index, 64'h0, ox, oy))
                position_fail($sformatf("raster dwell %0d", raster_index), 1, raster_index, 64'h0, ox, oy,
                              "Reference scan");
              remaining--;
            end
          end else if (raster_index < 1599) begin
            if (!os)
              fail($sformatf("[Reference scan] no dac_strobe at raster dwell %0d", raster_index + 1));
            raster_index++;
            start_raster_dwell(ox, oy, ob);
          end else begin
            tail_count = 0;
            monitor_state = M_TAIL;
            again = 1'b1;
          end
        end
        M_TAIL: begin
          if (tail_count < int'(scan_config.tail)) begin
            if (os) begin
              fail($sformatf("[Reference scan] tail lasted %0d cycles, REF_TAIL is %0d", tail_count, scan_config.tail));
              end_scan();
              return_count = 0;
              monitor_state = M_RETURN;
              again = 1'b1;
            end else begin
              if (ob !== 1'b1)
                fail("[Reference scan] tail cycle with dac_blank 0");
              if (!position_ok(1, 1599, 64'h0, ox, oy))
                position_fail("tail", 1, 1599, 64'h0, ox, oy, "Reference scan");
              tail_count++;
              if (tail_count == int'(scan_config.tail))
                end_scan();
            end
          end else begin
            return_count = 0;
            monitor_state = M_RETURN;
            again = 1'b1;
          end
        end
        M_RETURN: begin
          if (expected_q.size() == 0) begin
            fail("[Reference scan] the scan ended with no held-back dwell to return to");
            monitor_state = M_GAP;
          end else if (return_count == 0 && !os && ob === 1'b1 &&
                       expected_xy(latest_view(), 0, 0, expected_q[0].word) != {oy, ox} &&
                       (ox !== held_x || oy !== held_y) && position_ok(1, 0, 64'h0, ox, oy)) begin
            // A scan that fell due meanwhile may follow at once, because the held-back dwell still has ref_ok
            start_scan();
            held_x = ox;
            held_y = oy;
          end else if (return_count < int'(scan_config.settle)) begin
            if (os) begin
              fail($sformatf("[Reference scan] return settle lasted %0d cycles, REF_SETTLE is %0d", return_count,
                             scan_config.settle));
              return_settle_last = return_count;
              start_dwell(0, ox, oy, ob);
            end else begin
              if (ob !== 1'b1)
                fail("[Reference scan] return settle cycle with dac_blank 0");
              if (!position_ok(0, 0, expected_q[0].word, ox, oy))
                position_fail("return settle at the held-back dwell", 0, 0, expected_q[0].word, ox, oy,
                              "Reference scan");
              held_x = ox;
              held_y = oy;
              return_count++;
            end
          end else begin
            return_settle_last = return_count;
            if (os) begin
              start_dwell(0, ox, oy, ob);
            end else begin
              if (!abort_pending)
                fail($sformatf("[Reference scan] no dac_strobe for the held-back dwell after %0d return settle cycles",
                               return_count));
              in_gap = 1'b1;
              monitor_state = M_GAP;
              again = 1'b1;
            end
          end
        end
        default: monitor_state = M_IDLE;
      endcase
    end while (again && guard < 4);
  endfunction

  always @(negedge clk_dac) begin
    dac_cycle++;
    monitor_cycle();
  end

  // Discard what rst_dac_n and rst_pat_n take away
  always @(negedge rst_dac_n) begin
    dac_reset_time = $realtime;
    dac_resets++;
    gaps_at_dac_reset = gaps_seen;
    abort_pending = 1'b0;
    expected_q.delete();
    pending_q.delete();
    current_view = reset_view();
    view_unknown = 1'b0;
    site_phase = -1;
  end

  // rst_pat_n alone ends a playing site after the dwell or scan under way, and discards the banked dwells
  always @(negedge rst_pat_n) begin
    pat_cut_cycle = dac_cycle;
    abort_pending = rst_dac_n;
    foreach (expected_q[i])
      expected_q[i].old = 1'b1;
  end

  // Detector front end
  always @(negedge clk_adc) begin
    if (sample_q.size() > 0 && sample_due_q[0] <= $realtime) begin
      det_valid = 1'b1;
      det_sample = scan_data[sample_q[0]];
      void'(sample_q.pop_front());
      void'(sample_due_q.pop_front());
      samples_sent++;
      last_sample_time = $realtime + ADC_PERIOD / 2.0;
    end else if (stray_samples) begin
      det_valid = 1'b1;
      det_sample = random32() & 8'hFF;
    end else begin
      det_valid = 1'b0;
      det_sample = random32() & 8'hFF;
    end
  end

  // Pattern link source
  typedef struct packed {
    logic [63:0] file;
    logic        has_file;
    logic        tlast;
    logic [63:0] word;
  } source_t;

  source_t source_q[$];
  source_t source_word;
  bit      source_busy = 1'b0;
  int      link_gap_percent = 0;
  longint  words_sent = 0;
  real     last_transfer_time = 0.0;
  real     pat_reset_time = -1.0;

  bit          feed_on = 1'b0;
  bit          feed_finish = 1'b0;
  int          feed_count_min = 2;
  int          feed_count_max = 6;
  int          feed_blank_percent = 10;
  int          feed_ref_ok_percent = 100;
  bit          feed_fixed = 1'b0;
  logic [15:0] feed_x = 16'h0;
  logic [15:0] feed_y = 16'h0;

  function automatic logic [63:0] make_word(logic [15:0] x, logic [15:0] y, int count, bit blank, bit last,
                                            bit ref_ok);
    return {13'h0, ref_ok, last, blank, 16'(count), y, x};
  endfunction

  // Pick a position well away from the reference raster
  function automatic logic [31:0] random_position();
    logic [15:0] x;
    logic [15:0] y;
    do begin
      x = 16'(random_range(16'h0400, 16'hFBFF));
      y = 16'(random_range(16'h0400, 16'hFBFF));
    end while (x > 16'h7C00 && x < 16'h8400 && y > 16'h7C00 && y < 16'h8400);
    return {y, x};
  endfunction

  function automatic bit next_source_word(output source_t s);
    logic [31:0] position;
    bit last;
    s = '0;
    if (source_q.size() > 0) begin
      s = source_q.pop_front();
      return 1;
    end
    if (!feed_on)
      return 0;
    position = feed_fixed ? {feed_y, feed_x} : random_position();
    last = feed_finish;
    s.word = make_word(position[15:0], position[31:16], random_range(feed_count_min, feed_count_max),
                       chance(feed_blank_percent), last, chance(feed_ref_ok_percent));
    s.tlast = last;
    if (last) begin
      feed_on = 1'b0;
      feed_finish = 1'b0;
    end
    return 1;
  endfunction

  initial begin : link_source
    bit transfer;
    bit ready_seen;
    dwell_t d;
    ready_seen = 1'b0;
    forever begin
      // Record a transfer at its own edge, ahead of any reset that falls before the next falling edge
      @(posedge clk_pat);
      transfer = pat_tvalid && ready_seen && rst_pat_n && rst_dac_n;
      if (transfer) begin
        d.word = source_word.word | (source_word.tlast ? 64'h0002_0000_0000_0000 : 64'h0);
        d.old = 1'b0;
        d.has_file = source_word.has_file;
        d.file = source_word.file;
        expected_q.push_back(d);
        words_sent++;
        last_transfer_time = $realtime;
        source_busy = 1'b0;
      end
      @(negedge clk_pat);
      ready_seen = pat_tready;
      if (!source_busy && !chance(link_gap_percent))
        source_busy = next_source_word(source_word);
      pat_tvalid = source_busy;
      pat_tdata = source_busy ? source_word.word : {random32(), random32()};
      pat_tlast = source_busy ? source_word.tlast : 1'b0;
    end
  end

  // No transfer while the logic behind the link is in reset; rst_dac_n reaches the refill within four clk_pat cycles
  real pat_foreign_time = -1.0;

  always @(negedge clk_pat) begin
    if (monitor_on && pat_tready !== 1'b0 &&
        ((!rst_pat_n && $realtime > pat_reset_time + PAT_PERIOD / 2.0 + 1.0) ||
         (!rst_dac_n && $realtime > pat_foreign_time + 4.5 * PAT_PERIOD + 1.0)))
      fail("[Resets] pat_tready 1 while rst_pat_n or rst_dac_n holds the refill in reset");
  end

  always @(negedge rst_pat_n)
    pat_reset_time = $realtime;

  always @(negedge rst_dac_n)
    pat_foreign_time = $realtime;

  // Register port host
  bit  reg_abort = 1'b0;
  int  reg_timeout = 400;
  real reg_reset_time = -1.0;
  real last_ack_time = 0.0;

  // The host handshake runs in one process; callers post a request and wait for its result
  bit          host_request = 1'b0;
  bit          host_request_we = 1'b0;
  bit          host_request_now = 1'b0;
  logic [7:0]  host_request_address = 8'h00;
  logic [31:0] host_request_data = 32'h0;
  logic [31:0] host_result = 32'h0;
  bit          host_result_acked = 1'b0;

  task automatic reg_access(input bit we, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input bit start_now);
    host_request_we = we;
    host_request_address = address;
    host_request_data = data;
    host_request_now = start_now;
    host_request = 1'b1;
    wait (!host_request);
    rdata = host_result;
    acked = host_result_acked;
  endtask

  // Keep the host model in step with a completed access. A write acknowledged just before rst_reg_n was wiped by
  // the reset, so it is left out.
  int resets_at_ack = 0;

  function automatic void host_model_update();
    if (!host_result_acked || resets_at_ack != reg_resets)
      return;
    if (host_request_we)
      host_model_write(host_request_address, host_request_data, template_owned);
    else if (host_request_address == A_TMPL_DATA)
      host_reg[A_TMPL_ADDR] = (host_reg[A_TMPL_ADDR] + 1) & 32'h3FF;
  endfunction

  initial begin : register_host
    int cycles;
    forever begin
      wait (host_request);
      reg_abort = 1'b0;
      host_result_acked = 1'b0;
      host_result = 32'h0;
      if (!host_request_now)
        @(negedge clk_reg);
      reg_we = host_request_we;
      reg_addr = host_request_address;
      reg_wdata = host_request_data;
      reg_req = 1'b1;
      cycles = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_abort)
          break;
        if (reg_ack === 1'b1) begin
          host_result = reg_rdata;
          host_result_acked = 1'b1;
          last_ack_time = $realtime;
          resets_at_ack = reg_resets;
          break;
        end
        cycles++;
        if (cycles > reg_timeout) begin
          fail($sformatf("[Register port] no reg_ack within %0d clk_reg cycles for %s of 0x%02h", reg_timeout,
                         choose(host_request_we, "write", "read"), host_request_address));
          break;
        end
      end
      reg_req = 1'b0;
      reg_abort = 1'b0;
      if (host_result_acked) begin
        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < 40) begin
          @(negedge clk_reg);
          cycles++;
        end
        if (cycles >= 40)
          fail("[Register port] reg_ack stayed 1 after reg_req fell");
      end
      reg_we = random32() & 1;
      reg_addr = random32() & 8'hFF;
      reg_wdata = random32();
      reg_abort = 1'b0;
      host_model_update();
      host_request = 1'b0;
    end
  end

  // Apply a completed write to the host model
  function automatic void host_model_write(logic [7:0] address, logic [31:0] data, bit owner);
    if (host_mask(address) != 32'h0)
      host_reg[address] = data & host_mask(address);
    if (address == A_TMPL_DATA) begin
      if (owner)
        template_model[host_reg[A_TMPL_ADDR][9:0]] = data[7:0];
      host_reg[A_TMPL_ADDR] = (host_reg[A_TMPL_ADDR] + 1) & 32'h3FF;
    end
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked, 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked, 1'b0);
  endtask

  // A read that a reset meets has no defined value, so it is not compared
  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string clause);
    logic [31:0] data;
    int resets;
    resets = dac_resets + reg_resets;
    reg_read(address, data);
    if (resets == dac_resets + reg_resets)
      check32($sformatf("register 0x%02h", address), data, expected, clause);
  endtask

  task automatic reg_expect_masked(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string clause);
    logic [31:0] data;
    int resets;
    resets = dac_resets + reg_resets;
    reg_read(address, data);
    if (resets == dac_resets + reg_resets)
      check32($sformatf("register 0x%02h under mask 0x%08h", address, mask), data & mask, expected & mask, clause);
  endtask

  // UNDERRUNS against the gaps seen since rst_dac_n; the player counts a few cycles before the outputs show it
  task automatic check_underruns(input string clause);
    logic [31:0] data;
    int earlier;
    int resets;
    earlier = gaps_seen - gaps_at_dac_reset;
    resets = dac_resets;
    reg_read(A_UNDERRUNS, data);
    if (resets == dac_resets && (int'(data) < earlier || int'(data) > gaps_seen - gaps_at_dac_reset + 1))
      fail($sformatf("[%s] UNDERRUNS is %0d, the outputs showed %0d underruns", clause, data, earlier));
  endtask

  // Compare COUNTS scans ended with an earlier read, counting every scan that ends at the DAC outputs
  task automatic check_scans_ended(input logic [31:0] earlier, input int scans, input string what);
    logic [31:0] data;
    int resets;
    resets = dac_resets;
    reg_read(A_COUNTS, data);
    if (resets == dac_resets && data[15:8] != 8'(int'(earlier[15:8]) + scans))
      fail($sformatf("[Registers] COUNTS scans ended is %0d %s, %0d expected", data[15:8], what,
                     (int'(earlier[15:8]) + scans) & 255));
  endtask

  // Register port protocol
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  int ack_after_req = 0;

  always @(posedge clk_reg) begin
    if (monitor_on && rst_reg_n) begin
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        fail("[Register port] reg_ack rose with no request pending");
      if (reg_ack === 1'b1 && !reg_req)
        ack_after_req++;
      else
        ack_after_req = 0;
      if (ack_after_req == 10)
        fail("[Register port] reg_ack still 1 ten cycles after reg_req fell");
    end
    ack_before = (reg_ack === 1'b1);
    req_before = reg_req;
  end

  always @(negedge clk_reg) begin
    if (monitor_on && !rst_reg_n && $realtime > reg_reset_time + 1.0 &&
        {reg_ack, reg_rdata, reg_irq} !== 34'h0)
      fail($sformatf("[Ports] in rst_reg_n: reg_ack %b reg_rdata %h reg_irq %b, expected all 0", reg_ack, reg_rdata,
                     reg_irq));
  end

  always @(negedge rst_reg_n) begin
    reg_reset_time = $realtime;
    reg_resets++;
  end

  // Host-side bookkeeping
  task automatic set_ctrl(input logic [31:0] value);
    if (!value[2])
      template_host_since = -1.0;
    reg_write(A_CTRL, value);
    ctrl_value = value;
    if (!value[2])
      template_owned = 1'b0;
    else if (template_host_since < 0.0)
      template_host_since = $realtime;
  endtask

  function automatic bit same_outputs(view_t a, view_t b);
    return a.cfg.a11 == b.cfg.a11 && a.cfg.a12 == b.cfg.a12 && a.cfg.a21 == b.cfg.a21 && a.cfg.a22 == b.cfg.a22 &&
           a.cfg.ref_x == b.cfg.ref_x && a.cfg.ref_y == b.cfg.ref_y && a.cfg.pitch == b.cfg.pitch &&
           raster_length(a.cfg) == raster_length(b.cfg) && a.cfg.settle == b.cfg.settle &&
           a.cfg.tail == b.cfg.tail && offset_code(a.pos_x) == offset_code(b.pos_x) &&
           offset_code(a.pos_y) == offset_code(b.pos_y);
  endfunction

  // Take on a new active state: directly when nothing plays, else as a state the outputs may switch to
  function automatic void take_view(view_t v);
    if (same_outputs(v, latest_view())) begin
      if (pending_q.size() > 0)
        pending_q[pending_q.size() - 1] = v;
      else
        current_view = v;
    end else if (monitor_state == M_IDLE && dac_cycle - idle_since > 32 && pending_q.size() == 0) begin
      current_view = v;
      view_unknown = 1'b0;
    end else begin
      pending_q.push_back(v);
    end
  endfunction

  function automatic view_t latest_view();
    return pending_q.size() > 0 ? pending_q[pending_q.size() - 1] : current_view;
  endfunction

  // The player copies before reg_ack returns, so the new state is offered to the monitor before the access
  task automatic apply(input bit config_bit, input bit predictor_bit);
    view_t v;
    int resets;
    int started;
    bit idle;
    resets = dac_resets;
    started = dwells_played;
    v = host_view(latest_view(), config_bit, predictor_bit);
    idle = monitor_state == M_IDLE && dac_cycle - idle_since > 32 && pending_q.size() == 0;
    if (same_outputs(v, latest_view()))
      take_view(v);
    else
      pending_q.push_back(v);
    reg_write(A_APPLY, {30'h0, predictor_bit, config_bit});
    if (resets != dac_resets) begin
      pending_q.delete();
      pending_q.push_back(host_view(reset_view(), config_bit, predictor_bit));
    end else if (idle && dwells_played == started && pending_q.size() == 1) begin
      current_view = pending_q.pop_front();
      view_unknown = 1'b0;
    end
  endtask

  // Offer the state after a fit; one that shows nothing new at the outputs is merged at once
  function automatic void expect_update(view_t v);
    if (same_outputs(v, latest_view()))
      take_view(v);
    else
      pending_q.push_back(v);
  endfunction

  task automatic write_config(input config_t c);
    reg_write(A_WARP_A11, {14'h0, c.a11});
    reg_write(A_WARP_A12, {14'h0, c.a12});
    reg_write(A_WARP_A21, {14'h0, c.a21});
    reg_write(A_WARP_A22, {14'h0, c.a22});
    reg_write(A_REF_X, {16'h0, c.ref_x});
    reg_write(A_REF_Y, {16'h0, c.ref_y});
    reg_write(A_REF_PITCH, {24'h0, c.pitch});
    reg_write(A_REF_DWELL, {16'h0, c.dwell});
    reg_write(A_REF_SETTLE, {16'h0, c.settle});
    reg_write(A_REF_TAIL, {16'h0, c.tail});
    reg_write(A_REF_INTERVAL, c.interval);
    reg_write(A_FIT_THRESHOLD, c.threshold);
    reg_write(A_FIT_CTRL, c.fit_ctrl);
  endtask

  task automatic write_predictor(input logic [47:0] pos_x, input logic [47:0] pos_y, input logic [47:0] rate_x,
                                 input logic [47:0] rate_y);
    reg_write(8'h20, pos_x[31:0]);
    reg_write(8'h21, {16'h0, pos_x[47:32]});
    reg_write(8'h22, pos_y[31:0]);
    reg_write(8'h23, {16'h0, pos_y[47:32]});
    reg_write(8'h24, rate_x[31:0]);
    reg_write(8'h25, {16'h0, rate_x[47:32]});
    reg_write(8'h26, rate_y[31:0]);
    reg_write(8'h27, {16'h0, rate_y[47:32]});
  endtask

  // Read the live snapshot as positions and rates
  task automatic read_live(output logic [47:0] pos_x, output logic [47:0] pos_y, output logic [47:0] rate_x,
                           output logic [47:0] rate_y);
    logic [31:0] word [0:7];
    for (int i = 0; i < 8; i++)
      reg_read(A_LIVE_X_LO + 8'(i), word[i]);
    pos_x = {word[1][15:0], word[0]};
    pos_y = {word[3][15:0], word[2]};
    rate_x = {word[5][15:0], word[4]};
    rate_y = {word[7][15:0], word[6]};
    for (int i = 1; i < 8; i += 2)
      if (word[i][31:16] != 16'h0)
        fail($sformatf("[Registers] LIVE register 0x%02h has bits above 15 set: 0x%08h", 8'h30 + i, word[i]));
  endtask

  // Compare a snapshot with a state, allowing the drift that the state's rate gives over at most max_cycles
  function automatic bit live_matches(view_t v, logic [47:0] pos_x, logic [47:0] pos_y, logic [47:0] rate_x,
                                      logic [47:0] rate_y, longint max_cycles);
    longint drift_x;
    longint drift_y;
    if (rate_x != v.rate_x || rate_y != v.rate_y)
      return 0;
    drift_x = sext48(pos_x) - sext48(v.pos_x);
    drift_y = sext48(pos_y) - sext48(v.pos_y);
    if (sext48(v.rate_x) == 0 && drift_x != 0)
      return 0;
    if (sext48(v.rate_y) == 0 && drift_y != 0)
      return 0;
    if (sext48(v.rate_x) != 0 && (drift_x / sext48(v.rate_x) < 0 || drift_x / sext48(v.rate_x) > max_cycles))
      return 0;
    if (sext48(v.rate_y) != 0 && (drift_y / sext48(v.rate_y) < 0 || drift_y / sext48(v.rate_y) > max_cycles))
      return 0;
    return 1;
  endfunction

  task automatic expect_live(input view_t a, input view_t b, input bit either, input string clause);
    logic [47:0] pos_x;
    logic [47:0] pos_y;
    logic [47:0] rate_x;
    logic [47:0] rate_y;
    read_live(pos_x, pos_y, rate_x, rate_y);
    if (!live_matches(a, pos_x, pos_y, rate_x, rate_y, 400000) &&
        !(either && live_matches(b, pos_x, pos_y, rate_x, rate_y, 400000)))
      fail($sformatf("[%s] LIVE snapshot x %012h y %012h rate %012h %012h, expected x %012h y %012h rate %012h %012h%s",
                     clause, pos_x, pos_y, rate_x, rate_y, a.pos_x, a.pos_y, a.rate_x, a.rate_y,
                     choose(either, " or the state after the update", "")));
  endtask

  // Waits on the monitor
  task automatic wait_clk_dac(input int cycles);
    repeat (cycles) @(negedge clk_dac);
  endtask

  task automatic wait_clk_reg(input int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic wait_sites_ended(input int target, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (sites_ended < target && cycles < max_cycles) begin
      @(negedge clk_dac);
      cycles++;
    end
    if (sites_ended < target)
      fail($sformatf("[Play] %s: %0d sites ended after %0d cycles, %0d expected (%0d words on the link, %0d transferred and not played, pat_tready %b, %0d dwells played)",
                     what, sites_ended, cycles, target, source_q.size() + source_busy, expected_q.size(), pat_tready,
                     dwells_played));
  endtask

  task automatic wait_scans_started(input int target, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (scans_started < target && cycles < max_cycles) begin
      @(negedge clk_dac);
      cycles++;
    end
    if (scans_started < target)
      fail($sformatf("[Reference scan] %s: no scan within %0d cycles", what, max_cycles));
  endtask

  task automatic wait_scans_ended(input int target, input int max_cycles);
    int cycles;
    cycles = 0;
    while (scans_ended < target && cycles < max_cycles) begin
      @(negedge clk_dac);
      cycles++;
    end
    if (scans_ended < target)
      fail("[Reference scan] the scan did not end");
    while (sample_q.size() > 0)
      @(negedge clk_adc);
    @(negedge clk_adc);
  endtask

  task automatic wait_dwells(input int count);
    int target;
    int cycles;
    target = dwells_played + count;
    cycles = 0;
    while (dwells_played < target && cycles < 60000) begin
      @(negedge clk_dac);
      cycles++;
    end
    if (dwells_played < target)
      fail($sformatf("[Play] %0d dwells did not play within %0d cycles (%0d scans started, monitor state %s)", count,
                     cycles, scans_started, monitor_state.name()));
  endtask

  // Poll a register until the masked value matches, within max_reads reads
  task automatic poll_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int max_reads, input string what, output logic [31:0] data);
    int reads;
    reads = 0;
    do begin
      reg_read(address, data);
      reads++;
    end while ((data & mask) != (expected & mask) && reads < max_reads);
    if ((data & mask) != (expected & mask))
      fail($sformatf("[Registers] %s: register 0x%02h still 0x%08h after %0d reads", what, address, data, reads));
  endtask

  // Reset pulses, each reset released after its own length
  task automatic pulse_resets(input bit dac, input bit adc, input bit pat, input bit rst_reg,
                              input real length_dac, input real length_adc, input real length_pat,
                              input real length_reg, input bit drop_access);
    if (rst_reg && drop_access && reg_req) begin
      reg_req = 1'b0;
      reg_abort = 1'b1;
    end
    if (dac)
      rst_dac_n = 1'b0;
    if (adc)
      rst_adc_n = 1'b0;
    if (pat)
      rst_pat_n = 1'b0;
    if (rst_reg) begin
      rst_reg_n = 1'b0;
      host_model_reset();
      template_owned = 1'b0;
      template_host_since = -1.0;
      ctrl_value = 32'h0;
    end
    fork
      if (dac) #(length_dac) rst_dac_n = 1'b1;
      if (adc) #(length_adc) rst_adc_n = 1'b1;
      if (pat) #(length_pat) rst_pat_n = 1'b1;
      if (rst_reg) #(length_reg) rst_reg_n = 1'b1;
    join
  endtask

  // Bring the block up from power-on
  task automatic bring_up();
    real hold;
    current_view = reset_view();
    host_model_reset();
    foreach (template_model[i])
      template_model[i] = 8'h00;
    start_clocks();

    // Run the clocks with the resets released first: a two-state simulator starts the reset synchronizers at 0,
    // and the logic behind them sees an asserting edge only if they have risen once
    #320.0;
    rst_dac_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_pat_n = 1'b0;
    rst_reg_n = 1'b0;
    #2.0;
    monitor_on = 1'b1;
    hold = 300.0 + real'(random_range(0, 5000)) / 100.0;
    fork
      #(hold + real'(random_range(0, 3000)) / 100.0) rst_dac_n = 1'b1;
      #(hold + real'(random_range(0, 3000)) / 100.0) rst_adc_n = 1'b1;
      #(hold + real'(random_range(0, 3000)) / 100.0) rst_pat_n = 1'b1;
      #(hold + real'(random_range(0, 3000)) / 100.0) rst_reg_n = 1'b1;
    join
    wait_clk_reg(6);
  endtask

  // Reset values from the Registers table
  task automatic check_reset_registers(input bit host, input bit player, input string clause);
    if (host) begin
      for (int address = 1; address < 8'h28; address++)
        if (host_mask(8'(address)) != 32'h0)
          reg_expect(8'(address), host_reg[address], clause);
    end
    if (player) begin
      reg_expect(A_STATUS, 32'h0, clause);
      for (int address = 8'h30; address < 8'h38; address++)
        reg_expect(8'(address), 32'h0, clause);
      for (int address = 8'h40; address < 8'h48; address++)
        reg_expect(8'(address), 32'h0, clause);
    end
  endtask

  // Check the ID register and return the lane count
  task automatic check_id(output int lanes);
    logic [31:0] data;
    reg_read(A_ID, data);
    lanes = int'(data[7:0]);
    check32("ID[31:8]", {8'h0, data[31:8]}, 32'h0044_5001, "Registers");
    if (lanes != 12 && lanes != 16 && lanes != 18 && lanes != 24)
      fail($sformatf("[Registers] ID lanes %0d is not one of 12, 16, 18 or 24", lanes));
  endtask

  // Unused addresses read 0 and ignore writes, read-only registers ignore writes
  task automatic check_unused_addresses();
    logic [31:0] data;
    logic [7:0] spare [0:7];
    spare = '{8'h05, 8'h0A, 8'h1D, 8'h28, 8'h38, 8'h48, 8'h80, 8'hFF};
    foreach (spare[i]) begin
      reg_write(spare[i], random32());
      reg_expect(spare[i], 32'h0, "Register port");
    end
    reg_write(A_ID, 32'h0);
    reg_read(A_ID, data);
    check32("ID after a write", {8'h0, data[31:8]}, 32'h0044_5001, "Register port");
    reg_write(A_UNDERRUNS, 32'h1234);
    reg_expect(A_UNDERRUNS, 32'h0, "Register port");
    reg_write(A_COUNTS, 32'hFFFF_FFFF);
    reg_expect(A_COUNTS, 32'h0, "Register port");
  endtask

  // Template load through the host port
  task automatic take_template();
    logic [31:0] data;
    set_ctrl(ctrl_value | CTRL_TEMPLATE_HOST);
    poll_reg(A_STATUS, 32'h1 << ST_TEMPLATE_HOST, 32'h1 << ST_TEMPLATE_HOST, 4000, "template grant", data);
    template_owned = 1'b1;
  endtask

  task automatic give_template();
    logic [31:0] data;
    set_ctrl(ctrl_value & ~CTRL_TEMPLATE_HOST);
    poll_reg(A_STATUS, 32'h1 << ST_TEMPLATE_HOST, 32'h0, 40, "template release", data);
  endtask

  task automatic load_template(input int readback);
    int address;
    take_template();
    reg_write(A_TMPL_ADDR, 32'h0);
    for (int i = 0; i < 1024; i++)
      reg_write(A_TMPL_DATA, {24'h0, template_file[i]});
    reg_expect(A_TMPL_ADDR, 32'h0, "Registers");
    for (int i = 0; i < readback; i++) begin
      address = random_range(0, 1023);
      reg_write(A_TMPL_ADDR, 32'(address));
      reg_expect(A_TMPL_DATA, {24'h0, template_model[address]}, "Template ownership");
      reg_expect(A_TMPL_ADDR, 32'((address + 1) % 1024), "Registers");
    end
    give_template();
  endtask

  // Read the fit results and compare them with the case
  task automatic check_fit(input fit_t f, input int fail_run, input string name);
    logic [31:0] data;
    reg_expect(A_SAMPLE_COUNT, 32'd1600, "Capture and correlation");
    reg_expect(A_FIT_PEAK, f.peak, "Fit");
    reg_expect(A_FIT_LAG, {20'h0, f.dyp, 4'h0, f.dxp}, "Fit");
    if (f.flags == FIT_OK)
      reg_expect(A_FIT_SUB, {f.uy, f.ux}, "Fit");
    reg_read(A_FIT_RESULT, data);
    check32({"FIT_RESULT flags, case ", name}, {27'h0, data[4:0]}, {27'h0, f.flags}, "Fit");
    check32({"FIT_RESULT fail_run, case ", name}, {28'h0, data[11:8]}, 32'(fail_run), "Fit");
  endtask

  // Wait until COUNTS shows the given number of correlations ended and STATUS.corr_busy has fallen
  task automatic wait_fit_done(input int correlations, input int max_reads);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      wait_clk_reg(10);
      reg_read(A_COUNTS, data);
      reads++;
    end while (int'(data[23:16]) != (correlations & 255) && reads < max_reads);
    if (int'(data[23:16]) != (correlations & 255))
      fail($sformatf("[Capture and correlation] COUNTS correlations ended is %0d after %0d polls, %0d expected",
                     data[23:16], reads, correlations));
    poll_reg(A_STATUS, 32'h1 << ST_CORR_BUSY, 32'h0, 200, "end of the fit", data);
  endtask

  // Time a fit's update at the DAC outputs from the scan's last tail cycle against SURFACE_CYCLES
  localparam int FINE_LATENCY = 208;
  localparam int BORDER_LATENCY = 178;
  localparam int LATENCY_SPREAD = 2;

  int fine_timed = 0;
  int border_timed = 0;

  function automatic void check_correction(fit_t f, bit visible, logic [15:0] surface, string name);
    longint cycles;
    longint low;
    if ((f.flags != FIT_OK && f.flags != FIT_BORDER) || !visible)
      return;
    if (gaps_seen != gaps_at_scan_end || sites_ended != sites_at_scan_end || dac_resets != resets_at_scan_end) begin
      note($sformatf("case %s: a gap, a site end or a reset came before the update, so it is not timed", name));
      return;
    end
    if (scan_switch_time < 0.0) begin
      fail($sformatf("[Fit] case %s: the update never reached the DAC outputs while the site played", name));
      return;
    end
    cycles = longint'((scan_switch_time - scan_end_time) / dac_period);
    low = longint'(surface) + ((f.flags == FIT_OK) ? FINE_LATENCY : BORDER_LATENCY);
    if (cycles < low || cycles > low + LATENCY_SPREAD)
      fail($sformatf("[Fit] case %s: update at the DAC outputs %0d cycles after the last tail cycle, SURFACE_CYCLES %0d + %0d to %0d expected",
                     name, cycles, surface, low - longint'(surface), low + LATENCY_SPREAD - longint'(surface)));
    else if (f.flags == FIT_OK)
      fine_timed++;
    else
      border_timed++;
  endfunction

  // Program a site case's configuration and queue its dwells
  function automatic view_t case_view(view_t base);
    view_t v;
    v = base;
    v.cfg.a11 = cfg_file[0][17:0];
    v.cfg.a12 = cfg_file[1][17:0];
    v.cfg.a21 = cfg_file[2][17:0];
    v.cfg.a22 = cfg_file[3][17:0];
    v.pos_x = {cfg_file[5][15:0], cfg_file[4]};
    v.pos_y = {cfg_file[7][15:0], cfg_file[6]};
    v.rate_x = 48'h0;
    v.rate_y = 48'h0;
    return v;
  endfunction

  task automatic load_site_case(input string name, output int length);
    view_t v;
    logic [31:0] xy;
    string prefix;
    prefix = "tests/cases/";
    length = 0;
    if (!need_file({prefix, "site_", name, ".hex"}) || !need_file({prefix, "dac_", name, ".hex"}) ||
        !need_file({prefix, "cfg_", name, ".hex"}))
      return;
    foreach (site_file[i])
      site_file[i] = 64'h0;
    foreach (dac_file[i])
      dac_file[i] = 64'h0;
    $readmemh({prefix, "site_", name, ".hex"}, site_file);
    $readmemh({prefix, "dac_", name, ".hex"}, dac_file);
    $readmemh({prefix, "cfg_", name, ".hex"}, cfg_file);
    for (int i = 0; i < 4096 && length == 0; i++)
      if (site_file[i][49])
        length = i + 1;
    if (length == 0) begin
      fail($sformatf("[Dwell stream] site_%s.hex has no dwell with the last bit", name));
      return;
    end
    v = case_view(reset_view());
    for (int i = 0; i < length; i++) begin
      xy = warp_xy(v, site_file[i][15:0], site_file[i][31:16]);
      if (xy != dac_file[i][31:0] || dac_file[i][32] != site_file[i][48] ||
          int'(dac_file[i][63:48]) != dwell_length(site_file[i]))
        fail($sformatf("[Warp] dac_%s.hex line %0d is %016h, the bench computes x %04h y %04h blank %0d count %0d",
                       name, i, dac_file[i], xy[15:0], xy[31:16], site_file[i][48], dwell_length(site_file[i])));
    end
  endtask

  task automatic program_site_case(input bit apply_config);
    reg_write(A_WARP_A11, {14'h0, cfg_file[0][17:0]});
    reg_write(A_WARP_A12, {14'h0, cfg_file[1][17:0]});
    reg_write(A_WARP_A21, {14'h0, cfg_file[2][17:0]});
    reg_write(A_WARP_A22, {14'h0, cfg_file[3][17:0]});
    write_predictor({cfg_file[5][15:0], cfg_file[4]}, {cfg_file[7][15:0], cfg_file[6]}, 48'h0, 48'h0);
    apply(apply_config, 1'b1);
  endtask

  // Queue the loaded site case on the link; tlast_only moves the end of site from the last bit to pat_tlast
  function automatic void queue_site_case(int length, bit tlast_only, bit reserved_noise);
    source_t s;
    for (int i = 0; i < length; i++) begin
      s.word = site_file[i];
      s.tlast = site_file[i][49];
      if (tlast_only && i == length - 1)
        s.word[49] = 1'b0;
      if (reserved_noise)
        s.word[63:51] = 13'(random32());
      s.has_file = 1'b1;
      s.file = dac_file[i];
      source_q.push_back(s);
    end
  endfunction

  function automatic void queue_word(logic [63:0] word, bit tlast);
    source_t s;
    s = '0;
    s.word = word;
    s.tlast = tlast;
    source_q.push_back(s);
  endfunction

  // Configuration used by most runs: identity warp, default raster
  function automatic config_t base_config(logic [7:0] pitch, logic [31:0] interval, logic [31:0] threshold,
                                          int fail_limit, int alpha, int beta);
    config_t c;
    c = reset_config();
    c.pitch = pitch;
    c.interval = interval;
    c.threshold = threshold;
    c.fit_ctrl = {10'h0, 6'(beta), 2'h0, 6'(alpha), 4'h0, 4'(fail_limit)};
    return c;
  endfunction

  // Run one scan on a playing site, with the given samples; REF_EN is set only until the scan starts
  task automatic run_scan(input int drop, input int extra, input int max_cycles);
    int started;
    int ended;
    started = scans_started;
    ended = scans_ended;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    sample_drop = drop;
    sample_extra = extra;
    scans_allowed = 1'b1;
    set_ctrl(ctrl_value | CTRL_REF_EN);
    wait_scans_started(started + 1, max_cycles, "scan after REF_EN");
    set_ctrl(ctrl_value & ~CTRL_REF_EN);
    wait_scans_ended(ended + 1, 20000);
    sample_drop = -1;
    sample_extra = -1;
  endtask

  // Step through a finished site: nothing left queued, the link idle
  task automatic finish_feed(input int max_cycles, input string what);
    int target;
    target = sites_ended + 1;
    feed_finish = 1'b1;
    wait_sites_ended(target, max_cycles, what);
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: sustained site at a mean count of 2 with one scan, correlation and fit
  task automatic test_workload();
    fit_t f;
    view_t earlier;
    view_t updated;
    config_t c;
    logic [31:0] data;
    logic [31:0] position;
    longint step_x;
    longint step_y;
    int lanes;
    real last_sample;
    real correction;
    bit busy_seen;
    int errors_before;
    note("run workload: bring-up");
    bring_up();
    check_reset_registers(1, 1, "Registers");
    check_id(lanes);
    $display("FIGURE lanes %0d", lanes);
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("center", f, case_ok);
    if (!case_ok)
      return;
    note("run workload: template load");
    load_template(16);

    // Place the predictor so that the update moves both rounded offsets by one code
    // A beta shift of 20 gives the fit a rate update that LIVE_RATE shows.
    c = base_config(f.pitch, 32'd1500, f.threshold, 0, 0, 20);
    write_config(c);
    step_x = (longint'($signed(f.err_x)) <<< 24);
    step_y = (longint'($signed(f.err_y)) <<< 24);
    if (step_x == 0 && step_y == 0)
      fail("[Fit] the center case gives no update, so the correction cannot be seen");
    write_predictor(placed_position(3, f.err_x, 0), placed_position(-2, f.err_y, 0), 48'h0, 48'h0);
    apply(1, 1);
    earlier = current_view;
    updated = view_after_fit(earlier, f);
    if (warp_xy(earlier, 16'h3000, 16'h5000) == warp_xy(updated, 16'h3000, 16'h5000))
      fail("[Fit] the predictor update does not change the constant stretch's output");
    set_ctrl(CTRL_RUN | CTRL_REF_EN | CTRL_IRQ_EN);
    scans_allowed = 1'b1;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];

    // Queue the site: 1,500 dwells of mean count 2, then a constant, unblanked stretch after the scan
    note("run workload: site of 6,500 dwells with a scan before dwell 1,500");
    for (int i = 0; i < 1500; i++) begin
      position = random_position();
      queue_word(make_word(position[15:0], position[31:16], random_range(1, 3), chance(10), 0, 0), 0);
    end
    for (int i = 0; i < 5000; i++)
      queue_word(make_word(16'h3000, 16'h5000, 2, 0, i == 4999, i == 0), 0);
    wait_scans_started(1, 20000, "workload scan");
    reg_expect_masked(A_STATUS, 32'h3, 32'h3, "Registers");
    wait_scans_ended(1, 20000);
    last_sample = last_sample_time;
    pending_q.push_back(updated);
    note($sformatf("run workload: scan ended, %0d samples returned", samples_sent));

    // Watch the correlation: busy flag and whole snapshots
    busy_seen = 1'b0;
    for (int i = 0; i < 6; i++) begin
      reg_read(A_STATUS, data);
      busy_seen |= data[ST_CORR_BUSY];
      expect_live(earlier, updated, 1, "Register port");
    end
    if (!busy_seen)
      fail("[Registers] STATUS.corr_busy never read 1 during the correlation");
    wait_fit_done(1, 400);
    check_fit(f, 0, "center");
    reg_read(A_SURFACE_CYCLES, data);
    $display("FIGURE surface_cycles %0d", data[15:0]);
    if (data[15:0] == 16'h0)
      fail("[Capture and correlation] SURFACE_CYCLES is 0 after a correlation");
    errors_before = errors;
    check_correction(f, !same_outputs(earlier, updated), data[15:0], "center");
    if (fine_timed != 1 && errors == errors_before)
      fail("[Verification] the correction latency of the workload's fit was not timed");
    wait_sites_ended(1, 40000, "workload site");
    $display("FIGURE site_start_ns %0d", longint'(first_strobe_time));
    $display("FIGURE site_end_ns %0d", longint'(site_end_time));
    if (view_switches == 0) begin
      fail("[Fit] the corrected position never reached the DAC outputs before the site ended");
    end else begin
      correction = switch_time - last_sample;
      $display("FIGURE correction_ns %0d", longint'(correction));
      if (correction > 110000.0)
        fail($sformatf("[Fit] correction took %0.0f ns, the requirement is at most 110 us", correction));
    end

    // Counters and status after the site
    reg_expect(A_UNDERRUNS, 32'h0, "Link limit");
    reg_expect(A_COUNTS, 32'h0101_0101, "Registers");
    reg_expect_masked(A_STATUS, 32'hF1F, 32'h0, "Registers");
    expect_live(updated, updated, 0, "Fit");
    note($sformatf("run workload: %0d dwells, correction %0.0f ns ... ok", dwells_played, switch_time - last_sample));
  endtask

  // underrun: count-1 dwells over several banks
  task automatic test_underrun();
    int length;
    int gaps_first;
    note("run underrun: bring-up");
    bring_up();
    load_site_case("count1", length);
    if (length == 0)
      return;
    program_site_case(1);
    set_ctrl(CTRL_RUN);
    file_checks = 1'b1;

    note($sformatf("run underrun: count1 site, %0d dwells, link at full rate", length));
    queue_site_case(length, 0, 0);
    wait_sites_ended(1, 200000, "count1 site");
    if (gaps_seen == 0)
      fail("[Underrun] a site of count-1 dwells over several banks played with no underrun");
    reg_expect(A_UNDERRUNS, 32'(gaps_seen), "Underrun");
    reg_expect_masked(A_STATUS, 32'h1 << ST_UNDERRUN, 32'h1 << ST_UNDERRUN, "Underrun");
    reg_write(A_CLEAR, 32'h1 << ST_UNDERRUN);
    reg_expect_masked(A_STATUS, 32'hF11, 32'h0, "Registers");
    gaps_first = gaps_seen;
    note($sformatf("run underrun: %0d dwells, %0d underruns ... ok", dwells_played, gaps_seen));

    // Throttle the link to force longer and more frequent underruns
    note("run underrun: count1 site again with a throttled link");
    link_gap_percent = 30;
    queue_site_case(length, 0, 0);
    wait_sites_ended(2, 300000, "throttled count1 site");
    link_gap_percent = 0;
    reg_expect(A_UNDERRUNS, 32'(gaps_seen), "Underrun");
    if (gaps_seen == gaps_first)
      fail("[Underrun] the throttled site played with no underrun");
    reg_expect_masked(A_STATUS, 32'h1 << ST_UNDERRUN, 32'h1 << ST_UNDERRUN, "Underrun");
    reg_expect_masked(A_COUNTS, 32'hFF, 32'h2, "Registers");
    if (dwells_played != 2 * length)
      fail($sformatf("[Underrun] %0d dwells played, %0d transferred", dwells_played, 2 * length));
    note($sformatf("run underrun: %0d underruns in all ... ok", gaps_seen));
  endtask

  // warp: site cases with saturation, negative coefficients and rounding, and an apply during play
  task automatic test_warp();
    int length;
    int sites;
    logic [47:0] pos_x;
    logic [47:0] pos_y;
    logic [47:0] rate_x;
    logic [47:0] rate_y;
    longint start_cycle;
    longint start_x;
    longint start_y;
    longint elapsed;
    longint moved;
    fit_t dark;
    config_t c;
    logic [15:0] previous_x;
    logic [15:0] previous_y;
    bit previous_on;
    bit on_site;
    int step_x;
    int step_y;
    int steps;
    int landings;
    int quiet;
    int cycles;
    int raster;
    string names [0:4];
    names = '{"basic", "warp", "round", "long", "refok"};
    note("run warp: bring-up");
    bring_up();
    check_unused_addresses();
    set_ctrl(CTRL_RUN);
    sites = 0;
    foreach (names[i]) begin
      load_site_case(names[i], length);
      if (length == 0)
        continue;
      program_site_case(1);
      expect_live(current_view, current_view, 0, "Drift predictor");
      file_checks = 1'b1;
      link_gap_percent = (names[i] == "round") ? 40 : 0;
      queue_site_case(length, names[i] == "long", names[i] == "warp");
      sites++;
      wait_sites_ended(sites, 100000, names[i]);
      if (dwells_played != words_sent)
        fail($sformatf("[Dwell stream] %0d dwells played, %0d transferred", dwells_played, words_sent));
      note($sformatf("run warp: site %s, %0d dwells%s ... ok", names[i], length,
                     choose(names[i] == "long", ", end of site by pat_tlast only", "")));
    end
    file_checks = 1'b0;
    link_gap_percent = 0;
    reg_expect(A_UNDERRUNS, 32'h0, "Link limit");
    reg_expect_masked(A_COUNTS, 32'hFF, 32'(sites), "Registers");

    // Apply a new warp while a site plays: later cycles take the new values
    note("run warp: APPLY while a site plays");
    feed_count_min = 2;
    feed_count_max = 8;
    feed_blank_percent = 20;
    feed_ref_ok_percent = 0;
    feed_on = 1'b1;
    wait_dwells(300);
    wait_clk_dac(200);
    reg_write(A_WARP_A11, 32'h3_C000);
    reg_write(A_WARP_A12, 32'h0_2000);
    reg_write(A_WARP_A21, 32'h3_F000);
    reg_write(A_WARP_A22, 32'h0_6000);
    reg_write(8'h21, 32'h0000_FFF0);
    reg_write(8'h23, 32'h0000_0011);
    apply(1, 1);
    wait_dwells(300);
    if (pending_q.size() != 0 || view_switches == 0)
      fail("[Where requests meet] outputs never took the values of an APPLY during play");
    finish_feed(100000, "site with APPLY");
    note("run warp: APPLY while a site plays ... ok");

    // Let the predictor drift between sites: every 256 idle cycles it moves by 256 times the rate
    note("run warp: drift between sites");
    wait_clk_dac(700);
    write_predictor(48'h0, 48'h0, 48'h0000_0100_0000, 48'hFFFF_FF80_0000);
    apply(0, 1);
    read_live(pos_x, pos_y, rate_x, rate_y);
    check32("LIVE rate x", {16'h0, rate_x[47:32]}, 32'h0, "Drift predictor");
    check32("LIVE rate x low", rate_x[31:0], 32'h0100_0000, "Drift predictor");
    start_x = sext48(pos_x);
    start_y = sext48(pos_y);
    start_cycle = dac_cycle;
    wait_clk_dac(3000);
    read_live(pos_x, pos_y, rate_x, rate_y);
    elapsed = dac_cycle - start_cycle;
    moved = (sext48(pos_x) - start_x) / 64'sh100_0000;
    if (moved % 256 != 0 || moved < elapsed - 600 || moved > elapsed + 600)
      fail($sformatf("[Drift predictor] x moved by %0d rate steps over about %0d idle cycles", moved, elapsed));
    if (sext48(pos_y) - start_y != -(moved / 2) * 64'sh100_0000)
      fail($sformatf("[Drift predictor] y moved by %0d, not by %0d steps of its rate", sext48(pos_y) - start_y,
                     moved));
    write_predictor(48'h0, 48'h0, 48'h0, 48'h0);
    apply(0, 1);
    note($sformatf("run warp: drift %0d steps in %0d idle cycles ... ok", moved, elapsed));

    // Drift at one code a cycle across the landing of a border fit that moves both axes by -8 codes. The
    // monitor holds the drift offset still over a site, so it is off, and each output step is checked here and
    // each raster dwell's sample sent from here.
    note("run warp: rate of one code a cycle across a fit's landing");
    fit_case_task("dark", dark, case_ok);
    if (!case_ok)
      return;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    c = base_config(8'd2, 32'd1, 32'h0, 0, 0, 63);
    c.ref_x = 16'h2000;
    c.ref_y = 16'h2000;
    write_config(c);
    write_predictor(48'hB1E0_0000_0000, 48'h0, 48'h0001_0000_0000, 48'h0);
    monitor_on = 1'b0;
    reg_write(A_APPLY, 32'h3);
    for (int i = 0; i < 500; i++)
      queue_word(make_word(16'h8000, 16'h8000, 20, 0, i == 499, i == 1), i == 499);
    set_ctrl(CTRL_RUN | CTRL_REF_EN);

    // Check each step between unblanked cycles at the site's position, until the outputs rest blanked after the scan
    previous_on = 1'b0;
    previous_x = 16'h0;
    previous_y = 16'h0;
    steps = 0;
    landings = 0;
    quiet = 0;
    cycles = 0;
    raster = 0;
    while (cycles < 30000 && !(raster == 1600 && quiet > 300)) begin
      @(negedge clk_dac);
      cycles++;
      on_site = dac_blank === 1'b0 && dac_y > 16'h7000 && dac_y < 16'h9000;
      if (dac_strobe === 1'b1 && dac_blank === 1'b0 && !on_site) begin
        push_sample(raster);
        raster++;
      end
      if (on_site && previous_on) begin
        step_x = int'(dac_x) - int'(previous_x);
        step_y = int'(dac_y) - int'(previous_y);
        steps++;
        if (step_x == -7 && step_y == -8)
          landings++;
        else if (step_x != 1 || step_y != 0)
          fail($sformatf("[Drift predictor] dac_x stepped by %0d and dac_y by %0d between two output cycles of a playing site; +1 and 0 expected, or -7 and -8 where the fit lands",
                         step_x, step_y));
      end
      previous_on = on_site;
      previous_x = dac_x;
      previous_y = dac_y;
      quiet = (dac_blank === 1'b0) ? 0 : quiet + 1;
    end
    if (landings != 1)
      fail($sformatf("[Drift predictor] the fit's landing (dac_x -7, dac_y -8) was seen %0d times in the site, once expected",
                     landings));
    if (steps < 9000 || raster != 1600)
      fail($sformatf("[Verification] %0d output steps of the site and %0d raster dwells were seen", steps, raster));

    // Stop the drift and hand the outputs back to the monitor
    set_ctrl(CTRL_RUN);
    write_predictor(48'h0, 48'h0, 48'h0, 48'h0);
    reg_write(A_APPLY, 32'h2);
    wait_clk_dac(300);
    expected_q.delete();
    pending_q.delete();
    current_view = host_view(current_view, 1, 1);
    view_unknown = 1'b0;
    monitor_state = M_IDLE;
    held_x = dac_x;
    held_y = dac_y;
    idle_since = dac_cycle;
    monitor_on = 1'b1;
    expect_live(current_view, current_view, 0, "Drift predictor");
    note($sformatf("run warp: %0d output steps of one code, one landing of (-7, -8) ... ok", steps));
  endtask

  // template: ownership against the correlator, refused writes, a scan due during a load
  task automatic test_template();
    fit_t f;
    logic [31:0] data;
    int refused;
    int last_address;
    bit busy_seen;
    note("run template: bring-up");
    bring_up();
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("center", f, case_ok);
    if (!case_ok)
      return;

    // Refused accesses without ownership: nothing written, reads 0, address still advances
    note("run template: accesses without ownership");
    reg_write(A_TMPL_ADDR, 32'd100);
    reg_write(A_TMPL_DATA, 32'hA5);
    reg_expect(A_TMPL_ADDR, 32'd101, "Template ownership");
    reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h1 << ST_TEMPLATE_REFUSED, "Template ownership");
    reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
    reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h0, "Registers");
    reg_expect(A_TMPL_DATA, 32'h0, "Template ownership");
    reg_expect(A_TMPL_ADDR, 32'd102, "Template ownership");
    reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h1 << ST_TEMPLATE_REFUSED, "Template ownership");
    reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
    note("run template: accesses without ownership ... ok");

    // Load, read back, wrap at 1,024
    note("run template: load and read back");
    load_template(0);
    take_template();
    reg_write(A_TMPL_ADDR, 32'd1023);
    reg_expect(A_TMPL_DATA, {24'h0, template_file[1023]}, "Template ownership");
    reg_expect(A_TMPL_ADDR, 32'd0, "Registers");
    reg_expect(A_TMPL_DATA, {24'h0, template_file[0]}, "Template ownership");
    reg_expect(A_TMPL_DATA, {24'h0, template_file[1]}, "Template ownership");
    reg_write(A_TMPL_ADDR, 32'd100);
    reg_expect(A_TMPL_DATA, {24'h0, template_file[100]}, "Template ownership");
    reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h0, "Template ownership");
    give_template();
    note("run template: load and read back ... ok");

    // A scan falls due while the host rewrites part of the template: it waits for the release
    note("run template: scan due during a template load");
    write_config(base_config(f.pitch, 32'd600, f.threshold, 0, 0, 63));
    write_predictor(placed_position(-7, f.err_x, 0), placed_position(9, f.err_y, 0), 48'h0, 48'h0);
    apply(1, 1);
    scans_allowed = 1'b1;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    feed_count_min = 2;
    feed_count_max = 6;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN | CTRL_TEMPLATE_HOST);
    poll_reg(A_STATUS, 32'h1 << ST_TEMPLATE_HOST, 32'h1 << ST_TEMPLATE_HOST, 400, "template grant", data);
    template_owned = 1'b1;
    reg_write(A_TMPL_ADDR, 32'd384);
    for (int i = 384; i < 640; i++)
      reg_write(A_TMPL_DATA, {24'h0, ~template_file[i]});
    if (sites_started == 0)
      fail("[Play] the site had not started by the end of the first half of the template load");
    reg_write(A_TMPL_ADDR, 32'd384);
    for (int i = 384; i < 640; i++)
      reg_write(A_TMPL_DATA, {24'h0, template_file[i]});
    if (scans_started != 0)
      fail("[Template ownership] a scan started during the template load");

    // Release and keep writing: the writes that meet the start of the scan are refused
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    reg_write(A_TMPL_ADDR, 32'd500);
    refused = 0;
    while (scans_started == 0 && refused < 400) begin
      reg_write(A_TMPL_DATA, 32'h00);
      refused++;
    end
    for (int i = 0; i < 4; i++)
      reg_write(A_TMPL_DATA, 32'h00);
    wait_scans_started(1, 4000, "deferred scan after the release");
    set_ctrl(CTRL_RUN);
    reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h1 << ST_TEMPLATE_REFUSED, "Template ownership");
    note($sformatf("run template: scan waited for the release, %0d refused writes met its start ... ok", refused + 4));
    wait_scans_ended(1, 20000);
    expect_update(view_after_fit(latest_view(), f));

    // Ask for the template during the correlation: refused until granted, then write at once
    note("run template: request during the correlation");
    reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
    set_ctrl(CTRL_RUN | CTRL_TEMPLATE_HOST);
    refused = 0;
    busy_seen = 1'b0;
    reg_write(A_TMPL_ADDR, 32'd600);
    last_address = -1;
    forever begin
      reg_read(A_STATUS, data);
      busy_seen |= data[ST_CORR_BUSY];
      if (data[ST_TEMPLATE_HOST])
        break;
      if (data[ST_SCAN_ACTIVE])
        fail("[Template ownership] scan_active while the host asks for the template");
      last_address = int'(host_reg[A_TMPL_ADDR]);
      reg_write(A_TMPL_DATA, 32'hFF);
      reg_read(A_STATUS, data);
      busy_seen |= data[ST_CORR_BUSY];
      if (data[ST_TEMPLATE_HOST])
        break;
      last_address = -1;
      if (!data[ST_TEMPLATE_REFUSED])
        fail("[Template ownership] a TMPL_DATA write before the grant was not refused");
      refused++;
      reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
      if (refused > 3000) begin
        fail("[Template ownership] the grant never came");
        break;
      end
    end
    template_owned = 1'b1;

    // Overwrite bytes across the whole template right after the grant
    for (int i = 0; i < 1024; i += 31) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_write(A_TMPL_DATA, {24'h0, ~template_file[i]});
    end
    if (!busy_seen)
      fail("[Registers] STATUS.corr_busy never read 1 while the host waited for the grant");
    if (refused == 0)
      fail("[Template ownership] the template was granted at once, during the correlation");
    wait_fit_done(1, 400);
    check_fit(f, 0, "center");
    note($sformatf("run template: %0d refused writes before the grant, fit unchanged ... ok", refused));

    // Read back: refused writes changed nothing, granted ones took
    if (last_address >= 0) begin
      reg_write(A_TMPL_ADDR, 32'(last_address));
      reg_write(A_TMPL_DATA, {24'h0, template_model[last_address]});
    end
    for (int i = 500; i < 508; i++) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_expect(A_TMPL_DATA, {24'h0, template_model[i]}, "Template ownership");
    end
    for (int i = 600; i < 608; i++) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_expect(A_TMPL_DATA, {24'h0, template_model[i]}, "Template ownership");
    end
    for (int i = 0; i < 1024; i += 93) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_expect(A_TMPL_DATA, {24'h0, template_model[i]}, "Template ownership");
    end
    give_template();
    finish_feed(100000, "template site");
    if (pending_q.size() != 0)
      fail("[Fit] the update never reached the outputs");
    reg_expect_masked(A_COUNTS, 32'h00FF_FF00, 32'h0001_0100, "Registers");
    note("run template: read back ... ok");
  endtask

  // samples: a dropped and an extra detector sample
  task automatic test_samples();
    fit_t f;
    config_t c;
    int length;
    int started;
    int ended;
    int sites;
    logic [31:0] data;
    logic [31:0] counts;
    logic [31:0] position;
    view_t earlier;
    int modes [0:2];
    string what;
    modes = '{1, 2, 0};
    note("run samples: bring-up");
    bring_up();
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("center", f, case_ok);
    if (!case_ok)
      return;
    load_template(0);
    load_site_case("refok", length);
    if (length == 0)
      return;
    write_config(base_config(f.pitch, 32'd1000, f.threshold, 0, 0, 63));
    program_site_case(1);
    set_ctrl(CTRL_RUN);
    for (int pass = 0; pass < 3; pass++) begin
      what = choose(modes[pass] == 1, "dropped sample", choose(modes[pass] == 2, "extra sample", "all samples"));
      note($sformatf("run samples: refok site, scan with %s", what));
      earlier = current_view;
      file_checks = (pending_q.size() == 0);
      queue_site_case(length, 0, 0);
      run_scan(modes[pass] == 1 ? 700 : -1, modes[pass] == 2 ? 1000 : -1, 20000);
      if (modes[pass] != 0) begin
        poll_reg(A_STATUS, 32'h1 << ST_SAMPLE_BAD, 32'h1 << ST_SAMPLE_BAD, 200, "STATUS.sample_bad", data);
        wait_clk_reg(20);
        reg_expect(A_SAMPLE_COUNT, modes[pass] == 1 ? 32'd1599 : 32'd1601, "Capture and correlation");
        reg_read(A_FIT_RESULT, data);
        check32("FIT_RESULT flags", {27'h0, data[4:0]}, {27'h0, FIT_SAMPLE_BAD}, "Capture and correlation");
        check32("FIT_RESULT fail_run", {28'h0, data[11:8]}, 32'(pass + 1), "Fit");
        reg_expect_masked(A_STATUS, (32'h1 << ST_FIT_FAILED) | (32'h1 << ST_CORR_BUSY), 32'h1 << ST_FIT_FAILED,
                          "Capture and correlation");
        reg_expect_masked(A_COUNTS, 32'h00FF_0000, 32'h0, "Capture and correlation");
        reg_write(A_CLEAR, (32'h1 << ST_SAMPLE_BAD) | (32'h1 << ST_FIT_FAILED));
        reg_expect_masked(A_STATUS, 32'hF00, 32'h0, "Registers");
        expect_live(earlier, earlier, 0, "Capture and correlation");
      end else begin
        expect_update(view_after_fit(latest_view(), f));
        wait_fit_done(1, 400);
        check_fit(f, 0, "center");
        reg_expect_masked(A_STATUS, 32'hF00, 32'h0, "Fit");
        expect_live(latest_view(), latest_view(), 0, "Fit");
      end
      wait_sites_ended(pass + 1, 100000, "refok site");
      note($sformatf("run samples: %s ... ok", what));
    end

    // Play on until the update of the good scan has reached the outputs
    if (pending_q.size() != 0) begin
      feed_count_min = 2;
      feed_count_max = 6;
      feed_ref_ok_percent = 0;
      feed_on = 1'b1;
      wait_dwells(200);
      finish_feed(100000, "site after the good scan");
    end
    if (pending_q.size() != 0)
      fail("[Fit] the update of the good scan never reached the outputs");
    check_underruns("Link limit");
    reg_expect_masked(A_COUNTS, 32'h00FF_FF00, 32'h0001_0300, "Registers");

    // A scan without samples ends sample_bad at once, so the correlator is free when the return settle ends
    // and the interval has passed again: the held-back dwell must still come first
    note("run samples: scan without samples, REF_EN held at 1");
    c = base_config(f.pitch, 32'd100, f.threshold, 0, 0, 63);
    c.settle = 16'd40;
    c.tail = 16'd16;
    write_config(c);
    apply(1, 0);
    reg_write(A_CLEAR, (32'h1 << ST_SAMPLE_BAD) | (32'h1 << ST_FIT_FAILED));
    reg_read(A_COUNTS, counts);
    detector_silent = 1'b1;
    scans_allowed = 1'b1;
    started = scans_started;
    ended = scans_ended;
    sites = sites_ended;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);

    // Queue sixty dwells that pass REF_INTERVAL, then two with ref_ok, so that the site ends after two scans
    for (int i = 0; i < 62; i++) begin
      position = random_position();
      queue_word(make_word(position[15:0], position[31:16], random_range(2, 4), chance(10), i == 61, i >= 60), i == 61);
    end
    wait_scans_ended(ended + 1, 20000);
    wait_clk_dac(int'(c.settle) + 2);
    if (scans_started != started + 1)
      fail("[Reference scan] a scan without correlation was followed by a second scan before the held-back dwell");

    // Let the site end with REF_EN still 1
    wait_sites_ended(sites + 1, 12000, "site with scans without samples");
    if (sites_ended < sites + 1) begin
      set_ctrl(CTRL_RUN);
      wait_sites_ended(sites + 1, 100000, "site with scans without samples, REF_EN 0");
    end
    set_ctrl(CTRL_RUN);
    detector_silent = 1'b0;
    if (scans_started != started + 2)
      fail($sformatf("[Reference scan] %0d scans before the two ref_ok dwells of the site, two expected",
                     scans_started - started));
    wait_clk_reg(20);
    reg_expect_masked(A_COUNTS, 32'h0000_FF00, counts + 32'h0000_0200, "Registers");
    reg_expect(A_SAMPLE_COUNT, 32'h0, "Capture and correlation");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SAMPLE_BAD, 32'h1 << ST_SAMPLE_BAD, "Capture and correlation");
    reg_write(A_CLEAR, (32'h1 << ST_SAMPLE_BAD) | (32'h1 << ST_FIT_FAILED));
    note($sformatf("run samples: scans without samples, %0d scans in the site ... ok", scans_started - started));
  endtask

  // fits: border peaks with coarse updates, a low peak, the pause at fail_limit and the resume
  task automatic test_fits();
    fit_t border_x;
    fit_t border_y;
    fit_t low;
    fit_t center;
    fit_t dark;
    logic [31:0] data;
    view_t v;
    int dwells_at_pause;
    int gaps_at_pause;
    int scans_before;
    int cycles;
    bit visible;
    note("run fits: bring-up");
    bring_up();
    if (!load_template_file())
      return;
    fit_case_task("border", border_x, case_ok);
    if (case_ok)
      fit_case_task("border_y", border_y, case_ok);
    if (case_ok)
      fit_case_task("low", low, case_ok);
    if (case_ok)
      fit_case_task("center", center, case_ok);
    if (!case_ok)
      return;
    load_template(0);
    write_config(base_config(border_x.pitch, 32'd800, border_x.threshold, 3, 0, 63));
    write_predictor(48'h0012_4000_1357, 48'hFFF0_4000_2468, 48'h0, 48'h0);
    apply(1, 1);
    set_ctrl(CTRL_RUN | CTRL_IRQ_EN);
    feed_count_min = 12;
    feed_count_max = 28;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(50);

    // Border on x: coarse update by the whole lag
    note("run fits: border peak on x");
    fit_case_task("border", border_x, case_ok);
    run_scan(-1, -1, 20000);
    v = view_after_fit(current_view, border_x);
    visible = !same_outputs(current_view, v);
    pending_q.push_back(v);
    wait_fit_done(1, 400);
    check_fit(border_x, 1, "border");
    reg_read(A_SURFACE_CYCLES, data);
    check_correction(border_x, visible, data[15:0], "border");
    reg_expect_masked(A_STATUS, (32'h1 << ST_FIT_FAILED) | (32'h1 << ST_PAUSED), 32'h1 << ST_FIT_FAILED, "Fit");
    expect_live(v, v, 0, "Fit");
    if (reg_irq !== 1'b0)
      fail("[Pause] reg_irq 1 before fail_limit was reached");

    // Border on y at pitch 2
    note("run fits: border peak on y, pitch 2");
    write_config(base_config(border_y.pitch, 32'd800, border_y.threshold, 3, 0, 63));
    apply(1, 0);
    fit_case_task("border_y", border_y, case_ok);
    run_scan(-1, -1, 20000);
    v = view_after_fit(latest_view(), border_y);
    visible = !same_outputs(latest_view(), v);
    pending_q.push_back(v);
    wait_fit_done(2, 400);
    check_fit(border_y, 2, "border_y");
    reg_read(A_SURFACE_CYCLES, data);
    check_correction(border_y, visible, data[15:0], "border_y");
    expect_live(v, v, 0, "Fit");

    // Low peak: third failure in a row reaches fail_limit
    note("run fits: low peak reaches fail_limit 3");
    write_config(base_config(low.pitch, 32'd800, low.threshold, 3, 0, 63));
    apply(1, 0);
    fit_case_task("low", low, case_ok);
    run_scan(-1, -1, 20000);
    wait_fit_done(3, 400);
    check_fit(low, 3, "low");
    poll_reg(A_STATUS, 32'h1 << ST_PAUSED, 32'h1 << ST_PAUSED, 100, "STATUS.paused", data);
    wait_clk_reg(6);
    if (reg_irq !== 1'b1)
      fail("[Pause] reg_irq 0 while paused with CTRL.IRQ_EN 1");
    if (monitor_state != M_GAP)
      fail("[Pause] the DAC outputs are not blanked and held while STATUS.paused is 1");
    dwells_at_pause = dwells_played;
    gaps_at_pause = gaps_seen;
    wait_clk_dac(2000);
    if (dwells_played != dwells_at_pause)
      fail("[Pause] dwells played while paused");
    set_ctrl(CTRL_RUN);
    wait_clk_reg(6);
    if (reg_irq !== 1'b0)
      fail("[Pause] reg_irq 1 with CTRL.IRQ_EN 0");
    set_ctrl(CTRL_RUN | CTRL_IRQ_EN);
    wait_clk_reg(6);
    if (reg_irq !== 1'b1)
      fail("[Pause] reg_irq 0 while paused after CTRL.IRQ_EN returned to 1");
    reg_expect(A_UNDERRUNS, 32'h0, "Pause");
    note("run fits: paused with reg_irq ... ok");

    // Resume: the failure run clears and play goes on with the next dwell
    reg_write(A_CLEAR, 32'h1);
    poll_reg(A_STATUS, 32'h1 << ST_PAUSED, 32'h0, 40, "resume", data);
    wait_clk_reg(6);
    if (reg_irq !== 1'b0)
      fail("[Pause] reg_irq 1 after CLEAR.resume");
    reg_read(A_FIT_RESULT, data);
    if (data[11:8] != 4'd0 && data[11:8] != 4'd3)
      fail($sformatf("[Pause] FIT_RESULT.fail_run %0d after CLEAR.resume, 0 or the held 3 expected", data[11:8]));
    wait_dwells(20);
    if (gaps_seen != gaps_at_pause)
      fail("[Pause] more than one gap around the pause");
    note("run fits: resumed ... ok");

    // The failure run starts again from 1 after the resume
    note("run fits: low peak after the resume");
    fit_case_task("low", low, case_ok);
    run_scan(-1, -1, 20000);
    wait_fit_done(4, 400);
    check_fit(low, 1, "low");
    reg_expect_masked(A_STATUS, 32'h1 << ST_PAUSED, 32'h0, "Pause");

    // A good fit after the resume
    note("run fits: center case after the resume");
    write_config(base_config(center.pitch, 32'd800, center.threshold, 3, 0, 63));
    apply(1, 0);
    fit_case_task("center", center, case_ok);
    run_scan(-1, -1, 20000);
    v = view_after_fit(latest_view(), center);
    visible = !same_outputs(latest_view(), v);
    expect_update(v);
    wait_fit_done(5, 400);
    check_fit(center, 0, "center");
    reg_read(A_SURFACE_CYCLES, data);
    check_correction(center, visible, data[15:0], "center");
    if (border_timed != 2 && errors == 0)
      fail($sformatf("[Verification] the correction latency was timed for %0d of 2 border fits", border_timed));
    finish_feed(100000, "fits site");
    if (pending_q.size() != 0)
      fail("[Fit] an update never reached the outputs");
    reg_expect(A_UNDERRUNS, 32'h0, "Pause");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0505_0500, "Registers");
    note("run fits: ... ok");

    // Pause against a due scan: every fit fails, a scan is always due and two cycles in three start a dwell
    // with ref_ok, so most fits end in a cycle where the scan could start
    note("run fits: pause against a due scan, fail_limit 1, REF_INTERVAL 1, counts 1 and 2");
    fit_case_task("dark", dark, case_ok);
    if (!case_ok)
      return;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    write_config(base_config(dark.pitch, 32'd1, 32'h0, 1, 0, 63));
    apply(1, 0);
    feed_count_min = 1;
    feed_count_max = 2;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(50);
    scans_allowed = 1'b1;
    scans_before = scans_started;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    wait_scans_started(scans_before + 1, 20000, "first scan with fail_limit 1");
    expect_update(view_after_fit(latest_view(), dark));
    for (int trial = 1; trial <= 5; trial++) begin
      // Wait for the pause after the failed fit: no scan may start before it
      poll_reg(A_STATUS, 32'h1 << ST_PAUSED, 32'h1 << ST_PAUSED, 600, "STATUS.paused after a failed fit", data);
      if (scans_started != scans_before + 1)
        fail($sformatf("[Pause] fit %0d reached fail_limit 1 and %0d scans started before the site paused, one expected: the pause must win against the due scan",
                       trial, scans_started - scans_before));
      dwells_at_pause = dwells_played;
      wait_clk_dac(100);
      if (dwells_played != dwells_at_pause)
        fail("[Pause] dwells played while paused");
      if (trial == 5)
        set_ctrl(CTRL_RUN);

      // Resume: the scan that stayed due comes first, then the held dwell
      scans_before = scans_started;
      reg_write(A_CLEAR, 32'h1);
      cycles = 0;
      while (scans_started == scans_before && dwells_played == dwells_at_pause && cycles < 2000) begin
        @(negedge clk_dac);
        cycles++;
      end
      if (trial < 5) begin
        if (scans_started == scans_before)
          fail($sformatf("[Pause] after CLEAR.resume %0d dwells played before the scan that was due",
                         dwells_played - dwells_at_pause));
        else
          expect_update(view_after_fit(latest_view(), dark));
      end
    end
    wait_dwells(50);
    write_config(base_config(dark.pitch, 32'd1, 32'h0, 0, 0, 63));
    apply(1, 0);
    finish_feed(100000, "site with fail_limit 1");
    if (pending_q.size() != 0)
      fail("[Fit] an update never reached the outputs");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0A0A_0A00, "Registers");
    note("run fits: 5 pauses, each before the due scan ... ok");
  endtask


  // Poll FIT_RESULT through a correlation: it keeps the previous result until COUNTS shows the fit ended
  task automatic watch_fit(input logic [31:0] old_result, input logic [31:0] new_result, input int correlations,
                           input string name);
    logic [31:0] result;
    logic [31:0] counts;
    logic [31:0] counts_before;
    int reads;
    reg_read(A_COUNTS, counts_before);
    reads = 0;
    forever begin
      reg_read(A_FIT_RESULT, result);
      reg_read(A_COUNTS, counts);
      reads++;
      if (result != old_result && result != new_result)
        fail($sformatf("[Fit] case %s: FIT_RESULT 0x%08h during the fit, 0x%08h before or 0x%08h after expected", name,
                       result, old_result, new_result));
      else if (result != old_result && counts[31:24] == counts_before[31:24])
        fail($sformatf("[Registers] case %s: FIT_RESULT changed to 0x%08h before COUNTS showed the fit ended", name,
                       result));
      if (int'(counts[23:16]) == (correlations & 255) && counts[31:24] != counts_before[31:24])
        break;
      if (reads > 600) begin
        fail($sformatf("[Capture and correlation] case %s: COUNTS 0x%08h, %0d correlations expected", name, counts,
                       correlations));
        break;
      end
    end
    poll_reg(A_STATUS, 32'h1 << ST_CORR_BUSY, 32'h0, 200, "end of the fit", result);
  endtask

  // Read the live predictor as a state with the given configuration
  task automatic live_view(input config_t c, output view_t v);
    v.cfg = c;
    read_live(v.pos_x, v.pos_y, v.rate_x, v.rate_y);
  endtask

  // Compare the change of the live predictor over a fit with the shift the bench computes
  function automatic void check_shift(view_t prior, view_t seen, fit_t f, string name);
    longint cx;
    longint cy;
    view_t expected;
    fit_shift(prior, f, cx, cy);
    expected = view_after_fit(prior, f);
    note($sformatf("case %s at pitch %0d: shift (%0d, %0d)/256 codes, position moved by (%0d, %0d)/2^32", name, f.pitch,
                   cx, cy, sext48(seen.pos_x) - sext48(prior.pos_x), sext48(seen.pos_y) - sext48(prior.pos_y)));
    if (!live_matches(expected, seen.pos_x, seen.pos_y, seen.rate_x, seen.rate_y, 400000))
      fail($sformatf("[Fit] case %s: LIVE x %012h y %012h rate %012h %012h, expected x %012h y %012h rate %012h %012h",
                     name, seen.pos_x, seen.pos_y, seen.rate_x, seen.rate_y, expected.pos_x, expected.pos_y,
                     expected.rate_x, expected.rate_y));
  endfunction

  // Non-negative remainder
  function automatic int wrap(longint value, int modulus);
    return int'(((value % longint'(modulus)) + longint'(modulus)) % longint'(modulus));
  endfunction

  // REF_PITCH sweep: the fit's output switch after the last tail cycle for each tail cycle mod 8, which the
  // capture's crossings set, and the phases that place the APPLY request
  localparam int PITCH_PREFIX = 8;

  longint pitch_switch_offset [0:7];
  bit     pitch_offset_known [0:7];
  int     pitch_prefix_phase = -1;
  int     pitch_register_phase = 0;

  // Play one site with a scan and an APPLY of REF_PITCH 4 to 9 requested target cycles before the fit's update is
  // due at the outputs, and return the request's actual lead and the fit's move in codes
  task automatic pitch_step(input fit_t old_fit, input fit_t new_fit, input int target, input logic [15:0] surface,
                            output longint lead, output longint moved_x, output longint moved_y);
    view_t v;
    view_t mix;
    int prefix;
    int pick;
    int phase;
    int started;
    int sites;
    longint tail;
    longint request;
    longint requested;
    logic [47:0] pos_x;
    logic [47:0] pos_y;
    logic [47:0] rate_x;
    logic [47:0] rate_y;

    // Pick the first dwell's count so that the request can fall on a clk_reg edge, or learn a new tail phase
    prefix = PITCH_PREFIX;
    if (pitch_prefix_phase >= 0) begin
      pick = -1;
      for (int p = 0; p < 8; p++)
        if (pick < 0 && pitch_offset_known[p] &&
            wrap(longint'(p) + pitch_switch_offset[p] - longint'(target) - longint'(pitch_register_phase), 4) == 0)
          pick = p;
      for (int p = 0; p < 8; p++)
        if (pick < 0 && !pitch_offset_known[p])
          pick = p;
      if (pick >= 0)
        prefix = PITCH_PREFIX + wrap(longint'(pick - pitch_prefix_phase), 8);
    end

    // Restore pitch 4 and a zero predictor, and leave pitch 9 in the shadow
    reg_write(A_REF_PITCH, 32'd4);
    write_predictor(48'h0, 48'h0, 48'h0, 48'h0);
    apply(1, 1);
    reg_write(A_REF_PITCH, 32'd9);

    // Queue a site whose second dwell takes the scan and whose third outlasts the fit
    started = scans_started;
    sites = sites_ended;
    queue_word(make_word(16'h5000, 16'h3000, prefix, 0, 0, 0), 0);
    queue_word(make_word(16'h5000, 16'h3000, 20, 0, 0, 1), 0);
    queue_word(make_word(16'h5000, 16'h3000, int'(surface) + 600, 0, 1, 0), 1);
    wait_scans_started(started + 1, 4000, "scan of the REF_PITCH sweep");
    wait (scans_ended > started);
    tail = scan_end_cycle;
    phase = wrap(tail, 8);
    pitch_prefix_phase = wrap(tail - longint'(prefix), 8);

    // Request the APPLY on the clk_reg falling edge that gives the lead, and offer every outcome to the monitor
    request = tail + (pitch_offset_known[phase] ? pitch_switch_offset[phase] : longint'(surface) + FINE_LATENCY + 1) -
              longint'(target);
    request -= longint'(wrap(request - longint'(pitch_register_phase), 4));
    wait (dac_cycle >= request);
    fork
      apply(1, 0);
      begin
        @(posedge reg_req);
        requested = dac_cycle;
        v = latest_view();
        pending_q.push_back(view_after_fit(v, old_fit));
        pending_q.push_back(view_after_fit(v, new_fit));
        mix = view_after_fit(v, old_fit);
        mix.pos_y = pending_q[pending_q.size() - 1].pos_y;
        mix.rate_y = pending_q[pending_q.size() - 1].rate_y;
        pending_q.push_back(mix);
        mix = view_after_fit(v, new_fit);
        mix.pos_y = pending_q[pending_q.size() - 3].pos_y;
        mix.rate_y = pending_q[pending_q.size() - 3].rate_y;
        pending_q.push_back(mix);
      end
    join

    // Measure the lead at the outputs and the move in LIVE
    wait_sites_ended(sites + 1, 20000, "site of the REF_PITCH sweep");
    pending_q.delete();
    lead = -1;
    if (scan_switch_cycle < 0) begin
      fail("[Verification] the fit's update did not reach the outputs while the site played");
    end else begin
      lead = scan_switch_cycle - requested;
      pitch_switch_offset[phase] = scan_switch_cycle - tail;
      pitch_offset_known[phase] = 1'b1;
    end
    read_live(pos_x, pos_y, rate_x, rate_y);
    moved_x = offset_code(pos_x);
    moved_y = offset_code(pos_y);
  endtask

  // rules: fit shift through pitch and warp, an update between sites, the return settle, a template request
  // during the raster and rst_pat_n during a scan
  task automatic test_rules();
    fit_t fine;
    fit_t border;
    fit_t center;
    fit_t loaded;
    config_t c;
    view_t prior;
    view_t seen;
    logic [31:0] data;
    logic [31:0] counts;
    int refused;
    int aborted_before;
    bit busy_seen;
    fit_t shift;
    fit_t old_fit;
    fit_t new_fit;
    logic [15:0] surface;
    longint lead;
    longint moved_x;
    longint moved_y;
    int target;
    int old_last;
    int new_first;
    int low;
    int high;
    bit old_seen;
    bit new_seen;
    int outcome [longint];
    int probes;
    note("run rules: bring-up");
    watchdog_ns = 1.2e7;
    bring_up();
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("pitch3", fine, case_ok);
    if (case_ok)
      fit_case_task("border", border, case_ok);
    if (case_ok)
      fit_case_task("center", center, case_ok);
    if (!case_ok)
      return;
    load_template(0);

    // Pitch 16 and a sheared, scaled matrix; both shifts of the fine case stay positive, so the rate keeps 0
    c = base_config(8'd16, 32'd600, 32'h0, 0, 0, 63);
    c.a11 = 18'h04400;
    c.a12 = 18'h3F800;
    c.a21 = 18'h02400;
    c.a22 = 18'h03C00;
    c.settle = 16'd7;
    c.tail = 16'd12;
    write_config(c);
    write_predictor(48'h0000_4000_0000, 48'hFFFF_C000_0000, 48'h0, 48'h0);
    apply(1, 1);
    set_ctrl(CTRL_RUN);
    feed_count_min = 2;
    feed_count_max = 6;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(100);

    // Fine fit: the position moves by A * (pitch * e) in one step
    note("run rules: fine fit at pitch 16 through the warp matrix, return settle of 7");
    fine = at_pitch(fine, 8'd16);
    fit_case_task("pitch3", loaded, case_ok);
    live_view(c, prior);
    run_scan(-1, -1, 20000);
    wait_clk_dac(12);
    if (return_settle_last != 7)
      fail($sformatf("[Reference scan] %0d return settle cycles after the tail, REF_SETTLE is 7", return_settle_last));
    expect_update(view_after_fit(latest_view(), fine));
    watch_fit(32'h0, {27'h0, FIT_OK}, 1, "pitch3 at pitch 16");
    check_fit(fine, 0, "pitch3 at pitch 16");
    live_view(c, seen);
    check_shift(prior, seen, fine, "pitch3");
    note("run rules: fine fit ... ok");

    // Border fit that ends after the site: the predictor moves between sites and the next site uses it
    note("run rules: border fit ending after the last dwell, no settle");
    finish_feed(100000, "site of the fine fit");
    if (pending_q.size() != 0)
      fail("[Fit] the fine fit's update never reached the outputs");
    expect_live(current_view, current_view, 0, "Fit");
    wait_clk_dac(40);
    c.settle = 16'd0;
    write_config(c);
    apply(1, 0);
    border = at_pitch(border, 8'd16);
    fit_case_task("border", loaded, case_ok);
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    live_view(c, prior);
    scans_allowed = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    for (int i = 0; i < 400; i++)
      queue_word(make_word(16'(16'h1800 + i * 16'h00C1), 16'h2400, 3, 0, 0, 0), 0);
    queue_word(make_word(16'h3456, 16'h5678, 3, 0, 1, 1), 1);
    wait_scans_started(scans_started + 1, 20000, "scan before the last dwell");
    set_ctrl(CTRL_RUN);
    wait_scans_ended(scans_ended + 1, 20000);
    wait_clk_dac(4);
    if (return_settle_last != 0)
      fail($sformatf("[Reference scan] %0d return settle cycles with REF_SETTLE 0", return_settle_last));
    wait_sites_ended(2, 2000, "site with the scan before its last dwell");
    reg_read(A_COUNTS, counts);
    if (counts[31:24] != 8'd1)
      fail("[Verification] the border fit ended before the site, so the update between sites was not tried");
    watch_fit({27'h0, FIT_OK}, {20'h0, 4'h1, 3'h0, FIT_BORDER}, 2, "border at pitch 16");
    check_fit(border, 1, "border at pitch 16");
    live_view(c, seen);
    check_shift(prior, seen, border, "border");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ACTIVE, 32'h0, "Fit");

    // Only the updated state is offered to the next site
    current_view = view_after_fit(prior, border);
    pending_q.delete();
    view_unknown = 1'b0;
    for (int i = 0; i < 8; i++)
      queue_word(make_word(16'(16'h4000 + i * 16'h0777), 16'h6100, 5, 0, i == 7, 0), 0);
    wait_sites_ended(3, 20000, "site after the border fit");
    note("run rules: border fit between sites ... ok");

    // Template asked for during the raster: refused until the correlator is done, fit from the old template
    note("run rules: template asked for during the raster");
    fit_case_task("center", center, case_ok);
    center = at_pitch(center, 8'd16);
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    feed_on = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    wait_scans_started(scans_started + 1, 20000, "scan for the template request");
    set_ctrl(CTRL_RUN);
    while (!(monitor_state == M_RASTER && raster_index >= 400))
      @(negedge clk_dac);
    expect_update(view_after_fit(latest_view(), center));
    reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
    set_ctrl(CTRL_RUN | CTRL_TEMPLATE_HOST);
    reg_write(A_TMPL_ADDR, 32'd300);
    refused = 0;
    busy_seen = 1'b0;
    forever begin
      reg_read(A_STATUS, data);
      busy_seen |= data[ST_CORR_BUSY];
      if (data[ST_TEMPLATE_HOST])
        break;
      reg_write(A_TMPL_DATA, 32'h00);
      reg_read(A_STATUS, data);
      if (data[ST_TEMPLATE_HOST])
        break;
      if (!data[ST_TEMPLATE_REFUSED])
        fail("[Template ownership] a TMPL_DATA write before the grant was not refused");
      refused++;
      reg_write(A_CLEAR, 32'h1 << ST_TEMPLATE_REFUSED);
      if (refused > 3000) begin
        fail("[Template ownership] the grant never came");
        break;
      end
    end
    if (scans_ended < 3)
      fail("[Template ownership] the template was granted before the scan's tail ended");
    template_owned = 1'b1;
    for (int i = 0; i < 1024; i += 29) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_write(A_TMPL_DATA, {24'h0, ~template_file[i]});
    end
    if (!busy_seen)
      fail("[Registers] STATUS.corr_busy never read 1 while the host waited for the grant");
    wait_fit_done(3, 400);
    check_fit(center, 0, "center at pitch 16");
    for (int i = 0; i < 1024; i += 29) begin
      reg_write(A_TMPL_ADDR, 32'(i));
      reg_write(A_TMPL_DATA, {24'h0, template_file[i]});
    end
    reg_write(A_TMPL_ADDR, 32'd300);
    reg_expect(A_TMPL_DATA, {24'h0, template_file[300]}, "Template ownership");
    give_template();
    note($sformatf("run rules: %0d refused writes before the grant, fit from the old template ... ok", refused));

    // rst_pat_n alone during a raster: the scan runs through its tail and return settle, then the site ends
    note("run rules: rst_pat_n alone during a raster");
    finish_feed(100000, "site of the template request");
    if (pending_q.size() != 0)
      fail("[Fit] the update of the template request's scan never reached the outputs");
    expect_live(current_view, current_view, 0, "Fit");
    wait_clk_dac(40);
    c.settle = 16'd5;
    write_config(c);
    apply(1, 0);
    feed_on = 1'b1;
    wait_dwells(50);
    aborted_before = sites_aborted;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    wait_scans_started(scans_started + 1, 20000, "scan before rst_pat_n");
    set_ctrl(CTRL_RUN);
    expect_update(view_after_fit(latest_view(), center));
    while (!(monitor_state == M_RASTER && raster_index >= 800))
      @(negedge clk_dac);
    pulse_resets(0, 0, 1, 0, 0.0, 0.0, RST_PAT_MIN, 0.0, 0);
    wait_scans_ended(4, 20000);
    wait_clk_dac(PAT_CUT_WINDOW + 8);
    if (return_settle_last != 5)
      fail($sformatf("[Resets] %0d return settle cycles after a scan cut by rst_pat_n, REF_SETTLE is 5",
                     return_settle_last));
    if (sites_aborted != aborted_before + 1)
      fail("[Resets] the site did not end after the scan under way when rst_pat_n fell alone");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ABORTED, 32'h1 << ST_SITE_ABORTED, "Resets");
    wait_fit_done(4, 400);
    check_fit(center, 0, "center after rst_pat_n");
    finish_feed(100000, "site after rst_pat_n");
    if (pending_q.size() != 0)
      fail("[Fit] an update never reached the outputs");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0404_0400, "Registers");
    reg_write(A_CLEAR, 32'h1 << ST_SITE_ABORTED);
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ABORTED, 32'h0, "Registers");
    note("run rules: rst_pat_n during a raster ... ok");

    // rst_pat_n alone in an underrun: the site ends at once and the words left in a bank are discarded
    note("run rules: rst_pat_n alone in an underrun");
    feed_ref_ok_percent = 0;
    feed_on = 1'b1;
    wait_dwells(600);
    feed_on = 1'b0;
    wait_underrun(20000);
    aborted_before = sites_aborted;
    pulse_resets(0, 0, 1, 0, 0.0, 0.0, RST_PAT_MIN, 0.0, 0);
    wait_clk_dac(PAT_CUT_WINDOW + 4);
    if (sites_aborted != aborted_before + 1)
      fail("[Resets] the site did not end when rst_pat_n fell alone in an underrun");
    reg_expect_masked(A_STATUS, (32'h1 << ST_SITE_ABORTED) | (32'h1 << ST_SITE_ACTIVE), 32'h1 << ST_SITE_ABORTED,
                      "Resets");
    reg_write(A_CLEAR, 32'h1 << ST_SITE_ABORTED);
    note($sformatf("run rules: rst_pat_n in an underrun, %0d banked dwells discarded ... ok", old_dwells_dropped));

    // rst_pat_n alone in a pause: a low peak reaches fail_limit 1 while the player underruns, then the site ends
    note("run rules: rst_pat_n alone in a pause entered during an underrun");
    wait_clk_dac(40);
    c.threshold = 32'hFFFF_FFFF;
    c.fit_ctrl[3:0] = 4'd1;
    write_config(c);
    apply(1, 0);
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(50);
    run_scan(-1, -1, 20000);
    feed_on = 1'b0;
    wait_underrun(20000);
    reg_expect_masked(A_STATUS, (32'h1 << ST_CORR_BUSY) | (32'h1 << ST_PAUSED), 32'h1 << ST_CORR_BUSY, "Pause");
    wait_fit_done(5, 400);
    poll_reg(A_STATUS, 32'h1 << ST_PAUSED, 32'h1 << ST_PAUSED, 100, "STATUS.paused", data);
    wait_clk_dac(40);
    aborted_before = sites_aborted;
    pulse_resets(0, 0, 1, 0, 0.0, 0.0, RST_PAT_MIN, 0.0, 0);
    wait_clk_dac(PAT_CUT_WINDOW + 4);
    if (sites_aborted != aborted_before + 1)
      fail("[Resets] the site did not end when rst_pat_n fell alone in a pause");
    reg_expect_masked(A_STATUS, (32'h1 << ST_SITE_ABORTED) | (32'h1 << ST_SITE_ACTIVE), 32'h1 << ST_SITE_ABORTED,
                      "Resets");
    reg_write(A_CLEAR, (32'h1 << ST_SITE_ABORTED) | 32'h1);
    c.threshold = 32'h0;
    c.fit_ctrl[3:0] = 4'd0;
    write_config(c);
    apply(1, 0);
    feed_on = 1'b1;
    finish_feed(100000, "site after the pause");
    reg_expect_masked(A_STATUS, (32'h1 << ST_PAUSED) | (32'h1 << ST_SITE_ABORTED), 32'h0, "Resets");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0505_0500, "Registers");
    note("run rules: rst_pat_n in a pause ... ok");

    // APPLY of REF_PITCH 4 to 9 swept in clk_dac cycles across the fit's scaling step. A fit moves the position by
    // pitch times e = (-256, +256), so by (-4, +4) or (-9, +9) codes, and each scan loads a zero predictor first.
    note("run rules: APPLY of REF_PITCH 4 to 9 across a fit's scaling step");
    fit_case_task("shift", shift, case_ok);
    if (!case_ok)
      return;
    old_fit = at_pitch(shift, 8'd4);
    new_fit = at_pitch(shift, 8'd9);
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    c = base_config(8'd4, 32'd1, shift.threshold, 0, 0, 63);
    c.settle = 16'd4;
    c.tail = 16'd8;
    write_config(c);
    apply(1, 0);
    reg_read(A_SURFACE_CYCLES, data);
    surface = data[15:0];
    @(negedge clk_reg);
    pitch_register_phase = wrap(dac_cycle, 4);
    scans_allowed = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);

    // Bracket the switch from the old pitch to the new, then fill every lead inside and one on each side
    target = 100;
    old_seen = 1'b0;
    new_seen = 1'b0;
    old_last = 0;
    new_first = 0;
    probes = 0;
    while (probes < 24 && target > 0) begin
      pitch_step(old_fit, new_fit, target, surface, lead, moved_x, moved_y);
      probes++;
      note($sformatf("run rules: APPLY %0d cycles ahead of the update (%0d asked), position moved by (%0d, %0d) codes",
                     lead, target, moved_x, moved_y));
      if (moved_x == -4 && moved_y == 4) begin
        outcome[lead] = 0;
        if (!old_seen || lead > old_last)
          old_last = int'(lead);
        old_seen = 1'b1;
      end else if (moved_x == -9 && moved_y == 9) begin
        outcome[lead] = 1;
        if (!new_seen || lead < new_first)
          new_first = int'(lead);
        new_seen = 1'b1;
      end else begin
        outcome[lead] = 2;
        fail($sformatf("[Fit] an APPLY of REF_PITCH 4 to 9 %0d cycles ahead of the fit's update moved the position by (%0d, %0d) codes, a mix of the two pitches; (-4, +4) or (-9, +9) expected",
                       lead, moved_x, moved_y));
      end

      // Choose the next lead outside the bracket until both pitches are seen, then inside it, then at its edges
      if (!new_seen || !old_seen) begin
        target = new_seen ? int'(lead) - 16 : int'(lead) + 16;
      end else if (old_last > new_first) begin
        target = 0;
      end else begin
        target = 0;
        low = old_last + 1;
        high = new_first - 1;
        while (low <= high && target == 0) begin
          if (!outcome.exists(low + (high - low) / 2))
            target = low + (high - low) / 2;
          else if (!outcome.exists(low))
            target = low;
          else if (!outcome.exists(high))
            target = high;
          low++;
          high--;
        end
        if (target == 0 && !outcome.exists(old_last - 1))
          target = old_last - 1;
        else if (target == 0 && !outcome.exists(new_first + 1))
          target = new_first + 1;
      end
    end
    set_ctrl(CTRL_RUN);
    if (target > 0)
      fail("[Verification] the REF_PITCH sweep did not close around the switch within 24 scans");
    if (!old_seen || !new_seen)
      fail($sformatf("[Verification] the REF_PITCH sweep saw %s", choose(old_seen, "only the new pitch", "only the old pitch")));
    else if (old_last > new_first)
      fail($sformatf("[Fit] an APPLY of REF_PITCH %0d cycles ahead of the update gave the new pitch and one %0d cycles ahead the old: one switch point expected",
                     new_first, old_last));
    note($sformatf("run rules: REF_PITCH kept up to %0d cycles ahead of the update, taken from %0d, %0d scans ... ok",
                   old_last, new_first, probes));
  endtask

  // Wait until the outputs show an underrun that has lasted a while
  task automatic wait_underrun(input int max_cycles);
    int cycles;
    int held;
    cycles = 0;
    held = 0;
    while (held < 40 && cycles < max_cycles) begin
      @(negedge clk_dac);
      cycles++;
      held = (monitor_state == M_GAP && in_gap) ? held + 1 : 0;
    end
    if (held < 40)
      fail($sformatf("[Verification] no underrun within %0d cycles after the link stopped", max_cycles));
  endtask

  // counts: 33 correlations of every outcome, with FIT_RESULT held until each fit ends and fail_run saturating
  task automatic test_counts();
    fit_t cases [0:6];
    string names [0:6];
    int plan [0:33];
    fit_t f;
    config_t c;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] expected;
    int fail_run;
    int correlations;
    int pick;
    bit visible;
    names = '{"center", "border", "offset", "border_y", "flat", "low", "pitch3"};
    // Case index per scan, 7 for 2,060 samples; fails from scan 3 to scan 18 run past 15
    plan = '{0, 1, 2, 3, 4, 5, 7, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 1, 6, 5, 0, 3, 0, 5, 2, 4, 6, 5, 1, 0, 2, 0};
    note("run counts: bring-up");
    watchdog_ns = 8.0e6;
    bring_up();
    if (!load_template_file())
      return;
    for (int i = 0; i < 7; i++) begin
      fit_case_task(names[i], f, case_ok);
      if (!case_ok)
        return;
      cases[i] = at_pitch(f, 8'd1);
    end
    load_template(0);
    c = base_config(8'd1, 32'd200, 32'h0, 0, 4, 63);
    c.settle = 16'd4;
    c.tail = 16'd200;
    write_config(c);
    write_predictor(48'h0001_0000_0000, 48'hFFFF_0000_0000, 48'h0, 48'h0);
    apply(1, 1);
    set_ctrl(CTRL_RUN);
    feed_count_min = 2;
    feed_count_max = 6;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(50);
    fail_run = 0;
    correlations = 0;
    previous = 32'h0;
    foreach (plan[n]) begin
      pick = plan[n];
      f = cases[(pick == 7) ? 0 : pick];
      fit_case_task(names[(pick == 7) ? 0 : pick], f, case_ok);
      f = cases[(pick == 7) ? 0 : pick];
      if (host_reg[A_FIT_THRESHOLD] != f.threshold) begin
        reg_write(A_FIT_THRESHOLD, f.threshold);
        apply(1, 0);
      end
      sample_doubled = (pick == 7) ? 460 : 0;
      run_scan(-1, -1, 20000);
      sample_doubled = 0;
      if (pick == 7) begin
        fail_run = (fail_run == 15) ? 15 : fail_run + 1;
        poll_reg(A_STATUS, 32'h1 << ST_SAMPLE_BAD, 32'h1 << ST_SAMPLE_BAD, 200, "STATUS.sample_bad", data);
        wait_clk_reg(20);
        reg_expect(A_SAMPLE_COUNT, 32'd2047, "Capture and correlation");
        expected = {20'h0, 4'(fail_run), 3'h0, FIT_SAMPLE_BAD};
        reg_expect(A_FIT_RESULT, expected, "Fit");
        reg_expect(A_FIT_PEAK, 32'h0, "Fit");
        reg_expect(A_FIT_LAG, 32'h0, "Fit");
        reg_expect(A_FIT_SUB, 32'h0, "Fit");
        reg_write(A_CLEAR, 32'h1 << ST_SAMPLE_BAD);
        note($sformatf("run counts: scan %0d, 2,060 samples, SAMPLE_COUNT saturated, fail_run %0d", n, fail_run));
      end else begin
        correlations++;
        fail_run = (f.flags == FIT_OK) ? 0 : ((fail_run == 15) ? 15 : fail_run + 1);
        expected = {20'h0, 4'(fail_run), 3'h0, f.flags};
        visible = !same_outputs(latest_view(), view_after_fit(latest_view(), f));
        expect_update(view_after_fit(latest_view(), f));
        watch_fit(previous, expected, correlations, names[pick]);
        check_fit(f, fail_run, names[pick]);
        reg_read(A_SURFACE_CYCLES, data);
        check_correction(f, visible, data[15:0], names[pick]);
        if (f.flags != FIT_OK)
          reg_expect(A_FIT_SUB, 32'h0, "Fit");
        note($sformatf("run counts: scan %0d, case %s, %0d correlations, flags %05b, fail_run %0d", n, names[pick],
                       correlations, f.flags, fail_run));
      end
      previous = expected;
    end
    reg_read(A_COUNTS, data);
    check32("COUNTS correlations ended", {24'h0, data[23:16]}, 32'(correlations), "Registers");
    check32("COUNTS scans ended", {24'h0, data[15:8]}, 32'd34, "Registers");
    if (data[31:24] != 8'(correlations) && data[31:24] != 8'(correlations + 1))
      fail($sformatf("[Registers] COUNTS fits ended %0d after %0d correlations and one bad sample count", data[31:24],
                     correlations));
    if (border_timed == 0 && errors == 0)
      fail("[Verification] the correction latency was timed for no border fit");
    else if (border_timed > 0)
      note($sformatf("run counts: correction latency timed for %0d fine and %0d border fits ... ok", fine_timed,
                     border_timed));
    finish_feed(200000, "counts site");
    if (pending_q.size() != 0)
      fail("[Fit] an update never reached the outputs");
    check_underruns("Link limit");
    note($sformatf("run counts: %0d correlations ... ok", correlations));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic restore_host(input config_t c, input view_t p, input logic [31:0] ctrl);
    write_config(c);
    write_predictor(p.pos_x, p.pos_y, p.rate_x, p.rate_y);
    set_ctrl(ctrl);
  endtask

  task automatic check_host_registers(input string clause);
    for (int address = 1; address < 8'h28; address++)
      if (host_mask(8'(address)) != 32'h0)
        reg_expect(8'(address), host_reg[address], clause);
  endtask

  task automatic write_warp(input config_t c);
    reg_write(A_WARP_A11, {14'h0, c.a11});
    reg_write(A_WARP_A12, {14'h0, c.a12});
    reg_write(A_WARP_A21, {14'h0, c.a21});
    reg_write(A_WARP_A22, {14'h0, c.a22});
  endtask

  // Start a reset so that it ends 2 ns after a clk_reg falling edge, and an access can meet the first cycle
  task automatic align_to_reg(input real length);
    @(negedge clk_reg);
    #($ceil((length - 2.0) / REG_PERIOD) * REG_PERIOD + 2.0 - length);
  endtask

  function automatic config_t reset_test_config(logic [7:0] pitch, logic [31:0] threshold);
    config_t c;
    c = base_config(pitch, 32'd1500, threshold, 0, 0, 63);
    c.a11 = 18'h03F00;
    c.a12 = 18'h00123;
    c.a21 = 18'h3FF40;
    c.a22 = 18'h04080;
    return c;
  endfunction

  // Wait until every queued word has played and the outputs have been idle for a while
  task automatic wait_drained(input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (cycles < max_cycles &&
           !(source_q.size() == 0 && !source_busy && expected_q.size() == 0 && monitor_state == M_IDLE &&
             dac_cycle - idle_since > 300)) begin
      @(negedge clk_dac);
      cycles++;
    end
    if (cycles >= max_cycles)
      fail($sformatf("[Dwell stream] %s: %0d words queued, %0d transferred and not played after %0d cycles", what,
                     source_q.size() + source_busy, expected_q.size(), max_cycles));
  endtask

  // reset_alone: each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_reset_alone();
    fit_t f;
    config_t c;
    view_t p;
    logic [31:0] data;
    logic [31:0] counts;
    bit acked;
    int gaps_before;
    int started;
    int raster_at_reset;
    int aborted_before;
    int started_before;
    int played_before;
    logic [31:0] fits_before;
    logic [47:0] live [0:3];
    logic [47:0] live_after [0:3];
    config_t c_other;
    config_t c_due;
    logic [31:0] result;
    logic [31:0] samples;
    logic [31:0] status;
    longint next_scan_gap;
    note("run reset_alone: bring-up");
    bring_up();
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("center", f, case_ok);
    if (!case_ok)
      return;
    load_template(0);
    c = reset_test_config(f.pitch, f.threshold);
    write_config(c);
    write_predictor(48'h0003_2000_0000, 48'hFFFE_1000_0000, 48'h0, 48'h0);
    apply(1, 1);
    p = current_view;
    set_ctrl(CTRL_RUN);
    feed_count_min = 2;
    feed_count_max = 8;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    wait_dwells(400);

    // rst_reg_n alone, with a TMPL_DATA read held across it
    note("run reset_alone: rst_reg_n alone");
    reg_write(A_TMPL_ADDR, 32'h0);
    reg_read(A_COUNTS, counts);
    fork
      reg_access(1'b0, A_TMPL_DATA, 32'h0, data, acked, 1'b0);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        #5.0;
        pulse_resets(0, 0, 0, 1, 0.0, 0.0, 0.0, 3.0 * RST_REG_MIN, 0);
      end
    join
    if (!acked)
      fail("[Register port] a request held across rst_reg_n was not served after it");
    else if (last_ack_time < reg_reset_time + 3.0 * RST_REG_MIN)
      fail("[Resets] reg_ack came while rst_reg_n was asserted");
    reg_expect(A_TMPL_ADDR, 32'h1, "Register port");
    host_reg[A_TMPL_ADDR] = 32'h1;
    check_host_registers("Resets");
    reg_expect(A_COUNTS, counts, "Resets");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ACTIVE, 32'h1 << ST_SITE_ACTIVE, "Resets");
    wait_dwells(200);
    restore_host(c, p, CTRL_RUN);
    note("run reset_alone: rst_reg_n alone ... ok");

    // rst_reg_n alone again, with a write in the first clk_reg cycle after it
    note("run reset_alone: rst_reg_n alone, write in the first cycle after it");
    align_to_reg(RST_REG_MIN);
    pulse_resets(0, 0, 0, 1, 0.0, 0.0, 0.0, RST_REG_MIN, 0);
    reg_access(1'b1, A_TMPL_ADDR, 32'h155, data, acked, 1'b1);
    if (!acked)
      fail("[Resets] a write in the first cycle after rst_reg_n was not acknowledged");
    reg_expect(A_TMPL_ADDR, 32'h155, "Resets");
    restore_host(c, p, CTRL_RUN);
    note("run reset_alone: rst_reg_n alone, first-cycle write ... ok");

    // rst_pat_n alone: the site ends after the dwell under way, the next one starts from new words
    // The link keeps pat_tvalid high across the reset, so a word is offered in the first cycle after it.
    note("run reset_alone: rst_pat_n alone");
    reg_read(A_COUNTS, counts);
    aborted_before = sites_aborted;
    started_before = sites_started;
    pulse_resets(0, 0, 1, 0, 0.0, 0.0, 3.0 * RST_PAT_MIN, 0.0, 0);
    if (pat_tvalid !== 1'b1)
      fail("[Verification] the link offered no word across rst_pat_n");
    wait_clk_dac(PAT_CUT_WINDOW + 2);
    if (sites_aborted != aborted_before + 1)
      fail("[Resets] the site did not end after the dwell under way when rst_pat_n fell alone");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ABORTED, 32'h1 << ST_SITE_ABORTED, "Resets");
    reg_expect_masked(A_COUNTS, 32'hFF, 32'((counts[7:0] + 1) & 8'hFF), "Resets");
    reg_write(A_CLEAR, 32'h1 << ST_SITE_ABORTED);
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ABORTED, 32'h0, "Registers");
    wait_dwells(600);
    if (sites_started != started_before + 1)
      fail($sformatf("[Resets] %0d sites started after rst_pat_n alone, one new site expected",
                     sites_started - started_before));
    check_underruns("Resets");
    note($sformatf("run reset_alone: rst_pat_n alone, %0d banked dwells discarded, new site ... ok",
                   old_dwells_dropped));

    // rst_adc_n alone during a raster: no correlation, the next scan not deferred
    note("run reset_alone: rst_adc_n alone during a scan");
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    reg_read(A_COUNTS, counts);
    scans_allowed = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    wait_scans_started(1, 20000, "scan before rst_adc_n");
    set_ctrl(CTRL_RUN);
    while (!(monitor_state == M_RASTER && raster_index >= 600))
      @(negedge clk_dac);
    raster_at_reset = raster_index;
    stray_samples = 1'b1;
    pulse_resets(0, 1, 0, 0, 0.0, 3.0 * RST_ADC_MIN, 0.0, 0.0, 0);
    repeat (3) @(negedge clk_adc);
    stray_samples = 1'b0;
    reg_access(1'b0, A_SAMPLE_COUNT, 32'h0, data, acked, 1'b1);
    check32("SAMPLE_COUNT read in the first cycle after rst_adc_n", data, 32'h0, "Resets");
    wait_scans_ended(1, 20000);
    wait_clk_dac(1000);
    check_scans_ended(counts, 1, "after a scan whose raster met rst_adc_n");
    wait_clk_dac(7000);
    reg_expect_masked(A_COUNTS, 32'hFFFF_0000, 32'h0, "Resets");
    check_scans_ended(counts, 1, "once the scan that met rst_adc_n is long over");
    reg_expect(A_FIT_RESULT, 32'h0, "Resets");
    reg_expect_masked(A_STATUS, 32'h1 << ST_CORR_BUSY, 32'h0, "Resets");
    note($sformatf("run reset_alone: rst_adc_n at raster dwell %0d, no correlation ... ok", raster_at_reset));
    expect_update(view_after_fit(latest_view(), f));
    run_scan(-1, -1, 3000);
    wait_fit_done(1, 400);
    check_fit(f, 0, "center");
    wait_dwells(100);
    if (pending_q.size() != 0)
      fail("[Fit] the update never reached the outputs");
    note("run reset_alone: next scan not deferred, fit ok ... ok");

    // rst_adc_n alone between the end of the raster and capture done, at two offsets
    for (int offset = -5; offset <= 3; offset += 8) begin
      note($sformatf("run reset_alone: rst_adc_n alone %0d cycles from the end of the tail", offset));
      reg_read(A_COUNTS, counts);
      started = scans_started;
      scans_allowed = 1'b1;
      set_ctrl(CTRL_RUN | CTRL_REF_EN);
      wait_scans_started(started + 1, 20000, "scan before rst_adc_n at its end");
      set_ctrl(CTRL_RUN);
      while (scans_ended < started + 1 &&
             !(monitor_state == M_TAIL && tail_count >= int'(scan_config.tail) + offset))
        @(negedge clk_dac);
      if (offset > 0)
        wait_clk_dac(offset);
      pulse_resets(0, 1, 0, 0, 0.0, RST_ADC_MIN, 0.0, 0.0, 0);
      wait_scans_ended(started + 1, 20000);
      wait_dwells(100);
      wait_clk_dac(8000);
      reg_expect_masked(A_COUNTS, 32'hFFFF_0000, counts & 32'hFFFF_0000, "Resets");
      check_scans_ended(counts, 1, $sformatf("after rst_adc_n %0d cycles from the end of the tail", offset));
      reg_read(A_FIT_RESULT, data);
      check32("FIT_RESULT after rst_adc_n at the end of a scan", data, {20'h0, 4'h0, 3'h0, FIT_OK}, "Resets");
      reg_expect_masked(A_STATUS, 32'h1 << ST_CORR_BUSY, 32'h0, "Resets");
    end
    expect_update(view_after_fit(latest_view(), f));
    run_scan(-1, -1, 3000);
    wait_fit_done(2, 400);
    check_fit(f, 0, "center");
    wait_dwells(100);
    if (pending_q.size() != 0)
      fail("[Fit] the update never reached the outputs");
    note("run reset_alone: rst_adc_n at the end of a scan, no correlation, next scan ok ... ok");

    // rst_adc_n during a raster with the next scan due at once
    note("run reset_alone: rst_adc_n during a scan, next scan due at once");

    // Apply REF_SETTLE 0 and REF_TAIL 4 between sites. The monitor takes on a change that leaves the positions
    // alone only while no site plays.
    finish_feed(100000, "site before REF_SETTLE 0");
    wait_clk_dac(40);
    c_due = c;
    c_due.dwell = 16'd2;
    c_due.settle = 16'd0;
    c_due.tail = 16'd4;
    c_due.interval = 32'd60;
    write_config(c_due);
    apply(1, 0);
    feed_count_min = 1;
    feed_count_max = 3;
    feed_on = 1'b1;
    wait_dwells(100);

    // Start a scan with all its samples and reset the capture in its raster
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    reg_write(A_CLEAR, (32'h1 << ST_SAMPLE_BAD) | (32'h1 << ST_FIT_FAILED));
    reg_read(A_COUNTS, counts);
    reg_read(A_FIT_RESULT, result);
    started = scans_started;
    scans_allowed = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    wait_scans_started(started + 1, 20000, "scan before rst_adc_n with the next scan due");
    while (!(monitor_state == M_RASTER && raster_index >= 600))
      @(negedge clk_dac);
    raster_at_reset = raster_index;
    pulse_resets(0, 1, 0, 0, 0.0, RST_ADC_MIN, 0.0, 0.0, 0);

    // Wait for the next scan, which must follow the held-back dwell
    while (scans_ended < started + 1)
      @(negedge clk_dac);
    while (scans_started < started + 2 && dac_cycle < scan_end_cycle + 20)
      @(negedge clk_dac);
    next_scan_gap = dac_cycle - scan_end_cycle;
    if (scans_started < started + 2)
      fail("[Resets] no scan within 20 cycles of the end of a scan whose raster met rst_adc_n, with the next scan due");
    set_ctrl(CTRL_RUN);
    expect_update(view_after_fit(latest_view(), f));

    // Expect nothing from the scan that met the reset while the next one plays
    wait_clk_dac(100);
    reg_read(A_FIT_RESULT, data);
    reg_read(A_SAMPLE_COUNT, samples);
    reg_read(A_STATUS, status);
    if (data != result || samples != 32'd1600 || status[ST_SAMPLE_BAD] || status[ST_FIT_FAILED])
      fail($sformatf("[Resets] rst_adc_n at raster dwell %0d gave FIT_RESULT 0x%08h, SAMPLE_COUNT %0d, STATUS.sample_bad %0d and fit_failed %0d while the next scan played: no result for that scan expected (FIT_RESULT 0x%08h, SAMPLE_COUNT 1600)",
                     raster_at_reset, data, samples, status[ST_SAMPLE_BAD], status[ST_FIT_FAILED], result));
    reg_expect_masked(A_COUNTS, 32'hFFFF_0000, counts & 32'hFFFF_0000, "Resets");

    // Expect the next scan's own correlation and fit
    while (scans_ended < started + 2)
      @(negedge clk_dac);
    wait_fit_done(int'(counts[23:16]) + 1, 400);
    reg_read(A_FIT_RESULT, data);
    reg_read(A_SAMPLE_COUNT, samples);
    reg_read(A_STATUS, status);
    if (data != {20'h0, 4'h0, 3'h0, f.flags} || samples != 32'd1600 || status[ST_SAMPLE_BAD] ||
        status[ST_FIT_FAILED])
      fail($sformatf("[Resets] the scan after one whose raster met rst_adc_n gave FIT_RESULT 0x%08h, SAMPLE_COUNT %0d, STATUS.sample_bad %0d and fit_failed %0d: its own fit expected (FIT_RESULT 0x%08h, SAMPLE_COUNT 1600)",
                     data, samples, status[ST_SAMPLE_BAD], status[ST_FIT_FAILED], {20'h0, 4'h0, 3'h0, f.flags}));
    reg_expect(A_FIT_PEAK, f.peak, "Resets");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00,
                      {counts[31:24] + 8'd1, counts[23:16] + 8'd1, counts[15:8] + 8'd2, 8'h0}, "Resets");
    wait_dwells(100);
    if (pending_q.size() != 0)
      fail("[Resets] the fit of the scan after one whose raster met rst_adc_n never reached the outputs");
    note($sformatf("run reset_alone: rst_adc_n at raster dwell %0d, next scan %0d cycles after its end, own fit ... ok",
                   raster_at_reset, next_scan_gap));
    write_config(c);
    feed_count_min = 2;
    feed_count_max = 8;

    // rst_dac_n alone: the player side restarts, APPLY in the first cycle after
    note("run reset_alone: rst_dac_n alone");
    align_to_reg(3.0 * RST_DAC_MIN);
    pulse_resets(1, 0, 0, 0, 3.0 * RST_DAC_MIN, 0.0, 0.0, 0.0, 0);
    reg_access(1'b1, A_APPLY, 32'h3, data, acked, 1'b1);
    pending_q.push_back(host_view(reset_view(), 1, 1));
    if (!acked)
      fail("[Resets] APPLY in the first cycle after rst_dac_n was not acknowledged");
    check_host_registers("Resets");
    check_underruns("Resets");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0, "Resets");
    reg_expect(A_FIT_RESULT, 32'h0, "Resets");
    reg_expect(A_FIT_PEAK, 32'h0, "Resets");
    reg_expect(A_SAMPLE_COUNT, 32'h0, "Resets");
    reg_expect(A_SURFACE_CYCLES, 32'h0, "Resets");
    expect_live(host_view(reset_view(), 1, 1), reset_view(), 0, "Resets");
    finish_feed(200000, "site after rst_dac_n");
    if (pending_q.size() != 0)
      fail("[Resets] the configuration applied after rst_dac_n never reached the outputs");
    reg_expect_masked(A_COUNTS, 32'hFF, 32'h1, "Resets");
    check_underruns("Resets");
    note("run reset_alone: rst_dac_n alone ... ok");

    // Foreign resets alone hand over no bank, move no template grant and apply nothing
    note("run reset_alone: resets alone with a part-filled bank, unapplied shadows and the template held");
    played_before = dwells_played;
    for (int i = 0; i < 100; i++)
      queue_word(make_word(16'(16'h2000 + i * 16'h0101), 16'h6000, 3, 0, 0, 0), 0);
    while (source_q.size() > 0 || source_busy)
      @(negedge clk_pat);
    take_template();
    c_other = c;
    c_other.a11 = 18'h04400;
    c_other.a12 = 18'h3FE00;
    write_warp(c_other);
    write_predictor(48'h0011_0000_0000, 48'hFFEE_0000_0000, 48'h0, 48'h0);
    read_live(live[0], live[1], live[2], live[3]);
    for (int which = 0; which < 3; which++) begin
      if (which == 0)
        pulse_resets(0, 1, 0, 0, 0.0, RST_ADC_MIN, 0.0, 0.0, 0);
      else if (which == 1)
        pulse_resets(0, 0, 1, 0, 0.0, 0.0, RST_PAT_MIN, 0.0, 0);
      else
        pulse_resets(0, 0, 0, 1, 0.0, 0.0, 0.0, RST_REG_MIN, 0);
      wait_clk_dac(400);
      if (dwells_played != played_before)
        fail($sformatf("[Resets] %s alone handed a part-filled bank to the player",
                       choose(which == 0, "rst_adc_n", choose(which == 1, "rst_pat_n", "rst_reg_n"))));
      read_live(live_after[0], live_after[1], live_after[2], live_after[3]);
      if (live_after != live)
        fail($sformatf("[Resets] the live predictor changed after %s alone",
                       choose(which == 0, "rst_adc_n", choose(which == 1, "rst_pat_n", "rst_reg_n"))));
      if (which < 2) begin
        reg_expect_masked(A_STATUS, (32'h1 << ST_TEMPLATE_HOST) | (32'h1 << ST_TEMPLATE_REFUSED),
                          32'h1 << ST_TEMPLATE_HOST, "Template ownership");
        reg_write(A_TMPL_ADDR, 32'(700 + which));
        reg_write(A_TMPL_DATA, {24'h0, template_file[700 + which]});
        reg_write(A_TMPL_ADDR, 32'(700 + which));
        reg_expect(A_TMPL_DATA, {24'h0, template_file[700 + which]}, "Template ownership");
        reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_REFUSED, 32'h0, "Template ownership");
      end else begin
        reg_expect_masked(A_STATUS, 32'h1 << ST_TEMPLATE_HOST, 32'h0, "Resets");
      end
    end
    restore_host(c, p, CTRL_RUN);
    for (int i = 0; i < 5; i++)
      queue_word(make_word(16'(16'h5000 + i * 16'h0321), 16'h3000, 4, 0, i == 4, 0), 0);
    wait_drained(20000, "site after the resets alone");
    reg_expect_masked(A_STATUS, 32'h1 << ST_SITE_ABORTED, 32'h0, "Resets");
    note($sformatf("run reset_alone: no bank, grant or APPLY moved; %0d banked dwells discarded ... ok",
                   old_dwells_dropped));
  endtask

  // Random register traffic until the time is up or a reset thread stops it
  bit traffic_stop = 1'b0;
  int traffic_applies = 0;

  task automatic random_traffic(input real duration);
    real stop_time;
    int choice;
    logic [31:0] data;
    logic [7:0] address;
    int resets;
    stop_time = $realtime + duration;
    resets = reg_resets;
    while ($realtime < stop_time && !traffic_stop) begin
      choice = random_range(0, 9);
      if (choice < 3) begin
        address = 8'(random_range(2, 8'h27));
        if (host_mask(address) != 32'h0)
          reg_expect(address, host_reg[address], "Registers");
      end else if (choice < 5) begin
        reg_read(8'(random_range(8'h40, 8'h47)), data);
      end else if (choice < 7) begin
        reg_write(8'(random_range(A_WARP_A11, A_WARP_A22)), (random32() & 32'h0000_5FFF) | 32'h0000_2000);
      end else if (choice < 8) begin
        reg_write(8'h20, 32'(random_range(0, 32'h3FFF_FFFF)));
        reg_write(8'h21, 32'(random_range(0, 7)));
      end else if (choice < 9 && pending_q.size() == 0 && !in_scan() &&
                   resets == reg_resets) begin
        // After rst_reg_n the shadows hold reset values, and applying them would stop the scans for good
        apply(1, 1);
        traffic_applies++;
      end else begin
        reg_expect_masked(A_ID, 32'hFFFF_FF00, 32'h4450_0100, "Registers");
      end
    end
  endtask

  // reset_min: minimum-length resets, alone and together, from a random state
  task automatic test_reset_min();
    fit_t f;
    config_t c;
    view_t p;
    logic [31:0] data;
    bit acked;
    int combos [0:7];
    bit dac;
    bit adc;
    bit pat;
    bit rst_reg;
    real start;
    int started;
    string label;
    string where;
    logic [31:0] counts;
    logic [31:0] samples;
    note("run reset_min: bring-up");
    bring_up();
    case_ok = load_template_file();
    if (case_ok)
      fit_case_task("center", f, case_ok);
    if (!case_ok)
      return;
    load_template(0);
    foreach (scan_data[i])
      scan_data[i] = 8'(random32());
    c = reset_test_config(f.pitch, 32'hFFFF_FFFF);
    c.interval = 32'd4500;
    write_config(c);
    write_predictor(48'h0002_4000_0000, 48'h0001_C000_0000, 48'h0, 48'h0);
    apply(1, 1);
    p = current_view;
    scans_allowed = 1'b1;
    set_ctrl(CTRL_RUN | CTRL_REF_EN);
    feed_count_min = 1;
    feed_count_max = 6;
    feed_blank_percent = 20;
    feed_ref_ok_percent = 30;
    feed_on = 1'b1;

    // Shuffle the combinations: dac, adc, pat, reg
    combos = '{4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1111, 4'b1010, 4'b0101, 4'b1100};
    for (int i = 7; i > 0; i--) begin
      int j;
      int t;
      j = random_range(0, i);
      t = combos[i];
      combos[i] = combos[j];
      combos[j] = t;
    end
    foreach (combos[n]) begin
      {dac, adc, pat, rst_reg} = combos[n][3:0];
      label = {choose(dac, " rst_dac_n", ""), choose(adc, " rst_adc_n", ""), choose(pat, " rst_pat_n", ""),
               choose(rst_reg, " rst_reg_n", "")};
      note($sformatf("run reset_min:%s at minimum length from a random state", label));

      // Random traffic, with the resets falling together at a random moment inside it
      traffic_stop = 1'b0;
      start = real'(random_range(2000, 14000)) + real'(random_range(0, 999)) / 1000.0;
      fork
        random_traffic(start + 4000.0);
        begin
          #(start);
          where = $sformatf("monitor %s, raster dwell %0d, %0.0f ns after the last scan ended, %0d samples queued",
                            monitor_state.name(), raster_index, $realtime - scan_end_time, sample_q.size());
          pulse_resets(dac, adc, pat, rst_reg, RST_DAC_MIN, RST_ADC_MIN, RST_PAT_MIN, RST_REG_MIN, 1);
          traffic_stop = 1'b1;
        end
      join
      note($sformatf("run reset_min:%s fell with %s; %0d APPLYs so far, %0d output switches", label, where,
                     traffic_applies, view_switches));
      traffic_stop = 1'b0;

      // An access right after the release, then restore what the resets cleared
      reg_access(1'b0, A_ID, 32'h0, data, acked, 1'b1);
      check32("ID read in the first cycle after the resets", {8'h0, data[31:8]}, 32'h0044_5001, "Resets");
      if (rst_reg) begin
        check_host_registers("Resets");
        set_ctrl(CTRL_RUN | CTRL_REF_EN);
      end
      if (dac)
        check_underruns("Resets");
      write_config(c);
      write_predictor(p.pos_x, p.pos_y, p.rate_x, p.rate_y);
      apply(1, 1);
      wait_dwells(300);
      check_underruns("Resets");
      check_host_registers("Resets");

      // The capture must be whole again: the next complete scan returns 1,600 samples
      if (adc || dac) begin
        started = scans_ended;
        wait_scans_ended(started + 2, 30000);
        wait_clk_reg(4);
        if (scans_ended < started + 2) begin
          reg_read(A_STATUS, data);
          reg_read(A_COUNTS, counts);
          reg_read(A_SAMPLE_COUNT, samples);
          note($sformatf("run reset_min: scans stopped, STATUS 0x%08h COUNTS 0x%08h SAMPLE_COUNT %0d, monitor %s",
                         data, counts, samples, monitor_state.name()));
        end
        reg_expect(A_SAMPLE_COUNT, 32'd1600, "Resets");
      end
      note($sformatf("run reset_min:%s ... ok", label));
    end

    // All four from one moment, each at its own minimum length, then a full site and a clean scan
    note("run reset_min: all four resets from one moment");
    pulse_resets(1, 1, 1, 1, RST_DAC_MIN, RST_ADC_MIN, RST_PAT_MIN, RST_REG_MIN, 1);
    reg_access(1'b0, A_ID, 32'h0, data, acked, 1'b1);
    check_reset_registers(1, 0, "Resets");
    c.threshold = f.threshold;
    c.interval = 32'd1000;
    restore_host(c, p, CTRL_RUN);
    apply(1, 1);
    run_scan(-1, -1, 40000);
    expect_update(view_after_fit(latest_view(), f));
    wait_fit_done(1, 400);
    check_fit(f, 0, "center");
    wait_dwells(100);
    finish_feed(200000, "site after all resets");
    if (pending_q.size() != 0)
      fail("[Fit] the update never reached the outputs");
    check_underruns("Resets");
    reg_expect_masked(A_COUNTS, 32'h00FF_FFFF, 32'h0001_0101, "Resets");
    note("run reset_min: all four ... ok");
  endtask

  // reset_sweep: reset start swept over a register access that crosses to clk_dac and over a bank hand-over
  task automatic test_reset_sweep();
    config_t c_a;
    config_t c_b;
    view_t v_a;
    view_t v_b;
    view_t seen;
    logic [31:0] data;
    bit acked;
    real t0;
    real access_time;
    real offset;
    int steps;
    int taken_new;
    int taken_other;
    int played_old;
    int target;
    logic [31:0] ctrl;
    longint words_before;
    fit_t f;
    config_t c;
    logic [31:0] counts;
    logic [31:0] result;
    logic [31:0] samples;
    logic [31:0] status;
    int started;
    int fail_run;
    int own_fits;
    bit own_fit;
    note("run reset_sweep: bring-up");
    watchdog_ns = 1.2e7;
    bring_up();
    c_a = reset_test_config(1, 32'h0);
    c_b = c_a;
    c_b.a11 = 18'h04400;
    c_b.a12 = 18'h3FE00;
    c_b.a21 = 18'h00300;
    c_b.a22 = 18'h03C00;
    write_config(c_a);
    write_predictor(48'h0005_0000_0000, 48'hFFFB_0000_0000, 48'h0, 48'h0);
    apply(1, 1);
    v_a = current_view;
    v_b = v_a;
    v_b.cfg = c_b;
    v_b.pos_x = 48'hFFF9_0000_0000;
    v_b.pos_y = 48'h0009_0000_0000;
    set_ctrl(CTRL_RUN);

    // Time one APPLY to size the sweep
    t0 = $realtime;
    apply(1, 1);
    access_time = last_ack_time - t0;
    steps = int'((access_time + 100.0) / 13.1);
    note($sformatf("run reset_sweep: APPLY takes %0.0f ns, %0d reset starts cover it", access_time, steps));

    // Sweep rst_reg_n, then rst_dac_n, over APPLY of a new warp and predictor
    for (int which = 0; which < 2; which++) begin
      taken_new = 0;
      taken_other = 0;
      for (int k = 0; k < steps; k++) begin
        offset = 13.1 * real'(k) + real'(random_range(0, 99)) / 100.0;
        write_warp(c_b);
        write_predictor(v_b.pos_x, v_b.pos_y, 48'h0, 48'h0);
        @(negedge clk_reg);
        fork
          reg_access(1'b1, A_APPLY, 32'h3, data, acked, 1'b1);
          begin
            #(offset);
            if (which == 0)
              pulse_resets(0, 0, 0, 1, 0.0, 0.0, 0.0, RST_REG_MIN, 1);
            else
              pulse_resets(1, 0, 0, 0, RST_DAC_MIN, 0.0, 0.0, 0.0, 1);
          end
        join
        if (which == 1 && !acked)
          fail($sformatf("[Resets] APPLY met by rst_dac_n %0.1f ns after its request was never acknowledged", offset));

        // Play a short site and find which whole state the player holds
        view_unknown = 1'b1;
        unknown_reported = 1'b0;
        pending_q.delete();
        pending_q.push_back(v_b);
        pending_q.push_back(which == 0 ? v_a : reset_view());
        if (which == 0)
          set_ctrl(CTRL_RUN);
        for (int i = 0; i < 6; i++)
          queue_word(make_word(16'(16'h1000 + 16'h2345 * i), 16'(16'hF000 - 16'h1357 * i), 3, 0, i == 5, 0), 0);
        target = sites_ended + 1;
        wait_sites_ended(target, 20000, "check site");
        if (sites_ended < target) begin
          reg_read(A_STATUS, data);
          reg_read(A_CTRL, ctrl);
          note($sformatf("run reset_sweep: check site stuck, STATUS 0x%08h CTRL 0x%08h", data, ctrl));
        end
        seen = current_view;
        if (view_unknown) begin
          fail($sformatf("[Resets] after a reset %0.1f ns into APPLY the outputs match no whole state", offset));
          view_unknown = 1'b0;
          seen = v_a;
        end else if (seen == v_b) begin
          taken_new++;
        end else begin
          taken_other++;
        end
        expect_live(seen, seen, 0, "Resets");

        // Back to the old state
        if (which == 0)
          write_config(c_a);
        else
          write_warp(c_a);
        write_predictor(v_a.pos_x, v_a.pos_y, 48'h0, 48'h0);
        set_ctrl(CTRL_RUN);
        apply(1, 1);
      end
      note($sformatf("run reset_sweep: %s over APPLY, %0d starts: %0d took the new state, %0d the %s ... ok",
                     choose(which == 0, "rst_reg_n", "rst_dac_n"), steps, taken_new, taken_other,
                     choose(which == 0, "old one", "reset one")));
    end

    // Sweep rst_pat_n, then rst_dac_n, over the hand-over of a short site's bank
    for (int which = 0; which < 2; which++) begin
      played_old = 0;
      for (int k = 0; k < 24; k++) begin
        int old_before;
        offset = 13.3 * real'(k) + real'(random_range(0, 99)) / 10.0;

        // A spacer site on odd steps changes which bank the hand-over uses
        if (k % 2 == 1) begin
          for (int i = 0; i < 3; i++)
            queue_word(make_word(16'h2000, 16'(16'h2000 + i), 2, 0, i == 2, 0), 0);
          wait_drained(20000, "spacer site");
        end
        old_before = old_dwells_played;
        words_before = words_sent;
        for (int i = 0; i < 4; i++)
          queue_word(make_word(16'(16'h3000 + i * 16'h1111), 16'h4000, 40, 0, i == 3, 0), 0);
        while (words_sent < words_before + 3)
          @(negedge clk_pat);
        #(offset);
        if (which == 0) begin
          pulse_resets(0, 0, 1, 0, 0.0, 0.0, RST_PAT_MIN, 0.0, 0);
        end else begin
          align_to_reg(RST_DAC_MIN);
          pulse_resets(1, 0, 0, 0, RST_DAC_MIN, 0.0, 0.0, 0.0, 0);
          reg_access(1'b1, A_APPLY, 32'h3, data, acked, 1'b1);
          pending_q.push_back(host_view(reset_view(), 1, 1));
        end
        for (int i = 0; i < 5; i++)
          queue_word(make_word(16'(16'h6000 + i * 16'h0321), 16'h7000, 3, i == 1, i == 4, 0), 0);
        wait_drained(20000, "site after the reset");
        if (old_dwells_played > old_before)
          played_old++;
      end
      check_underruns("Resets");
      note($sformatf("run reset_sweep: %s over a bank hand-over, 24 starts, %0d let a started dwell finish ... ok",
                     choose(which == 0, "rst_pat_n", "rst_dac_n"), played_old));
    end

    // Sweep rst_adc_n over the capture's answer to a full scan. The dark case with a threshold of 1 fits as a low
    // peak whatever the template holds, and leaves the predictor alone.
    note("run reset_sweep: rst_adc_n over the capture's answer, one clk_dac cycle a step from the last tail cycle");
    fit_case_task("dark", f, case_ok);
    if (!case_ok)
      return;
    foreach (scan_data[i])
      scan_data[i] = scan_file[i];
    c = reset_test_config(f.pitch, 32'h1);
    c.interval = 32'd1;
    c.settle = 16'd4;
    c.tail = 16'd8;
    write_config(c);
    apply(1, 0);
    reg_write(A_CLEAR, 32'h1F00);
    feed_count_min = 2;
    feed_count_max = 6;
    feed_blank_percent = 10;
    feed_ref_ok_percent = 100;
    feed_on = 1'b1;
    scans_allowed = 1'b1;
    wait_dwells(50);

    // Run one scan whole, so that SAMPLE_COUNT and FIT_RESULT hold a full scan's low peak
    reg_read(A_COUNTS, counts);
    run_scan(-1, -1, 20000);
    wait_fit_done(int'(counts[23:16]) + 1, 400);
    reg_read(A_FIT_RESULT, result);
    check32("FIT_RESULT flags of the dark case at threshold 1", {27'h0, result[4:0]}, {27'h0, FIT_LOW_PEAK}, "Fit");
    reg_expect(A_SAMPLE_COUNT, 32'd1600, "Capture and correlation");
    own_fits = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      reg_read(A_COUNTS, counts);
      reg_read(A_FIT_RESULT, result);
      started = scans_started;
      set_ctrl(CTRL_RUN | CTRL_REF_EN);
      wait_scans_started(started + 1, 20000, "scan before rst_adc_n");
      set_ctrl(CTRL_RUN);

      // Pulse rst_adc_n the given number of cycles after the last tail cycle at the outputs
      wait (scans_ended > started);
      repeat (offset)
        @(negedge clk_dac);
      pulse_resets(0, 1, 0, 0, 0.0, RST_ADC_MIN, 0.0, 0.0, 0);

      // Expect no result at all, or the scan's own correlation and fit
      wait_clk_dac(300);
      reg_read(A_STATUS, status);
      reg_read(A_COUNTS, data);
      own_fit = status[ST_CORR_BUSY] || data[23:16] != counts[23:16];
      if (own_fit) begin
        wait_fit_done(int'(counts[23:16]) + 1, 400);
        own_fits++;
      end
      fail_run = (result[11:8] == 4'd15) ? 15 : int'(result[11:8]) + 1;
      reg_read(A_FIT_RESULT, data);
      reg_read(A_SAMPLE_COUNT, samples);
      reg_read(A_STATUS, status);
      if (data[4] || samples != 32'd1600 || status[ST_SAMPLE_BAD])
        fail($sformatf("[Resets] rst_adc_n %0d cycles after the last tail cycle of a full scan gave FIT_RESULT 0x%08h, SAMPLE_COUNT %0d and STATUS.sample_bad %0d: no result or the scan's own fit expected",
                       offset, data, samples, status[ST_SAMPLE_BAD]));
      else if (own_fit)
        check32($sformatf("FIT_RESULT of the scan's own fit after rst_adc_n %0d cycles after its tail", offset), data,
                {20'h0, 4'(fail_run), 3'h0, FIT_LOW_PEAK}, "Resets");
      else
        check32($sformatf("FIT_RESULT after rst_adc_n %0d cycles after the tail, with no result", offset), data,
                result, "Resets");
      reg_expect_masked(A_COUNTS, 32'hFFFF_0000, {counts[31:24] + 8'(own_fit), counts[23:16] + 8'(own_fit), 16'h0},
                        "Resets");
      check_scans_ended(counts, 1, $sformatf("after a scan with rst_adc_n %0d cycles after its tail", offset));
      if (status[ST_SAMPLE_BAD])
        reg_write(A_CLEAR, 32'h1 << ST_SAMPLE_BAD);
    end
    feed_finish = 1'b1;
    wait_drained(100000, "site of the rst_adc_n sweep");
    note($sformatf("run reset_sweep: rst_adc_n over the capture's answer, 31 starts: %0d gave the scan's own fit, %0d no result ... ok",
                   own_fits, 31 - own_fits));

    // rst_dac_n alone after the sweep's low peaks: the fit's results, the failure run among them, return to 0
    note("run reset_sweep: rst_dac_n alone after a run of failed fits");
    reg_read(A_FIT_RESULT, result);
    if (result[11:8] == 4'd0 || result[4:0] != FIT_LOW_PEAK)
      fail($sformatf("[Verification] FIT_RESULT 0x%08h before rst_dac_n: a low peak with a failure run of 1 or more expected",
                     result));
    align_to_reg(RST_DAC_MIN);
    pulse_resets(1, 0, 0, 0, RST_DAC_MIN, 0.0, 0.0, 0.0, 0);
    for (int address = 8'h41; address < 8'h47; address++)
      reg_expect(8'(address), 32'h0, "Resets");
    reg_expect_masked(A_COUNTS, 32'hFFFF_FF00, 32'h0, "Resets");
    note($sformatf("run reset_sweep: rst_dac_n alone cleared FIT_RESULT 0x%08h and the other fit results ... ok", result));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Watchdog
  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("[Verification] watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  initial begin : main
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      dac_period = period;
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 8; i++)
      void'(random32());
    current_view = reset_view();
    host_model_reset();
    note($sformatf("run %s: seed %0d, clk_dac period %0.3f ns", test_name, seed, dac_period));
    case (test_name)
      "workload": test_workload();
      "underrun": test_underrun();
      "warp": test_warp();
      "template": test_template();
      "samples": test_samples();
      "fits": test_fits();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "rules": test_rules();
      "counts": test_counts();
      default: fail($sformatf("[Verification] unknown test %s", test_name));
    endcase
    wait_clk_reg(4);
    if (errors == 0) begin
      note($sformatf("run %s: %0d dwells, %0d sites, %0d scans, %0d underruns seen ... ok", test_name, dwells_played,
                     sites_ended, scans_ended, gaps_seen));
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
