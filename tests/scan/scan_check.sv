// Shifts a pseudo-random pattern into every scan chain and checks its delay through it.
module scan_check #(
  parameter int      CHAINS = 8,
  parameter int      CHECKED = 128,   // pattern bits compared after each chain's length
  parameter int      MAX_LENGTH = 4096,
  parameter realtime PERIOD = 40ns
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          known [CHAINS];
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH + CHECKED];
  int          part_pass [CHAINS];
  int          errors;
  int          cycles;
  bit          filled;     // every flop holds a bit of the pattern

  // CHAIN FILE
  // One line a chain: bit, length, partition chain passed through (-1: none), inversion.
  // Lengths of partition chains come from the partition's own file.
  task automatic read_chains(string name, bit partition);
    int file;
    int bit_index;
    int flops;
    int pass;
    int invert;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", name);
    end
    while ($fscanf(file, "%d %d %d %d", bit_index, flops, pass, invert) == 4) begin
      if (partition) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (part_pass[chain] == bit_index) begin
            length[chain] += flops;
            inverted[chain] ^= invert[0];
          end
        end
      end else if (bit_index < CHAINS) begin
        length[bit_index] = flops;
        part_pass[bit_index] = pass;
        inverted[bit_index] = invert[0];
        known[bit_index] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string chain_file;
    string part_file;
    int longest;
    bit next;

    clk = 1'b0;
    scan_in = '0;
    errors = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    read_chains(chain_file, 1'b0);
    if ($value$plusargs("part_chains=%s", part_file)) begin
      read_chains(part_file, 1'b1);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain, chain_file);
      end
      if (length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d is longer than %0d", chain, MAX_LENGTH);
      end
      longest = longest > length[chain] ? longest : length[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain + 1);
    end
    cycles = longest + CHECKED;

    // SHIFT
    // Before a falling edge's new input, the output holds the bit sent length edges ago.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      filled = cycle >= longest;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("scan: chain %0d cycle %0d: out %b, expected bit %0d of the pattern", chain, cycle,
                       scan_out[chain], cycle - length[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        next = state[chain][0];
        sent[chain][cycle] = next;
        scan_in[chain] = next;
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d length %4d", chain, length[chain]);
    end
    if (errors != 0) begin
      $error("scan: %0d mismatches", errors);
    end else begin
      $display("scan: pass, %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
