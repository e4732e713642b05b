Bank clock tree
===============

This run added the clock tree stage (``make bank-cts``) to the bank's flow,
on the placement of the same commit. The SRAM clock pins are taken off the
clock net before the tree is built, the tree is bounded to 25 ps of skew,
and the SRAMs are then hung on the register tree. The constraints are read
again with ``set ::clock_tree_built 1``, so that the port budgets count from
the mean arrival of the built tree, and setup and hold are repaired at SS
and FF with a hold margin of 5 ps. ``scan_en`` is freed for this repair, so
that the shift paths get hold repair too. The stage takes about 40 s on
8 threads.

Cause
-----

The first way of hanging the SRAMs joined each clock pin to the nearest leaf
net of the register tree that no clock gate drives. Near the data SRAMs of
slices 0 and 1 every register is behind a clock gate, so five SRAMs went onto
one leaf net in the tag channel, up to 118 um from its buffer. Their clock
arrived 618 ps after the edge at SS, against 250 to 300 ps at the registers.
Hold before repair read -245 ps, and repair stopped at its buffer limit
(6,663 buffers) with -195 ps left on the data SRAMs' write inputs.

Fix
---

Each SRAM now gets a leaf buffer of its own, placed 3 um from its clock pin
and fed from the nearest ungated net one level above the leaves, as a
register cluster would be. The same cell as that level's leaf buffers is
used.

==============================================  ===================  ====================
Item (SS unless noted)                          SRAMs on a leaf net  SRAMs on own buffers
==============================================  ===================  ====================
SRAM clock arrival, early to late               up to 618 ps         270 to 373 ps
Earliest register clock arrival                 250 ps               250 ps
Worst hold at SS or FF before repair            -245.3 ps            -63.0 ps
Hold buffers added by the tree stage            6,663 (limit)        4,655
Worst hold after repair                         -195.5 ps            -5.0 ps (TNS -42 ps)
Worst setup after repair                        -10.5 ps             0.0 ps
==============================================  ===================  ====================

The right column is the final flow, with the tag column gap and the scan
input buffers of run 011.

For comparison, a tree built with the SRAM pins left on the clock net clocked
the SRAMs at 309 to 365 ps, about 50 ps after the registers, as the far
SRAMs of slices 0 and 1 are with their own buffers now. The SRAMs that stand
next to ungated logic (slices 2 and 3, the tag column) now arrive within the
registers' spread.

Insertion at the port registers
-------------------------------

The top needs the bank's insertion delay at each corner. The flow reports it
at the 1,219 registers that take an input port or drive an output port
(``reports/.../4_cts_clock_CORNER.rpt``), each corner in a session of its
own, with estimated wires (M5 values for the clock). These figures are for
the tree of this run, whose buffers the tree builder chose (RVT). Run 012
builds it of SLVT buffers and gives the final figures on extracted wires.

=======  ===================  ========  =================  ====================
Corner   Insertion            Mean      Skew among them    Most off the mean
=======  ===================  ========  =================  ====================
SS       278.8 to 302.3 ps    284.7 ps  23.5 ps            17.6 ps
TT       194.8 to 212.6 ps    203.2 ps  17.8 ps            9.4 ps
FF       148.3 to 163.3 ps    157.3 ps  14.9 ps            9.0 ps
=======  ===================  ========  =================  ====================

Before the gap and the scan input buffers of run 011, the same stage read
6.7 ps of skew at SS (280.5 ps mean).

Not done or not checked
-----------------------

* The far data SRAMs of slices 0 and 1 are still clocked about 50 ps after
  the registers at SS. Feeding them from one level higher up was not tried.
* The input port registers cannot meet hold at FF in the tree stage. The
  cause is in run 012.
* ``scan_en`` is freed only in the flow, and its setup at the functional
  clock is not asked for there (its maximum input delay is set to 0), since
  shift runs at 10 ns. Sign-off times both modes as the SDC files give them.
