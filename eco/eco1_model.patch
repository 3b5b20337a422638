diff -ruN a/model/eoc_model.sv b/model/eoc_model.sv
--- a/model/eoc_model.sv
+++ b/model/eoc_model.sv
@@ -13,7 +13,7 @@
   localparam int DEFAULT_LATENCY = 100;
   localparam int DEFAULT_WINDOW = 8;
   localparam int DEFAULT_SETTLE = 56;
-  localparam int DEFAULT_AGE_LIMIT = 80;
+  localparam int DEFAULT_AGE_LIMIT = 87;
 
   localparam int TRIGGER_QUEUE_DEPTH = 8;
 
