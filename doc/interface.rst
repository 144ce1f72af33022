====================================
Portree-VTMP interface specification
====================================

This document gives everything that is seen at the ports and registers of
``vtmp``: the ports, the formats and rules of each channel, the registers, what
a reset does at each port, and what happens wherever two requests can meet on
one address or resource. The testbench and the reference model are written
from it.

The ports and registers are the same in both releases of the block. Release
1.1, built by ECO 1, adds the pending read-ahead hit to release 1.0. Where the
two releases behave differently, this document gives release 1.1's behaviour
and states release 1.0's beside it, naming the release.

Conventions
===========

Every port except the clocks and resets belongs to one clock. Inputs are
sampled at the rising edge of their clock, and outputs change only after it. A
transfer happens in a cycle in which its valid is high at the sampling edge.
The cycle in which a signal is on the pins is the cycle that ends with the edge
that samples it.

Credits are single-cycle pulses, one credit per pulse. The side that sends
transfers keeps a count of the credits it holds and sends only while the count
is above zero.

Byte j of a 256-bit beat or data word is bits ``[8j+7:8j]``. A line is 64
bytes. Line addresses are byte addresses with the low six bits dropped.

Stamps and emulated time are 48-bit counts that wrap. Two of them are compared
only through their difference modulo 2^48, read as a signed 48-bit number
(written ``signed48(a - b)`` below). ``a`` is earlier than ``b`` when
``signed48(a - b)`` is negative.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 7 56

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - none
     - Core clock, 1.0 GHz.
   * - ``hclk``
     - in
     - 1
     - north
     - none
     - Fabric clock, 250 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - Core reset, active low.
   * - ``hrst_n``
     - in
     - 1
     - north
     - async
     - Fabric reset, active low.
   * - ``emu_req_valid``
     - in
     - 1
     - west
     - clk
     - A request beat is on ``emu_req_hdr`` and ``emu_req_data``.
   * - ``emu_req_hdr``
     - in
     - 112
     - west
     - clk
     - Request header (see `Request header`_). Ignored on the second beat of a
       write.
   * - ``emu_req_data``
     - in
     - 256
     - west
     - clk
     - Write data, bytes 0 to 31 on the first beat and 32 to 63 on the second.
       Ignored for reads.
   * - ``emu_req_credit``
     - out
     - 1
     - west
     - clk
     - One pulse for each ingress entry freed.
   * - ``emu_rsp_valid``
     - out
     - 1
     - west
     - clk
     - A response beat is on ``emu_rsp_data``, ``emu_rsp_tag`` and
       ``emu_rsp_last``.
   * - ``emu_rsp_data``
     - out
     - 256
     - west
     - clk
     - Read data, bytes 0 to 31 on beat 0 and 32 to 63 on beat 1.
   * - ``emu_rsp_tag``
     - out
     - 8
     - west
     - clk
     - The read's tag, on both beats.
   * - ``emu_rsp_last``
     - out
     - 1
     - west
     - clk
     - High on beat 1, low on beat 0.
   * - ``emu_rsp_credit``
     - in
     - 1
     - west
     - clk
     - One pulse for each response beat the emulator can take.
   * - ``emu_adv_valid``
     - in
     - 1
     - west
     - clk
     - A time-advance beat is on ``emu_adv_delta``.
   * - ``emu_adv_delta``
     - in
     - 16
     - west
     - clk
     - Emulated cycles to add to ``now``.
   * - ``emu_adv_credit``
     - out
     - 1
     - west
     - clk
     - Pulse that grants or returns the single advance credit.
   * - ``host_tx_valid``
     - out
     - 1
     - east
     - clk
     - A flit is on ``host_tx_flit``.
   * - ``host_tx_flit``
     - out
     - 256
     - east
     - clk
     - Request flit to the host (see `Flits and units`_).
   * - ``host_tx_credit``
     - in
     - 1
     - east
     - clk
     - One pulse for each flit the host can take.
   * - ``host_rx_valid``
     - in
     - 1
     - east
     - clk
     - A flit is on ``host_rx_flit``.
   * - ``host_rx_flit``
     - in
     - 256
     - east
     - clk
     - Response flit from the host.
   * - ``host_rx_credit``
     - out
     - 1
     - east
     - clk
     - One pulse for each receive buffer entry freed.
   * - ``ahb_sel``
     - in
     - 1
     - north
     - hclk
     - AHB-Lite HSEL.
   * - ``ahb_write``
     - in
     - 1
     - north
     - hclk
     - HWRITE.
   * - ``ahb_ready``
     - in
     - 1
     - north
     - hclk
     - HREADY, the bus's ready.
   * - ``ahb_addr``
     - in
     - 12
     - north
     - hclk
     - HADDR. Bits 11:2 select a word register, and bits 1:0 are ignored.
   * - ``ahb_trans``
     - in
     - 2
     - north
     - hclk
     - HTRANS. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ``ahb_size``
     - in
     - 3
     - north
     - hclk
     - HSIZE. Ignored, every access is a word access.
   * - ``ahb_wdata``
     - in
     - 32
     - north
     - hclk
     - HWDATA, in the data phase.
   * - ``ahb_readyout``
     - out
     - 1
     - north
     - hclk
     - HREADYOUT.
   * - ``ahb_resp``
     - out
     - 1
     - north
     - hclk
     - HRESP, 0 OKAY, 1 ERROR.
   * - ``ahb_rdata``
     - out
     - 32
     - north
     - hclk
     - HRDATA.
   * - ``scan_en``
     - in
     - 1
     - north
     - clk
     - Scan shift enable, also the test enable of every clock gate. Low in
       func mode.
   * - ``scan_in``
     - in
     - 8
     - north
     - clk
     - Scan chain inputs, one per chain, used in shift mode.
   * - ``scan_out``
     - out
     - 8
     - north
     - clk
     - Scan chain outputs. Tied to 0 in the RTL and connected when the chains
       are stitched in the layout.

Request channel
===============

