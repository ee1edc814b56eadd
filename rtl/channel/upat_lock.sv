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
  logic [31:0]          fifth_word;
  logic [1:0]           spares;
  logic [31:0]          low_word;
  logic [31:0]          high_word;
  logic [31:0]          high_locked;
  logic [63:0]          expected_source;
  logic [31:0]          expected_locked;
  logic                 anchor_valid;
  logic [6:0]           load_step;
  logic                 is_locked;
  logic                 locked_kept;
  logic                 locked_now;
  logic                 confirming;
  logic                 confirm_kept;
  logic                 confirm_now;
  logic                 agrees;
  logic                 confirmed;
  logic                 search_now;
  logic                 shift_hold;
  logic                 searching;
  logic [4:0]           right_shift;
  logic [7:0]           read_index;
  logic [7:0]           index_second;
  logic [7:0]           index_fourth;
  logic [7:0]           index_fifth;
  logic [7:0]           index_sixth;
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
  assign searching = active & anchor_valid;
  assign counted_kept = valid & locked_kept;
  assign locked = is_locked;

  // an anchor match makes the word a candidate, and the next word confirms it by equalling its expected
  // word in every bit. the confirming word uses the comparator of the locked check, and a word that fails
  // is a search word like any other. a loss of lock never meets a confirming word, because the word before
  // it was not counted. the result reaches only a few flops: the wide registers load the values for the
  // first counted word in every cycle without lock, and the comparator takes the confirming word's pattern
  // words through a select driven by a flop
  assign confirm_kept = confirming & searching & ~restart;
  assign confirm_now = confirm_kept & ~lose;
  assign agrees = mismatch == 32'd0;
  assign confirmed = valid & confirm_now & previous_valid & agrees;
  assign search_lost = valid & searching & previous_valid;
  assign search_kept = search_lost & ~locked_kept & ~(confirm_kept & agrees);
  assign search_now = search_lost & ~locked_now & ~(confirm_now & agrees);
  assign declared_lost = 1'b0;
  assign declared_kept = valid & confirm_kept & previous_valid & agrees;
  assign shift_hold = locked_now | (confirm_now & ~valid) | confirmed;

  // expected word {P[a+k+1], P[a+k]} >> (32 - s)
  assign expected_source = confirming ? {second_word, first_word} : {high_word, low_word};
  assign expected_locked = 32'(expected_source >> right_shift);
  assign mismatch = word ^ expected_locked;
  assign expected = expected_locked;
  assign position = pos;

  // pattern reads: the anchor and the five words after it on a load, then one for each word read from the
  // buffer, so that its data is at the flops when the word is checked. word k after the anchor's word reads
  // P[a+k+2], the high word of word k+1. reads already issued when lock is confirmed are not used, because
  // the confirming word and the three words after it take the preloaded words
  assign lock_read = word_enter & active & anchor_valid;
  assign pattern_read = load | (load_step[4:0] != 5'd0) | lock_read;
  assign pattern_addr = load ? load_anchor : read_index;
  assign busy = load_step != 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= 7'd0;
      anchor_valid <= 1'b0;
      read_index <= 8'd0;
      index_second <= 8'd0;
      index_fourth <= 8'd0;
      index_fifth <= 8'd0;
      index_sixth <= 8'd0;
    end else begin
      load_step <= {load_step[5:0], load};

      // the search starts once the anchor and the two words after it are in, and a later load starts over
      if (load) begin
        anchor_valid <= 1'b0;
      end else if (load_step[3] && load_step[2:0] == 3'd0) begin
        anchor_valid <= 1'b1;
      end

      if (load) begin
        read_index <= step_index(load_anchor, load_last);
      end else if (load_step[4:0] != 5'd0) begin
        read_index <= step_index(read_index, load_last);
        if (load_step[0]) begin
          index_second <= step_index(read_index, load_last);
        end
        if (load_step[2]) begin
          index_fourth <= step_index(read_index, load_last);
        end
        if (load_step[3]) begin
          index_fifth <= step_index(read_index, load_last);
        end
        if (load_step[4]) begin
          index_sixth <= step_index(read_index, load_last);
        end
      end else if (locked_now) begin
        if (lock_read) begin
          read_index <= step_index(read_index, last_index);
        end
      end else begin
        // the next word to enter is the second, third or fourth after the anchor's word, if this cycle
        // confirms
        case ({entry_valid, word_enter})
          2'b00: read_index <= index_fourth;
          2'b11: read_index <= index_sixth;
          default: read_index <= index_fifth;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_locked <= 1'b0;
      confirming <= 1'b0;
      right_shift <= 5'd0;
      pos <= 8'd0;
    end else begin
      is_locked <= locked_now | confirmed;
      confirming <= valid ? search_now & (|match) : confirm_now;
      if (!shift_hold) begin
        right_shift <= ~found_offset;
      end
      if (!locked_kept || valid) begin
        pos <= locked_now ? step_index(pos, last_index) : index_second;
      end
    end
  end

  // search groups advance after every pattern period of search words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
      period_count <= 8'd0;
    end else if (locked_now || search_reset || !searching) begin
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

  // the first counted word is checked against the second and third words after the anchor, and the next two
  // take their high word from the load registers, which cannot change while locked because a load ends lock
  // first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spares <= 2'd0;
    end else if (!locked_kept || valid) begin
      spares <= !locked_now ? 2'd2 : (spares == 2'd0) ? 2'd0 : spares - 2'd1;
    end
  end

  always_comb begin
    case (spares)
      2'd2: high_locked = fourth_word;
      2'd1: high_locked = fifth_word;
      default: high_locked = pattern_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= 32'd0;
      first_word <= 32'd0;
      second_word <= 32'd0;
      third_word <= 32'd0;
      fourth_word <= 32'd0;
      fifth_word <= 32'd0;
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
      if (load_step[6]) begin
        fifth_word <= pattern_q;
      end
      if (!locked_kept || valid) begin
        low_word <= locked_now ? high_word : second_word;
        high_word <= locked_now ? high_locked : third_word;
      end
    end
  end

endmodule
