diff --git a/lodos_pkg.sv b/lodos_pkg.sv
index ab122e4..354d9e6 100644
--- a/lodos_pkg.sv
+++ b/lodos_pkg.sv
@@ -41,6 +41,12 @@ package lodos_pkg;
   localparam logic [5:0] DEFAULT_PRESET_TAP = 6'd32;
   localparam logic [23:0] DEFAULT_PRESET_I = 24'h400000;
   localparam logic [23:0] DEFAULT_PRESET_Q = 24'h000000;
+  localparam logic [4:0] DEFAULT_LEAK = 5'd0;
+
+  // Leakage shifts
+  localparam logic [4:0] LEAK_OFF = 5'd0;
+  localparam logic [4:0] LEAK_MIN_SHIFT = 5'd10;
+  localparam logic [4:0] LEAK_MAX_SHIFT = 5'd17;
 
   // Slice datapath widths
   localparam int SAMPLE_BITS = 6;
@@ -48,6 +54,7 @@ package lodos_pkg;
   localparam int GRADIENT_BITS = 14;
   localparam int DELTA_BITS = 22;
   localparam int TAP_BITS = 24;
+  localparam int LEAK_BITS = TAP_BITS - int'(LEAK_MIN_SHIFT);
   localparam int ROUNDED_BITS = 8;
   localparam int TAP_ADDRESS_BITS = 7;
   localparam int CYCLE_BITS = 7;
diff --git a/lodos_slice.sv b/lodos_slice.sv
index 579a826..da5fa09 100644
--- a/lodos_slice.sv
+++ b/lodos_slice.sv
@@ -41,6 +41,8 @@ module lodos_slice
   logic                        stage7_clock;
   logic                        stage8_clock;
   logic [3:0]                  step5;
+  logic                        leak_enable6;
+  logic [2:0]                  leak_shift6;
   logic                        read_enable;
   logic [TAP_ADDRESS_BITS-1:0] read_address;
   logic                        preset7;
@@ -68,6 +70,7 @@ module lodos_slice
     .ctl_preset(ctl_preset),
     .ctl_step(ctl_step),
     .ctl_freeze(ctl_freeze),
+    .ctl_leak(ctl_leak),
     .ctl_preset_tap(ctl_preset_tap),
     .ctl_preset_i(ctl_preset_i),
     .ctl_preset_q(ctl_preset_q),
@@ -80,6 +83,8 @@ module lodos_slice
     .stage7_clock(stage7_clock),
     .stage8_clock(stage8_clock),
     .step5(step5),
+    .leak_enable6(leak_enable6),
+    .leak_shift6(leak_shift6),
     .read_enable(read_enable),
     .read_address(read_address),
     .preset7(preset7),
@@ -150,6 +155,8 @@ module lodos_slice
       .write_address(write_address),
       .delta_i(delta_i),
       .delta_q(delta_q),
+      .leak_enable6(leak_enable6),
+      .leak_shift6(leak_shift6),
       .preset7(preset7),
       .freeze7(freeze7[o]),
       .select7(select7[o]),
diff --git a/lodos_tu.sv b/lodos_tu.sv
index 8dbd4b2..76a2167 100644
--- a/lodos_tu.sv
+++ b/lodos_tu.sv
@@ -30,6 +30,7 @@ module lodos_tu
   logic [95:0]             beat_body;
   logic [3:0]              step;
   logic [35:0]             freeze;
+  logic [4:0]              leak;
   logic [2:0]              queue_count;
   logic                    head_preset;
   logic [19:0]             head_response;
@@ -111,6 +112,7 @@ module lodos_tu
     .issue(issue),
     .step(step),
     .freeze(freeze),
+    .leak(leak),
     .queue_count(queue_count),
     .head_preset(head_preset),
     .head_response(head_response),
@@ -144,6 +146,7 @@ module lodos_tu
     .head_preset_q(head_preset_q),
     .step(step),
     .freeze(freeze),
+    .leak(leak),
     .issue(issue),
     .start_slot(start_slot),
     .start_update(start_update),
diff --git a/slice_control.sv b/slice_control.sv
index 8dcac41..4889a8f 100644
--- a/slice_control.sv
+++ b/slice_control.sv
@@ -10,6 +10,7 @@ module slice_control
   input  logic                        ctl_preset,
   input  logic [3:0]                  ctl_step,
   input  logic [35:0]                 ctl_freeze,
+  input  logic [4:0]                  ctl_leak,
   input  logic [5:0]                  ctl_preset_tap,
   input  logic [TAP_BITS-1:0]         ctl_preset_i,
   input  logic [TAP_BITS-1:0]         ctl_preset_q,
@@ -22,6 +23,8 @@ module slice_control
   output logic                        stage7_clock,
   output logic                        stage8_clock,
   output logic [3:0]                  step5,
+  output logic                        leak_enable6,
+  output logic [2:0]                  leak_shift6,
   output logic                        read_enable,
   output logic [TAP_ADDRESS_BITS-1:0] read_address,
   output logic                        preset7,
