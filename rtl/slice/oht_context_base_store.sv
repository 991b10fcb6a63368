// ============================================================================
// oht_context_base_store.sv  Base frame number register of each context
// ============================================================================

module oht_context_base_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_context,
  input  logic [15:0] write_base,
  input  logic [5:0]  read_context,
  output logic [15:0] read_base
);

  logic [15:0] base_words [64];

  // One gate per word, so only the written word is clocked
  for (genvar c = 0; c < 64; c++) begin : g_word
    logic        word_clock;
    logic [15:0] word;

    oht_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && write_context == 6'(c)),
      .scan_en   (scan_en),
      .clk_gated (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_base;
    end

    assign base_words[c] = word;
  end

  assign read_base = base_words[read_context];

endmodule
