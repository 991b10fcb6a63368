// ============================================================================
// oht_ingress.sv  Fabric cell register and header checks
// ============================================================================

module oht_ingress
  import oht_pkg::*;
(
  input  logic         clk,
  input  logic         clk_ingress,
  input  logic         rst_n,
  input  logic         fab_tvalid,
  input  logic [511:0] fab_tdata,
  input  logic [63:0]  provisioned,
  input  logic         mem_ready,
  output logic         s1_valid,
  output logic [5:0]   s1_context,
  output logic [15:0]  s1_frame,
  output logic [2:0]   s1_row,
  output logic [11:0]  s1_column,
  output logic [447:0] s1_payload,
  output logic         busy,
  output logic         inc_cells,
  output logic         inc_drop_header,
  output logic         inc_drop_init
);

  logic         cell_valid;
  logic [511:0] cell_data;

  logic [15:0]  context_field;
  logic [15:0]  row_field;
  logic [15:0]  column_field;
  logic         context_ok;
  logic         row_ok;
  logic         column_ok;
  logic         accepted;

  // ==========================================================================
  // Stage-1 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= fab_tvalid;
    end
  end

  // The data register has no reset, because every use is qualified by
  // cell_valid.
  always_ff @(posedge clk_ingress) begin
    cell_data <= fab_tdata;
  end

  // ==========================================================================
  // Header checks
  // ==========================================================================

  assign context_field = cell_data[15:0];
  assign row_field     = cell_data[47:32];
  assign column_field  = cell_data[63:48];

  assign context_ok = context_field < 16'(CONTEXTS);
  assign row_ok     = (row_field >= 16'd1) & (row_field <= 16'(ROWS));
  assign column_ok  = (column_field >= 16'd1) & (column_field <= 16'(ROW_BYTES));
  assign accepted   = context_ok & row_ok & column_ok & provisioned[context_field[5:0]];

  // ==========================================================================
  // Stage-1 outputs
  // ==========================================================================

  assign s1_valid   = cell_valid & mem_ready & accepted;
  assign s1_context = context_field[5:0];
  assign s1_frame   = cell_data[31:16];
  assign s1_row     = row_field[2:0];
  assign s1_column  = column_field[11:0];
  assign s1_payload = cell_data[511:64];

  assign busy = cell_valid;

  // Drop counting
  assign inc_cells       = s1_valid;
  assign inc_drop_header = cell_valid & mem_ready & !accepted;
  assign inc_drop_init   = cell_valid & !mem_ready;

endmodule
