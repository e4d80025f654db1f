// Integrated clock gate; scan_en opens it during shift
module cbc_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Cell by drive strength
  // The x4 is the LVT cell: into an SRAM's 25 fF clock pin the RVT x4 gives
  // about 61 ps of slew at TT, over the 60 ps clock-pin limit.
  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
