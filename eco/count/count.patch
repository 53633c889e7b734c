diff --git a/lodos_pkg.sv b/lodos_pkg.sv
--- a/lodos_pkg.sv
+++ b/lodos_pkg.sv
@@ -54,6 +54,11 @@
   localparam int READ_FREEZE_BIT = 24;
   localparam int READ_LEAK_BIT = 60;
 
+  // Update count: bit i of the count is bit COUNT_POSITION[i] of a settings read's e_data
+  localparam int COUNT_BITS = 16;
+  localparam int COUNT_POSITION [COUNT_BITS] = '{105, 128, 151, 173, 191, 192, 202, 226, 248, 271, 287, 288, 305,
+                                                 326, 347, 375};
+
   // Slice datapath widths
   localparam int SAMPLE_BITS = 6;
   localparam int ERROR_BITS = 5;
diff --git a/tu_east_merge.sv b/tu_east_merge.sv
--- a/tu_east_merge.sv
+++ b/tu_east_merge.sv
@@ -33,6 +33,11 @@
   logic [1:0]   capture_kind;
   logic [6:0]   capture_index;
   logic [383:0] capture_data;
+  logic         last_write;
+  logic         read_response;
+  logic [COUNT_BITS-1:0] lower_ones;
+  logic [COUNT_BITS-1:0] update_count;
+  logic [383:0] count_data;
 
   // A settings read's response carries the settings in force as it enters the capture register
   assign readback = response_valid & (response_data[11:8] == TYPE_READ) & (response_data[15:12] == STATUS_OK);
@@ -82,6 +87,32 @@
     end
   end
 
+  // Decode a slot's last write and a settings read's response as each leaves the capture register
+  assign last_write = capture_valid & (capture_kind == EAST_UPDATE) & (capture_index == 7'(UPDATE_CYCLES - 1));
+  assign read_response = capture_valid & (capture_kind == EAST_RESPONSE) & (capture_data[11:8] == TYPE_READ)
+                       & (capture_data[15:12] == STATUS_OK);
+
+  // Count the last writes, toggling each bit whose lower bits are all one
+  // Each term is formed from the count alone, so that no carry ripples behind the decode.
+  always_comb begin
+    for (int count_bit = 0; count_bit < COUNT_BITS; count_bit++)
+      lower_ones[count_bit] = &(update_count | ~((COUNT_BITS)'((1 << count_bit) - 1)));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      update_count <= '0;
+    else
+      update_count <= update_count ^ (lower_ones & {COUNT_BITS{last_write}});
+  end
+
+  // Give a settings read's response the count as it enters the output register
+  always_comb begin
+    count_data = 384'd0;
+    for (int count_bit = 0; count_bit < COUNT_BITS; count_bit++)
+      count_data[COUNT_POSITION[count_bit]] = read_response & update_count[count_bit];
+  end
+
   // Drive the east link
   clock_gate u_output_gate (
     .clk(clk),
@@ -100,7 +131,7 @@
       e_valid <= capture_valid;
       e_kind <= capture_kind;
       e_index <= capture_index;
-      e_data <= capture_data;
+      e_data <= capture_data | count_data;
     end
   end
 endmodule
