--- a/rtl/iqc_apb.sv
+++ b/rtl/iqc_apb.sv
@@ -35,7 +35,7 @@
   input  iqc_cfg_t    held_cfg
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4951_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4951_4302;
 
   localparam logic [9:0] INDEX_ID = 10'h000;
   localparam logic [9:0] INDEX_PARAM = 10'h001;
--- a/rtl/iqc_pkg.sv
+++ b/rtl/iqc_pkg.sv
@@ -33,7 +33,7 @@
 
   localparam iqc_cfg_t CFG_DEFAULT = '{
     dc_en:        1'b1,
-    adapt_en:     1'b1,
+    adapt_en:     1'b0,
     corr_en:      1'b1,
     freq_en:      1'b1,
     log_en:       1'b1,
