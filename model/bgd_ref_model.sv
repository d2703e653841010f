// Reference model of hawaiite_bgd at its ports and registers
package bgd_ref_model_pkg;

  // Outcomes that depend on timing the testbench does not control
  typedef enum int {
    RACE_NONE,
    RACE_LOST_LATE,
    RACE_DUP_LATE,
    RACE_RESET_CUT,
    RACE_CORE_RESET
  } race_t;

  typedef enum int {
    CORE_RUNNING,
    CORE_IN_RESET,
    CORE_UNCERTAIN
  } core_state_t;

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_EITHER
  } response_t;

  // Register map
  localparam bit [15:0] ADDR_CTRL       = 16'h0000;
  localparam bit [15:0] ADDR_BASE       = 16'h0004;
  localparam bit [15:0] ADDR_TIMEOUT    = 16'h0008;
  localparam bit [15:0] ADDR_STATUS     = 16'h000C;
  localparam bit [15:0] ADDR_RELEASED   = 16'h0020;
  localparam bit [15:0] ADDR_LOST       = 16'h0024;
  localparam bit [15:0] ADDR_LATE       = 16'h0028;
  localparam bit [15:0] ADDR_DUPLICATE  = 16'h002C;
  localparam bit [15:0] ADDR_MALFORMED  = 16'h0030;
  localparam bit [15:0] ADDR_ABORTED    = 16'h0034;
  localparam bit [15:0] ADDR_INVALID    = 16'h0038;
  localparam bit [15:0] ADDR_FLOW_VALID = 16'h0100;
  localparam bit [15:0] ADDR_DYNAMIC    = 16'h2000;
  localparam bit [15:0] ADDR_STATIC     = 16'h4000;

  localparam bit [15:0] TIMEOUT_RESET = 16'h0400;
  localparam bit [7:0]  LATE_LIMIT_RESET = 8'd16;
  localparam int WINDOW = 512;

  function automatic bit [15:0] serial_distance(bit [15:0] from, bit [15:0] to);
    return to - from;
  endfunction

  function automatic bit is_behind(bit [15:0] seq, bit [15:0] point);
    return serial_distance(point, seq) >= 16'd32768;
  endfunction

  function automatic bit [15:0] wlsb_decode(bit [15:0] reference, bit [15:0] offset, bit [7:0] lsb);
    bit [15:0] base;
    base = reference - offset;
    if (lsb >= base[7:0])
      return {base[15:8], lsb};
    return {base[15:8] + 8'd1, lsb};
  endfunction

  function automatic bit [15:0] ipv4_checksum(byte unsigned header[$]);
    bit [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      if (i != 10)
        sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  class bgd_fragment;
    int unsigned id;
    int carrier;
    bit [15:0] seq;
    bit [8:0] flow;
    int length;
    byte unsigned bytes[$];
    race_t race;
  endclass

  // One sequence number on its way to the egress, with every copy that may carry it
  class bgd_release;
    bit [15:0] seq;
    bgd_fragment copies[$];
    bit optional;
    race_t race;
  endclass

  class bgd_flow_context;
    bit [127:0] static_word;
    bit static_known;
    bit [63:0] dynamic_word;
    bit dynamic_known;
    bit [127:0] static_next[$];
    bit [63:0] dynamic_next[$];
  endclass

  typedef enum int {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_WAIT,
    FRAME_DISCARD
  } frame_state_t;

  typedef enum int {
    LINE_NONE,
    LINE_ACCEPT,
    LINE_LATE,
    LINE_DUPLICATE,
    LINE_JOIN
  } line_outcome_t;

  typedef struct {
    bit [63:0] data;
    bit sof;
    bit eof;
    bit [2:0] mty;
    bit [15:0] seq;
    bit [8:0] flow;
  } carrier_beat_t;

  // One packer: framing, first-line check and the beats queued behind a waiting fragment
  class bgd_framer;
    frame_state_t state;
    line_outcome_t outcome;
    int beats;
    bit [15:0] seq;
    bit [8:0] flow;
    race_t race;
    bit passed;
    byte unsigned bytes[$];
    carrier_beat_t pending[$];
  endclass

  class bgd_ref_model;

    string errors[$];
    string notes[$];

    // host-visible state
    core_state_t core_state;
    bit enable;
    bit [15:0] timeout;
    bit [7:0] late_limit;
    bit [511:0] flow_valid;
    bit [15:0] expected;
    bit [31:0] staging[3];
    bit staging_known[3];
    bgd_flow_context flows[512];
    bit [511:0] flows_in_flight;
    bit timeout_maybe;
    bit [23:0] timeout_alternative;

    // resequencer
    bgd_release held[bit [15:0]];
    int reserved[bit [8:0]];
    bgd_fragment orphans[bit [15:0]][$];
    bit given_up[bit [15:0]];
    bgd_release queue[$];
    bit release_hold;
    bit immediate_timeouts;
    bit waiting_timeouts;
    bit waiting_expired;
    int overrun_events;
    int late_run;
    int restarts;
    bgd_framer framers[4];
    race_t race_of[int unsigned];
    bgd_fragment by_id[int unsigned];

    // counters and their slack
    int unsigned released;
    int unsigned late;
    int unsigned duplicate;
    int unsigned malformed;
    int unsigned aborted;
    int unsigned invalid;
    int unsigned lost;
    int unsigned skipped;
    int unsigned duplicate_or_late;
    int unsigned aborted_extra;
    int unsigned raced;

    // loss is derived from how far expected moved against what was released
    bit [15:0] quiet_expected;
    int furthest;
    int unsigned releases_since;
    bit restart_racing;

    function new();
      foreach (flows[f])
        flows[f] = new();
      foreach (framers[c])
        framers[c] = new();
      core_state = CORE_UNCERTAIN;
      core_reset();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // ------------------------------------------------------------------
    // Resets

    // Memories keep their content, everything else clears
    function void core_reset();
      foreach (flows[f])
        if (flows_in_flight[f])
          flows[f].dynamic_known = 0;
      flows_in_flight = '0;
      enable = 0;
      timeout = TIMEOUT_RESET;
      late_limit = LATE_LIMIT_RESET;
      timeout_maybe = 0;
      flow_valid = '0;
      expected = 0;
      foreach (staging_known[w])
        staging_known[w] = 0;
      held.delete();
      reserved.delete();
      orphans.delete();
      given_up.delete();
      queue.delete();
      release_hold = 0;
      immediate_timeouts = 0;
      waiting_timeouts = 0;
      waiting_expired = 0;
      late_run = 0;
      foreach (framers[c]) begin
        framers[c].state = FRAME_IDLE;
        framers[c].pending.delete();
      end
      released = 0;
      late = 0;
      duplicate = 0;
      malformed = 0;
      aborted = 0;
      invalid = 0;
      lost = 0;
      skipped = 0;
      duplicate_or_late = 0;
      aborted_extra = 0;
      raced = 0;
      quiet_expected = 0;
      furthest = -1;
      releases_since = 0;
      restart_racing = 0;
    endfunction

    // Packets still in the egress pipe when core_rst_n falls may or may not leave, and the
    // dynamic context of every flow in flight is unknown once the core is in reset.
    function void core_reset_begin();
      foreach (queue[i]) begin
        queue[i].optional = 1;
        queue[i].race = RACE_CORE_RESET;
        flows_in_flight[queue[i].copies[0].flow] = 1;
      end
      foreach (held[s])
        flows_in_flight[held[s].copies[0].flow] = 1;
      foreach (framers[c])
        if (framers[c].state != FRAME_IDLE)
          flows_in_flight[framers[c].flow] = 1;
    endfunction

    // Open fragments are aborted, or flushed before they reach the packer
    function void carrier_reset();
      foreach (framers[c]) begin
        if (framers[c].state == FRAME_WAIT)
          error($sformatf("carrier %0d reset with a fragment waiting ahead of the window", c));
        if (framers[c].state == FRAME_OPEN || framers[c].state == FRAME_WAIT) begin
          aborted_extra++;
          raced++;
          free_slot(c);
        end
        framers[c].state = FRAME_IDLE;
        framers[c].pending.delete();
      end
      process();
    endfunction

    // ------------------------------------------------------------------
    // Testbench hints

    function void declare(int unsigned id, race_t race);
      race_of[id] = race;
    endfunction

    function void give_up(bit [15:0] seq);
      given_up[seq] = 1;
      process();
    endfunction

    // Set while eg_tready is held low long enough for releases to stop
    function void set_release_hold(bit hold);
      release_hold = hold;
      process();
    endfunction

    // A fragment already complete was still in flight when its carrier was reset
    function void mark_reset_cut(int unsigned id);
      bgd_fragment fragment;
      if (!by_id.exists(id))
        return;
      fragment = by_id[id];
      if (held.exists(fragment.seq) && held[fragment.seq].copies[0] == fragment) begin
        held[fragment.seq].optional = 1;
        held[fragment.seq].race = RACE_RESET_CUT;
        raced++;
        return;
      end
      foreach (queue[i])
        if (queue[i].copies[0] == fragment) begin
          queue[i].optional = 1;
          queue[i].race = RACE_RESET_CUT;
          raced++;
          return;
        end
    endfunction

    // ------------------------------------------------------------------
    // Carrier framing

    function void carrier_beat(int carrier, bit [63:0] data, bit sof, bit eof, bit [2:0] mty,
                               bit [15:0] seq, bit [8:0] flow);
      carrier_beat_t beat;
      beat.data = data;
      beat.sof = sof;
      beat.eof = eof;
      beat.mty = mty;
      beat.seq = seq;
      beat.flow = flow;
      framers[carrier].pending.push_back(beat);
      process();
    endfunction

    function void free_slot(int carrier);
      bgd_framer framer;
      framer = framers[carrier];
      if (framer.outcome == LINE_ACCEPT && reserved.exists(framer.seq[8:0]) && reserved[framer.seq[8:0]] == carrier)
        reserved.delete(framer.seq[8:0]);
      framer.outcome = LINE_NONE;
    endfunction

    // Returns 1 while the beats of this carrier cannot move on
    function bit consume(int carrier);
      bgd_framer framer;
      carrier_beat_t beat;
      framer = framers[carrier];
      if (framer.state == FRAME_WAIT)
        return 1;
      if (framer.pending.size() == 0)
        return 1;
      beat = framer.pending.pop_front();

      if (framer.state == FRAME_DISCARD) begin
        if (!beat.sof) begin
          if (beat.eof)
            framer.state = FRAME_IDLE;
          return 0;
        end
        framer.state = FRAME_IDLE;
      end

      if (beat.sof) begin
        if (framer.state == FRAME_OPEN) begin
          aborted++;
          free_slot(carrier);
        end
        framer.state = FRAME_OPEN;
        framer.outcome = LINE_NONE;
        framer.beats = 0;
        framer.bytes.delete();
        framer.seq = beat.seq;
        framer.flow = beat.flow;
      end else if (framer.state == FRAME_IDLE) begin
        malformed++;
        return 0;
      end

      framer.beats++;
      if (framer.beats == 9) begin
        malformed++;
        free_slot(carrier);
        framer.state = beat.eof ? FRAME_IDLE : FRAME_DISCARD;
        return 0;
      end
      for (int i = 0; i < 8; i++)
        framer.bytes.push_back(beat.data[8 * i +: 8]);

      if (framer.beats == 2 && !beat.eof) begin
        int unsigned id;
        id = {framer.bytes[2], framer.bytes[3]};
        framer.race = race_of.exists(id) ? race_of[id] : RACE_NONE;
        if (first_line(carrier)) begin
          framer.state = FRAME_WAIT;
          return 1;
        end
      end
      if (beat.eof)
        finish(carrier, beat.mty);
      return 0;
    endfunction

    // Checks at the first line; returns 1 when the fragment waits ahead of the window
    function bit first_line(int carrier);
      bgd_framer framer;
      framer = framers[carrier];
      if (!enable)
        return 1;
      if (framer.race == RACE_DUP_LATE && seq_in_use(framer.seq)) begin
        framer.outcome = LINE_JOIN;
        return 0;
      end
      if (is_behind(framer.seq, expected)) begin
        if (serial_distance(framer.seq, expected) < WINDOW) begin
          framer.outcome = LINE_LATE;
          return 0;
        end
        if (late_limit == 0 || late_run < late_limit || held.size() != 0 || queue.size() != 0) begin
          late_run++;
          framer.outcome = LINE_LATE;
          return 0;
        end
        // late restart: every open fragment is passed, and this fragment becomes the new expected
        if (raced != 0)
          error($sformatf("late restart at seq %0d while an outcome is still open", framer.seq));
        notes.push_back($sformatf("late restart from %0d to %0d", expected, framer.seq));
        foreach (framers[c])
          if (framers[c].state == FRAME_OPEN && framers[c].outcome == LINE_ACCEPT) begin
            free_slot(c);
            framers[c].outcome = LINE_LATE;
          end
        expected = framer.seq;
        quiet_expected = framer.seq;
        furthest = -1;
        releases_since = 0;
        restart_racing = framer.race == RACE_LOST_LATE;
        restarts++;
      end
      if (!is_behind(framer.seq, expected) && serial_distance(expected, framer.seq) >= WINDOW)
        return 1;
      if (held.exists(framer.seq) || reserved.exists(framer.seq[8:0])) begin
        framer.outcome = LINE_DUPLICATE;
        return 0;
      end
      reserved[framer.seq[8:0]] = carrier;
      framer.outcome = LINE_ACCEPT;
      framer.passed = 0;
      late_run = 0;
      return 0;
    endfunction

    function bit seq_in_use(bit [15:0] seq);
      if (held.exists(seq) || reserved.exists(seq[8:0]))
        return 1;
      foreach (queue[i])
        if (queue[i].seq == seq)
          return 1;
      return 0;
    endfunction

    function void finish(int carrier, bit [2:0] mty);
      bgd_framer framer;
      bgd_fragment fragment;
      int length;
      line_outcome_t outcome;
      framer = framers[carrier];
      framer.state = FRAME_IDLE;
      length = 8 * framer.beats - int'(mty);
      if (length < 32 || length > 64) begin
        malformed++;
        free_slot(carrier);
        return;
      end

      fragment = new();
      fragment.carrier = carrier;
      fragment.seq = framer.seq;
      fragment.flow = framer.flow;
      fragment.length = length;
      for (int i = 0; i < length; i++)
        fragment.bytes.push_back(framer.bytes[i]);
      fragment.id = {fragment.bytes[28], fragment.bytes[29]};
      fragment.race = framer.race;
      by_id[fragment.id] = fragment;
      outcome = framer.outcome;
      if (outcome == LINE_ACCEPT && framer.passed)
        outcome = LINE_LATE;
      free_slot(carrier);

      case (outcome)
        LINE_LATE: begin
          if (fragment.race == RACE_LOST_LATE)
            late_racer(fragment);
          else if (fragment.race == RACE_DUP_LATE) begin
            duplicate_or_late++;
            raced++;
          end else
            late++;
        end
        LINE_DUPLICATE: begin
          if (fragment.race == RACE_NONE)
            duplicate++;
          else begin
            duplicate_or_late++;
            raced++;
          end
        end
        LINE_JOIN: join_copy(fragment);
        default: begin
          bgd_release item = new();
          item.seq = fragment.seq;
          item.copies.push_back(fragment);
          item.optional = fragment.race != RACE_NONE;
          item.race = fragment.race;
          if (item.optional)
            raced++;
          if (orphans.exists(fragment.seq)) begin
            foreach (orphans[fragment.seq][k])
              item.copies.push_back(orphans[fragment.seq][k]);
            orphans.delete(fragment.seq);
            item.optional = 0;
            item.race = RACE_DUP_LATE;
          end
          held[fragment.seq] = item;
        end
      endcase
    endfunction

    // A second copy of one seq, where timing decides which copy wins
    function void join_copy(bgd_fragment fragment);
      duplicate_or_late++;
      raced++;
      if (held.exists(fragment.seq)) begin
        held[fragment.seq].copies.push_back(fragment);
        held[fragment.seq].optional = 0;
        held[fragment.seq].race = RACE_DUP_LATE;
        return;
      end
      foreach (queue[i])
        if (queue[i].seq == fragment.seq) begin
          queue[i].copies.push_back(fragment);
          queue[i].optional = 0;
          queue[i].race = RACE_DUP_LATE;
          return;
        end
      orphans[fragment.seq].push_back(fragment);
    endfunction

    // A racing fragment behind expected may still have reached the resequencer in time
    function void late_racer(bgd_fragment fragment);
      bgd_release item;
      int position;
      raced++;
      if (is_behind(fragment.seq, quiet_expected) ||
          (furthest >= 0 && serial_distance(quiet_expected, fragment.seq) <= furthest)) begin
        late++;
        return;
      end
      item = new();
      item.seq = fragment.seq;
      item.copies.push_back(fragment);
      item.optional = 1;
      item.race = RACE_LOST_LATE;
      position = queue.size();
      foreach (queue[i])
        if (is_behind(fragment.seq, queue[i].seq)) begin
          position = i;
          break;
        end
      queue.insert(position, item);
    endfunction

    // ------------------------------------------------------------------
    // Resequencer

    function void release_item(bgd_release item);
      bgd_fragment fragment;
      fragment = item.copies[0];
      if (!flow_valid[fragment.flow]) begin
        if (item.optional || item.copies.size() > 1)
          error($sformatf("racing fragment seq %0d of invalid flow %0d", item.seq, fragment.flow));
        invalid++;
        note_release(item.seq);
        return;
      end
      queue.push_back(item);
    endfunction

    function bit any_waiting();
      foreach (framers[c])
        if (framers[c].state == FRAME_WAIT)
          return 1;
      return 0;
    endfunction

    // Waiting fragment nearest to expected, lower carrier on a tie
    function int nearest_waiting();
      int best;
      best = -1;
      foreach (framers[c])
        if (framers[c].state == FRAME_WAIT)
          if (best < 0 || serial_distance(expected, framers[c].seq) < serial_distance(expected, framers[best].seq))
            best = c;
      return best;
    endfunction

    // A passed open fragment gives its slot up at once and is late at its end
    function void mark_passed(bit [15:0] seq);
      foreach (framers[c])
        if (framers[c].state == FRAME_OPEN && framers[c].outcome == LINE_ACCEPT && framers[c].seq == seq) begin
          free_slot(c);
          framers[c].outcome = LINE_LATE;
        end
    endfunction

    function void skip();
      mark_passed(expected);
      if (given_up.exists(expected))
        given_up.delete(expected);
      expected++;
      skipped++;
    endfunction

    function void process();
      bit progress;
      progress = 1;
      while (progress) begin
        progress = 0;

        // packers
        foreach (framers[c]) begin
          if (framers[c].state == FRAME_WAIT && !first_line(c)) begin
            framers[c].state = FRAME_OPEN;
            progress = 1;
          end
          while (!consume(c))
            progress = 1;
        end
        if (!enable)
          return;

        // in-order release
        while (!release_hold && held.exists(expected)) begin
          release_item(held[expected]);
          held.delete(expected);
          expected++;
          progress = 1;
        end
        if (progress)
          continue;

        // numbers that will never arrive go once something is held behind them
        if (given_up.exists(expected) && (held.size() != 0 || any_waiting())) begin
          skip();
          progress = 1;
          continue;
        end

        // a TIMEOUT of a few cycles gives a hole up before anything else can arrive
        if (immediate_timeouts && !release_hold && held.size() != 0 && !held.exists(expected)) begin
          skip();
          progress = 1;
          continue;
        end

        // window overrun skip and resynchronization, once the timeout has run out with a fragment waiting
        if (any_waiting() && (immediate_timeouts || waiting_timeouts || waiting_expired)) begin
          overrun_events++;
          if (held.size() == 0 && reserved.size() == 0 && !release_hold) begin
            int carrier;
            carrier = nearest_waiting();
            skipped += serial_distance(expected, framers[carrier].seq);
            expected = framers[carrier].seq;
            progress = 1;
          end else if (!held.exists(expected)) begin
            skip();
            progress = 1;
          end
        end
      end
    endfunction

    // The timeout has run out with a fragment waiting ahead of the window
    function void expire_waiting();
      waiting_expired = 1;
      process();
      waiting_expired = 0;
    endfunction

    // Lets every timeout run out; returns the number of timeouts so the caller can wait for them
    function int settle();
      int skips;
      skips = 0;
      overrun_events = 0;
      process();
      waiting_expired = 1;
      process();
      while (enable && !release_hold && held.size() != 0) begin
        skip();
        skips++;
        process();
      end
      waiting_expired = 0;
      return skips + (overrun_events != 0 ? 2 : 0);
    endfunction

    // When the restart itself raced, the block restarted at the first fragment that it released
    function void note_release(bit [15:0] seq);
      int position;
      if (restart_racing) begin
        quiet_expected = seq;
        furthest = -1;
        releases_since = 0;
        restart_racing = 0;
      end
      position = serial_distance(quiet_expected, seq);
      releases_since++;
      if (position > furthest)
        furthest = position;
    endfunction

    function int mandatory_pending();
      int count;
      count = 0;
      foreach (queue[i])
        if (!queue[i].optional)
          count++;
      return count;
    endfunction

    function int optional_pending();
      return queue.size() - mandatory_pending();
    endfunction

    function string first_pending();
      foreach (queue[i])
        if (!queue[i].optional)
          return $sformatf("seq %0d flow %0d id %0d", queue[i].seq, queue[i].copies[0].flow, queue[i].copies[0].id);
      return "none";
    endfunction

    function void give_up_packet(bgd_release item);
      case (item.race)
        RACE_LOST_LATE: late++;
        RACE_DUP_LATE: duplicate_or_late++;
        RACE_RESET_CUT: aborted_extra++;
        default: ;
      endcase
    endfunction

    // Every optional packet still queued is taken as dropped
    function void resolve_optional();
      foreach (queue[i]) begin
        if (!queue[i].optional)
          error($sformatf("packet seq %0d id %0d never left", queue[i].seq, queue[i].copies[0].id));
        give_up_packet(queue[i]);
      end
      queue.delete();
    endfunction

    // ------------------------------------------------------------------
    // Egress

    function void build_packet(bgd_fragment fragment, bit [127:0] static_word, bit [63:0] dynamic_word,
                               ref byte unsigned packet[$], output bit [24:0] user,
                               output bit [63:0] dynamic_after);
      bit [15:0] sn;
      bit [15:0] ipid;
      bit [15:0] checksum;
      bit [15:0] length;
      bit [15:0] udp_length;
      length = 16'(fragment.length);
      udp_length = length - 16'd20;
      sn = wlsb_decode(dynamic_word[15:0], 16'd64, fragment.bytes[0]);
      ipid = wlsb_decode(dynamic_word[31:16], 16'd0, fragment.bytes[1]);
      packet.delete();
      foreach (fragment.bytes[i])
        packet.push_back(fragment.bytes[i]);
      packet[0] = 8'h45;
      packet[1] = static_word[103:96];
      packet[2] = length[15:8];
      packet[3] = length[7:0];
      packet[4] = ipid[15:8];
      packet[5] = ipid[7:0];
      packet[6] = {dynamic_word[42:40], 5'd0};
      packet[7] = 8'h00;
      packet[8] = dynamic_word[39:32];
      packet[9] = 8'd17;
      packet[10] = 0;
      packet[11] = 0;
      for (int i = 0; i < 4; i++) begin
        packet[12 + i] = static_word[31 - 8 * i -: 8];
        packet[16 + i] = static_word[63 - 8 * i -: 8];
      end
      packet[20] = static_word[79:72];
      packet[21] = static_word[71:64];
      packet[22] = static_word[95:88];
      packet[23] = static_word[87:80];
      packet[24] = udp_length[15:8];
      packet[25] = udp_length[7:0];
      packet[26] = 0;
      packet[27] = 0;
      checksum = ipv4_checksum(packet);
      packet[10] = checksum[15:8];
      packet[11] = checksum[7:0];
      user = {fragment.flow, sn};
      dynamic_after = dynamic_word;
      dynamic_after[15:0] = sn;
      dynamic_after[31:16] = ipid;
    endfunction

    function bit same_packet(byte unsigned actual[$], byte unsigned wanted[$], bit [24:0] actual_user,
                             bit [24:0] wanted_user);
      if (actual.size() != wanted.size() || actual_user != wanted_user)
        return 0;
      foreach (wanted[i])
        if (actual[i] != wanted[i])
          return 0;
      return 1;
    endfunction

    function string describe_difference(byte unsigned actual[$], byte unsigned wanted[$],
                                        bit [24:0] actual_user, bit [24:0] wanted_user);
      if (actual.size() != wanted.size())
        return $sformatf("length %0d, expected %0d", actual.size(), wanted.size());
      if (actual_user != wanted_user)
        return $sformatf("tuser flow %0d sn %0d, expected flow %0d sn %0d", actual_user[24:16], actual_user[15:0],
                         wanted_user[24:16], wanted_user[15:0]);
      foreach (wanted[i])
        if (actual[i] != wanted[i])
          return $sformatf("byte %0d is %02x, expected %02x", i, actual[i], wanted[i]);
      return "no difference";
    endfunction

    // Checks one egress packet; a host write still in flight may land on either side of it
    function void check_packet(byte unsigned actual[$], bit [24:0] actual_user);
      int unsigned id;
      int index;
      bgd_release item;
      bgd_fragment fragment;
      bgd_flow_context context_of_flow;
      byte unsigned wanted[$];
      byte unsigned first_wanted[$];
      bit [24:0] wanted_user;
      bit [24:0] first_user;
      bit [63:0] dynamic_after;
      bit [63:0] first_dynamic_after;
      int static_choices;
      int dynamic_choices;
      bit matched;

      if (actual.size() < 32) begin
        error($sformatf("egress packet of %0d bytes", actual.size()));
        return;
      end
      id = {actual[28], actual[29]};

      index = -1;
      foreach (queue[i]) begin
        foreach (queue[i].copies[k])
          if (queue[i].copies[k].id == id) begin
            index = i;
            fragment = queue[i].copies[k];
          end
        if (index >= 0)
          break;
      end
      if (index < 0) begin
        if (by_id.exists(id))
          error($sformatf("egress packet id %0d (seq %0d, carrier %0d) was not due, next due %s",
                          id, by_id[id].seq, by_id[id].carrier, first_pending()));
        else
          error($sformatf("egress packet with unknown id %0d, tuser %07x", id, actual_user));
        return;
      end

      for (int i = 0; i < index; i++) begin
        if (!queue[i].optional)
          error($sformatf("packet seq %0d id %0d missing before seq %0d", queue[i].seq, queue[i].copies[0].id,
                          fragment.seq));
        give_up_packet(queue[i]);
      end
      item = queue[index];
      for (int i = 0; i <= index; i++)
        void'(queue.pop_front());
      if (item.copies.size() > 1)
        notes.push_back($sformatf("seq %0d taken from carrier %0d", fragment.seq, fragment.carrier));

      context_of_flow = flows[fragment.flow];
      if (!context_of_flow.static_known || !context_of_flow.dynamic_known)
        error($sformatf("packet seq %0d of flow %0d whose context is unknown", fragment.seq, fragment.flow));

      matched = 0;
      static_choices = context_of_flow.static_next.size() + 1;
      dynamic_choices = context_of_flow.dynamic_next.size() + 1;
      for (int s = 0; s < static_choices && !matched; s++)
        for (int d = 0; d < dynamic_choices && !matched; d++) begin
          bit [127:0] static_word;
          bit [63:0] dynamic_word;
          static_word = s == 0 ? context_of_flow.static_word : context_of_flow.static_next[s - 1];
          dynamic_word = d == 0 ? context_of_flow.dynamic_word : context_of_flow.dynamic_next[d - 1];
          build_packet(fragment, static_word, dynamic_word, wanted, wanted_user, dynamic_after);
          if (static_choices * dynamic_choices > 1)
            notes.push_back($sformatf("  seq %0d against static %0d dynamic %0d (ttl %02x): %s", fragment.seq, s, d,
                                      dynamic_word[39:32], describe_difference(actual, wanted, actual_user, wanted_user)));
          if (s == 0 && d == 0) begin
            first_wanted = wanted;
            first_user = wanted_user;
            first_dynamic_after = dynamic_after;
          end
          if (same_packet(actual, wanted, actual_user, wanted_user)) begin
            matched = 1;
            if (s > 0) begin
              context_of_flow.static_word = static_word;
              for (int k = 0; k < s; k++)
                void'(context_of_flow.static_next.pop_front());
            end
            if (d > 0)
              for (int k = 0; k < d; k++)
                void'(context_of_flow.dynamic_next.pop_front());
            context_of_flow.dynamic_word = dynamic_after;
          end
        end
      if (!matched) begin
        error($sformatf("packet seq %0d flow %0d id %0d carrier %0d: %s", fragment.seq, fragment.flow, id,
                        fragment.carrier, describe_difference(actual, first_wanted, actual_user, first_user)));
        context_of_flow.dynamic_word = first_dynamic_after;
      end

      released++;
      note_release(fragment.seq);
    endfunction

    // ------------------------------------------------------------------
    // Host registers

    function bit mapped(bit [15:0] address);
      if (address[1:0] != 0)
        return 0;
      if (address <= ADDR_STATUS || (address >= ADDR_RELEASED && address <= ADDR_INVALID))
        return 1;
      if (address >= ADDR_FLOW_VALID && address <= ADDR_FLOW_VALID + 16'h3C)
        return 1;
      if (address >= ADDR_DYNAMIC && address <= ADDR_DYNAMIC + 16'h0FFC)
        return 1;
      if (address >= ADDR_STATIC && address <= ADDR_STATIC + 16'h1FFC)
        return 1;
      return 0;
    endfunction

    function bit read_only(bit [15:0] address);
      return address == ADDR_STATUS || (address >= ADDR_RELEASED && address <= ADDR_INVALID);
    endfunction

    function response_t expected_response(bit [15:0] address, bit [2:0] size);
      if (size != 3'd2 || !mapped(address))
        return RESPONSE_ERROR;
      if (core_state == CORE_IN_RESET)
        return RESPONSE_ERROR;
      if (core_state == CORE_UNCERTAIN)
        return RESPONSE_EITHER;
      return RESPONSE_OKAY;
    endfunction

    function void check_response(string what, bit [15:0] address, response_t wanted, bit was_error);
      if (wanted == RESPONSE_OKAY && was_error)
        error($sformatf("%s of %04x ended with ERROR", what, address));
      if (wanted == RESPONSE_ERROR && !was_error)
        error($sformatf("%s of %04x ended with OKAY, expected ERROR", what, address));
    endfunction

    // racing marks a context write that fragments of the same flow may pass in either order
    function void host_write(bit [15:0] address, bit [2:0] size, bit [31:0] data, bit was_error, bit racing);
      response_t wanted;
      wanted = expected_response(address, size);
      check_response("write", address, wanted, was_error);
      if (was_error || read_only(address) || wanted == RESPONSE_ERROR)
        return;

      if (address == ADDR_CTRL) begin
        enable = data[0];
        if (!enable)
          late_run = 0;
        process();
      end else if (address == ADDR_BASE) begin
        if (!enable) begin
          expected = data[15:0];
          quiet_expected = data[15:0];
          furthest = -1;
          releases_since = 0;
          restart_racing = 0;
        end
      end else if (address == ADDR_TIMEOUT) begin
        timeout = data[15:0];
        late_limit = data[23:16];
        timeout_maybe = 0;
      end else if (address >= ADDR_FLOW_VALID && address < ADDR_DYNAMIC) begin
        flow_valid[32 * address[5:2] +: 32] = data;
      end else if (address >= ADDR_DYNAMIC && address < ADDR_STATIC) begin
        int flow;
        flow = address[11:3];
        if (address[2] == 0) begin
          staging[0] = data;
          staging_known[0] = 1;
        end else begin
          if (!staging_known[0])
            error($sformatf("dynamic write of flow %0d without its staged word", flow));
          write_dynamic(flow, {data, staging[0]}, racing);
        end
      end else if (address >= ADDR_STATIC) begin
        int flow;
        int word;
        flow = address[12:4];
        word = address[3:2];
        if (word < 3) begin
          staging[word] = data;
          staging_known[word] = 1;
        end else begin
          if (!staging_known[0] || !staging_known[1] || !staging_known[2])
            error($sformatf("static write of flow %0d without its staged words", flow));
          write_static(flow, {data, staging[2], staging[1], staging[0]}, racing);
        end
      end
    endfunction

    function void write_dynamic(int flow, bit [63:0] word, bit racing);
      if (racing && flows[flow].dynamic_known) begin
        flows[flow].dynamic_next.push_back(word);
      end else begin
        flows[flow].dynamic_word = word;
        flows[flow].dynamic_next.delete();
      end
      flows[flow].dynamic_known = 1;
    endfunction

    function void write_static(int flow, bit [127:0] word, bit racing);
      if (racing && flows[flow].static_known) begin
        flows[flow].static_next.push_back(word);
      end else begin
        flows[flow].static_word = word;
        flows[flow].static_next.delete();
      end
      flows[flow].static_known = 1;
    endfunction

    // A write cut off by hresetn may or may not have taken effect
    function void host_write_lost(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_TIMEOUT) begin
        timeout_maybe = 1;
        timeout_alternative = data[23:0];
      end else begin
        error($sformatf("no model of a lost write to %04x", address));
      end
    endfunction

    // Racing host writes have certainly landed once traffic is quiet
    function void settle_host_writes();
      foreach (flows[f]) begin
        if (flows[f].dynamic_next.size() != 0) begin
          flows[f].dynamic_word = flows[f].dynamic_next[$];
          flows[f].dynamic_next.delete();
        end
        if (flows[f].static_next.size() != 0) begin
          flows[f].static_word = flows[f].static_next[$];
          flows[f].static_next.delete();
        end
      end
    endfunction

    // quiet: no fragment in flight, so BASE, STATUS and dynamic context are exact
    function void host_read(bit [15:0] address, bit [2:0] size, bit [31:0] data, bit was_error, bit quiet);
      response_t wanted;
      bit [31:0] value;
      bit [31:0] mask;
      wanted = expected_response(address, size);
      check_response("read", address, wanted, was_error);
      if (was_error || wanted == RESPONSE_ERROR)
        return;

      value = 0;
      mask = '1;
      if (address == ADDR_CTRL) begin
        value = {31'd0, enable};
      end else if (address == ADDR_BASE) begin
        value = {16'd0, current_base()};
        if (!quiet)
          mask = 32'hFFFF0000;
      end else if (address == ADDR_TIMEOUT) begin
        value = {8'd0, late_limit, timeout};
        if (timeout_maybe && data[23:0] == timeout_alternative) begin
          timeout = timeout_alternative[15:0];
          late_limit = timeout_alternative[23:16];
          value[23:0] = timeout_alternative;
        end
        timeout_maybe = 0;
      end else if (address == ADDR_STATUS) begin
        value = {current_base(), 6'd0, 10'(held.size())};
        if (!quiet)
          mask = 32'h0000FC00;
        else if (raced != 0)
          mask = 32'hFFFFFC00;
      end else if (address >= ADDR_RELEASED && address <= ADDR_INVALID) begin
        mask = 0;
      end else if (address >= ADDR_FLOW_VALID && address < ADDR_DYNAMIC) begin
        value = flow_valid[32 * address[5:2] +: 32];
      end else if (address >= ADDR_DYNAMIC && address < ADDR_STATIC) begin
        int flow;
        flow = address[11:3];
        value = address[2] ? flows[flow].dynamic_word[63:32] : flows[flow].dynamic_word[31:0];
        if (!flows[flow].dynamic_known || !quiet || flows[flow].dynamic_next.size() != 0)
          mask = 0;
      end else begin
        int flow;
        flow = address[12:4];
        value = flows[flow].static_word[32 * address[3:2] +: 32];
        if (!flows[flow].static_known || flows[flow].static_next.size() != 0)
          mask = 0;
      end
      if (((data ^ value) & mask) != 0)
        error($sformatf("read of %04x returned %08x, expected %08x (mask %08x)", address, data, value, mask));
    endfunction

    // Without races the eager state is exact; otherwise expected follows from what left
    function bit [15:0] current_base();
      if (raced == 0)
        return expected;
      return furthest >= 0 ? quiet_expected + 16'(furthest + 1) : quiet_expected;
    endfunction

    // Counters, BASE and STATUS at a quiet point, counters in register order from CNT_RELEASED
    function void check_quiet(bit [31:0] counters[7], bit [31:0] base_value, bit [31:0] status_value);
      int unsigned wanted_lost;
      bit [15:0] base;
      base = current_base();
      if (raced == 0)
        wanted_lost = lost + skipped;
      else
        wanted_lost = lost + (furthest >= 0 ? furthest + 1 : 0) - releases_since;

      if (counters[0] != released)
        error($sformatf("CNT_RELEASED %0d, expected %0d", counters[0], released));
      if (counters[1] != wanted_lost)
        error($sformatf("CNT_LOST %0d, expected %0d", counters[1], wanted_lost));
      if (counters[2] + counters[3] != late + duplicate + duplicate_or_late || counters[2] < late ||
          counters[3] < duplicate)
        error($sformatf("CNT_LATE %0d and CNT_DUPLICATE %0d, expected %0d and %0d with %0d either way",
                        counters[2], counters[3], late, duplicate, duplicate_or_late));
      if (counters[4] != malformed)
        error($sformatf("CNT_MALFORMED %0d, expected %0d", counters[4], malformed));
      if (counters[5] < aborted || counters[5] > aborted + aborted_extra)
        error($sformatf("CNT_ABORTED %0d, expected %0d to %0d", counters[5], aborted, aborted + aborted_extra));
      if (counters[6] != invalid)
        error($sformatf("CNT_INVALID %0d, expected %0d", counters[6], invalid));
      if (base_value != {16'd0, base})
        error($sformatf("BASE reads %08x, expected %04x", base_value, base));
      if (status_value[31:16] != base)
        error($sformatf("STATUS oldest %04x, expected %04x", status_value[31:16], base));
      if (status_value[15:10] != 0)
        error($sformatf("STATUS unused bits set in %08x", status_value));
      if (raced == 0 && status_value[9:0] != 10'(held.size()))
        error($sformatf("STATUS held %0d, expected %0d", status_value[9:0], held.size()));

      // the observed outcome of every race is the new starting point
      released = counters[0];
      lost = counters[1];
      late = counters[2];
      duplicate = counters[3];
      malformed = counters[4];
      aborted = counters[5];
      invalid = counters[6];
      skipped = 0;
      duplicate_or_late = 0;
      aborted_extra = 0;
      raced = 0;
      quiet_expected = base_value[15:0];
      expected = base_value[15:0];
      furthest = -1;
      releases_since = 0;
      restart_racing = 0;
    endfunction

  endclass

endpackage
