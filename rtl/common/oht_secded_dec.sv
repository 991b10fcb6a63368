// ============================================================================
// oht_secded_dec.sv  Hsiao (39,32) SEC-DED decoder and corrector
// ============================================================================

module oht_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Check bit masks, the same as in oht_secded_enc
  localparam logic [31:0] CHECK0 = 32'h0000_1FFF;
  localparam logic [31:0] CHECK1 = 32'h007F_E007;
  localparam logic [31:0] CHECK2 = 32'h1F81_E078;
  localparam logic [31:0] CHECK3 = 32'hE38E_2388;
  localparam logic [31:0] CHECK4 = 32'h6CB2_4C91;
  localparam logic [31:0] CHECK5 = 32'hB554_9522;
  localparam logic [31:0] CHECK6 = 32'hDA69_1A44;

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        data_error;
  logic        check_error;

  // Syndrome
  assign syndrome[0] = code[32] ^ (^(code[31:0] & CHECK0));
  assign syndrome[1] = code[33] ^ (^(code[31:0] & CHECK1));
  assign syndrome[2] = code[34] ^ (^(code[31:0] & CHECK2));
  assign syndrome[3] = code[35] ^ (^(code[31:0] & CHECK3));
  assign syndrome[4] = code[36] ^ (^(code[31:0] & CHECK4));
  assign syndrome[5] = code[37] ^ (^(code[31:0] & CHECK5));
  assign syndrome[6] = code[38] ^ (^(code[31:0] & CHECK6));

  // Data bit locator
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = syndrome == {CHECK6[i], CHECK5[i], CHECK4[i], CHECK3[i], CHECK2[i], CHECK1[i], CHECK0[i]};
    end
  end

  assign data_error  = |flip;
  assign check_error = (syndrome & (syndrome - 7'd1)) == 7'd0;
  assign data        = code[31:0] ^ flip;

  // Classification
  // An odd syndrome that matches no column (weight 3 unused, 5 or 7) comes
  // from three or more flipped bits, so it is reported as uncorrectable.
  assign corrected     = (syndrome != 7'd0) & (data_error | check_error);
  assign uncorrectable = (syndrome != 7'd0) & !corrected;

endmodule
