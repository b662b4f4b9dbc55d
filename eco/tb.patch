--- a/tb/prx_model.sv
+++ b/tb/prx_model.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] A_RAS_CREDITS = 12'h010;
   localparam logic [11:0] A_ERROR       = 12'h014;
   localparam logic [11:0] A_MAP_PERIOD  = 12'h018;
+  localparam logic [11:0] A_CREDIT_STATUS = 12'h01c;
   localparam logic [11:0] A_DRAIN_PTR   = 12'h020;
   localparam logic [11:0] A_MAP         = 12'h100;
 
@@ -27,6 +28,18 @@
   localparam int E_DROP_SOURCE = 8;
   localparam logic [31:0] ERROR_BITS = 32'h0000_ff0f;
 
+  // CREDIT_STATUS.PRESENT
+  localparam logic [31:0] CREDIT_PRESENT = 32'h0000_0100;
+
+  // gclk edges of NO_CREDIT history kept for reads in traffic
+  localparam longint CREDIT_HISTORY = 4096;
+
+  // Every read is judged against the check's value at the edges of its
+  // access (credit_status_exact). Besides, NO_CREDIT r must hold the value
+  // that the model held from this many cycles before the access to as many
+  // after it, where raster r started nothing and took no credit then.
+  localparam int CREDIT_QUIET = 8;
+
   typedef enum int {TAKE_ADMIT, TAKE_DUP, TAKE_LATE, TAKE_WAIT} take_t;
 
   typedef struct {
@@ -41,6 +54,7 @@
   } prim_t;
 
   typedef bit seq_set_t[longint];
