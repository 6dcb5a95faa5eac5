// Scan shift testbench
`timescale 1ns/10ps
module tru_scan_shift_tb;
  import tru_pkg::*;

  localparam int PORTS = CH_SCAN_PORTS;
  localparam real PERIOD = 10.0;

  // The first 32 bits alternate, and the next 32 hold a single one at the
  // chain's own index, so a chain that is a stage short or long, inverted, or
  // swapped with another port fails.
  localparam int PATTERN_BITS = 64;

  function automatic logic pattern(int chain, int bit_index);
    if (bit_index < 32) begin
      return logic'(bit_index % 2);
    end
    return logic'(bit_index - 32 == chain % 32);
  endfunction

  // clocks and held controls
  logic ch_clk = 1'b0;
  logic core_clk = 1'b0;
  always #(PERIOD / 2) ch_clk = ~ch_clk;
  always #(PERIOD / 2) core_clk = ~core_clk;

  logic                   ch_rst_n = 1'b1;
  logic                   core_rst_n = 1'b1;
  logic                   ch_valid = 1'b0;
  logic [CMD_W-1:0]       ch_cmd = '0;
  logic [ADDR_W-1:0]      ch_addr = '0;
  logic [DATA_W-1:0]      ch_data = '0;
  logic [BE_W-1:0]        ch_be = '0;
  logic                   evt_ready = 1'b0;
  logic                   beat_ready = 1'b0;
  logic                   csr_req = 1'b0;
  logic                   csr_we = 1'b0;
  logic [CSR_ADDR_W-1:0]  csr_addr = '0;
  logic [REG_DATA_W-1:0]  csr_wdata = '0;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [PORTS-1:0]       scan_in = '0;

  wire                    evt_valid;
  wire [CMD_W-1:0]        evt_cmd;
  wire [ADDR_W-1:0]       evt_addr;
  wire [DATA_W-1:0]       evt_data;
  wire [BE_W-1:0]         evt_be;
  wire [COMPARATORS-1:0]  evt_hit;
  wire                    beat_valid;
  wire [BEAT_W-1:0]       beat_data;
  wire                    beat_restart;
  wire                    csr_ack;
  wire [REG_DATA_W-1:0]   csr_rdata;
  wire                    csr_err;
  wire                    ch_down;
  wire                    ch_unavailable;
  wire                    evt_dropped;
  wire [PORTS-1:0]        scan_out;

  tru_channel dut (.*);

  // chain list
  int length [PORTS];
  int parity [PORTS];
  string domain [PORTS];
  int errors [PORTS];
  int checked [PORTS];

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
    foreach (length[i]) begin
      length[i] = 0;
      parity[i] = -1;
      domain[i] = "none";
      errors[i] = 0;
      checked[i] = 0;
    end
    flops = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %d %s", chain, clock, position, bit_parity, flop) != 5
          || chain < 0 || chain >= PORTS) begin
        $display("scan_shift: FAIL bad line in %s: %s", path, line);
        $finish;
      end
      if (position != length[chain]) begin
        $display("scan_shift: FAIL chain %0d lists position %0d after %0d flops", chain, position, length[chain]);
        $finish;
      end
      length[chain] = position + 1;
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

    // shift the pattern into every chain and check it at scan_out
    // Each pass samples scan_out and drives scan_in half a period before a
    // rising edge. The bit driven before edge k leaves the last stage after
    // edge k + length - 1, so it is read in pass k + length.
    #(PERIOD / 4);
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      for (int i = 0; i < PORTS; i++) begin
        int index;
        logic expected;
        index = cycle - length[i];
        if (length[i] > 0 && index >= 0 && index < PATTERN_BITS) begin
          expected = pattern(i, index) ^ logic'(parity[i]);
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       i, cycle, scan_out[i], expected, index);
            end
            errors[i]++;
          end
        end
        scan_in[i] = cycle < PATTERN_BITS ? pattern(i, cycle) : 1'b0;
      end
      if (cycle % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, longest + PATTERN_BITS);
      end
      #(PERIOD);
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (length[i] > 0 && errors[i] == 0 && checked[i] == PATTERN_BITS) begin
        $display("scan_shift: chain %2d %-8s %4d flops, %0d bits, PASS", i, domain[i], length[i], checked[i]);
        passed++;
      end else begin
        $display("scan_shift: chain %2d %-8s %4d flops, %0d bits, %0d wrong, FAIL", i, domain[i], length[i],
                 checked[i], errors[i]);
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
