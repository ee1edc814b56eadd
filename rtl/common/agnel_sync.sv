module agnel_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] first;

`ifdef AGNEL_SYNC_JITTER
  // simulation only: the testbench's model of a first stage that resolves late
  agnel_sync_jitter #(.WIDTH(WIDTH)) u_jitter (
    .clk      (clk),
    .async_in (async_in),
    .captured (stage[0]),
    .first    (first)
  );
`else
  assign first = async_in;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= first;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule
