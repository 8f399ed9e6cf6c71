// Drain engine, which clears the sketch after reset and streams every closed copy.
// After reset we write zero to every address of every bank, one address a cycle, and
// raise init_done once the last write has left the bank pipelines. At each flip we wait
// for token_retired from all 24 banks, then send the header, the 384 row beats and the
// four heavy-hitter beats through one request pipeline into the output buffer. A request
// issues only while the buffer has a slot for it and for every request still in flight.
module fsb_drain
  import fsb_pkg::*;
#(
  parameter int HH_READ_LATENCY = 1
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   cfg_load_valid,
  input  logic                                   cfg_load_copy,
  input  logic [CFG_BITS-1:0]                    cfg_load_data,

  input  logic                                   flip_valid,
  input  logic                                   flip_copy,
  input  logic [31:0]                            flip_block_id,
  input  logic [31:0]                            flip_desc_count,

  output logic [ROWS-1:0]                        mnt_valid,
  output logic                                   mnt_kind,
  output logic [BANKS_PER_ROW-1:0]               mnt_bank_mask,
  output logic [ADDR_BITS-1:0]                   mnt_addr,
  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]     token_retired,
  input  logic [ROWS-1:0][STREAM_BITS-1:0]       drain_data,

  output logic                                   hh_read_set,
  output logic [1:0]                             hh_read_pair,
  input  logic [STREAM_BITS-1:0]                 hh_read_data,
  input  logic [1:0]                             set_busy,
  output logic                                   hh_clear,
  output logic                                   hh_clear_set,
  output logic [1:0][BYTE_BITS-1:0]              threshold,

  output logic                                   init_done,
  output logic                                   drain_done,
  output logic                                   stream_busy,
  output logic [31:0]                            blocks_closed,

  output logic                                   sk_tvalid,
  output logic [STREAM_BITS-1:0]                 sk_tdata,
  output logic                                   sk_tlast,
  input  logic                                   sk_tready
);

  // A request is in the mnt register at edge m, in the bank's R1 at m+2, in the row's
  // mid-band register at m+5 and in a buffer entry at m+6. Its slot is held until the
  // output register takes the entry at m+7, and the freed slot counts for the request at
  // m+8. Row requests go out at most every other cycle, so four slots keep them going.
  // The wrapping counts below need a power of two.
  localparam int REQUEST_LATENCY = 6;
  localparam int BUFFER_DEPTH = (REQUEST_LATENCY + 2) / 2;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int INIT_LAST = (1 << ADDR_BITS) - 1;
  localparam int ROW_BEATS = (1 << ADDR_BITS);
  localparam int HH_BEATS = HH_ENTRIES / 2;

  // one-hot beat sources
  localparam int SOURCE_HEADER = 0;
  localparam int SOURCE_ROW = 1;
  localparam int SOURCE_HH = SOURCE_ROW + ROWS;
  localparam int SOURCES = SOURCE_HH + 1;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_INIT_WAIT,
    STATE_IDLE,
    STATE_TOKENS,
    STATE_STREAM,
    STATE_FINISH
  } state_t;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_ROWS,
    PHASE_HH
  } phase_t;

  state_t                   state;
  phase_t                   phase;
  logic [ADDR_BITS-1:0]     init_address;
  logic [1:0]               beat_row;
  logic [ADDR_BITS-1:0]     beat_index;
  logic [BANKS-1:0]         token_seen;
  logic                     tokens_complete;

  logic                     closed_copy;
  logic [31:0]              closed_block_id;
  logic [31:0]              closed_desc_count;
  logic [1:0][CFG_BITS-1:0] record;
  logic [STREAM_BITS-1:0]   header;

  logic                     slot_free;
  logic                     row_paced;
  logic                     hh_allowed;
  logic                     issue;
  logic                     issue_row;
  logic                     issue_last;
  logic [SOURCES-1:0]       issue_source;
  logic [COUNT_BITS-1:0]    issue_count;
  logic [COUNT_BITS-1:0]    reserved;

  logic [REQUEST_LATENCY-1:0]              stage_valid;
  logic [REQUEST_LATENCY-1:0]              stage_init_last;
  logic [REQUEST_LATENCY-1:0][SOURCES-1:0] stage_source;
  logic [REQUEST_LATENCY-1:0][1:0]         stage_pair;
  logic [REQUEST_LATENCY-1:0]              stage_last;

  logic                                    buffer_write;
  logic [STREAM_BITS-1:0]                  write_data;
  logic                                    write_last;
  logic [COUNT_BITS-1:0]                   write_count;
  logic [COUNT_BITS-1:0]                   read_count;
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [COUNT_BITS-1:0]                   buffer_count;
  logic                                    buffer_filled;
  logic [BUFFER_DEPTH-1:0][STREAM_BITS-1:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]                 buffer_last;

  logic                                    out_valid;
  logic                                    out_last;
  logic [STREAM_BITS-1:0]                  out_data;
  logic                                    advance;
  logic                                    pop;
  logic                                    last_accepted;

  // configuration record per copy
  for (genvar copy = 0; copy < 2; copy++) begin : g_record
    logic                record_load;
    logic                record_clk;
    logic [CFG_BITS-1:0] record_value;

    assign record_load = cfg_load_valid & (cfg_load_copy == 1'(copy));

    fsb_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_load),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (rst) begin
        record_value <= '0;
      end else begin
        record_value <= cfg_load_data;
      end
    end

    assign record[copy] = record_value;

    assign threshold[copy] = record[copy][CFG_THRESHOLD_LSB +: BYTE_BITS];
  end

  // closed block
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_copy <= 1'b0;
    end else if (state == STATE_IDLE && flip_valid) begin
      closed_copy <= flip_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && flip_valid) begin
      closed_block_id <= flip_block_id;
      closed_desc_count <= flip_desc_count;
    end
  end

  assign header = {8'd0, FORMAT_VERSION, closed_desc_count, record[closed_copy], closed_block_id};

  // token collection
  assign tokens_complete = &token_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_seen <= '0;
    end else if (state == STATE_TOKENS && tokens_complete) begin
      token_seen <= '0;
    end else begin
      token_seen <= token_seen | token_retired;
    end
  end

  // Row requests skip the cycle after each one, so that a bank gives the drain one
  // issue slot in four. A full-rate drain took one in two, and a hot bank of the
  // draining row then held back the link when its updates came near the other half.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_paced <= 1'b0;
    end else begin
      row_paced <= issue_row;
    end
  end

  // request issue
  assign slot_free = reserved != COUNT_BITS'(BUFFER_DEPTH);
  assign hh_allowed = !set_busy[closed_copy];
  assign issue = (state == STATE_STREAM) && slot_free && (phase != PHASE_HH || hh_allowed) && !(phase == PHASE_ROWS && row_paced);
  assign issue_row = issue && phase == PHASE_ROWS;
  assign issue_last = phase == PHASE_HH && beat_index[1:0] == 2'(HH_BEATS - 1);

  always_comb begin
    issue_source = '0;
    case (phase)
      PHASE_HEADER: issue_source[SOURCE_HEADER] = 1'b1;
      PHASE_ROWS: issue_source[SOURCE_ROW + int'(beat_row)] = 1'b1;
      default: issue_source[SOURCE_HH] = 1'b1;
    endcase
  end

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_INIT;
      phase <= PHASE_HEADER;
      init_address <= '0;
      beat_row <= '0;
      beat_index <= '0;
      init_done <= 1'b0;
      stream_busy <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          init_address <= init_address + 1'b1;
          if (init_address == ADDR_BITS'(INIT_LAST)) begin
            state <= STATE_INIT_WAIT;
          end
        end

        STATE_INIT_WAIT: begin
          if (stage_init_last[REQUEST_LATENCY-1]) begin
            init_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (flip_valid) begin
            stream_busy <= 1'b1;
            state <= STATE_TOKENS;
          end
        end

        STATE_TOKENS: begin
          if (tokens_complete) begin
            phase <= PHASE_HEADER;
            state <= STATE_STREAM;
          end
        end

        STATE_STREAM: begin
          if (issue) begin
            case (phase)
              PHASE_HEADER: begin
                phase <= PHASE_ROWS;
                beat_row <= '0;
                beat_index <= '0;
              end

              PHASE_ROWS: begin
                beat_index <= beat_index + 1'b1;
                if (beat_index == ADDR_BITS'(ROW_BEATS - 1)) begin
                  beat_row <= beat_row + 1'b1;
                  if (beat_row == 2'(ROWS - 1)) begin
                    phase <= PHASE_HH;
                  end
                end
              end

              default: begin
                beat_index <= beat_index + 1'b1;
                if (issue_last) begin
                  state <= STATE_FINISH;
                end
              end
            endcase
          end
        end

        STATE_FINISH: begin
          if (last_accepted) begin
            stream_busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // maintenance requests
  always_ff @(posedge clk) begin
    if (rst) begin
      mnt_valid <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        mnt_valid[row] <= (state == STATE_INIT) || (issue_row && beat_row == 2'(row));
      end
    end
  end

  // Even beats read banks 0 to 3, odd beats banks 4 to 7, at slot k/2 of the closed copy.
  always_ff @(posedge clk) begin
    if (state == STATE_INIT) begin
      mnt_kind <= MNT_INIT;
      mnt_bank_mask <= '1;
      mnt_addr <= init_address;
    end else begin
      mnt_kind <= MNT_DRAIN;
      mnt_bank_mask <= beat_index[0] ? 8'hF0 : 8'h0F;
      mnt_addr <= {closed_copy, beat_index[ADDR_BITS-1:1]};
    end
  end

  // request pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_init_last <= '0;
    end else begin
      stage_valid <= {stage_valid[REQUEST_LATENCY-2:0], issue};
      stage_init_last <= {stage_init_last[REQUEST_LATENCY-2:0], state == STATE_INIT && init_address == ADDR_BITS'(INIT_LAST)};
    end
  end

  always_ff @(posedge clk) begin
    stage_source <= {stage_source[REQUEST_LATENCY-2:0], issue_source};
    stage_pair <= {stage_pair[REQUEST_LATENCY-2:0], beat_index[1:0]};
    stage_last <= {stage_last[REQUEST_LATENCY-2:0], issue_last};
  end

  // The tracker's read data is taken HH_READ_LATENCY edges after hh_read_pair is loaded.
  assign hh_read_set = closed_copy;
  assign hh_read_pair = stage_pair[REQUEST_LATENCY - HH_READ_LATENCY];

  // buffer write data
  assign buffer_write = stage_valid[REQUEST_LATENCY-1];
  assign write_last = stage_last[REQUEST_LATENCY-1];

  always_comb begin
    write_data = header & {STREAM_BITS{stage_source[REQUEST_LATENCY-1][SOURCE_HEADER]}};
    for (int row = 0; row < ROWS; row++) begin
      write_data = write_data | (drain_data[row] & {STREAM_BITS{stage_source[REQUEST_LATENCY-1][SOURCE_ROW + row]}});
    end
    write_data = write_data | (hh_read_data & {STREAM_BITS{stage_source[REQUEST_LATENCY-1][SOURCE_HH]}});
  end

  // output buffer entries
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [STREAM_BITS-1:0] entry_data;
    logic                   entry_last;

    assign entry_write = buffer_write && write_pointer == POINTER_BITS'(entry);

    fsb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_last <= write_last;
    end

    assign buffer_data[entry] = entry_data;
    assign buffer_last[entry] = entry_last;
  end

  // buffer pointers and slot count
  // Issue, write and read counts wrap at twice the depth, so their differences give the
  // slots reserved and the entries held. sk_tready then only enables the read count.
  assign reserved = issue_count - read_count;
  assign buffer_count = write_count - read_count;
  assign write_pointer = write_count[POINTER_BITS-1:0];
  assign read_pointer = read_count[POINTER_BITS-1:0];
  assign buffer_filled = buffer_count != '0;
  assign advance = sk_tready | ~out_valid;
  assign pop = advance & buffer_filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count <= '0;
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (issue) begin
        issue_count <= issue_count + 1'b1;
      end
      if (buffer_write) begin
        write_count <= write_count + 1'b1;
      end
      if (pop) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // output register
  // sk_tready arrives late, so it only selects between holding and loading the head entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_valid <= buffer_filled;
      out_last <= buffer_last[read_pointer] & buffer_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= buffer_data[read_pointer];
    end
  end

  assign sk_tvalid = out_valid;
  assign sk_tdata = out_data;
  assign sk_tlast = out_last;

  // end of stream
  always_ff @(posedge clk) begin
    if (rst) begin
      last_accepted <= 1'b0;
      blocks_closed <= '0;
    end else begin
      last_accepted <= out_valid & out_last & sk_tready;
      if (last_accepted) begin
        blocks_closed <= blocks_closed + 1'b1;
      end
    end
  end

  assign drain_done = last_accepted;
  assign hh_clear = last_accepted;
  assign hh_clear_set = closed_copy;

endmodule
