// FIFO of combined beats between the hash stages and the dispatch, with the registered ready. The head
// entry sits in its own register, so the dispatch decision starts from flops and not from a read select.
// A beat written into an empty buffer goes straight to the head and can leave at the next edge.
module fsb_beat_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6,
  parameter int FLIGHT_BITS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   open,
  input  logic [FLIGHT_BITS-1:0] in_flight,
  input  logic                   write,
  input  logic [WIDTH-1:0]       write_data,
  input  logic                   read,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic                   ready_q
);

  localparam int QUEUE_ENTRIES = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_clk;
  logic [QUEUE_ENTRIES-1:0] write_pointer;
  logic [QUEUE_ENTRIES-1:0] read_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS:0] committed;
  logic [WIDTH-1:0] queue_head;
  logic queue_empty;
  logic queue_write;
  logic queue_read;
  logic [COUNT_BITS-1:0] queue_count_held;
  logic [COUNT_BITS-1:0] queue_count_read;
  logic head_load;
  logic head_clk;

  // The head is empty only while the queue is. The read comes late from the dispatch decision, so each
  // move is formed for both cases and the read selects.
  assign queue_empty = queue_count == '0;
  assign queue_write = write && (read ? !queue_empty : head_valid);
  assign queue_read = read && !queue_empty;
  assign head_load = read ? write || !queue_empty : write && !head_valid;
  assign queue_count_held = queue_count + COUNT_BITS'(write && head_valid);
  assign queue_count_read = queue_empty ? '0 : queue_count + COUNT_BITS'(write) - 1'b1;

  // queue behind the head
  for (genvar index = 0; index < QUEUE_ENTRIES; index++) begin : g_entry
    fsb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_write && write_pointer[index]),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= write_data;
    end

    assign entry[index] = data;
  end

  always_comb begin
    queue_head = '0;
    for (int index = 0; index < QUEUE_ENTRIES; index++) begin
      queue_head = queue_head | (entry[index] & {WIDTH{read_pointer[index]}});
    end
  end

  // head
  fsb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= queue_empty ? write_data : queue_head;
  end

  // pointers and counts, one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_pointer <= QUEUE_ENTRIES'(1);
      read_pointer <= QUEUE_ENTRIES'(1);
      queue_count <= '0;
      count <= '0;
    end else begin
      head_valid <= read ? write || !queue_empty : write || head_valid;
      if (queue_write) begin
        write_pointer <= {write_pointer[QUEUE_ENTRIES-2:0], write_pointer[QUEUE_ENTRIES-1]};
      end
      if (queue_read) begin
        read_pointer <= {read_pointer[QUEUE_ENTRIES-2:0], read_pointer[QUEUE_ENTRIES-1]};
      end
      queue_count <= read ? queue_count_read : queue_count_held;
      count <= read ? count + COUNT_BITS'(write) - 1'b1 : count + COUNT_BITS'(write);
    end
  end

  // Ready admits one more beat only if the buffer also has room for every beat still in E0 to E2 and for
  // the beat that the present ready may take at this edge. Reads are not counted.
  assign committed = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(in_flight) + (COUNT_BITS + 1)'(ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open && committed < (COUNT_BITS + 1)'(DEPTH);
    end
  end

endmodule
