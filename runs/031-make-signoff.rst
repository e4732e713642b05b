Make signoff at the third top-ECO round, and an out-of-memory kill
===================================================================

This run is the fourth ``make signoff`` from an empty build folder, in a
clean clone of commit ``3b66a16`` with ``build/`` linked to an empty folder
under ``/var/cache``::

    make signoff SIGNOFF_THREADS=7

It started at 03:13. With ``SIGNOFF_RECORD`` unset, the post-ECO runs carried
the release bars and every run compared its figures with
``runs/signoff.csv``.

Builds
------

Both levels, both ECOs and the top ECO's third round were built to GDS by
03:35 (22 minutes). Every flow and ECO line of the log equals run 029's
(views, port registers, ECO slack, cells changed), and the third round
moved the same one clock pin as in run 030::

    ECO clock sinks: u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK from clknet_leaf_8__024019_ (62.7 um) to clknet_leaf_7__024019_ (2.0 um)
    ECO clock sinks after: worst slew 55.2 ps at u_pool_1.u_slice_3.gen_line[2].u_line.data_out[52]$_DFF_P_/CLK, 0 over 57 ps; setup 162.9 ps, hold 13.8 ps at TT

What did not go as planned
--------------------------

* The two banks' runs ended together at 04:13, so make started both tops'
  runs at 04:13. At 04:29 the machine ran out of memory (47 GB): the kernel
  killed the sign-off command of ``rlc_top_eco`` (10.2 GB) beside the other
  top's (8.7 GB), twelve OpenROAD sessions of 0.9 to 2.9 GB and seven
  compiler processes. The run had passed ``frozen`` and seven other checks. make's recipe reported ``exit
  137`` and went on.
* At 04:58 the top ECO's run was started again as ``make
  signoff-run-rlc_top_eco``. That target lists the bank ECO's run as its
  prerequisite, so make began the bank ECO's run again, which emptied its
  folder and the report of make's own bank ECO run (SIGNOFF PASS, 30 checks,
  03:35 to 04:13, whose last line is in make's log). It was stopped within a
  minute.
* The bank ECO's release run was then run again with make's command line
  (``signoff run signoff/rlc_bank_eco.toml -j 7 --release``, 04:59 to
  05:40, SIGNOFF PASS, 30 checks), and the top ECO's release run with the
  same command line once ``rlc_top``'s two timing audits had ended and 30 GB
  were free (06:02 to 08:51).
* So ``make signoff`` did not end with SIGNOFF PASS in one go, and this run
  is not the release.

=================================  ========  ========  ====================================================
Run                                Started   Ended     Verdict
=================================  ========  ========  ====================================================
``rlc_bank`` (make)                03:35     04:13     SIGNOFF PASS, 29 checks, record 21 of 21
``rlc_bank_eco --release`` (make)  03:35     04:13     SIGNOFF PASS, 30 checks (report emptied at 04:58)
``rlc_top_eco --release`` (make)   04:13     04:29     killed out of memory after 8 checks had passed
``rlc_top`` (make)                 04:13     07:12     SIGNOFF PASS, 30 checks, record 22 of 22
``rlc_bank_eco --release``         04:59     05:40     SIGNOFF PASS, 30 checks, record 21 of 21
``rlc_top_eco --release``          06:02     08:51     SIGNOFF PASS, 31 checks, record 22 of 22
=================================  ========  ========  ====================================================

Lines of the reports::

    SIGNOFF PASS rlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  clocks       16 of 16 items passed, 6040 s
    PASS  drc          3 of 3 items passed, 10096 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks ran in make once ``rlc_top``'s run had ended (07:12 to
07:19), all 29 passing; the four ECO flat-timing checks read the parasitics
that the top ECO's second run had written by then, so they are the first
flat timing of the layout after the third round (+12.5 ps setup at SS, +5.5
ps hold at FF, as before the round). make's summary then failed only on the
top ECO's report, which was not yet written::

    signoff rlc_top_eco          FAIL (missing in build/signoff/rlc_top_eco/report.json)
    make signoff: FAIL (1 failed)

