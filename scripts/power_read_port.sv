// Macro read data as seen by the logic

// The kit's SRAM model drives dout unknown after every rising clock edge,
// which a two-state simulator turns into toggles the macro never makes.
// This register holds the data of the last read instead, so that it changes
// at most once a cycle and only when a read returns new data.
module dpr_power_read_port #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] dout,
  output logic [WIDTH-1:0] data
);

  logic read_pending;

  always @(posedge clk) begin
    if (read_pending)
      data <= dout;
    read_pending <= enable;
  end

endmodule
