--- a/tests/level_differences.txt
+++ b/tests/level_differences.txt
@@ -3,5 +3,5 @@
 underflow_lanes | axi_read | reads 972/970: 008=00000105 / none | BUSY read high once more in frame_builder, as the polls of the two levels fall on other cycles near the fall of BUSY
 underflow_lanes | axi_read | reads 1659/1656: 008=00000105 / none | BUSY read high once more in frame_builder, as the polls of the two levels fall on other cycles near the fall of BUSY
 underflow_lanes | axi_read | reads 2080/2076: 008=00000105 / none | BUSY read high once more in frame_builder, as the polls of the two levels fall on other cycles near the fall of BUSY
-underflow_lanes | axi_read | reads 8651/8646: 014=00000000 / 014=00001001 | UNDERFLOW set in frame_builder_bw10 alone with the output stopped 6 cells ahead of empty lane 4, because it holds one more cell after the mapper decides
-underflow_lanes | axi_read | reads 8788/8783: 014=00001001 / 014=00000000 | the room search then stops the output 5 cells ahead in frame_builder (UNDERFLOW set) and 7 in frame_builder_bw10 (not set), as each level must
+underflow_lanes | axi_read | reads 8651/8646: 014=00000004 / 014=00001005 | UNDERFLOW set in frame_builder_bw10 alone with the output stopped 6 cells ahead of empty lane 4, because it holds one more cell after the mapper decides (STALL set in both)
+underflow_lanes | axi_read | reads 8788/8783: 014=00001005 / 014=00000004 | the room search then stops the output 5 cells ahead in frame_builder (UNDERFLOW set) and 7 in frame_builder_bw10 (not set), as each level must (STALL set in both)
