// Four-entry queue of draw-begin packets waiting for the prefetch streamer
module cbc_command_queue
  import cbc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  push,
  input  logic [DRAW_W-1:0]                     push_draw,
  input  logic [NUM_RANGES-1:0]                 push_mask,
  input  logic [NUM_RANGES-1:0][ADDR_W-1:0]     push_base,
  output logic                                  full,

  output logic                                  head_valid,
  output logic [DRAW_W-1:0]                     head_draw,
  output logic [NUM_RANGES-1:0]                 head_mask,
  output logic [NUM_RANGES-1:0][ADDR_W-1:0]     head_base,
  input  logic                                  pop
);

  localparam int POINTER_W = $clog2(CMD_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(CMD_QUEUE_DEPTH + 1);

  logic [CMD_QUEUE_DEPTH-1:0][DRAW_W-1:0]                    entry_draw;
  logic [CMD_QUEUE_DEPTH-1:0][NUM_RANGES-1:0]                entry_mask;
  logic [CMD_QUEUE_DEPTH-1:0][NUM_RANGES-1:0][ADDR_W-1:0]    entry_base;
  logic [POINTER_W-1:0]                                      write_pointer_q;
  logic [POINTER_W-1:0]                                      read_pointer_q;
  logic [COUNT_W-1:0]                                        count_q;

  // Entries
  for (genvar i = 0; i < CMD_QUEUE_DEPTH; i++) begin : gen_entry
    logic write;
    logic gated_clk;
    logic [DRAW_W-1:0] draw_q;
    logic [NUM_RANGES-1:0] mask_q;
    logic [NUM_RANGES-1:0][ADDR_W-1:0] base_q;

    assign write = push && write_pointer_q == POINTER_W'(i);

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      draw_q <= push_draw;
      mask_q <= push_mask;
      base_q <= push_base;
    end

    assign entry_draw[i] = draw_q;
    assign entry_mask[i] = mask_q;
    assign entry_base[i] = base_q;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_W'(1);
      end
      if (push && !pop) begin
        count_q <= count_q + COUNT_W'(1);
      end else if (pop && !push) begin
        count_q <= count_q - COUNT_W'(1);
      end
    end
  end

  assign full = count_q == COUNT_W'(CMD_QUEUE_DEPTH);
  assign head_valid = count_q != '0;
  assign head_draw = entry_draw[read_pointer_q];
  assign head_mask = entry_mask[read_pointer_q];
  assign head_base = entry_base[read_pointer_q];

endmodule
