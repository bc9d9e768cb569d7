diff --git a/model/scrx_top_model_pkg.sv b/model/scrx_top_model_pkg.sv
index ef8e811..3137bab 100644
--- a/model/scrx_top_model_pkg.sv
+++ b/model/scrx_top_model_pkg.sv
@@ -24,7 +24,13 @@ package scrx_top_model_pkg;
   localparam int LOCK_CNT  = 3;
   localparam int SLIP_CNT  = 4;
 
-  localparam bit [31:0] ID_VALUE = 32'h5C58_0001;
+  // ID by map revision: release 1.0 is revision 1, release 1.1 revision 2
+  localparam bit [31:0] ID_REVISION_1 = 32'h5C58_0001;
+  localparam bit [31:0] ID_REVISION_2 = 32'h5C58_0002;
+
+  function automatic bit [31:0] id_value(int revision);
+    return (revision == 1) ? ID_REVISION_1 : ID_REVISION_2;
+  endfunction
 
   // fields a read returns, other bits undefined
   localparam bit [31:0] COMB_CTRL_MASK  = 32'h0000_010F;
diff --git a/rtl/top/scrx_register_file.v b/rtl/top/scrx_register_file.v
index 102d161..fc0d84f 100644
--- a/rtl/top/scrx_register_file.v
+++ b/rtl/top/scrx_register_file.v
@@ -40,7 +40,7 @@ module scrx_register_file (
   output reg  [7:0]   cfg_lms_enable
 );
 
-  localparam [31:0] ID_VALUE = 32'h5C58_0001;
+  localparam [31:0] ID_VALUE = 32'h5C58_0002;
 
   wire        global_page;
   wire        lane_page;
