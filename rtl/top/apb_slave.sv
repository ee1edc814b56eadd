module apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        core_rst_n,
  output logic        reg_wake,
  output logic        host_req,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_err,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REFUSE,
    FAIL,
    DONE
  } apb_state_t;

  apb_state_t  state;
  logic        req_toggle;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_pclk;
  logic        core_run_pclk;
  logic [1:0]  settle;

  logic        req_early;
  logic        req_late;
  logic        apb_run_core;
  logic        req_seen;
  logic        busy;
  logic        ack_toggle;
  logic        take;

  // pclk side
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_run_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_run_pclk)
  );

  // one stage more than the reset synchronizer, so a core reset is seen before its ack change
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_pclk)
  );

  // core_run_pclk is not valid until its synchronizer has refilled after presetn
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state      <= IDLE;
      req_toggle <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      case (state)
        // penable is not checked, so a setup phase that fell in the reset is taken in its access phase
        IDLE: begin
          if (psel && settle[1]) begin
            if (core_run_pclk) begin
              req_toggle <= !req_toggle;
              state      <= WAIT;
            end else begin
              state <= REFUSE;
            end
          end
        end
        // pready rises no earlier than the third edge after the setup phase, so a failed transfer
        // shows a wait state whether the master samples before or after that edge's updates
        REFUSE: begin
          state <= FAIL;
        end
        FAIL: begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          state   <= DONE;
        end
        WAIT: begin
          if (!core_run_pclk) begin
            state <= FAIL;
          end else if (ack_pclk == req_toggle) begin
            pready  <= 1'b1;
            pslverr <= host_err;
            prdata  <= host_rdata;
            state   <= DONE;
          end
        end
        default: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= '0;
          state   <= IDLE;
        end
      endcase

      // the core end of the handshake restarts from zero after its reset
      if (!core_run_pclk) begin
        req_toggle <= 1'b0;
      end
    end
  end

  // no reset: a transfer already passed to clk_core when presetn asserts is carried out as issued, and the
  // core reads these only after a request toggle, which is issued on the edge that writes them
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel && settle[1]) begin
      hold_write <= pwrite;
      hold_addr  <= paddr[11:2];
      hold_wdata <= pwdata;
    end
  end

  // clk_core side
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_run_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_run_core)
  );

  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (req_toggle),
    .sync_out (req_early)
  );

  // third request stage, ungated, so the second stage can wake the register region a cycle ahead
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_late <= 1'b0;
    end else begin
      req_late <= req_early;
    end
  end

  assign reg_wake = (req_early != req_seen) || busy || (!apb_run_core && (req_seen || ack_toggle));
  assign take = apb_run_core && !busy && (req_late != req_seen);

  // a transfer under way when presetn asserts still completes, but its ack is withheld
  always_ff @(posedge clk_reg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen   <= 1'b0;
      busy       <= 1'b0;
      ack_toggle <= 1'b0;
      host_req   <= 1'b0;
    end else begin
      host_req <= take;
      if (take) begin
        req_seen <= req_late;
        busy     <= 1'b1;
      end else if (host_done) begin
        busy       <= 1'b0;
        ack_toggle <= req_seen;
      end
      if (!apb_run_core) begin
        req_seen   <= 1'b0;
        ack_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_write <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
    end else if (take) begin
      host_write <= hold_write;
      host_addr  <= hold_addr;
      host_wdata <= hold_wdata;
    end
  end

endmodule
