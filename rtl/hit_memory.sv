// ============================================================================
// hit_memory.sv
// Group memory wrapper with read data register
// ============================================================================

module hit_memory (
  input  logic        clk,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        link_only,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] memory_out;

  // A_DLY is tied high as the macro datasheet asks. BIST port unused.
  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (!write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_out),
    .A_BM        ({{9{1'b1}}, {23{!link_only}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Clock to data out leaves no room for logic before this register.
  always_ff @(posedge clk) begin
    read_data <= memory_out;
  end

endmodule
