// Reset synchronizer: asynchronous assertion, synchronous release
module fsb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_n <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      synced_n <= first_n;
    end
  end

endmodule
