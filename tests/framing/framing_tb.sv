`timescale 1ns / 1ps

module framing_tb;

  localparam int OKAY = 0;
  localparam logic [15:0] FIFO_LEVEL = 16'h0004;
  localparam logic [15:0] BROADCAST = 16'h5000;
  localparam int CTRL = 'h000;
  localparam int LEVEL = 'h014;
  localparam int TEMPLATE = 'h800;
  localparam int BUNCHES = 3564;
  localparam int PEDESTAL = 300;
  localparam int FINE = 32;
  localparam int MAX_HITS = 8192;
  localparam int MAX_EPOCHS = 16;
  localparam int FRAME_RECORDS = 16;
  localparam int FULL_FRAME_CYCLES = 34;
  localparam int CLOSE_EDGES = 32;
  localparam int FLUSH_BOUND = 16;
  localparam int RESET_CYCLES = 125;
  localparam int AVAILABLE_CYCLES = 150;
  localparam int AXI_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;

  // check groups
  localparam int PROTOCOL = 0;
  localparam int FORMAT = 1;
  localparam int RECORDS = 2;
  localparam int PACE = 3;
  localparam int FLUSH = 4;
  localparam int CLOSE = 5;
  localparam int BENCH = 6;
  localparam int GROUPS = 7;

  // trigger of a core reset on the link
  localparam int TRIGGER_NONE = 0;
  localparam int STALL_FIRST = 1;
  localparam int STALL_SECOND = 2;
  localparam int STALL_IDLE = 3;
  localparam int READY_HEADER = 4;
  localparam int READY_MIDDLE = 5;
  localparam int READY_AFTER = 6;
  localparam int STALL_HEADER = 7;

  // run options
  real core_period = 8.333;
  real link_period = 12.5;
  real link_offset = 3.1;
  real watchdog_us = 500.0;
  string test_name = "throughput";

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [11:0] smp_lane [8];
  logic fast_bcr = 1'b0;
  wire ctl_phase;
  logic [15:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] link_data;
  wire link_valid;
  logic link_ready = 1'b0;
  wire [19:0] scan_out;

  fex_top dut (
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .link_rst_n  (link_rst_n),
    .smp_lane0   (smp_lane[0]),
    .smp_lane1   (smp_lane[1]),
    .smp_lane2   (smp_lane[2]),
    .smp_lane3   (smp_lane[3]),
    .smp_lane4   (smp_lane[4]),
    .smp_lane5   (smp_lane[5]),
    .smp_lane6   (smp_lane[6]),
    .smp_lane7   (smp_lane[7]),
    .fast_bcr    (fast_bcr),
    .fast_cmd    (4'd0),
    .ctl_phase   (ctl_phase),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // reporting
  longint core_cycle = 0;
  longint link_cycle = 0;
  int errors = 0;
  int group_errors [GROUPS];
  int group_checks [GROUPS];

  always @(posedge core_clk) core_cycle++;

  function automatic string group_name(input int group);
    case (group)
      PROTOCOL: return "protocol";
      FORMAT: return "format";
      RECORDS: return "records";
      PACE: return "pace";
      FLUSH: return "flush";
      CLOSE: return "close";
      default: return "bench";
    endcase
  endfunction

  function automatic void fail(input int group, input string text);
    errors++;
    group_errors[group]++;
    if (group_errors[group] <= REPORT_LIMIT)
      $display("ERROR %s at link cycle %0d (%0.1f ns): %s", group_name(group), link_cycle, $realtime, text);
  endfunction

  function automatic void pass(input int group);
    group_checks[group]++;
  endfunction

  // own generator, so that the stimulus is the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("ch %0d orbit %0d bunch %0d fine %0d charge %0d peak %0d pileup %0d",
                     r[63:59], r[58:55], r[54:43], r[42:37], r[36:21], r[20:9], r[8]);
  endfunction

  // stamp of the samples driven for the next rising edge
  int orbit_count = 0;
  int bunch = 0;
  int phase = 0;
  bit bcr_request = 0;
  bit bcr_last = 0;
  bit stamp_valid = 0;

  // spikes on a flat pedestal, with zero templates each gives one hit at the channel's next visit
  bit run_lane [8];
  bit primed [24];
  bit spiked [24];
  int spike_amplitude [24];
  int tail_k [24];
  int countdown [24];
  int target_orbit [24];
  int target_bunch [24];
  int target_amplitude [24];
  bit traffic_on = 0;
  int gap_low = 8;
  int gap_high = 16;

  // expected records in link order, each core reset starting an epoch
  logic [63:0] expect_record [MAX_HITS];
  longint expect_stamp [MAX_HITS];
  longint expect_detect [MAX_HITS];
  int expect_part [MAX_HITS];
  int expect_epoch [MAX_HITS];
  int expect_count = 0;
  int epoch = 0;
  int epoch_first [MAX_EPOCHS];
  int epoch_head [MAX_EPOCHS];
  int received = 0;

  function automatic logic [63:0] make_record(input int channel, input int amplitude, input bit pileup);
    return {5'(channel), 4'(orbit_count), 12'(bunch), 6'(FINE), 16'(amplitude), 12'(amplitude), pileup, 8'h00};
  endfunction

  // equal stamps leave lower partition first, and from one partition in detection order
  function automatic void add_hit(input logic [63:0] record, input int part);
    longint stamp;
    int slot;
    if (expect_count >= MAX_HITS) begin
      fail(BENCH, "more hits than the bench can hold");
      return;
    end
    stamp = longint'(orbit_count) * BUNCHES + bunch;
    slot = expect_count;
    while (slot > epoch_head[epoch] && expect_epoch[slot - 1] == epoch && expect_stamp[slot - 1] == stamp &&
           expect_part[slot - 1] > part) begin
      expect_record[slot] = expect_record[slot - 1];
      expect_stamp[slot] = expect_stamp[slot - 1];
      expect_detect[slot] = expect_detect[slot - 1];
      expect_part[slot] = expect_part[slot - 1];
      expect_epoch[slot] = expect_epoch[slot - 1];
      slot--;
    end
    expect_record[slot] = record;
    expect_stamp[slot] = stamp;
    expect_detect[slot] = core_cycle + 1;
    expect_part[slot] = part;
    expect_epoch[slot] = epoch;
    expect_count++;
  endfunction

  function automatic int outstanding();
    return expect_count - epoch_head[epoch];
  endfunction

  function automatic int choose_spike(input int channel);
    int amplitude;
    amplitude = 0;
    if (target_amplitude[channel] > 0 && orbit_count == target_orbit[channel] && bunch + 1 == target_bunch[channel]) begin
      amplitude = target_amplitude[channel];
      target_amplitude[channel] = 0;
    end else if (traffic_on) begin
      countdown[channel]--;
      if (countdown[channel] <= 0) begin
        countdown[channel] = random_range(gap_low, gap_high);
        amplitude = random_range(100, 3700);
      end
    end
    return amplitude;
  endfunction

  always @(negedge core_clk) drive_samples();

  function automatic void drive_samples();
    int channel, x, amplitude;
    bit pileup;

    if (!core_rst_n) begin
      stamp_valid = 0;
      orbit_count = 0;
      for (int lane = 0; lane < 8; lane++) run_lane[lane] = 0;
    end
    if (bcr_last) begin
      phase = 0;
      bunch = 0;
      orbit_count++;
    end else if (++phase == 3) begin
      phase = 0;
      if (++bunch == BUNCHES) begin
        bunch = 0;
        orbit_count++;
      end
    end
    fast_bcr = bcr_request;
    bcr_last = bcr_request;
    if (bcr_request && core_rst_n) stamp_valid = 1;
    bcr_request = 0;

    for (int lane = 0; lane < 8; lane++) begin
      channel = 6 * (lane / 2) + 3 * (lane % 2) + phase;
      x = PEDESTAL;
      if (!(run_lane[lane] && stamp_valid)) begin
        primed[channel] = 0;
        spiked[channel] = 0;
      end else if (!primed[channel]) begin
        primed[channel] = 1;
        tail_k[channel] = 64;
      end else if (spiked[channel]) begin
        spiked[channel] = 0;
        pileup = tail_k[channel] >= 2 && tail_k[channel] <= 63;
        add_hit(make_record(channel, spike_amplitude[channel], pileup), lane / 2);
        tail_k[channel] = 2;
      end else begin
        amplitude = choose_spike(channel);
        if (amplitude > 0) begin
          x += amplitude;
          spiked[channel] = 1;
          spike_amplitude[channel] = amplitude;
        end
        if (tail_k[channel] < 64) tail_k[channel]++;
      end
      smp_lane[lane] = 12'(x);
    end
  endfunction

  // link sink and frame parser
  bit link_live = 0;
  bit ready_level = 1;
  bit ready_random = 0;
  int ready_percent = 75;
  bit was_waiting = 0;
  logic [31:0] waiting_data = '0;
  longint present_since = 0;
  longint last_take = 0;
  int frame_state = 0;
  int frame_records = 0;
  int frame_sequence = 0;
  logic [15:0] frame_crc = 16'hffff;
  int sequence_expected = 0;
  logic [31:0] first_word = '0;
  longint first_word_present = 0;
  longint header_take = 0;
  longint last_record_take = 0;
  longint header_due = -1;
  int frames = 0;
  int full_frames = 0;
  int short_frames = 0;
  int empty_frames = 0;
  int words_taken = 0;
  int watch_seen = 0;
  int marker_like = 0;
  int fc_second_words = 0;

  // pace of full frames behind a backlog
  bit pace_on = 0;
  int pace_frames = 0;
  longint pace_start = -1;
  longint pace_end = -1;
  int pace_records = 0;
  int pace_words = 0;
  int pace_words_before = 0;

  // core reset on a link condition
  int trigger = TRIGGER_NONE;
  bit trigger_fired = 0;
  bit flush_open = 0;
  bit header_flushed = 0;
  bit frame_flushed = 0;
  int flush_counted = 0;
  int old_allowance = 0;
  int flush_old_records = 0;
  int flush_worst = 0;
  int flushes = 0;
  longint flush_assert_cycle = 0;
  longint flush_trailer_cycle = -1000;

  always @(negedge link_clk) link_step();

  function automatic bit record_waiting();
    int head;
    head = epoch_head[epoch];
    return head < expect_count && expect_detect[head] + AVAILABLE_CYCLES <= core_cycle;
  endfunction

  function automatic bit trigger_holds(input logic valid, input logic [31:0] data);
    case (trigger)
      STALL_FIRST: return frame_state == 1 && valid && data[31:24] != 8'hfc && frame_records < FRAME_RECORDS - 1;
      STALL_SECOND: return frame_state == 2 && valid && frame_records < FRAME_RECORDS - 1;
      STALL_IDLE: return frame_state == 1 && !valid && frame_records > 0 && frame_records < FRAME_RECORDS &&
                         link_cycle - last_take >= 3;
      READY_HEADER: return frame_state == 1 && frame_records == 0 && last_take == link_cycle - 1;
      READY_MIDDLE: return frame_state == 2 && last_take == link_cycle - 1 && frame_records < FRAME_RECORDS - 1;
      READY_AFTER: return frame_state == 1 && frame_records > 0 && frame_records < FRAME_RECORDS - 1 &&
                          last_take == link_cycle - 1;
      STALL_HEADER: return frame_state == 0 && valid && data[31:16] == 16'ha5c3;
      default: return 0;
    endcase
  endfunction

  // the reset is asserted here, between link edges, so that its phase against the frame is known
  function automatic void fire_trigger(input logic valid, input logic [31:0] data);
    bit stalled, in_progress;
    stalled = trigger == STALL_FIRST || trigger == STALL_SECOND || trigger == STALL_IDLE || trigger == STALL_HEADER;
    in_progress = trigger == STALL_FIRST || trigger == STALL_SECOND;
    if (stalled) ready_level = 0;
    core_rst_n = 1'b0;
    trigger = TRIGGER_NONE;
    trigger_fired = 1;
    epoch++;
    epoch_first[epoch] = expect_count;
    epoch_head[epoch] = expect_count;
    flushes++;
    flush_assert_cycle = link_cycle;
    flush_counted = 0;
    flush_old_records = 0;
    flush_open = frame_state != 0 || valid;
    header_flushed = frame_state == 0 && valid;
    frame_flushed = frame_state != 0;
    // with a record on the stalled link, only that record completes; a record that the framer reads
    // before it learns of the flush may still go out, within the bound
    if (in_progress)
      old_allowance = frame_state == 2 || (frame_state == 1 && valid && data[31:24] != 8'hfc);
    else old_allowance = FLUSH_BOUND / 2;
    $display("core reset asserted at link cycle %0d, frame %0d with %0d records, %s, link %s", link_cycle,
             frame_state == 0 ? sequence_expected : frame_sequence, frame_state == 0 ? 0 : frame_records,
             frame_state == 2 ? "inside a record" : frame_state == 0 ? "header presented" :
             valid ? "first word presented" : "nothing presented", stalled ? "stalled" : "ready");
  endfunction

  task automatic link_step();
    logic valid;
    logic [31:0] data;
    logic ready;

    link_cycle++;
    if (!link_live || !link_rst_n) begin
      link_ready = ready_level;
      return;
    end
    valid = link_valid;
    data = link_data;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail(PROTOCOL, "link_valid unknown");
      valid = 1'b0;
    end
    if (was_waiting) begin
      pass(PROTOCOL);
      if (valid !== 1'b1 || data !== waiting_data)
        fail(PROTOCOL, $sformatf("word %08h withdrawn or changed to %08h before it was taken", waiting_data, data));
    end
    if (valid && !was_waiting) present_since = link_cycle;

    if (header_due == link_cycle) begin
      pass(PACE);
      if (!valid || data[31:16] !== 16'ha5c3)
        fail(PACE, $sformatf("no header in the link cycle after the trailer while records wait (link_valid %b, word %08h)",
                             valid, data));
    end
    else if (!valid && !flush_open && link_cycle > flush_trailer_cycle + 2 && core_rst_n && record_waiting())
      fail(PACE, $sformatf("link_valid low %s while a record detected at core cycle %0d waits",
                           frame_state == 0 ? "between frames" : "inside a frame", expect_detect[epoch_head[epoch]]));

    if (trigger != TRIGGER_NONE && trigger_holds(valid, data)) fire_trigger(valid, data);
    ready = ready_random ? (next_random() % 100) < ready_percent : ready_level;
    link_ready = ready;
    #1;
    if (link_valid !== valid) fail(PROTOCOL, "link_valid changed with link_ready in the same cycle");
    if (flush_open && !(valid && !ready)) flush_counted++;
    if (valid && ready) begin
      words_taken++;
      take_word(data);
      last_take = link_cycle;
    end
    was_waiting = valid && !ready;
    waiting_data = data;
  endtask

  function automatic void take_word(input logic [31:0] word);
    case (frame_state)
      0: begin
        pass(FORMAT);
        if (word[31:16] !== 16'ha5c3 || word[15:12] !== 4'h0) fail(FORMAT, $sformatf("expected a frame header, got %08h", word));
        else if (word[11:0] !== 12'(sequence_expected))
          fail(FORMAT, $sformatf("frame sequence %0d, expected %0d", word[11:0], sequence_expected));
        frame_sequence = int'(word[11:0]);
        sequence_expected = (frame_sequence + 1) & 'hfff;
        frame_crc = crc_word(16'hffff, word);
        frame_records = 0;
        frame_state = 1;
        header_take = link_cycle;
        if (header_flushed) frame_flushed = 1;
        header_flushed = 0;
        if (pace_on && pace_start < 0 && outstanding() >= 2 * FRAME_RECORDS) begin
          pace_start = link_cycle;
          pace_words_before = words_taken - 1;
        end
      end
      1: begin
        if (word[31:24] == 8'hfc) close_frame(word, 1);
        // a complete trailer under the marker 3C is reported and closes the frame, to keep the parser in step
        else if (word[31:24] == 8'h3c && word[23:21] == 3'b000 && int'(word[20:16]) == frame_records && word[15:0] == frame_crc)
          close_frame(word, 0);
        else begin
          if (frame_records >= FRAME_RECORDS) fail(FORMAT, $sformatf("no trailer after 16 records, got %08h", word));
          if (word[31:27] > 5'd23) fail(FORMAT, $sformatf("word %08h is neither a trailer nor a record of channel 0 to 23", word));
          first_word = word;
          first_word_present = present_since;
          frame_crc = crc_word(frame_crc, word);
          frame_state = 2;
        end
      end
      default: begin
        frame_crc = crc_word(frame_crc, word);
        frame_records++;
        frame_state = 1;
        last_record_take = link_cycle;
        if (word[31:24] == 8'hfc) fc_second_words++;
        receive_record({first_word, word});
      end
    endcase
  endfunction

  function automatic void close_frame(input logic [31:0] word, input bit marker_ok);
    longint close_delay;
    pass(FORMAT);
    if (!marker_ok) fail(FORMAT, $sformatf("trailer %08h of frame %0d carries the marker 3C, not FC", word, frame_sequence));
    if (word[23:21] !== 3'b000 || int'(word[20:16]) != frame_records)
      fail(FORMAT, $sformatf("trailer %08h of frame %0d, which holds %0d records", word, frame_sequence, frame_records));
    if (word[15:0] !== frame_crc)
      fail(FORMAT, $sformatf("frame %0d CRC %04h, expected %04h", frame_sequence, word[15:0], frame_crc));
    frames++;
    if (frame_records == FRAME_RECORDS) full_frames++;
    else short_frames++;
    if (frame_records == 0) begin
      empty_frames++;
      if (!frame_flushed) fail(FLUSH, $sformatf("frame %0d holds no record and was not open at a core reset", frame_sequence));
    end

    // a short frame that no reset closed ends 32 edges after its last record word
    if (frame_records > 0 && frame_records < FRAME_RECORDS && !frame_flushed) begin
      pass(CLOSE);
      close_delay = present_since - last_record_take - 1;
      if (close_delay != CLOSE_EDGES)
        fail(CLOSE, $sformatf("frame %0d with %0d records: trailer launched %0d link edges after its last record word, not %0d",
                              frame_sequence, frame_records, close_delay, CLOSE_EDGES));
    end

    if (pace_on && frame_records == FRAME_RECORDS && outstanding() > 0) begin
      pass(PACE);
      if (link_cycle - header_take + 1 != FULL_FRAME_CYCLES)
        fail(PACE, $sformatf("frame %0d: 34 words took %0d link cycles", frame_sequence, link_cycle - header_take + 1));
      if (pace_start >= 0 && header_take >= pace_start) begin
        pace_frames++;
        pace_records += FRAME_RECORDS;
        pace_end = link_cycle;
        pace_words = words_taken - pace_words_before;
      end
    end
    if (record_waiting() || (pace_on && outstanding() > 0)) header_due = link_cycle + 1;

    if (flush_open) begin
      flush_open = 0;
      if (flush_counted > flush_worst) flush_worst = flush_counted;
      flush_trailer_cycle = link_cycle;
      pass(FLUSH);
      if (flush_counted > FLUSH_BOUND)
        fail(FLUSH, $sformatf("frame %0d closed %0d counted link cycles after the core reset, bound %0d",
                              frame_sequence, flush_counted, FLUSH_BOUND));
      $display("frame %0d closed at link cycle %0d with %0d records, %0d counted link cycles after the core reset, %0d %s",
               frame_sequence, link_cycle, frame_records, flush_counted, flush_old_records, "records from before it");
    end
    old_allowance = 0;
    frame_flushed = 0;
    frame_state = 0;
  endfunction

  // records must leave exactly in the order predicted
  function automatic void receive_record(input logic [63:0] seen);
    int head, found;
    pass(RECORDS);
    received++;
    head = epoch_head[epoch];
    if (head < expect_count && expect_record[head] === seen) begin
      epoch_head[epoch]++;
      if (flush_open)
        fail(FLUSH, $sformatf("record from after the core reset sent in frame %0d, which was open at the reset: %s",
                              frame_sequence, record_text(seen)));
      // a first word that reads like the trailer of this frame under the marker 3C
      if (seen[63:56] == 8'h3c && seen[55:53] == 3'b000 && int'(seen[52:48]) == frame_records - 1) begin
        marker_like++;
        if (seen[54:43] == 12'd34) watch_seen++;
        $display("record %s, first word %08h, received intact after %0d records of frame %0d", record_text(seen),
                 seen[63:32], frame_records - 1, frame_sequence);
      end
      return;
    end
    for (int e = epoch - 1; e >= 0; e--) begin
      head = epoch_head[e];
      if (head < epoch_first[e + 1] && expect_record[head] === seen) begin
        epoch_head[e]++;
        if (flush_open && old_allowance > 0) begin
          old_allowance--;
          flush_old_records++;
          if (first_word_present > flush_assert_cycle)
            $display("record from before the core reset presented %0d link cycles after it: %s",
                     first_word_present - flush_assert_cycle, record_text(seen));
        end else
          fail(FLUSH, $sformatf("record from before the core reset sent %0d link cycles after it, %s: %s",
                                link_cycle - flush_assert_cycle, flush_open ? "past the record in progress" : "after the trailer",
                                record_text(seen)));
        return;
      end
    end
    found = -1;
    for (int i = epoch_head[epoch]; i < expect_count && found < 0; i++) if (expect_record[i] === seen) found = i;
    if (found >= 0) begin
      fail(RECORDS, $sformatf("record %s arrived %0d places early, expected %s", record_text(seen), found - epoch_head[epoch],
                              record_text(expect_record[epoch_head[epoch]])));
      for (int i = found; i > epoch_head[epoch]; i--) begin
        expect_record[i] = expect_record[i - 1];
        expect_stamp[i] = expect_stamp[i - 1];
        expect_detect[i] = expect_detect[i - 1];
        expect_part[i] = expect_part[i - 1];
      end
      epoch_head[epoch]++;
    end else
      fail(RECORDS, $sformatf("record %016h not predicted: %s", seen, record_text(seen)));
  endfunction

  // register port, timed on ctl_clk, whose rising edge follows a core cycle with ctl_phase high
  task automatic ctl_before_edge();
    do @(negedge core_clk); while (ctl_phase !== 1'b1);
  endtask

  task automatic ctl_after_edge();
    @(posedge core_clk);
    #0.5;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    int waited;
    response = -1;
    ctl_before_edge();
    ctl_after_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      ctl_before_edge();
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    ctl_after_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail(BENCH, $sformatf("AXI write to %04h never accepted", address));
      return;
    end
    axi_bready = 1'b1;
    waited = 0;
    do begin
      ctl_before_edge();
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited < AXI_TIMEOUT) response = int'(axi_bresp);
    else fail(BENCH, $sformatf("AXI write to %04h never answered", address));
    ctl_after_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int waited;
    response = -1;
    data = 'x;
    ctl_before_edge();
    ctl_after_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      ctl_before_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    ctl_after_edge();
    axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail(BENCH, $sformatf("AXI read of %04h never accepted", address));
      return;
    end
    axi_rready = 1'b1;
    waited = 0;
    do begin
      ctl_before_edge();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited < AXI_TIMEOUT) begin
      response = int'(axi_rresp);
      data = axi_rdata;
    end else fail(BENCH, $sformatf("AXI read of %04h never answered", address));
    ctl_after_edge();
    axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY) fail(BENCH, $sformatf("AXI write of %08h to %04h answered %0d", data, address, response));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) fail(BENCH, $sformatf("AXI read of %04h answered %0d", address, response));
  endtask

  // run control
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
    #0.5;
  endtask

  task automatic wait_link(input int count);
    repeat (count) @(negedge link_clk);
    #2.0;
  endtask

  // fast_bcr in the cycle at which the phase returns to 0 anyway, so that running lanes keep their rotation
  task automatic send_bcr();
    do wait_cycles(1); while (phase != 1);
    bcr_request = 1;
    wait_cycles(2);
  endtask

  task automatic set_run(input logic [1:0] bits);
    if (bits == 2'b00) for (int lane = 0; lane < 8; lane++) run_lane[lane] = 0;
    write_okay(BROADCAST + CTRL, {30'd0, bits});
    for (int lane = 0; lane < 8; lane++) run_lane[lane] = bits[lane % 2];
  endtask

  // the templates are undefined after power-up, and zero keeps every corrected sample exact
  task automatic load_templates();
    for (int side = 0; side < 2; side++)
      for (int word = 0; word < 192; word++)
        if (word % 64 >= 2) write_okay(16'(BROADCAST + TEMPLATE + 'h400 * side + 4 * word), 32'd0);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1200.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #3.3;
    ctl_rst_n = 1'b1;
    @(posedge link_clk);
    #4.1;
    link_rst_n = 1'b1;
    @(negedge link_clk);
    link_live = 1;
    wait_cycles(40);
    send_bcr();
    load_templates();
    set_run(2'b11);
  endtask

  function automatic bit targets_pending();
    for (int channel = 0; channel < 24; channel++) if (target_amplitude[channel] > 0) return 1;
    return 0;
  endfunction

  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((targets_pending() || outstanding() > 0 || frame_state != 0 || link_valid !== 1'b0) && waited < limit_cycles) begin
      wait_link(1);
      waited++;
    end
    if (waited >= limit_cycles)
      fail(RECORDS, $sformatf("%0d records still outstanding and frame state %0d after %0d link cycles",
                              outstanding(), frame_state, limit_cycles));
    wait_link(40);
  endtask

  task automatic traffic(input int low, input int high);
    gap_low = low;
    gap_high = high;
    for (int channel = 0; channel < 24; channel++) countdown[channel] = random_range(1, high);
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_cycles(30);
  endtask

  // a spike whose hit carries the stamp (orbit, bunch) of the detection sample
  task automatic hit_at(input int channel, input int orbit_target, input int bunch_target, input int amplitude);
    target_orbit[channel] = orbit_target;
    target_bunch[channel] = bunch_target;
    target_amplitude[channel] = amplitude;
  endtask

  // throughput behind a backlog
  task automatic test_throughput();
    logic [31:0] level;
    int backlog, partition_level;
    longint stall_start;
    real rate;

    power_up();
    ready_level = 0;
    stall_start = link_cycle;
    traffic(8, 16);
    while (link_cycle < stall_start + 1380) wait_link(1);
    stop_traffic();
    set_run(2'b00);
    while (link_cycle < stall_start + 1440) wait_link(1);
    read_okay(FIFO_LEVEL, level);
    partition_level = 0;
    for (int part = 0; part < 4; part++) begin
      logic [31:0] value;
      read_okay(16'(32'h1000 * (part + 1) + LEVEL), value);
      partition_level += int'(value[9:0]);
    end
    while (link_cycle < stall_start + 1500) wait_link(1);
    backlog = outstanding();
    $display("throughput: link stalled for %0d link cycles, %0d records waiting, FIFO_LEVEL %0d, derandomizers %0d",
             link_cycle - stall_start, backlog, level[9:0], partition_level);
    pass(BENCH);
    if (level[9:0] < 500 || partition_level < 4 * 64)
      fail(BENCH, "the output FIFO and the derandomizers did not fill behind the stall");

    pace_on = 1;
    ready_level = 1;
    drain(4 * FULL_FRAME_CYCLES * (backlog / FRAME_RECORDS + 2));
    pace_on = 0;
    pass(PACE);
    if (pace_frames < backlog / FRAME_RECORDS - 3)
      fail(PACE, $sformatf("only %0d full frames paced behind a backlog of %0d records", pace_frames, backlog));
    if (pace_end > pace_start && pace_start >= 0) begin
      rate = 1000.0 * pace_records / ((pace_end - pace_start + 1) * link_period);
      $display("throughput: %0d full frames, %0d words in %0d link cycles, %0d records, %0.2f M records/s (interface: 37.6)",
               pace_frames, pace_words, pace_end - pace_start + 1, pace_records, rate);
      if (rate < 37.6 || rate > 37.7) fail(PACE, $sformatf("%0.2f M records/s in frames of 16", rate));
    end
  endtask

  // a core reset with a frame open, at several phases, with the link stalled past the reset or ready
  task automatic flush_case(input int kind, input bit dense);
    int waited, flushes_before;
    bit stalled;
    longint run_cycle;

    stalled = kind == STALL_FIRST || kind == STALL_SECOND || kind == STALL_IDLE || kind == STALL_HEADER;
    if (dense) traffic(4, 8);
    else traffic(60, 120);
    wait_cycles(dense ? 250 : 400);
    flushes_before = flushes;
    trigger_fired = 0;
    trigger = kind;
    waited = 0;
    while (!trigger_fired && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (!trigger_fired) begin
      trigger = TRIGGER_NONE;
      fail(BENCH, $sformatf("link condition %0d for the core reset never seen", kind));
      stop_traffic();
      return;
    end
    traffic_on = 0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(30);
    send_bcr();
    set_run(2'b11);
    run_cycle = core_cycle;
    hit_at(0, 1, bunch + 10, random_range(100, 3700));
    hit_at(7, 1, bunch + 12, random_range(100, 3700));
    hit_at(14, 1, bunch + 12, random_range(100, 3700));
    hit_at(21, 1, bunch + 15, random_range(100, 3700));
    hit_at(4, 1, bunch + 18, random_range(100, 3700));
    if (stalled) begin
      while (core_cycle < run_cycle + 300) wait_cycles(1);
      ready_level = 1;
    end
    drain(3000);
    pass(FLUSH);
    if (flush_open) fail(FLUSH, "the frame open at the core reset was never closed");
    if (epoch_head[epoch] - epoch_first[epoch] < 5)
      fail(FLUSH, $sformatf("%0d records after the core reset, 5 expected", epoch_head[epoch] - epoch_first[epoch]));
  endtask

  task automatic test_flush();
    power_up();
    ready_level = 1;
    for (int dense = 1; dense >= 0; dense--)
      for (int kind = STALL_FIRST; kind <= STALL_HEADER; kind++)
        if (!(dense && kind == STALL_IDLE)) flush_case(kind, dense);
    $display("flush: %0d core resets with a frame open, trailer within %0d counted link cycles at the worst",
             flushes, flush_worst);
  endtask

  function automatic int burst_size(input int index);
    case (index)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 15;
      4: return 16;
      5: return 17;
      6: return 5;
      default: return 33;
    endcase
  endfunction

  // trailer marker, count and CRC, with records whose first word begins with 3C
  task automatic test_marker();
    int channel, start, first_bunch;

    power_up();
    ready_random = 1;
    ready_percent = 75;
    for (int b = 0; b < 8; b++) begin
      start = random_range(0, 23);
      first_bunch = bunch + 3;
      for (int n = 0; n < burst_size(b); n++) begin
        channel = (start + 5 * n) % 24;
        while (target_amplitude[channel] > 0) wait_cycles(1);
        hit_at(channel, orbit_count, first_bunch + n / 6 > bunch + 2 ? first_bunch + n / 6 : bunch + 2, random_range(100, 3700));
      end
      wait_cycles(200);
    end
    ready_random = 0;
    ready_level = 1;
    drain(2000);

    // orbit 8, so that channel 7 gives first words {8'h3C, 3'b000, bunch[9:5], ...}
    while (orbit_count < 7) send_bcr();
    hit_at(7, 8, 2, 1200);
    send_bcr();
    wait_cycles(3 * 27);
    hit_at(0, 8, 30, 800);
    hit_at(7, 8, 34, 900);
    wait_cycles(3 * 26);
    hit_at(1, 8, 60, 1500);
    hit_at(2, 8, 62, 1600);
    hit_at(7, 8, 66, 1700);
    wait_cycles(3 * 30);

    // a charge of 2020 starts the second record word with FC
    hit_at(5, 8, 120, 2020);
    hit_at(11, 8, 121, 2023);
    wait_cycles(3 * 30);
    ready_random = 1;
    traffic(12, 40);
    wait_cycles(2400);
    stop_traffic();
    ready_random = 0;
    ready_level = 1;
    drain(3000);
    pass(RECORDS);
    if (watch_seen != 1) fail(RECORDS, $sformatf("the record of channel 7, orbit 8, bunch 34 was received %0d times", watch_seen));
    if (marker_like < 3) fail(BENCH, $sformatf("%0d records with a first word that begins with 3C, 3 planned", marker_like));
    if (fc_second_words < 2) fail(BENCH, $sformatf("%0d second record words begin with FC, 2 planned", fc_second_words));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    for (int group = 0; group < GROUPS; group++) begin
      group_errors[group] = 0;
      group_checks[group] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      smp_lane[lane] = 12'(PEDESTAL);
      run_lane[lane] = 0;
    end
    for (int channel = 0; channel < 24; channel++) begin
      primed[channel] = 0;
      spiked[channel] = 0;
      spike_amplitude[channel] = 0;
      tail_k[channel] = 64;
      countdown[channel] = 0;
      target_orbit[channel] = 0;
      target_bunch[channel] = 0;
      target_amplitude[channel] = 0;
    end
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      epoch_first[e] = 0;
      epoch_head[e] = 0;
    end
    random_state ^= 32'(test_name.len() * 7919);
    $display("framing %s: core period %0.3f ns, link period %0.3f ns", test_name, core_period, link_period);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(link_offset);
        forever #(link_period / 2.0) link_clk = ~link_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    pass(BENCH);
    if (crc_word(crc_word(16'hffff, 32'h31323334), 32'h35363738) !== 16'ha12b)
      fail(BENCH, "CRC function does not give A12B for the string 12345678");
    if (test_name == "throughput") test_throughput();
    else if (test_name == "flush") test_flush();
    else if (test_name == "marker") test_marker();
    else fail(BENCH, $sformatf("unknown test %s", test_name));

    pass(RECORDS);
    if (outstanding() > 0) fail(RECORDS, $sformatf("%0d predicted records never arrived", outstanding()));
    for (int channel = 0; channel < 24; channel++)
      if (target_amplitude[channel] > 0)
        fail(BENCH, $sformatf("planned hit on channel %0d at orbit %0d bunch %0d never made", channel, target_orbit[channel],
                              target_bunch[channel]));
    for (int group = 0; group < GROUPS; group++)
      $display("check %s: %0d checks, %0d errors, %s", group_name(group), group_checks[group], group_errors[group],
               group_errors[group] == 0 ? "pass" : "FAIL");
    $display("summary: test %s, %0d records, %0d frames (%0d full, %0d short, %0d empty), %0d core resets, %0d errors",
             test_name, received, frames, full_frames, short_frames, empty_frames, flushes, errors);
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish(0);
  end

endmodule
