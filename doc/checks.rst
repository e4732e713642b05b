Own sign-off checks
===================

The sign-off command judges each level alone. The top reads the bank through
its abstract and timing views, so the command sees neither the paths that
cross the bank boundary with the bank's own wires nor the design as a whole.
The project's own checks cover what it leaves out: timing across the
hierarchy, the Vt mix of each level and of the design, the floorplan rules of
the plan, the reserved M6 tracks, the clock at the bank boundary, the
gate-level scan shift and four-state runs, and the spacing of every via cut
over the whole GDS of each level.

Running the checks
------------------

To build both levels from an empty build folder and sign them off, run::

    make signoff

It makes the bank to GDS with its views, then the top to GDS in a second make
call (so that the top reads the routed bank's views and clock reports), runs
``signoff run`` on ``signoff/rlc_bank.toml`` and ``signoff/rlc_top.toml``, and
then every own check. Each check writes one verdict line with its figure. The
summary at the end lists both sign-off runs and every check:

======  ===========================================================================
Word    Meaning
======  ===========================================================================
PASS    the check passed
FAIL    the check failed, could not run, or passed with a row in ``signoff/pending``
OPEN    the check failed and ``signoff/pending`` has a row under its key
======  ===========================================================================

The keys of the own checks have no colon, so they never clash with the
sign-off command's. A row under a check that passes must be removed, as for
the command's own rows. ``make signoff`` fails if either sign-off run ends in
FAIL or ERROR, or if any own check is FAIL. Every check runs before the
summary judges them.

You can run one check with ``make check-KEY`` (for example ``make
check-flat_timing_ss_func``). Its log and verdict go to
``build/checks/verdicts/KEY.log`` and ``KEY.verdict``. A check passes only if
its script exits with 0, prints a line that starts with ``PASS:`` and prints
none that starts with ``FAIL:``, so a missing input, a crash, a time-out or an
unread report is a failure. The checks use 2 threads (``CHECK_THREADS``).

The checks read the sign-off command's outputs of each level
(``build/signoff/NAME/layout/final.v`` and ``final.def``, and
``parasitics/SS.spef`` and ``FF.spef``), the flow's final databases
(``6_final.odb``), the bank's clock reports (``6_final_clock_*.rpt``) and the
bank's synthesized netlist. The make variables ``CHECK_BANK_DEF``,
``CHECK_TOP_DEF``, ``CHECK_BANK_DB``, ``CHECK_TOP_DB``, ``CHECK_BANK_SYNTH``,
``CHECK_BANK_CLOCK_DIR``, ``CHECK_TOP_SPEF_DIR``, ``FLAT_BANK_NETLIST``,
``FLAT_TOP_NETLIST``, ``FLAT_BANK_SPEF_DIR``, ``FLAT_TOP_SPEF_DIR`` and
``FLAT_SDC`` point a check at other inputs.

Checks
------

=========================  ===========================================================  ==================================  ======================================
Key                        Judges                                                       Bound                               Source
=========================  ===========================================================  ==================================  ======================================
``flat_timing_ss_func``    setup and hold of the flat design at SS, functional mode     no negative slack                   ``doc/design_review.rst``, R12
``flat_timing_ff_func``    the same at FF                                               no negative slack                   R12
``flat_timing_ss_shift``   the same at SS in shift mode                                 no negative slack                   R12
``flat_timing_ff_shift``   the same at FF in shift mode                                 no negative slack                   R12
``slvt_share_bank``        SLVT cells of the bank's final layout                        at most 35% of its cells            README, "Status"
``slvt_share_top``         SLVT cells of the top's own final layout                     at most 35%                         README, "Status"
``slvt_share_design``      SLVT cells of the top and its four banks                     at most 35%                         README, "Status"
``bank_utilization``       cells and SRAMs of the synthesized bank over its core        50%, between this outline and one   plan, "Bank floorplan"
                                                                                        2.16 um grid step lower
``bank_aspect``            the bank's outline, with rows over the whole die             2.000 to 1 within 0.01              plan, "Bank floorplan"
``channel_width``          gap between the west and east bank of each row               at most 12 um                       plan, "Top floorplan"
``pin_sides_bank``         every bank signal pin on the bottom edge, on M5              every pin                           plan, "Bank floorplan"
``pin_sides_top``          client, scan and ring ports west, link ports east, clock     every pin                           plan, "Top floorplan"; the top's pin
                           and reset north                                                                                  script for the scan, ring and clock pins
``reserved_tracks_bank``   no M6 shape of the bank within spacing of a reserved track   none                                plan, "Bank floorplan"
``reserved_tracks_top``    no M6 shape of the top on a reserved track over a bank       none                                plan, "Bank floorplan"
``routing_layers_bank``    the highest layer of the bank's wires, vias and pins         M6 for every shape                  ``signoff/rlc_bank.limits.toml``
``routing_layers_top``     the highest layer of the top's signal and supply shapes      M7 for signals, M9 for supply       ``signoff/rlc_top.limits.toml``
``bank_clock_boundary``    each bank's port registers against the spine registers'      30 ps at SS, TT and FF              plan, "Boundary budgets" and "Clock
                           mean clock arrival                                                                               insertion at the bank"
``gate_scan_shift``        scan shift through every chain of both levels                the target's own                    ``tb/gate/gate.mk``
``gate_four_state``        control outputs after a reset from the unknown state         the target's own                    ``tb/gate/gate.mk``
``eco_flat_timing_*``      flat timing as above, on both post-ECO netlists and the      no negative slack                   requirements, section 11
                           parasitics of the ECO sign-off runs (SS and FF, both modes)
``eco_banned_bank``,       banned instances left in the ECO's final DEF                 none                                requirements, section 11
``eco_banned_top``
``eco_changed_bank``,      instances changed by the ECO besides like-for-like swaps     at most 5%                          requirements, section 11
``eco_changed_top``
``eco_macros_bank``,       macros, outline and pins of the ECO against the frozen       no difference                       requirements, section 11
``eco_macros_top``         layout
``via_spacing_bank``,      every gap between two cuts of one via layer, V1 to V9, in    V4 and V5 33 nm, V6 and V7 45 nm,   ASAP7 design rules, V4.S.1-2-3 to
``via_spacing_top``,       all directions, over the whole final GDS of each level       V8 and V9 57 nm; V1 to V3 18 nm     V9.S.1-2 and V1.S.1 to V3.S.1
``eco_via_spacing_bank``,  before and after the ECO (the top's GDS holds its four
``eco_via_spacing_top``    banks)
=========================  ===========================================================  ==================================  ======================================

Flat timing
~~~~~~~~~~~

Each key is one session of the layout tool at one corner and mode. It reads
the cell and macro Liberty of the corner, the final netlists of the bank and
the top, links ``rlc_top`` with its hierarchy kept, reads the top's parasitics
and the bank's parasitics once for each copy (``read_spef -path u_bank_N``),
then the top's constraints of the mode with propagated clocks. The top's
constraints derate only its own register files, so the session gives the
bank's SRAMs the same 10% that the bank's constraints do.

The check fails on any negative setup or hold slack, at any endpoint, in
either corner. It also fails if more than 10 drivers whose nets have loads are
without parasitics, counting partly annotated drivers as well. Drivers
without loads (spare SRAM outputs, the unread ``fill_notice_valid`` and the
unused second output of some full adders) are counted in the figure but not
held against the allowance, because they have nothing to time.

The report ``build/checks/verdicts/KEY.paths`` lists every path across each bank's
boundary, as the worst setup and the worst hold path to each endpoint: paths
out of the bank (a bank register to the top) and into it (the top to a bank
register). The log gives their number and worst slack for each bank and
direction. The bank's 16 scan chains pass through the top without a register,
so 16 paths in each direction end at a top scan port. They are counted apart
in the log.

Note that the constraints place each port budget at the mean clock arrival
(``at_mean_arrival``). The layout tool picks the reference register by its own
rule, so port paths can read about 1 ps apart from the sign-off command's. In
the flat design the mean is taken over the banks' registers too.

Clock at the bank boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

The check runs the top's clock report (``flow/rlc_top/clock_report.tcl``) on
the top's final database with its sign-off parasitics, at SS, TT and FF. At
each corner the report adds each bank's clock pin arrival to the bank's own
mean insertion at its port registers (from ``6_final_clock_CORNER.rpt``), and
compares the sum with the mean arrival at the top's spine registers. The bank
keeps its port budgets on the assumption that a port register lies at most
30 ps from the mean clock edge, so every bank must lie within 30 ps of the
spine registers at every corner.

Via spacing
~~~~~~~~~~~

The sign-off command runs the kit's deck on some windows of a large die
(382 of the top's 1,908 in run 035), and its deck misses some gaps between
cuts at their short edges. The check ``scripts/checks/via_spacing.py`` reads the whole GDS
with KLayout, takes the cuts of each via layer through the hierarchy, and
measures every gap under the layer's bound in the Euclidean metric, so that a
gap between two short facing edges or two corners counts as one between long
edges. Each gap is one marker, with its place and size, in
``build/checks/verdicts/KEY.txt``. V1 to V3 are held only to their smallest
bound, 18 nm, which any closer pair breaks whatever its alignment. Their
bounds for unaligned cuts and for cuts with and without end caps (27, 23 and
30 nm) are not measured here; they are left to the sign-off command's deck.
The check takes about 40 seconds on the top and 6 on the bank.

Seen to fail
------------

Each case in ``tests/cases`` runs its check on a good input, which must pass,
and on faulty copies, which must fail on the fault that was put in. Run them
all with::

    make signoff-check-tests

=================================  ===========================================================  =====================================
Case                               Faulty input                                                 Failure seen
=================================  ===========================================================  =====================================
``check_flat_timing_slack``        the bank's constraints with a 900 ps clock, and with a       setup -93.0 ps (1,243 endpoints);
                                   hold uncertainty of 60 ps                                    hold -46.6 ps (13,128 endpoints)
``check_flat_timing_parasitics``   the bank's parasitics with every hundredth net removed,      351 loaded drivers without
                                   and a folder with none                                       parasitics; missing input
``check_flat_timing_top_tight``    the top's constraints with an 800 ps clock                   setup -160.3 ps (11,773 endpoints)
``check_slvt_share_swap``          the bank with every second RVT cell made SLVT                SLVT 51.6%
``check_slvt_share_top_swap``      the top with every second RVT cell made SLVT, and the        top 51.9%; design 61.7%
                                   design with every RVT cell of the bank made SLVT
``check_bank_outline``             the bank's die raised to 140 um, and shrunk to 230.4 by      ratio 1.851; 61.9% at synthesis
                                   115.2 um
``check_pin_sides_bank_moved``     ``req_valid`` moved into the core, ``rsp_valid`` on M4       each pin named
``check_routing_layers_bank_m7``   one signal wire on M7                                        one M7 shape
``check_reserved_bank_probe``      one M6 wire on the reserved track at y = 64.656 um           one shape on a reserved track
``check_pin_sides_top_moved``      ``client0_req_valid`` on the east edge                       the pin named
``check_channel_width_wider``      the east banks 1.728 um further east                         12.096 um in both rows
``check_routing_layers_top_m8``    one signal wire on M8                                        one M8 shape
``check_reserved_top_probe``       one VSS wire of the top on a bank's reserved track           one shape on a reserved track
``check_bank_clock_shifted``       the bank's clock reports with 100 ps more insertion          every bank at every corner, +91.0
                                                                                                to +128.5 ps
``check_via_spacing_gap``          the bank's GDS with one V4 cut 32 nm above another, short    two V4 gaps under 33 nm, 32.0 nm
                                   edges facing, and one 22 nm off another's corner in x and y  and 31.1 nm
``check_runner_summary``           a check that crashes after its PASS line, one without a      each judged FAIL, the pending one
                                   verdict line, one that did not run, and a pending row        OPEN
                                   under a passing check
=================================  ===========================================================  =====================================

The existing ``check_floorplan_pin_edge`` case belongs to the placed bank's
floorplan check (``scripts/check_floorplan.py``), which ``make signoff`` does
not run, because the final DEF has no BLOCKAGES section and that check stops
there.

Results
-------

On the final layouts (the bank of run 013, the top of commit ``fb4dec4``,
run 021), ``make signoff-checks`` passes all 19 keys:

==========================  ==============================================================
Key                         Figure
==========================  ==============================================================
``flat_timing_ss_func``     setup +39.7 ps, hold +10.8 ps, boundary +76.6 ps and +23.7 ps
``flat_timing_ff_func``     setup +271.3 ps, hold +5.4 ps, boundary +271.3 ps and +20.9 ps
``flat_timing_ss_shift``    setup +200.5 ps, hold +10.8 ps
``flat_timing_ff_shift``    setup +598.3 ps, hold +5.4 ps
``slvt_share_*``            5.8% bank, 8.1% top, 6.7% design
``bank_clock_boundary``     +0.6 to +23.9 ps from the spine registers' mean, bound 30 ps
``gate_scan_shift``         16 of 16 bank chains, 96 of 96 top chains
``gate_four_state``         every control output known after reset at both levels
==========================  ==============================================================

The shift-mode misses described below were cleared by budgeting the ring
chain's scan ports against ``ring_clk``. The rest of this section keeps the
figures of the first top layout.

These figures come from ``make check-KEY`` on two sets of inputs. The bank's
are its sign-off outputs of run 013 (``build/signoff/rlc_bank``). The top's
are the layout and parasitics that the top's first whole sign-off run wrote
to ``build/signoff/rlc_top``, read while that run was still going, so its
verdict is not part of them. The reserved-track and clock checks of the top
read the flow's final database of the same layout. ``make signoff`` itself
has not been run from an empty build folder.

Flat timing of the design:

==========================  ============  ===========  ================  ================  =========
Key                         Setup         Hold         Boundary setup    Boundary hold     Verdict
==========================  ============  ===========  ================  ================  =========
``flat_timing_ss_func``     +39.7 ps      +16.3 ps     +87.1 ps          +32.7 ps          PASS
``flat_timing_ff_func``     +268.2 ps     +2.3 ps      +268.2 ps         +17.5 ps          PASS
``flat_timing_ss_shift``    -4,525.8 ps   +16.3 ps     +4,487.1 ps       +32.7 ps          FAIL
``flat_timing_ff_shift``    -4,299.4 ps   +2.3 ps      +4,668.2 ps       +17.5 ps          FAIL
==========================  ============  ===========  ================  ================  =========

In every session 298 drivers have no parasitics, and none of them has a
load. No driver is partly annotated, so the bank's port nets join the top's
wires. The worst hold at FF (+2.3 ps) is on a scan input of the top's own
response register, not on a bank path.

Both shift-mode misses are the two ends of the ring clock's scan chain (chain
31). Its ``scan_in[31]`` and ``scan_out[31]`` take their 5,000 ps budgets
against ``core_clk``, so the 1,000 ps bound between the core and ring clocks
in ``constraints/rlc_top_shift.sdc`` applies to them, and they miss it by
about 4,500 ps (``scan_in[31]`` to ``u_ring_slave.ring_out_data[1]``) and
4,200 ps (to ``scan_out[31]``). The paths themselves are one wire each.

Boundary paths by bank, in functional mode (worst slack of the paths out of
the bank and into it):

========  ======  ======  ==========  ==========  ==========  ==========
Bank      Out     In      Setup, SS   Hold, SS    Setup, FF   Hold, FF
========  ======  ======  ==========  ==========  ==========  ==========
u_bank_0  3,539   644     +110.6 ps   +32.7 ps    +335.5 ps   +23.1 ps
u_bank_1  3,515   644     +112.0 ps   +45.2 ps    +352.8 ps   +17.5 ps
u_bank_2  785     644     +87.1 ps    +94.4 ps    +268.2 ps   +43.3 ps
u_bank_3  761     644     +93.3 ps    +49.1 ps    +268.7 ps   +29.6 ps
========  ======  ======  ==========  ==========  ==========  ==========

The west banks have more paths out, because each of their response bits
feeds the six lines of the bank's line pool, while an east bank's response
bit feeds one midway register.

Clock at the bank boundary (each bank's port registers against the mean of
the 9,247 spine registers):

=========  ============  ==============  ==========  ==========  ==========  ==========
Corner     Spine mean    Spine skew      u_bank_0    u_bank_1    u_bank_2    u_bank_3
=========  ============  ==============  ==========  ==========  ==========  ==========
SS         465.8 ps      55.4 ps         -9.0 ps     -5.1 ps     +4.3 ps     +8.9 ps
TT         331.4 ps      40.3 ps         +1.5 ps     +5.4 ps     +18.0 ps    +22.1 ps
FF         256.6 ps      36.7 ps         +7.8 ps     +11.6 ps    +24.6 ps    +28.5 ps
=========  ============  ==============  ==========  ==========  ==========  ==========

Every offset is within 30 ps, but the east banks at FF keep only 1.5 to 5 ps
of it.

Layout rules:

==========================  ====================================================================  =========
Key                         Figure                                                                Verdict
==========================  ====================================================================  =========
``slvt_share_bank``         5.8% of 33,214 cells                                                  PASS
``slvt_share_top``          13.3% of 98,179 cells                                                 PASS
``slvt_share_design``       9.0% of 231,035 cells                                                 PASS
``bank_utilization``        48.9% at synthesis, 53.2% in the final layout                         PASS
``bank_aspect``             259.2 um by 129.6 um, 2.000 to 1                                      PASS
``channel_width``           10.368 um in both rows                                                PASS
``pin_sides_bank``          1,251 of 1,251 pins on the bottom edge on M5                          PASS
``pin_sides_top``           2,133 of 2,133 pins (1,485 west, 646 east, 2 north)                   PASS
``reserved_tracks_bank``    no M6 shape within spacing of 675 reserved tracks                     PASS
``reserved_tracks_top``     no M6 shape of the top on the 675 reserved tracks of each bank        PASS
``routing_layers_bank``     signals and supply up to M6                                           PASS
``routing_layers_top``      signals up to M7, supply up to M9                                     PASS
``gate_scan_shift``         16 of 16 bank chains, 96 of 96 top chains                             PASS
``gate_four_state``         2 bank runs and 4 top runs with every control output known            PASS
==========================  ====================================================================  =========

The bank timed alone (keys ``flat_bank_*``, which the seen-to-fail cases use)
reads within 1 ps of the sign-off command on the same output, apart from the
shift-mode setup, where the port budgets count from another reference
register:

===================  ============  ===========  ============================
Bank alone           Setup         Hold         Sign-off, setup and hold
===================  ============  ===========  ============================
SS, func             +7.0 ps       +30.7 ps     +6.1 ps, +30.7 ps
FF, func             +85.3 ps      +5.4 ps      +85.4 ps, +5.5 ps
SS, shift            +4,755.0 ps   +30.7 ps     +4,778.2 ps, +30.7 ps
FF, shift            +4,866.4 ps   +5.4 ps      +4,880.3 ps, +5.5 ps
===================  ============  ===========  ============================

What is not checked
-------------------

The ASAP7 kit has one set of extraction rules, so SS and FF read the same
parasitics. The SRAMs and register files have typical views only, so timing
through them is an estimate with a 10% derate. The flat sessions time the
design at one corner each and do not judge slew, capacitance or fanout, which
the sign-off command judges at each level. The gate-level checks are the
targets of ``tb/gate/gate.mk``, and their verdicts are those targets' own
PASS and FAIL lines.

Kit update and ECO figures
--------------------------

The kit update of the requirements (section 11, "ECO") bans the inverters
and integrated clock gates below drive 2 in every Vt and every SLVT
flip-flop, and raises the capacitance of M2 to M7 by 10% in both the
extraction rules and the layer RC. The kit in ``$FLOW_HOME/platforms/asap7``
stays as installed. To write the updated files, run::

    make kit-update

``scripts/kit_update.py`` reads the kit's files and writes these into
``build/kit_update``:

========================  =====================================================================
File                      Contents
========================  =====================================================================
``rcx_patterns.rules``    the kit's extraction rules with every M2 to M7 capacitance term
                          raised by 10%
``set_rc.tcl``            the kit's layer RC with M2 to M7 capacitance raised by 10%, for use
                          as the flow's ``SET_RC_TCL``
``banned_cells.txt``      the banned cells, one a line, under a header that says how the list
                          was found
``replacements.txt``      each banned cell and its replacement, one pair a line
``summary.txt``           the terms changed per layer and table kind, some values before and
                          after, and the banned cells per group and Vt
========================  =====================================================================

The target stamps the kit files, the Liberty files and the script by their
content, so it reruns only when one of them changes. It removes its old
outputs before each run, so that a failed run leaves nothing behind for the
flow to read. The log is ``build/kit_update/kit_update.log``.

Extraction rules and layer RC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of a ``DIST`` table in the OpenRCX rules holds four numbers. In the
``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER`` tables they are the
spacing, the coupling capacitance, the fringe capacitance and the
resistance. The script multiplies the second and third by 1.10 in the tables
of Metal 2 to Metal 7 and leaves the resistance alone. ``RESOVER`` rows hold
two spacings, a width and the resistance, and no capacitance, so they are
copied unchanged, as is every table of M1, M8, M9 and M10. Note that the M1,
M8 and M9 tables that count capacitance to a neighbour on M2 to M7 are left
as the kit has them, because the update names the layer of the wire.

In ``setRC.tcl`` the ``-capacitance`` of ``set_layer_rc`` for M2 to M7 is
raised by 10%. The two ``set_wire_rc`` averages (``-signal`` and
``-clock``) are raised by the same 10%, because nearly all of their wire lies
on these layers. The header of the written ``set_rc.tcl`` says so. M1, the
vias and every resistance are unchanged.

The script fails, writing nothing, on a file it cannot read, on any line of
the rules it does not recognize, on a ``DIST`` table whose row count differs
from its header, on rules that end inside a table or without ``END
DensityModel``, and when no term of one of the six layers, or no
capacitance of one layer or average in ``setRC.tcl``, was changed.

``make kit-update`` on the kit in ``$FLOW_HOME`` changes 2,865 rule terms
(zero terms stay zero):

=======  ======  =======  ===========  ===========  =======
Layer    OVER    UNDER    DIAGUNDER    OVERUNDER    Total
=======  ======  =======  ===========  ===========  =======
M2       39      146      21           125          331
M3       59      125      12           220          416
M4       85      107      23           299          514
M5       108     87       23           328          546
M6       137     68       27           330          562
M7       161     45       26           264          496
=======  ======  =======  ===========  ===========  =======

For example, the first coupling term of ``Metal 2 OVER 0`` goes from
9.61991e-05 to 0.000105819, and the M2 layer capacitance from 1.84542E-01 to
2.02996E-01. To see that OpenRCX reads the written rules, the bank's routed
DEF (``6_final.def`` of the bank build of 20 December 2026) was extracted
once with the kit's rules and once with the updated ones, each after
sourcing the matching layer RC. The total wire capacitance of its 35,055
nets went from 41.58 to 45.74 pF (1.1000 times), and the total resistance
was the same in both.

Banned cells and replacements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells are found by query over the Liberty files that synthesis reads
(``BANK_SYNTH_LIBS``: the AO, INVBUF, OA, SEQ and SIMPLE libraries of LVT,
RVT and SLVT at SS):

* an inverter is a cell with one input and one output whose ``function`` is
  the inverted input,
* a clock gate is a cell with the ``clock_gating_integrated_cell``
  attribute,
* a flip-flop is a cell with an ``ff`` group.

The Liberty gives no drive strength, so the drive is read from the cell
name as the kit writes it (``x1`` is 1, ``xp33`` is 0.33, ``x2p67DC`` is
2.67). Inverters and clock gates below drive 2 are banned in every Vt, and
every flip-flop whose name ends in ``_SL``. As a cross-check the script fails
if one of the cells that the update names (``KIT_NAMED_CELLS``: ``INVx1``,
``INVxp33``, ``INVxp67`` and ``ICGx1``) is not found in every Vt.

The query finds 29 cells: 9 inverters and 3 clock gates (``INVx1``,
``INVxp33``, ``INVxp67`` and ``ICGx1`` in each Vt) and 17 SLVT flip-flops
(``DFFASRHQNx1``, ``DFFHQNx1`` to ``x3``, ``DFFHQx4``, ``DFFLQNx1`` to ``x3``,
``DFFLQx4``, ``SDFHx1`` to ``x4`` and ``SDFLx1`` to ``x4``). An inverter or a
clock gate is replaced by the smallest larger drive of its own family and Vt
that is not banned, with the same pins, directions and functions (every
inverter by ``INVx2``, ``ICGx1`` by ``ICGx2``). An SLVT flip-flop is replaced
by the cell of the same name in LVT, which must exist with the same pins,
the same ``ff`` group and the same output functions. The script fails if a
cell has no such replacement.

ECO figures
~~~~~~~~~~~

``scripts/checks/eco_figures.py`` judges the result of the ECO on a level's
DEF files. Each sub-command prints its progress and ends with a ``PASS:`` or
``FAIL:`` line with its figures. It exits with 1 on a failure and on any
input that it cannot read: a missing file, a section whose entry count
differs from its header, a DEF without ``END DESIGN``, or a master that no
LEF given describes.

============  ===========================================================  ======================
Command       Judges                                                       Bound
============  ===========================================================  ======================
``banned``    instances of the banned cells in a DEF, per cell             none
``changed``   instances added, removed, resized or moved between the       at most 5% (``--max``)
              start and the final DEF of a level
``macros``    macros, outline and pins of the start and the final DEF      no difference
============  ===========================================================  ======================

For the bank, for example::

    python3 scripts/checks/eco_figures.py banned --def FINAL.def --banned build/kit_update/banned_cells.txt
    python3 scripts/checks/eco_figures.py changed --start START.def --final FINAL.def \
        --replacements build/kit_update/replacements.txt --lef CELLS.lef ... --max 5
    python3 scripts/checks/eco_figures.py macros --start START.def --final FINAL.def --lef CELLS.lef ...

Give ``changed`` and ``macros`` the cell LEFs of every Vt and the LEFs of
the macros (the SRAMs for the bank, the bank abstract and the register file
for the top). With ``--report-only``, ``banned`` prints its counts and passes,
which serves on a layout from before the ECO.

``changed`` pairs the instances of both DEFs by name and counts exactly
this:

* Fill, tap and decap cells (LEF class ``CORE SPACER`` or ``CORE WELLTAP``)
  are left out of both DEFs. Every other instance, macros included, counts.
* A like-for-like swap is an instance whose start master is in the
  replacement list and whose final master is its listed replacement. Swaps
  are reported apart, with the number that legalizing moved, and not counted
  as changes. A replacement can be one site wider than the cell it replaces
  (``INVx2`` for ``INVx1``), so a swap may move to fit.
* Added and removed instances are those found in one DEF only. An instance
  in both is changed if its master, location or orientation differs, and is
  counted once if both its master and its place changed. A change of
  placement status alone (``PLACED`` to ``FIXED``) is not counted.
* The changed share is (added + removed + changed) over the start count.

``macros`` compares every instance whose master has LEF class ``BLOCK`` by
name, master, location and orientation, the ``DIEAREA`` points, and every
pin of the ``PINS`` section by name, attributes (net, direction, use) and
the layer, shape and placement of each port.

Before the ECO, the final DEFs of the bank and the top (run 024) hold 4,251 and 4,924 instances of banned cells. The top's
count is of its own cells, since each bank is one macro instance there:

=============================  ===========  ===========
Cell                           Bank         Top
=============================  ===========  ===========
``INVx1_ASAP7_75t_R``          3,964        3,370
``INVx1_ASAP7_75t_L``          150          1,061
``INVx1_ASAP7_75t_SL``         117          318
``SDFHx1_ASAP7_75t_SL``        10           141
``SDFHx2_ASAP7_75t_SL``        4            25
``SDFHx3_ASAP7_75t_SL``        1            0
``SDFHx4_ASAP7_75t_SL``        5            8
``DFFASRHQNx1_ASAP7_75t_SL``   0            1
Total                          4,251        4,924
=============================  ===========  ===========

The same builds read with ``macros`` from their placed DEF to their final
DEF pass (the bank's 11 macros, outline and 1,253 pins, the top's 12 macros,
outline and 2,135 pins). ``changed`` over the same two DEFs fails at 67.14%
of the bank's 28,251 instances and 107.04% of the top's 56,878, as it
should across the clock tree, repair and routing. Each run takes under
10 seconds.

Seen to fail
~~~~~~~~~~~~

The cases write their own small inputs. The ECO cases use
``tests/cases/eco_fixture.py``, which writes a LEF with ten cells and an
SRAM, a start DEF with 100 counted instances (20 of them banned), and an
ECO result with the changes asked for. The kit cases read the kit's rules
and layer RC and the Liberty fixture ``tests/cases/kit_cells.lib``. Run them
with::

    make kit-check-tests

==============================  ============================================================  ==========================================
Case                            Faulty input                                                  Failure seen
==============================  ============================================================  ==========================================
``check_kit_rules_truncated``   the rules cut inside the first M4 table, a row with three     8 rows missing; the row named; no term
                                columns, every M5 capacitance set to zero, and the layer      of Metal 5 changed; no capacitance
                                RC without M6                                                 changed for M6
``check_kit_liberty_broken``    the Liberty without its last brace, without the LVT           the open group named; no LVT twin; the
                                flip-flop, with the LVT flip-flop's data pin renamed, and     pins named; ``ICGx1_ASAP7_75t_L`` not
                                ``ICGx1`` asked for in every Vt                               found
``check_eco_banned_left``       one banned inverter left, and a DEF cut inside COMPONENTS     1 instance of 1 banned cell; cut DEF
``check_eco_changed_share``     six buffers resized, two swapped cells also moved, three      6.00% of 100 instances each time;
                                instances removed and three added, and a cut final DEF        cut DEF
``check_eco_macro_moved``       the SRAM one site east, the die 1 um wider, and the SRAM's    the macro named; ``DIEAREA``; master in
                                LEF left out                                                  no LEF
``check_eco_pin_moved``         ``req_valid`` one track east, and a DEF without PINS          the pin's port named; no PINS section
==============================  ============================================================  ==========================================

Each case passes its good input first: the kit's own files with the fixture
(8 banned cells), a full swap (0 banned instances), five buffers resized
beside the 20 swaps and a refill (5.00%, at the bound), and the same result
for ``macros``.

The update does not read the multi-bit flip-flop libraries of the kit
(``DFFHQNV2X`` and the like), whose cells use ``ff_bank`` groups and which
the flow does not use, nor the SRAM-Vt cell libraries.
