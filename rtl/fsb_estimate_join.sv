// Estimate join: each lane's smallest packet count and smallest byte count over the rows
module fsb_estimate_join
  import fsb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic                                        beat_valid,
  input  logic [LANES-1:0]                            beat_lane_valid,
  input  logic [LANES-1:0][FP_BITS-1:0]               beat_fp,
  input  logic                                        beat_set,
  input  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   beat_result,

  output logic                                        est_valid,
  output logic [LANES-1:0]                            est_lane_valid,
  output logic [LANES-1:0][FP_BITS-1:0]               est_fp,
  output logic                                        est_set,
  output logic [LANES-1:0][PKT_BITS-1:0]              est_packets,
  output logic [LANES-1:0][BYTE_BITS-1:0]             est_bytes
);

  logic [LANES-1:0][PKT_BITS-1:0]  min_packets;
  logic [LANES-1:0][BYTE_BITS-1:0] min_bytes;

  // Row r is taken when it is below every earlier row and not above any later one, so
  // exactly one row is selected and the comparators work side by side.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ROWS-1:0][PKT_BITS-1:0]  packets;
    logic [ROWS-1:0][BYTE_BITS-1:0] bytes;
    logic [ROWS-1:0][ROWS-1:0]      packets_below;
    logic [ROWS-1:0][ROWS-1:0]      bytes_below;
    logic [ROWS-1:0]                packets_smallest;
    logic [ROWS-1:0]                bytes_smallest;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign packets[row] = beat_result[row][lane][WORD_BITS-1:BYTE_BITS];
      assign bytes[row] = beat_result[row][lane][BYTE_BITS-1:0];
    end

    always_comb begin
      packets_below = '0;
      bytes_below = '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int other = 0; other < row; other++) begin
          packets_below[row][other] = packets[row] < packets[other];
          bytes_below[row][other] = bytes[row] < bytes[other];
        end
      end

      for (int row = 0; row < ROWS; row++) begin
        packets_smallest[row] = 1'b1;
        bytes_smallest[row] = 1'b1;
        for (int other = 0; other < ROWS; other++) begin
          if (other < row) begin
            packets_smallest[row] = packets_smallest[row] & packets_below[row][other];
            bytes_smallest[row] = bytes_smallest[row] & bytes_below[row][other];
          end else if (other > row) begin
            packets_smallest[row] = packets_smallest[row] & !packets_below[other][row];
            bytes_smallest[row] = bytes_smallest[row] & !bytes_below[other][row];
          end
        end
      end

      min_packets[lane] = '0;
      min_bytes[lane] = '0;
      for (int row = 0; row < ROWS; row++) begin
        min_packets[lane] = min_packets[lane] | (packets[row] & {PKT_BITS{packets_smallest[row]}});
        min_bytes[lane] = min_bytes[lane] | (bytes[row] & {BYTE_BITS{bytes_smallest[row]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    est_lane_valid <= beat_lane_valid;
    est_fp <= beat_fp;
    est_set <= beat_set;
    est_packets <= min_packets;
    est_bytes <= min_bytes;
  end

endmodule
