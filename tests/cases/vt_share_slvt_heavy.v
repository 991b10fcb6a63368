// ============================================================================
// vt_share_slvt_heavy.v  Small netlist with three SLVT cells in eight
// ============================================================================

// 37.5% SLVT among the counted cells. The tap cell is set aside.
module vt_share_slvt_heavy (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;

 TAPCELL_ASAP7_75t_R tap0 ();
 BUFx2_ASAP7_75t_L buffer0 (.A(data_in),
    .Y(stage0));
 INVx1_ASAP7_75t_SL inverter0 (.A(stage0),
    .Y(stage1));
 INVx1_ASAP7_75t_SL inverter1 (.A(stage1),
    .Y(stage2));
 BUFx2_ASAP7_75t_R buffer1 (.A(stage2),
    .Y(stage3));
 NAND2xp5_ASAP7_75t_SL nand0 (.A(stage3),
    .B(stage0),
    .Y(stage4));
 INVx1_ASAP7_75t_L inverter2 (.A(stage4),
    .Y(stage5));
 BUFx2_ASAP7_75t_L buffer2 (.A(stage5),
    .Y(stage6));
 DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk),
    .D(stage6),
    .QN(data_out));
endmodule
