--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -603,6 +603,16 @@
   int  hold_release   = -1;
   int  hold_sampled   = -1;
 
+  // Or held before the transfer that carries block hold_at of the lane, and
+  // hold_force transfers of both PHYs follow the release
+  int  hold_at        = -1;
+  int  hold_force     = 0;
+
+  // Cycles after a release in which neither PHY sends on its own, so that no
+  // buffer write holds back a read
+  int  hold_quiet     = 0;
+  int  pcs_quiet      [2];
+
   // Nominal density: 25 valid cycles in every window of 34, shuffled
   // (pcs_density raises it above the 400G rate for the workload)
   function automatic bit nominal_valid(int p);
@@ -692,12 +702,20 @@
 
     // Hold and release
     if (hold_lane >= 0) begin
-      if (!hold_active && carries_position_2(hold_lane)) hold_active = 1;
+      if (!hold_active && (hold_at >= 0 ? lane_generated[hold_lane] + 2 > hold_at : carries_position_2(hold_lane)))
+        hold_active = 1;
       if (hold_active && hold_release >= 0 && core_edge + 1 >= hold_release) begin
         released     = 1;
         hold_sampled = core_edge + 1;
         hold_lane    = -1;
         hold_active  = 0;
+        hold_at      = -1;
+        pcs_force[0] = hold_force + 1;
+        pcs_force[1] = hold_force + 1;
+        pcs_quiet[0] = hold_quiet + 1;
+        pcs_quiet[1] = hold_quiet + 1;
+        hold_force   = 0;
+        hold_quiet   = 0;
       end else if (hold_active) begin
         held = 1;
       end
@@ -707,6 +725,10 @@
       valid = next_valid(p);
       if (p == 1 && pcs_lockstep) valid = lead_valid;
       if (p == 0) lead_valid = valid;
+      if (pcs_quiet[p] > 0) begin
+        valid        = 0;
+        pcs_quiet[p] = pcs_quiet[p] - 1;
+      end
       if (pcs_force[p] > 0) begin
         valid        = 1;
         pcs_force[p] = pcs_force[p] - 1;
@@ -749,11 +771,15 @@
   int  session_after     [GROUPS];
   int  session_starts    [GROUPS];
   int  session_first_mf  [GROUPS];
+  int  session_start_edge [GROUPS];
   int  lane_session      [LANES];
   int  lane_checked      [LANES];
   int  lane_delivered    [LANES];
   int  lane_ended_at     [LANES];
-  int  sessions_end_at   = -1;
+  int  lane_last_edge    [LANES];
+  int  lane_run_from     [LANES];
+  int  session_end_at    [GROUPS];
+  logic [7:0] write_stopped = '0;
   bit  score_paused      = 0;
 
   // Payload bit flipped by the fault-injecting SRAM model in the parity test
@@ -833,6 +859,12 @@
     lane_delivered[l] = lane_delivered[l] + 1;
     if (e.marked) marked_seen = marked_seen + 1;
 
+    // Cycles in which the lane delivered without a break
+    if (lane_last_edge[l] != core_edge) begin
+      if (lane_last_edge[l] != core_edge - 1) lane_run_from[l] = core_edge;
+      lane_last_edge[l] = core_edge;
+    end
+
     // Latency at the pins
     if (latency_on && lane_checked[l] > 8 && expected[l].size() > 2) begin
       if (expected[l][2].index != e.index + 3)
@@ -892,6 +924,7 @@
     session_size[g]      = size;
     session_first_mf[g]  = multiframe;
     session_starts[g]    = session_starts[g] + 1;
+    session_start_edge[g] = core_edge;
     note($sformatf("group index %0d started with %0d lanes at multiframe %0d", g, size, multiframe));
     for (int r = 0; r < size; r++) begin
       int l = list[r];
@@ -1085,11 +1118,12 @@
 
     drive_pcs();
 
-    // Sessions ended after a configuration write
-    if (sessions_end_at >= 0 && core_edge >= sessions_end_at) begin
-      for (int g = 0; g < GROUPS; g++) if (session_active[g]) end_session(g);
-      sessions_end_at = -1;
-    end
+    // Sessions of the groups that a configuration write stopped
+    for (int g = 0; g < GROUPS; g++)
+      if (session_end_at[g] >= 0 && core_edge >= session_end_at[g]) begin
+        if (session_active[g]) end_session(g);
+        session_end_at[g] = -1;
+      end
     if (core_edge % 128 == 0) prune_expected();
   end
 
@@ -1103,7 +1137,8 @@
   end
 
   always @(posedge core_rst_n) begin
-    reset_seen = 1;
+    reset_seen  = 1;
+    core_resets = core_resets + 1;
     for (int g = 0; g < GROUPS; g++) begin
       if (session_active[g]) end_session(g);
       session_after[g]    = core_edge;
@@ -1306,22 +1341,68 @@
       fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
   endtask
 
