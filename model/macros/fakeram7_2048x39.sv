// ============================================================================
// fakeram7_2048x39.sv  Behavioural model of the 2048x39 single-port SRAM
// ============================================================================

module fakeram7_2048x39 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [10:0]  addr_in,
  input  logic [38:0]  wd_in,
  output logic [38:0]  rd_out
);

  logic [38:0] memory [2048];

  // A write replaces the word and the read returns the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
