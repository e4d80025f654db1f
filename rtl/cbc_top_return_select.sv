// Return output registers of one port (C8), fed by the port's 8:1 select
module cbc_top_return_select
  import cbc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic [NUM_BANKS-1:0]                    request,
  input  logic [NUM_BANKS-1:0]                    grant,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0]         head_tag,
  input  logic [NUM_BANKS-1:0][PAGE_W-1:0]        head_page,
  input  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]     head_data,

  output logic                                    ret_valid,
  output logic [TAG_W-1:0]                        ret_tag,
  output logic [SLOT_BITS-1:0]                    ret_data,
  output logic [PAGE_W-1:0]                       ret_page
);

  logic                  selected;
  logic [TAG_W-1:0]      tag;
  logic [PAGE_W-1:0]     page;
  logic [SLOT_BITS-1:0]  data;
  logic                  valid_q;
  logic                  gated_clk;

  // One-hot select
  always_comb begin
    tag = '0;
    page = '0;
    data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      tag = tag | ({TAG_W{grant[b]}} & head_tag[b]);
      page = page | ({PAGE_W{grant[b]}} & head_page[b]);
      data = data | ({SLOT_BITS{grant[b]}} & head_data[b]);
    end
  end

  // A port with any request is always granted one, so no grant is needed here
  assign selected = request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= selected;
    end
  end

  cbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ret_tag <= tag;
    ret_page <= page;
    ret_data <= data;
  end

  assign ret_valid = valid_q;

endmodule