@@ -50,6 +50,10 @@ module scrx_register_file (
   wire [3:0]  lane_offset;
   wire        write;
   wire        clear_write;
+  wire        read;
+  wire [7:0]  lane_select;
+  wire [7:0]  lock_read;
+  wire [7:0]  slip_read;
   reg  [31:0] read_value;
   reg  [31:0] read_result;
   reg         local_done;
@@ -67,6 +71,7 @@ module scrx_register_file (
   assign lane_offset   = access_address[3:0];
 
   assign write       = access_valid && access_write;
+  assign read        = access_valid && !access_write;
   assign clear_write = write && global_page && global_offset == 3'd4;
   assign pilot_start = access_valid && pilot_page;
 
@@ -110,8 +115,14 @@ module scrx_register_file (
   endgenerate
 
   // CLEAR, applied in the cycle of the write
-  assign lock_clear = clear_write ? access_wdata[7:0]  : 8'd0;
-  assign slip_clear = clear_write ? access_wdata[15:8] : 8'd0;
+  // A read of LOCK_CNT or SLIP_CNT clears that counter in the cycle that
+  // captures its value, so an event in that cycle leaves a count of 1.
+  assign lane_select = 8'd1 << lane;
+  assign lock_read   = read && lane_page && lane_offset == 4'd3 ? lane_select : 8'd0;
+  assign slip_read   = read && lane_page && lane_offset == 4'd4 ? lane_select : 8'd0;
+
+  assign lock_clear = (clear_write ? access_wdata[7:0]  : 8'd0) | lock_read;
+  assign slip_clear = (clear_write ? access_wdata[15:8] : 8'd0) | slip_read;
 
   // ==========================================================================
   // Reads
diff --git a/tb/scrx_reg_master.sv b/tb/scrx_reg_master.sv
index 4434174..2acbe5d 100644
--- a/tb/scrx_reg_master.sv
+++ b/tb/scrx_reg_master.sv
@@ -29,6 +29,12 @@ module scrx_reg_master (
   logic        reset_seen;
   bit          clocked;
 
+  // clk_reg edges, counted from 1, and the edges of the last access
+  longint      edge_count;
+  realtime     edge_time [1024];
+  longint      raise_edge;
+  longint      ack_edge;
+
   initial begin
     reg_req = 1'b0;
     reg_we = 1'b0;
@@ -43,8 +49,29 @@ module scrx_reg_master (
     sampled_req = 1'b0;
     reset_seen = 1'b1;
     clocked = 1'b0;
+    edge_count = 0;
+    raise_edge = -1;
+    ack_edge = -1;
   end
 
+  // time of a clk_reg edge, past or up to a few periods ahead
+  function automatic realtime time_of_edge(longint number);
+    if (number <= edge_count)
+      return edge_time[number % 1024];
+    return edge_time[edge_count % 1024] + 10.0 * real'(number - edge_count);
+  endfunction
+
+  // first clk_reg edge after a time
+  function automatic longint edge_after(realtime moment);
+    longint number;
+    number = edge_count;
+    while (number > 1 && number > edge_count - 1000 && time_of_edge(number - 1) > moment)
+      number--;
+    while (time_of_edge(number) <= moment)
+      number++;
+    return number;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Port ownership, test accesses ahead of background traffic
   // --------------------------------------------------------------------------
@@ -79,12 +106,15 @@ module scrx_reg_master (
       reg_req = 1'b1;
       last_write = write;
       request_time = $realtime;
+      raise_edge = edge_count;
+      ack_edge = -1;
       forever begin
         @(negedge clk_reg);
         if (cut)
           break;
         if (reg_ack === 1'b1) begin
           done = 1'b1;
+          ack_edge = edge_count;
           break;
         end
       end
@@ -114,11 +144,14 @@ module scrx_reg_master (
     reg_wdata = write ? data : '0;
     reg_req = 1'b1;
     last_write = write;
+    raise_edge = edge_count;
+    ack_edge = -1;
     done = 1'b0;
     forever begin
       @(negedge clk_reg);
       if (reg_ack === 1'b1) begin
         done = 1'b1;
+        ack_edge = edge_count;
         break;
       end
     end
@@ -169,4 +202,9 @@ module scrx_reg_master (
     clocked <= 1'b1;
   end
 
+  always @(posedge clk_reg) begin
+    edge_count++;
+    edge_time[edge_count % 1024] = $realtime;
+  end
+
 endmodule
diff --git a/tb/scrx_tb.sv b/tb/scrx_tb.sv
index 344db0f..6fbc143 100644
--- a/tb/scrx_tb.sv
+++ b/tb/scrx_tb.sv
@@ -132,12 +132,15 @@ module scrx_tb;
 
   string  test_name;
   bit     trace;
+  int     revision;
   int     errors;
   int     reported;
   longint unsigned seed;
   longint unsigned garbage_state;
 
   longint cycle;
+  realtime core_time [8192];
+  bit      clk_q_edge [8192];
   longint release_edge;
   longint low_edge;
   longint previous_release;
@@ -232,6 +235,16 @@ module scrx_tb;
     channels[k].first_index = int'(((index - block) % 256 + 256) % 256);
   endfunction
 
+  // The divided clocks of the last epoch run on until R + 1, are held on
+  // R + 2 and restart on R + 3.
+  function automatic bit is_clk_q_edge(longint number);
+    if (epoch > 0 && number >= release_edge + 3)
+      return (number - release_edge - 3) % 4 == 0;
+    if (epoch > 0 && number <= release_edge + 1 && previous_release >= 0)
+      return (number - previous_release - 3) % 4 == 0;
+    return 1'b0;
+  endfunction
+
   // Words launched before R + 15 are discarded by the lanes, so they carry
   // garbage.
   function automatic void front_end_edge(longint edge_index);
@@ -280,6 +293,8 @@ module scrx_tb;
 
   always @(posedge clk_core) begin
     cycle = cycle + 1;
+    core_time[cycle % 8192] = $realtime;
+    clk_q_edge[cycle % 8192] = is_clk_q_edge(cycle);
     if (running && cycle >= release_edge + 3 && (cycle - release_edge - 3) % 4 == 0)
       front_end_edge((cycle - release_edge - 3) / 4);
   end
@@ -497,7 +512,7 @@ module scrx_tb;
       found = 1'b1;
     end
     if (!found)
-      fail($sformatf("lane %0d LANE_STAT %h matches no model state in its window (model state %0d position %0d index %0d)",
+      fail($sformatf("lane %0d LANE_STAT %h candidates no model state in its window (model state %0d position %0d index %0d)",
                      k, data, models[k].state, models[k].position, models[k].index));
     if (!valid_seen(k, first, last, data[2]))
       fail($sformatf("lane %0d LANE_STAT valid bit %0d not seen at the port", k, data[2]));
@@ -519,44 +534,79 @@ module scrx_tb;
         found = 1'b1;
     end
     if (!found)
-      fail($sformatf("lane %0d LANE_FREQ %h matches no model frequency in its window (model %0d)",
+      fail($sformatf("lane %0d LANE_FREQ %h candidates no model frequency in its window (model %0d)",
                      k, data[15:0], models[k].frequency));
   endtask
 
   // A clear leaves the counter at the events after some symbol of its
-  // window. The event totals there are kept when the clear is written.
-  function automatic bit counter_possible(int k, bit slip, longint value, longint first, longint last);
+  // window, and the event totals there are kept as the counter's base. In
+  // revision 2 every read is such a clear, at the symbol whose total it
+  // returns, so the base moves to that total.
+  function automatic bit judge_counter(int k, bit slip, longint value, longint first, longint last);
     longint low;
     longint high;
+    longint next_low;
+    longint next_high;
     bit     cleared;
-    bit     found;
     cleared = slip ? (slip_clear_first[k] >= 0) : (lock_clear_first[k] >= 0);
     low = slip ? slip_clear_first[k] : lock_clear_first[k];
     high = slip ? slip_clear_last[k] : lock_clear_last[k];
-    found = 1'b0;
+    next_low = -1;
+    next_high = -1;
     for (longint n = window_start(first); n <= window_end(last); n++) begin
       lane_status_t status;
       longint       total;
       status = models[k].status_at(n);
       total = slip ? status.slip_events : status.lock_events;
-      if (!cleared && total == value)
-        found = 1'b1;
-      if (cleared && value <= total - low && value >= total - high)
-        found = 1'b1;
+      if ((!cleared && total == value) || (cleared && total - value >= low && total - value <= high)) begin
+        if (next_low < 0 || total < next_low)
+          next_low = total;
+        if (total > next_high)
+          next_high = total;
+      end
     end
-    return found;
+    if (next_low < 0)
+      return 1'b0;
+    if (revision >= 2)
+      set_counter_base(k, slip, next_low, next_high);
+    return 1'b1;
+  endfunction
+
+  function automatic void set_counter_base(int k, bit slip, longint low, longint high);
+    if (slip) begin
+      slip_clear_first[k] = low;
+      slip_clear_last[k] = high;
+    end else begin
+      lock_clear_first[k] = low;
+      lock_clear_last[k] = high;
+    end
+  endfunction
+
+  function automatic longint counter_total(int k, bit slip);
+    return slip ? models[k].slip_events : models[k].lock_events;
+  endfunction
+
+  function automatic bit [15:0] counter_address(int k, bit slip);
+    return lane_address(k, slip ? SLIP_CNT : LOCK_CNT);
+  endfunction
+
+  function automatic string counter_name(int k, bit slip);
+    return $sformatf("lane %0d %s", k, slip ? "SLIP_CNT" : "LOCK_CNT");
   endfunction
 
   task automatic check_counter(input int k, input bit slip);
     bit [31:0] data;
     longint    first;
     longint    last;
-    reg_read(lane_address(k, slip ? SLIP_CNT : LOCK_CNT), data, first, last);
-    if (!counter_possible(k, slip, longint'(data[15:0]), first, last))
-      fail($sformatf("lane %0d %s %0d does not follow the model (model total %0d, read at symbols %0d..%0d, cleared after %0d..%0d events)",
-                     k, slip ? "SLIP_CNT" : "LOCK_CNT", data[15:0],
-                     slip ? models[k].slip_events : models[k].lock_events, window_start(first), window_end(last),
-                     slip ? slip_clear_first[k] : lock_clear_first[k], slip ? slip_clear_last[k] : lock_clear_last[k]));
+    longint    low;
+    longint    high;
+    low = slip ? slip_clear_first[k] : lock_clear_first[k];
+    high = slip ? slip_clear_last[k] : lock_clear_last[k];
+    reg_read(counter_address(k, slip), data, first, last);
+    if (!judge_counter(k, slip, longint'(data[15:0]), first, last))
+      fail($sformatf("%s %0d does not follow the model (model total %0d, read at symbols %0d..%0d, cleared after %0d..%0d events)",
+                     counter_name(k, slip), data, counter_total(k, slip), window_start(first), window_end(last),
+                     low, high));
   endtask
 
   task automatic clear_counters(input bit [7:0] lock_lanes, input bit [7:0] slip_lanes);
@@ -855,8 +905,8 @@ module scrx_tb;
     // reset state, memories kept
     for (int k = 0; k < 8; k++) begin
       expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);
-      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
-      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
+      check_counter(k, 1'b0);
+      check_counter(k, 1'b1);
       reg_read(lane_address(k, LANE_STAT), data, first, last);
       if ((data & LANE_STAT_MASK) !== 32'd0)
         fail($sformatf("lane %0d LANE_STAT %h after rst_n", k, data));
@@ -910,7 +960,7 @@ module scrx_tb;
     @(posedge clk_reg);
     #1;
     master.access_now(1'b0, next_address, 32'd0, data, done);
-    if (next_address == ADDRESS_ID && data !== ID_VALUE)
+    if (next_address == ADDRESS_ID && data !== id_value(revision))
       fail($sformatf("ID read in the first cycle after rst_reg_n gave %h", data));
     feeder_enabled = 1'b1;
   endtask
@@ -1158,7 +1208,7 @@ module scrx_tb;
     core_reset(10);
 
     // reset values
-    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_ID, id_value(revision), 32'hFFFF_FFFF);
     expect_read(ADDRESS_COMB_CTRL, COMB_CTRL_RESET, COMB_CTRL_MASK);
     expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
     expect_read(ADDRESS_ALIGN, 32'd0, ALIGN_MASK);
@@ -1167,8 +1217,8 @@ module scrx_tb;
       expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);
       expect_read(lane_address(k, LANE_STAT), 32'd0, LANE_STAT_MASK);
       check_lane_frequency(k);
-      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
-      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
+      check_counter(k, 1'b0);
+      check_counter(k, 1'b1);
     end
     foreach (unmapped[i])
       expect_read(unmapped[i], 32'd0, 32'hFFFF_FFFF);
@@ -1206,15 +1256,15 @@ module scrx_tb;
     end
     foreach (unmapped[i])
       reg_write(unmapped[i], 32'hFFFF_FFFF);
-    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_ID, id_value(revision), 32'hFFFF_FFFF);
     expect_read(ADDRESS_COMB_CTRL, 32'h0000_0009, COMB_CTRL_MASK);
     expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
     expect_read(ADDRESS_CLEAR, 32'd0, 32'hFFFF_FFFF);
     for (int k = 0; k < 8; k++) begin
       expect_read(lane_address(k, LANE_CTRL), 32'h0102_4031 * (k + 1), LANE_CTRL_WRITE);
       expect_read(lane_address(k, LANE_STAT), 32'd0, 32'h0000_000F);
-      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
-      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
+      check_counter(k, 1'b0);
+      check_counter(k, 1'b1);
     end
     expect_read(ADDRESS_PILOT, 32'hA5C3_0000, 32'hFFFF_FFFF);
     expect_read(ADDRESS_PILOT + 16'd255, 32'h5A3C_FFFF, 32'hFFFF_FFFF);
@@ -1397,6 +1447,716 @@ module scrx_tb;
     check_all_status(lanes);
   endtask
 
+  // ==========================================================================
+  // Register port timing at the ports
+  // ==========================================================================
+
+  // Port timing model, fitted on quiet accesses: the acknowledge leaves the
+  // DSP side on the s-th clk_q edge after the accepting clk_reg edge, and
+  // reg_ack rises on the n-th clk_reg edge after that. A request is accepted
+  // on the first clk_reg edge that sees it, and taken on the third clk_q edge
+  // after, behind the two-flop synchronizer.
+  localparam int TAKE_EDGE    = 3;
+  localparam int PERFORM_EDGE = 4;
+  localparam real NEAR_NS     = 0.05;
+
+  bit port_fit [10][6];
+  int fit_samples;
+
+  // clk_core edge times and clk_q edges, recorded or ahead on the current grid
+  function automatic realtime core_edge_time(longint number);
+    if (number <= cycle)
+      return core_time[number % 8192];
+    return core_time[cycle % 8192] + period_ns * real'(number - cycle);
+  endfunction
+
+  function automatic bit core_edge_is_clk_q(longint number);
+    if (number <= cycle)
+      return clk_q_edge[number % 8192];
+    return is_clk_q_edge(number);
+  endfunction
+
+  // nth clk_q edge after a time, as a clk_core edge number
+  function automatic longint clk_q_after(realtime moment, int nth, output bit near);
+    longint number;
+    int     count;
+    number = cycle;
+    while (number > cycle - 8000 && core_edge_time(number - 1) > moment)
+      number--;
+    while (core_edge_time(number) <= moment)
+      number++;
+    near = 1'b0;
+    count = 0;
+    for (longint c = number - 4; c < number + 4; c++)
+      if (core_edge_is_clk_q(c) && core_edge_time(c) > moment - NEAR_NS && core_edge_time(c) < moment + NEAR_NS)
+        near = 1'b1;
+    while (1) begin
+      if (core_edge_is_clk_q(number)) begin
+        count++;
+        if (count == nth)
+          break;
+      end
+      number++;
+    end
+    return number;
+  endfunction
+
+  // clk_reg edge on which reg_ack rises for an acknowledge leaving on a
+  // clk_core edge
+  function automatic longint ack_edge_for(longint launch, int n, inout bit near);
+    realtime moment;
+    longint  first;
+    moment = core_edge_time(launch);
+    first = master.edge_after(moment);
+    if (master.time_of_edge(first) < moment + NEAR_NS || master.time_of_edge(first - 1) > moment - NEAR_NS)
+      near = 1'b1;
+    return first + n - 1;
+  endfunction
+
+  function automatic void fit_port(longint accept, longint ack);
+    realtime accept_time;
+    accept_time = master.time_of_edge(accept);
+    for (int s = TAKE_EDGE; s < 10; s++)
+      for (int n = 1; n < 6; n++) begin
+        bit     near;
+        longint launch;
+        launch = clk_q_after(accept_time, s, near);
+        if (!near && ack_edge_for(launch, n, near) != ack && !near)
+          port_fit[s][n] = 1'b0;
+      end
+    fit_samples++;
+  endfunction
+
+  // wait for a clk_reg edge, then 1 ns
+  task automatic reach_reg_edge(input longint number);
+    while (master.edge_count < number) begin
+      @(posedge clk_reg);
+      #1;
+    end
+  endtask
+
+  task automatic wait_port_quiet();
+    repeat (8)
+      @(posedge clk_reg);
+    #1;
+  endtask
+
+  // Quiet reads of LANE_CTRL at every phase of clk_q against clk_reg
+  task automatic calibrate_port(input int count);
+    int pairs;
+    for (int s = 0; s < 10; s++)
+      for (int n = 0; n < 6; n++)
+        port_fit[s][n] = (s >= TAKE_EDGE && n >= 1);
+    fit_samples = 0;
+    for (int i = 0; i < count; i++) begin
+      bit [31:0] data;
+      bit        done;
+      wait_port_quiet();
+      repeat (i % 3)
+        @(posedge clk_reg);
+      #1;
+      master.access_now(1'b0, lane_address(i % 8, LANE_CTRL), 32'd0, data, done);
+      fit_port(master.raise_edge + 1, master.ack_edge);
+    end
+    pairs = 0;
+    for (int s = TAKE_EDGE; s < 10; s++)
+      for (int n = 1; n < 6; n++)
+        if (port_fit[s][n]) begin
+          pairs++;
+          $display("port timing: acknowledge on clk_q edge %0d after acceptance, reg_ack on clk_reg edge %0d after it (%0d accesses)",
+                   s, n, fit_samples);
+        end
+    if (pairs == 0)
+      fail("no port timing model fits the quiet accesses");
+  endtask
+
+  // accepting clk_reg edges among candidates that explain an acknowledge
+  function automatic longint accepting_edge(longint from, longint to, longint ack, output int candidates);
+    longint found;
+    candidates = 0;
+    found = -1;
+    for (longint a = from; a <= to; a++) begin
+      bit hit;
+      hit = 1'b0;
+      for (int s = TAKE_EDGE; s < 10; s++)
+        for (int n = 1; n < 6; n++)
+          if (port_fit[s][n]) begin
+            bit near;
+            if (ack_edge_for(clk_q_after(master.time_of_edge(a), s, near), n, near) == ack)
+              hit = 1'b1;
+          end
+      if (hit) begin
+        candidates++;
+        found = a;
+      end
+    end
+    return found;
+  endfunction
+
+  // taking clk_q edges (clk_core numbers) that explain an acknowledge
+  function automatic longint taking_edge(longint from, longint to, longint ack, output int candidates);
+    longint found;
+    candidates = 0;
+    found = -1;
+    for (longint x = from; x <= to; x++)
+      if (core_edge_is_clk_q(x)) begin
+        bit hit;
+        hit = 1'b0;
+        for (int s = TAKE_EDGE; s < 10; s++)
+          for (int n = 1; n < 6; n++)
+            if (port_fit[s][n]) begin
+              bit near;
+              near = 1'b0;
+              if (ack_edge_for(x + 4 * (s - TAKE_EDGE), n, near) == ack)
+                hit = 1'b1;
+            end
+        if (hit) begin
+          candidates++;
+          found = x;
+        end
+      end
+    return found;
+  endfunction
+
+  function automatic int fitted_ack_edge();
+    for (int s = TAKE_EDGE; s < 10; s++)
+      for (int n = 1; n < 6; n++)
+        if (port_fit[s][n])
+          return s;
+    return PERFORM_EDGE + 1;
+  endfunction
+
+  // counter read that is judged against the model and returns its value
+  task automatic read_counter(input int k, input bit slip, output longint value);
+    bit [31:0] data;
+    longint    first;
+    longint    last;
+    longint    low;
+    longint    high;
+    low = slip ? slip_clear_first[k] : lock_clear_first[k];
+    high = slip ? slip_clear_last[k] : lock_clear_last[k];
+    reg_read(counter_address(k, slip), data, first, last);
+    value = longint'(data[15:0]);
+    if (!judge_counter(k, slip, value, first, last))
+      fail($sformatf("%s %0d does not follow the model (model total %0d, cleared after %0d..%0d events)",
+                     counter_name(k, slip), value, counter_total(k, slip), low, high));
+  endtask
+
+  // ==========================================================================
+  // Clearing reads that meet an increment
+  // ==========================================================================
+
+  function automatic longint next_pilot(int k, longint after);
+    longint symbol;
+    symbol = after;
+    while (symbol % 32 != models[k].position)
+      symbol++;
+    return symbol;
+  endfunction
+
+  // capture edge of a symbol, symbol 0 on R + 19
+  function automatic longint capture_edge(longint symbol);
+    return release_edge + 19 + 4 * (symbol / 4);
+  endfunction
+
+  // clk_reg edge to raise a read on so that it is performed closest to a
+  // clk_core edge
+  function automatic longint raise_for(longint target, output longint best_error);
+    longint best;
+    best = -1;
+    best_error = 0;
+    for (longint e = master.edge_count + 1; e < master.edge_count + 60; e++) begin
+      bit     near;
+      longint perform;
+      longint error;
+      perform = clk_q_after(master.time_of_edge(e + 1), PERFORM_EDGE, near);
+      error = (perform > target) ? perform - target : target - perform;
+      if (best < 0 || error < best_error) begin
+        best = e;
+        best_error = error;
+      end
+    end
+    return best;
+  endfunction
+
+  typedef struct {
+    int offset;
+    int read_first;
+    bit near;
+  } meet_trial_t;
+
+  meet_trial_t meet_trials [$];
+
+  // One event on a counter with a clearing read around it. The read is
+  // performed on clk_q edge E + 4d, E being the capture edge of the pilot
+  // that carries the event. The read and the count after it must add up to
+  // the events produced, whatever the offset.
+  task automatic meet_trial(input int k, input bit slip, input int target, input real turns);
+    longint    value;
+    longint    total;
+    longint    pilot;
+    longint    event_edge;
+    longint    raise;
+    longint    perform;
+    longint    later;
+    longint    first;
+    longint    last;
+    bit [31:0] data;
+    bit        done;
+    bit        near;
+    longint    error;
+    meet_trial_t trial;
+
+    read_counter(k, slip, value);
+    wait_port_quiet();
+    total = counter_total(k, slip);
+    if (slip) begin
+      pilot = next_pilot(k, models[k].symbol + 80);
+    end else begin
+      longint start;
+      start = cycle;
+      channels[k].rotate_y = 1'b1;
+      while (models[k].state != STATE_POSITION && cycle - start < 20000)
+        @(negedge clk_core);
+      channels[k].rotate_y = 1'b0;
+      while (!(models[k].state == STATE_SEQUENCE && models[k].run == 3) && cycle - start < 20000)
+        @(negedge clk_core);
+      if (models[k].state != STATE_SEQUENCE) begin
+        fail($sformatf("lane %0d did not come back to sequence search", k));
+        return;
+      end
+      total = counter_total(k, slip);
+      pilot = next_pilot(k, models[k].symbol);
+    end
+    // a later pilot when the offset cannot be reached on this one
+    event_edge = capture_edge(pilot);
+    raise = raise_for(event_edge + 4 * target, error);
+    for (int block = 1; slip && error != 0 && block < 8; block++) begin
+      longint later_raise;
+      longint later_error;
+      later_raise = raise_for(capture_edge(pilot + 32 * block) + 4 * target, later_error);
+      if (later_error < error) begin
+        pilot = pilot + 32 * block;
+        event_edge = capture_edge(pilot);
+        raise = later_raise;
+        error = later_error;
+      end
+    end
+    if (raise <= master.edge_count)
+      return;
+    fork
+      begin
+        if (slip) begin
+          while (models[k].symbol < pilot - 12)
+            @(negedge clk_core);
+          jump(k, turns);
+        end
+      end
+      begin
+        reach_reg_edge(raise);
+        first = cycle;
+        master.access_now(1'b0, counter_address(k, slip), 32'd0, data, done);
+        last = cycle;
+      end
+    join
+    perform = clk_q_after(master.time_of_edge(master.raise_edge + 1), PERFORM_EDGE, near);
+    if (!judge_counter(k, slip, longint'(data[15:0]), first, last))
+      fail($sformatf("%s %0d read near its increment does not follow the model", counter_name(k, slip), data[15:0]));
+
+    // the event and its correction are over
+    while (models[k].symbol < pilot + 96)
+      @(negedge clk_core);
+    wait_clk_h(40);
+    read_counter(k, slip, later);
+    trial.offset = int'((perform - event_edge) / 4);
+    trial.near = near;
+    trial.read_first = -1;
+    if (counter_total(k, slip) - total == 1) begin
+      trial.read_first = (data[15:0] == 16'd0);
+      if (revision >= 2 && longint'(data[15:0]) + later != 1)
+        fail($sformatf("%s: read %0d on E+%0d and %0d after it, for one event", counter_name(k, slip), data[15:0],
+                       4 * trial.offset, later));
+    end
+    if (trace)
+      $display("trace: %s offset %0d read %0d later %0d", counter_name(k, slip), trial.offset, data[15:0], later);
+    meet_trials.push_back(trial);
+  endtask
+
+  // Offsets in clk_q edges from the pilot's capture to the read. A coarse
+  // pass finds the increment, a fine pass takes every offset around it.
+  task automatic sweep_meet(input int k, input bit slip);
+    int boundary;
+    int lowest_after;
+    int met;
+    int judged;
+    int offsets [int];
+    meet_trials.delete();
+    for (int d = -1; d < 40; d += 4)
+      meet_trial(k, slip, d, (d % 8 == 3) ? 0.25 : -0.25);
+    boundary = -100;
+    foreach (meet_trials[i])
+      if (meet_trials[i].read_first == 1 && meet_trials[i].offset > boundary)
+        boundary = meet_trials[i].offset;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      int missing;
+      foreach (meet_trials[i])
+        if (!meet_trials[i].near && meet_trials[i].read_first >= 0)
+          offsets[meet_trials[i].offset] = 1;
+      missing = -100;
+      for (int d = boundary + 2; d >= boundary - 1; d--)
+        if (!offsets.exists(d))
+          missing = d;
+      if (missing == -100)
+        break;
+      meet_trial(k, slip, missing, (attempt % 2 == 0) ? 0.25 : -0.25);
+    end
+
+    // last offset that reads the count before the event
+    boundary = -100;
+    lowest_after = 100;
+    met = 0;
+    judged = 0;
+    foreach (meet_trials[i])
+      if (!meet_trials[i].near && meet_trials[i].read_first >= 0) begin
+        judged++;
+        if (meet_trials[i].read_first == 1 && meet_trials[i].offset > boundary)
+          boundary = meet_trials[i].offset;
+        if (meet_trials[i].read_first == 0 && meet_trials[i].offset < lowest_after)
+          lowest_after = meet_trials[i].offset;
+      end
+    foreach (meet_trials[i])
+      if (!meet_trials[i].near && meet_trials[i].offset == boundary && meet_trials[i].read_first == 1)
+        met++;
+    $display("%s: %0d trials judged, the increment is on clk_q edge E+%0d, read and increment met in %0d trials",
+             counter_name(k, slip), judged, 4 * boundary, met);
+    if (revision >= 2) begin
+      if (lowest_after != boundary + 1)
+        fail($sformatf("%s: reads before the increment up to offset %0d, after it from %0d", counter_name(k, slip),
+                       boundary, lowest_after));
+      if (met == 0)
+        fail($sformatf("%s: no read met the increment", counter_name(k, slip)));
+    end
+  endtask
+
+  task automatic run_read_clear();
+    bit [7:0] lanes;
+    lanes = 8'h24;
+    for (int k = 0; k < 8; k++)
+      setup_lane(k, 0.2 + 0.05 * k, 0.0005, 6 + 3 * k);
+    bring_up(32, lanes);
+    start_traffic(lanes);
+    wait_locked(lanes, 6000);
+    calibrate_port(16);
+    sweep_meet(2, 1'b1);
+    outputs.exclude(5, 0, longint'(1) << 40);
+    sweep_meet(5, 1'b0);
+    wait_clk_h(100);
+    check_all_status(8'h04);
+  endtask
+
+  // ==========================================================================
+  // Resets that cut a clearing read
+  // ==========================================================================
+
+  // rst_reg_n sampled low on clk_reg edge a + cut, a being the edge that
+  // accepts the read. The read is taken when the request was high at a clk_q
+  // edge before the reset cleared it, which holds for any cut of one cycle
+  // or more. The repeated read is held through the reset.
+  task automatic reg_cut_trial(input int k, input bit slip, input int cut);
+    longint    start;
+    longint    accept;
+    longint    release_at;
+    longint    first;
+    longint    last;
+    longint    take;
+    longint    accepted;
+    longint    total;
+    longint    count;
+    int        candidates;
+    bit        taken;
+    bit        near;
+    bit        done;
+    bit        repeated_done;
+    bit [31:0] data;
+    bit [31:0] repeated;
+
+    wait_port_quiet();
+    @(negedge clk_reg);
+    start = master.edge_count;
+    accept = start + 2;
+    total = counter_total(k, slip);
+    count = total - (slip ? slip_clear_last[k] : lock_clear_last[k]);
+    if (slip ? slip_clear_last[k] < 0 : lock_clear_last[k] < 0)
+      count = total;
+    first = cycle;
+    fork
+      master.access(1'b0, counter_address(k, slip), 32'd0, 1'b1, data, done);
+      begin
+        reach_reg_edge(start + 1 + cut);
+        resets++;
+        rst_reg_n = 1'b0;
+        master.cut = 1'b1;
+      end
+    join
+    last = cycle;
+    master.cut = 1'b0;
+    release_at = accept + cut + 3;
+    fork
+      master.access_now(1'b0, counter_address(k, slip), 32'd0, repeated, repeated_done);
+      begin
+        reach_reg_edge(release_at);
+        rst_reg_n = 1'b1;
+      end
+    join
+
+    // which of the two outcomes applies
+    taken = 1'b0;
+    near = 1'b0;
+    if (cut > 0) begin
+      realtime cut_time;
+      cut_time = master.time_of_edge(accept + cut);
+      take = clk_q_after(master.time_of_edge(accept), 1, near);
+      taken = core_edge_time(take) <= cut_time;
+      if (core_edge_time(take) > cut_time - NEAR_NS && core_edge_time(take) < cut_time + NEAR_NS)
+        near = 1'b1;
+    end
+    take = clk_q_after(master.time_of_edge(accept), TAKE_EDGE, near);
+    if (taken) begin
+      lane_status_t earliest;
+      earliest = models[k].status_at(window_start(first));
+      set_counter_base(k, slip, slip ? earliest.slip_events : earliest.lock_events, counter_total(k, slip));
+    end
+    if (!near && !judge_counter(k, slip, longint'(repeated[15:0]), first, cycle))
+      fail($sformatf("%s read %0d after rst_reg_n on edge A+%0d, which %s the first read",
+                     counter_name(k, slip), repeated[15:0], cut, taken ? "took" : "did not take"));
+    if (!near && counter_total(k, slip) == total && longint'(repeated[15:0]) != (taken ? 0 : count))
+      fail($sformatf("%s read %0d after rst_reg_n on edge A+%0d, %0d expected", counter_name(k, slip),
+                     repeated[15:0], cut, taken ? 0 : count));
+    if (done && longint'(data[15:0]) != count)
+      fail($sformatf("%s read %0d before rst_reg_n, %0d expected", counter_name(k, slip), data[15:0], count));
+
+    // earliest acceptance, G being release_at + 1
+    accepted = accepting_edge(release_at + 1, release_at + 30, master.ack_edge, candidates);
+    reset_accepts[cut]++;
+    if (!taken && !near && (candidates != 1 || accepted != release_at + 7))
+      fail($sformatf("read held through rst_reg_n accepted on G+%0d (%0d candidates), G+6 expected",
+                     accepted - release_at - 1, candidates));
+    if (accepted >= 0 && accepted < release_at + 7)
+      fail($sformatf("read held through rst_reg_n accepted on G+%0d", accepted - release_at - 1));
+    $display("rst_reg_n on A+%0d: %s %s, busy %s before the reset, repeated read %0d, accepted on G+%0d",
+             cut, counter_name(k, slip), taken ? "taken" : "not taken",
+             core_edge_time(take) < master.time_of_edge(accept + cut) ? "rose" : "had not risen",
+             repeated[15:0], accepted - release_at - 1);
+  endtask
+
+  int reset_accepts [8];
+
+  // Models of the rst_n trials: acknowledge edge s, clk_reg edge n, whether
+  // the domain reset acts on the first clk_q edge from E + 3 or from E + 4,
+  // and the edge R + 3 + 4i that takes a held request.
+  bit core_models [10][6][2][16];
+
+  typedef struct {
+    longint accept;
+    longint low_edge;
+    longint restart;
+    longint ack;
+    longint value;
+    longint count;
+  } core_trial_t;
+
+  core_trial_t core_trials [$];
+
+  function automatic int judge_core_trial(core_trial_t trial, int s, int n, int rule, int i, output bit near);
+    longint  launch;
+    longint  reset_edge;
+    longint  take;
+    bit      before_reset;
+    bit      sampled;
+    realtime from;
+    realtime to;
+    near = 1'b0;
+    launch = clk_q_after(master.time_of_edge(trial.accept), s, near);
+    reset_edge = trial.low_edge + 3 + rule;
+    while (!clk_q_edge[reset_edge % 8192])
+      reset_edge++;
+    before_reset = launch < reset_edge;
+    sampled = 1'b0;
+    if (before_reset) begin
+      from = core_edge_time(launch);
+      to = core_edge_time(reset_edge);
+      for (longint e = master.edge_after(from - 1.0); master.time_of_edge(e) <= to + 1.0; e++) begin
+        realtime moment;
+        moment = master.time_of_edge(e);
+        if (moment > from && moment <= to)
+          sampled = 1'b1;
+        if ((moment > from - NEAR_NS && moment < from + NEAR_NS) || (moment > to - NEAR_NS && moment < to + NEAR_NS))
+          near = 1'b1;
+      end
+    end
+    if (sampled)
+      return (trial.value == trial.count && ack_edge_for(launch, n, near) == trial.ack);
+    take = trial.restart + 3 + 4 * i;
+    return (trial.value == 0 && ack_edge_for(take + 4 * (s - TAKE_EDGE), n, near) == trial.ack);
+  endfunction
+
+  // rst_n sampled low on clk_core edge E, offset from the raise of a read
+  task automatic core_cut_trial(input int k, input int offset, input int length);
+    longint      start;
+    longint      target;
+    longint      first;
+    bit [31:0]   data;
+    bit          done;
+    bit          near;
+    core_trial_t trial;
+
+    wait_port_quiet();
+    @(negedge clk_reg);
+    start = master.edge_count;
+    trial.accept = start + 4;
+    target = clk_q_after(master.time_of_edge(start + 3) + 1.0, 1, near) + 4 * offset + (offset + 8) % 4;
+    if (target - 3 <= cycle)
+      return;
+    trial.count = counter_total(k, 1'b0) - (lock_clear_first[k] >= 0 ? lock_clear_first[k] : 0);
+    fork
+      begin
+        reach_reg_edge(start + 3);
+        first = cycle;
+        master.access_now(1'b0, counter_address(k, 1'b0), 32'd0, data, done);
+      end
+      begin
+        @(negedge clk_core);
+        while (cycle < target - 2)
+          @(negedge clk_core);
+        core_reset(length);
+      end
+    join
+    trial.low_edge = low_edge;
+    trial.restart = release_edge;
+    trial.ack = master.ack_edge;
+    trial.value = longint'(data[15:0]);
+    core_trials.push_back(trial);
+    judge_core_models(trial);
+    if (trial.value != trial.count && trial.value != 0)
+      fail($sformatf("%s read %0d across rst_n on E = raise + %0d clk_q, %0d before the reset or 0 expected",
+                     counter_name(k, 1'b0), trial.value, offset, trial.count));
+    $display("rst_n on raise + %0d clk_q edges for %0d cycles: %s read %0d of %0d, reg_ack on edge A+%0d",
+             offset, length, counter_name(k, 1'b0), trial.value, trial.count, trial.ack - trial.accept);
+  endtask
+
+  // judged at once, while the trial's edge times are still recorded
+  function automatic void judge_core_models(core_trial_t trial);
+    for (int s = 0; s < 10; s++)
+      for (int n = 0; n < 6; n++)
+        for (int rule = 0; rule < 2; rule++)
+          for (int i = 0; i < 16; i++)
+            if (core_models[s][n][rule][i]) begin
+              bit near;
+              if (!judge_core_trial(trial, s, n, rule, i, near) && !near)
+                core_models[s][n][rule][i] = 1'b0;
+            end
+  endfunction
+
+  task automatic judge_core_trials();
+    int survivors;
+    int takes [16];
+    survivors = 0;
+    foreach (takes[i])
+      takes[i] = 0;
+    for (int s = 0; s < 10; s++)
+      for (int n = 0; n < 6; n++)
+        for (int rule = 0; rule < 2; rule++)
+          for (int i = 0; i < 16; i++)
+            if (core_models[s][n][rule][i]) begin
+              survivors++;
+              takes[i]++;
+              $display("rst_n trials: acknowledge on clk_q edge %0d, reg_ack on clk_reg edge %0d, reset from E+%0d, held request taken on R+%0d",
+                       s, n, 3 + rule, 3 + 4 * i);
+            end
+    // A take on R+31 with the acknowledge on the fourth clk_q edge after
+    // acceptance looks the same at the ports as R+27 with the fifth, so only
+    // a missing R+27 fails.
+    if (survivors == 0)
+      fail($sformatf("no port timing explains the %0d rst_n trials", core_trials.size()));
+    else if (takes[6] == 0)
+      fail("no port timing with a held request taken on R+27 explains the rst_n trials");
+    for (int i = 0; i < 16; i++)
+      if (takes[i] > 0)
+        $display("rst_n trials: a held request taken on R+%0d fits %0d timing models", 3 + 4 * i, takes[i]);
+  endtask
+
+  // lanes locked in the model, and the block's counters past the lock
+  task automatic wait_models_locked(input bit [7:0] lanes);
+    longint start;
+    bit     all_locked;
+    start = cycle;
+    do begin
+      @(negedge clk_core);
+      all_locked = 1'b1;
+      for (int k = 0; k < 8; k++)
+        if (lanes[k] && models[k].state != STATE_LOCKED)
+          all_locked = 1'b0;
+    end while (!all_locked && cycle - start < 8000);
+    if (!all_locked)
+      fail($sformatf("lanes %b did not lock within 8000 cycles", lanes));
+    wait_clk_h(100);
+  endtask
+
+  task automatic run_reset_read();
+    bit [7:0] lanes;
+    lanes = 8'h42;
+    for (int k = 0; k < 8; k++)
+      setup_lane(k, 0.15 + 0.05 * k, 0.0005, 4 + 3 * k);
+    bring_up(32, lanes);
+    start_traffic(lanes);
+    wait_locked(lanes, 6000);
+    calibrate_port(16);
+
+    // rst_n at every clk_q cycle of a clearing read, the first ones before
+    // the request rises
+    for (int s = 0; s < 10; s++)
+      for (int n = 0; n < 6; n++)
+        for (int rule = 0; rule < 2; rule++)
+          for (int i = 0; i < 16; i++)
+            core_models[s][n][rule][i] = port_fit[s][n];
+    for (int offset = -3; offset < 16; offset++) begin
+      int k;
+      k = (offset % 2 == 0) ? 1 : 6;
+      jump(k, 0.25);
+      wait_clk_h(60);
+      core_cut_trial(k, offset, (offset % 3 == 0) ? 20 : 8);
+      check_counter(k, 1'b1);
+      check_counter(7 - k, 1'b0);
+      start_traffic(lanes);
+      wait_models_locked(lanes);
+    end
+    judge_core_trials();
+
+    // rst_reg_n at every clk_reg cycle of a clearing read, and one cycle on.
+    // The third round cuts on A+1 only, where busy rises just before or just
+    // after the reset edge.
+    for (int round = 0; round < 3; round++) begin
+      jump(1, 0.25);
+      jump(6, -0.25);
+      wait_clk_h(80);
+      for (int trial = 0; trial < 6; trial++) begin
+        int k;
+        int cut;
+        bit slip;
+        cut = (round == 2) ? 1 : trial;
+        k = (trial % 2 == 0) ? 1 : 6;
+        slip = (round == 0) ? trial / 2 % 2 : 1'b1;
+        if (counter_total(k, slip) - (slip ? slip_clear_last[k] : lock_clear_last[k]) < 1) begin
+          jump(k, 0.25);
+          wait_clk_h(80);
+        end
+        reg_cut_trial(k, slip, cut);
+      end
+    end
+
+    check_all_status(lanes);
+  endtask
+
   // ==========================================================================
   // Run selection and end of run
   // ==========================================================================
@@ -1467,6 +2227,8 @@ module scrx_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     trace = $test$plusargs("trace");
+    if (!$value$plusargs("revision=%d", revision))
+      revision = 2;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     garbage_state = seed * 64'h2545F4914F6CDD1D + 1;
@@ -1486,7 +2248,8 @@ module scrx_tb;
       feeder_limit[k] = 0;
       written_words[k] = 0;
     end
-    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
+    $display("run %s, seed %0d, clk_core period %0.4f ns, register map revision %0d", test_name, seed, period_ns,
+             revision);
     case (test_name)
       "workload": run_workload();
       "reset_core": run_reset_core();
@@ -1498,6 +2261,8 @@ module scrx_tb;
       "register_map": run_register_map();
       "sequence_search": run_sequence_search();
       "pilot_rewrite": run_pilot_rewrite();
+      "read_clear": run_read_clear();
+      "reset_read": run_reset_read();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
@@ -1512,6 +2277,8 @@ module scrx_tb;
     case (name)
       "coarse_offset": limit_ns = 50000.0;
       "register_map":  limit_ns = 35000.0;
+      "read_clear":    limit_ns = 80000.0;
+      "reset_read":    limit_ns = 150000.0;
       "pilot_rewrite": limit_ns = 50000.0;
       default:         limit_ns = 25000.0;
     endcase
diff --git a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
index b7c0ebc..16612b8 100644
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -158,7 +158,7 @@ module reset_x_tb;
     @(posedge clk_reg);
     #1;
     reg_req = 1'b0;
-    if (reg_rdata !== 32'h5C58_0001) begin
+    if (reg_rdata !== 32'h5C58_0002) begin
       errors++;
       $display("FAIL ID reads %h", reg_rdata);
     end
