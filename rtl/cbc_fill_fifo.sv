// Six-entry fill FIFO written straight from the fill pins
//
// Every transfer on the fill interface, beat or configuration packet, enters
// in order. fill_ready is registered from the occupancy after this cycle's
// push and pop, so a transfer accepted while it is high always has an entry.
module cbc_fill_fifo
  import cbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset,
  input  logic                   scan_en,

  // Fill pins
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic                   fill_config,
  input  logic [FILL_ID_W-1:0]   fill_id,
  input  logic [BEAT_BITS-1:0]   fill_data,

  // Head
  output logic                   head_valid,
  output logic                   head_config,
  output logic [FILL_ID_W-1:0]   head_id,
  output logic [BEAT_BITS-1:0]   head_data,
  input  logic                   pop
);

  localparam int POINTER_W = $clog2(FILL_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FILL_FIFO_DEPTH + 1);

  logic [FILL_FIFO_DEPTH-1:0]                  entry_config;
  logic [FILL_FIFO_DEPTH-1:0][FILL_ID_W-1:0]   entry_id;
  logic [FILL_FIFO_DEPTH-1:0][BEAT_BITS-1:0]   entry_data;
  logic [POINTER_W-1:0]                        write_pointer_q;
  logic [POINTER_W-1:0]                        read_pointer_q;
  logic [COUNT_W-1:0]                          count_q;
  logic [COUNT_W-1:0]                          count_kept;
  logic                                        ready_q;
  logic                                        push;
  logic                                        ready_if_push;
  logic                                        ready_if_idle;

  assign push = fill_valid && ready_q;

  // Entries, each under its own clock gate
  for (genvar i = 0; i < FILL_FIFO_DEPTH; i++) begin : gen_entry
    logic write;
    logic gated_clk;
    logic config_q;
    logic [FILL_ID_W-1:0] id_q;
    logic [BEAT_BITS-1:0] data_q;

    assign write = push && write_pointer_q == POINTER_W'(i);

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      config_q <= fill_config;
      id_q <= fill_id;
      data_q <= fill_data;
    end

    assign entry_config[i] = config_q;
    assign entry_id[i] = id_q;
    assign entry_data[i] = data_q;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(FILL_FIFO_DEPTH - 1)) ? '0 : write_pointer_q + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(FILL_FIFO_DEPTH - 1)) ? '0 : read_pointer_q + POINTER_W'(1);
      end
      count_q <= push ? count_kept + COUNT_W'(1) : count_kept;
    end
  end

  // Ready from the occupancy; fill_valid arrives late, so it only selects
  assign count_kept = pop ? count_q - COUNT_W'(1) : count_q;
  assign ready_if_push = count_kept < COUNT_W'(FILL_FIFO_DEPTH - 1);
  assign ready_if_idle = count_kept < COUNT_W'(FILL_FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= push ? ready_if_push : ready_if_idle;
    end
  end

  assign fill_ready = ready_q;

  // Head
  assign head_valid = count_q != '0;

  always_comb begin
    head_config = entry_config[0];
    head_id = entry_id[0];
    head_data = entry_data[0];
    for (int i = 1; i < FILL_FIFO_DEPTH; i++) begin
      if (read_pointer_q == POINTER_W'(i)) begin
        head_config = entry_config[i];
        head_id = entry_id[i];
        head_data = entry_data[i];
      end
    end
  end

endmodule
