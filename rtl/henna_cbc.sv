// Henna-CBC constant-buffer cache: crossbar top around eight bank partitions
//
// Requests are registered at the pins (C1), renamed to a page and sent to the
// bank of slot[2:0] (C2). Each bank's returns wait in a skid beside it (C7)
// until every port in the entry's mask has taken it through its round-robin
// select into the return output registers (C8). Fill beats and configuration
// packets pass in order through the fill FIFO, and the prefetch streamer
// requests the ranges of each draw from L1.
module henna_cbc
  import cbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Request
  input  logic [NUM_PORTS-1:0]              req_valid,
  output logic [NUM_PORTS-1:0]              req_ready,
  input  logic [NUM_PORTS*DRAW_W-1:0]       req_draw,
  input  logic [NUM_PORTS*RANGE_W-1:0]      req_range,
  input  logic [NUM_PORTS*SLOT_W-1:0]       req_slot,
  input  logic [NUM_PORTS*TAG_W-1:0]        req_tag,
  output logic [NUM_TAGS-1:0]               req_draw_done,

  // Return
  output logic [NUM_PORTS-1:0]              ret_valid,
  output logic [NUM_PORTS*SLOT_BITS-1:0]    ret_data,
  output logic [NUM_PORTS*TAG_W-1:0]        ret_tag,

  // Fill
  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic                              fill_config,
  input  logic [FILL_ID_W-1:0]              fill_id,
  input  logic [BEAT_BITS-1:0]              fill_data,

  // Prefetch
  output logic                              pf_valid,
  input  logic                              pf_ready,
  output logic [ADDR_W-1:0]                 pf_addr,
  output logic [FILL_ID_W-1:0]              pf_id,

  // Scan
  input  logic                              scan_en,
  input  logic [2*NUM_BANKS-1:0]            scan_in,
  output logic [2*NUM_BANKS-1:0]            scan_out
);

  // Reset
  logic                                               reset;
  logic                                               partition_rst_n;

  // Request path
  logic [NUM_PORTS-1:0][DRAW_W-1:0]                   lookup_draw;
  logic [NUM_PORTS-1:0][RANGE_W-1:0]                  lookup_range;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]                   lookup_page;
  logic [NUM_PORTS-1:0]                               dispatch_valid;
  logic [NUM_PORTS-1:0][2:0]                          dispatch_bank;
  logic [NUM_TAGS-1:0][NUM_RANGES-1:0][PAGE_W-1:0]    rename_entries;

  // Partition pins
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                bank_req_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][INDEX_W-1:0]   bank_req_index;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][TAG_W-1:0]     bank_req_tag;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                bank_req_credit;
  logic [NUM_BANKS-1:0]                               bank_fill_valid;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]                  bank_fill_index;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]                bank_fill_data;
  logic [NUM_BANKS-1:0][1:0]                          bank_fill_credit;
  logic [NUM_BANKS-1:0]                               bank_ret_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                bank_ret_mask;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][TAG_W-1:0]     bank_ret_tag;
  logic [NUM_BANKS-1:0][PAGE_W-1:0]                   bank_ret_page;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]                bank_ret_data;
  logic [NUM_BANKS-1:0]                               bank_ret_credit;

  // Fill path
  logic                                               fifo_head_valid;
  logic                                               fifo_head_config;
  logic [FILL_ID_W-1:0]                               fifo_head_id;
  logic [BEAT_BITS-1:0]                               fifo_head_data;
  logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count;
  logic                                               counting_prefetch_valid;
  logic [PAGE_W-1:0]                                  counting_prefetch_page;
  logic                                               counting_dispatch_valid;
  logic [PAGE_W-1:0]                                  counting_dispatch_page;
  logic                                               fifo_pop;
  logic                                               command_full;
  logic                                               command_push;
  logic [DRAW_W-1:0]                                  command_push_draw;
  logic [NUM_RANGES-1:0]                              command_push_mask;
  logic [NUM_RANGES-1:0][ADDR_W-1:0]                  command_push_base;
  logic                                               command_valid;
  logic [DRAW_W-1:0]                                  command_draw;
  logic [NUM_RANGES-1:0]                              command_mask;
  logic [NUM_RANGES-1:0][ADDR_W-1:0]                  command_base;
  logic                                               command_pop;
  logic                                               end_valid;
  logic [DRAW_W-1:0]                                  end_draw;
  logic [NUM_PAGES-1:0]                               end_pages;
  logic                                               fill_dispatch_valid;
  logic [PAGE_W-1:0]                                  fill_dispatch_page;

  // Pages and draws
  logic [PAGE_W:0]                                    free_count;
  logic [PAGE_W-1:0]                                  allocate_choice;
  logic                                               allocate_prefer_odd;
  logic                                               allocate_valid;
  logic [DRAW_W-1:0]                                  allocate_draw;
  logic [RANGE_W-1:0]                                 allocate_range;
  logic [PAGE_W-1:0]                                  allocate_page;
  logic [NUM_PAGES-1:0]                               page_complete;
  logic                                               start_valid;
  logic [DRAW_W-1:0]                                  start_draw;
  logic [NUM_RANGES-1:0]                              start_mask;
  logic                                               stream_busy;
  logic [DRAW_W-1:0]                                  stream_draw;
  logic                                               issue_valid;
  logic [PAGE_W-1:0]                                  issue_page;

  // Return path
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                head_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][TAG_W-1:0]     head_tag;
  logic [NUM_BANKS-1:0][PAGE_W-1:0]                   head_page;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]                head_data;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                grant;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                after_last;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]                   delivered_page;

  // Reset
  cbc_reset_control u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .partition_rst_n (partition_rst_n)
  );

  // Request input and distribution
  cbc_top_request u_request (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_draw       (req_draw),
    .req_range      (req_range),
    .req_slot       (req_slot),
    .req_tag        (req_tag),
    .lookup_draw    (lookup_draw),
    .lookup_range   (lookup_range),
    .lookup_page    (lookup_page),
    .dispatch_valid (dispatch_valid),
    .dispatch_bank  (dispatch_bank),
    .bank_req_valid (bank_req_valid),
    .bank_req_index (bank_req_index),
    .bank_req_tag   (bank_req_tag)
  );

  cbc_rename_table u_rename (
    .clk         (clk),
    .write_valid (allocate_valid),
    .write_draw  (allocate_draw),
    .write_range (allocate_range),
    .write_page  (allocate_page),
    .read_draw   (lookup_draw),
    .read_range  (lookup_range),
    .read_page   (lookup_page),
    .entries     (rename_entries)
  );

  cbc_request_credits u_credits (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .dispatch_valid  (dispatch_valid),
    .dispatch_bank   (dispatch_bank),
    .bank_req_credit (bank_req_credit),
    .req_ready       (req_ready)
  );

  // Fill path
  cbc_fill_fifo u_fill_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_config (fill_config),
    .fill_id     (fill_id),
    .fill_data   (fill_data),
    .head_valid  (fifo_head_valid),
    .head_config (fifo_head_config),
    .head_id     (fifo_head_id),
    .head_data   (fifo_head_data),
    .pop         (fifo_pop)
  );

  cbc_fill_dispatch u_fill_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .head_valid       (fifo_head_valid),
    .head_config      (fifo_head_config),
    .head_id          (fifo_head_id),
    .head_data        (fifo_head_data),
    .pop              (fifo_pop),
    .prefetch_count          (prefetch_count),
    .counting_prefetch_valid (counting_prefetch_valid),
    .counting_prefetch_page  (counting_prefetch_page),
    .counting_dispatch_valid (counting_dispatch_valid),
    .counting_dispatch_page  (counting_dispatch_page),
    .command_full     (command_full),
    .command_push     (command_push),
    .command_draw     (command_push_draw),
    .command_mask     (command_push_mask),
    .command_base     (command_push_base),
    .end_valid        (end_valid),
    .end_draw         (end_draw),
    .dispatch_valid   (fill_dispatch_valid),
    .dispatch_page    (fill_dispatch_page),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_index  (bank_fill_index),
    .bank_fill_data   (bank_fill_data),
    .bank_fill_credit (bank_fill_credit)
  );

  cbc_command_queue u_command_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (command_push),
    .push_draw  (command_push_draw),
    .push_mask  (command_push_mask),
    .push_base  (command_push_base),
    .full       (command_full),
    .head_valid (command_valid),
    .head_draw  (command_draw),
    .head_mask  (command_mask),
    .head_base  (command_base),
    .pop        (command_pop)
  );

  // Draws, pages and prefetch
  cbc_prefetch_streamer u_streamer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset               (reset),
    .command_valid       (command_valid),
    .command_draw        (command_draw),
    .command_mask        (command_mask),
    .command_base        (command_base),
    .command_pop         (command_pop),
    .free_count          (free_count),
    .allocate_choice     (allocate_choice),
    .allocate_prefer_odd (allocate_prefer_odd),
    .allocate_valid      (allocate_valid),
    .allocate_draw       (allocate_draw),
    .allocate_range      (allocate_range),
    .allocate_page       (allocate_page),
    .start_valid         (start_valid),
    .start_draw          (start_draw),
    .start_mask          (start_mask),
    .busy                (stream_busy),
    .busy_draw           (stream_draw),
    .issue_valid         (issue_valid),
    .issue_page          (issue_page),
    .pf_valid            (pf_valid),
    .pf_ready            (pf_ready),
    .pf_addr             (pf_addr),
    .pf_id               (pf_id)
  );

  cbc_page_tracker u_pages (
    .clk                 (clk),
    .reset               (reset),
    .read_valid          (dispatch_valid),
    .read_page           (lookup_page),
    .deliver_valid       (ret_valid),
    .deliver_page        (delivered_page),
    .prefetch_valid      (issue_valid),
    .prefetch_page       (issue_page),
    .dispatch_valid      (fill_dispatch_valid),
    .dispatch_page       (fill_dispatch_page),
    .end_pages           (end_pages),
    .allocate_valid      (allocate_valid),
    .allocate_page       (allocate_page),
    .allocate_prefer_odd (allocate_prefer_odd),
    .allocate_choice     (allocate_choice),
    .free_count          (free_count),
    .page_complete       (page_complete),
    .prefetch_count          (prefetch_count),
    .counting_prefetch_valid (counting_prefetch_valid),
    .counting_prefetch_page  (counting_prefetch_page),
    .counting_dispatch_valid (counting_dispatch_valid),
    .counting_dispatch_page  (counting_dispatch_page)
  );

  cbc_top_draw_table u_draws (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .start_valid    (start_valid),
    .start_draw     (start_draw),
    .start_mask     (start_mask),
    .stream_busy    (stream_busy),
    .stream_draw    (stream_draw),
    .rename_entries (rename_entries),
    .page_complete  (page_complete),
    .end_valid      (end_valid),
    .end_draw       (end_draw),
    .end_pages      (end_pages),
    .req_draw_done  (req_draw_done)
  );

  // Return skids beside the partitions
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_skid
    cbc_return_skid #(
      .BANK (b)
    ) u_skid (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .ret_valid        (bank_ret_valid[b]),
      .ret_mask         (bank_ret_mask[b]),
      .ret_tag          (bank_ret_tag[b]),
      .ret_page         (bank_ret_page[b]),
      .ret_data         (bank_ret_data[b]),
      .ret_credit       (bank_ret_credit[b]),
      .head_request_all (head_request),
      .after_last       (after_last),
      .head_request     (head_request[b]),
      .head_tag         (head_tag[b]),
      .head_page        (head_page[b]),
      .head_data        (head_data[b])
    );
  end

  cbc_return_arbiter u_return_arbiter (
    .clk          (clk),
    .reset        (reset),
    .head_request (head_request),
    .grant        (grant),
    .after_last   (after_last)
  );

  // Return output registers above each port's pins
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    logic [NUM_BANKS-1:0][TAG_W-1:0] port_tag;
    logic [NUM_BANKS-1:0]            port_request;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_tag[b] = head_tag[b][p];
        port_request[b] = head_request[b][p];
      end
    end

    cbc_top_return_select u_select (
      .clk       (clk),
      .rst_n     (rst_n),
      .reset     (reset),
      .scan_en   (scan_en),
      .request   (port_request),
      .grant     (grant[p]),
      .head_tag  (port_tag),
      .head_page (head_page),
      .head_data (head_data),
      .ret_valid (ret_valid[p]),
      .ret_tag   (ret_tag[TAG_W*p +: TAG_W]),
      .ret_data  (ret_data[SLOT_BITS*p +: SLOT_BITS]),
      .ret_page  (delivered_page[p])
    );
  end

  // Partitions
  cbc_bank u_bank0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .req_valid   (bank_req_valid[0]),
    .req_index   (bank_req_index[0]),
    .req_tag     (bank_req_tag[0]),
    .req_credit  (bank_req_credit[0]),
    .fill_valid  (bank_fill_valid[0]),
    .fill_index  (bank_fill_index[0]),
    .fill_data   (bank_fill_data[0]),
    .fill_credit (bank_fill_credit[0]),
    .ret_valid   (bank_ret_valid[0]),
    .ret_mask    (bank_ret_mask[0]),
    .ret_tag     (bank_ret_tag[0]),
    .ret_page    (bank_ret_page[0]),
    .ret_data    (bank_ret_data[0]),
    .ret_credit  (bank_ret_credit[0])
  );

  cbc_bank u_bank1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .req_valid   (bank_req_valid[1]),
    .req_index   (bank_req_index[1]),
    .req_tag     (bank_req_tag[1]),
    .req_credit  (bank_req_credit[1]),
    .fill_valid  (bank_fill_valid[1]),
    .fill_index  (bank_fill_index[1]),
    .fill_data   (bank_fill_data[1]),
    .fill_credit (bank_fill_credit[1]),
    .ret_valid   (bank_ret_valid[1]),
    .ret_mask    (bank_ret_mask[1]),
    .ret_tag     (bank_ret_tag[1]),
    .ret_page    (bank_ret_page[1]),
    .ret_data    (bank_ret_data[1]),
    .ret_credit  (bank_ret_credit[1])
  );

  cbc_bank u_bank2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .req_valid   (bank_req_valid[2]),
    .req_index   (bank_req_index[2]),
    .req_tag     (bank_req_tag[2]),
    .req_credit  (bank_req_credit[2]),
    .fill_valid  (bank_fill_valid[2]),
    .fill_index  (bank_fill_index[2]),
    .fill_data   (bank_fill_data[2]),
    .fill_credit (bank_fill_credit[2]),
    .ret_valid   (bank_ret_valid[2]),
    .ret_mask    (bank_ret_mask[2]),
    .ret_tag     (bank_ret_tag[2]),
    .ret_page    (bank_ret_page[2]),
    .ret_data    (bank_ret_data[2]),
    .ret_credit  (bank_ret_credit[2])
  );

  cbc_bank u_bank3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .req_valid   (bank_req_valid[3]),
    .req_index   (bank_req_index[3]),
    .req_tag     (bank_req_tag[3]),
    .req_credit  (bank_req_credit[3]),
    .fill_valid  (bank_fill_valid[3]),
    .fill_index  (bank_fill_index[3]),
    .fill_data   (bank_fill_data[3]),
    .fill_credit (bank_fill_credit[3]),
    .ret_valid   (bank_ret_valid[3]),
    .ret_mask    (bank_ret_mask[3]),
    .ret_tag     (bank_ret_tag[3]),
    .ret_page    (bank_ret_page[3]),
    .ret_data    (bank_ret_data[3]),
    .ret_credit  (bank_ret_credit[3])
  );

  cbc_bank u_bank4 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .req_valid   (bank_req_valid[4]),
    .req_index   (bank_req_index[4]),
    .req_tag     (bank_req_tag[4]),
    .req_credit  (bank_req_credit[4]),
    .fill_valid  (bank_fill_valid[4]),
    .fill_index  (bank_fill_index[4]),
    .fill_data   (bank_fill_data[4]),
    .fill_credit (bank_fill_credit[4]),
    .ret_valid   (bank_ret_valid[4]),
    .ret_mask    (bank_ret_mask[4]),
    .ret_tag     (bank_ret_tag[4]),
    .ret_page    (bank_ret_page[4]),
    .ret_data    (bank_ret_data[4]),
    .ret_credit  (bank_ret_credit[4])
  );

  cbc_bank u_bank5 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .req_valid   (bank_req_valid[5]),
    .req_index   (bank_req_index[5]),
    .req_tag     (bank_req_tag[5]),
    .req_credit  (bank_req_credit[5]),
    .fill_valid  (bank_fill_valid[5]),
    .fill_index  (bank_fill_index[5]),
    .fill_data   (bank_fill_data[5]),
    .fill_credit (bank_fill_credit[5]),
    .ret_valid   (bank_ret_valid[5]),
    .ret_mask    (bank_ret_mask[5]),
    .ret_tag     (bank_ret_tag[5]),
    .ret_page    (bank_ret_page[5]),
    .ret_data    (bank_ret_data[5]),
    .ret_credit  (bank_ret_credit[5])
  );

  cbc_bank u_bank6 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .req_valid   (bank_req_valid[6]),
    .req_index   (bank_req_index[6]),
    .req_tag     (bank_req_tag[6]),
    .req_credit  (bank_req_credit[6]),
    .fill_valid  (bank_fill_valid[6]),
    .fill_index  (bank_fill_index[6]),
    .fill_data   (bank_fill_data[6]),
    .fill_credit (bank_fill_credit[6]),
    .ret_valid   (bank_ret_valid[6]),
    .ret_mask    (bank_ret_mask[6]),
    .ret_tag     (bank_ret_tag[6]),
    .ret_page    (bank_ret_page[6]),
    .ret_data    (bank_ret_data[6]),
    .ret_credit  (bank_ret_credit[6])
  );

  cbc_bank u_bank7 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .req_valid   (bank_req_valid[7]),
    .req_index   (bank_req_index[7]),
    .req_tag     (bank_req_tag[7]),
    .req_credit  (bank_req_credit[7]),
    .fill_valid  (bank_fill_valid[7]),
    .fill_index  (bank_fill_index[7]),
    .fill_data   (bank_fill_data[7]),
    .fill_credit (bank_fill_credit[7]),
    .ret_valid   (bank_ret_valid[7]),
    .ret_mask    (bank_ret_mask[7]),
    .ret_tag     (bank_ret_tag[7]),
    .ret_page    (bank_ret_page[7]),
    .ret_data    (bank_ret_data[7]),
    .ret_credit  (bank_ret_credit[7])
  );

endmodule
