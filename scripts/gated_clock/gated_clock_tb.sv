// Gated SRAM clocks of cbc_bank under random and directed traffic at its ports
`timescale 1ns/1ps

module gated_clock_tb;
  import cbc_pkg::*;

  localparam int SUB_BIT = INDEX_W - PAGE_W;
  localparam int MAX_ERRORS = 10;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic [1:0]                   scan_out;
  logic [NUM_PORTS-1:0]         req_valid = '0;
  logic [NUM_PORTS*INDEX_W-1:0] req_index = '0;
  logic [NUM_PORTS*TAG_W-1:0]   req_tag = '0;
  logic [NUM_PORTS-1:0]         req_credit;
  logic                         fill_valid = 1'b0;
  logic [INDEX_W-1:0]           fill_index = '0;
  logic [SLOT_BITS-1:0]         fill_data = '0;
  logic [1:0]                   fill_credit;
  logic                         ret_valid;
  logic [NUM_PORTS-1:0]         ret_mask;
  logic [NUM_PORTS*TAG_W-1:0]   ret_tag;
  logic [PAGE_W-1:0]            ret_page;
  logic [SLOT_BITS-1:0]         ret_data;
  logic                         ret_credit = 1'b0;

  cbc_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .req_tag     (req_tag),
    .req_credit  (req_credit),
    .fill_valid  (fill_valid),
    .fill_index  (fill_index),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .ret_valid   (ret_valid),
    .ret_mask    (ret_mask),
    .ret_tag     (ret_tag),
    .ret_page    (ret_page),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit)
  );

  always #0.5 clk = ~clk;

  // What names each sub-bank, from the design's state
  // A queue's head is its oldest entry, or the arriving request while it is
  // empty; the arriving request counts in either case.
  logic [1:0]           names;
  logic [1:0]           access;
  logic [1:0]           queue_names;
  logic [1:0]           arrival_names;
  logic [1:0]           fill_names;
  logic [1:0]           pending_names;
  logic [NUM_PORTS-1:0] queue_held;
  logic [NUM_PORTS-1:0] queue_head_sub;
  logic [NUM_PORTS-1:0] arrival_sub;
  logic [NUM_PORTS-1:0] bypass;
  logic [PWB_DEPTH-1:0] entry_valid;
  logic [PWB_DEPTH-1:0] entry_sub;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [REQ_QUEUE_DEPTH-1:0] head_sub;

    for (genvar e = 0; e < REQ_QUEUE_DEPTH; e++) begin : g_entry
      assign head_sub[e] = dut.g_port[p].u_queue.read_pointer[e] & dut.g_port[p].u_queue.g_entry[e].index_q[SUB_BIT];
    end

    assign queue_held[p] = ~dut.g_port[p].u_queue.empty;
    assign queue_head_sub[p] = |head_sub;
    assign arrival_sub[p] = dut.arrive_index[INDEX_W*p + SUB_BIT];
    assign bypass[p] = dut.g_port[p].u_queue.empty & dut.arrive_valid[p] & dut.served[p];
  end

  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_entry
    assign entry_valid[i] = dut.u_pending_write_buffer.valid[i];
    assign entry_sub[i] = dut.u_pending_write_buffer.g_entry[i].index_q[SUB_BIT];
  end

  for (genvar s = 0; s < 2; s++) begin : g_sub_bank
    assign queue_names[s] = |(queue_held & ~(queue_head_sub ^ {NUM_PORTS{1'(s)}}));
    assign arrival_names[s] = |(dut.arrive_valid & ~(arrival_sub ^ {NUM_PORTS{1'(s)}}));
    assign fill_names[s] = dut.fill_arrive_valid & (dut.fill_arrive_index[SUB_BIT] == 1'(s));
    assign pending_names[s] = |(entry_valid & ~(entry_sub ^ {PWB_DEPTH{1'(s)}}));
    assign names[s] = queue_names[s] | arrival_names[s] | fill_names[s] | pending_names[s];
  end

  assign access[0] = dut.u_sram_even.u_macro.ce_in;
  assign access[1] = dut.u_sram_odd.u_macro.ce_in;

  // Edges at each macro's clock pin
  int edges [2];
  initial begin
    edges[0] = 0;
    edges[1] = 0;
  end
  always @(posedge dut.u_sram_even.u_macro.clk) edges[0]++;
  always @(posedge dut.u_sram_odd.u_macro.clk) edges[1]++;

  // Expectation of the next edge, taken just before it
  bit   armed = 1'b0;
  bit   checking = 1'b0;
  bit   expect_shift;
  logic [1:0] expect_access;
  logic [1:0] expect_names;
  int   seen [2];
  int   cycles = 0;
  int   shift_cycles = 0;
  int   errors = 0;
  int   accesses [2];
  int   edge_count [2];
  int   quiet [2];
  int   spare_opens [2];
  int   reads [2];
  int   direct_fills [2];
  int   drains [2];
  int   bypasses = 0;
  int   forwards = 0;

  initial begin
    for (int s = 0; s < 2; s++) begin
      seen[s] = 0;
      accesses[s] = 0;
      edge_count[s] = 0;
      quiet[s] = 0;
      spare_opens[s] = 0;
      reads[s] = 0;
      direct_fills[s] = 0;
      drains[s] = 0;
    end
  end

  function automatic string sub_name(int s);
    return s == 0 ? "even" : "odd";
  endfunction

  task automatic report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycles, text);
    end
  endtask

  always @(posedge clk) begin
    checking <= armed;
    expect_shift <= scan_en;
    expect_access <= access;
    expect_names <= names;
    if (armed && !scan_en) begin
      for (int s = 0; s < 2; s++) begin
        reads[s] += int'(dut.read_sub_bank[s]);
        drains[s] += int'(dut.u_pending_write_buffer.drain[s]);
        direct_fills[s] += int'(dut.write_enable[s] & ~dut.u_pending_write_buffer.drain[s]);
      end
      bypasses += $countones(bypass);
      forwards += int'(dut.forward_hit);
    end
    // State is defined from the first edge that samples reset on
    if (!dut.reset_n) begin
      armed <= 1'b1;
    end
  end

  // Check of the edge just passed
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      shift_cycles += int'(expect_shift);
      for (int s = 0; s < 2; s++) begin
        int count;
        count = edges[s] - seen[s];
        accesses[s] += int'(expect_access[s]);
        edge_count[s] += count;
        quiet[s] += int'(count == 0);
        spare_opens[s] += int'(count != 0 && !expect_access[s]);
        if (count > 1) begin
          report_error($sformatf("%s macro clock had %0d edges in one cycle", sub_name(s), count));
        end
        if (expect_shift && count == 0) begin
          report_error($sformatf("%s macro clock stopped in shift", sub_name(s)));
        end
        if (expect_access[s] && count == 0) begin
          report_error($sformatf("%s macro accessed with its clock gated", sub_name(s)));
        end
        if (expect_access[s] && !expect_names[s]) begin
          report_error($sformatf("%s macro accessed though nothing names it", sub_name(s)));
        end
        if (!expect_shift && !expect_names[s] && count != 0) begin
          report_error($sformatf("%s macro clocked though nothing names it", sub_name(s)));
        end
        // The plan's table of enable terms: any one opens the gate
        if (!expect_shift && expect_names[s] && count == 0) begin
          report_error($sformatf("%s macro gated though a term of its enable names it", sub_name(s)));
        end
      end
    end
    seen[0] = edges[0];
    seen[1] = edges[1];
  end

  // Traffic
  // A small xorshift generator keeps the runs the same in every simulator.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Knobs of the running phase
  int request_percent;
  int fill_percent;
  int odd_percent;
  int fill_odd_percent;
  int index_pool;
  int credit_delay_min;
  int credit_delay_max;
  bit single_requests;

  // Credits of the top, as the partition's ports define them
  int request_credits [NUM_PORTS];
  int fill_credits;
  int credit_due [$];
  int now = 0;

  task automatic clear_credits();
    for (int p = 0; p < NUM_PORTS; p++) begin
      request_credits[p] = REQ_QUEUE_DEPTH;
    end
    fill_credits = PWB_DEPTH;
    credit_due.delete();
  endtask

  function automatic logic [INDEX_W-1:0] pick_index(int odd);
    logic [INDEX_W-1:0] index;
    index = INDEX_W'(next_random() % index_pool);
    index[SUB_BIT] = 1'(odd);
    return index;
  endfunction

  // Inputs change at the falling edge, away from the gates' latches
  always @(negedge clk) begin
    now++;
    req_valid <= '0;
    fill_valid <= 1'b0;
    ret_credit <= 1'b0;
    if (rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request_credits[p] += int'(req_credit[p]);
      end
      fill_credits += $countones(fill_credit);
      if (ret_valid) begin
        int delay;
        delay = credit_delay_min + int'(next_random() % (credit_delay_max - credit_delay_min + 1));
        credit_due.push_back(now + delay);
      end
      if (credit_due.size() != 0 && credit_due[0] <= now) begin
        ret_credit <= 1'b1;
        void'(credit_due.pop_front());
      end
      if (!scan_en) begin
        bit sent;
        sent = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (request_credits[p] > 0 && !(single_requests && sent) && chance(request_percent)) begin
            req_valid[p] <= 1'b1;
            req_index[INDEX_W*p +: INDEX_W] <= pick_index(int'(chance(odd_percent)));
            req_tag[TAG_W*p +: TAG_W] <= TAG_W'(next_random());
            request_credits[p]--;
            sent = 1'b1;
          end
        end
        if (fill_credits > 0 && chance(fill_percent)) begin
          fill_valid <= 1'b1;
          fill_index <= pick_index(int'(chance(fill_odd_percent)));
          fill_data <= {4{next_random()}};
          fill_credits--;
        end
      end
    end
  end

  task automatic phase(int length, int requests, int odd, int fills, int fill_odd, int pool, int delay_min,
                       int delay_max, bit single);
    request_percent = requests;
    odd_percent = odd;
    fill_percent = fills;
    fill_odd_percent = fill_odd;
    index_pool = pool;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    single_requests = single;
    repeat (length) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    clear_credits();
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int failed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h1234_5678 ^ (32'h9E37_79B9 * 32'(seed + 1));
    end
    clear_credits();
    phase(0, 0, 50, 0, 50, 512, 1, 4, 1'b0);
    apply_reset(4);

    // Lone requests into empty queues (bypass), then idle
    phase(300, 6, 50, 0, 50, 512, 1, 4, 1'b1);
    phase(60, 0, 50, 0, 50, 512, 1, 4, 1'b0);

    // Fills alone, written straight into both sub-banks
    phase(200, 0, 50, 40, 50, 512, 1, 4, 1'b0);
    phase(40, 0, 50, 0, 50, 512, 1, 4, 1'b0);

    // Every port, both sub-banks, fills beside them, few slots so that heads merge
    phase(1200, 45, 50, 30, 50, 24, 1, 6, 1'b0);

    // Reads hold the even sub-bank while its fills wait in the buffer, then drain
    phase(400, 90, 0, 60, 0, 16, 1, 3, 1'b0);
    phase(80, 0, 50, 0, 50, 16, 1, 3, 1'b0);
    phase(400, 90, 100, 60, 100, 16, 1, 3, 1'b0);
    phase(80, 0, 50, 0, 50, 16, 1, 3, 1'b0);

    // Reads of slots that wait in the buffer
    phase(400, 50, 50, 50, 50, 12, 1, 3, 1'b0);

    // Return credits held back, so the arbiter stalls with heads waiting
    phase(500, 60, 50, 20, 50, 64, 20, 60, 1'b0);
    phase(150, 0, 50, 0, 50, 64, 1, 4, 1'b0);

    // Bursts between idle stretches
    for (int burst = 0; burst < 6; burst++) begin
      phase(30, 70, 50, 30, 50, 64, 1, 8, 1'b0);
      phase(50 + burst * 20, 0, 50, 0, 50, 64, 1, 8, 1'b0);
    end

    // Shift with every gate forced open, then a reset and traffic again
    @(negedge clk);
    scan_en = 1'b1;
    repeat (50) @(negedge clk);
    scan_en = 1'b0;
    apply_reset(3);
    phase(400, 40, 50, 30, 50, 32, 1, 6, 1'b0);
    phase(40, 0, 50, 0, 50, 32, 1, 6, 1'b0);

    // Every kind of access must have been seen, or the check has judged nothing
    failed = errors;
    for (int s = 0; s < 2; s++) begin
      if (reads[s] == 0 || direct_fills[s] == 0 || drains[s] == 0 || quiet[s] == 0) begin
        $display("ERROR %s macro: %0d reads, %0d direct fills, %0d drains, %0d gated cycles; each must be seen",
                 sub_name(s), reads[s], direct_fills[s], drains[s], quiet[s]);
        failed++;
      end
    end
    if (bypasses == 0 || forwards == 0 || shift_cycles == 0) begin
      $display("ERROR %0d bypasses, %0d forwarded reads, %0d shift cycles; each must be seen", bypasses, forwards,
               shift_cycles);
      failed++;
    end

    for (int s = 0; s < 2; s++) begin
      $display("%s macro: %0d reads (%0d bypassed in all), %0d direct fills, %0d drains, %0d open cycles without an access",
               sub_name(s), reads[s], bypasses, direct_fills[s], drains[s], spare_opens[s]);
    end
    $display("GATED CLOCK %s: %0d cycles (%0d in shift), even %0d accesses %0d edges %0d cycles without an edge, odd %0d accesses %0d edges %0d cycles without an edge, %0d errors",
             failed == 0 ? "PASS" : "FAIL", cycles, shift_cycles, accesses[0], edge_count[0], quiet[0], accesses[1],
             edge_count[1], quiet[1], errors);
    if (failed != 0) begin
      $fatal(1, "gated clock check failed");
    end
    $finish;
  end

endmodule
