// Four-state reset check: from an all-X start, both resets held for their
// minimum length and released with every input idle. From a few cycles after
// each synchronizer releases, no control output of jhelum_fsb may be X or Z,
// and desc_ready must rise once the initialization pass has ended.
`timescale 1ns/1ps

module tb;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 1.3;
  localparam real RESET_START_NS = 0.2;

  localparam int RESET_CYCLES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int SETTLE_CYCLES = 3;
  localparam int INIT_ADDRESSES = 128;
  localparam int READY_LIMIT = 2000;
  localparam int CYCLES_AFTER_READY = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic desc_valid;
  logic desc_ready;
  logic [1:0] desc_lane_valid;
  logic [127:0] desc_key0;
  logic [127:0] desc_key1;
  logic [13:0] desc_len0;
  logic [13:0] desc_len1;
  logic desc_close;
  logic [31:0] desc_block_id;
  logic sk_tvalid;
  logic sk_tready;
  logic [255:0] sk_tdata;
  logic sk_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  jhelum_fsb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_lane_valid(desc_lane_valid),
    .desc_key0(desc_key0),
    .desc_key1(desc_key1),
    .desc_len0(desc_len0),
    .desc_len1(desc_len1),
    .desc_close(desc_close),
    .desc_block_id(desc_block_id),
    .sk_tvalid(sk_tvalid),
    .sk_tready(sk_tready),
    .sk_tdata(sk_tdata),
    .sk_tlast(sk_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(APB_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // idle inputs
  initial begin
    desc_valid = 1'b0;
    desc_lane_valid = '0;
    desc_key0 = '0;
    desc_key1 = '0;
    desc_len0 = '0;
    desc_len1 = '0;
    desc_close = 1'b0;
    desc_block_id = '0;
    sk_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  int failures = 0;
  int core_cycle = 0;
  int apb_cycle = 0;
  int core_release = -1;
  int apb_release = -1;
  int ready_cycle = -1;
  bit core_in_reset = 0;
  bit apb_in_reset = 0;
  bit done = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%0t: %s", $time, message);
    end
  endtask

  // Resets start as X and fall before the first clock edge, so the X to 0
  // step clears the synchronizers asynchronously. Each is released at a
  // falling edge of its own clock after its fourth rising edge.
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    core_in_reset = 1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    core_release = core_cycle;
  end

  initial begin
    #(RESET_START_NS);
    presetn = 1'b0;
    apb_in_reset = 1;
    repeat (RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_in_reset = 0;
    apb_release = apb_cycle;
  end

  // core domain, sampled between edges
  always @(negedge clk) begin
    core_cycle++;
    if (core_in_reset && core_cycle > 1) begin
      if (desc_ready !== 1'b0 || sk_tvalid !== 1'b0) begin
        fail($sformatf("in core reset: desc_ready %b, sk_tvalid %b, not 0", desc_ready, sk_tvalid));
      end
    end
    if (core_release >= 0 && core_cycle > core_release + SYNC_STAGES + SETTLE_CYCLES && !done) begin
      if ($isunknown({desc_ready, sk_tvalid, sk_tlast})) begin
        fail($sformatf("core cycle %0d after release: desc_ready %b, sk_tvalid %b, sk_tlast %b",
                       core_cycle - core_release, desc_ready, sk_tvalid, sk_tlast));
      end
      if (desc_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
        $display("fourstate: desc_ready rose %0d core cycles after the core reset release",
                 ready_cycle - core_release);
        if (ready_cycle - core_release < INIT_ADDRESSES) begin
          fail($sformatf("desc_ready rose %0d cycles after release, before the %0d-address initialization pass",
                         ready_cycle - core_release, INIT_ADDRESSES));
        end
      end
      if (ready_cycle >= 0 && desc_ready !== 1'b1) begin
        fail($sformatf("desc_ready fell to %b without traffic, %0d cycles after it rose",
                       desc_ready, core_cycle - ready_cycle));
      end
    end
  end

  // APB domain
  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_in_reset && apb_cycle > 1 && apb_pready !== 1'b0) begin
      fail($sformatf("in APB reset: apb_pready %b, not 0", apb_pready));
    end
    if (apb_release >= 0 && apb_cycle > apb_release + SYNC_STAGES + SETTLE_CYCLES && !done) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("APB cycle %0d after release: apb_pready %b, apb_pslverr %b",
                       apb_cycle - apb_release, apb_pready, apb_pslverr));
      end
    end
  end

  // run length
  initial begin
    wait (core_release >= 0 && apb_release >= 0);
    fork
      wait (ready_cycle >= 0);
      begin
        while (core_cycle < core_release + READY_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    if (ready_cycle < 0) begin
      fail($sformatf("desc_ready did not rise within %0d core cycles of the reset release", READY_LIMIT));
    end else begin
      repeat (CYCLES_AFTER_READY) @(negedge clk);
    end
    done = 1;
    $display("fourstate: %0d core cycles, %0d APB cycles after release, %0d failures",
             core_cycle - core_release, apb_cycle - apb_release, failures);
    if (failures > 0) begin
      $error("fourstate: FAILED");
    end else begin
      $display("fourstate: PASSED");
    end
    $finish;
  end

endmodule
