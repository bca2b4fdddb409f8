Run 1: first synthesis and the profile count
============================================

The first synthesis of each level, with registers kept, the macros and the
partitions as black boxes, gave the counts below. The bank was then
synthesized again with 4, 5, 6 and 8 threshold profiles from the same RTL
(commit a28420f) to choose ``PROFILES``.

=========== ========== ========= ======================================
Level       Cells      Planned   Note
=========== ========== ========= ======================================
csb_bank    23,599     21,000    first synthesis, 8 profiles
csb_bcast   9,298      19,000    first synthesis
mallet_csb  21,254     11,000    first synthesis, partitions as black boxes
=========== ========== ========= ======================================

=========== ========== =========== ================
PROFILES    Cells      Area (um2)  From 21,000
=========== ========== =========== ================
4           21,759     4,167       +3.6%
5           21,884     4,245       +4.2%
6           22,982     4,387       +9.4%
8           24,219     4,611       +15.3%
=========== ========== =========== ================

The bank now uses 4 profiles. The broadcaster stays at about half of its
estimate, because its level mirror and flags are in the macros and its packer
is a four-stage shift network of 48 bits. The top is about twice its
estimate. Most of it is the link buffers: each of the 20 channels holds 8
entries of 22 bits, because all 8 credits of an enqueue link may go to one
bank, and the flit fan-out registers 129 bits seven times. Neither level was
padded or cut. The estimates were planning figures, and the size check holds
each level to 1.5 times its locked cell count.
