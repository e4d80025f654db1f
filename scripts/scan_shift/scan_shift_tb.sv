// Scan shift through every chain of a level's final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected: with scan_en high every flop takes its scan input.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH * 2 + 64];
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];

  // Chain table
  initial begin
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int inverted;
    int found;
    int shifts;
    int failed;
    logic [31:0] lfsr [CHAINS];
    bit listed [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    found = 0;
    for (int c = 0; c < CHAINS; c++) begin
      listed[c] = 1'b0;
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, flops, inverted) != 3 || chain < 0 || chain >= CHAINS
          || flops < 1 || flops > MAX_LENGTH || listed[chain]) begin
        $fatal(1, "SCAN SHIFT FAIL: unparsed line in %s: %s", path, line);
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inversions[chain] = inverted;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: %s lists %0d chains, the netlist has %0d", path, found, CHAINS);
    end

    // Pseudo-random pattern, one LFSR per chain
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'hACE1_2468 ^ (32'h9E37_79B9 * (c + 1));
      shifts = (2 * length[c] + 64 > shifts) ? 2 * length[c] + 64 : shifts;
      errors[c] = 0;
      compared[c] = 0;
      first_error[c] = -1;
    end

    // Shift: scan_out is sampled at the falling edge, before scan_in changes
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < 2 * length[c] + 64) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][cycle - length[c]] ^ inversions[c][0])) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = cycle;
            end
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end

    // Result per chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && compared[c] > length[c]) begin
        $display("chain %0d: length %0d, inversions %0d, %0d bits compared, PASS", c, length[c], inversions[c],
                 compared[c]);
      end else begin
        $display("chain %0d: length %0d, inversions %0d, %0d of %0d bits wrong from cycle %0d, FAIL", c, length[c],
                 inversions[c], errors[c], compared[c], first_error[c]);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
