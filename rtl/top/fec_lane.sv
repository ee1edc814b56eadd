module fec_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear,
  input  logic        word_valid,
  input  logic        word_locked,
  input  logic [31:0] word_err,
  output logic        block_valid,
  output logic [7:0]  block_count,
  output logic        block_taint,
  output logic        acquire
);

  // 85 words hold exactly two blocks, and the first ends at bit 16 of word 42
  localparam logic [6:0] MID_WORD  = 7'd42;
  localparam logic [6:0] LAST_WORD = 7'd84;

  logic [6:0]  word_index;
  logic [2:0]  phase;
  logic        carry;
  logic [7:0]  partial;
  logic        taint;
  logic        was_locked;

  logic        take;
  logic        start;
  logic [6:0]  index_now;
  logic [2:0]  phase_now;
  logic        carry_now;
  logic [7:0]  partial_now;
  logic        taint_now;
  logic [15:0] pair_err;
  logic [3:0]  symbol_err;
  logic        tail_err;
  logic [1:0]  count_low;
  logic [1:0]  count_high;
  logic [7:0]  sum_low;
  logic [7:0]  sum_all;
  logic        at_mid;
  logic        at_last;

  assign take  = word_valid && enable && !clear;
  assign start = word_locked && !was_locked;

  // framing restarts on the word that acquires lock
  assign index_now   = start ? '0 : word_index;
  assign phase_now   = start ? '0 : phase;
  assign carry_now   = !start && carry;
  assign partial_now = start ? '0 : partial;
  assign taint_now   = !start && taint;

  // symbol boundaries are even, so symbols are unions of bit pairs
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_err[i] = word_err[2*i] || word_err[2*i+1];
    end
  end

  // in phase p the first symbol boundary of the word is at bit (10 - 2p) mod 10
  always_comb begin
    case (phase_now)
      3'd1: begin
        symbol_err[0] = carry_now || (|pair_err[3:0]);
        symbol_err[1] = |pair_err[8:4];
        symbol_err[2] = |pair_err[13:9];
        symbol_err[3] = 1'b0;
        tail_err      = |pair_err[15:14];
      end
      3'd2: begin
        symbol_err[0] = carry_now || (|pair_err[2:0]);
        symbol_err[1] = |pair_err[7:3];
        symbol_err[2] = |pair_err[12:8];
        symbol_err[3] = 1'b0;
        tail_err      = |pair_err[15:13];
      end
      3'd3: begin
        symbol_err[0] = carry_now || (|pair_err[1:0]);
        symbol_err[1] = |pair_err[6:2];
        symbol_err[2] = |pair_err[11:7];
        symbol_err[3] = 1'b0;
        tail_err      = |pair_err[15:12];
      end
      3'd4: begin
        symbol_err[0] = carry_now || pair_err[0];
        symbol_err[1] = |pair_err[5:1];
        symbol_err[2] = |pair_err[10:6];
        symbol_err[3] = |pair_err[15:11];
        tail_err      = 1'b0;
      end
      default: begin
        symbol_err[0] = carry_now || (|pair_err[4:0]);
        symbol_err[1] = |pair_err[9:5];
        symbol_err[2] = |pair_err[14:10];
        symbol_err[3] = 1'b0;
        tail_err      = pair_err[15];
      end
    endcase
  end

  // symbols 0 and 1 lie before the block boundary of the middle word
  assign count_low  = {1'b0, symbol_err[0]} + {1'b0, symbol_err[1]};
  assign count_high = {1'b0, symbol_err[2]} + {1'b0, symbol_err[3]};
  assign sum_low    = partial_now + {6'd0, count_low};
  assign sum_all    = sum_low + {6'd0, count_high};
  assign at_mid     = index_now == MID_WORD;
  assign at_last    = index_now == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index  <= '0;
      phase       <= '0;
      carry       <= 1'b0;
      partial     <= '0;
      taint       <= 1'b0;
      was_locked  <= 1'b0;
      block_valid <= 1'b0;
      block_count <= '0;
      block_taint <= 1'b0;
      acquire     <= 1'b0;
    end else begin
      block_valid <= take && (at_mid || at_last);
      acquire     <= take && start;

      if (!enable || clear) begin
        word_index <= '0;
        phase      <= '0;
        carry      <= 1'b0;
        partial    <= '0;
        taint      <= 1'b0;
      end else if (word_valid) begin
        word_index <= at_last ? '0 : index_now + 7'd1;
        phase      <= phase_now == 3'd4 ? '0 : phase_now + 3'd1;
        carry      <= tail_err;
        if (at_mid) begin
          partial <= {6'd0, count_high};
          taint   <= !word_locked;
        end else if (at_last) begin
          partial <= '0;
          taint   <= 1'b0;
        end else begin
          partial <= sum_all;
          taint   <= taint_now || !word_locked;
        end
      end

      if (!enable) begin
        was_locked <= 1'b0;
      end else if (word_valid) begin
        was_locked <= word_locked;
      end

      block_count <= at_mid ? sum_low : sum_all;
      block_taint <= taint_now || !word_locked;
    end
  end

endmodule
