module upat_lock #(
  parameter int ROTATIONS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        load,
  input  logic [7:0]  load_anchor,
  input  logic [7:0]  load_last,
  input  logic        search_reset,
  input  logic        restart,
  input  logic        lose,
  input  logic [7:0]  last_index,
  input  logic        word_enter,
  input  logic        entry_valid,
  input  logic [31:0] entry_word,
  input  logic        valid,
  input  logic [31:0] word,
  input  logic        previous_valid,
  input  logic [31:0] pattern_rdata,
  output logic        pattern_read,
  output logic [7:0]  pattern_addr,
  output logic [31:0] pattern_data,
  output logic        hold,
  output logic        busy,
  output logic        counted_kept,
  output logic [31:0] mismatch,
  output logic [31:0] expected,
  output logic [7:0]  position,
  output logic        search_kept,
  output logic        search_lost,
  output logic        declared_kept,
  output logic        declared_lost,
  output logic        locked
);

  localparam int GROUPS = 32 / ROTATIONS;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
  localparam int CHOICES = (GROUPS == 1) ? 1 : 2;

  logic [31:0]          pattern_q;
  logic [31:0]          anchor;
  logic [31:0]          first_word;
  logic [31:0]          second_word;
  logic [31:0]          third_word;
  logic [31:0]          fourth_word;
  logic [1:0]           spares;
  logic [31:0]          low_word;
  logic [31:0]          high_word;
  logic [31:0]          expected_locked;
  logic                 anchor_valid;
  logic [5:0]           load_step;
  logic                 is_locked;
  logic                 locked_kept;
  logic                 locked_now;
  logic                 preset;
  logic                 searching;
  logic [4:0]           right_shift;
  logic [7:0]           read_index;
  logic [7:0]           index_first;
  logic [7:0]           index_third;
  logic [7:0]           index_fourth;
  logic [7:0]           index_fifth;
  logic                 lock_read;
  logic [7:0]           pos;
  logic [1:0]           group;
  logic [1:0]           group_select;
  logic [1:0]           group_early;
  logic [1:0]           group_early_q;
  logic [7:0]           period_count;
  logic [62:0]          window;
  logic [CHOICES-1:0][ROTATIONS-1:0] match_early;
  logic [CHOICES-1:0][ROTATIONS-1:0] match_q;
  logic [ROTATIONS-1:0] match;
  logic [4:0]           found_offset;

  function automatic logic [7:0] step_index(input logic [7:0] index, input logic [7:0] last);
    return (index == last) ? 8'd0 : index + 8'd1;
  endfunction

  // read data capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_q <= 32'd0;
    end else begin
      pattern_q <= pattern_rdata;
    end
  end

  assign pattern_data = pattern_q;

  // anchor compare one stage early, on the word entering the check stage and the word before it. by the time
  // the word is checked its group is the present one (zero after a search reset) or the next, so both are
  // compared and the check stage takes one
  assign window = {entry_word, word[31:1]};
  assign group_early = search_reset ? 2'd0 : group;

  for (genvar c = 0; c < CHOICES; c++) begin : g_choice
    logic [1:0]  choice_group;
    logic [62:0] window_group;
    assign choice_group = (GROUPS == 1) ? 2'd0 : (group_early + 2'(c)) & LAST_GROUP;
    assign window_group = window >> (32'(choice_group) * ROTATIONS);
    for (genvar i = 0; i < ROTATIONS; i++) begin : g_shift
      assign match_early[c][i] = window_group[i +: 32] == anchor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
      group_early_q <= 2'd0;
    end else if (entry_valid) begin
      match_q <= match_early;
      group_early_q <= group_early;
    end
  end

  // a single group is tied off, because synthesis cannot see that the register stays zero
  assign group_select = (GROUPS == 1) ? 2'd0 : group;
  assign match = (CHOICES == 1 || group_select == group_early_q) ? match_q[0] : match_q[CHOICES-1];

  always_comb begin
    found_offset = 5'(32'(group_select) * ROTATIONS + ROTATIONS - 1);
    for (int i = ROTATIONS - 1; i >= 0; i--) begin
      if (match[i]) begin
        found_offset = 5'(32'(group_select) * ROTATIONS + i);
      end
    end
  end

  // lock state seen by the word in the check stage. a loss of lock found on the word before arrives late,
  // so the registers below take it only as the last select and the word's own results are given for both
  // cases and chosen where they are registered. the wide registers load their presets on the next word
  // when lock ends in a cycle without one, which keeps the loss out of their enables
  assign locked_kept = is_locked & active & ~restart;
  assign locked_now = locked_kept & ~lose;
  assign preset = ~locked_now;
  assign searching = active & anchor_valid;
  assign counted_kept = valid & locked_kept;
  assign search_lost = valid & searching & previous_valid;
  assign search_kept = search_lost & ~locked_kept;
  assign declared_lost = search_lost & (|match);
  assign declared_kept = search_kept & (|match);
  assign locked = is_locked;

  // expected word {P[a+k+1], P[a+k]} >> (32 - s)
  assign expected_locked = 32'({high_word, low_word} >> right_shift);
  assign mismatch = word ^ expected_locked;
  assign expected = expected_locked;
  assign position = pos;

  // pattern reads: the anchor and the four words after it on a load, then one for each word read from the
  // buffer, so that its data is at the flops when the word is checked. word k after lock reads P[a+k+2], the
  // high word of word k+1. reads already issued when lock is declared are not used, because the first two
  // words after lock take the preloaded words
  assign lock_read = word_enter & active & anchor_valid;
  assign pattern_read = load | (load_step[3:0] != 4'd0) | lock_read;
  assign pattern_addr = load ? load_anchor : read_index;
  assign hold = load_step[2:0] != 3'd0;
  assign busy = load_step != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= 6'd0;
      anchor_valid <= 1'b0;
      read_index <= 8'd0;
      index_first <= 8'd0;
      index_third <= 8'd0;
      index_fourth <= 8'd0;
      index_fifth <= 8'd0;
    end else begin
      load_step <= {load_step[4:0], load};
      if (load) begin
        anchor_valid <= 1'b0;
        index_first <= step_index(load_anchor, load_last);
        read_index <= step_index(load_anchor, load_last);
      end else if (load_step[3:0] != 4'd0) begin
        read_index <= step_index(read_index, load_last);
        if (load_step[1]) begin
          index_third <= step_index(read_index, load_last);
        end
        if (load_step[2]) begin
          index_fourth <= step_index(read_index, load_last);
        end
        if (load_step[3]) begin
          index_fifth <= step_index(read_index, load_last);
        end
      end else if (locked_now) begin
        if (lock_read) begin
          read_index <= step_index(read_index, last_index);
        end
      end else begin
        // the next word to enter is the first, second or third after a lock in this cycle
        case ({entry_valid, word_enter})
          2'b00: read_index <= index_third;
          2'b11: read_index <= index_fifth;
          default: read_index <= index_fourth;
        endcase
      end
      if (load_step[5]) begin
        anchor_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_locked <= 1'b0;
      right_shift <= 5'd0;
      pos <= 8'd0;
    end else begin
      is_locked <= locked_now | (valid & searching & previous_valid & (|match));
      if (!locked_now) begin
        right_shift <= ~found_offset;
      end
      if (!locked_kept || valid) begin
        pos <= preset ? index_first : step_index(pos, last_index);
      end
    end
  end

  // search groups advance after every pattern period of search words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
      period_count <= 8'd0;
    end else if (locked_now || search_reset || !searching || (valid && previous_valid && (|match))) begin
      group <= 2'd0;
      period_count <= 8'd0;
    end else if (valid && previous_valid) begin
      if (period_count == last_index) begin
        group <= (group == LAST_GROUP) ? 2'd0 : group + 2'd1;
        period_count <= 8'd0;
      end else begin
        period_count <= period_count + 8'd1;
      end
    end
  end

  // the first two words after lock come from the preset registers. the third and fourth are taken from
  // the load registers, which cannot change while locked because a load ends lock first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spares <= 2'd0;
    end else if (!locked_kept || valid) begin
      spares <= preset ? 2'd2 : (spares == 2'd0) ? 2'd0 : spares - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= 32'd0;
      first_word <= 32'd0;
      second_word <= 32'd0;
      third_word <= 32'd0;
      fourth_word <= 32'd0;
      low_word <= 32'd0;
      high_word <= 32'd0;
    end else begin
      if (load_step[1]) begin
        anchor <= pattern_q;
      end
      if (load_step[2]) begin
        first_word <= pattern_q;
      end
      if (load_step[3]) begin
        second_word <= pattern_q;
      end
      if (load_step[4]) begin
        third_word <= pattern_q;
      end
      if (load_step[5]) begin
        fourth_word <= pattern_q;
      end
      if (!locked_kept || valid) begin
        low_word <= preset ? first_word : high_word;
        high_word <= preset ? second_word : (spares == 2'd2) ? third_word : (spares == 2'd1) ? fourth_word : pattern_q;
      end
    end
  end

endmodule
