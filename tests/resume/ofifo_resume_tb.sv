`timescale 1ns / 1ps

module ofifo_resume_tb #(
  parameter int BOUND = 11
);

  localparam realtime CORE_HIGH = 4.167;
  localparam realtime CORE_LOW = 4.166;
  localparam int CORE_PERIOD_PS = 8333;
  localparam realtime LINK_HALF = 6.25;
  localparam int LINK_PERIOD_PS = 12500;
  localparam int MIN_RESET_CYCLES = 120;
  localparam int LAST_EDGE = 40;
  localparam int RUN = 1;
  localparam int SHIFT_STEPS = 25;
  localparam int RELEASE_STEPS = 10;
  localparam int REPORT_LIMIT = 8;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  wire        ctl_phase;
  wire        axi_awready;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;
  wire [31:0] link_data;
  wire        link_valid;
  wire [19:0] scan_out;

  fex_top dut (
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .link_rst_n  (link_rst_n),
    .smp_lane0   (12'd0),
    .smp_lane1   (12'd0),
    .smp_lane2   (12'd0),
    .smp_lane3   (12'd0),
    .smp_lane4   (12'd0),
    .smp_lane5   (12'd0),
    .smp_lane6   (12'd0),
    .smp_lane7   (12'd0),
    .fast_bcr    (1'b0),
    .fast_cmd    (4'd0),
    .ctl_phase   (ctl_phase),
    .axi_awaddr  (16'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (16'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ready  (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int bound = BOUND;
  int resets = 256;
  int seed = 1;
  int unsigned state;

  int over_bound = 0;
  int worst_edge = 0;
  int edge_count [LAST_EDGE + 1];
  realtime lag_low [LAST_EDGE + 1];
  realtime lag_high [LAST_EDGE + 1];
  realtime lag_min = 1.0e9;
  realtime lag_max = 0.0;

  bit shift_request = 1'b0;
  realtime link_shift = 0.0;
  bit lag_pending = 1'b0;
  realtime edge4_time = 0.0;
  realtime link_lag = 0.0;

  function automatic int unsigned draw(input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  task automatic fail(input string message);
    $display("FAIL core reset resume: %s", message);
    $fatal(1, "core reset resume check failed");
  endtask

  // clocks
  task automatic run_core_clock();
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  endtask

  // A requested shift stretches one low phase of link_clk so that its next rising edge falls
  // link_shift after a core_clk edge. This sets the phase between the two clocks for the next reset.
  task automatic run_link_clock(input realtime start);
    #(start);
    forever begin
      link_clk = 1'b1;
      #(LINK_HALF) link_clk = 1'b0;
      #(LINK_HALF);
      if (shift_request) begin
        @(posedge core_clk);
        #(link_shift);
        shift_request = 1'b0;
      end
    end
  endtask

  always @(posedge link_clk) begin
    if (lag_pending) begin
      link_lag = $realtime - edge4_time;
      lag_pending = 1'b0;
    end
  end

  task automatic watchdog();
    realtime limit = 20.0 + 2.0 * resets;
    #(limit * 1000.0);
    fail($sformatf("watchdog: the run is still going after %0.0f us", limit));
  endtask

  task automatic wait_for_run(input string when, input int limit);
    int cycles = 0;
    while (!(dut.u_ofifo.wr_phase == RUN && dut.u_ofifo.rd_phase == RUN && dut.u_ofifo.wr_full === 1'b0)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: the output FIFO is not in run on both sides after %0d core_clk cycles (write phase %b, read phase %b, full %b)",
                       when, limit, dut.u_ofifo.wr_phase, dut.u_ofifo.rd_phase, dut.u_ofifo.wr_full));
      end
    end
  endtask

  task automatic power_up();
    repeat (150) @(posedge core_clk);
    #(draw(CORE_PERIOD_PS - 1) / 1000.0 + 0.001);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_for_run("power-up", 200);
  endtask

  task automatic core_reset(input int index);
    int extra;
    int release_ps;
    int low_edge;
    realtime asserted;
    realtime held;

    extra = draw(5);
    release_ps = 1 + (index / SHIFT_STEPS % RELEASE_STEPS) * (CORE_PERIOD_PS / RELEASE_STEPS)
                 + draw(CORE_PERIOD_PS / RELEASE_STEPS);
    link_shift = ((index % SHIFT_STEPS) * (LINK_PERIOD_PS / SHIFT_STEPS) + 1
                  + draw(LINK_PERIOD_PS / SHIFT_STEPS - 1)) / 1000.0;

    wait_for_run($sformatf("before core reset %0d", index), 0);

    // assert at a random point of the core cycle
    @(posedge core_clk);
    #(draw(CORE_PERIOD_PS - 1) / 1000.0 + 0.001);
    core_rst_n = 1'b0;
    asserted = $realtime;
    shift_request = 1'b1;

    // hold, with the full flag high from the second edge on
    for (int count = 1; count <= MIN_RESET_CYCLES + extra; count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (count >= 2 && dut.u_ofifo.wr_full !== 1'b1) begin
        fail($sformatf("core reset %0d: full flag is %b at core_clk edge %0d of the reset", index, dut.u_ofifo.wr_full, count));
      end
    end
    if (shift_request) fail($sformatf("core reset %0d: link_clk shift not applied during the reset", index));

    // release, never on a core_clk edge
    @(posedge core_clk);
    #(release_ps / 1000.0);
    if (dut.u_ofifo.wr_full !== 1'b1) fail($sformatf("core reset %0d: full flag is %b at the release", index, dut.u_ofifo.wr_full));
    core_rst_n = 1'b1;
    held = $realtime - asserted;
    if (held < MIN_RESET_CYCLES * CORE_PERIOD_PS / 1000.0) fail($sformatf("core reset %0d: held only %0.3f ns", index, held));

    // edges after the release
    low_edge = 0;
    for (int count = 1; count <= LAST_EDGE; count++) begin
      @(posedge core_clk);
      if (count == 4) begin
        edge4_time = $realtime;
        lag_pending = 1'b1;
      end
      @(negedge core_clk);
      if (low_edge == 0 && dut.u_ofifo.wr_full === 1'b0) begin
        low_edge = count;
      end else if (low_edge != 0 && dut.u_ofifo.wr_full !== 1'b0) begin
        fail($sformatf("core reset %0d: full flag low at core_clk edge %0d, then %b at edge %0d", index, low_edge, dut.u_ofifo.wr_full, count));
      end
    end
    if (low_edge == 0) fail($sformatf("core reset %0d: full flag still high after core_clk edge %0d", index, LAST_EDGE));
    if (lag_pending) fail($sformatf("core reset %0d: no link_clk edge after core_clk edge 4", index));

    // record
    if (edge_count[low_edge] == 0 || link_lag < lag_low[low_edge]) lag_low[low_edge] = link_lag;
    if (edge_count[low_edge] == 0 || link_lag > lag_high[low_edge]) lag_high[low_edge] = link_lag;
    edge_count[low_edge]++;
    if (link_lag < lag_min) lag_min = link_lag;
    if (link_lag > lag_max) lag_max = link_lag;
    if (low_edge > worst_edge) worst_edge = low_edge;
    if (low_edge > bound) begin
      over_bound++;
      if (over_bound <= REPORT_LIMIT) begin
        $display("core reset %0d: full flag low at core_clk edge %0d, over the bound of %0d (held %0.3f ns, released %0d ps after a core_clk edge, first link_clk edge %0.3f ns after edge 4)",
                 index, low_edge, bound, held, release_ps, link_lag);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (state == 0) state = 1;
    if (resets < 1) fail($sformatf("resets=%0d", resets));
    for (int count = 0; count <= LAST_EDGE; count++) edge_count[count] = 0;

    fork
      run_core_clock();
      run_link_clock(draw(LINK_PERIOD_PS - 1) / 1000.0 + 0.001);
      watchdog();
    join_none

    power_up();
    for (int index = 0; index < resets; index++) core_reset(index);

    // summary
    for (int count = 1; count <= LAST_EDGE; count++) begin
      if (edge_count[count] > 0) begin
        $display("core_clk edge %0d: %0d resets, first link_clk edge %0.3f to %0.3f ns after edge 4",
                 count, edge_count[count], lag_low[count], lag_high[count]);
      end
    end
    $display("first link_clk edge after core_clk edge 4: %0.3f to %0.3f ns over all resets", lag_min, lag_max);
    $display("worst: full flag low by core_clk edge %0d", worst_edge);
    if (over_bound > 0) begin
      fail($sformatf("%0d of %0d resets over the bound, full flag low by core_clk edge %0d at the latest (bound %0d)",
                     over_bound, resets, worst_edge, bound));
    end
    $display("PASS core reset resume: %0d resets, full flag low by core_clk edge %0d at the latest (bound %0d)",
             resets, worst_edge, bound);
    $finish(0);
  end

endmodule
