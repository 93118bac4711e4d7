--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -343,7 +343,8 @@
      - ``STATUS``
      - R
      - 
-     - [0] queue empty (no valid entry), [1] output empty (output count 0), [2] idle
+     - [0] queue empty (no valid entry), [1] output empty (output count 0), [2] idle,
+       [3] output high (output count 384 or more), [4] output full (output count 512)
    * - 0x010
      - ``RETIRE_AGE``
      - RW, locked
@@ -433,6 +434,11 @@
 ``STATUS`` bit 2 (idle) is 1 when every channel is disabled, the head FIFOs
 and the merge register are empty and the queue has no valid entry.
 
+``STATUS`` bits 3 (output high) and 4 (output full) are present from release
+1.4 (metal-only ECO 1) on and read as 0 in earlier releases. They are taken
+from the same output count as bit 1 and with the same timing, so a read
+returns all three for the count of the same cycle.
+
 Responses
 ~~~~~~~~~
 
