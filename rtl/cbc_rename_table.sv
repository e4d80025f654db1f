// Rename table from {draw tag, range} to physical page
module cbc_rename_table
  import cbc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   write_valid,
  input  logic [DRAW_W-1:0]                      write_draw,
  input  logic [RANGE_W-1:0]                     write_range,
  input  logic [PAGE_W-1:0]                      write_page,
  input  logic [NUM_PORTS-1:0][DRAW_W-1:0]       read_draw,
  input  logic [NUM_PORTS-1:0][RANGE_W-1:0]      read_range,
  output logic [NUM_PORTS-1:0][PAGE_W-1:0]       read_page,
  output logic [NUM_TAGS-1:0][NUM_RANGES-1:0][PAGE_W-1:0] entries
);

  logic [NUM_TAGS-1:0][NUM_RANGES-1:0][PAGE_W-1:0] page_q;

  // Written once per range at allocation, read only after the draw's done pulse
  always_ff @(posedge clk) begin
    if (write_valid) begin
      page_q[write_draw][write_range] <= write_page;
    end
  end

  // Lookup for each port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_page[p] = page_q[read_draw[p]][read_range[p]];
    end
  end

  assign entries = page_q;

endmodule
