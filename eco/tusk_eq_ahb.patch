--- a/rtl/tusk_eq_ahb.sv
+++ b/rtl/tusk_eq_ahb.sv
@@ -20,9 +20,11 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5445_5131;
+  localparam logic [31:0] IDENTIFIER = 32'h5445_5132;
 
   logic transfer;
+  logic word_access;
+  logic narrow_read;
   logic address_fault;
   logic register_space;
   logic [1:0] register_index;
@@ -54,7 +56,9 @@
 
   // address phase
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
-  assign address_fault = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
+  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
+  assign narrow_read = !ahb_hwrite && ((ahb_hsize == 3'd0) || ((ahb_hsize == 3'd1) && !ahb_haddr[0]));
+  assign address_fault = !word_access && !narrow_read;
   assign register_space = (ahb_haddr[11:4] == 8'd0);
   assign register_index = ahb_haddr[3:2];
   assign select_config = register_space && (register_index == 2'd0);
