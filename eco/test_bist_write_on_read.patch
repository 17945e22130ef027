diff -u a/scripts/bench.sh b/scripts/bench.sh
--- a/scripts/bench.sh
+++ b/scripts/bench.sh
@@ -18,6 +18,14 @@
 mapfile -t design_files < <(jq -r '.files[]' design.json)
 mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
 top=$(jq -r '.bench.top' design.json)
+
+# Add the fault case named in BENCH_CASE. The case binds itself into the
+# bench and stays idle unless its plusarg is given.
+if [ -n "${BENCH_CASE:-}" ]; then
+  [ -f "$BENCH_CASE" ] || { echo "bench: no case file $BENCH_CASE"; exit 1; }
+  bench_files+=("$BENCH_CASE")
+  echo "bench: case $BENCH_CASE"
+fi
 period=$(jq -r '.clocks[0].period_ns' design.json)
 cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 
diff -u a/tb/abr_tb.sv b/tb/abr_tb.sv
--- a/tb/abr_tb.sv
+++ b/tb/abr_tb.sv
@@ -1894,13 +1894,26 @@
   endtask
 
   // memory BIST
+  function automatic string bist_macro_name(input int index);
+    string names[10] = '{"u_rate0", "u_rate1", "u_rate2", "u_rate3", "u_param0", "u_param1", "u_param2", "u_param3",
+                         "u_cal_head", "u_cal_tail"};
+    return names[index];
+  endfunction
+
   task automatic run_bist();
     logic [31:0] data;
     logic [21:0] param;
+    logic [9:0] fail_mask;
+    string flagged;
     int earlier;
     real released;
     real deadline;
 
+    // A fault case names the macros that BIST must flag
+    fail_mask = '0;
+    if ($value$plusargs("bist_fail_mask=%h", fail_mask))
+      $display("INFO bist: expecting fail flags 0x%03h", fail_mask);
+
     param = fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8);
     set_control(1'b1, 1'b1, 1'b1);
     configure(20, 20, rate_code(5832000.0 / 8.0), rate_code(5832000.0 / 8.0), 16'h0, 16'h0, param);
@@ -1937,8 +1950,13 @@
     end while (!data[16] && $realtime < deadline);
     $display("INFO bist: BIST_RESULT 0x%08h read %0.0f core cycles after the reset", data,
              ($realtime - released) / core_period);
-    expect_equal("BIST_RESULT within 200,000 core cycles", data, 32'h0001_0000);
-    expect_reg(REG_STATUS, 32'h6, 32'hE);
+    flagged = "";
+    for (int index = 0; index < 10; index++) begin
+      if (data[index]) flagged = {flagged, " ", bist_macro_name(index)};
+    end
+    $display("INFO bist: flagged macros:%s", flagged == "" ? " none" : flagged);
+    expect_equal("BIST_RESULT within 200,000 core cycles", data, {15'h0, 1'b1, 6'h0, fail_mask});
+    expect_reg(REG_STATUS, fail_mask != '0 ? 32'hE : 32'h6, 32'hE);
 
     // leave BIST and run traffic again
     $display("INFO bist: leaving BIST through a core reset");
