`timescale 1ns / 1ps

module partition_tb;

  localparam int CTRL = 'h000;
  localparam int THRESH = 'h001;
  localparam int HITS = 'h003;
  localparam int DROPS = 'h004;
  localparam int LEVEL = 'h005;
  localparam int TEMPLATE0 = 'h200;
  localparam int TEMPLATE1 = 'h300;
  localparam int OKAY = 0;
  localparam int DECERR = 3;
  localparam int PEDESTAL = 300;
  localparam int SPIKE = 1000;
  localparam int SPIKE_FINE = 32;
  localparam int CREDITS = 8;
  localparam int DERAND_DEPTH = 512;
  localparam int EMPTY_DELAY = 32;
  localparam int SPIKES_PER_CHANNEL = 100;
  localparam int HOLD_CYCLES = 400;
  localparam int RESET_CYCLES = 150;
  localparam int RESPONSE_TIMEOUT = 100;
  localparam int MAX_HITS = 1024;

  // run options
  real core_period = 8.333;
  real watchdog_us = 400.0;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] smp_lane [2];
  logic tmr_bcr = 1'b0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_first = 1'b0;
  logic [7:0] cfg_req_data = 8'd0;
  wire cfg_rsp_valid;
  wire cfg_rsp_first;
  wire [7:0] cfg_rsp_data;
  wire rec_valid;
  wire [63:0] rec_data;
  wire rec_empty;
  logic rec_credit = 1'b0;
  wire [3:0] scan_out;

  fex_part dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .smp_lane0     (smp_lane[0]),
    .smp_lane1     (smp_lane[1]),
    .tmr_bcr       (tmr_bcr),
    .tmr_clr       (1'b0),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_first (cfg_rsp_first),
    .cfg_rsp_data  (cfg_rsp_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_empty     (rec_empty),
    .rec_credit    (rec_credit),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int checks = 0;
  int edges = 0;

  always @(posedge core_clk) edges++;

  function automatic void fail(input string check, input string text);
    errors++;
    $display("ERROR %s at edge %0d: %s", check, edges, text);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // stamp of the sample driven now, which the next rising edge takes
  bit bcr_request = 0;
  int orbit = 0;
  int bunch = 0;
  int phase = 0;

  // spike schedule and the tail distance k of each local channel
  bit lanes_running = 0;
  int spikes_left [6];
  bit spiked [6];
  int tail_k [6];

  initial
    for (int c = 0; c < 6; c++) begin
      spikes_left[c] = 0;
      spiked[c] = 0;
      tail_k[c] = 64;
    end

  // records expected in detection order, lane 0 before lane 1 at one edge
  logic [63:0] expected_record [MAX_HITS];
  int expected_edge [MAX_HITS];
  int expected_count = 0;

  function automatic void expect_hit(input int channel);
    bit pileup;
    pileup = tail_k[channel] >= 2 && tail_k[channel] <= 63;
    if (expected_count >= MAX_HITS) begin
      fail("bench", "more hits than the bench can hold");
      return;
    end
    expected_record[expected_count] = {5'(channel), 4'(orbit), 12'(bunch), 6'(SPIKE_FINE), 16'(SPIKE), 12'(SPIKE),
                                       pileup, 8'h00};
    expected_edge[expected_count] = edges + 1;
    expected_count++;
  endfunction

  // samples and tmr_bcr for the next rising edge
  always @(negedge core_clk) begin
    int channel;
    tmr_bcr = 1'b0;
    if (bcr_request) begin
      tmr_bcr = 1'b1;
      bcr_request = 0;
      orbit = (orbit + 1) % 16;
      bunch = 0;
      phase = 0;
    end else if (phase != 2) begin
      phase++;
    end else begin
      phase = 0;
      if (bunch == 3563) begin
        bunch = 0;
        orbit = (orbit + 1) % 16;
      end else begin
        bunch++;
      end
    end

    // a single-sample spike is detected at the channel's next visit
    for (int l = 0; l < 2; l++) begin
      channel = 3 * l + phase;
      smp_lane[l] = 12'(PEDESTAL);
      if (lanes_running) begin
        if (spiked[channel]) begin
          spiked[channel] = 0;
          expect_hit(channel);
          tail_k[channel] = 2;
        end else begin
          if (spikes_left[channel] > 0) begin
            smp_lane[l] = 12'(PEDESTAL + SPIKE);
            spikes_left[channel]--;
            spiked[channel] = 1;
          end
          if (tail_k[channel] < 64) tail_k[channel]++;
        end
      end
    end
  end

  // record port: records against the expected ones, credits and the empty flag
  int received = 0;
  int credits_held = CREDITS;
  int credits_owed = 0;
  bit credits_open = 1;
  int must_deliver = MAX_HITS;
  int empty_errors = 0;

  always @(negedge core_clk) begin
    rec_credit = 1'b0;
    if (rst_n) begin
      if (rec_valid === 1'b1) begin
        checks++;
        credits_held--;
        if (credits_held < 0) fail("record port", "record sent with no credit held");
        if (received >= expected_count)
          fail("record port", $sformatf("record %016h with no hit behind it", rec_data));
        else if (rec_data !== expected_record[received])
          fail("record port", $sformatf("record %0d is %016h, expected %016h", received, rec_data, expected_record[received]));
        received++;
        credits_owed++;
      end else if (rec_valid !== 1'b0) begin
        fail("record port", "rec_valid unknown");
      end

      // a held hit detected EMPTY_DELAY edges ago or earlier keeps rec_empty low
      if (rec_empty !== 1'b0 && rec_empty !== 1'b1) begin
        fail("empty flag", "rec_empty unknown");
      end else if (rec_empty && received < must_deliver && received < expected_count &&
                   expected_edge[received] <= edges - EMPTY_DELAY) begin
        empty_errors++;
        if (empty_errors <= 10)
          fail("empty flag", $sformatf("rec_empty high while hit %0d, detected at edge %0d, is neither sent nor dropped",
                                       received, expected_edge[received]));
      end

      if (credits_open && credits_owed > 0) begin
        rec_credit = 1'b1;
        credits_owed--;
        credits_held++;
      end
    end
  end

  // register bus, one request at a time
  task automatic cfg_access(input bit write, input int word, input logic [31:0] data, input logic [4:0] reserved,
                            output int code, output logic [31:0] read_data);
    int waited;
    code = -1;
    read_data = 'x;

    @(negedge core_clk);
    cfg_req_valid = 1'b1;
    cfg_req_first = 1'b1;
    cfg_req_data = {write, reserved, 2'(word >> 8)};
    @(negedge core_clk);
    cfg_req_first = 1'b0;
    cfg_req_data = 8'(word);
    if (write)
      for (int b = 0; b < 4; b++) begin
        @(negedge core_clk);
        cfg_req_data = data[8 * b +: 8];
      end
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
    cfg_req_data = 8'd0;

    waited = 0;
    while (!(cfg_rsp_valid === 1'b1 && cfg_rsp_first === 1'b1) && waited < RESPONSE_TIMEOUT) begin
      if (cfg_rsp_valid !== 1'b0) fail("register bus", "response beat without first");
      @(negedge core_clk);
      waited++;
    end
    if (waited >= RESPONSE_TIMEOUT) begin
      fail("register bus", $sformatf("no response to a request for word %03h", 10'(word)));
      return;
    end
    code = int'(cfg_rsp_data[1:0]);
    if (cfg_rsp_data[7:2] !== 6'd0) fail("register bus", $sformatf("response beat 0 is %02h", cfg_rsp_data));

    if (!write) begin
      for (int b = 0; b < 4; b++) begin
        @(negedge core_clk);
        if (cfg_rsp_valid !== 1'b1 || cfg_rsp_first !== 1'b0)
          fail("register bus", $sformatf("read response for word %03h ends after %0d data beats", 10'(word), b));
        read_data[8 * b +: 8] = cfg_rsp_data;
      end
    end
    @(negedge core_clk);
    if (cfg_rsp_valid !== 1'b0)
      fail("register bus", $sformatf("response for word %03h has too many beats", 10'(word)));
  endtask

  task automatic write_register(input int word, input logic [31:0] data);
    int code;
    logic [31:0] unused;
    cfg_access(1'b1, word, data, 5'd0, code, unused);
    checks++;
    if (code != OKAY) fail("register bus", $sformatf("write of word %03h answered %0d", 10'(word), code));
  endtask

  task automatic read_check(input string check, input int word, input logic [31:0] expected, input string what);
    int code;
    logic [31:0] data;
    cfg_access(1'b0, word, 32'd0, 5'd0, code, data);
    checks++;
    if (code != OKAY) fail(check, $sformatf("read of word %03h (%s) answered %0d", 10'(word), what, code));
    else if (data !== expected) fail(check, $sformatf("word %03h (%s) reads %08h, expected %08h", 10'(word), what, data, expected));
    else $display("word %03h (%s): %08h", 10'(word), what, data);
  endtask

  // beat 0 bits [6:2] are zero in every well-formed request
  task automatic test_reserved_bits();
    int code;
    logic [31:0] data;
    $display("-- requests with reserved bits set");
    read_check("registers", THRESH, 32'd64, "THRESH after reset");
    write_register(TEMPLATE0 + 5, 32'h0000_1234);
    for (int b = 0; b < 5; b++) begin
      cfg_access(1'b0, THRESH, 32'd0, 5'(1 << b), code, data);
      checks++;
      if (code != DECERR || data !== 32'd0)
        fail("reserved bits", $sformatf("read of THRESH with beat 0 bit %0d set answered %0d with %08h, not DECERR with 0",
                                        b + 2, code, data));
      cfg_access(1'b1, THRESH, 32'd100 + b, 5'(1 << b), code, data);
      checks++;
      if (code != DECERR)
        fail("reserved bits", $sformatf("write of THRESH with beat 0 bit %0d set answered %0d, not DECERR", b + 2, code));
      cfg_access(1'b1, TEMPLATE0 + 5, 32'h0000_5678, 5'(1 << b), code, data);
      checks++;
      if (code != DECERR)
        fail("reserved bits", $sformatf("template write with beat 0 bit %0d set answered %0d, not DECERR", b + 2, code));
      cfg_access(1'b1, CTRL, 32'd3, 5'(1 << b), code, data);
      checks++;
      if (code != DECERR)
        fail("reserved bits", $sformatf("write of CTRL with beat 0 bit %0d set answered %0d, not DECERR", b + 2, code));
    end
    read_check("reserved bits", CTRL, 32'd0, "CTRL after refused writes");
    read_check("reserved bits", THRESH, 32'd64, "THRESH after refused writes");
    read_check("reserved bits", TEMPLATE0 + 5, 32'h0000_1234, "template word 5 after refused writes");

    // put back what a refused write may have changed
    write_register(CTRL, 32'd0);
    write_register(THRESH, 32'd64);
  endtask

  // zero templates, so that each spike gives exactly one hit with no tail
  task automatic load_templates();
    $display("-- zero templates on both lanes");
    for (int c = 0; c < 3; c++)
      for (int k = 2; k < 64; k++) begin
        write_register(TEMPLATE0 + 64 * c + k, 32'd0);
        write_register(TEMPLATE1 + 64 * c + k, 32'd0);
      end
  endtask

  // with no credit returned, 8 records leave and 512 fill the derandomizer, and the rest are dropped
  task automatic test_full_derandomizer();
    int held;
    int spikes;
    int waited;
    $display("-- derandomizer full with no credits returned");
    credits_open = 0;
    must_deliver = CREDITS + DERAND_DEPTH;
    write_register(CTRL, 32'd3);
    @(negedge core_clk);
    lanes_running = 1;
    wait_cycles(30);

    @(negedge core_clk);
    for (int c = 0; c < 6; c++) spikes_left[c] = SPIKES_PER_CHANNEL;
    do begin
      @(negedge core_clk);
      spikes = 0;
      for (int c = 0; c < 6; c++) spikes += spikes_left[c] + int'(spiked[c]);
    end while (spikes > 0);
    $display("%0d hits detected, %0d records sent", expected_count, received);
    if (expected_count != 6 * SPIKES_PER_CHANNEL) fail("bench", $sformatf("%0d hits expected", 6 * SPIKES_PER_CHANNEL));

    // nothing moves while the derandomizer is full
    wait_cycles(HOLD_CYCLES);
    held = 0;
    repeat (HOLD_CYCLES) begin
      @(negedge core_clk);
      if (rec_empty === 1'b0) held++;
    end
    checks++;
    $display("rec_empty low in %0d of %0d cycles with the derandomizer full", held, HOLD_CYCLES);
    if (held != HOLD_CYCLES) fail("empty flag", $sformatf("rec_empty high in %0d cycles with the derandomizer full", HOLD_CYCLES - held));
    if (received != CREDITS) fail("record port", $sformatf("%0d records sent on %0d credits", received, CREDITS));
    read_check("counters", LEVEL, 32'(DERAND_DEPTH), "LEVEL, full");
    read_check("counters", HITS, 32'(CREDITS + DERAND_DEPTH), "HITS");
    read_check("counters", DROPS, 32'(expected_count - CREDITS - DERAND_DEPTH), "DROPS");

    // credits back, and the whole content leaves in detection order
    credits_open = 1;
    waited = 0;
    while (received < CREDITS + DERAND_DEPTH && waited < 4 * DERAND_DEPTH) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(100);
    checks++;
    if (received != CREDITS + DERAND_DEPTH)
      fail("record port", $sformatf("%0d records sent, expected %0d", received, CREDITS + DERAND_DEPTH));
    if (rec_empty !== 1'b1) fail("empty flag", "rec_empty low with the derandomizer drained");
    read_check("counters", LEVEL, 32'd0, "LEVEL, drained");
    write_register(CTRL, 32'd0);
    lanes_running = 0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    for (int l = 0; l < 2; l++) smp_lane[l] = 12'(PEDESTAL);
    $display("partition ports: core period %0.3f ns", core_period);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: still running after %0.0f us", watchdog_us);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // reset with the clock running, released just after a rising edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    wait_cycles(10);
    @(negedge core_clk);
    bcr_request = 1;
    wait_cycles(10);

    test_reserved_bits();
    load_templates();
    test_full_derandomizer();

    $display("summary: %0d checks, %0d errors, %0d records, %0d core cycles", checks, errors, received, edges);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish(0);
  end

endmodule
