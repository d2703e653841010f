// AHB-Lite subordinate on hclk. Accesses are decoded here and handed to the register block on core_clk by a
// four-phase request and acknowledge, with the request fields and the read data held steady while they cross.
// Bad sizes, unaligned or unmapped addresses, and every access while the core is in reset get a two-cycle ERROR
// without crossing.
module bgd_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ, and both are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core side, core_clk signals
  input  logic        core_rst,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE   = 3'd0,
    BUS_DATA   = 3'd1,
    BUS_CROSS  = 3'd2,
    BUS_ERROR  = 3'd3,
    BUS_ERROR2 = 3'd4
  } bus_state_t;

  bus_state_t state;
  logic       ack_sync;
  logic       core_in_reset;
  logic       address_phase;
  logic       bus_reset;
  logic       mapped;
  logic       access_ok;

  bgd_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  bgd_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Address decode
  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[15:4] == 12'h000)
      mapped = 1'b1;
    else if (ahb_haddr[15:5] == 11'h001 && ahb_haddr[4:2] != 3'd7)
      mapped = 1'b1;
    else if (ahb_haddr[15:6] == 10'h004)
      mapped = 1'b1;
    else if (ahb_haddr[15:12] == 4'h2)
      mapped = 1'b1;
    else if (ahb_haddr[15:13] == 3'b010)
      mapped = 1'b1;
  end

  // A new address phase can be taken whenever hreadyout is high
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] &&
                         (state == BUS_IDLE || state == BUS_ERROR2);
  assign access_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && mapped && !core_in_reset;

  assign bus_reset = rst;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      state <= BUS_IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        BUS_DATA: begin
          if (core_in_reset) begin
            state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= BUS_CROSS;
          end
        end

        // The request rises one edge after the write data is taken. An hresetn that falls at the capturing edge
        // is then seen by every register at the next one, and the request never rises.
        BUS_CROSS: begin
          if (!req) begin
            if (core_in_reset) begin
              state <= BUS_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              req <= 1'b1;
            end
          end else if (ack_sync) begin
            state <= BUS_IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (core_in_reset) begin
            state <= BUS_ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        BUS_ERROR: begin
          state <= BUS_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (access_ok) begin
              state <= BUS_DATA;
            end else begin
              state <= BUS_ERROR;
              ahb_hresp <= 1'b1;
            end
          end else begin
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, held while req is high. hwdata is valid from the first data-phase cycle on.
  always_ff @(posedge clk) begin
    if (address_phase) begin
      req_write <= ahb_hwrite;
      req_addr <= ahb_haddr[15:2];
    end
    if (state == BUS_DATA)
      req_wdata <= ahb_hwdata;
  end

  // Read data from the core, steady while ack is high
  always_ff @(posedge clk) begin
    if (state == BUS_CROSS && ack_sync)
      ahb_hrdata <= ack_rdata;
  end

endmodule
