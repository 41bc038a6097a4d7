module fex_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_take,
  input  logic        flush,
  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready
);

  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam logic [7:0] TRAILER_MARK = 8'hFC;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [4:0] MAX_RECORDS = 5'd16;
  localparam logic [4:0] LAST_IDLE = 5'd31;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    FIRST,
    SECOND,
    GAP,
    TRAILER
  } state_t;

  state_t      state;
  logic        advance;
  logic        open_frame;
  logic        close;
  logic        start_record;
  logic        flush_seen;
  logic        in_frame;
  logic [31:0] second_word;
  logic [4:0]  count;
  logic [4:0]  idle;
  logic [11:0] sequence_number;
  logic [15:0] crc;
  logic [31:0] header;
  logic [31:0] next_header;
  logic [31:0] trailer;

  // CRC-16, 32 bits a cycle, most significant bit first
  function automatic logic [15:0] crc_word(input logic [15:0] start, input logic [31:0] word);
    logic [15:0] result;
    result = start;
    for (int i = 31; i >= 0; i--) begin
      if (result[15] ^ word[i]) begin
        result = (result << 1) ^ CRC_POLY;
      end else begin
        result = result << 1;
      end
    end
    return result;
  endfunction

  assign header = {SYNC, 4'h0, sequence_number};
  assign next_header = {SYNC, 4'h0, sequence_number + 12'd1};
  assign trailer = {TRAILER_MARK, 3'b000, count, crc};

  // the output register takes a new word when it is empty or its word is taken
  assign advance = !link_valid || link_ready;

  // after a header or a complete record, or while waiting inside a frame
  assign open_frame = (state != IDLE) && (state != FIRST) && (state != TRAILER);
  assign close = flush || flush_seen || (count == MAX_RECORDS) || (!rec_valid && (state == GAP) && (idle == LAST_IDLE));
  assign start_record = advance && open_frame && !close && rec_valid;
  assign rec_take = start_record;

  // A flush seen while a frame is open is kept until that frame's trailer is loaded, since the
  // flush exchange can end while the link stalls, before a word can advance.
  assign in_frame = (state != IDLE) && (state != TRAILER);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else if (advance && open_frame && close) begin
      flush_seen <= 1'b0;
    end else if (flush && in_frame) begin
      flush_seen <= 1'b1;
    end
  end

  // the link reset is taken at the clock edge, because rec_take feeds the FIFO's read side,
  // which keeps running through that reset and must never see rec_take change in mid-cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      link_valid <= 1'b0;
      link_data <= 32'd0;
      second_word <= 32'd0;
      count <= 5'd0;
      idle <= 5'd0;
      sequence_number <= 12'd0;
      crc <= CRC_INIT;
    end else if (advance) begin
      case (state)
        IDLE: begin
          if (rec_valid && !flush) begin
            state <= HEADER;
            link_valid <= 1'b1;
            link_data <= header;
            crc <= crc_word(CRC_INIT, header);
            count <= 5'd0;
          end
        end
        FIRST: begin
          state <= SECOND;
          link_data <= second_word;
          crc <= crc_word(crc, second_word);
        end
        TRAILER: begin
          // the trailer is taken: the next frame's header follows at once when a record waits
          sequence_number <= sequence_number + 12'd1;
          if (rec_valid && !flush) begin
            state <= HEADER;
            link_data <= next_header;
            crc <= crc_word(CRC_INIT, next_header);
            count <= 5'd0;
          end else begin
            state <= IDLE;
            link_valid <= 1'b0;
          end
        end
        default: begin
          if (close) begin
            state <= TRAILER;
            link_valid <= 1'b1;
            link_data <= trailer;
          end else if (rec_valid) begin
            state <= FIRST;
            link_valid <= 1'b1;
            link_data <= rec_data[63:32];
            second_word <= rec_data[31:0];
            crc <= crc_word(crc, rec_data[63:32]);
            count <= count + 5'd1;
            idle <= 5'd0;
          end else begin
            state <= GAP;
            link_valid <= 1'b0;
            if (state == GAP) begin
              idle <= idle + 5'd1;
            end else begin
              idle <= 5'd0;
            end
          end
        end
      endcase
    end
  end

endmodule
