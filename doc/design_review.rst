Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the
area, wire, timing and power budgets. The table keeps each fault that was
shown, with its failing case, its severity, the fix now in the plan and the
test or run that covers it. Bench runs are named as in
``designs/rlc_top.json``, and flow runs as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 31 of 32 entries busy, three misses leave the spine queue in
       three cycles. The first takes the last entry, and the second has no
       entry and no way back, or blocks the install that would free one.
     - high
     - The bank grants a request credit only while it holds a free buffer
       slot, a free entry and a free target row for each credit
       outstanding. A hit or merge gives its reservation back at the tag
       stage.
     - bench ``test=full``; pipeline model (doc/model.rst)
   * - R2
     - With every bank's head line for client 0, client 1's output idles.
       A 4-input, 2-output switch read head first saturates at 87.5% a
       port, below 1,900 lines per 1,000 cycles.
     - high
     - A line pool for each bank, read in age order for each client, 6
       lines deep for a west bank and 7 for an east bank (R6).
     - bench ``test=workload``, figure ``hit_lines_per_kcycle``
   * - R3
     - A crossbar lumped at the west end makes its east edge the busiest
       cut, about 2,350 wires against 1,969 tracks in a 90 um spine.
     - high
     - The crossbar is split into four 128-bit slices under the west pair's
       slices, and the spine is about 100 um high.
     - top global-route congestion and overflow, runs 007 and 009 (2,715
       overflowed edges, open)
   * - R4
     - After a core reset alone, entry 0 is allocated again for line B,
       and line A's fill arrives with id 0 and is returned as B.
     - high
     - The core reset's domain includes the fabric stops and the link layer,
       which reset with it. Credits start at zero and are granted after the
       reset. Each landing-buffer slot has an expected-fill bit.
     - bench ``test=core_reset``; message model (doc/model.rst)
   * - R5
     - Two lookups and one install a cycle, with an install as a tag
       read-modify-write of two cycles, need every bank's tag port.
     - medium
     - The victim is chosen at allocation and the entry keeps the partner
       tag of its SRAM word, so an install is one write. The way that a
       pending fill has chosen is reserved until the fill installs or is
       marked, so up to four misses of one set that are pending together
       take different ways. The first target of each entry is kept in
       flops.
     - pipeline model, hazard 5; bench ``test=mixed``; bench
       ``test=set_overlap``
   * - R6
     - A bank that streams one line a cycle needs as many response credits
       and pool lines as its credit loop is long, and four pools of 512-bit
       lines hold more flip-flops than the top's estimate allows for.
     - medium
     - The pool sends a line's credit in the cycle after the line is taken
       and the bank counts it on arrival, so the loop from a lookup at T to
       the next lookup on its credit is 6 cycles on the west pair and 7 on
       the east pair. The crossbar keeps 6 and 7 lines and grants a credit
       for each, with no midway registers on credit returns.
     - the one-bank hit streams of bench ``test=workload`` (figure
       ``bank_hit_lines_per_kcycle``, 1,000, and 833 and 857 on pools of 5
       and 6 lines); the top's synthesis of run 034 (47,757 cells against
       the bar of 48,000)
   * - R7
     - A serial fill handshake of 6 to 8 cycles with one request in flight
       a bank installs only 0.58 fills a cycle.
     - medium
     - The read scheduler pushes lines and announces each 2 cycles ahead,
       the bank books the install slot, and four fill line registers hold
       lines whose targets are still being answered.
     - bench ``test=workload``, figure ``fill_installs_per_kcycle``
   * - R8
     - A fill for an idle entry installs at the old address left in the
       entry, with no error recorded. At 48 entries the id needs 8 bits.
     - medium
     - An expected-fill bit for each slot, a dropped fill counted in
       ``ERROR``, and the id width derived from ``PENDING_FILLS``, which stays
       within 24 to 32.
     - bench ``test=ring``; ``test=entries`` of ``make
       bench-pending-fills-32``
   * - R9
     - With a gate enabled by the allocation write alone, entries keep a
       random valid state after power-up or scan shift.
     - medium
     - Every clock gate's enable includes the reset.
     - gate-level runs of the bank from all-ones and random starts (sign-off
       ``gatesim``, 22 of 22 items after commit 0e74876); the four-state
       reset runs of ``make gate-four-state`` keep every control output known
       on the RTL and netlist of both levels, but they pass with the reset
       taken out of these enables too, because the gates clock data registers
       only (tb/gate/README.rst)
   * - R10
     - A short core reset clears the ring hold register one ring edge after
       the core half acknowledged, and the ring half returns 0 as a good
       read.
     - medium
     - The core half of the handshake is reset by the ring reset taken into
       the core domain, and answers an access that meets a core reset with
       an error.
     - bench ``test=core_reset``; sign-off ``crossings``
   * - R11
     - The banks leave reset two to three cycles after the top, and the
       first credit pulses to the east banks are lost.
     - medium
     - The top's own logic takes as many reset stages as the farthest bank,
       credits are granted a fixed time after that edge, and
       doc/interface.rst states how long partners wait.
     - bench ``test=core_reset`` and the credit check at the end of every run
   * - R12
     - About 200 ps of clock insertion inside the bank uses up its output
       budget, and at FF the top's request queue launches into a bank
       register clocked 50 to 120 ps later.
     - medium
     - The top's tree reaches each bank's clock pin early by the bank's
       insertion delay at each corner, and flat timing checks every boundary
       path at SS and FF with 5 ps of hold margin kept in the bank.
     - flat timing of ``make signoff`` (doc/checks.rst), every boundary path
       by bank at SS and FF in both modes, and the bank clock boundary check
   * - R13
     - After a core reset, the home node, which is not reset, answers a miss
       request sent before the reset. A new miss request has taken the same
       fill id, so the endpoint returns the old line for the new request,
       installs it under the new tag and drops the new fill.
     - high
     - The link layer starts a new session with the home node after every
       core reset, before its first miss credit. The home node drops the old
       miss requests, the link layer drops every fill of one, and the home
       takes the invalidations that the reset discarded as acknowledged.
     - bench ``test=reset_stale``, fill monitor of the link partner (fails
       with ``+link_old_fills``); message model, fault 1
   * - R14
     - The top's drop analysis sees each bank as an abstract, and the plan
       gives power for single SRAMs only, so the four banks' current (about
       300 mW) could be missing from the top's mesh. The bank's own analysis
       takes its M6 pads as ideal sources, so neither level would see the
       drop above the pads.
     - high
     - The top's sign-off loads each bank copy with the power of the bank's
       own sign-off run (75.0 mW). The bank abstract cuts each supply pad
       into 2.688 um pieces, one for each bank M5 strap, so that the load
       reaches the pads where the bank draws it, and the top's M7 straps
       cross every pad of their net.
     - top sign-off ``power`` and ``ir`` (runs/021); the drop along the pad
       between a bank strap and the nearest top strap is estimated at 0.1%
       and is in neither analysis
   * - R15
     - A credit count shorter than its loop caps the invalidation rate: 8
       link credits on a 10-cycle loop and 4 bank credits on a 5-cycle loop
       take 4 invalidations in 5 cycles.
     - medium
     - The link holds 10 invalidation credits (``INV_CREDITS``) and each
       bank grants 5, with an invalidation buffer of 5.
     - bench ``test=bank_invalidations`` (figure
       ``bank_invalidations_per_kcycle``, 1,000, and 800 before the repair)
