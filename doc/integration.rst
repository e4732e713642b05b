Frascati-RLC integration guide
==============================

Frascati-RLC is the remote-line cache of one scale-up endpoint, delivered as
the hardened block `rlc_top` in ASAP7 at 1.0 GHz. It is a rectangle of
528.768 um by 359.37 um with signals on M1 to M7 and its supply grid up to M9.
Inside it, the bank partition `rlc_bank` (259.2 um by 129.6 um, signals on M2
to M6) is placed four times as mirrored pairs north and south of a horizontal
spine, and the spine runs from the client edge (west) to the link edge
(east). You connect two on-chip clients, the link layer, the register ring,
the scan ports, both clocks and both resets, and you feed the top's M9
straps from the bump array.

The behaviour at the ports is in :doc:`interface`, and the floorplan and its
derivation in :doc:`plan`. This guide gives what you need to place and time
the block in the chip, and what the hand-off contains.

This guide describes the design of run 034, with the top routed again in
run 036 against a bank abstract that blocks the bank's cuts along its port
edge. One ``make signoff`` from an empty build folder (run 037, commit
``80ad778``, whose flow files are those of run 036's ``8dbe52e``) signed off
all four configurations, the bank and the top before and after the
kit-update ECO, the post-ECO ones with the release bars, and passed every
check of the project's own; its hand-off is described below. See `What was not checked`_.

Clocks
------

=============  =======  ===================  ================================================
Clock          Period   Pin                  Domain
=============  =======  ===================  ================================================
``core_clk``   1.0 ns   north edge, M5       everything but the ring slave
``ring_clk``   10 ns    west edge            the ring slave and its half of the handshake
=============  =======  ===================  ================================================

The two clocks are asynchronous. Every path between them is a synchronizer
or a field held until its synchronized qualifier arrives, so the
constraints bound each crossing to one core period
(``set_max_delay 1000 -ignore_clock_latency``) and check no hold across it.
Uncertainty is 30 ps for setup and 8 ps for hold, with a 5% derate each way.
In shift mode both clocks run at 10 ns.

``core_clk`` enters in the channel between the bank pairs, so that the
top's tree starts at equal distance from both ends of the spine. The tree
reaches each bank's clock pin early by that bank's own insertion at each
corner, which the hand-off carries as the bank's clock reports. In runs/021
the top's port registers were clocked 493.2 to 559.2 ps after the
``core_clk`` pin at SS (mean 513.0 ps). Balance your launching and capturing
registers at the ports to that arrival, or take the difference out of the
budgets, because they count from the mean clock arrival at the top's
registers (see `Port budgets`_).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously, has no minimum length and is released through a two-stage
synchronizer in its own clock domain. Every other register is reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

A core reset reaches the top's logic at the first rising edge of
``core_clk`` after the pin falls and the banks two edges later, because the
banks take the reset through two more registers. The endpoint leaves reset
on one edge, two to three cycles after the pin rises plus the four fixed reset
stages of the core clock domain. It then grants its request and invalidation
credits one a cycle on consecutive cycles, starting no earlier than 8 and no
later than 40 cycles after the first rising edge of ``core_clk`` at which
``core_rst_n`` is high. Your clients and link layer may grant their own credits
from cycle 16 after that edge, and a credit pulse sent earlier may be lost.

Reset the core's partners (both clients' fabric stops and the link layer)
with ``core_rst_n``. The ring reset clears only the ring slave and the ring
handshake, and the registers keep their values. How a ring access during or
before a core reset is answered is given in :doc:`interface`, section
"Register ring".

The constraints bound both reset inputs to one core period
(``set_max_delay 1000`` from the port) and check no hold on them.

Link sessions after a core reset
--------------------------------

The home node in the peer accelerator is not reset with the core. After a
core reset it could answer a miss request sent before the reset when a new
miss request has taken the same fill id, and the endpoint cannot tell the two
fills apart. Your link layer must therefore start a new session with the home
node after every core reset, before it grants its first miss credit
(``link_miss_credit``). In the new session the home node drops the miss
requests sent before the reset, and the link layer drops every fill of such a
request, so that none reaches ``link_fill``. Invalidations that the reset
discarded get no acknowledge, and the home node takes them as acknowledged,
because the reset empties the cache.

