// Fill FIFO head processing and the fill registers beside the partitions
//
// A beat at the head goes to its even and odd bank once both hold a
// pending-write credit, and waits there otherwise, holding everything behind
// it. A draw-begin moves to the command queue and a draw-end marks its pages
// as ending, each in one cycle. fill_credit returns credits, both bits at once.
// A beat whose page has no prefetch outstanding answers nothing: it is popped in
// one cycle and goes nowhere.
module cbc_fill_dispatch
  import cbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // Fill FIFO head
  input  logic                                      head_valid,
  input  logic                                      head_config,
  input  logic [FILL_ID_W-1:0]                      head_id,
  input  logic [BEAT_BITS-1:0]                      head_data,
  output logic                                      pop,

  // Prefetches outstanding per page, from the page tracker's registers
  input  logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count,
  input  logic                                      counting_prefetch_valid,
  input  logic [PAGE_W-1:0]                         counting_prefetch_page,
  input  logic                                      counting_dispatch_valid,
  input  logic [PAGE_W-1:0]                         counting_dispatch_page,

  // Configuration packets
  input  logic                                      command_full,
  output logic                                      command_push,
  output logic [DRAW_W-1:0]                         command_draw,
  output logic [NUM_RANGES-1:0]                     command_mask,
  output logic [NUM_RANGES-1:0][ADDR_W-1:0]         command_base,
  output logic                                      end_valid,
  output logic [DRAW_W-1:0]                         end_draw,

  // Beats leaving for the banks
  output logic                                      dispatch_valid,
  output logic [PAGE_W-1:0]                         dispatch_page,

  // Partition fill pins
  output logic [NUM_BANKS-1:0]                      bank_fill_valid,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]         bank_fill_index,
  output logic [NUM_BANKS-1:0][SLOT_BITS-1:0]       bank_fill_data,
  input  logic [NUM_BANKS-1:0][1:0]                 bank_fill_credit
);

  localparam int CREDIT_W = $clog2(PWB_DEPTH + 1);
  localparam int PAIRS = NUM_BANKS / 2;
  localparam int OUTSTANDING_W = $clog2(BEATS_PER_RANGE + 1) + 1;

  logic                                   is_beat;
  logic                                   is_stray;
  logic [NUM_PAGES-1:0]                   page_open;
  (* keep *)
  logic                                   head_open;
  logic                                   is_begin;
  logic                                   is_end;
  logic [1:0]                             pair;
  logic [PAGE_W-1:0]                      page;
  logic [BEAT_W-1:0]                      beat;
  logic                                   credits_held;
  logic [NUM_BANKS-1:0][1:0]              returned_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]     credit_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]     credit_next;
  logic [NUM_BANKS-1:0]                   take;
  logic [NUM_BANKS-1:0]                   load;

  // Head decode
  assign page = head_id[FILL_ID_W-1:BEAT_W];
  assign beat = head_id[BEAT_W-1:0];
  assign pair = beat[1:0];
  assign is_beat = head_valid && !head_config;
  assign is_begin = head_valid && head_config && head_data[CFG_KIND_BIT] == CFG_DRAW_BEGIN;
  assign is_end = head_valid && head_config && head_data[CFG_KIND_BIT] == CFG_DRAW_END;

  always_comb begin
    credits_held = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      if (pair == 2'(k) && credit_q[2 * k] != '0 && credit_q[2 * k + 1] != '0) begin
        credits_held = 1'b1;
      end
    end
  end

  // The tracker counts a prefetch or a dispatched beat one cycle late, so both
  // waiting updates join the count. A copy of a page's last beat right behind it
  // then finds nothing outstanding, and a beat answering the prefetch of the
  // cycle before always finds it.
  always_comb begin
    for (int g = 0; g < NUM_PAGES; g++) begin
      page_open[g] = OUTSTANDING_W'(prefetch_count[g])
                     + OUTSTANDING_W'(counting_prefetch_valid && counting_prefetch_page == PAGE_W'(g))
                     > OUTSTANDING_W'(counting_dispatch_valid && counting_dispatch_page == PAGE_W'(g));
    end
  end

  // Synthesis keeps head_open as a net: the test arrives late, so the layout
  // applies it beside each register that it reaches, off the dispatch path.
  assign head_open = page_open[page];

  assign is_stray = is_beat && !head_open;
  assign dispatch_valid = is_beat && head_open && credits_held;
  assign dispatch_page = page;
  assign command_push = is_begin && !command_full;
  assign end_valid = is_end;
  assign pop = dispatch_valid || is_stray || command_push || end_valid;

  // Configuration fields
  assign command_draw = head_data[CFG_TAG_LSB +: DRAW_W];
  assign end_draw = head_data[CFG_TAG_LSB +: DRAW_W];
  assign command_mask = head_data[CFG_MASK_LSB +: NUM_RANGES];

  always_comb begin
    for (int r = 0; r < NUM_RANGES; r++) begin
      command_base[r] = head_data[CFG_BASE_LSB + CFG_BASE_STRIDE * r +: ADDR_W];
    end
  end

  // Pending-write credits per bank
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_q <= '0;
    end else begin
      returned_q <= bank_fill_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      take[b] = dispatch_valid && pair == 2'(b / 2);
      load[b] = is_beat && credits_held && pair == 2'(b / 2);
      credit_next[b] = credit_q[b] + CREDIT_W'(returned_q[b][0]) + CREDIT_W'(returned_q[b][1]);
      if (take[b]) begin
        credit_next[b] = credit_next[b] - CREDIT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= {NUM_BANKS{CREDIT_W'(PWB_DEPTH)}};
    end else begin
      credit_q <= credit_next;
    end
  end

  // Fill registers beside each partition; even banks take lane 0
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic gated_clk;
    logic valid_q;
    logic [INDEX_W-1:0] index_q;
    logic [SLOT_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= take[b];
      end
    end

    // The index and data registers load any beat that holds its credits, so the
    // late stray test reaches only valid_q. A stray beat leaves valid_q low.
    cbc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      index_q <= {page, beat[BEAT_W-1:2]};
      data_q <= head_data[(b % 2) * SLOT_BITS +: SLOT_BITS];
    end

    assign bank_fill_valid[b] = valid_q;
    assign bank_fill_index[b] = index_q;
    assign bank_fill_data[b] = data_q;
  end

endmodule
