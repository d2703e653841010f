// Four-state check that no control output of hawaiite_bgd is unknown once its reset has been applied
`timescale 1ns/1fs

module xprop_reset_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real BB_PERIOD = 2.0345;
  localparam real HOST_PERIOD = 2.5;
  localparam real CORE_RESET = 64.0;
  localparam real BB_RESET = 40.0;
  localparam real HOST_RESET = 20.0;
  localparam real SAMPLE = 0.05;
  localparam real SETTLE = 300.0;

  logic core_clk = 1'b0;
  logic bb_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bb_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;

  wire [3:0]   car_ready;
  wire         eg_tvalid;
  wire [127:0] eg_tdata;
  wire [15:0]  eg_tkeep;
  wire         eg_tlast;
  wire [24:0]  eg_tuser;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [7:0]   scan_out;

  hawaiite_bgd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bb_clk         (bb_clk),
    .bb_rst_n       (bb_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .car0_valid     (1'b0),
    .car0_ready     (car_ready[0]),
    .car0_data      (64'd0),
    .car0_sof       (1'b0),
    .car0_eof       (1'b0),
    .car0_mty       (3'd0),
    .car0_seq       (16'd0),
    .car0_flow      (9'd0),
    .car1_valid     (1'b0),
    .car1_ready     (car_ready[1]),
    .car1_data      (64'd0),
    .car1_sof       (1'b0),
    .car1_eof       (1'b0),
    .car1_mty       (3'd0),
    .car1_seq       (16'd0),
    .car1_flow      (9'd0),
    .car2_valid     (1'b0),
    .car2_ready     (car_ready[2]),
    .car2_data      (64'd0),
    .car2_sof       (1'b0),
    .car2_eof       (1'b0),
    .car2_mty       (3'd0),
    .car2_seq       (16'd0),
    .car2_flow      (9'd0),
    .car3_valid     (1'b0),
    .car3_ready     (car_ready[3]),
    .car3_data      (64'd0),
    .car3_sof       (1'b0),
    .car3_eof       (1'b0),
    .car3_mty       (3'd0),
    .car3_seq       (16'd0),
    .car3_flow      (9'd0),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (1'b1),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_test_mode (1'b0),
    .scan_out       (scan_out)
  );

  // Clocks
  // The three clocks start at different phases so that their edges never coincide at the start.
  initial begin
    #0.3;
    forever #(BB_PERIOD / 2) bb_clk = ~bb_clk;
  end

  initial begin
    #0.7;
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Unknown outputs
  // Each group is checked from the release of its own reset on. eg_tdata, eg_tkeep and eg_tuser may be
  // unknown while eg_tvalid is low, and ahb_hrdata is checked only where a read completes. The egress and AHB
  // handshake outputs are checked from time 0 as well, since their reset ports hold them idle while low.
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp", "car0_ready", "car1_ready", "car2_ready", "car3_ready",
                             "eg_tvalid", "eg_tlast", "eg_tdata/tkeep/tuser with eg_tvalid"};

  bit check_host = 1'b0;
  bit check_bb = 1'b0;
  bit check_core = 1'b0;
  int unknowns = 0;
  int errors = 0;
  int unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  int busy_samples = 0;
  int idle_samples = 0;

  task automatic note_busy(input string name, input logic value);
    if (busy_samples == 0)
      $display("%0.3f ns: %s is %b while its reset is low (core_rst_n %b, bb_rst_n %b, hresetn %b)", $realtime, name,
               value, core_rst_n, bb_rst_n, hresetn);
    busy_samples++;
  endtask

  task automatic note_unknown(input int index);
    unknowns++;
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("%0.3f ns: %s is unknown", $realtime, names[index]);
    end
    unknown_count[index]++;
  endtask

  // The carrier ports close through the resets' synchronizers on bb_clk, so at the third bb_clk edge after
  // bb_rst_n or core_rst_n falls at the latest
  int  bb_edges_in_reset = 0;
  real carriers_closed_from = 1.0e9;

  always @(posedge bb_clk) begin
    if (bb_rst_n && core_rst_n) begin
      bb_edges_in_reset = 0;
      carriers_closed_from = 1.0e9;
    end else begin
      bb_edges_in_reset++;
      if (bb_edges_in_reset == 3)
        carriers_closed_from = $realtime + 0.1;
    end
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++)
      unknown_count[index] = 0;

    // Samples fall 1 ps off the 50 ps grid on which the stimulus moves the resets
    #0.001;
    forever begin
      #SAMPLE;
      if (check_host && $isunknown(ahb_hreadyout))
        note_unknown(0);
      if (check_host && $isunknown(ahb_hresp))
        note_unknown(1);
      for (int carrier = 0; carrier < 4; carrier++)
        if (check_bb && $isunknown(car_ready[carrier]))
          note_unknown(2 + carrier);
      if (check_core && $isunknown(eg_tvalid))
        note_unknown(6);
      if (check_core && $isunknown(eg_tlast))
        note_unknown(7);
      if (check_core && eg_tvalid === 1'b1 && $isunknown({eg_tdata, eg_tkeep, eg_tuser}))
        note_unknown(8);

      // Idle handshakes while a reset is low
      if (!hresetn && ahb_hreadyout !== 1'b1)
        note_busy("ahb_hreadyout", ahb_hreadyout);
      if (!hresetn && ahb_hresp !== 1'b0)
        note_busy("ahb_hresp", ahb_hresp);
      for (int carrier = 0; carrier < 4; carrier++)
        if ((!bb_rst_n || !core_rst_n) && $realtime >= carriers_closed_from && car_ready[carrier] !== 1'b0)
          note_busy($sformatf("car%0d_ready", carrier), car_ready[carrier]);
      if (!core_rst_n && eg_tvalid !== 1'b0)
        note_busy("eg_tvalid", eg_tvalid);
      if (!hresetn || !bb_rst_n || !core_rst_n)
        idle_samples++;
    end
  end

  // AHB read
  task automatic ahb_read(input logic [15:0] address, input logic [31:0] expected);
    int cycles;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 200);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected) begin
      errors++;
      $display("%0.3f ns: read of %h gives hreadyout %b, hresp %b, hrdata %h, expected OKAY %h", $realtime, address,
               ahb_hreadyout, ahb_hresp, ahb_hrdata, expected);
    end
  endtask

  // Resets
  task automatic pulse_reset(input int which, input real length);
    case (which)
      0: core_rst_n = 1'b0;
      1: bb_rst_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    #length;
    case (which)
      0: core_rst_n = 1'b1;
      1: bb_rst_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
    #SETTLE;
  endtask

  // From power-up, all three resets start together, each ends after its minimum length, and the
  // registers start unknown. Then each reset is applied alone, and a register read checks that the
  // design still answers.
  initial begin
    fork
      begin
        #HOST_RESET hresetn = 1'b1;
        check_host = 1'b1;
      end
      begin
        #BB_RESET bb_rst_n = 1'b1;
        check_bb = 1'b1;
      end
      begin
        #CORE_RESET core_rst_n = 1'b1;
        check_core = 1'b1;
      end
    join
    #SETTLE;
    ahb_read(16'h0008, 32'h0010_0400);
    ahb_read(16'h0000, 32'h0000_0000);

    pulse_reset(0, CORE_RESET);
    pulse_reset(1, BB_RESET);
    pulse_reset(2, HOST_RESET);
    ahb_read(16'h0008, 32'h0010_0400);

    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("%s: unknown in %0d samples of %0.0f ps from %0.3f ns", names[index], unknown_count[index],
                 SAMPLE * 1000.0, first_unknown[index]);
    if (idle_samples == 0)
      errors++;
    if (unknowns == 0 && busy_samples == 0 && errors == 0)
      $display("XPROP PASS: no unknown control output until %0.1f ns, handshakes idle in %0d samples under reset",
               $realtime, idle_samples);
    else
      $display("XPROP FAIL: %0d unknown samples, %0d samples with a handshake busy under reset, %0d failed reads",
               unknowns, busy_samples, errors);
    $finish;
  end

endmodule
