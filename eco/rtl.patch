--- a/rtl/madura_regs.sv
+++ b/rtl/madura_regs.sv
@@ -187,7 +187,7 @@
 
     always_ff @(posedge dec_config_clk or negedge rst_n) begin
         if (!rst_n) begin
-            apply_max_iter   <= 4'd5;
+            apply_max_iter   <= 4'd4;
             apply_et_enable  <= 1'b1;
             apply_copy_limit <= 4'd4;
             apply_age_limit  <= 8'd128;
--- a/rtl/madura_stats.sv
+++ b/rtl/madura_stats.sv
@@ -244,7 +244,7 @@
 
     always_ff @(posedge config_clk or negedge rst_n) begin
         if (!rst_n) begin
-            cfg_max_iter   <= 4'd5;
+            cfg_max_iter   <= 4'd4;
             cfg_et_enable  <= 1'b1;
             cfg_copy_limit <= 4'd4;
             cfg_age_limit  <= 8'd128;
