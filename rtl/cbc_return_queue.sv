// Return queue of a bank. The output register is the head of the queue and
// drives the partition's return pins, and three entries wait behind it. An
// entry is sent, with ret_valid high for one cycle, only while a return credit
// is held; the top gives a credit back when the entry leaves its skid buffer.
module cbc_return_queue
  import cbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       entry_valid,
  input  logic [NUM_PORTS-1:0]       entry_mask,
  input  logic [NUM_PORTS*TAG_W-1:0] entry_tag,
  input  logic [PAGE_W-1:0]          entry_page,
  input  logic [SLOT_BITS-1:0]       entry_data,
  input  logic                       credit_return,
  output logic [2:0]                 occupancy,
  output logic                       ret_valid,
  output logic [NUM_PORTS-1:0]       ret_mask,
  output logic [NUM_PORTS*TAG_W-1:0] ret_tag,
  output logic [PAGE_W-1:0]          ret_page,
  output logic [SLOT_BITS-1:0]       ret_data
);

  localparam int WAIT_DEPTH = RET_QUEUE_DEPTH - 1;
  localparam int ENTRY_W = NUM_PORTS + NUM_PORTS * TAG_W + PAGE_W + SLOT_BITS;
  localparam int CREDIT_W = $clog2(SKID_DEPTH + 1);

  logic [ENTRY_W-1:0]    arriving;
  logic [ENTRY_W-1:0]    waiting [WAIT_DEPTH];
  logic [ENTRY_W-1:0]    waiting_head;
  logic [WAIT_DEPTH-1:0] write_pointer;
  logic [WAIT_DEPTH-1:0] read_pointer;
  logic [1:0]            wait_count;
  logic                  wait_empty;
  logic                  head_valid;
  logic                  head_free;
  logic                  head_load;
  logic                  head_valid_next;
  logic                  push;
  logic [CREDIT_W-1:0]   credits;
  logic [CREDIT_W-1:0]   credits_available;
  logic                  send_next;
  logic                  head_clock;

  assign arriving = {entry_mask, entry_tag, entry_page, entry_data};

  // Waiting entries
  // The head is always full while entries wait, and the issue rule keeps
  // the tail entry free whenever an entry arrives, so the tail is loaded on
  // every arrival and push only moves the pointer.
  for (genvar e = 0; e < WAIT_DEPTH; e++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= arriving;
    end

    assign waiting[e] = entry_q;
  end

  always_comb begin
    waiting_head = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      waiting_head = waiting_head | (waiting[e] & {ENTRY_W{read_pointer[e]}});
    end
  end

  // Head control
  assign wait_empty = (wait_count == '0);
  assign head_free = ~head_valid | ret_valid;
  assign head_load = head_free & (~wait_empty | entry_valid);
  assign head_valid_next = ~head_free | ~wait_empty | entry_valid;
  assign push = entry_valid & ~(head_free & wait_empty);

  assign credits_available = credits + CREDIT_W'(credit_return);
  assign send_next = head_valid_next & (credits_available != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= WAIT_DEPTH'(1);
      read_pointer <= WAIT_DEPTH'(1);
      wait_count <= '0;
      head_valid <= 1'b0;
      ret_valid <= 1'b0;
      credits <= CREDIT_W'(SKID_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[WAIT_DEPTH-2:0], write_pointer[WAIT_DEPTH-1]};
      end
      if (head_load & ~wait_empty) begin
        read_pointer <= {read_pointer[WAIT_DEPTH-2:0], read_pointer[WAIT_DEPTH-1]};
      end
      wait_count <= wait_count + 2'(push) - 2'(head_load && !wait_empty);
      head_valid <= head_valid_next;
      ret_valid <= send_next;
      credits <= credits_available - CREDIT_W'(send_next);
    end
  end

  // Output register
  cbc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {ret_mask, ret_tag, ret_page, ret_data} <= wait_empty ? arriving : waiting_head;
  end

  assign occupancy = {1'b0, wait_count} + 3'(head_valid);

endmodule
