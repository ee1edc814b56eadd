module err_flags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        counted,
  input  logic [31:0] mismatch,
  input  logic [31:0] expected,
  input  logic [7:0]  position,
  input  logic        word_zero,
  input  logic        prbs,
  input  logic        restart,
  input  logic        search_word,
  input  logic        lock_declared,
  output logic        lose,
  output logic        check_valid,
  output logic        check_request,
  output logic        lost,
  output logic        searched,
  output logic        search_started,
  output logic        lock_found,
  output logic        out_valid,
  output logic        out_counted,
  output logic [31:0] out_error,
  output logic [7:0]  out_position,
  output logic [5:0]  out_popcount,
  output logic [7:0]  out_preceding,
  output logic        out_request
);

  logic        valid_q;
  logic        counted_q;
  logic [31:0] mismatch_q;
  logic [31:0] predicted_q;
  logic [31:0] error_q;
  logic [31:0] expected_q;
  logic [7:0]  expected_previous;
  logic [7:0]  position_q;
  logic        zero_q;
  logic [3:0]  mismatch_octet_count [4];
  logic        prbs_q;
  logic [1:0]  heavy_run;
  logic [1:0]  zero_run;
  logic [5:0]  mismatch_count;
  logic        heavy;
  logic [5:0]  popcount;
  logic [4:0]  first_error;
  logic [39:0] preceding_stream;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    high = 3'(bits[4]) + 3'(bits[5]) + 3'(bits[6]) + 3'(bits[7]);
    return 4'(low) + 4'(high);
  endfunction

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
      prbs_q <= 1'b0;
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
        prbs_q <= prbs;
      end
    end
  end

  // error and expected word are resolved from the lock state here, a stage after the checkers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 32'd0;
      predicted_q <= 32'd0;
      expected_previous <= 8'd0;
    end else if (valid) begin
      mismatch_q <= mismatch;
      predicted_q <= expected;
      expected_previous <= expected_q[31:24];
    end
  end

  assign error_q = counted_q ? mismatch_q : 32'd0;
  assign expected_q = counted_q ? predicted_q : predicted_q ^ mismatch_q;

  // loss of lock, applied to the word now in the check stage
  assign mismatch_count = 6'(mismatch_octet_count[0]) + 6'(mismatch_octet_count[1]) + 6'(mismatch_octet_count[2])
                        + 6'(mismatch_octet_count[3]);
  assign heavy = mismatch_count >= 6'd8;
  assign popcount = counted_q ? mismatch_count : 6'd0;
  assign lose = valid_q & counted_q & ((heavy & (heavy_run == 2'd3)) | (prbs_q & zero_q & (zero_run == 2'd3)));
  assign check_valid = valid_q;
  assign check_request = valid_q & counted_q & (|error_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heavy_run <= 2'd0;
      zero_run <= 2'd0;
    end else if (valid_q) begin
      if (!counted_q || lose) begin
        heavy_run <= 2'd0;
        zero_run <= 2'd0;
      end else begin
        heavy_run <= heavy ? heavy_run + 2'd1 : 2'd0;
        zero_run <= zero_q ? zero_run + 2'd1 : 2'd0;
      end
    end
  end

  // first error and the eight expected bits before it
  always_comb begin
    first_error = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (error_q[i]) begin
        first_error = 5'(i);
      end
    end
  end

  assign preceding_stream = {expected_q, expected_previous};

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
        out_preceding <= 8'(preceding_stream >> first_error);
      end
    end
  end

endmodule
