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

These figures come from a ``make -C model`` run of the committed models, on
the project's machine with 2 threads while other jobs loaded it. An earlier
run on a quieter machine took 14 s and 72 s for the same state counts.

==========  =========  ========  ========
Model       States     Time      Result
==========  =========  ========  ========
messages    325,014    21 s      no error
pipeline    1,453,026  110 s     no error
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
Response credits               2              6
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
  installed (a target row is written), or allocates (first invalid way else
  the pseudo-LRU way, partner tag, miss). An allocation
  in C takes the tag word of an install in T. An invalidation clears the valid
  bit, marks every matching entry and is acknowledged. An install writes its
  data, and an answer reads its target.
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
below. Every planted fault is caught, so the checks do fail when a rule of the
plan is broken.

The match in C sees an entry that D frees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault 4 (a lookup merges onto an installed entry) was not caught by
earlier revisions of the pipeline model, which matched a lookup in C against
the entries after D had freed one in the same cycle. The bank's match reads
the live bits as registered, so it still sees an entry whose last answer is
in D. With the match taken from the registered entries, the model catches
fault 4 at its sizes above. The counterexample, with lines A and B that both
take way 0 as victim:

#. Entry 1 (line A, one target) and entry 0 (line B, two targets) are
   pending. A is installed, and B is installed in the next cycle, which evicts
   A.
#. Entry 0 answers its two targets, which takes both response credits, while
   entry 1 waits. Entry 0 is freed, and a request credit is granted.
#. Entry 1 issues its only answer, and the request for A reaches the input
   register in the next cycle and issues as a lookup.
#. The lookup misses the tags in C while entry 1's answer is in D. Entry 1 is
   still live, installed and answered, so the faulty rule merges onto it, and
   the check that no merge joins an entry whose answers have begun fails.

The earlier explanation, that such a merge needs three entries, was wrong.
The lookup can issue only in a cycle in which the evicted entry issues no
answer. Without the registered match the entry must also outlive the lookup's
cycle in C, so it must be blocked after a row answer with a row left. Its two
rows and the lookup's reservation take three target rows. These trial runs were made with the earlier match, with 2
threads on a machine that other jobs were loading:

========================================================  =====  ====================================
Trial                                                     Fault  Result
========================================================  =====  ====================================
Three entries                                             none   no verdict in 300 s, over 5.6
                                                                 million states
Three entries, one request buffer slot                    4      no verdict in 300 s
Three entries, one request buffer slot, one target row    4      no verdict in 300 s
Three target rows                                         4      caught in 31 s at 887,859 states
Three target rows                                         none   no error, 2,639,602 states in 192 s
Three target rows, one request buffer slot                none   no error, 2,635,666 states in 186 s
Three target rows                                         9      stopped after 468 s without a
                                                                 verdict, in the liveness check
                                                                 with 1,245,391 states open
========================================================  =====  ====================================

No size was cut for fault 4, so the pipeline model leaves out no more than
before. With the registered match, planted fault 8 (a merge onto a marked
entry) also first fails on the merge onto an entry whose answers have begun,
a marked entry's last answer being in D, before a stale response is returned.

Planted faults
--------------

These figures come from a ``make -C model faults`` run of the committed
models, in the same conditions as the results above. The state count of a
failing run varies slightly between runs, because the two threads share the
search. Fault 9 took 291 s here against 172 s on a quieter machine, close to
the limit of 300 s, because its liveness check makes many passes over the
states that cannot finish.

=========  =====  ===================================================  ===================================================  =========  =====
messages   1      the core reset keeps the fills in flight on the      a miss request sent while its slot still has a       3,517      0 s
                  link                                                 fill in flight
messages   2      the expected-fill bit is set at allocation           a fill with no miss outstanding taken                36         0 s
messages   3      a lookup merges onto a marked fill                   a response returns a version removed before the      39,357     2 s
                                                                       request
messages   4      a marked fill is installed                           the same                                             33,317     1 s
messages   5      a marked fill answers none of its merged reads       deadlock                                             318,128    11 s
messages   6      the endpoint takes invalidations in any order        acknowledges out of order                            416        1 s
messages   7      the home keeps waiting for invalidations that a      acknowledges out of order                            1,364      0 s
                  core reset discarded
messages   8      the home serves a miss request while its             a response older than one the client already had     434,673    13 s
                  invalidation of the line waits
pipeline   1      an invalidation in C does not cancel the install     a way holds a line removed by an acknowledged        1,835      0 s
                  in T                                                 invalidation
pipeline   2      an install does not refresh the partner tags         the tag word does not match the lines of its ways    108,927    4 s
pipeline   3      an allocation in C does not take the tag word of     the same                                             194,360    6 s
                  the install in T
pipeline   4      a lookup merges onto an installed entry              no merge joins an entry whose answers have begun     116,631    4 s
pipeline   5      request credits are granted while free entries and   the reservations overbook                            31         0 s
                  rows equal the credits outstanding
pipeline   6      the expected-fill bit is set at allocation           a fill with no miss outstanding taken                52         0 s
pipeline   7      the core reset keeps the fills in flight on the      a miss request sent while its slot still has a       10,500     1 s
                  link                                                 fill in flight
pipeline   8      a lookup merges onto a marked entry                  the same as fault 4                                  4,319      0 s
pipeline   9      a marked entry answers none of its targets           the liveness property                                1,501,406  291 s
pipeline   10     an install reads its partner tag a cycle ahead       the same as fault 2                                  114,915    4 s
                  without the tag of the install then in T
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

Merge after install (pipeline fault 4)
  In one set, read A and B with both ways of their word invalid, so that both
  take way 0 as victim. Deliver A's fill, and withhold client response credits
  so that A's targets are answered slowly. Deliver B's fill, which evicts A.
  While A's entry still answers, read A again. The read must send a new miss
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
Whether a victim may be the way being installed        Yes. The valid bits at C do not yet show the install in T,
                                                       so the later install evicts the new line, which is safe.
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
