Frascati-RLC interface
======================

The endpoint `rlc_top` is a read-only cache for lines of a peer accelerator's
memory. Two on-chip clients send line reads, the link carries misses out and
fills and invalidations in, and a register ring gives access to configuration
and error status. Every port is registered at the top, and every data transfer
is a one-cycle pulse of its valid signal on a rising edge of its clock. Flow
control is by credits, so no port has a ready signal.

Everything in this document is seen at the ports of `rlc_top`. You can verify
the endpoint from it without reading the RTL.

Parameters
----------

============================  =======  ===========================================
Name                          Value    Meaning
============================  =======  ===========================================
``PENDING_FILLS``             24       pending fills per bank (range 24 to 32), set in
                                       ``rtl/common/rlc_config_pkg.sv`` for the top
                                       and the banks
``ENTRY_BITS``                5        ``$clog2(PENDING_FILLS)``
``FILL_ID_BITS``              7        bank (2 bits) and entry
``CLIENT_CREDITS``            8        request credits granted to each client
``INV_CREDITS``               10       invalidation credits granted to the link
``SCAN_CHAINS``               105      scan chains at the top's ports
``RING_NODE``                 0        node number of the endpoint on the ring
============================  =======  ===========================================

Ports
-----

All ports but the ring and `ring_clk` belong to the `core_clk` domain. Inputs
are sampled on the rising edge, outputs change after it.

===========================  ====  =====  ============================================
Port                         Dir   Width  Meaning
===========================  ====  =====  ============================================
``core_clk``                 in    1      core clock, 1.0 GHz
``core_rst_n``               in    1      core reset, asserted low
``ring_clk``                 in    1      ring clock, 100 MHz, asynchronous
``ring_rst_n``               in    1      ring reset, asserted low
``clientN_req_valid``        in    1      request transfer (N is 0 or 1)
``clientN_req_data``         in    64     request, see `Request`_
``clientN_req_credit``       out   1      one request credit returned
``clientN_rsp_valid``        out   1      response transfer
``clientN_rsp_tag``          out   16     the request's tag
``clientN_rsp_data``         out   512    the 64-byte line, byte 0 in bits 7:0
``clientN_rsp_credit``       in    1      one response credit granted
``link_miss_valid``          out   1      miss request transfer
``link_miss_data``           out   64     miss request, see `Miss request`_
``link_miss_credit``         in    1      one miss credit granted
``link_fill_valid``          in    1      fill transfer
``link_fill_id``             in    7      fill id of the miss it answers
``link_fill_data``           in    512    the line
``link_inv_valid``           in    1      invalidation transfer
``link_inv_data``            in    48     invalidation, see `Invalidation`_
``link_inv_credit``          out   1      one invalidation credit returned
``link_ack_valid``           out   1      acknowledge transfer
``link_ack_id``              out   9      the invalidation's id
``ring_in_valid``            in    1      ring frame in (``ring_clk``)
``ring_in_data``             in    48     ring frame, see `Register ring`_
``ring_out_valid``           out   1      ring frame out (``ring_clk``)
``ring_out_data``            out   48     ring frame
``scan_en``                  in    1      scan shift enable
``scan_in``                  in    105    scan chain inputs
``scan_out``                 out   105    scan chain outputs
===========================  ====  =====  ============================================

Addresses
---------

A line address is bits 44:6 of the peer's byte address (39 bits). A bank owns
the lines whose bank number is ``b``:

.. code-block:: text

   b[0] = XOR of line[0], line[2], line[4], ..., line[38]
   b[1] = XOR of line[1], line[3], line[5], ..., line[37]

Within a bank the set index is ``line[6:0]`` and the tag is ``line[38:7]``.
Each bank has 128 sets of four ways.

Formats
-------

Request
~~~~~~~

=======  =====  ===================================
Bits     Field  Meaning
=======  =====  ===================================
38:0     line   line address
54:39    tag    returned with the response
63:55    --     reserved, ignored
=======  =====  ===================================

Miss request
~~~~~~~~~~~~

=======  =====  ===================================
Bits     Field  Meaning
=======  =====  ===================================
38:0     line   line address
45:39    id     fill id: bank in 45:44, entry in 43:39
63:46    --     zero
=======  =====  ===================================

