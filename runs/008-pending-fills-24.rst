Pending fills set to 24
=======================

Run 001 chose 28 pending fills from a synthesis with two Vt flavours and no
register policy. The flow's own synthesis (run 002) counts more cells at every
value, and with its settings 24 entries lie nearest the planned 26,000 cells:

=================  ======  ===================
``PENDING_FILLS``  Cells   Distance to 26,000
=================  ======  ===================
32                 28,002  2,002
28                 27,564  1,564
24                 25,076  924
=================  ======  ===================

``PENDING_FILLS`` is therefore 24 in the RTL of both levels and in the
testbench's reference model. The fill id keeps 7 bits, and the landing buffer
uses 96 of its 128 rows.

The testbench passed every run at 24 (``make bench``), with the same figures
as at 28:

====================================  =====  =====
Figure                                28     24
====================================  =====  =====
``hit_latency_cycles``                9      9
``hit_lines_per_kcycle``              1964   1964
``fill_installs_per_kcycle``          1000   1000
``mixed_hit_lines_per_kcycle``        857    866
``mixed_fill_installs_per_kcycle``    874    843
====================================  =====  =====

The workload returns each fill 64 cycles after its miss request, so about
20 entries a bank are pending at 950 installs per 1,000 cycles, within 24.

The bank was placed again at 24 on the outline derived at 28 (doc/plan.rst,
"Bank floorplan"):

======================  ==========  ==========
Figure                  28 (run 4)  24
======================  ==========  ==========
Cells (synthesis)       27,564      25,076
Flip-flops              8,325       7,901
Setup at SS, placed     +20.4 ps    +38.5 ps
Hold at FF, ideal       -10.5 ps    -10.8 ps
Utilization, placed     52.8%       51.8%
Scan chains             520 to 521  493 to 494
SLVT share              5.1%        6.4%
Static drop estimate    0.66% VDD   0.82% VDD
======================  ==========  ==========

The drop estimate rose against the bank's 0.5% share. It is read before the
clock tree, with the layout tool's default activity, and the pins over the
limit are the clock gates that drive their flops directly until the tree is
built. It stays open in signoff/pending.
