Lane: first synthesis and the timestamp fraction
=================================================

The lane was synthesized at full size with each value of ``tie_pkg::FRAC_BITS`` that the
specification accepts, at the slow corner and 1.111 ns, with registers kept under their
source names. The fraction moves the cell count by little: the dividers and the
timestamp, error and mark fields that it widens are a small part of the lane, which is
dominated by the tracking loop's 31 precomputed multiples, the pattern statistics and the
registers and counters of the configuration bus.

The sweep was made twice, on the RTL as first complete and again after the capture, front
and mark queue modules changed.

========== =================== =================== ============= =========================
FRAC_BITS  cells, first RTL    cells, changed RTL  area (um2)    estimated setup at 1.111 ns
========== =================== =================== ============= =========================
8          33,412              32,567              4,602         missed by 56 ps
9          33,331              33,324              4,696         missed by 65 ps
10         33,848              33,363              4,711         missed by 66 ps
11         34,115              34,034              4,785         missed by 59 ps
12         34,024              34,368              4,837         missed by 61 ps
========== =================== =================== ============= =========================

Area and the setup estimate are those of the changed RTL; the synthesis log's own line is kept
with the tool notes.

On the first RTL 8 and 9 bits lay within 81 cells of each other, within the scatter of
synthesis, and 9 bits was set. On the changed RTL 8 bits is nearest the planned 26,000
lane cells by 757 cells, so ``FRAC_BITS`` is 8. No value reaches the plan: the lane stays
about 25% over it, so the lane outline and the top die are larger than planned.

The top, synthesized with the lane as a black box and the memories as cells, has 3,471
cells (769 flip-flops) against the planned 16,000 top cells.

Unchecked: both sweeps rest on RTL that was still being written; the counts are to be
taken again once it is frozen.
