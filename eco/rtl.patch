--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -25,6 +25,7 @@
   logic [4:0]  idle_count;
   logic        zero_due;
   logic        after_zero;
+  logic        tx_started;     // a transmit write since the configuration load
   logic        write_event;
   logic        write_replaces;
   logic        buffer_replaces;
@@ -71,7 +72,7 @@
   assign zero_due = idle_count == 5'd18;
   assign after_zero = (idle_count == AFTER_ZERO_1) | (idle_count == AFTER_ZERO_2);
   assign write_event = ready_port & (tx_valid_port | zero_due);
-  assign write_replaces = ready_port & tx_valid_port & after_zero;
+  assign write_replaces = ready_port & tx_valid_port & after_zero & tx_started;
   assign buffer_replaces = (idle_count == REPLACED_2) | (idle_count == REPLACED_3);
   assign write_data = tx_valid_port ? tx_data_port : 32'd0;
 
@@ -93,6 +94,16 @@
     end
   end
 
+  // Before the first transmit write after the load there is no earlier grid, so a sample one or two cycles after
+  // a zero is the next sample and sets the zero timing itself
+  always_ff @(posedge clk) begin
+    if (reset || !ready_port) begin
+      tx_started <= 1'b0;
+    end else if (tx_valid_port) begin
+      tx_started <= 1'b1;
+    end
+  end
+
   // Head counts writes in stream order, buffered ones included; a replacement takes the zero's place and
   // does not count
   always_ff @(posedge clk) begin
