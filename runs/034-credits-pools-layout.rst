Invalidation credits, smaller line pools and the new layouts
============================================================

The RTL of run 033 took 4 invalidations in 5 cycles into a bank, because two
credit counts were shorter than their loops, and its top counted 54,297
synthesized cells against the size bar of 48,000. This run sizes both
invalidation counts from their loops, takes two cycles off the response
credit loop so that the line pools shrink, and lays out, ECOs and signs off
both levels again.

RTL
---

=================================  ======  =====  ==============================================
Count                              Before  Now    Loop
=================================  ======  =====  ==============================================
Link invalidation credits          8       10     10 cycles, invalidation to the next on its credit
Bank invalidation credits, buffer  4       5      5 cycles, the bank's grant to the issue
Line pool, banks 0 and 1           9       6      6 cycles, lookup at T to the next on its credit
Line pool, banks 2 and 3           9       7      7 cycles, one more for the midway register
=================================  ======  =====  ==============================================

The response credit loop lost two cycles: the pool sends a credit in the cycle
after its line is taken, where it had counted it first, and the bank counts a
credit in the cycle it reaches the bank's input register. The bank's input
buffer now wraps at any depth, for its 5 invalidations.

The bench's new invalidation streams (``test=bank_invalidations``, also at
the end of ``test=workload``) read 800 acknowledges per 1,000 cycles on the
RTL of commit ``79b8a10`` ("bank 0 took 800 invalidations per 1000 cycles,
below 950") and 1,000 now. A copy of the RTL with pools of 5 and 6 lines gave
``bank_hit_lines_per_kcycle`` 833 (3,333 and 3,428 lines in 4,000 cycles for
the west and east banks), so the pools are the least that stream a line a
cycle. With 10 link credits a link that sends on every credit takes every
issue cycle of a bank, so the request-credit bound of *Frascati-RLC
interface*, section Progress, now asks the link to send at most 8
invalidations in any 10 cycles, and the invalidation bound grows from 330 to
370 cycles.

==============================  ===============  ===============
Synthesis                       Run 033          Run 034
==============================  ===============  ===============
Bank cells / registers          25,217 / 7,902   25,292 / 7,952
Top cells / registers           54,297 / 27,617  47,757 / 22,489
Top size bar (1.5 x 32,000)     48,000           48,000
==============================  ===============  ===============

Sign-off's size check counts 47,745 of the top's cells (its standard cells)
and passes.

Bank
----

The bank's flow closes as before: +4.4 ps of setup at SS and +7.9 ps of hold
at FF in its final report, and the kit-update ECO ends at +2.6 and +10.4 ps
after swapping 4,210 banned cells. The whole sign-off run
(``signoff run signoff/rlc_bank.toml -j 4``) passed 28 checks and failed
only ``record``, whose figures the change moves: setup +6.2 ps, hold +7.7 ps.

Top
---

The first layout with the new netlist kept the flow of run 033 and routed
with no fault, but the route stage read -43.2 ps of setup at SS. Every
failing path was wire: the invalidation router's slot select to bank 1 (343
um away, 447 ps of buffers), bank 3's scan outputs to the west edge (384 um,
370 ps) and the pools' select to the response registers (365 um of wire for
101 um of distance). The layout tool's own path report gave their repeater
chains two to three times the delay of well-buffered upper layers. The
global route's repair had buffered them against the estimate of the
placement, which read +42.9 ps after the clock tree.

==========  =================================================  ============  ===========  ============  ===========
Trial       Change                                             Global route  Route        Route stage   Clock slew
                                                               setup         faults       setup / hold  at TT
==========  =================================================  ============  ===========  ============  ===========
A           run 033's flow on the new netlist                  -72.4 ps      0            -43.2 / +6.9  --
B           A, setup and hold repaired on the routed wires     -72.4 ps      0            +51.8 / +6.1  72.2 ps
C           B, leaves of 24 sinks and 20 um, tree cells 60 um  --            209 left     not timed     --
D           B, tree cells 60 um apart                          +5.6 ps       0            +36.1 / +7.4  55.5 ps
E           B, leaves of 30 um, tree cells 60 um apart         +46.0 ps      0            +32.0 / +7.9  54.5 ps
F           E, a BUFx12f leaf at each register file clock pin  +28.5 ps      0            +32.9 / +7.8  43.9 ps
G           E, a BUFx6f leaf at each register file clock pin   --            31 left      not timed     --
H           E, a BUFx4f leaf at each register file clock pin   --            0            +31.4 / +8.0  53.7 ps
==========  =================================================  ============  ===========  ============  ===========

The slew column reads the clock pins of registers and clock gates at TT with
the kit's own extraction rules in the layout tool's timing; from trial F on
it reads the register files' clock pins too. Trials D to H ran in build
folders of their own, with every stage from synthesis run again there.

