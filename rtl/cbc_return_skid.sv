// Return skid buffer beside one partition (C7) and its share of the C8 pop
//
// Entries arrive from the partition's return pins, one per cycle at most,
// and the partition sends only with a credit, so four entries never overflow.
// The head's remaining port mask is a register of its own. Instead of waiting
// for the central arbiter's grants, the skid recomputes its own column of
// every port's round-robin grant from the same registered inputs, so the pop
// sees only the one-way wire from the other skids and the arbiter's masks.
module cbc_return_skid
  import cbc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Partition return pins
  input  logic                                    ret_valid,
  input  logic [NUM_PORTS-1:0]                    ret_mask,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]         ret_tag,
  input  logic [PAGE_W-1:0]                       ret_page,
  input  logic [SLOT_BITS-1:0]                    ret_data,
  output logic                                    ret_credit,

  // Arbitration
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]     head_request_all,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     after_last,
  output logic [NUM_PORTS-1:0]                    head_request,

  // Head entry
  output logic [NUM_PORTS-1:0][TAG_W-1:0]         head_tag,
  output logic [PAGE_W-1:0]                       head_page,
  output logic [SLOT_BITS-1:0]                    head_data
);

  localparam int POINTER_W = $clog2(SKID_DEPTH);
  localparam int COUNT_W = $clog2(SKID_DEPTH + 1);

  logic [SKID_DEPTH-1:0][NUM_PORTS-1:0]              entry_mask;
  logic [SKID_DEPTH-1:0][NUM_PORTS-1:0][TAG_W-1:0]   entry_tag;
  logic [SKID_DEPTH-1:0][PAGE_W-1:0]                 entry_page;
  logic [SKID_DEPTH-1:0][SLOT_BITS-1:0]              entry_data;
  logic [POINTER_W-1:0]                              write_pointer_q;
  logic [POINTER_W-1:0]                              read_pointer_q;
  logic [POINTER_W-1:0]                              next_pointer;
  logic [COUNT_W-1:0]                                count_q;
  logic [NUM_PORTS-1:0]                              head_request_q;
  logic                                              credit_q;

  logic                                              push;
  logic [NUM_PORTS-1:0]                              taken;
  logic [NUM_PORTS-1:0]                              remaining;
  logic                                              pop;
  logic [NUM_PORTS-1:0]                              next_mask;
  logic                                              upper_request;
  logic                                              lower_request;

  assign push = ret_valid && !reset;

  // Entries
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_entry
    logic write;
    logic gated_clk;
    logic [NUM_PORTS-1:0] mask_q;
    logic [NUM_PORTS-1:0][TAG_W-1:0] tag_q;
    logic [PAGE_W-1:0] page_q;
    logic [SLOT_BITS-1:0] data_q;

    assign write = push && write_pointer_q == POINTER_W'(i);

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      mask_q <= ret_mask;
      tag_q <= ret_tag;
      page_q <= ret_page;
      data_q <= ret_data;
    end

    assign entry_mask[i] = mask_q;
    assign entry_tag[i] = tag_q;
    assign entry_page[i] = page_q;
    assign entry_data[i] = data_q;
  end

  // This bank's column of each port's round-robin grant
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      upper_request = 1'b0;
      lower_request = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (head_request_all[b][p] && after_last[p][b]) begin
          upper_request = 1'b1;
        end
      end
      for (int j = 0; j < BANK; j++) begin
        if (head_request_all[j][p] && (after_last[p][j] || !after_last[p][BANK])) begin
          lower_request = 1'b1;
        end
      end
      taken[p] = head_request_q[p] && !lower_request && (after_last[p][BANK] || !upper_request);
    end
  end

  // Pop once every port of the mask has taken the head
  assign remaining = head_request_q & ~taken;
  assign pop = head_request_q != '0 && remaining == '0;
  assign next_pointer = read_pointer_q + POINTER_W'(1);
  assign next_mask = entry_mask[next_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_request_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer_q <= next_pointer;
      end
      if (push && !pop) begin
        count_q <= count_q + COUNT_W'(1);
      end else if (pop && !push) begin
        count_q <= count_q - COUNT_W'(1);
      end
      if (!pop && head_request_q != '0) begin
        head_request_q <= remaining;
      end else if (pop && count_q > COUNT_W'(1)) begin
        head_request_q <= next_mask;
      end else if (push) begin
        head_request_q <= ret_mask;
      end else begin
        head_request_q <= '0;
      end
      credit_q <= pop;
    end
  end

  assign head_request = head_request_q;
  assign ret_credit = credit_q;
  assign head_tag = entry_tag[read_pointer_q];
  assign head_page = entry_page[read_pointer_q];
  assign head_data = entry_data[read_pointer_q];

endmodule
