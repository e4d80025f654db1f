// Pending-write buffer of a bank. A fill is written straight to its sub-bank
// only when that sub-bank has no read and the buffer holds no entry for it,
// otherwise it waits here. Whenever a sub-bank has no read, its oldest entry
// drains into it. Every read is matched against all entries in C4, and in C5
// the data of the youngest match is registered before that entry can drain
// and be taken by a new fill.
module cbc_pending_write_buffer
  import cbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fill_valid,
  input  logic [INDEX_W-1:0]          fill_index,
  input  logic [SLOT_BITS-1:0]        fill_data,
  input  logic [1:0]                  read_sub_bank,
  input  logic [INDEX_W-1:0]          read_index,
  output logic [1:0]                  write_enable,
  output logic [1:0][SRAM_ADDR_W-1:0] write_address,
  output logic [1:0][SLOT_BITS-1:0]   write_data,
  output logic                        forward_hit,
  output logic [SLOT_BITS-1:0]        forward_data
);

  // Index fields
  localparam int SUB_BIT = INDEX_W - PAGE_W;
  localparam int PAIRS = PWB_DEPTH * (PWB_DEPTH - 1) / 2;

  logic [PWB_DEPTH-1:0]      valid;
  logic [INDEX_W-1:0]        entry_index [PWB_DEPTH];
  logic [SLOT_BITS-1:0]      entry_data [PWB_DEPTH];
  logic [PAIRS-1:0]          age_pair;
  logic [PWB_DEPTH-1:0]      older [PWB_DEPTH];
  logic [PWB_DEPTH-1:0]      free_choice;
  logic [PWB_DEPTH-1:0]      load;
  logic                      fill_sub_bank;
  logic [1:0]                holds_entry;
  logic [1:0]                drain;
  logic                      direct;
  logic                      allocate;
  logic [1:0][PWB_DEPTH-1:0] member;
  logic [1:0][PWB_DEPTH-1:0] oldest;
  logic [1:0][INDEX_W-1:0]   drain_index;
  logic [1:0][SLOT_BITS-1:0] drain_data;
  logic [PWB_DEPTH-1:0]      hit;
  logic [PWB_DEPTH-1:0]      match;
  logic [PWB_DEPTH-1:0]      youngest;
  logic                      matched;
  logic [SLOT_BITS-1:0]      match_data;
  logic                      forward_clock;

  // Free entry choice
  // The top's pending-write credits leave an entry free whenever a fill
  // arrives, so the chosen entry is loaded on every fill, even one that goes
  // straight to the SRAM, and only the valid bit depends on the read.
  always_comb begin
    free_choice = '0;
    for (int i = PWB_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_choice = PWB_DEPTH'(1) << i;
      end
    end
  end

  assign load = free_choice & {PWB_DEPTH{fill_valid}};

  // Entries
  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_entry
    logic                 entry_clock;
    logic [INDEX_W-1:0]   index_q;
    logic [SLOT_BITS-1:0] data_q;

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      index_q <= fill_index;
      data_q <= fill_data;
    end

    assign entry_index[i] = index_q;
    assign entry_data[i] = data_q;
  end

  // Age order
  // One register per pair of entries is kept, set when the lower-numbered
  // entry of the pair was loaded first. older[i][j] means entry i was loaded
  // before entry j.
  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < PWB_DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_pair
        localparam int PAIR = i * PWB_DEPTH - (i * (i + 1)) / 2 + j - i - 1;

        always_ff @(posedge clk) begin
          if (load[i]) begin
            age_pair[PAIR] <= 1'b0;
          end else if (load[j]) begin
            age_pair[PAIR] <= 1'b1;
          end
        end

        assign older[i][j] = age_pair[PAIR];
      end else if (i > j) begin : g_mirror
        localparam int PAIR = j * PWB_DEPTH - (j * (j + 1)) / 2 + i - j - 1;

        assign older[i][j] = ~age_pair[PAIR];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest entry of each sub-bank
  for (genvar s = 0; s < 2; s++) begin : g_sub_bank
    for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_member
      assign member[s][i] = valid[i] & (entry_index[i][SUB_BIT] == 1'(s));
    end

    for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_oldest
      logic [PWB_DEPTH-1:0] older_member;

      for (genvar j = 0; j < PWB_DEPTH; j++) begin : g_compare
        assign older_member[j] = member[s][j] & older[j][i];
      end

      assign oldest[s][i] = member[s][i] & ~(|older_member);
    end

    assign holds_entry[s] = |member[s];

    always_comb begin
      drain_index[s] = '0;
      drain_data[s] = '0;
      for (int i = 0; i < PWB_DEPTH; i++) begin
        drain_index[s] = drain_index[s] | (entry_index[i] & {INDEX_W{oldest[s][i]}});
        drain_data[s] = drain_data[s] | (entry_data[i] & {SLOT_BITS{oldest[s][i]}});
      end
    end

    // SRAM write port
    assign drain[s] = holds_entry[s] & ~read_sub_bank[s];
    assign write_enable[s] = drain[s] | (fill_valid & (fill_sub_bank == 1'(s)) & ~holds_entry[s] & ~read_sub_bank[s]);
    assign write_address[s] = holds_entry[s] ? {drain_index[s][INDEX_W-1:SUB_BIT+1], drain_index[s][SUB_BIT-1:0]} : {fill_index[INDEX_W-1:SUB_BIT+1], fill_index[SUB_BIT-1:0]};
    assign write_data[s] = holds_entry[s] ? drain_data[s] : fill_data;
  end

  // Fill routing
  assign fill_sub_bank = fill_index[SUB_BIT];
  assign direct = ~holds_entry[fill_sub_bank] & ~read_sub_bank[fill_sub_bank];
  assign allocate = fill_valid & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(oldest[0] & {PWB_DEPTH{drain[0]}}) & ~(oldest[1] & {PWB_DEPTH{drain[1]}})) | (free_choice & {PWB_DEPTH{allocate}});
    end
  end

  // Read match (C4)
  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_match
    assign hit[i] = valid[i] & (entry_index[i] == read_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      forward_hit <= 1'b0;
    end else begin
      match <= hit & {PWB_DEPTH{|read_sub_bank}};
      forward_hit <= matched;
    end
  end

  // Youngest match (C5)
  // Matched entries stay valid and keep their age order until the end of
  // C5, because their sub-bank was read at the end of C4.
  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_youngest
    logic [PWB_DEPTH-1:0] younger_match;

    for (genvar j = 0; j < PWB_DEPTH; j++) begin : g_compare
      assign younger_match[j] = match[j] & older[i][j];
    end

    assign youngest[i] = match[i] & ~(|younger_match);
  end

  assign matched = |match;

  // Forward data, registered beside the SRAM data
  always_comb begin
    match_data = '0;
    for (int i = 0; i < PWB_DEPTH; i++) begin
      match_data = match_data | (entry_data[i] & {SLOT_BITS{youngest[i]}});
    end
  end

  cbc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (matched),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_data <= match_data;
  end

endmodule
