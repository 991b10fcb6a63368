// ============================================================================
// scan_shift.sv  Shift patterns through the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int PATTERN_BITS = 160;
  localparam int REPORT_LIMIT = 4;

  logic             clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Every functional input is held at 0. Both clocks of the top run from one
  // 10 ns source, as in the shift mode.
`ifdef TOP_LEVEL
  oht_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .pclk        (clk),
    .presetn     (1'b0),
    .fab0_tvalid (1'b0),
    .fab0_tdata  ('0),
    .fab1_tvalid (1'b0),
    .fab1_tdata  ('0),
    .fab2_tvalid (1'b0),
    .fab2_tdata  ('0),
    .fab3_tvalid (1'b0),
    .fab3_tdata  ('0),
    .ev_tvalid   (),
    .ev_tready   (1'b0),
    .ev_tdata    (),
    .bi0_tvalid  (),
    .bi0_tdata   (),
    .bi1_tvalid  (),
    .bi1_tdata   (),
    .bi2_tvalid  (),
    .bi2_tdata   (),
    .bi3_tvalid  (),
    .bi3_tdata   (),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       ('0),
    .pwdata      ('0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  oht_slice dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .fab_tvalid (1'b0),
    .fab_tdata  ('0),
    .bi_tvalid  (),
    .bi_tdata   (),
    .ev_tvalid  (),
    .ev_tready  (1'b0),
    .ev_tdata   (),
    .tti_tvalid (),
    .tti_tready (1'b0),
    .tti_tdata  (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .tim_defect ('0),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own pattern, so that two chains swapped or shorted
  // together do not pass: a walking one, a walking zero, alternating bits
  // and a 16-bit LFSR sequence.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int                      length  [CHAINS];
  bit                      invert  [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    logic [15:0]             lfsr;
    bits = '0;
    bits[8 + chain] = 1'b1;
    for (int i = 32; i < 64; i++) begin
      bits[i] = (i != 40 + chain);
    end
    for (int i = 64; i < 96; i++) begin
      bits[i] = (i + chain) % 2;
    end
    lfsr = 16'hACE1 ^ (16'(chain) << 4);
    for (int i = 96; i < PATTERN_BITS; i++) begin
      bits[i] = lfsr[0];
      lfsr    = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // At every falling edge scan_out is sampled first and scan_in is driven
  // next. A bit driven at falling edge n is seen at scan_out at falling edge
  // n + length, one rising edge for each flop.
  int unsigned mismatches [CHAINS];
  int unsigned checked    [CHAINS];
  int          last_cycle;
  bit          ready;

  initial begin
    ready      = 1'b0;
    last_cycle = 0;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c]    = make_pattern(c);
      mismatches[c] = 0;
      checked[c]    = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $display("SCAN FAIL  no length or polarity given for chain %0d", c);
        $finish;
      end
      if (length[c] + PATTERN_BITS > last_cycle) begin
        last_cycle = length[c] + PATTERN_BITS;
      end
    end
    ready = 1'b1;
  end

  initial begin
    scan_in = '0;
    wait (ready);

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        position = cycle - length[c];
        if (position >= 0 && position < PATTERN_BITS) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][position] ^ invert[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT) begin
              $display("MISMATCH  chain %0d pattern bit %0d at cycle %0d: scan_out %b, expected %b",
                       c, position, cycle, scan_out[c], pattern[c][position] ^ invert[c]);
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (cycle < PATTERN_BITS) ? pattern[c][cycle] : 1'b0;
      end
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic report();
    int unsigned failed;
    failed = 0;
    $display("%-6s %8s %10s %8s %10s", "chain", "length", "polarity", "bits", "mismatch");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%-6d %8d %10s %8d %10d", c, length[c], invert[c] ? "inverted" : "direct",
               checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS  %0d chains shifted %0d bits each", CHAINS, PATTERN_BITS);
    end else begin
      $display("SCAN FAIL  %0d of %0d chains do not shift the pattern", failed, CHAINS);
    end
  endtask

endmodule

`ifdef SLICE_STUB
// ============================================================================
// Slice as a black box, scan_in joined to scan_out
// ============================================================================

module oht_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_tvalid,
  input  logic [511:0] fab_tdata,
  output logic         bi_tvalid,
  output logic [11:0]  bi_tdata,
  output logic         ev_tvalid,
  input  logic         ev_tready,
  output logic [15:0]  ev_tdata,
  output logic         tti_tvalid,
  input  logic         tti_tready,
  output logic [18:0]  tti_tdata,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [63:0]  tim_defect,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign bi_tvalid  = 1'b0;
  assign bi_tdata   = '0;
  assign ev_tvalid  = 1'b0;
  assign ev_tdata   = '0;
  assign tti_tvalid = 1'b0;
  assign tti_tdata  = '0;
  assign cfg_ack    = 1'b0;
  assign cfg_rdata  = '0;
  assign bist_done  = 1'b0;
  assign bist_fail  = '0;
  assign scan_out   = scan_in;

endmodule
`endif
