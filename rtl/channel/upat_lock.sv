module upat_lock #(
  parameter int ROTATIONS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        reload,
  input  logic        restart,
  input  logic        lose,
  input  logic [7:0]  last_index,
  input  logic [7:0]  anchor_index,
  input  logic        word_enter,
  input  logic        entry_pending,
  input  logic        valid,
  input  logic [31:0] word,
  input  logic [31:1] previous_word,
  input  logic        previous_valid,
  input  logic [31:0] pattern_rdata,
  output logic        pattern_read,
  output logic [7:0]  pattern_addr,
  output logic [31:0] pattern_data,
  output logic        hold,
  output logic        busy,
  output logic        counted,
  output logic [31:0] error,
  output logic [31:0] expected,
  output logic [7:0]  position,
  output logic        search_word,
  output logic        lock_declared,
  output logic        locked
);

  localparam int GROUPS = 32 / ROTATIONS;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);

  logic [31:0]          pattern_q;
  logic [31:0]          anchor;
  logic [31:0]          first_word;
  logic [31:0]          second_word;
  logic [31:0]          current_word;
  logic [31:0]          next_word;
  logic [31:0]          expected_locked;
  logic                 anchor_valid;
  logic [2:0]           load_step;
  logic                 is_locked;
  logic                 locked_now;
  logic                 searching_now;
  logic [4:0]           right_shift;
  logic                 use_second;
  logic [7:0]           read_index;
  logic [7:0]           index_first;
  logic [7:0]           index_second;
  logic [7:0]           index_search;
  logic [7:0]           pos;
  logic [1:0]           group;
  logic [1:0]           group_now;
  logic [7:0]           period_count;
  logic [7:0]           period_base;
  logic [62:0]          window;
  logic [62:0]          window_group;
  logic [ROTATIONS-1:0] match;
  logic [4:0]           found_offset;

  function automatic logic [7:0] step_index(input logic [7:0] index, input logic [7:0] last);
    return (index == last) ? 8'd0 : index + 8'd1;
  endfunction

  function automatic logic [7:0] back_index(input logic [7:0] index, input logic [7:0] last);
    return (index == 8'd0) ? last : index - 8'd1;
  endfunction

  // read data capture, straight from the macro pins
  always_ff @(posedge clk) begin
    pattern_q <= pattern_rdata;
  end

  assign pattern_data = pattern_q;

  // anchor search over the two-word window
  assign group_now = restart ? 2'd0 : group;
  assign window = {word, previous_word[31:1]};
  assign window_group = window >> (32'(group_now) * ROTATIONS);

  for (genvar i = 0; i < ROTATIONS; i++) begin : g_shift
    if (i == ROTATIONS - 1) begin : g_whole
      // only the last shift of the last group (s = 32) needs no earlier word
      assign match[i] = (window_group[i +: 32] == anchor) & (previous_valid | (group_now == LAST_GROUP));
    end else begin : g_split
      assign match[i] = (window_group[i +: 32] == anchor) & previous_valid;
    end
  end

  always_comb begin
    found_offset = 5'(32'(group_now) * ROTATIONS + ROTATIONS - 1);
    for (int i = ROTATIONS - 1; i >= 0; i--) begin
      if (match[i]) begin
        found_offset = 5'(32'(group_now) * ROTATIONS + i);
      end
    end
  end

  // lock state seen by the word in the check stage
  assign locked_now = is_locked & active & ~restart & ~lose;
  assign searching_now = active & anchor_valid & ~reload & ~locked_now;
  assign counted = valid & locked_now;
  assign search_word = valid & searching_now;
  assign lock_declared = search_word & (|match);
  assign locked = is_locked;

  // expected word: {P[a+k+1], P[a+k]} >> (32 - s)
  assign next_word = use_second ? second_word : pattern_q;
  assign expected_locked = 32'({next_word, current_word} >> right_shift);
  assign error = counted ? word ^ expected_locked : 32'd0;
  assign expected = counted ? expected_locked : word;
  assign position = pos;

  assign pattern_read = (load_step >= 3'd2 && load_step <= 3'd4) || (word_enter && active && anchor_valid);
  assign pattern_addr = read_index;
  assign hold = load_step >= 3'd1 && load_step <= 3'd3;
  assign busy = load_step != 3'd0;
  assign period_base = restart ? 8'd0 : period_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
      load_step <= 3'd0;
      read_index <= 8'd0;
      index_first <= 8'd0;
      index_second <= 8'd0;
      index_search <= 8'd0;
    end else if (reload) begin
      anchor_valid <= 1'b0;
      load_step <= active ? 3'd1 : 3'd0;
      read_index <= anchor_index;
    end else if (load_step != 3'd0) begin
      load_step <= (load_step == 3'd6) ? 3'd0 : load_step + 3'd1;
      if (load_step >= 3'd2 && load_step <= 3'd4) begin
        read_index <= step_index(read_index, last_index);
      end
      if (load_step == 3'd3) begin
        index_first <= read_index;
      end
      if (load_step == 3'd4) begin
        index_second <= read_index;
      end
      if (load_step == 3'd5) begin
        index_search <= read_index;
      end
      if (load_step == 3'd6) begin
        anchor_valid <= 1'b1;
      end
    end else if (lock_declared) begin
      // words already entered behind the lock word have their reads issued
      case ({entry_pending, word_enter})
        2'b00: read_index <= index_second;
        2'b11: read_index <= step_index(index_search, last_index);
        default: read_index <= index_search;
      endcase
    end else if (is_locked && !locked_now) begin
      read_index <= index_search;
    end else if (is_locked && word_enter) begin
      read_index <= step_index(read_index, last_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_locked <= 1'b0;
      right_shift <= 5'd0;
      use_second <= 1'b0;
      pos <= 8'd0;
    end else if (lock_declared) begin
      is_locked <= 1'b1;
      right_shift <= ~found_offset;
      use_second <= 1'b1;
      pos <= index_first;
    end else begin
      is_locked <= locked_now;
      if (counted) begin
        use_second <= 1'b0;
        pos <= step_index(pos, last_index);
      end
    end
  end

  // search groups advance after every pattern period of searched words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
      period_count <= 8'd0;
    end else if (lock_declared || !searching_now) begin
      group <= 2'd0;
      period_count <= 8'd0;
    end else if (search_word) begin
      if (period_base == last_index) begin
        group <= (group_now == LAST_GROUP) ? 2'd0 : group_now + 2'd1;
        period_count <= 8'd0;
      end else begin
        group <= group_now;
        period_count <= period_base + 8'd1;
      end
    end else begin
      group <= group_now;
      period_count <= period_base;
    end
  end

  always_ff @(posedge clk) begin
    if (load_step == 3'd4) begin
      anchor <= pattern_q;
    end
    if (load_step == 3'd5) begin
      first_word <= pattern_q;
    end
    if (load_step == 3'd6) begin
      second_word <= pattern_q;
    end
    if (lock_declared) begin
      current_word <= first_word;
    end else if (counted) begin
      current_word <= next_word;
    end
  end

endmodule
