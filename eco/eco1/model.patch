diff --git a/model/mir_model.sv b/model/mir_model.sv
index 6d69c39..ecafdfc 100644
--- a/model/mir_model.sv
+++ b/model/mir_model.sv
@@ -25,6 +25,12 @@ package mir_model_pkg;
   // cycles after its event. DROP_COUNT reads allow this many event times.
   localparam int DROP_DELAY = 10;
 
+  // Drop and saturation counts hold here, and a write clears them
+  localparam int COUNT_LIMIT = 'hFFFF;
+  localparam int CLEAR_DROPS = 0;
+  localparam int CLEAR_SATURATIONS = 1;
+  localparam int NEVER = 32'h7FFF_FFFF;
+
   typedef struct {
     bit valid;
     int queue;
@@ -68,8 +74,33 @@ package mir_model_pkg;
     int value;
     int time_low;
     int time_high;
+    int clears;
   } drop_read_t;
 
+  // A clearing write takes effect at one point of its window. For drops the
+  // point is a cut in the slice's trigger order, narrowed by the messages
+  // seen so far, and for saturations a range of base counts.
+  typedef struct {
+    int request_time;
+    int ack_time;
+    bit closed;
+    bit certain;
+    int cut_min;
+    int cut_max;
+    bit cancelled;
+    bit based;
+    int base_low;
+    int base_high;
+  } clear_t;
+
+  function automatic int min_of(int a, int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int max_of(int a, int b);
+    return (a > b) ? a : b;
+  endfunction
+
   // Xorshift source, so that a run repeats exactly from its seed
   class random_source;
     longint unsigned state;
@@ -166,6 +197,9 @@ package mir_model_pkg;
     int max_latency;
     int uncontended;
     drop_read_t drop_reads[$];
+    clear_t drop_clears[SLICES][$];
+    clear_t saturation_clears[SLICES][$];
+    int dropped_prefix[SLICES][$];
 
     record_read records[SLICES];
 
@@ -194,6 +228,10 @@ package mir_model_pkg;
         next_index[s] = 0;
         drops[s] = 0;
         delivered_times[s].delete();
+        drop_clears[s].delete();
+        saturation_clears[s].delete();
+        dropped_prefix[s].delete();
+        dropped_prefix[s].push_back(0);
         records[s].active = 0;
         records[s].values.delete();
       end
@@ -459,8 +497,9 @@ package mir_model_pkg;
           latency_state[s][deq[s].queue] = result.latency_state;
           latency_triggers[s][deq[s].queue] = result.latency_count;
         end
+        // saturations are counted without a limit, and reads apply the clears and the limit
         if (result.saturated)
-          saturations[s] = (saturations[s] + 1) & 'hFFFF;
+          saturations[s]++;
 
         // depth trigger goes first
         if (result.depth_trigger) begin
@@ -509,6 +548,9 @@ package mir_model_pkg;
         end
       end
       next_time = t + 1;
+      for (int s = 0; s < SLICES; s++)
+        foreach (saturation_clears[s][i])
+          void'(saturation_base(s, i));
     endfunction
 
     // Depth of a queue after every event before event time t
@@ -606,7 +648,7 @@ package mir_model_pkg;
     function string check_header(logic [255:0] beat, int formed, int now);
       int s;
       int first;
-      int skip;
+      int blocked;
       int found;
       int t;
       longint capture;
@@ -629,25 +671,31 @@ package mir_model_pkg;
         return $sformatf("copy of a trigger that was never raised: %s", describe_message(beat[63:0]));
 
       // find the trigger, past any that were dropped
-      skip = (beat[61:56] - drops[s]) & 63;
       found = -1;
-      for (int j = first + skip; j < triggers[s].size(); j += 64)
-        if (message_matches(triggers[s][j], beat[63:0])) begin
+      blocked = -1;
+      for (int j = first; j < triggers[s].size() && found < 0 && blocked < 0; j++)
+        if (message_matches(triggers[s][j], beat[63:0]) && field_allowed(s, j, beat[61:56], 0))
           found = j;
-          break;
-        end
+        else if (!droppable(s, j))
+          blocked = j;
       if (found < 0) begin
-        message = $sformatf("trigger message %s, expected %s with drops[5:0] %0d",
-                            describe_message(beat[63:0]), describe_trigger(s, triggers[s][first]), drops[s] & 63);
+        for (int j = blocked + 1; blocked > first && j < triggers[s].size(); j++)
+          if (message_matches(triggers[s][j], beat[63:0]))
+            return $sformatf("missing copy of %s (not a legal drop), next copy is %s",
+                             describe_trigger(s, triggers[s][blocked]), describe_message(beat[63:0]));
+        message = $sformatf("trigger message %s, expected %s with drops[5:0] of%s",
+                            describe_message(beat[63:0]), describe_trigger(s, triggers[s][first]), allowed_fields(s, first));
         return message;
       end
+
+      // keep only the clear positions that give this message's drop field
+      void'(field_allowed(s, found, beat[61:56], 1));
       for (int k = first; k < found; k++) begin
-        if (!droppable(s, k))
-          return $sformatf("missing copy of %s (not a legal drop), next copy is %s",
-                           describe_trigger(s, triggers[s][k]), describe_message(beat[63:0]));
         triggers[s][k].status = DROPPED;
         drops[s]++;
+        dropped_prefix[s].push_back(dropped_prefix[s][k] + 1);
       end
+      dropped_prefix[s].push_back(dropped_prefix[s][found]);
       triggers[s][found].status = DELIVERED;
       triggers[s][found].capture_time = capture;
       delivered_times[s].push_back(capture);
@@ -753,14 +801,6 @@ package mir_model_pkg;
       return count;
     endfunction
 
-    function int dropped_by(int s, int t, int delay);
-      int count = 0;
-      foreach (triggers[s][i])
-        if (triggers[s][i].status == DROPPED && triggers[s][i].event_time + delay <= t)
-          count++;
-      return count;
-    endfunction
-
     function int total_drops();
       return drops[0] + drops[1] + drops[2] + drops[3];
     endfunction
@@ -771,6 +811,7 @@ package mir_model_pkg;
       read.value = value;
       read.time_low = time_low;
       read.time_high = time_high;
+      read.clears = drop_clears[s].size();
       drop_reads.push_back(read);
     endfunction
 
@@ -783,23 +824,259 @@ package mir_model_pkg;
             return $sformatf("no copy of %s", describe_trigger(s, triggers[s][k]));
           triggers[s][k].status = DROPPED;
           drops[s]++;
+          dropped_prefix[s].push_back(dropped_prefix[s][k] + 1);
           next_index[s] = k + 1;
         end
       message = check_drop_fields(1);
       if (message != "")
         return message;
-      foreach (drop_reads[i]) begin
-        int low = dropped_by(drop_reads[i].slice, drop_reads[i].time_low, DROP_DELAY);
-        int high = dropped_by(drop_reads[i].slice, drop_reads[i].time_high, 0);
-        if (drop_reads[i].value < (low & 'hFFFF) || drop_reads[i].value > (high & 'hFFFF))
-          return $sformatf("slice %0d DROP_COUNT read %0d between event times %0d and %0d, expected %0d to %0d",
+      foreach (drop_reads[i])
+        if (!drop_read_allowed(drop_reads[i]))
+          return $sformatf("slice %0d DROP_COUNT read %0d between event times %0d and %0d, expected %s",
                            drop_reads[i].slice, drop_reads[i].value, drop_reads[i].time_low,
-                           drop_reads[i].time_high, low, high);
-      end
+                           drop_reads[i].time_high, drop_read_expected(drop_reads[i]));
       drop_reads.delete();
       return "";
     endfunction
 
+    // Clearing writes to DROP_COUNT and SATURATION
+
+    // Opened at the write's reg_req rise and closed at the next reg_ack rise,
+    // which for a write that a register reset abandons is that of the next access
+    function void open_clear(int s, int kind, int t);
+      clear_t clear;
+      clear.request_time = t;
+      clear.ack_time = NEVER;
+      clear.closed = 0;
+      clear.certain = 1;
+      clear.cut_min = 0;
+      clear.cut_max = NEVER;
+      clear.cancelled = 0;
+      clear.based = 0;
+      clear.base_low = 0;
+      clear.base_high = 0;
+      if (kind == CLEAR_DROPS)
+        drop_clears[s].push_back(clear);
+      else
+        saturation_clears[s].push_back(clear);
+    endfunction
+
+    function void close_clears(int t);
+      for (int s = 0; s < SLICES; s++) begin
+        foreach (drop_clears[s][i])
+          if (!drop_clears[s][i].closed) begin
+            drop_clears[s][i].closed = 1;
+            drop_clears[s][i].ack_time = t;
+          end
+        foreach (saturation_clears[s][i])
+          if (!saturation_clears[s][i].closed) begin
+            saturation_clears[s][i].closed = 1;
+            saturation_clears[s][i].ack_time = t;
+            void'(saturation_base(s, i));
+          end
+      end
+    endfunction
+
+    // A clear that a register reset abandons is performed at most once
+    function void abandon_clear(int s, int kind);
+      if (kind == CLEAR_DROPS && drop_clears[s].size() > 0)
+        drop_clears[s][drop_clears[s].size() - 1].certain = 0;
+      if (kind == CLEAR_SATURATIONS && saturation_clears[s].size() > 0)
+        saturation_clears[s][saturation_clears[s].size() - 1].certain = 0;
+    endfunction
+
+    // Settle the latest abandoned clear once a read has shown its outcome. A
+    // clear that was not performed keeps its place, with an empty window.
+    function void settle_clear(int s, int kind, bit performed);
+      int last = (kind == CLEAR_DROPS) ? drop_clears[s].size() - 1 : saturation_clears[s].size() - 1;
+      if (last < 0)
+        return;
+      if (kind == CLEAR_DROPS) begin
+        drop_clears[s][last].certain = 1;
+        drop_clears[s][last].cancelled = !performed;
+      end else begin
+        saturation_clears[s][last].certain = 1;
+        saturation_clears[s][last].cancelled = !performed;
+      end
+    endfunction
+
+    // Triggers of a slice raised at or before event time t
+    function int raised_through(int s, int t);
+      int low = 0;
+      int high = triggers[s].size();
+      int middle;
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (triggers[s][middle].event_time <= t)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return low;
+    endfunction
+
+    // Drops among the triggers before index i. While a copy is matched, the
+    // triggers from next_index on are taken as dropped.
+    function int dropped_before(int s, int i);
+      int first = next_index[s];
+      if (i <= first)
+        return dropped_prefix[s][i];
+      return dropped_prefix[s][first] + i - first;
+    endfunction
+
+    // DROP_COUNT before trigger index position, for a clear that cut the
+    // trigger order before index cut
+    function int counted_drops(int s, int cut, int position);
+      return min_of(dropped_before(s, max_of(position, cut)) - dropped_before(s, cut), COUNT_LIMIT);
+    endfunction
+
+    function int cut_low(int s, int c);
+      return max_of(raised_through(s, drop_clears[s][c].request_time), drop_clears[s][c].cut_min);
+    endfunction
+
+    function int cut_high(int s, int c);
+      int high = drop_clears[s][c].closed ? raised_through(s, drop_clears[s][c].ack_time) : triggers[s].size();
+      return min_of(high, drop_clears[s][c].cut_max);
+    endfunction
+
+    // Whether field is the drop field of trigger j for some position of the
+    // clears. With narrow set, a certain latest clear keeps only the cuts that
+    // fit the field.
+    function bit field_allowed(int s, int j, int field, bit narrow);
+      int latest = -1;
+      bit latest_fits = 0;
+      bit earlier_fits = 0;
+      bit settled = 0;
+      int fit_low = NEVER;
+      int fit_high = -1;
+      bit fits;
+      for (int c = drop_clears[s].size() - 1; c >= 0 && !settled; c--) begin
+        int low = cut_low(s, c);
+        int high = cut_high(s, c);
+        if (drop_clears[s][c].cancelled || low > j || low > high)
+          continue;
+        fits = 0;
+        for (int cut = low; cut <= min_of(high, j); cut++)
+          if ((counted_drops(s, cut, j) & 63) == field) begin
+            fits = 1;
+            if (latest < 0) begin
+              fit_low = min_of(fit_low, cut);
+              fit_high = max_of(fit_high, cut);
+            end
+          end
+        if (latest < 0) begin
+          latest = c;
+          latest_fits = fits;
+        end else if (fits)
+          earlier_fits = 1;
+        if (high <= j && drop_clears[s][c].certain)
+          settled = 1;
+      end
+      if (!settled && (counted_drops(s, 0, j) & 63) == field) begin
+        if (latest < 0)
+          latest_fits = 1;
+        else
+          earlier_fits = 1;
+      end
+
+      if (narrow && latest >= 0 && drop_clears[s][latest].certain) begin
+        if (latest_fits && !earlier_fits) begin
+          drop_clears[s][latest].cut_min = max_of(drop_clears[s][latest].cut_min, fit_low);
+          drop_clears[s][latest].cut_max = min_of(drop_clears[s][latest].cut_max, fit_high);
+        end else if (!latest_fits && earlier_fits)
+          drop_clears[s][latest].cut_min = max_of(drop_clears[s][latest].cut_min, j + 1);
+      end
+      return latest_fits || earlier_fits;
+    endfunction
+
+    function string allowed_fields(int s, int j);
+      string text = "";
+      for (int field = 0; field < 64; field++)
+        if (field_allowed(s, j, field, 0))
+          text = {text, $sformatf(" %0d", field)};
+      return text;
+    endfunction
+
+    // DROP_COUNT read: the trigger order is cut once by the read, in its window
+    // less DROP_DELAY, and by the clears before it
+    function bit drop_read_allowed(drop_read_t read);
+      int s = read.slice;
+      int low = raised_through(s, read.time_low - DROP_DELAY);
+      int high = raised_through(s, read.time_high);
+      for (int c = read.clears - 1; c >= 0; c--) begin
+        if (drop_clears[s][c].cancelled)
+          continue;
+        for (int cut = cut_low(s, c); cut <= cut_high(s, c); cut++)
+          if (read.value >= counted_drops(s, cut, low) && read.value <= counted_drops(s, cut, high))
+            return 1;
+        if (drop_clears[s][c].certain)
+          return 0;
+      end
+      return read.value >= counted_drops(s, 0, low) && read.value <= counted_drops(s, 0, high);
+    endfunction
+
+    function string drop_read_expected(drop_read_t read);
+      int s = read.slice;
+      int low = raised_through(s, read.time_low - DROP_DELAY);
+      int high = raised_through(s, read.time_high);
+      for (int c = read.clears - 1; c >= 0; c--)
+        if (drop_clears[s][c].certain && !drop_clears[s][c].cancelled && cut_low(s, c) <= cut_high(s, c))
+          return $sformatf("%0d to %0d after the clear requested at event time %0d",
+                           counted_drops(s, cut_high(s, c), low), counted_drops(s, cut_low(s, c), high),
+                           drop_clears[s][c].request_time);
+      return $sformatf("%0d to %0d", counted_drops(s, 0, low), counted_drops(s, 0, high));
+    endfunction
+
+    // Base counts of a saturation clear, once its window has been applied
+    function bit saturation_base(int s, int c);
+      bit known_low;
+      bit known_high;
+      int low;
+      int high;
+      if (saturation_clears[s][c].based)
+        return 1;
+      if (!saturation_clears[s][c].closed)
+        return 0;
+      low = saturation_at(s, max_of(saturation_clears[s][c].request_time + 1, 0), known_low);
+      high = saturation_at(s, max_of(saturation_clears[s][c].ack_time + 1, 0), known_high);
+      if (!known_low || !known_high)
+        return 0;
+      saturation_clears[s][c].based = 1;
+      saturation_clears[s][c].base_low = low;
+      saturation_clears[s][c].base_high = high;
+      return 1;
+    endfunction
+
+    // SATURATION read between event times time_req and time_ack
+    function string check_saturation_read(int s, int value, int time_req, int time_ack);
+      bit known_low;
+      bit known_high;
+      int low = saturation_at(s, max_of(time_req + 1, 0), known_low);
+      int high = saturation_at(s, max_of(time_ack + 1, 0), known_high);
+      int expected_low;
+      int expected_high;
+      if (!known_low || !known_high)
+        return $sformatf("no saturation history for a read between event times %0d and %0d", time_req, time_ack);
+      for (int c = saturation_clears[s].size() - 1; c >= 0; c--) begin
+        if (saturation_clears[s][c].cancelled)
+          continue;
+        if (!saturation_base(s, c))
+          return $sformatf("bench: slice %0d SATURATION clear at event time %0d has no base count", s,
+                           saturation_clears[s][c].request_time);
+        expected_low = min_of(max_of(low - saturation_clears[s][c].base_high, 0), COUNT_LIMIT);
+        expected_high = min_of(high - saturation_clears[s][c].base_low, COUNT_LIMIT);
+        if (value >= expected_low && value <= expected_high)
+          return "";
+        if (saturation_clears[s][c].certain)
+          return $sformatf("slice %0d SATURATION %0d, expected %0d to %0d after the clear requested at event time %0d",
+                           s, value, expected_low, expected_high, saturation_clears[s][c].request_time);
+      end
+      if (value >= min_of(low, COUNT_LIMIT) && value <= min_of(high, COUNT_LIMIT))
+        return "";
+      return $sformatf("slice %0d SATURATION %0d, expected %0d to %0d", s, value, min_of(low, COUNT_LIMIT),
+                       min_of(high, COUNT_LIMIT));
+    endfunction
+
   endclass
 
 endpackage