The emulator sends one beat a cycle at most, and only while it holds a request
credit. Each beat takes one credit and one entry of the ingress buffer, which
has eight entries.

Request header
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - address
     - Byte address. The line is address[47:6]. Bits 5:0 pass to the host
       unchanged, and every access is a whole 64-byte line.
   * - 95:48
     - stamp
     - Emulated cycle at which the read's response is due.
   * - 103:96
     - tag
     - Returned with the response.
   * - 111:104
     - opcode
     - Bit 0 is 1 for a write and 0 for a read. Bits 7:1 pass to the host
       unchanged.

Reads and writes
----------------

A read is one beat, and its data is ignored. It returns two response beats
with its tag. A write is two beats. The header is taken from the first beat,
and the second beat's header is ignored. The first beat's data is bytes 0 to 31
and the second beat's bytes 32 to 63. The second beat must be the next beat on
the channel, so no other request comes between them, but idle cycles may. A
write is posted. It takes no slot and gets no response, and the host does not
answer it. A write's stamp is neither checked nor counted.

Every request belongs to a pseudo-channel, which is address bit
``PC_SELECT`` (reset value 6) of its header. The bit is taken with the
``PC_SELECT`` that the core holds in the cycle after the beat is on the pins,
when ingress takes the beat, and it stays with the request until it leaves
ingress. The second beat of a write belongs to its write's pseudo-channel.
Software must write ``PC_SELECT`` with a value from 0 to 47, and a larger
value puts every request on pseudo-channel 0.

Requests to one line keep their order only while they fall on one
pseudo-channel (see `Acceptance`_). That is always so when ``PC_SELECT`` is 6
or more, because bits 5:0 of the address are the byte within the line. With
``PC_SELECT`` below 6, two requests to one line can fall on different
pseudo-channels, and their order is not guaranteed. Software must also change
``PC_SELECT`` only while no request waits in ingress, that is, while the
emulator holds all eight request credits. A request taken before the change
keeps its old pseudo-channel, so across a change made with requests waiting
the order between requests to one line is not guaranteed either.

Stamp checks
------------

Each read is checked against the value of ``now`` in the cycle in which it
leaves the compare stage of ingress. That cycle comes at the earliest two
cycles after its beat is on the pins and at the latest one cycle before it
passes allocation, and on an idle path exactly one cycle before. A read that
finds its ring unable to take it can pass the compare stage more than once
before it is allocated, and only its last pass counts.

* Late. The read is late when ``signed48(stamp - now)`` is less than
  ``RTT_BUDGET`` (zero-extended). A late read is served as usual and counted
  in ``LATE_COUNT``. The check uses the stamp as received.
* Order. The proxy keeps the stamp of the last read allocated to each
  pseudo-channel (after raising). When ``signed48(stamp - last_stamp[pc])``
  is negative, the read's stamp is raised to ``last_stamp[pc]`` and the read
  is counted in ``ORDER_COUNT``. So each ring stays in stamp order. The last
  stamp counts only while ``signed48(now - last_stamp[pc])`` has stayed at
  most 2^46 since it was written. Once that difference passes 2^46, and after
  a core reset, the next read of the pseudo-channel is never an order error.

A stamp is raised only in the slot metadata. The host always receives the
emulator's header unchanged, with the stamp as received.

The emulator must keep every read's stamp within 2^46 of ``now`` in either
direction. Inside that range every signed 48-bit difference that the checks
and the release form stays below 2^47, so no comparison wraps. A stamp
further ahead can be compared with a last stamp that is 2^46 behind across
the wrap and be raised by mistake, and the read is then released early.

Acceptance
----------

Ingress keeps one buffer of eight entries for both pseudo-channels and serves
each pseudo-channel in its own acceptance order. Acceptance order is the order
of the beats on the channel. An entry leaves the buffer, and its credit
returns, in the cycle in which it passes allocation. A read passes when its
ring has a free slot (of 128), the ring's allocation buffer has room and the
transmit framer has room. A write passes when the framer has room.

* Within a pseudo-channel, requests pass in acceptance order. A read whose
  ring is full, or whose ring's allocation buffer is full, waits, and so do
  the requests behind it on its pseudo-channel.
* A request that waits for its ring never holds back the other
  pseudo-channel. Between the two pseudo-channels, the older request mostly
  goes first when both can pass, and otherwise the one that can pass. Which of
  them can pass depends on the allocation buffers, which are not seen at the
  ports, so the order of two requests to different pseudo-channels on the
  host link is free, and a check must accept either order. In release 1.1 a
  read that waits for its ring holds back the younger reads of the other
  pseudo-channel that are not due, for up to 15 cycles, and writes and due
  reads of the other pseudo-channel pass. Between the two pseudo-channels the
  older request then goes first when both can pass.
* The framer is shared, so a full framer, or a host that withholds transmit
  credits, holds both pseudo-channels.
* The two beats of a write pass together, the second in the cycle after the
  first or, with the framer full, as soon as it has room, and nothing passes
  between them, because the write's data units follow its header on the link
  with nothing between them. The first beat passes only once the second has
  arrived. Until then the write waits on its pseudo-channel, and the other
  pseudo-channel may pass, which returns the credits that the emulator may
  need for the second beat.

Write beats can pass one a cycle, but reads pass at most one every two
cycles, because every read holds the next request back for a cycle. A fill
header never delays a request: it enters only in a cycle in which no request
passes allocation.

Response channel
================

The emulator grants response credits by pulses on ``emu_rsp_credit``, one per
beat. It must not hold more than 255 credits outstanding. The proxy starts a
response only when it holds at least two credits, and it sends the two beats
in consecutive cycles, beat 0 first and then beat 1 with ``emu_rsp_last``
high. Both beats carry the read's tag. The emulator may use one tag for several
outstanding reads, and the proxy does not check tags.

