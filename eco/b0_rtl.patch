--- a/rtl/pea_pe.v
+++ b/rtl/pea_pe.v
@@ -70,6 +70,7 @@
 wire [8:0]  rd_addr;
 wire        dm_we;
 wire [8:0]  wr_addr;
+wire        pred;
 
 assign op = context_word[3:0];
 assign dst = context_word[7:4];
@@ -82,6 +83,7 @@
 assign rd_addr = context_word[45:37];
 assign dm_we = context_word[46];
 assign wr_addr = context_word[55:47];
+assign pred = context_word[63];
 
 // register file
 reg [15:0] register_file [0:15];
@@ -109,8 +111,7 @@
     end
 end
 
-// The B0 change gates the input of dm_we_s2 with pred and the compare flag.
-// Its name must stay.
+// dm_we_s2 keeps its name for the B0 change, which stands beside it.
 always @(posedge clock) begin
     if (!reset_n) begin
         valid_s2 <= 1'b0;
@@ -123,6 +124,16 @@
     end
 end
 
+// B0: a predicated data memory write proceeds only if the compare flag is
+// set. The decision is taken when the writing slot is decoded (S1), from the
+// flag as it stands then, and closes the write enable as it enters S3.
+reg        write_allowed_s2;
+reg        flag;
+
+always @(posedge clock) begin
+    write_allowed_s2 <= ~pred | flag;
+end
+
 always @(posedge clock) begin
     op_s2 <= op;
     dst_s2 <= dst;
@@ -210,7 +221,7 @@
     end else begin
         valid_s3 <= valid_s2;
         rf_we_s3 <= rf_we_s2;
-        dm_we_s3 <= dm_we_s2;
+        dm_we_s3 <= dm_we_s2 & write_allowed_s2;
     end
 end
 
@@ -438,7 +449,6 @@
 assign scaled_result = scaled_overflow ? {scaled[39], {15{~scaled[39]}}} : scaled[15:0];
 
 // S4: flag and result
-reg         flag;
 wire [15:0] next_result;
 
 assign next_result = take_accumulator_s4 ? scaled_result : ((take_select_s4 & ~flag) ? alternate : alu_result);