+  typedef logic [31:0] word_q_t[$];
 
   function automatic logic [63:0] header_of(prim_t p);
     return {p.draw_state, 16'(p.seq), p.y1, p.y0, p.x1, p.x0};
@@ -84,10 +98,31 @@
     longint      dropped_count;
     int          waiting_count;
 
+    // Raster credit check: primitives started and credit pulses counted
+    // since the last reset, and NO_CREDIT after each gclk edge
+    longint      ras_started [RASTERS];
+    longint      ras_returned [RASTERS];
+    logic [7:0]  no_credit;
+    logic [7:0]  no_credit_at [longint];
+    logic [7:0]  credit_moved_at [longint];
+    longint      credit_cycle;
+
+    // The same counts at each gclk edge, for the RTL's timing of the check:
+    // keyed by cycle * RASTERS + r, with each edge's RAS_CREDITS, reset
+    // epoch and grst_n state
+    longint      started_through [longint];
+    longint      returned_through [longint];
+    int unsigned credits_at [longint];
+    longint      epoch_at [longint];
+    bit          in_reset_at [longint];
+    longint      credit_epoch;
+
     function new(int unsigned period);
       map_period = period;
       frontier = 0;
       taken_max = -1;
+      credit_cycle = 0;
+      credit_epoch = 0;
       admitted_count = 0;
       dropped_count = 0;
       reset_gclk();
@@ -108,6 +143,12 @@
       taken_cycle.delete();
       taken.delete();
       for (int r = 0; r < RASTERS; r++) pending[r].delete();
+      for (int r = 0; r < RASTERS; r++) begin
+        ras_started[r] = 0;
+        ras_returned[r] = 0;
+      end
+      no_credit = 0;
+      credit_epoch++;
       start_stream(16'h0000);
     endfunction
 
@@ -268,6 +309,130 @@
       end
     endfunction
 
+    // credit check
+
+    function void mark_moved(longint cycle, int r);
+      if (!credit_moved_at.exists(cycle)) credit_moved_at[cycle] = 0;
+      credit_moved_at[cycle][r] = 1'b1;
+    endfunction
+
+    // A primitive whose beat 0 raster r sent at the last edge
+    function void primitive_started(int r);
+      ras_started[r]++;
+      mark_moved(credit_cycle, r);
+    endfunction
+
+    // A credit pulse of raster r that the port counts at the next edge
+    function void credit_returned(int r);
+      ras_returned[r]++;
+      mark_moved(credit_cycle + 1, r);
+    endfunction
+
+    // Register the credit check at a gclk edge. Call it with the counts of
+    // that edge: the credit pulses that it takes already counted, and a
+    // primitive that it starts not yet counted. in_reset is 1 while grst_n
+    // is asserted.
+    function void credit_edge(longint cycle, bit in_reset);
+      longint old = cycle - CREDIT_HISTORY;
+      for (int r = 0; r < RASTERS; r++) begin
+        longint outstanding = 2 * ras_started[r] - ras_returned[r];
+        no_credit[r] = outstanding + 2 > longint'(ras_credits);
+        returned_through[cycle * RASTERS + r] = ras_returned[r];
+        started_through[(cycle - 1) * RASTERS + r] = ras_started[r];
+        if (returned_through.exists(old * RASTERS + r)) returned_through.delete(old * RASTERS + r);
+        if (started_through.exists((old - 1) * RASTERS + r)) started_through.delete((old - 1) * RASTERS + r);
+      end
+      credit_cycle = cycle;
+      no_credit_at[cycle] = no_credit;
+      credits_at[cycle] = ras_credits;
+      epoch_at[cycle] = credit_epoch;
+      in_reset_at[cycle] = in_reset;
+      if (no_credit_at.exists(old)) no_credit_at.delete(old);
+      if (credit_moved_at.exists(old)) credit_moved_at.delete(old);
+      if (credits_at.exists(old)) credits_at.delete(old);
+      if (epoch_at.exists(old)) epoch_at.delete(old);
+      if (in_reset_at.exists(old)) in_reset_at.delete(old);
+    endfunction
+
+    // NO_CREDIT as the RTL's check gives it after gclk edge e, read at the
+    // pins: it counts each primitive whose beat 0 the port drives at edge
+    // e + 1 or before (the check runs a cycle ahead), and each credit pulse
+    // sampled at edge e - 1 or before (a pulse reaches the check one edge
+    // after it is sampled). Returns 0 where the bench kept no record of
+    // edges e - 2 to e + 2, or grst_n was asserted or the model was reset
+    // among them.
+    function bit credit_check_at(longint e, output logic [7:0] bits);
+      bits = 0;
+      for (longint k = e - 2; k <= e + 2; k++) begin
+        if (!epoch_at.exists(k) || in_reset_at[k] || epoch_at[k] != epoch_at[e]) return 0;
+      end
+      for (int r = 0; r < RASTERS; r++) begin
+        longint outstanding = 2 * started_through[(e + 1) * RASTERS + r] - returned_through[(e - 1) * RASTERS + r];
+        bits[r] = outstanding + 2 > longint'(credits_at[e]);
+      end
+      return 1;
+    endfunction
+
+    // Values that a read of CREDIT_STATUS may return when it samples one of
+    // the edges first to last, by the RTL's timing of the check. Returns 0
+    // where credit_check_at cannot give an edge.
+    function bit credit_status_exact(longint first, longint last, output word_q_t values);
+      values = {};
+      for (longint e = first; e <= last; e++) begin
+        logic [7:0]  bits;
+        logic [31:0] v;
+        bit          seen = 0;
+        if (!credit_check_at(e, bits)) return 0;
+        v = credit_status(bits);
+        foreach (values[i]) if (values[i] == v) seen = 1;
+        if (!seen) values.push_back(v);
+      end
+      return 1;
+    endfunction
+
+    function logic [31:0] credit_status(logic [7:0] bits);
+      return CREDIT_PRESENT | {24'b0, bits};
+    endfunction
+
+    // Expected CREDIT_STATUS of a read that sampled one of the edges first
+    // to last, and the bits that can be judged: PRESENT and the reserved
+    // bits always, NO_CREDIT r where raster r was quiet around the access
+    // and its check held one value. Returns a message when the history
+    // does not cover the access.
+    function string credit_status_expect(longint first, longint last,
+                                         output logic [31:0] expected, output logic [31:0] care);
+      logic [7:0] moved = 0;
+      logic [7:0] changed = 0;
+      expected = 0;
+      care = 32'hffff_ff00;
+      for (longint e = first; e <= last; e++) begin
+        if (!no_credit_at.exists(e))
+          return $sformatf("no credit check recorded for gclk cycle %0d of an access from %0d to %0d", e, first, last);
+      end
+      for (longint e = first - CREDIT_QUIET; e <= last + CREDIT_QUIET; e++) begin
+        if (credit_moved_at.exists(e)) moved |= credit_moved_at[e];
+      end
+      for (longint e = first; e < last; e++) changed |= no_credit_at[e] ^ no_credit_at[e + 1];
+      expected = credit_status(no_credit_at[last]);
+      care[7:0] = ~(moved | changed);
+      return "";
+    endfunction
+
+    // Values that a read of CREDIT_STATUS may return when it samples one
+    // of the edges first to last; empty when the bench kept no record of them
+    function word_q_t credit_status_span(longint first, longint last);
+      word_q_t values;
+      for (longint e = first; e <= last; e++) begin
+        logic [31:0] v;
+        bit seen = 0;
+        if (!no_credit_at.exists(e)) continue;
+        v = credit_status(no_credit_at[e]);
+        foreach (values[i]) if (values[i] == v) seen = 1;
+        if (!seen) values.push_back(v);
+      end
+      return values;
+    endfunction
+
     // registers
 
     function bit config_open(bit idle);
@@ -324,6 +489,7 @@
       if (a == A_RAS_CREDITS) return ras_credits;
       if (a == A_ERROR) return error_bits;
       if (a == A_MAP_PERIOD) return map_period;
+      if (a == A_CREDIT_STATUS) return credit_status(no_credit);
       if (a >= A_DRAIN_PTR && a < A_DRAIN_PTR + 12'h020) begin
         if (!state_known) care = 32'hffff_0000;
         return {16'b0, state_known ? drain_now[(a - A_DRAIN_PTR) / 4] : 16'h0000};
--- a/tb/prx_tb.sv
+++ b/tb/prx_tb.sv
@@ -232,8 +232,13 @@
   int      reg_latency = 0;
   int      reg_ack_edge = 0;
   bit      rrst_hit = 0;
+  realtime rrst_fall_time = -1.0;
   logic [31:0] rdata_held = '0;
   bit      rdata_is_held = 0;
+  int      credit_reads_exact = 0;
+  int      credit_reads_near_reset = 0;
+  longint  reg_req_cycle = 0;
+  longint  reg_ack_cycle = 0;
 
   // reset release: the gclk count at the edge before grst_n rose, every
   // raster's credit pulse at the given edge after the rise (2: the last edge
@@ -494,7 +499,9 @@
     begin
       logic ack = reg_ack;
       if (fault == "spurack" && rrst_n !== 1'b1 && grst_n === 1'b1 && fault_tick(40)) ack = 1'b1;
-      if (checking && rrst_n !== 1'b1 && ack !== 1'b0)
+      // The ports are judged from 50 ps after the reset edge on: a netlist's
+      // cell models put 20 ps between a flop's clear and its output.
+      if (checking && rrst_n !== 1'b1 && ack !== 1'b0 && $realtime - rrst_fall_time >= 0.05)
         fail($sformatf("reg_ack is %b while rrst_n is asserted (%0d rclk edges so far)", ack, rclk_edges));
     end
 
@@ -517,6 +524,8 @@
       end
     end
 
+    model.credit_edge(cycle, grst_n !== 1'b1);
+
     // Raster ports
     for (int r = 0; r < RASTERS; r++) begin
       logic         v = ras_valid[r];
@@ -556,6 +565,7 @@
         msg = model.window_check(seq, window_bound(model.taken_cycle[seq]) - (fault == "window"));
         if (msg != "") fail(msg);
         ras_beat1_due[r] = 1;
+        model.primitive_started(r);
         ras_last_start[r] = seq;
         if (record_cycles && !first_beat_cycle.exists(seq)) first_beat_cycle[seq] = cycle;
       end
@@ -601,7 +611,10 @@
       if (checking && cycle - grst_rise_cycle == credit_edge - 1) begin
         ras_credit[r] = 1'b1;
         if (give) ras_owed[r]++;
-        if (credit_edge >= 3) ras_credited[r]++;
+        if (credit_edge >= 3) begin
+          ras_credited[r]++;
+          model.credit_returned(r);
+        end
         continue;
       end
       if (checking && cycle - grst_rise_cycle < credit_edge - 1) begin
@@ -611,6 +624,7 @@
       end
       ras_credit[r] = give;
       if (give && !(fault == "credit" && r == 1 && fault_tick(5))) ras_credited[r]++;
+      if (give) model.credit_returned(r);
     end
 
     // Hold new offers until every source with a primitive shows ready
@@ -696,6 +710,7 @@
     reg_addr = addr;
     reg_wdata = write ? wdata : rand32();
     reg_in_flight = 1;
+    reg_req_cycle = cycle;
     @(posedge rclk);
     reg_started_in_grst = grst_n !== 1'b1;
     reg_latency = 0;
@@ -707,6 +722,7 @@
       end
       if (reg_ack === 1'b1) begin
         reg_ack_edge = rclk_edges;
+        reg_ack_cycle = cycle;
         break;
       end
       reg_latency++;
@@ -722,6 +738,7 @@
     rdata = reg_rdata;
     if (fault == "rdata" && !write && addr == A_WINDOW_SIZE) rdata[0] = !rdata[0];
     if (fault == "status" && !write && addr == A_STATUS) rdata[0] = !rdata[0];
+    if (fault == "no_credit" && !write && addr[11:2] == A_CREDIT_STATUS[11:2] && fault_tick(2)) rdata[3] = !rdata[3];
     if (verbose) note($sformatf("%s %03h %08h", write ? "write" : "read ", addr, write ? wdata : rdata));
     if (write && rdata !== 32'h0) fail($sformatf("reg_rdata is %08h at the acknowledge of a write to %03h", rdata, addr));
     if ($isunknown(rdata)) fail($sformatf("reg_rdata is unknown at the acknowledge of a read of %03h", addr));
@@ -747,11 +764,53 @@
     logic [31:0] care;
     logic [31:0] expected;
     reg_read(addr, data);
+    if (addr[11:2] == A_CREDIT_STATUS[11:2]) begin
+      check_credit_status(addr, data, care);
+      return;
+    end
     expected = model.read(addr, care);
     if (((data ^ expected) & care) !== 32'h0)
       fail($sformatf("register %03h reads %08h, expected %08h (bits %08h checked)", addr, data, expected, care));
   endtask
 
+  // A read of CREDIT_STATUS returns the value of one gclk edge of its
+  // access. The whole value must be one that the model's check gives at an
+  // edge of the access, by the RTL's timing of the check, also in traffic.
+  // A read within two edges of a reset is judged by its quiet bits alone.
+  // Where the model holds one value from CREDIT_QUIET edges before the
+  // access to as many after it, the read must give that value, also in
+  // traffic. This catches a check that flickers while ports stream at a
+  // count that never runs short (RAS_CREDITS 63 with prompt credits).
+  task automatic check_credit_status(logic [11:0] addr, logic [31:0] data, output logic [31:0] care);
+    logic [31:0] expected;
+    word_q_t     steady;
+    string why;
+    while (cycle <= reg_ack_cycle + CREDIT_QUIET) @(posedge gclk);
+    why = model.credit_status_expect(reg_req_cycle, reg_ack_cycle, expected, care);
+    if (why != "") fail({"bench error: ", why});
+    if (((data ^ expected) & care) !== 32'h0)
+      fail($sformatf("register %03h reads %08h, expected %08h (bits %08h checked)", addr, data, expected, care));
+    steady = model.credit_status_span(reg_req_cycle - CREDIT_QUIET, reg_ack_cycle + CREDIT_QUIET);
+    if (steady.size() == 1 && data !== steady[0])
+      fail($sformatf("register %03h reads %08h, expected %08h held from gclk cycle %0d to %0d",
+                     addr, data, steady[0], reg_req_cycle - CREDIT_QUIET, reg_ack_cycle + CREDIT_QUIET));
+    begin
+      word_q_t allowed;
+      string   list = "";
+      if (!model.credit_status_exact(reg_req_cycle, reg_ack_cycle, allowed)) begin
+        credit_reads_near_reset++;
+        return;
+      end
+      credit_reads_exact++;
+      foreach (allowed[i]) begin
+        if (data === allowed[i]) return;
+        list = {list, $sformatf(" %08h", allowed[i])};
+      end
+      fail($sformatf("register %03h reads %08h, expected one of%s (the credit check at gclk cycles %0d to %0d)",
+                     addr, data, list, reg_req_cycle, reg_ack_cycle));
+    end
+  endtask
+
   // Write a register and apply it to the model; idle is what the bench knows of STATUS.IDLE
   task automatic write_reg(logic [11:0] addr, logic [31:0] data, bit idle = 0);
     logic [31:0] rdata;
@@ -786,6 +845,7 @@
     check_reg(A_RAS_CREDITS);
     check_reg(A_ERROR);
     check_reg(A_MAP_PERIOD);
+    check_reg(A_CREDIT_STATUS);
     for (int r = 0; r < RASTERS; r++) check_reg(A_DRAIN_PTR + 12'(4 * r));
     if (with_map) begin
       for (int w = 0; w < int'(model.map_words()); w++) check_reg(A_MAP + 12'(4 * w));
@@ -862,6 +922,7 @@
 
   task automatic rrst_assert();
     rrst_hit = 1;
+    rrst_fall_time = $realtime;
     rrst_n = 1'b0;
     #0.05;
     if (reg_ack !== 1'b0) fail("reg_ack did not fall at once with rrst_n");
@@ -2106,6 +2167,174 @@
     wait_drained("traffic after resets");
   endtask
 
+  // One credit pulse from a raster that holds its credits
+  task automatic return_one_credit(int r);
+    if (ras_owed[r] == 0) fail($sformatf("bench error: raster %0d owes no credit", r));
+    ras_owed[r]--;
+    ras_force_credit[r] = 1;
+    @(posedge gclk);
+    @(posedge gclk);
+  endtask
+
+  // CREDIT_STATUS at the aliases of 0x01C and 0 at the addresses one address bit away
+  task automatic check_credit_neighbours();
+    for (int b = 2; b < 12; b++) check_reg(A_CREDIT_STATUS ^ 12'(1 << b));
+    for (int a = 1; a < 4; a++) check_reg(A_CREDIT_STATUS | 12'(a));
+  endtask
+
+  // Read CREDIT_STATUS at a quiet point, where every bit must be judged
+  task automatic check_credit_quiet(string where, output logic [31:0] data);
+    logic [31:0] care;
+    reg_read(A_CREDIT_STATUS, data);
+    check_credit_status(A_CREDIT_STATUS, data, care);
+    if (care !== 32'hffff_ffff)
+      fail($sformatf("%s: bench error: NO_CREDIT bits %08b not quiet at a quiet point", where, ~care[7:0]));
+  endtask
+
+  // Read CREDIT_STATUS in traffic and count the NO_CREDIT bits judged
+  task automatic check_credit_traffic(inout int judged);
+    logic [31:0] data;
+    logic [31:0] care;
+    reg_read(A_CREDIT_STATUS, data);
+    check_credit_status(A_CREDIT_STATUS, data, care);
+    judged += $countones(care[7:0]);
+  endtask
+
+  // Reads of CREDIT_STATUS while some rasters withhold their credits
+  task automatic test_credit_status();
+    int          counts [3] = '{2, 8, 63};
+    logic [7:0]  held [3] = '{8'h69, 8'h96, 8'hc3};
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    logic [31:0] data;
+    logic [31:0] error_before;
+    logic [31:0] pointer_before;
+    longint      ptr [RASTERS];
+    longint      oldest;
+    int          stopped;
+    int          judged;
+    int          reads;
+    int          exact_before = credit_reads_exact;
+    int          near_before = credit_reads_near_reset;
+
+    check_credit_quiet("after reset", data);
+    if (data !== CREDIT_PRESENT) fail($sformatf("CREDIT_STATUS reads %08h after reset, expected 00000100", data));
+    note("CREDIT_STATUS reads 00000100 after reset");
+
+    own_mode = OWN_MIXED;
+    foreach (counts[k]) begin
+      string where = $sformatf("RAS_CREDITS %0d, rasters %08b withholding", counts[k], held[k]);
+
+      // traffic with every raster returning credits
+      write_reg(A_RAS_CREDITS, counts[k], 1);
+      check_reg(A_RAS_CREDITS);
+      check_credit_quiet($sformatf("RAS_CREDITS %0d, idle", counts[k]), data);
+      for (int r = 0; r < RASTERS; r++) begin
+        case ((r + k) % 4)
+          0: ras_policy[r] = CREDIT_NOW;
+          1: set_late(r, 0, 12);
+          2: set_burst(r, counts[k]);
+          default: set_late(r, 20, 40);
+        endcase
+      end
+      start_streams(model.frontier, 500);
+      enable(1);
+      judged = 0;
+      reads = 0;
+      wait_cycles(150);
+      for (int i = 0; i < 4; i++) begin
+        check_credit_traffic(judged);
+        reads++;
+      end
+
+      // withhold credits until the ports stop
+      for (int r = 0; r < RASTERS; r++) begin
+        if (held[k][r]) ras_policy[r] = CREDIT_HOLD;
+      end
+      for (int i = 0; i < 4; i++) begin
+        wait_cycles(40);
+        check_credit_traffic(judged);
+        reads++;
+      end
+      note($sformatf("RAS_CREDITS %0d: %0d reads in traffic, %0d NO_CREDIT bits quiet enough to judge",
+                     counts[k], reads, judged));
+      settle_check(where);
+      model.settled_pointers(ptr, oldest);
+      stopped = -1;
+      for (int r = 0; r < RASTERS; r++) begin
+        longint outstanding = ras_sent[r] - ras_credited[r];
+        if (held[k][r] && outstanding + 2 > longint'(counts[k]) && model.first_pending(r) == ptr[r]) stopped = r;
+        if (!held[k][r] && model.no_credit[r]) fail($sformatf("bench error: raster %0d returns its credits, but its check fails", r));
+      end
+      if (stopped < 0) fail($sformatf("%s: no withholding raster stopped for credit", where));
+
+      // two reads some time apart, and a stopped raster's drain pointer
+      check_credit_quiet(where, first_read);
+      reg_read(A_DRAIN_PTR + 12'(4 * stopped), pointer_before);
+      wait_cycles(3000);
+      check_credit_quiet(where, second_read);
+      reg_read(A_DRAIN_PTR + 12'(4 * stopped), data);
+      if (first_read !== second_read)
+        fail($sformatf("%s: CREDIT_STATUS reads %08h and then %08h with nothing moving", where, first_read, second_read));
+      if (data !== pointer_before || data !== 32'(16'(ptr[stopped])))
+        fail($sformatf("%s: DRAIN_PTR%0d reads %08h and then %08h, expected %04h",
+                       where, stopped, pointer_before, data, 16'(ptr[stopped])));
+      note($sformatf("%s: CREDIT_STATUS %08h twice, raster %0d stopped at %04h",
+                     where, second_read, stopped, 16'(ptr[stopped])));
+
+      // neighbouring addresses, and writes to 0x01C
+      know_state(model.taken_max < oldest && model.waiting_count == 0, ptr);
+      check_credit_neighbours();
+      model.state_known = 0;
+      reg_read(A_ERROR, error_before);
+      write_reg(A_CREDIT_STATUS, 32'hffff_ffff);
+      write_reg(A_CREDIT_STATUS | 12'h003, 32'h0000_0000);
+      write_reg(A_CREDIT_STATUS, 32'h0000_00ff);
+      check_credit_quiet({where, ", after writes to 0x01C"}, data);
+      if (data !== second_read)
+        fail($sformatf("%s: CREDIT_STATUS reads %08h after writes to it, %08h before", where, data, second_read));
+      reg_read(A_ERROR, data);
+      if (data !== error_before) fail($sformatf("%s: ERROR changed from %08h to %08h at writes to 0x01C", where, error_before, data));
+      check_reg(A_ERROR);
+      check_reg(A_CONTROL);
+      check_reg(A_WINDOW_SIZE);
+      check_reg(A_BASE_TOKEN);
+      check_reg(A_RAS_CREDITS);
+      check_reg(A_MAP_PERIOD);
+      note($sformatf("%s: writes to 0x01C changed nothing", where));
+
+      // one credit back at each withholding raster
+      for (int r = 0; r < RASTERS; r++) begin
+        if (held[k][r] && ras_owed[r] > 0) return_one_credit(r);
+      end
+      settle_check({where, ", one credit returned"});
+      check_credit_quiet({where, ", one credit returned"}, data);
+      note($sformatf("%s: one credit returned, CREDIT_STATUS %08h", where, data));
+
+      // credits back, drain, and the register clear
+      for (int r = 0; r < RASTERS; r++) begin
+        if (held[k][r]) ras_policy[r] = CREDIT_NOW;
+      end
+      wait_cycles(30);
+      check_credit_traffic(judged);
+      wait_drained(where);
+      all_credits(CREDIT_NOW);
+      wait_cycles(100);
+      check_credit_quiet({where, ", drained"}, data);
+      if (data !== CREDIT_PRESENT)
+        fail($sformatf("%s: CREDIT_STATUS reads %08h after the drain, expected 00000100", where, data));
+      enable(0);
+      note($sformatf("RAS_CREDITS %0d: drained, CREDIT_STATUS 00000100", counts[k]));
+    end
+    check_reg(A_ERROR);
+    // Every read of this test lies away from a reset, so each must have
+    // been judged whole against the check's edges
+    if (credit_reads_near_reset != near_before || credit_reads_exact == exact_before)
+      fail($sformatf("bench error: %0d reads of CREDIT_STATUS judged whole, %0d not, in the credit status test",
+                     credit_reads_exact - exact_before, credit_reads_near_reset - near_before));
+    note($sformatf("CREDIT_STATUS: %0d reads judged whole against the credit check's edges", credit_reads_exact - exact_before));
+  endtask
+
   // run
 
   task automatic finish_run();
@@ -2146,9 +2375,15 @@
       "registers":  test_registers();
       "tokens":     test_tokens();
       "far_ahead":  test_far_ahead();
-      "credits":    test_credits();
+      // The bench runs at most twelve entries, so the credit status test
+      // follows the credits test in one run when +credit_status is given.
+      "credits": begin
+        test_credits();
+        if ($test$plusargs("credit_status")) test_credit_status();
+      end
       "disable":    test_disable();
       "read_reset": test_read_reset();
+      "credit_status": test_credit_status();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