Invalidation
~~~~~~~~~~~~

=======  =====  ===================================
Bits     Field  Meaning
=======  =====  ===================================
38:0     line   line address
47:39    id     returned with the acknowledge
=======  =====  ===================================

Credits
-------

Every credit counter starts at zero. A credit is one cycle of the credit
signal high, and one transfer may be sent for each credit held.

=============================  ============  ==================================================
Credit                         Granted by    Returned when
=============================  ============  ==================================================
``clientN_req_credit``         endpoint      the request leaves the client's input FIFO
``clientN_rsp_credit``         client        the client has taken a response
``link_miss_credit``           link          the link has taken a miss request
``link_inv_credit``            endpoint      in the cycle after the invalidation's acknowledge
=============================  ============  ==================================================

After a core reset the endpoint grants ``CLIENT_CREDITS`` request credits to
each client and ``INV_CREDITS`` invalidation credits to the link, one a cycle
on consecutive cycles, starting no earlier than 8 and no later than 40 cycles
after the first rising edge of ``core_clk`` at which ``core_rst_n`` is high. A
partner may grant its own credits (response and miss credits) from cycle 16
after that edge. A credit pulse that arrives earlier may be lost, and a partner
that sends a transfer without a credit breaks the protocol. A partner may have
at most 63 of its credits granted and not yet spent. The link grants its first
miss credit after a core reset only once it has started a new session with the
home node (see `Resets`_).

The fill port has no flow control, because a landing-buffer slot is held for
every pending fill. The acknowledge port has none either, because the link
takes one acknowledge a cycle.

Operation
---------

Lookup
~~~~~~

A request is accepted when it is registered at the client port. Its bank looks
the line up:

* A hit returns the line on the requesting client's response port. A request
  that the client drives in cycle c is registered at the end of that cycle
  (acceptance), and on an idle endpoint its hit response is high at the port
  in cycle c + 1 + L. The hit latency L is 8 cycles for banks 0 and 1 and 9
  for banks 2 and 3, against the limit of 10.
* A miss whose line has a pending fill that is not marked by an invalidation
  and not yet installed merges onto that fill and is answered with its line.
* Any other miss allocates a pending fill and sends one miss request on the
  link. The id names the bank and entry. The fill answers the request, and is
  installed in the cache unless an invalidation or a flush marked it first.

A response carries the request's tag and the line. Responses to one client may
come in any order, and the client matches them by tag. The tag is not checked
for uniqueness.

Each bank takes one operation a cycle. The endpoint can return two lines a
cycle (one to each client) and install one fill a cycle.

Fill
~~~~

A fill is written into its landing-buffer slot and later installed in its bank.
A fill whose slot has no miss outstanding (never sent, or already filled) is
dropped, and the error register records it. A fill that is accepted is always
delivered, so the link sends exactly one fill for each miss request sent since
the last core reset. The delay between a miss request and its fill is free.

Invalidation
~~~~~~~~~~~~

An invalidation removes its line. In one bank cycle it clears the line if it is
resident and marks every pending fill of the line, then it is acknowledged. A
marked fill still answers the requests merged onto it, because they were
accepted before the invalidation, and is not installed. Once the acknowledge is
sent, no lookup that reaches its bank's tag stage afterwards returns the old
line, and no fill that was pending at the invalidation installs it. An
invalidation of a line that is neither resident nor pending is acknowledged all
the same.

The link must not deliver a fill whose data the home read after sending an
invalidation of the same line until the endpoint has acknowledged that
invalidation. Without this rule a client can read a line's new version and
then its old one, because the old version may still be returned until the
acknowledge (:doc:`model`, "Read order needs a rule for the home node").

Acknowledges come in any order between banks, and in order within a bank.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Two clients, one line, same cycle              Order is free. Both get the line. If it misses,
                                               one miss request is sent and the other merges.
Two requests of one client to one line         Both are answered, in any order.
A lookup and an invalidation of one line       Order is free between the two ports. A lookup
                                               accepted after the acknowledge was sent misses and
                                               sends a new miss request.
An invalidation and a pending fill             The fill answers its merged requests and is not
                                               installed.
