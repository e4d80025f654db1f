// One bank partition: two 256 x 128 sub-banks (even and odd pages), a request
// queue per port, the same-slot arbiter, the pending-write buffer and the
// return queue. Inputs are registered at the pin edge (C3), the arbiter and
// the buffer match drive the SRAMs at C4, C5 holds the SRAM read and the
// matched buffer data, and C6 selects between them into the return queue.
// Each SRAM's clock is gated off in cycles in which nothing can access it.
module cbc_bank
  import cbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out,
  input  logic [NUM_PORTS-1:0]         req_valid,
  input  logic [NUM_PORTS*INDEX_W-1:0] req_index,
  input  logic [NUM_PORTS*TAG_W-1:0]   req_tag,
  output logic [NUM_PORTS-1:0]         req_credit,
  input  logic                         fill_valid,
  input  logic [INDEX_W-1:0]           fill_index,
  input  logic [SLOT_BITS-1:0]         fill_data,
  output logic [1:0]                   fill_credit,
  output logic                         ret_valid,
  output logic [NUM_PORTS-1:0]         ret_mask,
  output logic [NUM_PORTS*TAG_W-1:0]   ret_tag,
  output logic [PAGE_W-1:0]            ret_page,
  output logic [SLOT_BITS-1:0]         ret_data,
  input  logic                         ret_credit
);

  // Sub-bank select is page[0]
  localparam int SUB_BIT = INDEX_W - PAGE_W;
  localparam int PENDING_W = $clog2(PWB_DEPTH + 1);

  logic                               reset_n;
  logic [NUM_PORTS-1:0]               arrive_valid;
  logic [NUM_PORTS*INDEX_W-1:0]       arrive_index;
  logic [NUM_PORTS*TAG_W-1:0]         arrive_tag;
  logic                               fill_arrive_valid;
  logic [INDEX_W-1:0]                 fill_arrive_index;
  logic [SLOT_BITS-1:0]               fill_arrive_data;
  logic                               credit_return;
  logic                               fill_clock;

  logic [NUM_PORTS-1:0]               head_valid;
  logic [NUM_PORTS-1:0][INDEX_W-1:0]  head_index;
  logic [NUM_PORTS*TAG_W-1:0]         head_tag;
  logic [NUM_PORTS-1:0]               served;
  logic                               issue_allowed;
  logic                               issue;
  logic [INDEX_W-1:0]                 issue_index;
  logic [SRAM_ADDR_W-1:0]             read_address;
  logic [1:0]                         read_sub_bank;

  logic [1:0]                         write_enable;
  logic [1:0][SRAM_ADDR_W-1:0]        write_address;
  logic [1:0][SLOT_BITS-1:0]          write_data;
  logic [1:0][SLOT_BITS-1:0]          sram_read_data;
  logic                               forward_hit;
  logic [SLOT_BITS-1:0]               forward_data;
  logic [1:0]                         sram_clock_enable;

  logic                               read_valid_c5;
  logic                               read_sub_c5;
  logic [NUM_PORTS-1:0]               read_mask_c5;
  logic [NUM_PORTS*TAG_W-1:0]         read_tag_c5;
  logic [PAGE_W-1:0]                  read_page_c5;
  logic                               read_valid_c6;
  logic [NUM_PORTS-1:0]               read_mask_c6;
  logic [NUM_PORTS*TAG_W-1:0]         read_tag_c6;
  logic [PAGE_W-1:0]                  read_page_c6;
  logic [SLOT_BITS-1:0]               read_data_c6;
  logic                               read_data_clock;
  logic [SLOT_BITS-1:0]               return_data;
  logic [2:0]                         return_occupancy;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Input registers (C3)
  // The reset is registered here like every other input, so a transfer
  // presented in the cycle in which rst_n rises is still dropped.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid <= '0;
      fill_arrive_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      arrive_valid <= req_valid;
      fill_arrive_valid <= fill_valid;
      credit_return <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    arrive_index <= req_index;
    arrive_tag <= req_tag;
  end

  cbc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_arrive_index <= fill_index;
    fill_arrive_data <= fill_data;
  end

  // Request queues
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    cbc_request_queue u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .arrive_valid (arrive_valid[p]),
      .arrive_index (arrive_index[INDEX_W*p +: INDEX_W]),
      .arrive_tag   (arrive_tag[TAG_W*p +: TAG_W]),
      .head_served  (served[p]),
      .head_valid   (head_valid[p]),
      .head_index   (head_index[p]),
      .head_tag     (head_tag[TAG_W*p +: TAG_W])
    );
  end

  // Arbiter (C4)
  // A read may issue only while the return queue, together with the reads
  // in C5 and C6, has room for it.
  assign issue_allowed = (return_occupancy + 3'(read_valid_c5) + 3'(read_valid_c6)) < 3'(RET_QUEUE_DEPTH);

  cbc_slot_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (reset_n),
    .issue_allowed (issue_allowed),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .issue         (issue),
    .issue_index   (issue_index),
    .served        (served)
  );

  assign read_sub_bank[0] = issue & ~issue_index[SUB_BIT];
  assign read_sub_bank[1] = issue & issue_index[SUB_BIT];
  assign read_address = {issue_index[INDEX_W-1:SUB_BIT+1], issue_index[SUB_BIT-1:0]};

  // Pending-write buffer
  cbc_pending_write_buffer u_pending_write_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_arrive_valid),
    .fill_index    (fill_arrive_index),
    .fill_data     (fill_arrive_data),
    .read_sub_bank (read_sub_bank),
    .read_index    (issue_index),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .forward_hit   (forward_hit),
    .forward_data  (forward_data)
  );

  // SRAM clock enables
  // The macro's enable comes from the arbiter and the buffer's drain late in
  // C4, too late for the gate. Each gate opens instead on every source of an
  // access, all of them registers: a queue head or an arriving request, a
  // pending write held in the buffer, or an arriving fill for that sub-bank.
  for (genvar s = 0; s < 2; s++) begin : g_sram_clock
    logic [NUM_PORTS-1:0] head_names;
    logic [NUM_PORTS-1:0] arrival_names;
    logic                 fill_names;
    logic                 pending_names;
    logic                 fill_names_q;
    logic [PENDING_W-1:0] pending_before;
    logic [PENDING_W-1:0] pending_count;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign head_names[p] = head_valid[p] & (head_index[p][SUB_BIT] == 1'(s));
      assign arrival_names[p] = arrive_valid[p] & (arrive_index[INDEX_W*p + SUB_BIT] == 1'(s));
    end

    assign fill_names = fill_arrive_valid & (fill_arrive_index[SUB_BIT] == 1'(s));

    // Entries held for the sub-bank
    // Every fill for the sub-bank either writes it at once or takes an entry,
    // and every other write drains one. The count is taken from last cycle's
    // fill and write (fill_credit), because the write enable itself comes
    // through the arbiter.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_names_q <= 1'b0;
        pending_before <= '0;
      end else begin
        fill_names_q <= fill_names;
        pending_before <= pending_count;
      end
    end

    assign pending_count = pending_before + PENDING_W'(fill_names_q) - PENDING_W'(fill_credit[s]);
    assign pending_names = pending_count != '0;

    assign sram_clock_enable[s] = (|head_names) | (|arrival_names) | fill_names | pending_names;
  end

  // Sub-banks
  cbc_sram u_sram_even (
    .clk          (clk),
    .clock_enable (sram_clock_enable[0]),
    .test_enable  (scan_en),
    .enable       (read_sub_bank[0] | write_enable[0]),
    .write        (write_enable[0]),
    .address      (read_sub_bank[0] ? read_address : write_address[0]),
    .write_data   (write_data[0]),
    .read_data    (sram_read_data[0])
  );

  cbc_sram u_sram_odd (
    .clk          (clk),
    .clock_enable (sram_clock_enable[1]),
    .test_enable  (scan_en),
    .enable       (read_sub_bank[1] | write_enable[1]),
    .write        (write_enable[1]),
    .address      (read_sub_bank[1] ? read_address : write_address[1]),
    .write_data   (write_data[1]),
    .read_data    (sram_read_data[1])
  );

  // Credit outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= '0;
      fill_credit <= '0;
    end else begin
      req_credit <= served;
      fill_credit <= write_enable;
    end
  end

  // Read pipeline (C5)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_c5 <= 1'b0;
      read_valid_c6 <= 1'b0;
    end else begin
      read_valid_c5 <= issue;
      read_valid_c6 <= read_valid_c5;
    end
  end

  always_ff @(posedge clk) begin
    read_sub_c5 <= issue_index[SUB_BIT];
    read_mask_c5 <= served;
    read_tag_c5 <= head_tag;
    read_page_c5 <= issue_index[INDEX_W-1:SUB_BIT];
  end

  // Read pipeline (C6)
  cbc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_valid_c5),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data_c6 <= read_sub_c5 ? sram_read_data[1] : sram_read_data[0];
  end

  always_ff @(posedge clk) begin
    read_mask_c6 <= read_mask_c5;
    read_tag_c6 <= read_tag_c5;
    read_page_c6 <= read_page_c5;
  end

  // Forward select (C6)
  assign return_data = forward_hit ? forward_data : read_data_c6;

  // Return queue
  cbc_return_queue u_return_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .entry_valid   (read_valid_c6),
    .entry_mask    (read_mask_c6),
    .entry_tag     (read_tag_c6),
    .entry_page    (read_page_c6),
    .entry_data    (return_data),
    .credit_return (credit_return),
    .occupancy     (return_occupancy),
    .ret_valid     (ret_valid),
    .ret_mask      (ret_mask),
    .ret_tag       (ret_tag),
    .ret_page      (ret_page),
    .ret_data      (ret_data)
  );

endmodule
