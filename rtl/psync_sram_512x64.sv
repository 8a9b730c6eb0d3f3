// ============================================================================
// psync_sram_512x64.sv : 512x64 single-port SRAM wrapper
// ============================================================================

`default_nettype none

module psync_sram_512x64 (
  input  wire logic        clk,
  input  wire logic        enable,
  input  wire logic        write,
  input  wire logic [8:0]  address,
  input  wire logic [63:0] write_data,
  input  wire logic [63:0] write_mask,
  output wire logic [63:0] read_data
);

  // Read enable is held low during writes to avoid write-through, and the
  // write enable low while the macro is off, where a clock edge with it
  // high still costs the macro energy.
  logic read;
  logic write_on;

  assign read     = enable & ~write;
  assign write_on = enable & write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_on),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule

`default_nettype wire