@@ -43,6 +46,7 @@ module slice_control
   logic                        slot_preset;
   logic [3:0]                  slot_step;
   logic [35:0]                 slot_freeze;
+  logic [4:0]                  slot_leak;
   logic [5:0]                  slot_preset_tap;
   logic [TAP_BITS-1:0]         slot_preset_i;
   logic [TAP_BITS-1:0]         slot_preset_q;
@@ -85,6 +89,10 @@ module slice_control
   logic [5:0]                  select5;
   logic [5:0]                  select6;
   logic [3:0]                  step4;
+  logic                        leak_enable4;
+  logic                        leak_enable5;
+  logic [2:0]                  leak_shift4;
+  logic [2:0]                  leak_shift5;
   logic [TAP_ADDRESS_BITS-1:0] address4;
   logic [TAP_ADDRESS_BITS-1:0] address6;
   logic [TAP_ADDRESS_BITS-1:0] address7;
@@ -111,6 +119,7 @@ module slice_control
     slot_preset <= ctl_preset;
     slot_step <= ctl_step;
     slot_freeze <= ctl_freeze;
+    slot_leak <= ctl_leak;
     slot_preset_tap <= ctl_preset_tap;
     slot_preset_i <= ctl_preset_i;
     slot_preset_q <= ctl_preset_q;
@@ -249,6 +258,8 @@ module slice_control
     freeze4 <= freeze3;
     select4 <= select3;
     step4 <= slot_step;
+    leak_enable4 <= slot_leak != LEAK_OFF;
+    leak_shift4 <= 3'(slot_leak - LEAK_MIN_SHIFT);
     address4 <= {mode3, ~group3};
   end
 
@@ -258,6 +269,8 @@ module slice_control
     freeze5 <= freeze4;
     select5 <= select4;
     step5 <= step4;
+    leak_enable5 <= leak_enable4;
+    leak_shift5 <= leak_shift4;
     read_address <= address4;
   end
 
@@ -266,6 +279,8 @@ module slice_control
     preset6 <= preset5;
     freeze6 <= freeze5;
     select6 <= select5;
+    leak_enable6 <= leak_enable5;
+    leak_shift6 <= leak_shift5;
     address6 <= read_address;
   end
 
diff --git a/slice_saturating_add.sv b/slice_saturating_add.sv
index ecc54c1..4738643 100644
--- a/slice_saturating_add.sv
+++ b/slice_saturating_add.sv
@@ -5,6 +5,7 @@ module slice_saturating_add
 (
   input  logic signed [TAP_BITS-1:0]   tap,
   input  logic signed [DELTA_BITS-1:0] delta,
+  input  logic signed [LEAK_BITS-1:0]  leak,
   output logic [TAP_BITS-1:0]          sum
 );
 
@@ -13,7 +14,8 @@ module slice_saturating_add
 
   logic signed [TAP_BITS:0] wide;
 
-  assign wide = (TAP_BITS + 1)'(tap) + (TAP_BITS + 1)'(delta);
+  // The sum stays within 25 bits, because the delta and the leakage term are far narrower than the tap
+  assign wide = (TAP_BITS + 1)'(tap) + (TAP_BITS + 1)'(delta) - (TAP_BITS + 1)'(leak);
 
   // Clamp on overflow
   always_comb begin
diff --git a/slice_tap_update.sv b/slice_tap_update.sv
index 07db907..d284f31 100644
--- a/slice_tap_update.sv
+++ b/slice_tap_update.sv
@@ -12,6 +12,8 @@ module slice_tap_update
   input  logic [TAP_ADDRESS_BITS-1:0]   write_address,
   input  logic signed [DELTA_BITS-1:0]  delta_i,
   input  logic signed [DELTA_BITS-1:0]  delta_q,
+  input  logic                          leak_enable6,
+  input  logic [2:0]                    leak_shift6,
   input  logic                          preset7,
   input  logic                          freeze7,
   input  logic                          select7,
@@ -21,6 +23,12 @@ module slice_tap_update
 );
 
   logic [2*TAP_BITS-1:0]        read_data;
+  logic signed [LEAK_BITS-1:0]  scaled_i;
+  logic signed [LEAK_BITS-1:0]  scaled_q;
+  logic signed [LEAK_BITS-1:0]  shifted_i;
+  logic signed [LEAK_BITS-1:0]  shifted_q;
+  logic signed [LEAK_BITS-1:0]  leak_i7;
+  logic signed [LEAK_BITS-1:0]  leak_q7;
   logic signed [TAP_BITS-1:0]   tap_i7;
   logic signed [TAP_BITS-1:0]   tap_q7;
   logic signed [DELTA_BITS-1:0] delta_i7;
@@ -45,24 +53,35 @@ module slice_tap_update
     .write_data({tap_q8, tap_i8})
   );
 
