--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -23,7 +23,11 @@
   logic        ready_port;
 
   logic [4:0]  idle_count;
+  logic        zero_due;
+  logic        after_zero;
   logic        write_event;
+  logic        write_replaces;
+  logic        buffer_replaces;
   logic [31:0] write_data;
   logic [7:0]  head;
   logic [7:0]  head_at_strobe;
@@ -54,25 +58,49 @@
   end
 
   // WRITE STREAM
-  // A zero goes in when 18 cycles pass without a transmit sample
-  assign write_event = ready_port & (tx_valid_port | (idle_count == 5'd18));
+  // A zero goes in when 18 cycles pass without a transmit sample. idle_count counts the cycles since the last
+  // write that sets the zero timing, 1 to 18. Four of its unused codes count the cycles after a zero:
+  // AFTER_ZERO_1 and AFTER_ZERO_2 are the first and second, in which a transmit sample replaces the zero, and
+  // REPLACED_2 and REPLACED_3 follow a replacement, so that one waiting in the buffer still knows its address.
+  // A replacement keeps the zero's timing, so the next zero still comes 18 cycles after the one replaced.
+  localparam logic [4:0] AFTER_ZERO_1 = 5'd25;
+  localparam logic [4:0] AFTER_ZERO_2 = 5'd26;
+  localparam logic [4:0] REPLACED_2 = 5'd29;
+  localparam logic [4:0] REPLACED_3 = 5'd30;
+
+  assign zero_due = idle_count == 5'd18;
+  assign after_zero = (idle_count == AFTER_ZERO_1) | (idle_count == AFTER_ZERO_2);
+  assign write_event = ready_port & (tx_valid_port | zero_due);
+  assign write_replaces = ready_port & tx_valid_port & after_zero;
+  assign buffer_replaces = (idle_count == REPLACED_2) | (idle_count == REPLACED_3);
   assign write_data = tx_valid_port ? tx_data_port : 32'd0;
 
   always_ff @(posedge clk) begin
-    if (reset || !ready_port || write_event) begin
+    if (reset || !ready_port) begin
       idle_count <= 5'd1;
+    end else if (write_replaces) begin
+      idle_count <= (idle_count == AFTER_ZERO_1) ? REPLACED_2 : REPLACED_3;
+    end else if (write_event) begin
+      idle_count <= tx_valid_port ? 5'd1 : AFTER_ZERO_1;
+    end else if (idle_count == AFTER_ZERO_1) begin
+      idle_count <= AFTER_ZERO_2;
+    end else if (idle_count == AFTER_ZERO_2 || idle_count == REPLACED_2) begin
+      idle_count <= 5'd3;
+    end else if (idle_count == REPLACED_3) begin
+      idle_count <= 5'd4;
     end else begin
       idle_count <= idle_count + 5'd1;
     end
   end
 
-  // Head counts writes in stream order, buffered ones included
+  // Head counts writes in stream order, buffered ones included; a replacement takes the zero's place and
+  // does not count
   always_ff @(posedge clk) begin
     if (reset) begin
       head <= '0;
       head_at_strobe <= '0;
     end else begin
-      head <= head + 8'(write_event);
+      head <= head + 8'(write_event & ~write_replaces);
       head_at_strobe <= head;
     end
   end
@@ -105,7 +133,10 @@
       ram_ce <= 1'b1;
       ram_we <= 1'b1;
       buffer_valid <= buffer_valid & write_event;
-      write_address <= write_address + 8'd1;
+      // A replacement goes to the zero's address, the one before write_address
+      if (!(buffer_valid ? buffer_replaces : write_replaces)) begin
+        write_address <= write_address + 8'd1;
+      end
     end else begin
       ram_ce <= 1'b0;
       ram_we <= 1'b0;
@@ -119,13 +150,13 @@
         buffer_data <= write_data;
       end
     end else if (buffer_valid) begin
-      ram_addr <= write_address;
+      ram_addr <= buffer_replaces ? write_address - 8'd1 : write_address;
       ram_wdata <= buffer_data;
       if (write_event) begin
         buffer_data <= write_data;
       end
     end else if (write_event) begin
-      ram_addr <= write_address;
+      ram_addr <= write_replaces ? write_address - 8'd1 : write_address;
       ram_wdata <= write_data;
     end
   end
