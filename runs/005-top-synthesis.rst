Top synthesis
=============

This run synthesized the top at full size with the four banks as macros, from
the bank's LEF abstract and SS timing view, both written from the placed bank
of run 004 by ``make top-views``. The RTL is that of commit 5d1126f
(``PENDING_FILLS`` at 28). Synthesis used the SS Liberty of the LVT, RVT and
SLVT cells, the register file's view and the bank's view last, the functional
constraints, and the dont-use list of the bank without the flop with an
asynchronous clear, which the reset synchronizers need. Every flop is one that
has a scan twin, and the 196 clock gates of the RTL are kept. You can repeat it
with ``make top-netlist``.

Cell count
----------

The count is of the top's own cells. The four banks and the eight register
files are left out.

=========================================  ==========  ==========================
Cells                                      Synthesis   Placed (run 007)
=========================================  ==========  ==========================
Own standard cells                         44,373      57,056
Flip-flops                                 21,145      21,145
Clock gates                                196         196
Buffers                                    50          12,195
Inverters                                  5,606       5,611
Tie cells                                  2           535
Own cells without buffers and ties         44,321      44,326
Of them not flip-flops                     23,176      23,181
=========================================  ==========  ==========================

The count without buffers and ties is 44,321, within the specification's bar
of 48,000 logic cells (1.5 x 32,000). Note that signoff/rlc_top.limits.toml
still holds ``cells = 32000``, which this count exceeds by 39%, and that run
001 put the top at about 47,000 cells. The size check of sign-off was not run.

Of the placed buffers, 1,024 are the fill bus taps, 872 make the scan enable
tree and 2,030 sit at the ports (run 007).

The largest contributors are the line pools. Gates are flattened by
synthesis, so only the flip-flops can be counted by instance:

============================  ===========
Instance                      Flip-flops
============================  ===========
``u_pool_0`` to ``3``         12,844
``u_queue_0`` to ``3``        2,080
``u_fill``                    1,380
``u_client_0``, ``1``         1,138
``u_response_0``, ``1``       1,072
``u_midway_2``, ``3``         1,060
``u_inv``                     605
``u_miss``                    438
============================  ===========

The crossbar slices' own fan-in logic (the line and client multiplexers) counts
9,217 gates, about 2,300 for each slice, as found by the region script of run
006.

Flip-flops and Vt
-----------------

Of the 21,145 flip-flops, 21,135 are swapped for scan flops after the
floorplan. The other ten are the synchronizer stages: six of the three reset
synchronizers, which keep their asynchronous clear, and four of the two
handshake synchronizers.

======  ===========  ===========
Vt      Synthesis    Placed
======  ===========  ===========
LVT     4.0%         7.6%
RVT     94.7%        89.6%
SLVT    1.2%         2.8%
======  ===========  ===========

The SLVT share is within 35% (``scripts/vt_share.py``).

The count script (``flow/rlc_top/cell_count.py``) was seen to fail on a bar
that the netlist exceeds: with ``--max-logic 20000`` it printed ``FAIL: 44315
own cells without buffers and ties, over 20000`` and exited 1, on the netlist
of an earlier trial, synthesized against an earlier view of the bank.

Timing estimate
---------------

Synthesis estimated the clock missed by 8 ps (0.8%) after the layout, on the
path from a bank's scan output to a scan port, and the line pools' read path
as the longest inside the top. The placed timing is in runs 006 and 007.
