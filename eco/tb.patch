diff -ru a/tb/fal_tb.sv b/tb/fal_tb.sv
--- a/tb/fal_tb.sv
+++ b/tb/fal_tb.sv
@@ -52,6 +52,12 @@
   localparam int ACTIVE_LOG_SIZE = 4096;
   localparam int ABORT_QUIET_CYCLES = 20;
 
+  // Release 1.1: violation status
+  localparam logic [11:0] ADDR_VIOL_COUNT = 12'h020;
+  localparam int VIOL_COUNT_MAX = 255;
+  localparam int CTRL_CLEAR = 2;
+  localparam int APB_IDLE_CYCLES = 6;
+
   localparam int ACTIVE_LOW = 0;
   localparam int ACTIVE_HIGH = 1;
   localparam int ACTIVE_UNKNOWN = 2;
@@ -211,10 +217,23 @@
     bit checks_armed = 0;
     bit apb_checks_armed = 0;
 
+    // STATUS.VIOLATED and VIOL_COUNT as the records at the ports give them:
+    // the value held in each core cycle, and whether a record with
+    // VIOLATION set was sent in it. A clear aimed at a known cycle is
+    // applied there; viol_known falls when a clear's cycle is not known
+    // and a violating record crossed it.
+    bit violated = 0;
+    int viol_count = 0;
+    bit viol_known = 1;
+    longint viol_clear_cycle = -1;
+    logic [8:0] viol_log[ACTIVE_LOG_SIZE];
+    bit viol_sent_log[ACTIVE_LOG_SIZE];
+
     function void check_core();
       longint c;
       c = core_cycle;
       active_log[c % ACTIVE_LOG_SIZE] = active_now(c);
+      track_violation(c);
       if (!checks_armed)
         return;
       if (!ports.rst_n) begin
@@ -228,6 +247,72 @@
       check_record(c);
     endfunction
 
