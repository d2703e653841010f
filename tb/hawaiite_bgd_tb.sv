// Top-level testbench of hawaiite_bgd
package bgd_tb_pkg;

  import bgd_ref_model_pkg::*;

  // xorshift, so every run repeats whatever the simulator seeds
  class bgd_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return next() % 1000 < permille;
    endfunction
  endclass

  // A fragment as a demodulator sends it, with idle cycles before each beat
  class bgd_frame;
    carrier_beat_t beats[$];
    int gaps[$];
    real ready_time;
    int carrier;
    int unsigned id;
    bit [15:0] seq;
    bit [8:0] flow;
    int length;
    bit counts;
    race_t race;
    bit declared;
  endclass

endpackage

module hawaiite_bgd_tb;

  import bgd_ref_model_pkg::*;
  import bgd_tb_pkg::*;

  localparam real BB_PERIOD = 2.0345;
  localparam real AHB_PERIOD = 2.5;
  localparam real SAMPLE_LEAD = 0.001;

  // The manager keeps htrans idle for two hclk edges after hresetn rises
  localparam int AHB_IDLE_EDGES = 2;

  // Edges from the fall of core_rst_n until the core logic is in reset, with the synchronizer at its worst case
  localparam int CORE_RESET_EDGES = 18 + 1;

  // The core logic leaves reset at this core_clk edge after core_rst_n rises
  localparam int CORE_RELEASE_EDGES = 18;

  // The carrier ports close by this bb_clk edge after bb_rst_n or core_rst_n falls
  localparam int CARRIER_CLOSE_EDGES = 3;

  // Wait states of a register read or write at the stated clock periods
  localparam int AHB_REGISTER_WAIT = 6;

  // AHB accesses end with ERROR from the core reset until this long after core_rst_n rises
  localparam real CORE_ERROR_AFTER = 40.0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam int SIZE_MIN = 0;
  localparam int SIZE_33 = 1;
  localparam int SIZE_MIXED = 2;

  string test_name;
  int seed;
  real core_period;
  bgd_ref_model model;
  bgd_random rng;
  int error_count;
  bit verbose;
  int bb_edges_in_reset;
  real hclk_start;

  // ------------------------------------------------------------------
  // Ports

  logic core_clk;
  logic bb_clk;
  logic hclk;
  logic scan_clk;
  logic core_rst_n;
  logic bb_rst_n;
  logic hresetn;

  logic        car_valid [4];
  logic        car_ready [4];
  logic [63:0] car_data  [4];
  logic        car_sof   [4];
  logic        car_eof   [4];
  logic [2:0]  car_mty   [4];
  logic [15:0] car_seq   [4];
  logic [8:0]  car_flow  [4];

  logic         eg_tvalid;
  logic         eg_tready;
  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic         eg_tlast;
  logic [24:0]  eg_tuser;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic       scan_en;
  logic       scan_test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hawaiite_bgd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bb_clk         (bb_clk),
    .bb_rst_n       (bb_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .car0_valid     (car_valid[0]),
    .car0_ready     (car_ready[0]),
    .car0_data      (car_data[0]),
    .car0_sof       (car_sof[0]),
    .car0_eof       (car_eof[0]),
    .car0_mty       (car_mty[0]),
    .car0_seq       (car_seq[0]),
    .car0_flow      (car_flow[0]),
    .car1_valid     (car_valid[1]),
    .car1_ready     (car_ready[1]),
    .car1_data      (car_data[1]),
    .car1_sof       (car_sof[1]),
    .car1_eof       (car_eof[1]),
    .car1_mty       (car_mty[1]),
    .car1_seq       (car_seq[1]),
    .car1_flow      (car_flow[1]),
    .car2_valid     (car_valid[2]),
    .car2_ready     (car_ready[2]),
    .car2_data      (car_data[2]),
    .car2_sof       (car_sof[2]),
    .car2_eof       (car_eof[2]),
    .car2_mty       (car_mty[2]),
    .car2_seq       (car_seq[2]),
    .car2_flow      (car_flow[2]),
    .car3_valid     (car_valid[3]),
    .car3_ready     (car_ready[3]),
    .car3_data      (car_data[3]),
    .car3_sof       (car_sof[3]),
    .car3_eof       (car_eof[3]),
    .car3_mty       (car_mty[3]),
    .car3_seq       (car_seq[3]),
    .car3_flow      (car_flow[3]),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_test_mode (scan_test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void info(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void report_model();
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
    while (model.notes.size() != 0) begin
      string note;
      note = model.notes.pop_front();
      if (verbose)
        info(note);
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks, with the outputs of each domain sampled just before its rising edge

  logic        car_ready_s [4];
  logic        bb_rst_s;
  logic        core_rst_bb_s;
  bit          core_logic_reset_bb_s;
  bit          core_logic_reset = 1;
  int          core_release_edges;
  int          core_bb_edges;
  logic        core_rst_s;
  logic        eg_tvalid_s;
  logic [127:0] eg_tdata_s;
  logic [15:0] eg_tkeep_s;
  logic        eg_tlast_s;
  logic [24:0] eg_tuser_s;
  logic        hreadyout_s;
  logic        hresp_s;
  logic [31:0] hrdata_s;
  logic        hresetn_s;
  bit          clocks_started;

  initial begin : parse_arguments
    core_period = 0.941176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");

    // hclk starts late in one run, after the core has left its power-up reset
    hclk_start = test_name == "resets" ? 200.0 : 0.0;
    clocks_started = 1;
  end

  initial begin : core_clock
    real edge_time;
    core_clk = 0;
    wait (clocks_started);
    edge_time = 1.3;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      core_rst_s = core_rst_n;
      eg_tvalid_s = eg_tvalid;
      eg_tdata_s = eg_tdata;
      eg_tkeep_s = eg_tkeep;
      eg_tlast_s = eg_tlast;
      eg_tuser_s = eg_tuser;
      #(edge_time - $realtime);
      core_clk = 1;
      #(edge_time + core_period / 2.0 - $realtime);
      core_clk = 0;
      edge_time += core_period;
    end
  end

  initial begin : carrier_clock
    real edge_time;
    bb_clk = 0;
    wait (clocks_started);
    edge_time = 1.7;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      foreach (car_ready_s[c])
        car_ready_s[c] = car_ready[c];
      bb_rst_s = bb_rst_n;
      core_rst_bb_s = core_rst_n;
      core_logic_reset_bb_s = core_logic_reset;
      #(edge_time - $realtime);
      bb_clk = 1;
      #(edge_time + BB_PERIOD / 2.0 - $realtime);
      bb_clk = 0;
      edge_time += BB_PERIOD;
    end
  end

  initial begin : ahb_clock
    real edge_time;
    hclk = 0;
    wait (clocks_started);
    edge_time = 2.1 + hclk_start;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      hreadyout_s = ahb_hreadyout;
      hresp_s = ahb_hresp;
      hrdata_s = ahb_hrdata;
      hresetn_s = hresetn;
      #(edge_time - $realtime);
      hclk = 1;
      #(edge_time + AHB_PERIOD / 2.0 - $realtime);
      hclk = 0;
      edge_time += AHB_PERIOD;
    end
  end

  // ------------------------------------------------------------------
  // Reset state seen by the checks

  real core_reset_fall;
  bit  core_reset_low;
  longint core_cycles;

  // The core logic is taken as in reset from the fall of core_rst_n to the last edge of its synchronizer
  always @(posedge core_clk) begin : core_release
    if (!core_rst_s) begin
      core_logic_reset = 1;
      core_release_edges = 0;
    end else if (core_logic_reset) begin
      core_release_edges++;
      if (core_release_edges == CORE_RELEASE_EDGES)
        core_logic_reset = 0;
    end
  end

  // ------------------------------------------------------------------
  // Handshake outputs while a reset port is low

  function automatic void check_reset_idle();
    if (!core_rst_n && eg_tvalid !== 1'b0)
      fail($sformatf("eg_tvalid %b while core_rst_n is low", eg_tvalid));
    foreach (car_ready[c]) begin
      if (!bb_rst_n && bb_edges_in_reset >= CARRIER_CLOSE_EDGES && car_ready[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b %0d bb_clk edges after bb_rst_n fell", c, car_ready[c], bb_edges_in_reset));
      else if (!core_rst_n && core_bb_edges >= CARRIER_CLOSE_EDGES && car_ready[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b %0d bb_clk edges after core_rst_n fell", c, car_ready[c], core_bb_edges));
      else if (core_rst_n && core_logic_reset && car_ready[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b %0d core_clk edges after core_rst_n rose, before the core logic left reset",
                       c, car_ready[c], core_release_edges));
    end
    if (!hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b and hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
  endfunction

  // Besides the samples at each clock edge, the outputs are checked just after every change of a reset or of a
  // handshake output, so that a reset is judged from the instant it falls. The carrier ports are judged from the
  // edge by which the synchronized resets must have closed them.
  always @(core_rst_n or bb_rst_n or hresetn or eg_tvalid or ahb_hreadyout or ahb_hresp or car_ready[0] or
           car_ready[1] or car_ready[2] or car_ready[3] or core_logic_reset) begin
    #(SAMPLE_LEAD);
    check_reset_idle();
  end

  // ------------------------------------------------------------------
  // Carrier drivers

  bgd_frame source [4][$];
  int  beat_index [4];
  int  gap_left [4];
  bit  probing [4];
  bit  drop_request;
  bit  drop_when_full;
  int  source_depth;
  bit  race_near_holes;
  real turbulent_from;
  real turbulent_until;
  bit  hole_at [bit [15:0]];
  int  holes_made;
  real carrier_latency [4];
  real air_free [4];
  real generation_time;

  longint carrier_beats;
  int  max_backlog;
  int unsigned recent_id [4][$];
  real recent_time [4][$];

  function automatic race_t decide_race(bgd_frame frame);
    if (frame.race != RACE_NONE || !race_near_holes)
      return frame.race;
    if ($realtime >= turbulent_from && $realtime <= turbulent_until)
      return RACE_LOST_LATE;
    for (int offset = -64; offset <= 64; offset++)
      if (hole_at.exists(frame.seq + 16'(offset)))
        return RACE_LOST_LATE;
    return RACE_NONE;
  endfunction

  function automatic void make_hole(bgd_frame frame);
    hole_at[frame.seq] = 1;
    holes_made++;
    model.give_up(frame.seq);
    report_model();
  endfunction

  function automatic void accept_beat(int c, bit probe);
    carrier_beats++;
    model.carrier_beat(c, car_data[c], car_sof[c], car_eof[c], car_mty[c], car_seq[c], car_flow[c]);
    report_model();
    if (probe)
      return;

    beat_index[c]++;
    gap_left[c] = -1;
    if (beat_index[c] == source[c][0].beats.size()) begin
      if (verbose)
        info($sformatf("carrier %0d sent seq %04x id %0d", c, source[c][0].seq, source[c][0].id));
      if (source[c][0].counts) begin
        recent_id[c].push_back(source[c][0].id);
        recent_time[c].push_back($realtime);
        if (recent_id[c].size() > 16) begin
          void'(recent_id[c].pop_front());
          void'(recent_time[c].pop_front());
        end
      end
      void'(source[c].pop_front());
      beat_index[c] = 0;
    end
  endfunction

  // The demodulator buffers a few fragments and drops new ones when the port stays closed
  function automatic void drop_overflow(int c);
    int buffered;
    int first;
    first = beat_index[c] > 0 ? 1 : 0;
    buffered = 0;
    for (int i = first; i < source[c].size() && source[c][i].ready_time <= $realtime; i++)
      buffered++;
    if (buffered > max_backlog)
      max_backlog = buffered;
    if (!drop_when_full)
      return;
    while (buffered > source_depth) begin
      make_hole(source[c][first + buffered - 1]);
      source[c].delete(first + buffered - 1);
      buffered--;
    end
  endfunction

  always @(posedge bb_clk) begin : carriers
    logic        next_valid [4];
    logic [63:0] next_data [4];
    logic        next_sof [4];
    logic        next_eof [4];
    logic [2:0]  next_mty [4];
    logic [15:0] next_seq [4];
    logic [8:0]  next_flow [4];
    bit          next_probe [4];

    // the sample just before this edge shows the ports after the previous one
    for (int c = 0; c < 4; c++) begin
      if (!bb_rst_s && bb_edges_in_reset >= CARRIER_CLOSE_EDGES && car_ready_s[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b at the bb_clk edge %0d after bb_rst_n fell", c, car_ready_s[c],
                       bb_edges_in_reset + 1));
      else if (!core_rst_bb_s && core_bb_edges >= CARRIER_CLOSE_EDGES && car_ready_s[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b at the bb_clk edge %0d after core_rst_n fell", c, car_ready_s[c],
                       core_bb_edges + 1));
      else if (core_rst_bb_s && core_logic_reset_bb_s && car_ready_s[c] !== 1'b0)
        fail($sformatf("car%0d_ready %b at a bb_clk edge after core_rst_n rose, before the core logic left reset", c,
                       car_ready_s[c]));
      if (car_valid[c] && car_ready_s[c])
        accept_beat(c, probing[c]);
    end
    bb_edges_in_reset = bb_rst_s ? 0 : bb_edges_in_reset + 1;
    core_bb_edges = core_logic_reset_bb_s ? core_bb_edges + 1 : 0;

    if (drop_request) begin
      foreach (source[c])
        while (source[c].size() > (beat_index[c] > 0 ? 1 : 0))
          void'(source[c].pop_back());
      drop_request = 0;
    end

    // the demodulators leave the port at the first edge that samples bb_rst_n low, so the model hears of the
    // reset there, after any beat taken at that edge
    if (bb_edges_in_reset == 1)
      carrier_reset_model();

    for (int c = 0; c < 4; c++) begin
      next_valid[c] = 0;
      next_probe[c] = 0;
      next_data[c] = {rng.next(), rng.next()};
      next_sof[c] = rng.next() % 2;
      next_eof[c] = rng.next() % 2;
      next_mty[c] = 3'(rng.next());
      next_seq[c] = 16'(rng.next());
      next_flow[c] = 9'(rng.next());

      // the demodulator shares bb_rst_n, so its fragment in progress is cut off and it drives no beat
      if (!bb_rst_s) begin
        if (beat_index[c] > 0) begin
          if (source[c][0].counts)
            make_hole(source[c][0]);
          void'(source[c].pop_front());
          beat_index[c] = 0;
        end
        continue;
      end

      drop_overflow(c);
      if (source[c].size() != 0 && (beat_index[c] > 0 || source[c][0].ready_time <= $realtime)) begin
        bgd_frame frame;
        carrier_beat_t beat;
        frame = source[c][0];
        if (!frame.declared) begin
          frame.race = decide_race(frame);
          model.declare(frame.id, frame.race);
          frame.declared = 1;
        end
        if (gap_left[c] < 0)
          gap_left[c] = frame.gaps[beat_index[c]];
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else begin
          beat = frame.beats[beat_index[c]];
          next_valid[c] = 1;
          next_data[c] = beat.data;
          next_sof[c] = beat.sof;
          next_eof[c] = beat.eof;
          next_mty[c] = beat.mty;
          next_seq[c] = beat.seq;
          next_flow[c] = beat.flow;
        end
      end else if (core_logic_reset) begin
        // offer a stray beat to show that the port stays closed until the core logic has left reset
        next_valid[c] = 1;
        next_probe[c] = 1;
        next_sof[c] = 0;
        next_eof[c] = 1;
      end
    end

    #(0.2);
    for (int c = 0; c < 4; c++) begin
      car_valid[c] = next_valid[c];
      car_data[c] = next_data[c];
      car_sof[c] = next_sof[c];
      car_eof[c] = next_eof[c];
      car_mty[c] = next_mty[c];
      car_seq[c] = next_seq[c];
      car_flow[c] = next_flow[c];
      probing[c] = next_probe[c];
    end
  end

  function automatic bit carriers_idle();
    foreach (source[c])
      if (source[c].size() != 0)
        return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Egress sink and AXI4-Stream checks

  int     ready_mode;
  int     ready_permille;
  int     burst_left;
  bit     burst_level;
  byte unsigned packet_bytes [$];
  bit [24:0] packet_user;
  int     packet_beats;
  longint packet_first_cycle;
  bit     stalled;
  logic [127:0] stalled_data;
  logic [15:0] stalled_keep;
  logic   stalled_last;
  logic [24:0] stalled_user;
  bit     egress_relaxed;
  longint last_beat_cycle;
  longint egress_beats;
  bit     delivered [int unsigned];
  longint first_beat_cycle [int unsigned];
  bit [15:0] sn_of_id [int unsigned];
  int     sn_checked;
  bit     drain_member [int unsigned];
  longint drain_first;
  longint drain_last;
  longint drain_beats;

  function automatic void take_beat();
    bit [15:0] keep;
    keep = eg_tkeep_s;
    egress_beats++;
    last_beat_cycle = core_cycles;
    if (!eg_tlast_s && keep != 16'hFFFF)
      fail($sformatf("tkeep %04x on a beat that is not the last", keep));
    if (eg_tlast_s && (keep == 0 || (keep & (keep + 16'd1)) != 0))
      fail($sformatf("tkeep %04x on the last beat", keep));
    if (packet_beats == 0) begin
      packet_user = eg_tuser_s;
      packet_first_cycle = core_cycles;
    end else if (eg_tuser_s != packet_user) begin
      fail($sformatf("tuser changed inside a packet from %07x to %07x", packet_user, eg_tuser_s));
    end
    for (int i = 0; i < 16; i++)
      if (keep[i])
        packet_bytes.push_back(eg_tdata_s[8 * i +: 8]);
    packet_beats++;
    if (!eg_tlast_s)
      return;

    if (packet_bytes.size() >= 30) begin
      int unsigned id;
      id = {packet_bytes[28], packet_bytes[29]};
      delivered[id] = 1;
      first_beat_cycle[id] = packet_first_cycle;
      if (sn_of_id.exists(id)) begin
        if (packet_user[15:0] != sn_of_id[id])
          fail($sformatf("packet id %0d carries SN %04x in tuser, the flow's own count is %04x", id,
                         packet_user[15:0], sn_of_id[id]));
        sn_checked++;
        sn_of_id.delete(id);
      end
      if (drain_member.exists(id)) begin
        if (drain_beats == 0 || packet_first_cycle < drain_first)
          drain_first = packet_first_cycle;
        if (core_cycles > drain_last)
          drain_last = core_cycles;
        drain_beats += packet_beats;
      end
    end
    model.check_packet(packet_bytes, packet_user);
    report_model();
    packet_bytes.delete();
    packet_beats = 0;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW: return 0;
      READY_RANDOM: return rng.chance(ready_permille);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? rng.range(1, 40) : rng.range(1, 25);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1;
    endcase
  endfunction

  always @(posedge core_clk) begin : egress
    bit ready_now;
    core_cycles++;
    if (!core_rst_s && eg_tvalid_s !== 1'b0)
      fail($sformatf("eg_tvalid %b at a core_clk edge with core_rst_n low", eg_tvalid_s));
    if (eg_tvalid_s && eg_tready)
      take_beat();

    if (!egress_relaxed && stalled &&
        !(eg_tvalid_s && eg_tdata_s == stalled_data && eg_tkeep_s == stalled_keep && eg_tlast_s == stalled_last &&
          eg_tuser_s == stalled_user))
      fail("egress beat changed or was withdrawn before eg_tready took it");
    stalled = eg_tvalid_s && !eg_tready;
    stalled_data = eg_tdata_s;
    stalled_keep = eg_tkeep_s;
    stalled_last = eg_tlast_s;
    stalled_user = eg_tuser_s;

    ready_now = next_ready();
    #(0.1);
    eg_tready = ready_now;
  end

  // ------------------------------------------------------------------
  // AHB-Lite manager

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [2:0] size;
    bit [31:0] data;
    bit select;
    bit [1:0] trans;
    int tag;
  } ahb_op_t;

  ahb_op_t ahb_pending [$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  bit      address_busy;
  bit      data_busy;
  bit      error_first;
  bit      other_data_phase;
  bit      ahb_release_request;
  bit      ahb_pipelined;
  bit      ahb_reset_probe;
  int      ahb_next_tag;
  bit      ahb_done [int];
  bit      ahb_error_of [int];
  bit      ahb_lost_of [int];
  bit [31:0] ahb_rdata_of [int];
  int      ahb_hold_edges;
  int      ahb_release_idle = AHB_IDLE_EDGES;
  real     ahb_issue_time [int];
  int      data_wait;
  int      ahb_last_wait;

  assign ahb_hready = other_data_phase ? 1'b1 : ahb_hreadyout;

  function automatic void ahb_finish(int tag, bit error, bit [31:0] data, bit lost);
    ahb_done[tag] = 1;
    ahb_error_of[tag] = error;
    ahb_rdata_of[tag] = data;
    ahb_lost_of[tag] = lost;
  endfunction

  always @(posedge hclk) begin : ahb_manager
    bit hready_now;
    bit release_now;
    release_now = 0;

    if (!hresetn_s) begin
      if (hreadyout_s !== 1'b1 || hresp_s !== 1'b0)
        fail($sformatf("hreadyout %b and hresp %b at an hclk edge with hresetn low", hreadyout_s, hresp_s));
      if (address_busy)
        ahb_finish(address_op.tag, 0, 0, 1);
      if (data_busy)
        ahb_finish(data_op.tag, 0, 0, 1);
      address_busy = 0;
      data_busy = 0;
      error_first = 0;
    end else begin
      hready_now = other_data_phase ? 1'b1 : hreadyout_s;
      if (data_busy) begin
        if (hready_now) begin
          if (hresp_s && !error_first && data_op.select)
            fail($sformatf("ERROR response to %04x without its first cycle", data_op.address));
          ahb_last_wait = data_wait;
          ahb_finish(data_op.tag, data_op.select ? hresp_s : 1'b0, hrdata_s, 0);
          data_busy = 0;
          error_first = 0;
        end else if (hresp_s) begin
          data_wait++;
          if (error_first)
            fail("ERROR response longer than two cycles");
          error_first = 1;
        end else if (error_first) begin
          fail("ERROR response dropped hresp before its second cycle");
        end else begin
          data_wait++;
        end
      end else if (hreadyout_s !== 1'b1 || hresp_s !== 1'b0) begin
        fail($sformatf("hreadyout %b and hresp %b with no transfer in its data phase", hreadyout_s, hresp_s));
      end

      if (hready_now && address_busy) begin
        if (address_op.trans[1]) begin
          data_op = address_op;
          data_busy = 1;
          data_wait = 0;
        end else begin
          ahb_finish(address_op.tag, 0, 0, 0);
        end
        address_busy = 0;
      end
    end

    if (ahb_release_request) begin
      release_now = 1;
      ahb_release_request = 0;
      ahb_hold_edges = ahb_release_idle + 1;
    end
    if (ahb_hold_edges > 0)
      ahb_hold_edges--;
    if (!address_busy && ahb_pending.size() != 0 && (hresetn || release_now) && ahb_hold_edges == 0 &&
        (ahb_pipelined || !data_busy)) begin
      address_op = ahb_pending.pop_front();
      address_busy = 1;
      ahb_issue_time[address_op.tag] = $realtime;
    end

    #(0.2);
    if (release_now)
      hresetn = 1;
    other_data_phase = data_busy && !data_op.select;
    if (ahb_reset_probe && !hresetn) begin
      drive_reset_probe();
    end else begin
      ahb_hsel = address_busy ? address_op.select : rng.chance(100);
      ahb_htrans = address_busy ? address_op.trans : 2'b00;
      ahb_haddr = address_busy ? address_op.address : 16'(rng.next());
      ahb_hwrite = address_busy ? address_op.write : rng.next() % 2;
      ahb_hsize = address_busy ? address_op.size : 3'd2;
      ahb_hwdata = data_busy && data_op.write ? data_op.data : rng.next();
    end
  end

  // A write of TIMEOUT held on the bus while hresetn is low, which the subordinate must not take
  localparam bit [31:0] PROBE_TIMEOUT = 32'h005A_0A5A;

  function automatic void drive_reset_probe();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_TIMEOUT;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_hwdata = PROBE_TIMEOUT;
  endfunction

  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] data, input bit [2:0] size,
                            input bit select, input bit [1:0] trans, output bit error, output bit [31:0] rdata,
                            output bit lost);
    ahb_op_t op;
    int tag;
    tag = ahb_next_tag++;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.select = select;
    op.trans = trans;
    op.tag = tag;
    ahb_pending.push_back(op);
    while (!ahb_done.exists(tag))
      @(posedge hclk);
    error = ahb_error_of[tag];
    rdata = ahb_rdata_of[tag];
    lost = ahb_lost_of[tag];
    ahb_done.delete(tag);
    ahb_error_of.delete(tag);
    ahb_rdata_of.delete(tag);
    ahb_lost_of.delete(tag);
  endtask

  // Core state seen by an access from its address phase to its response
  real core_falls [$];
  real core_rises [$];

  function automatic core_state_t core_state_for(real issue, real done);
    core_state_t state;
    state = CORE_RUNNING;
    foreach (core_falls[i]) begin
      if (core_falls[i] > issue && core_falls[i] <= done)
        return CORE_UNCERTAIN;
      if (core_falls[i] <= issue) begin
        if (i >= core_rises.size() || core_rises[i] > issue)
          state = issue - core_falls[i] >= (CORE_RESET_EDGES + 1) * core_period ? CORE_IN_RESET : CORE_UNCERTAIN;
        else if (issue - core_rises[i] < CORE_ERROR_AFTER + AHB_PERIOD)
          state = CORE_UNCERTAIN;
        else
          state = CORE_RUNNING;
      end
    end
    return state;
  endfunction

  task automatic tracked_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                input bit [2:0] size, output bit error, output bit [31:0] rdata, output bit lost);
    int tag;
    tag = ahb_next_tag;
    ahb_access(write, address, data, size, 1, 2'b10, error, rdata, lost);
    model.core_state = core_state_for(ahb_issue_time.exists(tag) ? ahb_issue_time[tag] : $realtime, $realtime);
    if (verbose && core_rises.size() != 0)
      info($sformatf("access to %04x issued %0.1f ns after core_rst_n rose, %s", address,
                     ahb_issue_time[tag] - core_rises[$], error ? "ERROR" : "OKAY"));
    ahb_issue_time.delete(tag);
  endtask

  // The core may change state while an access crosses, so the model is told when that happened
  task automatic host_write(input bit [15:0] address, input bit [31:0] data, input bit racing = 0,
                            input bit [2:0] size = 3'd2);
    bit error;
    bit lost;
    bit [31:0] rdata;

    // A racing write can reach fragments before its response returns, so the model hears of it first
    if (racing) begin
      model.core_state = CORE_RUNNING;
      model.host_write(address, size, data, 0, racing);
      report_model();
      ahb_access(1, address, data, size, 1, 2'b10, error, rdata, lost);
      if (error || lost)
        fail($sformatf("racing write of %04x ended with %s", address, lost ? "no response" : "ERROR"));
      return;
    end

    tracked_access(1, address, data, size, error, rdata, lost);
    if (lost)
      model.host_write_lost(address, data);
    else
      model.host_write(address, size, data, error, racing);
    report_model();
  endtask

  task automatic host_read(input bit [15:0] address, output bit [31:0] data, input bit quiet,
                           input bit [2:0] size, output bit error);
    bit lost;
    tracked_access(0, address, 0, size, error, data, lost);
    if (!lost)
      model.host_read(address, size, data, error, quiet);
    report_model();
  endtask

  // TIMEOUT keeps the late limit in its upper half
  task automatic set_timeout(input bit [15:0] value, input int limit = -1);
    bit [7:0] late_limit;
    late_limit = limit < 0 ? model.late_limit : 8'(limit);
    host_write(ADDR_TIMEOUT, {8'd0, late_limit, value});
  endtask

  task automatic host_check(input bit [15:0] address, input bit quiet = 0);
    bit [31:0] data;
    bit error;
    host_read(address, data, quiet, 3'd2, error);
  endtask

  task automatic host_value(input bit [15:0] address, output bit [31:0] data, input bit quiet = 0);
    bit error;
    host_read(address, data, quiet, 3'd2, error);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Queued fragments of the demodulators go at the next bb_clk edge; one already started carries on
  function automatic void drop_queued();
    drop_request = 1;
  endfunction

  // A reset falls 50 ps after the caller asks for it, so never on the clock edge that the caller has just waited
  // for. The interface assumes a reset clear of the edges of the clocks it gates, and Verilator does not update
  // the gates in the same step when the write follows an event control.
  localparam real RESET_DELAY = 0.05;

  task automatic core_reset_pulse(input real length);
    #(RESET_DELAY);
    core_rst_n = 0;
    core_logic_reset = 1;
    core_release_edges = 0;
    core_reset_low = 1;
    core_reset_fall = $realtime;
    core_falls.push_back($realtime);
    model.core_state = CORE_UNCERTAIN;
    model.core_reset_begin();
    report_model();

    drop_queued();

    repeat (CORE_RESET_EDGES + 1)
      @(posedge core_clk);
    egress_relaxed = 1;
    packet_bytes.delete();
    packet_beats = 0;
    model.core_reset();
    model.core_state = CORE_IN_RESET;

    while ($realtime - core_reset_fall < length)
      @(posedge core_clk);
    #(0.1);
    core_rst_n = 1;
    core_rises.push_back($realtime);
    core_reset_low = 0;
    model.core_state = CORE_UNCERTAIN;
    fork
      begin
        repeat (64)
          @(posedge core_clk);
        egress_relaxed = 0;
      end
    join_none
  endtask

  // Fragments complete less than this long ago may still be in the FIFO when bb_rst_n falls
  localparam real CUT_WINDOW = 120.0;

  function automatic void carrier_reset_model();
    foreach (recent_id[c])
      foreach (recent_id[c][i])
        if ($realtime - recent_time[c][i] < CUT_WINDOW)
          model.mark_reset_cut(recent_id[c][i]);
    model.carrier_reset();
    report_model();
  endfunction

  task automatic carrier_reset_pulse(input real length);
    if (verbose)
      info("bb_rst_n asserted");
    #(RESET_DELAY);
    bb_rst_n = 0;
    #(length);
    @(posedge bb_clk);
    #(0.2);
    bb_rst_n = 1;
  endtask

  task automatic ahb_reset_pulse(input real length);
    #(RESET_DELAY);
    hresetn = 0;
    if (ahb_reset_probe)
      drive_reset_probe();
    #(length);
    ahb_release_request = 1;
    while (!hresetn)
      @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Fragments

  bit [8:0]  active_flows [$];
  bit [15:0] source_sn [512];
  bit        sn_step_one;
  bit [15:0] source_ipid [512];
  int unsigned next_id;

  function automatic int unsigned take_id();
    int unsigned id;
    id = next_id;
    next_id = next_id == 16'hFFFF ? 1 : next_id + 1;
    return id;
  endfunction

  function automatic void fill_beats(bgd_frame frame, byte unsigned bytes[$], int beat_count, bit [2:0] mty);
    frame.beats.delete();
    frame.gaps.delete();
    for (int b = 0; b < beat_count; b++) begin
      carrier_beat_t beat;
      for (int i = 0; i < 8; i++)
        beat.data[8 * i +: 8] = 8 * b + i < bytes.size() ? bytes[8 * b + i] : 8'(rng.next());
      beat.sof = b == 0;
      beat.eof = b == beat_count - 1;
      beat.mty = beat.eof ? mty : 3'(rng.next());
      beat.seq = beat.sof ? frame.seq : 16'(rng.next());
      beat.flow = beat.sof ? frame.flow : 9'(rng.next());
      frame.beats.push_back(beat);
      frame.gaps.push_back(0);
    end
  endfunction

  function automatic void frame_bytes(bgd_frame frame, output byte unsigned bytes[$], input byte unsigned sn_lsb,
                                      input byte unsigned ipid_lsb);
    bytes.delete();
    for (int i = 0; i < frame.length; i++)
      bytes.push_back(8'(rng.next()));
    bytes[0] = sn_lsb;
    bytes[1] = ipid_lsb;
    bytes[2] = frame.id[15:8];
    bytes[3] = frame.id[7:0];
    bytes[28] = frame.id[15:8];
    bytes[29] = frame.id[7:0];
  endfunction

  function automatic bgd_frame new_frame(bit [15:0] seq, bit [8:0] flow, int length);
    bgd_frame frame;
    byte unsigned bytes[$];
    int beat_count;
    frame = new();
    frame.id = take_id();
    frame.seq = seq;
    frame.flow = flow;
    frame.length = length;
    frame.counts = 1;
    frame.race = RACE_NONE;
    frame.carrier = -1;
    source_sn[flow] += 16'(1 + (!sn_step_one && rng.chance(50) ? rng.range(1, 12) : 0));
    source_ipid[flow] += 16'(rng.range(0, 30));
    frame_bytes(frame, bytes, source_sn[flow][7:0], source_ipid[flow][7:0]);
    beat_count = (length + 7) / 8;
    fill_beats(frame, bytes, beat_count, 3'(8 * beat_count - length));
    return frame;
  endfunction

  // Another copy of a fragment: same seq and compressed header, own id and payload
  function automatic bgd_frame copy_frame(bgd_frame original);
    bgd_frame frame;
    byte unsigned bytes[$];
    int beat_count;
    frame = new();
    frame.id = take_id();
    frame.seq = original.seq;
    frame.flow = original.flow;
    frame.length = original.length;
    frame.counts = 1;
    frame.race = RACE_NONE;
    frame.carrier = -1;
    frame_bytes(frame, bytes, original.beats[0].data[7:0], original.beats[0].data[15:8]);
    beat_count = (frame.length + 7) / 8;
    fill_beats(frame, bytes, beat_count, 3'(8 * beat_count - frame.length));
    return frame;
  endfunction

  // Beats that do not make a fragment, for the malformed cases
  function automatic bgd_frame raw_frame(bit [15:0] seq, int beat_count, bit first_sof, bit last_eof, bit [2:0] mty);
    bgd_frame frame;
    byte unsigned bytes[$];
    frame = new();
    frame.id = take_id();
    frame.seq = seq;
    frame.flow = active_flows[0];
    frame.length = 8 * beat_count;
    frame.counts = 0;
    frame.race = RACE_NONE;
    frame.carrier = -1;
    frame_bytes(frame, bytes, 8'(rng.next()), 8'(rng.next()));
    fill_beats(frame, bytes, beat_count, mty);
    frame.beats[0].sof = first_sof;
    frame.beats[beat_count - 1].eof = last_eof;
    if (!last_eof)
      frame.beats[beat_count - 1].mty = 3'(rng.next());
    return frame;
  endfunction

  function automatic int pick_length(int mix);
    int choice;
    case (mix)
      SIZE_MIN: return 32;
      SIZE_33: return 33;
      default: begin
        choice = rng.range(0, 99);
        if (choice < 20)
          return 32;
        if (choice < 45)
          return 33;
        if (choice < 60)
          return rng.range(34, 47);
        if (choice < 70)
          return rng.range(48, 49);
        if (choice < 88)
          return rng.range(50, 63);
        return 64;
      end
    endcase
  endfunction

  bit [8:0] last_flow;

  // Same-flow runs put fragments of one flow back to back
  function automatic bit [8:0] pick_flow(int same_permille);
    if (!rng.chance(same_permille))
      last_flow = active_flows[rng.range(0, active_flows.size() - 1)];
    return last_flow;
  endfunction

  function automatic void make_frames(ref bgd_frame frames[$], input bit [15:0] first_seq, input int count,
                                      input int mix, input int same_permille = 300);
    frames.delete();
    for (int i = 0; i < count; i++)
      frames.push_back(new_frame(first_seq + 16'(i), pick_flow(same_permille), pick_length(mix)));
  endfunction

  function automatic void shuffle_blocks(ref bgd_frame frames[$], input int block);
    for (int start = 0; start < frames.size(); start += block) begin
      int stop;
      stop = start + block < frames.size() ? start + block : frames.size();
      for (int i = stop - 1; i > start; i--) begin
        int j;
        bgd_frame swap;
        j = rng.range(start, i);
        swap = frames[i];
        frames[i] = frames[j];
        frames[j] = swap;
      end
    end
  endfunction

  // Sends frames at rate beats/ns over the air; each goes to the carrier that is free first
  // unless it names its own, and reaches its port after that carrier's latency
  function automatic void offer(bgd_frame frames[$], input real rate = 0.0, input real start = -1.0);
    real now;
    now = start < 0.0 ? $realtime : start;
    if (generation_time < now)
      generation_time = now;
    foreach (air_free[c])
      if (air_free[c] < now)
        air_free[c] = now;
    foreach (frames[i]) begin
      bgd_frame frame;
      int c;
      int beat_count;
      frame = frames[i];
      beat_count = frame.beats.size();
      c = frame.carrier;
      if (c < 0) begin
        c = 0;
        for (int k = 1; k < 4; k++)
          if (air_free[k] < air_free[c])
            c = k;
      end
      if (rate > 0.0) begin
        generation_time += beat_count / rate;
        air_free[c] = (air_free[c] > generation_time ? air_free[c] : generation_time) + beat_count / (rate / 4.0);
        frame.ready_time = air_free[c] + carrier_latency[c];
      end else begin
        frame.ready_time = now + carrier_latency[c];
        air_free[c] += 0.001;
      end
      frame.carrier = c;
      source[c].push_back(frame);
    end
  endfunction

  function automatic void send(bgd_frame frame, int c, real ready_time = -1.0);
    frame.carrier = c;
    frame.ready_time = ready_time < 0.0 ? $realtime : ready_time;
    source[c].push_back(frame);
  endfunction

  task automatic wait_sent(input real limit = 200000.0);
    real deadline;
    deadline = $realtime + limit;
    while (!carriers_idle() && $realtime < deadline)
      @(posedge bb_clk);
    if (!carriers_idle())
      fail("carriers did not take every fragment");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Host sequences

  bit [15:0] next_seq;

  function automatic bit [127:0] random_static();
    return {rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  function automatic bit [63:0] random_dynamic(bit [8:0] flow);
    bit [63:0] word;
    word = {rng.next(), rng.next()};
    if (word[39:32] == 0)
      word[39:32] = 8'd64;
    source_sn[flow] = word[15:0];
    source_ipid[flow] = word[31:16];
    return word;
  endfunction

  task automatic write_static(input bit [8:0] flow, input bit [127:0] word, input bit racing = 0);
    for (int w = 0; w < 4; w++)
      host_write(ADDR_STATIC + 16'(16 * flow + 4 * w), word[32 * w +: 32], racing);
  endtask

  task automatic write_dynamic(input bit [8:0] flow, input bit [63:0] word, input bit racing = 0);
    host_write(ADDR_DYNAMIC + 16'(8 * flow), word[31:0], racing);
    host_write(ADDR_DYNAMIC + 16'(8 * flow + 4), word[63:32], racing);
  endtask

  task automatic write_flow_valid();
    bit [31:0] words [16];
    foreach (words[w])
      words[w] = 0;
    foreach (active_flows[i])
      words[active_flows[i] / 32][active_flows[i] % 32] = 1;
    foreach (words[w])
      if (words[w] != 0 || model.flow_valid[32 * w +: 32] != 0)
        host_write(ADDR_FLOW_VALID + 16'(4 * w), words[w]);
  endtask

  // Waits out the core reset, then programs the flows and enables the resequencer at base
  task automatic bring_up(input bit [15:0] base, input bit [15:0] timeout_value);
    bit [31:0] data;
    int tries;
    bit error;
    bit lost;
    tries = 0;
    forever begin
      host_read(ADDR_CTRL, data, 0, 3'd2, error);
      if (!error)
        break;
      tries++;
      if (tries > 200) begin
        fail("the core never answered after reset");
        return;
      end
    end

    set_timeout(timeout_value);
    foreach (active_flows[i]) begin
      bit [8:0] flow;
      flow = active_flows[i];
      if (!model.flows[flow].static_known)
        write_static(flow, random_static());
      if (!model.flows[flow].dynamic_known)
        write_dynamic(flow, random_dynamic(flow));
    end
    write_flow_valid();
    host_write(ADDR_BASE, {16'd0, base});
    host_write(ADDR_CTRL, 1);
    next_seq = base;
  endtask

  task automatic read_counters(output bit [31:0] counters[7], output bit [31:0] base_value,
                               output bit [31:0] status_value);
    bit error;
    bit lost;
    for (int i = 0; i < 7; i++) begin
      ahb_access(0, ADDR_RELEASED + 16'(4 * i), 0, 3'd2, 1, 2'b10, error, counters[i], lost);
      if (error || lost)
        fail($sformatf("counter read of %04x failed", ADDR_RELEASED + 16'(4 * i)));
    end
    ahb_access(0, ADDR_BASE, 0, 3'd2, 1, 2'b10, error, base_value, lost);
    ahb_access(0, ADDR_STATUS, 0, 3'd2, 1, 2'b10, error, status_value, lost);
  endtask

  // Compares counters, BASE and STATUS without waiting for the egress
  task automatic checkpoint();
    bit [31:0] counters[7];
    bit [31:0] base_value;
    bit [31:0] status_value;
    read_counters(counters, base_value, status_value);
    if (verbose)
      info($sformatf("counters %0d %0d %0d %0d %0d %0d %0d, BASE %04x, STATUS %08x", counters[0], counters[1],
                     counters[2], counters[3], counters[4], counters[5], counters[6], base_value, status_value));
    model.check_quiet(counters, base_value, status_value);
    report_model();
  endtask

  // Shortens TIMEOUT to one cycle once nothing is in flight; the model gives up its holes first
  // because the packets behind them leave before the write is acknowledged.
  task automatic expire_timeouts();
    void'(model.settle());
    report_model();
    set_timeout(16'd1);
  endtask

  // Lets every fragment and timeout run out, then checks the counters against the model
  task automatic quiesce(input string label);
    int skips;
    int limit;
    real deadline;
    longint idle_needed;
    longint quiet_from;

    wait_sent();
    wait_cycles(80);
    skips = model.settle();
    report_model();

    limit = model.timeout;
    deadline = $realtime + (skips + 4) * (limit + 24) * core_period + 3000.0;
    if (deadline > $realtime + 20000.0)
      deadline = $realtime + 20000.0;
    while (model.mandatory_pending() != 0 && $realtime < deadline)
      @(posedge core_clk);
    if (model.mandatory_pending() != 0)
      fail($sformatf("%s: %0d packets never left, first %s", label, model.mandatory_pending(),
                     model.first_pending()));

    // a racing packet may still be held behind a run of gaps that the timeout works through one at a time
    quiet_from = 0;
    if (model.optional_pending() != 0) begin
      bit [31:0] status;
      host_value(ADDR_STATUS, status);
      while (status[9:0] != 0 && $realtime < deadline) begin
        wait_cycles(100);
        host_value(ADDR_STATUS, status);
      end
      quiet_from = core_cycles;
    end

    idle_needed = model.optional_pending() != 0 || skips != 0 ? limit + 120 : 120;
    while ((core_cycles - (last_beat_cycle > quiet_from ? last_beat_cycle : quiet_from) < idle_needed ||
            packet_beats != 0) && $realtime < deadline)
      @(posedge core_clk);
    model.resolve_optional();
    model.settle_host_writes();
    report_model();
    checkpoint();
    if (verbose)
      info($sformatf("%s: quiet at expected %04x, %0d released", label, model.expected, model.released));
  endtask

  // ------------------------------------------------------------------
  // Tests

  function automatic void use_flows(int count);
    bit [8:0] choices [$];
    choices = '{9'd3, 9'd130, 9'd257, 9'd384, 9'd511, 9'd0, 9'd200, 9'd450, 9'd77, 9'd301, 9'd128, 9'd383};
    active_flows.delete();
    for (int i = 0; i < count; i++)
      active_flows.push_back(choices[i]);
    last_flow = active_flows[0];
  endfunction

  // At the end of the workload window each carrier may still hold the fragment that has just reached it
  localparam int WORKLOAD_WAITING_MAX = 4 * 8;

  task automatic test_workload();
    bgd_frame frames[$];
    bgd_frame tail[$];
    real window_start;
    real window_end;
    real window;
    longint cycles_start;
    longint egress_start;
    longint egress_at_end;
    longint offered_beats;
    longint taken_beats;
    longint waiting_beats;

    use_flows(8);
    bring_up(16'hFB40, 16'h0400);
    carrier_latency = '{0.0, 9.0, 18.0, 27.0};
    make_frames(frames, next_seq, 1100, SIZE_MIXED, 250);
    make_frames(tail, next_seq + 16'd1100, 420, SIZE_33, 250);
    foreach (tail[i])
      frames.push_back(tail[i]);

    cycles_start = core_cycles;
    egress_start = egress_beats;
    carrier_beats = 0;
    max_backlog = 0;
    offer(frames, 1.5625, $realtime + 20.0);

    // The window runs from the first fragment's arrival at its port to the last one's
    window_start = frames[0].ready_time;
    window_end = frames[0].ready_time;
    offered_beats = 0;
    foreach (frames[i]) begin
      offered_beats += frames[i].beats.size();
      if (frames[i].ready_time < window_start)
        window_start = frames[i].ready_time;
      if (frames[i].ready_time > window_end)
        window_end = frames[i].ready_time;
    end
    window = window_end - window_start;
    #(window_end - $realtime);
    taken_beats = carrier_beats;
    egress_at_end = egress_beats;
    wait_sent();
    quiesce("workload");

    waiting_beats = offered_beats - taken_beats;
    $display("FIGURE workload_offered_gbps_x100 %0d", int'($floor(100.0 * 64.0 * real'(offered_beats) / window)));
    $display("FIGURE workload_taken_gbps_x100 %0d", int'($floor(100.0 * 64.0 * real'(taken_beats) / window)));
    $display("FIGURE workload_waiting_beats %0d", waiting_beats);
    $display("FIGURE workload_egress_permille %0d",
             int'($floor(1000.0 * real'(egress_at_end - egress_start) / (window / core_period))));
    $display("FIGURE workload_backlog_max %0d", max_backlog);
    $display("FIGURE workload_start_ns %0d", int'(window_start));
    $display("FIGURE workload_end_ns %0d", int'(window_end));
    $display("FIGURE cycles %0d", core_cycles - cycles_start);
    if (waiting_beats > WORKLOAD_WAITING_MAX)
      fail($sformatf("the carriers took %0d of the %0d beats offered in the window, %0d still waiting (at most %0d)",
                     taken_beats, offered_beats, waiting_beats, WORKLOAD_WAITING_MAX));
    if (max_backlog > 3)
      fail($sformatf("a demodulator queued %0d fragments at 100 Gb/s", max_backlog));
  endtask

  task automatic measure_drain(input string figure);
    int permille;
    permille = drain_beats == 0 ? 0 : int'((1000 * drain_beats) / (drain_last - drain_first + 1));
    $display("FIGURE %s %0d", figure, permille);
    info($sformatf("%s: %0d beats in %0d cycles", figure, drain_beats, drain_last - drain_first + 1));
    if (permille < 1000)
      fail($sformatf("backlog drained at %0d beats per 1000 cycles", permille));
    drain_member.delete();
    drain_beats = 0;
    drain_first = 0;
    drain_last = 0;
  endtask

  task automatic test_drain();
    bgd_frame frames[$];
    bgd_frame first;
    bit [31:0] status;
    int backlog;

    use_flows(4);
    bring_up(16'(rng.next()), 16'hFFFF);
    backlog = 480;
    make_frames(frames, next_seq, backlog + 1, SIZE_MIN, 600);
    first = frames.pop_front();
    offer(frames);
    wait_sent();
    wait_cycles(200);
    host_value(ADDR_STATUS, status, 1);
    if (status[9:0] != 10'(backlog))
      fail($sformatf("%0d fragments held before the drain, expected %0d", status[9:0], backlog));

    drain_member[first.id] = 1;
    foreach (frames[i])
      drain_member[frames[i].id] = 1;
    send(first, 2);
    quiesce("drain");
    measure_drain("drain_beats_permille");
  endtask

  task automatic test_reorder();
    bgd_frame frames[$];

    use_flows(8);
    bring_up(16'hFE90, 16'hFFFF);

    // blocks shuffled across carriers, through the sequence wrap
    make_frames(frames, next_seq, 700, SIZE_MIXED);
    shuffle_blocks(frames, 96);
    foreach (frames[i])
      frames[i].carrier = rng.range(0, 3);
    offer(frames, 1.2);
    quiesce("shuffled");
    next_seq += 16'd700;

    // a whole window sent backwards
    make_frames(frames, next_seq, 400, SIZE_MIXED);
    frames.reverse();
    offer(frames);
    quiesce("reversed");
    next_seq += 16'd400;

    // carriers far apart in latency
    carrier_latency = '{0.0, 45.0, 90.0, 135.0};
    make_frames(frames, next_seq, 500, SIZE_MIXED);
    offer(frames, 1.4);
    quiesce("skewed");
    next_seq += 16'd500;
    carrier_latency = '{0.0, 0.0, 0.0, 0.0};

    // flows in turn: each flow's SN counts its own packets, while the group number steps by the flow count
    sn_step_one = 1;
    sn_checked = 0;
    frames.delete();
    for (int i = 0; i < 600; i++) begin
      bgd_frame frame;
      frame = new_frame(next_seq + 16'(i), active_flows[i % active_flows.size()], 32);
      sn_of_id[frame.id] = source_sn[frame.flow];
      frames.push_back(frame);
    end
    sn_step_one = 0;
    offer(frames, 1.4);
    quiesce("flows in turn");
    next_seq += 16'd600;
    if (sn_checked != 600)
      fail($sformatf("flows in turn: %0d of 600 packets had their SN checked", sn_checked));
  endtask

  task automatic test_loss();
    bgd_frame frames[$];
    bgd_frame missing;
    bgd_frame later;
    bgd_frame faded;
    bit [15:0] base;
    int timeout_cycles;
    int delivered_count;
    int skipped_count;

    use_flows(4);
    bring_up(16'(rng.next()), 16'd300);

    // timeout gives up a hole, then the straggler is late
    make_frames(frames, next_seq, 7, SIZE_MIXED);
    missing = frames.pop_front();
    offer(frames);
    quiesce("timeout");
    send(missing, 1);
    quiesce("straggler");
    next_seq += 16'd7;

    // an idle gap longer than the limit must not count toward the next timeout
    for (int round = 0; round < 3; round++) begin
      wait_cycles(700);
      make_frames(frames, next_seq, 2, SIZE_MIN);
      send(frames[1], round % 4);
      send(frames[0], (round + 1) % 4, $realtime + 40.0 + 30.0 * round);
      quiesce("idle gap");
      next_seq += 16'd2;
    end

    // The pointer leaves a released fragment for a gap, so the timer restarts there, the gap goes TIMEOUT + 1
    // cycles later and the fragment held behind it is released in the next cycle. Its first beat then follows the
    // released fragment's by exactly TIMEOUT + 2 cycles, whichever beat count set the spacing before.
    for (int trial = 0; trial < 6; trial++) begin
      bgd_frame leading;
      bgd_frame trailing;
      int lengths [3];
      int timeout_value;
      longint distance;
      lengths = '{32, 33, 64};
      timeout_value = trial % 2 == 0 ? 45 : 46;
      set_timeout(16'(timeout_value));
      leading = new_frame(next_seq, active_flows[0], lengths[trial / 2]);
      trailing = new_frame(next_seq + 16'd2, active_flows[1], 32);
      model.give_up(next_seq + 16'd1);
      report_model();
      send(trailing, 0);
      send(leading, 1, $realtime + 10.0);
      quiesce("gap behind a release");
      next_seq += 16'd3;
      if (!first_beat_cycle.exists(leading.id) || !first_beat_cycle.exists(trailing.id)) begin
        fail("gap behind a release: a fragment beside the gap was not delivered");
        continue;
      end
      distance = first_beat_cycle[trailing.id] - first_beat_cycle[leading.id];
      if (distance != timeout_value + 2)
        fail($sformatf("TIMEOUT %0d: the fragment behind a gap left %0d cycles after the %0d-byte one ahead, not %0d",
                       timeout_value, distance, leading.length, timeout_value + 2));
    end

    // last line of the missing fragment swept across the skip cycle
    timeout_cycles = 60;
    set_timeout(timeout_cycles);
    delivered_count = 0;
    skipped_count = 0;
    for (int trial = 0; trial < 25; trial++) begin
      real start;
      real offset;
      make_frames(frames, next_seq, 2, SIZE_MIN, 0);
      start = $realtime + 10.0;
      offset = timeout_cycles * core_period + (trial - 6) * core_period / 2.0;
      frames[0].race = RACE_LOST_LATE;
      send(frames[1], 0, start);
      send(frames[0], 1, start + offset);
      wait_sent();
      wait_cycles(timeout_cycles + 80);
      if (delivered.exists(frames[0].id))
        delivered_count++;
      else
        skipped_count++;
      next_seq += 16'd2;
    end
    quiesce("skip sweep");
    $display("FIGURE loss_sweep_delivered %0d", delivered_count);
    $display("FIGURE loss_sweep_skipped %0d", skipped_count);
    if (delivered_count == 0 || skipped_count == 0)
      fail("the sweep did not straddle the skip cycle");

    // every slot of the sweep comes round again and must be free
    set_timeout(16'd1000);
    make_frames(frames, next_seq, 540, SIZE_MIN);
    offer(frames, 1.8);
    quiesce("slots reused");
    next_seq += 16'd540;

    // an open fragment passed by more than half the sequence space is still late at its last line
    set_timeout(16'd200);
    model.waiting_timeouts = 1;
    missing = new_frame(model.expected, active_flows[0], 64);
    missing.gaps[2] = 18000;
    send(missing, 0);
    while (beat_index[0] < 2)
      @(posedge bb_clk);
    wait_cycles(40);
    frames.delete();
    for (int step = 1; step <= 56; step++)
      frames.push_back(new_frame(missing.seq + 16'(600 * step), active_flows[1 + step % 3], 32));
    foreach (frames[i])
      frames[i].carrier = 1;
    offer(frames);
    wait_sent(60000.0);
    model.waiting_timeouts = 0;
    expire_timeouts();
    quiesce("passed open fragment");
    if (delivered.exists(missing.id))
      fail("a fragment passed while open was delivered");
    set_timeout(16'd300);
    make_frames(frames, model.expected, 540, SIZE_MIN);
    offer(frames, 1.8);
    quiesce("after passed open fragment");

    // a carrier that fades inside an accepted fragment gives the slot up once the timeout passes it
    base = model.expected;
    faded = new_frame(base, active_flows[0], 64);
    faded.gaps[3] = 6000;
    send(faded, 1);
    while (beat_index[1] < 3)
      @(posedge bb_clk);
    wait_cycles(40);
    model.give_up(base);
    report_model();
    make_frames(frames, base + 16'd1, 600, SIZE_MIN);
    foreach (frames[i])
      frames[i].carrier = i % 3 == 0 ? 0 : i % 3 + 1;
    offer(frames, 1.2);
    wait_sent(40000.0);
    quiesce("faded carrier");
    if (delivered.exists(faded.id))
      fail("the faded fragment was delivered");
    if (!delivered.exists(frames[511].id))
      fail($sformatf("fragment %04x in the faded fragment's slot was not delivered", frames[511].seq));

    // after a fade longer than half the sequence space every fragment looks late, and the late restart
    // picks the traffic up after 16 of them
    set_timeout(16'd300, 16);
    base = model.expected + 16'd39060;
    make_frames(frames, base, 40, SIZE_MIN);
    foreach (frames[i])
      frames[i].carrier = 2;
    offer(frames, 1.0);
    quiesce("long fade");
    foreach (frames[i])
      if (delivered.exists(frames[i].id) != (i >= 16))
        fail($sformatf("long fade: fragment %0d of 40 delivered %0d, expected %0d", i, delivered.exists(frames[i].id),
                       i >= 16));

    // the same with the restart turned off: every fragment stays late
    set_timeout(16'd300, 0);
    make_frames(frames, model.expected + 16'd40000, 20, SIZE_MIN);
    offer(frames, 1.0);
    quiesce("long fade, no restart");
    foreach (frames[i])
      if (delivered.exists(frames[i].id))
        fail("a far-behind fragment was delivered with the late restart off");
    set_timeout(16'd300, 16);
    make_frames(frames, model.expected, 100, SIZE_MIXED);
    offer(frames, 1.5);
    quiesce("after long fade");

    // the same long fade with a carrier stopped in mid-fragment, from a new BASE
    host_write(ADDR_CTRL, 0);
    test_restart_open();

    // the restart passes an open fragment that completes as the restarting first line is checked
    host_write(ADDR_CTRL, 0);
    test_restart_slot();
  endtask

  // A carrier that stops in mid-fragment must not keep the late restart from picking the traffic up
  task automatic test_restart_open();
    bgd_frame stalled;
    bgd_frame frames[$];
    bit [15:0] base;
    bit [31:0] late_before;
    bit [31:0] late_after;
    bit [31:0] released_before;
    bit [31:0] released_after;
    real deadline;
    int delivered_count;
    int late_count;
    int late_most;

    use_flows(4);
    base = 16'(rng.next());
    bring_up(base, 16'd1024);

    // carrier 3 opens fragment base with three of its eight beats and falls silent
    stalled = new_frame(base, active_flows[3], 64);
    stalled.gaps[3] = 6000;
    send(stalled, 3);
    while (beat_index[3] < 3)
      @(posedge bb_clk);
    host_value(ADDR_LATE, late_before);
    host_value(ADDR_RELEASED, released_before);
    #2000.0;

    // 60 fragments far behind, in turn over the other three carriers
    for (int i = 0; i < 60; i++) begin
      bgd_frame frame;
      frame = new_frame(base + 16'd40000 + 16'(i), active_flows[i % 4], 40);
      frame.carrier = i % 3;
      frames.push_back(frame);
    end

    // First lines found in the cycle that reaches the late limit are dropped too, so the model leaves the three
    // after the limit open either way
    for (int i = model.late_limit; i < model.late_limit + 3; i++)
      frames[i].race = RACE_LOST_LATE;
    offer(frames);
    deadline = $realtime + 6000.0;
    while ((source[0].size() != 0 || source[1].size() != 0 || source[2].size() != 0) && $realtime < deadline)
      @(posedge bb_clk);
    wait_cycles(600);
    if (beat_index[3] != 3)
      fail("restart behind an open fragment: carrier 3 resumed before the check");

    host_value(ADDR_LATE, late_after);
    host_value(ADDR_RELEASED, released_after);
    late_count = late_after - late_before;
    late_most = model.late_limit + 3;
    delivered_count = 0;
    foreach (frames[i])
      if (delivered.exists(frames[i].id))
        delivered_count++;
    $display("FIGURE restart_open_late %0d", late_count);
    $display("FIGURE restart_open_delivered %0d", delivered_count);
    if (late_count > late_most)
      fail($sformatf("restart behind an open fragment: %0d of 60 far-behind fragments dropped late, at most %0d allowed",
                     late_count, late_most));
    if (delivered_count != 60 - late_count || released_after - released_before != delivered_count)
      fail($sformatf("restart behind an open fragment: %0d delivered and %0d released of 60 with %0d late",
                     delivered_count, released_after - released_before, late_count));

    // the rest of the stalled fragment arrives after the restart and is dropped as late
    quiesce("restart behind an open fragment");
    if (delivered.exists(stalled.id))
      fail("restart behind an open fragment: the stalled fragment was delivered");
  endtask

  // Carrier 0 starts this many bb_clk edges after carrier 3 in the restart sweep
  localparam int RESTART_SLOT_LEAD = 100;

  // A late restart into the slot of an open fragment that completes around the marking cycle
  task automatic test_restart_slot();
    bgd_frame open_fragment;
    bgd_frame frames[$];
    bit [15:0] base;
    bit [31:0] late_before;
    bit [31:0] late_after;
    bit [31:0] duplicate_before;
    bit [31:0] duplicate_after;
    real start;
    int offset;
    int delivered_count;

    use_flows(4);
    bring_up(16'(rng.next()), 16'd1000);
    set_timeout(16'd1000, 2);
    delivered_count = 0;

    // The last beat of the open fragment follows the second beat of the restarting one by 1 to 3 bb_clk edges,
    // so it completes in the restart cycle, in the marking cycle or while still open. One edge earlier it would
    // complete ahead of the restart and hold it off.
    for (int trial = 0; trial < 9; trial++) begin
      offset = 1 + trial % 3;
      base = model.expected;
      host_value(ADDR_LATE, late_before);
      host_value(ADDR_DUPLICATE, duplicate_before);

      // two far-behind fragments reach the late limit, then base + 39936, in the slot of base, restarts
      frames.delete();
      frames.push_back(new_frame(base + 16'd39934, active_flows[0], 32));
      frames.push_back(new_frame(base + 16'd39935, active_flows[1], 32));
      for (int i = 0; i < 4; i++)
        frames.push_back(new_frame(base + 16'd39936 + 16'(i), active_flows[i], 32));

      // carrier 3 opens base with three of its eight beats
      open_fragment = new_frame(base, active_flows[3], 64);
      open_fragment.gaps[3] = RESTART_SLOT_LEAD + 2 + offset;
      @(posedge bb_clk);
      start = $realtime + BB_PERIOD / 2.0;
      send(open_fragment, 3, start);
      foreach (frames[i])
        send(frames[i], 0, start + RESTART_SLOT_LEAD * BB_PERIOD);
      wait_sent();
      quiesce("restart beside a completing fragment");

      host_value(ADDR_LATE, late_after);
      host_value(ADDR_DUPLICATE, duplicate_after);
      if (delivered.exists(frames[2].id))
        delivered_count++;
      else
        fail($sformatf("restart beside a completing fragment: %04x in the slot of %04x was not delivered (offset %0d)",
                       frames[2].seq, base, offset));
      for (int i = 3; i < 6; i++)
        if (!delivered.exists(frames[i].id))
          fail($sformatf("restart beside a completing fragment: %04x after the restart was not delivered",
                         frames[i].seq));
      if (delivered.exists(open_fragment.id))
        fail($sformatf("restart beside a completing fragment: the passed %04x was delivered", base));
      if (duplicate_after != duplicate_before || late_after - late_before != 3)
        fail($sformatf("restart beside a completing fragment: CNT_DUPLICATE +%0d and CNT_LATE +%0d, expected +0 and +3",
                       duplicate_after - duplicate_before, late_after - late_before));
    end
    $display("FIGURE restart_slot_delivered %0d", delivered_count);
    set_timeout(16'd1000, 16);
  endtask

  task automatic test_overrun();
    bgd_frame frames[$];
    bgd_frame waiter;
    bgd_frame near;
    bgd_frame twin;
    bgd_frame far;
    bgd_frame first;
    bgd_frame open_fragment;
    bgd_frame entering;
    bit [15:0] base;
    real stall_start;
    real stop_start;

    use_flows(4);
    bring_up(16'(rng.next()), 16'hFFFF);

    // a fragment still on its way is kept while another waits ahead of the window
    base = next_seq;
    make_frames(frames, base, 1, SIZE_MIXED);
    first = frames[0];
    make_frames(frames, base + 16'd3, 1, SIZE_MIXED);
    offer(frames);
    make_frames(frames, base + 16'd100, 1, SIZE_MIXED);
    offer(frames);
    wait_sent();
    wait_cycles(100);
    make_frames(frames, base + 16'd600, 1, SIZE_MIXED);
    send(frames[0], 2);
    wait_sent();
    wait_cycles(1200);
    checkpoint();
    send(first, 1);
    wait_sent();
    wait_cycles(100);

    // once the timeout runs out, the gaps in front of the waiting fragment go at one per cycle, and the
    // release of base + 3 gives the next gap a full timeout
    set_timeout(16'd1000);
    model.expire_waiting();
    report_model();
    wait_cycles(2150);
    checkpoint();
    if (model.expected != base + 16'd89)
      fail($sformatf("window overrun stopped at %04x, expected %04x", model.expected, base + 16'd89));
    expire_timeouts();
    quiesce("window overrun");
    if (!delivered.exists(first.id))
      fail("the fragment on its way during the wait was not delivered");

    // resynchronization with nothing held waits for the timeout too
    set_timeout(16'd2000);
    base = model.expected;
    make_frames(frames, base, 1, SIZE_MIXED);
    first = frames[0];
    make_frames(frames, (base + 16'd1000) & ~16'h0020, 1, SIZE_MIXED);
    far = frames[0];
    send(far, 3);
    wait_sent();
    wait_cycles(500);
    checkpoint();
    send(first, 0);
    quiesce("resync");
    if (!delivered.exists(first.id) || !delivered.exists(far.id) || model.expected != far.seq + 16'd1)
      fail($sformatf("resync: first fragment delivered %0d, far fragment delivered %0d, expected %04x",
                     delivered.exists(first.id), delivered.exists(far.id), model.expected));
    set_timeout(16'hFFFF);

    // nearest waiting fragment wins the jump, the lower carrier on a tie
    base = model.expected;
    ready_mode = READY_LOW;
    make_frames(frames, base + 16'd5, 16, SIZE_MIN);
    offer(frames);
    wait_sent();
    wait_cycles(300);
    model.set_release_hold(1);
    make_frames(frames, base + 16'd2000, 1, SIZE_MIXED);
    far = frames[0];
    send(far, 2);
    wait_sent();
    wait_cycles(300);
    make_frames(frames, base + 16'd1700, 1, SIZE_MIXED);
    near = frames[0];
    twin = copy_frame(near);
    send(near, 1, $realtime + 5.0);
    send(twin, 3, $realtime + 5.0);
    wait_cycles(300);
    ready_mode = READY_HIGH;
    model.set_release_hold(0);
    report_model();
    wait_cycles(300);
    expire_timeouts();
    quiesce("nearest waiting");

    // last line of a fragment at the pointer swept across the start of a far-ahead wait with nothing held
    set_timeout(16'd1);
    model.immediate_timeouts = 1;
    for (int trial = 0; trial < 13; trial++) begin
      bgd_frame near_end;
      real start;
      base = model.expected;
      near_end = new_frame(base, active_flows[0], 32);
      near_end.race = RACE_LOST_LATE;
      make_frames(frames, base + 16'd1000, 1, SIZE_MIN);
      start = $realtime + 10.0;
      send(near_end, 0, start);
      send(frames[0], 1, start + 2 * BB_PERIOD + (trial - 6) * core_period / 2.0);
      quiesce("wait against last line");
    end

    // a fragment a few numbers ahead of the pointer is granted around the jump to a far-ahead fragment
    for (int trial = 0; trial < 13; trial++) begin
      bgd_frame ahead_end;
      real start;
      base = model.expected;
      ahead_end = new_frame(base + 16'd5, active_flows[1], 32);
      ahead_end.race = RACE_LOST_LATE;
      make_frames(frames, base + 16'd700, 1, SIZE_MIN);
      start = $realtime + 10.0;
      send(ahead_end, 0, start);
      send(frames[0], 1, start + 2 * BB_PERIOD + (trial - 6) * core_period / 2.0);
      quiesce("jump against a grant");
    end
    model.immediate_timeouts = 0;
    make_frames(frames, model.expected, 540, SIZE_MIN);
    offer(frames, 1.8);
    quiesce("slots after the wait sweep");

    // eg_tready low for 5 us at full load
    set_timeout(16'd200);
    drop_when_full = 1;
    source_depth = 4;
    race_near_holes = 1;
    make_frames(frames, model.expected, 3300, SIZE_MIXED);
    stall_start = $realtime + 1000.0;
    turbulent_from = stall_start;
    turbulent_until = stall_start + 7000.0;
    offer(frames, 1.5625);
    while ($realtime < stall_start)
      @(posedge core_clk);
    ready_mode = READY_LOW;
    model.set_release_hold(1);
    #(5000.0);
    ready_mode = READY_HIGH;
    model.set_release_hold(0);
    report_model();
    wait_sent();
    drop_when_full = 0;

    // the gaps left in the last window after the traffic ends take a full timeout each
    wait_cycles(2000);
    expire_timeouts();
    quiesce("egress stalled");
    info($sformatf("egress stall: %0d fragments dropped by the demodulators", holes_made));
    set_timeout(16'd200);

    // every carrier stopped for 5 us
    make_frames(frames, model.expected, 2800, SIZE_MIXED);
    stop_start = $realtime + 1000.0;
    turbulent_from = 0.0;
    turbulent_until = 0.0;
    holes_made = 0;
    begin
      bgd_frame kept[$];
      real time_of_frame;
      time_of_frame = $realtime;
      foreach (frames[i]) begin
        time_of_frame += frames[i].beats.size() / 1.5625;
        if (time_of_frame >= stop_start && time_of_frame < stop_start + 5000.0)
          make_hole(frames[i]);
        else
          kept.push_back(frames[i]);
      end
      frames = kept;
    end
    offer(frames, 1.5625);
    wait_sent();
    quiesce("carriers stopped");
    info($sformatf("carrier stop: %0d sequence numbers lost in the air", holes_made));
    race_near_holes = 0;

    // clean traffic afterwards
    set_timeout(16'h0400);
    make_frames(frames, model.expected, 300, SIZE_MIXED);
    offer(frames, 1.5625);
    quiesce("after overrun");

    // window entered as oldest steps past a fragment in flight
    // 0FFF and 1000 leave two cycles apart, and when the last line of 0FFF is read, oldest becomes 1000 and
    // 11FF, waiting one window ahead of 0FFF, is inside. Nothing is held at that moment, so 1001, open at
    // expected, must be neither skipped nor passed.
    set_timeout(16'hFFFF);
    host_write(ADDR_CTRL, 0);
    host_write(ADDR_BASE, 16'h0FFE);
    host_write(ADDR_CTRL, 1);
    make_frames(frames, 16'h0FFF, 2, SIZE_MIN);
    open_fragment = new_frame(16'h1001, active_flows[1], 32);
    open_fragment.gaps[2] = 600;
    entering = new_frame(16'h11FF, active_flows[2], 32);
    entering.gaps[2] = 900;
    send(open_fragment, 2);
    send(frames[0], 0);
    send(frames[1], 0);
    send(entering, 1);
    wait_cycles(200);
    model.give_up(16'h0FFE);
    for (int seq = 16'h1002; seq < 16'h11FF; seq++)
      model.give_up(16'(seq));
    report_model();
    set_timeout(16'd1);
    quiesce("window entered on a read");
    if (!delivered.exists(open_fragment.id))
      fail("fragment 1001 was lost when 11FF entered the window with nothing held");

    // the skip passes an open fragment while the next one for its slot waits, from a new BASE
    host_write(ADDR_CTRL, 0);
    test_overrun_slot();
  endtask

  // A fragment waiting one window ahead of an open fragment takes that slot once the overrun skip passes it
  task automatic test_overrun_slot();
    bgd_frame open_fragment;
    bgd_frame waiting_fragment;
    bit [15:0] base;
    bit [31:0] late_before;
    bit [31:0] late_after;
    bit [31:0] duplicate_before;
    bit [31:0] duplicate_after;

    use_flows(4);
    base = 16'(rng.next());
    bring_up(base, 16'd20);

    // carrier 1 opens base with three of its eight beats and stalls
    open_fragment = new_frame(base, active_flows[1], 64);
    open_fragment.gaps[3] = 600;
    send(open_fragment, 1);
    while (beat_index[1] < 3)
      @(posedge bb_clk);
    host_value(ADDR_LATE, late_before);
    host_value(ADDR_DUPLICATE, duplicate_before);
    #200.0;

    // base + 512 waits ahead of the window until the timeout skips base, then is checked in the marking cycle
    model.waiting_timeouts = 1;
    waiting_fragment = new_frame(base + 16'd512, active_flows[0], 32);
    send(waiting_fragment, 0);
    wait_sent();
    model.waiting_timeouts = 0;
    expire_timeouts();
    quiesce("overrun beside an open fragment");

    host_value(ADDR_LATE, late_after);
    host_value(ADDR_DUPLICATE, duplicate_after);
    $display("FIGURE overrun_slot_delivered %0d", delivered.exists(waiting_fragment.id));
    if (!delivered.exists(waiting_fragment.id))
      fail($sformatf("overrun beside an open fragment: %04x in the slot of the passed %04x was not delivered",
                     waiting_fragment.seq, base));
    if (delivered.exists(open_fragment.id))
      fail($sformatf("overrun beside an open fragment: the passed %04x was delivered", base));
    if (duplicate_after != duplicate_before || late_after - late_before != 1)
      fail($sformatf("overrun beside an open fragment: CNT_DUPLICATE +%0d and CNT_LATE +%0d, expected +0 and +1",
                     duplicate_after - duplicate_before, late_after - late_before));
  endtask

  task automatic test_errors();
    bgd_frame frames[$];
    bgd_frame frame;
    bgd_frame copy;
    bit [15:0] base;
    real start;

    use_flows(4);
    bring_up(16'(rng.next()), 16'hFFFF);

    // duplicate of a held fragment
    base = next_seq;
    make_frames(frames, base, 2, SIZE_MIXED);
    send(frames[1], 0);
    wait_sent();
    wait_cycles(60);
    send(copy_frame(frames[1]), 2);
    wait_sent();
    wait_cycles(60);
    send(frames[0], 1);
    quiesce("held duplicate");

    // two carriers with one seq on the same edge, then three edges apart
    make_frames(frames, base + 16'd2, 2, SIZE_MIXED);
    send(frames[0], 1, $realtime + 4.0);
    send(copy_frame(frames[0]), 3, $realtime + 4.0);
    send(frames[1], 3, $realtime + 30.0);
    send(copy_frame(frames[1]), 0, $realtime + 30.0 + 3 * BB_PERIOD);
    quiesce("simultaneous duplicates");

    // a slow fragment holds its slot while another carrier brings the same seq
    frame = new_frame(base + 16'd4, active_flows[1], 64);
    foreach (frame.gaps[i])
      if (i > 0)
        frame.gaps[i] = 12;
    send(frame, 0, $realtime + 4.0);
    send(copy_frame(frame), 1, $realtime + 4.0 + 20 * BB_PERIOD);
    quiesce("open slot duplicate");

    // late: released already, far behind, exactly half the sequence space ahead of expected (behind by the serial
    // order, (seq - expected) mod 65536 = 32768), and more than half ahead
    send(copy_frame(frame), 2);
    make_frames(frames, base - 16'd20000, 1, SIZE_MIXED);
    send(frames[0], 3);
    make_frames(frames, model.expected + 16'h8000, 1, SIZE_MIXED);
    send(frames[0], 0);
    make_frames(frames, base + 16'd40000, 1, SIZE_MIXED);
    send(frames[0], 1);
    quiesce("late");

    // malformed, each beat sequence on its own carrier
    base = model.expected;
    send(raw_frame(base, 3, 1, 1, 0), 0);
    send(raw_frame(base, 4, 1, 1, 1), 1);
    send(raw_frame(base + 16'd1, 9, 1, 1, 0), 2);
    send(raw_frame(base + 16'd2, 1, 1, 1, 0), 3);
    wait_sent();
    send(raw_frame(base, 2, 0, 0, 0), 0);
    send(raw_frame(base, 1, 0, 1, 0), 1);
    send(raw_frame(base - 16'd5, 3, 1, 1, 2), 2);
    wait_sent();
    make_frames(frames, base, 3, SIZE_MIXED);
    offer(frames);
    quiesce("malformed");
    base += 16'd3;

    // malformed while its seq is held: malformed wins over duplicate
    make_frames(frames, base, 2, SIZE_MIXED);
    send(frames[1], 0);
    wait_sent();
    wait_cycles(60);
    send(raw_frame(base + 16'd1, 4, 1, 1, 4), 1);
    wait_sent();
    send(frames[0], 2);
    quiesce("malformed duplicate");
    base += 16'd2;

    // sof inside an open fragment aborts it; the slot is free again afterwards
    make_frames(frames, base, 3, SIZE_MIXED);
    send(raw_frame(base + 16'd1, 3, 1, 0, 0), 0);
    send(frames[0], 0);
    send(raw_frame(base - 16'd50, 3, 1, 0, 0), 3);
    send(frames[2], 3);
    wait_sent();
    wait_cycles(40);
    send(frames[1], 1);
    quiesce("aborted");
    base += 16'd3;

    // two carriers with the same seqs from full FIFOs
    // Carriers 0 and 1 get the same beats on the same edges while the resequencer is disabled, so each FIFO
    // holds the rest of the first fragment and the whole second one. Carrier 0 wins the first tie. Its
    // packer then takes one word per cycle, as carrier 1 does while it discards, since no other writer or read
    // meets its banks. The next first lines must meet in one cycle again, and carrier 0 must win those ties too.
    host_write(ADDR_CTRL, 0);
    start = $realtime + 4.0;
    frames.delete();
    for (int i = 0; i < 3; i++) begin
      frames.push_back(new_frame(base + 16'(i), active_flows[i], 32));
      send(frames[i], 0, start);
      send(copy_frame(frames[i]), 1, start);
    end
    wait_cycles(120);
    if (car_ready[0] || car_ready[1])
      fail("carrier ports stayed open while the resequencer was disabled");
    host_write(ADDR_CTRL, 1);
    quiesce("duplicates from full FIFOs");
    foreach (frames[i])
      if (!delivered.exists(frames[i].id))
        fail($sformatf("seq %0d from full FIFOs did not leave with the copy of carrier 0", frames[i].seq));
    base += 16'd3;

    // ordinary traffic afterwards
    make_frames(frames, base, 200, SIZE_MIXED);
    offer(frames, 1.2);
    quiesce("after errors");
  endtask

  task automatic test_stalls();
    bgd_frame frames[$];

    use_flows(6);
    bring_up(16'(rng.next()), 16'h0400);

    ready_mode = READY_RANDOM;
    ready_permille = 500;
    make_frames(frames, next_seq, 500, SIZE_MIXED);
    offer(frames, 1.2);
    wait_sent();
    next_seq += 16'd500;

    ready_mode = READY_BURSTS;
    make_frames(frames, next_seq, 400, SIZE_MIXED);
    offer(frames, 1.4);
    wait_sent();
    next_seq += 16'd400;

    ready_mode = READY_RANDOM;
    ready_permille = 100;
    make_frames(frames, next_seq, 120, SIZE_MIXED);
    offer(frames, 0.8);
    wait_sent();
    wait_cycles(3000);
    next_seq += 16'd120;

    ready_mode = READY_HIGH;
    quiesce("stalls");
  endtask

  task automatic test_host();
    bgd_frame frames[$];
    bit [31:0] data;
    bit error;
    bit lost;
    bit [15:0] unmapped [$];
    bit [8:0] flow;
    bit [63:0] dynamic_word;
    bit [127:0] static_word;

    // reset values
    use_flows(4);
    begin
      int tries;
      tries = 0;
      do begin
        ahb_access(0, ADDR_CTRL, 0, 3'd2, 1, 2'b10, error, data, lost);
        tries++;
      end while (error && tries < 200);
      model.core_state = CORE_RUNNING;
    end
    host_check(ADDR_CTRL);
    host_check(ADDR_TIMEOUT);
    host_check(ADDR_STATUS);
    for (int i = 0; i < 7; i++) begin
      host_value(ADDR_RELEASED + 16'(4 * i), data);
      if (data != 0)
        fail($sformatf("counter %04x reads %0d after reset", ADDR_RELEASED + 16'(4 * i), data));
    end
    for (int w = 0; w < 16; w++)
      host_check(ADDR_FLOW_VALID + 16'(4 * w));

    // ERROR responses: unmapped, misaligned, wrong size; none has an effect
    unmapped = '{16'h0010, 16'h001C, 16'h003C, 16'h0040, 16'h00FC, 16'h0140, 16'h1FFC, 16'h3000, 16'h3FFC,
                 16'h6000, 16'hFFFC, 16'h0001, 16'h0006, 16'h2002, 16'h4003};
    foreach (unmapped[i]) begin
      host_write(unmapped[i], 32'hFFFF_FFFF);
      host_check(unmapped[i]);
    end
    host_write(ADDR_CTRL, 1, 0, 3'd0);
    host_write(ADDR_CTRL, 1, 0, 3'd1);
    host_write(ADDR_TIMEOUT, 5, 0, 3'd3);
    host_check(ADDR_CTRL, 0);
    host_check(ADDR_CTRL);
    host_check(ADDR_TIMEOUT);

    // transfers to another subordinate and IDLE transfers are ignored
    ahb_access(1, ADDR_CTRL, 1, 3'd2, 0, 2'b10, error, data, lost);
    ahb_access(1, ADDR_TIMEOUT, 7, 3'd2, 1, 2'b00, error, data, lost);
    ahb_access(0, ADDR_CTRL, 0, 3'd2, 0, 2'b10, error, data, lost);
    host_check(ADDR_CTRL);
    host_check(ADDR_TIMEOUT);

    // register reads and writes wait the same number of cycles at every phase of core_clk
    begin
      int wait_min;
      int wait_max;
      wait_min = 1000;
      wait_max = 0;
      for (int i = 0; i < 40; i++) begin
        #(rng.range(0, 2499) / 1000.0);
        if (i % 2 == 0)
          host_check(ADDR_CTRL);
        else
          host_write(ADDR_CTRL, 0);
        if (ahb_last_wait != AHB_REGISTER_WAIT)
          fail($sformatf("register access %0d waited %0d hclk cycles, expected %0d", i, ahb_last_wait,
                         AHB_REGISTER_WAIT));
        if (ahb_last_wait < wait_min)
          wait_min = ahb_last_wait;
        if (ahb_last_wait > wait_max)
          wait_max = ahb_last_wait;
      end
      $display("FIGURE ahb_register_wait_min %0d", wait_min);
      $display("FIGURE ahb_register_wait_max %0d", wait_max);
    end

    // read-write registers and unused bits
    host_write(ADDR_TIMEOUT, 32'hFFFF_1234);
    host_check(ADDR_TIMEOUT);
    host_write(ADDR_BASE, 32'h1234_5678);
    host_check(ADDR_BASE, 1);
    host_check(ADDR_STATUS, 1);
    for (int w = 0; w < 16; w++)
      host_write(ADDR_FLOW_VALID + 16'(4 * w), rng.next());
    for (int w = 0; w < 16; w++)
      host_check(ADDR_FLOW_VALID + 16'(4 * w));
    for (int w = 0; w < 16; w++)
      host_write(ADDR_FLOW_VALID + 16'(4 * w), 0);
    host_write(ADDR_CTRL, 32'hFFFF_FFFE);
    host_check(ADDR_CTRL);

    // writes to read-only registers have no effect
    host_write(ADDR_STATUS, 32'hFFFF_FFFF);
    host_write(ADDR_RELEASED, 32'h0000_0055);
    host_write(ADDR_INVALID, 32'h0000_0077);
    host_check(ADDR_STATUS, 1);
    for (int i = 0; i < 7; i++) begin
      host_value(ADDR_RELEASED + 16'(4 * i), data);
      if (data != 0)
        fail($sformatf("counter %04x reads %0d after a write", ADDR_RELEASED + 16'(4 * i), data));
    end

    // context entries: every word reads back, and the staging register is shared
    for (int i = 0; i < 24; i++) begin
      flow = i < 4 ? active_flows[i] : 9'(rng.next());
      write_static(flow, random_static());
      write_dynamic(flow, random_dynamic(flow));
      for (int w = 0; w < 4; w++)
        host_check(ADDR_STATIC + 16'(16 * flow + 4 * w), 1);
      for (int w = 0; w < 2; w++)
        host_check(ADDR_DYNAMIC + 16'(8 * flow + 4 * w), 1);
    end
    static_word = random_static();
    dynamic_word = random_dynamic(active_flows[1]);
    for (int w = 0; w < 3; w++)
      host_write(ADDR_STATIC + 16'(16 * active_flows[0] + 4 * w), static_word[32 * w +: 32]);
    host_write(ADDR_DYNAMIC + 16'(8 * active_flows[1]), dynamic_word[31:0]);
    host_write(ADDR_DYNAMIC + 16'(8 * active_flows[1] + 4), dynamic_word[63:32]);
    host_write(ADDR_STATIC + 16'(16 * active_flows[0] + 12), static_word[127:96]);
    for (int w = 0; w < 4; w++)
      host_check(ADDR_STATIC + 16'(16 * active_flows[0] + 4 * w), 1);

    // traffic with one flow not valid
    active_flows.push_back(9'd99);
    write_static(9'd99, random_static());
    write_dynamic(9'd99, random_dynamic(9'd99));
    active_flows.pop_back();
    write_flow_valid();
    active_flows.push_back(9'd99);
    set_timeout(16'h0400);
    host_write(ADDR_BASE, 16'h7FF0);
    host_write(ADDR_CTRL, 1);
    next_seq = 16'h7FF0;
    make_frames(frames, next_seq, 200, SIZE_MIXED, 200);
    offer(frames, 1.2);
    quiesce("invalid flow");
    next_seq += 16'd200;
    active_flows.pop_back();
    host_check(ADDR_DYNAMIC + 16'(8 * 99), 1);
    host_check(ADDR_DYNAMIC + 16'(8 * 99 + 4), 1);
    for (int i = 0; i < 4; i++)
      for (int w = 0; w < 2; w++)
        host_check(ADDR_DYNAMIC + 16'(8 * active_flows[i] + 4 * w), 1);

    // BASE write while enabled is ignored
    host_write(ADDR_BASE, 16'h0100);
    host_check(ADDR_BASE, 1);

    // dynamic and static writes racing fragments of the same flow
    active_flows = '{active_flows[0], active_flows[1]};
    for (int round = 0; round < 4; round++) begin
      make_frames(frames, next_seq, 150, SIZE_MIN, 900);
      offer(frames, 1.5);
      for (int k = 0; k < 4; k++) begin
        wait_cycles(rng.range(20, 120));
        flow = active_flows[rng.range(0, 1)];
        dynamic_word = model.flows[flow].dynamic_word;
        dynamic_word[15:0] = source_sn[flow];
        dynamic_word[31:16] = source_ipid[flow];
        dynamic_word[39:32] = dynamic_word[39:32] + 8'd1 + 8'(rng.range(0, 200));
        write_dynamic(flow, dynamic_word, 1);
        if (k == 2) begin
          static_word = model.flows[flow].static_word;
          static_word[103:96] = static_word[103:96] ^ 8'(rng.range(1, 255));
          static_word[31:0] = rng.next();
          write_static(flow, static_word, 1);
        end
      end
      quiesce("racing writes");
      next_seq += 16'd150;
    end
    for (int i = 0; i < 2; i++)
      for (int w = 0; w < 2; w++)
        host_check(ADDR_DYNAMIC + 16'(8 * active_flows[i] + 4 * w), 1);

    // a flow switched off and on again keeps its context
    use_flows(4);
    host_write(ADDR_FLOW_VALID + 16'(4 * (active_flows[2] / 32)),
               model.flow_valid[32 * (active_flows[2] / 32) +: 32] & ~(32'd1 << (active_flows[2] % 32)));
    make_frames(frames, next_seq, 60, SIZE_MIXED, 0);
    offer(frames, 1.0);
    quiesce("flow off");
    next_seq += 16'd60;
    write_flow_valid();
    make_frames(frames, next_seq, 60, SIZE_MIXED, 0);
    offer(frames, 1.0);
    quiesce("flow on");
    next_seq += 16'd60;
  endtask

  task automatic traffic(input int count, input real rate, input string label);
    bgd_frame frames[$];
    make_frames(frames, model.expected, count, SIZE_MIXED);
    offer(frames, rate);
    quiesce(label);
  endtask

  // Register values after a core reset, read before the bench writes any
  task automatic check_reset_values(input string label);
    info($sformatf("%s: registers at their reset values", label));
    host_check(ADDR_CTRL);
    host_check(ADDR_TIMEOUT);
    host_check(ADDR_BASE, 1);
    for (int w = 0; w < 16; w++)
      host_check(ADDR_FLOW_VALID + 16'(4 * w));
    checkpoint();
  endtask

  // An AHB write in the first or second hclk cycle after hresetn rises, read back at once
  task automatic access_after_host_reset(input int idle_cycles, input bit [15:0] value);
    bit [15:0] previous;
    previous = model.timeout;
    ahb_release_idle = idle_cycles;
    fork
      ahb_reset_pulse(20.0);
      begin
        #(RESET_DELAY + 1.0);
        set_timeout(value);
      end
    join
    ahb_release_idle = AHB_IDLE_EDGES;
    host_check(ADDR_TIMEOUT);
    info($sformatf("write of TIMEOUT %0d in hclk cycle %0d after hresetn rose, then read back", value,
                   idle_cycles + 1));
    set_timeout(previous);
  endtask

  // hresetn falls half an hclk cycle after the address phase of a write is sampled. The write is cut off in its
  // data phase, before it reaches the core, so TIMEOUT must keep its value.
  task automatic write_cut_by_host_reset(input bit [15:0] value);
    bit error;
    bit lost;
    bit [31:0] rdata;
    int tag;
    tag = ahb_next_tag;
    fork
      ahb_access(1, ADDR_TIMEOUT, {8'd0, model.late_limit, value}, 3'd2, 1, 2'b10, error, rdata, lost);
      begin
        while (!ahb_issue_time.exists(tag))
          @(posedge hclk);
        #(ahb_issue_time[tag] + 1.5 * AHB_PERIOD - RESET_DELAY - $realtime);
        ahb_reset_pulse(20.0);
      end
    join
    ahb_issue_time.delete(tag);
    if (!lost)
      fail($sformatf("write of TIMEOUT %0d ended with %s although hresetn fell in its data phase", value,
                     error ? "ERROR" : "OKAY"));
    host_check(ADDR_TIMEOUT);
  endtask

  // bb_rst_n falls at one point of the bb_clk cycle in which a fragment's last beat is offered. The beat is taken
  // at the next edge or not at all, so the fragment leaves whole or never, and the model judges its bytes.
  task automatic carrier_reset_at_last_beat(input real offset);
    bgd_frame frames[$];
    bgd_frame cut;
    bgd_frame next;
    real edge_time;
    string outcome;

    make_frames(frames, model.expected, 2, SIZE_MIN);
    cut = new_frame(frames[0].seq, frames[0].flow, 64);
    next = frames[1];
    send(cut, 1, $realtime + 10.0);
    do begin
      @(posedge bb_clk);
      edge_time = $realtime;
      #(0.21);
    end while (!(source[1].size() == 1 && source[1][0] == cut && beat_index[1] == 7 && car_valid[1]));

    #(edge_time + offset - RESET_DELAY - $realtime);
    carrier_reset_pulse(40.0);
    send(next, 1);
    quiesce($sformatf("carrier reset %0.3f ns into the last beat", offset));
    outcome = delivered.exists(cut.id) ? "delivered" : "lost";
    info($sformatf("bb_rst_n fell %0.3f ns before the edge of the last beat, fragment %s", BB_PERIOD - offset,
                   outcome));
    if (!delivered.exists(next.id))
      fail($sformatf("fragment after a carrier reset %0.3f ns into the last beat was lost", offset));
  endtask

  task automatic test_resets();
    bgd_frame frames[$];
    bgd_frame probe;
    bit [31:0] data;
    bit [15:0] unused_timeout;

    use_flows(4);
    check_reset_values("power-up with hclk from 200 ns");
    bring_up(16'(rng.next()), 16'd150);
    traffic(100, 1.2, "before resets");

    // core reset alone in mid-traffic, with a read while in reset and accesses right after
    make_frames(frames, model.expected, 400, SIZE_MIXED);
    offer(frames, 1.4);
    wait_cycles(500);
    fork
      core_reset_pulse(64.0);
      begin
        wait_cycles(40);
        host_check(ADDR_CTRL);
      end
    join
    fork
      host_check(ADDR_CTRL);
      begin
        make_frames(frames, 16'h4000, 1, SIZE_MIXED);
        probe = frames[0];
        send(probe, 2);
      end
    join
    foreach (active_flows[i])
      for (int w = 0; w < 4; w++)
        host_check(ADDR_STATIC + 16'(16 * active_flows[i] + 4 * w), 1);
    bring_up(16'h4000, 16'd150);
    quiesce("core reset");
    if (!delivered.exists(probe.id))
      fail("the fragment offered in the first cycle after the core reset was not delivered");
    traffic(150, 1.2, "after core reset");

    // carrier reset alone in mid-traffic, ports driven in the first cycle after
    make_frames(frames, model.expected, 400, SIZE_MIXED);
    offer(frames, 1.4);
    wait_cycles(600);
    carrier_reset_pulse(40.0);
    quiesce("carrier reset");
    traffic(150, 1.2, "after carrier reset");

    // AHB reset alone in mid-traffic, cutting off a write, with an access right after
    make_frames(frames, model.expected, 300, SIZE_MIXED);
    offer(frames, 1.4);
    wait_cycles(300);
    unused_timeout = 16'd151;
    fork
      host_write(ADDR_TIMEOUT, unused_timeout);
      begin
        repeat (2)
          @(posedge hclk);
        #(0.9);
        ahb_reset_pulse(20.0);
      end
      begin
        // queued during the reset, so it goes out in the first cycle after release
        repeat (5)
          @(posedge hclk);
        host_check(ADDR_CTRL);
      end
    join
    host_check(ADDR_TIMEOUT);
    quiesce("ahb reset");

    // AHB reset with the subordinate idle and a write of TIMEOUT on the bus from the instant it falls
    @(posedge hclk);
    #(0.9);
    ahb_reset_probe = 1;
    ahb_reset_pulse(20.0);
    ahb_reset_probe = 0;
    host_check(ADDR_TIMEOUT);

    // accesses in the first and second cycle after hresetn, and a write cut off in its data phase
    access_after_host_reset(0, 16'd153);
    access_after_host_reset(1, 16'd154);
    write_cut_by_host_reset(16'd155);

    // bb_rst_n in each beat of an eight-beat fragment, the next fragment offered right after release
    for (int beat = 0; beat < 8; beat++) begin
      bgd_frame cut;
      bgd_frame next;
      make_frames(frames, model.expected, 2, SIZE_MIN);
      cut = new_frame(frames[0].seq, frames[0].flow, 64);
      next = frames[1];
      send(cut, 1, $realtime + 10.0);
      do begin
        @(posedge bb_clk);
        #(0.5);
      end while (!(source[1].size() == 1 && beat_index[1] == beat && car_valid[1]));
      #(BB_PERIOD / 4.0);
      carrier_reset_pulse(40.0);
      send(next, 1);
      quiesce("carrier reset in a fragment");
      if (!delivered.exists(next.id))
        fail($sformatf("fragment after a carrier reset in beat %0d was lost", beat));
    end

    // bb_rst_n swept across the cycle of a last beat, from just after it is driven to just before its edge
    for (int step = 0; step < 12; step++)
      carrier_reset_at_last_beat(0.3 + step * (BB_PERIOD - 0.33) / 11.0);
  endtask

  // Every reset together at its minimum length, released in its own clock
  bit host_released;
  bit carrier_released;
  bit core_released;

  task automatic all_resets_pulse();
    host_released = 0;
    carrier_released = 0;
    core_released = 0;
    #(RESET_DELAY);
    core_rst_n = 0;
    bb_rst_n = 0;
    hresetn = 0;
    core_logic_reset = 1;
    core_release_edges = 0;
    core_reset_low = 1;
    core_reset_fall = $realtime;
    core_falls.push_back($realtime);
    model.core_state = CORE_UNCERTAIN;
    model.core_reset_begin();
    report_model();
    drop_queued();

    // The three releases run apart and are awaited by module flags. In the gate-level build of sign-off, a fork with
    // join here lost its sync variable where the tool split the initial block into C++ functions, and did not
    // compile, and a wait on the task's own automatic flags dereferenced a null pointer.
    fork
      begin
        #(20.0);
        if ($realtime < hclk_start + 20.0)
          #(hclk_start + 20.0 - $realtime);
        ahb_release_request = 1;
        host_released = 1;
      end
      begin
        #(40.0);
        @(posedge bb_clk);
        #(0.2);
        bb_rst_n = 1;
        carrier_released = 1;
      end
      begin
        repeat (CORE_RESET_EDGES + 1)
          @(posedge core_clk);
        egress_relaxed = 1;
        packet_bytes.delete();
        packet_beats = 0;
        model.core_reset();
        model.core_state = CORE_IN_RESET;
        while ($realtime - core_reset_fall < 64.0)
          @(posedge core_clk);
        #(0.1);
        core_rst_n = 1;
        core_rises.push_back($realtime);
        core_reset_low = 0;
        model.core_state = CORE_UNCERTAIN;
        core_released = 1;
      end
    join_none
    wait (host_released && carrier_released && core_released);
    wait_cycles(64);
    egress_relaxed = 0;
  endtask

  // core_rst_n falls lead ns before the address phase of a register write. The core logic is in reset at most
  // 19 core_clk edges (17.9 ns) after the fall, and the request rises two hclk edges after the address phase and
  // needs two core_clk edges to reach the register block. A lead of 12 ns or more therefore puts the register
  // block in reset before it can serve the request, the acknowledge never comes, and the write must end with ERROR.
  task automatic core_reset_in_host_write(input real lead);
    bit error;
    bit lost;
    bit [31:0] rdata;
    real address_edge;
    int tag;

    @(posedge hclk);
    address_edge = $realtime + 10 * AHB_PERIOD;
    tag = ahb_next_tag;
    fork
      begin
        #(address_edge - lead - RESET_DELAY - $realtime);
        core_reset_pulse(64.0);
      end
      begin
        repeat (8)
          @(posedge hclk);
        #(0.3);
        ahb_access(1, ADDR_TIMEOUT, 32'h0010_0123, 3'd2, 1, 2'b10, error, rdata, lost);
      end
    join

    if (!ahb_issue_time.exists(tag) || ahb_issue_time[tag] + AHB_PERIOD - address_edge > 0.01 ||
        address_edge - ahb_issue_time[tag] - AHB_PERIOD > 0.01)
      fail($sformatf("write with core_rst_n %0.2f ns ahead: address phase not at %0.3f ns", lead, address_edge));
    ahb_issue_time.delete(tag);
    if (lost)
      fail($sformatf("register write had no response, core_rst_n fell %0.2f ns before its address phase", lead));
    else if (!error)
      fail($sformatf("register write ended OKAY although core_rst_n fell %0.2f ns before its address phase", lead));
    wait_cycles(60);
  endtask

  task automatic test_reset_sweep();
    bgd_frame frames[$];

    use_flows(4);
    bring_up(16'(rng.next()), 16'd150);
    traffic(60, 1.2, "first start");

    // all resets together from a random point of traffic
    for (int round = 0; round < 3; round++) begin
      make_frames(frames, model.expected, 300, SIZE_MIXED);
      offer(frames, 1.4);
      wait_cycles(rng.range(100, 900));
      all_resets_pulse();
      wait_sent();
      bring_up(16'(rng.next()), 16'd150);
      traffic(80, 1.2, "after all resets");
    end

    // core_rst_n alone at every phase of a carrier beat
    for (int step = 0; step < 9; step++) begin
      make_frames(frames, model.expected, 200, SIZE_MIXED);
      foreach (frames[i])
        frames[i].carrier = i % 4;
      offer(frames, 1.6);
      wait_cycles(200);
      while (!(car_valid[0] && car_ready_s[0]))
        @(posedge bb_clk);
      #(step * core_period / 4.0);
      core_reset_pulse(64.0);
      wait_sent();
      bring_up(16'(rng.next()), 16'd150);
      traffic(60, 1.2, "after core reset");
    end

    // core_rst_n alone at every point of a register write, from before its address phase to its request
    for (int step = 0; step < 20; step++)
      core_reset_in_host_write(12.0 + step * 0.5);
    bring_up(16'(rng.next()), 16'd150);
    traffic(60, 1.2, "after core resets in a register write");
  endtask

  task automatic test_mixed();
    bgd_frame frames[$];
    bgd_frame fresh[$];
    bgd_frame first;
    bit [31:0] status;
    int backlog;

    use_flows(6);
    bring_up(16'(rng.next()), 16'hFFFF);
    backlog = 240;
    for (int round = 0; round < 3; round++) begin
      make_frames(frames, model.expected, backlog + 1, SIZE_MIXED, 400);
      first = frames.pop_front();
      offer(frames);
      wait_sent();
      wait_cycles(200);
      host_value(ADDR_STATUS, status, 1);
      if (status[9:0] != 10'(backlog))
        fail($sformatf("%0d fragments held before the drain, expected %0d", status[9:0], backlog));
      drain_member[first.id] = 1;
      foreach (frames[i])
        drain_member[frames[i].id] = 1;

      // new fragments complete while the backlog drains, so descriptor writes meet release reads
      make_frames(fresh, first.seq + 16'(backlog + 1), 160, SIZE_MIXED);
      send(first, round % 4, $realtime + 2.0);
      offer(fresh, 0.0, $realtime + 2.0 + round * 0.7);
      quiesce("mixed drain");
      measure_drain($sformatf("mixed_drain_%0d_beats_permille", round));
    end
  endtask

  task automatic test_random();
    bgd_frame frames[$];
    bgd_frame copy;
    bit [8:0] flow;
    bit [63:0] dynamic_word;

    use_flows(6);
    bring_up(16'(rng.next()), 16'd3000);
    for (int episode = 0; episode < 12; episode++) begin
      int count;
      real rate;
      count = rng.range(40, 180);
      rate = 0.6 + rng.range(0, 100) / 100.0;
      foreach (carrier_latency[c])
        carrier_latency[c] = rng.range(0, 40);
      ready_mode = rng.range(0, 3) == 0 ? READY_RANDOM : (rng.chance(300) ? READY_BURSTS : READY_HIGH);
      ready_permille = rng.range(300, 900);
      make_frames(frames, model.expected, count, SIZE_MIXED, rng.range(0, 700));
      if (rng.chance(300))
        shuffle_blocks(frames, rng.range(4, 32));

      // copies whose winner is up to timing
      for (int i = 0; i < 4; i++)
        if (rng.chance(500)) begin
          int pick;
          pick = rng.range(0, frames.size() - 1);
          frames[pick].race = RACE_DUP_LATE;
          copy = copy_frame(frames[pick]);
          copy.race = RACE_DUP_LATE;
          frames.insert(rng.range(0, frames.size()), copy);
        end

      // a fragment that never comes
      if (rng.chance(300)) begin
        int pick;
        pick = rng.range(1, frames.size() - 2);
        if (frames[pick].race == RACE_NONE) begin
          make_hole(frames[pick]);
          frames.delete(pick);
        end
      end

      // malformed beats between fragments
      if (rng.chance(400))
        send(raw_frame(16'(rng.next()), rng.range(1, 3), rng.next() % 2, 1, 0), rng.range(0, 3));

      offer(frames, rate);
      if (rng.chance(500)) begin
        wait_cycles(rng.range(10, 300));
        flow = active_flows[rng.range(0, active_flows.size() - 1)];
        dynamic_word = model.flows[flow].dynamic_word;
        dynamic_word[15:0] = source_sn[flow];
        dynamic_word[31:16] = source_ipid[flow];
        dynamic_word[39:32] = dynamic_word[39:32] ^ 8'(rng.range(1, 255));
        write_dynamic(flow, dynamic_word, 1);
      end
      wait_sent();
      ready_mode = READY_HIGH;
      quiesce($sformatf("episode %0d", episode));
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : main
    real limit;
    model = new();
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    foreach (car_valid[c]) begin
      car_valid[c] = 0;
      car_data[c] = 0;
      car_sof[c] = 0;
      car_eof[c] = 0;
      car_mty[c] = 0;
      car_seq[c] = 0;
      car_flow[c] = 0;
      beat_index[c] = 0;
      gap_left[c] = -1;
      probing[c] = 0;
      carrier_latency[c] = 0.0;
      air_free[c] = 0.0;
    end
    eg_tready = 1;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    scan_clk = 0;
    scan_en = 0;
    scan_test_mode = 0;
    scan_in = 0;
    core_rst_n = 0;
    bb_rst_n = 0;
    hresetn = 0;
    core_reset_low = 0;
    error_count = 0;
    next_id = 1;
    ready_mode = READY_HIGH;
    ahb_pipelined = 1;
    ahb_reset_probe = 0;
    egress_relaxed = 1;
    drop_when_full = 0;
    drop_request = 0;
    race_near_holes = 0;
    core_cycles = 0;
    carrier_beats = 0;
    egress_beats = 0;
    generation_time = 0.0;
    foreach (source_sn[f]) begin
      source_sn[f] = 0;
      source_ipid[f] = 0;
    end

    limit = test_name == "overrun" || test_name == "loss" ? 120000.0 : 50000.0;
    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog after %0.0f ns in test %s", limit, test_name);
        $finish;
      end
    join_none

    wait (clocks_started);
    info($sformatf("test %s, seed %0d, core_clk period %0.6f ns", test_name, seed, core_period));

    // every reset at its minimum length from the power-up state
    #(SAMPLE_LEAD);
    check_reset_idle();
    info($sformatf("power-up data outputs: eg_tdata %h, eg_tuser %h, ahb_hrdata %h", eg_tdata, eg_tuser, ahb_hrdata));
    #(5.0 - SAMPLE_LEAD);
    all_resets_pulse();

    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "reorder": test_reorder();
      "loss": test_loss();
      "restart_open": test_restart_open();
      "restart_slot": test_restart_slot();
      "overrun": test_overrun();
      "overrun_slot": test_overrun_slot();
      "errors": test_errors();
      "stalls": test_stalls();
      "host": test_host();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "mixed": test_mixed();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_model();
    $display("FIGURE %s_released %0d", test_name, model.released);
    if (error_count == 0 && model.released == 0)
      fail("no packet was checked");
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end else begin
      info($sformatf("%s done after %0d core cycles", test_name, core_cycles));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
