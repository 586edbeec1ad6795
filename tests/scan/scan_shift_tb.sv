`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int FLUSH_BITS = 256;

  logic test_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] dither_code;
  logic [47:0] sample_data;
  logic sample_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [143:0] bus_out;

  // shift mode: every clock port on the test clock, resets held off through the bypass
  tiadc_cal dut (
    .core_clk(test_clk),
    .core_rst_n(1'b1),
    .lane0_clk(test_clk),
    .lane0_rst_n(1'b1),
    .lane0_data(12'd0),
    .lane0_frame(1'b0),
    .lane1_clk(test_clk),
    .lane1_rst_n(1'b1),
    .lane1_data(12'd0),
    .lane1_frame(1'b0),
    .lane2_clk(test_clk),
    .lane2_rst_n(1'b1),
    .lane2_data(12'd0),
    .lane2_frame(1'b0),
    .lane3_clk(test_clk),
    .lane3_rst_n(1'b1),
    .lane3_data(12'd0),
    .lane3_frame(1'b0),
    .dither_code(dither_code),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .ring_clk(test_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bus_in(144'd0),
    .bus_out(bus_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) test_clk = ~test_clk;

  // chain lengths and polarity come from the netlist as +lengthN= and +invertN=
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int cycles;
  bit pattern [CHAINS][$];
  int compared [CHAINS] = '{default: 0};
  int mismatches [CHAINS] = '{default: 0};
  int first_mismatch [CHAINS];
  int lfsr [CHAINS];

  initial begin
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    end
    cycles = longest + FLUSH_BITS;

    // At each falling edge scan_out is sampled first, then the next bit goes in. A bit driven at falling
    // edge t is at the output after rising edge t + length, so it is seen at falling edge t + length.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge test_clk);
      foreach (length[chain]) begin
        if (edge_index >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_index - length[chain]] ^ 1'(invert[chain]))) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edge_index;
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    foreach (length[chain]) begin
      if (mismatches[chain] != 0)
        $display("chain %0d length %0d: %0d of %0d bits wrong, first at shift %0d", chain, length[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
      else
        $display("chain %0d length %0d: %0d bits flushed", chain, length[chain], compared[chain]);
    end
    if (mismatches.sum() == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains broken", mismatches.sum() with (int'(item != 0)));
    $finish;
  end

endmodule
