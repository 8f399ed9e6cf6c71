// APB register block with the configuration and status registers, on the APB clock.
// The ready, read data and error flags are registered in the setup phase, so an access
// completes with no wait state. An access whose setup phase fell in reset is answered
// one cycle later, and a write takes effect at the edge that completes the access.
module fsb_apb_regs
  import fsb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  output logic [CFG_BITS-1:0] config_regs,
  input  logic                status_init_done,
  input  logic                status_stream_busy,
  input  logic [31:0]         status_blocks_closed
);

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BLOCKS_CLOSED = 12'h008;
  localparam logic [11:0] ADDRESS_SEED_ROW0 = 12'h010;
  localparam logic [11:0] ADDRESS_SEED_ROW1 = 12'h014;
  localparam logic [11:0] ADDRESS_SEED_ROW2 = 12'h018;
  localparam logic [11:0] ADDRESS_SEED_FP_LOW = 12'h01C;
  localparam logic [11:0] ADDRESS_SEED_FP_HIGH = 12'h020;
  localparam logic [11:0] ADDRESS_THRESHOLD_LOW = 12'h024;
  localparam logic [11:0] ADDRESS_THRESHOLD_HIGH = 12'h028;

  logic [31:0] seed_row0;
  logic [31:0] seed_row1;
  logic [31:0] seed_row2;
  logic [31:0] seed_fp_low;
  logic [7:0]  seed_fp_high;
  logic [31:0] threshold_low;
  logic [7:0]  threshold_high;

  logic        respond;
  logic        complete;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic        write_enable;

  // address decode
  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    read_value = '0;
    case (paddr)
      ADDRESS_ID: begin
        writable = 1'b0;
        read_value = BLOCK_ID_VALUE;
      end
      ADDRESS_STATUS: begin
        writable = 1'b0;
        read_value = {30'd0, status_stream_busy, status_init_done};
      end
      ADDRESS_BLOCKS_CLOSED: begin
        writable = 1'b0;
        read_value = status_blocks_closed;
      end
      ADDRESS_SEED_ROW0: read_value = seed_row0;
      ADDRESS_SEED_ROW1: read_value = seed_row1;
      ADDRESS_SEED_ROW2: read_value = seed_row2;
      ADDRESS_SEED_FP_LOW: read_value = seed_fp_low;
      ADDRESS_SEED_FP_HIGH: read_value = {24'd0, seed_fp_high};
      ADDRESS_THRESHOLD_LOW: read_value = threshold_low;
      ADDRESS_THRESHOLD_HIGH: read_value = {24'd0, threshold_high};
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // response registers
  assign complete = psel & penable & pready;
  assign respond = psel & ~complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      if (respond) begin
        pslverr <= pwrite ? !writable : !mapped;
        prdata <= pwrite || !mapped ? '0 : read_value;
      end
    end
  end

  // configuration registers
  assign write_enable = complete & pwrite & writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_row0 <= '1;
      seed_row1 <= '1;
      seed_row2 <= '1;
      seed_fp_low <= '1;
      seed_fp_high <= '1;
      threshold_low <= '0;
      threshold_high <= '0;
    end else if (write_enable) begin
      case (paddr)
        ADDRESS_SEED_ROW0: seed_row0 <= pwdata;
        ADDRESS_SEED_ROW1: seed_row1 <= pwdata;
        ADDRESS_SEED_ROW2: seed_row2 <= pwdata;
        ADDRESS_SEED_FP_LOW: seed_fp_low <= pwdata;
        ADDRESS_SEED_FP_HIGH: seed_fp_high <= pwdata[7:0];
        ADDRESS_THRESHOLD_LOW: threshold_low <= pwdata;
        ADDRESS_THRESHOLD_HIGH: threshold_high <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  assign config_regs = {threshold_high, threshold_low, seed_fp_high, seed_fp_low, seed_row2, seed_row1, seed_row0};

endmodule
