// Scan shift checker
`timescale 1ns/10ps
module tru_scan_check #(
  parameter int PORTS = 1
) (
  output logic             clk,
  output logic             rst_n,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  // The tester changes its inputs 4 ns after a rising edge and reads the
  // outputs 4 ns before the next one, as the scan SDC budgets them.
  localparam real PERIOD = 10.0;
  localparam real INPUT_DELAY = 4.0;
  localparam real OUTPUT_DELAY = 4.0;
  localparam int RESET_CYCLES = 4;

  // Each chain gets 16 toggling bits, its own number and the complement, then
  // eight ones and eight zeros. A chain that is a stage short or long,
  // inverted, or joined to another chain's port then fails.
  localparam int PATTERN_BITS = 48;

  function automatic logic pattern(int chain, int bit_index);
    if (bit_index < 16) begin
      return logic'(bit_index % 2);
    end
    if (bit_index < 24) begin
      return logic'((chain >> (23 - bit_index)) & 1);
    end
    if (bit_index < 32) begin
      return ~logic'((chain >> (31 - bit_index)) & 1);
    end
    return logic'(bit_index < 40);
  endfunction

  // shift clock for every clock pin
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  int length [PORTS];
  int parity [PORTS];
  string domain [PORTS];
  bit list_error [PORTS];
  int checked [PORTS];
  int wrong [PORTS];
  int unknown [PORTS];

  initial begin
    string path;
    string line;
    string clock;
    string flop;
    int file;
    int chain;
    int position;
    int bit_parity;
    int flops;
    int longest;
    int passed;
    int failed;

    rst_n = 1'b0;
    scan_in = '0;
    foreach (length[i]) begin
      length[i] = 0;
      parity[i] = 0;
      domain[i] = "-";
      list_error[i] = 1'b0;
      checked[i] = 0;
      wrong[i] = 0;
      unknown[i] = 0;
    end

    // read the chain list
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $finish;
    end
    flops = 0;
    while ($fgets(line, file)) begin
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %d %s", chain, clock, position, bit_parity, flop) != 5
          || chain < 0 || chain >= PORTS) begin
        $display("scan_shift: FAIL bad line in %s: %s", path, line);
        $finish;
      end

      // Every stage inverts, because the scan flop has only QN.
      if (position != length[chain] || bit_parity != (position + 1) % 2
          || (length[chain] > 0 && clock != domain[chain])) begin
        if (!list_error[chain]) begin
          $display("scan_shift: chain %0d: list gives %s at position %0d, parity %0d, after %0d flops of %s",
                   chain, flop, position, bit_parity, length[chain], domain[chain]);
        end
        list_error[chain] = 1'b1;
      end
      length[chain]++;
      parity[chain] = bit_parity;
      domain[chain] = clock;
      flops++;
    end
    $fclose(file);
    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    $display("scan_shift: %0d chains, %0d flops, longest %0d, from %s", PORTS, flops, longest, path);

    // reset with scan_en and test_mode held, then release
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(INPUT_DELAY);
    rst_n = 1'b1;

    // shift the pattern through every chain
    // The bit driven after edge k is taken at edge k + 1 and reaches scan_out
    // after edge k + length, so cycle c reads bit c - length.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      for (int i = 0; i < PORTS; i++) begin
        scan_in[i] = cycle < PATTERN_BITS ? pattern(i, cycle) : 1'b0;
      end
      #(PERIOD - INPUT_DELAY - OUTPUT_DELAY);
      for (int i = 0; i < PORTS; i++) begin
        int index;
        logic expected;
        index = cycle - length[i];
        if (length[i] > 0 && index >= 0 && index < PATTERN_BITS) begin
          expected = pattern(i, index) ^ logic'(parity[i]);
          checked[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end
          if (scan_out[i] !== expected) begin
            if (wrong[i] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       i, cycle, scan_out[i], expected, index);
            end
            wrong[i]++;
          end
        end
      end
      if (cycle % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, longest + PATTERN_BITS);
      end
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int i = 0; i < PORTS; i++) begin
      string verdict;
      if (length[i] == 0) begin
        verdict = "not in the chain list, FAIL";
      end else if (list_error[i]) begin
        verdict = "list out of order, FAIL";
      end else if (checked[i] != PATTERN_BITS) begin
        verdict = $sformatf("%0d of %0d bits read, FAIL", checked[i], PATTERN_BITS);
      end else if (wrong[i] != 0) begin
        verdict = $sformatf("%0d wrong, %0d unknown, FAIL", wrong[i], unknown[i]);
      end else begin
        verdict = "PASS";
      end
      $display("scan_shift: chain %2d %-9s %4d flops, parity %0d, %0d bits, %s", i, domain[i], length[i],
               parity[i], checked[i], verdict);
      if (verdict == "PASS") begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
