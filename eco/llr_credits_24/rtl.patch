--- a/rtl/top/sdm_llr_buffer.v
+++ b/rtl/top/sdm_llr_buffer.v
@@ -5,7 +5,7 @@
 // it reaches llr_* two edges after the send. The write pointer moves with the
 // write registers, so a word is read at the earliest one cycle after its write.
 module sdm_llr_buffer #(
-    parameter LLR_CREDITS = 32
+    parameter LLR_CREDITS = 24
 ) (
     input  wire        clk,
     input  wire        rst_n,
--- a/rtl/top/sdm_top.v
+++ b/rtl/top/sdm_top.v
@@ -9,7 +9,7 @@
 `include "sdm_params.vh"
 
 module sdm_top #(
-    parameter LLR_CREDITS = 32
+    parameter LLR_CREDITS = 24
 ) (
     input  wire        clk,
     input  wire        rst_n,
