--- a/rtl/top/lookup_table.sv
+++ b/rtl/top/lookup_table.sv
@@ -335,6 +335,7 @@
       OP_INSERT: begin
         if (hit) begin
           result_kind = RSP_INSERT_PRESENT;
+          result_ctx = match_ctx;
         end else if (has_free) begin
           result_kind = RSP_INSERT_DONE;
           pipeline_write_way = first_free;
