module mtt_axi_memory
  import mtt_model_pkg::*;
  import mtt_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic arvalid,
  output logic arready,
  input  logic [63:0] araddr,
  input  logic [3:0] arid,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  output logic rvalid,
  input  logic rready,
  output logic [511:0] rdata,
  output logic [3:0] rid,
  output logic [1:0] rresp,
  output logic rlast
);

  typedef struct {
    longint unsigned address;
    int beats;
    int error_beat;
    bit [1:0] error_rresp;
    bit injected;
  } burst_t;

  burst_t bursts [$];
  int beat = 0;
  int wait_cycles = 0;
  int hold_cycles = 0;
  random_source random;

  bit ar_waiting = 0;
  logic [63:0] held_address = 0;
  logic [7:0] held_length = 0;
  longint unsigned ar_rise = 0;

  longint unsigned fill_list = 0;
  longint unsigned fill_next = 0;
  int fill_left = 0;
  int fill_bursts = 0;
  bit fill_injected = 0;
  bit fill_error_seen = 0;
  longint unsigned fill_error_cycle = 0;

  logic next_arready = 0;
  logic next_rvalid = 0;
  logic [511:0] next_rdata = '0;
  logic [3:0] next_rid = '0;
  logic [1:0] next_rresp = '0;
  logic next_rlast = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int word = 0; word < 8; word++)
      line[64 * word +: 64] = random.next();
    return line;
  endfunction

  task automatic take_burst();
    longint unsigned address = araddr;
    int beats = int'(arlen) + 1;
    burst_t burst;

    if (arsize != 3'd6 || arburst != 2'd1 || arid != 4'd0 || arlen > 8'd15)
      fail($sformatf("burst at 0x%016h has arsize %0d arburst %0d arid %0d arlen %0d", address, arsize, arburst, arid, arlen));
    if (address[5:0] != 0)
      fail($sformatf("burst address 0x%016h is not 64-byte aligned", address));
    if ((address & 64'hfff) + 64 * beats > 4096)
      fail($sformatf("burst of %0d beats at 0x%016h crosses a 4 KB boundary", beats, address));
    if (bursts.size() >= 2)
      fail($sformatf("a third burst at 0x%016h while two are outstanding", address));

    // which fill the burst belongs to
    if (fill_active && fill_left > 0 && address == fill_next) begin
      if (fill_error_seen && ar_rise > fill_error_cycle)
        fail($sformatf("burst at 0x%016h was requested after the error response at cycle %0d", address, fill_error_cycle));
    end else if (list_beats.exists(address)) begin
      if (fill_active && fill_left > 0 && !fill_error_seen)
        fail($sformatf("fill of 0x%016h began while the fill of 0x%016h still had %0d beats to read", address, fill_list, fill_left));
      fill_list = address;
      fill_next = address;
      fill_left = list_beats[address];
      fill_bursts = 0;
      fill_active = 1;
      fill_error_seen = 0;
      fill_injected = inject_armed && inject_list == address;
      if (fill_injected) begin
        inject_armed = 0;
        two_outstanding_seen = 0;
        hold_cycles = 0;
      end
      if (fills_started.exists(address))
        fills_started[address]++;
      else
        fills_started[address] = 1;
    end else begin
      fail($sformatf("burst at 0x%016h starts no list and continues no fill", address));
    end
    if (beats > fill_left)
      fail($sformatf("burst of %0d beats at 0x%016h reads past the %0d beats left of the list at 0x%016h", beats, address,
                     fill_left, fill_list));

    burst.address = address;
    burst.beats = beats;
    burst.injected = fill_injected;
    burst.error_beat = -1;
    burst.error_rresp = inject_rresp;
    if (fill_injected && fill_bursts == inject_burst)
      burst.error_beat = inject_beat < beats ? inject_beat : beats - 1;
    if (bursts.size() == 0)
      wait_cycles = random.range(0, r_first_delay);
    bursts.push_back(burst);

    fill_left -= beats;
    fill_next += 64 * beats;
    fill_bursts++;
    bursts_seen++;
    if (fill_left == 0 && !fill_error_seen)
      fill_active = 0;
  endtask

  always @(posedge clk) begin
    if (random == null)
      random = new(seed * 31 + 7);
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      ar_waiting = 0;
      fill_active = 0;
      fill_left = 0;
      fill_error_seen = 0;
      next_arready = 0;
      next_rvalid = 0;
      next_rlast = 0;
      next_rresp = 0;
    end else begin
      if (bursts.size() > 0 && !rready)
        fail("axi_rready is low while a burst is outstanding");

      // address channel must hold while it waits
      if (ar_waiting && (!arvalid || araddr != held_address || arlen != held_length))
        fail("the read address channel changed before axi_arready");
      if (arvalid && !ar_waiting)
        ar_rise = cycle;

      // data beat taken
      if (rvalid && rready) begin
        beats_seen++;
        if (rresp != 0 && bursts[0].injected && !fill_error_seen) begin
          fill_error_seen = 1;
          fill_error_cycle = cycle;
          if (fills_failed.exists(fill_list))
            fills_failed[fill_list]++;
          else
            fills_failed[fill_list] = 1;
        end
        beat++;
        if (rlast)
          last_beat_cycle = cycle;
        if (beat == bursts[0].beats) begin
          bursts.pop_front();
          beat = 0;
          if (fill_error_seen && bursts.size() == 0)
            failed_fill_end_cycle = cycle;
          wait_cycles = random.range(0, r_first_delay);
        end
      end

      if (arvalid && arready)
        take_burst();
      ar_waiting = arvalid && !arready;
      held_address = araddr;
      held_length = arlen;

      // next beat
      if (!(rvalid && !rready)) begin
        bit present;
        present = 0;
        if (bursts.size() > 0) begin
          if (bursts[0].injected && inject_hold_for_two && !two_outstanding_seen) begin
            // an error must meet two outstanding bursts, so the first one waits for the second
            if (bursts.size() >= 2) begin
              two_outstanding_seen = 1;
            end else if (++hold_cycles > 400) begin
              note("the walker never had two bursts outstanding before the injected error");
              two_outstanding_seen = 1;
            end
          end else if (wait_cycles > 0) begin
            wait_cycles--;
          end else begin
            present = random.percent(r_valid_percent);
          end
        end
        next_rvalid = present;
        if (present) begin
          longint unsigned line;
          bit error;
          line = (bursts[0].address >> 6) + beat;
          error = beat == bursts[0].error_beat;
          next_rdata = error || !host_lines.exists(line) ? random_line() : host_lines[line];
          next_rresp = error ? bursts[0].error_rresp : 2'd0;
          next_rlast = beat == bursts[0].beats - 1;
          next_rid = 4'd0;
        end
      end

      next_arready = random.percent(ar_ready_percent);
    end
  end

  always @(negedge clk) begin
    arready = next_arready;
    rvalid = next_rvalid;
    rdata = next_rdata;
    rid = next_rid;
    rresp = next_rresp;
    rlast = next_rlast;
  end

endmodule
