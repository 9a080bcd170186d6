--- a/tb/cranesbill_mis_tb.sv
+++ b/tb/cranesbill_mis_tb.sv
@@ -103,7 +103,7 @@
 
   // loading
   task automatic load_case();
-    open_case("tests/cases/");
+    open_case("tests/cases/eco/");
     if (case_errors != 0)
       return;
     `read_case_file(meta, "meta.hex")
--- a/tb/cranesbill_mis_column_tb.sv
+++ b/tb/cranesbill_mis_column_tb.sv
@@ -136,7 +136,7 @@
 
   // loading
   task automatic load_case();
-    open_case("tests/cases/column/");
+    open_case("tests/cases/eco/column/");
     if (case_errors != 0)
       return;
     `read_case_file(meta, "meta.hex")
