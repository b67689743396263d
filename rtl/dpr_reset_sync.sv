// Reset synchronizer
module dpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_meta;
  logic stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_meta <= 1'b0;
      stage_q <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_q <= stage_meta;
    end
  end

  // Bypass in scan mode so the tester controls the reset directly
  assign rst_out_n = scan_mode ? rst_in_n : stage_q;

endmodule
