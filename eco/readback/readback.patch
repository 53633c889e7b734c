diff --git a/lodos_pkg.sv b/lodos_pkg.sv
index 354d9e6..305e12e 100644
--- a/lodos_pkg.sv
+++ b/lodos_pkg.sv
@@ -24,6 +24,7 @@ package lodos_pkg;
   localparam logic [3:0] TYPE_FREEZE = 4'd2;
   localparam logic [3:0] TYPE_PRESET = 4'd3;
   localparam logic [3:0] TYPE_LEAK = 4'd4;
+  localparam logic [3:0] TYPE_READ = 4'd5;
 
   // Response status
   localparam logic [3:0] STATUS_OK = 4'd0;
@@ -48,6 +49,11 @@ package lodos_pkg;
   localparam logic [4:0] LEAK_MIN_SHIFT = 5'd10;
   localparam logic [4:0] LEAK_MAX_SHIFT = 5'd17;
 
+  // Settings readback: the first bit of each setting in the response's e_data
+  localparam int READ_STEP_BIT = 20;
+  localparam int READ_FREEZE_BIT = 24;
+  localparam int READ_LEAK_BIT = 60;
+
   // Slice datapath widths
   localparam int SAMPLE_BITS = 6;
   localparam int ERROR_BITS = 5;
diff --git a/lodos_tu.sv b/lodos_tu.sv
index 76a2167..f530131 100644
--- a/lodos_tu.sv
+++ b/lodos_tu.sv
@@ -317,6 +317,9 @@ module lodos_tu
     .tap_data(tap_data),
     .response_valid(response_valid),
     .response_data(response_data),
+    .step(step),
+    .freeze(freeze),
+    .leak(leak),
     .e_valid(e_valid),
     .e_kind(e_kind),
     .e_index(e_index),
diff --git a/tu_config.sv b/tu_config.sv
index f11b399..665bc21 100644
--- a/tu_config.sv
+++ b/tu_config.sv
@@ -36,6 +36,7 @@ module tu_config
   logic        leak_legal;
   logic        load_leak;
   logic        refuse_leak;
+  logic        read_settings;
   logic [3:0]  status;
   logic [19:0] response;
   logic        settings_clk;
@@ -63,10 +64,13 @@ module tu_config
   assign load_leak = configures & (beat_type == TYPE_LEAK) & leak_legal;
   assign refuse_leak = configures & (beat_type == TYPE_LEAK) & !leak_legal;
 
+  // A settings read changes nothing; the east merge adds the settings to its response
+  assign read_settings = configures & (beat_type == TYPE_READ);
+
   // Build the response
   always_comb begin
     status = STATUS_UNKNOWN;
-    if (load_step | load_freeze | load_preset | load_leak)
+    if (load_step | load_freeze | load_preset | load_leak | read_settings)
       status = STATUS_OK;
     if (refuse_leak)
       status = STATUS_RANGE;
diff --git a/tu_east_merge.sv b/tu_east_merge.sv
index 9802f4b..2f51b81 100644
--- a/tu_east_merge.sv
+++ b/tu_east_merge.sv
@@ -12,6 +12,9 @@ module tu_east_merge
   input  logic [SLICES-1:0][95:0] tap_data,
   input  logic                    response_valid,
   input  logic [19:0]             response_data,
+  input  logic [3:0]              step,
+  input  logic [35:0]             freeze,
+  input  logic [4:0]              leak,
   output logic                    e_valid,
   output logic [1:0]              e_kind,
   output logic [6:0]              e_index,
@@ -22,6 +25,8 @@ module tu_east_merge
   logic [1:0]   kind_merged;
   logic [6:0]   index_merged;
   logic [383:0] data_merged;
+  logic         readback;
+  logic [383:0] readback_data;
   logic         capture_clk;
   logic         output_clk;
   logic         capture_valid;
@@ -29,12 +34,24 @@ module tu_east_merge
   logic [6:0]   capture_index;
   logic [383:0] capture_data;
 
+  // A settings read's response carries the settings in force as it enters the capture register
+  assign readback = response_valid & (response_data[11:8] == TYPE_READ) & (response_data[15:12] == STATUS_OK);
+
+  always_comb begin
+    readback_data = 384'd0;
+    readback_data[READ_STEP_BIT +: 4] = step;
+    readback_data[READ_FREEZE_BIT +: 36] = freeze;
+    readback_data[READ_LEAK_BIT +: 5] = leak;
+    if (!readback)
+      readback_data = 384'd0;
+  end
+
   // Merge the slices and the response, which are zero while not valid
   always_comb begin
     arriving = response_valid;
     kind_merged = response_valid ? EAST_RESPONSE : 2'd0;
     index_merged = 7'd0;
-    data_merged = {364'd0, response_valid ? response_data : 20'd0};
+    data_merged = {364'd0, response_valid ? response_data : 20'd0} | readback_data;
     for (int slice = 0; slice < SLICES; slice++) begin
       arriving = arriving | tap_valid[slice];
       kind_merged = kind_merged | tap_kind[slice];