-  // Carry the tap and its step
+  // Shift the tap read by S for the leakage term
+  // Ten places of the shift are wiring, so leak_shift6 carries only the rest (S - 10).
+  assign scaled_i = read_data[TAP_BITS-1:TAP_BITS-LEAK_BITS];
+  assign scaled_q = read_data[2*TAP_BITS-1:2*TAP_BITS-LEAK_BITS];
+  assign shifted_i = scaled_i >>> leak_shift6;
+  assign shifted_q = scaled_q >>> leak_shift6;
+
+  // Carry the tap and its step, and register the leakage term
   always_ff @(posedge stage7_clock) begin
     tap_i7 <= read_data[TAP_BITS-1:0];
     tap_q7 <= read_data[2*TAP_BITS-1:TAP_BITS];
     delta_i7 <= delta_i;
     delta_q7 <= delta_q;
+    leak_i7 <= leak_enable6 ? shifted_i : '0;
+    leak_q7 <= leak_enable6 ? shifted_q : '0;
   end
 
-  // Add the step and saturate
+  // Add the step, take off the leakage and saturate
   slice_saturating_add u_add_i (
     .tap(tap_i7),
     .delta(delta_i7),
+    .leak(leak_i7),
     .sum(updated_i)
   );
 
   slice_saturating_add u_add_q (
     .tap(tap_q7),
     .delta(delta_q7),
+    .leak(leak_q7),
     .sum(updated_q)
   );
 
diff --git a/tu_config.sv b/tu_config.sv
index db8f2d1..f11b399 100644
--- a/tu_config.sv
+++ b/tu_config.sv
@@ -13,6 +13,7 @@ module tu_config
   input  logic        issue,
   output logic [3:0]  step,
   output logic [35:0] freeze,
+  output logic [4:0]  leak,
   output logic [2:0]  queue_count,
   output logic        head_preset,
   output logic [19:0] head_response,
@@ -30,6 +31,11 @@ module tu_config
   logic        load_step;
   logic        load_freeze;
   logic        load_preset;
+  logic [4:0]  leak_value;
+  logic        leak_shift_legal;
+  logic        leak_legal;
+  logic        load_leak;
+  logic        refuse_leak;
   logic [3:0]  status;
   logic [19:0] response;
   logic        settings_clk;
@@ -50,11 +56,20 @@ module tu_config
   assign load_freeze = configures & (beat_type == TYPE_FREEZE);
   assign load_preset = configures & (beat_type == TYPE_PRESET);
 
+  // Take a leakage shift of 0 or 10 to 17 and refuse any other
+  assign leak_value = beat_body[4:0];
+  assign leak_shift_legal = (leak_value >= LEAK_MIN_SHIFT) & (leak_value <= LEAK_MAX_SHIFT);
+  assign leak_legal = (leak_value == LEAK_OFF) | leak_shift_legal;
+  assign load_leak = configures & (beat_type == TYPE_LEAK) & leak_legal;
+  assign refuse_leak = configures & (beat_type == TYPE_LEAK) & !leak_legal;
+
   // Build the response
   always_comb begin
     status = STATUS_UNKNOWN;
-    if (load_step | load_freeze | load_preset)
+    if (load_step | load_freeze | load_preset | load_leak)
       status = STATUS_OK;
+    if (refuse_leak)
+      status = STATUS_RANGE;
     if (beat_order)
       status = STATUS_ORDER;
     response = {beat_kind, status, beat_type, beat_tag};
@@ -65,7 +80,7 @@ module tu_config
   // Hold the settings
   clock_gate u_settings_gate (
     .clk(clk),
-    .enable(load_step | load_freeze | !reset_n),
+    .enable(load_step | load_freeze | load_leak | !reset_n),
     .test_enable(scan_en),
     .gated_clk(settings_clk)
   );
@@ -74,11 +89,14 @@ module tu_config
     if (!reset_n) begin
       step <= DEFAULT_STEP;
       freeze <= 36'd0;
+      leak <= DEFAULT_LEAK;
     end else begin
       if (load_step)
         step <= beat_body[3:0];
       if (load_freeze)
         freeze <= beat_body[35:0];
+      if (load_leak)
+        leak <= leak_value;
     end
   end
 
diff --git a/tu_sequencer.sv b/tu_sequencer.sv
index 584db15..3e7f64d 100644
--- a/tu_sequencer.sv
+++ b/tu_sequencer.sv
@@ -15,6 +15,7 @@ module tu_sequencer
   input  logic [23:0] head_preset_q,
   input  logic [3:0]  step,
   input  logic [35:0] freeze,
+  input  logic [4:0]  leak,
   output logic        issue,
   output logic        start_slot,
   output logic        start_update,
@@ -95,15 +96,15 @@ module tu_sequencer
       ctl_preset <= 1'b0;
       ctl_step <= DEFAULT_STEP;
       ctl_freeze <= 36'd0;
+      ctl_leak <= DEFAULT_LEAK;
     end else begin
       ctl_preset <= !start_update;
       ctl_step <= step;
       ctl_freeze <= freeze;
+      ctl_leak <= leak;
     end
   end
 
-  assign ctl_leak = 5'd0;
-
   // Load the preset values with the response that owes them
   clock_gate u_values_gate (
     .clk(clk),
