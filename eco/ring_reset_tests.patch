diff --git a/design.json b/design.json
index e5d68eb..3ad2069 100644
--- a/design.json
+++ b/design.json
@@ -42,8 +42,8 @@
       "+test=frame_sync+close_marks",
       "+test=ring",
       "+test=reset_core",
-      "+test=reset_ring",
-      "+test=reset_both",
+      "+test=reset_ring+reset_ring_held+reset_ring_register",
+      "+test=reset_both+reset_both_held",
       "+test=div_sync"
     ]
   },
diff --git a/tb/kamet_ddc_tb.sv b/tb/kamet_ddc_tb.sv
index 53f5e96..2a4d454 100644
--- a/tb/kamet_ddc_tb.sv
+++ b/tb/kamet_ddc_tb.sv
@@ -92,6 +92,9 @@ module kamet_ddc_tb;
         "reset_core": run_reset_core();
         "reset_ring": run_reset_ring();
         "reset_both": run_reset_both();
+        "reset_ring_held": run_reset_ring_held();
+        "reset_ring_register": run_reset_ring_register();
+        "reset_both_held": run_reset_both_held();
         "div_sync": run_div_sync();
         default: fail({"unknown test ", test_parts[i], " in +test=", test_name});
       endcase
diff --git a/tb/kamet_ddc_tb_runs.svh b/tb/kamet_ddc_tb_runs.svh
index 0433fa8..2fff260 100644
--- a/tb/kamet_ddc_tb_runs.svh
+++ b/tb/kamet_ddc_tb_runs.svh
@@ -1064,6 +1064,277 @@
     wait_s(200);
   endtask
 
