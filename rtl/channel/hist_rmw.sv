module hist_rmw (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        next_valid,
  input  logic [1:0]  next_op,
  input  logic [7:0]  next_bin,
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
  logic        capture_result;
  logic        base_recent;
  logic        base_older;
  logic        base_read;
  logic        pick_recent;
  logic        pick_older;
  logic        pick_read;
  logic        recent_hit;
  logic        older_hit;
  logic        read_valid_ahead;
  logic [1:0]  read_op_ahead;
  logic [7:0]  read_bin_ahead;
  logic        capture_valid_ahead;
  logic [1:0]  capture_op_ahead;
  logic [7:0]  capture_bin_ahead;
  logic        merge_next;
  logic        collides_next;
  logic [31:0] read_data_q;
  logic        recent_valid;
  logic [7:0]  recent_bin;
  logic [31:0] recent_data;
  logic [31:0] older_data;
  logic        merge;
  logic [31:0] base;
  logic [31:0] sum_recent;
  logic [31:0] sum_older;
  logic [31:0] sum_read;

  // saturating add of an increment below 128. the upper bits are incremented on their own and the
  // carry out of the low bits only selects, to keep it off the incrementer
  function automatic logic [31:0] add_saturating(input logic [31:0] value, input logic [6:0] step);
    logic [7:0]  low;
    logic [24:0] high;
    low = {1'b0, value[6:0]} + {1'b0, step};
    high = value[31:7] + 25'd1;
    if (!low[7]) begin
      return {value[31:7], low[6:0]};
    end
    return (&value[31:7]) ? '1 : {high, low[6:0]};
  endfunction

  // request: merge into the update one ahead, or read port B. both are decided a cycle early from the
  // next request and the stages as they will be, so that the macro's enable comes from a flop
  assign read_valid_ahead = advance ? request_valid & ~merge : read_valid;
  assign read_op_ahead = advance ? request_op : read_op;
  assign read_bin_ahead = advance ? request_bin : read_bin;
  assign capture_valid_ahead = advance ? read_valid : capture_valid;
  assign capture_op_ahead = advance ? read_op : capture_op;
  assign capture_bin_ahead = advance ? read_bin : capture_bin;

  assign merge_next = next_valid & (next_op == UPDATE) & read_valid_ahead & (read_op_ahead == UPDATE)
                    & (next_bin == read_bin_ahead);
  assign collides_next = capture_valid_ahead & (capture_op_ahead != READ) & (capture_bin_ahead == next_bin);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= 1'b0;
      sram_read_en <= 1'b0;
    end else begin
      merge <= merge_next;
      sram_read_en <= next_valid & ~merge_next & ((next_op == UPDATE) | (next_op == READ)) & ~collides_next;
    end
  end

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
      capture_result <= 1'b0;
      base_recent <= 1'b0;
      base_older <= 1'b0;
      base_read <= 1'b1;
      pick_recent <= 1'b0;
      pick_older <= 1'b0;
      pick_read <= 1'b0;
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
      capture_result <= read_valid & ((read_op == READ) | (read_op == WRITE));
      // the source of the bin, chosen against the writes that will be the last two when this request
      // reaches the increment stage. the result and the write data each have their own selects
      base_recent <= recent_hit;
      base_older <= ~recent_hit & older_hit;
      base_read <= ~recent_hit & ~older_hit;
      pick_recent <= (read_op == UPDATE) & recent_hit;
      pick_older <= (read_op == UPDATE) & ~recent_hit & older_hit;
      pick_read <= (read_op == UPDATE) & ~recent_hit & ~older_hit;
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

  // forwarding from the last two writes, whose data the read could not see. each source has its own
  // adder and the select follows them, to keep the loop through recent_data to one adder and one select
  assign base = ({32{base_recent}} & recent_data) | ({32{base_older}} & older_data) | ({32{base_read}} & read_data_q);
  assign sum_recent = add_saturating(recent_data, capture_value[6:0]);
  assign sum_older = add_saturating(older_data, capture_value[6:0]);
  assign sum_read = add_saturating(read_data_q, capture_value[6:0]);

  assign sram_write_en = capture_valid & (capture_op != READ);
  assign sram_write_addr = capture_bin;
  assign sram_write_data = ({32{capture_replace}} & capture_value) | ({32{pick_recent}} & sum_recent)
                         | ({32{pick_older}} & sum_older) | ({32{pick_read}} & sum_read);
  assign result_valid = capture_result;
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
