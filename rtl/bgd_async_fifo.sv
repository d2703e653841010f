// Carrier FIFO from bb_clk to core_clk. The pointers count modulo 2*DEPTH and cross as Gray codes taken from the
// middle of the reflected sequence, so every step, the wrap included, changes one bit for any DEPTH. A reset on
// either side starts a four-phase flush: the write side raises flush_request and closes the port, the read side
// empties itself and acknowledges, and only then is the write pointer cleared and the port reopened.
module bgd_async_fifo #(
  parameter int WIDTH = 95,
  parameter int DEPTH = 8
) (
  // bb_clk side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_core_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_open,

  // core_clk side
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_flush
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [COUNT_BITS-1:0] OFFSET = COUNT_BITS'((1 << (COUNT_BITS - 1)) - DEPTH);
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(2 * DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] HALF = COUNT_BITS'(DEPTH);

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] count);
    logic [COUNT_BITS-1:0] code;
    code = count + OFFSET;
    return code ^ (code >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] code;
    code[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--)
      code[i] = code[i+1] ^ gray[i];
    return code - OFFSET;
  endfunction

  function automatic logic [COUNT_BITS-1:0] increment(input logic [COUNT_BITS-1:0] count);
    return (count == LAST) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] to_index(input logic [COUNT_BITS-1:0] count);
    return INDEX_BITS'((count >= HALF) ? count - HALF : count);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  typedef enum logic [1:0] {
    PORT_FLUSH = 2'd0,
    PORT_WAIT  = 2'd1,
    PORT_OPEN  = 2'd2
  } port_state_t;

  port_state_t            port_state;
  port_state_t            port_state_next;
  logic                   flush_request;
  logic                   flush_ack;
  logic                   wr_flush_ack;
  logic                   wr_in_reset;
  logic                   wr_push;
  logic                   wr_ready_reg;
  logic [COUNT_BITS-1:0]  wr_count;
  logic [COUNT_BITS-1:0]  wr_count_next;
  logic [COUNT_BITS-1:0]  wr_gray;
  logic [COUNT_BITS-1:0]  wr_rd_gray;
  logic [COUNT_BITS-1:0]  wr_rd_count;
  logic [COUNT_BITS-1:0]  wr_full_count;

  logic                   rd_flush_request;
  logic                   rd_request_seen;
  logic                   rd_flushing;
  logic                   rd_load;
  logic [COUNT_BITS-1:0]  rd_count;
  logic [COUNT_BITS-1:0]  rd_count_next;
  logic [COUNT_BITS-1:0]  rd_gray;
  logic [COUNT_BITS-1:0]  rd_wr_gray;
  logic                   rd_word_valid;
  logic [WIDTH-1:0]       rd_word;

  // Write side
  assign wr_in_reset = wr_rst | wr_core_rst;
  assign wr_ready = wr_ready_reg & ~wr_in_reset;
  assign wr_open = (port_state == PORT_OPEN) & ~wr_in_reset;
  assign wr_push = wr_valid & wr_ready;

  bgd_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk (wr_clk),
    .d   (flush_ack),
    .q   (wr_flush_ack)
  );

  bgd_sync #(.WIDTH(COUNT_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_rd_gray)
  );

  always_comb begin
    port_state_next = port_state;
    case (port_state)
      PORT_OPEN: begin
        if (wr_in_reset)
          port_state_next = PORT_FLUSH;
      end
      PORT_FLUSH: begin
        if (wr_flush_ack && !wr_in_reset && wr_count == '0)
          port_state_next = PORT_WAIT;
      end
      default: begin
        if (wr_in_reset)
          port_state_next = PORT_FLUSH;
        else if (!wr_flush_ack)
          port_state_next = PORT_OPEN;
      end
    endcase
  end

  // flush_request has its own flop because it crosses, and a decode of the state could glitch
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      port_state <= PORT_FLUSH;
      flush_request <= 1'b1;
    end else begin
      port_state <= port_state_next;
      flush_request <= (port_state_next == PORT_FLUSH);
    end
  end

  // The write pointer is cleared only once the read side acknowledges, because until then the read side may still
  // be decoding it and a multi-bit jump would look like new words.
  always_comb begin
    if (port_state == PORT_FLUSH && wr_flush_ack)
      wr_count_next = '0;
    else if (wr_push)
      wr_count_next = increment(wr_count);
    else
      wr_count_next = wr_count;
  end

  assign wr_rd_count = from_gray(wr_rd_gray);
  assign wr_full_count = (wr_rd_count >= HALF) ? wr_rd_count - HALF : wr_rd_count + HALF;

  // The pointer is cleared directly only while both sides are in reset, since the read side is then flushing too
  always_ff @(posedge wr_clk) begin
    if (wr_rst && wr_core_rst) begin
      wr_count <= '0;
      wr_gray <= to_gray('0);
    end else begin
      wr_count <= wr_count_next;
      wr_gray <= to_gray(wr_count_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst)
      wr_ready_reg <= 1'b0;
    else
      wr_ready_reg <= (port_state_next == PORT_OPEN) && (wr_count_next != wr_full_count);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      memory[to_index(wr_count)] <= wr_data;
  end

  // Read side
  bgd_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk (rd_clk),
    .d   (flush_request),
    .q   (rd_flush_request)
  );

  bgd_sync #(.WIDTH(COUNT_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_wr_gray)
  );

  assign rd_flushing = rd_flush_request | rd_rst;
  assign rd_load = (rd_wr_gray != rd_gray) && (!rd_word_valid || rd_ready);

  always_comb begin
    if (rd_flushing)
      rd_count_next = '0;
    else if (rd_load)
      rd_count_next = increment(rd_count);
    else
      rd_count_next = rd_count;
  end

  always_ff @(posedge rd_clk) begin
    rd_count <= rd_count_next;
    rd_gray <= to_gray(rd_count_next);
  end

  // The acknowledge is held high while the core is in reset. The write side then finishes its flush, drops the
  // request and waits in PORT_WAIT for the acknowledge to fall, which only the running core logic can do, so the
  // port cannot reopen before the core has left reset.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      flush_ack <= 1'b1;
      rd_request_seen <= 1'b1;
      rd_flush <= 1'b0;
    end else begin
      flush_ack <= rd_flush_request;
      rd_request_seen <= rd_flush_request;
      rd_flush <= rd_flush_request & ~rd_request_seen;
    end
  end

  // Output register
  always_ff @(posedge rd_clk) begin
    if (rd_flushing)
      rd_word_valid <= 1'b0;
    else if (rd_load)
      rd_word_valid <= 1'b1;
    else if (rd_ready)
      rd_word_valid <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load)
      rd_word <= memory[to_index(rd_count)];
  end

  assign rd_valid = rd_word_valid;
  assign rd_data = rd_word;

endmodule
