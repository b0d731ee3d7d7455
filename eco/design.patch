diff --git a/design.json b/design.json
index 85db814..c3b5562 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
       "+test=bist",
       "+test=bist_fault +rf_fault0=*u_slice0.*u_bank2_col1.u_macro:77:12:write:0 +rf_fault1=*u_intake.*u_ticket_queue.u_macro_0.u_macro:3:62:read:1 +expect_fail_slice0=0200 +expect_fail_intake=1",
       "+test=directed",
-      "+test=registers"
+      "+test=registers",
+      "+test=l2w_stall"
     ]
   },
   "spec": "doc/interface.rst",
