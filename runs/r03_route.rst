Run 3: clock tree, routing and GDS at every level
=================================================

Every level was taken from placement through clock tree, global and detailed
routing, filler cells, extraction and the GDS merge (commit 40460e2, the
broadcaster and top RTL of commit 79f066d). Setup is timed at the slow corner
and hold at the fast corner, both in mode func, by the flow's own reports.

Top congestion
--------------

The first global route of the top overflowed by 23,500 tracks. The repair step
had added 8,791 buffers against crosstalk (RSZ-9972 in the log), which no limit
asks for. With that repair turned off, overflow fell to 126 tracks and setup was
met. A wider spine between the bank columns (37.8 um) cut overflow further, to
418 tracks on the derated capacity, but broke the 12 um limit on plain channels,
so the spine stayed at 10.8 um. Global route still counts 3,394 tracks over the
derated capacity (75% of each edge), and none over the real capacity, and the
detailed router finished with no violation.

Bank macro pins
---------------

The first detailed route of the bank left 272 violations between the lane-0
macro pins and the macro's own M4 supply rails. Each macro is now placed so
that no M3 or M5 track runs just inside its pin edge, which left none.

Top power grid
--------------

Via stacks from M9 down to the partitions' M6 pins use cut pitches of 0.078 um
(M5 to M8), 0.114 um (M8 to M9) and 0.34 by 0.114 um onto M6. Fourteen stacks
next to a reserved M7 stripe broke spacing to it (17 markers) and were removed.
The grid stays connected without them.

Results
-------

=========== ======= ========= ======= ========= =============== ======== ============ ======
Level       Stage   Setup WNS TNS     Hold WNS  Overflow        Router   Area (um2)   Util
=========== ======= ========= ======= ========= =============== ======== ============ ======
csb_bank    place   +40.4     0       n/a                                4,747        54%
csb_bank    cts     +8.2      0       +6.0                               4,835        55%
csb_bank    grt     +11.6     0       +6.4      18 (derated)             4,870        55%
csb_bank    final   +16.4     0       +3.9                      0        4,870        55%
csb_bcast   place   +41.0     0       n/a                                2,538        56%
csb_bcast   cts     +11.2     0       +6.1                               2,608        57%
csb_bcast   final   +22.4     0       +4.9      8 (derated)     0        2,626        58%
mallet_csb  place   +68.9     0       n/a                                45,283       57%
mallet_csb  cts     +28.7     0       +3.5                               45,394       57%
mallet_csb  final   +50.8     0       +6.0      3,394 (derated) 0        45,459       57%
=========== ======= ========= ======= ========= =============== ======== ============ ======

Slack is in ps. The top's area includes the partitions and macros. About
1,035 hold buffers went into the bank, 719 into the broadcaster and 1,207 into
the top, mostly for the 50 ps hold of the macro inputs.

Not run at this point: metal fill (filler cells only), and DRC and LVS of the
GDS, which the sign-off runs do.