+  // Group indices whose configured members a LANE_CONFIG write changes: the
+  // one that the lane leaves and the one that it joins
+  function automatic logic [7:0] config_changes(int lane, logic [31:0] value);
+    logic [7:0] changed = '0;
+    if (cfg_member[lane] == value[0] && (!value[0] || cfg_group[lane] == int'(value[3:1]))) return changed;
+    if (cfg_member[lane]) changed[cfg_group[lane]] = 1'b1;
+    if (value[0]) changed[value[3:1]] = 1'b1;
+    return changed;
+  endfunction
+
+  function automatic logic [7:0] started_groups();
+    logic [7:0] started = '0;
+    for (int g = 0; g < GROUPS; g++) started[g] = session_active[g];
+    return started;
+  endfunction
+
+  // A LANE_CONFIG write stops the started groups whose members it changes.
+  // The new membership is taken when the write is sent, because a group that
+  // it completes may start before the reply; a refused write is undone.
+  bit  cfg_old_member = 0;
+  int  cfg_old_group  = 0;
+  int  cfg_old_resets = 0;
+  int  core_resets    = 0;
+
+  function automatic void expect_config_write(int lane, logic [31:0] value);
+    write_stopped = config_changes(lane, value) & started_groups();
+    for (int g = 0; g < GROUPS; g++)
+      if (write_stopped[g]) begin
+        session_may_stop[g] = 1;
+        session_after[g]    = core_edge;
+      end
+    cfg_old_member   = cfg_member[lane];
+    cfg_old_group    = cfg_group[lane];
+    cfg_old_resets   = core_resets;
+    cfg_member[lane] = value[0];
+    cfg_group[lane]  = int'(value[3:1]);
+  endfunction
+
+  // The end of the stopped sessions once their last blocks have passed
+  function automatic void take_config_write(int lane, logic [31:0] value, bit taken);
+    if (!taken) begin
+      if (core_resets == cfg_old_resets) begin
+        cfg_member[lane] = cfg_old_member;
+        cfg_group[lane]  = cfg_old_group;
+      end
+      return;
+    end
+    for (int g = 0; g < GROUPS; g++)
+      if (write_stopped[g]) session_end_at[g] = core_edge + 64;
+  endfunction
+
   task automatic reg_write(logic [11:0] address, logic [31:0] value);
     bit         got;
     ring_word_t reply;
     int         latency;
-    int         lane;
+    int         lane = int'(address) - int'(ADDR_LANE_CONFIG);
     bit         config_write = address >= ADDR_LANE_CONFIG && address < ADDR_LANE_CONFIG + 8;
 
-    // Every started group stops on a LANE_CONFIG write
-    if (config_write)
-      for (int g = 0; g < GROUPS; g++)
-        if (session_active[g]) begin
-          session_may_stop[g] = 1;
-          session_after[g]    = core_edge;
-        end
+    if (config_write) expect_config_write(lane, value);
 
     ring_request(KIND_WRITE, address, value, got, reply, latency);
+    if (config_write && !(got && reply.kind == KIND_REPLY)) take_config_write(lane, value, 0);
     if (!got) begin
       fail($sformatf("no reply to the write of %03h", address));
       return;
@@ -1331,12 +1412,7 @@
     check_reply_time(address, latency);
 
     if (reply.kind == KIND_REPLY) begin
-      if (config_write) begin
-        lane             = int'(address) - int'(ADDR_LANE_CONFIG);
-        cfg_member[lane] = value[0];
-        cfg_group[lane]  = int'(value[3:1]);
-        sessions_end_at  = core_edge + 64;
-      end
+      if (config_write) take_config_write(lane, value, 1);
       if (address == ADDR_SCRATCH) scratch_value = value;
       if (address == ADDR_RING_STATUS && value[1]) refused_seen = 0;
     end
@@ -1385,6 +1461,14 @@
     while (lane_place(l) < multiframe * 32 + frame) @(posedge core_clk);
   endtask
 
+  // At or past a frame, and short of the next multiframe's start
+  task automatic wait_lane_from(int l, int multiframe, int frame, int last_frame = 26);
+    while (lane_place(l) < multiframe * 32 + frame) @(posedge core_clk);
+    if (lane_place(l) > multiframe * 32 + last_frame)
+      fail($sformatf("bench: lane %0d is at frame %0d of multiframe %0d, past frame %0d of multiframe %0d",
+                     l, lane_frame[l], lane_multiframe[l], last_frame, multiframe));
+  endtask
+
   task automatic wait_started(int g, int starts, int timeout);
     int deadline = core_edge + timeout;
     while (session_starts[g] < starts && core_edge < deadline) @(posedge core_clk);
@@ -2203,7 +2287,7 @@
     int bad_lane  = 3;
     int lost_lane = 6;
     int m         = FIRST_MULTIFRAME;
-    max_cycles = 30_000;
+    max_cycles = 60_000;
     min_blocks = 6_000;
     bring_up(1);
 
@@ -2306,8 +2390,279 @@
     reg_write(ADDR_GROUP_STATUS, 32'h0001_0000);
     check_group_status(8'h01, 8'h00, 8'h00);
     drain_and_check();
+
+    one_lane_groups();
+    lock_loss_writes();
+    drain_and_check();
+  endtask
+
+  // ==========================================================================
+  // Eight one-lane groups: a lane leaves, writes against lock loss
+  // ==========================================================================
+  // Every lane to its own index; all start at the next multiframe start
+  task automatic one_lane_groups();
+    int m;
+    int base [GROUPS];
+    for (int l = 1; l < LANES; l++) reg_write(ADDR_LANE_CONFIG + 12'(l), {28'h0, 3'(l), 1'b1});
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+    m = lane_place(0) / 32 + 1;
+    for (int g = 0; g < GROUPS; g++) begin
+      session_expect_mf[g] = m;
+      session_may_stop[g]  = 0;
+      base[g]              = session_starts[g];
+    end
+    fill_until_start(m, PCS_NOMINAL);
+    for (int g = 0; g < GROUPS; g++) wait_started(g, base[g] + 1, g == 0 ? 5_000 : 300);
+    wait_cycles(200);
+    check_group_status(8'hFF, 8'h00, 8'h00);
+
+    // (d) Lane 0 leaves: only index 0 stops, and with no member left it stays
+    // stopped over the next multiframe start. Its group bits then move with
+    // member 0, which changes no member set.
+    reg_write(ADDR_LANE_CONFIG + 12'd0, 32'h0000_0000);
+    expect_write_stops("lane 0 leaves index 0", 8'h01);
+    session_forbidden[0] = 1;
+    wait_cycles(30);
+    check_group_status(8'hFE, 8'h00, 8'h01);
+    reg_expect(ADDR_LANE_STATUS + 12'd0, lane_status(0, 1, 0, 4'h0));
+    reg_write(ADDR_LANE_CONFIG + 12'd0, 32'h0000_000C);
+    expect_write_stops("lane 0 moves from index 0 to index 6 as a non-member", 8'h00);
+    reg_expect(ADDR_LANE_CONFIG + 12'd0, 32'h0000_000C);
+    wait_cycles(30);
+    check_group_status(8'hFE, 8'h00, 8'h01);
+    wait_lane_from(0, m + 1, 2);
+    check_group_status(8'hFE, 8'h00, 8'h01);
+    for (int l = 1; l < LANES; l++) check_running_lane(l);
+    reg_expect(ADDR_LANE_STATUS + 12'd0, lane_status(0, 1, 0, 4'h0));
+    check_session_starts("after lane 0 left index 0", base, '{1, 1, 1, 1, 1, 1, 1, 1});
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+    check_group_status(8'hFE, 8'h00, 8'h00);
+  endtask
+
+  // Results of the lock-loss trials: the core edge of the released transfer,
+  // and for each lane its last delivery before its group stopped, counted
+  // from the release, and the cycles in a row that it delivered up to then
+  int  trial_release = 0;
+  int  trial_last [LANES];
+  int  trial_run  [LANES];
+  int  trial_left [LANES];
+
+  // A ring edge whose next core edge comes in the same part of the core
+  // cycle in every trial, so that a request sampled there is carried out a
+  // fixed number of core cycles after that first core edge
+  task automatic timed_edge_for(int offset, output int timed_edge, output int first);
+    real phase;
+    timed_edge = ring_edge + 2;
+    forever begin
+      first = first_core_edge_after(ring_edge_time(timed_edge));
+      phase = (core_edge_time(first) - ring_edge_time(timed_edge)) / core_period;
+      if (phase > 0.36 && phase < 0.55 && first + offset > core_edge + 3) break;
+      timed_edge++;
+    end
+  endtask
+
+  // Write with the PCS held: the held transfer is released offset core edges
+  // after the first core edge that follows the write's sampling ring edge
+  task automatic timed_config_write(int lane, logic [31:0] value, int offset);
+    logic [11:0] address = ADDR_LANE_CONFIG + 12'(lane);
+    int          timed_edge;
+    int          first;
+    int          sampled;
+    bit          got;
+    ring_word_t  w;
+    if (!hold_active) fail("bench: a timed write needs the PCS held");
+    while (ring_rx.size() != 0) fail($sformatf("unexpected ring word %s", word_text(ring_rx.pop_front())));
+    expect_config_write(lane, value);
+    timed_edge_for(offset, timed_edge, first);
+    hold_release = first + offset;
+    while (ring_edge < timed_edge - 1) @(posedge ring_clk);
+    ring_put(KIND_WRITE, 4'd0, address, value, sampled);
+    ring_idle();
+    if (sampled != timed_edge) fail("bench: a timed write missed its ring edge");
+    ring_wait_word(sampled + 40, got, w);
+    if (!got || w.kind != KIND_REPLY || w.address != address || w.data != value || int'(w.leave) - sampled > 16)
+      fail($sformatf("timed write of %08h to %03h: %s", value, address, got ? word_text(w) : "no reply"));
+    take_config_write(lane, value, got && w.kind == KIND_REPLY);
+    ring_checks = ring_checks + 1;
+    while (hold_lane >= 0) @(posedge core_clk);
+    if (hold_sampled != hold_release)
+      fail($sformatf("bench: the held transfer was sampled at edge %0d, not %0d", hold_sampled, hold_release));
+    trial_release = hold_sampled;
+  endtask
+
+  // Groups that a write changes start again at the next multiframe start,
+  // with the members configured after it; one left empty must not start
+  function automatic void expect_restarts(logic [7:0] changed, int multiframe);
+    int list [LANES];
+    int size;
+    for (int g = 0; g < GROUPS; g++)
+      if (changed[g]) begin
+        members_of(g, list, size);
+        session_forbidden[g] = size == 0;
+        if (size == 0) session_expect_mf[g] = -1;
+        else if (session_active[g] || session_expect_mf[g] < multiframe) session_expect_mf[g] = multiframe;
+      end
+  endfunction
+
+  // Untimed write; the groups that it changes start at the next multiframe
+  task automatic config_write_restart(int lane, logic [31:0] value, logic [7:0] stops);
+    logic [7:0] changed = config_changes(lane, value);
+    reg_write(ADDR_LANE_CONFIG + 12'(lane), value);
+    if (write_stopped != stops)
+      fail($sformatf("bench: the write of %08h to lane %0d is taken to stop %02h, expected %02h", value, lane, write_stopped, stops));
+    expect_restarts(changed, lane_place(lane) / 32 + 1);
+  endtask
+
+  // Lane b loses multiframe lock at the CRC of a frame whose OMF is inverted
+  // under a good CRC, and a write to LANE_CONFIG[a] is timed against it. The
+  // client stops for two frames first, so that every started lane delivers
+  // in every cycle while its group stops. Returns the stopped indexes. The
+  // stopped groups must start again: b's at the multiframe start after the
+  // one at which b gains lock again, the others at the next.
+  task automatic lock_loss_trial(int a, logic [31:0] value, int b, int offset, output logic [7:0] stops);
+    int          target = lane_place(b) + 3;
+    int          gb     = cfg_group[b];
+    logic [7:0]  started;
+    logic [7:0]  changed;
+    logic [31:0] status;
+    if (target % 32 < 2 || target % 32 > 28)
+      fail($sformatf("bench: lane %0d would lose lock in frame %0d, outside frames 2 to 28", b, target % 32));
+    if (!session_active[gb]) fail($sformatf("bench: group index %0d of lane %0d is not started", gb, b));
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+    lane_omf_crc[b]   = 1;
+    lane_omf_place[b] = target;
+    while (lane_place(b) < target - 2) @(posedge core_clk);
+    ready_mode = READY_LOW;
+    while (lane_place(b) < target) @(posedge core_clk);
+    hold_release = -1;
+    hold_quiet   = 40;
+    hold_lane    = b;
+    while (!hold_active) @(posedge core_clk);
+    ready_mode = READY_HIGH;
+
+    started              = started_groups();
+    changed              = config_changes(a, value);
+    session_may_stop[gb] = 1;
+    session_after[gb]    = core_edge;
+    timed_config_write(a, value, offset);
+    stops     = write_stopped;
+    stops[gb] = 1'b1;
+    expect_restarts(changed, target / 32 + 1);
+    session_expect_mf[gb] = target / 32 + 2;
+    wait_cycles(80);
+    for (int l = 0; l < LANES; l++) begin
+      trial_last[l] = lane_last_edge[l] - trial_release;
+      trial_run[l]  = trial_release - lane_run_from[l];
+      trial_left[l] = expected[l].size();
+    end
+    session_end_at[gb] = core_edge;
+    lane_omf_crc[b]    = 0;
+
+    // Only the stopped indexes stop, each with its restart bit; lane b
+    // shows lock_lost and no other sticky bit. Its multiframe lock is not
+    // judged: an inverted OMF 0 in frames 1 to 14 is followed by OMF 1,
+    // which gains lock again at once, to lose it at frame 16.
+    wait_cycles(20);
+    check_group_status(started & ~stops, 8'h00, stops);
+    reg_read(ADDR_LANE_STATUS + 12'(b), status);
+    if ((status & 32'h0000_0F05) != 32'h0000_0201)
+      fail($sformatf("lane %0d status %08h after it lost multiframe lock", b, status));
+    reg_write(ADDR_LANE_STATUS + 12'(b), 32'h0000_0F00);
+    reg_write(ADDR_GROUP_STATUS, {8'h0, stops, 16'h0});
+  endtask
+
+  // A lane's last delivery gives its group's stop only if the lane delivered
+  // in every cycle from before the release, with blocks left when it stopped
+  function automatic void check_stopped_lane(string trial, int l);
+    if (trial_run[l] < 0 || trial_left[l] < 64)
+      fail($sformatf("bench: %s: lane %0d delivered in every cycle only from %0d edges after the release, with %0d blocks left",
+                     trial, l, -trial_run[l], trial_left[l]));
+  endfunction
+
+  // Waits for every group that is due to start by the given multiframe
+  task automatic wait_due_starts(int multiframe, int base [GROUPS]);
+    for (int g = 0; g < GROUPS; g++)
+      if (session_expect_mf[g] >= 0 && session_expect_mf[g] <= multiframe) begin
+        wait_started(g, base[g] + 1, 5_000);
+        session_may_stop[g] = 0;
+      end
   endtask
 
+  // Each trial stops one group by lane b's loss of lock and one or two by a
+  // write to LANE_CONFIG[a]. The first gives the offset c at which the write
+  // and the loss fall in one cycle: the gap between the last deliveries of
+  // a and b is the write's cycle less the loss's, so each later offset d
+  // puts the write c - d cycles after the loss. In the other trials that gap
+  // and lane b's last delivery must follow. Where the write joins lane a to
+  // b's group in the cycle of the loss or after it, the group stops once, at
+  // the loss.
+  int  trial_c      = 0;
+  int  trial_last_b = 0;
+
+  task automatic lock_loss_case(string trial, int a, logic [31:0] value, int b, int delta, bit calibrate = 0);
+    logic [7:0] stops;
+    bit         a_delivered = cfg_member[a] && session_active[cfg_group[a]];
+    int         gap;
+    lock_loss_trial(a, value, b, calibrate ? 0 : trial_c - delta, stops);
+    gap = trial_last[a] - trial_last[b];
+    check_stopped_lane(trial, b);
+    if (a_delivered) check_stopped_lane(trial, a);
+    if (calibrate) begin
+      if (!a_delivered) fail($sformatf("bench: %s: lane %0d delivers nothing to calibrate against", trial, a));
+      trial_c      = gap;
+      trial_last_b = trial_last[b];
+      delta        = gap;
+    end else begin
+      if (trial_last[b] != trial_last_b)
+        fail($sformatf("%s: lane %0d's last block came %0d edges after the release, expected %0d",
+                       trial, b, trial_last[b], trial_last_b));
+      if (a_delivered && gap != delta)
+        fail($sformatf("%s: lane %0d's last block came %0d edges after lane %0d's, expected %0d", trial, a, gap, b, delta));
+    end
+    if (a_delivered)
+      note($sformatf("%s: write %0d cycles after the loss of lock, indexes %02h stopped, last blocks %0d (lane %0d) and %0d (lane %0d) edges after the release",
+                     trial, delta, stops, trial_last[a], a, trial_last[b], b));
+    else
+      note($sformatf("%s: write %0d cycles after the loss of lock, indexes %02h stopped, last block of lane %0d %0d edges after the release",
+                     trial, delta, stops, b, trial_last[b]));
+  endtask
+
+  task automatic lock_loss_writes();
+    int m;
+    int base [GROUPS];
+    for (int g = 0; g < GROUPS; g++) base[g] = session_starts[g];
+
+    // Multiframe m: indexes 1 to 7 of one lane each, lane 0 a non-member
+    m = lane_place(1) / 32;
+    lock_loss_case("lane 2 leaves against lane 1's loss", 2, 32'h0000_0004, 1, 0, 1);
+    lock_loss_case("lane 4 leaves against lane 3's loss", 4, 32'h0000_0008, 3, 0);
+    lock_loss_case("lane 0 joins lane 5's index against its loss", 0, 32'h0000_000B, 5, 0);
+    config_write_restart(2, 32'h0000_0005, 8'h00);
+    config_write_restart(4, 32'h0000_0009, 8'h00);
+    if (lane_place(1) / 32 != m) fail("bench: the first trials ran past their multiframe");
+
+    // Multiframe m + 1: indexes 2 and 4 start again, 6 and 7 run on
+    wait_due_starts(m + 1, base);
+    for (int g = 0; g < GROUPS; g++) base[g] = session_starts[g];
+    lock_loss_case("lane 2 moves to lane 7's index against its loss", 2, 32'h0000_000F, 7, 1);
+    lock_loss_case("lane 4 leaves against lane 6's loss", 4, 32'h0000_0008, 6, 1);
+
+    // Multiframe m + 2: indexes 1, 3 and 5 start again
+    wait_due_starts(m + 2, base);
+    for (int g = 0; g < GROUPS; g++) base[g] = session_starts[g];
+    lock_loss_case("lane 1 leaves against lane 3's loss", 1, 32'h0000_0002, 3, 2);
+    lock_loss_case("lane 4 joins lane 5's index against its loss", 4, 32'h0000_000B, 5, 2);
+
+    // Indexes 6 and 7 start again at m + 3, 3 and 5 at m + 4
+    wait_due_starts(m + 3, base);
+    for (int g = 0; g < GROUPS; g++) base[g] = session_starts[g];
+    wait_due_starts(m + 4, base);
+    wait_cycles(200);
+    check_group_status(8'hE8, 8'h00, 8'h00);
+    if (session_size[5] != 3 || session_size[7] != 2)
+      fail($sformatf("indexes 5 and 7 started again with %0d and %0d lanes, expected 3 and 2", session_size[5], session_size[7]));
+    check_no_overflow("after the lock-loss trials");
+  endtask
   // ==========================================================================
   // Test: calendar switch and groups
   // ==========================================================================
@@ -2317,7 +2672,7 @@
     int          group_of  [LANES] = '{1, 4, 1, 4, 6, 1, 6, 1};
     bit          member_of [LANES] = '{1, 1, 1, 1, 0, 1, 1, 1};
     logic [19:0] number_of [GROUPS];
-    max_cycles = 24_000;
+    max_cycles = 80_000;
     min_blocks = 4_000;
     bring_up(1);
     for (int g = 0; g < GROUPS; g++) number_of[g] = 20'(random32()) | 20'h1;
@@ -2369,55 +2724,372 @@
     wait_lane_at(1, 3, 14);
     reg_expect(ADDR_LANE_STATUS + 12'd3, lane_status(3, 1, 1, 4'h0));
 
-    // Lane 4 joins index 6 and lane 5 leaves for index 3 as a non-member:
-    // every group stops, and all but index 3 start again at multiframe 4
+    // Lane 4 joins index 6: only index 6 stops, indexes 1 and 4 run on
     wait_lane_at(0, 3, 16);
     for (int g = 0; g < GROUPS; g++) session_expect_mf[g] = 4;
     reg_write(ADDR_LANE_CONFIG + 12'd4, 32'h0000_000D);
+    expect_write_stops("lane 4 joins index 6", 8'h40);
     wait_cycles(30);
-    check_group_status(8'h00, 8'h00, 8'h52, 32'h00FF_00FF);
+    check_group_status(8'h12, 8'h00, 8'h40);
+
+    // Lane 5 leaves index 1 for index 3 as a non-member, and lane 1 leaves
+    // index 4 as a non-member whose group field names index 1. Lane 1 still
+    // carries index 4's group number, so a lane 1 counted in index 1 would
+    // show as a mismatch there and keep index 1 from starting again.
     for (int l = 0; l < LANES; l++) if (group_of[l] == 1) lane_calendar_next[l] = 0;
     reg_write(ADDR_LANE_CONFIG + 12'd5, 32'h0000_0006);
+    expect_write_stops("lane 5 leaves index 1", 8'h02);
     reg_expect(ADDR_LANE_CONFIG + 12'd5, 32'h0000_0006);
+    if (lane_group_number[1] == lane_group_number[0]) fail("bench: lanes 0 and 1 share a group number");
+    reg_write(ADDR_LANE_CONFIG + 12'd1, 32'h0000_0002);
+    expect_write_stops("lane 1 leaves index 4", 8'h10);
+    reg_expect(ADDR_LANE_CONFIG + 12'd1, 32'h0000_0002);
     for (int l = 0; l < LANES; l++) reg_expect(ADDR_LANE_STATUS + 12'(l), 32'h0, 32'h0000_0004);
     wait_started(1, 2, 5_000);
     wait_started(4, 2, 200);
     wait_started(6, 2, 200);
-    if (session_size[1] != 3) fail("group index 1 did not start without lane 5");
+    for (int g = 0; g < GROUPS; g++) session_may_stop[g] = 0;
+    if (session_size[1] != 3) fail("group index 1 did not start with lanes 0, 2 and 7");
+    if (session_size[4] != 1) fail("group index 4 did not start with lane 3 alone");
     if (session_size[6] != 2) fail("group index 6 did not start with lane 4");
     wait_lane_at(0, 4, 6);
     check_group_status(8'h52, 8'h00, 8'h52);
-    for (int l = 0; l < LANES; l++) if (l != 5) check_running_lane(l);
+    for (int l = 0; l < LANES; l++) if (l != 5 && l != 1) check_running_lane(l);
     reg_expect(ADDR_LANE_STATUS + 12'd5, lane_status(5, 1, 0, 4'h0));
+    reg_expect(ADDR_LANE_STATUS + 12'd1, lane_status(1, 1, 0, 4'h0));
+    reg_expect(ADDR_LANE_GROUP + 12'd1, {12'h0, lane_group_number[1]});
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
 
-    // Lane 5 joins index 3 alone. Lane 4 carries another group number, and
-    // only index 6 compares it, so index 3 must start without a mismatch.
+    // Lane 5 joins index 3 alone once its last start point has expired: no
+    // started group changes. Lane 4 carries another group number, and only
+    // index 6 compares it, so index 3 must start without a mismatch.
     if (lane_group_number[4] == lane_group_number[5]) fail("bench: lanes 4 and 5 share a group number");
-    for (int g = 0; g < GROUPS; g++) session_expect_mf[g] = 5;
+    wait_lane_from(5, 4, 9);
+    session_expect_mf[3] = 5;
     reg_write(ADDR_LANE_CONFIG + 12'd5, 32'h0000_0007);
+    expect_write_stops("lane 5 joins index 3", 8'h00);
     reg_expect(ADDR_LANE_CONFIG + 12'd5, 32'h0000_0007);
-
-    // Lane 1 leaves index 4 as a non-member whose group field names index 1.
-    // It still carries index 4's group number, so a lane 1 counted in index 1
-    // would show as a mismatch there and keep index 1 from starting.
-    if (lane_group_number[1] == lane_group_number[0]) fail("bench: lanes 0 and 1 share a group number");
-    reg_write(ADDR_LANE_CONFIG + 12'd1, 32'h0000_0002);
-    reg_expect(ADDR_LANE_CONFIG + 12'd1, 32'h0000_0002);
-    wait_started(1, 3, 5_000);
-    wait_started(4, 3, 200);
-    wait_started(6, 3, 200);
-    wait_started(3, 1, 200);
+    wait_cycles(30);
+    check_group_status(8'h52, 8'h00, 8'h00);
+    wait_started(3, 1, 5_000);
     if (session_size[3] != 1) fail("group index 3 did not start with lane 5 alone");
-    if (session_size[1] != 3) fail("group index 1 did not start with lanes 0, 2 and 7");
-    if (session_size[4] != 1) fail("group index 4 did not start with lane 3 alone");
     wait_lane_at(0, 5, 4);
-    check_group_status(8'h5A, 8'h00, 8'h52);
+    check_group_status(8'h5A, 8'h00, 8'h00);
+    check_session_starts("after lane 5 joined index 3", '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 2, 0, 1, 2, 0, 2, 0});
     for (int l = 0; l < LANES; l++) if (l != 1) check_running_lane(l);
     reg_expect(ADDR_LANE_STATUS + 12'd1, lane_status(1, 1, 0, 4'h0));
     reg_expect(ADDR_LANE_GROUP + 12'd1, {12'h0, lane_group_number[1]});
+
+    groups_of_four();
+    start_in_write_cycle();
     drain_and_check();
   endtask
 
+  // Starts of every group index since a snapshot
+  task automatic check_session_starts(string situation, int base [GROUPS], int added [GROUPS]);
+    for (int g = 0; g < GROUPS; g++)
+      if (session_starts[g] != base[g] + added[g])
+        fail($sformatf("%s: group index %0d started %0d more times, expected %0d",
+                       situation, g, session_starts[g] - base[g], added[g]));
+  endtask
+
+  // The bench's own reading of the write against the datasheet's table
+  function automatic void expect_write_stops(string write, logic [7:0] stops);
+    if (write_stopped != stops)
+      fail($sformatf("bench: %s is taken to stop indexes %02h, expected %02h", write, write_stopped, stops));
+  endfunction
+
+  // ==========================================================================
+  // A write in the cycle in which another group starts
+  // ==========================================================================
+  // Index of the first data block after the lane's next multiframe start
+  function automatic int next_multiframe_block(int l);
+    int in_frame = lane_overhead[l] * period_blocks() + lane_position[l];
+    return lane_generated[l] + (frame_blocks() - in_frame) % frame_blocks() + (31 - lane_frame[l]) * frame_blocks() + 1;
+  endfunction
+
+  // Lane g's group waits to start at the lane's next multiframe start. The
+  // PCS is held before the transfer that carries its first data block, and
+  // released with two more transfers and then quiet, so that the group is
+  // ready a fixed number of cycles after the release. With timed set, a
+  // write to LANE_CONFIG[a] is timed against the release. Returns whether
+  // the group started, its first delivery counted from the release, and the
+  // restart bits read after it.
+  task automatic start_trial(int g, int a, logic [31:0] value, int offset, bit timed,
+                             output bit started, output int first, output logic [7:0] restart);
+    int          gi = cfg_group[g];
+    int          mf = lane_place(g) / 32 + 1;
+    int          starts = session_starts[gi];
+    logic [31:0] status;
+    if (!cfg_member[g] || session_active[gi]) fail($sformatf("bench: index %0d of lane %0d is not waiting to start", gi, g));
+    if (lane_place(g) % 32 > 27) fail($sformatf("bench: lane %0d is too close to its next multiframe start", g));
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+    session_expect_mf[gi] = mf;
+    session_forbidden[gi] = 0;
+    session_may_stop[gi]  = timed && config_changes(a, value) != '0 && config_changes(a, value)[gi];
+    session_after[gi]     = core_edge;
+
+    // Other groups deliver meanwhile, so the PCS stays at the nominal rate.
+    // A full-rate fill overflows their buffers and stops them.
+    pcs_mode[0]  = PCS_NOMINAL;
+    pcs_mode[1]  = PCS_NOMINAL;
+    hold_release = -1;
+    hold_at      = next_multiframe_block(g);
+    hold_force   = 2;
+    hold_quiet   = 40;
+    hold_lane    = g;
+    while (!hold_active) @(posedge core_clk);
+    if (timed) begin
+      timed_config_write(a, value, offset);
+    end else begin
+      hold_release = core_edge + 6;
+      while (hold_lane >= 0) @(posedge core_clk);
+      trial_release = hold_sampled;
+    end
+    wait_cycles(100);
+    started = session_starts[gi] > starts;
+    first   = started ? session_start_edge[gi] - trial_release : -1;
+    reg_read(ADDR_GROUP_STATUS, status);
+    restart = status[23:16];
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+  endtask
+
+  // Stops lane g's started group and puts the lane back, so that the group
+  // waits for the lane's next multiframe start
+  task automatic restart_lane_group(int g);
+    logic [31:0] value = {28'h0, 3'(cfg_group[g]), 1'b1};
+    reg_write(ADDR_LANE_CONFIG + 12'(g), value & ~32'h1);
+    reg_write(ADDR_LANE_CONFIG + 12'(g), value);
+    wait_cycles(80);
+  endtask
+
+  // Index 2 of lane 6 starts in each trial. A trial without a write gives its
+  // first delivery. Lane 6 leaving at a timed offset gives the cycle of the
+  // start: the group is stopped with its restart bit only when the write acts
+  // after the start, and does not start when it acts in the start's cycle or
+  // earlier. Writes that stop another group, or change nothing, in that
+  // cycle and the ones on either side must leave the start as it was.
+  localparam int START_GUESS = 2;
+
+  // Lane 6 leaves at an offset, and joins again once its start point has
+  // expired, so that index 2 waits for the next one
+  task automatic leave_trial(int offset, int reference, output bit late);
+    bit         started;
+    int         first;
+    logic [7:0] restart;
+    string      outcome = "did not start";
+    start_trial(6, 6, 32'h0000_0004, offset, 1, started, first, restart);
+    session_end_at[2] = core_edge;
+    late = restart[2];
+    if ((started && !restart[2]) || (restart & 8'hFB) != 8'h00)
+      fail($sformatf("lane 6 left at offset %0d: index 2 delivered %0d, restart bits %02h", offset, started, restart));
+    if (started && first != reference)
+      fail($sformatf("lane 6 left at offset %0d after index 2 started: first block %0d edges after the release, expected %0d",
+                     offset, first, reference));
+    if (late) outcome = "started and stopped";
+    note($sformatf("lane 6 left at offset %0d: index 2 %s", offset, outcome));
+    wait_lane_from(6, lane_place(6) / 32, 8);
+    reg_write(ADDR_LANE_CONFIG + 12'd6, 32'h0000_0005);
+    wait_cycles(80);
+  endtask
+
+  task automatic start_in_write_cycle();
+    bit         started;
+    int         first;
+    int         reference;
+    int         d;
+    int         at = 0;
+    int         found = 0;
+    int         tries = 0;
+    bit         late [int];
+    bit         outcome;
+    logic [7:0] restart;
+    if (cfg_member[6] != 1 || cfg_group[6] != 2 || !session_active[2]) fail("bench: index 2 of lane 6 is not running");
+    restart_lane_group(6);
+
+    // The start without a write
+    start_trial(6, 0, 32'h0, 0, 0, started, reference, restart);
+    if (!started || restart != 8'h00)
+      fail($sformatf("index 2 without a write: started %0d, restart bits %02h", started, restart));
+    note($sformatf("index 2 started without a write, first block %0d edges after the release", reference));
+    restart_lane_group(6);
+
+    // Lane 6 leaves, from the first guess outwards until both outcomes are
+    // seen at neighbouring offsets
+    d = START_GUESS;
+    while (!found && tries < 6) begin
+      leave_trial(d, reference, outcome);
+      late[d] = outcome;
+      if (late.exists(d - 1) && late[d - 1] && !late[d]) begin
+        found = 1;
+        at    = d;
+      end else if (late.exists(d + 1) && !late[d + 1] && late[d]) begin
+        found = 1;
+        at    = d + 1;
+      end else begin
+        d = late[d] ? d + 1 : d - 1;
+      end
+      tries++;
+    end
+    if (!found) begin
+      fail("bench: no offset puts lane 6's write in the cycle of index 2's start");
+      return;
+    end
+    note($sformatf("at offset %0d the write acts in the cycle in which index 2 starts", at));
+
+    // A cycle before the start the write keeps index 2 stopped as well
+    if (!late.exists(at + 1)) begin
+      leave_trial(at + 1, reference, outcome);
+      if (outcome) fail("lane 6 left a cycle before index 2's start: index 2 started and stopped");
+    end
+
+    // Another group stopped, or nothing changed, around the start
+    start_write_case("lane 5 leaves index 0", 5, 32'h0000_0000, 8'h01, at - 1, reference);
+    start_write_case("lane 7 leaves index 1", 7, 32'h0000_0002, 8'h02, at, reference);
+    start_write_case("lane 0 written with its own bits", 0, 32'h0000_0001, 8'h00, at, reference);
+    start_write_case("lane 5 joins index 0", 5, 32'h0000_0001, 8'h01, at + 1, reference);
+    shared_start_case(at, reference);
+  endtask
+
+  // Index 2 of lane 6 and a lane whose start point is written first. That
+  // lane leaves in the cycle of the start, which holds off the start of lane
+  // 6 alone by exactly one cycle, with no stop. It is taken from PHY 1, whose
+  // lanes keep their distances while the PCS is held.
+  task automatic shared_start_case(int at, int reference);
+    int         lane = -1;
+    int         lead = 0;
+    int         ahead;
+    bit         started;
+    int         first;
+    logic [7:0] restart;
+    logic [7:0] changed;
+    for (int l = 4; l < LANES; l++) begin
+      ahead = (next_multiframe_block(6) - lane_generated[6]) - (next_multiframe_block(l) - lane_generated[l]);
+      if (l != 6 && ahead > lead) begin
+        lane = l;
+        lead = ahead;
+      end
+    end
+    if (lead < 4) begin
+      fail("bench: no lane of PHY 1 completes its start entry before lane 6");
+      return;
+    end
+
+    changed = config_changes(lane, 32'h0000_0005);
+    reg_write(ADDR_LANE_CONFIG + 12'(lane), 32'h0000_0005);
+    expect_restarts(changed & 8'hFB, lane_place(lane) / 32 + 1);
+    start_trial(6, lane, 32'h0000_0004, at, 1, started, first, restart);
+    if (!started || first != reference + 1 || restart != 8'h00)
+      fail($sformatf("lane %0d left index 2 in the cycle of its start: index 2 started %0d, first block %0d edges after the release (expected %0d), restart bits %02h",
+                     lane, started, first, reference + 1, restart));
+    note($sformatf("lane %0d (%0d blocks ahead of lane 6) left index 2 in the cycle of its start: index 2 started, first block %0d edges after the release",
+                   lane, lead, first));
+  endtask
+
+  task automatic start_write_case(string write, int a, logic [31:0] value, logic [7:0] stops, int offset, int reference);
+    bit         started;
+    int         first;
+    logic [7:0] restart;
+    logic [7:0] changed = config_changes(a, value);
+    if ((changed & started_groups()) != stops) fail($sformatf("bench: %s is taken to stop %02h", write, changed & started_groups()));
+    start_trial(6, a, value, offset, 1, started, first, restart);
+    expect_restarts(changed, lane_place(a) / 32 + 1);
+    if (!started || first != reference || restart != stops)
+      fail($sformatf("%s at offset %0d: index 2 started %0d, first block %0d edges after the release (expected %0d), restart bits %02h (expected %02h)",
+                     write, offset, started, first, reference, restart, stops));
+    note($sformatf("%s at offset %0d: index 2 started, first block %0d edges after the release", write, offset, first));
+    restart_lane_group(6);
+  endtask
+
+  // Index 0 of lanes 0, 2, 5, 7 and index 1 of lanes 1, 3, 4, 6 at full load,
+  // all on one group number. A write that changes nothing, a lane moved to
+  // an empty index, and a lane moved between two started groups.
+  task automatic groups_of_four();
+    int          four_of [LANES] = '{0, 1, 0, 1, 1, 0, 1, 0};
+    logic [31:0] value;
+    int          m;
+    int          base [GROUPS];
+    wait_lane_from(0, 5, 8, 20);
+    for (int l = 0; l < LANES; l++) reg_write(ADDR_LANE_CONFIG + 12'(l), {28'h0, 3'(four_of[l]), 1'b1});
+    for (int l = 0; l < LANES; l++) lane_group_number[l] = lane_group_number[0];
+    wait_cycles(80);
+    for (int g = 0; g < GROUPS; g++) begin
+      session_expect_mf[g] = 6;
+      session_forbidden[g] = g > 1;
+    end
+    reg_write(ADDR_GROUP_STATUS, 32'h00FF_0000);
+    fill_until_start(6, PCS_NOMINAL);
+    for (int g = 0; g < GROUPS; g++) base[g] = session_starts[g];
+    wait_started(0, base[0] + 1, 5_000);
+    wait_started(1, base[1] + 1, 500);
+    for (int g = 0; g < GROUPS; g++) begin
+      session_may_stop[g] = 0;
+      base[g] = session_starts[g];
+    end
+    if (session_size[0] != 4 || session_size[1] != 4) fail("the groups of four did not start with four lanes each");
+    wait_cycles(300);
+    check_group_status(8'h03, 8'h00, 8'h00);
+
+    // (a) Same bits written to every lane at full load: nothing stops
+    m = lane_place(0) / 32;
+    for (int l = 0; l < LANES; l++) begin
+      reg_write(ADDR_LANE_CONFIG + 12'(l), {28'h0, 3'(four_of[l]), 1'b1});
+      expect_write_stops($sformatf("lane %0d written with its own bits", l), 8'h00);
+    end
+    wait_cycles(200);
+    check_group_status(8'h03, 8'h00, 8'h00);
+    for (int l = 0; l < LANES; l++) check_running_lane(l);
+    check_session_starts("after writes that change nothing", base, '{0, 0, 0, 0, 0, 0, 0, 0});
+    if (lane_place(0) / 32 != m) fail("bench: the writes that change nothing crossed a multiframe start");
+
+    // (b) Lane 6 moves from index 1 to the empty index 2: index 1 restarts
+    // with three lanes, index 2 starts with one, index 0 runs on
+    m = lane_place(0) / 32 + 1;
+    if (lane_place(6) % 32 > 24) fail("bench: lane 6 moves too close to the next multiframe start");
+    session_forbidden[2] = 0;
+    session_expect_mf[1] = m;
+    session_expect_mf[2] = m;
+    reg_write(ADDR_LANE_CONFIG + 12'd6, 32'h0000_0005);
+    expect_write_stops("lane 6 moves from index 1 to index 2", 8'h02);
+    wait_cycles(30);
+    check_group_status(8'h01, 8'h00, 8'h02);
+    reg_expect(ADDR_LANE_STATUS + 12'd6, lane_status(6, 1, 0, 4'h0));
+    reg_expect(ADDR_LANE_STATUS + 12'd0, lane_status(0, 1, 1, 4'h0));
+    wait_started(1, base[1] + 1, 5_000);
+    wait_started(2, base[2] + 1, 500);
+    session_may_stop[1] = 0;
+    if (session_size[1] != 3) fail("group index 1 did not start again with lanes 1, 3 and 4");
+    if (session_size[2] != 1) fail("group index 2 did not start with lane 6");
+    wait_cycles(300);
+    check_group_status(8'h07, 8'h00, 8'h02);
+    for (int l = 0; l < LANES; l++) check_running_lane(l);
+    check_session_starts("after lane 6 moved to an empty index", base, '{0, 1, 1, 0, 0, 0, 0, 0});
+    reg_write(ADDR_GROUP_STATUS, 32'h0002_0000);
+    check_group_status(8'h07, 8'h00, 8'h00);
+
+    // (c) Lane 7 moves from index 0 to index 1, both started: both stop and
+    // start again at the next multiframe start, index 2 runs on
+    m = lane_place(0) / 32 + 1;
+    if (lane_place(7) % 32 > 24) fail("bench: lane 7 moves too close to the next multiframe start");
+    session_expect_mf[0] = m;
+    session_expect_mf[1] = m;
+    reg_write(ADDR_LANE_CONFIG + 12'd7, 32'h0000_0003);
+    expect_write_stops("lane 7 moves from index 0 to index 1", 8'h03);
+    wait_cycles(30);
+    check_group_status(8'h04, 8'h00, 8'h03);
+    for (int l = 0; l < LANES; l++) reg_expect(ADDR_LANE_STATUS + 12'(l), l == 6 ? 32'h4 : 32'h0, 32'h0000_0004);
+    wait_started(0, base[0] + 1, 5_000);
+    wait_started(1, base[1] + 2, 500);
+    session_may_stop[0] = 0;
+    session_may_stop[1] = 0;
+    if (session_size[0] != 3) fail("group index 0 did not start again with lanes 0, 2 and 5");
+    if (session_size[1] != 4) fail("group index 1 did not start again with lanes 1, 3, 4 and 7");
+    wait_cycles(300);
+    check_group_status(8'h07, 8'h00, 8'h03);
+    for (int l = 0; l < LANES; l++) check_running_lane(l);
+    check_session_starts("after lane 7 moved between started groups", base, '{1, 2, 1, 0, 0, 0, 0, 0});
+  endtask
+
   // ==========================================================================
   // W1C write in the cycle of the setting event
   // ==========================================================================
@@ -2945,6 +3617,7 @@
       pcs_mode[p]      = PCS_IDLE;
       pcs_percent[p]   = 0;
       pcs_force[p]     = 0;
+      pcs_quiet[p]     = 0;
       pcs_muted[p]     = 0;
       pcs_lost[p]      = 0;
       pcs_window_at[p] = 0;
@@ -2957,6 +3630,8 @@
       lane_checked[l]   = 0;
       lane_delivered[l] = 0;
       lane_ended_at[l]  = 0;
+      lane_last_edge[l] = -2;
+      lane_run_from[l]  = -2;
       for (int i = 0; i < 4; i++) entry_phase_late[l][i] = 0;
     end
     for (int g = 0; g < GROUPS; g++) begin
@@ -2968,6 +3643,7 @@
       session_after[g]     = 0;
       session_starts[g]    = 0;
       session_first_mf[g]  = -1;
+      session_end_at[g]    = -1;
     end
     default_streams();
     check_crc_function();
