diff --git a/design.json b/design.json
index 17a57b9..9ac1a6d 100644
--- a/design.json
+++ b/design.json
@@ -79,18 +79,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=miss",
-      "+test=hint",
-      "+test=errors +fakeram_256x64_upset=0b575b8f13a4da29 +fakeram7_128x64_upset=00244e1e9401012c",
-      "+test=reset_core",
-      "+test=reset_apb",
-      "+test=reset_overlap",
-      "+test=purge",
-      "+test=apb",
-      "+test=collisions",
-      "+test=random",
-      "+test=review"
+      "+test=workload +power_on=ordered +verilator+rand+reset+2 +verilator+seed+1",
+      "+test=miss +power_on=core_first +rise_ns=3.6,1500 +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=hint +power_on=core_first +rise_ns=9.3,2400 +verilator+rand+reset+2 +verilator+seed+24",
+      "+test=errors +power_on=core_first +rise_ns=14.2,1500 +verilator+rand+reset+2 +verilator+seed+29 +fakeram_256x64_upset=0b575b8f13a4da29 +fakeram7_128x64_upset=00244e1e9401012c",
+      "+test=reset_core +power_on=apb_first +rise_ns=400,31.2 +verilator+rand+reset+2 +verilator+seed+21",
+      "+test=reset_apb +power_on=apb_first +rise_ns=2000,47.5 +verilator+rand+reset+2 +verilator+seed+22",
+      "+test=reset_overlap +power_on=ordered +verilator+rand+reset+2 +verilator+seed+2",
+      "+test=purge +power_on=core_first +rise_ns=3.6,2400 +verilator+rand+reset+2 +verilator+seed+46",
+      "+test=apb +power_on=apb_first +rise_ns=64.9,31.2 +verilator+rand+reset+2 +verilator+seed+23",
+      "+test=collisions +power_on=core_first +rise_ns=20.4,1500 +verilator+rand+reset+2 +verilator+seed+15",
+      "+test=random +power_on=apb_first +rise_ns=900,33.9 +verilator+rand+reset+2 +verilator+seed+25",
+      "+test=review +power_on=apb_first +rise_ns=31.9,31.2 +verilator+rand+reset+2 +verilator+seed+26"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/scripts/cell_models.py b/scripts/cell_models.py
new file mode 100644
index 0000000..98a790d
--- /dev/null
+++ b/scripts/cell_models.py
@@ -0,0 +1,23 @@
+import os
+import re
+import sys
+from pathlib import Path
+
+# The kit models its RVT cells only. The LVT and SLVT cells share their function, so each model is written
+# once for each threshold, and the primitives that every file repeats once in all.
+KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
+FILES = ("SIMPLE_RVT_TT_201020", "AO_RVT_TT_201020", "OA_RVT_TT_201020", "INVBUF_RVT_TT_201020", "SEQ_RVT_TT_220101")
+
+primitives = {}
+cells = []
+for name in FILES:
+    text = (KIT / f"asap7sc7p5t_{name}.v").read_text()
+    for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
+        primitives.setdefault(match[1], match[0])
+    cells += re.findall(r"^`timescale[^\n]*\n`celldefine\nmodule .*?^endmodule\n`endcelldefine\n", text, re.M | re.S)
+
+models = ["`timescale 1ns/10ps\n", *primitives.values()]
+for threshold in ("R", "L", "SL"):
+    models += [cell.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") for cell in cells]
+Path(sys.argv[1]).write_text("".join(models))
+print(f"{sys.argv[1]}: {len(cells)} cells at three thresholds, {len(primitives)} primitives")
diff --git a/scripts/check_reset_states.sh b/scripts/check_reset_states.sh
index c4e91ed..dc8a4f5 100755
--- a/scripts/check_reset_states.sh
+++ b/scripts/check_reset_states.sh
@@ -6,19 +6,45 @@ cd "$(dirname "$0")/.."
 build=${RESET_STATES_BUILD:-build/reset_states}
 mkdir -p "$build"
 
+kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
+clock_gate=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+
 # design sources
 # rtl/td_sensor.sv is the synthesis black box, so the behavioural model in views/ takes its place.
-if [ $# -gt 0 ]; then
+rtl=(rtl/pickaxe_pkg.sv)
+for file in rtl/*.sv; do
+  case $file in
+    rtl/pickaxe_pkg.sv | rtl/td_sensor.sv) ;;
+    *) rtl+=("$file") ;;
+  esac
+done
+
+if [ "${1:-}" = "--netlist" ]; then
+  python3 scripts/cell_models.py "$build/cells.v"
+  design=("$2" "$build/cells.v")
+elif [ "${1:-}" = "--elaborated" ]; then
+  # Icarus takes an unknown if or case condition as false, so the RTL as written hides an unknown
+  # that reaches a decision. Yosys writes each process as multiplexers, whose unknown select gives
+  # an unknown result wherever the two inputs differ, and the check runs on that.
+  blackboxes="--blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 --blackboxed-module ICGx1_ASAP7_75t_R"
+  if ! yosys -q -l "$build/elaborate.log" -p "
+    read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_128x64.lib
+    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
+    read_slang -D SYNTHESIS --ignore-assertions --top pickaxe_mmu $blackboxes ${rtl[*]} rtl/td_sensor.sv
+    hierarchy -check -top pickaxe_mmu
+    proc
+    pmuxtree
+    opt_clean
+    write_verilog -noattr $build/elaborated.v" >/dev/null; then
+    tail -n 5 "$build/elaborate.log"
+    echo "RESET STATES FAIL"
+    exit 1
+  fi
+  design=("$build/elaborated.v" "$clock_gate" "$(yosys-config --datdir)/simlib.v")
+elif [ $# -gt 0 ]; then
   design=("$@")
 else
-  design=(rtl/pickaxe_pkg.sv)
-  for file in rtl/*.sv; do
-    case $file in
-      rtl/pickaxe_pkg.sv | rtl/td_sensor.sv) ;;
-      *) design+=("$file") ;;
-    esac
-  done
-  design+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
+  design=("${rtl[@]}" "$clock_gate")
 fi
 
 # build
@@ -36,7 +62,15 @@ if ! iverilog -g2012 -s reset_states_tb -o "$build/reset_states.vvp" \
   exit 1
 fi
 
-# run
-timeout 600 vvp -n "$build/reset_states.vvp" | tee "$build/run.log"
+# one run for each power-on order
+failed=()
+for order in ordered core_first; do
+  timeout 600 vvp -n "$build/reset_states.vvp" +power_on=$order | tee "$build/run_$order.log" || true
+  [ "$(tail -n 1 "$build/run_$order.log")" = "RESET STATES PASS" ] || failed+=("$order")
+done
 
-[ "$(tail -n 1 "$build/run.log")" = "RESET STATES PASS" ]
+if [ ${#failed[@]} -gt 0 ]; then
+  echo "RESET STATES FAIL in power-on ${failed[*]}"
+  exit 1
+fi
+echo "RESET STATES PASS in power-on ordered and core_first"
diff --git a/tb/pickaxe_tb.sv b/tb/pickaxe_tb.sv
index 839a0c1..35d8444 100644
--- a/tb/pickaxe_tb.sv
+++ b/tb/pickaxe_tb.sv
@@ -231,12 +231,15 @@ module pickaxe_tb;
   end
 
   // pclk starts at an odd offset so the two clocks never line up
+  localparam real PCLK_FIRST_RISE_NS = 3.7;
+  localparam real PCLK_PERIOD_NS = 10.0;
+
   initial begin
-    #3.7;
+    #(PCLK_FIRST_RISE_NS);
     forever begin
       pclk = 1;
-      #5.0 pclk = 0;
-      #5.0;
+      #(PCLK_PERIOD_NS / 2.0) pclk = 0;
+      #(PCLK_PERIOD_NS / 2.0);
     end
   end
 
@@ -408,6 +411,9 @@ module pickaxe_tb;
   logic [MEMORY_BITS-1:0] memory_lines[MEMORY_LINES];
   command_t command;
   int pc = 0;
+
+  // the stream's first reset is its power-on
+  bit powered = 0;
   logic [31:0] captured = '0;
   int l2_mark = 0;
 
@@ -688,6 +694,8 @@ module pickaxe_tb;
   localparam logic [11:0] REGISTER_PARITY_COUNT = 12'h048;
   localparam logic [11:0] REGISTER_L2_ERROR_COUNT = 12'h04C;
   localparam logic [11:0] REGISTER_MISMATCH_COUNT = 12'h050;
+  localparam logic [11:0] REGISTER_SENSOR_CONTROL = 12'h060;
+  localparam int COUNTERS = 5;
   localparam logic [15:0] MISS_FLAGS = 16'((1 << REQUEST_MISS) | (1 << REQUEST_NOT_RESIDENT));
 
   logic [39:0] next_table;
@@ -725,10 +733,10 @@ module pickaxe_tb;
 
   // directory, four tables and a leaf, sharing the tables already written; returns the leaf's address
   function automatic logic [63:0] map_page(input logic [11:0] asid, input logic [63:0] va, input logic [39:0] frame,
-                                           input logic [7:0] attr);
+                                           input logic [7:0] attr, input logic [51:0] base = DIRECTED_BASE);
     logic [63:0] address;
     logic [39:0] origin;
-    address = {12'd0, DIRECTED_BASE[51:15], asid, 3'b000};
+    address = {12'd0, base[51:15], asid, 3'b000};
     if (!memory.exists(address)) begin
       memory[address] = {12'd0, next_table, 11'd0, 1'b1};
       next_table++;
@@ -1127,6 +1135,125 @@ module pickaxe_tb;
     end
   endtask
 
+  // power-on
+  localparam logic [11:0] POWER_ON_ASID = 12'h3C5;
+  localparam logic [39:0] POWER_ON_TABLES = 40'h0B_5E00_0000;
+
+  // The stream gives the release times of the 1.1 order. A run that names another order gives its own as
+  // +rise_ns=RST_N,PRESETN, and each timeline is held to the order it names.
+  task automatic power_on(input logic [63:0] timing);
+    string order;
+    string rises;
+    real core_rise_ns;
+    real apb_rise_ns;
+    real third_pclk_rise_ns;
+
+    if (!$value$plusargs("power_on=%s", order)) begin
+      order = "ordered";
+    end
+    core_rise_ns = (real'(timing[15:0]) + real'(timing[31:16])) * 0.1;
+    apb_rise_ns = (real'(timing[47:32]) + real'(timing[63:48])) * 0.1;
+    if ($value$plusargs("rise_ns=%s", rises)) begin
+      if ($sscanf(rises, "%f,%f", core_rise_ns, apb_rise_ns) != 2) begin
+        fail($sformatf("+rise_ns=%s does not give the rise of rst_n and then of presetn", rises));
+      end
+    end else if (order != "ordered") begin
+      fail($sformatf("power-on %s needs +rise_ns=RST_N,PRESETN", order));
+    end
+
+    // timeline against the order
+    third_pclk_rise_ns = PCLK_FIRST_RISE_NS + 2.0 * PCLK_PERIOD_NS;
+    if ($realtime != 0.0) begin
+      fail("the stream's power-on does not start at time 0");
+    end
+    if (core_rise_ns < 3.0 * period_ns || apb_rise_ns < 3.0 * PCLK_PERIOD_NS) begin
+      fail($sformatf("power-on %s holds a reset low for less than three cycles of its clock", order));
+    end
+    if (order == "ordered") begin
+      if (core_rise_ns <= third_pclk_rise_ns) begin
+        fail("power-on ordered releases rst_n before presetn's third pclk edge");
+      end
+    end else if (order == "core_first") begin
+      if (core_rise_ns >= third_pclk_rise_ns) begin
+        fail("power-on core_first releases rst_n after presetn's third pclk edge");
+      end
+    end else if (order == "apb_first") begin
+      if (apb_rise_ns >= core_rise_ns) begin
+        fail("power-on apb_first releases rst_n before presetn");
+      end
+    end else begin
+      fail($sformatf("unknown power-on order %s", order));
+    end
+
+    $display("power-on %s: both resets fall at 0 ns, rst_n rises at %0.1f ns and presetn at %0.1f ns", order,
+             core_rise_ns, apb_rise_ns);
+    fork
+      #(core_rise_ns) rst_n = 1;
+      #(apb_rise_ns) presetn = 1;
+    join
+    check_power_on(order);
+  endtask
+
+  task automatic expect_clean(input string what);
+    expect_register(REGISTER_INJECT, 32'd0, what);
+    expect_register(REGISTER_ERROR_LOG, 32'd0, what);
+    expect_register(REGISTER_ERROR_ADDRESS, 32'd0, what);
+    for (int i = 0; i < COUNTERS; i++) begin
+      expect_register(REGISTER_CORRECTED_COUNT + 12'(4 * i), 32'd0, what);
+    end
+  endtask
+
+  // Every order must end as the 1.1 power-on does, and the first walks and hits at base 0 must be right and
+  // raise no error. An injection left armed shows on them: a walk-cache one on the second walk, which hits the
+  // entry that the first one filled, and a TLB one on the hits. A purge then leaves empty arrays to the stream.
+  task automatic check_power_on(input string order);
+    logic [63:0] stream_memory[logic [63:0]];
+    logic [63:0] va_first;
+    logic [63:0] va_second;
+    logic [39:0] frame_first;
+    logic [39:0] frame_second;
+    string what;
+
+    what = {"after power-on ", order};
+    wait_open();
+    expect_register(REGISTER_STATUS, 32'h5, what);
+    expect_register(REGISTER_DIR_BASE_LOW, 32'd0, what);
+    expect_register(REGISTER_DIR_BASE_HIGH, 32'd0, what);
+    expect_register(REGISTER_CHECK_ENABLE, 32'h7FF, what);
+    expect_register(REGISTER_SENSOR_CONTROL, 32'h1, what);
+    expect_clean(what);
+
+    // two pages of one region at base 0
+    stream_memory = memory;
+    next_table = POWER_ON_TABLES;
+    va_first = directed_va(211, 5, 8'h17, 12'h3B0);
+    va_second = directed_va(211, 9, 8'hA4, 12'h068);
+    frame_first = 40'h4C_1D20_7E31;
+    frame_second = 40'h93_0A5B_16C4;
+    void'(map_page(POWER_ON_ASID, va_first, frame_first, 8'h6B, 52'd0));
+    void'(map_page(POWER_ON_ASID, va_second, frame_second, 8'h94, 52'd0));
+
+    // walks, then hits
+    send(0, va_first, POWER_ON_ASID, STATUS_DONE, frame_first, 8'h6B, MISS_FLAGS, -1, 6);
+    wait_sync(2000);
+    send(1, va_second, POWER_ON_ASID, STATUS_DONE, frame_second, 8'h94, MISS_FLAGS, -1, 2);
+    wait_sync(2000);
+    send(1, va_first, POWER_ON_ASID, STATUS_DONE, frame_first, 8'h6B, 16'(1 << REQUEST_HIT), -1, 0);
+    send(0, va_second, POWER_ON_ASID, STATUS_DONE, frame_second, 8'h94, 16'(1 << REQUEST_HIT), -1, 0);
+    wait_sync(2000);
+    expect_register(REGISTER_STATUS, 32'h5, {what, " and its first translations"});
+    expect_clean({what, " and its first translations"});
+
+    // empty arrays for the stream
+    write_register(REGISTER_COMMAND, 32'd1);
+    wait_open();
+    memory = stream_memory;
+  endtask
+
+  // Under +verilator+rand+reset+2 every variable without an initial value starts from +verilator+seed. A start
+  // of all zeros would let a power-on run pass without the state that it names.
+  logic [63:0] start_state;
+
   initial begin
     logic [31:0] read_data;
     bit error;
@@ -1145,6 +1272,9 @@ module pickaxe_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
+    if ($test$plusargs("verilator+rand+reset+2") && start_state == '0) begin
+      fail("+verilator+rand+reset+2 left the initial state at zero");
+    end
     for (int i = 0; i < COMMAND_LINES; i++) begin
       commands[i] = '0;
     end
@@ -1274,7 +1404,10 @@ module pickaxe_tb;
         end
 
         OP_RESET: begin
-          if (command.flags[2]) begin
+          if (!powered) begin
+            powered = 1;
+            power_on(command.b);
+          end else if (command.flags[2]) begin
             automatic bit core = command.flags[0];
             automatic bit apb = command.flags[1];
             automatic logic [63:0] timing = command.b;
diff --git a/tests/reset_states_tb.sv b/tests/reset_states_tb.sv
index 590b2e6..40a1bd3 100644
--- a/tests/reset_states_tb.sv
+++ b/tests/reset_states_tb.sv
@@ -4,6 +4,8 @@ module reset_states_tb;
 
   localparam int CORE_RESET_CYCLES = 40;
   localparam int APB_RESET_CYCLES = 4;
+  localparam int CORE_FIRST_RESET_CYCLES = 8;
+  localparam int CORE_FIRST_APB_RESET_CYCLES = 150;
   localparam int SETTLE_EDGES = 3;
   localparam int OPEN_LIMIT = 4000;
   localparam int ANSWER_LIMIT = 2000;
@@ -11,6 +13,7 @@ module reset_states_tb;
   localparam int TAIL_CYCLES = 200;
   localparam int OUTPUTS = 10;
   localparam int CORE_OUTPUTS = 7;
+  localparam int REGISTERS = 6;
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -214,9 +217,20 @@ module reset_states_tb;
     end
   end
 
+  // power-on order
+  string power_on = "ordered";
+  bit core_first = 1'b0;
+  bit order_known = 1'b1;
+  bit resets_ended = 1'b0;
+  real core_release_ns = 0.0;
+  real apb_release_ns = 0.0;
+  int apb_edges_at_core_release = -1;
+
   // settle points
   // The synchronized reset rises on the second edge that sees the raw reset low and the flops take it on
-  // the third, so every control output must be known from just after that third edge.
+  // the third, so every control output must be known from just after that third edge. With rst_n released
+  // first, the core may read the APB side before presetn has reached it, and its outputs are judged from
+  // the first clk edge after both resets have ended.
   int core_reset_edges = 0;
   int apb_reset_edges = 0;
   int core_settle_cycle = -1;
@@ -266,7 +280,7 @@ module reset_states_tb;
   always @(posedge clk or negedge clk) begin
     #0.05;
     for (int i = 0; i < CORE_OUTPUTS; i++) begin
-      sample(i, clk_cycle, core_reset_edges == SETTLE_EDGES, rst_n);
+      sample(i, clk_cycle, core_reset_edges == SETTLE_EDGES && (!core_first || resets_ended), rst_n);
     end
   end
 
@@ -278,30 +292,87 @@ module reset_states_tb;
     end
   end
 
-  // Power-on releases rst_n only after presetn has reached the APB domain's flops, since the core's
-  // reload reads the APB side's acknowledge, which holds no known value before that.
+  // In the 1.1 order rst_n rises only after presetn has reached the APB domain's flops, since the core's
+  // reload reads the APB side's acknowledge, which holds no known value before that. With +power_on=core_first
+  // rst_n rises before presetn's third pclk edge and long before presetn, as release 1.2 allows.
   initial begin
-    repeat (CORE_RESET_CYCLES) @(posedge clk);
-    #0.2 rst_n = 1'b1;
+    void'($value$plusargs("power_on=%s", power_on));
+    core_first = power_on == "core_first";
+    order_known = core_first || power_on == "ordered";
+    fork
+      begin
+        repeat (core_first ? CORE_FIRST_RESET_CYCLES : CORE_RESET_CYCLES) @(posedge clk);
+        #0.2 rst_n = 1'b1;
+        core_release_ns = $realtime;
+        apb_edges_at_core_release = apb_reset_edges;
+      end
+      begin
+        repeat (core_first ? CORE_FIRST_APB_RESET_CYCLES : APB_RESET_CYCLES) @(posedge pclk);
+        #1.0 presetn = 1'b1;
+        apb_release_ns = $realtime;
+      end
+    join
   end
 
-  initial begin
-    repeat (APB_RESET_CYCLES) @(posedge pclk);
-    #1.0 presetn = 1'b1;
+  // first fetch after both resets
+  int fetch_cycle = -1;
+  logic [63:0] fetch_address = 'x;
+
+  always @(posedge clk) begin
+    if (resets_ended && fetch_cycle < 0 && l2_req_valid === 1'b1) begin
+      fetch_cycle = clk_cycle;
+      fetch_address = l2_req_addr;
+    end
   end
 
+  // configuration read back through APB, each with its reset value
+  logic [11:0] register_offset[REGISTERS] = '{12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
+  logic [31:0] register_reset[REGISTERS] = '{32'h0000_0005, 32'h0, 32'h0, 32'h0000_07FF, 32'h0, 32'h0};
+  string register_name[REGISTERS] = '{"STATUS", "DIR_BASE_LOW", "DIR_BASE_HIGH", "CHECK_ENABLE", "INJECT",
+                                      "ERROR_LOG"};
+  logic [31:0] register_value[REGISTERS];
+  logic register_error[REGISTERS];
+  int register_cycle[REGISTERS];
+
+  task automatic apb_read(input logic [11:0] offset, output logic [31:0] data, output logic error,
+                          output int done_cycle);
+    data = 'x;
+    error = 'x;
+    done_cycle = -1;
+    @(posedge pclk);
+    #1.0;
+    apb_psel = 1'b1;
+    apb_paddr = offset;
+    @(posedge pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    for (int i = 0; i < APB_LIMIT && done_cycle < 0; i++) begin
+      @(posedge pclk);
+      if (apb_pready === 1'b1) begin
+        done_cycle = pclk_cycle;
+        data = apb_prdata;
+        error = apb_pslverr;
+      end
+    end
+    #1.0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_paddr = '0;
+  endtask
+
   // run
   int open_cycle = -1;
   int accept_cycle = -1;
   int answer_cycle = -1;
   logic [1:0] answer_status = 'x;
-  int apb_done_cycle = -1;
-  logic [31:0] status_word = 'x;
-  logic status_error = 'x;
   bit pass;
 
   initial begin
     wait (rst_n === 1'b1 && presetn === 1'b1);
+    resets_ended = 1'b1;
+    if (core_first) begin
+      core_settle_cycle = clk_cycle + 1;
+    end
 
     // wait for the ports to open
     for (int i = 0; i < OPEN_LIMIT && open_cycle < 0; i++) begin
@@ -337,26 +408,10 @@ module reset_states_tb;
       end
     end
 
-    // one apb read of STATUS
-    @(posedge pclk);
-    #1.0;
-    apb_psel = 1'b1;
-    apb_paddr = 12'h008;
-    @(posedge pclk);
-    #1.0;
-    apb_penable = 1'b1;
-    for (int i = 0; i < APB_LIMIT && apb_done_cycle < 0; i++) begin
-      @(posedge pclk);
-      if (apb_pready === 1'b1) begin
-        apb_done_cycle = pclk_cycle;
-        status_word = apb_prdata;
-        status_error = apb_pslverr;
-      end
+    // configuration reads
+    for (int i = 0; i < REGISTERS; i++) begin
+      apb_read(register_offset[i], register_value[i], register_error[i], register_cycle[i]);
     end
-    #1.0;
-    apb_psel = 1'b0;
-    apb_penable = 1'b0;
-    apb_paddr = '0;
 
     repeat (TAIL_CYCLES) @(posedge clk);
     report();
@@ -367,6 +422,17 @@ module reset_states_tb;
     string line;
     pass = 1'b1;
 
+    if (!order_known) begin
+      $display("unknown power-on order %0s  FAIL", power_on);
+      pass = 1'b0;
+    end else if ((apb_edges_at_core_release < SETTLE_EDGES) != core_first) begin
+      $display("power-on %0s released rst_n after %0d pclk edges of presetn  FAIL", power_on,
+               apb_edges_at_core_release);
+      pass = 1'b0;
+    end else begin
+      $display("power-on %0s: rst_n rises at %0.3f ns after %0d pclk edges of presetn, presetn at %0.3f ns  ok",
+               power_on, core_release_ns, apb_edges_at_core_release, apb_release_ns);
+    end
     $display("core outputs checked from clk cycle %0d, apb outputs from pclk cycle %0d", core_settle_cycle,
              apb_settle_cycle);
     for (int i = 0; i < OUTPUTS; i++) begin
@@ -394,18 +460,39 @@ module reset_states_tb;
     end else begin
       $display("ports open at clk cycle %0d  ok", open_cycle);
     end
+
+    // The L2 side answers an all-zero entry, so the walk reads the directory entry of ASID 0 at base 0 and
+    // ends in a fault.
     if (answer_cycle < 0) begin
       $display("itlb request not answered  FAIL");
       pass = 1'b0;
+    end else if (answer_status !== 2'd1) begin
+      $display("itlb request accepted at clk cycle %0d, answered at %0d with status %b, not fault  FAIL",
+               accept_cycle, answer_cycle, answer_status);
+      pass = 1'b0;
     end else begin
       $display("itlb request accepted at clk cycle %0d, answered at %0d with status %0d  ok", accept_cycle,
                answer_cycle, answer_status);
     end
-    if (apb_done_cycle < 0) begin
-      $display("STATUS read not completed within %0d pclk cycles  FAIL", APB_LIMIT);
+    if (fetch_cycle < 0 || fetch_address !== 64'd0) begin
+      $display("first fetch %h at clk cycle %0d, the directory entry at base 0 is 0  FAIL", fetch_address,
+               fetch_cycle);
       pass = 1'b0;
     end else begin
-      $display("STATUS read %h, pslverr %b, at pclk cycle %0d  ok", status_word, status_error, apb_done_cycle);
+      $display("first fetch %h at clk cycle %0d  ok", fetch_address, fetch_cycle);
+    end
+    for (int i = 0; i < REGISTERS; i++) begin
+      if (register_cycle[i] < 0) begin
+        $display("%-13s read not completed within %0d pclk cycles  FAIL", register_name[i], APB_LIMIT);
+        pass = 1'b0;
+      end else if (register_value[i] !== register_reset[i] || register_error[i] !== 1'b0) begin
+        $display("%-13s read %h, pslverr %b, at pclk cycle %0d, reset value %h  FAIL", register_name[i],
+                 register_value[i], register_error[i], register_cycle[i], register_reset[i]);
+        pass = 1'b0;
+      end else begin
+        $display("%-13s read %h, pslverr %b, at pclk cycle %0d  ok", register_name[i], register_value[i],
+                 register_error[i], register_cycle[i]);
+      end
     end
 
     $display("RESET STATES %0s", pass ? "PASS" : "FAIL");
