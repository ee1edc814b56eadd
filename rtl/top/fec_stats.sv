module fec_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       mask,
  input  logic             clear,
  input  logic [3:0]       ev_valid,
  input  logic [3:0]       ev_locked,
  input  logic [3:0][31:0] ev_err,
  input  logic [4:0]       hist_bin,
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
  logic [3:0]       mask_seen;

  logic [3:0]       not_empty;
  logic [3:0]       full;
  logic             ready;
  logic             mask_change;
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
  logic [31:0]      bin_select;
  logic             bin_taint;
  logic [31:0]      bin_value;

  logic             update_valid;
  logic [31:0]      update_select;
  logic [31:0]      update_value;
  logic [31:0]      carry;
  logic [31:0]      update_next;
  logic [31:0]      histogram [32];

  // block assembly per lane
  for (genvar n = 0; n < 4; n++) begin : g_lane
    fec_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (mask[n]),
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

  // codeword formation, a full queue is judged before this cycle's pop
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      not_empty[n] = fill[n] != 5'd0;
      full[n]      = fill[n] == 5'd16;
    end
  end

  assign ready       = (mask != 4'd0) && ((not_empty | ~mask) == 4'hf);
  assign mask_change = mask != mask_seen;
  assign overflow    = block_valid & full;
  assign realign     = (acquire != 4'd0) || (overflow != 4'd0);
  assign flush       = clear || mask_change || realign;
  assign pop         = ready && !flush;

  // block queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      mask_seen <= '0;
    end else begin
      mask_seen <= mask;
      for (int n = 0; n < 4; n++) begin
        if (flush) begin
          write_ptr[n] <= '0;
          read_ptr[n]  <= '0;
          fill[n]      <= '0;
        end else begin
          if (block_valid[n]) begin
            write_ptr[n] <= write_ptr[n] + 4'd1;
          end
          if (pop && mask[n]) begin
            read_ptr[n] <= read_ptr[n] + 4'd1;
          end
          fill[n] <= fill[n] + {4'd0, block_valid[n]} - {4'd0, pop && mask[n]};
        end
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_queue
    logic [8:0] slot [16];

    always_ff @(posedge clk) begin
      if (block_valid[n] && !flush) begin
        slot[write_ptr[n]] <= {block_taint[n], block_count[n]};
      end
    end

    assign head_count[n] = slot[read_ptr[n]][7:0];
    assign head_taint[n] = slot[read_ptr[n]][8];
  end

  // codeword total and bin
  always_comb begin
    total = '0;
    for (int n = 0; n < 4; n++) begin
      total = total + {2'd0, cw_count[n]};
    end
  end

  assign bin = total > 10'd31 ? 5'd31 : total[4:0];

  // the bin is held one-hot, so the update reads through an and-or mux
  always_comb begin
    bin_value = '0;
    for (int b = 0; b < 32; b++) begin
      bin_value = bin_value | (histogram[b] & {32{bin_select[b]}});
    end
  end

  assign hist_data = histogram[hist_bin];
  assign busy      = (block_valid != 4'd0) || (acquire != 4'd0) || ready || cw_valid || bin_valid || update_valid;

  // codeword, bin and update stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid      <= 1'b0;
      cw_count      <= '0;
      cw_taint      <= 1'b0;
      bin_valid     <= 1'b0;
      bin_select    <= '0;
      bin_taint     <= 1'b0;
      update_valid  <= 1'b0;
      update_select <= '0;
      update_value  <= '0;
    end else begin
      cw_valid <= pop;
      cw_taint <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        cw_count[n] <= mask[n] ? head_count[n] : 8'd0;
        if (mask[n] && head_taint[n]) begin
          cw_taint <= 1'b1;
        end
      end

      bin_valid  <= cw_valid && !clear;
      bin_select <= 32'd1 << bin;
      bin_taint  <= cw_taint;

      update_valid  <= bin_valid && !bin_taint && !clear;
      update_select <= bin_select;
      update_value  <= bin_value;
    end
  end

  // a lane delivers at most one block in 42 words, so codewords are far apart and the
  // read-modify-write needs no forwarding between the bin and update stages.
  // the check waits for a reset to have been seen, because before that the stages hold their
  // power-up values and rst_n may not have fallen yet
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(bin_valid && update_valid))
        else $error("fec_stats: codewords in consecutive cycles");
    end
  end

  // shared saturating incrementer, each carry is the and of the bits below it
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      carry[i] = &(update_value | ~((32'd1 << i) - 32'd1));
    end
  end

  assign update_next = &update_value ? update_value : update_value ^ carry;

  // histogram and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codewords <= '0;
      unlocked  <= '0;
      slips     <= '0;
      for (int b = 0; b < 32; b++) begin
        histogram[b] <= '0;
      end
    end else if (clear) begin
      codewords <= '0;
      unlocked  <= '0;
      slips     <= '0;
      for (int b = 0; b < 32; b++) begin
        histogram[b] <= '0;
      end
    end else begin
      if (realign && !(&slips)) begin
        slips <= slips + 32'd1;
      end
      if (bin_valid && bin_taint && !(&unlocked)) begin
        unlocked <= unlocked + 32'd1;
      end
      if (bin_valid && !bin_taint && !(&codewords)) begin
        codewords <= codewords + 32'd1;
      end
      for (int b = 0; b < 32; b++) begin
        if (update_valid && update_select[b]) begin
          histogram[b] <= update_next;
        end
      end
    end
  end

endmodule
