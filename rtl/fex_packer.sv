module fex_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in0_valid,
  input  logic [55:0] in0_rec,
  input  logic        in1_valid,
  input  logic [55:0] in1_rec,
  input  logic        full,
  output logic        wr_en,
  output logic [55:0] wr_rec,
  output logic [31:0] hits,
  output logic [31:0] drops,
  output logic        busy
);

  // four entries cover the worst burst: both lanes hit in three cycles running
  localparam int DEPTH = 4;

  logic [1:0]             head;
  logic [2:0]             count;
  logic [1:0]             slot0;
  logic [1:0]             slot1;
  logic                   pop;
  logic                   drop;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       take0;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][55:0] entry;

  assign slot0 = head + count[1:0];
  assign slot1 = slot0 + {1'b0, in0_valid};
  assign pop = (count != 3'd0);
  assign wr_en = pop && !full;
  assign drop = pop && full;
  assign wr_rec = entry[head];
  assign busy = pop;

  // queue entries, lane 0 ahead of lane 1
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign take0[i] = in0_valid && (slot0 == 2'(i));
    assign load[i] = take0[i] || (in1_valid && (slot1 == 2'(i)));

    fex_clkgate u_gate (
      .clk     (clk),
      .en      (load[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= take0[i] ? in0_rec : in1_rec;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + {2'b00, in0_valid} + {2'b00, in1_valid} - {2'b00, pop};
    end
  end

  // counters, a clear wins over a count and drops stops at all ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= 32'd0;
      drops <= 32'd0;
    end else if (clear) begin
      hits <= 32'd0;
      drops <= 32'd0;
    end else begin
      hits <= hits + {31'd0, wr_en};
      drops <= drops + {31'd0, drop && !(&drops)};
    end
  end

  // judged only out of reset, since the state before the first reset is arbitrary
  always_ff @(posedge clk) begin
    if (rst_n) begin
      overflow: assert (count + {2'b00, in0_valid} + {2'b00, in1_valid} - {2'b00, pop} <= 3'(DEPTH));
    end
  end

endmodule
