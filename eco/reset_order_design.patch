diff --git a/constraints/func.sdc b/constraints/func.sdc
index 151c3b1..e873adf 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -90,6 +90,10 @@ set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]
 set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]
 set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]
 
+# The core also watches presetn, through three flops on clk that resolve it.
+set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_control.presetn_first*/D]
+set_false_path -hold -from [get_ports presetn] -to [get_pins u_control.presetn_first*/D]
+
 # Requests and acknowledges cross from clk to pclk through two-flop synchronizers, and the data
 # they qualify is held while the request is up. Bounding every such path to one clk period keeps
 # the data ahead of its synchronized request.
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 362fb58..d24c2f0 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -75,6 +75,10 @@ set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]
 set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]
 set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]
 
+# The core also watches presetn, through three flops on clk that resolve it.
+set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_control.presetn_first*/D]
+set_false_path -hold -from [get_ports presetn] -to [get_pins u_control.presetn_first*/D]
+
 # The functional handshakes between clk and pclk stay asynchronous in this mode, and no chain
 # crosses between them. Their paths keep the bound of one period.
 set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
diff --git a/rtl/pickaxe_access_crossing.sv b/rtl/pickaxe_access_crossing.sv
index b82eb9e..7e2b57f 100644
--- a/rtl/pickaxe_access_crossing.sv
+++ b/rtl/pickaxe_access_crossing.sv
@@ -5,6 +5,7 @@ module pickaxe_access_crossing
   input  logic                  apb_reset,
   input  logic                  clk,
   input  logic                  core_reset,
+  input  logic                  apb_held,
   input  logic                  test_enable,
 
   input  logic                  start,
@@ -28,6 +29,7 @@ module pickaxe_access_crossing
 
   logic request;
   logic request_sync;
+  logic request_seen;
   logic response_valid;
   logic acknowledge;
   logic acknowledge_sync;
@@ -92,13 +94,14 @@ module pickaxe_access_crossing
     .q     (request_sync)
   );
 
-  assign pending = request_sync & !acknowledge;
+  assign request_seen = request_sync & !apb_held;
+  assign pending = request_seen & !acknowledge;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       acknowledge <= 1'b0;
     end else begin
-      acknowledge <= request_sync & (acknowledge | serve);
+      acknowledge <= request_seen & (acknowledge | serve);
     end
   end
 
diff --git a/rtl/pickaxe_control.sv b/rtl/pickaxe_control.sv
index 889320b..dfcbb81 100644
--- a/rtl/pickaxe_control.sv
+++ b/rtl/pickaxe_control.sv
@@ -7,6 +7,7 @@ module pickaxe_control
   input  logic                     core_reset,
   input  logic                     pclk,
   input  logic                     apb_reset,
+  input  logic                     apb_reset_n,
   input  logic                     test_enable,
 
   input  logic                     apb_psel,
@@ -46,6 +47,10 @@ module pickaxe_control
   input  logic [31:0]              walk_error_page
 );
 
+  logic                  presetn_first;
+  logic                  presetn_second;
+  logic                  presetn_third;
+  logic                  apb_held;
   logic                  access_start;
   logic                  access_refill;
   logic                  access_write;
@@ -119,12 +124,26 @@ module pickaxe_control
     .reading_valid   (reading_valid)
   );
 
+  // presetn seen from the core
+  // At power-on rst_n may end before the APB flops are reset, so the core takes no request or
+  // acknowledge from the APB side while it sees presetn low. The pin crosses through three flops,
+  // so that the APB side's reset values have passed its two-flop synchronizers by the time the
+  // core looks again.
+  always_ff @(posedge clk) begin
+    presetn_first <= apb_reset_n;
+    presetn_second <= presetn_first;
+    presetn_third <= presetn_second;
+  end
+
+  assign apb_held = !presetn_third;
+
   // crossings
   pickaxe_access_crossing u_access_crossing (
     .pclk           (pclk),
     .apb_reset      (apb_reset),
     .clk            (clk),
     .core_reset     (core_reset),
+    .apb_held       (apb_held),
     .test_enable    (test_enable),
     .start          (access_start),
     .start_refill   (access_refill),
@@ -149,6 +168,7 @@ module pickaxe_control
     .core_reset   (core_reset),
     .pclk         (pclk),
     .apb_reset    (apb_reset),
+    .apb_held     (apb_held),
     .test_enable  (test_enable),
     .start        (reload_start),
     .done         (reload_done),
diff --git a/rtl/pickaxe_mmu.sv b/rtl/pickaxe_mmu.sv
index 3ce9784..e24e4e4 100644
--- a/rtl/pickaxe_mmu.sv
+++ b/rtl/pickaxe_mmu.sv
@@ -267,6 +267,7 @@ module pickaxe_mmu
     .core_reset               (core_reset),
     .pclk                     (pclk),
     .apb_reset                (apb_reset),
+    .apb_reset_n              (presetn),
     .test_enable              (scan_en),
     .apb_psel                 (apb_psel),
     .apb_penable              (apb_penable),
diff --git a/rtl/pickaxe_reload_crossing.sv b/rtl/pickaxe_reload_crossing.sv
index c091cd5..3d67adc 100644
--- a/rtl/pickaxe_reload_crossing.sv
+++ b/rtl/pickaxe_reload_crossing.sv
@@ -3,6 +3,7 @@ module pickaxe_reload_crossing (
   input  logic         core_reset,
   input  logic         pclk,
   input  logic         apb_reset,
+  input  logic         apb_held,
   input  logic         test_enable,
 
   input  logic         start,
@@ -20,17 +21,19 @@ module pickaxe_reload_crossing (
   logic request_sync;
   logic acknowledge;
   logic acknowledge_sync;
+  logic acknowledge_seen;
   logic capture;
   logic snapshot_clock;
 
   // request, clk side
-  assign done = request & acknowledge_sync;
+  assign acknowledge_seen = acknowledge_sync & !apb_held;
+  assign done = request & acknowledge_seen;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       request <= 1'b0;
     end else begin
-      request <= !acknowledge_sync & (request | start);
+      request <= !acknowledge_seen & (request | start);
     end
   end
 
