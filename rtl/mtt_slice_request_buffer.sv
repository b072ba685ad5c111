module mtt_slice_request_buffer
  import mtt_pkg::*;
#(
  parameter int QUEUE_DEPTH = mtt_pkg::QUEUE_DEPTH
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic disp_valid,
  output logic disp_ready,
  input  dispatch_t disp_data,

  output logic head_valid,
  output dispatch_t head,
  input  logic pop
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH);

  logic accept;
  logic input_valid;
  logic input_valid_next;
  logic input_clk;
  dispatch_t input_data;

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  dispatch_t entry [QUEUE_DEPTH];

  logic queue_empty;
  logic bypass;
  logic queue_pop;
  logic push;

  assign accept = disp_valid && disp_ready;
  assign queue_empty = count == '0;
  assign head_valid = !queue_empty || input_valid;
  assign head = queue_empty ? input_data : entry[read_pointer];

  // an empty queue is bypassed so the root fence reads straight from the input register
  assign bypass = queue_empty && pop;
  assign queue_pop = !queue_empty && pop;
  assign push = input_valid && !bypass && (count != FULL_COUNT || queue_pop);
  assign input_valid_next = accept || (input_valid && !bypass && !push);

  always_comb begin
    count_next = count;
    if (push && !queue_pop)
      count_next = count + 1'b1;
    else if (queue_pop && !push)
      count_next = count - 1'b1;
  end

  // input register
  mtt_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= disp_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      disp_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      disp_ready <= !(input_valid_next && count_next == FULL_COUNT);
    end
  end

  // queue entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;
    dispatch_t entry_data;

    mtt_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign entry[index] = entry_data;
  end

  // pointers and count
  logic read_clk;
  logic write_clk;
  logic count_clk;

  mtt_clock_gate u_read_gate (
    .clk(clk),
    .enable(queue_pop || !reset_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n)
      read_pointer <= '0;
    else
      read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
  end

  mtt_clock_gate u_write_gate (
    .clk(clk),
    .enable(push || !reset_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
  end

  mtt_clock_gate u_count_gate (
    .clk(clk),
    .enable(push != queue_pop || !reset_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n)
      count <= '0;
    else
      count <= count_next;
  end

endmodule
