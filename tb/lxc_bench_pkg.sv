package lxc_bench_pkg;

  import lxc_model_pkg::*;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  typedef struct {
    bit [31:0] address;
    int        job;
    bit        last;                    // last request of its kind in its tile
  } expected_t;

  // SETTINGS, EXPECTATIONS AND MEASUREMENTS OF ONE CHANNEL CONTROLLER
  class channel_state;
    int         channel;
    int         latency = 24;
    int         slots = 0;              // reads held until their data is taken, 0 for no limit
    int         write_slots = 0;        // writes held until their data is taken
    int         request_stall = 0;      // 0 never, 1 toggling, 2 long, 3 mixed
    int         write_stall = 0;
    int         read_gap = 0;
    bit         hold = 1'b0;            // refuse every request while set
    int         drop_after = 0;         // write transfers of a burst before ready drops for 5 cycles, 0 never
    bit         log_requests = 1'b0;    // keep the address of every taken request
    line_memory memory;

    expected_t  expected_reads[$];
    expected_t  expected_writes[$];

    longint     lines;
    longint     first_request;
    longint     last_write;
    longint     last_read_transfer;
    longint     last_write_request;
    longint     first_write_transfer;
    longint     poisoned_words;
    longint     read_transfers;
    longint     write_transfers;
    longint     held_read_writes;       // write transfers while read data waited
    int         open_reads;             // taken read requests whose data is not yet taken
    int         open_writes;            // taken write requests whose data has not arrived
    bit [31:0]  read_log[$];
    bit [31:0]  write_log[$];

    function new(int number);
      channel = number;
      memory = new(32'(number));
      mark();
    endfunction

    function void mark();
      lines = 0;
      first_request = -1;
      last_write = -1;
      last_read_transfer = -1;
      last_write_request = -1;
      first_write_transfer = -1;
      held_read_writes = 0;
      read_log.delete();
      write_log.delete();
    endfunction

    function void quiet();
      request_stall = 0;
      write_stall = 0;
      read_gap = 0;
      slots = 0;
      write_slots = 0;
      hold = 1'b0;
      drop_after = 0;
      log_requests = 1'b0;
    endfunction
  endclass

  channel_state channels [4];

  // MEMORY COMPARISON
  typedef struct {
    bit [31:0] address;
    int        word;
    bit [71:0] actual;
    bit [71:0] expected;
  } mismatch_t;

  function automatic void compare_memory(input line_memory actual, input line_memory expected,
                                         output mismatch_t mismatches[$]);
    mismatch_t entry;
    line_t a;
    line_t e;
    mismatches = {};
    foreach (expected.line[address]) begin
      a = actual.fetch(address);
      e = expected.line[address];
      if (a != e)
        for (int w = 0; w < 8; w++)
          if (a[72*w +: 72] != e[72*w +: 72]) begin
            entry.address = address;
            entry.word = w;
            entry.actual = a[72*w +: 72];
            entry.expected = e[72*w +: 72];
            mismatches.push_back(entry);
          end
    end
    foreach (actual.line[address])
      if (!expected.line.exists(address)) begin
        a = actual.line[address];
        e = expected.fetch(address);
        if (a != e)
          for (int w = 0; w < 8; w++)
            if (a[72*w +: 72] != e[72*w +: 72]) begin
              entry.address = address;
              entry.word = w;
              entry.actual = a[72*w +: 72];
              entry.expected = e[72*w +: 72];
              mismatches.push_back(entry);
            end
      end
  endfunction

  // Every line must equal either its value before the jobs or after them
  function automatic int compare_either(line_memory actual, line_memory old, line_memory updated);
    int count;
    line_t a;
    count = 0;
    foreach (updated.line[address]) begin
      a = actual.fetch(address);
      if (a != updated.line[address] && a != old.fetch(address)) begin
        if (count < 4)
          $display("  line %08x is neither the old nor the new value", address);
        count++;
      end
    end
    foreach (actual.line[address])
      if (!updated.line.exists(address) && actual.line[address] != old.fetch(address)) begin
        if (count < 4)
          $display("  line %08x written outside the jobs", address);
        count++;
      end
    return count;
  endfunction

  // LANE MAPS
  function automatic bit [63:0] permutation_map();
    int lane [16];
    bit [63:0] map;
    foreach (lane[i])
      lane[i] = i;
    lane.shuffle();
    foreach (lane[i])
      map[4*i +: 4] = 4'(lane[i]);
    return map;
  endfunction

  function automatic bit [63:0] random_map();
    return {$urandom, $urandom};
  endfunction

  // Eight-byte map whose pairs differ in bit 0, as a permutation or with repeats
  function automatic bit [63:0] pair_map(bit permutation);
    int pair [8];
    bit [63:0] map;
    bit swap;
    foreach (pair[i])
      pair[i] = permutation ? i : $urandom_range(0, 7);
    if (permutation)
      pair.shuffle();
    foreach (pair[i]) begin
      swap = $urandom_range(0, 1);
      map[8*i +: 4] = 4'(2 * pair[i] + int'(swap));
      map[8*i+4 +: 4] = 4'(2 * pair[i] + int'(!swap));
      if (!permutation && $urandom_range(0, 2) == 0)
        map[8*i+4 +: 4] = {3'($urandom_range(0, 7)), !swap};
    end
    return map;
  endfunction

  // THE TEST PROGRAM
  class lxc_bench;
    virtual lxc_bench_if vif;

    function new(virtual lxc_bench_if bench_if);
      real core_period;
      vif = bench_if;
      core_period = 1.0;
      void'($value$plusargs("period_ns=%f", core_period));
      latency_stated = core_period > 0.99 && core_period < 1.01;
    endfunction

    // REGISTER MAP
    localparam bit [15:0] ID_ADDR         = 16'h0000;
    localparam bit [15:0] IRQ_STATUS_ADDR = 16'h0004;
    localparam bit [15:0] IRQ_ENABLE_ADDR = 16'h0008;
    localparam bit [15:0] FMT_DATA_ADDR   = 16'h0010;
    localparam bit [15:0] FMT_CMD_ADDR    = 16'h0020;
    localparam bit [15:0] FMT_VALID_ADDR  = 16'h0030;
    localparam bit [15:0] SRC_OFFSET      = 16'h00;
    localparam bit [15:0] DST_OFFSET      = 16'h04;
    localparam bit [15:0] STRIDE_OFFSET   = 16'h08;
    localparam bit [15:0] COUNT_OFFSET    = 16'h0c;
    localparam bit [15:0] CTRL_OFFSET     = 16'h10;
    localparam bit [15:0] PUSH_OFFSET     = 16'h14;
    localparam bit [15:0] STATUS_OFFSET   = 16'h18;
    localparam bit [15:0] CORRECTED_OFFSET     = 16'h20;
    localparam bit [15:0] UNCORRECTABLE_OFFSET = 16'h24;
    localparam bit [15:0] PARITY_OFFSET        = 16'h28;
    localparam bit [31:0] ID_VALUE        = 32'h4c584301;

    function automatic bit [15:0] channel_register(int channel, bit [15:0] offset);
      return 16'h0100 + 16'(channel) * 16'h0040 + offset;
    endfunction

    // RING DRIVER
    // A queued slot is driven at the next ring edge and sampled by the node one
    // edge later. Idle slots may carry flits for other nodes.
    typedef struct {
      bit        valid;
      bit [63:0] data;
    } slot_t;

    slot_t  ring_queue[$];
    int     foreign_rate = 0;
    longint ring_cycle = 0;

    function automatic bit [63:0] foreign_flit();
      bit [63:0] flit;
      flit = {$urandom, $urandom};
      if (flit[55:52] == 4'd1 && flit[51:50] < 2'd2)
        flit[51] = 1'b1;
      return flit;
    endfunction

    task automatic ring_driver();
      slot_t slot;
      forever begin
        @(posedge vif.ring_clk);
        ring_cycle++;
        if (ring_queue.size() > 0)
          slot = ring_queue.pop_front();
        else begin
          slot.valid = foreign_rate > 0 && $urandom_range(0, 99) < foreign_rate;
          slot.data = foreign_flit();
        end
        vif.ring_in_valid <= slot.valid;
        vif.ring_in_data <= slot.valid ? slot.data : {$urandom, $urandom};
      end
    endtask

    // RING MONITOR
    // The node is judged to take flits from the fourth edge that samples the
    // ring reset released. Around the fall of the reset its outputs are
    // judged loosely. Its registers still load normally up to the third edge
    // that samples the reset low, so the response latency is judged up to
    // there, and an access still unanswered when the node enters reset is
    // lost without a response.
    bit        access_open = 1'b0;
    bit [7:0]  access_tag = 8'h00;
    bit [15:0] access_address;
    bit        access_write;
    bit        access_done;
    bit        access_lost;
    bit [31:0] access_data;
    bit        access_error;
    bit [1:0]  forward_due = 2'b00;        // by edges still to go
    bit [63:0] forward_flit [2];
    bit [1:0]  output_open = 2'b11;  // at power-on the node's output holds no known flit until the reset reaches it
    int        ring_low_edges = 0;
    int        ring_high_edges = 0;
    bit        ring_was_reset = 1'b0;
    bit        node_working = 1'b0;  // the node's registers load normally at this edge
    bit        node_was_working = 1'b0;
    longint    responses = 0;
    longint    forwarded = 0;
    longint    monitor_cycle = 0;
    longint    access_start;
    longint    access_latency;

    // Response latency
    bit        latency_stated;       // the Interface gives the latency for core_clk at 1.0 GHz only
    bit        request_taken;
    longint    request_edge;
    bit        latency_failed;
    longint    answered_after_7 = 0;
    longint    answered_after_8 = 0;
    longint    answered_later = 0;   // behind flits to forward

    function automatic bit response_matches(bit [63:0] flit);
      return access_open && !access_done && flit[51:50] == 2'd2 && flit[55:52] == 4'd1 &&
             flit[63:56] == access_tag && flit[47:32] == access_address;
    endfunction

    function automatic bit request_matches(bit [63:0] flit);
      return access_open && flit[51:50] == {1'b0, access_write} && flit[55:52] == 4'd1 &&
             flit[63:56] == access_tag && flit[47:32] == access_address;
    endfunction

    // A request sampled at edge k is answered in the output cycle that starts
    // at edge k+7 or later, and at the latest in the first cycle from edge
    // k+8 on that carries no forwarded flit. The output cycle judged here
    // started at the edge before this one.
    function automatic void judge_latency();
      longint delay;
      bit response;
      response = !forward_due[1] && vif.ring_out_valid && response_matches(vif.ring_out_data);
      if (!latency_stated || !node_was_working || !access_open || access_done || latency_failed)
        return;
      if (!request_taken) begin
        if (response) begin
          fail($sformatf("response for %04x on ring_out without a request taken by the node", access_address));
          latency_failed = 1'b1;
        end
        return;
      end
      delay = monitor_cycle - 1 - request_edge;
      if (response) begin
        if (delay < 7) begin
          fail($sformatf("response for %04x on ring_out from edge k+%0d after its request at edge k, before k+7",
                         access_address, delay));
          latency_failed = 1'b1;
        end else if (delay == 7)
          answered_after_7++;
        else if (delay == 8)
          answered_after_8++;
        else
          answered_later++;
      end else if (!forward_due[1] && delay >= 8) begin
        fail($sformatf("free ring slot from edge k+%0d after the request for %04x at edge k left without its response",
                       delay, access_address));
        latency_failed = 1'b1;
      end
    endfunction

    task automatic ring_monitor();
      bit opening;
      bit quiet;
      forever begin
        @(posedge vif.ring_clk);
        monitor_cycle++;
        node_was_working = node_working;

        if (!vif.ring_rst_n) begin
          ring_low_edges++;
          ring_high_edges = 0;
          ring_was_reset = 1'b1;
        end else begin
          ring_high_edges++;
          ring_low_edges = 0;
        end
        node_working = vif.ring_rst_n ? ring_was_reset && ring_high_edges >= 4 : node_working && ring_low_edges <= 3;
        if (access_open && !vif.ring_rst_n && !node_working)
          access_lost = 1'b1;
        opening = !vif.ring_rst_n && ring_low_edges <= 4;
        quiet = (!vif.ring_rst_n && ring_low_edges > 4) || (vif.ring_rst_n && ring_was_reset && ring_high_edges <= 4);

        // Outputs
        // A flit sampled at edge k is on ring_out from edge k+1 to k+2.
        judge_latency();
        if (quiet && (vif.ring_out_valid || vif.ring_out_irq))
          fail($sformatf("ring output high in ring reset (valid %0b irq %0b)", vif.ring_out_valid, vif.ring_out_irq));
        if (output_open != 2'b00) begin
          if (vif.ring_out_valid && response_matches(vif.ring_out_data)) begin
            access_done = 1'b1;
            access_data = vif.ring_out_data[31:0];
            access_error = vif.ring_out_data[49];
          end
        end else if (!quiet && ring_was_reset) begin
          if (forward_due[1]) begin
            if (!vif.ring_out_valid || vif.ring_out_data != forward_flit[1])
              fail($sformatf("flit %016x not forwarded (ring_out %0b %016x)", forward_flit[1],
                             vif.ring_out_valid, vif.ring_out_data));
            forwarded++;
          end else if (vif.ring_out_valid) begin
            if (!response_matches(vif.ring_out_data))
              fail($sformatf("unexpected flit %016x on ring_out", vif.ring_out_data));
            else begin
              if (vif.ring_out_data[48])
                fail("reserved bit 48 set in a response");
              if (access_write && vif.ring_out_data[31:0] != 32'h0)
                fail("write response carries data");
              access_done = 1'b1;
              access_data = vif.ring_out_data[31:0];
              access_error = vif.ring_out_data[49];
              access_latency = monitor_cycle - access_start;
              responses++;
            end
          end
        end

        // Inputs
        // A flit sampled at the last edge before the node enters reset is
        // never forwarded.
        output_open = {output_open[0], opening};
        forward_due[1] = forward_due[0] && node_working;
        forward_flit[1] = forward_flit[0];
        forward_due[0] = 1'b0;
        if (vif.ring_in_valid && node_working) begin
          if (!(vif.ring_in_data[55:52] == 4'd1 && vif.ring_in_data[51:50] < 2'd2)) begin
            forward_due[0] = 1'b1;
            forward_flit[0] = vif.ring_in_data;
          end else if (!request_taken && request_matches(vif.ring_in_data)) begin
            request_taken = 1'b1;
            request_edge = monitor_cycle;
          end
        end
      end
    endtask

    // RING MASTER
    task automatic ring_wait(int cycles);
      repeat (cycles) @(posedge vif.ring_clk);
    endtask

    task automatic ring_send(bit write, bit [15:0] address, bit [31:0] data, bit [7:0] tag);
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = {tag, 4'd1, write ? 2'd1 : 2'd0, 1'b0, 1'b0, address, data};
      ring_queue.push_back(slot);
    endtask

    // One access, with at most one outstanding. A ring reset loses it.
    task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit error, output bit answered);
      int waited;
      access_tag = access_tag + 8'd1;
      access_address = address;
      access_write = write;
      access_done = 1'b0;
      access_lost = 1'b0;
      request_taken = 1'b0;
      latency_failed = 1'b0;
      access_open = 1'b1;
      access_start = monitor_cycle;
      ring_send(write, address, data, access_tag);
      waited = 0;
      while (!access_done && !access_lost && waited < 2000) begin
        @(posedge vif.ring_clk);
        waited++;
      end
      if (!access_done && !access_lost)
        fail($sformatf("no response to the access of %04x", address));
      #0.1;
      access_open = 1'b0;
      answered = access_done;
      error = access_error;
      read_data = access_data;
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] data, bit expect_error = 1'b0);
      bit [31:0] read_data;
      bit error;
      bit answered;
      ring_access(1'b1, address, data, read_data, error, answered);
      if (answered && error != expect_error)
        fail($sformatf("write of %08x to %04x answered with error %0b", data, address, error));
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
      bit error;
      bit answered;
      ring_access(1'b0, address, 32'h0, data, error, answered);
      if (answered && error)
        fail($sformatf("read of %04x answered with an error", address));
    endtask

    task automatic reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %04x reads %08x, expected %08x under mask %08x", address, data, expected, mask));
    endtask

    // FORMAT TABLE AND REGISTER SHADOWS
    // Tests name entries by number, and each run places them at random in
    // the table
    int         entry_map [128];
    int         entry_logical [128];
    bit [127:0] format_entry [128];
    bit         format_known [128];
    bit         format_valid [128];
    bit [31:0]  channel_shadow [4][5];
    bit         channel_shadow_known [4][5];
    bit [7:0]   irq_enable = 8'h00;

    // EXPECTED COUNTS PER CHANNEL
    longint     corrected_expected [4];
    longint     uncorrectable_expected [4];
    longint     parity_expected [4];
    int         completed_expected [4];
    int         errored_expected [4];
    int         accepted_jobs [4];
    bit [7:0]   irq_expected = 8'h00;
    line_memory model_memory [4];
    line_memory before_memory [4];
    int         job_serial = 0;

    function automatic bit [127:0] make_format(bit [63:0] lanemap, bit [15:0] fieldmask, bit width);
      bit [127:0] value;
      value = {$urandom, $urandom, $urandom, $urandom};
      value[63:0] = lanemap;
      value[79:64] = fieldmask;
      value[80] = width;
      return value;
    endfunction

    task automatic write_format(int entry, bit [127:0] value);
      for (int i = 0; i < 4; i++)
        reg_write(FMT_DATA_ADDR + 16'(4 * i), value[32*i +: 32]);
      reg_write(FMT_CMD_ADDR, 32'(entry_map[entry]));
      format_entry[entry] = value;
      format_known[entry] = 1'b1;
      format_valid[entry] = 1'b1;
    endtask

    function automatic job_t job_of(bit reverse, bit [31:0] source, bit [31:0] destination, bit [31:0] stride,
                                    bit [15:0] count, int entry);
      job_t job;
      job.reverse = reverse;
      job.source = source;
      job.destination = destination;
      job.stride = stride;
      job.count = count;
      job.lanemap = format_entry[entry][63:0];
      job.fieldmask = format_entry[entry][79:64];
      job.width = format_entry[entry][80];
      return job;
    endfunction

    // Channel registers are written only when they change
    task automatic set_channel_register(int channel, int index, bit [31:0] value);
      if (!channel_shadow_known[channel][index] || channel_shadow[channel][index] != value) begin
        reg_write(channel_register(channel, 16'(4 * index)), value);
        channel_shadow[channel][index] = value;
        channel_shadow_known[channel][index] = 1'b1;
      end
    endtask

    // Push one job. expect_accept: 1 accepted, 0 refused, 2 either (queue full).
    task automatic push_job(input int channel, input bit reverse, input bit [31:0] source,
                            input bit [31:0] destination, input bit [31:0] stride, input bit [15:0] count,
                            input int entry, output bit accepted, input int expect_accept = 1);
      job_t job;
      bit predicted;
      bit [31:0] reads[$];
      bit [31:0] writes[$];
      int added_reads;
      int added_writes;
      expected_t expected;
      bit [31:0] read_data;
      bit error;
      bit answered;
      outcome_t outcome;

      set_channel_register(channel, 0, source);
      set_channel_register(channel, 1, destination);
      set_channel_register(channel, 2, stride);
      set_channel_register(channel, 3, {16'h0, count});
      set_channel_register(channel, 4, {23'h0, reverse, 1'b0, 7'(entry_map[entry])});

      job = job_of(reverse, source, destination, stride, count, entry);
      predicted = format_valid[entry] && !job_refused(job);
      if (expect_accept == 1 && !predicted)
        fail("bench: a job that should be accepted is not");

      // Expected requests go in ahead of the push, since the job can start
      // before its response returns.
      added_reads = 0;
      added_writes = 0;
      job_serial++;
      if (predicted) begin
        expected.job = job_serial;
        for (int unsigned t = 0; t < tile_count(job); t++) begin
          tile_requests(job, t, reads, writes);
          foreach (reads[i]) begin
            expected.address = reads[i];
            expected.last = i == reads.size() - 1;
            channels[channel].expected_reads.push_back(expected);
          end
          foreach (writes[i]) begin
            expected.address = writes[i];
            expected.last = i == writes.size() - 1;
            channels[channel].expected_writes.push_back(expected);
          end
          added_reads += reads.size();
          added_writes += writes.size();
        end
      end

      ring_access(1'b1, channel_register(channel, PUSH_OFFSET), $urandom, read_data, error, answered);
      if (!answered)
        fail("push got no response");
      accepted = !error;
      if (!accepted) begin
        repeat (added_reads) void'(channels[channel].expected_reads.pop_back());
        repeat (added_writes) void'(channels[channel].expected_writes.pop_back());
      end
      if (accepted && !predicted)
        fail($sformatf("push on channel %0d accepted, expected a refusal", channel));
      if (!accepted && expect_accept == 1)
        fail($sformatf("push on channel %0d refused, expected it accepted", channel));
      if (accepted && expect_accept == 0)
        fail($sformatf("push on channel %0d accepted, expected a refusal", channel));
      if (accepted) begin
        outcome = apply_job(model_memory[channel], job);
        corrected_expected[channel] += outcome.corrected;
        uncorrectable_expected[channel] += outcome.uncorrectable;
        completed_expected[channel]++;
        if (outcome.error)
          errored_expected[channel]++;
        accepted_jobs[channel]++;
        irq_expected[channel] = 1'b1;
        if (outcome.error)
          irq_expected[4 + channel] = 1'b1;
      end
    endtask

    task automatic push(int channel, bit reverse, bit [31:0] source, bit [31:0] destination,
                        bit [31:0] stride, bit [15:0] count, int entry);
      bit accepted;
      push_job(channel, reverse, source, destination, stride, count, entry, accepted, 1);
    endtask

    // Copy each controller's memory into the model at the start of a phase
    task automatic sync_models();
      for (int c = 0; c < 4; c++) begin
        model_memory[c] = channels[c].memory.copy();
        before_memory[c] = channels[c].memory.copy();
      end
    endtask

    // Wait until the channels of the mask have finished all their jobs
    task automatic wait_idle(bit [3:0] mask, int limit_us = 200);
      bit [31:0] status;
      realtime start;
      start = $realtime;
      for (int c = 0; c < 4; c++)
        if (mask[c]) begin
          forever begin
            reg_read(channel_register(c, STATUS_OFFSET), status);
            if (status[2:0] == 3'b000 && status[15:8] == 8'(completed_expected[c]))
              break;
            if ($realtime - start > limit_us * 1000.0) begin
              fail($sformatf("channel %0d did not finish its jobs (STATUS %08x)", c, status));
              break;
            end
          end
        end
    endtask

    // Compare memory, counters and status of one channel with the model
    task automatic check_channel(int channel);
      mismatch_t mismatches[$];
      if (channels[channel].expected_reads.size() > 0 || channels[channel].expected_writes.size() > 0)
        fail($sformatf("channel %0d left %0d reads and %0d writes of its jobs unrequested", channel,
                       channels[channel].expected_reads.size(), channels[channel].expected_writes.size()));
      if (channels[channel].open_reads > 0 || channels[channel].open_writes > 0)
        fail($sformatf("channel %0d finished its jobs with %0d read lines not taken and %0d write lines not sent",
                       channel, channels[channel].open_reads, channels[channel].open_writes));
      compare_memory(channels[channel].memory, model_memory[channel], mismatches);
      foreach (mismatches[i]) begin
        if (i < 6)
          $display("  channel %0d line %08x word %0d: %018x, expected %018x", channel,
                   mismatches[i].address, mismatches[i].word, mismatches[i].actual, mismatches[i].expected);
      end
      if (mismatches.size() > 0)
        fail($sformatf("channel %0d memory differs from the model in %0d words", channel, mismatches.size()));
      check_counters(channel);
    endtask

    function automatic bit [31:0] saturated(longint value);
      return value > 65535 ? 32'hffff : 32'(value);
    endfunction

    task automatic check_counters(int channel);
      reg_expect(channel_register(channel, CORRECTED_OFFSET), saturated(corrected_expected[channel]), 32'hffff);
      reg_expect(channel_register(channel, UNCORRECTABLE_OFFSET), saturated(uncorrectable_expected[channel]), 32'hffff);
      reg_expect(channel_register(channel, PARITY_OFFSET), saturated(parity_expected[channel]), 32'hffff);
      reg_expect(channel_register(channel, STATUS_OFFSET),
                 {8'h0, 8'(errored_expected[channel]), 8'(completed_expected[channel]), 8'h0}, 32'h00ffff07);
    endtask

    task automatic check_irq();
      reg_expect(IRQ_STATUS_ADDR, {24'h0, irq_expected});
      ring_wait(6);
      if (vif.ring_out_irq != |(irq_expected & irq_enable))
        fail($sformatf("ring_out_irq is %0b with status %02x and enable %02x", vif.ring_out_irq, irq_expected, irq_enable));
    endtask

    task automatic clear_counters(int channel);
      reg_write(channel_register(channel, CORRECTED_OFFSET), $urandom);
      reg_write(channel_register(channel, UNCORRECTABLE_OFFSET), $urandom);
      reg_write(channel_register(channel, PARITY_OFFSET), $urandom);
      corrected_expected[channel] = 0;
      uncorrectable_expected[channel] = 0;
      parity_expected[channel] = 0;
    endtask

    task automatic check_all();
      for (int c = 0; c < 4; c++)
        check_channel(c);
      check_irq();
    endtask

    // Everything the core reset clears
    task automatic forget_core();
      for (int c = 0; c < 4; c++) begin
        corrected_expected[c] = 0;
        uncorrectable_expected[c] = 0;
        parity_expected[c] = 0;
        completed_expected[c] = 0;
        errored_expected[c] = 0;
        for (int i = 0; i < 5; i++)
          channel_shadow_known[c][i] = 1'b0;
      end
      for (int f = 0; f < 128; f++)
        format_valid[f] = 1'b0;
      irq_expected = 8'h00;
      irq_enable = 8'h00;
    endtask

    // REGION ALLOCATION
    bit [31:0] next_region;

    function automatic bit [31:0] region(int unsigned lines);
      bit [31:0] base;
      base = next_region;
      next_region = next_region + 32'(lines) + 32'($urandom_range(0, 40));
      return base;
    endfunction

    function automatic int unsigned field_lines(bit width, bit [15:0] count);
      int unsigned tiles;
      tiles = (int'(count) + 15) / 16;
      return width ? 2 * tiles : tiles;
    endfunction

    // A job on fresh lines with a stride at least one field array long
    task automatic push_fresh(input int channel, input bit reverse, input bit [15:0] count, input int entry,
                              output bit [31:0] source, output bit [31:0] destination, output bit [31:0] stride);
      int unsigned records;
      records = 16 * ((int'(count) + 15) / 16);
      stride = 32'(field_lines(format_entry[entry][80], count) + $urandom_range(0, 3));
      if (reverse) begin
        source = region(16 * stride);
        destination = region(records);
      end else begin
        source = region(records);
        destination = region(16 * stride);
      end
      push(channel, reverse, source, destination, stride, count, entry);
    endtask

    // ERROR INJECTION
    // Errors go into the controller's memory and the model's alike. One or two
    // bits are flipped, or for 3 check bits 0 and 1 as in a poisoned word.
    task automatic inject(int channel, bit [31:0] address, int word, int bits);
      line_t line;
      int first;
      int second;
      line = channels[channel].memory.fetch(address);
      first = $urandom_range(0, 71);
      second = (first + $urandom_range(1, 71)) % 72;
      if (bits == 3)
        line[72 * word + 64 +: 2] = ~line[72 * word + 64 +: 2];
      else
        line[72 * word + first] = ~line[72 * word + first];
      if (bits == 2)
        line[72 * word + second] = ~line[72 * word + second];
      channels[channel].memory.store(address, line);
      model_memory[channel].store(address, line);
    endtask

    // A column's syndrome flips its data bit and a one-bit syndrome its check
    // bit. Any other flips a random data bit and the check bits for the rest.
    task automatic inject_syndrome(int channel, bit [31:0] address, int word, bit [7:0] syndrome);
      line_t line;
      int data_bit;
      if (syndrome == 8'h00)
        return;
      line = channels[channel].memory.fetch(address);
      if ($countones(syndrome) == 1) begin
        line[72 * word + 64 +: 8] = line[72 * word + 64 +: 8] ^ syndrome;
      end else begin
        data_bit = $urandom_range(0, 63);
        for (int j = 0; j < 64; j++)
          if (COLUMNS[j] == syndrome)
            data_bit = j;
        line[72 * word + data_bit] = ~line[72 * word + data_bit];
        line[72 * word + 64 +: 8] = line[72 * word + 64 +: 8] ^ syndrome ^ COLUMNS[data_bit];
      end
      channels[channel].memory.store(address, line);
      model_memory[channel].store(address, line);
    endtask


    // RESETS
    task automatic wait_core_out_of_reset();
      repeat (8) @(posedge vif.core_clk);
    endtask

    // Both resets for the minimum length, then wait out the quiet time
    task automatic reset_both(real length = 80.0);
      ring_queue.delete();
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      #(length);
      vif.core_rst_n = 1'b1;
      vif.ring_rst_n = 1'b1;
      forget_core();
      ring_wait(5);
    endtask

    task automatic core_reset_pulse(real length = 80.0);
      vif.core_rst_n = 1'b0;
      #(length);
      vif.core_rst_n = 1'b1;
      forget_core();
    endtask

    task automatic ring_reset_pulse(real length = 80.0);
      ring_queue.delete();
      vif.ring_rst_n = 1'b0;
      #(length);
      vif.ring_rst_n = 1'b1;
    endtask

    // Registers that a core reset clears
    task automatic check_core_cleared();
      reg_expect(IRQ_STATUS_ADDR, 32'h0);
      reg_expect(IRQ_ENABLE_ADDR, 32'h0);
      for (int i = 0; i < 4; i++) begin
        reg_expect(FMT_DATA_ADDR + 16'(4 * i), 32'h0);
        reg_expect(FMT_VALID_ADDR + 16'(4 * i), 32'h0);
      end
      reg_expect(FMT_CMD_ADDR, 32'h0);
      for (int c = 0; c < 4; c++) begin
        reg_expect(channel_register(c, SRC_OFFSET), 32'h0);
        reg_expect(channel_register(c, DST_OFFSET), 32'h0);
        reg_expect(channel_register(c, STRIDE_OFFSET), 32'h0);
        reg_expect(channel_register(c, COUNT_OFFSET), 32'h0);
        reg_expect(channel_register(c, CTRL_OFFSET), 32'h0);
        check_counters(c);
      end
    endtask

    // The table keeps its entries through a core reset, without their valid bits
    task automatic check_entry_kept(int entry);
      bit [31:0] data;
      bit accepted;
      reg_write(FMT_CMD_ADDR, 32'h100 | 32'(entry_map[entry]));
      for (int i = 0; i < 4; i++)
        reg_expect(FMT_DATA_ADDR + 16'(4 * i), format_entry[entry][32*i +: 32]);
      push_job(0, 1'b0, 32'h1000, 32'h2000, 32'h10, 16'd16, entry, accepted, 0);
    endtask

    // FORMATS
    task automatic random_formats(int first, int count);
      bit width;
      bit [63:0] map;
      bit [15:0] mask;
      for (int f = first; f < first + count; f++) begin
        width = 1'($urandom_range(0, 1));
        if (width) begin
          map = pair_map(1'($urandom_range(0, 1)));
          mask = 16'($urandom);
          if (mask[7:0] == 8'h00)
            mask[$urandom_range(0, 7)] = 1'b1;
        end else begin
          map = $urandom_range(0, 1) ? permutation_map() : random_map();
          mask = 16'($urandom) | 16'($urandom);
          if (mask == 16'h0)
            mask = 16'h8000;
        end
        case ($urandom_range(0, 7))
          0, 1: mask = 16'hffff;
          2: mask = 16'(1 << $urandom_range(0, width ? 7 : 15)) | (width ? 16'($urandom) & 16'hff00 : 16'h0);
          default: ;
        endcase
        write_format(f, make_format(map, mask, width));
      end
    endtask

    function automatic bit [15:0] random_count(int most);
      return 16'($urandom_range(1, most));
    endfunction

    // Random jobs, at most two a channel, then a check
    task automatic random_phase(int first_format, int formats, int most_records, int jobs_per_channel = 2);
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      sync_models();
      for (int j = 0; j < jobs_per_channel; j++)
        for (int c = 0; c < 4; c++)
          push_fresh(c, 1'($urandom_range(0, 1)), random_count(most_records),
                     first_format + $urandom_range(0, formats - 1), source, destination, stride);
      wait_idle(4'hf);
      check_all();
    endtask

    // TESTS

    task automatic test_workload();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      longint first;
      longint last;
      longint lines;
      real figure;
      write_format(1, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(2, make_format(pair_map(1'b1), 16'hffff, 1'b1));
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = 24;
        channels[c].hold = 1'b1;
      end
      sync_models();
      push_fresh(0, 1'b0, 16'd1024, 1, source, destination, stride);
      push_fresh(1, 1'b1, 16'd1024, 1, source, destination, stride);
      push_fresh(2, 1'b0, 16'd1024, 2, source, destination, stride);
      push_fresh(3, 1'b1, 16'd1024, 2, source, destination, stride);

      // The four streams start in one cycle, as the pushes are far apart
      @(posedge vif.core_clk);
      #0.1;
      for (int c = 0; c < 4; c++) begin
        channels[c].mark();
        channels[c].hold = 1'b0;
      end
      wait_idle(4'hf);
      check_all();

      first = channels[0].first_request;
      last = channels[0].last_write;
      lines = 0;
      for (int c = 0; c < 4; c++) begin
        if (channels[c].first_request < first)
          first = channels[c].first_request;
        if (channels[c].last_write > last)
          last = channels[c].last_write;
        lines += channels[c].lines;
      end
      figure = real'(lines) / (4.0 * real'(last - first + 1));
      $display("FIGURE lines_per_cycle %0.4f", figure);
      $display("workload: %0d lines in %0d cycles", lines, last - first + 1);
      if (figure < 0.92)
        fail($sformatf("throughput %0.4f below 0.92 lines per cycle", figure));
    endtask

    task automatic test_turnaround();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      int latency [4] = '{20, 24, 31, 40};
      int entry;
      longint turnaround;
      longint largest;
      int tiles;
      write_format(1, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(2, make_format(pair_map(1'b1), 16'hffff, 1'b1));
      write_format(3, make_format(random_map(), 16'($urandom) | 16'h0001, 1'b0));
      write_format(4, make_format(pair_map(1'b0), 16'h00f0, 1'b1));
      largest = 0;
      tiles = 0;
      for (int round = 0; round < 4; round++) begin
        sync_models();
        for (int c = 0; c < 4; c++) begin
          channels[c].quiet();
          channels[c].latency = latency[(c + round) % 4];
          channels[c].mark();
          entry = 1 + (c + round) % 4;
          push_fresh(c, 1'((c + round / 2) % 2), 16'd16, entry, source, destination, stride);
        end
        wait_idle(4'hf);
        check_all();
        for (int c = 0; c < 4; c++) begin
          if (channels[c].last_write_request < channels[c].last_read_transfer &&
              channels[c].first_write_transfer > channels[c].last_read_transfer) begin
            turnaround = channels[c].first_write_transfer - channels[c].last_read_transfer;
            tiles++;
            if (turnaround > largest)
              largest = turnaround;
            if (turnaround > 10)
              fail($sformatf("turnaround of %0d cycles on channel %0d, expected 10", turnaround, c));
          end
        end
      end
      if (tiles < 8)
        fail($sformatf("only %0d uncontended tiles", tiles));
      $display("turnaround: %0d uncontended tiles", tiles);
      $display("FIGURE turnaround_cycles %0d", largest);
    endtask

    task automatic test_formats();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      bit [31:0] columns [2];
      bit [31:0] records [2];
      random_formats(0, 12);
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(1, 40);
        channels[c].request_stall = $urandom_range(0, 1);
        channels[c].write_stall = $urandom_range(0, 1);
      end
      for (int phase = 0; phase < 3; phase++)
        random_phase(0, 12, 80);
      next_region = 32'hffff_fe00;
      random_phase(0, 12, 40, 1);

      // Pushes of formats with no field present are refused
      write_format(12, make_format(random_map(), 16'h0000, 1'b0));
      write_format(13, make_format(pair_map(1'b1), 16'($urandom) & 16'hff00, 1'b1));
      sync_models();
      for (int c = 0; c < 4; c++) begin
        bit accepted;
        push_job(c, c >= 2, 32'h0000_1000, 32'h0010_0000, 32'd4, 16'(random_count(40)), 12 + c % 2, accepted, 0);
      end
      wait_idle(4'hf);
      check_all();

      // Two-tile jobs with a stride of 5 against addresses written out from
      // the address rule, apart from the model: 4-byte line f*T + t and
      // 8-byte line f*T + 2t + h, each field in one array. Channels 0 and 1
      // convert forward, 1 across the top of the address space, and 2 and 3
      // convert lines at the same addresses in reverse.
      write_format(14, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(15, make_format(pair_map(1'b1), 16'h00ff, 1'b1));
      sync_models();
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(1, 30);
        channels[c].log_requests = 1'b1;
      end
      next_region = 32'h4000_0000;
      columns[0] = region(16 * 5);
      columns[1] = 32'hffff_ffe0;
      records[0] = region(32);
      records[1] = region(32);
      for (int c = 0; c < 4; c++) begin
        if (c < 2)
          push(c, 1'b0, records[c], columns[c], 32'd5, 16'd32, 14 + c);
        else
          push(c, 1'b1, columns[c - 2], records[c - 2], 32'd5, 16'd32, 14 + c - 2);
      end
      wait_idle(4'hf);
      check_all();
      for (int c = 0; c < 4; c++) begin
        bit [31:0] record_lines[$];
        bit [31:0] column_lines[$];
        for (int r = 0; r < 32; r++)
          record_lines.push_back(records[c % 2] + 32'(r));
        for (int t = 0; t < 2; t++)
          for (int f = 0; f < 16; f++)
            if (c % 2 == 0)
              column_lines.push_back(columns[0] + 32'(5 * f + t));
            else if (f < 8)
              for (int h = 0; h < 2; h++)
                column_lines.push_back(columns[1] + 32'(5 * f + 2 * t + h));
        if (c < 2) begin
          compare_addresses(c, "read", channels[c].read_log, record_lines);
          compare_addresses(c, "write", channels[c].write_log, column_lines);
        end else begin
          compare_addresses(c, "read", channels[c].read_log, column_lines);
          compare_addresses(c, "write", channels[c].write_log, record_lines);
        end
        channels[c].log_requests = 1'b0;
      end
    endtask

    function automatic void compare_addresses(int channel, string kind, bit [31:0] actual[$], bit [31:0] expected[$]);
      if (actual.size() != expected.size())
        fail($sformatf("channel %0d made %0d %s requests, expected %0d", channel, actual.size(), kind,
                       expected.size()));
      foreach (expected[i])
        if (i < actual.size() && actual[i] != expected[i]) begin
          fail($sformatf("channel %0d %s request %0d to %08x, expected %08x", channel, kind, i, actual[i],
                         expected[i]));
          break;
        end
    endfunction

    task automatic test_partial();
      int k [5] = '{1, 5, 8, 12, 15};
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      bit [63:0] map;
      int channel;
      int entry;

      // Lanes 0 and 1 swapped, 21 records, and a twelve-field format
      map = 64'hfedcba9876543210;
      map[7:0] = 8'h01;
      write_format(1, make_format(map, 16'hffff, 1'b0));
      write_format(2, make_format(permutation_map(), 16'h0fff, 1'b0));
      write_format(3, make_format(random_map(), 16'($urandom) | 16'h0100, 1'b0));
      write_format(4, make_format(pair_map(1'b1), 16'hff00 | 16'($urandom_range(1, 255)), 1'b1));
      write_format(5, make_format(pair_map(1'b0), 16'h00ff, 1'b1));
      write_format(6, make_format(pair_map(1'b1), 16'h005a, 1'b1));
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(4, 30);
      end
      sync_models();
      push_fresh(0, 1'b0, 16'd21, 1, source, destination, stride);
      push_fresh(1, 1'b1, 16'd21, 1, source, destination, stride);
      push_fresh(2, 1'b0, 16'd28, 2, source, destination, stride);
      push_fresh(3, 1'b1, 16'd28, 2, source, destination, stride);
      wait_idle(4'hf);
      check_all();

      for (int width = 0; width < 2; width++) begin
        sync_models();
        channel = 0;
        for (int reverse = 0; reverse < 2; reverse++)
          for (int i = 0; i < 5; i++) begin
            entry = width ? 4 + (i + reverse) % 3 : 1 + (i + reverse) % 3;
            push_fresh(channel, 1'(reverse), 16'(16 * $urandom_range(0, 2) + k[i]), entry,
                       source, destination, stride);
            channel = (channel + 1) % 4;
            if (channel == 0 && !(reverse == 1 && i == 4))
              wait_idle(4'hf);
          end
        wait_idle(4'hf);
        check_all();
      end

      // Each field alone, so that a fold reads exactly one old line
      for (int f = 0; f < 24; f++) begin
        write_format(10 + f % 4, make_format(f < 16 ? permutation_map() : pair_map(1'b1),
                                             16'(1 << (f % 16)), 1'(f >= 16)));
        if (f % 4 == 3) begin
          sync_models();
          for (int c = 0; c < 4; c++)
            push_fresh(c, 1'((c + f / 4) % 2), 16'(16 * $urandom_range(0, 1) + $urandom_range(1, 15)),
                       10 + (c + f / 4) % 4, source, destination, stride);
          wait_idle(4'hf);
          check_all();
        end
      end

      // Eight-byte fields whose final tile has 5 or 12 records, checked
      // against the memory before the job as well as the model. Words of
      // records k and above keep their old value, a second column line
      // with k at most 8 is never written, and records from k on are never
      // written in reverse.
      write_format(14, make_format(pair_map(1'b1), 16'h00ff, 1'b1));
      for (int reverse = 0; reverse < 2; reverse++) begin
        bit [31:0] bases [4][3];
        bit [15:0] counts [4];
        sync_models();
        for (int c = 0; c < 4; c++) begin
          counts[c] = 16'((c % 2 == 0 ? 5 : 12) + 16 * (c / 2));
          push_fresh(c, 1'(reverse), counts[c], 14, bases[c][0], bases[c][1], bases[c][2]);
        end
        wait_idle(4'hf);
        check_all();
        for (int c = 0; c < 4; c++)
          check_tail(c, 1'(reverse), bases[c][1], bases[c][2], counts[c]);
      end
    endtask

    // The lines of a job's final tile that hold records from k on
    task automatic check_tail(int channel, bit reverse, bit [31:0] destination, bit [31:0] stride,
                              bit [15:0] count);
      int unsigned t;
      int unsigned k;
      bit [31:0] address;
      line_t actual;
      line_t old;
      t = (int'(count) - 1) / 16;
      k = int'(count) - 16 * t;
      for (int r = int'(k); r < 16 && reverse; r++)
        if (channels[channel].memory.line.exists(destination + 32'(16 * t + r)))
          fail($sformatf("channel %0d wrote record line %08x beyond the job's %0d records", channel,
                         destination + 32'(16 * t + r), count));
      for (int f = 0; f < 8 && !reverse; f++)
        for (int h = 0; h < 2; h++) begin
          address = destination + 32'(f) * stride + 32'(2 * t + h);
          if (8 * h >= k && channels[channel].memory.line.exists(address))
            fail($sformatf("channel %0d wrote line %08x (field %0d, half %0d) with k = %0d", channel,
                           address, f, h, k));
          actual = channels[channel].memory.fetch(address);
          old = before_memory[channel].fetch(address);
          for (int j = 0; j < 8; j++)
            if (8 * h + j >= k && actual[72*j +: 72] != old[72*j +: 72])
              fail($sformatf("channel %0d line %08x word %0d (record %0d, k = %0d) is %018x, was %018x",
                             channel, address, j, 16 * t + 8 * h + j, k, actual[72*j +: 72], old[72*j +: 72]));
        end
    endtask

    // Poll until at most the given number of the channel's jobs are unfinished
    task automatic wait_unfinished(int channel, int most);
      bit [31:0] status;
      int waited;
      waited = 0;
      forever begin
        reg_read(channel_register(channel, STATUS_OFFSET), status);
        if (8'(completed_expected[channel] - int'(status[15:8])) <= 8'(most))
          break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("channel %0d does not finish its jobs", channel));
          break;
        end
      end
    endtask

    task automatic test_ordering();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] records;
      bit [31:0] target;
      bit [31:0] stride;
      bit [15:0] count;
      int unsigned tiles;
      int entry;
      random_formats(0, 4);
      write_format(4, make_format(permutation_map(), 16'hffff, 1'b0));
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) begin
          channels[c].quiet();
          channels[c].latency = round == 0 ? 40 : $urandom_range(1, 12);
          channels[c].request_stall = round;
        end
        sync_models();

        // A forward job, a reverse job that reads its column lines, and a
        // forward job that reads those records again, each pushed while the
        // one before it runs
        for (int c = 0; c < 4; c++) begin
          count = random_count(60);
          tiles = (int'(count) + 15) / 16;
          entry = c == 0 ? 4 : $urandom_range(0, 3);
          stride = 32'(field_lines(format_entry[entry][80], count) + $urandom_range(0, 2));
          source = region(16 * tiles);
          destination = region(16 * stride);
          records = region(16 * tiles);
          target = region(16 * stride);
          for (int r = 0; r < count; r += 5)
            inject(c, source + 32'(r), $urandom_range(0, 7), $urandom_range(1, 3));
          push(c, 1'b0, source, destination, stride, count, entry);
          push(c, 1'b1, destination, records, stride, count, entry);
          wait_unfinished(c, 1);
          push(c, 1'b0, records, target, stride, count, entry);
        end
        wait_idle(4'hf);
        check_all();
      end

      // Two jobs queued back to back while the controller takes no request,
      // so the second one's first read follows the first one's last write
      // request at once. Channels 0 and 1 convert 16 records from S to D and
      // then D back to records at E. Channels 2 and 3 then run a job with a
      // partial tile whose fold reads the lines that the first job writes:
      // column lines of D forward, record lines of E in reverse.
      write_format(5, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(6, make_format(permutation_map(), 16'($urandom) & 16'h7ffe | 16'h0001, 1'b0));
      write_format(7, make_format(pair_map(1'b1), 16'h00ff, 1'b1));
      write_format(8, make_format(pair_map(1'b1), 16'h00ff & (16'($urandom) | 16'h0010) & 16'h00fe, 1'b1));
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) begin
          channels[c].quiet();
          channels[c].latency = round == 0 ? 18 : $urandom_range(1, 6);
          channels[c].hold = 1'b1;
        end
        sync_models();
        for (int c = 0; c < 4; c++) begin
          entry = round == 0 ? 5 : 7;
          stride = 32'(field_lines(format_entry[entry][80], 16'd16) + $urandom_range(0, 2));
          source = region(16);
          destination = region(16 * stride);
          records = region(16);
          count = 16'($urandom_range(1, 15));
          if (c < 2) begin
            push(c, 1'b0, source, destination, stride, 16'd16, entry);
            push(c, 1'b1, destination, records, stride, 16'd16, entry + c);
          end else if (c == 2) begin
            push(c, 1'b0, source, destination, stride, 16'd16, entry);
            push(c, 1'b0, region(16), destination, stride, count, entry + 1);
          end else begin
            push(c, 1'b1, destination, records, stride, 16'd16, entry);
            push(c, 1'b1, region(16 * stride), records, stride, count, entry + 1);
          end
        end
        for (int c = 0; c < 4; c++)
          channels[c].hold = 1'b0;
        wait_idle(4'hf);
        check_all();
      end
    endtask

    // Lines that a job reads, for error injection
    function automatic void job_reads(input job_t job, output bit [31:0] reads[$]);
      bit [31:0] tile_reads[$];
      bit [31:0] tile_writes[$];
      reads = {};
      for (int unsigned t = 0; t < tile_count(job); t++) begin
        tile_requests(job, t, tile_reads, tile_writes);
        foreach (tile_reads[i])
          reads.push_back(tile_reads[i]);
      end
    endfunction

    // A job whose source and old lines carry errors
    task automatic push_with_errors(int channel, bit reverse, bit [15:0] count, int entry, int percent);
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      bit [31:0] reads[$];
      int unsigned tiles;
      tiles = (int'(count) + 15) / 16;
      stride = 32'(field_lines(format_entry[entry][80], count) + $urandom_range(0, 2));
      source = region(reverse ? 16 * stride : 16 * tiles);
      destination = region(reverse ? 16 * tiles : 16 * stride);
      job_reads(job_of(reverse, source, destination, stride, count, entry), reads);
      foreach (reads[i])
        for (int w = 0; w < 8; w++)
          if ($urandom_range(0, 99) < percent)
            inject(channel, reads[i], w, $urandom_range(0, 5) < 3 ? 1 : $urandom_range(2, 3));
      push(channel, reverse, source, destination, stride, count, entry);
    endtask

    task automatic test_ecc();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      bit [31:0] reads[$];
      bit [63:0] map;
      random_formats(0, 6);
      write_format(6, make_format(permutation_map(), 16'h3c3c, 1'b0));
      write_format(7, make_format(pair_map(1'b1), 16'h0055, 1'b1));
      irq_enable = 8'hff;
      reg_write(IRQ_ENABLE_ADDR, 32'(irq_enable));
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(2, 30);
      end

      // Single and double errors on new lines and on old lines
      for (int phase = 0; phase < 3; phase++) begin
        sync_models();
        for (int c = 0; c < 4; c++)
          for (int j = 0; j < 2; j++)
            push_with_errors(c, 1'((c + j + phase) % 2), 16'(16 * $urandom_range(0, 2) + $urandom_range(1, 15)),
                             (c + j + phase) % 8, phase == 0 ? 4 : 12);
        wait_idle(4'hf);
        check_all();
      end

      // Every syndrome on every word of every channel
      write_format(8, make_format(permutation_map(), 16'hffff, 1'b0));
      sync_models();
      for (int c = 0; c < 4; c++) begin
        source = region(256);
        destination = region(16 * 16);
        job_reads(job_of(1'b0, source, destination, 32'd16, 16'd256, 8), reads);
        foreach (reads[i])
          for (int w = 0; w < 8; w++)
            inject_syndrome(c, reads[i], w, 8'(i + 32 * w));
        push(c, 1'b0, source, destination, 32'd16, 16'd256, 8);
      end
      wait_idle(4'hf);
      check_all();

      // Completion and error interrupts, cleared one group at a time
      reg_write(IRQ_ENABLE_ADDR, 32'h0f);
      irq_enable = 8'h0f;
      check_irq();
      reg_write(IRQ_STATUS_ADDR, 32'h0f);
      irq_expected = irq_expected & 8'hf0;
      check_irq();
      irq_enable = 8'hf0;
      reg_write(IRQ_ENABLE_ADDR, 32'(irq_enable));
      check_irq();
      reg_write(IRQ_STATUS_ADDR, 32'(irq_expected & 8'h50));
      irq_expected = irq_expected & 8'haf;
      check_irq();
      reg_write(IRQ_STATUS_ADDR, 32'hff);
      irq_expected = 8'h00;
      check_irq();

      // Counters saturate: every word of 8256 records carries an error
      for (int c = 0; c < 2; c++)
        clear_counters(c);
      sync_models();
      for (int c = 0; c < 2; c++) begin
        stride = 32'd600;
        source = region(8256);
        destination = region(16 * 600);
        for (int r = 0; r < 8256; r++)
          for (int w = 0; w < 8; w++)
            inject(c, source + 32'(r), w, c + 1);
        push(c, 1'b0, source, destination, stride, 16'd8256, 6);
      end
      wait_idle(4'h3, 400);
      for (int c = 0; c < 2; c++) begin
        check_channel(c);
        clear_counters(c);
        check_counters(c);
      end
    endtask

    task automatic test_upset();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      mismatch_t mismatches[$];
      mismatch_t found[$];
      int found_channel;
      int unsigned start;
      bit [71:0] actual;
      bit [71:0] expected;
      write_format(1, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(2, make_format(pair_map(1'b1), 16'h00ff, 1'b1));
      // The controllers refuse write data at random, so that a poisoned line
      // is held at the port and must still be counted once
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(4, 24);
        channels[c].write_stall = 1;
      end
      for (int round = 0; round < 6; round++) begin
        sync_models();

        // Each round moves 256 lines of 16 bank writes, so the upset lands
        // well inside it
        start = lxc_upset_pkg::writes;
        lxc_upset_pkg::upset_bit = round == 1 ? $urandom_range(32, 35) :
                                   round == 2 ? 36 :
                                   round == 3 ? 37 :
                                   round == 0 ? $urandom_range(0, 31) : $urandom_range(0, 37);
        lxc_upset_pkg::upset_at = start + $urandom_range(1, 3000);
        for (int c = 0; c < 4; c++)
          push_fresh(c, 1'((c + round) % 2), 16'd64, 1 + (c / 2 + round) % 2, source, destination, stride);
        wait_idle(4'hf);
        if (lxc_upset_pkg::writes < lxc_upset_pkg::upset_at)
          fail("bench: the tile buffer upset was not reached");
        $display("upset: bank write %0d of %0d, bit %0d", lxc_upset_pkg::upset_at - start,
                 lxc_upset_pkg::writes - start, lxc_upset_pkg::upset_bit);
        lxc_upset_pkg::upset_at = 0;

        // Exactly one 32-bit word comes out poisoned
        found = {};
        found_channel = -1;
        for (int c = 0; c < 4; c++) begin
          compare_memory(channels[c].memory, model_memory[c], mismatches);
          foreach (mismatches[i]) begin
            found.push_back(mismatches[i]);
            found_channel = c;
          end
        end
        if (found.size() != 1)
          fail($sformatf("upset changed %0d output words, expected one", found.size()));
        else begin
          actual = found[0].actual;
          expected = found[0].expected;
          if (syndrome(actual) != POISON_CHECK || syndrome(expected) == POISON_CHECK)
            fail($sformatf("upset word %018x not poisoned (expected %018x)", actual, expected));
          if (actual[31:0] != expected[31:0] && actual[63:32] != expected[63:32])
            fail("upset changed both halves of a word");
          parity_expected[found_channel] = 1;
          errored_expected[found_channel]++;
          irq_expected[4 + found_channel] = 1'b1;
        end
        for (int c = 0; c < 4; c++) begin
          check_counters(c);
          clear_counters(c);
        end
        check_irq();
      end
    endtask

    task automatic test_backpressure();
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      random_formats(0, 8);
      for (int phase = 0; phase < 3; phase++) begin
        for (int c = 0; c < 4; c++) begin
          channels[c].quiet();
          channels[c].latency = $urandom_range(1, 30);
          channels[c].slots = phase == 1 ? 1 : $urandom_range(2, 3);
          channels[c].write_slots = phase == 1 ? 0 : 16;
          channels[c].request_stall = phase == 1 ? 2 : phase == 2 ? 1 : 3;
          channels[c].write_stall = phase == 1 ? 2 : phase == 2 ? 1 : 3;
          channels[c].read_gap = $urandom_range(0, 2);
        end
        random_phase(0, 8, 48);
        random_phase(0, 8, 48);
      end

      // Chained bursts under write refusals. The second of two full tiles
      // drains in a burst of its own, after the first one's long burst, and
      // the short tile of field 13 behind it fills in between and joins that
      // burst. Refused lines of the full tile then replay across both.
      write_format(8, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(9, make_format(permutation_map(), 16'h2000, 1'b0));
      for (int round = 0; round < 4; round++) begin
        for (int c = 0; c < 4; c++) begin
          channels[c].quiet();
          channels[c].latency = $urandom_range(1, 3);
          channels[c].write_stall = 1;
          channels[c].hold = 1'b1;
        end
        sync_models();
        for (int c = 0; c < 4; c++) begin
          push_fresh(c, 1'((c + round) % 2), 16'd32, 8, source, destination, stride);
          push_fresh(c, 1'b0, 16'($urandom_range(1, 2)), 9, source, destination, stride);
        end
        for (int c = 0; c < 4; c++)
          channels[c].hold = 1'b0;
        wait_idle(4'hf);
        check_all();
      end

      // Read data waiting through a burst. A half is freed while its tile
      // drains, so its next reads return inside the burst when the latency
      // is 18, or when ch_wr_ready falls for 5 cycles in the second tile's
      // drain. The controller then takes write data while it holds a read
      // line that the slice refuses.
      write_format(10, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(11, make_format(pair_map(1'b1), 16'hffff, 1'b1));
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = c < 2 ? 18 : 24;
        channels[c].drop_after = c < 2 ? 0 : 20;
        channels[c].mark();
      end
      sync_models();
      push_fresh(0, 1'b0, 16'd128, 10, source, destination, stride);
      push_fresh(1, 1'b1, 16'd128, 11, source, destination, stride);
      push_fresh(2, 1'b0, 16'd128, 11, source, destination, stride);
      push_fresh(3, 1'b1, 16'd128, 10, source, destination, stride);
      wait_idle(4'hf);
      check_all();
      for (int c = 0; c < 4; c++) begin
        $display("backpressure: channel %0d took %0d write lines while read data waited", c,
                 channels[c].held_read_writes);
        if (channels[c].held_read_writes == 0)
          fail($sformatf("channel %0d never held read data through a write transfer", c));
      end
    endtask

    task automatic test_ring();
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] read_data;
      bit error;
      bit answered;
      bit accepted;
      bit [15:0] unmapped [10] = '{16'h000c, 16'h0024, 16'h0040, 16'h00fc, 16'h011c, 16'h012c,
                                   16'h0130, 16'h0200, 16'h0300, 16'hfffc};
      bit [63:0] map;
      int refused_at;
      int channel;
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;

      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = 8;
      end

      // Read-only and read-write registers
      reg_expect(ID_ADDR, ID_VALUE);
      reg_write(ID_ADDR, $urandom);
      reg_expect(ID_ADDR, ID_VALUE);
      value = $urandom;
      reg_write(IRQ_ENABLE_ADDR, value);
      reg_expect(IRQ_ENABLE_ADDR, value & 32'hff);
      irq_enable = value[7:0];
      for (int i = 0; i < 4; i++) begin
        value = $urandom;
        reg_write(FMT_DATA_ADDR + 16'(4 * i), value);
        reg_expect(FMT_DATA_ADDR + 16'(4 * i), value);
      end
      reg_expect(FMT_VALID_ADDR, 32'h0);
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 3; i++) begin
          value = $urandom;
          reg_write(channel_register(c, 16'(4 * i)), value);
          reg_expect(channel_register(c, 16'(4 * i)), value);
        end
        value = $urandom;
        reg_write(channel_register(c, COUNT_OFFSET), value);
        reg_expect(channel_register(c, COUNT_OFFSET), value & 32'hffff);
        value = $urandom;
        reg_write(channel_register(c, CTRL_OFFSET), value);
        reg_expect(channel_register(c, CTRL_OFFSET), value & 32'h17f);
        reg_expect(channel_register(c, PUSH_OFFSET), 32'h0);
        reg_write(channel_register(c, STATUS_OFFSET), $urandom);
        reg_expect(channel_register(c, STATUS_OFFSET), 32'h0, 32'h00ffff07);
        for (int i = 0; i < 5; i++)
          channel_shadow_known[c][i] = 1'b0;
      end

      // Unmapped addresses
      foreach (unmapped[i]) begin
        ring_access(1'b0, unmapped[i], 32'h0, read_data, error, answered);
        if (!error)
          fail($sformatf("read of unmapped %04x answered without error", unmapped[i]));
        ring_access(1'b1, unmapped[i], $urandom, read_data, error, answered);
        if (!error)
          fail($sformatf("write of unmapped %04x answered without error", unmapped[i]));
      end

      // Format table, valid bits and loads into the staging
      write_format(5, make_format(permutation_map(), 16'hffff, 1'b0));
      write_format(37, make_format(pair_map(1'b1), 16'h00ff, 1'b1));
      write_format(70, make_format(random_map(), 16'h1234, 1'b0));
      write_format(127, make_format(pair_map(1'b0), 16'h0f0f, 1'b1));
      reg_expect(FMT_CMD_ADDR, 32'(entry_map[127]));
      do
        value = $urandom & ~32'h100;
      while (entry_logical[value[6:0]] == 99);
      reg_write(FMT_CMD_ADDR, value);
      reg_expect(FMT_CMD_ADDR, value);
      format_entry[entry_logical[value[6:0]]] = format_entry[127];
      format_valid[entry_logical[value[6:0]]] = 1'b1;
      format_known[entry_logical[value[6:0]]] = 1'b1;
      reg_write(FMT_VALID_ADDR, 32'hffffffff);
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 32; b++)
          data[b] = format_valid[entry_logical[32 * i + b]];
        reg_expect(FMT_VALID_ADDR + 16'(4 * i), data);
      end
      reg_write(FMT_CMD_ADDR, 32'h100 | 32'(entry_map[37]));
      reg_expect(FMT_CMD_ADDR, 32'h100 | 32'(entry_map[37]));
      for (int i = 0; i < 4; i++)
        reg_expect(FMT_DATA_ADDR + 16'(4 * i), format_entry[37][32*i +: 32]);

      // Flits for other nodes pass while accesses wait for free slots, and
      // the monitor requires each response in the first free slot once it
      // is ready. The last access waits behind 30 full slots.
      foreign_rate = 60;
      for (int i = 0; i < 12; i++)
        reg_expect(ID_ADDR, ID_VALUE);
      fork
        reg_expect(FMT_CMD_ADDR, 32'h100 | 32'(entry_map[37]));
        begin
          foreign_rate = 100;
          ring_wait(30);
          foreign_rate = 0;
        end
      join
      if (access_latency <= 30)
        fail($sformatf("response came %0d ring cycles after its request through 30 full slots", access_latency));
      if (forwarded < 20)
        fail($sformatf("only %0d flits forwarded", forwarded));

      // A request sent while one is outstanding, 1 to 4 ring cycles behind
      // it, is discarded without a response. The first one takes effect
      // with its own tag, address and data, and gets the only response.
      reg_write(FMT_DATA_ADDR, 32'h0);
      for (int gap = 1; gap <= 4; gap++)
        for (int kind = 0; kind < 3; kind++) begin
          longint counted;
          bit [31:0] first_value;
          bit [31:0] second_value;
          bit [15:0] first_address;
          bit [15:0] second_address;
          first_value = 32'($urandom_range(1, 255));
          second_value = ~first_value;
          first_address = kind == 2 ? ID_ADDR : IRQ_ENABLE_ADDR;
          second_address = kind == 1 ? FMT_DATA_ADDR : IRQ_ENABLE_ADDR;
          counted = responses;
          fork
            ring_access(kind != 2, first_address, first_value, read_data, error, answered);
            begin
              #0.01;
              repeat (gap - 1)
                ring_queue.push_back('{1'b0, 64'h0});
              ring_send(1'b1, second_address, second_value, access_tag ^ 8'h80);
            end
          join
          ring_wait(40);
          if (!answered || error || read_data != (kind == 2 ? ID_VALUE : 32'h0))
            fail($sformatf("first of two requests %0d cycles apart answered %0b, error %0b, data %08x", gap,
                           answered, error, read_data));
          if (responses != counted + 1)
            fail($sformatf("%0d responses to two requests %0d cycles apart", responses - counted, gap));
          if (kind != 2)
            irq_enable = first_value[7:0];
          reg_expect(IRQ_ENABLE_ADDR, 32'(irq_enable));
          reg_expect(FMT_DATA_ADDR, 32'h0);
        end

      // Refused pushes: entry not valid, no records, a bad lane pair
      sync_models();
      push_job(0, 1'b0, 32'h1000, 32'h2000, 32'h10, 16'd16, 99, accepted, 0);
      push_job(0, 1'b0, 32'h1000, 32'h2000, 32'h10, 16'd0, 5, accepted, 0);
      map = pair_map(1'b1);
      map[8*3 +: 8] = 8'h42;
      write_format(40, make_format(map, 16'h0008 | 16'($urandom), 1'b1));
      push_job(1, 1'b1, 32'h1000, 32'h2000, 32'h10, 16'd16, 40, accepted, 0);
      write_format(41, make_format(map, 16'hfff7 & 16'($urandom), 1'b1));
      push_fresh(1, 1'b1, 16'd20, 41, source, destination, stride);
      wait_idle(4'h3);
      check_all();

      // A full queue refuses the third push while the controller takes no
      // request, since both jobs wait for their last tile
      sync_models();
      for (int c = 0; c < 4; c++) begin
        channels[c].hold = 1'b1;
        refused_at = 0;
        for (int i = 0; i < 4 && refused_at == 0; i++) begin
          reg_read(channel_register(c, STATUS_OFFSET), data);
          stride = 32'd4;
          source = region(64);
          destination = region(64);
          push_job(c, 1'(i % 2), source, destination, stride, 16'd40, 5, accepted, 2);
          if (!accepted) begin
            refused_at = i + 1;
            if (data[2:0] != 3'b110)
              fail($sformatf("push refused with STATUS %08x", data));
          end
        end
        if (refused_at != 3)
          fail($sformatf("channel %0d refused push number %0d, expected the third", c, refused_at));
        reg_expect(channel_register(c, STATUS_OFFSET), 32'h6, 32'h7);
      end
      for (int c = 0; c < 4; c++)
        channels[c].hold = 1'b0;
      wait_idle(4'hf);
      check_all();

      // A queued job keeps the entry as it was pushed. The first job is of
      // another format, and its last tile is still to come when the second
      // push changes the job link.
      sync_models();
      channel = $urandom_range(0, 3);
      channels[channel].hold = 1'b1;
      push_fresh(channel, 1'b0, 16'd33, 37, source, destination, stride);
      push_fresh(channel, 1'b1, 16'd33, 70, source, destination, stride);
      write_format(70, make_format(permutation_map(), 16'h8421, 1'b0));
      reg_expect(channel_register(channel, STATUS_OFFSET), 32'h6, 32'h7);
      channels[channel].hold = 1'b0;
      wait_unfinished(channel, 1);
      push_fresh(channel, 1'b0, 16'd33, 70, source, destination, stride);
      wait_idle(4'hf);
      check_all();

      // The same while the first job runs. Channel 0 converts 2048 records,
      // job B of entry 5 waits behind it, and entry 5 is rewritten for job C
      // while STATUS still shows B queued and the first job short of its
      // last tile.
      sync_models();
      write_format(5, make_format(permutation_map(), 16'hffff, 1'b0));
      push_fresh(0, 1'b0, 16'd2048, 37, source, destination, stride);
      push_fresh(0, 1'b1, 16'd40, 5, source, destination, stride);
      write_format(5, make_format(random_map(), 16'h0ff0, 1'b0));
      reg_expect(channel_register(0, STATUS_OFFSET), 32'h6, 32'h7);
      wait_unfinished(0, 1);
      push_fresh(0, 1'b0, 16'd40, 5, source, destination, stride);
      wait_idle(4'hf);
      check_all();
    endtask

    // A reset in the middle of jobs leaves each line old or new
    task automatic check_interrupted();
      for (int c = 0; c < 4; c++)
        if (compare_either(channels[c].memory, before_memory[c], model_memory[c]) > 0)
          fail($sformatf("channel %0d memory is neither before nor after its jobs", c));
    endtask

    task automatic start_traffic(int records);
      bit [31:0] source;
      bit [31:0] destination;
      bit [31:0] stride;
      for (int c = 0; c < 4; c++) begin
        channels[c].quiet();
        channels[c].latency = $urandom_range(2, 30);
        channels[c].request_stall = $urandom_range(0, 1);
      end
      sync_models();
      for (int c = 0; c < 4; c++)
        push_fresh(c, 1'($urandom_range(0, 1)), 16'(records + $urandom_range(0, 40)), $urandom_range(0, 5),
                   source, destination, stride);
    endtask

    // After a core reset: registers cleared, entries kept, then new jobs run
    task automatic recover_core(int entry);
      check_core_cleared();
      check_entry_kept(entry);
      random_formats(0, 6);
      random_phase(0, 6, 40, 1);
    endtask

    task automatic test_core_reset();
      bit [31:0] read_data;
      bit [31:0] value;
      bit error;
      bit answered;
      realtime sent;
      realtime latency;
      int offsets[$];
      int served;
      int refused;

      // In the middle of traffic, with an access outstanding
      random_formats(0, 6);
      irq_enable = 8'hff;
      reg_write(IRQ_ENABLE_ADDR, 32'hff);
      for (int round = 0; round < 2; round++) begin
        start_traffic(120);
        foreign_rate = 25;
        fork
          begin
            #($urandom_range(50, 400));
            ring_access(1'b0, ID_ADDR, 32'h0, read_data, error, answered);
            if (!error && read_data != ID_VALUE)
              fail($sformatf("ID read as %08x across a core reset", read_data));
          end
          begin
            #($urandom_range(60, 450) + 0.3);
            core_reset_pulse();
          end
        join
        wait_core_out_of_reset();
        foreign_rate = 0;
        check_interrupted();
        recover_core(round);
      end

      // Core reset in every core cycle of a read and of a write handshake
      sent = $realtime;
      reg_expect(ID_ADDR, ID_VALUE);
      latency = $realtime - sent;
      served = 0;
      refused = 0;
      for (int offset = -100; offset < int'(latency) + 10; offset++)
        if (offset > -90 && offset < -60 || offset >= 0 || offset % 5 == 0)
          offsets.push_back(offset);
      foreach (offsets[i])
        for (int write = 0; write < 2; write++) begin
          value = $urandom & 32'hff;
          @(posedge vif.ring_clk);
          #0.2;
          // The request is sampled 120 ns on, and the reset starts at the
          // offset from there
          fork
            begin
              #100.0;
              ring_access(1'(write), write ? IRQ_ENABLE_ADDR : ID_ADDR, value, read_data, error, answered);
            end
            begin
              #(120.0 + offsets[i]);
              core_reset_pulse();
            end
          join
          if (error)
            refused++;
          else
            served++;
          if (!answered)
            fail("no response across a core reset");
          if (!write && !error && read_data != ID_VALUE)
            fail($sformatf("ID read as %08x with a core reset at %0d ns", read_data, offsets[i]));
          wait_core_out_of_reset();
          if (write) begin
            reg_read(IRQ_ENABLE_ADDR, read_data);
            if (read_data[7:0] != 8'h00 && read_data[7:0] != value[7:0])
              fail($sformatf("IRQ_ENABLE reads %02x after a write of %02x across a core reset",
                             read_data[7:0], value[7:0]));
          end
          reg_expect(ID_ADDR, ID_VALUE);
        end
      forget_core();
      check_core_cleared();
      $display("core reset sweep: %0d offsets, %0d accesses served, %0d answered with an error",
               offsets.size(), served, refused);
      if (served == 0 || refused == 0)
        fail("the core reset sweep did not reach both outcomes");
    endtask

    // The ring reset keeps the core: jobs finish and registers hold
    task automatic test_ring_reset();
      bit [31:0] read_data;
      bit [31:0] value;
      bit error;
      bit answered;
      slot_t slot;

      random_formats(0, 6);
      for (int round = 0; round < 4; round++) begin
        irq_enable = 8'($urandom);
        reg_write(IRQ_ENABLE_ADDR, 32'(irq_enable));
        start_traffic(150);
        foreign_rate = 30;
        value = $urandom & 32'hff;
        fork
          begin
            ring_access(1'(round % 2), round % 2 ? IRQ_ENABLE_ADDR : channel_register(round, STATUS_OFFSET),
                        value, read_data, error, answered);
            if (answered && error)
              fail("access across a ring reset answered with an error");
          end
          begin
            #($urandom_range(0, 80) + 0.5);
            foreign_rate = 0;
            ring_reset_pulse();
          end
        join

        // Lost in the quiet time: a flit for another node sampled at the
        // second edge and a request at the third. The request sampled at the
        // fourth edge is the first one taken.
        slot.valid = 1'b1;
        slot.data = 64'h1234_5678_9abc_def0;
        slot.data[55:52] = 4'd7;
        ring_queue.push_back(slot);
        @(posedge vif.ring_clk);
        #1.0;
        if (ring_high_edges != 1)
          fail("bench: ring reset release not aligned");
        ring_send(1'b1, IRQ_ENABLE_ADDR, 32'h0, 8'h99);
        ring_access(1'b0, ID_ADDR, 32'h0, read_data, error, answered);
        if (!answered || error || read_data != ID_VALUE)
          fail("first access after the ring quiet time not served");
        reg_read(IRQ_ENABLE_ADDR, read_data);
        if (round % 2 == 1 && read_data[7:0] == value[7:0])
          irq_enable = value[7:0];
        if (read_data[7:0] != irq_enable)
          fail($sformatf("IRQ_ENABLE reads %02x after a ring reset, expected %02x", read_data[7:0], irq_enable));
        wait_idle(4'hf);
        check_all();
      end

      // Ring reset sampled low from edge k+delay after a read sampled at
      // edge k. The node enters reset at edge k+delay+3, so the response is
      // due before that from a delay of 6 on and impossible up to 4. The
      // counter read crosses to a slice and is ready a cycle later than ID.
      for (int delay = 1; delay <= 8; delay++)
        for (int slow = 0; slow < 2; slow++) begin
          fork
            ring_access(1'b0, slow ? channel_register(delay % 4, CORRECTED_OFFSET) : ID_ADDR, 32'h0,
                        read_data, error, answered);
            begin
              do begin
                @(posedge vif.ring_clk);
                #0.5;
              end while (!request_taken);
              repeat (delay - 1) @(posedge vif.ring_clk);
              #2.0;
              ring_reset_pulse();
            end
          join
          ring_wait(5);
          if (delay >= 6 && (!answered || error || !slow && read_data != ID_VALUE))
            fail($sformatf("read of %04x not answered with the ring reset %0d edges after its request",
                           access_address, delay));
          if (delay <= 4 && answered)
            fail($sformatf("read of %04x answered with the ring reset %0d edges after its request",
                           access_address, delay));
        end
      reg_expect(ID_ADDR, ID_VALUE);
    endtask

    task automatic test_both_reset();
      bit [31:0] read_data;
      bit error;
      bit answered;
      for (int round = 0; round < 2; round++) begin
        random_formats(0, 6);
        irq_enable = 8'hff;
        reg_write(IRQ_ENABLE_ADDR, 32'hff);
        start_traffic(100);
        foreign_rate = 20;
        #($urandom_range(20, 300) + 0.37);
        foreign_rate = 0;
        ring_queue.delete();
        vif.core_rst_n = 1'b0;
        vif.ring_rst_n = 1'b0;
        #80.0;
        vif.core_rst_n = 1'b1;
        vif.ring_rst_n = 1'b1;
        forget_core();

        // First access at the end of the quiet time
        @(posedge vif.ring_clk);
        #1.0;
        ring_queue.push_back('{1'b0, 64'h0});
        ring_access(1'b0, ID_ADDR, 32'h0, read_data, error, answered);
        if (!answered || error || read_data != ID_VALUE)
          fail("first access after both resets not served");
        if (vif.ring_out_irq)
          fail("ring_out_irq high after both resets");
        check_interrupted();
        recover_core(round);
      end
    endtask

    // RUN
    task automatic run(string test);
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = '0;
      fork
        ring_driver();
        ring_monitor();
      join_none
      next_region = $urandom;
      foreach (entry_map[i])
        entry_map[i] = i;
      entry_map.shuffle();
      foreach (entry_map[i])
        entry_logical[entry_map[i]] = i;
      #80.0;
      vif.core_rst_n = 1'b1;
      vif.ring_rst_n = 1'b1;
      forget_core();
      ring_wait(5);
      $display("test %s", test);

      case (test)
        "workload":     test_workload();
        "turnaround":   test_turnaround();
        "formats":      test_formats();
        "partial":      test_partial();
        "ordering":     test_ordering();
        "ecc":          test_ecc();
        "upset":        test_upset();
        "backpressure": test_backpressure();
        "ring":         test_ring();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "both_reset":   test_both_reset();
        default:        fail($sformatf("unknown test %s", test));
      endcase

      ring_wait(4);
      $display("%0d ring responses, %0d flits forwarded, %0.1f us", responses, forwarded, $realtime / 1000.0);
      if (latency_stated)
        $display("ring latency: responses from edge k+7 %0d, from k+8 %0d, later behind forwarded flits %0d",
                 answered_after_7, answered_after_8, answered_later);
      else
        $display("ring latency: not judged, core_clk is not at 1.0 GHz");
    endtask

  endclass

endpackage
