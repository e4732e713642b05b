Top drop at the register files, and the top ECO on the bank's new abstract
==========================================================================

This run takes the two failures of run 026 that stood in
``signoff/pending``: the VSS drop at the register files of the landing
buffer (2.05% against 2.0%), and the short at a bank pin edge in the top's
ECO. Each layout was built by ``make`` from its commit with the default
thread counts, in a build folder of its own, and judged by sign-off with
``--only`` and an ``--out`` of its own.

VSS drop at the register files
------------------------------

Each register file slice (8.36 um wide) has 45 VSS and 45 VDD pins on M4
across its width, 0.096 um tall. The top's M7 straps stand 2.688 um apart,
VDD and VSS in turn, and the macro placement puts a VDD strap 1.44 um from
each slice's west edge, so each slice's pins cross two VDD straps and one
VSS strap. Every VSS ampere of a slice therefore went down one M4 to M7
via stack per pin, at one strap.

Three attempts, each on the top rebuilt from its floorplan:

==================  ==========================  ===================  ===================  ==========================
Attempt             Landing grid                VSS drop             Setup at SS, hold    Judged by
                                                (limit 2.0%)         at FF (func)
==================  ==========================  ===================  ===================  ==========================
1, run 026          M4 to M7 stacks at the      2.05%, fails         +52.4, +6.5 ps       sign-off, run 026
                    straps' cut pitch, 0.34 x
                    0.08 um (two cuts across
                    a strap)
2, commit           the same stacks at 0.078 x  1.82%, passes        -25.3 ps, fails;     sign-off of
``cd0fefa`` with    0.078 um (seven cuts        (VDD 1.61%)          +5.7 ps              ``rlc_top.toml``, slack
the pitch changed   across a strap)                                                       and ir only
3, commit           the slices' own M7 straps:  1.50%, passes        +52.2, +6.4 ps       the same
``b09c57a``         VDD where the top's stand,  (VDD 1.83%)
                    VSS three times, 1.344 um
                    apart, joined to the M8
                    mesh; stacks at 0.34 x
                    0.08 um
==================  ==========================  ===================  ===================  ==========================

The second attempt passes the drop, but its top routed differently and
misses setup at SS by 25.3 ps on the link's fill-data inputs into the
landing buffer's port registers (``link_fill_data[117]`` to
``u_fill.port_data[117]``, 448 endpoints). The via arrays are no larger
than those of the first attempt, so the loss is the rebuilt top's routing
at the east edge, not the grid; it is not kept.

The third attempt gives the VSS pins three crossings instead of one.
pdngen draws a macro grid's straps in place of the top grid's over the
macro, so the landing grid draws the VDD straps too, at the top's places
(``TOP_LANDING_VDD_OFFSET``, ``TOP_LANDING_VSS_OFFSET`` in
``flow/rlc_top/config.mk``; the offsets are strap centres from the slice's
origin, read back from the floorplan). The project's estimate (``make
top-ir-estimate``), which read about 0.47 points above sign-off on the
first two attempts, fell from 2.52% to 1.75% on VSS, with VDD at 1.58%. The
flow's own setup after the post-route repair read +20.2 ps (attempt 1:
+33.2 ps), with hold at +6.9 ps.

The top ECO's short
-------------------

Run 026's top ECO failed LVS with one short at bank 2's pin edge. The
bank's ECO had rerouted some of its own wires near its pins: its abstract
(written from the ECO database as the frozen flow writes it) differs from
the frozen one at 34 pins and in 693 rectangles, all within 2.5 um of the
pin edge. The top's ECO routed against the frozen abstract stored in the
top's database.

First fix (commit ``320800d``): read the ECO abstract as a second master of
the same name, from a copy under another file name, and swap the four banks
onto it. The top's wires within 0.2 um of a changed rectangle (37 nets)
were routed again. LVS on the ECO of a rebuilt top still found two shorts
(``_021839_`` to ``fill_drop_east_123`` and ``_022983_`` to
``fill_drop_west_123``). The rerouted wire of ``_021839_`` ran on M4 at 0.21
um inside bank 2, across the bank ECO's new M4 wire of ``fill_data[123]``:
the router finds a master by its name, took the first master of that name,
and so still routed against the frozen abstract. The database written at
the end also held the banks on the first master.

Second fix (commit ``bc3c802``, ``flow/eco/abstract_update.tcl``): the ECO
abstract is read under a name of its own, ``rlc_bank_update``, with copies
of the ECO timing views whose cell takes that name, for both rounds, and
the banks go back on ``rlc_bank`` before each database is written, so that
DEF, GDS and netlists name the cell as before. The same wire now passes
below the new shapes. ``signoff run signoff/rlc_top_eco.toml --only lvs``
on that ECO (of the rebuilt top of attempt 2) reads 0 shorts and 0 opens;
its only failure is the pending row, under which nothing fails any more.
The update fails on an abstract with another size, another set of pins or
a shape it does not read (``tests/cases/eco_abstract_update.sh``, in ``make
kit-check-tests``).

Both pending rows are removed, and ``make signoff`` runs again from an
empty build folder (run 028).

Not checked
-----------

* The second attempt's drop passes at sign-off, but its timing does not;
  its DRC was not run.
* The third attempt was judged only by slack and drop before run 028.
* The LVS run of the second fix was on the ECO of attempt 2's top, not of
  the top that is kept; run 028 judges the kept one.
