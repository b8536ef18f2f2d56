--- a/tb/fal_tb.sv
+++ b/tb/fal_tb.sv
@@ -8,7 +8,7 @@
 
 interface fal_tb_ports;
   logic clk;
-  logic rst_n;
+  logic rst_n = 1'b0;
   logic in_valid;
   logic in_sof;
   logic in_eof;
@@ -33,6 +33,11 @@
   logic [31:0] prdata;
   logic pready;
   logic pslverr;
+
+  // falling edges of the core reset, for a run that holds it low from time 0
+  int rst_n_falls = 0;
+  always @(negedge rst_n)
+    rst_n_falls++;
 endinterface
 
 // Stimulus, checks and tests
@@ -104,6 +109,7 @@
 
     // Run settings
     string test_name;
+    string appended_tests[$];
     int unsigned seed;
     int cell_w_setting;
     real period_ns;
@@ -114,13 +120,23 @@
 
     // Error reporting
     int error_count = 0;
+    int errors_before_part = 0;
 
+    // The error limit holds for each test of a run. A test with appended
+    // tests after it goes on quietly at the limit, so that those still run.
     function void fail(string message);
       error_count++;
+      if (error_count - errors_before_part > ERROR_LIMIT && appended_tests.size() != 0)
+        return;
       $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
-      if (error_count >= ERROR_LIMIT) begin
+      if (error_count - errors_before_part >= ERROR_LIMIT) begin
+        if (appended_tests.size() != 0) begin
+          $display("further errors of test %s are counted and not shown", test_name);
+          return;
+        end
         $display("stopped after %0d errors", error_count);
         $display("BENCH FAIL");
+        $error("bench failed with %0d errors", error_count);
         $finish;
       end
     endfunction
@@ -129,6 +145,7 @@
       error_count++;
       $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
       $display("BENCH FAIL");
+      $error("bench failed with %0d errors", error_count);
       $finish;
     endfunction
 
@@ -228,11 +245,13 @@
     longint viol_clear_cycle = -1;
     logic [8:0] viol_log[ACTIVE_LOG_SIZE];
     bit viol_sent_log[ACTIVE_LOG_SIZE];
+    bit record_sent_log[ACTIVE_LOG_SIZE];
 
     function void check_core();
       longint c;
       c = core_cycle;
       active_log[c % ACTIVE_LOG_SIZE] = active_now(c);
+      record_sent_log[c % ACTIVE_LOG_SIZE] = ports.rec_valid === 1'b1;
       track_violation(c);
       if (!checks_armed)
         return;
@@ -457,6 +476,13 @@
     beat_t beat_queue[$];
     event beat_space;
 
+    // Table write applied at a known edge while beats stream: the model
+    // takes it before the beat taken at the next edge, which converts
+    // across the change-over
+    longint table_write_edge = -1;
+    logic [11:0] table_write_address;
+    logic [31:0] table_write_data;
+
     function void model_beat(beat_t beat);
       beat_expect_t expected;
       record_expect_t record;
@@ -465,10 +491,21 @@
       longint take;
       longint sof_take_before;
       int records;
+      bit changeover;
 
       take = core_cycle + 1;
       sof_take_before = measured_sof_take;
+      changeover = 0;
+      if (table_write_edge >= 0 && take > table_write_edge) begin
+        if (model.register_write(table_write_address, table_write_data, 0))
+          fail("bench: aimed table write refused by the model");
+        changeover = take == table_write_edge + 1;
+        table_write_edge = -1;
+      end
       records = model.take_beat(beat.sof, beat.eof, beat.sol, beat.eol, beat.data, luma, record_data);
+      if (changeover)
+        for (int k = 0; k < PIXELS_PER_BEAT; k++)
+          luma[12*k +: 12] = 12'(model.convert_changeover(int'(beat.data[20*k +: 10])));
       expected.take = take;
       expected.sof = beat.sof;
       expected.eof = beat.eof;
