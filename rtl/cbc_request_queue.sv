// Request queue of one port inside a bank. An arriving request is written at
// the tail unless the queue is empty and the request is served in the cycle
// it arrives, in which case it bypasses the queue. The head offered to the
// arbiter is the oldest entry, or the arriving request while the queue is empty.
module cbc_request_queue
  import cbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               arrive_valid,
  input  logic [INDEX_W-1:0] arrive_index,
  input  logic [TAG_W-1:0]   arrive_tag,
  input  logic               head_served,
  output logic               head_valid,
  output logic [INDEX_W-1:0] head_index,
  output logic [TAG_W-1:0]   head_tag
);

  logic [REQ_QUEUE_DEPTH-1:0] write_pointer;
  logic [REQ_QUEUE_DEPTH-1:0] read_pointer;
  logic                       empty;
  logic                       single;
  logic                       push;
  logic                       pop;
  logic [INDEX_W-1:0]         entry_index [REQ_QUEUE_DEPTH];
  logic [TAG_W-1:0]           entry_tag [REQ_QUEUE_DEPTH];
  logic [INDEX_W-1:0]         stored_index;
  logic [TAG_W-1:0]           stored_tag;

  // Entries
  // The top's credits leave the tail entry free whenever a request arrives,
  // so the tail is loaded on every arrival and push only moves the pointer.
  for (genvar e = 0; e < REQ_QUEUE_DEPTH; e++) begin : g_entry
    logic               entry_clock;
    logic [INDEX_W-1:0] index_q;
    logic [TAG_W-1:0]   tag_q;

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_valid & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      index_q <= arrive_index;
      tag_q <= arrive_tag;
    end

    assign entry_index[e] = index_q;
    assign entry_tag[e] = tag_q;
  end

  // Head select
  always_comb begin
    stored_index = '0;
    stored_tag = '0;
    for (int e = 0; e < REQ_QUEUE_DEPTH; e++) begin
      stored_index = stored_index | (entry_index[e] & {INDEX_W{read_pointer[e]}});
      stored_tag = stored_tag | (entry_tag[e] & {TAG_W{read_pointer[e]}});
    end
  end

  assign single = ~empty & (write_pointer == {read_pointer[REQ_QUEUE_DEPTH-2:0], read_pointer[REQ_QUEUE_DEPTH-1]});
  assign head_valid = arrive_valid | ~empty;
  assign head_index = empty ? arrive_index : stored_index;
  assign head_tag = empty ? arrive_tag : stored_tag;

  // Pointers
  // The pointers are equal both when the queue is empty and when it is
  // full, so emptiness is kept in a register of its own.
  assign push = arrive_valid & ~(empty & head_served);
  assign pop = head_served & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= REQ_QUEUE_DEPTH'(1);
      read_pointer <= REQ_QUEUE_DEPTH'(1);
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[REQ_QUEUE_DEPTH-2:0], write_pointer[REQ_QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[REQ_QUEUE_DEPTH-2:0], read_pointer[REQ_QUEUE_DEPTH-1]};
      end
      empty <= (empty | (single & pop)) & ~push;
    end
  end

endmodule