A lookup and a marked pending fill             The lookup does not merge. It allocates a new
                                               pending fill and sends a new miss request.
A lookup and a fill being installed            The lookup either hits the installed line or
                                               merges onto the fill. It never sends a second
                                               miss request for the line.
A fill for a slot with no miss outstanding     Dropped, counted in ``ERROR``.
Two banks answering one client                 Order is free.
A flush and a lookup                           A lookup that reaches its tag stage after the flush
                                               misses. Earlier ones may hit.
=============================================  ===================================================

Progress
~~~~~~~~

The endpoint keeps two time bounds, counted in ``core_clk`` cycles from the
cycle in which the transfer is registered at its port. Transfers that a core
reset discards are not counted.

=============================================  ======  ==========================
Bound                                          Cycles  Holds
=============================================  ======  ==========================
From an invalidation to its acknowledge        370     under any traffic
From a request to the return of its credit     2,000   while the partners keep up
=============================================  ======  ==========================

A client's request credits come back in the order of its requests, because each
is returned as its request leaves the client's input FIFO. The credit of the
n-th request after a core reset is therefore the (``CLIENT_CREDITS`` + n)-th
credit pulse after it.

The partners keep up while each client keeps ``CLIENT_CREDITS`` response
credits granted, the link keeps at least 4 miss credits granted and sends at
most 8 invalidations in any 10 cycles, each partner returns every credit
within 8 cycles of the transfer that spent it, and every fill arrives within
200 cycles of its miss request. No bound on request
credits can hold without this. In particular, a link that sends an
invalidation into one bank on every credit takes every issue cycle of that
bank, since issue takes invalidations before lookups. A link that holds its fills leaves every entry
of a bank pending, and the bank then grants no request credit. The bound on
acknowledges needs no such condition, because an invalidation waits only for
installs and answers, and these stop when the partners stop.

Both values are upper bounds derived from the structure in :doc:`plan`
("Bank partition", "Top"), with 128 target rows a bank and ``PENDING_FILLS``
at 32, the most that it takes. An invalidation waits for the following:

======  ===========================================================
Cycles  Wait
======  ===========================================================
12      Registers on its way (port, router slot and send register,
        bank input register and buffer, T, C, bank output register,
        merge slot, port), with two spine registers to spare
9       The other invalidations of its bank, one issue each
192     Installs and answers that the bank holds (32 + 32 + 128)
36      Lookups while its bank's buffer is empty and the invalidation
        is still in the router, at most 4 cycles of the credit's way
        back for each invalidation ahead
72      One install and one answer for each of those lookups
40      The acknowledge merge, which sends one a cycle with the banks
        in turn, four for each acknowledge of its bank ahead of it and
        for its own
361     Sum, rounded up to 370
======  ===========================================================

Only the work already in the bank counts, because issue takes installs and
answers before invalidations and lookups after them. No lookup issues while an
invalidation waits in the bank's buffer, so no new entry or target appears.

A request leaves its client's input FIFO after at most 16 places of its bank
request queue have been taken. These are the places of its own request and the
seven ahead of it, each of which can follow one request of the other client,
since the clients take the last place in turn. Each place frees when the
queue sends on a bank request credit. The bank grants these while its request
buffer, free entries and free target rows exceed the credits outstanding, so
the wait is the time that the bank takes to free the entries and rows that it
holds, and then to look up the requests granted since:

======  ===========================================================
Cycles  Step
======  ===========================================================
320     Miss requests of its 32 entries. The miss arbiter takes banks
        in turn, and the link port carries at least 4 in any 10
        cycles, so at least one of the bank's in 10.
200     Fills
128     Notices, the read scheduler taking banks in turn (32 x 4)
32      Installs
800     Answers (32 + 128). Each client takes at least 8 lines in 10
        cycles, the oldest first, so at least one of the bank's in 5.
360     Lookups of the 8 buffered and 16 sent requests, with their 48
        installs and answers, in at least 2 of every 10 cycles, since
        the link sends at most 8 invalidations in any 10 cycles.
16      Registers from the port to the bank queue and back
1,856   Sum, rounded up to 2,000
======  ===========================================================

Register ring
-------------

