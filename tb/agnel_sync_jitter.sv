module agnel_sync_jitter #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  input  logic [WIDTH-1:0] captured,
  output logic [WIDTH-1:0] first
);

  // With +sync_jitter, an input bit that changed since the last edge keeps the stage's value for one edge at
  // random, as a first stage that resolves to its old value would. The input is compared with its value at the
  // last edge and not with the stage, so a stage cleared by its reset under a steady input is never delayed.
  // With +sync_late=NAME, a synchronizer whose instance path contains NAME takes every changed bit one edge late,
  // so that a test can rely on the late outcome at the edge that matters instead of on the seed.
  logic             jitter = 1'b0;
  logic             directed = 1'b0;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] late = '0;
  int unsigned      seed;
  string            late_name;
  string            path;

  initial begin
    jitter = $test$plusargs("sync_jitter");
    if (!$value$plusargs("sync_seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("sync_late=%s", late_name)) begin
      path = $sformatf("%m");
      for (int i = 0; i + late_name.len() <= path.len(); i++) begin
        if (path.substr(i, i + late_name.len() - 1) == late_name) begin
          directed = 1'b1;
        end
      end
      jitter = jitter | directed;
    end
    if (jitter) begin
      void'($urandom(seed));
    end
  end

  always @(posedge clk) begin
    previous <= async_in;
    if (directed) begin
      late <= '1;
    end else if (jitter) begin
      for (int i = 0; i < WIDTH; i++) begin
        late[i] <= $urandom_range(1, 0) == 1;
      end
    end
  end

  always_comb begin
    first = async_in;
    if (jitter) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (late[i] && async_in[i] != previous[i]) begin
          first[i] = captured[i];
        end
      end
    end
  end

endmodule
