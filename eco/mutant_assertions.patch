diff --git a/rtl/rxfe_handshake_rx.sv b/rtl/rxfe_handshake_rx.sv
index 2d4d794..a91923a 100644
--- a/rtl/rxfe_handshake_rx.sv
+++ b/rtl/rxfe_handshake_rx.sv
@@ -36,6 +36,14 @@ module rxfe_handshake_rx (
     end
   end
 
+  // Check that the acknowledge stays up until the request falls
+  // An acknowledge that fell early would only refresh the bundle more often, which no read can tell.
+  // Synthesis skips the check, as in rxfe_nco.
+`ifndef SYNTHESIS
+  ack_holds_until_request_falls: assert property (@(posedge clk) disable iff (!rst_n)
+    ($past(ack_q) && $past(req_seen)) -> ack_q);
+`endif
+
   assign ack = ack_q;
 
 endmodule
diff --git a/rtl/rxfe_nco.sv b/rtl/rxfe_nco.sv
index 15b1649..bf03611 100644
--- a/rtl/rxfe_nco.sv
+++ b/rtl/rxfe_nco.sv
@@ -28,6 +28,14 @@ module rxfe_nco (
     end
   end
 
+  // Check that only an advance or a start moves the phase
+  // An idle cycle that changed the phase by a few counts would show in no output. Synthesis skips the
+  // check, whose history flops would otherwise reorder the netlist before they are removed.
+`ifndef SYNTHESIS
+  phase_holds_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
+    (!$past(advance) && !$past(start)) -> (phase_q == $past(phase_q)));
+`endif
+
   // Fold the index to the first quadrant
 
   logic [1:0] quadrant;
