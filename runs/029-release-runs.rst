Make signoff with the release bars, and the top ECO's whole run
================================================================

This run is the third ``make signoff`` from an empty build folder, in a
clean clone with ``build/`` linked to an empty folder under ``/var/cache``::

    make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=7

It started at 21:09 at commit ``5344964``, which lets the two tops' runs go
side by side with every time-out tripled (``patience = 3`` in both top
configurations; the timing audit had run out of its hour beside a second top
in runs 026 and 028) and gives the post-ECO runs the release bars
(``--release``).

Both levels and both ECOs were built to GDS by 21:34 (25 minutes). Every
flow and ECO line of the log (views, port registers, ECO slack, cells
changed) equals run 028's, so the layouts are those that run 028 judged.

What make did not do
--------------------

Both post-ECO runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``signoff`` refuses ``--release`` beside ``--record``. Commit
``fd44ed8`` fixes ``flow/signoff.mk``: a run that records leaves the release
bars out. The two post-ECO runs were then run by hand in the same clone:

* ``signoff run signoff/rlc_bank_eco.toml -j 4 --release``, whose record
  check compared the bank ECO's 21 figures with run 028's rows;
* ``signoff run signoff/rlc_top_eco.toml -j 4 --record --only
  bench,size,placement,routing,slack,constrained,exceptions`` and, once the
  bank ECO's release run had passed, ``--only power,levels`` (each with an
  ``--out`` of its own), which wrote the top ECO's 20 figures to
  ``runs/signoff.csv`` (commit ``f5635d8``);
* ``signoff run signoff/rlc_top_eco.toml -j 8 --release`` at commit
  ``f5635d8``, which compares them.

So ``make signoff`` did not end in one go, and this is not the release.

=================================  ========  ========  ====================================================
Run                                Started   Ended     Verdict
=================================  ========  ========  ====================================================
``rlc_bank`` (make, ``--record``)  21:34     22:09     SIGNOFF PASS, 28 checks; its figures equal run 028's
``rlc_bank_eco --release``         21:47     22:49     SIGNOFF PASS, 30 checks, record 21 of 21
``rlc_top_eco``, figures           21:47     23:27     SIGNOFF PARTIAL (``--only``), 7 checks passed
``rlc_top_eco``, power and levels  22:50     23:10     SIGNOFF PARTIAL (``--only``), 2 checks passed
``rlc_top`` (make, ``--record``)   22:09     01:13     SIGNOFF PASS, 29 checks; its figures equal run 028's
``rlc_top_eco --release``          23:34     02:27     SIGNOFF FAIL, 30 checks passed; ``clocks`` fails
=================================  ========  ========  ====================================================

Lines of the reports::

    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks       14 of 16 items passed, 6557 s
            fail slew/func/TT: 64.608 ps (at most 60), u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK; 1 of 21145 pins over
            fail slew/shift/TT: 64.608 ps (at most 60), u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK; 1 of 21145 pins over
    PASS  drc          3 of 3 items passed, 10350 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL rlc_top_eco (not signed off): 30 passed; failed: clocks; not applicable: antenna, rebuilt, faults

The top ECO's release run passed everything else: ``frozen``, slack, drop
(1.86% VDD, 1.52% VSS), routing, LVS, DRC (382 of 1,908 windows, the first
DRC run of the top's ECO layout to end), mutants, gate-level runs, power,
the timing audit, ``levels`` on the bank ECO's release PASS, goals, and the
record (22 of 22 figures). Its one failure, a register's clock slew at TT,
comes from the kit update's wire capacitance (58.42 ps on the frozen top,
64.6 ps after the ECO); runs/030 has its cause and fix.

The project's own checks ran in ``make signoff`` once the top's run had
ended (01:13 to 01:18), all 29 passing, the four ECO flat-timing checks on
the parasitics of the top ECO's release run, which had written them by
then. The summary step then failed on the one report that was not yet
written (``signoff rlc_top_eco FAIL (missing ...)``), and ``make signoff``
ended with ``make signoff: FAIL (1 failed)``.

``make handoff`` then wrote all 30 views from this build at the clean
commit ``f5635d8`` (8 s).

Figures
-------

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.1, +5.5 ps        +4.4, +5.7 ps        0 ps
Top setup at SS, hold at FF            +52.2, +6.4 ps       +18.6, +5.6 ps       0 ps
Flat setup at SS, hold at FF           +34.6, +6.4 ps       +12.5, +5.5 ps       0 ps (own check)
Bank static drop, VDD and VSS          0.33%, 0.33%         0.33%, 0.33%         0.5%
Top static drop, VDD and VSS           1.85%, 1.52%         1.86%, 1.52%         2.0%
Bank power (TT, workload)              75.0 mW              75.2 mW              none
Top power with the banks               383.8 mW             385.6 mW             none
Top wire length                        1,573,370 um         1,574,880 um         none
Top clock slew at TT                   58.4 ps              64.6 ps              60 ps
=====================================  ===================  ===================  ===============

The ECO figures (banned instances 0 at both levels, 1.12% and 0.01% changed
besides the swaps) are the own checks' of this build, as in run 028.

The top's audit (clocks, sdc, constrained, exceptions) took about an hour
in each top run beside the other; with the tripled time-out neither ran out
of time. The DRC deck was the longest step of both top runs, on 382 of the
die's 1,908 windows each.

Not checked
-----------

* ``make signoff`` did not run in one go: its post-ECO runs were refused
  (above) and run by hand.
* The top after the ECO is not signed off: ``clocks`` fails (above).
* The summary step of ``make signoff`` did not pass, since it ran before
  the top ECO's report was written.
* The bank's own ECO figures and the flat timing were not repeated after
  the top ECO's release run.
