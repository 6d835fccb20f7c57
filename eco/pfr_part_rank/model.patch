--- a/tb/pfr_model.sv
+++ b/tb/pfr_model.sv
@@ -24,6 +24,11 @@
     return ((path - leaf) % PATHS + PATHS) % PATHS;
   endfunction
 
+  // read 15 of a window, the upper half of the last bank group
+  function automatic bit last_read(int path);
+    return path >= PATHS / 2 && path % NUM_BANKS >= NUM_BANKS - NUM_BANKS / 8;
+  endfunction
+
   typedef struct {
     longint presented;
     int path;
@@ -83,7 +88,12 @@
     int total [LEAVES][PATHS];
     record_t pending [LEAVES][$];
     bit inexact [LEAVES];
+    bit counts_inexact [LEAVES];
     bit overflow_seen [PARTITIONS];
+    // keys of read 15 by tie order, held for the partition's next list
+    bit carry_listable [PARTITIONS][PATHS];
+    int carry_fraction [PARTITIONS][PATHS];
+    bit carry_inexact [PARTITIONS];
     int halving_counter;
     int sequence_number;
     int ambiguous_records;
@@ -100,9 +110,14 @@
         end
         pending[leaf].delete();
         inexact[leaf] = 0;
+        counts_inexact[leaf] = 0;
       end
-      for (int part = 0; part < PARTITIONS; part++)
+      for (int part = 0; part < PARTITIONS; part++) begin
         overflow_seen[part] = 0;
+        carry_inexact[part] = 0;
+        for (int tie = 0; tie < PATHS; tie++)
+          carry_listable[part][tie] = 0;
+      end
       halving_counter = passes;
       sequence_number = 0;
       ambiguous_records = 0;
@@ -118,8 +133,10 @@
 
     function void apply(int leaf, int path, int marked_increment, int total_increment);
       // records are applied one at a time, which matches a merged update unless it overflows
-      if (total[leaf][path] + total_increment > COUNT_LIMIT - LIST_ENTRIES)
+      if (total[leaf][path] + total_increment > COUNT_LIMIT - LIST_ENTRIES) begin
         inexact[leaf] = 1;
+        counts_inexact[leaf] = 1;
+      end
       if (total[leaf][path] + total_increment > COUNT_LIMIT) begin
         marked[leaf][path] = (marked[leaf][path] + marked_increment) / 2;
         total[leaf][path] = (total[leaf][path] + total_increment) / 2;
@@ -156,6 +173,7 @@
           later.push_back(item);
         end else begin
           inexact[leaf] = 1;
+          counts_inexact[leaf] = 1;
           ambiguous_records++;
           apply(leaf, item.path, int'(item.mark), 1);
         end
@@ -165,16 +183,18 @@
 
     function bit [127:0] rank(int leaf, int window, longint start_min, longint start_max,
                               int max_fraction, int min_total);
-      int key [PATHS];
-      bit listable [PATHS];
-      int fraction [PATHS];
+      int key [2 * PATHS];
+      bit listable [2 * PATHS];
+      int fraction [2 * PATHS];
       int chosen [LIST_ENTRIES];
       int length;
       int best;
       int floor_total;
+      int part;
       bit [127:0] message;
 
       settle(leaf, start_min, start_max);
+      part = leaf / LOCAL_SOURCES;
 
       floor_total = (min_total > 1) ? min_total : 1;
       for (int path = 0; path < PATHS; path++) begin
@@ -190,12 +210,33 @@
         end
       end
 
+      // the sort lists close after read 14. Keys of read 15 are listed with the partition's next
+      // source instead, keeping this source's fraction, thresholds and tie order, and their path
+      // there is that tie order plus the next source.
+      for (int tie = 0; tie < PATHS; tie++) begin
+        listable[PATHS + tie] = carry_listable[part][tie];
+        fraction[PATHS + tie] = carry_fraction[part][tie];
+        key[PATHS + tie] = carry_fraction[part][tie] * PATHS + tie;
+        carry_listable[part][tie] = 0;
+      end
+      // a list is also inexact when the keys carried into it are
+      if (carry_inexact[part])
+        inexact[leaf] = 1;
+      carry_inexact[part] = counts_inexact[leaf];
+      for (int path = 0; path < PATHS; path++) begin
+        if (last_read(path)) begin
+          carry_listable[part][tie_order(path, leaf)] = listable[path];
+          carry_fraction[part][tie_order(path, leaf)] = fraction[path];
+          listable[path] = 0;
+        end
+      end
+
       length = 0;
       for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
         best = -1;
-        for (int path = 0; path < PATHS; path++) begin
-          if (listable[path] && (best < 0 || key[path] < key[best]))
-            best = path;
+        for (int candidate = 0; candidate < 2 * PATHS; candidate++) begin
+          if (listable[candidate] && (best < 0 || key[candidate] < key[best]))
+            best = candidate;
         end
         chosen[entry] = best;
         if (best >= 0) begin
@@ -210,7 +251,7 @@
       message[15:13] = window / PASS_WINDOWS;
       for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
         if (entry < length) begin
-          message[16 + 6 * entry +: 6] = chosen[entry][5:0];
+          message[16 + 6 * entry +: 6] = 6'((key[chosen[entry]] + leaf) % PATHS);
           message[64 + 6 * entry +: 6] = fraction[chosen[entry]] / 8;
         end
       end
--- a/tb/pfr_tb.sv
+++ b/tb/pfr_tb.sv
@@ -1663,8 +1663,12 @@
     overflow_free = 1;
     hot_leaves[0] = (18 + 100) % LOCAL_SOURCES;
     hot_leaves[1] = 3 * LOCAL_SOURCES + (18 + 100) % LOCAL_SOURCES;
-    for (int hot = 0; hot < HOT_SOURCES; hot++)
+    // the source ranked before each hot source gets no records, because its read 15 keys are
+    // listed with the hot source
+    for (int hot = 0; hot < HOT_SOURCES; hot++) begin
       excluded_leaf[hot_leaves[hot]] = 1;
+      excluded_leaf[hot_leaves[hot] - 1] = 1;
+    end
     traffic_mode = TRAFFIC_UNIFORM;
     lookup_mode = LOOKUP_RANDOM;
     lookup_percent = 20;
