// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam CHAINS = 8;
  localparam CHECKED = 64;
  localparam MAX_CYCLES = 8192;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer index;
  integer seed;
  integer passed;
  integer value;
  reg expected;
  reg [8*16-1:0] name;

  // Both clocks share one 10 ns waveform, and every other input is left open.
  tarvos_itp dut (
    .clk(clock),
    .cfg_clk(clock),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    // Read the traced chains
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: ERROR no +inverted%0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] < 1 || length[chain] + CHECKED > MAX_CYCLES) begin
        $display("scan_shift_tb: ERROR chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + CHECKED > cycles) cycles = length[chain] + CHECKED;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Make a random pattern for each chain
    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);
    $display("scan_shift_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, and compare each output one chain length later
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          expected = pattern[chain][index] ^ (inverted[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      if ((cycle + 1) % 250 == 0) $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && compared[chain] >= CHECKED) begin
        passed = passed + 1;
        $display("scan_shift_tb: PASS chain %0d: %0d flops, %0s, %0d of %0d bits out after %0d shifts",
                 chain, length[chain], inverted[chain] ? "inverted" : "not inverted",
                 compared[chain], compared[chain], length[chain]);
      end else begin
        $display("scan_shift_tb: FAIL chain %0d: %0d flops, %0s, %0d of %0d bits wrong, first after shift %0d",
                 chain, length[chain], inverted[chain] ? "inverted" : "not inverted",
                 mismatches[chain], compared[chain], first_mismatch[chain] + 1);
      end
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end
endmodule