Within a pseudo-channel, responses leave in ring order, which is the order in
which the reads were accepted and also stamp order. A response is eligible when
its head is due and its data is present, and it starts only while two credits
are held. Of two eligible heads, the one with the earlier stamp goes first. On
equal stamps, the pseudo-channel that the previous release did not choose
goes first, whatever that release's stamps were. A core reset counts as a
release of pseudo-channel 1, so a first tie with no release before it goes to
pseudo-channel 0. A head that is due but whose data is
missing is not eligible and does not hold back the other pseudo-channel, so a
younger response with its data may leave ahead of an older one whose data is
missing. In release 1.1 this includes a read-ahead head whose line's fill is
still outstanding. In release 1.0 only a demand head can miss its data.

A demand response's data counts as present from the cycle after its last data
unit is written into the response macros. A read-ahead response's data counts
as present once its buffer line has no fill outstanding. For a hit on a valid
line that holds from the start. For a pending hit (see `Lookup of reads`_) it
holds from the cycle after the last data unit of the line's fill is written
into the read-ahead macros, which is exactly when demand data would count as
present (DR-27). No new fill enters a line that a slot names, so data that
counts as present stays present until its response is released. Data that
completes while its response is already due, with credits held and nothing
ahead of it, puts the first beat on the pins four cycles after that write,
whether it came by a demand answer or by a fill. In release 1.0 every hit is
a hit on a valid line, so a read-ahead response's data is always present.

Time advance
============

Emulated time ``now`` is 48 bits. A core reset sets it to 0, and software
then loads it with the value of ``TIME_HI`` and ``TIME_LO`` (see `Boot and
time load`_). Each advance beat adds its delta to ``now``, modulo 2^48. A delta
of 0 is allowed.

A head is due when ``signed48(stamp - now)`` is at most 0, with the beat's
delta applied. Once a head is due, it stays due until it is released, because
the proxy keeps its gap in 49 bits and a due head holds back the advance
credit. A ring is clear when it is empty, or when its head is valid and not
due. A ring whose oldest read is still in its allocation buffer or being
refilled into the head register counts as not clear.

A read waits in ingress from the cycle after its beat is on the pins until it
passes allocation. For the advance credit, a waiting read counts with its
stamp raised for ring order, which is the later of its stamp and the last
stamp of its pseudo-channel while that last stamp counts (see `Stamp
checks`_). The stamps of one pseudo-channel's reads, raised in this way, never
decrease in acceptance order, so the first waiting read of each
pseudo-channel decides for all reads behind it.

There is exactly one advance credit. The proxy grants it once after the core
reset, when the core has its configuration and a time load. After each beat,
it returns the credit with a pulse in cycle x only when, in cycle x - 1, with
the beat applied:

* both rings are clear, and
* no read that waits in ingress, and whose beat was on the pins in cycle
  x - 4 or earlier, is due.

The credit pulse is on the pins three cycles after the beat at the earliest,
so beats are at least four cycles apart. The number of cycles from a beat to
the return of its credit is not fixed, and the emulator must not assume one.

This gives the main property of the proxy (DR-1). An advance beat is never
accepted while a read is due and not released whose beat was on the pins at
least four cycles before the pulse that returned the credit for that beat.
It makes no difference
whether that read is still waiting in ingress (behind a full ring, a write,
a full framer or a host that withholds transmit credits) or already
allocated. Emulated time therefore passes the stamp of a missing response
only when that read's beat came less than four cycles before the credit was
returned.

A due read in ingress never waits for time, so withholding the credit for it
cannot deadlock. The first read of a pseudo-channel waits only for writes
ahead of it on its pseudo-channel and for framer room, which need only the
host's progress, or for its ring. A full ring's head has a stamp no later
than the read's raised stamp, so when the read is due, that head is due too
and leaves with response credits alone. The other pseudo-channel holds the
read back only for the few cycles in which the two beats of a write pass, and
only once the write's second beat has arrived.

In release 1.1 a due pending hit whose fill is outstanding is a missing
response like a demand read whose answer has not arrived, and it holds back
the advance credit in the same way. Its fill's header was taken for the host
link before the hit was made, so the hit waits only for the host's progress.

While the emulator holds the advance credit, it must keep sending advance
beats as emulated time passes, even while it waits for request credits. A
ring full of reads that are not yet due holds its pseudo-channel until time
advances, and when those reads fill the ingress buffer, the request channel
too.

Flits and units
===============

Both host links carry 256-bit flits, and each flit holds two 128-bit units.
Unit 0 (``flit[127:0]``) comes first in the stream, then unit 1
(``flit[255:128]``). A unit is a header unit or a data unit, and only the
stream position tells them apart. The four units after a write request header
or a read response header are data units, whatever their value. Every other
unit is a header unit, and a header unit of kind 2'b00 is idle.

