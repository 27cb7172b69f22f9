// Scan shift through every chain of a layout's netlist
module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MARGIN = 64;
  localparam int LONGEST = 8192;

  logic              clk_core = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks and scan ports are driven. With scan_en high every scan
  // flop and regional clock gate ignores its functional inputs.
  occlusion_pme dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (1'b1),
    .presetn    (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain list
  int listed [CHAINS];

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int length;
    string clock;

    foreach (listed[index]) begin
      listed[index] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE with the chain list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 4) == "chain") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d", chain, clock, length) != 3 || chain < 0 || chain >= CHAINS
          || length < 1 || length > LONGEST) begin
        $fatal(1, "scan shift: unreadable line in %s: %s", path, line);
      end
      listed[chain] = length;
    end
    $fclose(file);
    foreach (listed[index]) begin
      if (listed[index] == 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", index, path);
      end
    end
  end

  // Shift. Every chain gets its own pseudo-random bit stream, and after edge
  // k scan_out must show the bit given before edge k - length + 1, inverted
  // once for each flop because SDFH has only QN.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (bit_out ? 32'hA3000000 : 32'h0);
    return bit_out;
  endfunction

  // A length fits when every sample from the chain's fill onwards matches.
  // An extra inversion on the way shows as a fit with flip set.
  function automatic bit fits(int chain, int length, int cycles, bit flip);
    for (int edge_index = length; edge_index <= cycles; edge_index++) begin
      if (seen[edge_index][chain] !== (sent[edge_index - length + 1][chain] ^ length[0] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int cycles;
    int failures;
    int found;
    bit inverted;

    #1;
    cycles = 0;
    foreach (listed[index]) begin
      cycles = listed[index] > cycles ? listed[index] : cycles;
    end
    cycles = cycles + MARGIN;
    sent = new[cycles + 1];
    seen = new[cycles + 1];
    foreach (lfsr[index]) begin
      lfsr[index] = 32'h1 + 32'd7919 * index;
    end

    scan_en = 1'b1;
    #5;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[edge_index][chain] = next_bit(chain);
      end
      scan_in = sent[edge_index];
      #2.5;
      clk_core = 1'b1;
      pclk = 1'b1;
      #5;
      clk_core = 1'b0;
      pclk = 1'b0;
      #2.5;
      seen[edge_index] = scan_out;
    end

    // Each chain is judged against its listed length, and the length that
    // the pattern shows is searched for the report.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (fits(chain, listed[chain], cycles, 1'b0)) begin
        $display("chain %2d: %5d flops, %0d bits shifted through", chain, listed[chain],
                 cycles - listed[chain] + 1);
        continue;
      end
      found = 0;
      inverted = 1'b0;
      for (int length = 1; length <= cycles - MARGIN / 2 && found == 0; length++) begin
        if (fits(chain, length, cycles, 1'b0)) begin
          found = length;
        end else if (fits(chain, length, cycles, 1'b1)) begin
          found = length;
          inverted = 1'b1;
        end
      end
      if (found > 0) begin
        $display("chain %2d: listed with %0d flops, the pattern comes out%s after %0d", chain,
                 listed[chain], inverted ? " inverted" : "", found);
      end else begin
        $display("chain %2d: listed with %0d flops, the pattern is lost", chain, listed[chain]);
      end
      failures++;
    end

    if (failures > 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
