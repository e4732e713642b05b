Frascati-RLC protocol models
============================

Two Murphi models check the endpoint's coherence protocol before its RTL is
trusted with it. The message model follows requests, misses, fills,
invalidations and acknowledges between the clients, the endpoint, the link and
the peer's home node. The pipeline model steps one bank cycle by cycle through
the stages and tables of :doc:`plan` ("Pipeline", "Entries", "Credits and
reservations"), together with the parts of the top and the link that feed it.
Both are checked with rumur, which turns a model into a C program that visits
every reachable state.

Running the models
------------------

You need the Debian package rumur (version 2025.02.02 was used) and a C
compiler. From the top of the repository:

.. code-block:: console

   make -C model          # both models
   make -C model faults   # every planted fault

The verifiers are generated, compiled with ``cc -O2 -mcx16`` and run in
``build/model/`` with 2 threads and a limit of 300 s each. ``make -C model``
fails if a model reports an error or has no verdict within the limit, and
``model/check.sh`` treats a crash or a missing verdict the same way. The trace
of a failing run is in ``build/model/NAME.log``.

Each model has a ``FAULT`` constant, 0 for the design as specified. The
``faults`` target sets each planted fault in turn in a copy of the model. A run
with a fault passes only if the verifier reports an error, and the target fails
at the end if any fault was not caught.

Results
~~~~~~~

These figures come from one ``make model`` run of these models, with 2 threads
on the project's machine.

==========  =========  ========  ========
Model       States     Time      Result
==========  =========  ========  ========
messages    325,014    19 s      no error
pipeline    1,633,806  96 s      no error
==========  =========  ========  ========

Message model
-------------

``model/messages.m`` holds two clients, the endpoint, the link and the home
node. The endpoint is one cache that holds one line at a time, with
pending-fill slots onto which reads merge, an invalidation queue and a response
queue for each client. The home node keeps, for each line, its version, whether
the endpoint may hold it and the invalidations that wait for their
acknowledge. A write bumps the line's version and sends an invalidation, or
only bumps the version when the endpoint cannot hold the line. Every transfer
is a rule of its own, so transfers on different ports overtake each other
freely, and the delay of every transfer is free.

=================================  =======
Item                               Size
=================================  =======
Clients                            2
Requests outstanding per client    1
Request credits per client         1
Response credits per client        1
Lines                              2
Lines held by the cache            1
Pending-fill slots                 2
Miss credits                       2
Invalidation credits               2
Versions of a line held at once    4
Core resets                        1 a run
=================================  =======

Versions are kept relative to the oldest one still held anywhere, so the home
can write a line any number of times. The home holds a write back while four
versions of the line are still held. Fills carry the version that the home read
when it served the miss request.

=====================  =============================================================
Property               Check
=====================  =============================================================
Data                   A response carries the requested line, in a version that no
                       acknowledged invalidation had removed when the request was
                       accepted, and no newer than the home's.
Order                  A response is never older than one that the client had
                       received before the request was accepted. Acknowledges
                       reach the home in the order of its invalidations.
Ownership              A fill is taken only by the slot whose miss request it
                       answers. A fill for a slot with no miss outstanding, which
                       the link may send at any time, is dropped.
Unexpected messages    A response for a tag with no request, a second response for
                       a tag, an acknowledge with none outstanding, or a second
                       miss request or fill for one slot, is an error.
Credits                Every credit count is conserved, and no transfer is sent
                       without a credit.
Deadlock freedom       From every state after the reset, a state with no request
                       and no invalidation outstanding can be reached, and no state
                       is stuck.
Core reset             One core reset a run, in any state. It clears the endpoint,
                       both clients and the link, as :doc:`interface` "Resets"
                       states. The fills in flight on the link are dropped, which
                       is the link layer's new session after a reset.
=====================  =============================================================

Because the reset is allowed once, every state reached before it is reached
again after a reset in the start state, and the deadlock check is made there.

Pipeline model
--------------

``model/pipeline.m`` advances one bank and its partners by one clock cycle a
rule. In each cycle the partners choose whether a request reaches the bank
input register, whether the home writes a line and sends its invalidation, and
whether the link delivers a fill or a stray fill. The bank then evaluates D, C
and T from the registers at the start of the cycle, as the RTL does.

=============================  =============  ======================
Bank item                      Model          Design
=============================  =============  ======================
Sets                           1              128
Ways                           2, one word    4, two words
Lines                          2              every tag
Pending-fill entries           2              32
Target store rows              2              128
Fill line registers            2              4
Request buffer and credits     2              8
Invalidation buffer, credits   1              4
Response credits               2              9
Miss credits                   1              2
=============================  =============  ======================

The stages follow :doc:`plan` "Pipeline":

* Issue takes one operation a cycle by the priority install, answer,
  invalidation, lookup. A lookup or an answer needs a response credit.
* At T an install writes its tag word (its tag and its partner tag) and its
  valid bit, unless its entry is marked or the invalidation in C matches its
  line. It refreshes the partner tag of every live entry whose victim is the
  other way of the word.
* The partner tag of an install is read from its entry in the cycle before T,
  as the bank's notice stage reads it, and takes the tag of an install in T in
  that cycle when the two write the two ways of the word. This adds no state
  to the search, because the value read always equals the entry's refreshed
  partner tag, and fault 10 leaves the forwarded tag out.
* At C a lookup compares the tags read at T with the valid bits and matches
  every entry as registered at the start of the cycle, so an entry that D
  frees in the same cycle still matches, as in the bank. It hits (data read,
  pseudo-LRU touch), merges onto a live entry that is neither marked nor
  installed (a target row is written), or allocates (victim way, partner tag,
  miss). An allocation in C takes the tag word of an install in T. An
  invalidation clears the valid bit, marks every matching entry and is
  acknowledged. An install writes its data, and an answer reads its target.
* A way is reserved while a live entry that is neither marked nor installed
  has it as victim. The way of an install in T counts as valid, even when the
  install is cancelled. An allocation takes the first way that is neither
  valid nor reserved. Otherwise it takes the pseudo-LRU way, or the other way
  when only the pseudo-LRU way is reserved. With both ways reserved it takes
  the pseudo-LRU way.
* At D the response leaves from the data SRAM or the fill line register. The
  last answer of an entry frees it and its fill line register.
* An answer that reads the target store blocks the next answer of its entry
  for one cycle.
* The bank grants a request credit while the request buffer's capacity, the
  free entries and the free target rows each exceed the credits outstanding.

The partners are as follows. The top sends a request whenever it holds a
credit. The link takes a miss request the cycle after the bank sends it, and
the home reads the line then, but the fill returns after any delay. The top
sets the expected-fill bit when the miss request leaves, and drops a fill whose
bit is clear. The landing buffer's scheduler sends the notice of the first
landed line as soon as it holds a fill credit, and the line reaches the bank two
cycles later. The crossbar returns one response credit a cycle. Every credit
that the bank grants starts at zero after a reset and is granted one a cycle.

Data is tracked for one watched write at a time, chosen by the home at any
write. A copy of the watched line is old if the home read it before that
write, and a request is late if it reached the bank after the write's
acknowledge. The watch ends when no old copy is left, and can start again at a
later write. Any stale response involves one write, and some run watches it.

=====================================  ==============================================
Property                               Check
=====================================  ==============================================
No second entry for a line             An allocation never happens while the line is
                                       resident, or while a live entry of the line is
                                       neither marked nor installed.
A marked fill is never installed       No valid way holds an old copy of the watched
                                       line after the acknowledge.
A marked fill answers its targets      Deadlock freedom, below.
Partner tags                           For every valid way, the tag SRAM holds the
                                       line that the way holds.
One way a line                         No line is valid in two ways.
Victim ways                            No two live entries that are neither marked
                                       nor installed have the same victim way. The
                                       bank shares a way only when every way of the
                                       set is reserved, which takes more pending
                                       fills than the model's two entries.
Reservations never overbook            The credits outstanding never exceed the free
                                       entries or the free target rows, and every
                                       allocation and merge finds one.
Landing buffer                         A slot is written only when empty, a stray
                                       fill is dropped, and a miss request leaves only
                                       when its slot has no fill in flight.
Data                                   A hit or answer returns the requested line, and
                                       a late request never gets an old copy.
Ownership                              A line that reaches the bank belongs to a live
                                       entry that sent its miss request.
Answers                                An entry is freed with no target left, and no
                                       merge joins an entry whose answers have begun.
Credits                                Request, response, invalidation, fill and miss
                                       credits are conserved.
Deadlock freedom                       From every state after the reset, a state with
                                       no request, entry or invalidation outstanding
                                       can be reached.
Core reset                             One reset a run, in any cycle. It clears the
                                       bank, the top and the link. The tag SRAM keeps
                                       its contents.
=====================================  ==============================================

Findings
--------

Read order needs a rule for the home node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the home serves a miss request of a line while its invalidation of that line
waits for the acknowledge, a client can read the line's new version and then
its old one. The interface allows this, because the old version may be returned
until the acknowledge is sent, but it breaks read order within one client. The
model keeps the rule that the home holds such a miss request, and planted fault
8 of the message model removes it. With the rule, no order error is found.

The counterexample, with versions v0 to v2 of line A:

#. Client 0 reads A. It misses, and miss request M1 leaves.
#. The home writes v1 and sends invalidation I1. The endpoint marks M1's entry
   and acknowledges.
#. Client 1 reads A. M1's entry is marked, so miss request M2 leaves. The home
   serves M2 with v1, and the endpoint answers client 1 and installs v1.
#. The home writes v2 and sends invalidation I2, which the link delays.
#. The home serves M1 with v2. M1's fill answers client 0 with v2 and is not
   installed.
#. Client 0 reads A again before I2 reaches the bank. It hits v1.

The smallest fix is a sentence in :doc:`interface` "Invalidation": the link
must not deliver a fill whose data the home read after sending an invalidation
of the same line until the endpoint has acknowledged that invalidation. The
endpoint needs no change.

No counterexample against the plan's pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model finds no error at the sizes above, with the decisions listed
below. Every planted fault except fault 4 is caught, so the checks do fail when
one of those rules of the plan is broken.

Planted fault 4 is out of reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault 4 lets a lookup merge onto an installed entry. It can show only
if a lookup misses the tags while an installed, unmarked entry of its line is
still live, so the line must have left the tags during the entry's answers. An
invalidation marks the entry, and two pending fills never share a way, so the
line can only be evicted by the install of a miss allocated after its own
install. In the model that needs a third line, and a third entry because the
new read of the line needs a request credit while both entries are live. It
also needs a crossbar that holds response credits, because answers issue ahead
of lookups. The fault run visits exactly the states of the run without a
fault, so at these sizes the faulty rule is never used. A trial of an earlier
revision with three entries gave no verdict in 300 s at over 5.6 million
states, so the sizes are not raised for this fault. The rule is left to the
testbench ("Merge after install" below) and to the assertion in
``rlc_bank_pending_fills`` that a merge never joins an installed entry or one
whose answer is in C or D.

The lookup in C matches every entry as registered at the start of the cycle,
as the bank does, so an entry whose last answer is in D still matches. Planted
fault 8 (a merge onto a marked entry) uses this, and first fails on the merge
onto an entry whose answers have begun, a marked entry's last answer being in
D, before a stale response is returned.

Planted faults
--------------

These figures come from one ``make -C model faults`` run of these models, with
2 threads on the project's machine. The state count of a failing run varies
between runs, because the two threads share the search. Fault 9 took 199 s
here and 291 s in a run of an earlier revision on a loaded machine, which is
close to the limit of 300 s. Its liveness check makes many passes over the
states that cannot finish. Fault 4 is not caught, so the ``faults`` target
fails (see "Planted fault 4 is out of reach").

=========  =====  ===================================================  ===================================================  =========  =====
Model      Fault  Planted fault                                        Caught by                                            States     Time
=========  =====  ===================================================  ===================================================  =========  =====
messages   1      the core reset keeps the fills in flight on the      a miss request sent while its slot still has a fill  10,101     0 s
                  link                                                 in flight
messages   2      the expected-fill bit is set at allocation           a fill with no miss outstanding taken                37         0 s
messages   3      a lookup merges onto a marked fill                   a response returns a version removed before the      33,265     1 s
                                                                       request
messages   4      a marked fill is installed                           the same                                             38,423     1 s
messages   5      a marked fill answers none of its merged reads       deadlock                                             267,250    8 s
messages   6      the endpoint takes invalidations in any order        acknowledges out of order                            324        0 s
messages   7      the home keeps waiting for invalidations that a      acknowledges out of order                            1,067      0 s
                  core reset discarded
messages   8      the home serves a miss request while its             a response older than one the client already had     589,206    17 s
                  invalidation of the line waits
pipeline   1      an invalidation in C does not cancel the install in  a way holds a line removed by an acknowledged        1,857      0 s
                  T                                                    invalidation
pipeline   2      an install does not refresh the partner tags         the tag word does not match the lines of its ways    12,520     1 s
pipeline   3      an allocation in C does not take the tag word of     the same                                             27,304     1 s
                  the install in T
pipeline   4      a lookup merges onto an installed entry              not caught, no error found                           1,633,806  95 s
pipeline   5      request credits are granted while free entries and   the reservations overbook                            46         0 s
                  rows equal the credits outstanding
pipeline   6      the expected-fill bit is set at allocation           a fill with no miss outstanding taken                100        0 s
pipeline   7      the core reset keeps the fills in flight on the      a miss request sent while its slot still has a fill  3,866      0 s
                  link                                                 in flight
pipeline   8      a lookup merges onto a marked entry                  a merge joins an entry whose answers have begun      10,899     0 s
pipeline   9      a marked entry answers none of its targets           the liveness property                                1,532,358  199 s
pipeline   10     an install reads its partner tag a cycle ahead       the same as fault 2                                  12,148     0 s
                  without the tag of the install then in T
pipeline   11     an allocation takes a way that a pending fill will   two pending fills share a victim way                 39         0 s
                  install as free
=========  =====  ===================================================  ===================================================  =========  =====

The deadlock of message fault 5 is found by the check for stuck states. With
that check turned off (``rumur --deadlock-detection off``), the liveness
property fails on the same fault instead.

Sequences for the testbench
---------------------------

Each sequence below is one counterexample of a planted fault or a finding,
written for the testbench. Bank cycles come from the pipeline model's traces. A
request accepted at a client port in cycle t reaches the bank input register in
cycle t + 3. :doc:`plan` does not fix the cycles from ``link_fill_valid`` to the
bank's fill notice, or from ``link_inv_valid`` to the bank's invalidation input,
so the offsets on the link side must be swept over a window (for example 0 to
12 cycles) until the named bank cycle is hit. These translations to the
endpoint's ports have not been run as written. The bench runs the allocation
bypass and the partner tag refresh in sets whose four ways are full
(``test=partner_race``), and the core reset with fills left at the home
(``test=reset_stale``). All lines are in one bank, and lines in one set share
their set index.

Invalidation meets the install (pipeline fault 1)
  Read line A from client 0 and hold its fill. Deliver the fill, and send the
  invalidation of A with new data at the home so that it reaches the bank in
  the cycle of A's fill notice. The invalidation is then in C when A's install
  is in T. Client 0 must get the old data, the acknowledge must be sent, and a
  read of A accepted after the acknowledge must send a new miss request and
  return the new data.

Partner tag refresh (pipeline fault 2)
  In one set, install A, C, D and E into ways 0 to 3, each miss completed before
  the next read. Invalidate C. Read B and hold its fill (victim way 1, partner
  A). Invalidate A. Read A and hold its fill (victim way 0, partner C from the
  stale tag). Deliver B's fill, then A's. B must then hit and return B's data,
  and a read of C must miss. Without the refresh, A's install writes C back
  into way 1, B misses and C hits with B's data.

Allocation bypass (pipeline fault 3)
  Set up as for the partner refresh, up to the invalidation of A. Deliver B's
  fill, and time the read of A so that it reaches the bank input register one
  cycle after B's fill notice. Its allocation is then in C while B's install is
  in T. Deliver A's fill. B must hit and C must miss.

Lookup after the acknowledge (pipeline fault 8)
  Read A from client 0, and let the home serve the miss with the old data but
  hold the fill on the link. Invalidate A with new data and wait for the
  acknowledge. Read A from client 1, then deliver the old fill. Client 0 must
  get the old data, and client 1 must cause a second miss request and get the
  new data.

Stray fill (message fault 2, pipeline fault 6)
  Withhold ``link_miss_credit`` and read A, so that its entry is allocated and
  its miss request waits. Send one fill for every fill id of that bank, so that
  the id that the miss request will carry is among them. Every one must be
  dropped and counted in ``ERROR``. Grant the credit and deliver the real fill.
  The read must return A.

Core reset with a fill in flight (message fault 1, pipeline fault 7)
  Read A, and hold its fill on the link. Assert ``core_rst_n`` with the link
  layer reset as well, so that the fill is discarded. After the reset, read B
  in the same bank. Its miss request can carry A's fill id, which is the case
  that matters. Deliver B's fill. The read must return B, and no acknowledge is
  expected for an invalidation that the reset discarded.

Every entry and target row reserved (pipeline fault 5)
  Hold every fill, and send reads of new lines and of lines with pending fills
  from both clients as fast as credits allow, until every entry and target row
  of one bank is taken. Then release the fills. Every read must be answered, and
  the bank must have granted no request credit beyond its free entries and rows.

Marked fill with merged reads (pipeline fault 9)
  As in "Lookup after the acknowledge", but merge reads from both clients onto
  A's fill before the invalidation. Every merged read must be answered from the
  old fill.

Read order (message fault 8, finding above)
  Follow the six steps of the finding, with the link partner keeping the rule
  that it holds M1's fill until I2 is acknowledged. Client 0's second read of A
  must return v2 or later.

Misses pending together in one set (pipeline fault 11)
  In an empty set, read A from client 0 and B from client 1 a cycle later,
  with both fills held. A takes way 0 and B way 1. Deliver A's fill, and B's
  0 to 12 cycles later. Both reads must be answered, and a second read of A
  and of B must hit. With four lines of the set pending together, each takes
  its own way and all four hit afterwards.

Merge after install (pipeline fault 4)
  This sequence is not taken from a model trace, because the model cannot
  reach the case. In one set, install D, E and F, so that one way is left
  free. Read A and hold its fill, and merge at least 16 further reads of A from
  both clients. Deliver A's fill into the free way. A's answers read the target
  store, so every other cycle is left for lookups. In those cycles, hit D, E
  and F in the order that points the pseudo-LRU bits at A's way, then read C
  of the same set and deliver its fill at once. C's install evicts A. While
  A's entry still answers, read A again. The read must send a new miss
  request and must not merge onto A's installed entry.

Decisions
---------

The specification leaves these questions open. The models take the answers
below, and each should be stated in :doc:`plan` or :doc:`interface`.

=====================================================  ==========================================================
Question                                               Answer in the models
=====================================================  ==========================================================
How the home learns that a core reset discarded its    It takes them as acknowledged, because the reset empties
invalidations                                          the cache. Message fault 7 shows the home otherwise
                                                       disagrees with the endpoint about the acknowledges.
When the home may serve a miss of a line with an       Only after the acknowledge (finding above).
invalidation outstanding
When the expected-fill bit is set                      When the miss request leaves on the link, as "never sent"
                                                       in the interface's "Fill" section implies.
What a lookup that does not hit does with its          It gives it back at C.
response credit
An invalidation in C clears the valid bit of a way     The install's set wins. The way then holds the new line,
whose install for another line is in T                 and the model finds no error.
Whether an invalidation issues from the input          No. It issues the cycle after it reaches the bank. A
register                                               request issues from the input register in its own cycle.
Whether a cancelled install takes its issue slot       Yes, and its line is still written into a fill line
                                                       register for the answers.
When answers start and how the last one is known       The cycle after the install issues. No merge joins after
                                                       the install, so the last target is known when the answer
                                                       issues.
Which request-buffer count the credit rule uses        The capacity, because the requests in the buffer already
                                                       count as outstanding.
What the allocation bypass takes                       The whole word that the install writes, so the partner is
                                                       either the install's tag or its partner tag.
Whether a victim may be the way being installed        Only when every way of the set is reserved. The entry of
                                                       the install in T still reserves its way at C, and the way
                                                       counts as valid even when the install is cancelled.
Which entries reserve their victim way                 Live entries that are neither marked nor installed. A
                                                       marked entry's install writes no tag, so its way can be
                                                       taken again.
Order among entries for answers, miss requests and     The lowest-numbered entry first.
notices
What the link does with a fill of a miss request sent  It drops it, because the link layer starts a new session
before a core reset                                    with the home node after the reset. Message fault 1 keeps
                                                       such fills. Now in :doc:`interface` "Resets".
When an install's partner tag is read                  In the cycle before T, with the tag of an install then in
                                                       T to the same word. Pipeline fault 10 leaves that tag out.
                                                       Now in :doc:`plan` "Entries".
=====================================================  ==========================================================

What the models leave out
-------------------------

The message model allows one outstanding request a client, so two requests of
one client to one line are not covered. A trial run of an earlier revision with
two requests a client and one line visited 7.9 million states in 316 s, over
the limit. It leaves out the flush, the register
ring, the timing of the credit grants after a reset, and more than one bank, so
the order of acknowledges between banks is not checked.

The pipeline model has one set of two ways in one tag word, where the design
has four ways in two words, and two entries. An allocation takes only an entry
that was free at the start of the cycle, where the bank also takes the entry
that D frees in the same cycle. It leaves out the flush, the ring reset, the spine registers,
the other banks' turns at the landing buffer's scheduler, the crossbar's back
pressure beyond a one-cycle credit return, and the client and tag of each
request. The link takes each miss request at once and the scheduler sends
notices at once, so only the fill delay and the timing of requests and
invalidations are free. Only one write is watched at a time for stale data.

The victim rule is checked only in part. With two lines in two ways, an
allocation finds both ways taken only in the cycle of a cancelled install in
T, and it never meets a reserved pseudo-LRU way with the other way free of
reservations, because that needs three pending entries. Trial runs with a
cover assertion in each branch reached the first case at 58,293 states, and
found the second in none of the 1,633,806 states. The choice between the
halves of the bank's four-way tree is not modeled at all.
