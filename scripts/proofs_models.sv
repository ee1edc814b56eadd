// Models for scripts/proofs.py, read in place of the kit's cells and macros. proof_source and proof_sink are
// left as boxes: the proof turns each into a port of the design, so that the two designs of a miter share every
// source and compare every sink.

(* blackbox *)
module proof_source #(
  parameter int WIDTH = 32
) (
  output logic [WIDTH-1:0] value
);
endmodule

(* blackbox *)
module proof_sink #(
  parameter int WIDTH = 32
) (
  input logic [WIDTH-1:0] value
);
endmodule

// latch-based clock gate: the enable is taken while the clock is low and gates the high phase. With PROOF_TICKS
// the gate stays a box, and scripts/proofs.py turns every flop behind it into a flop with an enable
`ifdef PROOF_TICKS
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
`else
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
`endif

// A macro port: every access loads the output with a value that the two designs share, and the output holds
// between accesses. Each access is recorded (a toggle, the kind of access, the address and the write data) in a
// register that the miter compares, so that the two designs must make the same accesses on the same edges, which
// is what makes the shared values sound: a memory given the same accesses returns the same data.
module proof_sram_port (
  input  logic        CLK,
  input  logic        MEN,
  input  logic        WEN,
  input  logic        REN,
  input  logic [7:0]  ADDR,
  input  logic [31:0] DIN,
  output logic [31:0] DOUT
);
  logic [31:0] fresh;
  logic [42:0] access;

  (* keep *) proof_source #(.WIDTH(32)) u_fresh (.value(fresh));
  (* keep *) proof_sink #(.WIDTH(43)) u_access (.value(access));

  always_ff @(posedge CLK) begin
    if (MEN) begin
      DOUT <= fresh;
      access <= {~access[42], WEN, REN, ADDR, WEN ? DIN : 32'd0};
    end
  end
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  proof_sram_port u_a (.CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN),
                       .DOUT(A_DOUT));
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  proof_sram_port u_a (.CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN),
                       .DOUT(A_DOUT));
  proof_sram_port u_b (.CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN),
                       .DOUT(B_DOUT));
endmodule
