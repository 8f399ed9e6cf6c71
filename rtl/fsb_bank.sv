// One counter bank of a sketch row. Updates and tokens from the row crossbar
// wait in a small queue and issue one a cycle behind any maintenance request.
// R1 drives the SRAM read, R2 adds the increments to the newest copy of the
// word (R3, then R4, then the read data), R3 drives the SRAM write and R4 keeps
// the last written word. Update results wait in the completion queue until the
// merger pops them.
module fsb_bank
  import fsb_pkg::*;
#(
  parameter int QUEUE_ENTRIES = QUEUE_DEPTH,
  parameter int COMPLETION_ENTRIES = COMPLETION_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [LANES-1:0]                lane_hit,
  input  logic                            token_hit,
  input  logic [LANES-1:0][ADDR_BITS-1:0] lane_addr,
  input  logic [LANES-1:0][PINC_BITS-1:0] lane_pinc,
  input  logic [LANES-1:0][BINC_BITS-1:0] lane_binc,

  input  logic                            mnt_hit,
  input  logic                            mnt_kind,
  input  logic [ADDR_BITS-1:0]            mnt_addr,

  input  logic                            pop_lane0,
  input  logic                            pop_lane1,

  output logic                            credit,
  output logic                            result_pulse,
  output logic                            token_retired,
  output logic [LANES-1:0][WORD_BITS-1:0] lane_word,
  output logic                            drain_valid,
  output logic [WORD_BITS-1:0]            drain_word
);

  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_ENTRIES);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_ENTRIES + 1);
  localparam int COMPLETION_POINTER_BITS = $clog2(COMPLETION_ENTRIES);
  localparam int COMPLETION_COUNT_BITS = $clog2(COMPLETION_ENTRIES + 1);

  localparam logic [QUEUE_POINTER_BITS-1:0] QUEUE_LAST = QUEUE_POINTER_BITS'(QUEUE_ENTRIES - 1);
  localparam logic [COMPLETION_POINTER_BITS-1:0] COMPLETION_LAST =
    COMPLETION_POINTER_BITS'(COMPLETION_ENTRIES - 1);

  typedef struct packed {
    logic                 update;
    logic                 token;
    logic [ADDR_BITS-1:0] addr;
    logic [PINC_BITS-1:0] pinc;
    logic [BINC_BITS-1:0] binc;
  } entry_t;

  // queue
  logic [QUEUE_POINTER_BITS-1:0] queue_head;
  logic [QUEUE_POINTER_BITS-1:0] queue_head_step;
  logic [QUEUE_POINTER_BITS-1:0] queue_tail;
  logic [QUEUE_POINTER_BITS-1:0] queue_tail_step;
  logic [QUEUE_POINTER_BITS-1:0] queue_tail_skip;
  logic [QUEUE_COUNT_BITS-1:0]   queue_count;
  logic                          first_write;
  logic                          second_write;
  entry_t                        first_entry;
  entry_t                        second_entry;
  entry_t                        queue_entry [QUEUE_ENTRIES];
  entry_t                        head_entry;

  // issue
  logic                           issue_queue;
  logic                           head_ready;
  logic                           completion_room;
  logic [COMPLETION_COUNT_BITS:0] reserved;

  // pipeline
  logic                 r1_update;
  logic                 r1_token;
  logic                 r1_drain;
  logic                 r1_init;
  logic                 r1_write;
  logic                 r1_load;
  logic [ADDR_BITS-1:0] r1_addr;
  logic [PINC_BITS-1:0] r1_pinc;
  logic [BINC_BITS-1:0] r1_binc;
  logic                 r2_update;
  logic                 r2_token;
  logic                 r2_drain;
  logic                 r2_init;
  logic                 r2_write;
  logic [ADDR_BITS-1:0] r2_addr;
  logic [PINC_BITS-1:0] r2_pinc;
  logic [BINC_BITS-1:0] r2_binc;
  logic                 r3_write;
  logic                 r3_zero;
  logic                 r3_drain;
  logic                 r3_token;
  logic [ADDR_BITS-1:0] r3_addr;
  logic [WORD_BITS-1:0] r3_word;
  logic [WORD_BITS-1:0] r4_word;

  // forwarding and add
  logic                 match_r2;
  logic                 match_r3;
  logic                 forward_r3;
  logic                 forward_r4;
  logic                 forward_ram;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] base_word;
  logic [PKT_BITS:0]    packet_sum;
  logic [BYTE_BITS:0]   byte_sum;
  logic [WORD_BITS-1:0] new_word;
  logic [WORD_BITS-1:0] write_word;

  // completion queue
  logic [COMPLETION_POINTER_BITS-1:0] completion_head;
  logic [COMPLETION_POINTER_BITS-1:0] completion_head_step;
  logic [COMPLETION_POINTER_BITS-1:0] completion_head_skip;
  logic [COMPLETION_POINTER_BITS-1:0] completion_tail;
  logic [COMPLETION_POINTER_BITS-1:0] completion_tail_step;
  logic [COMPLETION_COUNT_BITS-1:0]   completion_count;
  logic [1:0]                         pop_count;
  logic [WORD_BITS-1:0]               completion_entry [COMPLETION_ENTRIES];
  logic [WORD_BITS-1:0]               completion_first;
  logic [WORD_BITS-1:0]               completion_second;

  // queue pointers
  assign queue_head_step = (queue_head == QUEUE_LAST) ? '0 : queue_head + 1'b1;
  assign queue_tail_step = (queue_tail == QUEUE_LAST) ? '0 : queue_tail + 1'b1;
  assign queue_tail_skip = (queue_tail_step == QUEUE_LAST) ? '0 : queue_tail_step + 1'b1;

  // entries of this beat
  assign first_write = (|lane_hit) | token_hit;
  assign second_write = &lane_hit;

  // Lane 0 is written first, and the token goes on the last entry of the
  // beat, so it retires after both of this beat's updates.
  always_comb begin
    first_entry.update = |lane_hit;
    first_entry.token = token_hit & ~second_write;
    first_entry.addr = lane_hit[0] ? lane_addr[0] : lane_addr[1];
    first_entry.pinc = lane_hit[0] ? lane_pinc[0] : lane_pinc[1];
    first_entry.binc = lane_hit[0] ? lane_binc[0] : lane_binc[1];
    second_entry.update = 1'b1;
    second_entry.token = token_hit;
    second_entry.addr = lane_addr[1];
    second_entry.pinc = lane_pinc[1];
    second_entry.binc = lane_binc[1];
  end

  // queue entries
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic   second_here;
    logic   load;
    logic   entry_clk;
    entry_t entry;

    assign second_here = second_write & (queue_tail_step == QUEUE_POINTER_BITS'(i));
    assign load = (first_write & (queue_tail == QUEUE_POINTER_BITS'(i))) | second_here;

    fsb_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= second_here ? second_entry : first_entry;
    end

    assign queue_entry[i] = entry;
  end

  // queue head
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (queue_head == QUEUE_POINTER_BITS'(i)) begin
        head_entry = queue_entry[i];
      end
    end
  end

  // issue decision
  assign reserved = (COMPLETION_COUNT_BITS + 1)'(completion_count)
                  + (COMPLETION_COUNT_BITS + 1)'(r1_update)
                  + (COMPLETION_COUNT_BITS + 1)'(r2_update);
  assign completion_room = reserved < (COMPLETION_COUNT_BITS + 1)'(COMPLETION_ENTRIES);
  assign head_ready = (queue_count != '0) & (~head_entry.update | completion_room);
  assign issue_queue = head_ready & ~mnt_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      credit <= 1'b0;
    end else begin
      if (issue_queue) begin
        queue_head <= queue_head_step;
      end
      if (second_write) begin
        queue_tail <= queue_tail_skip;
      end else if (first_write) begin
        queue_tail <= queue_tail_step;
      end
      queue_count <= queue_count
                   + QUEUE_COUNT_BITS'(first_write)
                   + QUEUE_COUNT_BITS'(second_write)
                   - QUEUE_COUNT_BITS'(issue_queue);
      credit <= issue_queue;
    end
  end

  // R1 control
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_update <= 1'b0;
      r1_token <= 1'b0;
      r1_drain <= 1'b0;
      r1_init <= 1'b0;
    end else begin
      r1_update <= issue_queue & head_entry.update;
      r1_token <= issue_queue & head_entry.token;
      r1_drain <= mnt_hit & (mnt_kind == MNT_DRAIN);
      r1_init <= mnt_hit & (mnt_kind == MNT_INIT);
    end
  end

  // R1 payload
  logic r1_clk;

  assign r1_load = mnt_hit | (issue_queue & head_entry.update);

  fsb_clock_gate u_r1_gate (
    .clk(clk),
    .enable(r1_load),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  // Maintenance requests carry zero increments, so a drain passes its base
  // word through the adder unchanged.
  always_ff @(posedge r1_clk) begin
    r1_addr <= mnt_hit ? mnt_addr : head_entry.addr;
    r1_pinc <= mnt_hit ? '0 : head_entry.pinc;
    r1_binc <= mnt_hit ? '0 : head_entry.binc;
  end

  assign r1_write = r1_update | r1_drain | r1_init;

  // R2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_update <= 1'b0;
      r2_token <= 1'b0;
      r2_drain <= 1'b0;
      r2_init <= 1'b0;
    end else begin
      r2_update <= r1_update;
      r2_token <= r1_token;
      r2_drain <= r1_drain;
      r2_init <= r1_init;
    end
  end

  // R2 payload
  logic r2_clk;

  fsb_clock_gate u_r2_gate (
    .clk(clk),
    .enable(r1_write),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_addr <= r1_addr;
    r2_pinc <= r1_pinc;
    r2_binc <= r1_binc;
  end

  assign r2_write = r2_update | r2_drain | r2_init;

  // Forwarding selects are decided one cycle early from R1 against R2 and
  // R3, which move into R2, R3 and R4 at the next edge, so the add cycle
  // sees only registered one-hot selects. A match on a drain or an
  // initialization in R3 selects nothing, which gives the zero it writes.
  assign match_r2 = r2_write & (r2_addr == r1_addr);
  assign match_r3 = r3_write & (r3_addr == r1_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_r3 <= 1'b0;
      forward_r4 <= 1'b0;
      forward_ram <= 1'b0;
    end else begin
      forward_r3 <= match_r2 & r2_update;
      forward_r4 <= ~match_r2 & match_r3;
      forward_ram <= ~match_r2 & ~match_r3;
    end
  end

  // saturating add
  assign base_word = ({WORD_BITS{forward_r3}} & r3_word)
                   | ({WORD_BITS{forward_r4}} & r4_word)
                   | ({WORD_BITS{forward_ram}} & read_data);
  assign packet_sum = {1'b0, base_word[WORD_BITS-1:BYTE_BITS]} + (PKT_BITS + 1)'(r2_pinc);
  assign byte_sum = {1'b0, base_word[BYTE_BITS-1:0]} + (BYTE_BITS + 1)'(r2_binc);
  assign new_word[WORD_BITS-1:BYTE_BITS] = packet_sum[PKT_BITS] ? '1 : packet_sum[PKT_BITS-1:0];
  assign new_word[BYTE_BITS-1:0] = byte_sum[BYTE_BITS] ? '1 : byte_sum[BYTE_BITS-1:0];

  // R3 control and pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_write <= 1'b0;
      r3_zero <= 1'b0;
      r3_drain <= 1'b0;
      r3_token <= 1'b0;
      result_pulse <= 1'b0;
      token_retired <= 1'b0;
    end else begin
      r3_write <= r2_write;
      r3_zero <= r2_drain | r2_init;
      r3_drain <= r2_drain;
      r3_token <= r2_token;
      result_pulse <= r2_update;
      token_retired <= r3_token;
    end
  end

  // R3 payload
  logic r3_clk;

  fsb_clock_gate u_r3_gate (
    .clk(clk),
    .enable(r2_write),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(r3_clk)
  );

  // R3 keeps the old word of a drain for the drain bus, and r3_zero turns
  // it into the zero that the SRAM and R4 see.
  always_ff @(posedge r3_clk) begin
    r3_addr <= r2_addr;
    r3_word <= new_word;
  end

  assign write_word = r3_zero ? '0 : r3_word;

  // R4 history
  logic r4_clk;

  fsb_clock_gate u_r4_gate (
    .clk(clk),
    .enable(r3_write),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_word <= write_word;
  end

  // SRAM
  fsb_counter_ram u_ram (
    .clk(clk),
    .read_enable(r1_update | r1_drain),
    .read_address(r1_addr),
    .read_data(read_data),
    .write_enable(r3_write),
    .write_address(r3_addr),
    .write_data(write_word)
  );

  // drain bus
  assign drain_valid = r3_drain;
  assign drain_word = r3_drain ? r3_word : '0;

  // completion queue pointers
  assign pop_count = 2'(pop_lane0) + 2'(pop_lane1);
  assign completion_head_step = (completion_head == COMPLETION_LAST) ? '0 : completion_head + 1'b1;
  assign completion_head_skip = (completion_head_step == COMPLETION_LAST) ? '0 : completion_head_step + 1'b1;
  assign completion_tail_step = (completion_tail == COMPLETION_LAST) ? '0 : completion_tail + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_head <= '0;
      completion_tail <= '0;
      completion_count <= '0;
    end else begin
      if (pop_count == 2'd2) begin
        completion_head <= completion_head_skip;
      end else if (pop_count == 2'd1) begin
        completion_head <= completion_head_step;
      end
      if (r2_update) begin
        completion_tail <= completion_tail_step;
      end
      completion_count <= completion_count
                        + COMPLETION_COUNT_BITS'(r2_update)
                        - COMPLETION_COUNT_BITS'(pop_count);
    end
  end

  // completion entries
  for (genvar i = 0; i < COMPLETION_ENTRIES; i++) begin : g_completion
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry;

    fsb_clock_gate u_gate (
      .clk(clk),
      .enable(r2_update & (completion_tail == COMPLETION_POINTER_BITS'(i))),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= new_word;
    end

    assign completion_entry[i] = entry;
  end

  // popped results
  always_comb begin
    completion_first = '0;
    completion_second = '0;
    for (int i = 0; i < COMPLETION_ENTRIES; i++) begin
      if (completion_head == COMPLETION_POINTER_BITS'(i)) begin
        completion_first = completion_entry[i];
      end
      if (completion_head_step == COMPLETION_POINTER_BITS'(i)) begin
        completion_second = completion_entry[i];
      end
    end
  end

  assign lane_word[0] = pop_lane0 ? completion_first : '0;
  assign lane_word[1] = pop_lane1 ? (pop_lane0 ? completion_second : completion_first) : '0;

  // protocol checks
  queue_overflow: assert property (@(posedge clk) disable iff (rst)
    (QUEUE_COUNT_BITS + 1)'(queue_count) + (QUEUE_COUNT_BITS + 1)'(first_write) + (QUEUE_COUNT_BITS + 1)'(second_write)
      <= (QUEUE_COUNT_BITS + 1)'(QUEUE_ENTRIES) + (QUEUE_COUNT_BITS + 1)'(issue_queue));
  pop_underflow: assert property (@(posedge clk) disable iff (rst)
    (COMPLETION_COUNT_BITS + 1)'(pop_count) <= (COMPLETION_COUNT_BITS + 1)'(completion_count));

endmodule
