// Result merger: returns the three rows' bank results in beat order.
// Beat records wait in a FIFO in dispatch order, and the oldest one sits in the head
// register, decoded into per-bank pop masks. We count the results waiting in every bank
// and pop the head beat once each bank that it used has them, at most one beat a cycle.
// The popped words come back on the row lane buses and leave two edges after the pop.
module fsb_merger
  import fsb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic                                        rec_valid,
  input  logic [LANES-1:0]                            rec_lane_valid,
  input  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]   rec_bank,
  input  logic [ROWS-1:0]                             rec_combined,
  input  logic [LANES-1:0][FP_BITS-1:0]               rec_fp,
  input  logic                                        rec_set,

  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]          result_pulse,
  input  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   lane_result,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]          pop_lane0,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]          pop_lane1,
  output logic                                        beat_popped,

  output logic                                        beat_valid,
  output logic [LANES-1:0]                            beat_lane_valid,
  output logic [LANES-1:0][FP_BITS-1:0]               beat_fp,
  output logic                                        beat_set,
  output logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   beat_result,
  output logic [1:0]                                  set_pending
);

  localparam int POINTER_BITS = $clog2(WINDOW);
  localparam int FILL_BITS = $clog2(WINDOW + 1);
  localparam int WAITING_BITS = $clog2(COMPLETION_DEPTH + 1);
  localparam int RETURN_STAGES = 2;

  logic [POINTER_BITS-1:0]                                write_pointer;
  logic [POINTER_BITS-1:0]                                read_pointer;
  logic [FILL_BITS-1:0]                                   fill;
  logic                                                   fifo_read;
  logic [WINDOW-1:0][LANES-1:0]                           fifo_lane_valid;
  logic [WINDOW-1:0][ROWS-1:0][LANES-1:0][BANK_BITS-1:0]  fifo_bank;
  logic [WINDOW-1:0][ROWS-1:0]                            fifo_combined;
  logic [WINDOW-1:0][LANES-1:0][FP_BITS-1:0]              fifo_fp;
  logic [WINDOW-1:0]                                      fifo_set;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     read_mask0;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     read_mask1;

  logic                                                   head_valid;
  logic                                                   head_load;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     head_mask0;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     head_mask1;
  logic [LANES-1:0]                                       head_lane_valid;
  logic [ROWS-1:0]                                        head_combined;
  logic [LANES-1:0][FP_BITS-1:0]                          head_fp;
  logic                                                   head_set;

  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     result_seen;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0][WAITING_BITS-1:0]   waiting;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]                     bank_ready;
  logic                                                   pop;

  logic [RETURN_STAGES-1:0]                               stage_valid;
  logic [RETURN_STAGES-1:0][LANES-1:0]                    stage_lane_valid;
  logic [RETURN_STAGES-1:0][ROWS-1:0]                     stage_combined;
  logic [RETURN_STAGES-1:0][LANES-1:0][FP_BITS-1:0]       stage_fp;
  logic [RETURN_STAGES-1:0]                               stage_set;

  logic [1:0][FILL_BITS-1:0]                              set_count;

  // record FIFO storage
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    logic                                       entry_write;
    logic                                       entry_clk;
    logic [LANES-1:0]                           lane_valid;
    logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]  bank;
    logic [ROWS-1:0]                            combined;
    logic [LANES-1:0][FP_BITS-1:0]              fp;
    logic                                       set;

    assign entry_write = rec_valid && write_pointer == POINTER_BITS'(entry);

    fsb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lane_valid <= rec_lane_valid;
      bank <= rec_bank;
      combined <= rec_combined;
      fp <= rec_fp;
      set <= rec_set;
    end

    assign fifo_lane_valid[entry] = lane_valid;
    assign fifo_bank[entry] = bank;
    assign fifo_combined[entry] = combined;
    assign fifo_fp[entry] = fp;
    assign fifo_set[entry] = set;
  end

  // FIFO pointers
  assign head_load = !head_valid || pop;
  assign fifo_read = head_load && fill != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (rec_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + FILL_BITS'(rec_valid) - FILL_BITS'(fifo_read);
    end
  end

  // head record decode
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        read_mask0[row][bank] = fifo_lane_valid[read_pointer][0]
                             && fifo_bank[read_pointer][row][0] == BANK_BITS'(bank);
        read_mask1[row][bank] = fifo_lane_valid[read_pointer][1]
                             && !fifo_combined[read_pointer][row]
                             && fifo_bank[read_pointer][row][1] == BANK_BITS'(bank);
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= fill != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_mask0 <= read_mask0;
      head_mask1 <= read_mask1;
      head_lane_valid <= fifo_lane_valid[read_pointer];
      head_combined <= fifo_combined[read_pointer];
      head_fp <= fifo_fp[read_pointer];
      head_set <= fifo_set[read_pointer];
    end
  end

  // waiting results per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen <= '0;
    end else begin
      result_seen <= result_pulse;
    end
  end

  // A pulse registered here counts in the same cycle's decision, so a bank's slot is
  // freed five edges after its issue.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bank = 0; bank < BANKS_PER_ROW; bank++) begin : g_bank
      logic                    has_one;
      logic                    has_two;
      logic [1:0]              taken;

      assign has_one = waiting[row][bank] != '0 || result_seen[row][bank];
      assign has_two = waiting[row][bank] > WAITING_BITS'(1)
                    || (waiting[row][bank] == WAITING_BITS'(1) && result_seen[row][bank]);

      always_comb begin
        if (head_mask0[row][bank] && head_mask1[row][bank]) begin
          bank_ready[row][bank] = has_two;
        end else if (head_mask0[row][bank] || head_mask1[row][bank]) begin
          bank_ready[row][bank] = has_one;
        end else begin
          bank_ready[row][bank] = 1'b1;
        end
      end

      assign taken = {1'b0, pop && head_mask0[row][bank]} + {1'b0, pop && head_mask1[row][bank]};

      always_ff @(posedge clk) begin
        if (rst) begin
          waiting[row][bank] <= '0;
        end else begin
          waiting[row][bank] <= waiting[row][bank] + WAITING_BITS'(result_seen[row][bank]) - WAITING_BITS'(taken);
        end
      end

      // A bank holds at most COMPLETION_DEPTH results.
      assert property (@(posedge clk) disable iff (rst)
        !(waiting[row][bank] == WAITING_BITS'(COMPLETION_DEPTH) && result_seen[row][bank] && taken == 2'd0))
        else $error("merger waiting count overflow");
    end
  end

  assign pop = head_valid && &bank_ready;

  // pop commands
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_lane0 <= '0;
      pop_lane1 <= '0;
      beat_popped <= 1'b0;
    end else begin
      pop_lane0 <= head_mask0 & {ROWS * BANKS_PER_ROW{pop}};
      pop_lane1 <= head_mask1 & {ROWS * BANKS_PER_ROW{pop}};
      beat_popped <= pop;
    end
  end

  // return stages while the rows fetch the words
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], pop};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_valid <= {stage_lane_valid[0], head_lane_valid};
    stage_combined <= {stage_combined[0], head_combined};
    stage_fp <= {stage_fp[0], head_fp};
    stage_set <= {stage_set[0], head_set};
  end

  // aligned beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    beat_lane_valid <= stage_lane_valid[1];
    beat_fp <= stage_fp[1];
    beat_set <= stage_set[1];
    for (int row = 0; row < ROWS; row++) begin
      beat_result[row][0] <= lane_result[row][0];
      beat_result[row][1] <= stage_combined[1][row] ? lane_result[row][0] : lane_result[row][1];
    end
  end

  // beats of each set still ahead of the tracker
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_written;
    logic set_popped;

    assign set_written = rec_valid && rec_set == 1'(set);
    assign set_popped = pop && head_set == 1'(set);

    always_ff @(posedge clk) begin
      if (rst) begin
        set_count[set] <= '0;
      end else begin
        set_count[set] <= set_count[set] + FILL_BITS'(set_written) - FILL_BITS'(set_popped);
      end
    end

    assign set_pending[set] = set_count[set] != '0
                           || (stage_valid[0] && stage_set[0] == 1'(set))
                           || (stage_valid[1] && stage_set[1] == 1'(set))
                           || (beat_valid && beat_set == 1'(set));
  end

  // Dispatch keeps at most WINDOW beats between itself and the pop.
  assert property (@(posedge clk) disable iff (rst) rec_valid |-> fill != FILL_BITS'(WINDOW) || fifo_read)
    else $error("merger record FIFO overflow");

endmodule
