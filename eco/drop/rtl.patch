diff --git a/rtl/observer/fie_observer.sv b/rtl/observer/fie_observer.sv
index 0c3c745..3c61798 100644
--- a/rtl/observer/fie_observer.sv
+++ b/rtl/observer/fie_observer.sv
@@ -1,7 +1,8 @@
 // Observer partition of Rorqual-FIE. It compares the strobe words of the 16 faulty copies with the
 // golden word, and when a window closes it snapshots every copy's compare state and fault state and
 // writes one classified record per loaded copy into a pair of ping-pong result buffers that drain to
-// the top. Class counters, a latency histogram and the observer registers are read over the rb_ bus.
+// the top. Class and burst counters, a latency histogram and the observer registers are read over the
+// rb_ bus.
 module fie_observer (
   input  logic         clk_emu,
   input  logic         rst_emu_n,
@@ -212,6 +213,8 @@ module fie_observer (
   logic [3:0]        hist_shift;
   logic [3:0][31:0]  class_count;
   logic [3:0]        class_carry;
+  logic [3:1][31:0]  burst_count;
+  logic [3:1]        burst_carry;
   logic [31:0][31:0] histogram_count;
   logic [31:0]       histogram_carry;
 
@@ -223,10 +226,13 @@ module fie_observer (
     .hist_shift           (hist_shift),
     .record_valid         (record_valid),
     .record_class         (record[47:46]),
+    .record_burst         (record[7:6]),
     .record_latency_valid (record_latency_valid),
     .record_latency       (record[29:14]),
     .class_count          (class_count),
     .class_carry          (class_carry),
+    .burst_count          (burst_count),
+    .burst_carry          (burst_carry),
     .histogram_count      (histogram_count),
     .histogram_carry      (histogram_carry)
   );
@@ -270,6 +276,8 @@ module fie_observer (
     .drain_remaining (drain_remaining),
     .class_count     (class_count),
     .class_carry     (class_carry),
+    .burst_count     (burst_count),
+    .burst_carry     (burst_carry),
     .histogram_count (histogram_count),
     .histogram_carry (histogram_carry),
     .clear           (clear),
diff --git a/rtl/observer/fie_observer_registers.sv b/rtl/observer/fie_observer_registers.sv
index ae8e955..5413be4 100644
--- a/rtl/observer/fie_observer_registers.sv
+++ b/rtl/observer/fie_observer_registers.sv
@@ -23,6 +23,8 @@ module fie_observer_registers (
   // Counts
   input  logic [3:0][31:0]  class_count,
   input  logic [3:0]        class_carry,
+  input  logic [3:1][31:0]  burst_count,
+  input  logic [3:1]        burst_carry,
   input  logic [31:0][31:0] histogram_count,
   input  logic [31:0]       histogram_carry,
 
@@ -98,6 +100,7 @@ module fie_observer_registers (
   logic [31:0]      local_value;
   logic [3:0][32:0] histogram_group;
   logic [32:0]      class_value;
+  logic [32:0]      burst_value;
 
   assign status = {10'd0, drain_remaining, active_count, draining, writing, drop_flag, overrun_flag};
 
@@ -118,11 +121,21 @@ module fie_observer_registers (
 
   assign class_value = {class_carry[request_address[1:0]], class_count[request_address[1:0]]};
 
+  always_comb begin
+    case (request_address[1:0])
+      2'd0: burst_value = {burst_carry[1], burst_count[1]};
+      2'd1: burst_value = {burst_carry[2], burst_count[2]};
+      2'd2: burst_value = {burst_carry[3], burst_count[3]};
+      default: burst_value = '0;
+    endcase
+  end
+
   logic             first_valid;
   logic             first_write;
   logic [7:2]       first_address;
   logic [3:0][32:0] first_histogram;
   logic [32:0]      first_class;
+  logic [32:0]      first_burst;
   logic [31:0]      first_local;
   logic             first_enable;
   logic             first_clock;
@@ -149,6 +162,7 @@ module fie_observer_registers (
     first_address <= request_address[7:2];
     first_histogram <= histogram_group;
     first_class <= class_value;
+    first_burst <= burst_value;
     first_local <= local_value;
   end
 
@@ -166,6 +180,8 @@ module fie_observer_registers (
       selected = first_histogram[first_address[4:3]];
     end else if (first_address[7:2] == 6'b000100) begin
       selected = first_class;
+    end else if (first_address[7:2] == 6'b010000) begin
+      selected = first_burst;
     end else if (first_address[7:2] == 6'b000000) begin
       selected = {1'b0, first_local};
     end else begin
diff --git a/rtl/observer/fie_observer_statistics.sv b/rtl/observer/fie_observer_statistics.sv
index a7b46f3..4fa31b4 100644
--- a/rtl/observer/fie_observer_statistics.sv
+++ b/rtl/observer/fie_observer_statistics.sv
@@ -1,4 +1,4 @@
-// Class counters and detection-latency histogram, counted from the record stream
+// Class, burst and detection-latency counters, counted from the record stream
 module fie_observer_statistics (
   input  logic              clk_emu,
   input  logic              reset,
@@ -9,12 +9,15 @@ module fie_observer_statistics (
   // Record stream
   input  logic              record_valid,
   input  logic [1:0]        record_class,
+  input  logic [1:0]        record_burst,
   input  logic              record_latency_valid,
   input  logic [15:0]       record_latency,
 
   // Counts
   output logic [3:0][31:0]  class_count,
   output logic [3:0]        class_carry,
+  output logic [3:1][31:0]  burst_count,
+  output logic [3:1]        burst_carry,
   output logic [31:0][31:0] histogram_count,
   output logic [31:0]       histogram_carry
 );
@@ -30,6 +33,7 @@ module fie_observer_statistics (
   logic       class_valid;
   logic       bin_valid;
   logic [1:0] class_q;
+  logic [1:0] burst_q;
   logic [4:0] bin_q;
   logic       event_enable;
   logic       event_clock;
@@ -55,21 +59,27 @@ module fie_observer_statistics (
 
   always_ff @(posedge event_clock) begin
     class_q <= record_class;
+    burst_q <= record_burst;
     bin_q <= bin;
   end
 
   // Increment stage
   logic [3:0]  class_increment;
+  logic [3:1]  burst_increment;
   logic [31:0] histogram_increment;
 
   always_ff @(posedge clk_emu) begin
     if (reset) begin
       class_increment <= '0;
+      burst_increment <= '0;
       histogram_increment <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
         class_increment[k] <= class_valid & (class_q == 2'(k));
       end
+      for (int k = 1; k < 4; k++) begin
+        burst_increment[k] <= class_valid & (burst_q == 2'(k));
+      end
       for (int k = 0; k < 32; k++) begin
         histogram_increment[k] <= bin_valid & (bin_q == 5'(k));
       end
@@ -89,6 +99,18 @@ module fie_observer_statistics (
     );
   end
 
+  for (genvar k = 1; k < 4; k++) begin : burst_counter
+    fie_observer_counter u_counter (
+      .clk_emu       (clk_emu),
+      .reset         (reset),
+      .scan_en       (scan_en),
+      .clear         (clear),
+      .increment     (burst_increment[k]),
+      .count         (burst_count[k]),
+      .carry_pending (burst_carry[k])
+    );
+  end
+
   for (genvar k = 0; k < 32; k++) begin : histogram_counter
     fie_observer_counter u_counter (
       .clk_emu       (clk_emu),
diff --git a/rtl/slice/fie_slice.sv b/rtl/slice/fie_slice.sv
index cbb15be..ffe657b 100644
--- a/rtl/slice/fie_slice.sv
+++ b/rtl/slice/fie_slice.sv
@@ -77,6 +77,7 @@ module fie_slice #(
   logic [15:0]        drop_count;
 
   logic               inject_enable;
+  logic [1:0]         burst;
 
   // Control reset
   always_ff @(posedge clk_emu) begin
@@ -99,6 +100,7 @@ module fie_slice #(
       .seg_in_valid  (seg_in_valid),
       .seg_out_data  (seg_out_data[64 * copy +: 64]),
       .inject_enable (inject_enable),
+      .burst         (burst),
       .retire        (retire),
       .loading       (loading_copy[copy]),
       .loading_next  (loading_next[copy]),
@@ -202,7 +204,8 @@ module fie_slice #(
     .running       (running),
     .copy_loaded   (holding),
     .drop_count    (drop_count),
-    .inject_enable (inject_enable)
+    .inject_enable (inject_enable),
+    .burst         (burst)
   );
 
   assign scan_out = '0;
diff --git a/rtl/slice/fie_slice_copy.sv b/rtl/slice/fie_slice_copy.sv
index dd1bb45..4ab8ee9 100644
--- a/rtl/slice/fie_slice_copy.sv
+++ b/rtl/slice/fie_slice_copy.sv
@@ -19,6 +19,7 @@ module fie_slice_copy #(
   output logic [63:0]      seg_out_data,
 
   input  logic             inject_enable,
+  input  logic [1:0]       burst,
 
   input  logic             retire,
   input  logic             loading,
@@ -61,7 +62,8 @@ module fie_slice_copy #(
   logic [SLOTS-1:0] act_force;
   logic [SLOTS-1:0] act_value;
   logic [SLOTS-1:0] act_flip;
-  logic [5:0]       act_bit [SLOTS];
+  logic [2:0]       act_octet [SLOTS];
+  logic [10:0]      act_span [SLOTS];
 
   logic [63:0]      force_enable;
   logic [63:0]      force_value;
@@ -87,6 +89,7 @@ module fie_slice_copy #(
   logic             fire_now;
   logic             first_fire;
   logic             state_clk;
+  logic [1:0]       fault_burst;
 
   // Band reset and stage 2 input registers. Stage 2 runs on the free clock,
   // because the only valid ahead of it is the seg_in_valid pin, and a pin must
@@ -107,6 +110,9 @@ module fie_slice_copy #(
     .gated_clk   (stage3_clk)
   );
 
+  // Slot 0 takes only a fault's first entry, in the cycle that fault_burst
+  // latches BURST, so it reads BURST itself. The other slots are loaded later
+  // in the fault and read the latched width.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     fie_slice_slot #(
       .COPY (COPY),
@@ -126,6 +132,7 @@ module fie_slice_copy #(
       .entry_end     (entry_end),
       .entry_open    (entry_open),
       .entry_rate    (entry_rate),
+      .entry_burst   (slot == 0 ? burst : fault_burst),
       .inject_enable (inject_enable),
       .segment_valid (stage2_valid),
       .segment_index (stage2_index),
@@ -133,7 +140,8 @@ module fie_slice_copy #(
       .act_force     (act_force[slot]),
       .act_value     (act_value[slot]),
       .act_flip      (act_flip[slot]),
-      .act_bit       (act_bit[slot])
+      .act_octet     (act_octet[slot]),
+      .act_span      (act_span[slot])
     );
   end
 
@@ -152,11 +160,20 @@ module fie_slice_copy #(
     force_value = '0;
     flip = '0;
     for (int slot = 0; slot < SLOTS; slot++) begin
-      for (int b = 0; b < 64; b++) begin
-        if (act_bit[slot] == 6'(b)) begin
-          force_enable[b] = force_enable[b] | act_force[slot];
-          force_value[b] = force_value[b] | act_value[slot];
-          flip[b] = flip[b] | act_flip[slot];
+      for (int octet = 0; octet < 8; octet++) begin
+        if (act_octet[slot] == 3'(octet)) begin
+          for (int b = 0; b < 8; b++) begin
+            force_enable[8 * octet + b] = force_enable[8 * octet + b] | act_force[slot] & act_span[slot][b];
+            force_value[8 * octet + b] = force_value[8 * octet + b] | act_value[slot] & act_span[slot][b];
+            flip[8 * octet + b] = flip[8 * octet + b] | act_flip[slot] & act_span[slot][b];
+          end
+
+          // A burst that runs past the top octet is cut off at bit 63
+          for (int b = 8; b < 11; b++) begin
+            if (octet < 7) begin
+              flip[8 * octet + b] = flip[8 * octet + b] | act_flip[slot] & act_span[slot][b];
+            end
+          end
         end
       end
     end
@@ -226,9 +243,11 @@ module fie_slice_copy #(
     if (!reset_n) begin
       obs_id        <= '0;
       obs_fire_step <= '0;
+      fault_burst   <= 2'b00;
     end else if (start_fault) begin
       obs_id        <= fault_id;
       obs_fire_step <= '0;
+      fault_burst   <= burst;
     end else begin
       obs_fire_step <= stage3_step;
     end
@@ -275,11 +294,14 @@ module fie_slice_copy #(
     end
   end
 
-  // Burst width of the fault's flips; the base revision has no burst flips.
-  // It is a register so that the partition's timing view keeps the port.
+  // Burst width, reported once a flip entry of the fault is in a slot
   always_ff @(posedge clk_emu) begin
-    if (!reset_n || start_fault) begin
+    if (!reset_n || slot_retire) begin
       obs_burst <= 2'b00;
+    end else if (start_fault) begin
+      obs_burst <= entry_model[1] ? burst : 2'b00;
+    end else if (|load && entry_model[1]) begin
+      obs_burst <= fault_burst;
     end
   end
 
diff --git a/rtl/slice/fie_slice_regs.sv b/rtl/slice/fie_slice_regs.sv
index 78c3c1e..d189f24 100644
--- a/rtl/slice/fie_slice_regs.sv
+++ b/rtl/slice/fie_slice_regs.sv
@@ -20,7 +20,8 @@ module fie_slice_regs #(
   input  logic [3:0]  copy_loaded,
   input  logic [15:0] drop_count,
 
-  output logic        inject_enable
+  output logic        inject_enable,
+  output logic [1:0]  burst
 );
 
   localparam logic [7:0] ADDRESS_STATUS = 8'h00;
@@ -48,8 +49,10 @@ module fie_slice_regs #(
   always_ff @(posedge clk_emu) begin
     if (!reset_n) begin
       inject_enable <= 1'b1;
+      burst         <= 2'b00;
     end else if (request && write && address == ADDRESS_CONFIG) begin
       inject_enable <= write_data[0];
+      burst         <= write_data[5:4];
     end
   end
 
@@ -57,7 +60,7 @@ module fie_slice_regs #(
   always_comb begin
     case (address)
       ADDRESS_STATUS: read_data = {7'b0, copy_loaded, running, committed, fill_open, drain_left, fill_count};
-      ADDRESS_CONFIG: read_data = {31'b0, inject_enable};
+      ADDRESS_CONFIG: read_data = {26'b0, burst, 3'b0, inject_enable};
       ADDRESS_DROP_COUNT: read_data = {16'b0, drop_count};
       ADDRESS_SLOT_COUNT: read_data = 32'(SLOTS);
       default: read_data = '0;
diff --git a/rtl/slice/fie_slice_slot.sv b/rtl/slice/fie_slice_slot.sv
index 1861e9a..a7bb961 100644
--- a/rtl/slice/fie_slice_slot.sv
+++ b/rtl/slice/fie_slice_slot.sv
@@ -21,6 +21,7 @@ module fie_slice_slot #(
   input  logic [16:0] entry_end,
   input  logic        entry_open,
   input  logic [7:0]  entry_rate,
+  input  logic [1:0]  entry_burst,
 
   input  logic        inject_enable,
   input  logic        segment_valid,
@@ -30,7 +31,8 @@ module fie_slice_slot #(
   output logic        act_force,
   output logic        act_value,
   output logic        act_flip,
-  output logic [5:0]  act_bit
+  output logic [2:0]  act_octet,
+  output logic [10:0] act_span
 );
 
   localparam int SEED_INDEX = 6 * COPY + SLOT;
@@ -47,6 +49,7 @@ module fie_slice_slot #(
   logic [16:0] slot_end;
   logic        slot_open;
   logic [7:0]  slot_rate;
+  logic [3:1]  slot_burst;
   logic        loaded;
   logic        spent;
   logic [30:0] lfsr;
@@ -58,6 +61,7 @@ module fie_slice_slot #(
   logic        chance;
   logic        fires;
   logic        act;
+  logic [10:0] span;
 
   // Entry fields
   fie_clock_gate u_field_gate (
@@ -77,6 +81,14 @@ module fie_slice_slot #(
     slot_rate    <= entry_rate;
   end
 
+  // Burst reach of a flip entry as a thermometer: bit k set means the flip
+  // also covers slot_bit + k. Stuck-at entries keep their one bit.
+  always_ff @(posedge field_clk) begin
+    slot_burst[1] <= entry_model[1] && entry_burst != 2'd0;
+    slot_burst[2] <= entry_model[1] && entry_burst[1];
+    slot_burst[3] <= entry_model[1] && entry_burst == 2'd3;
+  end
+
   // Loaded and spent flags
   always_ff @(posedge clk_emu) begin
     if (!reset_n || retire) begin
@@ -147,8 +159,22 @@ module fie_slice_slot #(
     end
   end
 
+  // Mask of the slot within its octet and the three bits above it, so that
+  // stage 4 needs only the octet decode. It comes from static fields, which
+  // keeps it off the match path.
+  always_comb begin
+    span = '0;
+    span[{1'b0, slot_bit[2:0]}] = 1'b1;
+    for (int k = 1; k < 4; k++) begin
+      if (slot_burst[k]) begin
+        span[{1'b0, slot_bit[2:0]} + 4'(k)] = 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge stage3_clk) begin
-    act_bit <= slot_bit;
+    act_octet <= slot_bit[5:3];
+    act_span  <= span;
   end
 
 endmodule
