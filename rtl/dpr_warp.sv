// Warp and DAC output registers
module dpr_warp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic [15:0]        in_x,
  input  logic [15:0]        in_y,
  input  logic               in_blank,
  input  logic               in_strobe,
  input  logic               in_active,

  input  logic signed [17:0] a11,
  input  logic signed [17:0] a12,
  input  logic signed [17:0] a21,
  input  logic signed [17:0] a22,
  input  logic signed [16:0] offset_x,
  input  logic signed [16:0] offset_y,

  output logic [15:0]        dac_x,
  output logic [15:0]        dac_y,
  output logic               dac_blank,
  output logic               dac_strobe
);

  // Partial products carry the coefficient sign bit inverted. The bias below restores
  // the two products of one axis: it is 2 * (2^17 - 2^33) modulo 2^36.
  localparam logic [35:0] PRODUCT_BIAS = 36'hC_0004_0000;

  function automatic logic [35:0] save_sum(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [35:0] save_carry(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value[21]) begin
      return 16'h0000;
    end else if (value[20:16] != 5'd0) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

  logic               gclk;
  logic               datapath_enable;

  logic signed [17:0] coefficient [4];
  logic [15:0]        operand [4];
  logic [35:0]        product_sum [4];
  logic [35:0]        product_carry [4];
  logic               product_live;
  logic               product_blank;
  logic               product_strobe;

  logic signed [16:0] offset [2];
  logic [21:0]        high_sum [2];
  logic [21:0]        high_carry [2];
  logic               low_carry [2];
  logic               sum_live;
  logic               sum_blank;
  logic               sum_strobe;

  logic [21:0]        total [2];
  logic               total_live;
  logic               total_blank;
  logic               total_strobe;

  logic               dac_live;

  // Gate the pipeline while samples are in flight
  assign datapath_enable = in_active || product_live || sum_live || total_live || dac_live;

  // The gate stays open in reset, so that registers behind it take their reset
  // values at a clock edge even when the reset never shows a falling edge.
  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable || !rst_n),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  assign coefficient[0] = a11;
  assign coefficient[1] = a12;
  assign coefficient[2] = a21;
  assign coefficient[3] = a22;
  assign operand[0] = in_x;
  assign operand[1] = in_y;
  assign operand[2] = in_x;
  assign operand[3] = in_y;
  assign offset[0] = offset_x;
  assign offset[1] = offset_y;

  // Multiply, first stage: partial products reduced to sum and carry
  for (genvar product = 0; product < 4; product++) begin : g_product
    logic [35:0] partial [16];
    logic [35:0] level1 [11];
    logic [35:0] level2 [8];
    logic [35:0] level3 [6];
    logic [35:0] level4 [4];
    logic [35:0] level5 [3];

    for (genvar row = 0; row < 16; row++) begin : g_partial
      logic [17:0] row_bits;
      assign row_bits = {~(operand[product][row] & coefficient[product][17]), {17{operand[product][row]}} & coefficient[product][16:0]};
      assign partial[row] = 36'(row_bits) << row;
    end

    for (genvar group = 0; group < 5; group++) begin : g_level1
      assign level1[2 * group] = save_sum(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
      assign level1[2 * group + 1] = save_carry(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end
    assign level1[10] = partial[15];

    for (genvar group = 0; group < 3; group++) begin : g_level2
      assign level2[2 * group] = save_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      assign level2[2 * group + 1] = save_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    assign level2[6] = level1[9];
    assign level2[7] = level1[10];

    for (genvar group = 0; group < 2; group++) begin : g_level3
      assign level3[2 * group] = save_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      assign level3[2 * group + 1] = save_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    for (genvar group = 0; group < 2; group++) begin : g_level4
      assign level4[2 * group] = save_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      assign level4[2 * group + 1] = save_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    assign level5[0] = save_sum(level4[0], level4[1], level4[2]);
    assign level5[1] = save_carry(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];

    always_ff @(posedge gclk) begin
      product_sum[product] <= save_sum(level5[0], level5[1], level5[2]);
      product_carry[product] <= save_carry(level5[0], level5[1], level5[2]);
    end
  end

  // Multiply, second stage: sum both products with the offset and resolve the low bits
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [35:0] offset_wide;
    logic [35:0] first_sum;
    logic [35:0] first_carry;
    logic [35:0] second_sum;
    logic [35:0] second_carry;
    logic [35:0] third_sum;
    logic [35:0] third_carry;
    logic [35:0] final_sum;
    logic [35:0] final_carry;
    logic [14:0] low_total;

    assign offset_wide = {{5{offset[axis][16]}}, offset[axis], 14'd0};

    assign first_sum = save_sum(product_sum[2 * axis], product_carry[2 * axis], product_sum[2 * axis + 1]);
    assign first_carry = save_carry(product_sum[2 * axis], product_carry[2 * axis], product_sum[2 * axis + 1]);
    assign second_sum = save_sum(product_carry[2 * axis + 1], offset_wide, PRODUCT_BIAS);
    assign second_carry = save_carry(product_carry[2 * axis + 1], offset_wide, PRODUCT_BIAS);
    assign third_sum = save_sum(first_sum, first_carry, second_sum);
    assign third_carry = save_carry(first_sum, first_carry, second_sum);
    assign final_sum = save_sum(third_sum, third_carry, second_carry);
    assign final_carry = save_carry(third_sum, third_carry, second_carry);

    // Keep only the carry out of the bits that the shift by 14 drops
    assign low_total = {1'b0, final_sum[13:0]} + {1'b0, final_carry[13:0]};

    always_ff @(posedge gclk) begin
      high_sum[axis] <= final_sum[35:14];
      high_carry[axis] <= final_carry[35:14];
      low_carry[axis] <= low_total[14];
    end

    // Add the high parts
    always_ff @(posedge gclk) begin
      total[axis] <= high_sum[axis] + high_carry[axis] + {21'd0, low_carry[axis]};
    end
  end

  // Sample flags along the pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_live <= 1'b0;
      product_blank <= 1'b1;
      product_strobe <= 1'b0;
      sum_live <= 1'b0;
      sum_blank <= 1'b1;
      sum_strobe <= 1'b0;
      total_live <= 1'b0;
      total_blank <= 1'b1;
      total_strobe <= 1'b0;
    end else begin
      product_live <= in_active;
      product_blank <= in_blank;
      product_strobe <= in_strobe;
      sum_live <= product_live;
      sum_blank <= product_blank;
      sum_strobe <= product_strobe;
      total_live <= sum_live;
      total_blank <= sum_blank;
      total_strobe <= sum_strobe;
    end
  end

  // Saturate into the DAC port registers, blank and hold while no sample is live
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dac_x <= 16'd0;
      dac_y <= 16'd0;
      dac_blank <= 1'b1;
      dac_strobe <= 1'b0;
      dac_live <= 1'b0;
    end else begin
      dac_live <= total_live;
      if (total_live) begin
        dac_x <= saturate(total[0]);
        dac_y <= saturate(total[1]);
        dac_blank <= total_blank;
        dac_strobe <= total_strobe;
      end else begin
        dac_blank <= 1'b1;
        dac_strobe <= 1'b0;
      end
    end
  end

endmodule
