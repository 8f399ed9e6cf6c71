// Configuration and status crossing between the APB clock and the core clock.
// The APB side loads the configuration into a hold register and toggles a request one
// cycle later. The core side pulses cfg_strobe, captures the status into its own hold
// register and toggles the acknowledge. The APB side then takes the status, reloads the
// configuration and goes round again. Each side resets only its own flops.
module fsb_config_cdc
  import fsb_pkg::*;
(
  input  logic                apb_clk,
  input  logic                apb_rst,
  input  logic [CFG_BITS-1:0] config_regs,
  output logic                status_init_done,
  output logic                status_stream_busy,
  output logic [31:0]         status_blocks_closed,

  input  logic                clk,
  input  logic                rst,
  output logic                cfg_strobe,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                init_done,
  input  logic                stream_busy,
  input  logic [31:0]         blocks_closed
);

  localparam int STATUS_BITS = 34;
  localparam int SETTLE_CYCLES = 48;

  typedef enum logic [1:0] {
    LOOP_LOAD,
    LOOP_SEND,
    LOOP_WAIT
  } loop_t;

  loop_t                  loop_state;
  logic                   request;
  logic                   acknowledge_sync;
  logic                   acknowledged;
  logic                   load_hold;
  logic [CFG_BITS-1:0]    config_hold;
  logic [STATUS_BITS-1:0] status_apb;

  logic                   request_sync;
  logic                   acknowledge;
  logic                   new_request;
  logic [5:0]             settle_count;
  logic                   settled;
  logic [STATUS_BITS-1:0] status_hold;

  // APB side
  fsb_sync u_acknowledge_sync (
    .clk(apb_clk),
    .rst(apb_rst),
    .in(acknowledge),
    .out(acknowledge_sync)
  );

  assign acknowledged = loop_state == LOOP_WAIT && acknowledge_sync == request;
  assign load_hold = loop_state == LOOP_LOAD || acknowledged;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      loop_state <= LOOP_LOAD;
      request <= 1'b0;
      status_apb <= '0;
    end else begin
      case (loop_state)
        LOOP_LOAD: begin
          loop_state <= LOOP_SEND;
        end
        LOOP_SEND: begin
          request <= ~request;
          loop_state <= LOOP_WAIT;
        end
        default: begin
          if (acknowledged) begin
            status_apb <= status_hold;
            loop_state <= LOOP_SEND;
          end
        end
      endcase
    end
  end

  // The hold register has no reset and loads only outside reset. A reset on either side
  // can change the request or the acknowledge, and the data must then still be stable.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst && load_hold) begin
      config_hold <= config_regs;
    end
  end

  assign status_init_done = status_apb[0];
  assign status_stream_busy = status_apb[1];
  assign status_blocks_closed = status_apb[33:2];

  // core side
  fsb_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .in(request),
    .out(request_sync)
  );

  // After a core reset we stay silent for SETTLE_CYCLES, longer than the APB side takes
  // (about 45 ns) to act on an acknowledge that was in flight when the reset came. A short
  // core reset could otherwise answer a stale request while the APB side reloads the
  // configuration hold, or change the status hold while a toggle is still being synchronized.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 6'(SETTLE_CYCLES);
    end else if (!settled) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign settled = settle_count == '0;
  assign new_request = settled && request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      cfg_strobe <= 1'b0;
    end else begin
      cfg_strobe <= new_request;
      if (new_request) begin
        acknowledge <= request_sync;
      end
    end
  end

  // The status keeps its last value through a core reset, as the APB side may take it then.
  always_ff @(posedge clk) begin
    if (!rst && new_request) begin
      status_hold <= {blocks_closed, stream_busy, init_done};
    end
  end

  assign cfg_data = config_hold;

endmodule
