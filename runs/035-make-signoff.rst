Make signoff on the layouts of run 034
======================================

This run is the sixth ``make signoff`` from an empty build folder, and the
first on the RTL and flow of run 034. It ran in a clean clone of commit
``ec0321f`` with ``build/`` linked to an empty folder under ``/var/cache``::

    make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=

It started at 21:35 with seven cores a sign-off run. With ``SIGNOFF_RECORD``
set, every run wrote its figures to ``runs/signoff.csv`` and none carried the
release bars. Nothing was run by hand inside its build until make had ended,
except ``make handoff`` once the top ECO's run had passed (below). The flow
files of ``ec0321f`` are those of commit ``8827374``, whose layouts run 034
signed off check by check; only the hand-off's list of ECO scripts differs.

Timeline
--------

=================================  ========  ========  ====================================================
Step                               Started   Ended     Verdict
=================================  ========  ========  ====================================================
Builds: both levels, both ECOs     21:35     21:47     every flow and ECO stage passed its own checks
``rlc_bank``                       21:47     22:06     SIGNOFF PASS, 28 checks
``rlc_bank_eco``                   21:47     22:06     SIGNOFF PASS, 29 checks
``rlc_top_eco``                    22:11     23:21     SIGNOFF PASS, 30 checks
``rlc_top``                        23:08     00:18     SIGNOFF PASS, 29 checks
Own checks and summary             00:18     00:19     29 of 29 PASS, ``make signoff: PASS (0 failed)``
=================================  ========  ========  ====================================================

The memory gate passed the top ECO's run at 22:11, five minutes after the
banks' runs had ended, and ``rlc_top``'s at 23:08, after 57 minutes::

    wait_memory: 46 GB available for 5 min, passed after 5 min
    wait_memory: 32 GB available for 5 min, passed after 57 min

Lines of the reports and of make's summary::

    SIGNOFF PASS rlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff rlc_bank             PASS (PASS in build/signoff/rlc_bank/report.json)
    signoff rlc_top              PASS (PASS in build/signoff/rlc_top/report.json)
    signoff rlc_bank_eco         PASS (PASS in build/signoff/rlc_bank_eco/report.json)
    signoff rlc_top_eco          PASS (PASS in build/signoff/rlc_top_eco/report.json)
    make signoff: PASS (0 failed)

``record`` is not applicable in a run that writes its figures. After the
run, ``git status`` in the clone showed ``runs/signoff.csv`` unchanged: every
figure that the four runs wrote equals run 034's.

DRC deck
--------

The DRC deck ran on both tops for the first time since run 032:

=================  ==========  ===========================  ==========================================
Configuration      Seconds     Windows                      Verdict
=================  ==========  ===========================  ==========================================
``rlc_top``        4,220       382 of 1,908                 PASS, 3 of 3 items; 721,945 markers in 16
                                                            rules that stock blocks break too, not judged
``rlc_top_eco``    4,205       382 of 1,908                 PASS, 3 of 3 items; 726,726 markers so
``rlc_bank``       1,030       68 of 338                    PASS, 3 of 3 items
``rlc_bank_eco``   1,026       68 of 338                    PASS, 3 of 3 items
=================  ==========  ===========================  ==========================================

Each run's ``gds/wires`` and ``gds/cells`` items found no wire, via, pin or
cell of the database missing from the GDS. The top's deck took 70 minutes
here; the top ECO's took 183 minutes (10,969 s) in run 032.

Figures
-------

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.2, +7.7 ps        +4.0, +9.8 ps        0 ps
Top setup at SS, hold at FF            +44.9, +6.0 ps       +32.9, +3.6 ps       0 ps
Flat setup at SS, hold at FF           +34.1, +5.9 ps       +4.2, +3.6 ps        0 ps (own check)
Top clock slew at TT                   44.8 ps              46.7 ps              60 ps
Top port skew at SS (core_clk)         46.5 ps              48.6 ps              50 ps
Bank static drop, VDD / VSS            0.33% / 0.33%        0.33% / 0.33%        0.5%
Top static drop, VDD / VSS             1.82% / 1.47%        1.82% / 1.47%        2.0%
Bank power (TT, workload)              73.03 mW             73.12 mW             none
Top power with the banks               366.5 mW             367.4 mW             none
Top synthesized cells                  47,745               47,745               48,000
SLVT share, bank / top / design        7.9% / 9.8% / 8.7%   --                   35% (own check)
Banned instances, bank / top           --                   0 / 0                0 (own check)
Changed besides swaps, bank / top      --                   2.76% / 0.33%        5% (own check)
=====================================  ===================  ===================  ===============

