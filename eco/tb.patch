--- a/tb/inkster_pdv_tb.sv
+++ b/tb/inkster_pdv_tb.sv
@@ -505,6 +505,38 @@
     if (expected.size() != seen.size()) index = (expected.size() < seen.size()) ? expected.size() : seen.size();
   endfunction
 
+  // A FLOW_MODE write may fall in the free window of one frame. That frame is
+  // scored with the delay of whichever order is nearer to the delay applied,
+  // and the model goes on from that order, so a write lost to the draw shows
+  // on the next frame of the flow.
+  int unsigned beside_serial  [2];
+  bit          beside_active  [2];
+  bit [31:0]   beside_mode    [2];
+  bit          beside_applied [2];
+  longint      beside_rx_last [2];
+
+  function automatic int unsigned draw_beside_write(int direction, frame_record record, longint first);
+    pdv_delay_model model   = delay_model[direction];
+    real            applied = real'(first - record.rx_last - longint'(LATENCY_CYCLES)) * CORE_PERIOD_NS;
+    int unsigned    ahead;
+    int unsigned    behind;
+    real            ahead_error;
+    real            behind_error;
+
+    // frame ahead of the write, then the write and a trial draw behind it
+    ahead = model.next_delay(record.flow);
+    model.write_mode(record.flow, beside_mode[direction]);
+    behind = model.next_delay(record.flow);
+
+    ahead_error  = applied - real'(ahead);
+    behind_error = applied - real'(behind);
+    beside_active[direction]  = 0;
+    beside_rx_last[direction] = record.rx_last;
+    beside_applied[direction] = behind_error * behind_error < ahead_error * ahead_error;
+    if (!beside_applied[direction]) model.write_mode(record.flow, beside_mode[direction]);
+    return beside_applied[direction] ? behind : ahead;
+  endfunction
+
   function automatic void score_frame(int direction, frame_t seen, longint first, longint last);
     int unsigned     serial = serial_of(seen);
     frame_record     record = null;
@@ -584,7 +616,10 @@
     flow_frames[direction][record.flow]++;
 
     // applied delay
-    delay = delay_model[direction].next_delay(record.flow);
+    if (beside_active[direction] && serial == beside_serial[direction])
+      delay = draw_beside_write(direction, record, first);
+    else
+      delay = delay_model[direction].next_delay(record.flow);
     if (delay_model[direction].used_unknown) begin
       fail({tag, " drew an unprogrammed profile entry: testbench setup fault"});
       delay_model[direction].used_unknown = 0;
@@ -1119,6 +1154,15 @@
     read_data      = access.read_data;
   endtask
 
