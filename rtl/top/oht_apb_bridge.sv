// ============================================================================
// oht_apb_bridge.sv  APB3 slave with a four-phase crossing to clk
// ============================================================================

module oht_apb_bridge (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Register access, clk domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_apb_rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  logic        accept;
  logic        request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_sync;

  logic        request_sync;
  logic        start;
  logic        core_busy;
  logic        acknowledge;
  logic        response_err;
  logic [31:0] response_rdata;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // The handshake synchronisers are never cleared, so that each side sees
  // the other side's true level in the first cycle after its own reset.
  oht_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A transfer is taken in its access phase, so one that starts while the
  // bridge is still in reset waits on pready and is not lost.
  assign accept = !request && psel && penable && !acknowledge_sync;

  // Request and completion
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;

      if (!request) begin
        request <= accept;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= response_err;
        prdata  <= response_rdata;
      end
    end
  end

  // Held transfer
  always_ff @(posedge pclk) begin
    if (accept) begin
      held_write <= pwrite;
      held_addr  <= paddr;
      held_wdata <= pwdata;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  oht_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start = !acknowledge && !core_busy && request_sync;

  // Access in flight
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_req  <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      core_req <= start;
      if (start) begin
        core_busy <= 1'b1;
      end else if (core_ack) begin
        core_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      core_we    <= held_write;
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // Acknowledge
  // Either reset raises it, which holds off the pclk side or ends its
  // transfer with an error. It falls only with no access in flight and the
  // request seen low, so an access still running after an APB reset ends
  // before the next transfer is taken, and its response is dropped.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_apb_rst_n) begin
      acknowledge <= 1'b1;
    end else if (core_busy && core_ack) begin
      acknowledge <= 1'b1;
    end else if (!core_busy && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Response
  // It changes only while the acknowledge is low, so it is stable whenever
  // the pclk side samples it. An acknowledge raised by a reset carries an
  // error.
  always_ff @(posedge clk) begin
    if (!acknowledge) begin
      if (core_busy && core_ack) begin
        response_err   <= core_err;
        response_rdata <= core_rdata;
      end else begin
        response_err   <= 1'b1;
        response_rdata <= '0;
      end
    end
  end

endmodule
