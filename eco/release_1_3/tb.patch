--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -18,6 +18,10 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
 
+  // ID's offset with one of address bits 11:5 or 1:0 set: each is unmapped
+  localparam logic [11:0] ID_ALIASES [9] = '{12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
+                                             12'h001, 12'h002};
+
   localparam logic [31:0] STATUS_BUSY       = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
   localparam logic [31:0] STATUS_PENDING    = 32'h4;
@@ -1143,8 +1147,8 @@
     end
     run_start_cycle = cycle;
     apb_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h4944_02) begin
-      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x02", id));
+    if (id[31:8] !== 24'h4944_03) begin
+      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x03", id));
     end
     lanes = int'(id[7:0]);
     if (lanes != 3 && lanes != 4) begin
@@ -1992,6 +1996,10 @@
     apb_expect_error(1'b1, 12'h804);
     apb_expect_error(1'b1, 12'h009);
     apb_expect_error(1'b0, 12'h00E);
+    // the offsets that would read ID if the decode dropped one of address bits 11:5 or 1:0
+    foreach (ID_ALIASES[i]) begin
+      apb_expect_error(1'b0, ID_ALIASES[i]);
+    end
     apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
     apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0004_0040, "SIZE after unmapped writes");
     apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h1, "FORMAT after unmapped writes");
