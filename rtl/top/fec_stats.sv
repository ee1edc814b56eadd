module fec_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       mask,
  input  logic             clear,
  input  logic [3:0]       ev_valid,
  input  logic [3:0]       ev_locked,
  input  logic [3:0][31:0] ev_err,
  input  logic [31:0]      hist_select,
  output logic [31:0]      hist_data,
  output logic [31:0]      codewords,
  output logic [31:0]      unlocked,
  output logic [31:0]      slips,
  output logic             busy
);

  logic [3:0]       block_valid;
  logic [3:0][7:0]  block_count;
  logic [3:0]       block_taint;
  logic [3:0]       acquire;

  logic [3:0][3:0]  write_ptr;
  logic [3:0][3:0]  read_ptr;
  logic [3:0][4:0]  fill;
  logic [3:0]       lane_mask;
  logic             lane_clear;
  logic             queue_reset;

  logic [3:0]       not_empty;
  logic [3:0]       full;
  logic             ready;
  logic [3:0]       overflow;
  logic             realign;
  logic             flush;
  logic             pop;
  logic [3:0][7:0]  head_count;
  logic [3:0]       head_taint;

  logic             cw_valid;
  logic [3:0][7:0]  cw_count;
  logic             cw_taint;
  logic [9:0]       total;
  logic [4:0]       bin;

  logic             bin_valid;
  logic             bin_taint;
  logic [31:0]      bin_select;
  logic [31:0]      bin_value;
  logic             read_valid;
  logic [31:0]      read_value;
  logic             sum_valid;
  logic [3:0][7:0]  byte_sum;
  logic [3:0]       byte_full;
  logic [3:0]       byte_carry;
  logic [31:0]      next_value;
  logic             write_codeword;
  logic             write_pending;
  logic [31:0]      write_enable;
  logic [31:0]      write_value;
  logic [31:0]      histogram [32];

  logic [2:0]       count_step;
  logic [2:0][31:0] count_value;
  logic [2:0][3:0]  count_full;

  // block assembly per lane
  for (genvar n = 0; n < 4; n++) begin : g_lane
    fec_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lane_mask[n]),
      .clear       (clear),
      .word_valid  (ev_valid[n]),
      .word_locked (ev_locked[n]),
      .word_err    (ev_err[n]),
      .block_valid (block_valid[n]),
      .block_count (block_count[n]),
      .block_taint (block_taint[n]),
      .acquire     (acquire[n])
    );
  end

  // codeword formation. a block counts toward a codeword in the cycle that it arrives, so the codeword that it
  // completes is taken in that cycle, ahead of any realignment in the next; a full queue is judged on the fill at
  // the start of the cycle, before this cycle's pop
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      not_empty[n] = (fill[n] != 5'd0) || block_valid[n];
      full[n]      = fill[n] == 5'd16;
    end
  end

  assign ready       = (lane_mask != 4'd0) && ((not_empty | ~lane_mask) == 4'hf);
  assign overflow    = block_valid & full;
  assign realign     = (acquire != 4'd0) || (overflow != 4'd0);
  assign flush       = queue_reset || realign;
  assign pop         = ready && !flush;

  // block queues, where ready stands for pop because a flush overrides both
  // mask and clear are registered here, away from the register file, so the mask changes on the same
  // edge as in the partitions' input registers. the lanes restart framing on the clear itself and the
  // rest acts one edge later, which still discards every block and codeword of that cycle.
  // queue_reset, the clear or a change of the mask, has loads of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      fill        <= '0;
      lane_mask   <= '0;
      lane_clear  <= 1'b0;
      queue_reset <= 1'b0;
    end else begin
      lane_mask   <= mask;
      lane_clear  <= clear;
      queue_reset <= clear || (mask != lane_mask);
      for (int n = 0; n < 4; n++) begin
        if (flush) begin
          write_ptr[n] <= '0;
          read_ptr[n]  <= '0;
          fill[n]      <= '0;
        end else begin
          if (block_valid[n]) begin
            write_ptr[n] <= write_ptr[n] + 4'd1;
          end
          if (ready && lane_mask[n]) begin
            read_ptr[n] <= read_ptr[n] + 4'd1;
          end
          fill[n] <= fill[n] + {4'd0, block_valid[n]} - {4'd0, ready && lane_mask[n]};
        end
      end
    end
  end

  // a slot written during a flush lies beyond the emptied queue, so the write ignores the flush
  for (genvar n = 0; n < 4; n++) begin : g_queue
    logic [8:0] slot [16];

    always_ff @(posedge clk) begin
      if (block_valid[n]) begin
        slot[write_ptr[n]] <= {block_taint[n], block_count[n]};
      end
    end

    // an empty queue passes the arriving block straight to the codeword
    assign head_count[n] = (fill[n] == 5'd0) ? block_count[n] : slot[read_ptr[n]][7:0];
    assign head_taint[n] = (fill[n] == 5'd0) ? block_taint[n] : slot[read_ptr[n]][8];
  end

  // codeword total and bin
  always_comb begin
    total = '0;
    for (int n = 0; n < 4; n++) begin
      total = total + {2'd0, cw_count[n]};
    end
  end

  assign bin = total > 10'd31 ? 5'd31 : total[4:0];

  // the bin and host selects are one-hot, so both reads are and-or muxes
  always_comb begin
    bin_value = '0;
    hist_data = '0;
    for (int b = 0; b < 32; b++) begin
      bin_value = bin_value | (histogram[b] & {32{bin_select[b]}});
      hist_data = hist_data | (histogram[b] & {32{hist_select[b]}});
    end
  end

  // the increment is split at byte boundaries over two stages, so no carry runs through more than a byte
  assign byte_carry[0] = 1'b1;
  assign byte_carry[1] = byte_full[0];
  assign byte_carry[2] = &byte_full[1:0];
  assign byte_carry[3] = &byte_full[2:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_value[8*k +: 8] = byte_carry[k] && !(&byte_full) ? byte_sum[k] : read_value[8*k +: 8];
    end
  end

  // histogram update: bin, read, byte sums, write
  // a lane delivers at most one block in 42 words, so at most one codeword is in these stages. the bin
  // select is held from one codeword to the next, and the read and sum stages load on every edge from it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid       <= 1'b0;
      cw_count       <= '0;
      cw_taint       <= 1'b0;
      bin_valid      <= 1'b0;
      bin_taint      <= 1'b0;
      bin_select     <= '0;
      read_valid     <= 1'b0;
      read_value     <= '0;
      sum_valid      <= 1'b0;
      byte_sum       <= '0;
      byte_full      <= '0;
      write_codeword <= 1'b0;
    end else begin
      cw_valid <= pop;
      cw_taint <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        cw_count[n] <= lane_mask[n] ? head_count[n] : 8'd0;
        if (lane_mask[n] && head_taint[n]) begin
          cw_taint <= 1'b1;
        end
      end

      bin_valid <= cw_valid && !lane_clear;
      bin_taint <= cw_taint;
      if (cw_valid) begin
        bin_select <= 32'd1 << bin;
      end

      read_valid <= bin_valid && !bin_taint && !lane_clear;
      read_value <= bin_value;

      sum_valid <= read_valid && !lane_clear;
      for (int k = 0; k < 4; k++) begin
        byte_sum[k]  <= read_value[8*k +: 8] + 8'd1;
        byte_full[k] <= &read_value[8*k +: 8];
      end

      write_codeword <= sum_valid && !lane_clear;
    end
  end

  // the write stage also zeroes every bin, on each edge of the reset and on the edge after a clear,
  // so the bins need no reset of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b1;
      write_enable  <= '1;
      write_value   <= '0;
    end else begin
      write_pending <= lane_clear || sum_valid;
      write_enable  <= lane_clear ? '1 : (sum_valid ? bin_select : '0);
      write_value   <= lane_clear ? '0 : next_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (write_enable[b]) begin
        histogram[b] <= write_value;
      end
    end
  end

  // saturating counts: codewords on the edge that writes their bin, tainted codewords, slips
  // each byte steps when every byte below it holds all ones, which a flag per byte keeps
  assign count_step[0] = write_codeword;
  assign count_step[1] = bin_valid && bin_taint;
  assign count_step[2] = realign;

  for (genvar c = 0; c < 3; c++) begin : g_count
    logic [3:0] carry;

    assign carry[0] = count_step[c] && !(&count_full[c]);
    assign carry[1] = carry[0] && count_full[c][0];
    assign carry[2] = carry[1] && count_full[c][1];
    assign carry[3] = carry[2] && count_full[c][2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_value[c] <= '0;
        count_full[c]  <= '0;
      end else if (lane_clear) begin
        count_value[c] <= '0;
        count_full[c]  <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (carry[k]) begin
            count_value[c][8*k +: 8] <= count_value[c][8*k +: 8] + 8'd1;
            count_full[c][k]         <= count_value[c][8*k +: 8] == 8'hfe;
          end
        end
      end
    end
  end

  assign codewords = count_value[0];
  assign unlocked  = count_value[1];
  assign slips     = count_value[2];

  assign busy = (block_valid != 4'd0) || (acquire != 4'd0) || ready || (mask != lane_mask) || queue_reset || clear
                || lane_clear || cw_valid || bin_valid || read_valid || sum_valid || write_pending;

  // the check waits for a reset to have been seen, because before that the stages hold their
  // power-up values and rst_n may not have fallen yet
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(cw_valid && (bin_valid || read_valid || sum_valid || write_codeword)))
        else $error("fec_stats: codeword while another is in the update stages");
    end
  end

endmodule
