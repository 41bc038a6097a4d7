`timescale 1ns / 1ps

module fex_tb;

  import fex_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  localparam logic [15:0] MERGE_DROPS = 16'h0000;
  localparam logic [15:0] FIFO_LEVEL = 16'h0004;
  localparam logic [15:0] BUNCH = 16'h0008;
  localparam logic [15:0] BROADCAST = 16'h5000;
  localparam int CTRL = 'h000;
  localparam int THRESH = 'h004;
  localparam int BLSHIFT = 'h008;
  localparam int HITS = 'h00C;
  localparam int DROPS = 'h010;
  localparam int LEVEL = 'h014;
  localparam int TEMPLATE = 'h800;

  localparam int AXI_TIMEOUT = 2000;
  localparam int STALE_LINK_CYCLES = 8;
  localparam int LINK_RESUME_CYCLES = 16;
  localparam int CASE_LINES = 6144;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  // run options
  real core_period = 8.333;
  real link_period = 12.5;
  real link_offset = 3.1;
  string test_name = "pulses";
  int seed = 0;
  real watchdog_us = 2000.0;

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [11:0] smp_lane [8] = '{default: '0};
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // ports driven from the runner class
  logic port_core_rst_n = 1'b0;
  logic port_ctl_rst_n = 1'b0;
  logic port_link_rst_n = 1'b0;
  logic [15:0] port_axi_awaddr = '0;
  logic port_axi_awvalid = 1'b0;
  logic [31:0] port_axi_wdata = '0;
  logic [3:0] port_axi_wstrb = '0;
  logic port_axi_wvalid = 1'b0;
  logic port_axi_bready = 1'b0;
  logic [15:0] port_axi_araddr = '0;
  logic port_axi_arvalid = 1'b0;
  logic port_axi_rready = 1'b0;
  logic port_scan_en = 1'b0;
  logic port_test_mode = 1'b0;
  logic [19:0] port_scan_in = '0;

  // the runner's writes reach the ports through this copy, in the same time step, because Verilator orders
  // combinational logic without the writes made in class methods and a netlist gate fed from them keeps its time-zero value
  initial forever begin
    {port_core_rst_n, port_ctl_rst_n, port_link_rst_n} = {core_rst_n, ctl_rst_n, link_rst_n};
    {port_axi_awaddr, port_axi_awvalid, port_axi_wdata, port_axi_wstrb, port_axi_wvalid, port_axi_bready} =
      {axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready};
    {port_axi_araddr, port_axi_arvalid, port_axi_rready} = {axi_araddr, axi_arvalid, axi_rready};
    {port_scan_en, port_test_mode, port_scan_in} = {scan_en, test_mode, scan_in};
    @(core_rst_n, ctl_rst_n, link_rst_n, axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready,
      axi_araddr, axi_arvalid, axi_rready, scan_en, test_mode, scan_in);
  end

  fex_top dut (
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .core_rst_n  (port_core_rst_n),
    .ctl_rst_n   (port_ctl_rst_n),
    .link_rst_n  (port_link_rst_n),
    .smp_lane0   (smp_lane[0]),
    .smp_lane1   (smp_lane[1]),
    .smp_lane2   (smp_lane[2]),
    .smp_lane3   (smp_lane[3]),
    .smp_lane4   (smp_lane[4]),
    .smp_lane5   (smp_lane[5]),
    .smp_lane6   (smp_lane[6]),
    .smp_lane7   (smp_lane[7]),
    .fast_bcr    (fast_bcr),
    .fast_cmd    (fast_cmd),
    .ctl_phase   (ctl_phase),
    .axi_awaddr  (port_axi_awaddr),
    .axi_awvalid (port_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (port_axi_wdata),
    .axi_wstrb   (port_axi_wstrb),
    .axi_wvalid  (port_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (port_axi_bready),
    .axi_araddr  (port_axi_araddr),
    .axi_arvalid (port_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (port_axi_rready),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .scan_en     (port_scan_en),
    .test_mode   (port_test_mode),
    .scan_in     (port_scan_in),
    .scan_out    (scan_out)
  );

  // counters and reporting
  longint cycle = 0;
  longint link_cycle = 0;
  int errors = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, run %s stopped", errors, test_name);
      $finish;
    end
  endfunction

  // random numbers, own generator so that the stimulus does not depend on the simulator
  int unsigned stim_state = 32'h2545_f491;
  int unsigned link_state = 32'h9e37_79b9;

  function automatic int unsigned stim_random();
    stim_state ^= stim_state << 13;
    stim_state ^= stim_state >> 17;
    stim_state ^= stim_state << 5;
    return stim_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(stim_random() % (high - low + 1));
  endfunction

  function automatic int unsigned link_random();
    link_state ^= link_state << 13;
    link_state ^= link_state >> 17;
    link_state ^= link_state << 5;
    return link_state;
  endfunction

  // bench view of the bunch counters, for the edge being driven
  int orbit = 0;
  int bunch = 0;
  int phase = 0;
  bit stamp_valid = 0;
  bit bcr_request = 0;
  bit bcr_last = 0;
  logic [3:0] cmd_request = 4'd0;
  longint core_release_cycle = 0;

  // stimulus
  int pedestal [24];
  int noise = 0;
  bit quiet = 0;
  bit mixed_shapes = 0;
  int ring [24][256];
  int next_visit [24];
  int shape [8][64];
  real shape_tau [6] = '{3.0, 4.0, 5.5, 2.5, 4.5, 7.0};

  // directed case playback
  bit case_active = 0;
  longint case_t0 = 0;
  logic [95:0] case_samples [0:CASE_LINES-1];
  logic [15:0] case_templates [0:1535];
  logic [63:0] case_hits [0:8191];

  // predictor
  fex_channel channel_model [24];
  bit run_lane [8] = '{default: 0};
  int thresh_mirror [4] = '{default: 64};
  int blshift_mirror [4] = '{default: 4};
  int template_mirror [4][2][256];
  int core_epoch = 0;
  int count_epoch = 0;

  typedef struct {
    logic [63:0] record;
    longint detect_cycle;
    int core_epoch;
    int count_epoch;
    int part;
    int case_line;
    bit received;
    bit optional;
    longint receive_cycle;
    int chain;
  } hit_t;

  hit_t hits [$];
  int key_head [int];
  int outstanding = 0;
  int records_received = 0;
  int received_per_channel [24] = '{default: 0};
  int predicted_per_channel [24] = '{default: 0};
  logic [63:0] case_link_records [$];

  typedef struct {
    longint assert_cycle;
    longint release_cycle;
    int first_after;
  } link_reset_t;

  link_reset_t link_resets [$];

  // link sink
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int stall_left = 0;
  bit stall_level = 1;
  int frame_state = 0;
  int frame_records = 0;
  logic [15:0] frame_crc = 16'hffff;
  int sequence_expected = 0;
  logic [31:0] first_word = '0;
  longint first_word_cycle = 0;
  longint word_present_cycle = 0;
  bit word_presented = 0;
  bit held_valid = 0;
  logic [31:0] held_data = '0;
  bit link_in_reset = 1;
  bit link_released_once = 0;
  int link_reset_steps = 0;
  bit link_clock_on = 1;
  bit core_clock_on = 1;
  longint core_flush_cycle = -100000;
  longint idle_ready_cycles = 0;
  int frames = 0;
  int empty_frames = 0;
  int short_frames = 0;
  int frame_sizes [$];
  int frame_totals [$];
  int resume_edges = 0;
  bit resume_watch = 0;
  int resume_checked = 0;
  int resume_worst = 0;
  bit order_valid = 0;
  int order_orbit = 0;
  int order_bunch = 0;
  int order_epoch = 0;

  // bench control clock, aligned to ctl_phase
  logic aclk = 1'b0;
  logic aclk_next = 1'b0;
  bit realign = 1;
  bit phase_check = 0;
  bit aligned_once = 0;
  longint core_low_cycle = 0;
  longint ctl_low_cycle = 0;
  int alignments = 0;

  // axi master
  bit axi_busy = 0;
  bit axi_aborted = 0;
  int axi_handshakes = 0;
  int axi_transactions = 0;
  bit monitor_bvalid = 0;
  bit monitor_bready = 0;
  logic [1:0] monitor_bresp = '0;
  bit monitor_rvalid = 0;
  bit monitor_rready = 0;
  logic [1:0] monitor_rresp = '0;
  logic [31:0] monitor_rdata = '0;
  int ctl_low_samples = 0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void crc_self_check();
    logic [15:0] crc;
    // CRC-16/CCITT-FALSE of the ASCII string 12345678
    crc = crc16_word(16'hffff, 32'h31323334);
    crc = crc16_word(crc, 32'h35363738);
    if (crc !== 16'ha12b) fail($sformatf("bench CRC function gives %04h for 12345678", crc));
  endfunction

  function automatic void make_shapes();
    real value, peak_value;
    // template-shaped pulses, one per lane channel
    for (int id = 0; id < 6; id++) begin
      shape[id][0] = 11469;
      shape[id][1] = 32768;
      for (int j = 2; j < 64; j++) shape[id][j] = int'($floor(32768.0 * $exp(-(j - 1) / shape_tau[id]) + 0.5));
    end
    // slow pulse that no template matches
    peak_value = 0.0;
    for (int j = 0; j < 64; j++) begin
      value = (j + 0.6) * (j + 0.6) * $exp(-(j + 0.6) / 1.6);
      if (value > peak_value) peak_value = value;
    end
    for (int j = 0; j < 64; j++) begin
      value = (j + 0.6) * (j + 0.6) * $exp(-(j + 0.6) / 1.6);
      shape[6][j] = int'($floor(32768.0 * value / peak_value + 0.5));
    end
    // narrow spike
    for (int j = 0; j < 64; j++) shape[7][j] = 0;
    shape[7][1] = 32768;
    shape[7][2] = 9000;
  endfunction

  // samples, bunch counters and the predictor
  always @(negedge core_clk) drive_edge();

  function automatic void drive_edge();
    longint edge_index, line;
    logic [95:0] line_word;
    int x, ch, slot, case_line;

    edge_index = cycle + 1;
    if (bcr_last) begin
      phase = 0;
      bunch = 0;
      orbit = (orbit + 1) & 15;
    end else if (++phase == 3) begin
      phase = 0;
      if (++bunch == BUNCHES) begin
        bunch = 0;
        if (stamp_valid) orbit = (orbit + 1) & 15;
      end
    end
    fast_bcr = bcr_request;
    bcr_last = bcr_request;
    if (bcr_request && core_rst_n) stamp_valid = 1;
    bcr_request = 0;
    fast_cmd = cmd_request;
    cmd_request = 4'd0;

    case_line = -1;
    line_word = '0;
    if (case_active) begin
      line = edge_index - case_t0 - 1;
      if (line >= 0 && line < CASE_LINES) case_line = int'(line);
      if (line < 0) line = ((line % 3) + 3) % 3;
      if (line >= CASE_LINES) line = CASE_LINES - 3 + (line - (CASE_LINES - 3)) % 3;
      line_word = case_samples[line];
    end

    for (int lane = 0; lane < 8; lane++) begin
      ch = 6 * (lane / 2) + 3 * (lane % 2) + phase;
      slot = next_visit[ch] & 255;
      if (case_active) x = int'(line_word[12 * lane +: 12]);
      else begin
        x = pedestal[ch];
        if (!quiet) begin
          x += ring[ch][slot];
          if (noise > 0) x += random_range(-noise, noise);
        end
        x = limit(x, 0, 4095);
      end
      ring[ch][slot] = 0;
      next_visit[ch]++;
      smp_lane[lane] = x[11:0];
      if (run_lane[lane] && stamp_valid) predict(lane, ch, x, edge_index, case_line);
      else channel_model[ch].primed = 0;
    end
  endfunction

  function automatic void predict(int lane, int ch, int x, longint edge_index, int case_line);
    int part, side, tk, peak, charge, fine;
    bit pileup;
    fex_channel model;

    part = lane / 2;
    side = lane % 2;
    model = channel_model[ch];
    tk = 0;
    if (model.tail_word() >= 0) begin
      tk = template_mirror[part][side][64 * phase + model.tail_word()];
      if (tk < 0) begin
        if (model.amp != 0)
          fail($sformatf("bench: channel %0d reads template word %0d that was never written", ch, 64 * phase + model.tail_word()));
        tk = 0;
      end
    end
    if (model.visit(x, tk, thresh_mirror[part], blshift_mirror[part], peak, charge, fine, pileup))
      add_hit(make_record(ch, orbit, bunch, fine, charge, peak, pileup), edge_index, part, case_line);
  endfunction

  function automatic void add_hit(logic [63:0] record, longint detect_cycle, int part, int case_line);
    hit_t h;
    int key;

    key = int'(record[63:43]);
    h.record = record;
    h.detect_cycle = detect_cycle;
    h.core_epoch = core_epoch;
    h.count_epoch = count_epoch;
    h.part = part;
    h.case_line = case_line;
    h.received = 0;
    h.optional = 0;
    h.receive_cycle = 0;
    h.chain = key_head.exists(key) ? key_head[key] : -1;
    key_head[key] = hits.size();
    hits.push_back(h);
    outstanding++;
    predicted_per_channel[record[63:59]]++;
  endfunction

  // a lane stops at the CTRL write edge, somewhere between the bus request and its response
  function automatic void mark_optional(int lane, longint request);
    for (int i = hits.size() - 1; i >= 0 && hits[i].detect_cycle >= request; i--)
      if (hits[i].record[63:59] / 3 == lane && !hits[i].optional) begin
        hits[i].optional = 1;
        if (!hits[i].received && hits[i].core_epoch == core_epoch) outstanding--;
      end
  endfunction

  // what a core reset does to the bench's model
  function automatic void core_reset_effects();
    core_epoch++;
    count_epoch++;
    stamp_valid = 0;
    orbit = 0;
    outstanding = 0;
    foreach (run_lane[i]) run_lane[i] = 0;
    foreach (thresh_mirror[p]) thresh_mirror[p] = 64;
    foreach (blshift_mirror[p]) blshift_mirror[p] = 4;
    case_active = 0;
    core_flush_cycle = link_cycle;
    resume_watch = 0;
  endfunction

  // joint core and control reset clears the divider, so the master aligns again afterwards
  always @(negedge core_clk) begin
    if (!core_rst_n) core_low_cycle = cycle;
    if (!ctl_rst_n) ctl_low_cycle = cycle;
    if ((!core_rst_n || cycle - core_low_cycle < 6) && (!ctl_rst_n || cycle - ctl_low_cycle < 6)) begin
      realign = 1;
      phase_check = 0;
    end
    if (realign) begin
      if (core_rst_n && ctl_rst_n && cycle - core_low_cycle > 8 && cycle - ctl_low_cycle > 8 && ctl_phase === 1'b1) begin
        aclk_next = 1'b1;
        realign = 0;
        phase_check = 1;
        aligned_once = 1;
        alignments++;
      end else aclk_next = ~aclk;
    end else begin
      if (phase_check && ctl_phase !== ~aclk)
        fail($sformatf("ctl_phase is %b where the AXI clock %s", ctl_phase, aclk ? "stays low" : "rises"));
      aclk_next = ~aclk;
    end
  end

  always @(posedge core_clk) aclk <= aclk_next;

  // response and ready rules, checked at every sample point
  always @(negedge core_clk) if (aligned_once && !realign && aclk === 1'b0) axi_monitor();

  function automatic void axi_monitor();
    if (!ctl_rst_n) begin
      ctl_low_samples++;
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("AXI readies or response valids not low during the control reset");
      monitor_bvalid = 0;
      monitor_rvalid = 0;
      return;
    end
    ctl_low_samples = 0;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("AXI handshake output unknown");
    if (monitor_bvalid && !monitor_bready && (axi_bvalid !== 1'b1 || axi_bresp !== monitor_bresp))
      fail("write response not held until taken");
    if (monitor_rvalid && !monitor_rready && (axi_rvalid !== 1'b1 || axi_rresp !== monitor_rresp || axi_rdata !== monitor_rdata))
      fail("read response not held until taken");
    if ((axi_awready === 1'b1 || axi_wready === 1'b1) && !(axi_awvalid && axi_wvalid))
      fail("awready or wready raised before both awvalid and wvalid");
    if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready)
      fail("awready and wready not raised together");
    monitor_bvalid = axi_bvalid;
    monitor_bready = axi_bready;
    monitor_bresp = axi_bresp;
    monitor_rvalid = axi_rvalid;
    monitor_rready = axi_rready;
    monitor_rresp = axi_rresp;
    monitor_rdata = axi_rdata;
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      2'd3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  function automatic logic [15:0] part_address(int part, int offset);
    return 16'(32'h1000 * (part + 1) + offset);
  endfunction

  function automatic logic [15:0] template_address(int part, int side, int word);
    return part < 0 ? 16'(BROADCAST + TEMPLATE + 'h400 * side + 4 * word)
                    : part_address(part, TEMPLATE + 'h400 * side + 4 * word);
  endfunction

  // rising link edges since the link reset's release
  always @(posedge link_clk) resume_edges = link_rst_n ? resume_edges + 1 : 0;

  // link sink, on core_clk in test mode
  always @(negedge link_clk) if (!test_mode) link_step();
  always @(negedge core_clk) if (test_mode) link_step();

  function automatic logic choose_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return (link_random() % 100) < ready_percent;
      READY_STALLS: begin
        if (stall_left == 0) begin
          stall_level = !stall_level;
          stall_left = stall_level ? 20 + int'(link_random() % 200) : 40 + int'(link_random() % 700);
        end
        stall_left--;
        return stall_level;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic link_step();
    logic valid_before, valid, ready;
    logic [31:0] data;

    link_cycle++;
    valid_before = link_valid;
    ready = choose_ready();
    link_ready = ready;
    #1;
    valid = link_valid;
    data = link_data;

    if (!link_rst_n) begin
      // the framer takes the reset at a link clock edge; at power-up the reset has no falling
      // edge, so cell models apply it one edge later, and the first two steps are not judged
      link_reset_steps++;
      if (link_in_reset && (link_released_once || link_reset_steps > 2) && valid !== 1'b0)
        fail("link_valid not low during the link reset");
      link_in_reset = 1;
      frame_state = 0;
      frame_records = 0;
      sequence_expected = 0;
      held_valid = 0;
      word_presented = 0;
      idle_ready_cycles = 0;
      return;
    end
    if (link_in_reset) begin
      link_released_once = 1;
      resume_watch = records_held();
    end
    link_in_reset = 0;
    link_reset_steps = 0;
    if (!aligned_once) return;

    if ($isunknown(valid)) begin
      fail("link_valid unknown");
      return;
    end
    if (valid !== valid_before) fail("link_valid changed with link_ready in the same cycle");
    if (held_valid && (valid !== 1'b1 || data !== held_data))
      fail($sformatf("link word %08h withdrawn or changed to %08h before it was taken", held_data, data));
    if (valid && !word_presented) begin
      word_presented = 1;
      word_present_cycle = link_cycle;
    end
    if (valid && resume_watch) begin
      resume_watch = 0;
      resume_checked++;
      if (resume_edges > resume_worst) resume_worst = resume_edges;
      if (resume_edges > LINK_RESUME_CYCLES)
        fail($sformatf("records held through the link reset presented at link edge %0d after its release, limit %0d",
                       resume_edges, LINK_RESUME_CYCLES));
    end

    if (valid && ready) begin
      take_word(data, word_present_cycle);
      word_presented = 0;
      idle_ready_cycles = 0;
    end else if (ready && frame_state != 0) begin
      // an open frame either gets its next record or its trailer after 32 idle link cycles
      if (++idle_ready_cycles == 56) fail($sformatf("frame left open for 56 link cycles with %0d records", frame_records));
    end else if (!ready) idle_ready_cycles = 0;
    held_valid = valid && !ready;
    held_data = data;
  endtask

  function automatic void take_word(logic [31:0] word, longint present_cycle);
    logic [63:0] link_record;
    case (frame_state)
      0: begin
        if (word[31:16] !== 16'ha5c3 || word[15:12] !== 4'h0)
          fail($sformatf("expected a frame header, got %08h", word));
        else if (word[11:0] !== 12'(sequence_expected))
          fail($sformatf("frame sequence %0d, expected %0d", word[11:0], sequence_expected & 'hfff));
        sequence_expected = (int'(word[11:0]) + 1) & 'hfff;
        frame_crc = crc16_word(16'hffff, word);
        frame_records = 0;
        frame_state = 1;
      end
      1: begin
        if (frame_records == 16 || (word[31:24] == 8'hfc && word[23:21] == 3'b000 && int'(word[20:16]) == frame_records)) begin
          if (word[31:24] !== 8'hfc || word[23:21] !== 3'b000 || int'(word[20:16]) != frame_records)
            fail($sformatf("expected a trailer after 16 records, got %08h", word));
          if (word[15:0] !== frame_crc)
            fail($sformatf("frame %0d CRC %04h, expected %04h", frames, word[15:0], frame_crc));
          if (frame_records == 0) begin
            empty_frames++;
            if (link_cycle - core_flush_cycle > 400) fail("frame without records and without a core reset");
          end
          if (frame_records < 16) short_frames++;
          frame_sizes.push_back(frame_records);
          frame_totals.push_back(records_received);
          frames++;
          frame_state = 0;
        end else begin
          first_word = word;
          first_word_cycle = present_cycle;
          frame_crc = crc16_word(frame_crc, word);
          frame_state = 2;
        end
      end
      default: begin
        link_record = {first_word, word};
        frame_crc = crc16_word(frame_crc, word);
        frame_records++;
        frame_state = 1;
        receive_record(link_record, first_word_cycle);
      end
    endcase
  endfunction

  // scoreboard
  function automatic void receive_record(logic [63:0] seen, longint present_cycle);
    int key, index, repeated, similar;

    key = int'(seen[63:43]);
    index = -1;
    repeated = -1;
    similar = -1;
    if (seen[7:0] !== 8'h00) fail($sformatf("record %016h has nonzero bits 7:0", seen));
    if (key_head.exists(key))
      for (int i = key_head[key]; i >= 0; i = hits[i].chain) begin
        if (hits[i].record === seen) begin
          if (!hits[i].received) begin
            index = i;
            break;
          end
          if (repeated < 0) repeated = i;
        end else if (similar < 0 && !hits[i].received) similar = i;
      end
    records_received++;
    if (case_active) case_link_records.push_back(seen);
    if (index < 0) begin
      if (repeated >= 0) fail($sformatf("record arrived twice: %s", record_text(seen)));
      else if (similar >= 0)
        fail($sformatf("record fields differ: seen %s, expected %s", record_text(seen), record_text(hits[similar].record)));
      else fail($sformatf("record not predicted: %s", record_text(seen)));
      return;
    end

    hits[index].received = 1;
    hits[index].receive_cycle = cycle;
    received_per_channel[seen[63:59]]++;
    if (hits[index].core_epoch == core_epoch) begin
      if (!hits[index].optional) outstanding--;
    end else if (present_cycle - core_flush_cycle > STALE_LINK_CYCLES)
      // R2: nothing written before the flush leaves after it
      fail($sformatf("record from before the core reset presented %0d link cycles after it: %s",
                     present_cycle - core_flush_cycle, record_text(seen)));

    if (order_valid && order_epoch == hits[index].core_epoch &&
        stamp_compare(order_orbit, order_bunch, seen[58:55], seen[54:43]) < 0)
      fail($sformatf("record order: orbit %0d bunch %0d after orbit %0d bunch %0d",
                     seen[58:55], seen[54:43], order_orbit, order_bunch));
    order_valid = 1;
    order_orbit = seen[58:55];
    order_bunch = seen[54:43];
    order_epoch = hits[index].core_epoch;

    if (link_resets.size() > 0 && link_resets[link_resets.size() - 1].first_after < 0)
      link_resets[link_resets.size() - 1].first_after = index;
  endfunction

  // records that waited in the derandomizers through the whole link reset, with the core running
  function automatic bit records_held();
    link_reset_t last;
    if (link_resets.size() == 0) return 0;
    last = link_resets[link_resets.size() - 1];
    if (core_low_cycle >= last.assert_cycle) return 0;
    for (int i = hits.size() - 1; i >= 0 && hits[i].detect_cycle >= last.assert_cycle; i--)
      if (!hits[i].received && !hits[i].optional && hits[i].detect_cycle >= last.assert_cycle + 16 &&
          hits[i].detect_cycle + 48 <= cycle)
        return 1;
    return 0;
  endfunction

  // a record lost in a link reset was older than everything that came after the reset
  function automatic bit lost_in_flush(int i);
    int first;
    foreach (link_resets[e]) begin
      if (hits[i].detect_cycle >= link_resets[e].assert_cycle + 16) continue;
      first = link_resets[e].first_after;
      if (first < 0) return 1;
      if (hits[first].core_epoch != hits[i].core_epoch) return 1;
      if (stamp_compare(hits[i].record[58:55], hits[i].record[54:43], hits[first].record[58:55], hits[first].record[54:43]) >= 0)
        return 1;
    end
    return 0;
  endfunction

  // procedures live in a class so that the simulator keeps them out of line
  class fex_tb_runner;

    // a pulse whose first sample falls into the bunch `ahead` bunches from the current one; call after settle
    function void pulse(int ch, int ahead, int amplitude, int shape_id);
      int delay;
      delay = (ch % 3) > phase ? ahead : ahead - 1;
      if (delay < 0 || delay > 180) fail($sformatf("bench: pulse delay %0d out of range", delay));
      for (int j = 0; j < 64; j++)
        ring[ch][(next_visit[ch] + delay + j) & 255] += (amplitude * shape[shape_id][j] + 16384) >>> 15;
    endfunction

    // raw samples for one channel, first one `ahead` bunches from now
    function void samples(int ch, int ahead, int values [$]);
      int delay;
      delay = (ch % 3) > phase ? ahead : ahead - 1;
      foreach (values[j]) ring[ch][(next_visit[ch] + delay + j) & 255] += values[j];
    endfunction

    // one random pulse, sometimes with a pileup partner; call after settle
    function void random_pulse(int ch, int ahead);
      int amplitude, shape_id, gap;
      amplitude = random_range(90, 3400);
      shape_id = mixed_shapes && random_range(0, 9) == 0 ? random_range(6, 7) : channel_shape(ch);
      pulse(ch, ahead, amplitude, shape_id);
      if (random_range(0, 3) == 0) begin
        gap = random_range(2, 14);
        pulse(ch, ahead + gap, random_range(90, 3400), channel_shape(ch));
      end
    endfunction

    function int default_template(int side, int c, int k);
      if (k < 2) return 0;
      return int'($floor(32768.0 * $exp(-k / shape_tau[3 * side + c]) + 0.5));
    endfunction

    function int channel_shape(int ch);
      return ch % 6;
    endfunction

    task settle();
      @(negedge core_clk);
      #0.5;
    endtask

    task wait_cycles(int n);
      repeat (n) @(negedge core_clk);
      #0.5;
    endtask

    task wait_bunches(int n);
      wait_cycles(3 * n);
    endtask

    task send_bcr();
      if (!core_rst_n) fail("bench: fast_bcr requested during the core reset");
      if (!stamp_valid && cycle - core_release_cycle > 10000) fail("bench: first fast_bcr after the core reset comes too late");
      // where the phase returns to 0 anyway, so that running lanes keep their rotation
      do settle(); while (phase != 1);
      bcr_request = 1;
      wait_cycles(2);
    endtask

    task send_cnt_clr();
      settle();
      cmd_request = 4'd1;
      wait_cycles(2);
      count_epoch++;
    endtask

    task core_reset(int length_cycles = 121);
      @(negedge core_clk);
      core_rst_n = 0;
      core_reset_effects();
      repeat (length_cycles) @(negedge core_clk);
      core_rst_n = 1;
      core_release_cycle = cycle;
    endtask

    // C4: the release may fall on either core phase
    task ctl_reset(int length_ctl_cycles = 61, int release_shift = 0);
      ctl_drive_point();
      ctl_rst_n = 0;
      repeat (length_ctl_cycles) ctl_drive_point();
      repeat (release_shift) @(negedge core_clk);
      ctl_rst_n = 1;
    endtask

    task link_reset_assert();
      link_reset_t event_record;
      @(posedge link_clk);
      #2;
      link_rst_n = 0;
      event_record.assert_cycle = cycle;
      event_record.release_cycle = -1;
      event_record.first_after = -1;
      link_resets.push_back(event_record);
    endtask

    task link_reset_release();
      link_rst_n = 1;
      link_resets[link_resets.size() - 1].release_cycle = cycle;
    endtask

    task link_reset(real length_ns = 1001.0);
      link_reset_assert();
      #(length_ns);
      link_reset_release();
    endtask

    task power_up();
      core_rst_n = 0;
      ctl_rst_n = 0;
      link_rst_n = 0;
      #1200.0;
      @(negedge core_clk);
      core_rst_n = 1;
      core_release_cycle = cycle;
      orbit = 0;
      #3.3;
      ctl_rst_n = 1;
      @(posedge link_clk);
      #4.1;
      link_rst_n = 1;
      while (realign) @(negedge core_clk);
      wait_cycles(16);
      send_bcr();
    endtask

    // test_mode is static, so it changes only while core_clk and link_clk are both held low
    task switch_test_mode(bit value);
      link_clock_on = 0;
      while (link_clk !== 1'b0) @(negedge core_clk);
      settle();
      core_clock_on = 0;
      #(core_period);
      test_mode = value;
      core_clock_on = 1;
    endtask

    // inputs change a quarter period after the control edge, outputs are read a quarter period before it
    task ctl_drive_point();
      do @(negedge core_clk); while (aclk !== 1'b1);
    endtask

    task ctl_sample_point();
      do @(negedge core_clk); while (aclk !== 1'b0);
    endtask

    task axi_acquire();
      while (axi_busy) @(negedge core_clk);
      axi_busy = 1;
      axi_aborted = 0;
      axi_transactions++;
    endtask

    task axi_abort();
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      axi_aborted = 1;
      axi_busy = 0;
    endtask

    task axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                             input logic [3:0] strobe = 4'hf, input int response_delay = 0);
      int waited;
      axi_acquire();
      response = 2'bxx;
      ctl_drive_point();
      if (!ctl_rst_n) begin
        axi_abort();
        return;
      end
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = 1;
      axi_wvalid = 1;
      waited = 0;
      do begin
        ctl_sample_point();
        if (!ctl_rst_n) begin
          axi_abort();
          return;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %04h never accepted", address));
          axi_abort();
          return;
        end
      end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
      axi_handshakes++;
      ctl_drive_point();
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_awaddr = 16'hdead;
      axi_wdata = 32'hdeadbeef;
      repeat (response_delay) ctl_drive_point();
      axi_bready = 1;
      waited = 0;
      do begin
        ctl_sample_point();
        if (!ctl_rst_n) begin
          axi_abort();
          return;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %04h never answered", address));
          axi_abort();
          return;
        end
      end while (axi_bvalid !== 1'b1);
      response = axi_bresp;
      ctl_drive_point();
      axi_bready = 0;
      axi_busy = 0;
    endtask

    task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int response_delay = 0);
      int waited;
      axi_acquire();
      response = 2'bxx;
      data = 'x;
      ctl_drive_point();
      if (!ctl_rst_n) begin
        axi_abort();
        return;
      end
      axi_araddr = address;
      axi_arvalid = 1;
      waited = 0;
      do begin
        ctl_sample_point();
        if (!ctl_rst_n) begin
          axi_abort();
          return;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %04h never accepted", address));
          axi_abort();
          return;
        end
      end while (axi_arready !== 1'b1);
      axi_handshakes++;
      ctl_drive_point();
      axi_arvalid = 0;
      axi_araddr = 16'hbeef;
      repeat (response_delay) ctl_drive_point();
      axi_rready = 1;
      waited = 0;
      do begin
        ctl_sample_point();
        if (!ctl_rst_n) begin
          axi_abort();
          return;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %04h never answered", address));
          axi_abort();
          return;
        end
      end while (axi_rvalid !== 1'b1);
      response = axi_rresp;
      data = axi_rdata;
      ctl_drive_point();
      axi_rready = 0;
      axi_busy = 0;
    endtask

    task write_expect(logic [15:0] address, logic [31:0] data, int expected, string what = "");
      logic [1:0] response;
      axi_write(address, data, response);
      if (axi_aborted) fail($sformatf("AXI write to %04h aborted by the control reset %s", address, what));
      else if (response !== 2'(expected))
        fail($sformatf("AXI write to %04h %s: %s, expected %s", address, what, response_name(response), response_name(2'(expected))));
    endtask

    task read_expect(logic [15:0] address, int expected, output logic [31:0] data, input string what = "");
      logic [1:0] response;
      axi_read(address, data, response);
      if (axi_aborted) fail($sformatf("AXI read of %04h aborted by the control reset %s", address, what));
      else if (response !== 2'(expected))
        fail($sformatf("AXI read of %04h %s: %s, expected %s", address, what, response_name(response), response_name(2'(expected))));
    endtask

    task read_check(logic [15:0] address, logic [31:0] expected, string what = "");
      logic [31:0] data;
      read_expect(address, OKAY, data, what);
      if (!axi_aborted && data !== expected)
        fail($sformatf("register %04h %s reads %08h, expected %08h", address, what, data, expected));
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      read_expect(address, OKAY, data);
    endtask

    // template word through the bus; part -1 is the broadcast
    task template_write(int part, int side, int word, int value, int expected = OKAY);
      logic [1:0] response;
      axi_write(template_address(part, side, word), 32'(value), response);
      if (axi_aborted || response !== 2'(expected))
        fail($sformatf("template write partition %0d lane %0d word %0d: %s, expected %s", part, side, word,
                       axi_aborted ? "no response" : response_name(response), response_name(2'(expected))));
      if (!axi_aborted && response === 2'(OKAY))
        for (int p = 0; p < 4; p++) if (part < 0 || part == p) template_mirror[p][side][word] = value & 'hffff;
    endtask

    task write_default_templates();
      for (int side = 0; side < 2; side++)
        for (int c = 0; c < 3; c++)
          for (int k = 2; k < 64; k++) template_write(-1, side, 64 * c + k, default_template(side, c, k));
    endtask

    // run bits of all eight lanes; lanes start from a quiet input so that the first sample is irrelevant
    task set_run(logic [7:0] lanes, bit expect_okay = 1);
      bit saved_quiet;
      bit uniform;
      logic [1:0] response;
      logic [1:0] bits;
      longint request;

      saved_quiet = quiet;
      quiet = 1;
      wait_cycles(30);
      uniform = 1;
      for (int p = 1; p < 4; p++) if (lanes[2*p +: 2] != lanes[1:0]) uniform = 0;
      for (int lane = 0; lane < 8; lane++) if (lanes[lane]) run_lane[lane] = 1;
      for (int p = 0; p < 4; p++) begin
        if (uniform && p > 0) break;
        bits = lanes[2*p +: 2];
        request = cycle;
        axi_write(uniform ? BROADCAST + CTRL : part_address(p, CTRL), {30'd0, bits}, response);
        if (axi_aborted || response !== 2'(OKAY)) begin
          if (expect_okay) fail($sformatf("CTRL write for partition %0d: %s", p, response_name(response)));
          for (int q = 0; q < 4; q++)
            if (uniform || q == p) begin
              run_lane[2*q] = 0;
              run_lane[2*q+1] = 0;
            end
        end else begin
          for (int q = 0; q < 4; q++)
            if (uniform || q == p) begin
              for (int side = 0; side < 2; side++)
                if (run_lane[2*q+side] && !bits[side]) mark_optional(2*q+side, request);
              run_lane[2*q] = bits[0];
              run_lane[2*q+1] = bits[1];
            end
        end
      end
      wait_cycles(60);
      quiet = saved_quiet;
    endtask

    // threshold and baseline shift of a partition whose lanes are stopped
    task set_partition(int part, int thresh, int blshift);
      write_expect(part_address(part, THRESH), 32'(thresh), OKAY, "THRESH");
      if (!axi_aborted) thresh_mirror[part] = thresh;
      write_expect(part_address(part, BLSHIFT), 32'(blshift), OKAY, "BLSHIFT");
      if (!axi_aborted) blshift_mirror[part] = blshift;
    endtask

    task drain(int idle_limit = 3000);
      int idle, last, total;
      idle = 0;
      total = 0;
      last = records_received;
      while (outstanding > 0 && idle < idle_limit && total < 40000) begin
        @(negedge core_clk);
        total++;
        if (records_received != last) begin
          last = records_received;
          idle = 0;
        end else idle++;
      end
      wait_cycles(300);
    endtask

    // counters against the predicted hits since the last clear; call when the block is idle
    task check_counters(string label, output int lost_total, input bit quiet_report = 0);
      logic [31:0] hits_register [4];
      logic [31:0] drops_register [4];
      logic [31:0] merge_register;
      int predicted [4];
      int missing [4];
      int flushable [4];
      int drops_total, missing_total, flushable_total, unexplained;

      for (int p = 0; p < 4; p++) begin
        read_register(part_address(p, HITS), hits_register[p]);
        read_register(part_address(p, DROPS), drops_register[p]);
        predicted[p] = 0;
        missing[p] = 0;
        flushable[p] = 0;
      end
      read_register(MERGE_DROPS, merge_register);
      foreach (hits[i]) begin
        if (hits[i].count_epoch != count_epoch || (hits[i].optional && !hits[i].received)) continue;
        predicted[hits[i].part]++;
        if (!hits[i].received) begin
          missing[hits[i].part]++;
          if (lost_in_flush(i)) flushable[hits[i].part]++;
        end
      end
      drops_total = 0;
      missing_total = 0;
      flushable_total = 0;
      for (int p = 0; p < 4; p++) begin
        if (hits_register[p] + drops_register[p] != 32'(predicted[p]))
          fail($sformatf("%s: partition %0d HITS %0d + DROPS %0d, predicted %0d", label, p,
                         hits_register[p], drops_register[p], predicted[p]));
        if (32'(missing[p]) < drops_register[p])
          fail($sformatf("%s: partition %0d DROPS %0d but only %0d records missing", label, p, drops_register[p], missing[p]));
        drops_total += int'(drops_register[p]);
        missing_total += missing[p];
        flushable_total += flushable[p];
      end
      unexplained = missing_total - drops_total - int'(merge_register);
      if (unexplained < 0)
        fail($sformatf("%s: DROPS %0d and MERGE_DROPS %0d exceed the %0d missing records", label, drops_total, merge_register, missing_total));
      if (unexplained > flushable_total) begin
        fail($sformatf("%s: %0d records missing, DROPS %0d, MERGE_DROPS %0d, lost in link resets at most %0d",
                       label, missing_total, drops_total, merge_register, flushable_total));
        foreach (hits[i]) if (hits[i].count_epoch == count_epoch && !hits[i].received && !hits[i].optional && !lost_in_flush(i)) begin
          $display("  missing: %s detected at cycle %0d", record_text(hits[i].record), hits[i].detect_cycle);
          break;
        end
      end
      lost_total = missing_total;
      if (!quiet_report)
        $display("%s: predicted %0d, missing %0d, DROPS %0d %0d %0d %0d, MERGE_DROPS %0d", label,
                 predicted[0] + predicted[1] + predicted[2] + predicted[3], missing_total,
                 drops_register[0], drops_register[1], drops_register[2], drops_register[3], merge_register);
    endtask

    task finish_run();
      $display("summary %s: %0d hits predicted, %0d records checked, %0d frames (%0d short, %0d empty), %0d AXI transactions, %0d link resets",
               test_name, hits.size(), records_received, frames, short_frames, empty_frames, axi_transactions, link_resets.size());
      if (resume_checked > 0)
        $display("link resets with records held: %0d, first header by link edge %0d at the latest", resume_checked, resume_worst);
      if (alignments < 1) fail("the AXI clock was never aligned to ctl_phase");
      if (records_received == 0 && test_name != "registers" && test_name != "ctl_reset") fail("no record reached the link");
      if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
      else $display("BENCH PASS");
      $finish;
    endtask

    // random pulses on the channels in mask, percent per channel and bunch
    task random_traffic(int bunches, int percent, logic [23:0] mask);
      for (int b = 0; b < bunches; b++) begin
        wait_bunches(1);
        for (int ch = 0; ch < 24; ch++)
          if (mask[ch] && random_range(0, 999) < percent * 10) random_pulse(ch, 2);
      end
    endtask

    task wait_received(int target, int limit_cycles, string what);
      int waited;
      waited = 0;
      while (records_received < target && waited < limit_cycles) begin
        @(negedge core_clk);
        waited++;
      end
      if (records_received < target)
        fail($sformatf("%s: %0d records after %0d cycles, expected %0d", what, records_received, limit_cycles, target));
    endtask

    task start_all();
      write_default_templates();
      send_bcr();
      set_run(8'hff);
    endtask

    // latency from detection to the link, for placing resets
    task measure_latency(output int latency);
      int hits_before, index;
      settle();
      hits_before = hits.size();
      pulse(2, 2, 1500, channel_shape(2));
      wait_bunches(6);
      if (hits.size() <= hits_before) begin
        fail("calibration pulse gave no hit");
        latency = 80;
        return;
      end
      index = hits_before;
      drain(2000);
      if (!hits[index].received) begin
        fail("calibration record never arrived");
        latency = 80;
        return;
      end
      latency = int'(hits[index].receive_cycle - hits[index].detect_cycle);
      $display("detection to link: %0d core cycles", latency);
    endtask

    task load_case(string name, output int count, output bit ok);
      string path;
      ok = 1;
      foreach (case_samples[i]) case_samples[i] = '1;
      foreach (case_templates[i]) case_templates[i] = 'x;
      foreach (case_hits[i]) case_hits[i] = '1;
      path = {"tests/cases/", name};
      $readmemh({path, ".smp"}, case_samples);
      $readmemh({path, ".tpl"}, case_templates);
      $readmemh({path, ".hit"}, case_hits);
      count = int'(case_hits[0]);
      if (case_samples[CASE_LINES - 1] === '1 || $isunknown(case_templates[1535]) || case_hits[0] === '1 || count > 8190) begin
        fail($sformatf("case %s: files missing or short", name));
        ok = 0;
        return;
      end
      for (int i = 3; i < 300; i++)
        if (case_samples[i] !== case_samples[i % 3]) begin
          fail($sformatf("case %s: line %0d is not the constant pedestal", name, i));
          ok = 0;
          return;
        end
    endtask

    task play_case(string name);
      int count, orbit0, first, matched, links;
      bit ok;
      int part_value [4];
      bit uniform;
      logic [63:0] expected;
      logic [63:0] expected_set [$];
      logic [63:0] predicted_set [$];
      logic [63:0] received_set [$];

      load_case(name, count, ok);
      if (!ok) return;
      $display("case %s: %0d expected records", name, count);

      // templates, broadcast where the four partitions agree, nothing where the word is already there
      for (int side = 0; side < 2; side++)
        for (int c = 0; c < 3; c++)
          for (int k = 0; k < 64; k++) begin
            uniform = 1;
            for (int p = 0; p < 4; p++) begin
              part_value[p] = int'(case_templates[64 * (6 * p + 3 * side + c) + k]);
              if (part_value[p] != part_value[0]) uniform = 0;
            end
            if (uniform) begin
              for (int p = 0; p < 4; p++) if (template_mirror[p][side][64 * c + k] != part_value[0]) uniform = 0;
              if (!uniform) template_write(-1, side, 64 * c + k, part_value[0]);
            end else
              for (int p = 0; p < 4; p++)
                if (template_mirror[p][side][64 * c + k] != part_value[p]) template_write(p, side, 64 * c + k, part_value[p]);
          end

      // fast_bcr at t0, run bits inside the pedestal stretch
      settle();
      case_link_records.delete();
      case_t0 = cycle + 2;
      case_active = 1;
      bcr_request = 1;
      first = hits.size();
      wait_cycles(2);
      orbit0 = orbit;
      for (int lane = 0; lane < 8; lane++) run_lane[lane] = 1;
      write_expect(BROADCAST + CTRL, 32'h3, OKAY, "CTRL for the case");
      if (cycle - case_t0 > 290) fail($sformatf("case %s: run bits set only at line %0d", name, cycle - case_t0));
      while (cycle < case_t0 + CASE_LINES + 30) @(negedge core_clk);
      drain(3000);

      // link against the file as a multiset, then the predictor against the file
      for (int i = 1; i <= count; i++) begin
        expected = case_hits[i];
        expected[58:55] = 4'(int'(expected[58:55]) - 1 + orbit0);
        expected_set.push_back(expected);
      end
      for (int i = first; i < hits.size(); i++)
        if (hits[i].case_line >= 0) predicted_set.push_back(hits[i].record);
      foreach (case_link_records[i]) received_set.push_back(case_link_records[i]);
      expected_set.sort();
      predicted_set.sort();
      received_set.sort();
      if (received_set.size() != expected_set.size())
        fail($sformatf("case %s: %0d records at the link, file has %0d", name, received_set.size(), expected_set.size()));
      if (predicted_set.size() != expected_set.size())
        fail($sformatf("case %s: bench predictor gives %0d records, file has %0d", name, predicted_set.size(), expected_set.size()));
      matched = 0;
      links = 0;
      for (int i = 0; i < expected_set.size(); i++) begin
        if (i < received_set.size() && received_set[i] === expected_set[i]) matched++;
        else if (i < received_set.size() && links < 4) begin
          links++;
          fail($sformatf("case %s: link record %s, file %s", name, record_text(received_set[i]), record_text(expected_set[i])));
        end
      end
      links = 0;
      for (int i = 0; i < expected_set.size() && i < predicted_set.size(); i++)
        if (predicted_set[i] !== expected_set[i] && links < 4) begin
          links++;
          fail($sformatf("case %s: bench predictor %s, file %s", name, record_text(predicted_set[i]), record_text(expected_set[i])));
        end
      $display("case %s: %0d of %0d link records equal the file", name, matched, count);

      // stop on the repeated last lines, which are a constant pedestal
      set_run(8'h00);
      case_active = 0;
    endtask

    // pulses: directed cases and pulse shapes
    task test_pulses();
      int base, n, second, lost;
      int values [$];
      string cases [4] = '{"pulses", "pileup", "limits", "baseline"};

      watchdog_us = 3000.0;
      power_up();
      ready_mode = READY_ALWAYS;

      foreach (cases[i]) play_case(cases[i]);
      check_counters("cases", lost);
      if (lost != 0) fail($sformatf("cases: %0d records lost", lost));

      write_default_templates();
      send_bcr();
      set_run(8'hff);

      // R8: a pulse on each channel alone arrives with its own channel number
      foreach (received_per_channel[ch]) received_per_channel[ch] = 0;
      for (int ch = 0; ch < 24; ch++) begin
        settle();
        pulse(ch, 2, 700 + 90 * ch, channel_shape(ch));
        wait_bunches(14);
      end
      drain();
      for (int ch = 0; ch < 24; ch++)
        if (received_per_channel[ch] != 1) fail($sformatf("R8: channel %0d gave %0d records for its pulse", ch, received_per_channel[ch]));

      // R9: two hits in one bunch, on two lanes of a partition, on one lane, on two partitions, and all 24
      settle();
      pulse(0, 2, 1200, channel_shape(0));
      pulse(3, 2, 1300, channel_shape(3));
      wait_bunches(12);
      settle();
      pulse(7, 2, 900, channel_shape(7));
      pulse(8, 2, 1900, channel_shape(8));
      wait_bunches(12);
      settle();
      pulse(11, 2, 1000, channel_shape(11));
      pulse(17, 2, 1100, channel_shape(17));
      wait_bunches(12);
      settle();
      for (int ch = 0; ch < 24; ch++) pulse(ch, 2, 600 + 50 * ch, channel_shape(ch));
      wait_bunches(30);
      drain();

      // R7 and pileup pairs: template-shaped pulses at 2 to 16 bunches between peaks
      for (int gap = 3; gap <= 16; gap++) begin
        settle();
        base = hits.size();
        for (int ch = 0; ch < 24; ch += 5) begin
          pulse(ch, 2, 2600 - 60 * gap, channel_shape(ch));
          pulse(ch, 2 + gap, 700 + 40 * ch, channel_shape(ch));
        end
        wait_bunches(gap + 40);
        n = hits.size() - base;
        if (n != 10) fail($sformatf("pileup pairs at gap %0d: bench predictor gives %0d hits for 5 pairs", gap, n));
      end
      drain();

      // C1: a second pulse right after a detection; its charge leaves out the first pulse
      settle();
      base = hits.size();
      pulse(13, 2, 2000, channel_shape(13));
      pulse(13, 5, 800, channel_shape(13));
      wait_bunches(30);
      if (hits.size() - base != 2) fail($sformatf("close pair: bench predictor gives %0d hits", hits.size() - base));
      else begin
        second = int'(hits[base + 1].record[36:21]);
        n = (800 * (shape[channel_shape(13)][0] + shape[channel_shape(13)][1] + shape[channel_shape(13)][2]) + 16384) >>> 15;
        if (second < n - 12 || second > n + 12)
          fail($sformatf("close pair: second charge %0d in the bench predictor, its own samples sum to %0d", second, n));
      end

      // C2: a pulse inside a long tail gives two hits, not three
      settle();
      base = hits.size();
      pulse(22, 2, 3000, channel_shape(22));
      pulse(22, 9, 400, channel_shape(22));
      wait_bunches(60);
      if (hits.size() - base != 2) fail($sformatf("pulse in a tail: bench predictor gives %0d hits", hits.size() - base));

      // the 50, 200, 400, 300, 180 pulse and a flat top
      settle();
      values = '{50, 200, 400, 300, 180, 90, 40, 15};
      samples(4, 2, values);
      values = '{100, 700, 700, 700, 300, 100};
      samples(19, 6, values);
      wait_bunches(40);
      drain();

      // word 2 shadows, with either lane written last
      // the lanes share the template bus address and data, so a write to one lane must not load the other's shadow
      for (int last = 0; last < 2; last++) begin
        set_run(8'h00);
        for (int c = 0; c < 3; c++) begin
          template_write(-1, 1 - last, 64 * c + 2, default_template(1 - last, c, 2));
          template_write(-1, last, 64 * c + 2, default_template(last, c, 2));
        end
        set_run(8'hff);
        settle();
        base = hits.size();
        for (int ch = 0; ch < 24; ch++) begin
          pulse(ch, 2, 2400, channel_shape(ch));
          pulse(ch, 7, 900, channel_shape(ch));
        end
        wait_bunches(40);
        if (hits.size() - base != 48) fail($sformatf("word 2 pairs: bench predictor gives %0d hits for 24 pairs", hits.size() - base));
        drain();
      end

      // a pulse narrower than its template pulls the baseline more than THRESH down; the channel then keeps detecting
      settle();
      base = hits.size();
      pulse(7, 2, 2000, 7);
      wait_bunches(400);
      $display("narrow pulse on channel 7: %0d hits on a flat input", hits.size() - base);
      set_run(8'h00);
      drain();
      floor_detections();
      check_counters("pulses", lost);
      if (lost != 0) fail($sformatf("pulses: %0d records lost", lost));
    endtask

    function int floor_fine(int dprev, int d);
      int fine;
      if (dprev - d <= 0) return -1;
      fine = (64 * dprev) / (dprev - d);
      return fine > 63 ? 63 : fine;
    endfunction

    // peaks (a, b) before a detection at a sample limited to -4096, whose derivative is then -4096 - b;
    // every bit of that derivative that can be inverted, set or cleared moves the fine time in one of them
    function void floor_pairs(output int pair_a [$], output int pair_b [$]);
      bit open [14][3];
      int best_a, best_b, best_count, count, d, moved;
      logic [13:0] bits;
      pair_a.delete();
      pair_b.delete();
      foreach (open[j, kind]) open[j][kind] = 1;
      forever begin
        best_count = 0;
        for (int b = 200; b <= 3600; b += 7)
          for (int a = 0; a < b; a = a == 0 ? 70 : a + 37) begin
            count = 0;
            d = -4096 - b;
            foreach (open[j, kind]) if (open[j][kind]) begin
              bits = 14'(d);
              bits[j] = kind == 0 ? ~bits[j] : kind == 1;
              moved = int'(signed'(bits));
              if (moved != d && floor_fine(b - a, moved) != floor_fine(b - a, d)) count++;
            end
            if (count > best_count) begin
              best_count = count;
              best_a = a;
              best_b = b;
            end
          end
        if (best_count == 0) break;
        pair_a.push_back(best_a);
        pair_b.push_back(best_b);
        d = -4096 - best_b;
        foreach (open[j, kind]) if (open[j][kind]) begin
          bits = 14'(d);
          bits[j] = kind == 0 ? ~bits[j] : kind == 1;
          moved = int'(signed'(bits));
          if (moved != d && floor_fine(best_b - best_a, moved) != floor_fine(best_b - best_a, d)) open[j][kind] = 0;
        end
      end
    endfunction

    // Template word 6 is set to 2.0 and words 2 to 5 to 0, and a full-scale spike precedes each pair, so
    // the sample 6 after the spike is limited to -4096 and the pair's samples keep their exact values.
    // The next spike comes before word 6 of the pair's own peak, so the baseline never moves. A last
    // pair (1500, 3000) has its detection sample at -4095, one above the limit, and a charge of 405.
    task floor_detections();
      int pair_a [$];
      int pair_b [$];
      int values [$];
      int base, planned, spike, last_sample, above_limit;

      floor_pairs(pair_a, pair_b);
      for (int side = 0; side < 2; side++)
        for (int c = 0; c < 3; c++)
          for (int k = 2; k <= 6; k++) template_write(-1, side, 64 * c + k, k == 6 ? 'hffff : 0);
      set_run(8'hff);
      settle();
      base = hits.size();
      for (int ch = 0; ch < 24; ch++) begin
        values.delete();
        spike = 4095 - pedestal[ch];
        foreach (pair_a[i]) values = {values, spike, 0, 0, 0, pair_a[i], pair_b[i], 0, 0, 0, 0};
        last_sample = ((spike * 'hffff) >>> 15) - 4095;
        values = {values, spike, 0, 0, 0, 1500, 3000, last_sample, 0, 0, 0};
        samples(ch, 2, values);
      end
      wait_bunches(10 * pair_a.size() + 20);

      // each pair's detection carries its planned peak and the fine time of the derivative -4096 - b
      planned = 0;
      for (int i = base; i < hits.size(); i++)
        foreach (pair_b[p])
          if (hits[i].record[20:9] == 12'(pair_b[p]) && hits[i].record[8] &&
              hits[i].record[42:37] == 6'(floor_fine(pair_b[p] - pair_a[p], -4096 - pair_b[p]))) begin
            planned++;
            break;
          end
      if (planned != 24 * pair_a.size())
        fail($sformatf("bench: %0d of %0d detections at a limited sample as planned", planned, 24 * pair_a.size()));
      above_limit = 0;
      for (int i = base; i < hits.size(); i++)
        if (hits[i].record[20:9] == 12'd3000 && hits[i].record[36:21] == 16'd405) above_limit++;
      if (above_limit != 24) fail($sformatf("bench: %0d of 24 detections one above the limit as planned", above_limit));
      $display("limited samples: %0d pairs on every channel, %0d hits", pair_a.size(), hits.size() - base);
      set_run(8'h00);
      drain();
    endtask

    // workload: 24 channels at one pulse every 28 bunches
    task test_workload();
      localparam int SPACING = 28;
      localparam int PULSES = 150;
      int offset [24];
      int base, lowest, lost, in_window;
      longint window_start, window_end;
      int received_in_window [24];
      real occupancy;

      power_up();
      ready_mode = READY_ALWAYS;
      noise = 1;
      start_all();
      for (int ch = 0; ch < 24; ch++) offset[ch] = random_range(0, SPACING - 1);

      settle();
      base = hits.size();
      window_start = cycle + 1 + 3 * 3;
      for (int b = 0; b < SPACING * PULSES; b++) begin
        for (int ch = 0; ch < 24; ch++)
          if ((b + offset[ch]) % SPACING == 0) pulse(ch, 2, random_range(250, 3200), channel_shape(ch));
        wait_bunches(1);
      end
      window_end = window_start + 3 * SPACING * PULSES;
      drain(4000);

      foreach (received_in_window[ch]) received_in_window[ch] = 0;
      lost = 0;
      in_window = 0;
      for (int i = base; i < hits.size(); i++) begin
        if (hits[i].detect_cycle < window_start || hits[i].detect_cycle >= window_end) continue;
        in_window++;
        if (hits[i].received) received_in_window[hits[i].record[63:59]]++;
        else lost++;
      end
      lowest = received_in_window[0];
      foreach (received_in_window[ch]) if (received_in_window[ch] < lowest) lowest = received_in_window[ch];
      occupancy = 100.0 * lowest / (SPACING * PULSES);
      $display("workload: %0d hits in the window, lowest channel %0d records in %0d samples", in_window, lowest, SPACING * PULSES);
      $display("FIGURE occupancy_pct %0.2f", occupancy);
      $display("FIGURE hits_lost %0d", lost);
      $display("FIGURE cycles %0d", window_end - window_start);
      if (occupancy < 3.5) fail($sformatf("workload: lowest channel occupancy %0.2f %%", occupancy));
      if (lost != 0) fail($sformatf("workload: %0d hits lost at the stated occupancy", lost));
      check_counters("workload", lost);
    endtask

    // random traffic with register traffic and parameter changes
    task test_random();
      logic [31:0] data;
      logic [1:0] response;
      int part, side, word, lost, value;
      logic [7:0] lanes;

      power_up();
      noise = 2;
      mixed_shapes = 1;
      for (int ch = 0; ch < 24; ch++) pedestal[ch] = random_range(60, 700);
      start_all();

      for (int segment = 0; segment < 6; segment++) begin
        ready_mode = segment % 3 == 2 ? READY_STALLS : READY_RANDOM;
        ready_percent = random_range(40, 100);
        fork
          random_traffic(500, 3, 24'hffffff);
          begin
            // reads mid-traffic
            for (int i = 0; i < 6; i++) begin
              wait_cycles(random_range(40, 200));
              read_register(part_address(random_range(0, 3), random_range(0, 5) * 4), data);
              read_register(BUNCH, data);
              if (data[31:20] != 0 || data[15:12] != 0 || data[11:0] >= BUNCHES || int'(data[19:16]) != orbit)
                fail($sformatf("BUNCH reads %08h, bench orbit %0d bunch %0d", data, orbit, bunch));
            end
            // R4: template access of a running lane answers SLVERR and changes nothing
            part = random_range(0, 3);
            side = random_range(0, 1);
            word = 64 * random_range(0, 2) + random_range(2, 63);
            template_write(part, side, word, 16'h7fff, SLVERR);
            axi_read(template_address(part, side, word), data, response);
            if (response !== 2'(SLVERR)) fail($sformatf("R4: template read of a running lane: %s", response_name(response)));
          end
        join

        // stop all, change parameters, check a stopped lane's template storage
        wait_bunches(70);
        set_run(8'h00);
        for (int p = 0; p < 4; p++) set_partition(p, random_range(24, 220), random_range(0, 9));
        part = random_range(0, 3);
        side = random_range(0, 1);
        lanes = 8'hff;
        lanes[2 * part + side] = 0;
        set_run(lanes);
        for (int i = 0; i < 4; i++) begin
          word = i == 0 ? 192 + random_range(0, 63) : 64 * random_range(0, 2) + random_range(2, 63);
          value = i == 0 ? int'(stim_random() & 'hffff) : default_template(side, word / 64, word % 64) + random_range(-300, 300);
          if (value < 0) value = 0;
          template_write(part, side, word, value);
          read_check(template_address(part, side, word), 32'(value), "template of a stopped lane");
        end
        set_run(8'hff);
        drain(1500);
      end
      ready_mode = READY_ALWAYS;
      set_run(8'h00);
      drain();
      check_counters("random", lost);
    endtask

    // overflow: link held low for 150 us
    task test_overflow();
      logic [31:0] data;
      longint release_cycle, stall_end;
      int lost, total, drained, received_before;
      logic [23:0] mask;

      watchdog_us = 1500.0;
      power_up();
      start_all();
      ready_mode = READY_LOW;

      // derandomizers overflow, DROPS against the missing records (R5)
      stall_end = cycle + 18000;
      while (cycle < stall_end - 600) random_traffic(30, 6, 24'hffffff);
      data = 0;
      read_register(FIFO_LEVEL, data);
      $display("overflow: FIFO_LEVEL %0d with the link stalled", data[9:0]);
      if (data[9:0] < 500) fail($sformatf("output FIFO not filled: FIFO_LEVEL %0d", data[9:0]));
      for (int p = 0; p < 4; p++) begin
        read_register(part_address(p, LEVEL), data);
        if (data[9:0] != 512) fail($sformatf("partition %0d LEVEL %0d with its derandomizer overflowing", p, data[9:0]));
        read_register(part_address(p, DROPS), data);
        if (data == 0) fail($sformatf("partition %0d no DROPS after the stall", p));
      end
      while (cycle < stall_end) @(negedge core_clk);
      ready_mode = READY_ALWAYS;
      release_cycle = cycle;
      total = records_received;
      drain(3000);
      drained = records_received - total;
      $display("overflow: %0d records drained in %0d cycles", drained, cycle - release_cycle);
      // frames run full while the backlog lasts
      for (int f = 0; f < frame_sizes.size(); f++)
        if (frame_totals[f] > total + 16 && frame_totals[f] < records_received - 40 && frame_sizes[f] != 16)
          fail($sformatf("frame of %0d records while the backlog drained", frame_sizes[f]));
      check_counters("overflow", lost);

      // CNT_CLR clears the drop counters
      send_cnt_clr();
      for (int p = 0; p < 4; p++) begin
        read_check(part_address(p, HITS), 0, "after CNT_CLR");
        read_check(part_address(p, DROPS), 0, "after CNT_CLR");
      end

      // merge drops: records left eight orbits behind while the link is stalled
      ready_mode = READY_LOW;
      mask = 24'hffffff;
      mask[7] = 0;
      random_traffic(1200, 4, mask);
      wait_bunches(60);
      quiet = 1;
      for (int i = 0; i < 9; i++) begin
        send_bcr();
        wait_cycles(7);
      end
      wait_cycles(200);
      order_valid = 0;
      ready_mode = READY_ALWAYS;
      drain(3000);
      quiet = 0;
      order_valid = 0;
      check_counters("merge drops", lost);
      read_register(MERGE_DROPS, data);
      if (data == 0) fail("no MERGE_DROPS after nine orbits of stall");
      send_cnt_clr();
      read_check(MERGE_DROPS, 0, "after CNT_CLR");

      // the block works afterwards
      received_before = records_received;
      settle();
      pulse(5, 2, 1500, channel_shape(5));
      wait_received(received_before + 1, 2000, "pulse after the overflow");

      // a core reset clears the counters of every partition that has dropped records
      ready_mode = READY_LOW;
      random_traffic(1300, 10, 24'hffffff);
      for (int p = 0; p < 4; p++) begin
        read_register(part_address(p, DROPS), data);
        if (data == 0) fail($sformatf("bench: partition %0d no DROPS before the core reset", p));
      end
      core_reset();
      ready_mode = READY_ALWAYS;
      wait_cycles(20);
      for (int p = 0; p < 4; p++) begin
        read_check(part_address(p, HITS), 0, "after the core reset");
        read_check(part_address(p, DROPS), 0, "after the core reset");
        read_check(part_address(p, LEVEL), 0, "after the core reset");
      end
      read_check(FIFO_LEVEL, 0, "after the core reset");
      send_bcr();
      set_run(8'hff);
      received_before = records_received;
      settle();
      pulse(5, 2, 1500, channel_shape(5));
      wait_received(received_before + 1, 2000, "pulse after the core reset");
    endtask

    // order: showers of one bunch against later records elsewhere
    task test_order();
      int part, other, later, received_before, lost;

      power_up();
      start_all();
      for (int rep = 0; rep < 32; rep++) begin
        ready_mode = rep % 4 == 3 ? READY_RANDOM : READY_ALWAYS;
        part = rep % 4;
        other = (part + 1 + rep / 4) % 4;
        if (other == part) other = (other + 1) % 4;
        later = rep % 8;
        settle();
        // R6: six records of one bunch in one partition and a later one in another
        for (int c = 0; c < 6; c++) pulse(6 * part + c, 3, 900 + 100 * c, channel_shape(c));
        pulse(6 * other + (rep % 6), 3 + (later == 0 ? 1 : later), 1500, channel_shape(rep % 6));
        if (rep % 2 == 1) pulse(6 * other + ((rep + 3) % 6), 3, 1100, channel_shape((rep + 3) % 6));
        wait_bunches(40);
      end
      drain();
      check_counters("showers", lost);

      // R5: the first fast_bcr after a core reset
      for (int rep = 0; rep < 3; rep++) begin
        core_reset();
        wait_cycles(20 + 500 * rep);
        send_bcr();
        set_run(8'hff);
        received_before = records_received;
        settle();
        for (int c = 0; c < 24; c += 4) pulse(c + rep, 2 + c / 4, 1200, channel_shape(c + rep));
        drain();
        if (records_received - received_before != 6) fail($sformatf("after core reset %0d: %0d records, expected 6", rep, records_received - received_before));
        read_check(MERGE_DROPS, 0, "after the first fast_bcr");
      end
      check_counters("after core reset", lost);
    endtask

    // core reset alone
    task test_core_reset();
      int latency, received_before, lost, first_hit;
      logic [31:0] data;
      logic [1:0] response;
      longint target;
      int new_value, seen_value;

      power_up();
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      start_all();
      measure_latency(latency);

      // R2: records waiting behind a stalled link are flushed and never leave afterwards
      ready_mode = READY_LOW;
      wait_cycles(5);
      received_before = records_received;
      random_traffic(100, 3, 24'hffffff);
      wait_bunches(60);
      read_register(FIFO_LEVEL, data);
      $display("core reset: FIFO_LEVEL %0d behind a stalled link", data[9:0]);
      if (data[9:0] < 20) fail($sformatf("only %0d records in the output FIFO before the core reset", data[9:0]));
      core_reset();
      ready_mode = READY_RANDOM;
      wait_cycles(400);
      if (records_received > received_before + 1)
        fail($sformatf("%0d records left the output FIFO after the core reset", records_received - received_before));
      wait_cycles(16);
      send_bcr();
      set_run(8'hff);

      // R2: sweep the reset across the write, the pointer transfer and the read of a record
      for (int offset = latency - 48; offset <= latency + 6; offset++) begin
        settle();
        first_hit = hits.size();
        for (int p = 0; p < 4; p++) pulse(6 * p + (offset & 3), 2 + p / 2, 800 + 10 * (offset & 63) + 100 * p, channel_shape(offset & 3));
        while (hits.size() == first_hit) @(negedge core_clk);
        target = hits[first_hit].detect_cycle + offset;
        while (cycle + 1 < target) @(negedge core_clk);
        fork
          core_reset();
          begin
            // R1: registers answer SLVERR while the core is in reset
            wait_cycles(24);
            if (offset % 4 == 0) begin
              axi_read(part_address(offset / 4 % 4, THRESH), data, response);
              if (cycle < target + 118 && response !== 2'(SLVERR))
                fail($sformatf("R1: THRESH read during the core reset: %s", response_name(response)));
            end
          end
        join
        // an access in the first cycle after the reset ends
        axi_write(part_address(1, THRESH), 32'd77, response);
        read_register(part_address(1, THRESH), data);
        if (response === 2'(OKAY) ? data != 77 : data != 64)
          fail($sformatf("THRESH write just after the core reset: %s, then reads %0d", response_name(response), data));
        if (response === 2'(OKAY)) write_expect(part_address(1, THRESH), 64, OKAY);
        wait_cycles(16);
        send_bcr();
        set_run(8'hff);
        received_before = records_received;
        settle();
        pulse(9 + (offset & 7), 2, 1400, channel_shape(9 + (offset & 7)));
        wait_received(received_before + 1, 1500, $sformatf("pulse after the core reset at offset %0d", offset));
      end

      // R1: a long core reset with register accesses inside
      fork
        core_reset(400);
        begin
          wait_cycles(30);
          axi_write(part_address(0, THRESH), 32'd99, response);
          if (response !== 2'(SLVERR)) fail($sformatf("R1: THRESH write during the core reset: %s", response_name(response)));
          axi_read(part_address(2, CTRL), data, response);
          if (response !== 2'(SLVERR)) fail($sformatf("R1: CTRL read during the core reset: %s", response_name(response)));
          axi_read(FIFO_LEVEL, data, response);
          if (response !== 2'(SLVERR)) fail($sformatf("R1: FIFO_LEVEL read during the core reset: %s", response_name(response)));
          axi_write(BROADCAST + BLSHIFT, 32'd9, response);
          if (response !== 2'(SLVERR)) fail($sformatf("R1: BLSHIFT broadcast during the core reset: %s", response_name(response)));
          axi_read(16'h6000, data, response);
          if (response !== 2'(DECERR)) fail($sformatf("read of 6000 during the core reset: %s", response_name(response)));
          axi_read(16'h000c, data, response);
          if (response !== 2'(DECERR)) fail($sformatf("read of 000c during the core reset: %s", response_name(response)));
          axi_read(part_address(1, 'h018), data, response);
          // a partition decodes its own offsets, so an unmapped one answers SLVERR while it is in reset
          if (response !== 2'(SLVERR)) fail($sformatf("read of 1018 during the core reset: %s", response_name(response)));
          axi_read(16'h0006, data, response);
          if (response !== 2'(SLVERR)) fail($sformatf("misaligned read during the core reset: %s", response_name(response)));
        end
      join
      read_check(part_address(0, THRESH), 64, "after a write during the core reset");
      read_check(part_address(3, BLSHIFT), 4, "after a broadcast during the core reset");

      // R11: a template write followed by a core reset, either outcome, but memory and shadow agree
      set_run(8'h00);
      for (int delay = 0; delay < 6; delay++) begin
        int old_values [4];
        int handshakes, predicted_before;
        foreach (old_values[p]) old_values[p] = template_mirror[p][0][64 + 2];
        new_value = old_values[0] ^ (16'h0840 + delay * 16'h0111);
        handshakes = axi_handshakes;
        fork
          axi_write(template_address(-1, 0, 64 + 2), 32'(new_value), response);
          begin
            while (axi_handshakes == handshakes) @(negedge core_clk);
            repeat (delay == 0 ? 1 : 2 * delay) @(negedge core_clk);
            core_reset();
          end
        join
        wait_cycles(16);
        for (int p = 0; p < 4; p++) begin
          read_register(template_address(p, 0, 64 + 2), data);
          seen_value = int'(data);
          if (seen_value != old_values[p] && seen_value != new_value)
            fail($sformatf("R11: template word 66 of partition %0d reads %04h, written %04h over %04h", p, seen_value, new_value, old_values[p]));
          template_mirror[p][0][64 + 2] = seen_value & 'hffff;
          read_check(template_address(p, 0, 64 + 3), 32'(template_mirror[p][0][64 + 3]), "beside the cut template write");
        end
        send_bcr();
        set_run(8'hff);
        received_before = records_received;
        predicted_before = hits.size();
        settle();
        for (int p = 0; p < 4; p++) begin
          pulse(6 * p + 1, 2, 2400, channel_shape(1));
          pulse(6 * p + 1, 6, 900, channel_shape(1));
        end
        drain();
        if (records_received - received_before != hits.size() - predicted_before)
          fail($sformatf("R11: %0d records after the cut template write, %0d predicted", records_received - received_before, hits.size() - predicted_before));
        set_run(8'h00);
      end
      set_run(8'hff);
      drain();
      check_counters("core reset", lost);
    endtask

    // link reset alone
    task test_link_reset();
      int latency, received_before, lost, first_hit, level, stuck;
      logic [31:0] data;
      longint target;

      power_up();
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      start_all();
      measure_latency(latency);

      // records waiting in the output FIFO are flushed whole and never leave afterwards
      ready_mode = READY_LOW;
      wait_cycles(5);
      received_before = records_received;
      first_hit = hits.size();
      random_traffic(120, 3, 24'hffffff);
      wait_bunches(60);
      stuck = hits.size() - first_hit;
      read_register(FIFO_LEVEL, data);
      level = int'(data[9:0]);
      $display("link reset: FIFO_LEVEL %0d with %0d records behind a stalled link", level, stuck);
      if (level > stuck || level < stuck - 2) fail($sformatf("FIFO_LEVEL %0d with %0d records waiting behind a stalled link", level, stuck));
      link_reset();
      wait_cycles(40);
      read_check(FIFO_LEVEL, 0, "after the link reset");
      ready_mode = READY_ALWAYS;
      wait_cycles(400);
      if (records_received != received_before) fail($sformatf("%0d records left the flushed FIFO", records_received - received_before));

      // the reset swept across the write, the pointer transfer and the read of a record
      ready_mode = READY_RANDOM;
      for (int offset = latency - 40; offset <= latency + 6; offset += 2) begin
        settle();
        first_hit = hits.size();
        for (int p = 0; p < 4; p++) pulse(6 * p + (offset & 3), 2 + p / 2, 700 + 10 * (offset & 63) + 90 * p, channel_shape(offset & 3));
        while (hits.size() == first_hit) @(negedge core_clk);
        target = hits[first_hit].detect_cycle + offset;
        while (cycle + 1 < target) @(negedge core_clk);
        fork
          link_reset();
          begin
            // hits detected during the reset wait in the derandomizers
            settle();
            for (int ch = 12; ch < 24; ch += 3) pulse(ch, 4, 1000, channel_shape(ch));
          end
        join
        // access and traffic in the first cycle after
        read_register(FIFO_LEVEL, data);
        settle();
        pulse(20, 1, 1300, channel_shape(20));
        wait_bunches(30);
      end
      ready_mode = READY_ALWAYS;
      drain();
      check_counters("link reset", lost);
      if (resume_checked == 0) fail("bench: no link reset ended with records held, so the resume limit was not checked");

      // After a joint reset whose core half ends first, the write side runs and sees the read side held in
      // ready. A core reset asserted 0.5 ns after the link half ends must leave the write side in run until
      // the read side follows, or neither side leaves its phase again.
      link_reset_assert();
      core_reset();
      wait_cycles(60);
      @(posedge link_clk);
      #0.5;
      link_reset_release();
      #0.5;
      core_rst_n = 0;
      core_reset_effects();
      repeat (121) @(negedge core_clk);
      core_rst_n = 1;
      core_release_cycle = cycle;
      wait_cycles(16);
      send_bcr();
      set_run(8'hff);
      received_before = records_received;
      settle();
      pulse(8, 2, 1500, channel_shape(8));
      wait_received(received_before + 1, 1500, "pulse after a core reset that follows a link reset by 0.5 ns");
    endtask

    // control reset alone
    task test_ctl_reset();
      logic [31:0] data;
      logic [1:0] response;
      int cut_value, later_value, seen, lost, part, other, handshakes;
      int thresh_now [4];

      power_up();
      ready_mode = READY_RANDOM;
      start_all();
      set_run(8'hf0);
      foreach (thresh_now[p]) thresh_now[p] = 64;

      // R11: the reset between register-bus beats, then a write that lands at its own address
      fork
        random_traffic(2400, 2, 24'hfff000);
        begin
          for (int offset = 0; offset < 32; offset++) begin
            part = offset % 2;
            other = 1 - part;
            cut_value = 100 + offset;
            later_value = 200 + offset;
            handshakes = axi_handshakes;
            fork
              begin
                if (offset % 3 == 2) axi_read(part_address(part, THRESH), data, response);
                else axi_write(part_address(part, THRESH), 32'(cut_value), response);
              end
              begin
                while (axi_handshakes == handshakes) @(negedge core_clk);
                repeat (offset / 2) @(negedge core_clk);
                ctl_reset(61, offset % 2);
              end
            join
            // an access in the first cycle after the reset
            write_expect(part_address(other, THRESH), 32'(later_value), OKAY, "first write after the control reset");
            thresh_now[other] = later_value;
            read_register(part_address(part, THRESH), data);
            seen = int'(data);
            if (offset % 3 == 2 ? seen != thresh_now[part] : seen != thresh_now[part] && seen != cut_value)
              fail($sformatf("THRESH of partition %0d reads %0d after a cut access, before %0d, cut write %0d",
                             part, seen, thresh_now[part], cut_value));
            thresh_now[part] = seen;
            read_check(part_address(other, THRESH), 32'(later_value), "written after the control reset");
            read_check(part_address(part, BLSHIFT), 4, "beside the cut access");
            read_check(part_address(other, CTRL), 0, "beside the cut access");
          end
        end
      join

      // templates of the running partitions still work
      set_partition(0, 64, 4);
      set_partition(1, 64, 4);
      set_run(8'hff);
      settle();
      for (int ch = 0; ch < 24; ch += 2) pulse(ch, 2, 1700, channel_shape(ch));
      drain();
      check_counters("control reset", lost);
    endtask

    // all three resets alone and together at random moments
    task test_resets();
      int kind, received_before, lost, gap, latency, first;
      longint target;
      logic [31:0] data;
      logic [1:0] response;
      bit use_core, use_ctl, use_link;

      power_up();
      ready_mode = READY_RANDOM;
      start_all();
      measure_latency(latency);

      for (int iteration = 0; iteration < 32; iteration++) begin
        kind = iteration < 7 ? iteration + 1 : random_range(1, 7);
        use_core = kind[0];
        use_ctl = kind[1];
        use_link = kind[2];
        fork
          random_traffic(40 + random_range(0, 60), 4, 24'hffffff);
          begin
            wait_cycles(random_range(30, 150));
            if (iteration % 2 == 1) begin
              // C3: a record's pointer transfer, the resets in each of its cycles
              settle();
              first = hits.size();
              gap = random_range(0, 23);
              pulse(gap, 2, 1500, channel_shape(gap));
              while (hits.size() == first) @(negedge core_clk);
              target = hits[first].detect_cycle + latency - 24 + iteration;
              while (cycle + 1 < target) @(negedge core_clk);
            end else if (use_ctl || use_core) begin
              // a register transfer in flight, the reset in each of its cycles
              fork
                axi_read(part_address(random_range(0, 3), THRESH), data, response);
                begin
                  while (!axi_busy) @(negedge core_clk);
                  repeat (iteration % 20) @(negedge core_clk);
                end
              join_any
            end
            fork
              begin
                if (use_core) core_reset(120 + random_range(0, 4));
              end
              begin
                if (use_ctl) begin
                  #(random_range(0, 300) * 1.0);
                  ctl_reset(60 + random_range(0, 3), random_range(0, 1));
                end
              end
              begin
                if (use_link) begin
                  #(random_range(0, 300) * 1.0);
                  link_reset(1000.0 + random_range(0, 40));
                end
              end
            join
          end
        join
        while (axi_busy) @(negedge core_clk);
        while (realign) @(negedge core_clk);
        wait_cycles(20);
        if (use_core) begin
          send_bcr();
          set_run(8'hff);
        end
        // the block works afterwards
        received_before = records_received;
        settle();
        gap = random_range(0, 23);
        pulse(gap, 2, 1800, channel_shape(gap));
        wait_received(received_before + 1, 3000, $sformatf("pulse after reset kind %0d", kind));
        read_check(part_address(gap / 6, THRESH), 64, "after the resets");
      end
      ready_mode = READY_ALWAYS;
      drain();
      check_counters("resets", lost);
    endtask

    // registers
    task test_registers();
      logic [31:0] data, rdata;
      logic [1:0] response, bresp, rresp;
      longint b_cycle, r_cycle;
      int lost, value, received_before;
      int words [8] = '{0, 1, 2, 63, 64, 191, 192, 255};
      logic [15:0] decerr [8] = '{16'h000c, 16'h0ffc, 16'h1018, 16'h27fc, 16'h3400, 16'h6000, 16'hfffc, 16'h8004};

      power_up();

      // reset values
      read_check(MERGE_DROPS, 0, "MERGE_DROPS reset value");
      read_check(FIFO_LEVEL, 0, "FIFO_LEVEL reset value");
      read_register(BUNCH, data);
      if (data[31:20] != 0 || data[15:12] != 0 || data[11:0] >= BUNCHES) fail($sformatf("BUNCH reads %08h", data));
      for (int p = 0; p < 4; p++) begin
        read_check(part_address(p, CTRL), 0, "CTRL reset value");
        read_check(part_address(p, THRESH), 64, "THRESH reset value");
        read_check(part_address(p, BLSHIFT), 4, "BLSHIFT reset value");
        read_check(part_address(p, HITS), 0, "HITS reset value");
        read_check(part_address(p, DROPS), 0, "DROPS reset value");
        read_check(part_address(p, LEVEL), 0, "LEVEL reset value");
      end

      // read and write, unused bits read 0
      for (int p = 0; p < 4; p++) begin
        write_expect(part_address(p, THRESH), 32'hfffff000 | (100 + 7 * p), OKAY);
        write_expect(part_address(p, BLSHIFT), 32'hfffffff0 | (3 + p), OKAY);
        write_expect(part_address(p, CTRL), 32'hfffffffc, OKAY);
      end
      for (int p = 0; p < 4; p++) begin
        read_check(part_address(p, THRESH), 100 + 7 * p, "THRESH");
        read_check(part_address(p, BLSHIFT), 3 + p, "BLSHIFT");
        read_check(part_address(p, CTRL), 0, "CTRL unused bits");
      end

      // run bits read back, and every partition refuses template access to a running lane
      for (int p = 0; p < 4; p++) begin
        write_expect(part_address(p, CTRL), 32'hffffffff, OKAY);
        read_check(part_address(p, CTRL), 3, "CTRL");
        read_expect(template_address(p, p % 2, 7), SLVERR, data, "template read with the lane running");
        write_expect(template_address(p, 1 - p % 2, 7), 32'h1357, SLVERR, "template write with the lane running");
        write_expect(part_address(p, CTRL), 32'h0, OKAY);
        read_check(part_address(p, CTRL), 0, "CTRL after a write of 0");
      end

      // read-only registers take writes with OKAY and keep their value
      write_expect(MERGE_DROPS, 32'h1234, OKAY, "read-only MERGE_DROPS");
      write_expect(FIFO_LEVEL, 32'h0155, OKAY, "read-only FIFO_LEVEL");
      write_expect(BUNCH, 32'h000f_0fff, OKAY, "read-only BUNCH");
      read_check(MERGE_DROPS, 0, "after a write");
      read_check(FIFO_LEVEL, 0, "after a write");
      for (int p = 0; p < 4; p++) begin
        write_expect(part_address(p, HITS), 32'h55, OKAY, "read-only HITS");
        write_expect(part_address(p, DROPS), 32'h66, OKAY, "read-only DROPS");
        write_expect(part_address(p, LEVEL), 32'h77, OKAY, "read-only LEVEL");
        read_check(part_address(p, HITS), 0, "after a write");
        read_check(part_address(p, DROPS), 0, "after a write");
        read_check(part_address(p, LEVEL), 0, "after a write");
      end

      // addresses that decode to nothing
      foreach (decerr[i]) begin
        write_expect(decerr[i], 32'h1, DECERR, "unmapped");
        read_expect(decerr[i], DECERR, data, "unmapped");
      end
      write_expect(BROADCAST + 'h018, 32'h1, DECERR, "broadcast to an unmapped offset");

      // alignment and strobes are judged before the decode
      write_expect(16'h6001, 32'h1, SLVERR, "misaligned and unmapped");
      axi_write(16'h000c, 32'h1, response, 4'h3);
      if (response !== 2'(SLVERR)) fail($sformatf("unmapped write with wstrb 3: %s", response_name(response)));
      read_expect(16'h6002, SLVERR, data, "misaligned and unmapped");

      // strobes, alignment and broadcast reads
      for (int s = 0; s < 15; s++) begin
        axi_write(part_address(2, THRESH), 32'h0000_0abc, response, 4'(s));
        if (response !== 2'(SLVERR)) fail($sformatf("THRESH write with wstrb %h: %s", s, response_name(response)));
      end
      axi_write(part_address(2, THRESH) + 1, 32'h0000_0abc, response);
      if (response !== 2'(SLVERR)) fail($sformatf("unaligned write: %s", response_name(response)));
      axi_write(part_address(2, THRESH) + 2, 32'h0000_0abc, response);
      if (response !== 2'(SLVERR)) fail($sformatf("unaligned write: %s", response_name(response)));
      read_check(part_address(1, THRESH), 107, "after writes answered SLVERR");
      read_check(part_address(2, THRESH), 114, "after writes answered SLVERR");
      for (int a = 1; a < 4; a++) begin
        axi_read(part_address(3, THRESH) + a, data, response);
        if (response !== 2'(SLVERR) || data !== 0) fail($sformatf("unaligned read: %s, data %08h", response_name(response), data));
      end
      axi_read(16'h0005, data, response);
      if (response !== 2'(SLVERR) || data !== 0) fail($sformatf("unaligned top read: %s, data %08h", response_name(response), data));
      read_expect(BROADCAST + THRESH, SLVERR, data, "broadcast read");
      read_expect(BROADCAST + TEMPLATE + 8, SLVERR, data, "broadcast template read");

      // broadcast write reaches every partition
      write_expect(BROADCAST + THRESH, 32'h0000_0055, OKAY, "broadcast THRESH");
      for (int p = 0; p < 4; p++) read_check(part_address(p, THRESH), 32'h55, "after a broadcast");
      write_expect(BROADCAST + THRESH, 32'd64, OKAY, "broadcast THRESH");
      write_expect(BROADCAST + BLSHIFT, 32'd4, OKAY, "broadcast BLSHIFT");

      // template storage, every partition and lane with its own values
      foreach (words[i])
        for (int p = 0; p < 4; p++)
          for (int side = 0; side < 2; side++) begin
            value = (words[i] * 97 + p * 4099 + side * 257 + 17) & 'hffff;
            axi_write(template_address(p, side, words[i]), {16'hab00 | 16'(i), 16'(value)}, response);
            if (response !== 2'(OKAY)) fail($sformatf("template write: %s", response_name(response)));
            template_mirror[p][side][words[i]] = value;
          end
      foreach (words[i])
        for (int p = 0; p < 4; p++)
          for (int side = 0; side < 2; side++)
            read_check(template_address(p, side, words[i]), 32'(template_mirror[p][side][words[i]]), "template word");

      // template access of a running lane, and a broadcast that one partition refuses
      write_expect(template_address(2, 0, 5), 32'h0a5a, OKAY);
      write_expect(template_address(2, 1, 5), 32'h0b5b, OKAY);
      write_expect(part_address(2, CTRL), 32'h1, OKAY);
      read_expect(template_address(2, 0, 5), SLVERR, data, "template read with the lane running");
      write_expect(template_address(2, 0, 5), 32'h1111, SLVERR, "template write with the lane running");
      write_expect(template_address(2, 1, 5), 32'h2121, OKAY, "template write with the other lane running");
      read_check(template_address(2, 1, 5), 32'h2121, "lane 1 template with lane 0 running");
      write_expect(template_address(-1, 0, 192), 32'h2222, SLVERR, "broadcast template with one lane running");
      write_expect(part_address(2, CTRL), 32'h0, OKAY);
      for (int p = 0; p < 4; p++) read_check(template_address(p, 0, 192), p == 2 ? 32'(template_mirror[2][0][192]) : 32'h2222,
                                             "after a broadcast refused by partition 2");
      for (int p = 0; p < 4; p++) if (p != 2) template_mirror[p][0][192] = 'h2222;
      read_check(template_address(2, 0, 5), 32'h0a5a, "after a refused write");

      // write first in the same cycle
      begin
        logic got_b, got_r;
        ctl_drive_point();
        axi_busy = 1;
        axi_awaddr = part_address(0, THRESH);
        axi_wdata = 32'h0000_0321;
        axi_wstrb = 4'hf;
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_araddr = part_address(0, THRESH);
        axi_arvalid = 1;
        axi_bready = 1;
        axi_rready = 1;
        got_b = 0;
        got_r = 0;
        b_cycle = 0;
        r_cycle = 0;
        for (int n = 0; n < 400 && !(got_b && got_r); n++) begin
          bit drop_write, drop_read;
          ctl_sample_point();
          drop_write = axi_awvalid && axi_awready === 1'b1;
          drop_read = axi_arvalid && axi_arready === 1'b1;
          if (axi_bvalid === 1'b1 && !got_b) begin
            got_b = 1;
            bresp = axi_bresp;
            b_cycle = cycle;
          end
          if (axi_rvalid === 1'b1 && !got_r) begin
            got_r = 1;
            rresp = axi_rresp;
            rdata = axi_rdata;
            r_cycle = cycle;
          end
          ctl_drive_point();
          if (drop_write) begin
            axi_awvalid = 0;
            axi_wvalid = 0;
          end
          if (drop_read) axi_arvalid = 0;
          if (got_b) axi_bready = 0;
          if (got_r) axi_rready = 0;
        end
        axi_bready = 0;
        axi_rready = 0;
        axi_busy = 0;
        if (!got_b || !got_r) fail("write and read in the same cycle not both answered");
        else begin
          if (bresp !== 2'(OKAY) || rresp !== 2'(OKAY)) fail("write and read in the same cycle not OKAY");
          if (rdata !== 32'h321) fail($sformatf("read beside a write returned %08h, the write was not served first", rdata));
          if (r_cycle < b_cycle) fail("read answered before the write presented in the same cycle");
        end
      end

      // awvalid and wvalid apart, and late ready for the responses
      ctl_drive_point();
      axi_busy = 1;
      axi_awaddr = part_address(3, BLSHIFT);
      axi_awvalid = 1;
      repeat (4) begin
        ctl_sample_point();
        ctl_drive_point();
      end
      axi_wdata = 32'h9;
      axi_wstrb = 4'hf;
      axi_wvalid = 1;
      for (int n = 0; n < 100; n++) begin
        ctl_sample_point();
        if (axi_awready === 1'b1) break;
      end
      ctl_drive_point();
      axi_awvalid = 0;
      axi_wvalid = 0;
      for (int n = 0; n < 200 && axi_bvalid !== 1'b1; n++) ctl_sample_point();
      repeat (3) ctl_sample_point();
      ctl_drive_point();
      axi_bready = 1;
      ctl_sample_point();
      if (axi_bvalid !== 1'b1 || axi_bresp !== 2'(OKAY)) fail("write response not waiting for bready");
      ctl_drive_point();
      axi_bready = 0;
      axi_busy = 0;
      read_check(part_address(3, BLSHIFT), 9, "written with wvalid late");
      axi_read(part_address(3, BLSHIFT), data, response, 5);
      if (response !== 2'(OKAY) || data !== 9) fail("read with a late rready");
      axi_write(part_address(3, BLSHIFT), 32'h4, response, 4'hf, 7);
      axi_write(part_address(0, THRESH), 32'd64, response);

      // CNT_CLR clears the hit counters
      for (int k = 2; k < 64; k++) template_write(-1, 0, k, default_template(0, 0, k));
      send_bcr();
      set_run(8'h55);
      settle();
      for (int p = 0; p < 4; p++) pulse(6 * p, 2, 1500 + 100 * p, channel_shape(0));
      drain();
      for (int p = 0; p < 4; p++) read_check(part_address(p, HITS), 1, "one pulse");
      read_register(BUNCH, data);
      if (int'(data[19:16]) != orbit || data[11:0] > bunch || bunch - data[11:0] > 20)
        fail($sformatf("BUNCH reads orbit %0d bunch %0d, bench orbit %0d bunch %0d", data[19:16], data[11:0], orbit, bunch));
      send_cnt_clr();
      for (int p = 0; p < 4; p++) read_check(part_address(p, HITS), 0, "after CNT_CLR");
      check_counters("registers", lost);

      // test mode with link_clk stopped: core_clk clocks the link side, and a record still leaves
      switch_test_mode(1);
      received_before = records_received;
      settle();
      pulse(12, 2, 1600, channel_shape(12));
      wait_received(received_before + 1, 400, "test mode with link_clk stopped");
      wait_cycles(80);
      if (frame_state != 0) fail("test mode: frame still open 80 cycles after its record");
      switch_test_mode(0);
      link_clock_on = 1;
      check_counters("test mode", lost);
    endtask

  endclass

  fex_tb_runner runner = new();

  // clocks, options and test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    stim_state = 32'h2545_f491 ^ (seed * 32'h0101_0101 + 1);
    link_state = 32'h9e37_79b9 ^ (seed * 32'h0010_0401 + test_name.len() * 977);
    link_offset = 1.37 + 0.731 * ((test_name.len() * 7 + seed * 5) % 13);
    for (int i = 0; i < 24; i++) begin
      channel_model[i] = new();
      pedestal[i] = 180 + 13 * i;
      next_visit[i] = 0;
      for (int j = 0; j < 256; j++) ring[i][j] = 0;
    end
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 256; w++) template_mirror[p][s][w] = -1;
    make_shapes();
    $display("run %s seed %0d: core period %0.3f ns, link period %0.3f ns, link offset %0.3f ns",
             test_name, seed, core_period, link_period, link_offset);
    fork
      forever #(core_period / 2.0) core_clk = core_clock_on ? ~core_clk : 1'b0;
      begin
        #(link_offset);
        forever #(link_period / 2.0) link_clk = link_clock_on ? ~link_clk : 1'b0;
      end
    join_none
    crc_self_check();
    case (test_name)
      "pulses": runner.test_pulses();
      "workload": runner.test_workload();
      "random": runner.test_random();
      "overflow": runner.test_overflow();
      "order": runner.test_order();
      "core_reset": runner.test_core_reset();
      "link_reset": runner.test_link_reset();
      "ctl_reset": runner.test_ctl_reset();
      "resets": runner.test_resets();
      "registers": runner.test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    runner.finish_run();
  end

endmodule
