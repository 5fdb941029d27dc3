--- a/rtl/pkt_up.sv
+++ b/rtl/pkt_up.sv
@@ -228,14 +228,14 @@
   logic        out_take;
 
   // a link container goes first in any slot. an acknowledge-only container
-  // goes out in any slot when nothing is ready; a header already on its way
-  // carries the acknowledge instead
+  // goes out when nothing is ready for the current slot; a header already on
+  // its way carries the acknowledge instead
   assign credit = credits_used_q < CREDITS;
   assign slot_use = up_schedule[2 * slot_q +: 2];
   assign send_link = link_request | link_answer;
   assign send_ctl = slot_use[0] & offer_valid & ~send_link;
   assign send_eth = slot_use[1] & eth_head_valid & ~send_ctl & ~send_link;
-  assign send_ack = ack_owed & (headers_pending_q == 4'd0) & ~offer_valid & ~eth_head_valid & ~send_link;
+  assign send_ack = ack_owed & (headers_pending_q == 4'd0) & ~send_ctl & ~send_eth & ~send_link;
   assign send_any = send_link | send_ctl | send_eth | send_ack;
   assign header_issue = (state_q == STATE_IDLE) & credit & send_any;
   assign issue = credit & (header_issue | (state_q == STATE_PAYLOAD) | (state_q == STATE_CRC));
