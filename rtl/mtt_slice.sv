module mtt_slice
  import mtt_pkg::*;
#(
  parameter int QUEUE_DEPTH = mtt_pkg::QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // dispatch from the top
  input  logic disp_valid,
  output logic disp_ready,
  input  logic [DISPATCH_WIDTH-1:0] disp_data,

  // segments to the merge
  output logic seg_valid,
  input  logic seg_ready,
  output logic [127:0] seg_data,

  // fill writes from the walker
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [9:0] fill_index,
  input  logic fill_last,
  input  logic [255:0] fill_data,
  output logic fill_done
);

endmodule
