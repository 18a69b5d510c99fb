--- a/tb/tnr_model_pkg.sv
+++ b/tb/tnr_model_pkg.sv
@@ -84,6 +84,40 @@
   endfunction
 
   // ==========================================================================
+  // Registers
+  // ==========================================================================
+
+  localparam logic [23:0] ID_PRODUCT  = 24'h544E52;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE    = {ID_PRODUCT, ID_REVISION};
+
+  localparam int CTRL_COMMIT           = 0;
+  localparam int CTRL_CLEAR_REFUSED    = 1;
+  localparam int STATUS_COMMIT_REFUSED = 4;
+
+  // STATUS.COMMIT_REFUSED as seen after each completed transfer. A refused
+  // commit sets it ahead of a clear in the same write, an APB reset clears
+  // it, and a core reset leaves it as it is.
+  class refused_flag;
+    bit value;
+
+    function new();
+      value = 0;
+    endfunction
+
+    function void apb_reset();
+      value = 0;
+    endfunction
+
+    function void ctrl_written(logic [31:0] data, bit error);
+      if (data[CTRL_COMMIT] && error)
+        value = 1;
+      else if (data[CTRL_CLEAR_REFUSED])
+        value = 0;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Feed row
   // ==========================================================================
 
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -21,7 +21,6 @@
   localparam logic [11:0] ADDR_FWD     = 12'h010;
   localparam logic [11:0] ADDR_LTR     = 12'h020;
 
-  localparam logic [31:0] ID_VALUE     = 32'h544E5201;
   localparam logic [31:0] NOISE_RESET  = 32'h00000040;
 
   // Programmable registers in address order: NOISE_K, FWD_WEIGHT0 to 3 and
@@ -260,6 +259,8 @@
 
   // APB master and a mirror of the programmable registers
   logic [31:0]  register_mirror [PROGRAMMABLE];
+  refused_flag  refused_model;
+  int           refused_reads;
   string        commit_label;
   bit           commit_uncertain;
   realtime      apb_idle_time;
@@ -1220,6 +1221,7 @@
   function automatic void apb_reset_asserted();
     apb_rst_n = 0;
     reset_mirror();
+    refused_model.apb_reset();
     apb_x_enabled = 0;
     apb_reset_count++;
   endfunction
@@ -1376,6 +1378,25 @@
       register_mirror[n] = reset_value(n);
   endfunction
 
