RTL repair and the top's new layout
===================================

Release 1.0 had three defects in its RTL, each found by a bench test that
failed on it (``tb/README.rst`` lists the failing lines):

* A bank took 6 hits in 8 cycles on the west pair and 6 in 9 on the east
  pair, since a response credit reserved at T returns only after its line has
  left the crossbar's line pool, and the bank held 6 credits against that
  loop. Every bank now holds 9 response credits and each pool 9 lines. The
  bench's one-bank hit streams read 666 lines per 1,000 cycles on release 1.0
  and 1,000 on the repair (``bank_hit_lines_per_kcycle``).
* ``rlc_top`` did not pass ``PENDING_FILLS`` to its banks, so at 32 each bank
  kept 24 entries. Passing the parameter made the bank's own sign-off bench,
  which builds ``rlc_top`` around the bank, override the design's parameter,
  and the bank's netlist and mutants, which have no parameters, did not build
  in it. The count now lives in ``rtl/common/rlc_config_pkg.sv``, from which
  both levels take it, and ``tb/run.sh`` builds the 32-fill runs with a copy
  of that package.
* Misses of one set that were pending together all took the same free way,
  because a way became valid only at its install. A live, unmarked and
  uninstalled entry now reserves its victim way.

The bank's netlist grows by one flip-flop (25,217 cells, 7,902 flip-flops)
and its layout closes as before. The top's does not.

Size and scan
-------------

Nine-line pools take the top's synthesized logic from 44,324 cells (run 032)
to 54,297, with 27,617 flip-flops, against the size bar of 48,000 (1.5 times
the locked ``cells`` of 32,000). That setting comes from the top's estimate of
16,000 cells, which leaves out the line pools. No pool of fewer than eight
lines streams a line a cycle into one bank, and one more line in each of the
four pools already costs about 3,800 cells, so no design that meets
requirement 4 fits the bar. ``signoff/pending`` lists ``rlc_top*:size``.

The top's 27,423 core-clock scan flip-flops need 40 chains of at most 700, so
the top now has 41 chains of its own (chain 40 is the ring clock's) and 105
scan ports in all.

Placement and routing of the top
--------------------------------

With the slices' fences at 48 um, as before, they were 71% full, and global
routing stopped on 20 overflowed edges. Each later trial changed one thing
that the last one's reports pointed at. Every trial ran the top's flow with
four threads on the same bank.

=====  =================================================  ===========  ==============  ===============
Trial  Change                                             Fence fill   Route faults    Setup at route
=====  =================================================  ===========  ==============  ===============
1      nine-line pools, fences 48 um wide, corridor 36    71%          not routed      --
A      fences 52 um, corridor 30 um                       60%          186             --
D      fences 52 um, corridor 36 um                       65%          348             --
E      D, placement density 0.5                           65%          532             --
H      D, buffers moved into the fences they drive        65%          318             --
J      H, cells outside the fences padded by 1 site       65%          344             --
L      H, soft strips of 2 um along the fences' edges     65%          2               -21.2 ps
M      H, strips of 3 um                                  65%          2               -3.1 ps
N      L on the netlist that takes the package            65%          428             --
O      M on that netlist                                  65%          2               -18.1 ps
Q      O, ports cut at the 1 um edge band                 65%          385             --
S      O, ports cut at the first break of their wire      65%          0               -25.4 ps
=====  =================================================  ===========  ==============  ===============

Trials 1 to M ran on a netlist that read the bank as a black box for its
parameter (55,261 cells); from N on the netlist takes ``PENDING_FILLS`` from
the package (54,297 cells). The corridor under slice 2 stays close to what
the router can fill: one netlist with 2 um strips routed with two faults and
the other with 428. Trial S is the committed flow (commit ``b3c435d``).

The faults of trials A to J lay along the corridor edges of slice 2's fences
(y = 161 to 166 and 194 to 200 um, x = 160 to 185 um), most of them M2 and M4
end-of-line keep-outs. The corridor there holds the four pools' headers, age
bits and select logic, which fan out into all four slices. With the corridor's
cells against the fence edge, the wires that turn into the fence met the
cells' pins. Soft placement blockages along each fence's corridor edge left
two faults: M6 shorts of ``rsp_data[251]`` of each south bank with the bank's
own metal, 12 um inside the bank. The bank's abstract had made each port's
whole M5 wire, up to 41 um long, part of the pin, and the router reached that
port through the bank there. The abstract now adds to a port only the part of
its wire within the 1 um edge band, and the rest stays under the bank's M5
obstruction.

The same long ports made global routing take some east-bank response pins
inside the bank, where no horizontal track is free. These eight edges
overflowed in every trial until the abstract changed.

Sign-off of the result
----------------------

=====================================================  ==============================================
Run                                                    Result
=====================================================  ==============================================
``signoff run signoff/rlc_bank.toml -j 3 --record``    SIGNOFF PASS, 28 checks (06:44 to 09:20)
``signoff run signoff/rlc_top.toml --only slack,``     FAIL: setup -18.0 ps at SS, hold +5.6 ps at FF
``electrical -j 4`` on trial S                         (07:14 to 08:50)
Own layout checks on the flow's final DEFs             12 of 12 PASS: SLVT 8.5% top, 6.5% design, pin
                                                       sides, reserved tracks, channel 10.368 um
``make eco``                                           bank: PASS; top round 1 FAIL: 445 router faults
=====================================================  ==============================================

The top's worst setup path runs from ``u_ring_slave.request_address[6]`` to
``u_config.error_count[6]``. The kit update took the top ECO's own timing
from -25.4 to -63.4 ps before repair, and the repair changed 9,996 cells
(9% of the top, over the 5% bar) and routed 19,449 nets again, which left
445 faults in slice 3's fence and the corridor. The placed design holds
246,450 standard cells (``scripts/design_cells.py``), 25,217 of them in
each bank's synthesis.

Not checked
-----------

* No whole sign-off of ``rlc_top``, ``rlc_bank_eco`` or ``rlc_top_eco`` ran,
  and the project's flat timing, gate-level and ECO checks did not run on
  this layout.

* Trial F (the east pools' registers held in bands of the corridor under
  slice 3) reached -78.9 ps of setup at global route and was stopped. Trials B
  (fences 54 um, corridor 26 um), I (H with 54 um fences) and K (padding of 2
  sites, 646 faults) are not in the table: B and I were stopped before
  routing, and K was no better than J.
