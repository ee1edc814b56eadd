module err_flags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        counted_kept,
  input  logic [31:0] mismatch,
  input  logic [31:0] expected,
  input  logic [7:0]  position,
  input  logic        word_zero,
  input  logic        prbs,
  input  logic        restart,
  input  logic        search_kept,
  input  logic        search_lost,
  input  logic        declared_kept,
  input  logic        declared_lost,
  output logic        lose,
  output logic        check_valid,
  output logic        check_request,
  output logic        lost,
  output logic        searched,
  output logic        search_started,
  output logic        lock_found,
  output logic [7:0]  position_next,
  output logic [7:0]  preceding_next,
  output logic        out_valid,
  output logic        out_counted,
  output logic [31:0] out_error,
  output logic [7:0]  out_position,
  output logic [5:0]  out_popcount,
  output logic [7:0]  out_preceding,
  output logic        out_request
);

  logic        counted;
  logic        search_word;
  logic        lock_declared;
  logic        valid_q;
  logic        counted_q;
  logic [31:0] mismatch_q;
  logic [31:0] predicted_q;
  logic [31:0] error_q;
  logic [7:0]  expected_previous;
  logic [7:0]  position_q;
  logic        zero_q;
  logic [3:0]  mismatch_octet_count [4];
  logic [1:0]  heavy_run;
  logic [1:0]  zero_run;
  logic [1:0]  heavy_run_next;
  logic [1:0]  zero_run_next;
  logic        heavy_armed;
  logic        zero_lose;
  logic [5:0]  mismatch_count;
  logic [4:0]  pair_low;
  logic [4:0]  pair_high;
  logic        pair_carry;
  logic        heavy;
  logic [5:0]  popcount;
  logic [31:0] error_seen_below;
  logic [31:0] first_error;
  logic [39:0] preceding_stream;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    high = 3'(bits[4]) + 3'(bits[5]) + 3'(bits[6]) + 3'(bits[7]);
    return 4'(low) + 4'(high);
  endfunction

  // the checkers give the word's results with lock kept and with lock lost, and the loss picks here
  assign counted = counted_kept & ~lose;
  assign search_word = lose ? search_lost : search_kept;
  assign lock_declared = lose ? declared_lost : declared_kept;

  // check stage results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      counted_q <= 1'b0;
      position_q <= 8'd0;
      zero_q <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        mismatch_octet_count[i] <= 4'd0;
      end
      lost <= 1'b0;
      searched <= 1'b0;
      search_started <= 1'b0;
      lock_found <= 1'b0;
    end else begin
      valid_q <= valid;
      lost <= lose;
      searched <= search_word;
      search_started <= restart | lose;
      lock_found <= lock_declared;
      if (valid) begin
        counted_q <= counted;
        position_q <= position;
        zero_q <= word_zero;
        // counts by octet only, the sum and the threshold are left to the next stage
        for (int i = 0; i < 4; i++) begin
          mismatch_octet_count[i] <= count_ones(mismatch[8*i +: 8]);
        end
      end
    end
  end

  // the error word is resolved from the lock state here, a stage after the checkers. the preceding bits
  // take the checker's expected word also for an uncounted word, because the word before the first counted
  // one is the last confirming word, which equalled its expected word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 32'd0;
      predicted_q <= 32'd0;
      expected_previous <= 8'd0;
    end else if (valid) begin
      mismatch_q <= mismatch;
      predicted_q <= expected;
      expected_previous <= predicted_q[31:24];
    end
  end

  assign error_q = counted_q ? mismatch_q : 32'd0;

  // loss of lock, applied to the word now in the check stage. everything but the heavy-word sum is
  // decided a cycle ahead into two flops, so that the decision is one gate after the sum
  assign mismatch_count = 6'(mismatch_octet_count[0]) + 6'(mismatch_octet_count[1]) + 6'(mismatch_octet_count[2])
                        + 6'(mismatch_octet_count[3]);
  assign pair_low = 5'(mismatch_octet_count[0]) + 5'(mismatch_octet_count[1]);
  assign pair_high = 5'(mismatch_octet_count[2]) + 5'(mismatch_octet_count[3]);
  assign pair_carry = (4'(pair_low[2:0]) + 4'(pair_high[2:0])) >= 4'd8;
  assign heavy = (|pair_low[4:3]) | (|pair_high[4:3]) | pair_carry;
  assign popcount = counted_q ? mismatch_count : 6'd0;
  assign lose = (heavy & heavy_armed) | zero_lose;
  assign check_valid = valid_q;
  assign check_request = valid_q & counted_q & (|error_q);

  always_comb begin
    heavy_run_next = heavy_run;
    zero_run_next = zero_run;
    if (valid_q) begin
      if (!counted_q || lose) begin
        heavy_run_next = 2'd0;
        zero_run_next = 2'd0;
      end else begin
        heavy_run_next = heavy ? heavy_run + 2'd1 : 2'd0;
        zero_run_next = zero_q ? zero_run + 2'd1 : 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heavy_run <= 2'd0;
      zero_run <= 2'd0;
      heavy_armed <= 1'b0;
      zero_lose <= 1'b0;
    end else begin
      heavy_run <= heavy_run_next;
      zero_run <= zero_run_next;
      heavy_armed <= valid & counted & (heavy_run_next == 2'd3);
      zero_lose <= valid & counted & prbs & word_zero & (zero_run_next == 2'd3);
    end
  end

  // first error and the eight expected bits before it, from a one-hot of the lowest set bit. the
  // value is used only for counted words with an error, so the mismatch is taken ungated. errors in
  // lower octets are read from the octet counts, so that the search for the lowest bit stays within
  // an octet
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      error_seen_below[i] = 1'b0;
      for (int j = 0; j < i / 8; j++) begin
        error_seen_below[i] = error_seen_below[i] | (mismatch_octet_count[j] != 4'd0);
      end
      for (int j = (i / 8) * 8; j < i; j++) begin
        error_seen_below[i] = error_seen_below[i] | mismatch_q[j];
      end
    end
  end

  assign first_error = mismatch_q & ~error_seen_below;
  assign preceding_stream = {predicted_q, expected_previous};

  for (genvar k = 0; k < 8; k++) begin : g_preceding
    assign preceding_next[k] = |(first_error & preceding_stream[k +: 32]);
  end

  assign position_next = position_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_counted <= 1'b0;
      out_error <= 32'd0;
      out_position <= 8'd0;
      out_popcount <= 6'd0;
      out_preceding <= 8'd0;
      out_request <= 1'b0;
    end else begin
      out_valid <= valid_q;
      out_request <= check_request;
      if (valid_q) begin
        out_counted <= counted_q;
        out_error <= error_q;
        out_position <= counted_q ? position_q : 8'd0;
        out_popcount <= popcount;
        out_preceding <= preceding_next;
      end
    end
  end

endmodule
