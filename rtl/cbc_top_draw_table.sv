// Per-tag draw status, done pulses and the pages that a draw-end releases
//
// A draw is active from its start until every beat of its marked ranges has
// been dispatched to the banks and the streamer has left it; req_draw_done
// then pulses once. A draw-end marks the pages of its tag's last draw as ending
// and clears that draw's mask, so a duplicate draw-end marks nothing. A
// draw-end whose tag's draw is still active is dropped and marks no page.
module cbc_top_draw_table
  import cbc_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              reset,

  input  logic                                              start_valid,
  input  logic [DRAW_W-1:0]                                 start_draw,
  input  logic [NUM_RANGES-1:0]                             start_mask,
  input  logic                                              stream_busy,
  input  logic [DRAW_W-1:0]                                 stream_draw,

  input  logic [NUM_TAGS-1:0][NUM_RANGES-1:0][PAGE_W-1:0]   rename_entries,
  input  logic [NUM_PAGES-1:0]                              page_complete,

  input  logic                                              end_valid,
  input  logic [DRAW_W-1:0]                                 end_draw,
  output logic [NUM_PAGES-1:0]                              end_pages,

  output logic [NUM_TAGS-1:0]                               req_draw_done
);

  logic [NUM_TAGS-1:0]                  active_q;
  logic [NUM_TAGS-1:0][NUM_RANGES-1:0]  mask_q;
  logic [NUM_TAGS-1:0]                  done_q;
  logic [NUM_TAGS-1:0]                  finish;
  logic [NUM_TAGS-1:0]                  clear;
  logic                                 end_marking;

  // Completion
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      finish[t] = active_q[t] && !(stream_busy && stream_draw == DRAW_W'(t));
      for (int r = 0; r < NUM_RANGES; r++) begin
        if (mask_q[t][r] && !page_complete[rename_entries[t][r]]) begin
          finish[t] = 1'b0;
        end
      end
    end
  end

  // Mask clear by a draw-end of an ended draw. A start of the same tag in the
  // same cycle keeps its new mask.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      clear[t] = end_valid && end_draw == DRAW_W'(t) && !active_q[t]
                 && !(start_valid && start_draw == DRAW_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= '0;
      mask_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (start_valid && start_draw == DRAW_W'(t)) begin
          active_q[t] <= 1'b1;
          mask_q[t] <= start_mask;
        end else if (finish[t]) begin
          active_q[t] <= 1'b0;
        end
        if (clear[t]) begin
          mask_q[t] <= '0;
        end
      end
    end
  end

  // Done pulses stop at the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      done_q <= '0;
    end else begin
      done_q <= finish;
    end
  end

  assign req_draw_done = done_q;

  // Pages of a draw-end, none while its tag's draw is active
  assign end_marking = end_valid && !active_q[end_draw];

  always_comb begin
    end_pages = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      if (end_marking && mask_q[end_draw][r]) begin
        end_pages[rename_entries[end_draw][r]] = 1'b1;
      end
    end
  end

endmodule
