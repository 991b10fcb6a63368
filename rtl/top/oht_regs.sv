// ============================================================================
// oht_regs.sv  Global registers and routing of register accesses
// ============================================================================

module oht_regs (
  input  logic         clk,
  input  logic         rst_n,

  // From the APB bridge
  input  logic         core_req,
  input  logic         core_we,
  input  logic [15:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         core_err,

  // Trace unit
  output logic         acc_req,
  output logic         acc_we,
  output logic [15:0]  acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic         acc_ack,
  input  logic [31:0]  acc_rdata,
  input  logic         acc_err,
  output logic [1:0]   ecc_inject,
  input  logic         ecc_inject_done,
  input  logic [15:0]  ecc_corrected,
  input  logic [15:0]  ecc_uncorrectable,
  output logic         ecc_clear,

  // Slice configuration ports
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,

  // MBIST controller
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [14:0]  bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h0D7A_0100;

  // Global register word addresses
  localparam logic [2:0] ADDR_ID          = 3'd0;
  localparam logic [2:0] ADDR_BIST_CTRL   = 3'd1;
  localparam logic [2:0] ADDR_BIST_STATUS = 3'd2;
  localparam logic [2:0] ADDR_ECC_INJECT  = 3'd3;
  localparam logic [2:0] ADDR_ECC_STATUS  = 3'd4;

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_TRACE,
    REGS_SLICE
  } regs_state_t;

  regs_state_t regs_state;
  logic        global_hit;
  logic        defect_hit;
  logic        expected_hit;
  logic        received_hit;
  logic        slice_hit;
  logic        to_trace;
  logic [1:0]  slice_index;
  logic [1:0]  slice_selected;
  logic [31:0] global_rdata;
  logic [31:0] slice_rdata;
  logic        global_write;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign global_hit   = core_addr[15:5] == '0;
  assign defect_hit   = core_addr[15:10] == 6'b000001;
  assign expected_hit = core_addr[15:13] == 3'b001;
  assign received_hit = core_addr[15:13] == 3'b010;
  assign slice_hit    = core_addr[15:14] == 2'b10;
  assign slice_index  = core_addr[13:12];

  // Writes to the read-only trace areas end here, like unmapped writes.
  assign to_trace = expected_hit || (!core_we && (defect_hit || received_hit));

  // Global read data
  always_comb begin
    global_rdata = '0;
    case (core_addr[4:2])
      ADDR_ID:          global_rdata = ID_VALUE;
      ADDR_BIST_CTRL:   global_rdata = {31'b0, bist_busy};
      ADDR_BIST_STATUS: global_rdata = {14'b0, bist_busy, bist_done, 1'b0, bist_fail};
      ADDR_ECC_INJECT:  global_rdata = {30'b0, ecc_inject};
      ADDR_ECC_STATUS:  global_rdata = {ecc_uncorrectable, ecc_corrected};
      default:          global_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The bridge holds address and data from core_req until the next request,
  // so both ports take them straight from there.
  assign acc_we    = core_we;
  assign acc_addr  = core_addr;
  assign acc_wdata = core_wdata;
  assign cfg_we    = core_we;
  assign cfg_addr  = core_addr[11:2];
  assign cfg_wdata = core_wdata;

  assign slice_rdata = cfg_rdata[32*slice_selected +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regs_state     <= REGS_IDLE;
      slice_selected <= '0;
      acc_req        <= 1'b0;
      cfg_req        <= '0;
      core_ack       <= 1'b0;
      core_err       <= 1'b0;
      core_rdata     <= '0;
    end else begin
      acc_req  <= 1'b0;
      cfg_req  <= '0;
      core_ack <= 1'b0;
      core_err <= 1'b0;

      case (regs_state)
        REGS_IDLE: begin
          if (core_req) begin
            if (slice_hit) begin
              cfg_req[slice_index] <= 1'b1;
              slice_selected       <= slice_index;
              regs_state           <= REGS_SLICE;
            end else if (to_trace) begin
              acc_req    <= 1'b1;
              regs_state <= REGS_TRACE;
            end else begin
              core_ack   <= 1'b1;
              core_rdata <= (global_hit && !core_we) ? global_rdata : '0;
            end
          end
        end

        REGS_TRACE: begin
          if (acc_ack) begin
            core_ack   <= 1'b1;
            core_err   <= acc_err;
            core_rdata <= core_we ? '0 : acc_rdata;
            regs_state <= REGS_IDLE;
          end
        end

        default: begin
          if (cfg_ack[slice_selected]) begin
            core_ack   <= 1'b1;
            core_rdata <= core_we ? '0 : slice_rdata;
            regs_state <= REGS_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  assign global_write = (regs_state == REGS_IDLE) && core_req && core_we && global_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      ecc_clear  <= 1'b0;
      ecc_inject <= '0;
    end else begin
      bist_start <= global_write && (core_addr[4:2] == ADDR_BIST_CTRL) && core_wdata[0];
      ecc_clear  <= global_write && (core_addr[4:2] == ADDR_ECC_STATUS);
      if (global_write && (core_addr[4:2] == ADDR_ECC_INJECT)) begin
        ecc_inject <= core_wdata[1:0];
      end else if (ecc_inject_done) begin
        ecc_inject <= '0;
      end
    end
  end

endmodule
