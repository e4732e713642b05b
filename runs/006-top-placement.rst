Top placement
=============

This run took the top from the netlist of run 005 through floorplan, power
grid, scan swap, timing-driven global placement at SS and FF, scan stitching,
repair and detailed placement (``make top-place``, 4 threads, about 2 minutes
a trial). Four trials were needed before the placed top met the target of
-50 ps worst setup slack. They used views of a bank placed at 32 entries, with
the outline and ports of run 004. Timing is setup at SS in functional mode on
estimated wires, and hold at FF with ideal clocks.

Floorplan
---------

The floorplan is the one of doc/plan.rst, "Top floorplan": a die of
528.768 um by 359.37 um (190,023 um2, core equal to die), the banks as
mirrored pairs placed on the top's tracks, a 10.368 um channel and a spine of
100.128 um. The eight landing-buffer register files stand side by side
halfway up the spine at the east end, 4 um apart so that each one's pins can
reach M5, and 12 um from the east edge for the link port registers. The
client, ring and scan ports are on the west edge of the spine and the link
ports on its east edge, spread over M4 and M6. ``core_clk`` and ``core_rst_n``
enter on M5 at the north edge, in the channel between the pairs. That is the
only gap in the die's edge that leads to the middle of the spine, so the clock
tree starts at equal distance from both ends, and the reset synchronizer sits
beside the four bank reset registers. Over each bank, 675 routing blockages
keep the bank's reserved M6 tracks empty.

Trials
------

=====  ================================================  ========  ==========  ========
Trial  Change                                            WNS       TNS         Hold
=====  ================================================  ========  ==========  ========
A      crossbar registers fenced over the spine's        -611.6    -97,018     -10.8
       height, no timing repair after placement
B      fences with the slices' own gates, channel        stopped   --          --
       blocked, setup repair after placement
C      channel rows removed instead of blocked           -58.4     -370.5      -10.3
D      bank scan ports moved to the ends of the edge     -23.4     -97.6       -10.0
=====  ================================================  ========  ==========  ========

Times are in ps.

Trial A. The placer keeps every cell that is not in a fence out of it. Fencing
the 13,408 crossbar registers over the whole height of the spine under the four
west slices therefore pushed the client interface, the queues and all the
crossbar's gates into the 37 um column between slices 1 and 2 and into the
10 um channel north and south of the spine. The worst path, a client response
register to its port 55 um away, ran through buffers at (262, 46) and
(260, 30), in the south channel, and took 1,181 ps. The floorplan's own timing
repair had also sized gates into cells of the dont-use list (767
``INVxp33``), because that step ran before the list was applied.

Trial B. Each fence now spans only the response pins of its slice, widened
westwards, and holds the slice's registers together with the gates that feed
them alone (9,216 gates, traced through the fan-in). A dont-use hook runs
before the floorplan's repair, and a setup repair follows global placement.
The placement blockage over the channel covered its tap and end cells, and
detailed placement stopped on them.

Trial C. The channel's row pieces are removed with their tap and end cells
(960 rows), which keeps cells out without a blockage. All 14 failing endpoints
were the scan outputs of the east banks::

    u_bank_2/scan_out[13] (rlc_top)      scan_out[77] (output)                 -58.35
    u_bank_2/scan_out[12] (rlc_top)      scan_out[76] (output)                 -44.10
    u_bank_3/scan_out[12] (rlc_top)      scan_out[92] (output)                 -39.93

Such a path takes 194 ps inside the bank and 334 ps over some 500 um of
buffered wire to the west edge, against 470 ps that the functional mode's
500 ps output delay leaves.

Trial D. The banks' scan ports now sit at the end of the west edge nearest
their bank, the east bank outermost, which takes about 45 um off each of those
paths. The worst slack is -23.4 ps, all of it still on east bank scan outputs.

What was not checked
--------------------

* The scan outputs of the east banks cannot meet the functional mode's 500 ps
  output delay from the west edge. They matter only in shift mode, at 10 ns.
* Hold is read with ideal clocks, before any hold repair.
* Global-route congestion is in run 007. Nothing was routed in detail.
