// Same-slot arbiter of a bank. It picks one queue head per cycle in
// round-robin order of ports, starting after the port that won last, and
// serves every port whose head holds the same index, so one SRAM read answers
// them all. Nothing issues while the return queue could not absorb the read.
module cbc_slot_arbiter
  import cbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              issue_allowed,
  input  logic [NUM_PORTS-1:0]              head_valid,
  input  logic [NUM_PORTS-1:0][INDEX_W-1:0] head_index,
  output logic                              issue,
  output logic [INDEX_W-1:0]                issue_index,
  output logic [NUM_PORTS-1:0]              served
);

  logic [NUM_PORTS-1:0] first_port;
  logic [NUM_PORTS-1:0] grant;
  logic                 none_before;

  // Round-robin grant
  always_comb begin
    grant = '0;
    for (int start = 0; start < NUM_PORTS; start++) begin
      none_before = first_port[start];
      for (int step = 0; step < NUM_PORTS; step++) begin
        grant[(start + step) % NUM_PORTS] = grant[(start + step) % NUM_PORTS] | (none_before & head_valid[(start + step) % NUM_PORTS]);
        none_before = none_before & ~head_valid[(start + step) % NUM_PORTS];
      end
    end
  end

  assign issue = issue_allowed & (|head_valid);

  // Winning index
  always_comb begin
    issue_index = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      issue_index = issue_index | (head_index[p] & {INDEX_W{grant[p]}});
    end
  end

  // Merge of equal heads
  // Heads are compared in pairs beside the grant rather than with the
  // winning index, which keeps the compare off the end of the C4 path.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_served
    logic [NUM_PORTS-1:0] same_as_winner;

    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_pair
      if (q == p) begin : g_self
        assign same_as_winner[q] = grant[q];
      end else begin : g_other
        assign same_as_winner[q] = grant[q] & (head_index[p] == head_index[q]);
      end
    end

    assign served[p] = issue & head_valid[p] & (|same_as_winner);
  end

  // Next first port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port <= NUM_PORTS'(1);
    end else if (issue) begin
      first_port <= {grant[NUM_PORTS-2:0], grant[NUM_PORTS-1]};
    end
  end

endmodule
