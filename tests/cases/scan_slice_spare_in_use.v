// ============================================================================
// scan_slice_spare_in_use.v  Small slice netlist with a spare flop in use
// ============================================================================

// Two flops a chain, and two spare flops on no chain. The first spare
// drives nothing. The second drives bist_done, so it is logic in use
// that no chain reaches.
module oht_slice (clk,
    rst_n,
    fab_tvalid,
    fab_tdata,
    bi_tvalid,
    bi_tdata,
    ev_tvalid,
    ev_tready,
    ev_tdata,
    tti_tvalid,
    tti_tready,
    tti_tdata,
    cfg_req,
    cfg_we,
    cfg_addr,
    cfg_wdata,
    cfg_ack,
    cfg_rdata,
    tim_defect,
    bist_run,
    bist_done,
    bist_fail,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input fab_tvalid;
 input [511:0] fab_tdata;
 output bi_tvalid;
 output [11:0] bi_tdata;
 output ev_tvalid;
 input ev_tready;
 output [15:0] ev_tdata;
 output tti_tvalid;
 input tti_tready;
 output [18:0] tti_tdata;
 input cfg_req;
 input cfg_we;
 input [9:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 input [63:0] tim_defect;
 input bist_run;
 output bist_done;
 output [2:0] bist_fail;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_gated;
 wire enable_low;
 wire chain0_first;
 wire chain0_second;
 wire chain1_first;
 wire chain1_second;
 wire chain2_first;
 wire chain2_second;
 wire chain3_first;
 wire chain3_second;
 wire chain4_first;
 wire chain4_second;
 wire chain5_first;
 wire chain5_second;
 wire chain6_first;
 wire chain6_second;
 wire chain7_first;
 wire chain7_second;
 wire spare_out;

 TIELOx1_ASAP7_75t_R tie_low (.L(enable_low));
 ICGx2_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable_low),
    .SE(scan_en),
    .GCLK(clk_gated));
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_gated),
    .QN(chain0_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_gated),
    .QN(chain0_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain0_first));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_second),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .QN(chain1_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .QN(chain1_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain1_first));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_second),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk),
    .QN(chain2_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk),
    .QN(chain2_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain2_first));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_second),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk),
    .QN(chain3_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk),
    .QN(chain3_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain3_first));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_second),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk),
    .QN(chain4_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk),
    .QN(chain4_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain4_first));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_second),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk),
    .QN(chain5_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk),
    .QN(chain5_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain5_first));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_second),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk),
    .QN(chain6_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk),
    .QN(chain6_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain6_first));
 BUFx2_ASAP7_75t_R chain6_out (.A(chain6_second),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk),
    .QN(chain7_first),
    .D(enable_low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk),
    .QN(chain7_second),
    .D(enable_low),
    .SE(scan_en),
    .SI(chain7_first));
 BUFx2_ASAP7_75t_R chain7_out (.A(chain7_second),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(clk),
    .D(enable_low),
    .SE(enable_low),
    .SI(enable_low));
 SDFHx1_ASAP7_75t_L spare_1_flop (.CLK(clk),
    .QN(spare_out),
    .D(enable_low),
    .SE(enable_low),
    .SI(enable_low));
 BUFx2_ASAP7_75t_R spare_use (.A(spare_out),
    .Y(bist_done));
endmodule
