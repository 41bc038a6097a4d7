module fex_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][63:0] rec_data,
  input  logic [3:0]       rec_empty,
  output logic [3:0]       rec_credit,
  input  logic [3:0]       orbit,
  input  logic [3:0]       late_orbit,
  input  logic [11:0]      late_bunch,
  input  logic             counter_clear,
  input  logic             out_full,
  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic [31:0]      drops
);

  logic [3:0]       head_valid;
  logic [3:0][15:0] stamp;
  logic [3:0][55:0] popped;
  logic [3:0]       taken;
  logic [3:0]       port_empty;
  logic [3:0]       pop;
  logic [3:0]       stale;
  logic [3:0]       ready;
  logic [3:0]       due;
  logic [3:0]       win;
  logic [3:0][3:0]  ahead;
  logic [3:0][3:0]  clear_of;
  logic [3:0][55:0] offered;
  logic [55:0]      winner;
  logic [2:0]       dropped;
  logic [32:0]      drops_sum;

  // a goes no later than b: stamps compared modulo 16 orbits, equal stamps count as in order
  function automatic logic not_after(
    input logic [3:0]  orbit_a,
    input logic [11:0] bunch_a,
    input logic [3:0]  orbit_b,
    input logic [11:0] bunch_b
  );
    logic [3:0] gap;
    gap = orbit_b - orbit_a;
    if (gap == 4'd0) begin
      return bunch_a <= bunch_b;
    end
    return ~gap[3];
  endfunction

  // input queues
  for (genvar p = 0; p < 4; p++) begin : g_port
    fex_merge_queue #(
      .PORT (p)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .rec_valid  (rec_valid[p]),
      .rec_data   (rec_data[p]),
      .rec_empty  (rec_empty[p]),
      .rec_credit (rec_credit[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_stamp (stamp[p]),
      .port_empty (port_empty[p]),
      .popped     (popped[p])
    );
  end

  // per-head status
  for (genvar p = 0; p < 4; p++) begin : g_status
    assign stale[p] = head_valid[p] & ((orbit - stamp[p][15:12]) >= 4'd8);
    assign ready[p] = head_valid[p] & ~stale[p];
    assign due[p] = not_after(stamp[p][15:12], stamp[p][11:0], late_orbit, late_bunch);
  end

  // pairwise order, ties to the lower port
  for (genvar p = 0; p < 4; p++) begin : g_row
    for (genvar q = 0; q < 4; q++) begin : g_column
      if (p < q) begin : g_upper
        assign ahead[p][q] = not_after(stamp[p][15:12], stamp[p][11:0], stamp[q][15:12], stamp[q][11:0]);
        assign clear_of[p][q] = ready[q] ? ahead[p][q] : port_empty[q];
      end else if (p > q) begin : g_lower
        assign ahead[p][q] = ~ahead[q][p];
        assign clear_of[p][q] = ready[q] ? ahead[p][q] : port_empty[q];
      end else begin : g_diagonal
        assign ahead[p][q] = 1'b0;
        assign clear_of[p][q] = 1'b1;
      end
    end
  end

  // a head goes when every other port has a later head or is empty; an empty port holds back heads not yet due
  for (genvar p = 0; p < 4; p++) begin : g_win
    assign win[p] = ready[p] & ~out_full & (&clear_of[p]) & (~|port_empty | due[p]);
    assign offered[p] = popped[p] & {56{taken[p]}};
  end

  assign pop = win | stale;

  // record data follows the decision by a cycle
  assign winner = offered[0] | offered[1] | offered[2] | offered[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      taken <= win;
      out_valid <= |taken;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {winner, 8'h00};
  end

  // Drops are counted a cycle after the stale heads leave, and a clear wins over the count. A sum
  // past all ones leaves the counter at all ones.
  assign drops_sum = {1'b0, drops} + 33'(dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 3'd0;
      drops <= 32'd0;
    end else begin
      dropped <= 3'(stale[0]) + 3'(stale[1]) + 3'(stale[2]) + 3'(stale[3]);
      if (counter_clear) begin
        drops <= 32'd0;
      end else if (drops_sum[32]) begin
        drops <= 32'hFFFF_FFFF;
      end else begin
        drops <= drops_sum[31:0];
      end
    end
  end

endmodule
