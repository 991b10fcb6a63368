// ============================================================================
// oht_context_engine.sv  Frame window, bypass and BIP-8 checks per context
// ============================================================================

module oht_context_engine #(
  parameter int WINDOW = oht_pkg::WINDOW
) (
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mem_ready,
  input  logic        s1_valid,
  input  logic [5:0]  s1_context,
  input  logic        s3_valid,
  input  logic [5:0]  s3_context,
  input  logic [15:0] s3_frame,
  input  logic [7:0]  s3_parity0,
  input  logic [5:0]  s3_count0,
  input  logic [7:0]  s3_parity1,
  input  logic [5:0]  s3_count1,
  input  logic        s3_next_frame,
  input  logic        s3_tti_valid,
  input  logic [7:0]  s3_tti_byte,
  input  logic        s3_bip_valid,
  input  logic [7:0]  s3_bip_byte,
  input  logic        s3_stat_valid,
  input  logic [7:0]  s3_stat_byte,
  input  logic        prov_clear,
  input  logic [5:0]  prov_context,
  output logic        rf_rd_en,
  output logic [5:0]  rf_rd_addr,
  input  logic [63:0] rf0_rd_data,
  input  logic [63:0] rf1_rd_data,
  output logic        rf_wr_en,
  output logic [5:0]  rf_wr_addr,
  output logic [63:0] rf0_wr_data,
  output logic [63:0] rf1_wr_data,
  output logic        s4_valid,
  output logic [5:0]  s4_context,
  output logic [15:0] s4_frame,
  output logic [1:0]  s4_check_valid,
  output logic [3:0]  s4_check0_errors,
  output logic [3:0]  s4_check1_errors,
  output logic        s4_tti_valid,
  output logic [7:0]  s4_tti_byte,
  output logic [5:0]  s4_tti_index,
  output logic        s4_stat_valid,
  output logic [7:0]  s4_stat_byte,
  output logic        s4_late,
  output logic        s4_rx_discard,
  output logic [2:0]  s4_incomplete,
  output logic        busy
);

  // Slot {rx_valid, rx_bip[7:0], count[13:0], parity[7:0]}
  localparam int SLOT_BITS   = 31;
  localparam int RX_BIP_LSB  = 22;
  localparam int WINDOW_BITS = WINDOW * SLOT_BITS;

  // Stage 2 and provisioning clears
  logic [5:0]             s2_context;
  logic                   clear_stage2;
  logic                   clear_stage3;
  logic                   clear_stage4;
  logic                   clear_bypass1;

  // Bypass selection
  logic                   hit_stage3;
  logic                   hit_stage4;
  logic                   hit_bypass1;
  logic                   select_stage4;
  logic                   select_bypass1;
  logic                   select_bypass2;
  logic                   select_read;

  // Read data and valid bits
  logic [63:0]            base_valid_bits;
  logic [WINDOW_BITS-1:0] read_slots;
  logic [15:0]            read_base;
  logic                   read_base_valid;

  // Stage-4 entry and the two older bypass entries
  logic [WINDOW_BITS-1:0] s4_slots;
  logic [15:0]            s4_base;
  logic                   s4_base_valid;
  logic                   s4_usable;
  logic [WINDOW_BITS-1:0] bypass1_slots;
  logic [15:0]            bypass1_base;
  logic                   bypass1_base_valid;
  logic                   bypass1_usable;
  logic [5:0]             bypass1_context;
  logic [WINDOW_BITS-1:0] bypass2_slots;
  logic [15:0]            bypass2_base;
  logic                   bypass2_base_valid;
  logic                   bypass2_usable;

  // Selected entry
  logic [WINDOW_BITS-1:0] current_slots;
  logic [15:0]            current_base;
  logic                   current_base_valid;
  logic [1:0]             current_head;

  // Distance and window
  logic [12:0]            frame_high_minus;
  logic [12:0]            frame_high_plus;
  logic [3:0]             low_difference;
  logic [2:0]             distance_low;
  logic                   near;
  logic                   behind;
  logic                   late;
  logic [3:0]             reach;
  logic                   in_window;
  logic                   received_held;
  logic [15:0]            newest_frame;
  logic [15:0]            next_base;

  // Slots
  logic [1:0]             frame_slot;
  logic [1:0]             next_slot;
  logic [1:0]             received_slot;
  logic [1:0]             position [WINDOW];
  logic [WINDOW-1:0]      kept;
  logic [WINDOW-1:0]      hit_frame;
  logic [WINDOW-1:0]      hit_next;
  logic [WINDOW-1:0]      hit_received;
  logic [13:0]            target0;
  logic [13:0]            target1;
  logic [WINDOW_BITS-1:0] next_slots;
  logic [WINDOW-1:0]      check;
  logic [WINDOW-1:0]      retire;

  // Results
  logic                   check_received;
  logic                   check_frame;
  logic                   check_next;
  logic [3:0]             errors_received;
  logic [3:0]             errors_frame;
  logic [3:0]             errors_next;
  logic [1:0]             check_pair;
  logic [3:0]             first_errors;
  logic [3:0]             second_errors;
  logic [2:0]             retired;

  function automatic logic [3:0] ones(input logic [7:0] value);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(value[i]);
    end
    return total;
  endfunction

  // Slot of frame f in a window of 3, from the head and base of one entry
  function automatic logic [1:0] slot_from(input logic [1:0] head,
                                           input logic [2:0] base_low,
                                           input logic [2:0] frame_low);
    logic [2:0] offset;
    offset = frame_low - base_low;
    return 2'(({3'b000, head} + {2'b00, offset}) % 5'd3);
  endfunction

  // ==========================================================================
  // Read issue and stage 2
  // ==========================================================================

  assign rf_rd_en   = s1_valid;
  assign rf_rd_addr = s1_context;

  always_ff @(posedge clk_root) begin
    s2_context <= s1_context;
  end

  // ==========================================================================
  // Bypass selection
  // ==========================================================================

  // The stage-2 cell is compared with the three results that will still be
  // missing from its read word when it reaches stage 4. A late cell changes
  // nothing, so its result is never selected and is not written.
  assign hit_stage3  = s3_valid && !late && (s2_context == s3_context);
  assign hit_stage4  = s4_usable && (s2_context == s4_context);
  assign hit_bypass1 = bypass1_usable && (s2_context == bypass1_context);

  always_ff @(posedge clk_root) begin
    select_stage4  <= hit_stage3;
    select_bypass1 <= !hit_stage3 && hit_stage4;
    select_bypass2 <= !hit_stage3 && !hit_stage4 && hit_bypass1;
    select_read    <= !hit_stage3 && !hit_stage4 && !hit_bypass1;
  end

  // ==========================================================================
  // Read data and base valid bits
  // ==========================================================================

  assign clear_stage2  = prov_clear && (prov_context == s2_context);
  assign clear_stage3  = prov_clear && (prov_context == s3_context);
  assign clear_stage4  = prov_clear && (prov_context == s4_context);
  assign clear_bypass1 = prov_clear && (prov_context == bypass1_context);

  // A clear wins over the write of the same edge
  always_ff @(posedge clk_root) begin
    for (int c = 0; c < 64; c++) begin
      if (!rst_n || !mem_ready) begin
        base_valid_bits[c] <= 1'b0;
      end else if (prov_clear && prov_context == 6'(c)) begin
        base_valid_bits[c] <= 1'b0;
      end else if (s4_usable && s4_context == 6'(c)) begin
        base_valid_bits[c] <= s4_base_valid;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n || !mem_ready) begin
      read_base_valid <= 1'b0;
    end else begin
      read_base_valid <= base_valid_bits[s2_context] && !clear_stage2;
    end
  end

  // ==========================================================================
  // Entry selection
  // ==========================================================================

  always_comb begin
    current_slots      = ({WINDOW_BITS{select_stage4}}  & s4_slots)
                       | ({WINDOW_BITS{select_bypass1}} & bypass1_slots)
                       | ({WINDOW_BITS{select_bypass2}} & bypass2_slots)
                       | ({WINDOW_BITS{select_read}}    & read_slots);
    current_base       = ({16{select_stage4}}  & s4_base)
                       | ({16{select_bypass1}} & bypass1_base)
                       | ({16{select_bypass2}} & bypass2_base)
                       | ({16{select_read}}    & read_base);
    current_base_valid = (select_stage4  & s4_base_valid)
                       | (select_bypass1 & bypass1_base_valid)
                       | (select_bypass2 & bypass2_base_valid)
                       | (select_read    & read_base_valid);
  end

  // ==========================================================================
  // Distance and window
  // ==========================================================================

  // The distance f - base is never formed in full. Its upper 13 bits are zero
  // or all ones exactly when the upper bits of the base equal those of f, f-1
  // or f+1, chosen by the borrow of the low three bits, so the compare runs
  // in parallel with the base selection instead of after a 16-bit subtract.
  assign frame_high_minus = s3_frame[15:3] - 13'd1;
  assign frame_high_plus  = s3_frame[15:3] + 13'd1;
  assign low_difference   = {1'b0, s3_frame[2:0]} - {1'b0, current_base[2:0]};
  assign distance_low     = low_difference[2:0];

  always_comb begin
    if (low_difference[3]) begin
      near   = current_base[15:3] == frame_high_minus;
      behind = current_base[15:3] == s3_frame[15:3];
    end else begin
      near   = current_base[15:3] == s3_frame[15:3];
      behind = current_base[15:3] == frame_high_plus;
    end
  end

  assign late      = current_base_valid && behind && (distance_low >= 3'(8 - WINDOW));
  assign reach     = {1'b0, distance_low} + 4'(s3_next_frame);
  assign in_window = current_base_valid && near && (reach < 4'(WINDOW));

  // The newest frame the cell touches becomes the newest frame held
  assign newest_frame = s3_frame + 16'(s3_next_frame);
  assign next_base    = in_window ? current_base : newest_frame - 16'(WINDOW - 1);

  // Frame f-2 is held when it is not below the new base
  always_comb begin
    if (in_window) begin
      received_held = distance_low >= 3'd2;
    end else begin
      received_held = 4'(WINDOW) >= 4'd3 + 4'(s3_next_frame);
    end
  end

  // ==========================================================================
  // Slot placement
  // ==========================================================================

  if (WINDOW == 4) begin : g_window4

    logic        unused_read_bits;
    logic [15:0] stored_base;

    // Frame g sits in slot g mod 4, which holds across the 2^16 wrap
    assign current_head  = current_base[1:0];
    assign frame_slot    = s3_frame[1:0];
    assign next_slot     = s3_frame[1:0] + 2'd1;
    assign received_slot = s3_frame[1:0] + 2'd2;

    for (genvar s = 0; s < WINDOW; s++) begin : g_position
      assign position[s] = 2'(s) - current_head;
    end

    oht_context_base_store u_base_store (
      .clk           (clk_root),
      .scan_en       (scan_en),
      .write_enable  (s4_usable),
      .write_context (s4_context),
      .write_base    (s4_base),
      .read_context  (s2_context),
      .read_base     (stored_base)
    );

    always_ff @(posedge clk_root) begin
      read_slots <= {rf1_rd_data[61:0], rf0_rd_data[61:0]};
      read_base  <= stored_base;
    end

    assign rf0_wr_data      = {2'b00, s4_slots[61:0]};
    assign rf1_wr_data      = {2'b00, s4_slots[123:62]};
    assign unused_read_bits = ^{rf0_rd_data[63:62], rf1_rd_data[63:62]};

  end else begin : g_window3

    logic       unused_bits;
    logic [1:0] read_head;
    logic [1:0] s4_head;
    logic [1:0] bypass1_head;
    logic [1:0] bypass2_head;
    logic [1:0] next_head;
    logic       keeps_any;

    logic [1:0] placed_slot;
    logic [1:0] placed_next;

    // 2^16 is not a multiple of 3, so the slot of the base (the head) is
    // kept beside the base and slots are placed relative to it.
    assign current_head = ({2{select_stage4}}  & s4_head)
                        | ({2{select_bypass1}} & bypass1_head)
                        | ({2{select_bypass2}} & bypass2_head)
                        | ({2{select_read}}    & read_head);

    assign keeps_any = current_base_valid && near && (reach <= 4'd4);

    // The slot of f is formed for every entry and selected afterwards, which
    // keeps the modulo off the path behind the base selection.
    assign placed_slot = ({2{select_stage4}}  & slot_from(s4_head, s4_base[2:0], s3_frame[2:0]))
                       | ({2{select_bypass1}} & slot_from(bypass1_head, bypass1_base[2:0], s3_frame[2:0]))
                       | ({2{select_bypass2}} & slot_from(bypass2_head, bypass2_base[2:0], s3_frame[2:0]))
                       | ({2{select_read}}    & slot_from(read_head, read_base[2:0], s3_frame[2:0]));
    assign placed_next = (placed_slot == 2'd2) ? 2'd0 : placed_slot + 2'd1;

    // With no slot kept the new base takes slot 0
    assign frame_slot    = keeps_any ? placed_slot : (s3_next_frame ? 2'd1 : 2'd2);
    assign next_slot     = keeps_any ? placed_next : (s3_next_frame ? 2'd2 : 2'd0);
    assign received_slot = next_slot;

    always_comb begin
      if (in_window) begin
        next_head = current_head;
      end else if (keeps_any) begin
        next_head = 2'(({3'b000, current_head} + {1'b0, reach} - 5'd2) % 5'd3);
      end else begin
        next_head = 2'd0;
      end
    end

    for (genvar s = 0; s < WINDOW; s++) begin : g_position
      assign position[s] = 2'((5'(s) + 5'd3 - {3'b000, current_head}) % 5'd3);
    end

    always_ff @(posedge clk_root) begin
      read_slots   <= {rf1_rd_data[30:0], rf0_rd_data[61:0]};
      read_base    <= rf1_rd_data[46:31];
      read_head    <= rf1_rd_data[48:47];
      s4_head      <= next_head;
      bypass1_head <= s4_head;
      bypass2_head <= bypass1_head;
    end

    assign rf0_wr_data      = {2'b00, s4_slots[61:0]};
    assign rf1_wr_data      = {15'd0, s4_head, s4_base, s4_slots[92:62]};
    assign unused_bits      = ^{rf0_rd_data[63:62], rf1_rd_data[63:49], scan_en};

  end

  // ==========================================================================
  // Slot update
  // ==========================================================================

  assign target0 = 14'(oht_pkg::OPU_BYTES) - 14'(s3_count0);
  assign target1 = 14'(oht_pkg::OPU_BYTES) - 14'(s3_count1);

  for (genvar s = 0; s < WINDOW; s++) begin : g_slot

    // A slot stays while its frame is not below the new base
    assign kept[s]         = current_base_valid && near
                           && (reach <= 4'(position[s]) + 4'(WINDOW - 1));
    assign hit_frame[s]    = frame_slot == 2'(s);
    assign hit_next[s]     = s3_next_frame && (next_slot == 2'(s));
    assign hit_received[s] = s3_bip_valid && received_held && (received_slot == 2'(s));

    oht_context_slot u_slot (
      .slot_in      (current_slots[s*SLOT_BITS +: SLOT_BITS]),
      .base_valid   (current_base_valid),
      .kept         (kept[s]),
      .hit_frame    (hit_frame[s]),
      .hit_next     (hit_next[s]),
      .hit_received (hit_received[s]),
      .parity0      (s3_parity0),
      .count0       (s3_count0),
      .target0      (target0),
      .parity1      (s3_parity1),
      .count1       (s3_count1),
      .target1      (target1),
      .received_bip (s3_bip_byte),
      .slot_out     (next_slots[s*SLOT_BITS +: SLOT_BITS]),
      .check        (check[s]),
      .retire       (retire[s])
    );

  end

  // ==========================================================================
  // Error counts
  // ==========================================================================

  // The BIP-8 byte never lands in the slot of f or f+1, and a check of its
  // own slot runs only when that frame is held, so each count can be formed
  // without the window compare.
  if (WINDOW == 4) begin : g_errors4

    logic [7:0] parity_frame;
    logic [7:0] parity_next;
    logic [7:0] parity_received;
    logic [7:0] stored_frame;
    logic [7:0] stored_next;

    // The slots of f, f+1 and f-2 are known from f alone
    always_comb begin
      parity_frame    = 8'd0;
      parity_next     = 8'd0;
      parity_received = 8'd0;
      stored_frame    = 8'd0;
      stored_next     = 8'd0;
      for (int s = 0; s < WINDOW; s++) begin
        if (frame_slot == 2'(s)) begin
          parity_frame = current_slots[s*SLOT_BITS +: 8];
          stored_frame = current_slots[s*SLOT_BITS+RX_BIP_LSB +: 8];
        end
        if (next_slot == 2'(s)) begin
          parity_next = current_slots[s*SLOT_BITS +: 8];
          stored_next = current_slots[s*SLOT_BITS+RX_BIP_LSB +: 8];
        end
        if (received_slot == 2'(s)) begin
          parity_received = current_slots[s*SLOT_BITS +: 8];
        end
      end
    end

    assign errors_frame    = ones(parity_frame ^ s3_parity0 ^ stored_frame);
    assign errors_next     = ones(parity_next ^ s3_parity1 ^ stored_next);
    assign errors_received = ones(parity_received ^ s3_bip_byte);

  end else begin : g_errors3

    logic [3:0] slot_frame [WINDOW];
    logic [3:0] slot_next [WINDOW];
    logic [3:0] slot_received [WINDOW];

    // The slot decode comes late here, so every slot is counted every way
    for (genvar s = 0; s < WINDOW; s++) begin : g_count
      logic [7:0] parity;
      logic [7:0] stored;

      assign parity           = current_slots[s*SLOT_BITS +: 8];
      assign stored           = current_slots[s*SLOT_BITS+RX_BIP_LSB +: 8];
      assign slot_frame[s]    = ones(parity ^ s3_parity0 ^ stored);
      assign slot_next[s]     = ones(parity ^ s3_parity1 ^ stored);
      assign slot_received[s] = ones(parity ^ s3_bip_byte);
    end

    always_comb begin
      errors_frame    = 4'd0;
      errors_next     = 4'd0;
      errors_received = 4'd0;
      for (int s = 0; s < WINDOW; s++) begin
        errors_frame    = errors_frame | ({4{hit_frame[s]}} & slot_frame[s]);
        errors_next     = errors_next | ({4{hit_next[s]}} & slot_next[s]);
        errors_received = errors_received | ({4{hit_received[s]}} & slot_received[s]);
      end
    end

  end

  // ==========================================================================
  // Checks, older frame first
  // ==========================================================================

  always_comb begin
    check_received  = 1'b0;
    check_frame     = 1'b0;
    check_next      = 1'b0;
    retired         = 3'd0;
    for (int s = 0; s < WINDOW; s++) begin
      check_received  = check_received | (check[s] & hit_received[s]);
      check_frame     = check_frame | (check[s] & hit_frame[s]);
      check_next      = check_next | (check[s] & hit_next[s]);
      retired         = retired + 3'(retire[s]);
    end
  end

  // A cell holding the BIP-8 byte lies in row 3, so its checks are f-2 and f.
  // A cell reaching frame f+1 carries no BIP-8 byte, so its checks are f and f+1.
  assign check_pair[0] = check_received | check_frame | check_next;
  assign check_pair[1] = check_frame & (check_received | check_next);
  assign first_errors  = check_received ? errors_received
                       : check_frame    ? errors_frame
                       :                  errors_next;
  assign second_errors = check_received ? errors_frame : errors_next;

  // ==========================================================================
  // Stage-4 register
  // ==========================================================================

  // The cleared context's bit is dropped from every entry as it moves, so a
  // later cell of that context sees an empty window from whichever entry it
  // selects.
  always_ff @(posedge clk_root) begin
    if (!rst_n || !mem_ready) begin
      s4_valid           <= 1'b0;
      s4_usable          <= 1'b0;
      s4_late            <= 1'b0;
      s4_check_valid     <= 2'b00;
      s4_tti_valid       <= 1'b0;
      s4_stat_valid      <= 1'b0;
      s4_rx_discard      <= 1'b0;
      s4_incomplete      <= 3'd0;
      s4_base_valid      <= 1'b0;
      bypass1_usable     <= 1'b0;
      bypass1_base_valid <= 1'b0;
      bypass2_usable     <= 1'b0;
      bypass2_base_valid <= 1'b0;
    end else begin
      s4_valid           <= s3_valid;
      s4_usable          <= s3_valid && !late;
      s4_late            <= s3_valid && late;
      s4_check_valid     <= {2{s3_valid && !late}} & check_pair;
      s4_tti_valid       <= s3_valid && !late && s3_tti_valid;
      s4_stat_valid      <= s3_valid && !late && s3_stat_valid;
      s4_rx_discard      <= s3_valid && !late && s3_bip_valid && !received_held;
      s4_incomplete      <= (s3_valid && !late) ? retired : 3'd0;
      s4_base_valid      <= !clear_stage3;
      bypass1_usable     <= s4_usable;
      bypass1_base_valid <= s4_base_valid && !clear_stage4;
      bypass2_usable     <= bypass1_usable;
      bypass2_base_valid <= bypass1_base_valid && !clear_bypass1;
    end
  end

  always_ff @(posedge clk_root) begin
    s4_context       <= s3_context;
    s4_frame         <= s3_frame;
    s4_check0_errors <= first_errors;
    s4_check1_errors <= second_errors;
    s4_tti_byte      <= s3_tti_byte;
    s4_tti_index     <= s3_frame[5:0];
    s4_stat_byte     <= s3_stat_byte;
    s4_slots         <= next_slots;
    s4_base          <= next_base;
    bypass1_context  <= s4_context;
    bypass1_slots    <= s4_slots;
    bypass1_base     <= s4_base;
    bypass2_slots    <= bypass1_slots;
    bypass2_base     <= bypass1_base;
  end

  // ==========================================================================
  // Write and busy
  // ==========================================================================

  assign rf_wr_en   = s4_usable;
  assign rf_wr_addr = s4_context;

  assign busy = s4_valid | bypass1_usable | bypass2_usable;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks start at the first reset. Before it, a random start state can
  // hold any pipeline contents while rst_n is already high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // No cell carries the BIP-8 byte and reaches frame f+1. At a window of 3
  // the two would land in one slot.
  assert property (@(posedge clk_root) disable iff (!rst_n || !reset_seen)
    !(s3_valid && s3_bip_valid && s3_next_frame));

  // The queue for a second check is built only at a window of 4
  if (WINDOW == 3) begin : g_one_check
    assert property (@(posedge clk_root) disable iff (!rst_n || !reset_seen)
      !(&s4_check_valid));
  end
`endif

endmodule
