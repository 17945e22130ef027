diff --git a/rtl/mem_bist.sv b/rtl/mem_bist.sv
index 69ea8a0..c2cbfe3 100644
--- a/rtl/mem_bist.sv
+++ b/rtl/mem_bist.sv
@@ -142,7 +142,9 @@ module mem_bist (
           bist_req <= 1'b1;
           bist_write <= !doing_read;
           bist_addr <= addr;
-          background <= doing_read ? read_value : write_value;
+          // A read drives the complement of the value that it expects onto the data inputs, so that a macro that
+          // also writes on a read returns the complement and fails the compare.
+          background <= doing_read ? !read_value : write_value;
           check_pipe[0] <= doing_read;
           expect_pipe[0] <= read_value;
           if (last_op) begin