+  // core cycles of the last write data handshake and write response
+  longint data_handshake_cycle;
+  longint response_cycle;
+
+  always @(posedge axi_clk) begin
+    if (axil_wvalid && axil_wready) data_handshake_cycle <= cycle;
+    if (axil_bvalid && axil_bready) response_cycle       <= cycle;
+  end
+
   // No AXI channel may accept or answer while the axi domain is in reset.
   always @(negedge core_clk) begin
     if (checks_armed && axi_clk && !axi_rst_n && !test_mode
@@ -1672,6 +1716,54 @@
       if (!udp_checksum_valid(frame, parse) || !udp_checksum_valid(sent, parse) || !fcs_good(sent))
         fail($sformatf("model: checksum patch case %0d does not verify", n));
     end
+
+    check_model_sequences();
+  endfunction
+
+  // Draws of flow 1 against a profile in which entry i holds i
+  function automatic void check_draws(pdv_delay_model model, int unsigned expected [$], string what);
+    for (int i = 0; i < expected.size(); i++) begin
+      int unsigned entry = model.next_delay(1);
+      if (entry != expected[i]) begin
+        fail($sformatf("model: %s, draw %0d takes entry %0d, expected %0d", what, i, entry, expected[i]));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void check_model_sequences();
+    pdv_delay_model model = new();
+    int unsigned    long_run [$];
+
+    for (int i = 0; i < PROFILE_ENTRIES; i++) model.write_profile(i, i, 4'hF);
+
+    // sequence once across entry 511, then held
+    model.base[1]   = 510;
+    model.length[1] = 4;
+    model.write_mode(1, 32'h3);
+    check_draws(model, '{510, 511, 0, 1, 1, 1}, "MODE 3 from 510, LENGTH 4");
+
+    // lengths 0 and above 512
+    model.length[1] = 0;
+    model.write_mode(1, 32'h3);
+    check_draws(model, '{510, 510, 510}, "MODE 3, LENGTH 0");
+    for (int i = 0; i < 514; i++) long_run.push_back((510 + ((i < 512) ? i : 511)) % PROFILE_ENTRIES);
+    model.length[1] = 1023;
+    model.write_mode(1, 32'h3);
+    check_draws(model, long_run, "MODE 3, LENGTH 1023");
+
+    // a shorter length at position 5
+    model.base[1]   = 20;
+    model.length[1] = 8;
+    model.write_mode(1, 32'h3);
+    check_draws(model, '{20, 21, 22, 23, 24}, "MODE 3 from 20, LENGTH 8");
+    model.length[1] = 3;
+    check_draws(model, '{25, 25, 25}, "MODE 3 at position 5, LENGTH 3");
+    model.length[1] = 8;
+    model.write_mode(1, 32'h1);
+    check_draws(model, '{20, 21, 22, 23, 24}, "MODE 1 from 20, LENGTH 8");
+    model.length[1] = 3;
+    check_draws(model, '{25, 20, 21, 22, 20}, "MODE 1 at position 5, LENGTH 3");
   endfunction
 
   // ==========================================================================
@@ -2021,6 +2113,288 @@
   endtask
 
   // ==========================================================================
+  // Test: sequence-once mode
+  // ==========================================================================
+
+  localparam int ONCE_FLOW     = 1;
+  localparam int ONCE_STEP_NS  = 40;
+  localparam int ONCE_WRITE_AT = 40;
+
+  int once_index = 0;
+
+  // Long sequences start at the origin of their direction
+  function automatic int once_origin(int direction);
+    return (direction == 1) ? 400 : 300;
+  endfunction
+
+  // Entry e holds 50 + 40 k ns, k = (e - origin) mod 512. Every entry differs
+  // from every other by three release cycles or more, so a wrong entry
+  // misses the release window, and a sequence from the origin rises by 40 ns
+  // a frame.
+  function automatic int unsigned once_value(int direction, int entry);
+    return 50 + ONCE_STEP_NS * ((entry - once_origin(direction) + PROFILE_ENTRIES) % PROFILE_ENTRIES);
+  endfunction
+
+  // event messages of every encapsulation, with and without a tag
+  function automatic frame_t once_frame(int port, int index);
+    kind_t kinds [3] = '{KIND_PTP_L2, KIND_PTP_IPV4, KIND_PTP_IPV6};
+    kind_t kind      = kinds[(index + port) % 3];
+    bit    vlan      = ((index / 3) % 2) == 1;
+    return make_frame(kind, vlan, min_length(kind, vlan), index % 4, 0, random_cf());
+  endfunction
+
+  // a cycle counted from the last rx word, cycle n
+  function automatic string from_last(longint offset);
+    return (offset < 0) ? $sformatf("n-%0d", -offset) : $sformatf("n+%0d", offset);
+  endfunction
+
+  task automatic settle_alone();
+    wait_rx_idle();
+    while (must_outstanding()) @(negedge core_clk);
+    wait_cycles(4);
+  endtask
+
+  // Frames go in one at a time, each after the one before has left, so that
+  // every delay is held to its exact release window. With others set, each
+  // is followed by a frame of flow 0 and by a frame of the delayed flow with
+  // tuser set, and neither may step the position.
+  task automatic send_alone(int count, bit [1:0] ports = 2'b11, bit others = 0);
+    for (int i = 0; i < count; i++) begin
+      for (int p = 0; p < 2; p++) if (ports[p]) push_frame(p, once_frame(p, once_index), -1, 4);
+      once_index++;
+      settle_alone();
+      if (others) begin
+        for (int p = 0; p < 2; p++)
+          if (ports[p]) begin
+            push_frame(p, make_frame(KIND_PTP_L2, p[0], MIN_BYTES, 8, 0, random_cf()), -1, 4);
+            push_frame(p, once_frame(p, once_index), 3, 4);
+          end
+        once_index++;
+        settle_alone();
+      end
+    end
+  endtask
+
+  function automatic void once_setting(int direction, int base, int length, bit [31:0] mode);
+    set_base(direction, ONCE_FLOW, base);
+    set_length(direction, ONCE_FLOW, length);
+    set_mode(direction, ONCE_FLOW, mode);
+  endfunction
+
+  // A FLOW_MODE write is swept across one frame's draw, the frame's last rx
+  // word moving one core cycle a step from a data handshake 12 cycles after
+  // it to a response 3 cycles before it. Each frame must take the delay of
+  // one order, the order must be the write's where its response came before
+  // the last word and the frame's where its handshake came more than 8
+  // cycles after, and the frame after must start from BASE.
+  task automatic once_write_window(int direction);
+    bit [15:0] mode_address = block(direction) + FLOW_CONFIG + 16'(32 * ONCE_FLOW);
+    bit [1:0]  port         = (direction == 1) ? 2'b10 : 2'b01;
+    bit [31:0] first_mode   = (direction == 1) ? 32'h1 : 32'h3;
+    int        base         = once_origin(direction);
+    int        words        = MIN_BYTES / 4;
+    longint    start;
+    int        lowest;
+    int        highest;
+    bit        write_first_seen = 0;
+    bit        frame_first_seen = 0;
+    bit        previous         = 0;
+    int        switches         = 0;
+
+    set_base(direction, ONCE_FLOW, base);
+    set_length(direction, ONCE_FLOW, 8);
+    run_steps();
+
+    // handshake and response of a write with no frame near
+    axi_tick();
+    start = cycle;
+    wait_cycles(ONCE_WRITE_AT);
+    set_base(direction, ONCE_FLOW, base);
+    run_steps();
+    lowest  = int'(data_handshake_cycle - start) - 12;
+    highest = int'(response_cycle - start) + 3;
+    note($sformatf("%s FLOW_MODE write: data handshake %0d and response %0d cycles after its start, last words swept over %0d to %0d",
+                   direction_name(direction), int'(data_handshake_cycle - start) - ONCE_WRITE_AT,
+                   int'(response_cycle - start) - ONCE_WRITE_AT, lowest - ONCE_WRITE_AT, highest - ONCE_WRITE_AT));
+    if (lowest < words) begin
+      fail("testbench setup fault: the swept frames would start before the write's reference cycle");
+      return;
+    end
+
+    for (int last = lowest; last <= highest; last++) begin
+      frame_t frame = make_frame(KIND_PTP_L2, 0, MIN_BYTES, 0, 0, random_cf());
+      longint handshake;
+      longint response;
+      bit     applied;
+
+      // position 2
+      set_mode(direction, ONCE_FLOW, first_mode);
+      run_steps();
+      send_alone(2, port);
+
+      // the frame's last word at start + last, the write from start + 40
+      beside_serial[direction] = serial_of(frame);
+      beside_mode[direction]   = 32'h3;
+      beside_active[direction] = 1;
+      axi_tick();
+      start = cycle;
+      push_frame(direction, frame, -1, 4, start + longint'(last) - longint'(words) + 1);
+      wait_cycles(ONCE_WRITE_AT);
+      queue_write(mode_address, 32'h3);
+      run_steps();
+      settle_alone();
+      if (beside_active[direction]) begin
+        fail($sformatf("%s frame %0d beside a FLOW_MODE write never left", direction_name(direction), serial_of(frame)));
+        beside_active[direction] = 0;
+        return;
+      end
+      handshake = data_handshake_cycle - beside_rx_last[direction];
+      response  = response_cycle - beside_rx_last[direction];
+      applied   = beside_applied[direction];
+      if (verbose)
+        note($sformatf("%s FLOW_MODE write with data handshake at %s and response at %s: %s", direction_name(direction),
+                       from_last(handshake), from_last(response), applied ? "write first" : "frame first"));
+      if (response < 0 && !applied)
+        fail($sformatf("%s FLOW_MODE write answered at %s did not apply to the frame whose last word was at n",
+                       direction_name(direction), from_last(response)));
+      if (handshake > 8 && applied)
+        fail($sformatf("%s FLOW_MODE write with data handshake at %s applied to the frame whose last word was at n",
+                       direction_name(direction), from_last(handshake)));
+      if (response < 0)  write_first_seen = 1;
+      if (handshake > 8) frame_first_seen = 1;
+      if (last > lowest && applied != previous) begin
+        switches++;
+        note($sformatf("%s FLOW_MODE write against a frame's draw: %s from data handshake %s, response %s",
+                       direction_name(direction), applied ? "write first" : "frame first", from_last(handshake),
+                       from_last(response)));
+      end
+      previous = applied;
+
+      // the frame after starts from BASE
+      send_alone(1, port);
+    end
+    if (!write_first_seen || !frame_first_seen)
+      fail($sformatf("testbench setup fault: the %s sweep missed an end of the free window", direction_name(direction)));
+    if (switches != 1)
+      note($sformatf("%s FLOW_MODE write: the order changed %0d times over the sweep", direction_name(direction), switches));
+  endtask
+
+  task automatic test_once();
+    int scored_before = frames_scored;
+    int exact_before  = delay_samples;
+
+    watchdog = cycle + 250000;
+
+    // revision, profile and the delayed flow's rule
+    queue_expect(REG_REVISION, 32'd2, "REVISION");
+    for (int d = 0; d < 2; d++) begin
+      for (int i = 0; i < PROFILE_ENTRIES; i++) set_profile(d, i, once_value(d, i));
+      set_rule(d, ONCE_FLOW, 32'h0000_000F, 32'h0000_000F);
+      set_asymmetry(d, ONCE_FLOW, (d == 1) ? -29 : 17);
+    end
+    run_steps();
+
+    note("sequence played once, then its last entry held");
+    for (int d = 0; d < 2; d++) once_setting(d, once_origin(d) + 10 + 10 * d, 5, 32'h3);
+    run_steps();
+    send_alone(9, 2'b11, 1);
+
+    note("FLOW_MODE written again with MODE 3, after the end and mid-sequence");
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, (d == 1) ? 32'h93 : 32'h3);
+    run_steps();
+    send_alone(3);
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, 32'h3);
+    run_steps();
+    send_alone(6);
+
+    note("MODE 1 and MODE 3 changed mid-sequence and back");
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, 32'h3);
+    run_steps();
+    send_alone(2);
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, 32'h1);
+    run_steps();
+    send_alone(7);
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, 32'h3);
+    run_steps();
+    send_alone(7);
+    for (int d = 0; d < 2; d++) set_mode(d, ONCE_FLOW, 32'h1);
+    run_steps();
+    send_alone(3);
+
+    note("LENGTH 0 and 1");
+    for (int d = 0; d < 2; d++) once_setting(d, once_origin(d) + 40, 0, 32'h3);
+    run_steps();
+    send_alone(3);
+    for (int d = 0; d < 2; d++) begin
+      set_length(d, ONCE_FLOW, 1);
+      set_base(d, ONCE_FLOW, once_origin(d) + 41);
+    end
+    run_steps();
+    send_alone(3);
+
+    note("BASE + p across entry 511");
+    once_setting(0, 508, 8, 32'h3);
+    once_setting(1, 510, 5, 32'h3);
+    run_steps();
+    send_alone(10);
+
+    note("FLOW_LENGTH written at and below the position");
+    for (int d = 0; d < 2; d++) once_setting(d, once_origin(d) + 60, 10, 32'h3);
+    run_steps();
+    send_alone(6);
+    set_length(0, ONCE_FLOW, 4);
+    set_length(1, ONCE_FLOW, 6);
+    run_steps();
+    send_alone(4);
+    for (int d = 0; d < 2; d++) set_length(d, ONCE_FLOW, 9);
+    run_steps();
+    send_alone(4);
+    for (int d = 0; d < 2; d++) begin
+      set_length(d, ONCE_FLOW, 3);
+      set_mode(d, ONCE_FLOW, 32'h3);
+    end
+    run_steps();
+    send_alone(4);
+
+    note("FLOW_BASE written in MODE 3");
+    for (int d = 0; d < 2; d++) once_setting(d, once_origin(d) + 80, 8, 32'h3);
+    run_steps();
+    send_alone(3);
+    set_base(0, ONCE_FLOW, once_origin(0) + 100);
+    set_base(1, ONCE_FLOW, 506);
+    run_steps();
+    send_alone(6);
+    for (int d = 0; d < 2; d++) set_base(d, ONCE_FLOW, once_origin(d) + 120);
+    run_steps();
+    send_alone(2);
+
+    // Each frame of the long sequences leaves before the next is eligible,
+    // since the delays rise along the sequence, so the frames can follow at
+    // about 100 cycles without one being ahead of another.
+    note("LENGTH 600 on AB and 1023 on BA, from the origins");
+    once_setting(0, once_origin(0), 600, 32'h3);
+    once_setting(1, once_origin(1), 1023, 32'h3);
+    run_steps();
+    for (int i = 0; i < PROFILE_ENTRIES + 6; i++) begin
+      for (int p = 0; p < 2; p++) push_frame(p, once_frame(p, once_index), -1, 84);
+      once_index++;
+    end
+    wait_rx_idle();
+    drain();
+
+    note("FLOW_MODE write against a frame's draw");
+    for (int d = 0; d < 2; d++) once_write_window(d);
+
+    drain();
+    check_counters();
+    if (delay_samples - exact_before != frames_scored - scored_before)
+      fail($sformatf("%0d of %0d frames left with a frame ahead, so their delay was held to the lower limit only",
+                     (frames_scored - scored_before) - (delay_samples - exact_before), frames_scored - scored_before));
+    note($sformatf("sequence once: %0d frames scored, each against its exact release window",
+                   delay_samples - exact_before));
+  endtask
+
+  // ==========================================================================
   // Test: full buffer, bank choice and tx backpressure
   // ==========================================================================
 
@@ -2133,9 +2507,9 @@
     queue_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH written with no strobes");
     queue_write(REG_ID, 32'h0);
     queue_expect(REG_ID, 32'h5044_5631, "ID after a write");
-    queue_expect(REG_REVISION, 32'd1, "REVISION");
+    queue_expect(REG_REVISION, 32'd2, "REVISION");
     queue_write(REG_REVISION, 32'hFFFF_FFFF);
-    queue_expect(REG_REVISION, 32'd1, "REVISION after a write");
+    queue_expect(REG_REVISION, 32'd2, "REVISION after a write");
     foreach (unmapped[i]) begin
       queue_answer(0, unmapped[i], DECERR, "unmapped");
       queue_answer(1, unmapped[i], DECERR, "unmapped");
@@ -3602,6 +3976,18 @@
     if (test_name == "delay") begin
       test_known = 1'b1;
       test_delay();
+      // the sequence-once run follows in the same run where asked, since
+      // the bench has at most 12 runs
+      if ($test$plusargs("then=once")) test_once();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "once") begin
+      test_known = 1'b1;
+      test_once();
       test_done = 1'b1;
     end
   end
