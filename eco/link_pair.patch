--- rtl/link_pair.v
+++ rtl/link_pair.v
@@ -266,8 +266,10 @@
     end
   endgenerate
 
-  assign tx_word0 = tx_words[131:0];
-  assign tx_word1 = tx_words[263:132];
+  // The SerDes must never see scan data, so both words are idle while
+  // scan_en is high, from the cycle in which it rises.
+  assign tx_word0 = scan_en ? 132'd0 : tx_words[131:0];
+  assign tx_word1 = scan_en ? 132'd0 : tx_words[263:132];
 
   // read requests, read data and done events
   request_port u_request_port (
