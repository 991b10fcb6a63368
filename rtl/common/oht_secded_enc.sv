// ============================================================================
// oht_secded_enc.sv  Hsiao (39,32) SEC-DED encoder
// ============================================================================

module oht_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Check bit masks
  localparam logic [31:0] CHECK0 = 32'h0000_1FFF;
  localparam logic [31:0] CHECK1 = 32'h007F_E007;
  localparam logic [31:0] CHECK2 = 32'h1F81_E078;
  localparam logic [31:0] CHECK3 = 32'hE38E_2388;
  localparam logic [31:0] CHECK4 = 32'h6CB2_4C91;
  localparam logic [31:0] CHECK5 = 32'hB554_9522;
  localparam logic [31:0] CHECK6 = 32'hDA69_1A44;

  assign code[31:0] = data;
  assign code[32]   = ^(data & CHECK0);
  assign code[33]   = ^(data & CHECK1);
  assign code[34]   = ^(data & CHECK2);
  assign code[35]   = ^(data & CHECK3);
  assign code[36]   = ^(data & CHECK4);
  assign code[37]   = ^(data & CHECK5);
  assign code[38]   = ^(data & CHECK6);

endmodule
