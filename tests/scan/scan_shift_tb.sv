// Scan shift bench: a pseudo-random sequence is shifted into every chain of
// the stitched netlist with scan_en high, and each scan_out must show the bits
// of its scan_in exactly the chain's length later, with the chain's polarity.
// The chain parameters come from scan_chains.svh, which scripts/scan_bench.py
// writes from the chain list.
`timescale 1ns/1ps

module tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 256;
  localparam int TOTAL_CYCLES = LONGEST_CHAIN + EXTRA_BITS;

  // pclk trails clk by 2 ns, so a chain that passes from a clk flop to a pclk
  // flop races through that stage and shows up one bit short.
  localparam real PCLK_DELAY_NS = 2.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic desc_ready;
  logic sk_tvalid;
  logic [255:0] sk_tdata;
  logic sk_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  jhelum_fsb dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_lane_valid(2'b00),
    .desc_key0(128'd0),
    .desc_key1(128'd0),
    .desc_len0(14'd0),
    .desc_len1(14'd0),
    .desc_close(1'b0),
    .desc_block_id(32'd0),
    .sk_tvalid(sk_tvalid),
    .sk_tready(1'b1),
    .sk_tdata(sk_tdata),
    .sk_tlast(sk_tlast),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always @(clk) pclk <= #(PCLK_DELAY_NS) clk;

  // one 32-bit Galois LFSR a chain
  logic [31:0] lfsr [CHAINS];
  bit shifted [CHAINS][TOTAL_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  initial begin
    if (CHAINS > 16) begin
      $fatal(1, "scan shift: %0d chains, the design has 16 scan ports", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Inputs change and outputs are sampled at time 0 and then at each
    // falling edge of clk, away from the rising edges of both clocks.
    for (int edges = 0; edges <= TOTAL_CYCLES; edges++) begin
      if (edges > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, edges);
      end
      if (edges < TOTAL_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          shifted[chain][edges] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = lfsr_step(lfsr[chain]);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d %s %5d flops, %s, %4d bits checked, %4d mismatches",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk ", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", checked[chain], mismatches[chain]);
      if (checked[chain] == 0 || mismatches[chain] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("scan shift: FAILED, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift: PASSED, %0d chains", CHAINS);
    end
    $finish;
  end

  // After a number of rising edges equal to the length, the last flop holds
  // the first bit shifted in; one edge earlier it still holds its start value,
  // which is X from power-up.
  task automatic check(input int chain, input int edges);
    logic expected;
    int length;
    length = CHAIN_LENGTH[chain];
    if (edges == length - 1 && scan_out[chain] !== 1'bx) begin
      report(chain, edges, $sformatf("shows %b one edge before its length, not the power-up X", scan_out[chain]));
    end
    if (edges >= length) begin
      expected = shifted[chain][edges - length] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        report(chain, edges, $sformatf("shows %b, expected %b (bit %0d of scan_in)",
                                       scan_out[chain], expected, edges - length));
      end
    end
  endtask

  task automatic report(input int chain, input int edges, input string message);
    mismatches[chain]++;
    if (mismatches[chain] <= 3) begin
      $display("scan shift: chain %0d after %0d edges: scan_out %s", chain, edges, message);
    end
  endtask

endmodule
