// Lifetime of the sixteen physical pages
//
// Each page keeps a count of outstanding reads (C2 dispatch up, C8 delivery
// down), a count of outstanding prefetches (issue up, beat dispatch down), a
// count of dispatched beats and an ending flag set by draw-end. An ending page
// returns to the free list once both outstanding counts are zero. Updates are
// registered first, so a read still waiting to be counted holds its page.
module cbc_page_tracker
  import cbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // Reads dispatched at C2 and delivered at C8
  input  logic [NUM_PORTS-1:0]              read_valid,
  input  logic [NUM_PORTS-1:0][PAGE_W-1:0]  read_page,
  input  logic [NUM_PORTS-1:0]              deliver_valid,
  input  logic [NUM_PORTS-1:0][PAGE_W-1:0]  deliver_page,

  // Prefetch issue and beat dispatch
  input  logic                              prefetch_valid,
  input  logic [PAGE_W-1:0]                 prefetch_page,
  input  logic                              dispatch_valid,
  input  logic [PAGE_W-1:0]                 dispatch_page,

  // Draw-end
  input  logic [NUM_PAGES-1:0]              end_pages,

  // Allocation
  input  logic                              allocate_valid,
  input  logic [PAGE_W-1:0]                 allocate_page,
  input  logic                              allocate_prefer_odd,
  output logic [PAGE_W-1:0]                 allocate_choice,
  output logic [PAGE_W:0]                   free_count,

  output logic [NUM_PAGES-1:0]              page_complete,

  // Prefetch counts and the updates not yet counted, for the fill head's stray test
  output logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count,
  output logic                              counting_prefetch_valid,
  output logic [PAGE_W-1:0]                 counting_prefetch_page,
  output logic                              counting_dispatch_valid,
  output logic [PAGE_W-1:0]                 counting_dispatch_page
);

  localparam int READ_COUNT_W = 11;
  localparam int PORT_COUNT_W = $clog2(NUM_PORTS + 1);
  localparam int BEAT_COUNT_W = $clog2(BEATS_PER_RANGE + 1);

  logic [NUM_PORTS-1:0]                        read_valid_q;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]            read_page_q;
  logic                                        prefetch_valid_q;
  logic [PAGE_W-1:0]                           prefetch_page_q;
  logic                                        dispatch_valid_q;
  logic [PAGE_W-1:0]                           dispatch_page_q;

  logic [NUM_PAGES-1:0]                        free_q;
  logic [NUM_PAGES-1:0]                        ending_q;
  logic [NUM_PAGES-1:0][READ_COUNT_W-1:0]      read_count_q;
  logic [NUM_PAGES-1:0][BEAT_COUNT_W-1:0]      prefetch_count_q;
  logic [NUM_PAGES-1:0][BEAT_COUNT_W-1:0]      beat_count_q;

  logic [NUM_PAGES-1:0][READ_COUNT_W-1:0]      read_count_next;
  logic [NUM_PAGES-1:0]                        read_pending;
  // Both port sums stay nets of their own, so that the count's equivalence proof can pair
  // them. Built as one adder tree, bits 1 to 10 of every count are left unproved.
  (* keep *)
  logic [NUM_PAGES-1:0][PORT_COUNT_W-1:0]      reads_counted;
  (* keep *)
  logic [NUM_PAGES-1:0][PORT_COUNT_W-1:0]      reads_delivered;
  logic [NUM_PAGES-1:0]                        release_page;
  logic [NUM_PAGES-1:0]                        allocate_hit;
  logic [NUM_PAGES-1:0]                        preferred;
  logic [NUM_PAGES-1:0]                        candidates;

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= '0;
      prefetch_valid_q <= 1'b0;
      dispatch_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      prefetch_valid_q <= prefetch_valid;
      dispatch_valid_q <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_page_q <= read_page;
    prefetch_page_q <= prefetch_page;
    dispatch_page_q <= dispatch_page;
  end

  // Outstanding reads
  always_comb begin
    for (int g = 0; g < NUM_PAGES; g++) begin
      reads_counted[g] = '0;
      reads_delivered[g] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        reads_counted[g] = reads_counted[g] + PORT_COUNT_W'(read_valid_q[p] && read_page_q[p] == PAGE_W'(g));
        reads_delivered[g] = reads_delivered[g] + PORT_COUNT_W'(deliver_valid[p] && deliver_page[p] == PAGE_W'(g));
      end
      read_pending[g] = reads_counted[g] != '0;
      read_count_next[g] = read_count_q[g] + READ_COUNT_W'(reads_counted[g]) - READ_COUNT_W'(reads_delivered[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count_q <= '0;
    end else begin
      read_count_q <= read_count_next;
    end
  end

  // Release of ending pages
  always_comb begin
    for (int g = 0; g < NUM_PAGES; g++) begin
      allocate_hit[g] = allocate_valid && allocate_page == PAGE_W'(g);
      release_page[g] = ending_q[g]
                        && read_count_q[g] == '0
                        && !read_pending[g]
                        && prefetch_count_q[g] == '0
                        && !(prefetch_valid_q && prefetch_page_q == PAGE_W'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      ending_q <= '0;
    end else begin
      for (int g = 0; g < NUM_PAGES; g++) begin
        if (allocate_hit[g]) begin
          free_q[g] <= 1'b0;
          ending_q[g] <= 1'b0;
        end else if (release_page[g]) begin
          free_q[g] <= 1'b1;
          ending_q[g] <= 1'b0;
        end else if (end_pages[g]) begin
          ending_q[g] <= 1'b1;
        end
      end
    end
  end

  // Prefetch and dispatched-beat counts
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_count_q <= '0;
      beat_count_q <= '0;
    end else begin
      for (int g = 0; g < NUM_PAGES; g++) begin
        if (prefetch_valid_q && prefetch_page_q == PAGE_W'(g)) begin
          if (!(dispatch_valid_q && dispatch_page_q == PAGE_W'(g))) begin
            prefetch_count_q[g] <= prefetch_count_q[g] + BEAT_COUNT_W'(1);
          end
        end else if (dispatch_valid_q && dispatch_page_q == PAGE_W'(g)) begin
          prefetch_count_q[g] <= prefetch_count_q[g] - BEAT_COUNT_W'(1);
        end
        if (allocate_hit[g]) begin
          beat_count_q[g] <= '0;
        end else if (dispatch_valid_q && dispatch_page_q == PAGE_W'(g)) begin
          beat_count_q[g] <= beat_count_q[g] + BEAT_COUNT_W'(1);
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_PAGES; g++) begin
      page_complete[g] = beat_count_q[g] == BEAT_COUNT_W'(BEATS_PER_RANGE);
    end
  end

  assign prefetch_count = prefetch_count_q;
  assign counting_prefetch_valid = prefetch_valid_q;
  assign counting_prefetch_page = prefetch_page_q;
  assign counting_dispatch_valid = dispatch_valid_q;
  assign counting_dispatch_page = dispatch_page_q;

  // Allocation prefers the parity that the previous draw did not use
  always_comb begin
    for (int g = 0; g < NUM_PAGES; g++) begin
      preferred[g] = free_q[g] && (g % 2 == 1) == allocate_prefer_odd;
    end
    candidates = (preferred != '0) ? preferred : free_q;
    allocate_choice = '0;
    for (int g = NUM_PAGES - 1; g >= 0; g--) begin
      if (candidates[g]) begin
        allocate_choice = PAGE_W'(g);
      end
    end
    free_count = '0;
    for (int g = 0; g < NUM_PAGES; g++) begin
      free_count = free_count + (PAGE_W + 1)'(free_q[g]);
    end
  end

endmodule
