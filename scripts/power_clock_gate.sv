// Clock gate cell model

// Stands in for the kit's cell in the power simulation only. The enable is
// latched while the clock is low, as in the cell, with no delays.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
