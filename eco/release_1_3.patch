--- a/rtl/vfe_ahb_regs.sv
+++ b/rtl/vfe_ahb_regs.sv
@@ -50,18 +50,21 @@
   localparam logic [9:0]  WORD_ERROR = 10'h008;
   localparam logic [9:0]  WORD_TILES = 10'h009;
   localparam logic [9:0]  WORD_PARITY_COUNT = 10'h00A;
-  localparam logic [31:0] ID_VALUE = 32'h5646_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5646_4502;
   localparam int          CONFIG_BITS = 3 + COH_MIN_BITS + GEOM_BITS;
 
   // Address phase
   logic       transfer_taken;
+  logic       read_only_write;
   logic       transfer_illegal;
   logic       access_valid;
   logic       access_write;
   logic [9:0] access_word;
 
   assign transfer_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
-  assign transfer_illegal = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
+  assign read_only_write = ahb_hwrite & ((ahb_haddr[11:2] == WORD_ID) | (ahb_haddr[11:2] == WORD_TILES) |
+                                         (ahb_haddr[11:2] == WORD_PARITY_COUNT));
+  assign transfer_illegal = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | read_only_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/tb/vfe_top_tb.sv
+++ b/tb/vfe_top_tb.sv
@@ -9,7 +9,11 @@
   localparam int PIXELS = 64;
   localparam int MAX_EPOCHS = 32;
   localparam int NO_PAUSE = 1023;
+
+  // The case file's header is the identifier of revision 1, while ID reads revision 2
   localparam logic [31:0] MAGIC = 32'h5646_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5646_4502;
+
   localparam logic [63:0] PARITY_FLAG = 64'h4000_0000_0000_0000;
 
   // Register offsets
@@ -21,6 +25,7 @@
   localparam logic [11:0] REG_TILES = 12'h024;
   localparam logic [11:0] REG_PARITY_COUNT = 12'h028;
 
+  localparam logic [11:0] READ_ONLY[3] = '{REG_ID, REG_TILES, REG_PARITY_COUNT};
   localparam logic [11:0] UNMAPPED[9] = '{12'h00c, 12'h02c, 12'h030, 12'h040, 12'h104, 12'h408, 12'h410, 12'h804,
                                           12'hffc};
 
@@ -705,6 +710,21 @@
     if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
   endtask
 
