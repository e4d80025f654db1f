// Request credits for every (port, bank) pair and the registered req_ready
//
// Each pair starts with one credit per entry of the bank's request queue. C2
// takes one and the bank's req_credit pulse, captured here at the partition
// edge, gives it back a cycle later. A port is ready only while every bank
// holds two credits for it, because one accepted request may still sit in C1.
module cbc_request_credits
  import cbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reset,
  input  logic [NUM_PORTS-1:0]                dispatch_valid,
  input  logic [NUM_PORTS-1:0][2:0]           dispatch_bank,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_req_credit,
  output logic [NUM_PORTS-1:0]                req_ready
);

  localparam int CREDIT_W = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int READY_CREDITS = 2;

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]               returned_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][CREDIT_W-1:0] credit_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [NUM_PORTS-1:0]                              ready_next;
  logic [NUM_PORTS-1:0]                              ready_q;

  // Returned credits, captured beside each partition
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_q <= '0;
    end else begin
      returned_q <= bank_req_credit;
    end
  end

  // Credit counts
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ready_next[p] = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_next[p][b] = credit_q[p][b] + CREDIT_W'(returned_q[b][p]);
        if (dispatch_valid[p] && dispatch_bank[p] == 3'(b)) begin
          credit_next[p][b] = credit_next[p][b] - CREDIT_W'(1);
        end
        if (credit_next[p][b] < CREDIT_W'(READY_CREDITS)) begin
          ready_next[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= {NUM_PORTS * NUM_BANKS{CREDIT_W'(REQ_QUEUE_DEPTH)}};
    end else begin
      credit_q <= credit_next;
    end
  end

  // Ready drops at the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign req_ready = ready_q;

endmodule
