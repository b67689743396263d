// Bit synchronizer
module dpr_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic              sync_meta;
  logic [STAGES-1:1] sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_stage <= '0;
    end else begin
      sync_meta <= d;
      sync_stage[1] <= sync_meta;
      for (int stage = 2; stage < STAGES; stage++) begin
        sync_stage[stage] <= sync_stage[stage - 1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
