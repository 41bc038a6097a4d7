`timescale 1ns / 1ps

module saturation_tb;

  localparam logic [15:0] MERGE_DROPS = 16'h0000;
  localparam logic [15:0] FIFO_LEVEL = 16'h0004;
  localparam logic [15:0] BROADCAST = 16'h5000;
  localparam int CTRL = 'h000;
  localparam int HITS = 'h00C;
  localparam int DROPS = 'h010;
  localparam int LEVEL = 'h014;
  localparam int TEMPLATE = 'h800;
  localparam logic [3:0] CNT_CLR = 4'd1;
  localparam logic [31:0] LIMIT = 32'hffff_ffff;
  localparam int PEDESTAL = 200;
  localparam int SPIKE = 1000;
  localparam int DERAND_DEPTH = 512;
  localparam int AXI_TIMEOUT = 500;
  localparam int CLEAR_SPAN = 40;
  localparam int JUMP_SPAN = 16;

  // run options
  real core_period = 8.333;
  real link_period = 12.5;
  real watchdog_us = 1200.0;
  string release_name = "1.1";
  bit release_1_0 = 0;

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [11:0] lane [8];
  logic fast_bcr = 1'b0;
  logic [3:0] fast_cmd = 4'd0;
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
    .smp_lane0   (lane[0]),
    .smp_lane1   (lane[1]),
    .smp_lane2   (lane[2]),
    .smp_lane3   (lane[3]),
    .smp_lane4   (lane[4]),
    .smp_lane5   (lane[5]),
    .smp_lane6   (lane[6]),
    .smp_lane7   (lane[7]),
    .fast_bcr    (fast_bcr),
    .fast_cmd    (fast_cmd),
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

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at core cycle %0d: %s", cycle, text);
  endfunction

  // expected counter values from the interface chapter
  function automatic logic [31:0] drop_count(input logic [31:0] start, input longint unsigned steps);
    longint unsigned sum;
    sum = longint'(start) + steps;
    if (release_1_0) return 32'(sum);
    return sum > longint'(LIMIT) ? LIMIT : 32'(sum);
  endfunction

  function automatic logic [31:0] hit_count(input logic [31:0] start, input longint unsigned steps);
    return 32'(longint'(start) + steps);
  endfunction

  // samples, fast_bcr and fast_cmd for the next core edge
  int phase = 0;
  bit stamp_valid = 0;
  bit bcr_first = 0;
  int bcr_pending = 0;
  longint clear_edge = -1;
  int clear_after_spike = -1;
  int clear_after_jump = -1;
  int spike_pending [4];
  bit spiked_last_visit [4];
  int spikes_sent [4];

  initial
    for (int p = 0; p < 4; p++) begin
      spike_pending[p] = 0;
      spiked_last_visit[p] = 0;
      spikes_sent[p] = 0;
    end

  // A clear placed against a spike or an orbit jump is set here, in the cycle that drives the spike
  // or the last fast_bcr, because a task waking at the same edge may run before or after this block.
  always @(negedge core_clk) begin
    if (fast_bcr) phase = 0;
    else phase = (phase + 1) % 3;
    if (fast_bcr) stamp_valid = 1;

    // a fast_bcr only where the next sample returns to phase 0 anyway, so the channel rotation stays
    fast_bcr = 1'b0;
    if (bcr_first) begin
      fast_bcr = 1'b1;
      bcr_first = 0;
    end else if (bcr_pending > 0 && stamp_valid && phase == 2) begin
      fast_bcr = 1'b1;
      bcr_pending--;
      if (bcr_pending == 0 && clear_after_jump >= 0) begin
        clear_edge = cycle + 1 + clear_after_jump;
        clear_after_jump = -1;
      end
    end

    // single-sample spikes on local channel 0 of each partition, at most every other visit
    for (int l = 0; l < 8; l++) lane[l] = 12'(PEDESTAL);
    if (stamp_valid && phase == 0)
      for (int p = 0; p < 4; p++) begin
        if (spiked_last_visit[p]) spiked_last_visit[p] = 0;
        else if (spike_pending[p] > 0) begin
          lane[2 * p] = 12'(PEDESTAL + SPIKE);
          spike_pending[p]--;
          spikes_sent[p]++;
          spiked_last_visit[p] = 1;
          if (p == 0 && clear_after_spike >= 0) begin
            clear_edge = cycle + 1 + clear_after_spike;
            clear_after_spike = -1;
          end
        end
      end

    fast_cmd = (cycle + 1 == clear_edge) ? CNT_CLR : 4'd0;
  end

  // stale merge heads per cycle, to report the step sizes that crossed a boundary
  bit probe_on = 0;
  longint unsigned probe_headroom = 0;
  longint unsigned probe_total = 0;
  int probe_crossing = 0;
  int probe_largest = 0;
  string probe_steps = "";

  always @(posedge core_clk) begin
    int stale;
    if (probe_on) begin
      stale = 0;
      for (int p = 0; p < 4; p++) stale += int'(dut.u_merge.stale[p]);
      if (stale > 0) begin
        if (probe_total <= probe_headroom && probe_total + stale > probe_headroom) probe_crossing = stale;
        probe_total += stale;
        if (stale > probe_largest) probe_largest = stale;
        probe_steps = {probe_steps, $sformatf(" %0d", stale)};
      end
    end
  end

  task automatic probe_start(input logic [31:0] preset, input logic [31:0] boundary = LIMIT);
    probe_headroom = longint'(boundary) - longint'(preset);
    probe_total = 0;
    probe_crossing = 0;
    probe_largest = 0;
    probe_steps = "";
    probe_on = 1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // every control edge is the end of a core cycle with ctl_phase high: inputs change a core cycle
  // after an edge and outputs are read half a core cycle before one
  task automatic drive_point();
    do @(negedge core_clk); while (ctl_phase !== 1'b0);
  endtask

  task automatic sample_point();
    do @(negedge core_clk); while (ctl_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      sample_point();
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) fail($sformatf("AXI write to %04h not answered", address));
    else if (axi_bresp !== 2'd0) fail($sformatf("AXI write to %04h answered %0d", address, axi_bresp));
    drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    drive_point();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      sample_point();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) fail($sformatf("AXI read of %04h not answered", address));
    else if (axi_rresp !== 2'd0) fail($sformatf("AXI read of %04h answered %0d", address, axi_rresp));
    else data = axi_rdata;
    drive_point();
    axi_rready = 1'b0;
  endtask

  function automatic logic [15:0] part_address(input int part, input int offset);
    return 16'(32'h1000 * (part + 1) + offset);
  endfunction

  function automatic string register_name(input logic [15:0] address);
    if (address == MERGE_DROPS) return "MERGE_DROPS";
    if (address == FIFO_LEVEL) return "FIFO_LEVEL";
    case (address[11:0])
      12'(HITS): return $sformatf("HITS%0d", address[15:12] - 1);
      12'(DROPS): return $sformatf("DROPS%0d", address[15:12] - 1);
      12'(LEVEL): return $sformatf("LEVEL%0d", address[15:12] - 1);
      default: return $sformatf("%04h", address);
    endcase
  endfunction

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    checks++;
    if (data !== expected)
      fail($sformatf("%s %s reads %08h, expected %08h", register_name(address), what, data, expected));
    else $display("%s %s: %08h", register_name(address), what, data);
  endtask

  // deposits between core edges, into the counter registers themselves
  task automatic preset_drops(input int part, input logic [31:0] value);
    case (part)
      0: dut.u_part0.u_packer.drops = value;
      1: dut.u_part1.u_packer.drops = value;
      2: dut.u_part2.u_packer.drops = value;
      3: dut.u_part3.u_packer.drops = value;
    endcase
  endtask

  task automatic preset_hits(input int part, input logic [31:0] value);
    case (part)
      0: dut.u_part0.u_packer.hits = value;
      1: dut.u_part1.u_packer.hits = value;
      2: dut.u_part2.u_packer.hits = value;
      3: dut.u_part3.u_packer.hits = value;
    endcase
  endtask

  task automatic preset_merge_drops(input logic [31:0] value);
    dut.u_merge.drops = value;
  endtask

  // spikes on each partition, counts[8p +: 8] for partition p, every other visit
  task automatic spike_counts(input logic [31:0] counts);
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) spike_pending[p] += int'(counts[8 * p +: 8]);
    while (spike_pending[0] + spike_pending[1] + spike_pending[2] + spike_pending[3] > 0) @(negedge core_clk);
  endtask

  task automatic spike_all(input int count = 1);
    spike_counts({4{8'(count)}});
  endtask

  task automatic send_cnt_clr();
    @(negedge core_clk);
    clear_edge = cycle + 2;
    wait_cycles(3);
  endtask

  // eight fast_bcr pulses, three cycles apart, leave every record held so far more than 7 orbits behind
  task automatic orbit_jump();
    @(negedge core_clk);
    bcr_pending = 8;
    while (bcr_pending > 0) @(negedge core_clk);
  endtask

  task automatic power_up();
    for (int l = 0; l < 8; l++) lane[l] = 12'(PEDESTAL);
    #1200.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #3.3;
    ctl_rst_n = 1'b1;
    @(posedge link_clk);
    #4.1;
    link_rst_n = 1'b1;
    wait_cycles(40);
    bcr_first = 1;
    wait_cycles(4);
  endtask

  // lane 0 of every partition runs with zero templates, so a spike gives exactly one hit
  task automatic start_lanes();
    for (int k = 2; k < 64; k++) axi_write(BROADCAST + TEMPLATE + 4 * k, 32'd0);
    axi_write(BROADCAST + CTRL, 32'd1);
    wait_cycles(40);
  endtask

  task automatic read_hits_total(output longint unsigned total);
    logic [31:0] data;
    total = 0;
    for (int p = 0; p < 4; p++) begin
      axi_read(part_address(p, HITS), data);
      total += data;
    end
  endtask

  function automatic logic [31:0] hits_preset(input int part);
    return LIMIT - 32'((part * 5 + 1) % 3);
  endfunction

  function automatic logic [31:0] drops_preset(input int part);
    return LIMIT - 32'((part * 3 + 2) % 4);
  endfunction

  // values below the limit whose low bits are all ones, each to be counted through
  localparam int CARRIES = 8;

  function automatic logic [31:0] carry_value(input int index);
    case (index % CARRIES)
      0: return 32'h7fff_ffff;
      1: return 32'h0000_ffff;
      2: return 32'hfffe_ffff;
      3: return 32'hbfff_ffff;
      4: return 32'h0000_0001;
      5: return 32'h00ff_ffff;
      6: return 32'hffff_7fff;
      default: return 32'hffff_fffb;
    endcase
  endfunction

  // HITS wraps in both releases
  task automatic test_hits_wrap();
    $display("-- HITS wrap, link running");
    link_ready = 1'b1;
    send_cnt_clr();
    spike_all();
    wait_cycles(80);
    for (int p = 0; p < 4; p++) read_check(part_address(p, HITS), 1, "after one spike");
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) preset_hits(p, hits_preset(p));
    for (int n = 1; n <= 3; n++) begin
      spike_all();
      wait_cycles(80);
      for (int p = 0; p < 4; p++)
        read_check(part_address(p, HITS), hit_count(hits_preset(p), n), $sformatf("preset %08h, %0d hits", hits_preset(p), n));
    end
    for (int p = 0; p < 4; p++) read_check(part_address(p, DROPS), 0, "with the link running");
    read_check(MERGE_DROPS, 0, "with the link running");
  endtask

  // derandomizers full behind a stalled link, so that every further hit is a drop
  task automatic fill_derandomizers();
    logic [31:0] data;
    int full;
    $display("-- derandomizers filled behind a stalled link");
    link_ready = 1'b0;
    full = 0;
    for (int round = 0; round < 12 && full < 4; round++) begin
      spike_all(100);
      full = 0;
      for (int p = 0; p < 4; p++) begin
        axi_read(part_address(p, LEVEL), data);
        if (data[9:0] == 10'(DERAND_DEPTH)) full++;
      end
    end
    axi_read(FIFO_LEVEL, data);
    $display("FIFO_LEVEL %0d, %0d of 4 derandomizers full after %0d spikes each", data[9:0], full, spikes_sent[0]);
    if (full < 4) fail("derandomizers not full behind the stalled link");
    wait_cycles(100);
  endtask

  // DROPS: single drops across the limit, then further drops at the limit
  task automatic test_drops_limit();
    $display("-- DROPS single drops across the limit");
    send_cnt_clr();
    spike_all();
    wait_cycles(80);
    for (int p = 0; p < 4; p++) read_check(part_address(p, DROPS), 1, "after one spike into a full derandomizer");
    for (int p = 0; p < 4; p++) read_check(part_address(p, HITS), 0, "with the derandomizer full");
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) preset_drops(p, drops_preset(p));
    for (int n = 1; n <= 5; n++) begin
      spike_all();
      wait_cycles(80);
      for (int p = 0; p < 4; p++)
        read_check(part_address(p, DROPS), drop_count(drops_preset(p), n), $sformatf("preset %08h, %0d drops", drops_preset(p), n));
    end
    // drops on consecutive visits end at the limit as well
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) preset_drops(p, drops_preset(p));
    spike_all(6);
    wait_cycles(80);
    for (int p = 0; p < 4; p++)
      read_check(part_address(p, DROPS), drop_count(drops_preset(p), 6), $sformatf("preset %08h, 6 drops in a row", drops_preset(p)));
    for (int p = 0; p < 4; p++) read_check(part_address(p, HITS), 0, "with the derandomizer full");
  endtask

  // DROPS: two drops from one below each carry value, every partition taking every value in turn
  task automatic test_drops_carry();
    logic [31:0] preset [4];
    $display("-- DROPS counted through values with all low bits set");
    for (int round = 0; round < CARRIES; round++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        preset[p] = carry_value(round + p) - 1;
        preset_drops(p, preset[p]);
      end
      spike_all(2);
      wait_cycles(80);
      for (int p = 0; p < 4; p++)
        read_check(part_address(p, DROPS), drop_count(preset[p], 2),
                   $sformatf("preset %08h, 2 drops across %08h", preset[p], carry_value(round + p)));
    end
  endtask

  // CNT_CLR swept over the cycle of a drop counted at the limit: a clear before the drop leaves 1,
  // the clear in the drop's own cycle and any later one leave 0
  task automatic test_drops_clear();
    logic [31:0] data;
    int result [CLEAR_SPAN][4];
    int first_zero [4];
    $display("-- CNT_CLR against a drop at the limit");
    for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) preset_drops(p, LIMIT);
      clear_after_spike = offset;
      spike_all();
      wait_cycles(CLEAR_SPAN + 40);
      for (int p = 0; p < 4; p++) begin
        axi_read(part_address(p, DROPS), data);
        checks++;
        result[offset][p] = data == 1 ? 1 : data == 0 ? 0 : -1;
        if (result[offset][p] < 0)
          fail($sformatf("DROPS%0d reads %08h with CNT_CLR %0d cycles after the spike sample, expected 0 or 1", p, data, offset));
      end
    end
    for (int p = 0; p < 4; p++) begin
      first_zero[p] = -1;
      for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
        if (result[offset][p] == 0 && first_zero[p] < 0) first_zero[p] = offset;
        if (result[offset][p] == 1 && first_zero[p] >= 0)
          fail($sformatf("DROPS%0d: a clear %0d cycles after the spike sample lost the drop, one %0d cycles after kept it", p, first_zero[p], offset));
      end
      if (first_zero[p] <= 0) fail($sformatf("DROPS%0d: no clear in the sweep came before the drop", p));
      else $display("DROPS%0d: CNT_CLR up to %0d cycles after the spike sample keeps the drop (1), from %0d cycles on the clear wins (0)",
                    p, first_zero[p] - 1, first_zero[p]);
    end
  endtask

  // MERGE_DROPS: everything held behind the stalled link goes stale at once, four heads a cycle
  task automatic test_merge_flush();
    logic [31:0] data;
    logic [31:0] preset;
    int held;
    $display("-- MERGE_DROPS, records of four ports stale at once");
    held = 0;
    for (int p = 0; p < 4; p++) begin
      axi_read(part_address(p, LEVEL), data);
      held += int'(data[9:0]);
    end
    // each merge input holds its 8 credits' worth besides the derandomizer's content
    held += 4 * 8;
    preset = LIMIT - 10;
    @(negedge core_clk);
    preset_merge_drops(preset);
    probe_start(preset);
    orbit_jump();
    wait_cycles(DERAND_DEPTH + 300);
    probe_on = 0;
    $display("stale heads: %0d records, largest step %0d, a step of %0d crossed the limit", probe_total, probe_largest, probe_crossing);
    if (probe_crossing < 2) fail("the step that crossed the limit was not a multi-record step");
    read_check(MERGE_DROPS, drop_count(preset, held), $sformatf("preset %08h, %0d records held", preset, held));
    for (int p = 0; p < 4; p++) read_check(part_address(p, LEVEL), 0, "after the stale records left");
  endtask

  // MERGE_DROPS against the records written since a clear, which all go stale
  task automatic merge_burst(input logic [31:0] preset, input logic [31:0] counts, input string what, input bit multi,
                             input logic [31:0] boundary = LIMIT);
    longint unsigned written;
    logic [31:0] level_before;
    send_cnt_clr();
    spike_counts(counts);
    wait_cycles(80);
    read_hits_total(written);
    axi_read(FIFO_LEVEL, level_before);
    @(negedge core_clk);
    preset_merge_drops(preset);
    probe_start(preset, boundary);
    orbit_jump();
    wait_cycles(60);
    probe_on = 0;
    $display("%s: %0d records written, stale steps%s", what, written, probe_steps);
    if (written == 0) fail($sformatf("%s: no record written", what));
    if (multi && probe_crossing < 2)
      fail($sformatf("%s: the step that crossed %08h had %0d records", what, boundary, probe_crossing));
    read_check(MERGE_DROPS, drop_count(preset, written), $sformatf("preset %08h, %0d stale records", preset, written));
    read_check(FIFO_LEVEL, level_before, "with the merge output held");
  endtask

  task automatic test_merge_steps();
    $display("-- MERGE_DROPS steps of 4, 3 and 2 across the limit");
    merge_burst(LIMIT - 3, 32'h01_02_03_03, "steps 4, 3, 2 from 3 below the limit", 1);
    merge_burst(LIMIT - 5, 32'h01_02_03_03, "steps 4, 3, 2 from 5 below the limit", 1);
    merge_burst(LIMIT - 8, 32'h01_02_03_03, "steps 4, 3, 2 from 8 below the limit", 1);
    merge_burst(LIMIT - 1, 32'h00_00_01_01, "a step of 2 from 1 below the limit", 1);
    merge_burst(LIMIT, 32'h01_01_01_00, "a step of 3 at the limit", 1);
    $display("-- MERGE_DROPS single drops across the limit");
    merge_burst(LIMIT - 1, 32'h00_00_00_01, "1 record from 1 below the limit", 0);
    merge_burst(LIMIT, 32'h00_00_00_01, "1 record at the limit", 0);
    merge_burst(LIMIT, 32'h00_00_01_00, "1 record at the limit", 0);
    merge_burst(LIMIT - 2, 32'h00_04_00_00, "4 records of one port from 2 below the limit", 0);
  endtask

  task automatic test_merge_carry();
    $display("-- MERGE_DROPS steps of 4, 3 and 2 across values with all low bits set");
    merge_burst(32'h7fff_fffd, 32'h01_02_03_03, "steps 4, 3, 2 across 7fffffff", 1, 32'h7fff_ffff);
    merge_burst(32'h0000_fffe, 32'h01_01_01_00, "a step of 3 across 0000ffff", 1, 32'h0000_ffff);
    merge_burst(32'hfffe_ffff, 32'h00_00_01_01, "a step of 2 across fffeffff", 1, 32'hfffe_ffff);
    merge_burst(32'hfffe_fffc, 32'h01_02_03_03, "steps 4, 3, 2 across fffeffff", 1, 32'hfffe_ffff);
    merge_burst(32'h7fff_ffff, 32'h00_00_01_01, "a step of 2 across 7fffffff", 1, 32'h7fff_ffff);
    $display("-- MERGE_DROPS single drops across values with all low bits set");
    merge_burst(32'h7fff_ffff, 32'h00_00_00_01, "1 record across 7fffffff", 0);
    merge_burst(32'h0000_ffff, 32'h00_00_01_00, "1 record across 0000ffff", 0);
    merge_burst(32'hfffe_fffe, 32'h00_04_00_00, "4 records of one port across fffeffff", 0);
  endtask

  // CNT_CLR swept over the cycle in which four stale heads are counted at the limit
  task automatic test_merge_clear();
    logic [31:0] data;
    int result [JUMP_SPAN];
    int first_zero;
    $display("-- CNT_CLR against a four-record MERGE_DROPS step at the limit");
    for (int offset = 0; offset < JUMP_SPAN; offset++) begin
      spike_all();
      wait_cycles(80);
      @(negedge core_clk);
      preset_merge_drops(LIMIT);
      probe_start(LIMIT);
      clear_after_jump = offset;
      orbit_jump();
      wait_cycles(JUMP_SPAN + 40);
      probe_on = 0;
      if (probe_largest != 4 || probe_total != 4)
        fail($sformatf("CNT_CLR %0d cycles after the last fast_bcr: stale steps%s, not one step of 4", offset, probe_steps));
      axi_read(MERGE_DROPS, data);
      checks++;
      result[offset] = data == 4 ? 1 : data == 0 ? 0 : -1;
      if (result[offset] < 0)
        fail($sformatf("MERGE_DROPS reads %08h with CNT_CLR %0d cycles after the last fast_bcr, expected 0 or 4", data, offset));
    end
    first_zero = -1;
    for (int offset = 0; offset < JUMP_SPAN; offset++) begin
      if (result[offset] == 0 && first_zero < 0) first_zero = offset;
      if (result[offset] == 1 && first_zero >= 0)
        fail($sformatf("MERGE_DROPS: a clear %0d cycles after the last fast_bcr lost the step, one %0d cycles after kept it", first_zero, offset));
    end
    if (first_zero <= 0) fail("MERGE_DROPS: no clear in the sweep came before the step");
    else $display("MERGE_DROPS: CNT_CLR up to %0d cycles after the last fast_bcr keeps the step (4), from %0d cycles on the clear wins (0)",
                  first_zero - 1, first_zero);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("release=%s", release_name));
    release_1_0 = release_name == "1.0";
    $display("saturation: core period %0.3f ns, counters expected as in release %s", core_period, release_name);
    if (release_name != "1.0" && release_name != "1.1") begin
      $display("ERROR: release %s, expected 1.0 or 1.1", release_name);
      $display("BENCH FAIL");
      $finish(0);
    end
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(3.1);
        forever #(link_period / 2.0) link_clk = ~link_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR: watchdog, still running after %0.0f us", watchdog_us);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    power_up();
    start_lanes();
    test_hits_wrap();
    fill_derandomizers();
    test_drops_limit();
    test_drops_carry();
    test_drops_clear();
    test_merge_flush();
    test_merge_steps();
    test_merge_carry();
    test_merge_clear();

    $display("summary: %0d register reads checked, %0d errors, %0d core cycles", checks, errors, cycle);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish(0);
  end

endmodule
