// Hawaiite-BGD bonded-group demapper
module hawaiite_bgd #(
  parameter int INGRESS_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         bb_clk,
  input  logic         bb_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         car0_valid,
  output logic         car0_ready,
  input  logic [63:0]  car0_data,
  input  logic         car0_sof,
  input  logic         car0_eof,
  input  logic [2:0]   car0_mty,
  input  logic [15:0]  car0_seq,
  input  logic [8:0]   car0_flow,

  input  logic         car1_valid,
  output logic         car1_ready,
  input  logic [63:0]  car1_data,
  input  logic         car1_sof,
  input  logic         car1_eof,
  input  logic [2:0]   car1_mty,
  input  logic [15:0]  car1_seq,
  input  logic [8:0]   car1_flow,

  input  logic         car2_valid,
  output logic         car2_ready,
  input  logic [63:0]  car2_data,
  input  logic         car2_sof,
  input  logic         car2_eof,
  input  logic [2:0]   car2_mty,
  input  logic [15:0]  car2_seq,
  input  logic [8:0]   car2_flow,

  input  logic         car3_valid,
  output logic         car3_ready,
  input  logic [63:0]  car3_data,
  input  logic         car3_sof,
  input  logic         car3_eof,
  input  logic [2:0]   car3_mty,
  input  logic [15:0]  car3_seq,
  input  logic [8:0]   car3_flow,

  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [24:0]  eg_tuser,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_clk,
  // Scan insertion connects the chains after placement, so the RTL reads neither input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_test_mode,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // Clocks
  logic core_clock;
  logic bb_clock;
  logic host_clock;

  bgd_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (scan_test_mode),
    .clk_out   (core_clock)
  );

  bgd_clock_mux u_bb_clock_mux (
    .clk_func  (bb_clk),
    .clk_scan  (scan_clk),
    .test_mode (scan_test_mode),
    .clk_out   (bb_clock)
  );

  bgd_clock_mux u_host_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (scan_test_mode),
    .clk_out   (host_clock)
  );

  // Resets. The core enters reset 18 edges after core_rst_n falls, long after the bb side has seen the same
  // edge through its own two stages and closed the carrier ports.
  logic core_rst;
  logic bb_rst;
  logic bb_core_rst;
  logic host_rst;

  bgd_reset_sync #(.STAGES(18)) u_core_reset (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  bgd_reset_sync #(.STAGES(2)) u_bb_reset (
    .clk         (bb_clock),
    .rst_n_async (bb_rst_n),
    .rst         (bb_rst)
  );

  bgd_reset_sync #(.STAGES(2)) u_bb_core_reset (
    .clk         (bb_clock),
    .rst_n_async (core_rst_n),
    .rst         (bb_core_rst)
  );

  // The AHB manager releases hresetn on an hclk edge, so the subordinate takes it as a synchronous reset and
  // can serve an address phase in the first cycle after the release.
  assign host_rst = ~hresetn;

  // Handshakes at the ports
  // A port flag is set by its reset port at once, through an asynchronous set, and cleared by the interface's
  // clock. It holds the handshake outputs idle from the instant the port falls, before any clock has run.
  // Only the egress and AHB outputs and eg_tready use the flags. The carrier ports have none, because the FIFO
  // write side must decide every beat on bb_clk edges alone: a ready closed between edges would refuse a beat
  // that the write side still takes.
  logic egress_closed;
  logic host_closed;
  logic egress_valid;
  logic egress_ready;
  logic host_readyout;
  logic host_resp;

  bgd_port_flag #(.STAGES(2)) u_egress_flag (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .closed      (egress_closed)
  );

  bgd_port_flag #(.STAGES(1)) u_host_flag (
    .clk         (host_clock),
    .rst_n_async (hresetn),
    .closed      (host_closed)
  );

  assign eg_tvalid    = egress_valid & ~egress_closed;
  assign egress_ready = eg_tready & ~egress_closed;

  assign ahb_hreadyout = host_readyout | host_closed;
  assign ahb_hresp     = host_resp & ~host_closed;

  // Carrier ports as arrays
  logic [3:0]        carrier_valid;
  logic [3:0]        carrier_ready;
  logic [3:0][63:0]  carrier_data;
  logic [3:0]        carrier_sof;
  logic [3:0]        carrier_eof;
  logic [3:0][2:0]   carrier_mty;
  logic [3:0][15:0]  carrier_seq;
  logic [3:0][8:0]   carrier_flow;

  assign carrier_valid = {car3_valid, car2_valid, car1_valid, car0_valid};
  assign carrier_data  = {car3_data, car2_data, car1_data, car0_data};
  assign carrier_sof   = {car3_sof, car2_sof, car1_sof, car0_sof};
  assign carrier_eof   = {car3_eof, car2_eof, car1_eof, car0_eof};
  assign carrier_mty   = {car3_mty, car2_mty, car1_mty, car0_mty};
  assign carrier_seq   = {car3_seq, car2_seq, car1_seq, car0_seq};
  assign carrier_flow  = {car3_flow, car2_flow, car1_flow, car0_flow};

  assign car0_ready = carrier_ready[0];
  assign car1_ready = carrier_ready[1];
  assign car2_ready = carrier_ready[2];
  assign car3_ready = carrier_ready[3];

  // Carrier slices and packers
  logic [3:0]        fifo_valid;
  logic [3:0]        fifo_ready;
  logic [3:0][94:0]  fifo_data;
  logic [3:0]        fifo_flush;

  logic [3:0]        check_req;
  logic [3:0][15:0]  frag_seq;
  logic [3:0]        check_accept;
  logic [3:0]        check_late;
  logic [3:0]        check_duplicate;
  logic [3:0]        open_hold;
  logic [3:0]        open_drop;

  logic [3:0]        line_req;
  logic [3:0][2:0]   line_bank;
  logic [3:0][7:0]   line_row;
  logic [3:0][127:0] line_data;
  logic [3:0]        line_grant;

  logic [3:0]        desc_hold;
  logic [3:0]        desc_req;
  logic [3:0][15:0]  desc_seq;
  logic [3:0][31:0]  desc_data;
  logic [3:0]        desc_grant;

  logic [3:0]        drop_late;
  logic [3:0]        drop_duplicate;
  logic [3:0]        drop_malformed;
  logic [3:0]        drop_aborted;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    logic        rx_valid;
    logic        write_ready;
    logic [94:0] rx_data;
    logic        port_open;

    bgd_carrier_rx u_rx (
      .clk        (bb_clock),
      .rst        (bb_rst),
      .car_valid  (carrier_valid[carrier]),
      .car_ready  (carrier_ready[carrier]),
      .car_data   (carrier_data[carrier]),
      .car_sof    (carrier_sof[carrier]),
      .car_eof    (carrier_eof[carrier]),
      .car_mty    (carrier_mty[carrier]),
      .car_seq    (carrier_seq[carrier]),
      .car_flow   (carrier_flow[carrier]),
      .fifo_valid (rx_valid),
      .fifo_ready (write_ready),
      .fifo_data  (rx_data),
      .fifo_open  (port_open)
    );

    bgd_async_fifo #(
      .WIDTH (95),
      .DEPTH (INGRESS_FIFO_DEPTH)
    ) u_fifo (
      .wr_clk      (bb_clock),
      .wr_rst      (bb_rst),
      .wr_core_rst (bb_core_rst),
      .wr_valid    (rx_valid),
      .wr_ready    (write_ready),
      .wr_data     (rx_data),
      .wr_open     (port_open),
      .rd_clk      (core_clock),
      .rd_rst      (core_rst),
      .rd_valid    (fifo_valid[carrier]),
      .rd_ready    (fifo_ready[carrier]),
      .rd_data     (fifo_data[carrier]),
      .rd_flush    (fifo_flush[carrier])
    );

    bgd_line_packer u_packer (
      .clk             (core_clock),
      .rst             (core_rst),
      .scan_test_mode  (scan_test_mode),
      .fifo_valid      (fifo_valid[carrier]),
      .fifo_ready      (fifo_ready[carrier]),
      .fifo_data       (fifo_data[carrier]),
      .fifo_flush      (fifo_flush[carrier]),
      .check_req       (check_req[carrier]),
      .frag_seq        (frag_seq[carrier]),
      .check_accept    (check_accept[carrier]),
      .check_late      (check_late[carrier]),
      .check_duplicate (check_duplicate[carrier]),
      .open_hold       (open_hold[carrier]),
      .open_drop       (open_drop[carrier]),
      .line_req        (line_req[carrier]),
      .line_bank       (line_bank[carrier]),
      .line_row        (line_row[carrier]),
      .line_data       (line_data[carrier]),
      .line_grant      (line_grant[carrier]),
      .desc_hold       (desc_hold[carrier]),
      .desc_req        (desc_req[carrier]),
      .desc_seq        (desc_seq[carrier]),
      .desc_data       (desc_data[carrier]),
      .desc_grant      (desc_grant[carrier]),
      .drop_late       (drop_late[carrier]),
      .drop_duplicate  (drop_duplicate[carrier]),
      .drop_malformed  (drop_malformed[carrier]),
      .drop_aborted    (drop_aborted[carrier])
    );
  end

  // Fragment banks
  logic              read_valid;
  logic [2:0]        read_bank;
  logic [7:0]        read_row;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  bgd_write_xbar u_xbar (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_test_mode (scan_test_mode),
    .line_req       (line_req),
    .line_bank      (line_bank),
    .line_row       (line_row),
    .line_data      (line_data),
    .line_grant     (line_grant),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bgd_sram_256x128 u_bank (
      .clk            (core_clock),
      .scan_test_mode (scan_test_mode),
      .ce             (bank_ce[bank]),
      .we             (bank_we[bank]),
      .addr           (bank_addr[bank]),
      .wdata          (bank_wdata[bank]),
      .rdata          (bank_rdata[bank])
    );
  end

  // Host registers
  logic         host_req;
  logic         host_write;
  logic [15:2]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;

  bgd_ahb_slave u_ahb (
    .clk           (host_clock),
    .rst           (host_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (host_readyout),
    .ahb_hresp     (host_resp),
    .ahb_hrdata    (ahb_hrdata),
    .core_rst      (core_rst),
    .req           (host_req),
    .req_write     (host_write),
    .req_addr      (host_addr),
    .req_wdata     (host_wdata),
    .ack           (host_ack),
    .ack_rdata     (host_rdata)
  );

  logic         cfg_enable;
  logic [15:0]  cfg_timeout;
  logic [7:0]   cfg_late_limit;
  logic         cfg_base_write;
  logic [15:0]  cfg_base;
  logic [511:0] flow_valid;
  logic [15:0]  st_expected;
  logic [15:0]  st_oldest;
  logic [9:0]   st_held;
  logic         inc_released;
  logic [15:0]  inc_lost;
  logic [2:0]   inc_late;
  logic [2:0]   inc_duplicate;
  logic [2:0]   inc_malformed;
  logic [2:0]   inc_aborted;
  logic         inc_invalid;
  logic         dyn_req;
  logic         dyn_we;
  logic [8:0]   dyn_flow;
  logic [63:0]  dyn_wdata;
  logic         dyn_ack;
  logic [63:0]  dyn_rdata;
  logic         sta_req;
  logic         sta_we;
  logic [8:0]   sta_flow;
  logic [127:0] sta_wdata;
  logic         sta_ack;
  logic [127:0] sta_rdata;

  bgd_csr u_csr (
    .clk            (core_clock),
    .rst            (core_rst),
    .req            (host_req),
    .req_write      (host_write),
    .req_addr       (host_addr),
    .req_wdata      (host_wdata),
    .ack            (host_ack),
    .ack_rdata      (host_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_timeout    (cfg_timeout),
    .cfg_late_limit (cfg_late_limit),
    .cfg_base_write (cfg_base_write),
    .cfg_base       (cfg_base),
    .flow_valid     (flow_valid),
    .st_expected    (st_expected),
    .st_oldest      (st_oldest),
    .st_held        (st_held),
    .inc_released   (inc_released),
    .inc_lost       (inc_lost),
    .inc_late       (inc_late),
    .inc_duplicate  (inc_duplicate),
    .inc_malformed  (inc_malformed),
    .inc_aborted    (inc_aborted),
    .inc_invalid    (inc_invalid),
    .dyn_req        (dyn_req),
    .dyn_we         (dyn_we),
    .dyn_flow       (dyn_flow),
    .dyn_wdata      (dyn_wdata),
    .dyn_ack        (dyn_ack),
    .dyn_rdata      (dyn_rdata),
    .sta_req        (sta_req),
    .sta_we         (sta_we),
    .sta_flow       (sta_flow),
    .sta_wdata      (sta_wdata),
    .sta_ack        (sta_ack),
    .sta_rdata      (sta_rdata)
  );

  // Resequencer and descriptors
  logic [1:0]       descriptor_ce;
  logic [1:0]       descriptor_we;
  logic [1:0][7:0]  descriptor_addr;
  logic [1:0][31:0] descriptor_wdata;
  logic [1:0][31:0] descriptor_rdata;

  logic             rel_valid;
  logic             rel_host;
  logic [8:0]       rel_slot;
  logic [31:0]      rel_desc;
  logic [2:0]       rel_beats;
  logic             credit_ok;
  logic             read_done;

  bgd_resequencer u_resequencer (
    .clk             (core_clock),
    .rst             (core_rst),
    .cfg_enable      (cfg_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_late_limit  (cfg_late_limit),
    .cfg_base_write  (cfg_base_write),
    .cfg_base        (cfg_base),
    .st_expected     (st_expected),
    .st_oldest       (st_oldest),
    .st_held         (st_held),
    .inc_lost        (inc_lost),
    .inc_late        (inc_late),
    .inc_duplicate   (inc_duplicate),
    .inc_malformed   (inc_malformed),
    .inc_aborted     (inc_aborted),
    .check_req       (check_req),
    .frag_seq        (frag_seq),
    .check_accept    (check_accept),
    .check_late      (check_late),
    .check_duplicate (check_duplicate),
    .open_hold       (open_hold),
    .open_drop       (open_drop),
    .desc_hold       (desc_hold),
    .desc_req        (desc_req),
    .desc_seq        (desc_seq),
    .desc_data       (desc_data),
    .desc_grant      (desc_grant),
    .drop_late       (drop_late),
    .drop_duplicate  (drop_duplicate),
    .drop_malformed  (drop_malformed),
    .drop_aborted    (drop_aborted),
    .desc_ce         (descriptor_ce),
    .desc_we         (descriptor_we),
    .desc_addr       (descriptor_addr),
    .desc_wdata      (descriptor_wdata),
    .desc_rdata      (descriptor_rdata),
    .dyn_req         (dyn_req),
    .dyn_ack         (dyn_ack),
    .rel_valid       (rel_valid),
    .rel_host        (rel_host),
    .rel_slot        (rel_slot),
    .rel_desc        (rel_desc),
    .rel_beats       (rel_beats),
    .credit_ok       (credit_ok),
    .read_done       (read_done)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_descriptor
    bgd_sram_256x32 u_descriptor (
      .clk            (core_clock),
      .scan_test_mode (scan_test_mode),
      .ce             (descriptor_ce[macro]),
      .we             (descriptor_we[macro]),
      .addr           (descriptor_addr[macro]),
      .wdata          (descriptor_wdata[macro]),
      .rdata          (descriptor_rdata[macro])
    );
  end

  // Decompressor, static chain and dynamic context
  logic [1:0]        static_ce;
  logic              static_we;
  logic [7:0]        static_addr;
  logic [127:0]      static_wdata;
  logic [1:0][127:0] static_rdata;
  logic [3:0]        context_re;
  logic [6:0]        context_raddr;
  logic [3:0][63:0]  context_rdata;
  logic [3:0]        context_we;
  logic [6:0]        context_waddr;
  logic [63:0]       context_wdata;

  logic              hdr_valid;
  logic              hdr_flow_ok;
  logic [127:0]      hdr_beat0;
  logic [63:0]       hdr_line1;
  logic [6:0]        hdr_length;
  logic [2:0]        hdr_beats;
  logic [24:0]       hdr_user;

  logic              rel_valid_q;
  logic [2:0]        rel_beats_q;

  bgd_decompressor u_decompressor (
    .clk           (core_clock),
    .rst           (core_rst),
    .flow_valid    (flow_valid),
    .rel_valid     (rel_valid),
    .rel_host      (rel_host),
    .rel_desc      (rel_desc),
    .rel_beats     (rel_beats),
    .rel_valid_q   (rel_valid_q),
    .rel_beats_q   (rel_beats_q),
    .dyn_we        (dyn_we),
    .dyn_flow      (dyn_flow),
    .dyn_wdata     (dyn_wdata),
    .dyn_ack       (dyn_ack),
    .dyn_rdata     (dyn_rdata),
    .sta_req       (sta_req),
    .sta_we        (sta_we),
    .sta_flow      (sta_flow),
    .sta_wdata     (sta_wdata),
    .sta_ack       (sta_ack),
    .sta_rdata     (sta_rdata),
    .static_ce     (static_ce),
    .static_we     (static_we),
    .static_addr   (static_addr),
    .static_wdata  (static_wdata),
    .static_rdata  (static_rdata),
    .context_re    (context_re),
    .context_raddr (context_raddr),
    .context_rdata (context_rdata),
    .context_we    (context_we),
    .context_waddr (context_waddr),
    .context_wdata (context_wdata),
    .hdr_valid     (hdr_valid),
    .hdr_flow_ok   (hdr_flow_ok),
    .hdr_beat0     (hdr_beat0),
    .hdr_line1     (hdr_line1),
    .hdr_length    (hdr_length),
    .hdr_beats     (hdr_beats),
    .hdr_user      (hdr_user),
    .inc_released  (inc_released),
    .inc_invalid   (inc_invalid)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_static
    bgd_sram_256x128 u_static (
      .clk            (core_clock),
      .scan_test_mode (scan_test_mode),
      .ce             (static_ce[macro]),
      .we             (static_we),
      .addr           (static_addr),
      .wdata          (static_wdata),
      .rdata          (static_rdata[macro])
    );
  end

  for (genvar file = 0; file < 4; file++) begin : g_context
    bgd_rf_128x64 u_context (
      .clk            (core_clock),
      .scan_test_mode (scan_test_mode),
      .re             (context_re[file]),
      .raddr          (context_raddr),
      .rdata          (context_rdata[file]),
      .we             (context_we[file]),
      .waddr          (context_waddr),
      .wdata          (context_wdata)
    );
  end

  // Egress
  bgd_egress u_egress (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_test_mode (scan_test_mode),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .rel_beats      (rel_beats),
    .rel_valid_q    (rel_valid_q),
    .rel_beats_q    (rel_beats_q),
    .credit_ok      (credit_ok),
    .read_done      (read_done),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .bank_rdata     (bank_rdata),
    .hdr_valid      (hdr_valid),
    .hdr_flow_ok    (hdr_flow_ok),
    .hdr_beat0      (hdr_beat0),
    .hdr_line1      (hdr_line1),
    .hdr_length     (hdr_length),
    .hdr_beats      (hdr_beats),
    .hdr_user       (hdr_user),
    .eg_tvalid      (egress_valid),
    .eg_tready      (egress_ready),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser)
  );

endmodule
