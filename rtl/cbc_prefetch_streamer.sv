// Prefetch streamer for the draw at the head of the command queue
//
// A draw starts when the streamer is idle and enough pages are free. For each
// marked range in ascending order the streamer takes one free page in a cycle
// of its own, writes the rename table, and then issues the range's 128 beats
// on the prefetch port. The command stays at the queue head until its last
// prefetch is accepted, and supplies the base addresses meanwhile.
module cbc_prefetch_streamer
  import cbc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset,

  // Command queue head
  input  logic                                  command_valid,
  input  logic [DRAW_W-1:0]                     command_draw,
  input  logic [NUM_RANGES-1:0]                 command_mask,
  input  logic [NUM_RANGES-1:0][ADDR_W-1:0]     command_base,
  output logic                                  command_pop,

  // Page allocation and rename write
  input  logic [PAGE_W:0]                       free_count,
  input  logic [PAGE_W-1:0]                     allocate_choice,
  output logic                                  allocate_prefer_odd,
  output logic                                  allocate_valid,
  output logic [DRAW_W-1:0]                     allocate_draw,
  output logic [RANGE_W-1:0]                    allocate_range,
  output logic [PAGE_W-1:0]                     allocate_page,

  // Draw status
  output logic                                  start_valid,
  output logic [DRAW_W-1:0]                     start_draw,
  output logic [NUM_RANGES-1:0]                 start_mask,
  output logic                                  busy,
  output logic [DRAW_W-1:0]                     busy_draw,

  // Prefetches accepted
  output logic                                  issue_valid,
  output logic [PAGE_W-1:0]                     issue_page,

  // Prefetch pins
  output logic                                  pf_valid,
  input  logic                                  pf_ready,
  output logic [ADDR_W-1:0]                     pf_addr,
  output logic [FILL_ID_W-1:0]                  pf_id
);

  logic                        busy_q;
  logic                        allocate_q;
  logic                        finish_q;
  logic [NUM_RANGES-1:0]       remaining_q;
  logic [DRAW_W-1:0]           draw_q;
  logic                        prefer_odd_q;
  logic                        last_odd_q;
  logic                        pf_valid_q;
  logic [ADDR_W-1:0]           pf_addr_q;
  logic [FILL_ID_W-1:0]        pf_id_q;

  logic [PAGE_W:0]             needed;
  logic [RANGE_W-1:0]          range;
  logic                        last_beat;
  logic                        range_done;

  // Start
  always_comb begin
    needed = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      needed = needed + (PAGE_W + 1)'(command_mask[r]);
    end
  end

  assign start_valid = !busy_q && command_valid && free_count >= needed;
  assign start_draw = command_draw;
  assign start_mask = command_mask;

  // Lowest range still to allocate
  always_comb begin
    range = '0;
    for (int r = NUM_RANGES - 1; r >= 0; r--) begin
      if (remaining_q[r]) begin
        range = RANGE_W'(r);
      end
    end
  end

  assign allocate_valid = busy_q && allocate_q;
  assign allocate_draw = draw_q;
  assign allocate_range = range;
  assign allocate_page = allocate_choice;
  assign allocate_prefer_odd = prefer_odd_q;

  // Prefetch handshake
  assign issue_valid = pf_valid_q && pf_ready;
  assign issue_page = pf_id_q[FILL_ID_W-1:BEAT_W];
  assign last_beat = pf_id_q[BEAT_W-1:0] == BEAT_W'(BEATS_PER_RANGE - 1);
  assign range_done = issue_valid && last_beat;

  // The command leaves the queue a cycle after its last prefetch, which keeps
  // the late pf_ready away from the queue pointers
  assign command_pop = (start_valid && command_mask == '0) || finish_q;

  // Draw state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      allocate_q <= 1'b0;
      finish_q <= 1'b0;
      remaining_q <= '0;
      last_odd_q <= 1'b1;
    end else begin
      finish_q <= range_done && remaining_q == '0;
      if (finish_q) begin
        busy_q <= 1'b0;
      end
      if (start_valid && command_mask != '0) begin
        busy_q <= 1'b1;
        allocate_q <= 1'b1;
        remaining_q <= command_mask;
      end
      if (allocate_valid) begin
        allocate_q <= 1'b0;
        remaining_q[range] <= 1'b0;
        last_odd_q <= allocate_choice[0];
      end
      if (range_done && remaining_q != '0) begin
        allocate_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      draw_q <= command_draw;
      prefer_odd_q <= !last_odd_q;
    end
  end

  // Prefetch port registers
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      pf_valid_q <= 1'b0;
    end else if (allocate_valid) begin
      pf_valid_q <= 1'b1;
    end else if (range_done) begin
      pf_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      pf_addr_q <= command_base[range];
      pf_id_q <= {allocate_choice, BEAT_W'(0)};
    end else if (issue_valid) begin
      pf_addr_q <= pf_addr_q + ADDR_W'(1);
      pf_id_q[BEAT_W-1:0] <= pf_id_q[BEAT_W-1:0] + BEAT_W'(1);
    end
  end

  assign busy = busy_q;
  assign busy_draw = draw_q;
  assign pf_valid = pf_valid_q;
  assign pf_addr = pf_addr_q;
  assign pf_id = pf_id_q;

endmodule
