module mtt_reg_host_side
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the core domain, synchronized
  input  logic core_up,
  input  logic ready_sync,
  input  logic ack_sync,

  // register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // crossing to the core domain
  output logic request,
  output logic command_write,
  output logic [11:0] command_addr,
  output logic [31:0] command_wdata,
  output logic [127:0] command_descriptor,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETRY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic ready_seen;
  logic ack_seen;
  logic staging_select;
  logic [1:0] staging_index;
  logic accept;
  logic accept_local;
  logic accept_crossing;
  logic reissue;
  logic complete;
  logic [3:0] staging_write;
  logic [3:0] staging_clk;
  logic [31:0] staging_word [4];
  logic command_clk;
  logic rdata_load;
  logic rdata_clk;

  // synchronizer outputs, cleared by the register-port reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ready_seen <= ready_sync;
      ack_seen <= ack_sync;
    end
  end

  // access decode
  assign staging_select = reg_addr[11:4] == REG_DESC_WORD0[11:4];
  assign staging_index = reg_addr[3:2];

  // a new access waits for ready with the old acknowledge low, so that an acknowledge still in
  // flight from before a register-port reset never completes it
  assign accept = state == IDLE && reg_req && core_up && ready_seen && !ack_seen;
  assign accept_local = accept && staging_select;
  assign accept_crossing = accept && !staging_select;
  assign reissue = state == RETRY && core_up && ready_seen && !ack_seen;
  assign complete = state == REQUEST && core_up && ack_seen;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_local) begin
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (accept_crossing) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        // a core reset abandons the command, which is issued again after the descriptor clear
        REQUEST: begin
          if (!core_up) begin
            request <= 1'b0;
            state <= RETRY;
          end else if (ack_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        RETRY: begin
          if (reissue) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // staging words
  for (genvar word = 0; word < 4; word++) begin : g_staging
    assign staging_write[word] = accept_local && reg_write && staging_index == word;

    mtt_clock_gate u_staging_gate (
      .clk(clk),
      .enable(staging_write[word] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(staging_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge staging_clk[word]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= reg_wdata;
      end
    end

    assign staging_word[word] = value;
  end

  // the access is copied with the staging words, so that a register-port reset that clears them
  // cannot change a command the core is still running
  mtt_clock_gate u_command_gate (
    .clk(clk),
    .enable(accept_crossing),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= reg_write;
    command_addr <= reg_addr;
    command_wdata <= reg_wdata;
    command_descriptor <= {staging_word[3], staging_word[2], staging_word[1], staging_word[0]};
  end

  // read data
  assign rdata_load = accept_local || complete;

  mtt_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == IDLE) begin
      reg_rdata <= staging_word[staging_index];
    end else begin
      reg_rdata <= ack_rdata;
    end
  end

endmodule