The ring runs on ``ring_clk``. Each cycle with ``ring_in_valid`` high carries
one frame.

=======  =====  ===========================================
Bits     Field  Meaning
=======  =====  ===========================================
31:0     data   write data, read data, or zero
39:32    addr   register address
45:40    node   ring node
47:46    cmd    0 read, 1 write, 2 response, 3 error
=======  =====  ===========================================

A frame whose node is not ``RING_NODE``, and every response and error frame,
is passed on unchanged through the input and output registers: a frame at
``ring_in`` in ring cycle n leaves at ``ring_out`` in ring cycle n + 2. A read or write frame for this
node is taken and its slot leaves empty. When the access has been done in the
core clock domain, the endpoint sends a response frame (cmd 2) with the same
node and address and, for a read, the register value, or for a write, the
data written. It sends it in the first cycle from n + 6 in which it has no
frame to pass on, where n is the cycle of the access frame. It sends an error
frame (cmd 3) in place of the response if the address is not a register or if
the core clock domain is in reset when the access reaches it. An access done
there before a core reset keeps its response, and the reset then clears the
register.

Only one access is held at a time. A read or write frame for this node that
arrives while one is held is passed on at once in its own slot, unchanged but
for cmd 3.

Registers
~~~~~~~~~

=======  ============  =====  ========================================================
Addr     Name          Kind   Content
=======  ============  =====  ========================================================
0x00     ``ID``        RO     0x524C4301
0x01     ``CONTROL``   WO     bit 0: write 1 to flush every bank; reads as 0
0x02     ``ERROR``     RW1C   bit 0: a fill was dropped (write 1 to clear bit 0
                              and the count); bits 15:8: count of dropped fills,
                              saturating at 255; bits 22:16: fill id of the last one.
                              Other bits read as 0.
0x03     ``SCRATCH``   RW     32 bits, for ring tests
=======  ============  =====  ========================================================

A flush clears every resident line and marks every pending fill, as an
invalidation of all lines does. It has no acknowledge.

Resets
------

========================  ==========================================================
Reset                     Effect
========================  ==========================================================
``core_rst_n`` alone      Clears all cache and pending state, the landing buffer's
                          slots, every queue, every credit count and the ``ERROR``,
                          ``CONTROL`` and ``SCRATCH`` registers. Transfers in flight
                          are discarded on both sides, the fill port is ignored, and
                          no credit is granted until the reset ends. After it the
                          cache is empty, so an invalidation is acknowledged
                          within 12 cycles.
``ring_rst_n`` alone      Clears the ring slave and both halves of the ring
                          handshake. The registers keep their values. An access in
                          progress is lost and gets no response. A write in
                          progress may or may not take effect, up to the cycle in
                          which the ring slave leaves the reset.
========================  ==========================================================

The core reset's partners (both clients' fabric stops and the link layer) are
reset with it. Each reset is asserted asynchronously and has no minimum
length. A core reset reaches the top's logic at the first rising edge of
``core_clk`` after the pin falls, and the banks two edges later. The endpoint
leaves a reset on a rising edge of its own clock, two to three cycles after the
pin rises plus the fixed reset stages (four in the core clock domain, none for
the ring slave). Start ``ring_clk`` before you first release ``ring_rst_n``,
and ``core_clk`` before the first ring access for this node.

The home node is in the peer accelerator and is not reset with the core. It can
answer a miss request sent before the reset after a new miss request has taken
the same fill id, and the endpoint cannot tell that fill from the new one. The
link layer therefore starts a new session with the home node after every core
reset, before it grants its first miss credit. In the new session the home node
drops the miss requests sent before the reset, and the link layer drops every
fill of such a request, so that none reaches ``link_fill``. Invalidations that
the reset discards get no acknowledge, and the home node takes them as
acknowledged, because the reset empties the cache.

No port takes a transfer while the logic behind it is in reset.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Each
``scan_in[i]`` shifts through chain ``i`` to ``scan_out[i]``. Chains 0 to 40
hold the top's own flip-flops, and chains 41 to 104 hold those of the four banks
(16 a bank, bank 0 first). A chain holds at most 700 flip-flops and stays in one
clock domain. In functional mode ``scan_en`` is low and ``scan_in`` is ignored.
