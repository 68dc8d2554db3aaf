diff -ruN a/tb/hn_wdb_tb.sv b/tb/hn_wdb_tb.sv
--- a/tb/hn_wdb_tb.sv	2026-12-24 04:30:48.347447039 +0000
+++ b/tb/hn_wdb_tb.sv	2026-12-24 04:30:48.351110491 +0000
@@ -1135,6 +1135,45 @@
     reg_write(A_CTRL, {26'd0, 2'b01, 2'b00, rel_en, req_en});
   endtask
 
+  function automatic logic [31:0] ctrl_word(bit req_en, bit rel_en, int reserve);
+    return {26'd0, 2'(reserve), 2'b00, rel_en, req_en};
+  endfunction
+
+  function automatic logic [31:0] status_word(int live, int req, int dat0, int dat1);
+    return {4'd0, 4'(dat1), 4'd0, 4'(dat0), 4'd0, 4'(req), 2'd0, 6'(live)};
+  endfunction
+
+  // the word goes through a variable because the simulator (5.046) passes 0 for
+  // a function call written among the arguments of new
+  function automatic RegOp ctrl_op(bit req_en, bit rel_en, int reserve);
+    logic [31:0] data;
+    RegOp op;
+    data = ctrl_word(req_en, rel_en, reserve);
+    op = new(1, A_CTRL, data, 4'hf);
+    return op;
+  endfunction
+
+  task automatic set_reserve(int reserve);
+    reg_write(A_CTRL, ctrl_word(1, 1, reserve));
+  endtask
+
+  // a full line of its own, so that only credits can hold it back
+  function automatic Write spare_write(int port);
+    Write w = make_write(port, 7'h1d, 3'd6, {46'h5_0000 + 46'(writes.size()), 6'd0});
+    submit(w);
+    return w;
+  endfunction
+
+  task automatic expect_waiting(string name, Write w, int cycles = 40);
+    tick(cycles);
+    if (w.state == W_DONE) fail($sformatf("%s: write %0d left in cycle %0d", name, w.id, w.t_flit));
+  endtask
+
+  task automatic expect_leaves(string name, Write w, int at);
+    wait_done(w);
+    if (w.t_flit != at) fail($sformatf("%s: write %0d left in cycle %0d, expected %0d", name, w.id, w.t_flit, at));
+  endtask
+
   // tests
 
   task automatic test_workload();
@@ -1702,6 +1741,168 @@
     end
     mem_mode = MM_PROMPT;
     drain();
+
+    credit_reserve();
+  endtask
+
+  task automatic credit_reserve();
+    Write w, a, b;
+    RegOp op;
+    int pulse_at, at, start, short_link;
+
+    // use up the 14 credits that the rows above leave on each link
+    mem_mode = MM_HOLD;
+    auto_beats = 1;
+    dat_mode = DM_LINES;
+    reg_expect(A_STATUS, status_word(0, 14, 14, 14));
+    for (int k = 0; k < 14; k++) void'(spare_write(k % 2));
+    drain();
+    reg_expect(A_STATUS, 32'h0);
+
+    // each value with the DAT links below, at and above it
+    for (int v = 1; v <= 3; v++) begin
+      string name = $sformatf("CREDIT_RESERVE %0d", v);
+      set_reserve(v);
+      reg_expect(A_CTRL, ctrl_word(1, 1, v));
+      mem_credits_grant(0, 1);
+      w = spare_write(v % 2);
+      expect_waiting({name, ", DAT links one below"}, w);
+      reg_expect(A_STATUS, status_word(1, 1, v - 1, v - 1));
+      short_link = 1 + v % 2;
+      mem_credits_grant(3 - short_link, 1);
+      expect_waiting($sformatf("%s, mc_dat%0d one below", name, short_link - 1), w, 30);
+      pulse_at = cycle + 1;
+      mem_credits_grant(short_link, 1);
+      expect_leaves({name, ", DAT links at it"}, w, pulse_at + 5);
+
+      // the REQ link still needs one credit, and no more
+      mem_credits_grant(1, 2);
+      mem_credits_grant(2, 2);
+      w = spare_write(1 - v % 2);
+      expect_waiting({name, ", DAT links above it, no REQ credit"}, w);
+      reg_expect(A_STATUS, status_word(1, 0, v + 1, v + 1));
+      pulse_at = cycle + 1;
+      mem_credits_grant(0, 1);
+      expect_leaves({name, ", DAT links above it, one REQ credit"}, w, pulse_at + 5);
+      tick(4);
+      reg_expect(A_STATUS, status_word(0, 0, v, v));
+    end
+
+    // raised over the DAT count while a line waits, then lowered to let it go
+    set_reserve(1);
+    a = spare_write(0);
+    b = spare_write(1);
+    expect_waiting("two lines with no REQ credit", b);
+    mem_credits_grant(0, 1);
+    tick(20);
+    if ((a.state == W_DONE) == (b.state == W_DONE)) fail("one REQ credit did not release exactly one of two lines");
+    w = a.state == W_DONE ? b : a;
+    set_reserve(3);
+    mem_credits_grant(0, 1);
+    expect_waiting("CREDIT_RESERVE raised from 1 to 3 over 2 DAT credits", w);
+    reg_expect(A_STATUS, status_word(1, 1, 2, 2));
+    op = ctrl_op(1, 1, 2);
+    write_ops.push_back(op);
+    while (!op.done) tick();
+    at = op.t_addr + 1;
+    // the pick in the cycle that ends at the write's edge still compares with 3
+    expect_leaves("CREDIT_RESERVE lowered from 3 to 2 over 2 DAT credits", w, at + 4);
+
+    // raised from 1 to 3 over 2 DAT credits, with the REQ credit usable in the
+    // cycle that ends at the write's edge, then one cycle later
+    for (int late = 0; late < 2; late++) begin
+      mem_credits_grant(1, 1);
+      mem_credits_grant(2, 1);
+      set_reserve(1);
+      w = spare_write(late);
+      expect_waiting("line with no REQ credit", w);
+      to_odd_cycle();
+      start = cycle;
+      op = ctrl_op(1, 1, 3);
+      write_ops.push_back(op);
+      run_to(start + 4 + late);
+      mem_credits_grant(0, 1);
+      while (!op.done) tick();
+      at = op.t_addr + 1;
+      if (at != start + 6) fail($sformatf("CTRL write took effect at edge %0d, expected %0d", at, start + 6));
+      if (late) begin
+        expect_waiting("CREDIT_RESERVE raised a cycle before the REQ credit", w, 20);
+        set_reserve(2);
+        wait_done(w);
+      end else begin
+        expect_leaves("CREDIT_RESERVE raised at the edge that ends the pick cycle", w, at + 3);
+      end
+    end
+
+    // two lines on 2 DAT credits with CREDIT_RESERVE 2: a DAT credit added at the first
+    // pick's edge keeps the count for the second, one sampled in the pick cycle counts a cycle later
+    for (int late = 0; late < 2; late++) begin
+      string name = late ? "DAT credits sampled in the pick cycle" : "DAT credits added at the pick edge";
+      int x;
+      mem_credits_grant(1, 1);
+      mem_credits_grant(2, 1);
+      a = spare_write(0);
+      b = spare_write(1);
+      expect_waiting("two lines with no REQ credit", b);
+      reg_expect(A_STATUS, status_word(2, 0, 2, 2));
+      x = cycle + 1;
+      mem_credits_grant(0, 2);
+      run_to(x + 1 + late);
+      mem_credits_grant(1, 1);
+      mem_credits_grant(2, 1);
+      run_to(x + 12);
+      expect_flit_cycles(name, x, x + 10, '{x + 5, x + 6 + late});
+      reg_expect(A_STATUS, status_word(0, 0, 1, 1));
+    end
+
+    // a write of 0 keeps the field, so a line with a REQ credit and no DAT credit waits
+    set_reserve(1);
+    w = spare_write(0);
+    mem_credits_grant(0, 1);
+    wait_done(w);
+    mem_credits_grant(0, 1);
+    w = spare_write(1);
+    expect_waiting("no DAT credit", w, 30);
+    reg_write(A_CTRL, ctrl_word(1, 1, 0));
+    expect_waiting("no DAT credit after a write of 0 to CREDIT_RESERVE", w);
+    reg_expect(A_CTRL, ctrl_word(1, 1, 1));
+    reg_expect(A_ERR, 32'h10);
+    reg_write(A_ERR, 32'h10);
+    pulse_at = cycle + 1;
+    mem_credits_grant(1, 1);
+    mem_credits_grant(2, 1);
+    expect_leaves("one DAT credit after a write of 0", w, pulse_at + 5);
+    tick(4);
+    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_ERR, 32'h0);
+
+    // credits returned in the cycle after each flit: 5 + CREDIT_RESERVE keep one line a
+    // cycle, one fewer lets five lines leave in every six cycles
+    mem_mode = MM_PROMPT;
+    for (int credits = 7; credits <= 8; credits++) begin
+      Write batch[$];
+      int first, last;
+      for (int l = 0; l < 3; l++) mem_credits_grant(l, credits == 7 ? 7 : 1);
+      reg_write(A_CTRL, ctrl_word(1, 0, 3));
+      for (int k = 0; k < 24; k++) batch.push_back(spare_write(k % 2));
+      foreach (batch[k]) wait_owned(batch[k]);
+      while (line_queue.size() > 0 || current[0] != null || current[1] != null) tick();
+      tick(6);
+      reg_expect(A_STATUS, status_word(24, credits, credits, credits));
+      reg_write(A_CTRL, ctrl_word(1, 1, 3));
+      foreach (batch[k]) wait_done(batch[k]);
+      first = batch[0].t_flit;
+      last = batch[0].t_flit;
+      foreach (batch[k]) begin
+        if (batch[k].t_flit < first) first = batch[k].t_flit;
+        if (batch[k].t_flit > last) last = batch[k].t_flit;
+      end
+      expect_equal($sformatf("cycles from first to last of 24 lines at %0d credits, CREDIT_RESERVE 3", credits),
+                   last - first, credits == 8 ? 23 : 27);
+      tick(10);
+    end
+    set_reserve(1);
+    drain();
   endtask
 
   function automatic void mem_credits_grant(int link, int count);
@@ -1992,8 +2193,13 @@
     logic [31:0] data;
     RegOp op;
     int at, queued;
+    RegOp first_read = new(0, A_CTRL, '0, '0);
     cycle_limit = 6000;
+    // a read waiting through the reset is taken before start-up's writes
+    read_ops.push_back(first_read);
     start_up(8);
+    if (!first_read.done || first_read.rdata != ctrl_word(0, 1, 1))
+      fail($sformatf("CTRL read after reset gives %h, expected %h", first_read.rdata, ctrl_word(0, 1, 1)));
 
     // reset values, CTRL as start-up wrote it
     reg_expect(A_CTRL, 32'h13);
@@ -2183,11 +2389,40 @@
 
     reg_expect(A_LINE_COUNT, model.line_count);
     reg_expect(A_REQ_COUNT, model.req_count);
+
+    // CREDIT_RESERVE: each legal value, a write of 0, then writes with byte 0 off
+    for (int v = 3; v >= 1; v--) begin
+      reg_write(A_CTRL, ctrl_word(1, 1, v));
+      reg_expect(A_CTRL, ctrl_word(1, 1, v));
+    end
+    reg_write(8'h02, ctrl_word(1, 1, 2));
+    reg_expect(A_CTRL, ctrl_word(1, 1, 2));
+    reg_expect(A_ERR, 32'h0);
+    reg_write(A_CTRL, ctrl_word(1, 0, 0));
+    reg_expect(A_CTRL, ctrl_word(1, 0, 2));
+    reg_expect(A_ERR, 32'h10);
+    reg_write(A_ERR, 32'h0f);
+    reg_expect(A_ERR, 32'h10);
+    reg_write(A_ERR, 32'h10, 4'b1110);
+    reg_expect(A_ERR, 32'h10);
+    reg_write(A_ERR, 32'h10);
+    reg_expect(A_ERR, 32'h0);
+    reg_write(A_CTRL, 32'h0000_0100, 4'b0010);
+    reg_expect(A_CTRL, ctrl_word(1, 0, 2));
+    reg_expect(A_ERR, 32'h0);
+    reg_expect(A_LINE_COUNT, 32'h0);
+    reg_write(A_CTRL, 32'hffff_ffff, 4'b1110);
+    reg_expect(A_CTRL, ctrl_word(1, 0, 2));
+    reg_write(A_CTRL, 32'hffff_ffcc, 4'b1110);
+    reg_expect(A_CTRL, ctrl_word(1, 0, 2));
+    reg_expect(A_ERR, 32'h0);
+    set_reserve(1);
+    reg_expect(A_CTRL, 32'h13);
   endtask
 
   task automatic test_core_reset();
     RegOp op, late, enable;
-    Write fresh;
+    Write fresh, w;
     Beat  old;
     int   e, f, at, start;
     cycle_limit = 5000;
@@ -2341,6 +2576,44 @@
     gen_on = 1;
     tick(100);
     drain();
+
+    // CREDIT_RESERVE at 3 through a core reset, with a read and a write waiting for
+    // the first address ready after it, then one credit a link
+    set_reserve(3);
+    reg_expect(A_CTRL, ctrl_word(1, 1, 3));
+    mem_grant = 1;
+    mem_mode = MM_HOLD;
+    to_odd_cycle();
+    rst_drive = 0;
+    tick(4);
+    e = core_e;
+    op = new(0, A_CTRL, '0, '0);
+    read_ops.push_back(op);
+    enable = ctrl_op(1, 1, 2);
+    write_ops.push_back(enable);
+    tick(4);
+    rst_drive = 1;
+    while (!op.done || !enable.done) tick();
+    f = core_f;
+    start = (f + 3) + ((f + 3) % 2);
+    if (op.t_addr != start + 2) fail($sformatf("CTRL read taken at edge %0d, expected %0d", op.t_addr, start + 2));
+    if (enable.t_addr != start + 2) fail($sformatf("CTRL write taken at edge %0d, expected %0d", enable.t_addr, start + 2));
+    expect_equal("CTRL read in the first cycle after the core reset", op.rdata, ctrl_word(0, 1, 1));
+    reg_expect(A_CTRL, ctrl_word(1, 1, 2));
+    w = make_write(0, 7'h1d, 3'd6, {46'h6_0000, 6'd0});
+    submit(w);
+    expect_waiting("one DAT credit with CREDIT_RESERVE 2 after the core reset", w);
+    reg_expect(A_STATUS, status_word(1, 1, 1, 1));
+    op = ctrl_op(1, 1, 1);
+    write_ops.push_back(op);
+    while (!op.done) tick();
+    at = op.t_addr + 1;
+    expect_leaves("CREDIT_RESERVE lowered to 1 after the core reset", w, at + 4);
+    mem_mode = MM_PROMPT;
+    for (int l = 0; l < 3; l++) mem_credits_grant(l, 8);
+    gen_on = 1;
+    tick(100);
+    drain();
   endtask
 
   // rst_n low for one, two and three edges from edge e, of either parity against aclk, with a
@@ -2412,7 +2685,7 @@
   endtask
 
   task automatic test_axi_reset();
-    RegOp op;
+    RegOp op, change;
     logic [31:0] data;
     int lines_before;
     cycle_limit = 5000;
@@ -2476,6 +2749,30 @@
     gen_on = 1;
     tick(100);
     drain();
+
+    // CREDIT_RESERVE at 3 through a slave reset alone, under traffic, with a read and a
+    // write waiting for the first address ready after it
+    set_reserve(3);
+    gen_on = 1;
+    tick(40);
+    to_odd_cycle();
+    arst_drive = 0;
+    tick(12);
+    op = new(0, A_CTRL, '0, '0);
+    read_ops.push_back(op);
+    change = ctrl_op(1, 1, 2);
+    write_ops.push_back(change);
+    tick(4);
+    to_odd_cycle();
+    arst_drive = 1;
+    while (!op.done || !change.done) tick();
+    if (op.t_addr != axi_f + 6) fail($sformatf("CTRL read taken at edge %0d, expected %0d", op.t_addr, axi_f + 6));
+    if (change.t_addr != axi_f + 6) fail($sformatf("CTRL write taken at edge %0d, expected %0d", change.t_addr, axi_f + 6));
+    expect_equal("CTRL read in the first cycle after the slave's reset", op.rdata, ctrl_word(1, 1, 3));
+    reg_expect(A_CTRL, ctrl_word(1, 1, 2));
+    tick(60);
+    set_reserve(1);
+    drain();
   endtask
 
   // a write response and a read response waiting (bready and rready low) through a slave
@@ -2617,6 +2914,7 @@
           set_ctrl(1, 1);
         end
         4: set_node_ids(11'(rng.range(0, 2047)), 11'(rng.range(0, 2047)));
+        5: set_reserve(rng.range(1, 3));
         default: ;
       endcase
     end
diff -ruN a/tb/hn_wdb_tb_pkg.sv b/tb/hn_wdb_tb_pkg.sv
--- a/tb/hn_wdb_tb_pkg.sv	2026-12-24 04:30:48.347582493 +0000
+++ b/tb/hn_wdb_tb_pkg.sv	2026-12-24 04:30:48.351265562 +0000
@@ -331,8 +331,9 @@
 
     // core registers
     bit          req_en, rel_en;
+    logic [1:0]  reserve;
     logic [10:0] hn_id, mc_id;
-    logic [3:0]  err;
+    logic [4:0]  err;
     logic [31:0] req_count, beat_count, line_count;
 
     // register slave; dropping is set from an edge that samples aresetn low to the slave's next reset edge
@@ -414,6 +415,7 @@
       favour = 0;
       req_en = 0;
       rel_en = 1;
+      reserve = 2'd1;
       hn_id = '0;
       mc_id = '0;
       err = '0;
@@ -448,10 +450,10 @@
       int live = 0;
       for (int e = 0; e < ENTRIES; e++) live += (state[e] == E_LIVE);
       case (word_of(addr))
-        A_CTRL:       return {26'd0, 2'b01, 2'b00, rel_en, req_en};
+        A_CTRL:       return {26'd0, reserve, 2'b00, rel_en, req_en};
         A_NODEID:     return {5'd0, mc_id, 5'd0, hn_id};
         A_STATUS:     return {4'd0, credits[2], 4'd0, credits[1], 4'd0, credits[0], 2'd0, 6'(live)};
-        A_ERR:        return {28'd0, err};
+        A_ERR:        return {27'd0, err};
         A_REQ_COUNT:  return req_count;
         A_BEAT_COUNT: return beat_count;
         A_LINE_COUNT: return line_count;
@@ -467,7 +469,7 @@
 
     function bit entry_ready(int e);
       return state[e] == E_LIVE && written[e][0] && written[e][1] && dep[e] == '0 && rel_en
-             && credits[0] != 0 && credits[1] != 0 && credits[2] != 0;
+             && credits[0] != 0 && credits[1] >= 4'(reserve) && credits[2] >= 4'(reserve);
     endfunction
 
     function void step(in_t i);
@@ -589,7 +591,7 @@
       bit [ENTRIES-1:0] ready;
       int     pick, low, high, e, b;
       int     alloc[2];
-      bit     bad_req, bad_beat, bad_parity, overflow;
+      bit     bad_req, bad_beat, bad_parity, overflow, bad_reserve;
       int     new_reqs, new_beats;
       slot_t  arrivals[2][2];
       int     arrival_count[2];
@@ -601,6 +603,7 @@
       bad_beat = 0;
       bad_parity = 0;
       overflow = 0;
+      bad_reserve = 0;
       new_reqs = 0;
       new_beats = 0;
 
@@ -804,6 +807,8 @@
             if (strobe_strb[0]) begin
               req_en = strobe_data[0];
               rel_en = strobe_data[1];
+              if (strobe_data[5:4] == 2'd0) bad_reserve = 1;
+              else reserve = strobe_data[5:4];
             end
             if (strobe_strb[1] && strobe_data[8]) begin
               req_count = '0;
@@ -817,11 +822,11 @@
             if (strobe_strb[2]) mc_id[7:0] = strobe_data[23:16];
             if (strobe_strb[3]) mc_id[10:8] = strobe_data[26:24];
           end
-          A_ERR: if (strobe_strb[0]) err = err & ~strobe_data[3:0];
+          A_ERR: if (strobe_strb[0]) err = err & ~strobe_data[4:0];
           default: ;
         endcase
       end
-      err = err | {overflow, bad_parity, bad_beat, bad_req};
+      err = err | {bad_reserve, overflow, bad_parity, bad_beat, bad_req};
       req_count += 32'(new_reqs);
       beat_count += 32'(new_beats);
       line_count += 32'(pick >= 0 ? 1 : 0);
