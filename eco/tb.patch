--- a/tb/gerfalcon_ha_tb.sv
+++ b/tb/gerfalcon_ha_tb.sv
@@ -332,8 +332,8 @@
     foreach (tally[i]) tally[i] = 0;
     foreach (book.txns[i])
       if (book.txns[i].done) tally[book.txns[i].actual[2:0]]++;
-    $display("%s: responses hit %0d, allocated %0d, displaced %0d, nack %0d, retry %0d, uncorrectable %0d, miss %0d",
-             test_name, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6]);
+    $display("%s: responses hit %0d, allocated %0d, displaced %0d, nack %0d, retry %0d, uncorrectable %0d, miss %0d, unsupported %0d",
+             test_name, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6], tally[7]);
     $display("%s: %0d cycles, %0d commands, %0d high-water events", test_name, cycle, cmd_count, hw_events_seen);
     $display("%s: %0d checks, %0d failed", test_name, checks, errors);
     if (errors == 0) $display("BENCH PASS");
@@ -1049,7 +1049,7 @@
     id = issue(1, OP_WRITEBACK, 3, t0);
     expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "writeback by the owner");
     id = issue(2, OP_LOOKUP, 3, t0);       expect_word(id, response_word(ST_MISS), "line invalid after writeback");
-    id = issue(3, 3'd6, 3, t0);            expect_word(id, response_word(ST_MISS), "reserved opcode 6 misses");
+    id = issue(3, 3'd6, 3, t0);            expect_word(id, response_word(ST_UNSUPPORTED), "opcode 6 unsupported on a miss");
 
     // fill the set, then displace (the victim is way 0 after ways 0 to 3
     // were allocated in order)
@@ -1058,8 +1058,8 @@
     id = issue(2, OP_READ_SHARED, 7, t3);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 2");
     id = issue(3, OP_READ_SHARED, 8, t4);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 3");
     id = issue(0, 3'd7, 8, t3);
-    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(7)), "reserved opcode 7 acts as lookup");
-    // the lookup of way 2 above moved the victim to way 0 still
+    expect_word(id, response_word(ST_UNSUPPORTED), "opcode 7 unsupported on a hit");
+    // opcode 7 above left the tree bits alone, so the victim is way 0
     id = issue(1, OP_READ_SHARED, 9, t5);
     expect_word(id, response_word(ST_DISPLACED, S_MODIFIED, one(5), {1'b0, t1[31:11]}),
                 "displacing read shared returns the victim");
@@ -2965,6 +2965,476 @@
   endtask
 
   // ==========================================================================
+  // Run: unsupported (release 1.2)
+  // ==========================================================================
+
+  // Opcodes 6 and 7 are answered unsupported, status 7 with every other
+  // field zero, and change nothing: no write, no logged flag, no record and
+  // no pseudo-LRU update. A nack goes before them; they go before
+  // uncorrectable, retry, hit and miss. The array is still read, so the ECC
+  // counters count them as they count a lookup of the same set. Besides the
+  // explicit expectations below, every response is held against the model.
+
+  // The bench's own copy of the pseudo-LRU tree of interface 3.4, so that the
+  // victim expectations do not rest on the model alone.
+  function automatic bit [2:0] tree_touch(bit [2:0] bits, int way);
+    if (way < 2) begin
+      bits[0] = 1'b1;
+      bits[1] = (way == 0);
+    end else begin
+      bits[0] = 1'b0;
+      bits[2] = (way == 2);
+    end
+    return bits;
+  endfunction
+
+  function automatic int tree_victim(bit [2:0] bits);
+    if (!bits[0]) return bits[1] ? 1 : 0;
+    return bits[2] ? 3 : 2;
+  endfunction
+
+  function automatic bit [2:0] unsup_op(int k);
+    return (k % 2) ? OP_UNSUPPORTED_7 : OP_UNSUPPORTED_6;
+  endfunction
+
+  task automatic expect_unsupported(int id, string what);
+    expect_word(id, response_word(ST_UNSUPPORTED), what);
+  endtask
+
+  // Opcodes 6 and 7, miss and hit, from every port to every bank, one at a
+  // time with the fixed latency, then at the saturated rate.
+  task automatic unsup_ports_banks();
+    int        id;
+    bit [31:0] count;
+    longint    at;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      bit [31:0] x = addr_of(b, 5, 21'h0_6000 + 21'(b));
+      bit [31:0] m = addr_of(b, 6, 21'h0_6100 + 21'(b));
+      id = issue(b % PORTS, OP_READ_SHARED, 5'(b), x);
+      expect_word(id, response_word(ST_ALLOCATED), "unsupported, every port: setup");
+      for (int p = 0; p < PORTS; p++)
+        for (int k = 0; k < 4; k++) begin
+          bit [2:0] op  = unsup_op(k);
+          bit       hit = k / 2;
+          longint   latency;
+          id = issue(p, op, 5'(8 + p + k), hit ? x : m, cycle + 3);
+          expect_unsupported(id, $sformatf("opcode %0d, %s, bank %0d, port %0d", op, hit ? "hit" : "miss", b, p));
+          latency = book.txns[id].answered - book.txns[id].presented - 1;
+          `CHECK(book.txns[id].granted == book.txns[id].presented + 1,
+                 $sformatf("opcode %0d bank %0d port %0d: uncontended grant %0d cycles after presentation", op, b, p,
+                           book.txns[id].granted - book.txns[id].presented));
+          `CHECK(latency == 11, $sformatf("opcode %0d bank %0d port %0d: latency %0d edges", op, b, p, latency));
+        end
+      id = issue((b + 1) % PORTS, OP_LOOKUP, 0, x);
+      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(b)),
+                  $sformatf("bank %0d: entry unchanged after unsupported hits", b));
+      id = issue((b + 2) % PORTS, OP_LOOKUP, 0, m);
+      expect_word(id, response_word(ST_MISS), $sformatf("bank %0d: unsupported misses allocate nothing", b));
+    end
+
+    // every port to one bank in every cycle, then to all banks
+    at = cycle + 4;
+    for (int i = 0; i < 48; i++)
+      for (int p = 0; p < PORTS; p++) begin
+        int b = (i < 24) ? 3 : (i + p) % NUM_BANKS;
+        void'(issue(p, unsup_op(i + p), 5'(p + i), (i % 3 == 0) ? addr_of(b, 6, 21'h0_6100 + 21'(b))
+                                                                 : addr_of(b, 5, 21'h0_6000 + 21'(b)), at));
+      end
+    wait_idle();
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      reg_read(A_LOG_COUNT + 12'(4 * b), count);
+      `CHECK(count == 1, $sformatf("bank %0d: LOG_COUNT %0d after unsupported requests, expected 1", b, count));
+    end
+    check_registers();
+  endtask
+
+  // A full set whose victim is steered by lookups, then opcode op hits way h,
+  // which as a lookup would move the victim. The next miss must displace the
+  // victim as if the opcode had not come. spacing 0 sends the requests one at
+  // a time, otherwise opcode and miss go spacing grants apart.
+  task automatic unsup_plru(int b, int s, bit [2:0] op, int cfg, int spacing);
+    int        order [2];
+    int        h;
+    int        v;
+    int        id;
+    bit [2:0]  bits = 0;
+    bit [31:0] line [4];
+    bit [31:0] n  = addr_of(b, s, 21'h0_7F00 + 21'(s));
+    bit [31:0] n2 = addr_of(b, s, 21'h0_7E00 + 21'(s));
+    string     what = $sformatf("unsupported pseudo-LRU, opcode %0d, bank %0d set %0d, case %0d, spacing %0d",
+                                op, b, s, cfg, spacing);
+    if (cfg < 2) order = '{1, 3};
+    else         order = '{2, 0};
+    h = (cfg == 0) ? 0 : (cfg == 1) ? 1 : (cfg == 2) ? 3 : 2;
+    for (int w = 0; w < WAYS; w++) begin
+      line[w] = addr_of(b, s, 21'h0_7000 + 21'(16 * s + w));
+      void'(issue(0, OP_READ_SHARED, 5'(w), line[w]));
+      bits = tree_touch(bits, w);
+    end
+    wait_idle();
+    foreach (order[i]) begin
+      id = issue(1, OP_LOOKUP, 0, line[order[i]]);
+      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(order[i])), {what, ": steering lookup"});
+      bits = tree_touch(bits, order[i]);
+    end
+    v = tree_victim(bits);
+    `CHECK(tree_victim(tree_touch(bits, h)) != v, {what, ": the case does not tell unsupported from lookup"});
+    if (spacing == 0) begin
+      id = issue(2, op, 9, line[h]);
+      expect_unsupported(id, {what, ": hit"});
+      id = issue(3, op, 9, n);
+      expect_unsupported(id, {what, ": miss in the full set"});
+      id = issue(0, OP_READ_SHARED, 10, n);
+      expect_word(id, response_word(ST_DISPLACED, S_EXCLUSIVE, one(v), tag_field(line[v])),
+                  {what, ": the miss displaces the victim of before the opcode"});
+    end else begin
+      plan.push_back(step(op, 9, line[h], response_word(ST_UNSUPPORTED)));
+      plan.push_back(step(OP_READ_SHARED, 10, n, response_word(ST_DISPLACED, S_EXCLUSIVE, one(v), tag_field(line[v]))));
+      run_plan(b, spacing, what);
+    end
+
+    // way v is evicting now
+    id = issue(1, op, 11, line[v]);
+    expect_unsupported(id, {what, ": hit on the evicting entry"});
+    id = issue(2, op, 11, n2);
+    expect_unsupported(id, {what, ": miss in a full set with an evicting way"});
+    id = issue(3, op, 10, n);
+    expect_unsupported(id, {what, ": the displacing line while its victim is evicting"});
+    id = issue(0, OP_READ_SHARED, 11, n2);
+    expect_word(id, response_word(ST_RETRY), {what, ": a read shared in the same set is retried"});
+    for (int w = 0; w < WAYS; w++) begin
+      id = issue(w, OP_LOOKUP, 0, line[w]);
+      expect_word(id, response_word(ST_HIT, (w == v) ? S_EVICTING : S_EXCLUSIVE, one(w)),
+                  $sformatf("%s: way %0d unchanged", what, w));
+    end
+    id = issue(1, OP_WRITEBACK, 5'(v), line[v]);
+    expect_word(id, response_word(ST_HIT, S_EVICTING, one(v)), {what, ": writeback frees the evicting way"});
+    id = issue(2, op, 10, n);
+    expect_unsupported(id, {what, ": miss with the way free again"});
+    id = issue(3, OP_READ_SHARED, 10, n);
+    expect_word(id, response_word(ST_ALLOCATED), {what, ": displacing request sent again"});
+    wait_idle();
+  endtask
+
+  // One line, updated and then hit by opcode op at grant distances 1 to 5,
+  // and hit by op and then updated. The update after op must still append a
+  // record, and the rollback must restore the value from before it.
+  task automatic unsup_forwarding();
+    int b = 2;
+    for (int d = 1; d <= 5; d++)
+      for (int k = 0; k < 2; k++) begin
+        bit [2:0]  op = unsup_op(k + d);
+        int        s  = 160 + 2 * d + k;
+        bit [31:0] x  = addr_of(b, s, 21'h0_5100 + 21'(s));
+        bit [31:0] count;
+        int        id;
+        string     what = $sformatf("unsupported forwarding, opcode %0d, distance %0d", op, d);
+        commit();
+        id = issue(0, OP_READ_SHARED, 1, x);
+        expect_word(id, response_word(ST_ALLOCATED), {what, ": setup"});
+
+        // read shared, then the opcode
+        plan.push_back(step(OP_READ_SHARED, 2, x, response_word(ST_HIT, S_EXCLUSIVE, one(1))));
+        plan.push_back(step(op, 3, x, response_word(ST_UNSUPPORTED)));
+        plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_HIT, S_SHARED, one(1) | one(2))));
+        run_plan(b, d, {what, ", write then opcode"});
+
+        // the opcode, then read own, then the opcode again, in a new epoch
+        commit();
+        plan.push_back(step(op, 4, x, response_word(ST_UNSUPPORTED)));
+        plan.push_back(step(OP_READ_OWN, 5, x, response_word(ST_HIT, S_SHARED, one(1) | one(2))));
+        plan.push_back(step(op, 6, x, response_word(ST_UNSUPPORTED)));
+        plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_HIT, S_MODIFIED, one(5))));
+        run_plan(b, d, {what, ", opcode then write"});
+        reg_read(A_LOG_COUNT + 12'(4 * b), count);
+        `CHECK(count == 1, $sformatf("%s: LOG_COUNT %0d, expected 1 (the read own's record only)", what, count));
+        rollback();
+        `CHECK(cmd_done_code == EV_DONE, {what, ": rollback not completed with done"});
+        id = issue(1, OP_LOOKUP, 0, x);
+        expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), {what, ": rollback restores the read own"});
+        wait_idle();
+      end
+    commit();
+  endtask
+
+  // A log of 512 records: unsupported, never retry, and nothing appended.
+  task automatic unsup_full_log();
+    int        b        = 5;
+    bit [31:0] old_line = addr_of(b, 200, 21'h0_5A00);
+    bit [31:0] absent   = addr_of(b, 201, 21'h0_5A01);
+    bit [31:0] count;
+    int        id;
+    id = issue(0, OP_READ_OWN, 3, old_line);
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported, full log: setup");
+    commit();
+    fill_log(b, 0, LOG_DEPTH, 21'h0_5800);
+    wait_idle();
+    reg_read(A_LOG_COUNT + 12'(4 * b), count);
+    `CHECK(count == LOG_DEPTH, $sformatf("unsupported, full log: LOG_COUNT %0d, the setup needs 512", count));
+    for (int k = 0; k < 2; k++) begin
+      bit [2:0] op = unsup_op(k);
+      id = issue(1, op, 9, old_line);
+      expect_unsupported(id, $sformatf("full log: opcode %0d hit on an entry whose flag is clear", op));
+      id = issue(2, op, 9, addr_of(b, 0, 21'h0_5800));
+      expect_unsupported(id, $sformatf("full log: opcode %0d hit on a logged entry", op));
+      id = issue(3, op, 9, absent);
+      expect_unsupported(id, $sformatf("full log: opcode %0d miss with a free way", op));
+      id = issue(0, op, 9, addr_of(b, 1, 21'h0_5BBB));
+      expect_unsupported(id, $sformatf("full log: opcode %0d miss in a full set", op));
+    end
+    id = issue(1, OP_READ_SHARED, 9, absent);
+    expect_word(id, response_word(ST_RETRY), "unsupported, full log: an allocation is retried");
+    id = issue(2, OP_READ_SHARED, 9, old_line);
+    expect_word(id, response_word(ST_RETRY), "unsupported, full log: an update of a clear flag is retried");
+    id = issue(3, OP_LOOKUP, 0, old_line);
+    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "unsupported, full log: entry unchanged");
+    wait_idle();
+    reg_read(A_LOG_COUNT + 12'(4 * b), count);
+    `CHECK(count == LOG_DEPTH, $sformatf("unsupported, full log: LOG_COUNT %0d after the requests", count));
+    check_hw_events();
+    check_registers();
+    commit();
+  endtask
+
+  // One request on its own, with the change of both ECC counters of bank b
+  // held against the given one.
+  task automatic ecc_probe(int b, bit [2:0] op, bit [31:0] addr, bit [63:0] word, int d_corr, int d_uncorr,
+                           string what);
+    bit [31:0] c0, u0, c1, u1;
+    int        id;
+    wait_idle();
+    reg_read(A_ECC_CORR + 12'(4 * b), c0);
+    reg_read(A_ECC_UNCORR + 12'(4 * b), u0);
+    id = issue(b % PORTS, op, 5'(b + 3), addr);
+    expect_word(id, word, what);
+    wait_idle();
+    reg_read(A_ECC_CORR + 12'(4 * b), c1);
+    reg_read(A_ECC_UNCORR + 12'(4 * b), u1);
+    `CHECK(c1 - c0 == d_corr && u1 - u0 == d_uncorr,
+           $sformatf("%s: ECC_CORRECTED +%0d, ECC_UNCORRECT +%0d, expected +%0d and +%0d", what, c1 - c0, u1 - u0,
+                     d_corr, d_uncorr));
+  endtask
+
+  // A stream to bank 3: a write planted with an error, then probes of the
+  // line at grant distances 1, 4, 5 and 8 (lookups, or opcodes 6 and 7), and
+  // a lookup at 9. Forwarded ways (1 and 4) are not checked.
+  task automatic ecc_stream(int s, int bit_a, int bit_b, bit unsup, output int d_corr, output int d_uncorr);
+    int        b  = 3;
+    int        p  = 3;
+    bit [31:0] x  = addr_of(b, s, 21'h0_5E00 + 21'(s));
+    bit        double_error = (bit_a != bit_b);
+    bit [63:0] read_word = double_error ? response_word(ST_UNCORRECTABLE) : response_word(ST_HIT, S_EXCLUSIVE, one(1));
+    string     what = $sformatf("unsupported ecc stream, %s error, %s probes", double_error ? "double" : "single",
+                                unsup ? "opcode 6/7" : "lookup");
+    int        ids [12];
+    longint    at;
+    bit [31:0] c0, u0, c1, u1;
+    wait_idle();
+    reg_read(A_ECC_CORR + 12'(4 * b), c0);
+    reg_read(A_ECC_UNCORR + 12'(4 * b), u0);
+    reg_write_task(A_ERR_INJECT, inject(b, 0, bit_a, bit_b));
+    at = cycle + 6;
+    for (int i = 0; i < 12; i++) begin
+      case (i)
+        1:          ids[i] = issue(p, OP_READ_SHARED, 1, x, at + i);
+        2, 5, 6, 9: ids[i] = issue(p, unsup ? unsup_op(i) : OP_LOOKUP, 0, x, at + i);
+        10:         ids[i] = issue(p, OP_LOOKUP, 0, x, at + i);
+        default:    ids[i] = issue(p, OP_LOOKUP, 0, addr_of(b, 240 + i % 8, 21'h1F_0F00), at + i);
+      endcase
+    end
+    expect_word(ids[1], response_word(ST_ALLOCATED), {what, ": planted write"});
+    expect_word(ids[2], unsup ? response_word(ST_UNSUPPORTED) : response_word(ST_HIT, S_EXCLUSIVE, one(1)),
+                {what, ": distance 1, forwarded"});
+    expect_word(ids[5], unsup ? response_word(ST_UNSUPPORTED) : response_word(ST_HIT, S_EXCLUSIVE, one(1)),
+                {what, ": distance 4, forwarded"});
+    expect_word(ids[6], unsup ? response_word(ST_UNSUPPORTED) : read_word, {what, ": distance 5, array"});
+    expect_word(ids[9], unsup ? response_word(ST_UNSUPPORTED) : read_word, {what, ": distance 8, array"});
+    expect_word(ids[10], read_word, {what, ": lookup at distance 9"});
+    for (int i = 1; i < 12; i++)
+      `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i, {what, ": stream not back to back"});
+    wait_idle();
+    reg_read(A_ECC_CORR + 12'(4 * b), c1);
+    reg_read(A_ECC_UNCORR + 12'(4 * b), u1);
+    d_corr   = int'(c1 - c0);
+    d_uncorr = int'(u1 - u0);
+    `CHECK(d_corr == (double_error ? 0 : 3) && d_uncorr == (double_error ? 3 : 0),
+           $sformatf("%s: ECC_CORRECTED +%0d, ECC_UNCORRECT +%0d", what, d_corr, d_uncorr));
+  endtask
+
+  task automatic unsup_ecc();
+    bit [31:0] x  = addr_of(1, 9, 21'h0_5C00);
+    bit [31:0] y  = addr_of(1, 9, 21'h0_5C01);
+    bit [31:0] x2 = addr_of(2, 33, 21'h0_5D00);
+    bit [31:0] y2 = addr_of(2, 33, 21'h0_5D01);
+    int        id;
+    int        dc [4];
+    int        du [4];
+
+    // single error: unsupported, counted as a lookup, the entry not rewritten
+    reg_write_task(A_ERR_INJECT, inject(1, 0, 7, 7));
+    id = issue(0, OP_READ_SHARED, 1, x);
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: allocation with a single error");
+    cycles(10);
+    reg_check(A_ERR_INJECT);
+    ecc_probe(1, OP_LOOKUP, x, response_word(ST_HIT, S_EXCLUSIVE, one(1)), 1, 0, "lookup of a corrected entry");
+    ecc_probe(1, OP_UNSUPPORTED_6, x, response_word(ST_UNSUPPORTED), 1, 0, "opcode 6 hit on a corrected entry");
+    ecc_probe(1, OP_UNSUPPORTED_7, x, response_word(ST_UNSUPPORTED), 1, 0, "opcode 7 hit on a corrected entry");
+    ecc_probe(1, OP_UNSUPPORTED_6, y, response_word(ST_UNSUPPORTED), 1, 0, "opcode 6 miss, corrected way in the set");
+    ecc_probe(1, OP_UNSUPPORTED_7, y, response_word(ST_UNSUPPORTED), 1, 0, "opcode 7 miss, corrected way in the set");
+    ecc_probe(1, OP_LOOKUP, x, response_word(ST_HIT, S_EXCLUSIVE, one(1)), 1, 0,
+              "corrected entry still in the array after opcodes 6 and 7");
+
+    // double error: unsupported goes before uncorrectable, counted as a lookup
+    reg_write_task(A_ERR_INJECT, inject(2, 0, 3, 40));
+    id = issue(0, OP_READ_OWN, 1, x2);
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: allocation with a double error");
+    cycles(10);
+    reg_check(A_ERR_INJECT);
+    ecc_probe(2, OP_LOOKUP, x2, response_word(ST_UNCORRECTABLE), 0, 1, "lookup of an uncorrectable entry");
+    ecc_probe(2, OP_UNSUPPORTED_6, x2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 6 hit on an uncorrectable entry");
+    ecc_probe(2, OP_UNSUPPORTED_7, x2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 7 hit on an uncorrectable entry");
+    ecc_probe(2, OP_UNSUPPORTED_6, y2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 6 miss in an uncorrectable set");
+    ecc_probe(2, OP_UNSUPPORTED_7, y2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 7 miss in an uncorrectable set");
+    ecc_probe(2, OP_LOOKUP, x2, response_word(ST_UNCORRECTABLE), 0, 1, "uncorrectable entry after opcodes 6 and 7");
+    ecc_probe(2, OP_READ_SHARED, y2, response_word(ST_UNCORRECTABLE), 0, 1, "uncorrectable set changes nothing");
+
+    // a single error in way 0 and a double error in way 1 of one set: both
+    // counters step, for a lookup and for opcodes 6 and 7 alike
+    reg_write_task(A_ERR_INJECT, inject(1, 0, 9, 9));
+    id = issue(0, OP_READ_SHARED, 1, addr_of(1, 12, 21'h0_5C10));
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: way 0 with a single error");
+    wait_idle();
+    reg_write_task(A_ERR_INJECT, inject(1, 0, 2, 50));
+    id = issue(0, OP_READ_SHARED, 2, addr_of(1, 12, 21'h0_5C11));
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: way 1 with a double error");
+    cycles(10);
+    ecc_probe(1, OP_LOOKUP, addr_of(1, 12, 21'h0_5C10), response_word(ST_UNCORRECTABLE), 1, 1,
+              "lookup of a set with a corrected and an uncorrectable way");
+    ecc_probe(1, OP_UNSUPPORTED_6, addr_of(1, 12, 21'h0_5C10), response_word(ST_UNSUPPORTED), 1, 1,
+              "opcode 6 in a set with a corrected and an uncorrectable way");
+    ecc_probe(1, OP_UNSUPPORTED_7, addr_of(1, 12, 21'h0_5C12), response_word(ST_UNSUPPORTED), 1, 1,
+              "opcode 7 miss in a set with a corrected and an uncorrectable way");
+
+    // streams with forwarded and array reads, opcodes against lookups
+    ecc_stream(77, 12, 13, 0, dc[0], du[0]);
+    ecc_stream(78, 12, 13, 1, dc[1], du[1]);
+    ecc_stream(79, 30, 30, 0, dc[2], du[2]);
+    ecc_stream(80, 30, 30, 1, dc[3], du[3]);
+    `CHECK(dc[1] == dc[0] && du[1] == du[0], "double error stream: opcodes 6/7 not counted as lookups");
+    `CHECK(dc[3] == dc[2] && du[3] == du[2], "single error stream: opcodes 6/7 not counted as lookups");
+    check_registers();
+  endtask
+
+  // Requests granted one cycle before to 150 cycles after a rollback's
+  // acceptance, with a log of 200 records in bank 4, so that the last ones
+  // meet the replay. From a+1 until the done event they get nack.
+  task automatic unsup_rollback();
+    int        b = 4;
+    bit [31:0] x = addr_of(b, 60, 21'h0_5F00);
+    int        offsets [10] = '{-1, 0, 1, 2, 5, 12, 30, 60, 100, 150};
+    int        ids [10];
+    longint    a;
+    longint    at;
+    int        id;
+    id = issue(0, OP_READ_SHARED, 2, x);
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported rollback: setup");
+    commit();
+    fill_log(b, 0, 200, 21'h0_5F10);
+    wait_idle();
+    at = cycle + 8;
+    foreach (offsets[i])
+      ids[i] = issue(i % PORTS, unsup_op(i), 5'(i), (i % 2) ? x : addr_of(i % NUM_BANKS, 61, 21'h0_5FF0),
+                     at + offsets[i] - 1);
+    command(CMD_ROLLBACK, a, at);
+    `CHECK(a == at, "unsupported rollback: rollback not accepted in the planned cycle");
+    wait_command();
+    `CHECK(cmd_done_code == EV_DONE, "unsupported rollback: rollback not completed with done");
+    $display("unsupported: rollback accepted at %0d, done seen at %0d", a, cmd_done_cycle);
+    foreach (offsets[i]) begin
+      bit during = offsets[i] >= 1;
+      wait_txn(ids[i]);
+      `CHECK(book.txns[ids[i]].granted == a + offsets[i],
+             $sformatf("unsupported rollback: request granted %0d cycles after the acceptance, planned %0d",
+                       book.txns[ids[i]].granted - a, offsets[i]));
+      if (during)
+        `CHECK(book.txns[ids[i]].granted < cmd_done_cycle,
+               $sformatf("unsupported rollback: request planned %0d cycles after the acceptance not granted before the done event",
+                         offsets[i]));
+      expect_word(ids[i], response_word(during ? ST_NACK : ST_UNSUPPORTED),
+                  $sformatf("opcode %0d granted %0d cycles after a rollback's acceptance%s", unsup_op(i), offsets[i],
+                            offsets[i] >= 30 ? ", during the replay" : ""));
+    end
+    for (int k = 0; k < 2; k++) begin
+      id = issue(k, unsup_op(k), 1, x);
+      expect_unsupported(id, $sformatf("opcode %0d after the rollback", unsup_op(k)));
+    end
+    id = issue(2, OP_LOOKUP, 0, x);
+    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(2)), "unsupported rollback: entry of the last epoch kept");
+    id = issue(3, OP_LOOKUP, 0, addr_of(b, 0, 21'h0_5F10));
+    expect_word(id, response_word(ST_MISS), "unsupported rollback: allocation of the epoch undone");
+    wait_idle();
+    check_registers();
+  endtask
+
+  // After a failed rollback opcodes 6 and 7 get nack on every port and bank,
+  // until the core reset.
+  task automatic unsup_failed_rollback();
+    int        b = 7;
+    bit [31:0] x = addr_of(b, 70, 21'h0_6200);
+    bit [1:0]  code;
+    int        id;
+    id = issue(0, OP_READ_SHARED, 1, x);
+    expect_word(id, response_word(ST_ALLOCATED), "unsupported failed rollback: setup");
+    commit();
+    reg_write_task(A_ERR_INJECT, inject(b, 2, 5, 28));
+    fill_log(b, 10, 5, 21'h0_6210);
+    wait_idle();
+    reg_check(A_ERR_INJECT);
+    run_command(CMD_ROLLBACK, code);
+    `CHECK(code == EV_ROLLBACK_FAILED, "unsupported failed rollback: the rollback did not fail");
+    reg_check(A_STATUS);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < 2; k++) begin
+        id = issue(p, unsup_op(k), 5'(p), x);
+        expect_word(id, response_word(ST_NACK), $sformatf("opcode %0d hit after a failed rollback, port %0d",
+                                                          unsup_op(k), p));
+      end
+    for (int bb = 0; bb < NUM_BANKS; bb++) begin
+      id = issue(bb % PORTS, unsup_op(bb), 5'(bb), addr_of(bb, 71, 21'h0_6300));
+      expect_word(id, response_word(ST_NACK), $sformatf("opcode %0d after a failed rollback, bank %0d",
+                                                        unsup_op(bb), bb));
+    end
+    cycles(20);
+    pulse_reset(1, 0, 31.007);
+    wait_link();
+    reg_check(A_STATUS);
+    for (int p = 0; p < PORTS; p++) begin
+      id = issue(p, unsup_op(p), 5'(p), x);
+      expect_unsupported(id, $sformatf("opcode %0d after the core reset, port %0d", unsup_op(p), p));
+    end
+    id = issue(0, OP_LOOKUP, 0, x);
+    expect_word(id, response_word(ST_MISS), "unsupported failed rollback: directory swept");
+    wait_idle();
+  endtask
+
+  task automatic test_unsupported();
+    release_resets();
+    unsup_ports_banks();
+    for (int k = 0; k < 8; k++)
+      unsup_plru(6, 130 + k, unsup_op(k / 4 + k), k % 4, 0);
+    for (int d = 1; d <= 5; d++)
+      for (int k = 0; k < 2; k++)
+        unsup_plru(6, 140 + 2 * d + k, unsup_op(k), (d + 2 * k) % 4, d);
+    unsup_forwarding();
+    unsup_full_log();
+    unsup_ecc();
+    unsup_rollback();
+    unsup_failed_rollback();
+    check_hw_events();
+    check_registers();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2993,6 +3463,7 @@
       "random":     begin cycle_limit = 200000; test_random();      end
       "arrays":     begin cycle_limit = 200000; test_arrays();      end
       "protocol":   begin cycle_limit = 40000;  test_protocol();    end
+      "unsupported": begin cycle_limit = 60000; test_unsupported(); end
       default: fail_msg($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
--- a/tb/dir_bank_r6_tb.sv
+++ b/tb/dir_bank_r6_tb.sv
@@ -17,6 +17,13 @@
   localparam int TAG_BITS   = 32 - TAG_LOW;
 
   localparam int LATENCY    = 5;
+
+  // Release 1.2: opcodes 6 and 7 are answered unsupported, status 7 with
+  // every other field zero, and change nothing. Named here, so that the
+  // bench does not rest on the RTL package for it.
+  localparam logic [2:0] OP_UNSUPPORTED_6 = 3'd6;
+  localparam logic [2:0] OP_UNSUPPORTED_7 = 3'd7;
+  localparam logic [2:0] RSP_UNSUPPORTED  = 3'd7;
   localparam int EDGE_LIMIT = 3000;
 
   // ---------------------------------------------------------------------------
@@ -146,7 +153,8 @@
     end
   endfunction
 
-  // Lookup and read own are the only opcodes modelled.
+  // Lookup, read own and the unsupported opcodes 6 and 7 are the only
+  // opcodes modelled.
   function automatic logic [59:0] predict(logic [2:0] op, int core, logic [7:0] set, logic [21:0] tag);
     logic [31:0] owner    = 32'h1 << core;
     int          hit      = -1;
@@ -161,6 +169,9 @@
       if (directory[set][w].state == STATE_EVICTING) evicting = 1'b1;
     end
 
+    // no write, no pseudo-LRU update
+    if (op == OP_UNSUPPORTED_6 || op == OP_UNSUPPORTED_7) return response(RSP_UNSUPPORTED);
+
     if (op == OP_LOOKUP) begin
       if (hit < 0) return response(STATUS_MISS);
       touch(set, hit);
@@ -313,8 +324,25 @@
   logic [31:0] line_c;
   logic [31:0] line_d;
   logic [31:0] line_e;
+  logic [31:0] line_u [6];
   string       test_name = "r6";
 
+  // No entry is planted with an error here, so no request, a lookup or an
+  // unsupported one, may raise an ECC status pulse.
+  bit ecc_faulted = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (armed && !ecc_faulted && (sts_ecc_corrected !== 1'b0 || sts_ecc_uncorrectable !== 1'b0)) begin
+      check(1'b0, $sformatf("ECC status pulse (corrected %b, uncorrectable %b) with no error planted",
+                            sts_ecc_corrected, sts_ecc_uncorrectable));
+      ecc_faulted = 1'b1;
+    end
+  end
+
+  function automatic logic [31:0] line_at(int set, int tag);
+    return (32'(tag) << TAG_LOW) | (32'(set) << SET_LOW);
+  endfunction
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     $display("NUM_BANKS %0d: set addr[%0d:%0d], tag addr[31:%0d] (%0d bits), TAG_W %0d",
@@ -379,6 +407,48 @@
     send("read own E2 again, set still full", OP_READ_OWN, 5, line_e);
     drain();
 
+    // Release 1.2: opcodes 6 and 7 at hit and miss, one at a time and back to
+    // back. The lines of a fresh set alternate in address bit 31.
+    for (int w = 0; w < 6; w++) line_u[w] = line_at(8'h45, 16'h0100 + w) | (w % 2 ? 32'h8000_0000 : 32'h0);
+    send("opcode 6 miss in an empty set", OP_UNSUPPORTED_6, 7, line_u[0]);
+    drain();
+    send("opcode 7 miss in an empty set", OP_UNSUPPORTED_7, 7, line_u[1]);
+    drain();
+    send("lookup U0 after the opcodes, still a miss", OP_LOOKUP, 0, line_u[0]);
+    drain();
+    for (int w = 0; w < 4; w++) send($sformatf("read own U%0d by core %0d", w, w + 1), OP_READ_OWN, w + 1, line_u[w]);
+    drain();
+    send("opcode 6 hit on U1", OP_UNSUPPORTED_6, 9, line_u[1]);
+    drain();
+    send("opcode 7 hit on U2", OP_UNSUPPORTED_7, 9, line_u[2]);
+    drain();
+    send("lookup U1 to steer", OP_LOOKUP, 0, line_u[1]);
+    drain();
+    send("lookup U3 to steer", OP_LOOKUP, 0, line_u[3]);
+    drain();
+    check(victim(set_of(line_u[0])) == 0, "the steering must leave way 0 (U0) as the pseudo-LRU victim");
+    // as lookups, these two would turn the victim to way 2
+    send("opcode 6 hit on the victim U0", OP_UNSUPPORTED_6, 9, line_u[0]);
+    send("opcode 7 hit on the victim U0, back to back", OP_UNSUPPORTED_7, 9, line_u[0]);
+    send("opcode 6 miss in the full set, back to back", OP_UNSUPPORTED_6, 9, line_u[4]);
+    drain();
+    check(directory[set_of(line_u[0])][victim(set_of(line_u[0]))].tag == tag_of(line_u[0]),
+          "opcodes 6 and 7 must leave U0 as the pseudo-LRU victim");
+    send("read own U4 displaces U0", OP_READ_OWN, 5, line_u[4]);
+    drain();
+    send("opcode 7 hit on the evicting U0", OP_UNSUPPORTED_7, 9, line_u[0]);
+    drain();
+    send("opcode 6 miss in the full set with U0 evicting", OP_UNSUPPORTED_6, 9, line_u[5]);
+    drain();
+    // back to back on one entry around a write
+    send("opcode 6 hit on U1 before a write", OP_UNSUPPORTED_6, 9, line_u[1]);
+    send("read own U1 by core 6, next cycle", OP_READ_OWN, 6, line_u[1]);
+    send("opcode 7 hit on U1 after the write, next cycle", OP_UNSUPPORTED_7, 9, line_u[1]);
+    send("lookup U1 after the write", OP_LOOKUP, 0, line_u[1]);
+    send("lookup U0 still evicting", OP_LOOKUP, 0, line_u[0]);
+    send("lookup U2 unchanged", OP_LOOKUP, 0, line_u[2]);
+    drain();
+
     // No late or extra responses
     repeat (2 * LATENCY) @(negedge clk_core);
     check(pending.size() == 0, "responses are missing");
