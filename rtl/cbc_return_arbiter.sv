// Return arbiter: one round-robin choice of bank per port and cycle (C8)
//
// Port p takes at most one skid head whose remaining mask holds p, searching
// from the bank after the one it served last. The pointer is kept as a mask of
// the banks above the last one served, which the skids also read to compute
// their own column of the same grants.
module cbc_return_arbiter
  import cbc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   head_request,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   grant,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   after_last
);

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  after_last_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  after_last_next;
  logic [NUM_BANKS-1:0]                 request;
  logic                                 upper_request;
  logic                                 lower_request;

  // Grants: banks above the last one served first, then from bank 0
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[b] = head_request[b][p];
      end
      upper_request = |(request & after_last_q[p]);
      for (int b = 0; b < NUM_BANKS; b++) begin
        lower_request = 1'b0;
        for (int j = 0; j < b; j++) begin
          if (request[j] && (after_last_q[p][j] || !after_last_q[p][b])) begin
            lower_request = 1'b1;
          end
        end
        grant[p][b] = request[b] && !lower_request && (after_last_q[p][b] || !upper_request);
      end
    end
  end

  // Pointer update
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      after_last_next[p] = after_last_q[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant[p][b]) begin
          for (int k = 0; k < NUM_BANKS; k++) begin
            after_last_next[p][k] = k > b;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last_q <= '0;
    end else begin
      after_last_q <= after_last_next;
    end
  end

  assign after_last = after_last_q;

endmodule