+  // Completed CTRL writes step the COMMIT_REFUSED model, and every completed
+  // STATUS read is checked against it. Only a commit may be refused.
+  function automatic void check_refused_flag(bit write, logic [11:0] address, logic [31:0] data, logic error);
+    if (address[11:6] != 0)
+      return;
+    if (write && address[5:2] == 4'd1) begin
+      if (error === 1'b1 && !data[CTRL_COMMIT])
+        fail($sformatf("CTRL write of %h commits nothing, yet gave pslverr", data));
+      refused_model.ctrl_written(data, error === 1'b1);
+    end else if (!write && address[5:2] == 4'd2) begin
+      refused_reads++;
+      if (data[STATUS_COMMIT_REFUSED] !== refused_model.value)
+        fail($sformatf("STATUS read %h: COMMIT_REFUSED %b, expected %b", data,
+                       data[STATUS_COMMIT_REFUSED], refused_model.value));
+      if (data[31:5] !== '0)
+        fail($sformatf("STATUS read %h: unused bits set", data));
+    end
+  endfunction
+
   // One transfer, held in its access phase until apb_pready. A reset that
   // falls after the setup phase cuts it off (completed 0), unless
   // apb_keep_in_reset is set; one already low at the setup phase leaves it
@@ -1427,6 +1448,7 @@
           fail($sformatf("unknown apb_prdata %h reading %h", apb_prdata, address));
         if (write && apb_pslverr === 1'b0)
           record_write(address, write_data);
+        check_refused_flag(write, address, write ? write_data : read_data, apb_pslverr);
         break;
       end
       @(negedge apb_clk);
@@ -1582,12 +1604,13 @@
 
   // Hand-worked figures of the blend, the clamp ranges and the tie rule
   task automatic check_model();
-    settings_t defaults;
-    settings_t decoded;
-    settings_t full;
-    feed_row   flat;
-    block_t    current;
-    winner_t   winner;
+    settings_t   defaults;
+    settings_t   decoded;
+    settings_t   full;
+    feed_row     flat;
+    block_t      current;
+    winner_t     winner;
+    refused_flag flag;
 
     defaults = default_settings();
     for (int n = 0; n < PROGRAMMABLE; n++)
@@ -1626,6 +1649,29 @@
     winner = score(flat, 0, current, 5, -3);
     if (winner.index != 0 || winner.tie_count != CANDIDATES)
       fail("model: a flat window does not give raster index 0");
+
+    flag = new();
+    flag.ctrl_written(32'h1, 1);
+    if (!flag.value)
+      fail("model: a refused commit does not set COMMIT_REFUSED");
+    flag.ctrl_written(32'h1, 0);
+    flag.ctrl_written(32'h0, 0);
+    flag.ctrl_written(32'hFFFFFFFC, 0);
+    if (!flag.value)
+      fail("model: a CTRL write with bit 1 low clears COMMIT_REFUSED");
+    flag.ctrl_written(32'h2, 0);
+    if (flag.value)
+      fail("model: a CTRL write of bit 1 alone leaves COMMIT_REFUSED set");
+    flag.ctrl_written(32'h3, 1);
+    if (!flag.value)
+      fail("model: a refused commit with bit 1 high does not set COMMIT_REFUSED");
+    flag.ctrl_written(32'h3, 0);
+    if (flag.value)
+      fail("model: an accepted commit with bit 1 high leaves COMMIT_REFUSED set");
+    flag.ctrl_written(32'h1, 1);
+    flag.apb_reset();
+    if (flag.value)
+      fail("model: an APB reset leaves COMMIT_REFUSED set");
     if (error_count != 0)
       abort_run("reference model self-check failed");
   endtask
@@ -3035,6 +3081,215 @@
   endtask
 
   // ==========================================================================
+  // Test: refused commits
+  // ==========================================================================
+
+  localparam string REFUSED_WITH_CLEAR  = "refused commit with bit 1 high in the same write";
+  localparam string ACCEPTED_WITH_CLEAR = "accepted commit with bit 1 high";
+  localparam string REFUSED_IN_RESET    = "APB reset asserted in the cycle in which a refused commit would complete";
+  localparam string CORE_RESET_REFUSED  = "core reset while COMMIT_REFUSED is set";
+
+  // STATUS with no framing bits
+  task automatic expect_status(bit busy, bit refused, string what);
+    logic [31:0] expected;
+    expected = 0;
+    expected[0] = busy;
+    expected[STATUS_COMMIT_REFUSED] = refused;
+    expect_read(ADDR_STATUS, expected, 0, what);
+  endtask
+
+  // A frame that the current input holds back, so that a commit waits for it
+  // with BUSY high
+  function automatic int held_frame();
+    int row;
+    row = rows.size();
+    append_frame(2, 64, CONTENT_NATURAL, VECTORS_NEAR);
+    cur_limit_row = row;
+    return row;
+  endfunction
+
+  // Lets the held frame through. An entry of 0 or more is the committed set
+  // that the frame must use.
+  task automatic release_frame(int row, int entry, string what);
+    cur_limit_row = 1 << 30;
+    wait_rows_out(row + 2);
+    wait_not_busy();
+    if (entry >= 0 && (segment_candidates.size() != 1 || segment_candidates[0] != entry))
+      fail($sformatf("%s did not use the settings '%s'", what, history.label[entry]));
+  endtask
+
+  // Writes a set that the held frame tells apart from the newest committed
+  // one, and commits it with the given CTRL value
+  task automatic commit_held(int row, logic [31:0] ctrl, string name, output int entry);
+    settings_t settings;
+    settings = random_settings(1);
+    for (int n = 0; n < 50 && !frame_differs(row, settings, history.set[history.size() - 1]); n++)
+      settings = random_settings(1);
+    if (!frame_differs(row, settings, history.set[history.size() - 1]))
+      abort_run($sformatf("no settings found that the frame at row %0d tells apart", row));
+    write_settings(settings);
+    commit_label = name;
+    expect_write(ADDR_CTRL, ctrl, 0, {"commit of ", name});
+    entry = history.size() - 1;
+    if (!settings_equal(history.set[entry], settings))
+      abort_run($sformatf("commit of '%s' missing from the settings history", name));
+  endtask
+
+  task automatic test_refused();
+    settings_t   unused_set;
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit          error;
+    bit          completed;
+    bit          quiet;
+    int          errors_before;
+    int          frame_row;
+    int          entry;
+
+    aim_meeting(REFUSED_WITH_CLEAR);
+    aim_meeting(ACCEPTED_WITH_CLEAR);
+    aim_meeting(REFUSED_IN_RESET);
+    aim_meeting(CORE_RESET_REFUSED);
+
+    // Bit 1 alone is no commit, so it is never refused. The wait lets BUSY
+    // rise for the reload after the first core reset before it is awaited.
+    wait_stream_out();
+    wait_apb(16);
+    wait_not_busy();
+    expect_write(ADDR_CTRL, 32'h2, 0, "CTRL.CLEAR_REFUSED alone");
+    expect_status(0, 0, "STATUS after CTRL.CLEAR_REFUSED alone");
+    expect_read(ADDR_ID, ID_VALUE, 0, "ID");
+
+    // Set by a refused commit, and read back at once
+    frame_row = held_frame();
+    commit_held(frame_row, 32'h1, "refused first", entry);
+    expect_status(1, 0, "STATUS after a commit with its frame held");
+    expect_write(ADDR_CTRL, 32'h1, 1, "commit while BUSY");
+    expect_status(1, 1, "STATUS right after a refused commit");
+
+    // Sticky over reads, writes, refused transfers and a second refused commit
+    expect_status(1, 1, "STATUS read again");
+    expect_read(ADDR_ID, ID_VALUE, 0, "ID with COMMIT_REFUSED set");
+    expect_read(ADDR_CTRL, 0, 0, "CTRL with COMMIT_REFUSED set");
+    write_settings(random_settings(1));
+    expect_write(ADDR_STATUS, 32'hFFFFFFFF, 1, "write to STATUS with COMMIT_REFUSED set");
+    expect_write(12'h030, 32'h2, 1, "unmapped write of bit 1");
+    expect_write(ADDR_CTRL, 32'h0, 0, "CTRL write of 0 with COMMIT_REFUSED set");
+    expect_write(ADDR_CTRL, 32'hFFFFFFFC, 0, "CTRL write of bits 31 to 2 with COMMIT_REFUSED set");
+    expect_write(ADDR_CTRL, 32'h1, 1, "second commit while BUSY");
+    expect_status(1, 1, "STATUS after other transfers and a second refused commit");
+
+    // Bit 1 alone clears while BUSY, and is neither refused nor a commit
+    expect_write(ADDR_CTRL, 32'h2, 0, "CTRL.CLEAR_REFUSED while BUSY");
+    expect_status(1, 0, "STATUS after a clear while BUSY");
+
+    // Refused commit with bit 1 high; the set wins
+    errors_before = error_count;
+    expect_write(ADDR_CTRL, 32'h3, 1, "commit with CLEAR_REFUSED while BUSY");
+    expect_status(1, 1, "STATUS after a refused commit with CLEAR_REFUSED");
+    if (error_count == errors_before)
+      count_meeting(REFUSED_WITH_CLEAR);
+
+    // A core reset leaves it, also through the reload. Every STATUS read is
+    // checked against the model, which a core reset does not touch.
+    errors_before = error_count;
+    @(core_tick);
+    fork
+      core_reset(4);
+      repeat (12)
+        read_status(status);
+    join
+    if (error_count == errors_before && refused_model.value)
+      count_meeting(CORE_RESET_REFUSED);
+    release_frame(frame_row, -1, "");
+    expect_status(0, 1, "STATUS after a core reset and the held commit taken");
+
+    // Sticky over an accepted commit
+    frame_row = held_frame();
+    commit_held(frame_row, 32'h1, "refused second", entry);
+    expect_status(1, 1, "STATUS after an accepted commit with COMMIT_REFUSED set");
+    release_frame(frame_row, entry, "the frame after an accepted commit with COMMIT_REFUSED set");
+    expect_status(0, 1, "STATUS after an accepted commit was taken");
+
+    // Cleared by bit 1 alone with BUSY low. Registers written before it are
+    // not committed, so the next frame keeps the set before them.
+    frame_row = held_frame();
+    unused_set = random_settings(1);
+    for (int n = 0; n < 50 && !frame_differs(frame_row, unused_set, history.set[entry]); n++)
+      unused_set = random_settings(1);
+    write_settings(unused_set);
+    expect_write(ADDR_CTRL, 32'h2, 0, "CTRL.CLEAR_REFUSED alone with BUSY low");
+    expect_status(0, 0, "STATUS after a clear with BUSY low");
+    if (!frame_differs(frame_row, unused_set, history.set[entry]))
+      abort_run("the frame cannot tell the uncommitted registers from the committed set");
+    release_frame(frame_row, entry, "the frame after a CTRL write of bit 1 alone");
+
+    // An accepted commit with bit 1 high commits and clears
+    frame_row = held_frame();
+    commit_held(frame_row, 32'h1, "refused third", entry);
+    expect_write(ADDR_CTRL, 32'h1, 1, "commit while BUSY");
+    release_frame(frame_row, entry, "the frame after a commit and a refused commit");
+    errors_before = error_count;
+    frame_row = held_frame();
+    commit_held(frame_row, 32'h3, "refused fourth", entry);
+    expect_status(1, 0, "STATUS after an accepted commit with CLEAR_REFUSED");
+    release_frame(frame_row, entry, "the frame after an accepted commit with CLEAR_REFUSED");
+    if (error_count == errors_before)
+      count_meeting(ACCEPTED_WITH_CLEAR);
+
+    // An APB reset clears it
+    frame_row = held_frame();
+    commit_held(frame_row, 32'h1, "refused fifth", entry);
+    expect_write(ADDR_CTRL, 32'h1, 1, "commit while BUSY");
+    release_frame(frame_row, entry, "the frame after a commit and a refused commit");
+    expect_status(0, 1, "STATUS before an APB reset");
+    apb_reset_and_access(4);
+    wait_apb(6);
+    apb_idle_time = $realtime;
+    expect_status(0, 0, "STATUS after an APB reset");
+
+    // A refused commit whose completing cycle meets an APB reset is not
+    // performed. The reset also meets the held commit's transfer, so that
+    // commit may or may not reach the core.
+    frame_row = held_frame();
+    commit_uncertain = 1;
+    commit_held(frame_row, 32'h1, "refused sixth", entry);
+    commit_uncertain = 0;
+    expect_status(1, 0, "STATUS before a refused commit cut off by an APB reset");
+    errors_before = error_count;
+    wait_apb(2);
+    apb_idle_time = $realtime;
+    quiet = 0;
+    fork
+      apb_access(1, ADDR_CTRL, 32'h1, unused, error, completed);
+      begin
+        wait (apb_penable === 1'b1);
+        fork
+          apb_reset(4, 1);
+          begin
+            #(apb_period / 4.0);
+            quiet = (apb_pslverr === 1'b0 && apb_pready === 1'b0);
+          end
+        join
+      end
+    join
+    if (completed)
+      fail("a refused commit whose completing cycle met an APB reset was performed");
+    if (!quiet)
+      fail("apb_pslverr or apb_pready high in the cycle in which an APB reset cut off a refused commit");
+    wait_apb(8);
+    apb_idle_time = $realtime;
+    read_status(status);
+    if (status[STATUS_COMMIT_REFUSED] !== 1'b0)
+      fail($sformatf("STATUS %h after a refused commit cut off by an APB reset", status));
+    if (error_count == errors_before)
+      count_meeting(REFUSED_IN_RESET);
+    release_frame(frame_row, -1, "");
+    expect_status(0, 0, "STATUS at the end");
+    $display("INFO COMMIT_REFUSED checked on %0d STATUS reads", refused_reads);
+  endtask
+
+  // ==========================================================================
   // Test: random mix
   // ==========================================================================
 
@@ -3084,20 +3339,32 @@
   // Dispatch
   // ==========================================================================
 
+  // A run may chain tests, as in +test=registers,refused
   task automatic run_test();
-    case (test_name)
-      "workload":     test_workload();
-      "stalls":       test_stalls();
-      "backpressure": test_backpressure();
-      "rows":         test_rows();
-      "clamp":        test_clamp();
-      "ties":         test_ties();
-      "registers":    test_registers();
-      "resets":       test_resets();
-      "apb_sweep":    test_apb_sweep();
-      "mixed":        test_mixed();
-      default:        abort_run($sformatf("unknown test '%s'", test_name));
-    endcase
+    string names [$];
+    int    first;
+
+    first = 0;
+    for (int n = 0; n <= test_name.len(); n++)
+      if (n == test_name.len() || test_name[n] == ",") begin
+        names.push_back(test_name.substr(first, n - 1));
+        first = n + 1;
+      end
+    foreach (names[n])
+      case (names[n])
+        "workload":     test_workload();
+        "stalls":       test_stalls();
+        "backpressure": test_backpressure();
+        "rows":         test_rows();
+        "clamp":        test_clamp();
+        "ties":         test_ties();
+        "registers":    test_registers();
+        "resets":       test_resets();
+        "apb_sweep":    test_apb_sweep();
+        "mixed":        test_mixed();
+        "refused":      test_refused();
+        default:        abort_run($sformatf("unknown test '%s'", names[n]));
+      endcase
     wait_stream_out();
     if (blocks_checked == 0)
       fail("no output block was checked");
@@ -3275,6 +3542,8 @@
     apb_setup_in_reset = 0;
     apb_keep_in_reset = 0;
     reset_mirror();
+    refused_model = new();
+    refused_reads = 0;
     commit_label = "";
     commit_uncertain = 0;
     core_reset_count = 0;
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,6 +5,7 @@
 +test=clamp +seed=3
 +test=ties +seed=4
 +test=registers
++test=refused
 +test=resets +seed=5
 +test=resets +seed=8
 +test=apb_sweep
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=rows",
       "+test=clamp +seed=3",
       "+test=ties +seed=4",
-      "+test=registers",
+      "+test=registers,refused",
       "+test=resets +seed=5",
       "+test=resets +seed=8",
       "+test=apb_sweep",
