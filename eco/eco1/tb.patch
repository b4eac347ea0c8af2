Functional ECO 1, testbench: word 3 of every status beat and DISCARD_RESET after every reset checked, with runs for the pass number and the merged resets.
--- a/tb/cqe_tb_pkg.sv
+++ b/tb/cqe_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam int MAX_ROWS = 4096;
   localparam int MAX_COLUMNS = 4096;
   localparam int POINTS = 124;
+  localparam int PASS_MODULUS = 65536;
 
   // packet types
   localparam bit [3:0] TYPE_CONFIG = 4'd1;
@@ -54,6 +55,7 @@
     int behind;
     bit optional;
     int pass_number;
+    bit [31:0] pass_word;
   } expect_t;
 
   // field arithmetic
@@ -136,14 +138,20 @@
     return beat;
   endfunction
 
-  function automatic out_beat_t status_beat(bit [3:0] code, longint count, bit [30:0] header);
+  // word 3 of a status beat: N, P and k, with k masked while P is 0
+  function automatic bit [31:0] pass_word(bit [15:0] passes, bit seen, bit [6:0] point);
+    return {1'b1, 7'd0, passes, seen, seen ? point : 7'd0};
+  endfunction
+
+  function automatic out_beat_t status_beat(bit [3:0] code, longint count, bit [30:0] header,
+                                            bit [31:0] word3 = 32'h8000_0000);
     out_beat_t beat;
     bit [30:0] held;
     held = (count > longint'(P)) ? P : count[30:0];
     beat[31:0] = {1'b1, 27'd0, code};
     beat[63:32] = {1'b1, held};
     beat[95:64] = {1'b1, header};
-    beat[127:96] = {1'b1, 31'd0};
+    beat[127:96] = word3;
     return beat;
   endfunction
 
@@ -366,6 +374,11 @@
     string pass_unknown_reason;
     int passes_started;
 
+    // pass number since the last resynchronization, as word 3 carries it
+    bit [15:0] pass_count;
+    bit pass_seen;
+    bit [6:0] pass_k;
+
     // expectations
     expect_t results [$];
     expect_t statuses [$];
@@ -399,6 +412,9 @@
       in_payload = 0;
       discarding = 0;
       stray_count = 0;
+      pass_count = 16'd0;
+      pass_seen = 0;
+      pass_k = 7'd0;
       pass_running = 0;
       pass_has_rows = 0;
       pass_may_run = 0;
@@ -441,6 +457,16 @@
       discard_high = 0;
     endfunction
 
+    // a status reached the decoder's status register and a reset cleared it
+    // there before it could enter the outbound FIFO
+    function void lose_last_status(bit [3:0] code);
+      if (statuses.size() == 0 || statuses[statuses.size() - 1].code != code) begin
+        bench_error($sformatf("no status of code %0d waits to be lost", code));
+        return;
+      end
+      void'(statuses.pop_back());
+    endfunction
+
     function void expect_status(bit [3:0] code, longint count_low, longint count_high, bit [30:0] header,
                                 bit optional);
       expect_t item;
@@ -450,7 +476,8 @@
       item.count_low = count_low;
       item.count_high = count_high;
       item.header = header;
-      item.beat = status_beat(code, count_low, header);
+      item.pass_word = pass_word(pass_count, pass_seen, pass_k);
+      item.beat = status_beat(code, count_low, header, item.pass_word);
       item.optional = optional;
       item.pass_number = passes_started;
       // a status may pass the result of a pass that is still running
@@ -472,7 +499,7 @@
       if (resync) begin
         if (header && beat[254]) begin
           resync = 0;
-          if (discard_high > 0) expect_status(DISCARD_RESET, discard_low, discard_high, 31'd0, discard_low == 0);
+          expect_status(DISCARD_RESET, discard_low, discard_high, 31'd0, 0);
         end else begin
           discard_low++;
           discard_high++;
@@ -599,8 +626,14 @@
       endcase
     endfunction
 
+    // a status caused before this POINT may still wait when the POINT is
+    // taken, and may then leave after the new pass's result
     function void start_pass(int k);
+      foreach (statuses[i]) if (statuses[i].behind == results_issued) statuses[i].behind = results_issued + 1;
       passes_started++;
+      pass_count++;
+      pass_seen = 1;
+      pass_k = k[6:0];
       pass_running = 1;
       pass_has_rows = 0;
       pass_may_run = 1;
@@ -715,6 +748,7 @@
       item.header = 0;
       item.ahead = 0;
       item.behind = 0;
+      item.pass_word = 32'd0;
       results.push_back(item);
       pass_has_rows = 1;
 
--- a/tb/cqe_tb.sv
+++ b/tb/cqe_tb.sv
@@ -58,6 +58,8 @@
   int miss_limit = 20;
   bit checks_on = 0;
   bit run_ended = 0;
+  string part_name = "";
+  realtime watchdog_end = 150000;
 
   // sender
   beat_t send_queue [$];
@@ -98,6 +100,7 @@
   bit file_compare = 0;
   out_beat_t file_results [$];
   out_beat_t file_statuses [$];
+  out_beat_t status_log [$];
 
   // values the bench has sent, for building passes
   bit [30:0] world_witness [MAX_COLUMNS];
@@ -123,19 +126,23 @@
   end
 
   // stimulus follows the run's name and +seed, never the simulator's seed
-  function automatic bit [63:0] run_hash();
-    string name;
+  function automatic bit [63:0] name_hash(string name);
     int run_seed;
     bit [63:0] hash;
-    name = "";
     run_seed = 1;
-    void'($value$plusargs("test=%s", name));
     void'($value$plusargs("seed=%d", run_seed));
     hash = 64'(run_seed) * 64'h9e37_79b9;
     foreach (name[i]) hash = hash * 64'd131 + 64'(name[i]);
     return hash;
   endfunction
 
+  function automatic bit [63:0] run_hash();
+    string name;
+    name = "";
+    void'($value$plusargs("test=%s", name));
+    return name_hash(name);
+  endfunction
+
   // misses and the end of a run
 
   function automatic string now();
@@ -284,6 +291,10 @@
            count >= item.count_low && count <= item.count_high;
   endfunction
 
+  function automatic string pass_text(bit [31:0] word);
+    return $sformatf("%08h (N %0d P %0d k %0d)", word, word[23:8], word[7], word[6:0]);
+  endfunction
+
   function automatic void match_result(out_beat_t beat);
     expect_t item;
     while (model.results.size() > 0) begin
@@ -340,6 +351,9 @@
     if (!status_fits(item, beat))
       miss($sformatf("status beat %s has count %0d, expected %0d..%0d", beat_text(beat), beat[62:32],
                      item.count_low, item.count_high));
+    if (beat[127:96] != item.pass_word)
+      miss($sformatf("status beat %s code %0d has word 3 %s, expected %s", beat_text(beat), item.code,
+                     pass_text(beat[127:96]), pass_text(item.pass_word)));
     while (model.results.size() > 0 && model.results[0].id < item.ahead) begin
       if (!model.results[0].optional)
         miss($sformatf("status beat code %0d overtook the result of pass %0d", item.code,
@@ -371,7 +385,9 @@
     if (beat[31]) begin
       statuses_received++;
       if (beat[3:0] == DISCARD_RESET) last_discard_count = longint'(beat[62:32]);
-      if (!beat[63] || !beat[95] || !beat[127] || beat[30:4] != 27'd0 || beat[126:96] != 31'd0)
+      status_log.push_back(beat);
+      if (!beat[63] || !beat[95] || !beat[127] || beat[30:4] != 27'd0 || beat[126:120] != 7'd0 ||
+          (!beat[103] && beat[102:96] != 7'd0))
         miss($sformatf("status beat %s breaks the format", beat_text(beat)));
       match_status(beat);
       if (file_compare) match_file_status(beat);
@@ -804,11 +820,17 @@
     string line;
     string in_path;
     string out_path;
+    string folder;
     beat_t case_in [0:8191];
     out_beat_t case_out [0:1023];
 
-    in_path = {"tests/cases/", name, "_in.hex"};
-    out_path = {"tests/cases/", name, "_out.hex"};
+    // the ECO's own cases, read from the project's root or inside the ECO's copy
+    folder = "build/eco1/tests/cases/";
+    in_file = $fopen({folder, name, "_in.hex"}, "r");
+    if (in_file == 0) folder = "tests/cases/";
+    else $fclose(in_file);
+    in_path = {folder, name, "_in.hex"};
+    out_path = {folder, name, "_out.hex"};
     in_file = $fopen(in_path, "r");
     if (in_file == 0) begin
       $display("case %s: no file %s", name, in_path);
@@ -855,8 +877,8 @@
       if (case_out[i][31]) file_statuses.push_back(case_out[i]);
       else file_results.push_back(case_out[i]);
     end
-    $display("case %s: %0d beats in, %0d results and %0d status beats expected", name, count,
-             file_results.size(), file_statuses.size());
+    $display("case %s: %0d beats in, %0d results and %0d status beats expected, from %s", name, count,
+             file_results.size(), file_statuses.size(), folder);
 
     link_reset(1);
     for (int i = 0; i < count; i++) send(case_in[i]);
@@ -1009,8 +1031,8 @@
     settle();
 
     // mid-pass and mid-packet with the inbound FIFO drained, so the count of
-    // discarded beats is exact
-    planned = 0;
+    // discarded beats is exact; every reset gives one DISCARD_RESET
+    planned = 1;
     for (int round = 0; round < 3; round++) begin
       partial_pass(64, 9);
       wait_drained();
@@ -1042,7 +1064,7 @@
         end
         default: core_reset();
       endcase
-      if (round != 2) planned++;
+      planned++;
 
       // the first beat goes in the first fabric cycle after the release
       send_small_pass(1, stimulus.range(1, 40));
@@ -1149,6 +1171,8 @@
     int uncredited;
     int consumed;
     int expected;
+    int first;
+    int point;
     gap_percent = 0;
     credit_percent = 100;
     new_world(1);
@@ -1161,6 +1185,13 @@
         uncredited = IN_DEPTH - in_credits;
         expected = WAITING_BEATS;
       end else begin
+        // a pass since the last resynchronization, which the held status
+        // beats carry in word 3
+        point = stimulus.below(POINTS);
+        send_setup(0, LANES);
+        send_pass(point, LANES);
+        settle();
+
         // the decoder stopped by a full outbound FIFO with every inbound
         // credit used: BAD_HEADER beats fill the fabric's buffer and the FIFO
         credit_hold = 0;
@@ -1171,6 +1202,7 @@
         for (int i = 0; i < 2 * OUT_DEPTH + IN_DEPTH + 8; i++) send(header_beat(4'(stimulus.range(6, 15)), 0, 1'b0));
         wait_inbound_still();
         send_queue.delete();
+        first = status_log.size();
         uncredited = IN_DEPTH - in_credits;
         consumed = int'(beats_sent - sent) - uncredited;
         expected = IN_DEPTH;
@@ -1208,6 +1240,19 @@
         miss($sformatf("DISCARD_RESET count %0d after a reset with %0d beats uncredited, expected %0d",
                        last_discard_count, uncredited, expected));
     end
+
+    // the four held beats carry the pass of before the reset and leave ahead
+    // of DISCARD_RESET, which carries no pass
+    for (int i = 0; i <= OUT_DEPTH; i++) begin
+      if (first + i >= status_log.size()) begin
+        miss($sformatf("%0d status beats after the full outbound FIFO's reset, expected %0d", i, OUT_DEPTH + 1));
+        break;
+      end
+      if (i < OUT_DEPTH ? (status_log[first + i][3:0] != BAD_HEADER ||
+                           status_log[first + i][127:96] != pass_word(16'd1, 1'b1, 7'(point))) :
+                          status_log[first + i] != status_beat(DISCARD_RESET, IN_DEPTH, 31'd0))
+        miss($sformatf("status beat %0d after the full outbound FIFO's reset is %s", i, beat_text(status_log[first + i])));
+    end
   endtask
 
   // fab_rst_n alone
@@ -1220,6 +1265,7 @@
 
   task automatic test_link_reset();
     int results_before;
+    longint beats_before;
     config_t cfg;
     gap_percent = 10;
     new_world(1);
@@ -1263,15 +1309,16 @@
     reset_junk = 0;
     fab_cycles(1000);
 
-    // four outbound credits and no more after the release
+    // four outbound credits and no more after the release: DISCARD_RESET and three results
     results_before = results_received;
+    beats_before = beats_received;
     send_small_pass(1, 3);
     for (int i = 0; i < 5; i++) send_small_pass(0, 2);
     wait_drained();
     fab_cycles(1500);
-    if (results_received != results_before + OUT_DEPTH)
-      miss($sformatf("%0d results on the credits of the release, expected %0d", results_received - results_before,
-                     OUT_DEPTH));
+    if (beats_received != beats_before + OUT_DEPTH || results_received != results_before + OUT_DEPTH - 1)
+      miss($sformatf("%0d beats with %0d results on the credits of the release, expected %0d with %0d",
+                     beats_received - beats_before, results_received - results_before, OUT_DEPTH, OUT_DEPTH - 1));
     credit_hold = 0;
     settle();
 
@@ -1617,7 +1664,7 @@
 
     if (model.status_counts[STRAY] < 2 || model.status_counts[BAD_HEADER] < 21 ||
         model.status_counts[TRUNCATED] < 4 || model.status_counts[NO_PASS] < 4 ||
-        model.status_counts[DISCARD_RESET] != 1)
+        model.status_counts[DISCARD_RESET] != 2)
       miss($sformatf("status beats planned but not caused: STRAY %0d BAD_HEADER %0d TRUNCATED %0d NO_PASS %0d DISCARD_RESET %0d",
                      model.status_counts[STRAY], model.status_counts[BAD_HEADER], model.status_counts[TRUNCATED],
                      model.status_counts[NO_PASS], model.status_counts[DISCARD_RESET]));
@@ -1760,20 +1807,23 @@
     gap_percent = 5;
     credit_hold = 1;
     new_world(1);
+    // DISCARD_RESET and three results on the four initial credits, the
+    // fourth result held
     send_small_pass(1, 10);
     for (int i = 0; i < 3; i++) send_small_pass(0, 10);
     wait_drained();
-    wait_outputs();
-    if (results_received != OUT_DEPTH || out_credit_pulses != 0)
-      miss($sformatf("%0d results on the initial credits after %0d credit pulses", results_received,
-                     out_credit_pulses));
+    for (int waited = 0; beats_received < OUT_DEPTH && waited < 20000; waited++) @(posedge fab_clk);
+    fab_cycles(500);
+    if (beats_received != OUT_DEPTH || results_received != OUT_DEPTH - 1 || out_credit_pulses != 0)
+      miss($sformatf("%0d beats with %0d results on the initial credits after %0d credit pulses", beats_received,
+                     results_received, out_credit_pulses));
 
     send_small_pass(0, 12);
     send_small_pass(0, 7);
     wait_drained();
     fab_cycles(3000);
-    if (results_received != OUT_DEPTH || model.results.size() != 2)
-      miss($sformatf("%0d results came out with no credit, %0d held", results_received - OUT_DEPTH,
+    if (beats_received != OUT_DEPTH || model.results.size() != 3)
+      miss($sformatf("%0d beats came out with no credit, %0d results held", beats_received - OUT_DEPTH,
                      model.results.size()));
 
     core_reset(1);
@@ -1786,21 +1836,564 @@
       miss($sformatf("%0d results after the credits came back, expected %0d", results_received, OUT_DEPTH + 3));
   endtask
 
+  // pass number in word 3 and DISCARD_RESET after every reset
+
+  function automatic int log_count(int first, bit [3:0] code, bit seen_only = 0);
+    int count;
+    count = 0;
+    for (int i = first; i < status_log.size(); i++)
+      if (status_log[i][3:0] == code && (!seen_only || status_log[i][103])) count++;
+    return count;
+  endfunction
+
+  function automatic int log_unseen(int first);
+    int count;
+    count = 0;
+    for (int i = first; i < status_log.size(); i++)
+      if (status_log[i][3:0] != DISCARD_RESET && !status_log[i][103]) count++;
+    return count;
+  endfunction
+
+  function automatic bit [15:0] log_passes(int index);
+    return status_log[index][119:104];
+  endfunction
+
+  // every outbound credit back, then none until the run releases them
+  task automatic withhold_credits();
+    credit_hold = 0;
+    while (out_outstanding > 0) @(posedge fab_clk);
+    credit_hold = 1;
+  endtask
+
+  function automatic beat_t unknown_header(int length);
+    return header_beat(4'(stimulus.range(6, 15)), length, 1'b0);
+  endfunction
+
+  // configuration, the table words of passes of `rows` rows with every Zinv,
+  // and witness columns 0 to 31
+  task automatic send_setup(bit start, int rows);
+    send(config_beat(random_config(rows), start));
+    send_table(0, (2 * (rows < 32 ? rows : 32) + 3) / 4);
+    send_table(64, 16);
+    send_witness(0, 4);
+  endtask
+
+  // a pass in one NONZERO packet, with `extra` payload beats after its last row
+  task automatic send_pass(int k, int rows, int extra = 0, int per_row = 4);
+    nz_t nz [$];
+    nonzero_packer packer;
+    beat_t payload [$];
+    send(point_beat(k, 0));
+    for (int r = 0; r < rows; r++) add_random_row(nz, stimulus.range(1, per_row), 32, 4);
+    packer = new();
+    packer.max_packet = 0;
+    packer.pack(nz, payload);
+    send(header_beat(TYPE_NONZERO, payload.size() + extra, 0));
+    foreach (payload[i]) send(payload[i]);
+    for (int i = 0; i < extra; i++) send(junk_payload());
+  endtask
+
+  task automatic reset_kind(int kind);
+    case (kind)
+      0: core_reset(1);
+      1: link_reset(0);
+      default: link_reset(1);
+    endcase
+  endtask
+
+  function automatic string reset_name(int kind);
+    case (kind)
+      0: return "core_rst_n alone";
+      1: return "fab_rst_n alone";
+      default: return "both resets";
+    endcase
+  endfunction
+
+  // statuses of every code but DISCARD_RESET before the first POINT after
+  // each reset, with a pass of a high point number before that reset
+  task automatic test_first_status();
+    int first;
+    gap_percent = 5;
+    new_world(1);
+    for (int round = 0; round < 4; round++) begin
+      if (round > 0) reset_kind(round - 1);
+      first = status_log.size();
+      send(config_beat(random_config(6), 1));
+      send(junk_payload());
+      send(junk_payload());
+      send(witness_header(0, 4, 0));
+      send(junk_payload());
+      send(junk_payload());
+      send_bad(unknown_header(1));
+      send_bad(header_beat(TYPE_NONZERO, 2, 0));
+      send_bad(point_beat(124 + stimulus.below(4), 0));
+      send_bad(point_beat(stimulus.below(POINTS), 0) | (256'd1 << 240));
+      send_table(0, 3);
+      send_table(64, 16);
+      send_witness(0, 4);
+      send_pass(100 + round, 6, 1);
+      send_bad(unknown_header(0));
+      settle();
+      if (log_unseen(first) != 6 || log_count(first, DISCARD_RESET) != 1 || log_count(first, NO_PASS, 1) != 1 ||
+          log_count(first, BAD_HEADER, 1) != 1)
+        miss($sformatf("after %s: %0d status beats before the first POINT, %0d DISCARD_RESET, expected 6 and 1",
+                       round == 0 ? "the run's reset" : reset_name(round - 1), log_unseen(first),
+                       log_count(first, DISCARD_RESET)));
+    end
+  endtask
+
+  // DISCARD_RESET with a count of 0 after each reset with nothing to discard,
+  // the header with S in the first cycle after the release
+  task automatic test_discard_zero();
+    int first;
+    int kind;
+    gap_percent = 0;
+    new_world(1);
+    send_setup(1, 5);
+    send_pass(stimulus.below(POINTS), 5, 2);
+    settle();
+    for (int round = 0; round < 9; round++) begin
+      kind = round % 3;
+      first = status_log.size();
+
+      // a link reset empties the sender's queue, so its beats are queued after it
+      if (kind == 0) send_pause = 1;
+      else reset_kind(kind);
+      case (round / 3)
+        0: send_setup(1, 5);
+        1: begin
+          send_witness(0, 4, 1);
+          send_setup(0, 5);
+        end
+        default: begin
+          send_table(0, 3, 1);
+          send_setup(0, 5);
+        end
+      endcase
+      send_bad(unknown_header(0));
+      send_pass(stimulus.below(POINTS), 5, 1);
+      if (kind == 0) core_reset(1);
+      send_pause = 0;
+      settle();
+      if (log_count(first, DISCARD_RESET) != 1 || status_log[first] != status_beat(DISCARD_RESET, 0, 31'd0))
+        miss($sformatf("after %s: %0d DISCARD_RESET beats, the first status %s", reset_name(kind),
+                       log_count(first, DISCARD_RESET), beat_text(status_log[first])));
+    end
+  endtask
+
+  // statuses that wait in the decoder behind a full outbound FIFO of results
+  // while the POINT that caused them is taken, and NO_PASS beats beside the
+  // result of their pass
+  task automatic test_status_behind_result();
+    int first;
+    longint received;
+    int statuses_before;
+    gap_percent = 0;
+    credit_percent = 100;
+    new_world(1);
+    send_setup(1, 1);
+    settle();
+
+    for (int round = 0; round < 4; round++) begin
+      withhold_credits();
+      received = beats_received;
+      // from the third round a NO_PASS beat takes the place of one result
+      if (round >= 2) send_pass(stimulus.below(POINTS), 1, 1, 1);
+      for (int i = (round >= 2) ? 2 : 0; i < 2 * OUT_DEPTH; i++) tiny_pass(stimulus.below(POINTS));
+      wait_inbound_still();
+      first = status_log.size();
+      statuses_before = statuses_received;
+
+      // STRAY or TRUNCATED sent when the next POINT arrives, then that pass
+      if (round % 2 == 0) begin
+        send(junk_payload());
+      end else begin
+        send(witness_header(0, 3, 0));
+        send(junk_payload());
+      end
+      tiny_pass(stimulus.below(POINTS));
+      wait_inbound_still();
+      if (in_credits != IN_DEPTH || statuses_received != statuses_before ||
+          beats_received - received != OUT_DEPTH)
+        miss($sformatf("round %0d: the pass behind the waiting status was not taken (%0d beats held, %0d out)",
+                       round, IN_DEPTH - in_credits, beats_received - received));
+
+      // a status of the new pass waits for the status register
+      send_bad(unknown_header(stimulus.below(2)));
+      credit_hold = 0;
+      settle();
+      if (status_log.size() - first != 2 || log_passes(first) + 16'd1 != log_passes(first + 1))
+        miss($sformatf("round %0d: %0d status beats, N %0d then %0d", round, status_log.size() - first,
+                       log_passes(first), log_passes(first + 1)));
+    end
+
+    // passes back to back, each with payload beats after its last row
+    first = status_log.size();
+    for (int i = 0; i < 24; i++) send_pass(stimulus.below(POINTS), 1, stimulus.range(1, 2), 1);
+    settle();
+    if (log_count(first, NO_PASS, 1) != 24) miss($sformatf("%0d NO_PASS beats of 24", log_count(first, NO_PASS, 1)));
+  endtask
+
+  // a status caused by the beat right behind a POINT that waited for the
+  // result of a long pass
+  task automatic test_status_after_point();
+    int first;
+    int rows;
+    gap_percent = 0;
+    credit_percent = 100;
+    new_world(1);
+    rows = 160;
+    send(config_beat(random_config(rows), 1));
+    send_table(0, 32);
+    send_table(64, 16);
+    send_witness(0, 4);
+    settle();
+    first = status_log.size();
+    send_pass(stimulus.below(POINTS), rows, 0, 6);
+    for (int round = 0; round < 6; round++) begin
+      nz_t nz [$];
+      send(point_beat(stimulus.below(POINTS), 0));
+      case (round % 3)
+        0: send_bad(unknown_header(0));
+        1: send_bad(unknown_header(1));
+        default: send(junk_payload());
+      endcase
+      for (int r = 0; r < rows; r++) add_random_row(nz, stimulus.range(1, 6), 32, 4);
+      send_rows(nz);
+    end
+    settle();
+    if (log_count(first, BAD_HEADER, 1) != 4 || log_count(first, STRAY, 1) != 2)
+      miss($sformatf("%0d BAD_HEADER and %0d STRAY beats after a POINT, expected 4 and 2",
+                     log_count(first, BAD_HEADER, 1), log_count(first, STRAY, 1)));
+
+    // the first POINT after core_rst_n alone, with its beats taken into the
+    // inbound FIFO during the reset and parsed back to back after it
+    for (int round = 0; round < 3; round++) begin
+      int point;
+      point = stimulus.below(POINTS);
+      first = status_log.size();
+      send_pause = 1;
+      send(config_beat(random_config(1), 1));
+      send_table(0, 1);
+      send_table(66 + point / 2 > 124 ? 124 : 66 + point / 2, 1);
+      send_witness(0, 4);
+      send(point_beat(point, 0));
+      if (round == 2) send(junk_payload());
+      else send_bad(unknown_header(round));
+      fork
+        core_reset(1);
+        begin
+          fab_cycles(1);
+          send_pause = 0;
+        end
+      join
+      send(header_beat(TYPE_NONZERO, 1, 1'b0));
+      send({192'd0, slot_bits(random_nonzero(stimulus.below(32), 0, 1'b1))});
+      settle();
+      if (status_log.size() - first != 2 || status_log[first + 1][127:96] != pass_word(16'd1, 1'b1, 7'(point)))
+        miss($sformatf("round %0d: %0d status beats after the reset, the last %s", round, status_log.size() - first,
+                       beat_text(status_log[status_log.size() - 1])));
+    end
+  endtask
+
+  // a pass aborted by core_rst_n alone with its BAD_HEADER held in the
+  // outbound FIFO, then retried: the old beat, DISCARD_RESET, the new status
+  task automatic test_retry_after_reset();
+    int first;
+    int point;
+    longint received;
+    gap_percent = 0;
+    new_world(1);
+    for (int round = 0; round < 3; round++) begin
+      nz_t nz [$];
+      nonzero_packer packer;
+      beat_t payload [$];
+      point = (round == 0) ? 5 : stimulus.below(POINTS);
+      send_setup(1, 6);
+      for (int i = 0; i <= round; i++) send_pass(stimulus.below(POINTS), 6, 0);
+      settle();
+
+      // four status beats on the link's credits, then one held in the FIFO
+      withhold_credits();
+      received = beats_received;
+      for (int i = 0; i < OUT_DEPTH; i++) send_bad(unknown_header(0));
+      first = status_log.size() + OUT_DEPTH;
+      send(point_beat(point, 0));
+      send_bad(unknown_header(stimulus.below(2)));
+      for (int r = 0; r < 6; r++) add_random_row(nz, stimulus.range(1, 4), 32, 4);
+      packer = new();
+      packer.max_packet = 0;
+      packer.pack(nz, payload);
+      send(header_beat(TYPE_NONZERO, payload.size(), 0));
+      send(payload[0]);
+      wait_inbound_still();
+      if (beats_received - received != OUT_DEPTH || in_credits != IN_DEPTH)
+        miss($sformatf("round %0d: %0d beats out and %0d held before the reset", round,
+                       beats_received - received, IN_DEPTH - in_credits));
+
+      // the retry, its header with S in the first cycle after the release
+      send_pause = 1;
+      send_setup(1, 6);
+      send(point_beat(point, 0));
+      send(junk_payload());
+      send(header_beat(TYPE_NONZERO, payload.size(), 0));
+      foreach (payload[i]) send(payload[i]);
+      core_reset(1);
+      send_pause = 0;
+      wait_inbound_still();
+      credit_hold = 0;
+      settle();
+      if (status_log.size() - first != 3 || status_log[first][3:0] != BAD_HEADER ||
+          status_log[first][127:96] != pass_word(log_passes(first - 1) + 16'd1, 1'b1, 7'(point)) ||
+          status_log[first + 1] != status_beat(DISCARD_RESET, 0, 31'd0) || status_log[first + 2][3:0] != STRAY ||
+          status_log[first + 2][127:96] != pass_word(16'd1, 1'b1, 7'(point)))
+        miss($sformatf("round %0d: %0d status beats after the held one, not BAD_HEADER, DISCARD_RESET, STRAY",
+                       round, status_log.size() - first));
+    end
+  endtask
+
+  // malformed POINT headers before the first pass, between passes and
+  // waiting behind a pass, none of which moves N
+  task automatic test_malformed_point();
+    int first;
+    int rows;
+    gap_percent = 5;
+    new_world(1);
+    rows = 5;
+    send_setup(1, rows);
+    first = status_log.size();
+    send_bad(point_beat(9, 0) | (256'd1 << 240));
+    for (int round = 0; round < 4; round++) begin
+      send_pass(stimulus.below(POINTS), rows, round % 2);
+      send_bad(point_beat(9, 0) | (256'd1 << 240));
+      send_bad(point_beat(124 + stimulus.below(4), 0));
+      send_bad(point_beat(stimulus.below(POINTS), 0) | (256'(stimulus.range(2, 20)) << 240));
+      if (round == 1) settle();
+      send(junk_payload());
+      send_pass(9, rows, 0);
+      send_bad(unknown_header(0));
+    end
+    settle();
+    if (log_count(first, BAD_HEADER, 1) != 16 || log_count(first, BAD_HEADER) != 17 ||
+        log_count(first, STRAY, 1) != 4)
+      miss($sformatf("%0d BAD_HEADER beats with a pass, %0d without, %0d STRAY", log_count(first, BAD_HEADER, 1),
+                     log_count(first, BAD_HEADER) - log_count(first, BAD_HEADER, 1), log_count(first, STRAY, 1)));
+  endtask
+
+  // every status code once N has counted past 255; DISCARD_RESET after a
+  // pass carries no pass
+  task automatic test_status_codes();
+    int first;
+    int rows;
+    config_t bad;
+    gap_percent = 0;
+    credit_percent = 100;
+    new_world(1);
+    rows = 1;
+    send_setup(1, rows);
+    for (int i = 0; i < 300; i++) tiny_pass(stimulus.below(POINTS));
+    settle();
+    gap_percent = 5;
+    first = status_log.size();
+    for (int round = 0; round < 2; round++) begin
+      send(junk_payload());
+      send(table_header(0, 0, 0));
+      send_bad(unknown_header(2));
+      bad = random_config(rows);
+      bad.rows = 0;
+      send_bad(config_beat(bad, 0));
+      bad.rows = 1;
+      bad.q = 0;
+      send_bad(config_beat(bad, 0));
+      send_bad(table_header(120, 3, 0));
+      send_bad(witness_header(510, 3, 0));
+      send_bad(point_beat(127, 0));
+      send(table_header(0, 2, 0));
+      send(junk_payload());
+      send(witness_header(0, 2, 0));
+      send(junk_payload());
+      send_bad(header_beat(TYPE_NONZERO, 3, 0));
+      send_table(0, 1);
+      send_witness(0, 4);
+      send(point_beat(stimulus.below(POINTS), 0));
+      send(header_beat(TYPE_NONZERO, 3, 0));
+      send(header_beat(TYPE_NONZERO, 1, 0));
+      send({192'd0, slot_bits(random_nonzero(stimulus.below(32), 0, 1'b1))});
+      send_pass(stimulus.below(POINTS), rows, 2, 1);
+      settle();
+      core_reset(1);
+      send_setup(1, rows);
+      for (int i = 0; i < 257; i++) tiny_pass(stimulus.below(POINTS));
+      settle();
+    end
+    if (log_count(first, STRAY, 1) != 2 || log_count(first, BAD_HEADER, 1) != 12 ||
+        log_count(first, TRUNCATED, 1) != 6 || log_count(first, NO_PASS, 1) != 4 ||
+        log_count(first, DISCARD_RESET) != 2 || log_count(first, DISCARD_RESET, 1) != 0)
+      miss($sformatf("with a pass: STRAY %0d BAD_HEADER %0d TRUNCATED %0d NO_PASS %0d DISCARD_RESET %0d",
+                     log_count(first, STRAY, 1), log_count(first, BAD_HEADER, 1), log_count(first, TRUNCATED, 1),
+                     log_count(first, NO_PASS, 1), log_count(first, DISCARD_RESET)));
+  endtask
+
+  // a second reset before the first header with S, and a DISCARD_RESET that
+  // a reset clears from the decoder while the outbound FIFO is full
+  task automatic test_merged_resets();
+    int first;
+    int second_kind;
+    longint received;
+    int statuses_before;
+    gap_percent = 0;
+    new_world(1);
+    send_setup(1, 4);
+    send_pass(stimulus.below(POINTS), 4, 1);
+    settle();
+
+    for (int round = 0; round < 9; round++) begin
+      first = status_log.size();
+      reset_kind(round % 3);
+      send(junk_payload());
+      send(config_beat(random_config(4), 0));
+      send(witness_header(0, 1, 0));
+      send(junk_payload());
+      if (round >= 3) wait_drained();
+      else fab_cycles(stimulus.range(0, 6));
+      #(0.001 * stimulus.below(900));
+      send_pause = 1;
+      reset_kind((round / 3 + round) % 3);
+      send_setup(1, 4);
+      send_pass(stimulus.below(POINTS), 4, 1);
+      send_pause = 0;
+      settle();
+      if (log_count(first, DISCARD_RESET) != 1)
+        miss($sformatf("round %0d: %0d DISCARD_RESET beats for two resets before the header with S", round,
+                       log_count(first, DISCARD_RESET)));
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      withhold_credits();
+      received = beats_received;
+      for (int i = 0; i < 2 * OUT_DEPTH; i++) send_bad(unknown_header(0));
+      wait_inbound_still();
+      core_reset(1);
+      first = status_log.size() + OUT_DEPTH;
+      statuses_before = statuses_received;
+      send(config_beat(random_config(4), 1));
+      wait_inbound_still();
+      if (statuses_received != statuses_before || in_credits != IN_DEPTH)
+        miss($sformatf("round %0d: the first DISCARD_RESET did not wait in the decoder", round));
+      model.lose_last_status(DISCARD_RESET);
+      second_kind = round == 0 ? 0 : 2;
+      reset_kind(second_kind);
+      if (second_kind == 2) first = status_log.size();
+      send_setup(1, 4);
+      send_pass(stimulus.below(POINTS), 4, 1);
+      wait_inbound_still();
+      credit_hold = 0;
+      settle();
+      if (log_count(first, DISCARD_RESET) != 1 || log_count(first, NO_PASS, 1) != 1)
+        miss($sformatf("round %0d: %0d DISCARD_RESET beats after a reset cleared one", round,
+                       log_count(first, DISCARD_RESET)));
+    end
+  endtask
+
+  // N through 2^16 passes and on, checked in status beats around the wraps
+  // of its low byte and of the whole count
+  task automatic test_point_wrap();
+    int first;
+    int found;
+    gap_percent = 0;
+    credit_percent = 100;
+    watchdog_end = $realtime + 20_000_000;
+    new_world(1);
+    send_setup(1, 1);
+    first = status_log.size();
+    for (int n = 1; n <= PASS_MODULUS + 2; n++) begin
+      tiny_pass(n % POINTS);
+      if (n == 255 || n == 256 || n == PASS_MODULUS - 1 || n == PASS_MODULUS || n == PASS_MODULUS + 1)
+        send_bad(unknown_header(0));
+      while (send_queue.size() > 64) @(posedge fab_clk);
+    end
+    settle();
+    found = 0;
+    for (int i = first; i < status_log.size(); i++)
+      if (status_log[i][3:0] == BAD_HEADER && status_log[i][103] && status_log[i][119:104] == 16'd0 &&
+          status_log[i][102:96] == 7'(PASS_MODULUS % POINTS)) found++;
+    if (found != 1 || log_count(first, BAD_HEADER, 1) != 5)
+      miss($sformatf("%0d BAD_HEADER beats with a pass, %0d of them with N = 0 after 2^16 passes",
+                     log_count(first, BAD_HEADER, 1), found));
+  endtask
+
   // main
 
+  // each part of a run has 150 us, unless it sets a later end itself
   initial begin : watchdog
-    #150000;
-    miss("watchdog: the run did not end within 150 us");
+    while ($realtime < watchdog_end) #(watchdog_end - $realtime);
+    miss($sformatf("watchdog: part %s of the run did not end in time", part_name));
     end_run();
   end
 
+  // The pass number's runs go in a process of their own, which the main
+  // process starts and waits for. The compiled bench then holds the runs in
+  // two functions, not in one that the C++ compiler takes an hour over.
+  string eco_part = "";
+
+  initial begin : eco_runs
+    forever begin
+      wait (eco_part != "");
+      case (eco_part)
+        "first_status": test_first_status();
+        "discard_zero": test_discard_zero();
+        "status_behind_result": test_status_behind_result();
+        "status_after_point": test_status_after_point();
+        "retry_after_reset": test_retry_after_reset();
+        "malformed_point": test_malformed_point();
+        "status_codes": test_status_codes();
+        "merged_resets": test_merged_resets();
+        "point_wrap": test_point_wrap();
+        default: miss($sformatf("no run named '%s'", eco_part));
+      endcase
+      eco_part = "";
+    end
+  end
+
+  task automatic run_part(string name);
+    case (name)
+      "workload": test_workload();
+      "short_rows": test_short_rows();
+      "model": test_model();
+      "order": test_order();
+      "window": test_window();
+      "core_reset": test_core_reset();
+      "link_reset": test_link_reset();
+      "both_resets": test_both_resets();
+      "malformed": test_malformed();
+      "limits": test_limits();
+      "next_pass": test_next_pass();
+      "held_results": test_held_results();
+      default: begin
+        eco_part = name;
+        wait (eco_part == "");
+      end
+    endcase
+  endtask
+
+  // +test= names one run, or several separated by commas that follow each
+  // other after both resets, each with the stimulus of its own name
   initial begin : main
     bit [63:0] hash;
+    string parts [$];
+    int start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("miss_limit=%d", miss_limit));
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        parts.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
 
     // a function call given straight to new arrives as 0 in Verilator 5.046
-    hash = run_hash();
+    hash = name_hash(parts[0]);
     stimulus = new(hash);
     hash = hash ^ 64'h5eed_5eed_5eed_5eed;
     timing = new(hash);
@@ -1814,23 +2407,26 @@
     scan_in = '0;
 
     power_on_reset();
-    case (test_name)
-      "workload": test_workload();
-      "short_rows": test_short_rows();
-      "model": test_model();
-      "order": test_order();
-      "window": test_window();
-      "core_reset": test_core_reset();
-      "link_reset": test_link_reset();
-      "both_resets": test_both_resets();
-      "malformed": test_malformed();
-      "limits": test_limits();
-      "next_pass": test_next_pass();
-      "held_results": test_held_results();
-      default: miss($sformatf("no run named '%s'", test_name));
-    endcase
-    credit_hold = 0;
-    settle();
+    foreach (parts[i]) begin
+      part_name = parts[i];
+      if (i > 0) begin
+        credit_hold = 0;
+        settle();
+        gap_percent = 0;
+        credit_percent = 60;
+        send_pause = 0;
+        reset_junk = 0;
+        hash = name_hash(parts[i]);
+        stimulus = new(hash);
+        hash = hash ^ 64'h5eed_5eed_5eed_5eed;
+        timing = new(hash);
+        link_reset(1);
+      end
+      watchdog_end = $realtime + 150000;
+      run_part(parts[i]);
+      credit_hold = 0;
+      settle();
+    end
     fab_cycles(200);
     if (model.mandatory_pending() > 0) miss("expected beats never came");
     end_run();
--- a/tb/cqe_xcheck_tb.sv
+++ b/tb/cqe_xcheck_tb.sv
@@ -62,6 +62,8 @@
   int credits = 0;
   int credit_due [$];
   logic [127:0] received [$];
+  logic [127:0] expected_results [$];
+  logic [127:0] expected_statuses [$];
 
   // unknown outputs
   task automatic check_control(string where);
@@ -102,6 +104,9 @@
         credit_due.push_back(fab_cycle + CREDIT_DELAY);
       end
     end
+    if (fab_rst_n === 1'b0) begin
+      credit_due.delete();
+    end
     if (credit_due.size() > 0 && credit_due[0] <= fab_cycle) begin
       void'(credit_due.pop_front());
       out_credit <= 1'b1;
@@ -127,10 +132,34 @@
     in_data <= 'x;
   endtask
 
+  // word 3 carries N, P and k, and every reset gives a DISCARD_RESET
+  function automatic logic [127:0] status_beat(int code, logic [30:0] header, logic [31:0] word3);
+    return {word3, 1'b1, header, 32'h8000_0000, 1'b1, 27'd0, 4'(code)};
+  endfunction
+
+  task automatic wait_beats(int count);
+    int waited;
+    waited = 0;
+    while (received.size() < count && waited < RESULT_WAIT) begin
+      @(negedge fab_clk);
+      waited++;
+    end
+    repeat (IDLE_CYCLES) begin
+      @(negedge fab_clk);
+    end
+  endtask
+
+  // CONFIG with S, then a header of type 9, before any POINT
+  task automatic statuses_after_reset();
+    send(header(1, 0, 240'(13'd1) | 240'(3'd1) << 13 | 240'(8'h40) << 16 | 240'(31'd3) << 48, 1));
+    send(header(9, 0, 240'd0, 0));
+    expected_statuses.push_back(status_beat(1, 31'd0, 32'h8000_0000));
+    expected_statuses.push_back(status_beat(3, 31'h2400_0000, 32'h8000_0000));
+  endtask
+
   initial begin
     logic [255:0] beat;
     logic [127:0] expected;
-    int waited;
     int failures;
 
     // both resets at their minimum length, from an unknown state
@@ -152,35 +181,59 @@
     // CONFIG with S: m = 1, q = 1, multiset 0 = {matrix 0}, c0 = 3
     send(header(1, 0, 240'(13'd1) | 240'(3'd1) << 13 | 240'(8'h40) << 16 | 240'(31'd3) << 48, 1));
 
-    // TABLE: gamma^0 = 1 in word 0, Zinv_0 = 5 in word 66
+    // TABLE: gamma^0 = 1 in word 0, Zinv_0 = Zinv_1 = 5 in word 66
     send(header(2, 1, 240'(7'd0), 0));
     send(256'(64'd1));
     send(header(2, 1, 240'(7'd64), 0));
-    send(256'(64'd5) << 128);
+    send(256'({32'd5, 32'd5}) << 128);
 
     // WITNESS group 0, column 0 = 7
     send(header(3, 1, 240'(9'd0), 0));
     send({32'd8, 32'd6, 32'd5, 32'd4, 32'd3, 32'd2, 32'd1, 32'd7});
 
-    // POINT 0, then one row: coefficient 2 on column 0 of matrix 0
-    send(header(5, 0, 240'(7'd0), 0));
+    // POINT 1, then one row: coefficient 2 on column 0 of matrix 0, and a
+    // header of type 9 that the pass number of word 3 marks
+    send(header(5, 0, 240'(7'd1), 0));
     send(header(4, 1, 240'd0, 0));
     beat = '0;
     beat[46] = 1'b1;
     beat[45] = 1'b1;
     beat[42:12] = 31'd2;
     send(beat);
+    send(header(9, 0, 240'd0, 0));
 
-    // Q_0 = Zinv_0 * c0 * 2 * 7 = 210
-    expected = 128'd210;
-    waited = 0;
-    while (received.size() == 0 && waited < RESULT_WAIT) begin
-      @(negedge fab_clk);
-      waited++;
+    // Q_1 = Zinv_1 * c0 * 2 * 7 = 210
+    expected_results.push_back(128'd210);
+    expected_statuses.push_back(status_beat(1, 31'd0, 32'h8000_0000));
+    expected_statuses.push_back(status_beat(3, 31'h2400_0000, 32'h8000_0181));
+    wait_beats(3);
+
+    // core_rst_n alone: the point register keeps k = 1, which word 3 must hide
+    core_rst_n = 1'b0;
+    repeat (RESET_CYCLES) begin
+      @(posedge core_clk);
     end
-    repeat (IDLE_CYCLES) begin
+    @(negedge fab_clk);
+    core_rst_n = 1'b1;
+    statuses_after_reset();
+    wait_beats(5);
+
+    // fab_rst_n alone, and the quiet time after it
+    fab_rst_n = 1'b0;
+    repeat (RESET_CYCLES) begin
+      @(posedge core_clk);
+    end
+    repeat (RESET_CYCLES) begin
+      @(posedge fab_clk);
+    end
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    credits = IN_CREDITS;
+    repeat (LINK_QUIET) begin
       @(negedge fab_clk);
     end
+    statuses_after_reset();
+    wait_beats(7);
 
     $display("XCHECK reset released at %.3f ns, control outputs last unknown at %.3f ns", release_time,
       last_unknown);
@@ -191,11 +244,24 @@
         unknown_control, unknown_data);
       failures++;
     end
-    if (received.size() != 1 || received[0] !== expected) begin
-      $display("XCHECK FAIL: expected one result beat %h, received %0d%s", expected, received.size(),
-        received.size() > 0 ? $sformatf(", first %h", received[0]) : "");
+    if (received.size() != expected_results.size() + expected_statuses.size()) begin
+      $display("XCHECK FAIL: %0d outbound beats, expected %0d results and %0d status beats", received.size(),
+        expected_results.size(), expected_statuses.size());
       failures++;
     end
+    foreach (received[i]) begin
+      if (received[i][31] === 1'b0 && expected_results.size() > 0) begin
+        expected = expected_results.pop_front();
+      end else if (received[i][31] === 1'b1 && expected_statuses.size() > 0) begin
+        expected = expected_statuses.pop_front();
+      end else begin
+        expected = 'x;
+      end
+      if (received[i] !== expected) begin
+        $display("XCHECK FAIL: outbound beat %0d is %h, expected %h", i, received[i], expected);
+        failures++;
+      end
+    end
     if (credits != IN_CREDITS) begin
       $display("XCHECK FAIL: %0d inbound credits of %0d returned", credits, IN_CREDITS);
       failures++;
@@ -209,7 +275,7 @@
   end
 
   initial begin
-    #5us;
+    #10us;
     $error("XCHECK FAIL: timeout at %.3f ns", $realtime);
     $finish;
   end