The rule stands in :doc:`interface`, section "Resets", and as review row R13
in ``doc/design_review.rst``. It is kept by the link layer outside the
design, and the bench checks it with its link partner (``test=reset_stale``).

Port budgets
------------

Each budget below is the part of the period left outside the block, as
``set_input_delay`` and ``set_output_delay`` give it. It counts from the mean
clock arrival at the block's registers, which the constraints take as the
register nearest that mean (``at_mean_arrival``, from the sign-off command's
SDC helper). Every minimum delay is 0, so the block meets hold at its port
registers on its own. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and each
output drives 10 fF.

Top (``constraints/rlc_top_func.sdc`` and ``rlc_top_shift.sdc``):

=============================================================  ============  ==========  ==========
Ports                                                          Clock         func (ps)   shift (ps)
=============================================================  ============  ==========  ==========
``clientN_*``                                                  ``core_clk``  400         400
``link_*``                                                     ``core_clk``  500         500
``scan_en``, ``scan_in`` and ``scan_out`` but chain 40         ``core_clk``  400         5,000
``scan_in[40]``, ``scan_out[40]``                              ``ring_clk``  400         5,000
``ring_in_valid``, ``ring_in_data``, ``ring_out_*``            ``ring_clk``  4,000       4,000
=============================================================  ============  ==========  ==========

Each budget applies to the inputs and to the outputs of its group.

The client ports assume the fabric stop beside the west edge, and the link
ports a link layer across the die. Bits 63:46 of ``link_miss_data`` are
always zero, and bits 63:55 of ``clientN_req_data`` are ignored.

Bank (``constraints/rlc_bank_func.sdc`` and ``rlc_bank_shift.sdc``), which
the top's spine meets:

=================================  ============  ============  ============
Ports                              Clock         func (ps)     shift (ps)
=================================  ============  ============  ============
every input but ``scan_in``        ``core_clk``  800           800
every output but ``scan_out``      ``core_clk``  700           700
``scan_in``                        ``core_clk``  800           5,000
``scan_out``                       ``core_clk``  700           5,000
=================================  ============  ============  ============

In functional mode the bank keeps 200 ps of each input path and 300 ps of
each output path, as derived in :doc:`plan`, section "Boundary budgets".

Pins
----

Every pin of the top lies on the edges of the spine or, for the clock and
the core reset, in the channel between the bank pairs. The spine's west and
east pins are spread evenly from 1 um above the spine's south edge
(y = 129.632 um) to 1 um below its north edge (y = 229.76 um), alternating
between M4 and M6, each 0.5 um long.

=====  ========================================================================  =========
Edge   Port groups, in order                                                     Layers
=====  ========================================================================  =========
West   from south to north: the scan chains of the south banks (89 to 104,       M4, M6
       then 57 to 72), client 1, the top's own chains 0 to 40 and ``scan_en``,
       the ring (``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``),
       client 0, the scan chains of the north banks (41 to 56, then 73 to 88)
East   from south to north: misses (``link_miss_*``), acknowledges               M4, M6
       (``link_ack_*``), fills (``link_fill_*``), invalidations
       (``link_inv_*``, with ``link_inv_credit`` first)
North  ``core_clk`` and ``core_rst_n``, 1 um west and east of the channel's      M5
       centre
=====  ========================================================================  =========

In runs/021 the pin side check found 2,133 of 2,133 pins
on their edge (1,485 west, 646 east, 2 north). Each bank's chains sit at the
end of the west edge nearest its pins, the east bank outermost, because its
scan output crosses the whole west half of the spine in one core period.

The bank has every signal pin on its bottom edge (its port edge, which faces
the spine), on M5, 0.024 um wide and 0.5 um long, clear of its M5 supply
straps. Each 128-bit slice's ``fill_data`` bits lie under the left half of
its SRAM pair and its ``rsp_data`` bits under the right half, in bit order.
The other 227 pins lie under the tag column: scan chains 0 to 7 at the left
end, then the request, invalidation, clock, reset, scan enable, flush, fill,
response, miss and acknowledge pins, and scan chains 8 to 15 at the right
end. The north banks are placed R0 and the south banks MX, so that every
port edge faces the spine.