.. list-table:: Header unit
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 111:0
     - header
     - The emulator's request header, as received (see `Request header`_).
       A fill carries address ``{line, 6'b0}``, stamp 0, tag 0 and opcode 0.
       Ignored by the proxy in a response header.
   * - 120:112
     - host tag
     - See `Host tag`_.
   * - 121
     - generation
     - The proxy's current generation bit, in every header it sends. A
       response carries its request's bit back.
   * - 123:122
     - kind
     - 2'b00 idle, 2'b01 read request, 2'b10 write request, 2'b11 read
       response.
   * - 127:124
     - zero
     - Sent as 0, ignored on receive.

An idle unit is all zeros. Read requests (demand and fill) and write requests
travel from the proxy to the host, and read responses from the host to the
proxy. Every write request header and every read response header is followed
by four data units, and a read request has none.

Host tag
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Request
     - Host tag [8:0]
   * - demand read
     - ``{1'b0, pc, slot[6:0]}``
   * - read-ahead fill
     - ``{1'b1, 1'b0, line[6:0]}``, where line is the physical buffer line
       0 to 127
   * - write
     - 0

Data units
----------

Data unit k holds bytes 16k to 16k + 15 of the line. For a write, units 0 and 1
are the first beat's data[127:0] and data[255:128], and units 2 and 3 the
second beat's. For a read response, units 0 and 1 become beat 0 of the
response and units 2 and 3 beat 1.

Host transmit link
==================

The proxy sends one flit a cycle at most, with ``host_tx_valid``, and only
while it holds a transmit credit. The host grants credits by pulses on
``host_tx_credit``, one per flit, and must not have more than 255
outstanding.

The units of one request may straddle flits, and a write's five units always
follow one another with nothing between them. A flit never starts with an
idle unit, and a flit leaves with an idle unit 1 only when no further unit is
queued in that cycle.

Every header (demand read, write or fill) enters the link in the order in
which the request that caused it passed allocation. That is acceptance order
within a pseudo-channel, and free between the two (see `Acceptance`_). A fill
is issued only after the read that caused it, in a later cycle. It enters the
framer only in a cycle in which no request passes allocation, and never
between the two beats of a write.

Host receive link
=================

The proxy grants receive credits by pulses on ``host_rx_credit``, one per flit
of its receive buffer, which has eight flits. The host sends one flit a cycle
at most, with ``host_rx_valid``, and only while it holds a credit. A flit's
credit returns when the flit leaves the receive buffer, which it does only when
the write buffers can take its data units. In release 1.1 a full write buffer
takes a unit in every cycle in which the release does not read its macro.

The host sends only idle units and read responses. Where a header is expected,
the proxy skips every unit that is not a read response header, so units of
kinds 2'b01 and 2'b10 are skipped like idle units. A response's host tag
selects the slot (demand) or the buffer line (fill), and its four data units
are written there. For a fill the proxy reads bit 8 of the host tag and the
line in bits 6:0. When the response's generation bit differs from the proxy's
current bit, the header and its four data units are dropped, and their
credits still return.

The host must answer every read request (demand and fill) exactly once, and it
may answer in any order. A read returns the data of its line as of its
position in link order. Every write ahead of it on the link is included, and
none behind it. The host must have answered or abandoned every request from
before a core reset by the end of the next core reset. This is needed
because one generation bit tells apart only two consecutive periods between
core resets, so an answer from before the last but one core reset carries the
current generation again and would be taken for the answer to the new request
in the same slot. A response for a request that is not outstanding is a
protocol error of the host, and its outcome is undefined.

Framing at a core reset
-----------------------

The host's end of both links must reset its framing with ``rst_n``, as the
proxy's end does. At a core reset the host discards a request that it has
received only in part (a write header without its four data units), and it
stops a response that it has sent only in part and sends none of its
remaining units. After the reset, the first unit in each direction is a
header unit. On the proxy's side, a write whose units were still queued in
the framer is cut off, and the units of a partly received response are
dropped with the receive buffer.

Generation
----------

The generation bit is cleared while both resets are asserted together, and
it toggles at the end of every core reset during which it was not cleared. So
power-up leaves it at 0, whichever reset is released first, and after a core
reset alone every answer to an earlier request is dropped, as long as the host
obeys the rule above. A core reset that overlaps a fabric reset, even
briefly, sets the bit to 0 instead of toggling it, so it may keep its old value
and match old answers again. The host must treat any such reset as a power-up
and abandon every request it holds.

Read-ahead buffer
=================

The read-ahead buffer is seen at the ports through hits (reads that the host
never sees, counted in ``HIT_COUNT``) and through fills on the transmit link.
The buffer has 128 lines in ``STREAMS`` windows. The specification, section
Read-ahead windows, gives the window lengths and a worked example.

Window w has a valid bit, a base line ``B`` (42 bits), a length ``L`` and a
rotate pointer ``h`` (0 to ``L`` - 1). Line ``y`` with ``0 <= y - B < L``
lives in entry ``e = (h + (y - B)) mod L``, which is buffer line ``F_w + e``.
Each entry has a state (empty, requested, valid or stale) and a 9-bit hold
count of reads in slots not yet released. Line arithmetic is modulo 2^42, so
a window above line 2^42 - 1 covers lines 0, 1 and on.

Lookup of reads
---------------

When ``READAHEAD_ENABLE`` is 1 in the cycle in which a read passes
allocation, the read is looked up against all windows at once, with ``y`` its
line:

* If ``y`` is in ``[B, B + L)`` of a valid window and its entry is valid or
  requested, the read is a hit. Its slot names the buffer line, the entry's
  hold count goes up by one, ``HIT_COUNT`` goes up by one, and no host request
  is sent. A hit on a requested entry is a pending hit, because its line's
  fill is still outstanding. Its response waits until the fill's data is
  present (see `Response channel`_), and in every other way it is a hit.
* Otherwise the read is a miss and goes to the host as a demand read. So a
  read of a stale entry, or of a line outside every window, misses.
* If ``y`` is in ``[B, B + L]`` of a valid window (in it, or one line past),
  the window slides so that its new base is ``y + 1``. The ``d = y + 1 - B``
  lines that leave go from valid to empty and from requested to stale, and
  other states and every hold count stay. ``h`` becomes ``(h + d) mod L``.
  With ``d = L + 1`` every entry leaves. The window becomes the most recently
  used. A pending hit therefore slides its own line out of the window at once,
  and its entry turns stale with the hit in its hold count.
* If ``y`` matches no window, the least recently used window is taken over
  (invalid windows first, the lowest index among them). Its base becomes
  ``y + 1``, every valid entry becomes empty, every requested entry becomes
  stale, ``h`` stays, and the window becomes valid and the most recently used.
  A window that has just been taken over issues no fill until its first
  slide, so a read that matches nothing costs no fills.
* If two windows match, the lowest index wins. This happens only after
  overlapping takeovers.

A read looked up in the cycle in which its entry's fill is done (see `Writes,
fills and releases`_) still finds the entry requested, so it is a pending hit
whose data is already present.

In release 1.0 only a valid entry gives a hit. A read of a requested entry
misses and goes to the host as a demand read, and its slide makes the entry
stale, so the fill's answer is written but never read. That includes a read
looked up in the cycle in which the fill is done. A sequential stream that
reaches its lines before their fills return then wastes every fill (DR-17),
which the pending hit of release 1.1 avoids.

Writes, fills and releases
--------------------------

* Every write to a line ``y`` in ``[B, B + L)`` of a valid window makes that
  entry empty if it was valid and stale if it was requested, in every window
  that holds ``y``. Hold counts stay, and windows do not move. This holds
  whatever the value of ``READAHEAD_ENABLE``. A pending hit accepted before
  the write still returns the data from before the write, as every read
  accepted before a write must. Its fill's header entered the host link ahead
  of the write's, and the host serves one address in link order, so the fill
  carries the old data.
* An entry of a valid window that has slid at least once since it was taken
  over, and that is empty with hold 0, needs a fill for its line
  ``y = B + ((e - h) mod L)``. The fill issuer sends a fill header with host
  tag ``{1'b1, 1'b0, line}``, and the entry becomes requested in the cycle in
  which the header is taken. At most one fill is issued every four cycles. A
  fill header enters only in a cycle in which no request passes allocation,
  and never between the two beats of a write, so a burst of writes holds fills
  back until it ends. Within a window the line nearest the base goes first,
  and windows take turns, but the order of issue is not part of the
  interface, and a check must accept any order. In release 1.1 the line at a
  window's base goes last while a read is in the compare or decision stage,
  and while an entry needs a fill, one is issued in the first cycle in which
  no request passes allocation once five cycles have passed since the last,
  unless a read slides the picked entry out in the two cycles before. Fills
  are then at least five cycles apart, which meets the bound above. Because only an entry with
  hold 0 gets a fill, no new fill enters a line while a slot names it, and the
  data that a pending hit waits for is never replaced before its release.
* When a fill's answer arrives, its data is written into the buffer line
  whatever the entry's state. The fill is done in the cycle after its last
  data unit is written, and from that cycle the line's data counts as present
  for every pending hit on it. At the end of that cycle a requested entry
  becomes valid and a stale entry becomes empty. If a write, slide or takeover
  invalidates the entry in the cycle in which its fill is done, a requested
  entry ends empty, as if the fill had completed first.
* When a read-ahead response is released, the line's hold count goes down by
  one.

When ``READAHEAD_ENABLE`` is 0 there are no lookups, hits, slides, takeovers or
new fills, and writes still invalidate. Fills already issued complete as
usual, so pending hits already held get their data and are released. A core
reset makes every window invalid and every entry empty with hold 0, and it
clears the slots, pending hits among them. The answer to a fill from before
the reset carries the old generation bit and is dropped.

Registers
=========

The registers are 32-bit words on the AHB-Lite slave, in the ``hclk`` domain.
The fabric side keeps a copy of the configuration registers, and the core keeps
its own copy. Status registers marked "core" are read by a snapshot from the
core.

.. list-table::
   :header-rows: 1
   :widths: 9 17 11 9 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0x1
     - [0] READAHEAD_ENABLE.
   * - 0x004
     - PC_SELECT
     - RW
     - 0x6
     - [5:0] address bit that selects the pseudo-channel.
   * - 0x008
     - RTT_BUDGET
     - RW
     - 0x400
     - [31:0] host round-trip budget in emulated cycles.
   * - 0x010
     - NOW_LO
     - RO, core
     - 0
     - [31:0] ``now[31:0]``. The read takes a fresh snapshot of every status
       register.
   * - 0x014
     - NOW_HI
     - RO
     - 0
     - [15:0] ``now[47:32]`` of the last snapshot. The read takes no snapshot.
   * - 0x018
     - LATE_COUNT
     - RO, core
     - 0
     - Reads that arrived late. The read takes a fresh snapshot.
   * - 0x01C
     - ORDER_COUNT
     - RO, core
     - 0
     - Stamps raised to keep ring order. The read takes a fresh snapshot.
   * - 0x020
     - HIT_COUNT
     - RO, core
     - 0
     - Reads served from the read-ahead buffer, pending hits included, each
       counted at its lookup. In release 1.0, hits on valid lines only. The
       read takes a fresh snapshot.
   * - 0x024
     - WITHHELD_COUNT
     - RO, core
     - 0
     - Core cycles in which a due head's data was missing while the advance
       credit was withheld. A read-ahead head whose fill is outstanding is
       missing, which in release 1.0 never happens. The read takes a fresh
       snapshot.
   * - 0x028
     - STATUS
     - RO
     - see fields
     - [0] core in reset, as seen on ``hclk``. [1] a configuration transfer
       in flight or owed to the core. It reads 1 right after a write to a
       configuration register or to ``TIME_HI``, and during a core reset after
       one. [2] the core waits for a time load, as seen on ``hclk``. It reads
       1 during a core reset and from its end until a time load has arrived.
   * - 0x030
     - TIME_LO
     - RW
     - 0
     - [31:0] ``now[31:0]`` for the next time load.
   * - 0x034
     - TIME_HI
     - RW
     - 0
     - [15:0] ``now[47:32]`` for the next time load. A write makes a time load
       owed to the core and starts a configuration transfer.

Fields not listed read 0. The four counters are 32 bits, saturate at
0xFFFF_FFFF and clear only with the core reset. To read ``now`` as one value,
read ``NOW_LO`` and then ``NOW_HI``.

Transfers
---------

A transfer starts when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high
at an ``hclk`` edge. Its data phase follows, and a write's data is taken from
``ahb_wdata`` in the data phase.

* Fabric-side registers (CONTROL, PC_SELECT, RTT_BUDGET, NOW_HI, STATUS,
  TIME_LO, TIME_HI) answer with zero wait states. ``ahb_readyout`` is high
  whenever no transfer is in its data phase.
* A write to a configuration register updates the fabric copy and starts a
  configuration transfer of all three registers to the core, by a four-phase
  request and acknowledge handshake with the data held. The transfer starts
  in the first cycle after the write in which no other configuration or time
  write completes, so back-to-back writes complete without wait states and one
  transfer carries them all. A write that arrives while a transfer is in
  flight waits (``ahb_readyout`` low) until that transfer ends.
* A write to ``TIME_LO`` or ``TIME_HI`` waits in the same way while a
  transfer is in flight, because the transfer holds both registers. A write to
  ``TIME_LO`` only updates the register. A write to ``TIME_HI`` also makes a
  time load owed and starts a transfer.
* A snapshot read (0x010 and 0x018 to 0x024) waits (``ahb_readyout`` low) for
  the snapshot handshake with the core, then returns its field.
* Unmapped offsets read 0 and ignore writes, with an OKAY response. Writes to
  read-only registers are ignored, with an OKAY response.

During the fabric reset ``ahb_readyout`` is high, and a transfer whose data
phase is open when the reset comes is abandoned. Masters must keep the bus idle
while ``hrst_n`` is low. After the reset, the fabric reloads the core's
configuration. A transfer whose address phase falls in the two ``hclk`` cycles
after ``hrst_n`` rises, or later before the reload ends, is kept and waits in
its data phase (``ahb_readyout`` low) until the reload ends, then completes.
A read returns the reloaded value, and a write is applied after the reload and
starts a transfer.

Boot and time load
------------------

After every core reset, power-up included, ``now`` is 0 and the core waits for
a time load. It grants its initial credits (request, advance and receive) only
once it has received both a configuration and a time load after that reset.
The configuration comes by itself, because the fabric sends a transfer
whenever the core needs one. The time load must come from software.

A write to ``TIME_HI`` makes a time load owed. The next configuration transfer
carries ``{TIME_HI, TIME_LO}`` as one 48-bit value, as the registers hold it
when the transfer starts, together with a load flag, and the owed load is
cleared when that transfer completes. A transfer that a core reset aborts
keeps the load owed, and the next transfer carries it. The core loads ``now``
with the value only while it waits for a time load. A time load that arrives
while the core does not wait is ignored, and ``now`` keeps running.

So the boot sequence, after power-up and after every core reset, is:

#. Write ``TIME_LO``, if the low half of the wanted time is not 0.
#. Write ``TIME_HI``, once.
#. The proxy grants its credits once the transfer has arrived, and
   ``STATUS[2]`` then reads 0.

Software must make the ``TIME_HI`` write after the core reset has begun. A
write made during the reset is kept and reaches the core when it leaves
reset, but a load that completed before the reset began is spent, and the
core then waits for another. A safe rule is to write ``TIME_LO`` and
``TIME_HI`` whenever ``STATUS[2]`` reads 1. A fabric reset returns both
registers to 0 and drops an owed load. They are not reloaded from the core,
so after a fabric reset that came while ``STATUS[2]`` read 1, software must
write them again. In release 1.1 they return to 0 when the reload ends, and a
transfer that the fabric reset cut off still carries the time as written, so
the core loads the whole value or none of it.

Error response
--------------

A snapshot read while the core is in reset completes with an AHB ERROR and
``ahb_rdata`` 0. The error takes two cycles: ``ahb_readyout`` 0 with
``ahb_resp`` 1, then ``ahb_readyout`` 1 with ``ahb_resp`` 1. A snapshot read
that is waiting when the core enters reset also completes with an ERROR. In
release 1.1 it may instead return the values of the snapshot that the core
took before the reset. Which of the two happens is free, and the read never
mixes values from before and after the reset. No other access gives an
ERROR.

Resets and credits
==================

Both reset pins are active low and asynchronous at the pin. Each is
synchronised into its own domain by two flops and used as a synchronous reset,
so the logic follows the pin within about three edges of its clock. At power-up both
are asserted together for at least four cycles of each clock, and a reset of
one domain alone lasts at least four cycles of that domain's clock. No port
accepts a transfer while the logic behind it is in reset. While the core is in
reset, every valid and credit output is low.

After the core leaves reset, it grants no credit until it has received a full
configuration and a time load from the fabric side (see `Boot and time
load`_). Then it grants its initial credits, one
pulse a cycle on each channel: 8 request credits, 1 advance credit and 8
receive credits. The credit counters on both sides of every channel reset with
``rst_n``. Credit pulses into the proxy (``emu_rsp_credit``,
``host_tx_credit``) are counted from the fourth rising edge of ``clk`` after
``rst_n`` rises, and the far side must send none earlier.

In release 1.1 a reset of one domain never changes a value that the other
domain may be sampling. The fabric's configuration and time registers hold
through a fabric reset until the reload ends, and the core keeps its
handshake acknowledges through a core reset, so it never answers one request
twice. After every reset of either domain, both copies end with the core's
configuration or with the register reset values, never a mix, and ``now`` is
either still running, held at 0 while the core waits for a time load, or
loaded with a whole value that software wrote to ``TIME_HI`` and
``TIME_LO``.

.. list-table:: Reset behaviour by port
   :header-rows: 1
   :widths: 22 38 40

   * - Ports
     - During its domain's reset
     - After the reset ends
   * - ``emu_req_*``
     - Beats are ignored. ``emu_req_credit`` is low.
     - 8 credits, after the configuration and a time load have arrived.
   * - ``emu_rsp_*``
     - ``emu_rsp_valid`` is low. Credit pulses are ignored.
     - Credits counted from the fourth ``clk`` edge. Nothing to release until
       a read has been accepted.
   * - ``emu_adv_*``
     - Beats are ignored. ``emu_adv_credit`` is low.
     - 1 credit, after the configuration and a time load have arrived.
       ``now`` is 0 until the time load sets it.
   * - ``host_tx_*``
     - ``host_tx_valid`` is low. Credit pulses are ignored.
     - Credits counted from the fourth ``clk`` edge. The first unit the proxy
       sends is a header unit, and a write cut off by the reset is never
       completed.
   * - ``host_rx_*``
     - Flits are ignored. ``host_rx_credit`` is low.
     - 8 credits, after the configuration and a time load have arrived.
       Answers with the old generation are dropped. The first unit the proxy
       takes is a header unit (see `Framing at a core reset`_).
   * - ``ahb_*``
     - ``ahb_readyout`` is high and ``ahb_resp`` is 0. No transfer is taken,
       and a data phase open when the reset comes is abandoned.
     - A transfer from the two ``hclk`` cycles after ``hrst_n`` rises on, or
       during the reload, waits in its data phase until the fabric has
       reloaded the core's configuration.
   * - ``emu_*``, ``host_*`` during a fabric reset alone
     - Traffic goes on unchanged.
     - Unchanged.
   * - ``ahb_*`` during a core reset alone
     - Fabric-side registers answer. Configuration and ``TIME_HI`` writes
       complete OKAY and reach the core when it leaves reset. Snapshot reads
       give ERROR. STATUS[0] is 1 once the fabric has seen the reset, and
       STATUS[2] too.
     - The fabric sends a full configuration transfer once it sees that the
       core needs one, even after a core reset too short for ``hclk`` to
       see. The core waits for a time load, which software must send.

Where requests meet
===================

The table lists every case in which two requests, or a request and an event,
can meet on one address or resource, and its outcome. Where the outcome
depends on an order that the proxy does not fix, the table says the order is
free, and a check must accept every order. The outcomes are release 1.1's.
Where release 1.0's outcome differs, the row gives it too, in sentences that
begin with "In release 1.0".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write and a read to one line
     - Acceptance order decides, because both fall on one pseudo-channel
       while ``PC_SELECT`` is 6 or more. A read accepted before the write returns the
       data from before the write, and a read accepted after it returns the
       written data. This holds for demand reads, because the link order
       follows acceptance order. It holds for a hit on a valid line, which
       reads the buffer line that the write does not change, and for a
       pending hit, whose fill went to the host ahead of the write and so
       carries the data from before it. A read accepted after the write
       misses, unless a fill of the line was issued after the write. It is
       then a hit or a pending hit on that fill, which went to the host
       behind the write and so carries the written data.
   * - Two writes to one line
     - The later accepted write wins, because both fall on one
       pseudo-channel, which keeps acceptance order on the link, and the
       host serves them in link order.
   * - A read of a line whose fill is outstanding
     - When the line lies in a valid window at a requested entry, the read is
       a pending hit, also when the fill is done in the read's own lookup
       cycle. Its slot names the buffer line, the hold count goes up,
       ``HIT_COUNT`` counts it and no host request is sent. Its slide makes
       the entry stale, and its response waits until the fill's data is
       present. When the entry is already stale, the read misses and goes to
       the host as a demand read. In release 1.0 the read misses in both
       cases. The demand answer fills the slot, and the fill's answer fills
       the buffer line, which no read then uses.
   * - A write into a read-ahead window
     - A valid line becomes empty, so the next read of it misses and goes to
       the host behind the write, unless a fill of the line has been issued
       after the write, which carries the written data. A requested line becomes stale, so its
       fill's answer, which carries the old data, is written but never makes
       the line valid. Hold counts stay. Reads that hit the line before the
       write still release the old data, pending hits included, which get it
       from the fill. The window does not move.
   * - A fill's answer against a slide or takeover
     - A slide or takeover makes a requested line stale and leaves its hold
       count. The answer is written into the buffer line and the entry
       becomes empty. Pending hits on the line are released with the answer's
       data. No new fill is issued into the line until the old answer has
       arrived and its hold count is 0.
   * - A fill and an ingress request in one cycle
     - The request goes first and the fill waits for a cycle in which no
       request passes allocation. Between the two beats of a write the
       write's data goes first, and the fill waits.
   * - Several lines needing a fill
     - The order of issue is free, at most one fill every four cycles.
   * - Both heads due on one beat
     - The earlier stamp goes first. On equal stamps the pseudo-channel not
       chosen by the previous release goes first. A core reset counts as a
       release of pseudo-channel 1, so a first tie with no release before it
       goes to pseudo-channel 0. With both responses allocated and their
       data present by the beat's cycle, and four response credits held,
       the first beat of the first response is on the pins in cycle 4 after
       the beat's cycle, and that of the second in cycle 6. This holds
       whether the data came by a demand answer or by a fill, with the last
       units written as late as the cycle before the beat's cycle (DR-27).
   * - A due head whose data is missing
     - The advance credit is withheld and ``WITHHELD_COUNT`` counts each
       cycle. The other pseudo-channel's due heads with data are still
       released, even if their stamps are later. A pending hit whose fill is
       outstanding is such a head. In release 1.0 only a demand head can miss
       its data.
   * - The advance credit and due reads
     - A credit pulse in cycle x needs, in cycle x - 1 with the last beat
       applied, both rings clear and no due read waiting in ingress whose
       beat was on the pins in cycle x - 4 or earlier, its stamp raised for
       ring order. So ``now`` never moves past the stamp of such a read until
       it has been released, wherever it waits. A read whose beat came
       later may be passed by the next beat.
   * - A read and an advance beat in one cycle
     - The late check uses ``now`` of the cycle in which the read leaves the
       compare stage. Whether a beat that arrives in the same cycle is
       included is free, so the late outcome is free for a read whose stamp
       is within one delta of the budget.
   * - A late or out-of-order stamp
     - A late read is served as usual and counted. A stamp earlier than the
       last stamp of its pseudo-channel is raised to it and counted, and it
       is released after the earlier reads of its ring. A read that is due on
       arrival is released as soon as its data is present and the reads ahead
       of it in its ring have left.
   * - A full ring
     - The read waits in ingress and keeps its credit, and so do the requests
       behind it on its pseudo-channel. Requests to the other pseudo-channel
       go on passing. The read passes when a release frees a slot. In release
       1.1 the other pseudo-channel's younger reads that are not due wait
       behind the read for up to 15 cycles, and its writes and due reads go
       on passing.
   * - A full allocation buffer
     - As for a full ring.
   * - A full framer, or no transmit credit
     - Every request waits, on both pseudo-channels.
   * - Requests to the two pseudo-channels
     - Each pseudo-channel keeps acceptance order. Between them the older
       request goes first when both can pass, but a request waiting for its
       ring lets younger requests of the other pseudo-channel pass, so their
       order on the host link and in allocation is free.
   * - A write's second beat not yet sent
     - The write waits, and the requests behind it on its pseudo-channel.
       The other pseudo-channel goes on passing. Once the second beat has
       arrived, both beats pass with nothing between them.
   * - Read-ahead lookups of reads to the two pseudo-channels
     - The windows see reads in the order in which they pass allocation,
       which between the pseudo-channels is free. So when two reads of
       different pseudo-channels fall in or near one window, which of them
       slides it or takes it over first, and so their hits, pending hits,
       misses and the lines that get fills, can follow either order.
   * - ``PC_SELECT`` changed while requests wait in ingress
     - Each request keeps the pseudo-channel of the ``PC_SELECT`` in force
       when it was taken. Two requests to one line can then fall on
       different pseudo-channels, and their order is not guaranteed, so
       software must change ``PC_SELECT`` only while the emulator holds all
       eight request credits.
   * - Credits across a core reset
     - Every counter on both sides returns to 0 with ``rst_n``. Credits held
       before the reset are lost, and transfers in flight are lost. Both
       sides start again from the initial grants.
   * - AHB access during a core reset
     - Fabric-side registers answer with zero wait states. A configuration
       write completes OKAY and reaches the core when it leaves reset.
       Snapshot reads complete with ERROR.
   * - Transfers in the first cycles after a core reset ends
     - The request channel, the advance channel and the receive link carry
       nothing until the proxy grants its initial credits, after the
       configuration transfer and a time load. A snapshot read in the first
       ``hclk`` cycles after the core reset ends completes with ERROR if the
       fabric still sees the core in reset, or with a fresh value otherwise,
       and which of the two is free. A configuration write at that time
       completes OKAY, and the core ends with the written values either way.
   * - AHB access after a fabric reset
     - An access in the first cycle after the fabric reset ends, or in the
       two ``hclk`` cycles after ``hrst_n`` rises, or later during the
       reload, waits (``ahb_readyout`` low) until the fabric has reloaded the
       core's configuration, then completes. A read returns the reloaded
       value, and a write is applied after the reload and starts a transfer.
       If the core is in reset at that time, or has no configuration yet, the fabric
       keeps its reset values and the core receives them by a transfer.
   * - AHB access open when a fabric reset comes
     - The transfer is abandoned, with ``ahb_readyout`` high during the
       reset. Masters must keep the bus idle while ``hrst_n`` is low.
   * - A core reset during the reload after a fabric reset
     - In release 1.1 the fabric ends with the core's configuration from
       before the reset, if the core took its snapshot before the reset and
       the fabric sees the acknowledge first, or else with the reset values.
       Which of the two is free, and the words never mix. The core then
       receives the fabric's values by a transfer, so both copies agree. In
       release 1.0 the fabric can take a mix of the two.
   * - A fabric reset during a configuration transfer
     - In release 1.1 the core takes the transfer whole, with the written
       values and any time load, or not at all. The reload then brings the
       core's configuration back into the fabric copy, and ``TIME_LO``,
       ``TIME_HI`` and an owed load return to 0. If the core did not take the
       load, it still waits for one and ``STATUS[2]`` reads 1. In release 1.0
       the core can capture a mix of the written and the reset values.
   * - A core reset during a snapshot read
     - The read completes with ERROR if the fabric sees the reset first. In
       release 1.1 it may instead return the values of the snapshot that the
       core took before the reset, and which of the two happens is free. The
       core takes at most one snapshot for one request, so a read never
       mixes values from before and after the reset.
   * - A core reset during a configuration transfer
     - In release 1.1, if the fabric sees the core's acknowledge before it
       sees the reset, the transfer completes and an owed time load is spent,
       and the core asks for a new transfer after the reset. Otherwise the
       transfer is aborted and retried with the load still owed. Either way
       the core ends with the fabric's values.
   * - Configuration changes in mid-traffic
     - The core takes all three registers together when a transfer arrives.
       Beats taken from then on get their pseudo-channel from the new
       ``PC_SELECT``, and reads that leave the compare stage from then on use
       the new ``RTT_BUDGET``. Earlier requests keep their pseudo-channels,
       and earlier reads their rings and slots. ``READAHEAD_ENABLE`` applies to reads as they pass
       allocation. When it goes to 0, the windows keep their state, fills
       already issued complete, and hits, slides, takeovers and new fills
       stop. Pending hits already held get their data from those fills and
       are released.
   * - A configuration write while a transfer is in flight
     - The write waits until the transfer ends, then starts a new transfer
       with all three registers. Writes to ``TIME_LO`` and ``TIME_HI`` wait in
       the same way.
   * - A time load while the core runs
     - The core ignores it and ``now`` keeps running. Only the first time load
       after a core reset sets ``now``.
   * - A core reset in the middle of a request or response on the host link
     - Both ends reset their framing with ``rst_n``. The host discards a
       request received in part and sends no more units of a response sent in
       part, and the first unit each way after the reset is a header unit.
   * - Two core resets within one host round trip
     - The host must abandon every request from before the first reset by the
       end of the second, since the generation bit then repeats. A read
       accepted after the second reset, in the same slot and with the same
       host tag, gets only its own answer.
   * - Answers from before a core reset
     - They carry the old generation bit and are dropped with their credits
       returned. This holds for requests from before the last core reset only,
       so the host must have answered or abandoned them before the next core
       reset ends. A core reset that overlaps a fabric reset may leave the
       generation unchanged, so the host must abandon every request at such a
       reset.
   * - A fill into a line whose fill from before a core reset is unanswered
     - The new fill may use the same buffer line. The old answer carries the
       old generation, and its header and data units are dropped. Pending
       hits on the old fill were cleared with their slots, so no response
       waits for it.
   * - A fill completing as its entry is invalidated
     - A requested entry whose fill is done in the cycle in which a write,
       slide or takeover invalidates it ends empty and keeps its hold count.
       Pending hits on the line count their data as present from that
       cycle.
