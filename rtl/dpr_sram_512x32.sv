// 512 x 32 dual-port SRAM
module dpr_sram_512x32 (
  input  logic clk0,
  input  logic en0,
  input  logic we0,
  input  logic [8:0] addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic clk1,
  input  logic en1,
  input  logic [8:0] addr1,
  output logic [31:0] rdata1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 ({4{1'b1}}),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