+    // A violating record counts from the next cycle on, after a clear in
+    // the same cycle; a core reset clears both
+    function void track_violation(longint c);
+      bit counted;
+      counted = ports.rst_n === 1'b1 && ports.rec_valid === 1'b1 && ports.rec_data[58] === 1'b1;
+      if (ports.rst_n !== 1'b1) begin
+        violated = 0;
+        viol_count = 0;
+        viol_known = 1;
+      end
+      viol_log[c % ACTIVE_LOG_SIZE] = {violated, 8'(viol_count)};
+      viol_sent_log[c % ACTIVE_LOG_SIZE] = counted;
+      if (c == viol_clear_cycle) begin
+        violated = counted;
+        viol_count = int'(counted);
+      end else if (counted) begin
+        violated = 1;
+        if (viol_count < VIOL_COUNT_MAX)
+          viol_count++;
+      end
+    endfunction
+
+    // A read is served in some cycle from first to last and returns the
+    // value held in that cycle
+    function void check_violation_read(logic [11:0] address, logic [31:0] data, longint first, longint last);
+      bit seen;
+      logic [8:0] held;
+      if (!viol_known)
+        return;
+      if (last >= core_cycle)
+        last = core_cycle - 1;
+      if (first > last)
+        first = last;
+      if (last - first >= ACTIVE_LOG_SIZE)
+        return;
+      seen = 0;
+      for (longint c = first; c <= last; c++) begin
+        held = viol_log[c % ACTIVE_LOG_SIZE];
+        if ((address == ADDR_STATUS) ? data[1] == held[8] : data[7:0] == held[7:0])
+          seen = 1;
+      end
+      held = viol_log[last % ACTIVE_LOG_SIZE];
+      if (!seen)
+        fail($sformatf("read of %h returned %h, but VIOLATED/VIOL_COUNT held %0d/%0d (at cycle %0d) from cycle %0d on",
+                       address, data, held[8], held[7:0], last, first));
+    endfunction
+
+    // A CTRL write with CLEAR that is not aimed at a known cycle, applied
+    // from first on: the status is known afterwards when no violating record
+    // crossed the write, or when each came after the clear (the record of
+    // an ABORT comes 7 cycles after the write is applied)
+    function void clear_violation_status(longint first, bit records_after);
+      int sent;
+      sent = 0;
+      for (longint c = first; c < core_cycle; c++)
+        sent += int'(viol_sent_log[c % ACTIVE_LOG_SIZE]);
+      if (sent != 0 && !records_after) begin
+        viol_known = 0;
+        note("violation status not judged: a violating record crossed a CLEAR");
+        return;
+      end
+      violated = sent != 0;
+      viol_count = (sent > VIOL_COUNT_MAX) ? VIOL_COUNT_MAX : sent;
+      viol_known = 1;
+    endfunction
+
     function void check_luma(longint c);
       beat_expect_t expected;
       bit due;
@@ -815,6 +900,8 @@
     bit apb_seen_error = 0;
     logic [31:0] apb_seen_data = '0;
     bit apb_previous_ready = 0;
+    bit apb_psel_sampled = 0;
+    longint apb_request_core = -1;
     int apb_abort_count = 0;
     real apb_free_time = -1.0;
 
@@ -822,6 +909,10 @@
       apb_seen_ready = ports.pready;
       apb_seen_error = ports.pslverr;
       apb_seen_data = ports.prdata;
+      // clk edges before the pclk edge at which psel is first sampled
+      if (ports.presetn && ports.psel && !apb_psel_sampled)
+        apb_request_core = core_cycle;
+      apb_psel_sampled = ports.presetn && ports.psel;
       if (!apb_checks_armed)
         return;
       if (!ports.presetn) begin
@@ -912,7 +1003,7 @@
     endfunction
 
     function bit is_config(logic [11:0] address);
-      return address != ADDR_CTRL && address != ADDR_STATUS && address != ADDR_INFO;
+      return address != ADDR_CTRL && address != ADDR_STATUS && address != ADDR_INFO && address != ADDR_VIOL_COUNT;
     endfunction
 
     // Checked write: the response must match the model, which then takes it.
@@ -990,6 +1081,8 @@
                        expected_error));
       if (!expected_error && address >= ADDR_TAB && last_beat_take + 12 >= result.start_core)
         fail("bench: table written while beats are in flight");
+      if (address == ADDR_CTRL && data[CTRL_CLEAR] && !result.error)
+        clear_violation_status(result.start_core + 3, aborting);
     endtask
 
     // Checked read: the response must match the model
@@ -1021,6 +1114,17 @@
 
       active = active_over(result.start_core, result.end_core);
       expected_error = model.register_read(address, active == ACTIVE_HIGH, expected);
+      // STATUS.VIOLATED and VIOL_COUNT (release 1.1) come from the records
+      // at the ports, the rest of the word from the model
+      if (address == ADDR_VIOL_COUNT)
+        expected_error = 0;
+      if (!result.error && (address == ADDR_STATUS || address == ADDR_VIOL_COUNT)) begin
+        check_violation_read(address, result.data, result.start_core + 3, result.end_core);
+        if (address == ADDR_STATUS)
+          result.data[1] = 1'b0;
+        else
+          result.data[7:0] = '0;
+      end
       if (result.error != expected_error)
         fail($sformatf("read of %h: pslverr %0d, expected %0d", address, result.error, expected_error));
       else if (address == ADDR_STATUS && active == ACTIVE_UNKNOWN)
@@ -1043,6 +1147,7 @@
       apb_check(ADDR_RATE);
       apb_check(ADDR_TAB_BREAK);
       apb_check(ADDR_INFO);
+      apb_check(ADDR_VIOL_COUNT);
     endtask
 
     // Register words and set-up
@@ -1128,10 +1233,10 @@
       endcase
     endtask
 
-    // ABORT clear, junk in the unused bits
+    // ABORT and CLEAR clear, junk in the unused bits
     task set_enable(bit value);
       logic [31:0] word;