+  task automatic expect_write_error(logic [11:0] addr, logic [31:0] data, string what);
+    ahb_add(addr, 1'b1, data);
+    ahb_run();
+    if (!xfer_error[0]) fail($sformatf("%s: write of %h to %h got OKAY", what, data, addr));
+  endtask
+
+  function automatic logic read_only(logic [11:0] addr);
+    return addr inside {READ_ONLY};
+  endfunction
+
+  function automatic logic listed(logic [11:0] addr);
+    return addr inside {REG_ID, REG_CTRL, REG_THRESH, [REG_GEOM0 : REG_GEOM0 + 12'h00c], REG_ERROR, REG_TILES,
+                        REG_PARITY_COUNT};
+  endfunction
+
   // Bus checks
   logic ahb_reset_acted = 1'b0;
   logic ahb_error_first = 1'b0;
@@ -977,12 +997,18 @@
   endtask
 
   // The BFM releases HRESETn on the clock edge that starts the address phase of this access, and a
-  // write is read back
-  task automatic release_ahb_reset(logic [11:0] addr = REG_ID, logic write = 1'b0, logic [31:0] data = MAGIC);
-    ahb_add(addr, write, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+  // write is read back. A write to a read-only register must get ERROR, and the snapshots still read
+  // 0 then because no handshake has run since the reset.
+  task automatic release_ahb_reset(logic [11:0] addr = REG_ID, logic write = 1'b0, logic [31:0] data = ID_VALUE);
+    logic refused = write && read_only(addr);
+    ahb_add(addr, write, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, !refused);
     bfm_release = 1'b1;
     ahb_run();
-    if (write) begin
+    if (refused) begin
+      if (!xfer_error[0]) fail($sformatf("write to %h got OKAY in the first cycle after the AHB reset", addr));
+      expect_register(addr, addr == REG_ID ? ID_VALUE : 32'h0,
+                      "read-only write in the first cycle after the AHB reset");
+    end else if (write) begin
       expect_register(addr, data, "write in the first cycle after the AHB reset");
     end else if (xfer_rdata[0] !== data) begin
       fail($sformatf("register %h reads %h in the first cycle after the AHB reset, expected %h", addr, xfer_rdata[0], data));
@@ -1004,7 +1030,7 @@
   endtask
 
   task automatic expect_register_defaults(string what);
-    expect_register(REG_ID, MAGIC, what);
+    expect_register(REG_ID, ID_VALUE, what);
     expect_register(REG_CTRL, 32'h0, what);
     expect_register(REG_THRESH, 32'h0, what);
     for (int a = 0; a < 4; a++) expect_register(REG_GEOM0 + 12'(4 * a), 32'h0, what);
@@ -1442,11 +1468,11 @@
     end
     for (int a = 0; a < 4; a++) expect_register(REG_GEOM0 + 12'(4 * a), 32'h5a3c_a5c3 ^ (32'h0101_0101 << a), "GEOM");
     ahb_write(REG_ERROR, 32'hffff_ffff);
-    ahb_write(REG_ID, 32'h0);
-    ahb_write(REG_TILES, 32'hffff_ffff);
-    ahb_write(REG_PARITY_COUNT, 32'hffff_ffff);
+    expect_write_error(REG_ID, 32'h0, "ID");
+    expect_write_error(REG_TILES, 32'hffff_ffff, "TILES");
+    expect_write_error(REG_PARITY_COUNT, 32'hffff_ffff, "PARITY_COUNT");
     expect_register(REG_ERROR, 32'h0, "ERROR");
-    expect_register(REG_ID, MAGIC, "ID after a write");
+    expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_TILES, 32'h0, "TILES after a write");
     expect_register(REG_PARITY_COUNT, 32'h0, "PARITY_COUNT after a write");
 
@@ -1485,7 +1511,7 @@
                        xfer_error[3]));
       end
       if (xfer_rdata[1] !== 32'h0000_03ff) fail($sformatf("unaligned write changed THRESH to %h", xfer_rdata[1]));
-      if (xfer_rdata[3] !== MAGIC) fail($sformatf("ID reads %h after an ERROR response", xfer_rdata[3]));
+      if (xfer_rdata[3] !== ID_VALUE) fail($sformatf("ID reads %h after an ERROR response", xfer_rdata[3]));
     end
 
     // Write then read back to back
@@ -1550,6 +1576,106 @@
     send_tiles(20, 1);
     wait_drain();
     ahb_read(REG_ID, data);
+
+    read_only_writes();
+  endtask
+
+  // Writes to the read-only registers
+  // A tile with parity injection is output first, so that both snapshots hold counts other than 0
+  // and a write that took effect would show.
+  task automatic read_only_writes();
+    logic [31:0] values[3];
+    load_config(0, 1'b1);
+    send_tiles(0, 1);
+    wait_drain();
+    request_update(0, 1'b1);
+    wait_update();
+    expect_snapshots("before the read-only writes");
+    values = '{ID_VALUE, 32'(tiles_since_reset), 32'(parity_since_reset)};
+
+    // Each alone, then read
+    foreach (READ_ONLY[i]) begin
+      expect_write_error(READ_ONLY[i], ~values[i], "read-only write alone");
+      expect_register(READ_ONLY[i], values[i], "read-only register after its write");
+    end
+
+    // Each between legal transfers
+    foreach (READ_ONLY[i]) begin
+      ahb_add(REG_THRESH, 1'b1, 32'h0000_0150 + 32'(i), HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
+      ahb_add(REG_GEOM0 + 12'(4 * i), 1'b1, 32'h6b1d_0e00 + 32'(i), HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
+      ahb_add(REG_GEOM0 + 12'(4 * i), 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_run();
+      if (!xfer_error[1] || !xfer_error[4]) begin
+        fail($sformatf("writes to %h between legal transfers: responses %b %b, expected ERROR ERROR", READ_ONLY[i],
+                       xfer_error[1], xfer_error[4]));
+      end
+      if (xfer_rdata[3] !== 32'h0000_0150 + 32'(i)) begin
+        fail($sformatf("THRESH reads %h around writes to %h", xfer_rdata[3], READ_ONLY[i]));
+      end
+      if (xfer_rdata[5] !== 32'h6b1d_0e00 + 32'(i)) begin
+        fail($sformatf("GEOM%0d reads %h around writes to %h", i, xfer_rdata[5], READ_ONLY[i]));
+      end
+      if (xfer_rdata[6] !== values[i]) begin
+        fail($sformatf("register %h reads %h after writes between legal transfers", READ_ONLY[i], xfer_rdata[6]));
+      end
+    end
+
+    // All three in a row, then read
+    foreach (READ_ONLY[i]) ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
+    foreach (READ_ONLY[i]) ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+    ahb_run();
+    foreach (READ_ONLY[i]) begin
+      if (!xfer_error[i]) fail($sformatf("write to %h in a row of read-only writes got OKAY", READ_ONLY[i]));
+      if (xfer_rdata[3 + i] !== values[i]) begin
+        fail($sformatf("register %h reads %h after a row of read-only writes", READ_ONLY[i], xfer_rdata[3 + i]));
+      end
+    end
+
+    // Non-word and misaligned
+    foreach (READ_ONLY[i]) begin
+      for (int size = 0; size < 8; size++) if (size != 2) ahb_add(READ_ONLY[i], 1'b1, ~values[i], 3'(size));
+      for (int offset = 1; offset < 4; offset++) ahb_add(READ_ONLY[i] + 12'(offset), 1'b1, ~values[i]);
+      ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+      ahb_run();
+      for (int t = 0; t < 10; t++) begin
+        if (!xfer_error[t]) fail($sformatf("non-word or misaligned write %0d to %h got OKAY", t, READ_ONLY[i]));
+      end
+      if (xfer_rdata[10] !== values[i]) begin
+        fail($sformatf("register %h reads %h after non-word and misaligned writes", READ_ONLY[i], xfer_rdata[10]));
+      end
+    end
+
+    // IDLE and deselected writes
+    foreach (READ_ONLY[i]) begin
+      ahb_add(READ_ONLY[i], 1'b1, ~values[i], HSIZE_WORD, HTRANS_IDLE, 1'b1, 1'b1);
+      ahb_add(READ_ONLY[i], 1'b1, ~values[i], HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 1'b1);
+    end
+    ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+    ahb_run();
+
+    // Unlisted offsets one address bit away
+    foreach (READ_ONLY[i]) begin
+      for (int bit_index = 2; bit_index < 12; bit_index++) begin
+        logic [11:0] offset = READ_ONLY[i] ^ (12'h001 << bit_index);
+        if (listed(offset)) continue;
+        ahb_add(offset, 1'b1, 32'hffff_ffff, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+        ahb_add(offset, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
+        ahb_run();
+        if (xfer_rdata[1] !== 32'h0) fail($sformatf("unlisted offset %h reads %h", offset, xfer_rdata[1]));
+      end
+      expect_register(READ_ONLY[i], values[i], "read-only register after writes to unlisted offsets");
+    end
+
+    // In the first cycle after the AHB reset
+    foreach (READ_ONLY[i]) begin
+      assert_ahb_reset();
+      wait_ahb(4);
+      release_ahb_reset(READ_ONLY[i], 1'b1, 32'hffff_ffff);
+    end
   endtask
 
   // Core reset alone in traffic
@@ -1674,7 +1800,7 @@
     ahb_run();
     wait_ahb(20);
     release_ahb_reset(REG_GEOM0 + 12'h008, 1'b1, 32'h2468_ace0);
-    expect_register(REG_ID, MAGIC, "after the AHB reset");
+    expect_register(REG_ID, ID_VALUE, "after the AHB reset");
     expect_register(REG_CTRL, 32'h0, "after the AHB reset");
     expect_register(REG_THRESH, 32'h0, "after the AHB reset");
     expect_register(REG_GEOM0, 32'h0, "after the AHB reset");
@@ -1816,7 +1942,7 @@
       "parity": return 160;
       "framing": return 250;
       "config": return 290;
-      "registers": return 100;
+      "registers": return 120;
       "core_reset": return 900;
       "ahb_reset": return 160;
       "ahb_reset_update": return 160;
