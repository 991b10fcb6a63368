// ============================================================================
// fourstate_reset.sv  Unknown control outputs after reset of oht_top
// ============================================================================

`timescale 1ns / 1ps

module fourstate_reset_tb;

  // Specification's minimum reset lengths
  localparam int CORE_RESET_CYCLES = 35;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int REPORT_LIMIT      = 20;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         fab0_tvalid;
  logic [511:0] fab0_tdata;
  logic         fab1_tvalid;
  logic [511:0] fab1_tdata;
  logic         fab2_tvalid;
  logic [511:0] fab2_tdata;
  logic         fab3_tvalid;
  logic [511:0] fab3_tdata;
  logic         ev_tvalid;
  logic         ev_tready;
  logic [63:0]  ev_tdata;
  logic         bi0_tvalid;
  logic [11:0]  bi0_tdata;
  logic         bi1_tvalid;
  logic [11:0]  bi1_tdata;
  logic         bi2_tvalid;
  logic [11:0]  bi2_tdata;
  logic         bi3_tvalid;
  logic [11:0]  bi3_tdata;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  oht_top dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // pclk is offset from clk so that no edges of the two domains coincide
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #5.0 pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  // Data inputs stay unknown, which the protocols allow while their valid or
  // select is low. Only the qualifiers are driven.
  initial begin
    fab0_tvalid = 1'b0;
    fab1_tvalid = 1'b0;
    fab2_tvalid = 1'b0;
    fab3_tvalid = 1'b0;
    fab0_tdata  = 'x;
    fab1_tdata  = 'x;
    fab2_tdata  = 'x;
    fab3_tdata  = 'x;
    ev_tready   = 1'b1;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'bx;
    paddr       = 'x;
    pwdata      = 'x;
    scan_en     = 1'b0;
    scan_in     = 'x;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_checked;
  logic apb_checked;

  initial begin
    rst_n        = 1'b0;
    core_checked = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    presetn     = 1'b0;
    apb_checked = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Slice boundaries
  // --------------------------------------------------------------------------

  logic [3:0] slice_rst_n;
  logic [3:0] slice_bi_tvalid;
  logic [3:0] slice_ev_tvalid;
  logic [3:0] slice_ev_tready;
  logic [3:0] slice_tti_tvalid;
  logic [3:0] slice_tti_tready;
  logic [3:0] slice_cfg_req;
  logic [3:0] slice_cfg_ack;
  logic [3:0] slice_bist_run;
  logic [3:0] slice_bist_done;

  assign slice_rst_n      = {dut.u_slice3.rst_n,      dut.u_slice2.rst_n,      dut.u_slice1.rst_n,      dut.u_slice0.rst_n};
  assign slice_bi_tvalid  = {dut.u_slice3.bi_tvalid,  dut.u_slice2.bi_tvalid,  dut.u_slice1.bi_tvalid,  dut.u_slice0.bi_tvalid};
  assign slice_ev_tvalid  = {dut.u_slice3.ev_tvalid,  dut.u_slice2.ev_tvalid,  dut.u_slice1.ev_tvalid,  dut.u_slice0.ev_tvalid};
  assign slice_ev_tready  = {dut.u_slice3.ev_tready,  dut.u_slice2.ev_tready,  dut.u_slice1.ev_tready,  dut.u_slice0.ev_tready};
  assign slice_tti_tvalid = {dut.u_slice3.tti_tvalid, dut.u_slice2.tti_tvalid, dut.u_slice1.tti_tvalid, dut.u_slice0.tti_tvalid};
  assign slice_tti_tready = {dut.u_slice3.tti_tready, dut.u_slice2.tti_tready, dut.u_slice1.tti_tready, dut.u_slice0.tti_tready};
  assign slice_cfg_req    = {dut.u_slice3.cfg_req,    dut.u_slice2.cfg_req,    dut.u_slice1.cfg_req,    dut.u_slice0.cfg_req};
  assign slice_cfg_ack    = {dut.u_slice3.cfg_ack,    dut.u_slice2.cfg_ack,    dut.u_slice1.cfg_ack,    dut.u_slice0.cfg_ack};
  assign slice_bist_run   = {dut.u_slice3.bist_run,   dut.u_slice2.bist_run,   dut.u_slice1.bist_run,   dut.u_slice0.bist_run};
  assign slice_bist_done  = {dut.u_slice3.bist_done,  dut.u_slice2.bist_done,  dut.u_slice1.bist_done,  dut.u_slice0.bist_done};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each bit is compared with x and z on its own, because $isunknown of this
  // Icarus release can return 1 on a known value.
  int unsigned samples;
  int unsigned unknowns;
  int unsigned core_cycle;

  task automatic check(input string name, input logic value, input string edge_name);
    samples++;
    if (value === 1'bx || value === 1'bz) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN  %-28s = %b at %0.3f ns (%s, clk cycle %0d after reset)",
                 name, value, $realtime, edge_name, core_cycle);
      end
    end
  endtask

  task automatic check_core(input string edge_name);
    check("ev_tvalid",  ev_tvalid,  edge_name);
    check("bi0_tvalid", bi0_tvalid, edge_name);
    check("bi1_tvalid", bi1_tvalid, edge_name);
    check("bi2_tvalid", bi2_tvalid, edge_name);
    check("bi3_tvalid", bi3_tvalid, edge_name);
    for (int s = 0; s < 4; s++) begin
      check($sformatf("u_slice%0d.rst_n", s),      slice_rst_n[s],      edge_name);
      check($sformatf("u_slice%0d.bi_tvalid", s),  slice_bi_tvalid[s],  edge_name);
      check($sformatf("u_slice%0d.ev_tvalid", s),  slice_ev_tvalid[s],  edge_name);
      check($sformatf("u_slice%0d.ev_tready", s),  slice_ev_tready[s],  edge_name);
      check($sformatf("u_slice%0d.tti_tvalid", s), slice_tti_tvalid[s], edge_name);
      check($sformatf("u_slice%0d.tti_tready", s), slice_tti_tready[s], edge_name);
      check($sformatf("u_slice%0d.cfg_req", s),    slice_cfg_req[s],    edge_name);
      check($sformatf("u_slice%0d.cfg_ack", s),    slice_cfg_ack[s],    edge_name);
      check($sformatf("u_slice%0d.bist_run", s),   slice_bist_run[s],   edge_name);
      check($sformatf("u_slice%0d.bist_done", s),  slice_bist_done[s],  edge_name);
    end
  endtask

  task automatic check_apb(input string edge_name);
    check("pready",  pready,  edge_name);
    check("pslverr", pslverr, edge_name);
  endtask

  // Rising edges read the values that the edge captures, falling edges the
  // values settled within the cycle.
  always @(posedge clk) begin
    if (core_checked) begin
      core_cycle++;
      check_core("clk rising");
    end
  end

  always @(negedge clk) begin
    if (core_checked) begin
      check_core("clk falling");
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      check_apb("pclk rising");
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      check_apb("pclk falling");
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int unsigned run_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 400;
    end
    wait (core_checked && apb_checked);
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);

    $display("FIGURE fourstate_samples %0d", samples);
    $display("FIGURE fourstate_unknown %0d", unknowns);
    $display("FIGURE fourstate_cycles %0d", core_cycle);
    if (samples == 0) begin
      $display("FOURSTATE FAIL  no control output was sampled");
    end else if (unknowns > 0) begin
      $display("FOURSTATE FAIL  %0d of %0d samples of control outputs unknown after reset", unknowns, samples);
    end else begin
      $display("FOURSTATE PASS  %0d samples over %0d clk cycles after reset, none unknown", samples, core_cycle);
    end
    $finish;
  end

endmodule