The exact order of both levels is in the hand-off's pin files, one line a
pin with its name, edge, layer and centre in um. South and north edges run
west to east, east and west edges south to north. Supply pins are left out of
them, and are in the bank abstract.

Within 1.1 um of its port edge the abstract gives the bank's own M4 and M5
shapes as they are, and each of its V3, V4 and V5 cuts as an obstruction on
its cut layer, so that the router keeps the cut spacing to them. Some pins
carry a V4 of the bank 0.62 um from the edge, and a top via dropped next to
it without that obstruction stood 32 nm from it, under the 33 nm of rule
V4.S.1-2-3. If you route to the bank from another view, keep that spacing.

Power
-----

The top is fed at the chip's bump array, one VDD and one VSS bump every
50 um, VDD at x = 25 + 50 i um and VSS at x = 50 + 50 i um. Its M9 straps
(1.6 um) run under the bump columns, over an M8 mesh of 2.0 um straps at a
6 um pitch, M7 straps that also cross the banks' supply pads, and M1 and M2
rails in the spine. The
sign-off drop analysis takes four source points on the M9 strap under each
16 um bump pad (``signoff/rlc_top_bumps.toml``). If your bumps are fewer or
further apart, the top's drop figures do not hold.

The 2.5% static drop of each rail is shared between the levels, whose drops
add. The specification gives each level its share in
``signoff/rlc_bank.limits.toml`` and ``signoff/rlc_top.limits.toml``:

=======  ===========  ==============================  ==================
Level    Share        Measured at sign-off            Run
=======  ===========  ==============================  ==================
Bank     0.5%         0.33% on VDD and VSS            runs/026 and 028,
                                                      before and after the
                                                      ECO
Top      2.0%         1.52% on VSS and 1.85% on VDD,  runs/028, before the
                      both at the register files      ECO
=======  ===========  ==============================  ==================

The top's sign-off loads each bank copy with the bank's own sign-off power
(75.0 mW), and read 383.8 mW for the whole block (runs/028).

