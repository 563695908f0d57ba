Bank sizing: MISS_ENTRIES
=========================

The partition's cell count was taken from synthesis of the bank RTL at commit
d9c7fd0 with MISS_ENTRIES set to 12, 14 and 16 in a copy of the package. Every
run used the flow's synthesis settings (slow corner, LVT, RVT and SLVT, registers
kept, same polarity, the flow's SDC at 1000 ps) on four threads.

============  ======  =========  ==========  ============================
MISS_ENTRIES  cells   registers  area (um2)  worst slack, ideal (ps)
============  ======  =========  ==========  ============================
12            26,176  8,114      8,772       -85.5
14            27,612  8,419      8,984       -27.5
16            29,154  8,777      9,201       -21.5
============  ======  =========  ==========  ============================

Area includes the eight macros (4,657 um2). Each entry costs about 745 cells
and 107 um2. The planned partition is 22,000 cells, so 12 entries, the lower
bound of the accepted range, come nearest, and MISS_ENTRIES is set to 12.

The count is still about 19% above the estimate with the parameter at its
bound. The excess is in registers: the input queue and the wait buffer each
hold eight whole groups (234 bits), and every register keeps its polarity,
which adds an inverter to most of the kit's QN-only flip-flops. The design is
neither padded nor cut to meet the estimate. The locked limit of 44,000 cells
for the partition is met by all three values.

The worst slack above is the synthesis estimate with ideal clocks, before any
repair, and is not a placement figure.
