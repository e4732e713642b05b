Bank synthesis of the flow
==========================

This run synthesized the bank with the flow's own settings (``make
bank-synth``), which differ from those of run 001: the SS Liberty of all
three Vt flavours (LVT, RVT and SLVT), the SRAM views last, the register
policy that keeps every RTL register under its own name, and no flip-flop
without a scan twin (DFFHQx4, DFFLQx4 and DFFASRHQNx1 barred). It used the
RTL of commit 5d1126f and ``constraints/rlc_bank_func.sdc``. Each count
includes the 11 SRAMs and the clock gates.

=================  ======  ===========  ===========  ============  ==========  ==========
``PENDING_FILLS``  Cells   Flip-flops   Clock gates  Area (um2)    SLVT share  Setup
=================  ======  ===========  ===========  ============  ==========  ==========
32                 28,002  8,750        81           16,642.0      9.1%        met, +1 ps
28 (default)       27,564  8,325        73           16,448.2      11.3%       met, +2 ps
24                 25,076  7,901        65           16,147.5      3.9%        -33 ps
=================  ======  ===========  ===========  ============  ==========  ==========

The setup column is synthesis' own estimate of the layout at 1000 ps. The
same netlists timed with ideal clocks and wires by fanout alone read -162,
-182 and -199 ps, which no layout step has repaired yet.

Each entry costs about 366 cells here, against 437 in run 001. With these
settings 24 entries lie nearest 26,000 cells (924 below), and 28 entries lie
1,564 above, because these counts are higher than those of run 001 by about
1,200 cells at 28. This run did not separate the causes (the third Vt
flavour, the register policy, the barred flops and the RTL changes between
commits 5a2ff88 and 5d1126f). ``PENDING_FILLS`` stays at the RTL's default of
28, and the bank floorplan is derived from the area at 28 (doc/plan.rst,
"Bank floorplan").

The top, synthesized the same way with the bank as a black box (``make
top-synth``), counted 44,263 cells and 21,145 flip-flops.

Not checked in this run: equivalence of these netlists (run 003 proves the
placed netlist at 28 against the RTL), and any timing after layout.
