module mtt_axi_reader (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // fetch control
  input  logic start,
  input  logic [57:0] list_line,
  input  logic setup,
  input  logic [8:0] extent_count,
  output logic fetch_done,
  output logic fetch_error,
  output logic [1:0] fetch_rresp,

  // beats to the fill buffers
  output logic beat_valid,
  output logic [5:0] beat_row,
  output logic [511:0] beat_data,

  // AXI4 read manager
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [63:0] axi_araddr,
  output logic [3:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [3:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);

  logic active;
  logic length_valid;
  logic [57:0] line;
  logic [6:0] offset_sum;
  logic [51:0] page;
  logic page_wrap;
  logic carry;
  logic [51:0] page_carry;
  logic [57:0] line_next;
  logic [6:0] beats_left;
  logic [4:0] burst_length;
  logic [4:0] boundary_cap;
  logic [4:0] next_length;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic issue;
  logic burst_end;
  logic beat_error;
  logic arvalid;
  logic [57:0] araddr_line;
  logic [3:0] arlen;
  logic rready;
  logic rvalid;
  logic [511:0] rdata;
  logic [1:0] rresp;
  logic rlast;
  logic error;
  logic [1:0] error_rresp;
  logic [5:0] row;
  logic [8:0] beats_rounded;

  logic line_clk;
  logic beats_clk;
  logic rdata_clk;
  logic row_clk;

  // burst issue
  assign beat_error = rvalid & (rresp != 2'b00);
  assign burst_end = rvalid & rlast;
  assign issue = active & length_valid & ~arvalid & (beats_left != 7'd0) & (outstanding != 2'd2) & ~error & ~beat_error;

  assign fetch_done = active & length_valid & ~arvalid & (outstanding == 2'd0) & ((beats_left == 7'd0) | error);

  // next burst length
  // A burst stops at the next 4 KB line, which is only nearer than 16 beats in the last quarter of the line.
  assign boundary_cap = (line[5:4] == 2'b11) ? 5'd16 - {1'b0, line[3:0]} : 5'd16;
  assign next_length = (beats_left < {2'b00, boundary_cap}) ? beats_left[4:0] : boundary_cap;

  always_ff @(posedge clk)
    burst_length <= next_length;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      length_valid <= 1'b0;
    else
      length_valid <= active & ~setup & ~issue;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (fetch_done)
      active <= 1'b0;
  end

  // list position
  mtt_clock_gate u_line_gate (
    .clk(clk),
    .enable(start | issue),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  // A burst ends at or before the 4 KB line, so only the in-page bits need an adder and the page
  // number at most increments.
  assign offset_sum = {1'b0, line[5:0]} + {2'b00, burst_length};
  assign page = line[57:6];
  assign page_wrap = offset_sum[6];

  always_comb begin
    carry = page_wrap;
    for (int i = 0; i < 52; i++) begin
      page_carry[i] = carry;
      carry = carry & page[i];
    end
  end

  assign line_next = {page ^ page_carry, offset_sum[5:0]};

  always_ff @(posedge line_clk)
    line <= start ? list_line : line_next;

  assign beats_rounded = extent_count + 9'd3;

  mtt_clock_gate u_beats_gate (
    .clk(clk),
    .enable(~core_rst_n | setup | issue),
    .test_enable(scan_en),
    .gated_clk(beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (!core_rst_n)
      beats_left <= 7'd0;
    else if (setup)
      beats_left <= beats_rounded[8:2];
    else
      beats_left <= beats_left - {2'b00, burst_length};
  end

  // read address channel
  // The address and length registers drive the AXI outputs, so they stay on
  // the free clock tree with a load enable: behind a clock gate they were
  // clocked up to 144 ps after the registers' mean, over the port-skew bar.
  always_ff @(posedge clk) begin
    if (issue) begin
      araddr_line <= line;
      arlen <= burst_length[3:0] - 4'd1;
    end
  end

  // Only the valid flag sees arready, because arready is late in the cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      arvalid <= 1'b0;
    else
      arvalid <= (arvalid & ~axi_arready) | issue;
  end

  assign axi_arvalid = arvalid;
  assign axi_araddr = {araddr_line, 6'd0};
  assign axi_arlen = {4'd0, arlen};
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;

  // bursts in flight
  // A burst counts from the cycle it is loaded into the address register until its last beat is taken.
  assign outstanding_next = outstanding + {1'b0, issue} - {1'b0, burst_end};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= 2'd0;
      rready <= 1'b0;
    end
    else begin
      outstanding <= outstanding_next;
      rready <= outstanding_next != 2'd0;
    end
  end

  assign axi_rready = rready;

  // read data channel
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      rvalid <= 1'b0;
    else
      rvalid <= axi_rvalid & rready;
  end

  mtt_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rready),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= axi_rdata;
    rlast <= axi_rlast;
  end

  // The response register stands on the free tree and loads every cycle: it
  // is read only with rvalid, which is set only in the cycle after a load
  // of the gated registers above, so it holds the same beat's response.
  // Behind the gate it launched the read issue's enable about 110 ps after
  // the address registers that the enable loads (fourth build, -123.5 ps).
  always_ff @(posedge clk)
    rresp <= axi_rresp;

  // beat row
  mtt_clock_gate u_row_gate (
    .clk(clk),
    .enable(~core_rst_n | start | rvalid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!core_rst_n)
      row <= 6'd0;
    else if (start)
      row <= 6'd0;
    else
      row <= row + 6'd1;
  end

  assign beat_valid = rvalid;
  assign beat_row = row;
  assign beat_data = rdata;

  // first error response
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error <= 1'b0;
      error_rresp <= 2'b00;
    end
    else if (start) begin
      error <= 1'b0;
      error_rresp <= 2'b00;
    end
    else if (beat_error & ~error) begin
      error <= 1'b1;
      error_rresp <= rresp;
    end
  end

  assign fetch_error = error;
  assign fetch_rresp = error_rresp;

endmodule
