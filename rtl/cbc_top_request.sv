// Request input registers (C1) and distribution registers to the banks (C2)
//
// C1 captures each port's request at the pins. C2 forms the bank index from
// the renamed page and slot[7:3] and loads the addressed bank's register for
// that port. The request credits let a request into C1 only when its bank can
// take it, so C2 never stalls.
module cbc_top_request
  import cbc_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            reset,
  input  logic                                            scan_en,

  // Request pins
  input  logic [NUM_PORTS-1:0]                            req_valid,
  input  logic [NUM_PORTS-1:0]                            req_ready,
  input  logic [NUM_PORTS-1:0][DRAW_W-1:0]                req_draw,
  input  logic [NUM_PORTS-1:0][RANGE_W-1:0]               req_range,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]                req_slot,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]                 req_tag,

  // Rename lookup
  output logic [NUM_PORTS-1:0][DRAW_W-1:0]                lookup_draw,
  output logic [NUM_PORTS-1:0][RANGE_W-1:0]               lookup_range,
  input  logic [NUM_PORTS-1:0][PAGE_W-1:0]                lookup_page,

  // Requests leaving C1
  output logic [NUM_PORTS-1:0]                            dispatch_valid,
  output logic [NUM_PORTS-1:0][2:0]                       dispatch_bank,

  // Partition request pins
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0]             bank_req_valid,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0][INDEX_W-1:0] bank_req_index,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0][TAG_W-1:0]  bank_req_tag
);

  logic [NUM_PORTS-1:0]               valid_q;
  logic [NUM_PORTS-1:0][DRAW_W-1:0]   draw_q;
  logic [NUM_PORTS-1:0][RANGE_W-1:0]  range_q;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]   slot_q;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    tag_q;
  logic [NUM_PORTS-1:0][INDEX_W-1:0]  index;

  // C1 request input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    draw_q <= req_draw;
    range_q <= req_range;
    slot_q <= req_slot;
    tag_q <= req_tag;
  end

  assign lookup_draw = draw_q;
  assign lookup_range = range_q;
  assign dispatch_valid = valid_q;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      dispatch_bank[p] = slot_q[p][2:0];
      index[p] = {lookup_page[p], slot_q[p][SLOT_W-1:3]};
    end
  end

  // C2 distribution registers, one set beside each partition
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [NUM_PORTS-1:0] hit;
    logic                 load;
    logic                 gated_clk;
    logic [NUM_PORTS-1:0] valid_bank_q;
    logic [NUM_PORTS-1:0][INDEX_W-1:0] index_bank_q;
    logic [NUM_PORTS-1:0][TAG_W-1:0] tag_bank_q;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        hit[p] = valid_q[p] && (slot_q[p][2:0] == 3'(b));
      end
    end

    assign load = |hit;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_bank_q <= '0;
      end else begin
        valid_bank_q <= hit;
      end
    end

    cbc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Ports that miss this bank load don't-care data beside the valid one
    always_ff @(posedge gated_clk) begin
      index_bank_q <= index;
      tag_bank_q <= tag_q;
    end

    assign bank_req_valid[b] = valid_bank_q;
    assign bank_req_index[b] = index_bank_q;
    assign bank_req_tag[b] = tag_bank_q;
  end

endmodule
