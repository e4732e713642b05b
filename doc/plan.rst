Frascati-RLC plan
=================

Frascati-RLC is the remote-line cache of one scale-up endpoint of an AI
accelerator. Two on-chip clients send line reads for a peer accelerator's
memory, four address-interleaved banks look the line up, a hit returns the
64-byte line, and a miss sends one request on the link. The fill comes back
into a landing buffer, is installed in its bank and answers every read that
merged onto it. The peer's home node sends invalidations, and the endpoint
acknowledges each one once the line can no longer be returned from the cache
or installed by a fill in flight. The cache is read-only, so no line is ever
dirty and an eviction is silent.

The design is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, with 5% OCV). It
has two levels: the bank partition `rlc_bank`, hardened once and placed four
times (`u_bank_0` to `u_bank_3`), and the top `rlc_top`. What is seen at the
ports is in :doc:`interface`.

Clocks, resets and modes
------------------------

=============  =======  =====================================================
Clock          Period   Domain
=============  =======  =====================================================
``core_clk``   1.0 ns   everything but the ring slave
``ring_clk``   10 ns    ring slave and its half of the handshake, asynchronous
=============  =======  =====================================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` high. Uncertainty is 30 ps for setup and 8 ps for hold in both
modes.

Each reset is asserted asynchronously and released through a two-stage
synchronizer (`rlc_reset_sync`) in its own domain. Every other register is
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset, and every clock gate's enable includes the reset.

The core reset leaves the synchronizer and passes through a chain of four
reset registers before it reaches any logic, so that the whole endpoint leaves
reset on one edge. The top's registers of this chain (stages 1 and 2, and the
top's own 3 and 4) are cleared by the reset pin itself, so that a reset of any
length reaches the top's logic at the next edge and the banks two edges later.
The bank's two stages (`rlc_reset_pipe`) are plain registers, because the bank
takes the reset as a synchronous input.

=====  ==================================  ==================================
Stage  Top's own logic                     Banks
=====  ==================================  ==================================
1      top reset register                  top reset register
2      top reset register                  spine register at the bank
3      top reset register                  bank input register
4      top reset register, then logic      bank reset register, then logic
=====  ==================================  ==================================

The core half of the ring handshake is reset by the ring reset taken through a
synchronizer in the core clock domain, not by the core reset. How it answers an
access during or before a core reset is given in :doc:`interface`, section
"Register ring".

Bank partition
--------------

Ports
~~~~~

Every input goes to a register next to its pin and every output comes from
one. The credit signals are one-cycle pulses.

============================  ====  =====  ==========================================
Port                          Dir   Width  Meaning
============================  ====  =====  ==========================================
``core_clk``                  in    1      core clock
``core_rst_n``                in    1      synchronous reset from the top, active low
``scan_en``                   in    1      scan shift enable
``scan_in``, ``scan_out``     in    16     bank scan chains
``req_valid``                 in    1      lookup request
``req_client``                in    1      client number
``req_tag``                   in    16     client's request tag
``req_line``                  in    39     line address
``req_credit``                out   1      one request credit to the top's bank queue
``inv_valid``                 in    1      invalidation
``inv_line``                  in    39     line address
``inv_id``                    in    9      invalidation id
``inv_credit``                out   1      one invalidation credit to the top
``miss_valid``                out   1      miss request
``miss_line``                 out   39     line address
``miss_entry``                out   5      pending-fill entry
``miss_credit``               in    1      one credit of the top's miss queue
``fill_notice_valid``         in    1      a line for ``fill_notice_entry`` comes
                                           on the fill bus exactly 2 cycles later
``fill_notice_entry``         in    5      pending-fill entry
``fill_valid``                in    1      the fill bus carries this bank's line
``fill_data``                 in    512    the fill bus
``fill_credit``               out   1      one fill line register freed
``rsp_valid``                 out   1      response line
``rsp_client``                out   1      client number
``rsp_tag``                   out   16     client's request tag
``rsp_data``                  out   512    the line
``rsp_credit``                in    1      one line pool slot freed in the crossbar
``ack_valid``                 out   1      invalidation done
``ack_id``                    out   9      invalidation id
``flush``                     in    1      clear every line, mark every pending fill
============================  ====  =====  ==========================================

The credits that the bank grants (request, invalidation, fill) start at zero
in the top and are granted by the bank, one a cycle, once it leaves reset.
Those that the top grants (miss, response) are granted by the top in the same
way.

============================  =========  ==================================
Credit                        Count      Held by
============================  =========  ==================================
request                       up to 8    top's bank request queue
invalidation                  5          top's invalidation router
fill                          4          landing-buffer read scheduler
miss                          2          bank
response                      6 or 7     bank
============================  =========  ==================================

A lookup or an answer reserves a response credit at T, and the credit comes
back to the bank after its line has left the crossbar's line pool. The pool
sends the credit in the cycle after the line is taken, and the bank counts it
in the cycle it arrives at the bank's input register, so the loop takes 6
cycles for the west pair and 7 for the east pair, whose responses pass the
midway register. A bank streams one line a cycle when it holds as many
response credits as its loop has cycles, so the crossbar keeps a pool of 6
lines for each west bank and 7 for each east bank, and grants one credit for
each line. The bank's credit counter holds up to 7.

An invalidation credit takes 5 cycles from the bank's grant to the issue that
returns it, so the bank grants 5 and its invalidation buffer holds 5. The
link's invalidation credits (``INV_CREDITS``, 10) cover the 10 cycles from an
invalidation at the port to the next one sent on its credit, after the
acknowledge.

Units
~~~~~

=======================  =================================================================
Unit                     Content
=======================  =================================================================
Request buffer           8 requests, FIFO, written from the input register
Invalidation buffer      5 invalidations, FIFO
Issue                    one operation a cycle, by fixed priority: install, answer,
                         invalidation, lookup
Tag pipeline             tags in two ``fakeram7_128x64`` (ways 0 and 1, ways 2 and 3),
                         valid bits (512) and tree pseudo-LRU bits (3 a set) in flops
Pending-fill tracker     ``PENDING_FILLS`` entries in flops: line, victim way, partner
                         tag, first target, state; the one-cycle match of an address
                         against every entry
Target store             merged targets in one ``fakeram7_128x64``, one a row, as
                         per-entry lists with a free list of rows
Invalidation handler     clears a resident line's valid bit, marks matching entries,
                         sends the acknowledge
Data path                eight ``fakeram_256x128`` in two groups of four (ways 0 and 1,
                         ways 2 and 3), four fill line registers, response register
Miss sender              one unsent miss a cycle, while a miss credit is held
=======================  =================================================================

Pipeline
~~~~~~~~

An operation goes through three stages after the cycle in which it is issued.
Cycle numbers count from the issue cycle ``T``.

========  =========================================================================
Cycle     Work
========  =========================================================================
T         Issue picks the operation and drives the tag SRAM address. A lookup
          or an answer reserves a response credit. An install writes its tag word
          (new tag and partner tag) and sets its valid bit, unless its entry is
          marked or the invalidation now in C matches it.
C         Tag SRAM data out. A lookup or invalidation compares the four tags with
          the valid bits and matches its line against every entry. A lookup then
          hits (data SRAM read, pseudo-LRU touch), merges (target written to the
          target store) or allocates (entry, victim way, partner tag, miss). An
          invalidation clears the valid bit, marks every matching entry and sends
          its acknowledge. An install writes its data group. An answer reads the
          entry's next target.
D         Data SRAM or fill line register out, into the response register.
          An answer frees its target row, and its entry and fill line register
          after the last target.
========  =========================================================================

A hit request is in the bank input register in cycle 3 of the endpoint's
latency table, is issued from there in the same cycle, and leaves the response
register in cycle 6.

Entries
~~~~~~~

An entry is *live* from its allocation until its last target is answered. It
is *marked* by an invalidation or flush that matches it, and *installed* once
its install has written the tag word. A lookup merges only onto a live entry
that is neither marked nor installed. A tag hit takes priority over a match.

.. list-table::
   :header-rows: 1
   :widths: 26 60

   * - Rule
     - Reason
   * - The victim way is chosen at allocation
     - So that an install is one tag SRAM write. The allocation takes the
       first way that is neither valid nor reserved, and the way that the
       install in T writes counts as valid. Else it follows the pseudo-LRU
       bits, turning away from a half whose two ways are both reserved and
       then from a reserved way within the half. With all four ways
       reserved it takes the plain pseudo-LRU way. The allocation touches
       the way that it takes.
   * - A way is reserved for a pending fill
     - A way is reserved while a live entry of the same set that is
       neither marked nor installed has it as victim, because that entry's
       install will write it. A marked entry writes no tag, so its way is
       not reserved.
   * - Partner tags are refreshed
     - When an install writes a tag word, each live entry whose
       victim is the other way of that word takes the new tag. An
       allocation in C also takes the tag of an install in T to
       the same word. The bank reads an install's entry the cycle
       before T, so that read also takes the tag of the install
       then in T.
   * - Install writes at T
     - The only tag SRAM write. The data write follows at C, the
       stage where lookups read, so a lookup in C of the old line
       still reads the old data.
   * - Invalidation in C cancels the install in T
     - A match of the invalidation in C with the install in T
       cancels the tag write, the valid bit and the data write.
   * - Merge only before install
     - After the install, lookups see the tag. A lookup that
       matches an installed entry but misses the tags (the line
       was evicted or invalidated) allocates a new entry.
   * - Answers in a row
     - An answer that reads the target store blocks the next one
       of the same entry for one cycle.

Credits and reservations
~~~~~~~~~~~~~~~~~~~~~~~~

The bank grants a request credit only while the request buffer, the free
entries and the free target rows each exceed the credits outstanding, which
are the requests granted and not yet decided at C. A hit gives back its
reservation at C, a merge takes one target row and an allocation takes one
entry, so a request that reaches the bank always completes, with no replay
path.

Top
---

========================  ===========================================================
Unit                      Content
========================  ===========================================================
Client interface          port registers, an input FIFO of ``CLIENT_CREDITS`` for
                          each client, the bank hash
Bank request queues       one for each bank, 8 deep, two writes and one read a cycle,
                          sending while it holds bank request credits
Response crossbar         a line pool for each bank (6 lines west, 7 east), read in age order for
                          each client, one line a cycle to each client, in four
                          128-bit slices
Link interface            miss queues and a 4-to-1 miss arbiter, invalidation router
                          with per-bank queues, acknowledge merge, expected-fill bits
Fill landing buffer       eight ``fakeregfile_128x64`` side by side (512 bits), one
                          row for each fill id, and the read scheduler
Ring slave                ring frames in ``ring_clk``, request and acknowledge
                          handshake with the core-domain registers
========================  ===========================================================

The read scheduler keeps a queue of arrived fills for each bank, picks one
bank a cycle in turn among those with a queued fill and a fill credit, sends
the notice and reads the row, and drives the line on the fill bus so that it
reaches the bank's input register two cycles after the notice. A fill credit
stands for a free fill line register, so a fill whose bank has every register
busy stays in its landing-buffer slot until an entry of that bank is freed.

Registers midway along the spine cut the east pair's responses and the west
pair's fill bus and notices. They add one cycle of hit latency for the east
pair.

Cell count
----------

The specification estimates about 120,000 placed cells, of them about 16,000
of the top's own, and the top's size bar is 48,000 synthesized cells (1.5 x
the locked 32,000). The line pools of the response crossbar hold 26 lines of
512 bits (13,312 data flip-flops), the least that streams one line a cycle
into each bank: a pool of one line fewer takes 5 lines in 6 cycles on the
west pair and 6 in 7 on the east pair. The top's synthesis (run 034) counts
47,757 cells, 22,489 of them flip-flops, so the plan is 4 x 26,000 + 48,000 =
152,000 logic cells, without buffers, clock cells, fill, taps and decaps.

The placed design of run 034 counts as follows (``scripts/design_cells.py``
on both final DEFs before the ECO). Logic holds every standard cell but
buffers (``BUF*``, the ``HB*`` delay cells) and clock cells (clock gates and
the tree's buffers). Fill, tap and decap cells are not counted.

=====================  ========  ==========  ========  =========
Cells                  One bank  Four banks  Top       Design
=====================  ========  ==========  ========  =========
Logic                  26,027    104,108     48,061    152,169
Buffers                7,312     29,248      48,851    78,099
Clock cells            512       2,048       1,989     4,037
Placed standard cells  33,851    135,404     98,901    234,305
=====================  ========  ==========  ========  =========

After the ECO the bank holds 604 more cells from its repair and the top 6 more
(236,727 in the design). The logic is within 0.2% of the
plan (152,000).

Memories
--------

=======================  =============  ================  =========================
Macro                    Count          Where             Wrapper
=======================  =============  ================  =========================
``fakeram_256x128``      8 per bank     data              `rlc_sram_256x128`
``fakeram7_128x64``      3 per bank     tags, targets     `rlc_sram_128x64`
``fakeregfile_128x64``   8 at the top   landing buffer    `rlc_regfile_128x64`
=======================  =============  ================  =========================

That is 52 SRAMs. The kit ships no model that matches the pins of the 128x64
SRAM and the register file, so the project has its own (`tb/models`). The SRAM
Liberty views are single typical views, so timing through them is an estimate
and takes the 10% derate.

Hit latency
-----------

=====  ==================================================
Cycle  Stage
=====  ==================================================
0      request registered at the client port (acceptance)
1      input FIFO bypass, hash and route register
2      send register of the bank request queue
3      bank input register, issue, tag SRAM read
4      tag compare and pending-fill match
5      data SRAM read out
6      bank response register
7      crossbar line pool
8      client response register
=====  ==================================================

The east pair's responses pass one midway register, so a hit takes 8 cycles
through a west bank and 9 through an east bank, against the limit of 10.

Bank floorplan
--------------

The bank is a 1:2 rectangle whose long edge faces the spine (the bottom edge in
R0). Its core is twice the area of its cells and SRAMs, so that the cells, the
taps and the SRAMs fill half of it. The die equals the core, because the banks
touch the top's die edges. Sizes are derived from the synthesis of run 002
(``runs/002-bank-synthesis.rst``) at 28 pending fills, the value first chosen.

=============================================  ==============
Quantity                                       Value
=============================================  ==============
Cell area                                      4,128.9 um2
SRAM area (8 x 16.72 x 84 + 3 x 16.72 x 21.6)  12,319.3 um2
Core area at 50% utilization                   32,896.4 um2
Height, sqrt(32,896.4 / 2), rounded up         129.6 um
Width                                          259.2 um
Utilization at synthesis, run 002              49.0%
=============================================  ==============

The height is rounded up to a multiple of 2.16 um, which is a whole number of
rows (0.27 um) and of M4 tracks (0.048 um), so that an SRAM flush with the top
edge has its M4 pins on track. The outline is 8.8 um narrower and 4.4 um lower
than the first estimate of 268 um by 134 um, so the top's die becomes 528.4 um
by 359.2 um by the formula of `Top floorplan`_.

``PENDING_FILLS`` was then set to 24 (run 008), which takes 300 um2 of cells
off the bank. The outline is kept. The frozen RTL (run 022) synthesizes to
16,427 um2 of cells and SRAMs, 48.9% of the core, and the outline one grid step
lower would hold 50.6%, so this outline is the smallest on the grid that keeps
the bank at or below 50%. The outline at 50% would be 254.88 um by 127.44 um, which
takes 4.3 um of width from the channels, and the trial route of run 004
already read 103% in the tag channel.

The eight data SRAMs stand along the top edge as four mirrored pairs, one pair
for each 128-bit slice (group 0 and group 1 of that slice). Group 0 is mirrored
(MY) and group 1 is not, so the pins of both face the channel between them,
and the pairs stand back to back. The tag and target SRAMs stand in one column
between slices 1 and 2, mirrored, with their own channel on their pin side.
Every SRAM is flush with the top edge, and each data SRAM with its neighbour.
The three SRAMs of the tag column stand 2.16 um apart, because abutted they
left two M4 spacing faults at their shared edges in the routing of run 011.

=============================  ========================================  =========
Region                         x (um)                                    Width (um)
=============================  ========================================  =========
Slice 0 and slice 1 pairs      0 to 55.58, 55.58 to 111.16               55.58 each
Tag column and its channel     111.16 to 127.88, 127.88 to 148.04        16.72, 20.16
Slice 2 and slice 3 pairs      148.04 to 203.62, 203.62 to 259.2         55.58 each
=============================  ========================================  =========

A pair channel is 22.14 um wide. It takes the 534 signal pins of its two SRAMs
(128 data in, 128 data out, 8 address and 3 control pins each) on M4 over
84 um, and offers about 1,070 vertical M3 and M5 tracks, twice the pins. Its
rows are 18.1 um wide between the 2 um halos, more than the 14 um below which
a row gets no tap. The tag channel gets the rest of the width (20.16 um). The
logic band along the port edge is 129.6 - 84 = 45.6 um high.

Every signal pin is on the bottom edge, on M5 (0.024 um by 0.5 um), clear of
the M5 supply straps. Each slice's 128 ``fill_data`` bits lie under the left
half of its pair and its 128 ``rsp_data`` bits under the right half, in bit
order. The 227 other pins lie under the tag column and its channel: scan
chains 0 to 7 at the left end, then the request, invalidation, clock, reset,
scan enable, flush, fill, response, miss and acknowledge pins, and scan chains
8 to 15 at the right end.

The bank routes on M2 to M6. Every third M6 track (y = 0.144 + 0.192 k um) is
left to the top's fabric buses over the whole area. The track grid of M6 holds
only the other two tracks, and a routing blockage covers each reserved track
from edge to edge, so that no off-track jog or via of the bank lands on it.

The power grid has M1 and M2 rails, M5 straps of 0.12 um (a VDD and VSS pair
every 2.688 um, crossing the SRAMs and taking their M4 supply pins), and the
M6 pads that are the bank's supply pins. A pad is a single 0.032 um track,
because M6 allows a wide wire only at 0.072 um spacing, which does not fit
between two reserved tracks. Each net takes both free tracks of one period,
and a group of two VDD and two VSS pads repeats every 2.688 um from
y = 1.360 um (48 groups). Both pitches are half the platform's, because the
bank's share of the static drop is 0.5%. At 5.376 um the placed bank read a
drop of 1.28% (VDD) and 1.51% (VSS), and at 2.688 um 0.66% and 0.64%, in the
layout tool's estimate at SS with its default activity and no clock tree
(run 004). The pins still over 0.5% (8 on VDD, 5 on VSS) are the clock gates
of the fill lines and of the response register, which drive all their flops
until the clock tree is built, and cells next to them.

Each flip-flop but the synchronizer stages is swapped for its scan twin
(SDFH) after the floorplan. After global placement the flops are cut into 16
strips of equal count from left to right, and each strip is stitched into
one chain, up its left half and down its right half. SDFH has only QN, so each
stage stores the complement of the stage before it. Where a chain is odd, its
end cell inverts once more, so ``scan_out[i]`` repeats ``scan_in[i]`` delayed
by the chain length. The flow writes the order and the stored polarity of
each flop to ``scan_chains.txt`` beside the placed layout. The chain lengths
are given in :doc:`integration`, section "Scan".

Top floorplan
-------------

The die is a rectangle with a horizontal spine from the client edge (west) to
the link edge (east). The banks sit north and south of the spine as mirrored
pairs: `u_bank_0` north-west (R0), `u_bank_1` south-west (MX), `u_bank_2`
north-east (R0) and `u_bank_3` south-east (MX), each with its port edge on the
spine. The client interface, the request queues' hashing, the crossbar
arbiters and the ring slave are at the west end. The crossbar's four 128-bit
slices and their line pools sit under the matching slices of the west pair.
The link interface and the landing buffer are at the east end.

The busiest cut is the channel between the west and east pairs. The wires that
cross it are:

=====================================  =====
Bus                                    Wires
=====================================  =====
responses of the east pair (2 x 530)   1,060
fill bus to the west pair              512
requests to the east pair (2 x 57)     114
invalidations (2 x 49)                 98
miss requests (2 x 45)                 90
notices, fill valid, acknowledges      34
credits, flush, reset                  14
bank scan chains (2 x 33)              66
Total                                  1,988
=====================================  =====

M4 and M6 run along the spine (horizontal in ASAP7), with pitches of 48 nm and
64 nm. After the supply via stacks about 60% of the tracks are usable. The
responses on M4 need 1,060 x 0.048 / 0.6 = 85 um, and the fill bus on M6 needs
512 x 0.064 / 0.6 = 55 um, which leaves 30 um of M6 (280 tracks) and the M3,
M5 and M7 jogs for the 414 narrow wires. The spine is therefore 100 um high.

The layer plan follows the wire planning of links of about a thousand wires
by layer in Cortadella, de San Pedro, Nikitin and Petit, *Physical Aware
System Level Design for Tiled Hierarchical Chip Multiprocessors* (slides
"Link width: how many wires?" and "3D Wire Planning"). The four banks, one
hardened block in two orientations, follow the regular floorplan of the same
work (slides "Regular floorplan"), which keeps one design effort for every
copy and the same timing at each.

The bank outline is 259.2 um by 129.6 um (its port edge is the long edge), as
placed in run 004 and abstracted for the top in runs 005 to 007. The die is
2 x 259.2 + 10.368 = 528.768 um wide. The channel between the pairs is
10.368 um wide, within the limit of 12 um. It is a multiple of 1.728 um, the
least common multiple of the M3, M5 and M7 track pitches and the cell site,
so the east pair's pins fall on the top's tracks as the west pair's do.

The die is 0.032 + 2 x 129.6 + 100.128 = 359.36 um high, rounded up to
359.37 um, a whole number of rows. A bank mirrored about x keeps its M6
tracks on the top's M6 grid only when its lower edge lies half an M6 pitch
(0.032 um) off that grid, so the south banks sit 0.032 um above the die edge.
The spine of 100.128 um starts the north banks on the grid, and they end
0.01 um below the die's north edge. The banks touch the west and east edges.

Power grid
----------

=====  ======================================================  =============
Level  Layers                                                  IR-drop share
=====  ======================================================  =============
Bank   M1 and M2 rails, M5 straps, M6 pads off the reserved    0.5%
       tracks as supply pins
Top    M1 and M2 rails in the spine, M7 straps landing on the  2.0%
       bank pads, M8 and M9 mesh
=====  ======================================================  =============

The shares add up to the 2.5% limit, because the drops of the two levels add.
The top is fed at the chip's bump array, one VDD and one VSS bump every 50 um,
each as source points on the M9 straps under a 16 um pad. SRAM power for IR
analysis is 4.0 mW for each 256x128, 1.2 mW for each 128x64 and 1.5 mW for
each register file.

Scan and clock gates
--------------------

Every functional flip-flop is a scan flip-flop, except the synchronizer stages.
Chains stay in one clock domain, hold at most 700 flip-flops and never start or
end on a synchronizer. The bank has 16 chains, and the top 32 of its own.
Clock gates take ``scan_en`` as their test enable. The fill and response
lines, the line pools and the pending-fill entries are clock-gated.

Clock insertion at the bank
---------------------------

Every path across the bank boundary starts and ends at a register. The top's
clock tree reaches each bank's clock pin early by the bank's own insertion
delay at each corner, taken from the bank's timing view, so that the bank's
port registers and the top's spine registers share one edge. Flat timing
checks every path between a bank and the spine at SS and FF, and the bank
keeps 5 ps of hold margin of its own, because hold inside a block reads worse
flat than alone.

Boundary budgets
----------------

Every path across the bank boundary runs between a register in the bank and a
register on the spine, and its budget counts from the mean clock arrival at
the bank's registers. The 30 ps setup uncertainty is taken inside the bank's
share.

=======  ====================================================  ==========  ===========
Port     Path inside the bank                                  Bank keeps  Outside
=======  ====================================================  ==========  ===========
Output   output register, clock-to-output, port buffer, wire   300 ps      700 ps
Input    port buffer, short wire, input register setup         200 ps      800 ps
=======  ====================================================  ==========  ===========

An output needs its register's clock-to-output (about 100 ps for SDFHx1 at SS
with its load) and a buffer and wire to the pin, so the bank keeps 300 ps and
gives the top 700 ps for the spine wire and the spine register. An input goes
straight to a register next to its pin, so the bank needs only the port
buffer, a few um of wire, the register's setup and the register's offset from
the mean clock arrival (at most 30 ps). It keeps 200 ps and gives the top
800 ps. In run 003 the slowest output used 209 ps of its 270 ps, and the
slowest input 83 ps of its 170 ps, with ideal clocks.

The minimum delays are 0 in both directions, the earliest that a spine
register can change, so the bank must meet hold at its port registers on its
own.
The inputs are driven by a BUFx4 cell, the strength of a spine repeater, and
each output drives 10 fF, a spine register or repeater about 50 um away
(0.17 fF/um of wire and its input pin). The scan ports take the same budgets
in functional mode. In shift mode, at 10 ns, ``scan_in`` and ``scan_out`` take
5,000 ps outside and the other ports keep their functional budgets.

These values stand in the bank's configuration (``signoff/rlc_bank.toml``) and
in its two SDC files.
