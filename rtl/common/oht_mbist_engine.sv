// ============================================================================
// oht_mbist_engine.sv  March C- memory test engine
// ============================================================================

module oht_mbist_engine #(
  parameter int AW       = 6,
  parameter int DW       = 64,
  parameter bit TWO_PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic          fail,
  output logic          mem_en,
  output logic          mem_wr_en,
  output logic [AW-1:0] mem_addr,
  output logic [DW-1:0] mem_wr_data,
  input  logic [DW-1:0] mem_rd_data
);

  // Elements 0 to 5: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 down
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]    element;
  logic          second_op;
  logic [AW-1:0] address;

  logic          is_write;
  logic          is_read;
  logic          write_value;
  logic          read_value;
  logic          last_op;
  logic          down;
  logic          last_address;
  logic          next_down;

  logic          check_pending;
  logic          check_value;

  // Operation decode
  assign is_write     = (element == 3'd0) | (second_op & (element != LAST_ELEMENT));
  assign is_read      = !is_write;
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign last_op      = second_op | (element == 3'd0) | (element == LAST_ELEMENT);
  assign down         = element >= 3'd3;
  assign next_down    = element >= 3'd2;
  assign last_address = down ? (address == '0) : (address == '1);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        element   <= 3'd0;
        second_op <= 1'b0;
        address   <= '0;
      end
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!last_address) begin
        address <= down ? address - 1'b1 : address + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        busy <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= next_down ? '1 : '0;
      end
    end
  end

  // Memory test port
  assign mem_en      = busy & (TWO_PORT ? is_read : 1'b1);
  assign mem_wr_en   = busy & is_write;
  assign mem_addr    = address;
  assign mem_wr_data = {DW{write_value}};

  // Read compare, one cycle after the read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value   <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
    end else begin
      check_pending <= busy & is_read;
      check_value   <= read_value;
      done          <= check_pending & !busy;
      if (start & !busy) begin
        fail <= 1'b0;
      end else if (check_pending & (mem_rd_data != {DW{check_value}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