+  // Close marks hold a coefficient read across ring_rst_n. The node stays busy until the core side
+  // has finished that read, so a write and a read sent meanwhile are refused, and the write sent
+  // again once the marks have stopped is performed.
+  task automatic run_reset_ring_held();
+    logic [15:0] address = ADDRESS_COEF_EVEN + 16'(1 + $urandom % 255);
+    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
+    logic [15:0] register = bin_address(2, BIN_INCREMENT);
+    logic [31:0] value = $urandom | 1;
+    string what = "coefficient read held across ring_rst_n";
+    ring_frame frame;
+    ring_frame back;
+    logic [15:0] status;
+    logic [127:0] data;
+    logic write_early = 0;
+    logic read_early = 0;
+    int refused = 0;
+
+    if (brought_up)
+      core_reset_pulse(0);
+    else
+      bring_up();
+    configure_own();
+    own_start();
+    wait_s(60);
+
+    // read held by a mark on every sample
+    start_marks(1, 0);
+    wait_s(8);
+    host_write(address, word, 8, "coefficient write with marks 1 sample apart");
+    host_transfer(read_frame(0, address), what, status);
+    if (!status[ST_ACCEPTED])
+      return;
+    host_fetch(what, status, data);
+    if (!status[ST_BUSY] || status[ST_DONE] || status[ST_ABORTED] || status[ST_READ_VALID])
+      fail($sformatf("%s: fetch before ring_rst_n shows %s, expected busy and not done", what, status_text(status)));
+    else
+      comparisons++;
+
+    @(negedge ring_clk);
+    ring_reset_assert();
+    #(RESET_NS);
+    ring_reset_release();
+
+    // status lost, node busy while the marks go on
+    wait_spacing();
+    host_fetch({what, ", fetch after ring_rst_n"}, status, data);
+    if (status[ST_DONE] || status[ST_ABORTED] || status[ST_READ_VALID] || !status[ST_BUSY] || !status[ST_CORE_READY])
+      fail($sformatf("%s: fetch %0d ring periods after ring_rst_n shows %s, expected busy with the status cleared",
+                     what, last_fetch_start - ring_release_cycle, status_text(status)));
+    else
+      comparisons++;
+
+    for (int attempt = 0; attempt < 3 && !write_early && !read_early; attempt++) begin
+      frame = write_frame(0, register, 128'(value), 2);
+      ring_exchange(frame, back);
+      status = target_status(frame, back, "register write while the read is held");
+      if (status[ST_ACCEPTED]) begin
+        fail($sformatf("register write %0d ring periods after ring_rst_n accepted while the core side holds a coefficient read, status %s",
+                       frame.start - ring_release_cycle, status_text(status)));
+        last_accepted_status = frame.start + 4;
+        write_early = 1;
+        break;
+      end
+      if (!status[ST_BUSY] || !status[ST_CORE_READY])
+        fail($sformatf("register write while the read is held: status %s, expected refused as busy with core ready",
+                       status_text(status)));
+      refused++;
+
+      frame = read_frame(0, register);
+      ring_exchange(frame, back);
+      status = target_status(frame, back, "register read while the read is held");
+      if (status[ST_ACCEPTED]) begin
+        fail($sformatf("register read %0d ring periods after ring_rst_n accepted while the core side holds a coefficient read, status %s",
+                       frame.start - ring_release_cycle, status_text(status)));
+        last_accepted_status = frame.start + 2;
+        read_early = 1;
+        break;
+      end
+      if (!status[ST_BUSY] || !status[ST_CORE_READY])
+        fail($sformatf("register read while the read is held: status %s, expected refused as busy with core ready",
+                       status_text(status)));
+      refused++;
+      wait_ring(16);
+    end
+    comparisons += refused;
+
+    // marks stop: the bounds count from the last close mark
+    stream_source = SOURCE_DENSE;
+    wait_s(4);
+    note($sformatf("%s: %0d frames refused over %0d ring periods after ring_rst_n; last close mark at S edge %0d",
+                   what, refused, ring_cycle - ring_release_cycle, close_mark_s));
+    if (close_mark_ring > last_accepted_status)
+      last_accepted_status = close_mark_ring;
+
+    // A transfer accepted too early is followed to its end, to show what the host would see.
+    if (read_early) begin
+      host_wait_done("register read accepted while the read was held", 0, status, data);
+      if (data[127:32] != 0)
+        fail($sformatf("register read accepted while the read was held returned %h, the coefficient word of %h",
+                       data, address));
+    end else if (!write_early) begin
+      while (ring_cycle + 1 < close_mark_ring + 11)
+        @(negedge ring_clk);
+      host_fetch({what, ", fetch after the marks"}, status, data);
+      if (status[5:2] != 0 || !status[ST_CORE_READY])
+        fail($sformatf("%s: fetch %0d ring periods after the last close mark shows %s, expected free with the status cleared",
+                       what, last_fetch_start - close_mark_ring, status_text(status)));
+      else
+        comparisons++;
+    end
+
+    // the write goes in and is performed
+    if (!write_early)
+      host_transfer(write_frame(0, register, 128'(value), 2), "register write after the held read", status);
+    if (write_early || status[ST_ACCEPTED]) begin
+      host_wait_done("register write after the held read", 0, status, data);
+      host_read(register, data, "register read after the held read");
+      if (data[31:0] == value)
+        comparisons++;
+      else if (status[ST_DONE])
+        fail($sformatf("register write to %h reported done but not performed: reads %h, expected %h", register,
+                       data[31:0], value));
+      else
+        fail($sformatf("register write to %h reads %h, expected %h", register, data[31:0], value));
+    end
+    check_register(address, word, "coefficient word after the held read");
+  endtask
+
+  // ring_rst_n in each ring cycle around a register write or read, from before its header to after
+  // its transfer register is free: a write is performed once or not at all, and the next write and
+  // read work
+  task automatic ring_reset_register_sweep(logic read);
+    logic [15:0] register = bin_address(6, BIN_START);
+    logic [31:0] old_value = $urandom;
+    logic [31:0] new_value;
+    logic [127:0] data;
+    logic [15:0] status;
+    string kind = read ? "register read" : "register write";
+    string outcome;
+    ring_frame frame;
+    ring_frame back;
+    int performed = 0;
+    int lead = 6;
+
+    host_write(register, 128'(old_value), 2);
+    for (int offset = -6; offset <= 12; offset++) begin
+      new_value = $urandom;
+      frame = read ? read_frame(0, register) : write_frame(0, register, 128'(new_value), 2);
+      wait_spacing();
+      stray_frames_allowed = 1;
+
+      // The frame waits a few cycles after the spacing, so that the earliest resets fall before its header.
+      fork
+        begin
+          longint fall_at = ring_cycle + lead + 1 + status_position(frame.words[0]) + offset;
+          while (ring_cycle < fall_at)
+            @(negedge ring_clk);
+          ring_reset_assert();
+          #(RESET_NS);
+          ring_reset_release();
+        end
+        begin
+          wait_ring(lead);
+          ring_exchange(frame, back);
+        end
+      join
+      drop_stray_frames();
+      if (back == null)
+        outcome = "dropped";
+      else if (back.words.size() != frame.words.size())
+        outcome = "cut";
+      else
+        outcome = back.words[status_position(frame.words[0])][ST_ACCEPTED] ? "accepted" : "refused";
+      host_fetch($sformatf("fetch after ring_rst_n %0d cycles after the status of a %s", offset, kind), status, data);
+      if (status[5:2] != 0 || !status[ST_CORE_READY])
+        fail($sformatf("ring_rst_n %0d cycles after the status of a %s: fetch status %s, expected cleared with core ready",
+                       offset, kind, status_text(status)));
+
+      // A read changes nothing, so a new value goes in first and the next read must return it.
+      if (read) begin
+        host_write(register, 128'(new_value), 2, {"register write after a ", kind, " cut by ring_rst_n"});
+        host_read(register, data, {"register read after a ", kind, " cut by ring_rst_n"});
+        if (data != 128'(new_value))
+          fail($sformatf("ring_rst_n %0d cycles after the status of a register read: the next read returns %h, expected %h",
+                         offset, data, new_value));
+        note($sformatf("ring_rst_n %0d ring cycles after the status word of a register read: frame %s", offset,
+                       outcome));
+        old_value = new_value;
+      end else begin
+        host_read(register, data, {"register read after a ", kind, " cut by ring_rst_n"});
+        if (data == 128'(new_value))
+          performed++;
+        else if (data != 128'(old_value))
+          fail($sformatf("ring_rst_n %0d cycles after the status of a register write: %h reads %h, neither %h nor %h",
+                         offset, register, data, old_value, new_value));
+        note($sformatf("ring_rst_n %0d ring cycles after the status word of a register write: frame %s, %s", offset,
+                       outcome, (data == 128'(new_value)) ? "written" : "not written"));
+        old_value = $urandom;
+        host_write(register, 128'(old_value), 2, {"register write after a ", kind, " cut by ring_rst_n"});
+      end
+      comparisons++;
+    end
+    check_register(register, 128'(old_value), {"register after the ", kind, " sweep"});
+    if (!read && performed == 0)
+      fail("no register write survived a ring_rst_n after its status word");
+  endtask
+
+  task automatic run_reset_ring_register();
+    if (brought_up)
+      core_reset_pulse(0);
+    else
+      bring_up();
+    stream_source = SOURCE_QUIET;
+    ring_reset_register_sweep(0);
+    ring_reset_register_sweep(1);
+  endtask
+
+  // Both resets while close marks hold a coefficient read. The core reset ends the read, so the node
+  // is free afterwards with the status cleared, and the next transfer works.
+  task automatic run_reset_both_held();
+    logic [15:0] address = ADDRESS_COEF_ODD + 16'(1 + $urandom % 255);
+    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
+    logic [15:0] register = bin_address(5, BIN_DELAY);
+    logic [31:0] value = $urandom % 1024;
+    string what = "coefficient read held across both resets";
+    logic [15:0] status;
+    logic [127:0] data;
+
+    if (brought_up)
+      core_reset_pulse(0);
+    else
+      bring_up();
+    configure_own();
+    own_start();
+    wait_s(60);
+
+    // read held by marks two samples apart, between Q edges
+    start_marks(2, 0);
+    wait_s(8);
+    host_write(address, word, 8, "coefficient write with marks 2 samples apart");
+    host_transfer(read_frame(0, address), what, status);
+    if (!status[ST_ACCEPTED])
+      return;
+    host_fetch(what, status, data);
+    if (!status[ST_BUSY] || status[ST_DONE] || status[ST_ABORTED] || status[ST_READ_VALID])
+      fail($sformatf("%s: fetch before the resets shows %s, expected busy and not done", what, status_text(status)));
+    else
+      comparisons++;
+
+    @(negedge ring_clk);
+    #($urandom % 20);
+    core_reset_assert();
+    ring_reset_assert();
+    #(RESET_NS);
+    ring_reset_release();
+    core_reset_release();
+    stream_source = SOURCE_QUIET;
+
+    wait_spacing();
+    host_fetch({what, ", fetch after the resets"}, status, data);
+    if (status[5:2] != 0 || !status[ST_CORE_READY])
+      fail($sformatf("%s: fetch %0d ring periods after the resets shows %s, expected free with the status cleared and core ready",
+                     what, last_fetch_start - ring_release_cycle, status_text(status)));
+    else
+      comparisons++;
+
+    host_write(register, 128'(value), 2, "register write after both resets");
+    check_register(register, 128'(value), "register write after both resets");
+    check_register(address, word, "coefficient word after both resets");
+  endtask
+
   // both resets together, at random points of a transfer and of the stream
   task automatic run_reset_both();
     logic [15:0] address = ADDRESS_COEF_ODD + 16'd50;