@@ -1360,8 +1397,10 @@
 
       apb_transfer(0, ADDR_INFO, '0, result);
       segments = int'(result.data[6:0]);
-      if (!result.done || result.error || result.data[31:7] != '0 || segments < 32 || segments > 80)
+      if (!result.done || result.error || {result.data[31:16], result.data[7]} != '0 || segments < 32 || segments > 80)
         fatal($sformatf("INFO read gave %h, pslverr %0d", result.data, result.error));
+      if (result.data[15:8] != revision_field(selected_revision()))
+        fail($sformatf("INFO read gave REVISION %h, expected %h", result.data[15:8], revision_field(selected_revision())));
       note($sformatf("SEGMENTS %0d", segments));
       model = new(segments);
     endtask
@@ -1373,10 +1412,18 @@
       if (model != null && model.model_faults != 0)
         fail($sformatf("model: %0d window sums disagree with direct sums", model.model_faults));
       note($sformatf("%0d beats and %0d records checked", beats_checked, records_checked));
+
+      // the verdict comes at the end of the last appended test
+      if (appended_tests.size() != 0) begin
+        note($sformatf("test %s done, %0d errors so far", test_name, error_count));
+        return;
+      end
       if (error_count == 0)
         $display("BENCH PASS");
-      else
+      else begin
         $display("BENCH FAIL");
+        $error("bench failed with %0d errors", error_count);
+      end
       $finish;
     endtask
 
@@ -1687,6 +1734,7 @@
     // changes. The frames between are one-line frames, which end in error,
     // so that they put a 0 into the history and leave the stored transition
     // alone, as a still frame does, at a fiftieth of the cost.
+    // From release 2.1 they clear it, so that no flash completes across one.
     function int flicker_level(int frame, int period, int fall_frames, int bright, int dark);
       int phase;
       int high_frames;
@@ -1779,8 +1827,9 @@
       // 2 Hz: two flashes, the second at frame 45, and no violation
       run_flicker(0, 46, 30, 1, 1, flashes, violations);
       note($sformatf("2 Hz: %0d flashes, %0d violations in 46 frames", flashes, violations));
-      if (flashes != 2 || violations != 0)
-        fail($sformatf("2 Hz flicker gave %0d flashes and %0d violations, expected 2 and 0", flashes, violations));
+      if (flashes != (errors_clear_flash() ? 0 : 2) || violations != 0)
+        fail($sformatf("2 Hz flicker gave %0d flashes and %0d violations, expected %0d and 0", flashes, violations,
+                       errors_clear_flash() ? 0 : 2));
 
       // 4 Hz: the fourth flash within 60 frames is a violation
       stop_polling();
@@ -1790,11 +1839,13 @@
       start_polling();
       run_flicker(0, 56, 15, 1, 0, flashes, violations);
       note($sformatf("4 Hz: %0d flashes, %0d violations in 56 frames", flashes, violations));
-      if (flashes != 4 || violations == 0)
-        fail($sformatf("4 Hz flicker gave %0d flashes and %0d violations, expected 4 and some", flashes, violations));
+      if (errors_clear_flash() ? flashes != 0 || violations != 0 : flashes != 4 || violations == 0)
+        fail($sformatf("4 Hz flicker gave %0d flashes and %0d violations, expected %s", flashes, violations,
+                       errors_clear_flash() ? "0 and 0" : "4 and some"));
 
       // then 30 Hz for 8 frames: eight flashes in the last 60, and
       // FLASH_COUNT stays at 7
+      // (four flashes from release 2.1, after the error frames)
       for (int frame = 0; frame < 8; frame++) begin
         content = content_of(CONTENT_FLAT);
         content.current_level = (frame % 2 == 0) ? 800 : 100;
@@ -1805,7 +1856,7 @@
       drain();
       stop_polling();
       fields = unpack_record(record_log[record_log.size() - 1]);
-      if (fields.flash_count != 7 || !fields.violation)
+      if (fields.flash_count != (errors_clear_flash() ? 4 : 7) || !fields.violation)
         fail($sformatf("eight flashes in 60 frames gave FLASH_COUNT %0d, VIOLATION %0d", fields.flash_count,
                        fields.violation));
       finish_test();
@@ -1850,8 +1901,9 @@
       first = record_log.size();
       run_flicker(0, 61, 20, 2, 0, flashes, violations);
       note($sformatf("3 Hz, two-frame falls: %0d flashes, %0d violations in 61 frames", flashes, violations));
-      if (flashes != 3 || violations != 0)
-        fail($sformatf("3 Hz flicker gave %0d flashes and %0d violations, expected 3 and 0", flashes, violations));
+      if (flashes != (errors_clear_flash() ? 0 : 3) || violations != 0)
+        fail($sformatf("3 Hz flicker gave %0d flashes and %0d violations, expected %0d and 0", flashes, violations,
+                       errors_clear_flash() ? 0 : 3));
 
       // ABORT with nothing open, then frame 61 ended by ABORT and its rest:
       // neither adds a bit to the history, so the flash of frame 10 still
@@ -1867,9 +1919,9 @@
         fail($sformatf("%0d records up to frame 69, expected 70", record_log.size() - first));
       else begin
         fields = unpack_record(record_log[first + 69]);
-        if (fields.flash_count != 3)
-          fail($sformatf("frame 69 has FLASH_COUNT %0d, expected 3 (flashes of frames 10, 30 and 50)",
-                         fields.flash_count));
+        if (fields.flash_count != (errors_clear_flash() ? 0 : 3))
+          fail($sformatf("frame 69 has FLASH_COUNT %0d, expected %0d (flashes of frames 10, 30 and 50 up to release 2.0)",
+                         fields.flash_count, errors_clear_flash() ? 0 : 3));
       end
 
       // measurement off for FRAME_RATE frames while the stream runs: each
@@ -1902,9 +1954,9 @@
         fail($sformatf("%0d records after the unmeasured frames, expected 1", record_log.size() - frames));
       else begin
         fields = unpack_record(record_log[frames]);
-        if (!fields.flash || fields.flash_count != 1 || fields.violation)
-          fail($sformatf("fall after the unmeasured frames: FLASH %0d, FLASH_COUNT %0d, VIOLATION %0d, expected 1, 1, 0",
-                         fields.flash, fields.flash_count, fields.violation));
+        if (fields.flash != !errors_clear_flash() || fields.flash_count != int'(!errors_clear_flash()) || fields.violation)
+          fail($sformatf("fall after the unmeasured frames: FLASH %0d, FLASH_COUNT %0d, VIOLATION %0d, expected %0d, %0d, 0",
+                         fields.flash, fields.flash_count, fields.violation, !errors_clear_flash(), !errors_clear_flash()));
       end
       note("flash history checked across the unmeasured frames");
 
@@ -1913,6 +1965,8 @@
       // when none is stored. The one-line frames between end in error and
       // leave the stored sign alone, so that the rise after one of them
       // repeats the stored sign and is no change.
+      // From release 2.1 they clear it, and the fall of frame 7 only sets
+      // the open bit.
       core_reset_pulse(CORE_RESET_MIN_NS);
       wait_core_visible();
       flicker_set_up();
@@ -1931,7 +1985,7 @@
       else
         for (int i = 0; i < 8; i++) begin
           fields = unpack_record(record_log[first + i]);
-          if (fields.flash != (i == 1 || i == 7))
+          if (fields.flash != (i == 1 || (i == 7 && !errors_clear_flash())))
             fail($sformatf("both-sign and repeated frame %0d has FLASH %0d", i, fields.flash));
         end
       note("both-sign frames and a repeated rise after error frames checked");
@@ -3027,8 +3081,515 @@
       finish_test();
     endtask
 
+    // Release 2.1: flash rule after frames in error, INFO.REVISION
+
+    // INFO[15:8] for a release: 0 up to release 2.0
+    function logic [7:0] revision_field(int revision);
+      return (revision >= REVISION_2_1) ? 8'(revision) : 8'h00;
+    endfunction
+
+    function bit errors_clear_flash();
+      return model.revision >= REVISION_2_1;
+    endfunction
+
+    // Records since first, one letter each: E in error, F a completed
+    // flash, . neither. FLASH_COUNT and VIOLATION follow from the flashes
+    // before them, which must all lie within FRAME_RATE frames.
+    task expect_flash_flags(int first, int flashes_before, string expected, string what);
+      record_fields_t fields;
+      string seen;
+      int flashes;
+      seen = "";
+      flashes = flashes_before;
+      for (int i = first; i < record_log.size(); i++) begin
+        fields = unpack_record(record_log[i]);
+        seen = {seen, fields.error ? "E" : fields.flash ? "F" : "."};
+        if (fields.error && (fields.flash || fields.inc_area != 0 || fields.dec_area != 0 || fields.sign))
+          fail($sformatf("%s: record %0d in error with FLASH, areas or sign set: %s", what, i - first,
+                         format_record(record_log[i])));
+        flashes += int'(fields.flash);
+        if (fields.flash_count != ((flashes > 7) ? 7 : flashes) || fields.violation != (flashes > 3))
+          fail($sformatf("%s: record %0d has FLASH_COUNT %0d, VIOLATION %0d after %0d flashes", what, i - first,
+                         fields.flash_count, fields.violation, flashes));
+      end
+      note($sformatf("%s: records %s, expected %s", what, seen, expected));
+      if (seen != expected)
+        fail($sformatf("%s: records %s, expected %s at revision %h", what, seen, expected, model.revision));
+    endtask
+
+    // Every case of an error inside the flash rule, with geometry faults,
+    // frames cut by in_sof and ABORT. Up to release 2.0 an error changes
+    // nothing; from 2.1 it clears the stored sign and the open bit.
+    task test_flash_rule();
+      content_t content;
+      int first;
+      int split_beat;
+      start_up();
+      flicker_set_up();
+      first = record_log.size();
+
+      // an error as the first record after the reset
+      send_frame(flat_content(800, 800), one_line_shape());
+
+      // a rise, two errors in a row (cut by in_sof, then a geometry fault)
+      // and a fall: no flash completes across them from release 2.1
+      send_frame(flat_content(800, 100), plain_shape());
+      send_frame(flat_content(800, 800), fault_shape(FAULT_CUT, 0, 0));
+      send_frame(flat_content(800, 800), one_line_shape());
+      send_frame(flat_content(100, 800), plain_shape());
+
+      // ABORT while the open bit is set (release 2.1), then a rise and a
+      // fall that complete a flash
+      content = flat_content(800, 800);
+      split_beat = random_range(1, 15 * model.cell_w - 1);
+      send_frame(content, part_shape(one_line_shape(), PART_HEAD, 0, split_beat));
+      write_abort(1);
+      send_frame(content, part_shape(one_line_shape(), PART_TAIL, 0, split_beat));
+      send_frame(flat_content(800, 100), plain_shape());
+      send_frame(flat_content(100, 800), plain_shape());
+
+      // right after the flash, a frame whose areas are transitions of both
+      // signs ends with in_eof without in_eol; then fall, rise, fall
+      send_frame(both_content(random_range(0, 1)), fault_shape(FAULT_EOF_WITHOUT_EOL, 0, 0));
+      send_frame(flat_content(100, 800), plain_shape());
+      send_frame(flat_content(800, 100), plain_shape());
+      send_frame(flat_content(100, 800), plain_shape());
+
+      // a frame that is not measured keeps the open bit
+      wait_stream_empty();
+      set_enable(0);
+      send_frame(flat_content(800, 800), one_line_shape());
+      wait_stream_empty();
+      set_enable(1);
+      send_frame(flat_content(800, 100), plain_shape());
+      drain();
+      expect_flash_flags(first, 0, errors_clear_flash() ? "E.EE.E.FE.F.F" : "E.EEFE.FE..F.", "errors in the flash rule");
+      expect_frames(13);
+      finish_test();
+    endtask
+
+    // Reads INFO in the first cycles after a reset and checks it against
+    // the model
+    task check_info(apb_result_t result, string what);
+      logic [31:0] expected;
+      void'(model.register_read(ADDR_INFO, 0, expected));
+      if (!result.done || result.error || result.data != expected)
+        fail($sformatf("%s: INFO pready %0d pslverr %0d data %h, expected %h", what, result.done, result.error,
+                       result.data, expected));
+    endtask
+
+    // INFO read and written, and read in the first cycle after each reset
+    task test_info();
+      apb_result_t result;
+      logic [31:0] data;
+      logic [31:0] words[5];
+      int attempts;
+      start_up();
+      apb_read(ADDR_INFO, data);
+      if (data[15:8] != revision_field(model.revision) || data[6:0] != 7'(model.segments) || data[31:16] != '0 || data[7])
+        fail($sformatf("INFO read %h, expected REVISION %h and SEGMENTS %0d", data, revision_field(model.revision),
+                       model.segments));
+
+      // read-only: every write ends with PSLVERR and changes nothing
+      words = '{$urandom, 32'h0000_0000, 32'hFFFF_FFFF, data, data ^ 32'h0000_2100};
+      foreach (words[i]) begin
+        apb_write(ADDR_INFO, words[i]);
+        apb_check(ADDR_INFO);
+      end
+      check_registers();
+      configure(16, 1, 20, 4096, 100, 60);
+      set_enable(1);
+      apb_write(ADDR_INFO, $urandom);
+      check_registers();
+      set_enable(0);
+
+      // first cycle after presetn rises: setup there, access there, or
+      // setup in the last cycle of the reset
+      for (int variant = 0; variant < 6; variant++) begin
+        settle_for_reset();
+        ports.presetn = 0;
+        apb_abort_count++;
+        apb_drive_idle();
+        #(APB_RESET_MIN_NS + real'(random_range(0, 40000)) / 1000.0);
+        @(negedge ports.pclk);
+        if (variant % 3 == 2) begin
+          ports.psel = 1;
+          ports.penable = 0;
+          ports.pwrite = 0;
+          ports.paddr = ADDR_INFO;
+        end
+        #(PCLK_PERIOD_NS / 2.0 + real'(random_range(500, 9500)) / 1000.0);
+        ports.presetn = 1;
+        @(negedge ports.pclk);
+        apb_transfer(0, ADDR_INFO, '0, result, variant % 3 != 0, 1);
+        check_info(result, $sformatf("first access after presetn (variant %0d)", variant));
+      end
+
+      // first cycle after rst_n rises: PSLVERR with 0 until the pclk side
+      // sees the core, then INFO
+      for (int round = 0; round < 4; round++) begin
+        settle_for_reset();
+        core_hold = 1;
+        core_reset_assert();
+        #(CORE_RESET_MIN_NS + real'(random_range(0, 50000)) / 1000.0);
+        @(negedge ports.pclk);
+        #(PCLK_PERIOD_NS / 2.0 + real'(random_range(500, 9500)) / 1000.0);
+        ports.rst_n = 1;
+        core_release_time = $realtime;
+        @(negedge ports.pclk);
+        attempts = 0;
+        forever begin
+          apb_transfer(0, ADDR_INFO, '0, result, 0, attempts == 0);
+          if (!result.error)
+            break;
+          if (result.data != '0)
+            fail("INFO read with PSLVERR after rst_n returned data");
+          attempts++;
+          if ($realtime - core_release_time > 3.0 * period_ns + 6.0 * PCLK_PERIOD_NS)
+            fail($sformatf("access %0.1f ns after rst_n rose still got PSLVERR", $realtime - core_release_time));
+          if (attempts > 10)
+            break;
+        end
+        check_info(result, $sformatf("first INFO read served after rst_n (round %0d)", round));
+        note($sformatf("PSLVERR on %0d INFO reads after rst_n rose", attempts));
+        core_hold = 0;
+      end
+      check_registers();
+      finish_test();
+    endtask
+
+    // Open case V1.1-R1. Frame A is cut by in_sof at edge t, which starts
+    // frame B, and an ABORT applied at t+8 ends B. Counted as the record
+    // latency, A's record comes 15 cycles after t and B's
+    // ABORT_RECORD_LATENCY cycles after the edge at which the write is
+    // applied, each alone in its cycle. Without A, B's record alone comes
+    // with the same latency.
+    localparam int ABORT_RECORD_LATENCY = 8;
+
+    task abort_after_cut(int round, bit with_cut);
+      apb_result_t result;
+      record_expect_t record;
+      logic [31:0] word;
+      real edge_p;
+      real x;
+      real margin;
+      longint edges;
+      longint applied;
+      longint cut;
+      longint seen[$];
+      longint expected[$];
+      int k;
+
+      wait_stream_empty();
+      while (core_cycle < last_beat_take + RECORD_LATENCY_LIMIT + 2)
+        @(posedge ports.clk);
+      repeat (APB_IDLE_CYCLES)
+        @(posedge ports.pclk);
+      @(negedge ports.pclk);
+      k = 8 + round;
+      forever begin
+        edge_p = $realtime + PCLK_PERIOD_NS / 2.0 + PCLK_PERIOD_NS * real'(k);
+        x = (edge_p - clock_start_ns) / period_ns + 0.5;
+        margin = period_ns * ((x - $floor(x) < $ceil(x) - x) ? x - $floor(x) : $ceil(x) - x);
+        if (margin >= 1.0)
+          break;
+        k++;
+      end
+      edges = longint'($ceil(x)) - 1;
+      applied = edges + 4;
+      cut = applied - 8;
+      if (cut - 4 <= core_cycle + 1)
+        fatal("bench: cut frame too late");
+      word = $urandom & 32'hFFFF_FFF8;
+      word[1] = 1;
+      word[0] = 1;
+
+      fork
+        begin
+          // A: three beats of its first line; B starts at the cut, then
+          // the stream stops
+          while (core_cycle < cut - 4)
+            @(posedge ports.clk);
+          push_beat(with_cut, 1, 0, 1, 0, random_bus());
+          push_beat(with_cut, 0, 0, 0, 0, random_bus());
+          push_beat(with_cut, 0, 0, 0, 0, random_bus());
+          push_beat(1, 1, 0, 1, 0, random_bus());
+          while (core_cycle < cut)
+            @(posedge ports.clk);
+          if (last_beat_take != cut || !model.frame_open || !model.frame_measured)
+            fatal("bench: frame B not open at the cut");
+          void'(model.abort_frame(record.data));
+          record.take = applied + ABORT_RECORD_LATENCY - record_latency;
+          record.sof_take = cut;
+          record.abort = 0;
+          record_queue.push_back(record);
+        end
+        begin
+          repeat (k)
+            @(negedge ports.pclk);
+          apb_transfer(1, ADDR_CTRL, word, result, 0, 1);
+        end
+      join
+      void'(model.register_write(ADDR_CTRL, word, 0));
+      drain();
+
+      if (apb_request_core != edges)
+        fail($sformatf("bench: psel first sampled after clk edge %0d, aimed after %0d", apb_request_core, edges));
+      if (!result.done || result.error)
+        fail($sformatf("ABORT write: pready %0d, pslverr %0d", result.done, result.error));
+      for (longint c = cut; c <= applied + RECORD_LATENCY_LIMIT; c++)
+        if (record_sent_log[c % ACTIVE_LOG_SIZE])
+          seen.push_back(c);
+      expected = '{applied + ABORT_RECORD_LATENCY - 1};
+      if (with_cut)
+        expected.push_front(cut + record_latency - 1);
+      note($sformatf("cut at edge %0d, ABORT applied at edge %0d: records in the cycles after edges %p, expected %p",
+                     cut, applied, seen, expected));
+      if (seen != expected)
+        fail($sformatf("records after the edges %p, expected %p (cut at edge %0d, ABORT applied at edge %0d)", seen,
+                       expected, cut, applied));
+    endtask
+
+    task test_abort_cut();
+      start_up();
+      flicker_set_up();
+      send_frame(flat_content(800, 800), one_line_shape());
+      drain();
+      if (record_latency != 15)
+        fail($sformatf("record latency %0d, expected 15", record_latency));
+      for (int round = 0; round < 6; round++)
+        abort_after_cut(round, round < 4);
+      send_frame(flat_content(800, 100), one_line_shape());
+      drain();
+      expect_frames(12);
+      finish_test();
+    endtask
+
+    // A table entry rewritten while beats stream in every cycle, with codes
+    // around that entry's segment. The write is applied at edge e (the
+    // fourth clk edge after P): beats taken up to e use the old entry, the
+    // beat taken at e+1 picks its segment with the old breakpoints and reads
+    // the new entry, later beats use the new one.
+    task table_race_write(int index, bit move_break);
+      apb_result_t result;
+      logic [31:0] word;
+      logic [159:0] data;
+      real edge_p;
+      real x;
+      real margin;
+      longint edges;
+      int k;
+      int low;
+      int high;
+      int break_point;
+
+      break_point = model.table_break[index];
+      if (move_break)
+        break_point = break_point + random_range(-4, 4);
+      low = (break_point < model.table_break[index]) ? break_point : model.table_break[index];
+      low = (low > 4) ? low - 4 : 0;
+      high = (index + 1 < model.segments) ? model.table_break[index + 1] : 1024;
+      word = $urandom & 32'hFFFF_FC00;
+      word[9:0] = 10'(break_point);
+      apb_write(ADDR_TAB_BREAK, word);
+
+      wait_stream_empty();
+      while (core_cycle < last_beat_take + 16)
+        @(posedge ports.clk);
+      repeat (APB_IDLE_CYCLES)
+        @(posedge ports.pclk);
+      @(negedge ports.pclk);
+      k = 8;
+      forever begin
+        edge_p = $realtime + PCLK_PERIOD_NS / 2.0 + PCLK_PERIOD_NS * real'(k);
+        x = (edge_p - clock_start_ns) / period_ns + 0.5;
+        margin = period_ns * ((x - $floor(x) < $ceil(x) - x) ? x - $floor(x) : $ceil(x) - x);
+        if (margin >= 1.0)
+          break;
+        k++;
+      end
+      edges = longint'($ceil(x)) - 1;
+      word = $urandom & 32'hF000_F000;
+      word[11:0] = 12'(model.table_base[index] ^ random_range(1, 4095));
+      word[27:16] = 12'(random_range(0, 4095));
+      table_write_address = ADDR_TAB + 12'(4 * index);
+      table_write_data = word;
+      table_write_edge = edges + 4;
+      if (table_write_edge - 10 <= core_cycle + 1)
+        fatal("bench: table race too late");
+
+      fork
+        begin
+          while (core_cycle < table_write_edge - 11)
+            @(posedge ports.clk);
+          for (int beat = 0; beat < 24; beat++) begin
+            for (int pixel = 0; pixel < 8; pixel++) begin
+              data[20*pixel +: 10] = 10'(random_range(low, high - 1));
+              data[20*pixel+10 +: 10] = 10'(random_range(0, 1023));
+            end
+            push_beat(1, 0, 0, 0, 0, data);
+          end
+        end
+        begin
+          repeat (k)
+            @(negedge ports.pclk);
+          apb_transfer(1, table_write_address, word, result, 0, 1);
+        end
+      join
+      if (apb_request_core != edges)
+        fail($sformatf("bench: psel first sampled after clk edge %0d, aimed after %0d", apb_request_core, edges));
+      if (!result.done || result.error)
+        fail($sformatf("table write of entry %0d: pready %0d, pslverr %0d", index, result.done, result.error));
+      if (table_write_edge >= 0)
+        fail("bench: no beat after the aimed table write");
+      drain();
+      note($sformatf("entry %0d written at edge %0d with beats from edge %0d on, breakpoint %0d", index, edges + 4,
+                     edges - 6, break_point));
+    endtask
+
+    task test_table_race();
+      start_up();
+      configure(16, 1, 0, 4096, 1, 60);
+      load_table(TABLE_CURVE);
+      for (int round = 0; round < 8; round++)
+        table_race_write((round < 3) ? 28 : random_range(1, model.segments - 2), round % 2);
+      table_probe();
+      finish_test();
+    endtask
+
+    // Frames that end inside the last cell row: at CELL_H 2 one line
+    // short, at CELL_H 3 two lines and one line short. Each ends in error.
+    task test_short_row();
+      int first;
+      record_fields_t fields;
+      start_up();
+      configure(16, 2, random_range(0, 64), 4096, random_range(1, 5000), 60);
+      load_table(TABLE_CURVE);
+      set_enable(1);
+      first = record_log.size();
+      send_frame(random_content(), fault_shape(FAULT_MISSING_LINES, 0, 1));
+      wait_stream_empty();
+      set_enable(0);
+      drain();
+      wait_inactive();
+      configure(16, 3, random_range(0, 64), 4096, random_range(1, 5000), 60);
+      set_enable(1);
+      send_frame(random_content(), fault_shape(FAULT_MISSING_LINES, 0, 2));
+      send_frame(random_content(), fault_shape(FAULT_MISSING_LINES, 0, 1));
+      drain();
+      expect_frames(3);
+      for (int i = first; i < record_log.size(); i++) begin
+        fields = unpack_record(record_log[i]);
+        if (!fields.error)
+          fail($sformatf("frame %0d ended inside the last cell row without error: %s", i - first,
+                         format_record(record_log[i])));
+      end
+      finish_test();
+    endtask
+
+    // The core reset is low from time 0 and never falls, while both clocks
+    // run; after release every port and register must hold its reset value.
+    // The outputs are judged from the first clk edge on, because without a
+    // reset edge the RTL registers keep their start value until that edge.
+    task test_reset_from_start();
+      record_fields_t fields;
+      int first;
+      @(posedge ports.clk);
+      checks_armed = 1;
+      apb_checks_armed = 1;
+      repeat (24)
+        @(posedge ports.clk);
+      if (ports.rst_n_falls != 0 || ports.rst_n !== 1'b0)
+        fail($sformatf("rst_n fell %0d times and is %b, expected low from time 0 without an edge", ports.rst_n_falls,
+                       ports.rst_n));
+      start_up();
+      check_registers();
+      apb_check(ADDR_TAB);
+      apb_check(ADDR_TAB + 12'(4 * (model.segments - 1)));
+      table_probe();
+      flicker_set_up();
+      first = record_log.size();
+      send_frame(flat_content(800, 100), plain_shape());
+      send_frame(flat_content(100, 800), plain_shape());
+      send_frame(flat_content(800, 800), one_line_shape());
+      drain();
+      expect_flash_flags(first, 0, ".FE", "first frames after the reset from time 0");
+      if (record_log.size() == first + 3) begin
+        fields = unpack_record(record_log[first]);
+        if (fields.frame != 0)
+          fail($sformatf("first record after the reset from time 0 has FRAME %0d", fields.frame));
+      end
+      if (ports.rst_n_falls != 0)
+        fail("rst_n fell during the run");
+      finish_test();
+    endtask
+
+    // Full measured frames at FRAME_RATE 8 that rise and fall in turn, so
+    // that every second change of sign completes a flash and the flashes
+    // leave the window again. Then a rise repeated, and a frame in error
+    // before a fall and a rise.
+    task test_flicker_valid();
+      record_fields_t fields;
+      string signs;
+      string expected;
+      string counts;
+      string seen;
+      int area_min;
+      int first;
+      int count;
+      int area;
+      start_up();
+      area_min = 20000;
+      configure(16, 1, 200, 4096, area_min, 8);
+      load_table(TABLE_LINEAR);
+      set_enable(1);
+      first = record_log.size();
+
+      // I rise, D fall, E one-line frame in error
+      signs = "IDIDIDIDIIEDI";
+      for (int frame = 0; frame < signs.len(); frame++)
+        case (signs[frame])
+          "I": send_frame(flat_content(800, 100), plain_shape());
+          "D": send_frame(flat_content(100, 800), plain_shape());
+          default: send_frame(flat_content(800, 800), one_line_shape());
+        endcase
+      drain();
+      expect_frames(signs.len());
+
+      // Up to release 2.0 the open bit survives the error, so the fall
+      // after it completes the flash instead of the rise.
+      expected = errors_clear_flash() ? ".F.F.F.F..E.F" : ".F.F.F.F..EF.";
+      counts = errors_clear_flash() ? "0112233443323" : "0112233443333";
+      seen = "";
+      for (int i = 0; i < signs.len() && first + i < record_log.size(); i++) begin
+        fields = unpack_record(record_log[first + i]);
+        seen = {seen, fields.error ? "E" : fields.flash ? "F" : "."};
+        count = counts.substr(i, i).atoi();
+        if (fields.flash_count != count || fields.violation != (count > 3))
+          fail($sformatf("flicker of valid frames: record %0d has FLASH_COUNT %0d, VIOLATION %0d, expected %0d, %0d", i,
+                         fields.flash_count, fields.violation, count, count > 3));
+        area = fields.sign ? fields.dec_area : fields.inc_area;
+        if (signs[i] != "E" && (fields.sign != (signs[i] == "D") || area < area_min))
+          fail($sformatf("flicker of valid frames: record %0d is no full %s transition: %s", i,
+                         (signs[i] == "D") ? "fall" : "rise", format_record(record_log[first + i])));
+      end
+      note($sformatf("flicker of valid frames: records %s, expected %s", seen, expected));
+      if (seen != expected)
+        fail($sformatf("flicker of valid frames: records %s, expected %s at revision %h", seen, expected,
+                       model.revision));
+      finish_test();
+    endtask
+
+    // Tests that +also can append to a run. reset_from_start needs rst_n
+    // low from time 0, so it only runs alone.
+    function bit appendable(string name);
+      return name inside {"flash_rule", "info", "abort_cut", "table_race", "short_row", "flicker_valid"};
+    endfunction
+
     // Settings from the plusargs, read before the clocks start
     function void read_settings();
+      string also_names;
+      int name_start;
       if (!$value$plusargs("test=%s", test_name))
         test_name = "workload";
       if (!$value$plusargs("seed=%d", seed))
@@ -3053,6 +3614,20 @@
       pclk_phase_ns = real'($urandom_range(0, 19999)) / 1000.0;
       note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns,
                      pclk_phase_ns));
+
+      // +also=NAME[,NAME...]
+      if ($value$plusargs("also=%s", also_names)) begin
+        name_start = 0;
+        for (int i = 0; i <= also_names.len(); i++)
+          if (i == also_names.len() || also_names[i] == ",") begin
+            appended_tests.push_back(also_names.substr(name_start, i - 1));
+            name_start = i + 1;
+          end
+        foreach (appended_tests[i])
+          if (!appendable(appended_tests[i]))
+            fatal($sformatf("test %s cannot be appended with +also", appended_tests[i]));
+        note($sformatf("appended tests %p", appended_tests));
+      end
     endfunction
 
     // Test selection and watchdog
@@ -3061,6 +3636,7 @@
       limit_us = (test_name == "flicker" || test_name == "flash" || test_name == "violations") ? 20000.0 : 6000.0;
       if (test_name == "power")
         limit_us = power_start_ns / 1000.0 + 1000.0 + 0.0015 * period_ns * real'(power_frames * 900 * cell_w_setting * power_cell_h);
+      limit_us += 6000.0 * real'(appended_tests.size());
 
       fork
         begin
@@ -3082,6 +3658,53 @@
         "registers": test_registers();
         "violations": test_violations();
         "power": test_power();
+        "flash_rule": test_flash_rule();
+        "info": test_info();
+        "abort_cut": test_abort_cut();
+        "table_race": test_table_race();
+        "short_row": test_short_row();
+        "reset_from_start": test_reset_from_start();
+        "flicker_valid": test_flicker_valid();
+        default: fatal($sformatf("unknown test %s", test_name));
+      endcase
+    endtask
+
+    // Each appended test runs on a new bench object, so that it starts from
+    // the bench state of a run of its own. The clocks, the cycle count, the
+    // random number generator and the error count carry over.
+    function fal_bench next_part();
+      fal_bench part;
+      part = new(ports);
+      part.test_name = appended_tests[0];
+      part.appended_tests = appended_tests;
+      void'(part.appended_tests.pop_front());
+      part.seed = seed;
+      part.cell_w_setting = cell_w_setting;
+      part.period_ns = period_ns;
+      part.pclk_phase_ns = pclk_phase_ns;
+      part.clock_start_ns = clock_start_ns;
+      part.core_cycle = core_cycle;
+      part.error_count = error_count;
+      part.errors_before_part = error_count;
+      return part;
+    endfunction
+
+    // Both resets fall together, as at the start of a run, and the test's
+    // own start-up releases them
+    task run_appended();
+      note($sformatf("appended test %s", test_name));
+      settle_for_reset();
+      ports.rst_n = 0;
+      ports.presetn = 0;
+      apb_drive_idle();
+
+      case (test_name)
+        "flash_rule": test_flash_rule();
+        "info": test_info();
+        "abort_cut": test_abort_cut();
+        "table_race": test_table_race();
+        "short_row": test_short_row();
+        "flicker_valid": test_flicker_valid();
         default: fatal($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -3212,7 +3835,7 @@
   // that is closed from a random start.
   initial begin
     ports.clk = 0;
-    ports.rst_n = 1;
+    ports.rst_n = !$test$plusargs("test=reset_from_start");
     ports.in_valid = 0;
     ports.in_sof = 0;
     ports.in_eof = 0;
@@ -3234,6 +3857,12 @@
     bench.clock_start_ns = $realtime;
     clocks_on = 1;
     bench.run();
+
+    // tests appended with +also
+    while (bench.appended_tests.size() != 0) begin
+      bench = bench.next_part();
+      bench.run_appended();
+    end
   end
 
 endmodule