``scripts/design_cells.py`` on this build's final DEFs counted the same
placed cells as run 034: 234,305 standard cells before the ECO, 152,169 of
them logic, and 236,727 after it.

The own checks' lines, as make's summary printed them (excerpt)::

    flat_timing_ss_func      PASS setup +34.1 ps (TNS 0.0 ps, 0 failing), hold +11.7 ps
    flat_timing_ff_func      PASS setup +237.7 ps (TNS 0.0 ps, 0 failing), hold +5.9 ps
    gate_scan_shift          PASS scan shift rlc_bank, 16 of 16 chains, 497 to 497 flops a chain, ...;
                             scan shift rlc_top, 105 of 105 chains, 175 to 558 flops a chain, ...
    eco_changed_bank         PASS changed: 2.76% of 33862 instances changed (604 added, 0 removed, ...)
    eco_changed_top          PASS changed: 0.33% of 98913 instances changed (6 added, 0 removed, ...)
    eco_flat_timing_ss_func  PASS setup +4.2 ps (TNS 0.0 ps, 0 failing), hold +9.3 ps
    eco_flat_timing_ff_func  PASS setup +224.5 ps (TNS 0.0 ps, 0 failing), hold +3.6 ps

Hand-off
--------

``make handoff`` ran at 23:21 in this build, once the top ECO's run had
written its parasitics; it reads no file that ``rlc_top``'s run writes::

    PASS: handoff: 32 files in build/handoff, commit ec0321f674f34fbdb6e6ac672fa4e6b886e1a6f9

The hand-off now holds 32 files, one more than release 1.0's: the ECO's
routed repair script (``tools/eco_routed_repair.tcl``).

Memory
------

The available memory was logged every 20 s (``MemAvailable`` in GB, rounded down):

=====================================================  ==========  ==========
Phase                                                  Least free  Most free
=====================================================  ==========  ==========
Builds (21:35 to 21:47)                                42 GB       46 GB
Bank runs side by side (21:47 to 22:06)                19 GB       46 GB
Top ECO alone (22:11 to 23:08)                         19 GB       46 GB
Both tops (23:08 to 23:21)                             8 GB        32 GB
``rlc_top`` alone (23:21 to 00:18)                     21 GB       43 GB
=====================================================  ==========  ==========

The least, 8 GB at 23:15, came seven minutes after ``rlc_top``'s run started
beside the top ECO's DRC windows; run 032 read 6 GB at the same point.

Release bars
------------

Once make had ended, the two post-ECO configurations ran again in the same
build with the release bars, one after the other, each into a folder of its
own::

    signoff run signoff/rlc_bank_eco.toml -j 7 --release --out build/release/rlc_bank_eco   (00:19 to 00:36)
    signoff run signoff/rlc_top_eco.toml -j 7 --release --out build/release/rlc_top_eco     (00:36 to 01:51)

    SIGNOFF PASS rlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their reports carry ``"release": true``. ``record`` compared 23 and 24
items with ``runs/signoff.csv`` and passed, and with ``signoff/pending``
empty nothing was open. The top ECO's levels check read the bank ECO's
verdict from ``make signoff``'s own run in ``build/signoff/rlc_bank_eco``,
on the same GDS.

Seen-to-fail cases
------------------

``make signoff-check-tests`` ran on this build from 01:21 to 01:24, beside
the top ECO's release run, and passed 16 of 16 cases.

``.ci/run`` passed in a clean clone of commit ``c2c656f``, which adds this
record and the documents to ``ec0321f``, with an empty HOME (01:55 to 02:06,
10 min 48 s).

Not checked
-----------

* The DRC deck ran on a sample of each die's windows, as the table above
  gives, and does not judge markers in rules that the kit's own blocks break
  too.
* The flow's own timing of the top was not compared with sign-off's on this
  build (run 032 did so on run 031's).
