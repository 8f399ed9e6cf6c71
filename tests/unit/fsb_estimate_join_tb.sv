// Unit testbench of the estimate join: row minima of each field, one cycle later
module fsb_estimate_join_tb;
  import fsb_pkg::*;

  localparam int BEATS = 50000;

  logic                                        clk = 1'b0;
  logic                                        rst;
  logic                                        beat_valid;
  logic [LANES-1:0]                            beat_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]               beat_fp;
  logic                                        beat_set;
  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   beat_result;
  logic                                        est_valid;
  logic [LANES-1:0]                            est_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]               est_fp;
  logic                                        est_set;
  logic [LANES-1:0][PKT_BITS-1:0]              est_packets;
  logic [LANES-1:0][BYTE_BITS-1:0]             est_bytes;

  fsb_estimate_join dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_lane_valid(beat_lane_valid),
    .beat_fp(beat_fp),
    .beat_set(beat_set),
    .beat_result(beat_result),
    .est_valid(est_valid),
    .est_lane_valid(est_lane_valid),
    .est_fp(est_fp),
    .est_set(est_set),
    .est_packets(est_packets),
    .est_bytes(est_bytes)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  logic                                        expected_valid;
  logic [LANES-1:0]                            expected_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]               expected_fp;
  logic                                        expected_set;
  logic [LANES-1:0][PKT_BITS-1:0]              expected_packets;
  logic [LANES-1:0][BYTE_BITS-1:0]             expected_bytes;

  // small values tie often, the top values check the full width
  function automatic logic [WORD_BITS-1:0] random_word();
    logic [PKT_BITS-1:0]  packets;
    logic [BYTE_BITS-1:0] bytes;
    packets = $urandom_range(3) == 0 ? PKT_BITS'($urandom) : PKT_BITS'($urandom_range(4));
    bytes = $urandom_range(3) == 0 ? BYTE_BITS'({$urandom, $urandom}) : BYTE_BITS'($urandom_range(4));
    if ($urandom_range(15) == 0) begin
      packets = '1;
      bytes = '1;
    end
    return {packets, bytes};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      expected_valid <= beat_valid;
      expected_lane_valid <= beat_lane_valid;
      expected_fp <= beat_fp;
      expected_set <= beat_set;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [PKT_BITS-1:0]  packets;
        logic [BYTE_BITS-1:0] bytes;
        packets = beat_result[0][lane][WORD_BITS-1:BYTE_BITS];
        bytes = beat_result[0][lane][BYTE_BITS-1:0];
        for (int row = 1; row < ROWS; row++) begin
          if (beat_result[row][lane][WORD_BITS-1:BYTE_BITS] < packets) begin
            packets = beat_result[row][lane][WORD_BITS-1:BYTE_BITS];
          end
          if (beat_result[row][lane][BYTE_BITS-1:0] < bytes) begin
            bytes = beat_result[row][lane][BYTE_BITS-1:0];
          end
        end
        expected_packets[lane] <= packets;
        expected_bytes[lane] <= bytes;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && expected_valid !== 1'bx) begin
      checks++;
      if (est_valid !== expected_valid || est_lane_valid !== expected_lane_valid || est_fp !== expected_fp
          || est_set !== expected_set || est_packets !== expected_packets || est_bytes !== expected_bytes) begin
        errors++;
        $display("ERROR: join output %0b %h %0d %0d, expected %0b %h %0d %0d", est_valid, est_fp,
                 est_packets[0], est_bytes[0], expected_valid, expected_fp, expected_packets[0], expected_bytes[0]);
      end
    end
  end

  initial begin
    rst = 1'b1;
    beat_valid = 1'b0;
    beat_lane_valid = '0;
    beat_fp = '0;
    beat_set = 1'b0;
    beat_result = '0;
    expected_valid = 1'bx;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < BEATS; index++) begin
      beat_valid <= 1'($urandom);
      beat_lane_valid <= 2'($urandom);
      beat_fp <= {$urandom, $urandom, $urandom};
      beat_set <= 1'($urandom);
      for (int row = 0; row < ROWS; row++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          beat_result[row][lane] <= random_word();
        end
      end
      @(negedge clk);
    end
    @(negedge clk);
    $display("join: %0d checks", checks);
    if (errors == 0 && checks >= BEATS) begin
      $display("fsb_estimate_join_tb: 1 passed, 0 failed");
    end else begin
      $display("fsb_estimate_join_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "join bench failed");
    end
    $finish;
  end

endmodule
