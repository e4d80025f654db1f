// Reset stretching for the top and the partitions
//
// The top's internal reset is held from the first edge that samples rst_n low
// until TOP_RELEASE edges after rst_n is sampled high again, however short the
// pulse. The partitions' copy is released earlier, so that their own reset
// stage has acted and their outputs are idle before the top leaves reset.
module cbc_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic partition_rst_n
);

  localparam int PARTITION_RELEASE = 4;
  localparam int TOP_RELEASE = 12;
  localparam int COUNT_W = $clog2(TOP_RELEASE + 1);

  logic [COUNT_W-1:0] release_count_q;
  logic               reset_q;
  logic               partition_rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count_q <= '0;
      reset_q <= 1'b1;
      partition_rst_n_q <= 1'b0;
    end else begin
      if (reset_q) begin
        release_count_q <= release_count_q + COUNT_W'(1);
      end
      if (release_count_q == COUNT_W'(TOP_RELEASE - 1)) begin
        reset_q <= 1'b0;
      end
      if (release_count_q == COUNT_W'(PARTITION_RELEASE - 1)) begin
        partition_rst_n_q <= 1'b1;
      end
    end
  end

  assign reset = reset_q;
  assign partition_rst_n = partition_rst_n_q;

endmodule
