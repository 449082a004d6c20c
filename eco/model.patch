--- a/model/ris_model.py
+++ b/model/ris_model.py
@@ -42,7 +42,7 @@
     REG_RATIO: 0x000000FF,
     REG_FLOOR_MIN: 0x001FFFFF,
     REG_ADAPT: 0x00000F1F,
-    REG_IRQ_CFG: 0x00FFFF07,
+    REG_IRQ_CFG: 0x00FFFF17,
 }
 
 FLOOR_RESET = REGISTER_RESET[REG_FLOOR_MIN]