The bank's supply pins are M6 pads. A pad is a single 0.032 um track between
two reserved tracks, each net takes both free tracks of one period, and a
group of two VDD and two VSS pads repeats every 2.688 um from y = 1.360 um
(48 groups, VDD at 1.360 and 1.424 um, VSS at 1.552 and 1.616 um above the
bank's port edge). The bank's own drop analysis takes these pads as ideal
sources, so the top must feed them often:

* The top's M7 straps (0.544 um) cross every pad, one strap of each net
  every 5.376 um (``TOP_STRAP_PITCH`` in ``flow/rlc_top/config.mk``), which
  is twice the bank's M5 strap pitch. VDD and VSS straps alternate 2.688 um
  apart, and the first strap centre is 2.84 um from the top's west edge.
* The pads connect to the straps by V6 arrays at a cut pitch of 0.34 um by
  0.08 um (``flow/rlc_top/pdn.tcl``). The lower wire of each pad pair keeps
  its array and the upper wire takes a single cut at the strap's centre,
  because arrays on both wires break the V6 spacing rule
  (``flow/rlc_top/post_pdn.tcl``).
* No strap may straddle a bank's edge, where its narrow arrays break the
  same rule.
* Over each register file slice of the landing buffer, a macro grid draws
  the M7 straps in place of the top's: VDD at the top's two places and VSS
  three times, 1.344 um apart (``TOP_LANDING_VDD_OFFSET`` and
  ``TOP_LANDING_VSS_OFFSET``, strap centres from the slice's origin), joined
  to the M8 mesh, with M4 to M7 stacks at the same 0.34 um by 0.08 um cut
  pitch. With the top's straps alone, each slice's VSS pins crossed one
  strap and read 2.05% of drop (run 026); with these, 1.50% (runs 027,
  028).

The bank abstract cuts each pad pin into pieces 2.688 um long, whose ends
lie 1.112 um past a multiple of that pitch from the bank's west edge, so
that the drop analysis loads each piece where the bank draws its current.
Every strap crossing must fall inside one piece
(``flow/rlc_top/bank_abstract.tcl``). If you rebuild the top's grid, keep
the strap pitch, the offset and the cut pitch, or derive them again with the
drop analysis of both levels.

Reserved M6 tracks
------------------

Every third M6 track of the bank (y = 0.144 + 0.192 k um above its port
edge, 675 tracks) is left free over the whole bank for the fabric buses that
cross it. The bank draws no shape on them and blocks each with a routing
blockage from edge to edge, and its abstract opens them, with the M6
obstruction stopping one M6 spacing short of each track. The top keeps them
empty too, with a routing blockage on each track over every bank. A bus that
you route over a bank on M6 must keep to these tracks. The south banks sit
0.032 um above the die edge, so that a bank mirrored about x keeps these
tracks on the top's M6 grid. The checks ``reserved_tracks_bank`` and
``reserved_tracks_top`` of ``make signoff`` fail on any M6 shape of either
level on them (``doc/checks.rst``).

Scan
----

In shift mode hold ``scan_en`` high and run both clocks at 10 ns. In
functional mode hold ``scan_en`` low, and ``scan_in`` is ignored. Each
``scan_in[i]`` shifts through chain ``i`` to ``scan_out[i]``, and every chain
is a plain delay line: each stage stores the complement of the one before
it (the scan flop has only QN), and an odd chain inverts once more at its
end.

===========  ==================  ===========  =============================================
Chains       Flops               Clock        Length
===========  ==================  ===========  =============================================
0 to 39      the top's own       core_clk     557 or 558 (runs/034)
40           the ring clock's    ring_clk     175 (runs/034)
41 to 56     ``u_bank_0``        core_clk     497 (runs/034), chains 0 to 15 of the bank
57 to 72     ``u_bank_1``        core_clk     the same
73 to 88     ``u_bank_2``        core_clk     the same
89 to 104    ``u_bank_3``        core_clk     the same
===========  ==================  ===========  =============================================

No chain holds more than 700 flops, mixes the clocks, or starts or ends on a
synchronizer. The synchronizer stages and the reset stages that clear with
the pin are not in any chain. The hand-off's scan chain files give the exact
length of each chain. A bank chain passes through the top without a
register, and every top scan input has a port buffer. The ring chain's two
ports take their budgets from ``ring_clk``. The order of each chain, with
the polarity that each flop stores, is in the hand-off's scan chain files.
The top's file lists chains 0 to 40, and the bank's file lists chains 0 to 15
of every bank copy.

Hand-off
--------

To write the hand-off, run::

    make handoff

It copies the files below into ``build/handoff/``, writes the pin files, and
lists every file in ``build/handoff/MANIFEST.txt`` with its sha256, its
source path and the target or run that made it, under the commit of the
repository (``git rev-parse HEAD``, marked ``-dirty`` when tracked files have
changes). It runs no layout step. If any source is missing or empty, it
names each one, removes any earlier hand-off and writes nothing, so run the
stage that makes the file first.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - File
     - Content
     - Made by
   * - ``rlc_bank/rlc_bank.lef``
     - abstract, with the reserved M6 tracks open, the supply pads in 2.688 um pieces and the
       bank's cuts along its port edge as obstructions
     - ``make bank-eco-views``, from the ECO bank's final database
   * - ``rlc_bank/rlc_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, functional mode, on the kit update's RC
     - ``make bank-eco-views``
   * - ``rlc_bank/rlc_bank_clock_SS.rpt``, ``_TT.rpt``, ``_FF.rpt``
     - clock insertion at the bank's port registers
     - ``make bank-eco-views``
   * - ``rlc_bank/rlc_bank.gds``
     - GDS
     - ``make bank-eco``
   * - ``rlc_bank/rlc_bank.v``
     - final netlist
     - ``make bank-eco``
   * - ``rlc_bank/rlc_bank_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - the bank ECO's sign-off run (``signoff run signoff/rlc_bank_eco.toml``)
   * - ``rlc_bank/rlc_bank_func.sdc``, ``_shift.sdc``
     - constraints of each mode
     - ``constraints/``
   * - ``rlc_bank/rlc_bank_pins.txt``
     - pin order
     - ``make handoff``, from the final DEF
   * - ``rlc_bank/rlc_bank_scan_chains.txt``
     - scan chain order
     - ``make bank-place``
   * - ``rlc_top/rlc_top.gds``
     - GDS with the ECO bank's GDS merged in
     - ``make top-eco``
   * - ``rlc_top/rlc_top.v``
     - final netlist
     - ``make top-eco``
   * - ``rlc_top/rlc_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - the top ECO's sign-off run (``signoff run signoff/rlc_top_eco.toml``)
   * - ``rlc_top/rlc_top_func.sdc``, ``_shift.sdc``
     - constraints of each mode
     - ``constraints/``
   * - ``rlc_top/rlc_top_pins.txt``
     - pin order
     - ``make handoff``, from the final DEF
   * - ``rlc_top/rlc_top_scan_chains.txt``
     - scan chain order of chains 0 to 40
     - ``make top-place``
   * - ``eco/``
     - the kit-update and ECO scripts named in ``HANDOFF_ECO_SCRIPTS``
     - the repository

The netlists leave out the fill, tap and decap cells, as the flow's final
stage writes them, and keep the tie cells. The SPEF files come from the
parasitics folder of each level's sign-off run
(``build/signoff/NAME/parasitics``), so they are there only after a sign-off
run on the same layout.

The timing views are written by ``flow/rlc_bank/timing_view.tcl``, each
corner in a session of its own, from the bank's functional constraints
without their ``set_driving_cell`` line, because the timing model would
otherwise count the clock port's driver into every arc. The script stops
unless it removes exactly one such line. The views time the routed bank on
the flow's own extraction (``6_final.spef``), not on sign-off's.

The target also fails if the timing views or clock reports that the top was
built on (its copies in ``build/rlc_top/eco/views``) differ from the ones handed
off, or if a signal pin of either level lies on no single edge of its die.
``make handoff-test`` runs ``tests/cases/handoff_sources.sh``, which hands
off stand-in files and must see the target refuse a missing source, a
missing ECO script, another timing view at the top and a pin off the edges.

The released build is the one after the kit-update ECO, and the target
takes it by default. Each source is a make variable, so you can point the
target at another build, such as the frozen one, without editing it:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Variable
     - Default
     - Files
   * - ``HANDOFF_BANK_GDS``, ``HANDOFF_BANK_NETLIST``, ``HANDOFF_BANK_DEF``
     - ``6_final.gds``, ``.v`` and ``.def`` in ``BANK_ECO_RESULTS``
     - the bank's layout
   * - ``HANDOFF_BANK_SCAN``
     - ``scan_chains.txt`` in ``BANK_RESULTS``
     - the bank's chain order, which the ECO keeps
   * - ``HANDOFF_BANK_LEF``
     - ``rlc_bank.lef`` in ``TOP_ECO_VIEWS``
     - the abstract
   * - ``HANDOFF_BANK_VIEWS``
     - ``BANK_ECO_RESULTS``
     - ``rlc_bank_CORNER.lib``
   * - ``HANDOFF_BANK_CLOCK_DIR``
     - ``BANK_ECO_REPORTS``
     - ``6_final_clock_CORNER.rpt``
   * - ``HANDOFF_TOP_BANK_VIEWS``
     - ``TOP_ECO_VIEWS``
     - the top's copies of the views and clock reports
   * - ``HANDOFF_BANK_SPEF_DIR``
     - ``build/signoff/rlc_bank_eco/parasitics``
     - ``SS.spef``, ``TT.spef``, ``FF.spef``
   * - ``HANDOFF_TOP_GDS``, ``HANDOFF_TOP_NETLIST``, ``HANDOFF_TOP_DEF``
     - ``6_final.gds``, ``.v`` and ``.def`` in ``TOP_ECO_RESULTS``
     - the top's layout
   * - ``HANDOFF_TOP_SCAN``
     - ``scan_chains.txt`` in ``TOP_RESULTS``
     - the top's chain order, which the ECO keeps
   * - ``HANDOFF_TOP_SPEF_DIR``
     - ``build/signoff/rlc_top_eco/parasitics``
     - as for the bank
   * - ``HANDOFF_BANK_ORIGIN``, ``HANDOFF_TOP_ORIGIN``, ``HANDOFF_VIEWS_ORIGIN``
     - ``make bank-eco``, ``make top-eco``, ``make bank-eco-views``
     - the makers, as the manifest names them
   * - ``HANDOFF_SIGNOFF_SUFFIX``
     - ``_eco``
     - the sign-off configuration named in the manifest's SPEF lines
   * - ``HANDOFF_ECO_SCRIPTS``
     - ``scripts/kit_update.py``, ``flow/kit.mk``, ``flow/eco.mk``,
       ``flow/eco/eco_round.tcl``, ``flow/eco/abstract_update.tcl``,
       ``flow/eco/clock_sinks.tcl`` and the routed repair hook that the
       top's first round sources (``tools/``)
     - files copied into ``eco/``

The ECO changes the bank, so its views are written again from the ECO's
database (``make bank-eco-views``), and the top's ECO is built on copies of
them. The bank's ECO reroutes some of its own wires near its pins, so its
abstract changes at the pin edge; the top's ECO routes against that abstract
(``flow/eco/abstract_update.tcl``) and routes again each top wire within 0.2
um of a changed shape (run 027). If you take a later bank ECO, route the
top against its new abstract in the same way.

The kit update's wire capacitance took one register's clock pin at the top,
at the far end of a 63 um leaf wire, over sign-off's 60 ps clock slew
limit at TT (64.6 ps, run 029). A third round of the top's ECO
(``flow/eco/clock_sinks.tcl``) moves each clock pin over 57 ps at TT, in
the layout tool's own timing, to the nearest leaf buffer on the same
parent net and routes both leaf nets again; it adds, moves and resizes no
cell. If a later update raises wire capacitance again, read the clock
slew at TT before anything else.

Each ECO layout has a sign-off run of its own for its parasitics
(``signoff/rlc_bank_eco.toml``, ``signoff/rlc_top_eco.toml``), which ``make
signoff`` runs.

What was not checked
--------------------

* The hand-off is ``make handoff`` on run 037's build at commit
  ``80ad778``, whose flow files are those of ``8dbe52e``. It ran after
  ``make signoff`` had ended.
* The SRAMs and register files have typical Liberty views only, so timing
  through them is an estimate with a 10% derate each way.
* The kit has one set of extraction rules, so the parasitics of SS, TT and
  FF come from the same extraction (``doc/checks.rst``).
* LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has
  no LVS deck, and took the SRAMs as their LEF pins (runs/013).
* The DRC deck ran on a sample of windows, 68 of 338 at the bank (runs/013)
  and 382 of 1,908 at the top (runs/021). Markers in rules that the kit's own
  blocks break too are not judged. Its deck also misses some gaps between via
  cuts at their short edges. The project's own checks ``via_spacing_bank``,
  ``via_spacing_top`` and their ``eco_`` keys measure every gap between two
  cuts of V1 to V9 over the whole GDS of both levels (``doc/checks.rst``);
  other rules are judged only in the sampled windows.
* The top's sign-off reads the bank through its abstract and timing views.
  Flat timing across the hierarchy is a check of the project's own
  (``doc/checks.rst``), and it does not judge slew, capacitance or fanout.
  ``make signoff`` runs those checks, and ran them in runs 036 and 037.
* The drop along a bank pad between a bank strap and the nearest top strap
  is estimated at 0.1% and is in neither level's analysis
  (``doc/design_review.rst``, R14).
* The bank's timing views are of functional mode only. Shift mode across
  the bank boundary is judged by the flat timing checks.
* The constraints source the sign-off command's SDC helper for
  ``at_mean_arrival``. Without it, name the reference register of each
  budget yourself.
* ``make handoff`` does not check that the SPEF files come from a sign-off
  run of the layout that it hands off, nor that the top's merged GDS holds
  the bank GDS that it hands off.
* The figures of this guide come from the runs that they name, not from the
  build that a given hand-off copies. Check the manifest's commit against
  those runs.