Once the top ECO's run had passed, make's summary command was run again by
hand in the same build, with the same 29 keys and four reports::

    signoff rlc_bank             PASS (PASS in build/signoff/rlc_bank/report.json)
    signoff rlc_top              PASS (PASS in build/signoff/rlc_top/report.json)
    signoff rlc_bank_eco         PASS (PASS in build/signoff/rlc_bank_eco/report.json)
    signoff rlc_top_eco          PASS (PASS in build/signoff/rlc_top_eco/report.json)
    make signoff: PASS (0 failed)

``make handoff`` then wrote all 31 files from this build at the clean commit
``3b66a16``, the top's parasitics from the top ECO's release run of this
build.

The top ECO's whole run is the first on the layout after the third round:
its ``clocks`` check, which failed in run 029 at 64.6 ps, passes with
54.411 ps worst at TT (16 of 16 items), and DRC is clean on the same 382
windows.

Memory
------

The available memory was logged every 20 s from 04:59. The top ECO's run,
started beside ``rlc_top``'s DRC windows (about 13 GB), took the available
memory from 34 GB down to 7 GB in its first 20 minutes, with up to seven
timing sessions of 2 to 3 GB, and to 6 GB at 42 and 49 minutes, when its
sign-off command had grown to 23 GB.
``rlc_top``'s run held about 17 GB while its two timing audits ran (30 GB
available) and about 13 GB in its DRC windows alone (32 to 34 GB available).
Two tops in their first half hour need more than the machine has.

Commit ``54b9fe0`` therefore adds a memory gate to ``flow/signoff.mk``
(``scripts/wait_memory.sh``): each top's run waits, one at a time, until 20
minutes have passed since the other top's run started and 33 GB have then
stayed available for 5 minutes. In this run's timeline that starts the
second top about 110 minutes after the first, so a whole ``make signoff``
takes about 5.8 hours (22 minutes of builds, 38 of bank runs, the first
top's 110 minutes and the second top's 175). Its seen-to-fail case,
``tests/cases/signoff_memory_gate.sh``, passes, and fails on a gate that
ignores the gap. The gate has not yet run inside ``make signoff``.

Figures
-------

Every figure of the three runs that ended by 07:12 equals run 029's: the
record check compared them (21, 21 and 22 figures). The top ECO's release
run compared its 22 figures with the record of run 029 and passed.

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.1, +5.5 ps        +4.4, +5.7 ps        0 ps
Top setup at SS, hold at FF            +52.2, +6.4 ps       +18.6, +5.6 ps       0 ps
Flat setup at SS, hold at FF           +34.6, +6.4 ps       +12.5, +5.5 ps       0 ps (own check)
Top clock slew at TT                   58.4 ps              54.4 ps              60 ps
Bank static drop                       0.33%                0.33%                0.5%
Top static drop, VDD                   1.85%                1.86%                2.0%
Bank power (TT, workload)              75.0 mW              75.2 mW              none
Top power with the banks               383.8 mW             385.6 mW             none
Top wire length                        1,573,370 um         1,574,799 um         none
Banned instances, bank / top           4,251 / 4,930        0 / 0                0 (own check)
Changed besides swaps, bank / top      --                   1.12% / 0.01%        5% (own check)
=====================================  ===================  ===================  ===============

Not checked
-----------

* ``make signoff`` did not run in one go (above): the post-ECO runs of
  this build were repeated by hand, and its summary was run by hand after
  them. This run is therefore not the release.
* The memory gate of commit ``54b9fe0`` has not run inside ``make
  signoff``; its threshold rests on this run's one log of memory.
* ``make signoff-check-tests`` was not run after the gate's case joined it;
  the case itself passes when run alone.
