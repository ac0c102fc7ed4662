diff -ru a/rtl/bank/bank_tag_pipeline.sv b/rtl/bank/bank_tag_pipeline.sv
--- a/rtl/bank/bank_tag_pipeline.sv
+++ b/rtl/bank/bank_tag_pipeline.sv
@@ -533,6 +533,21 @@
       .write_word(tag_write_word[way])
     );
 
+    // ECO PROBES
+    // Kept wires for the layout ECO alone. The change clears the update's
+    // target where the completion gate is low; for a store or a fill the
+    // word is then the base word (eco_select), and elsewhere the frozen word.
+    // eco_select holds only in the correction cycle, where hit_any is the OR
+    // of the corrected hits and the base word is the corrected word.
+    (* keep *) logic                     eco_select;
+    (* keep *) logic [TAG_WORD_BITS-1:0] eco_word0;
+    (* keep *) logic [TAG_WORD_BITS-1:0] eco_word0_n;    // for inverted pins
+
+    assign eco_select = t1_corrected && ((t1_access && t1_store) || t1_fill)
+                        && !(t1_store ? fabric_space : (install_candidate && response_space && !hit_any));
+    assign eco_word0 = TAG_WORD_BITS'(fixed_word[way]);
+    assign eco_word0_n = ~eco_word0;
+
     assign tag_write_enable[way] = (store_write && hit[way])
                                    || (fill_write && fill_target[way])
                                    || acquire_write
