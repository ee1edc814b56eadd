module tx_stage (
  input  logic         clk,
  input  logic [135:0] tx_in,
  output logic [135:0] tx_out
);

  // no reset, tx_out follows tx_in from the first edge
  always_ff @(posedge clk) begin
    tx_out <= tx_in;
  end

endmodule
