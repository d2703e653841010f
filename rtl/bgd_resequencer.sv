// Release in group sequence order. We keep a presence bit per slot and release the slot at `expected` when its bit
// is set, reading its descriptor in the same cycle. The pointer is held both as a binary count and as a one-hot pair
// (16 x 32), so the presence test and the advance fit in one cycle. Missing fragments are given up by timeout, by
// window overrun or by a resynchronizing jump, and first lines are accepted or rejected against the same state.
module bgd_resequencer (
  input  logic              clk,
  input  logic              rst,

  input  logic              cfg_enable,
  input  logic [15:0]       cfg_timeout,
  input  logic [7:0]        cfg_late_limit,
  input  logic              cfg_base_write,
  input  logic [15:0]       cfg_base,
  output logic [15:0]       st_expected,
  output logic [15:0]       st_oldest,
  output logic [9:0]        st_held,
  output logic [15:0]       inc_lost,
  output logic [2:0]        inc_late,
  output logic [2:0]        inc_duplicate,
  output logic [2:0]        inc_malformed,
  output logic [2:0]        inc_aborted,

  input  logic [3:0]        check_req,
  input  logic [3:0][15:0]  frag_seq,
  output logic [3:0]        check_accept,
  output logic [3:0]        check_late,
  output logic [3:0]        check_duplicate,
  input  logic [3:0]        open_hold,
  output logic [3:0]        open_drop,
  input  logic [3:0]        desc_hold,
  input  logic [3:0]        desc_req,
  input  logic [3:0][15:0]  desc_seq,
  input  logic [3:0][31:0]  desc_data,
  output logic [3:0]        desc_grant,
  input  logic [3:0]        drop_late,
  input  logic [3:0]        drop_duplicate,
  input  logic [3:0]        drop_malformed,
  input  logic [3:0]        drop_aborted,

  output logic [1:0]        desc_ce,
  output logic [1:0]        desc_we,
  output logic [1:0][7:0]   desc_addr,
  output logic [1:0][31:0]  desc_wdata,
  input  logic [1:0][31:0]  desc_rdata,

  input  logic              dyn_req,
  input  logic              dyn_ack,

  output logic              rel_valid,
  output logic              rel_host,
  output logic [8:0]        rel_slot,
  output logic [31:0]       rel_desc,
  output logic [2:0]        rel_beats,

  input  logic              credit_ok,
  input  logic              read_done
);

  function automatic logic [15:0] one_hot16(input logic [3:0] index);
    return 16'b1 << index;
  endfunction

  function automatic logic [31:0] one_hot32(input logic [4:0] index);
    return 32'b1 << index;
  endfunction

  // Serial-number order in 16 bits
  function automatic logic is_behind(input logic [15:0] value, input logic [15:0] reference);
    return 16'(value - reference) >= 16'h8000;
  endfunction

  function automatic logic beyond_window(input logic [15:0] value, input logic [15:0] reference);
    return 16'(value - reference) >= 16'd512;
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Release pointer and presence bitmap
  logic [15:0]  expected;
  logic [15:0]  pointer_high;
  logic [31:0]  pointer_low;
  logic [511:0] present_bits;
  logic [9:0]   held;

  logic [31:0] column_hit;
  logic        present;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      column_hit[column] = 1'b0;
      for (int row = 0; row < 16; row++)
        column_hit[column] |= pointer_high[row] & present_bits[32*row + column];
    end
  end

  assign present = |(column_hit & pointer_low);

  // Release spacing, two to four cycles by the released fragment's beat count
  logic       after_slot;
  logic [1:0] spacing_left;
  logic       spacing_ok;

  assign spacing_ok = !after_slot && (spacing_left == 2'd0);

  // Host dynamic-context access takes a release slot
  logic host_busy;
  logic host_ack_seen;
  logic host_take;

  assign host_take = dyn_req && !host_busy && spacing_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy     <= 1'b0;
      host_ack_seen <= 1'b0;
    end else begin
      host_ack_seen <= dyn_ack;
      if (host_take)
        host_busy <= 1'b1;
      else if (host_ack_seen)
        host_busy <= 1'b0;
    end
  end

  logic release_slot;

  assign release_slot = cfg_enable && present && spacing_ok && credit_ok && !host_take;

  // Descriptor write arbitration, one writer per macro, a release read wins
  logic [1:0]       write_any;
  logic [1:0][1:0]  write_winner;
  logic [1:0][1:0]  write_last;
  logic [1:0]       read_macro;
  logic [1:0]       write_macro;
  logic [1:0]       write_pass;
  logic [1:0][15:0] write_seq;
  logic [1:0]       grant_macro;
  logic [3:0]       open_passed;
  logic [3:0]       desc_passed;

  for (genvar macro = 0; macro < 2; macro++) begin : g_desc
    logic [3:0] request;

    for (genvar writer = 0; writer < 4; writer++) begin : g_request
      assign request[writer] = desc_req[writer] && (desc_seq[writer][0] == 1'(macro));
    end

    always_comb begin
      write_winner[macro] = write_last[macro];
      for (int step = 4; step >= 1; step--) begin
        if (request[2'(write_last[macro] + 2'(step))])
          write_winner[macro] = 2'(write_last[macro] + 2'(step));
      end
    end

    assign write_any[macro]   = |request;
    assign write_seq[macro]   = desc_seq[write_winner[macro]];
    assign write_pass[macro]  = !is_behind(write_seq[macro], expected) && !desc_passed[write_winner[macro]];
    assign read_macro[macro]  = release_slot && (expected[0] == 1'(macro));
    assign write_macro[macro] = write_any[macro] && !read_macro[macro];
    assign grant_macro[macro] = write_macro[macro];

    always_ff @(posedge clk) begin
      if (rst)
        write_last[macro] <= 2'd3;
      else if (write_macro[macro])
        write_last[macro] <= write_winner[macro];
    end

    assign desc_ce[macro]    = read_macro[macro] | write_macro[macro];
    assign desc_we[macro]    = write_macro[macro];
    assign desc_addr[macro]  = read_macro[macro] ? expected[8:1] : write_seq[macro][8:1];
    assign desc_wdata[macro] = desc_data[write_winner[macro]];
  end

  always_comb begin
    desc_grant = 4'b0000;
    for (int macro = 0; macro < 2; macro++) begin
      if (grant_macro[macro])
        desc_grant[write_winner[macro]] = 1'b1;
    end
  end

  // Presence set, one cycle after the grant, with two more cycles of history for the first-line lookups
  logic [2:0][1:0]      set_valid;
  logic [2:0][1:0][8:0] set_slot;
  logic [1:0]      recheck_late;

  assign recheck_late = grant_macro & ~write_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++)
        set_valid[stage] <= 2'b00;
    end else begin
      set_valid[0] <= grant_macro & write_pass;
      set_valid[1] <= set_valid[0];
      set_valid[2] <= set_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    set_slot[0][0] <= write_seq[0][8:0];
    set_slot[0][1] <= write_seq[1][8:0];
    set_slot[1]    <= set_slot[0];
    set_slot[2]    <= set_slot[1];
  end

  // No skip while the fragment at the pointer is complete in a packer or its presence bit is on the way
  logic suppress;

  always_comb begin
    suppress = 1'b0;
    for (int writer = 0; writer < 4; writer++) begin
      if (desc_hold[writer] && (desc_seq[writer] == expected))
        suppress = 1'b1;
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (set_valid[0][macro] && (set_slot[0][macro] == expected[8:0]))
        suppress = 1'b1;
    end
  end

  // Oldest fragment whose lines are still being read
  logic [3:0][15:0] flight_seq;
  logic [1:0]       flight_head;
  logic [1:0]       flight_tail;
  logic [2:0]       flight_count;
  logic             flight_empty;
  logic [15:0]      oldest;

  assign flight_empty = (flight_count == 3'd0);
  assign oldest = flight_empty ? expected : flight_seq[flight_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_head  <= 2'd0;
      flight_tail  <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (release_slot)
        flight_tail <= flight_tail + 2'd1;
      if (read_done)
        flight_head <= flight_head + 2'd1;
      flight_count <= flight_count + 3'(release_slot) - 3'(read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot)
      flight_seq[flight_tail] <= expected;
  end

  // Timeout, restarted by every advance and while nothing is held or waiting
  logic [15:0] timer;
  logic        expired;
  logic        overrun_run;
  logic        skip_timeout;
  logic        skip_overrun;
  logic        skip;
  logic        jump;
  logic        advance;
  logic        any_waiting;
  logic        restart;
  logic        restart_q;
  logic        restart_qq;
  logic [15:0] restart_seq;
  logic [3:0]  far_behind;
  logic [7:0]  late_run;
  logic [8:0]  late_sum;
  logic        late_armed;
  logic        late_quiet;

  assign expired      = (timer >= cfg_timeout);
  assign skip_timeout = cfg_enable && !present && (held != 10'd0) && expired && !suppress;
  assign skip_overrun = cfg_enable && !present && any_waiting && (expired || overrun_run) && !suppress;
  assign skip         = (skip_timeout || skip_overrun) && !jump && !restart_q;
  assign advance      = release_slot || skip || jump;

  always_ff @(posedge clk) begin
    if (rst)
      timer <= 16'd0;
    else if (advance || restart_q || (held == 10'd0 && !any_waiting))
      timer <= 16'd0;
    else if (timer != 16'hffff)
      timer <= timer + 16'd1;
  end

  // Once a waiting fragment has let the timer expire, the empty slots in front of it go at one per cycle. Any
  // cycle without such a skip ends the run, so a release gives the next gap a full timeout again.
  always_ff @(posedge clk) begin
    if (rst)
      overrun_run <= 1'b0;
    else
      overrun_run <= skip && any_waiting;
  end

  // Passed marks. A carrier may hold an accepted fragment open indefinitely, so once the pointer has moved 32768
  // numbers the serial test at the grant would take it for a new one. We mark the open fragment when a skip passes
  // it, one cycle late to stay off the pointer loop, and carry the mark into the descriptor register. A late
  // restart passes every fragment that was open in its cycle the same way, one cycle later.
  logic       skip_q;
  logic [3:0] open_at_pointer;
  logic [3:0] open_hold_q;
  logic [3:0] desc_hold_q;
  logic [3:0] passed_now;
  logic [3:0] desc_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_q          <= 1'b0;
      open_at_pointer <= 4'b0000;
      open_hold_q     <= 4'b0000;
      desc_hold_q     <= 4'b0000;
    end else begin
      skip_q      <= skip;
      open_hold_q <= open_hold;
      desc_hold_q <= desc_hold;
      for (int writer = 0; writer < 4; writer++)
        open_at_pointer[writer] <= open_hold[writer] && (frag_seq[writer] == expected);
    end
  end

  // A rise of desc_hold is the completion of the open fragment, because the packer takes an eof only while its
  // descriptor register is empty
  assign passed_now = ({4{skip_q}} & open_at_pointer) | ({4{restart_q}} & open_hold_q);
  assign desc_new   = desc_hold & ~desc_hold_q;

  // A passed open fragment is discarded by its packer, which frees the slot a cycle later. A fragment that
  // completes in the marking cycle keeps the slot through its descriptor register until its grant.
  assign open_drop = open_hold & (open_passed | passed_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_passed <= 4'b0000;
      desc_passed <= 4'b0000;
    end else begin
      open_passed <= open_hold & (open_passed | passed_now);
      for (int writer = 0; writer < 4; writer++) begin
        if (desc_new[writer])
          desc_passed[writer] <= open_passed[writer] | passed_now[writer];
      end
    end
  end

  // Resynchronization target, the waiting fragment nearest to expected, found over three cycles
  logic [3:0]       waiting;
  logic [3:0]       waiting_q;
  logic [3:0][15:0] resync_distance;
  logic [3:0][15:0] resync_seq;
  logic [1:0]       pair_valid;
  logic [1:0][15:0] pair_distance;
  logic [1:0][15:0] pair_seq;
  logic             target_valid;
  logic [15:0]      target_seq;
  logic [15:0]      jump_distance;
  logic             nothing_stored;
  logic             nothing_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q    <= 4'b0000;
      pair_valid   <= 2'b00;
      target_valid <= 1'b0;
    end else begin
      waiting_q <= waiting;
      for (int pair = 0; pair < 2; pair++)
        pair_valid[pair] <= waiting_q[2*pair] | waiting_q[2*pair+1];
      target_valid <= |pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < 4; writer++) begin
      resync_distance[writer] <= frag_seq[writer] - expected;
      resync_seq[writer]      <= frag_seq[writer];
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (waiting_q[2*pair] && (!waiting_q[2*pair+1] ||
          resync_distance[2*pair] <= resync_distance[2*pair+1])) begin
        pair_distance[pair] <= resync_distance[2*pair];
        pair_seq[pair]      <= resync_seq[2*pair];
      end else begin
        pair_distance[pair] <= resync_distance[2*pair+1];
        pair_seq[pair]      <= resync_seq[2*pair+1];
      end
    end

    if (pair_valid[0] && (!pair_valid[1] || pair_distance[0] <= pair_distance[1]))
      target_seq <= pair_seq[0];
    else
      target_seq <= pair_seq[1];
  end

  assign nothing_stored = (held == 10'd0) && flight_empty && !(|desc_hold) && !(|set_valid[0]);
  assign nothing_held   = nothing_stored && !(|open_hold);
  assign jump_distance = target_seq - expected;
  assign jump = cfg_enable && target_valid && any_waiting && nothing_held && (expired || overrun_run) &&
                !restart_q && !jump_distance[15] && (|jump_distance[14:9]);

  // Overrun flag. The skip must see the waiting test against this cycle's oldest, but that compare would sit in
  // the pointer loop. We register the distance to next cycle's oldest as if expected held still, one bit for no
  // advance, one for a single step and one for a jump, and pick between them with the registered skip and jump.
  logic             oldest_follows;
  logic [15:0]      oldest_next;
  logic             oldest_follows_q;
  logic             jump_q;
  logic [3:0]       ahead_still;
  logic [3:0]       ahead_after_step;
  logic [3:0]       ahead_after_jump;
  logic [3:0]       waiting_now;

  assign oldest_follows = flight_empty || (read_done && (flight_count == 3'd1));

  always_comb begin
    if (oldest_follows)
      oldest_next = expected;
    else if (read_done)
      oldest_next = flight_seq[flight_head + 2'd1];
    else
      oldest_next = flight_seq[flight_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_follows_q <= 1'b0;
      jump_q           <= 1'b0;
    end else begin
      oldest_follows_q <= oldest_follows;
      jump_q           <= jump;
    end
  end

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < 4; writer++) begin
      logic [15:0] distance;

      distance                 = frag_seq[writer] - oldest_next;
      ahead_still[writer]      <= (distance >= 16'd512);
      ahead_after_step[writer] <= (distance >= 16'd513);
      ahead_after_jump[writer] <= beyond_window(frag_seq[writer], target_seq);
    end
  end

  // check_req is tested again because a carrier flush removes a waiting fragment without a check answer. The
  // registered distances are stale in the cycle after a late restart, so nothing counts as waiting then.
  always_comb begin
    for (int writer = 0; writer < 4; writer++) begin
      if (jump_q)
        waiting_now[writer] = ahead_after_jump[writer];
      else if (skip_q && oldest_follows_q)
        waiting_now[writer] = ahead_after_step[writer];
      else
        waiting_now[writer] = ahead_still[writer];
      waiting_now[writer] = waiting_now[writer] && waiting_q[writer] && check_req[writer] && !restart_qq;
    end
  end

  assign any_waiting = |waiting_now;

  // Pointer update
  logic base_load;

  assign base_load = cfg_base_write && !cfg_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected     <= 16'd0;
      pointer_high <= 16'd1;
      pointer_low  <= 32'd1;
    end else if (base_load) begin
      expected     <= cfg_base;
      pointer_high <= one_hot16(cfg_base[8:5]);
      pointer_low  <= one_hot32(cfg_base[4:0]);
    end else if (restart_q) begin
      expected     <= restart_seq;
      pointer_high <= one_hot16(restart_seq[8:5]);
      pointer_low  <= one_hot32(restart_seq[4:0]);
    end else if (jump) begin
      expected     <= target_seq;
      pointer_high <= one_hot16(target_seq[8:5]);
      pointer_low  <= one_hot32(target_seq[4:0]);
    end else if (advance) begin
      expected    <= expected + 16'd1;
      pointer_low <= {pointer_low[30:0], pointer_low[31]};
      if (pointer_low[31])
        pointer_high <= {pointer_high[14:0], pointer_high[15]};
    end
  end

  // Bitmap update. The clear of a released slot is registered and applied a cycle late to keep the
  // 512 clear enables out of the pointer loop.
  logic [15:0]      clear_high;
  logic [31:0]      clear_low;
  logic [1:0][15:0] set_high;
  logic [1:0][31:0] set_low;

  always_ff @(posedge clk) begin
    if (rst)
      clear_high <= 16'd0;
    else
      clear_high <= release_slot ? pointer_high : 16'd0;
  end

  always_ff @(posedge clk) begin
    clear_low <= pointer_low;
  end

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      set_high[macro] = set_valid[0][macro] ? one_hot16(set_slot[0][macro][8:5]) : 16'd0;
      set_low[macro]  = one_hot32(set_slot[0][macro][4:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_bits <= '0;
    end else begin
      for (int row = 0; row < 16; row++) begin
        for (int column = 0; column < 32; column++) begin
          present_bits[32*row + column] <=
            (present_bits[32*row + column] & !(clear_high[row] & clear_low[column])) |
            (set_high[0][row] & set_low[0][column]) |
            (set_high[1][row] & set_low[1][column]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= 10'd0;
    else
      held <= held + 10'(set_valid[0][0]) + 10'(set_valid[0][1]) - 10'(release_slot);
  end

  // First-line lookup of the presence bit, over two cycles
  logic [3:0][31:0] lookup_row;
  logic [3:0]       lookup_bit;

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < 4; writer++) begin
      lookup_row[writer] <= present_bits[32*frag_seq[writer][8:5] +: 32];
      lookup_bit[writer] <= lookup_row[writer][frag_seq[writer][4:0]];
    end
  end

  // Acceptance check. The lookup sees the bitmap of two cycles ago, so sets from the last three grants are
  // compared directly, as are the slots that packers hold. A slot held only by a passed fragment is busy: that
  // fragment gives it up without a presence bit, so the first line gets no answer and is checked again.
  logic [3:0] behind;
  logic [3:0] ahead;
  logic [3:0] taken;
  logic [3:0] busy;
  logic [3:0] acceptable;
  logic [3:0] beaten;
  logic [3:0] desc_passing;

  // A descriptor register carries the mark from its first cycle, before desc_passed has taken it in
  assign desc_passing = (desc_new & (open_passed | passed_now)) | (~desc_new & desc_passed);

  always_comb begin
    for (int writer = 0; writer < 4; writer++) begin
      logic [8:0] slot;

      slot           = frag_seq[writer][8:0];
      behind[writer] = is_behind(frag_seq[writer], expected);
      ahead[writer]  = beyond_window(frag_seq[writer], oldest);

      taken[writer] = lookup_bit[writer];
      busy[writer]  = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != writer && open_hold[other] && frag_seq[other][8:0] == slot) begin
          if (open_drop[other])
            busy[writer] = 1'b1;
          else
            taken[writer] = 1'b1;
        end
        if (desc_hold[other] && desc_seq[other][8:0] == slot) begin
          if (desc_passing[other])
            busy[writer] = 1'b1;
          else
            taken[writer] = 1'b1;
        end
      end
      for (int stage = 0; stage < 3; stage++) begin
        for (int macro = 0; macro < 2; macro++) begin
          if (set_valid[stage][macro] && set_slot[stage][macro] == slot)
            taken[writer] = 1'b1;
        end
      end

      acceptable[writer] = check_req[writer] && !behind[writer] && !ahead[writer] && !taken[writer] && !busy[writer];
    end

    // Two first lines for one slot in one cycle: the lower carrier wins
    for (int writer = 0; writer < 4; writer++) begin
      beaten[writer] = 1'b0;
      for (int lower = 0; lower < writer; lower++) begin
        if (acceptable[lower] && frag_seq[lower][8:0] == frag_seq[writer][8:0])
          beaten[writer] = 1'b1;
      end
    end
  end

  assign check_late      = {4{cfg_enable && !restart_q}} & check_req & behind & ~({4{late_quiet}} & far_behind);
  assign check_duplicate = {4{cfg_enable && !restart_q}} & check_req & ~behind & ~ahead & (taken | (beaten & ~busy));
  assign check_accept    = {4{cfg_enable && !restart_q}} & acceptable & ~beaten;
  assign waiting         = {4{cfg_enable}} & check_req & ~behind & ahead;

  // Late restart. After a fade longer than half the sequence space, every new fragment looks far behind. Once
  // cfg_late_limit such fragments in a row were dropped with nothing accepted, the next one found with nothing
  // held, in flight, in a descriptor register or on its way to the bitmap sets expected and is then accepted. An
  // open fragment does not stop it, because a carrier may stop in mid-fragment for good: the restart passes it.
  // Far-behind answers are held back while a restart can happen, so the restart does not sit behind the acceptance
  // check, and the load waits a cycle to stay out of the pointer loop. A limit of 0 turns the restart off.

  always_comb begin
    for (int writer = 0; writer < 4; writer++) begin
      logic [15:0] distance;

      distance           = expected - frag_seq[writer];
      far_behind[writer] = cfg_enable && check_req[writer] && behind[writer] && (distance >= 16'd512);
    end
  end

  assign late_sum   = 9'(late_run) + 9'(count4(far_behind & check_late));
  assign late_armed = (cfg_late_limit != 8'd0) && (late_run >= cfg_late_limit);
  assign late_quiet = late_armed && nothing_stored;
  assign restart    = late_quiet && (|far_behind) && !(|check_accept) && !restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_run   <= 8'd0;
      restart_q  <= 1'b0;
      restart_qq <= 1'b0;
    end else begin
      restart_q  <= restart;
      restart_qq <= restart_q;
      if ((|check_accept) || restart || !cfg_enable)
        late_run <= 8'd0;
      else
        late_run <= late_sum[8] ? 8'hff : late_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (far_behind[0])
      restart_seq <= frag_seq[0];
    else if (far_behind[1])
      restart_seq <= frag_seq[1];
    else if (far_behind[2])
      restart_seq <= frag_seq[2];
    else
      restart_seq <= frag_seq[3];
  end

  // Release stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid    <= 1'b0;
      rel_host     <= 1'b0;
      after_slot   <= 1'b0;
      spacing_left <= 2'd0;
    end else begin
      rel_valid  <= release_slot;
      rel_host   <= host_take;
      after_slot <= release_slot | host_take;
      if (after_slot)
        spacing_left <= rel_valid ? 2'(rel_beats - 3'd2) : 2'd0;
      else if (spacing_left != 2'd0)
        spacing_left <= spacing_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      rel_slot  <= expected[8:0];
    end
  end

  assign rel_desc = desc_rdata[rel_slot[0]];

  logic [6:0] rel_length;

  assign rel_length = rel_desc[22:16];
  assign rel_beats  = (rel_length > 7'd48) ? 3'd4 : (rel_length > 7'd32) ? 3'd3 : 3'd2;

  // The overrun skip has no window limit of its own. The egress never holds a released fragment unread, so
  // oldest trails expected by a few cycles. The flops power up in any state, so the check starts only once the
  // synchronized reset has reached this unit, and reset_seen serves the assertion alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) 16'(expected - oldest) < 16'd512);

  // Status and counter increments
  assign st_expected = expected;
  assign st_oldest   = oldest;
  assign st_held     = held;

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_lost      <= 16'd0;
      inc_late      <= 3'd0;
      inc_duplicate <= 3'd0;
      inc_malformed <= 3'd0;
      inc_aborted   <= 3'd0;
    end else begin
      inc_lost      <= jump ? jump_distance : 16'(skip);
      inc_late      <= count4(drop_late) + 3'(recheck_late[0]) + 3'(recheck_late[1]);
      inc_duplicate <= count4(drop_duplicate);
      inc_malformed <= count4(drop_malformed);
      inc_aborted   <= count4(drop_aborted);
    end
  end

endmodule
