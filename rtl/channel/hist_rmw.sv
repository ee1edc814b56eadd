module hist_rmw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [7:0]  request_bin,
  input  logic [31:0] request_value,
  output logic        sram_read_en,
  output logic [7:0]  sram_read_addr,
  input  logic [31:0] sram_read_data,
  output logic        sram_write_en,
  output logic [7:0]  sram_write_addr,
  output logic [31:0] sram_write_data,
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        busy
);

  localparam logic [1:0] UPDATE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  logic        read_valid;
  logic [1:0]  read_op;
  logic [7:0]  read_bin;
  logic [31:0] read_value;
  logic        capture_valid;
  logic [1:0]  capture_op;
  logic [7:0]  capture_bin;
  logic [31:0] capture_value;
  logic        capture_replace;
  logic        base_recent;
  logic        base_older;
  logic        base_read;
  logic        recent_hit;
  logic        older_hit;
  logic [31:0] read_data_q;
  logic        recent_valid;
  logic [7:0]  recent_bin;
  logic [31:0] recent_data;
  logic [31:0] older_data;
  logic        merge;
  logic        collides;
  logic [31:0] base;
  logic [7:0]  low_sum;
  logic [24:0] high_ones;
  logic [24:0] high_sum;
  logic [31:0] update_data;

  // request: merge into the update one ahead, or read port B
  assign merge = request_valid & (request_op == UPDATE) & read_valid & (read_op == UPDATE) & (request_bin == read_bin);
  assign collides = capture_valid & (capture_op != READ) & (capture_bin == request_bin);
  assign sram_read_en = request_valid & ~merge & ((request_op == UPDATE) | (request_op == READ)) & ~collides;
  assign sram_read_addr = request_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_op <= UPDATE;
      read_bin <= 8'd0;
      read_value <= 32'd0;
      capture_valid <= 1'b0;
      capture_op <= UPDATE;
      capture_bin <= 8'd0;
      capture_value <= 32'd0;
      capture_replace <= 1'b0;
      base_recent <= 1'b0;
      base_older <= 1'b0;
      base_read <= 1'b1;
    end else begin
      read_valid <= request_valid & ~merge;
      read_op <= request_op;
      read_bin <= request_bin;
      read_value <= request_value;
      capture_valid <= read_valid;
      capture_op <= read_op;
      capture_bin <= read_bin;
      capture_value <= merge ? {25'd0, read_value[6:0] + request_value[6:0]} : read_value;
      capture_replace <= (read_op == WRITE) | (read_op == CLEAR);
      // the source of the bin, chosen against the writes that will be the last two when this request
      // reaches the increment stage
      base_recent <= recent_hit;
      base_older <= ~recent_hit & older_hit;
      base_read <= ~recent_hit & ~older_hit;
    end
  end

  // read data capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= sram_read_data;
    end
  end

  assign recent_hit = sram_write_en & (capture_bin == read_bin);
  assign older_hit = recent_valid & (recent_bin == read_bin);

  // forwarding from the last two writes, whose data the read could not see
  assign base = ({32{base_recent}} & recent_data) | ({32{base_older}} & older_data) | ({32{base_read}} & read_data_q);

  // saturating add of an increment below 128, carry into the upper bits by prefix
  assign low_sum = {1'b0, base[6:0]} + {1'b0, capture_value[6:0]};

  always_comb begin
    high_ones = base[31:7];
    for (int span = 1; span < 25; span = span * 2) begin
      high_ones = high_ones & ((high_ones << span) | ((25'd1 << span) - 25'd1));
    end
  end

  assign high_sum = base[31:7] ^ ({high_ones[23:0], 1'b1} & {25{low_sum[7]}});
  assign update_data = (low_sum[7] & high_ones[24]) ? '1 : {high_sum, low_sum[6:0]};

  assign sram_write_en = capture_valid & (capture_op != READ);
  assign sram_write_addr = capture_bin;
  assign sram_write_data = capture_replace ? capture_value : update_data;
  assign result_valid = capture_valid & ((capture_op == READ) | (capture_op == WRITE));
  assign result_data = base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_bin <= 8'd0;
    end else begin
      recent_valid <= sram_write_en;
      recent_bin <= capture_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_data <= 32'd0;
      older_data <= 32'd0;
    end else begin
      recent_data <= sram_write_data;
      older_data <= recent_data;
    end
  end

  assign busy = read_valid;

endmodule
