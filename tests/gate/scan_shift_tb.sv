// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;

  localparam real HALF_NS = 5.0;
  localparam int SHOWN = 4;

  // Chain count of the netlist
  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Netlist with every clock on shift_clock
  `include "scan_dut.svh"

  // Length of each chain, shifted left by one, with its inversion parity in bit 0
  logic [31:0] chain_data [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;
  int window;
  int bits;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failed_chains;
  int flip_chain = -1;
  int flip_bit = -1;

  always #(HALF_NS) shift_clock = ~shift_clock;

  // Fill one chain's pattern: a walking one, a walking zero and a pseudo-random run
  task automatic fill_pattern(int chain);
    logic [15:0] lfsr;
    pattern[chain] = new[bits];
    lfsr = 16'hace1 ^ 16'(chain * 16'h9e37 + 1);
    for (int k = 0; k < bits; k++) begin
      if (k < window) begin
        pattern[chain][k] = (k == chain % window);
      end else if (k < 2 * window) begin
        pattern[chain][k] = (k - window != (chain * 7) % window);
      end else begin
        pattern[chain][k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  initial begin
    string chain_file;
    int cycles;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    $readmemh(chain_file, chain_data);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_data[c] >> 1);
      parity[c] = chain_data[c][0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    window = longest + 1;
    bits = 3 * window;
    for (int c = 0; c < CHAINS; c++) begin
      fill_pattern(c);
    end
    cycles = bits + longest;
    $display("scan: %0d chains, longest %0d flops, %0d bits a chain in %0d shift cycles", CHAINS, longest, bits, cycles);

    // Invert one driven bit, which the check must report
    if ($value$plusargs("flip_chain=%d", flip_chain) && $value$plusargs("flip_bit=%d", flip_bit)) begin
      $display("scan: driving bit %0d of chain %0d inverted", flip_bit, flip_chain);
    end

    // Drive each bit after a falling edge; the rising edge shifts it in
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (edge_index < bits) ? pattern[c][edge_index] : 1'b0;
        if (c == flip_chain && edge_index == flip_bit) begin
          scan_in[c] = ~scan_in[c];
        end
      end
      @(posedge shift_clock);
      @(negedge shift_clock);

      // Bit k leaves a chain of length L after edge k + L - 1
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        logic expected;
        if (length[c] == 0) begin
          continue;
        end
        k = edge_index - length[c] + 1;
        if (k < 0 || k >= bits) begin
          continue;
        end
        expected = pattern[c][k] ^ parity[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] <= SHOWN) begin
            $display("chain %0d bit %0d: expected %b, got %b at shift cycle %0d", c, k, expected, scan_out[c], edge_index);
          end
        end
      end
      if (edge_index % 500 == 499) begin
        $display("scan: %0d of %0d shift cycles", edge_index + 1, cycles);
      end
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || checked[c] != bits || wrong[c] != 0) begin
        failed_chains++;
      end
      $display("chain %0d: length %0d, parity %0d, %0d bits checked, %0d wrong", c, length[c], parity[c], checked[c], wrong[c]);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d chains failed", failed_chains);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