-      word = $urandom & 32'hFFFF_FFFC;
+      word = $urandom & 32'hFFFF_FFF8;
       word[0] = value;
       apb_write(ADDR_CTRL, word);
     endtask
@@ -1142,7 +1247,7 @@
       wait_stream_empty();
       while (core_cycle < last_beat_take + ABORT_QUIET_CYCLES)
         @(posedge ports.clk);
-      word = $urandom & 32'hFFFF_FFFC;
+      word = $urandom & 32'hFFFF_FFF8;
       word[1] = 1;
       word[0] = enable;
       apb_write(ADDR_CTRL, word);
@@ -1163,7 +1268,7 @@
       polls = 0;
       forever begin
         apb_transfer(0, ADDR_STATUS, '0, result);
-        if (!result.error && result.data == 32'h0)
+        if (!result.error && result.data[31:2] == '0 && !result.data[0])
           break;
         polls++;
         if (polls > 200)
@@ -2486,6 +2591,442 @@
       finish_test();
     endtask
 
+    // Release 1.1: STATUS.VIOLATED and VIOL_COUNT
+    //
+    // FRAME_RATE 120 and full frames that change sign keep more than three
+    // flashes in the history. Between them, two-beat frames in error each
+    // send a record whose VIOLATION comes from the history, 15 cycles after
+    // their last beat, so that violating records cost a few cycles each.
+
+    // Frames in error that would still be sent with VIOLATION set: the k-th
+    // sees the newest FRAME_RATE - k bits of the history and its own 0
+    function int violations_ahead();
+      int ones;
+      ones = 0;
+      for (int i = 0; i < model.frame_rate - 1; i++)
+        ones += int'(model.history[i]);
+      for (int k = 1; k < model.frame_rate; k++) begin
+        if (ones <= 3)
+          return k - 1;
+        ones -= int'(model.history[model.frame_rate - 1 - k]);
+      end
+      return model.frame_rate - 1;
+    endfunction
+
+    // Full frames of the sign opposite to the stored one until one
+    // completes a flash
+    int full_frames = 0;
+
+    task send_flash();
+      bit was_open;
+      do begin
+        wait_stream_empty();
+        was_open = model.open_bit;
+        full_frames++;
+        if (model.stored_sign == SIGN_INCREASE)
+          send_frame(flat_content(100, 800), plain_shape());
+        else
+          send_frame(flat_content(800, 100), plain_shape());
+      end while (!was_open);
+      wait_stream_empty();
+    endtask
+
+    task ensure_violations(int count);
+      wait_stream_empty();
+      while (violations_ahead() < count)
+        send_flash();
+    endtask
+
+    // Frames of two beats, in error
+    task send_short_frames(int count);
+      for (int i = 0; i < count; i++) begin
+        push_beat(1, 1, 0, 1, 0, random_bus());
+        push_beat(1, 0, 1, 0, 1, random_bus());
+        push_idle(random_range(0, 3));
+      end
+    endtask
+
+    function int violations_logged(int first);
+      int count;
+      count = 0;
+      for (int i = first; i < record_log.size(); i++)
+        count += int'(record_log[i][58]);
+      return count;
+    endfunction
+
+    // Waits until every record is out and the last frame start is far
+    // enough back for an ENABLE write
+    task settle();
+      drain();
+      while (core_cycle < last_sof_take + 30)
+        @(posedge ports.clk);
+    endtask
+
+    // Reads VIOL_COUNT and STATUS with nothing in flight
+    task expect_status(int count, bit expected_violated, string what);
+      logic [31:0] data;
+      if (count > VIOL_COUNT_MAX)
+        count = VIOL_COUNT_MAX;
+      apb_read(ADDR_VIOL_COUNT, data);
+      if (data != 32'(count))
+        fail($sformatf("%s: VIOL_COUNT read %0d, expected %0d", what, data, count));
+      apb_read(ADDR_STATUS, data);
+      if (data[31:2] != '0 || data[1] != expected_violated)
+        fail($sformatf("%s: STATUS read %h, expected VIOLATED %0d", what, data, expected_violated));
+    endtask
+
+    task write_clear(bit enable);
+      logic [31:0] word;
+      word = $urandom & 32'hFFFF_FFF8;
+      word[CTRL_CLEAR] = 1;
+      word[0] = enable;
+      apb_write(ADDR_CTRL, word);
+    endtask
+
+    // A transfer aimed at a two-beat frame's record (interface, Violation
+    // status, counted at the ports). Its psel is first sampled at pclk edge
+    // P, at least 1 ns from any clk edge; the core serves it, or applies the
+    // write, in the cycle that ends at the fourth clk edge after P, and the
+    // record is on rec_valid offset cycles after that cycle. The bench
+    // checks that both came where it meant them.
+    task aimed_transfer(bit write, logic [11:0] address, logic [31:0] data, int offset, output apb_result_t result,
+                        output longint serve);
+      real edge_p;
+      real x;
+      real margin;
+      longint edges;
+      longint record_cycle;
+      longint eof_take;
+      int k;
+      if (record_latency == 0)
+        fatal("bench: record latency not known before an aimed transfer");
+      wait_stream_empty();
+      if (violations_ahead() < 1)
+        fatal("bench: the aimed frame would send no violating record");
+      while (core_cycle < last_beat_take + RECORD_LATENCY_LIMIT + 2)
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
+      serve = edges + 3;
+      record_cycle = serve + offset;
+      eof_take = record_cycle - record_latency + 1;
+      if (eof_take - 2 <= core_cycle + 1)
+        fatal("bench: aimed frame too late");
+      if (write && address == ADDR_CTRL && data[CTRL_CLEAR])
+        viol_clear_cycle = serve;
+      fork
+        begin
+          while (core_cycle < eof_take - 2)
+            @(posedge ports.clk);
+          push_beat(1, 1, 0, 1, 0, random_bus());
+          push_beat(1, 0, 1, 0, 1, random_bus());
+        end
+        begin
+          repeat (k)
+            @(negedge ports.pclk);
+          apb_transfer(write, address, data, result, 0, 1);
+        end
+      join
+      viol_clear_cycle = -1;
+      if (apb_request_core != edges)
+        fail($sformatf("bench: psel first sampled after clk edge %0d, aimed after %0d", apb_request_core, edges));
+      if (!viol_sent_log[record_cycle % ACTIVE_LOG_SIZE] || viol_sent_log[(record_cycle - 1) % ACTIVE_LOG_SIZE]
+          || viol_sent_log[(record_cycle + 1) % ACTIVE_LOG_SIZE])
+        fail($sformatf("bench: the violating record was meant for cycle %0d alone (%0d cycles after the serving one)",
+                       record_cycle, offset));
+      if (!result.done || result.error)
+        fail($sformatf("aimed %s of %h: pready %0d, pslverr %0d", write ? "write" : "read", address, result.done,
+                       result.error));
+      note($sformatf("%0s of %h served in cycle %0d, violating record in cycle %0d", write ? "write" : "read", address,
+                     serve, record_cycle));
+    endtask
+
+    task test_violations();
+      apb_result_t result;
+      logic [31:0] data;
+      logic [31:0] word;
+      longint serve;
+      int mark;
+      int count;
+      int count_before;
+      int attempts;
+      start_up();
+      configure(16, 1, 200, 4096, 20000, 120);
+      load_table(TABLE_LINEAR);
+      set_enable(1);
+      mark = record_log.size();
+      expect_status(0, 0, "after reset");
+
+      // records without VIOLATION, frames in error and the first three
+      // flashes, do not count; the fourth flash does, and each frame in
+      // error after it
+      send_short_frames(4);
+      for (int i = 0; i < 3; i++)
+        send_flash();
+      settle();
+      if (violations_logged(mark) != 0 || record_log.size() - mark != 10)
+        fail("bench: expected 10 records without VIOLATION");
+      expect_status(0, 0, "records without VIOLATION");
+      send_flash();
+      settle();
+      expect_status(violations_logged(mark), 1, "the fourth flash");
+      send_short_frames(5);
+      settle();
+      count = violations_logged(mark);
+      if (count != 6)
+        fail($sformatf("bench: %0d violating records, expected 6", count));
+      expect_status(count, 1, "five frames in error after the fourth flash");
+
+      // VIOL_COUNT is read-only, and bit 2 means CLEAR only in CTRL
+      apb_write(ADDR_VIOL_COUNT, 32'h0);
+      apb_write(ADDR_VIOL_COUNT, 32'hFF);
+      apb_write(ADDR_VIOL_COUNT, $urandom | 32'h4);
+      apb_write(ADDR_STATUS, 32'h6);
+      apb_write(ADDR_AREA, area_word(20004));
+      set_enable(1);
+      for (int low = 1; low < 4; low++) begin
+        apb_check(ADDR_VIOL_COUNT + 12'(low));
+        apb_write(ADDR_VIOL_COUNT + 12'(low), 32'h4);
+      end
+      apb_check(ADDR_VIOL_COUNT + 12'h4);
+      check_registers();
+      expect_status(count, 1, "writes that change nothing");
+
+      // saturation at 255, read on the way and at the last steps
+      while (violations_logged(mark) < 250) begin
+        ensure_violations(1);
+        count = violations_ahead();
+        if (count > 250 - violations_logged(mark))
+          count = 250 - violations_logged(mark);
+        send_short_frames(count);
+        drain();
+        apb_check(ADDR_VIOL_COUNT);
+      end
+      while (violations_logged(mark) < VIOL_COUNT_MAX + 3) begin
+        ensure_violations(1);
+        send_short_frames(1);
+        drain();
+        expect_status(violations_logged(mark), 1, "saturation");
+      end
+      note($sformatf("%0d violating records since the core reset, %0d full frames", violations_logged(mark), full_frames));
+
+      // CLEAR alone keeps ENABLE at 1 as written; CTRL writes without CLEAR
+      // and config writes with bit 2 keep the status
+      settle();
+      write_clear(1);
+      mark = record_log.size();
+      expect_status(0, 0, "CLEAR alone");
+      apb_check(ADDR_CTRL);
+      ensure_violations(3);
+      send_short_frames(3);
+      settle();
+      expect_status(3, 1, "three violating records after CLEAR");
+      set_enable(0);
+      wait_inactive();
+      apb_write(ADDR_TAB_BREAK, $urandom | 32'h4);
+      apb_write(ADDR_AREA, area_word(20004));
+      apb_write(ADDR_AREA, area_word(20000));
+      check_registers();
+      expect_status(3, 1, "CTRL and config writes without CLEAR");
+
+      // CLEAR with ENABLE 1 while ENABLE is 0: ENABLE rises as written;
+      // CLEAR with ENABLE 0: it falls
+      write_clear(1);
+      mark = record_log.size();
+      apb_check(ADDR_CTRL);
+      expect_status(0, 0, "CLEAR that sets ENABLE");
+      ensure_violations(2);
+      send_short_frames(2);
+      settle();
+      expect_status(2, 1, "two violating records");
+      write_clear(0);
+      mark = record_log.size();
+      apb_check(ADDR_CTRL);
+      expect_status(0, 0, "CLEAR that clears ENABLE");
+      set_enable(1);
+
+      // CLEAR is no config write: taken while a measured frame is open and
+      // ACTIVE is 1, and then with ABORT: the clear first, then the error
+      // record of the aborted frame
+      ensure_violations(2);
+      send_short_frames(1);
+      push_beat(1, 1, 0, 1, 0, random_bus());
+      push_beat(1, 0, 0, 0, 0, random_bus());
+      wait_stream_empty();
+      repeat (ACTIVE_RISE_MARGIN + RECORD_LATENCY_LIMIT)
+        @(posedge ports.clk);
+      apb_read(ADDR_STATUS, data);
+      if (data != 32'h3)
+        fail($sformatf("STATUS read %h with a measured frame open after a violating record, expected 3", data));
+      apb_write(ADDR_AREA, area_word(20004));
+      write_clear(1);
+      mark = record_log.size();
+      apb_read(ADDR_STATUS, data);
+      if (data != 32'h1)
+        fail($sformatf("STATUS read %h after CLEAR with ACTIVE 1, expected 1", data));
+      expect_status(0, 0, "CLEAR with ACTIVE 1");
+      while (core_cycle < last_beat_take + ABORT_QUIET_CYCLES)
+        @(posedge ports.clk);
+      word = $urandom & 32'hFFFF_FFF8;
+      word[2:0] = 3'b111;
+      apb_write(ADDR_CTRL, word);
+      settle();
+      if (record_log.size() != mark + 1)
+        fail("bench: no record from the frame ended by ABORT");
+      expect_status(1, 1, "CLEAR with ABORT");
+
+      // CLEAR applied one cycle after, in, and one cycle before the cycle
+      // of a violating record: the clear is taken first, then the record
+      for (int offset = -1; offset <= 1; offset++) begin
+        ensure_violations(3);
+        send_short_frames(2);
+        settle();
+        word = $urandom & 32'hFFFF_FFF8;
+        word[CTRL_CLEAR] = 1;
+        word[0] = 1;
+        aimed_transfer(1, ADDR_CTRL, word, offset, result, serve);
+        void'(model.register_write(ADDR_CTRL, word, 0));
+        settle();
+        mark = record_log.size() - ((offset >= 0) ? 1 : 0);
+        expect_status((offset >= 0) ? 1 : 0, offset >= 0, $sformatf("CLEAR with a violating record %0d cycles later", offset));
+        apb_check(ADDR_CTRL);
+      end
+
+      // reads of VIOL_COUNT in the cycle after, in, and in the cycle before
+      // the one in which the count moves: only the first sees the new value
+      for (int offset = -1; offset <= 1; offset++) begin
+        ensure_violations(1);
+        count_before = violations_logged(mark);
+        aimed_transfer(0, ADDR_VIOL_COUNT, $urandom, offset, result, serve);
+        if (result.data != 32'((offset < 0) ? count_before + 1 : count_before))
+          fail($sformatf("VIOL_COUNT read with a violating record %0d cycles after the serving one: %0d, expected %0d",
+                         offset, result.data, (offset < 0) ? count_before + 1 : count_before));
+        settle();
+        expect_status(count_before + 1, 1, "after the aimed read");
+      end
+
+      // the same for STATUS.VIOLATED, from a CLEAR
+      for (int offset = -1; offset <= 1; offset++) begin
+        ensure_violations(1);
+        write_clear(1);
+        mark = record_log.size();
+        aimed_transfer(0, ADDR_STATUS, $urandom, offset, result, serve);
+        if (result.data[31:2] != '0 || result.data[1] != (offset < 0))
+          fail($sformatf("STATUS read with a violating record %0d cycles after the serving one: %h, expected VIOLATED %0d",
+                         offset, result.data, offset < 0));
+        settle();
+        expect_status(1, 1, "after the aimed STATUS read");
+      end
+
+      // presetn alone, with frames and a read in flight: both are kept,
+      // and a read in the first cycle after presetn is served
+      ensure_violations(12);
+      fork
+        send_short_frames(10);
+        begin
+          repeat (random_range(5, 30))
+            @(posedge ports.clk);
+          fork
+            apb_transfer(0, ADDR_VIOL_COUNT, '0, result);
+            begin
+              repeat (random_range(1, 4))
+                @(posedge ports.pclk);
+              apb_reset_pulse(random_range(40, 300));
+            end
+          join
+        end
+      join
+      settle();
+      count = violations_logged(mark);
+      expect_status(count, 1, "presetn alone");
+      for (int variant = 0; variant < 3; variant++) begin
+        settle_for_reset();
+        ports.presetn = 0;
+        apb_abort_count++;
+        apb_drive_idle();
+        #(APB_RESET_MIN_NS + real'(random_range(0, 40000)) / 1000.0);
+        @(negedge ports.pclk);
+        if (variant == 2) begin
+          ports.psel = 1;
+          ports.penable = 0;
+          ports.pwrite = 0;
+          ports.paddr = ADDR_VIOL_COUNT;
+        end
+        #(PCLK_PERIOD_NS / 2.0 + real'(random_range(500, 9500)) / 1000.0);
+        ports.presetn = 1;
+        @(negedge ports.pclk);
+        apb_transfer(0, ADDR_VIOL_COUNT, '0, result, variant != 0, 1);
+        if (!result.done || result.error || result.data != 32'(count))
+          fail($sformatf("first read of VIOL_COUNT after presetn (variant %0d): pready %0d pslverr %0d data %0d, expected %0d",
+                         variant, result.done, result.error, result.data, count));
+      end
+      expect_status(count, 1, "reads after presetn");
+
+      // rst_n alone, with frames and a read in flight: both clear, and a
+      // read in the first cycle after rst_n gets PSLVERR or 0
+      ensure_violations(40);
+      fork
+        send_short_frames(40);
+        begin
+          repeat (random_range(40, 80))
+            @(posedge ports.clk);
+          fork
+            begin
+              apb_transfer(0, ADDR_VIOL_COUNT, '0, result);
+              if (!result.done)
+                fail("read of VIOL_COUNT cut by the core reset did not end");
+            end
+            begin
+              #(real'(random_range(0, 60000)) / 1000.0);
+              settle_for_reset();
+              core_reset_assert();
+            end
+          join
+          #(CORE_RESET_MIN_NS + real'(random_range(0, 50000)) / 1000.0);
+          core_hold = 1;
+          @(negedge ports.pclk);
+          #(PCLK_PERIOD_NS / 2.0 + real'(random_range(500, 9500)) / 1000.0);
+          ports.rst_n = 1;
+          core_release_time = $realtime;
+          @(negedge ports.pclk);
+          attempts = 0;
+          forever begin
+            apb_transfer(0, ADDR_VIOL_COUNT, '0, result, 0, attempts == 0);
+            if (!result.error)
+              break;
+            if (result.data != '0)
+              fail("read with PSLVERR after rst_n returned data");
+            attempts++;
+            if ($realtime - core_release_time > 3.0 * period_ns + 6.0 * PCLK_PERIOD_NS)
+              fail($sformatf("access %0.1f ns after rst_n rose still got PSLVERR", $realtime - core_release_time));
+            if (attempts > 10)
+              break;
+          end
+          if (result.data != '0)
+            fail($sformatf("VIOL_COUNT read %0d after rst_n", result.data));
+          note($sformatf("PSLVERR on %0d accesses after rst_n rose", attempts));
+          core_hold = 0;
+        end
+      join
+      drain();
+      wait_core_visible();
+      expect_status(0, 0, "rst_n alone");
+      check_registers();
+      note($sformatf("%0d full frames", full_frames));
+      finish_test();
+    endtask
+
     // Settings from the plusargs, read before the clocks start
     function void read_settings();
       if (!$value$plusargs("test=%s", test_name))
@@ -2517,7 +3058,7 @@
     // Test selection and watchdog
     task run();
       real limit_us;
-      limit_us = (test_name == "flicker" || test_name == "flash") ? 20000.0 : 6000.0;
+      limit_us = (test_name == "flicker" || test_name == "flash" || test_name == "violations") ? 20000.0 : 6000.0;
       if (test_name == "power")
         limit_us = power_start_ns / 1000.0 + 1000.0 + 0.0015 * period_ns * real'(power_frames * 900 * cell_w_setting * power_cell_h);
 
@@ -2539,6 +3080,7 @@
         "resets": test_resets();
         "sweep": test_sweep();
         "registers": test_registers();
+        "violations": test_violations();
         "power": test_power();
         default: fatal($sformatf("unknown test %s", test_name));
       endcase
