module agnel_sram_2p (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_a_dout;
`ifdef AGNEL_SYNC_JITTER
  logic [31:0] macro_data;
`endif

  // port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
`ifdef AGNEL_SYNC_JITTER
    .B_DOUT      (macro_data),
`else
    .B_DOUT      (read_data),
`endif
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro has no collision logic and its model returns the old data.
  // the check starts once both enables have been low together, which the owner's reset brings about,
  // because from an all-ones start both are high at the first edges. armed feeds only the assertion
  // and the collision model
  logic armed = 1'b0;

`ifdef AGNEL_SYNC_JITTER
  // simulation only, under the testbench's macro: a read that meets a write of its address returns undefined
  // data on the macro. the model's old word is replaced by one that differs from the old and the new word,
  // inverted in the bits where they agree, or in bit 0 where they agree in none, and held until the next read.
  // without the macro the wrapper is the plain instance, net names included, so that synthesis and the
  // mutants' draw read it unchanged
  logic        collided = 1'b0;
  logic [31:0] written;
  logic [31:0] agree;

  always_ff @(posedge clk) begin
    if (read_en) begin
      collided <= armed && write_en && write_addr == read_addr;
      written  <= write_data;
    end
  end

  assign agree     = ~(macro_data ^ written);
  assign read_data = macro_data ^ ({32{collided}} & (agree | {31'd0, agree == 32'd0}));
`endif

  always_ff @(posedge clk) begin
    if (!write_en && !read_en) begin
      armed <= 1'b1;
    end
    if (armed && write_en && read_en) begin
      assert (write_addr != read_addr)
        else $error("agnel_sram_2p: read and write of address %0d in one cycle", write_addr);
    end
  end

endmodule
