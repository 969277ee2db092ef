// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int PORTS = 4;
  parameter int MAX_CHAINS = 64;
  parameter int MARGIN = 64;
  parameter int RANDOM_BITS = 256;
  parameter real PERIOD_NS = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Functional inputs are left open. In shift mode every flop takes SI, so
  // an unknown that reaches a scan output means a chain depends on them.
`ifdef SCAN_TOP
  restharrow_hat dut (
    .clk(shift_clock),
    .s_axi_aclk(shift_clock),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  attribution_slice dut (
    .clk(shift_clock),
    .rst(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  // chain table, four words a chain: input bit, output bit, length, polarity
  logic [31:0] table_words [0:4*MAX_CHAINS-1];
  int chains;
  int in_bit [MAX_CHAINS];
  int out_bit [MAX_CHAINS];
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];

  // stream layout, the same for every chain
  int longest;
  int one_edge;
  int random_start;
  int random_end;
  int last_edge;

  bit random_bits [MAX_CHAINS][];
  int mismatches [MAX_CHAINS];
  int first_mismatch [MAX_CHAINS];
  logic first_seen [MAX_CHAINS];
  int measured [MAX_CHAINS];

  // Bit that edge number `edge_number` (from 1) shifts into a chain.
  function automatic bit stream_bit(int chain, int edge_number);
    if (edge_number == one_edge) begin
      return 1'b1;
    end
    if (edge_number >= random_start && edge_number < random_end) begin
      return random_bits[chain][edge_number - random_start];
    end
    return 1'b0;
  endfunction

  initial begin
    string table_file;
    int seed;
    int failed;

    // read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN no +chains=FILE given");
    end
    if (!$value$plusargs("chain_count=%d", chains)) begin
      $fatal(1, "SCAN no +chain_count=N given");
    end
    if (chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "SCAN chain count %0d outside 1..%0d", chains, MAX_CHAINS);
    end
    for (int chain = 0; chain < 4 * MAX_CHAINS; chain++) begin
      table_words[chain] = 'x;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if ($isunknown({table_words[4*chain], table_words[4*chain+1], table_words[4*chain+2],
                      table_words[4*chain+3]})) begin
        $fatal(1, "SCAN chain table %s has no complete row %0d", table_file, chain);
      end
      in_bit[chain] = table_words[4*chain];
      out_bit[chain] = table_words[4*chain+1];
      length[chain] = table_words[4*chain+2];
      invert[chain] = table_words[4*chain+3][0];
      if (in_bit[chain] >= PORTS || out_bit[chain] >= PORTS || length[chain] < 1) begin
        $fatal(1, "SCAN chain table row %0d is out of range", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Place the single one after the longest chain is flushed with zeros, so
    // that it leaves every chain inside the checked window, and the random
    // word after the one has left the longest chain.
    one_edge = longest + MARGIN + 1;
    random_start = one_edge + longest + MARGIN;
    random_end = random_start + RANDOM_BITS + longest;
    last_edge = random_end + longest + MARGIN;

    // draw the random words
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < chains; chain++) begin
      random_bits[chain] = new[random_end - random_start];
      for (int bit_index = 0; bit_index < random_end - random_start; bit_index++) begin
        random_bits[chain][bit_index] = $urandom_range(1);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = 0;
      first_seen[chain] = 1'b0;
      measured[chain] = 0;
    end
    $display("SCAN %0d chains, longest %0d, %0d shift clocks", chains, longest, last_edge);

    // Shift. Inputs change and outputs are strobed on the falling edge, so
    // after rising edge e a chain of length L shows the bit of edge e-L+1.
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[in_bit[chain]] = stream_bit(chain, edge_number);
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < chains; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[out_bit[chain]] ^ invert[chain];
        if (!first_seen[chain] && edge_number >= one_edge && seen === 1'b1) begin
          first_seen[chain] = 1'b1;
          measured[chain] = edge_number - one_edge + 1;
        end
        if (edge_number >= length[chain]) begin
          expected = stream_bit(chain, edge_number - length[chain] + 1);
          if (seen !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_number;
            end
            mismatches[chain]++;
          end
        end
      end
      if (edge_number % 2000 == 0) begin
        $display("SCAN shifted %0d of %0d clocks", edge_number, last_edge);
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("SCAN chain %0d in %0d out %0d length %0d invert %0d measured %0d mismatches %0d first %0d",
               chain, in_bit[chain], out_bit[chain], length[chain], invert[chain], measured[chain],
               mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || measured[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, chains);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
