// Control and status registers on core_clk. A host request arrives from the AHB side as a held request level, is
// served here in a few cycles, or through the context ports when it names a memory, and is answered with a held
// acknowledge. Context writes collect their leading words in one staging register and go to the memory with the
// last word.
module bgd_csr (
  input  logic         clk,
  input  logic         rst,

  // Host request, hclk signals
  input  logic         req,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,

  // Configuration
  output logic         cfg_enable,
  output logic [15:0]  cfg_timeout,
  output logic [7:0]   cfg_late_limit,
  output logic         cfg_base_write,
  output logic [15:0]  cfg_base,
  output logic [511:0] flow_valid,

  // Status
  input  logic [15:0]  st_expected,
  input  logic [15:0]  st_oldest,
  input  logic [9:0]   st_held,

  // Counter increments
  input  logic         inc_released,
  input  logic [15:0]  inc_lost,
  input  logic [2:0]   inc_late,
  input  logic [2:0]   inc_duplicate,
  input  logic [2:0]   inc_malformed,
  input  logic [2:0]   inc_aborted,
  input  logic         inc_invalid,

  // Dynamic context
  output logic         dyn_req,
  output logic         dyn_we,
  output logic [8:0]   dyn_flow,
  output logic [63:0]  dyn_wdata,
  input  logic         dyn_ack,
  input  logic [63:0]  dyn_rdata,

  // Static chain
  output logic         sta_req,
  output logic         sta_we,
  output logic [8:0]   sta_flow,
  output logic [127:0] sta_wdata,
  input  logic         sta_ack,
  input  logic [127:0] sta_rdata
);

  typedef enum logic [2:0] {
    HOST_IDLE    = 3'd0,
    HOST_DECODE  = 3'd1,
    HOST_DYNAMIC = 3'd2,
    HOST_STATIC  = 3'd3,
    HOST_ACK     = 3'd4
  } host_state_t;

  host_state_t  state;
  logic         req_sync;
  logic         request_dropped;
  logic         request_armed;
  logic         access_write;
  logic [15:2]  access_addr;
  logic [31:0]  access_wdata;
  logic [95:0]  staging;
  logic [31:0]  register_rdata;
  logic         is_dynamic;
  logic         is_static;
  logic         is_flow_valid;

  logic [31:0]  count_released;
  logic [31:0]  count_lost;
  logic [31:0]  count_late;
  logic [31:0]  count_duplicate;
  logic [31:0]  count_malformed;
  logic [31:0]  count_aborted;
  logic [31:0]  count_invalid;

  bgd_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Region decode of the held address
  assign is_dynamic = (access_addr[15:12] == 4'h2);
  assign is_static = (access_addr[15:13] == 3'b010);
  assign is_flow_valid = (access_addr[15:6] == 10'h004);

  // Host access sequence
  // The AHB side may power up with its request high and a random address while hclk is still stopped. A request
  // is therefore served only once it has been seen low after this block's own reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HOST_IDLE;
      ack <= 1'b0;
      dyn_req <= 1'b0;
      sta_req <= 1'b0;
      request_dropped <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      if (!req_sync)
        request_armed <= 1'b1;

      case (state)
        HOST_IDLE: begin
          ack <= 1'b0;
          request_dropped <= 1'b0;
          if (req_sync && request_armed && !ack)
            state <= HOST_DECODE;
        end

        HOST_DECODE: begin
          if (is_dynamic && (!access_write || access_addr[2])) begin
            state <= HOST_DYNAMIC;
            dyn_req <= 1'b1;
          end else if (is_static && (!access_write || access_addr[3:2] == 2'd3)) begin
            state <= HOST_STATIC;
            sta_req <= 1'b1;
          end else begin
            state <= HOST_ACK;
            ack <= 1'b1;
          end
        end

        HOST_DYNAMIC: begin
          if (dyn_ack) begin
            dyn_req <= 1'b0;
            if (request_dropped || !req_sync) begin
              state <= HOST_IDLE;
            end else begin
              state <= HOST_ACK;
              ack <= 1'b1;
            end
          end
        end

        HOST_STATIC: begin
          if (sta_ack) begin
            sta_req <= 1'b0;
            if (request_dropped || !req_sync) begin
              state <= HOST_IDLE;
            end else begin
              state <= HOST_ACK;
              ack <= 1'b1;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            state <= HOST_IDLE;
            ack <= 1'b0;
          end
        end
      endcase

      // An AHB reset can drop the request while a context access is still in the core. That access completes without
      // an acknowledge, so that it cannot answer the next request.
      if ((state == HOST_DYNAMIC || state == HOST_STATIC) && !req_sync)
        request_dropped <= 1'b1;
    end
  end

  // Request fields, steady while req is high
  always_ff @(posedge clk) begin
    if (state == HOST_IDLE) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Context ports
  assign dyn_we = access_write;
  assign dyn_flow = access_addr[11:3];
  assign dyn_wdata = {access_wdata, staging[31:0]};
  assign sta_we = access_write;
  assign sta_flow = access_addr[12:4];
  assign sta_wdata = {access_wdata, staging};

  // Register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_timeout <= 16'h0400;
      cfg_late_limit <= 8'd16;
      cfg_base <= 16'd0;
      cfg_base_write <= 1'b0;
      flow_valid <= '0;
    end else begin
      cfg_base_write <= 1'b0;
      if (state == HOST_DECODE && access_write) begin
        if (access_addr == 14'h0000)
          cfg_enable <= access_wdata[0];
        if (access_addr == 14'h0001 && !cfg_enable) begin
          cfg_base <= access_wdata[15:0];
          cfg_base_write <= 1'b1;
        end
        if (access_addr == 14'h0002) begin
          cfg_timeout <= access_wdata[15:0];
          cfg_late_limit <= access_wdata[23:16];
        end
        // Each word is written through a constant select. A variable part-select as the target is written out by
        // Yosys as a select with a negative base, which Verilator evaluates wrongly in netlist simulation.
        for (int word = 0; word < 16; word++) begin
          if (is_flow_valid && access_addr[5:2] == 4'(word))
            flow_valid[32 * word +: 32] <= access_wdata;
        end
      end
    end
  end

  // Staging of leading context words
  always_ff @(posedge clk) begin
    if (state == HOST_DECODE && access_write) begin
      if (is_dynamic && !access_addr[2])
        staging[31:0] <= access_wdata;
      for (int word = 0; word < 3; word++) begin
        if (is_static && access_addr[3:2] == 2'(word))
          staging[32 * word +: 32] <= access_wdata;
      end
    end
  end

  // Register read
  always_comb begin
    register_rdata = 32'd0;
    if (is_flow_valid) begin
      register_rdata = flow_valid[32 * access_addr[5:2] +: 32];
    end else begin
      case (access_addr[7:2])
        6'h00: register_rdata = {31'd0, cfg_enable};
        6'h01: register_rdata = {16'd0, st_expected};
        6'h02: register_rdata = {8'd0, cfg_late_limit, cfg_timeout};
        6'h03: register_rdata = {st_oldest, 6'd0, st_held};
        6'h08: register_rdata = count_released;
        6'h09: register_rdata = count_lost;
        6'h0A: register_rdata = count_late;
        6'h0B: register_rdata = count_duplicate;
        6'h0C: register_rdata = count_malformed;
        6'h0D: register_rdata = count_aborted;
        6'h0E: register_rdata = count_invalid;
        default: register_rdata = 32'd0;
      endcase
    end
  end

  // Read data, steady while ack is high
  always_ff @(posedge clk) begin
    if (state == HOST_DECODE)
      ack_rdata <= register_rdata;
    if (state == HOST_DYNAMIC && dyn_ack)
      ack_rdata <= dyn_rdata[32 * access_addr[2] +: 32];
    if (state == HOST_STATIC && sta_ack)
      ack_rdata <= sta_rdata[32 * access_addr[3:2] +: 32];
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_released <= '0;
      count_lost <= '0;
      count_late <= '0;
      count_duplicate <= '0;
      count_malformed <= '0;
      count_aborted <= '0;
      count_invalid <= '0;
    end else begin
      count_released <= count_released + 32'(inc_released);
      count_lost <= count_lost + 32'(inc_lost);
      count_late <= count_late + 32'(inc_late);
      count_duplicate <= count_duplicate + 32'(inc_duplicate);
      count_malformed <= count_malformed + 32'(inc_malformed);
      count_aborted <= count_aborted + 32'(inc_aborted);
      count_invalid <= count_invalid + 32'(inc_invalid);
    end
  end

endmodule
