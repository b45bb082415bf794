diff --git a/tests/cases/counters.stim.hex b/tests/cases/counters.stim.hex
index 9dfb288..dd97ffe 100644
--- a/tests/cases/counters.stim.hex
+++ b/tests/cases/counters.stim.hex
@@ -21,7 +21,7 @@ c0000000000b3804
 2100001000000000
 2100000400000000
 2100000800000000
-2800000015ad0106
+280000001dad0106
 d301000400000000
 280001300000ffff
 d300000500000000
diff --git a/tests/cases/resets.stim.hex b/tests/cases/resets.stim.hex
index f777cda..98f74c5 100644
--- a/tests/cases/resets.stim.hex
+++ b/tests/cases/resets.stim.hex
@@ -4604,7 +4604,7 @@ c000000000029b58
 04000004d0400fd4
 0500000412de6030
 6200000800000000
-2000000015ad0106
+200000001dad0106
 2100010000000000
 2100010400000000
 2100010800000000
diff --git a/tests/cases/workload.stim.hex b/tests/cases/workload.stim.hex
index 8da4293..38df126 100644
--- a/tests/cases/workload.stim.hex
+++ b/tests/cases/workload.stim.hex
@@ -7204,7 +7204,7 @@ c0000000000542b8
 04000005480ab4ba
 05000004d801bbd4
 2000000c0000003f
-2000000015ad0106
+200000001dad0106
 0000000568dbdfbc
 01000004d826828c
 0200000420c4558f