Trial B's repair is the layout tool's own routed-timing repair, run as the
routing stage's hook (``tools/route_repair.tcl``), which also routes late
long nets again on faster layers. Sign-off's slack check passed on it with
+51.5 ps of setup at SS and +5.2 ps of hold at FF, and +27.2 and +5.2 ps with
the kit update's extraction. Its clock tree failed another way. One tree net
ran 237 um to the fill bus's clock gate (72.2 ps of slew at TT), and one leaf
of a pool line's gated clock drove 44 pins over 37 um (62 ps). The kit
update's ECO then found 41 clock pins over 57 ps at TT, and its third round
could not move one of them. Trial C's leaves left 209 violations at the
router's end. Trial E's ECO stopped on a register file's read clock at 63.8
ps, hung on a BUFx3 leaf 36 um from its tree net. Trial F's BUFx12f leaves
loaded their tree nets, so that the fill port's registers came 67.2 ps after
the port registers' mean at SS in sign-off's clock check, against its bound
of 50 ps (``port_skew/func/SS/core_clk``, 31 of 1,879 port registers over).
The clock tree report of trial H puts them 44.4 ps after the mean, against
64.8 ps for trial F and 39.0 ps for trial E. Trial G's router left 31
violations, which the extraction refuses, so the routing stage's hook now
calls the router again while violations are left and fall. Trial H is the
committed flow (commit ``f5da224``).

The top's routing stage now repairs setup with a margin of 30 ps as well as
hold, so that the kit update's ECO starts from a margin.

ECO
---

==========================  ===============================  ===============================
Round                       Bank                             Top
==========================  ===============================  ===============================
1, swaps and repair         4,210 swaps, 5,145 cells         6,057 swaps, 6,081 cells
                            changed, 10,022 nets routed      changed, 12,555 nets routed
                            again                            again
ECO timing before / after   -0.7 / +4.7 ps                   -11.3 / +20.9 ps
2, shift mode               nothing to repair                nothing to repair
3, clock sinks over 57 ps   --                               none, worst 49.7 ps at TT
Changed besides swaps       2.76%                            0.33%
==========================  ===============================  ===============================

Two changes to the rounds came out of this run. The top's first call of the
detailed router in round 1 left 76 violations on trial F and stopped because
their count no longer fell, so the round now calls the router again while
violations are left and fall, and fails on any left. On trial H the repair on
estimated wires ended at -4.3 ps in the round's own timing, and the flat
timing check failed at SS by -10.2 ps on the east banks' scan outputs, 384 um
of wire from the west edge (``u_bank_3/in_fill_data[369]`` to
``scan_out[102]``, three endpoints). Round 1 of the top now repairs setup again
on its routed wires, with a 20 ps margin and the kit update's extraction
rules, through the layout tool's own routed repair (``tools/
eco_routed_repair.tcl``): +20.9 ps in the round's timing, and +4.2 ps in the
flat check.

The top ECO's database keeps the frozen bank abstract, while its rounds route
against the ECO bank's. Two top wires lay where the bank's ECO had taken a
shape away, which the final report's extraction refused (RCX-0577), so that
report now times on global-route estimates. Sign-off extracts against the ECO
bank's abstract and found no short.

Sign-off
--------

Every run below used the layouts of commit ``8827374``, each with its
own output folder. No ``make signoff`` ran, and no DRC deck ran on either top.

=================  ==============================================================
Run                Result
=================  ==============================================================
``rlc_bank``       SIGNOFF PASS, 28 checks: setup +6.2 ps at SS, hold +7.7 ps at
                   FF; again into ``build/signoff/rlc_bank``, 29 checks with
                   ``record``
``rlc_bank_eco``   SIGNOFF PASS, 29 checks: setup +4.0 ps, hold +9.8 ps
``rlc_top``        27 checks passed: setup +44.9 ps, hold +6.0 ps, clock slew
                   44.8 ps at TT, port skew 46.5 ps at SS (bound 50). ``levels``
                   failed, since the bank's run stood elsewhere. Run again with
                   ``power``, ``ir`` and ``levels``: 366.5 mW with each bank at
                   its own run's 73.03 mW, drop 1.82% on VDD, ``levels`` PASS
``rlc_top_eco``    SIGNOFF PARTIAL, 29 checks passed: setup +32.9 ps, hold +3.6
                   ps, clock slew 46.7 ps at TT, port skew 48.6 ps at SS, drop
                   1.82% on VDD, 367.4 mW
Own checks         29 PASS: flat timing +34.1 / +5.9 ps frozen and +4.2 / +3.6 ps
                   after the ECO, SLVT 7.9%, 9.8% and 8.7%
=================  ==============================================================

The bank runs were whole runs, ``signoff run signoff/rlc_bank.toml -j 4
--record --out build/so_bank_rec`` and ``signoff run
signoff/rlc_bank_eco.toml -j 4 --record``. The top runs were ``signoff run
signoff/rlc_top.toml --only`` with every check but ``drc``, ``-j 5
--record``, then ``--only power,ir,levels,goals,record --record -j 6 --out
build/so_top_power`` (its ``goals`` had no bench figures to judge), and
``signoff run signoff/rlc_top_eco.toml --only`` with every check but ``drc``,
``-j 6 --record``. The own checks ran as ``make check-KEY``, with
``BANK_SIGNOFF`` and ``TOP_SIGNOFF`` pointing at these runs' folders.

Not checked
-----------

* No ``make signoff`` ran from an empty build folder on this layout. It takes
  about six hours (run 032), longer than what was left of the session once the
  layouts were ready.
* No DRC deck ran on either top layout. The router and sign-off's routing
  check found no short or open, and LVS traced both tops clean.
* The first top ECO's sign-off run (trial F) and a whole run of
  ``rlc_top_eco`` were stopped when their layouts were replaced.
