===========================
Portree-VTMP specification
===========================

The design
==========

Portree-VTMP is the virtual-time memory proxy of the emulator transaction
interface chip. The chip carries four proxies, one per emulated DRAM channel,
and each proxy serves the two pseudo-channels of its channel. The emulator
sends memory requests on the west edge, the proxy forwards them to the host as
256-bit flits on the east edge, and the host's answers come back out of order.

The proxy does not stop the emulator's clocks while the host serves memory.
Instead, every request carries a 48-bit target stamp in emulated cycles, and
the proxy holds each read response until emulated time reaches that stamp.
Emulated time is a 48-bit count (``now``) that moves only when the emulator
sends a time-advance beat. The proxy returns the single time-advance credit only
while no response that is due is missing, so the emulator never runs past a
response that the host has not yet delivered. As long as the host answers
within the round-trip budget, the emulator never waits.

We build one level, ``vtmp``, hardened flat, on the ASAP7 kit at 1.0 GHz in
the slow corner, with eight SRAM macros. The requirements estimated about
50,000 cells. The frozen RTL synthesises to 81,109 cells, so the estimate is
corrected to about 81,000 (see `Cells by unit`_).
Everything seen at the ports and registers (formats, credits, ordering and
reset behaviour) is specified in the interface specification. This document
covers how the block is built and why its sizes and budgets are what they are.

Release 1.0 is the signed-off design. Release 1.1 adds the pending read-ahead
hit, built by ECO 1 on release 1.0's routed database. Where the two releases
differ, the sections below describe release 1.0, and the section
`Release 1.1: the pending read-ahead hit`_ gives what release 1.1 changes.

.. code-block:: text

                 clocks, resets, AHB-Lite and scan (north)
             +-----------------------------------------------------+
             |                register block (hclk)                |
    emu_req  |                                                     |  host_tx
    -------->|  ingress -----------------------------> tx framer   |-------->
             |     |   read-ahead lookup and fills                 |
             |     v                                               |
             |  response queues <---- arrivals ---- rx steer       |<--------
    emu_adv  |     |                                   |           |  host_rx
    -------->|     v                                   v           |
    <--------|  release <---- bank mux <---- data store (6 macros) |
    emu_rsp  +-----------------------------------------------------+

Units and pipeline
==================

Each unit is one module file. The top, ``vtmp``, holds only instances and
wiring. The sizing parameter is ``STREAMS`` at the top (planned 16, accepted
from 8 to 24), set after the first synthesis to come nearest the 50,000-cell
estimate. That synthesis gave 74,331 cells at 8 streams, 79,956 at 16 and
87,067 at 24, so ``STREAMS`` is 8, which makes eight windows of 16 lines. The
design is about 1.5 times the estimate at every stream count, because most of
its cells do not scale with ``STREAMS``: the per-line read-ahead states and
hold counts, the per-slot arrival tracking and the 256-bit buffers.

Request ingress
---------------

``vtmp_ingress`` sits at the west edge. It registers every request beat and
writes it into the lowest free entry of an eight-entry buffer, where it stays
until its request leaves the decision stage, and it returns one request
credit for each entry that leaves. The pseudo-channel of a request is taken
from the input register, with the ``PC_SELECT`` of that cycle, and each
pseudo-channel keeps its entries in acceptance order in a queue of buffer
indices. A request's header passes two stages, the compare stage and the
decision stage, taken from the head of its queue or, when its queue holds
nothing older, straight from the input register.

The compare stage checks a read's stamp against ``now`` and the round-trip
budget and against the ring's last stamp, and compares the line against every
read-ahead window. All of this is registered. The decision stage picks the
window, decides the hit, allocates the tail slot of the pseudo-channel's ring
and updates the read-ahead state. A request leaves it only when the
header-build register is free and, for a read, its ring has a free slot and
room in its allocation buffer. The ring's readiness is a copy one cycle old,
which is safe because only an allocation takes readiness away.

The two queues share the two stages. Each cycle the fetch logic offers the
compare stage the oldest unfetched entry of each queue, and takes the older
of the two that can go. It finds their age in an age matrix of the eight
entries, looked up a cycle late to keep the matrix off the fetch path, so in
the cycle after a queue's head changes the younger head may go first. The
interface leaves that order free.
A read can go while its ring looks ready in the registered copy. A read that
reaches the decision stage and finds its ring not ready after all, because a
read of the same ring has just allocated, goes back to its queue: the queue's
fetch pointer returns to the entry, and a request of the same queue in the
compare stage goes back with it. The other queue is not held up. The queues
only index the buffer, so a request that goes back costs no data movement,
and it is compared again on its next pass.

A write's two beats must reach the framer together, because the framer
sends an idle unit whenever it runs dry, and an idle unit inside a write
would break the stream. So once a queue gives the compare stage the first
beat of a write, only that queue is served until the second beat follows,
and the first beat leaves the decision stage only with the second beat right
behind it in the compare stage. A queue offers a write's first beat only once
the second has arrived, but the input register offers it at once, so that a
write on an idle path loses no cycle. If the second beat then fails to come,
because the emulator used its last credit on the first, the first beat goes
back to its queue like a read, and the other queue's requests pass and free
the credits that the emulator needs.

A read in the decision stage holds the next request out of it for one cycle,
read-ahead on or off. So the windows and the last stamps that the next request
is compared with are always current, and no forwarding is needed, but reads
pass at most one every two cycles. The header-build stage then builds the host
header unit (and, for a write, passes its data units) and pushes up to three
units a cycle into the framer. Ingress keeps the late and order-error counters.

Ingress also tells release whether a due read waits in it. For each queue it
finds the first read that has not left, reads its stamp from the buffer and
registers whether the stamp, less ``now`` and the delta in the advance input
register, is at most 0. The stamps of one queue's reads, raised for ring
order, never decrease, so the first read speaks for the rest. The flag uses
the stamp as received, and release takes it only while the read's ring is
empty. Then the ring's last read has been released, so its stamp was due,
and the raised stamp is due exactly when the stamp is. While the ring holds
reads, its head covers the waiting reads, whose raised stamps are no earlier.
A read's stamp enters the check in the second cycle after its beat is on the
pins, and the flag is registered, which gives the four cycles of the interface
specification, section Time advance.

Host framer, transmit
---------------------

``vtmp_tx_framer`` queues up to eight 128-bit units and packs two to a flit,
unit 0 in the low half. It takes a push from ingress while at most five units
are queued, which leaves room for the three units of a write header. A flit
leaves whenever the proxy holds a transmit credit and at least one unit is
queued. A half-empty flit (idle unit 1) leaves only when no second unit is
queued in that cycle, so headers and data share flits and the link carries no
idle unit while work is waiting. Each ``host_tx_credit`` pulse passes an input
flop before it is counted. The east output register drives the pins, and its
flit data loads only when a flit is sent and has no reset.

Host framer, receive
--------------------

``vtmp_rx_steer`` writes incoming flits into its receive buffer, a queue of
seven flits and a registered head flit that the parse reads, eight flits in
all, one for each receive credit. It grants its eight credits once the core
has its configuration and returns one credit for each flit that leaves. It
parses the units of the head flit, skips every unit that is not a response
header where a header is expected (idle units, and kinds 01 and 10), checks
the generation bit of each response header and steers the four data units of
a response by host tag, either to the response data macros at the demand slot
or to the read-ahead macros at the buffer line. The head flit leaves only
when every macro that one of its units targets has room in its write buffer,
so no unit is ever dropped. The two units of one flit never go to the same
macro. ``vtmp_rx_steer`` also keeps the generation bit.

Read-ahead buffer
-----------------

``vtmp_readahead`` keeps ``STREAMS`` stream windows in flops. Each window is a
base line address, a rotate pointer and a state per line (empty, requested,
valid or stale) with a hold count. The compare stage matches every request's
line against all windows and registers, for each window, whether the line is
inside it or one past it, which entries it falls on, and the rotate pointer
and base that a slide would give. The decision stage picks the lowest matching
window, reads the entry states and decides the hit. A hit on a valid line
takes no host request, and the slot's source names the buffer line. In release
1.0 only a valid line gives a hit, and release 1.1 adds the pending hit on a
requested line (see `Lookup of reads`_). A read in
a window, or one line past it, slides the window to start just after the read,
and a read that matches nothing takes over the least recently used window.
These updates are made when ingress accepts the request. The hold count and
``HIT_COUNT`` go up one cycle after the hit, and the hit's line is kept out of
fill issue in that cycle. Recency is an age matrix that resets with every
lower index older, so invalid windows are taken over first, lowest index
first.

A window starts issuing fills only at its first slide after a takeover, so
that a read that matches nothing costs no fills. The fill issuer then picks,
in each window whose fills have started, the empty entry with hold 0 nearest
the base, and takes the windows in round robin, starting after the window of
the last fill. The pick is made from the state two cycles before the fill is
taken and is dropped if its entry leaves the window in those two cycles.
Demand requests come first: a fill enters header build only in a cycle in
which no request leaves the decision stage, which every read leaves behind it
through the bubble, and never between a write's two beats. Its entry becomes
requested in that cycle. A write to the line before then leaves the entry
empty, and the write's header goes ahead of the fill, so the fill returns the
written data. Fills are at least four cycles apart, counted from the cycle in
which one is taken. The section `Read-ahead windows`_ works through an example.

Response queues
---------------

``vtmp_rspq`` keeps one ring of 128 slots per pseudo-channel. The slot
metadata (stamp, emulator tag and source) is in one 128x64 macro per ring.
Each ring prefetches its two oldest slots into head registers, so that the
release side can pop a head and find the next one ready. A refill passes the
macro read, a capture register for the raw word and a gap stage before it
lands in a head register, and at most three entries are in the refill
pipeline and the heads together. Head refills win the macro's port.
Allocation writes wait in a two-entry buffer per ring. When the macro holds
none of the ring's entries, the oldest buffer entry bypasses the macro into
the refill pipeline, so a slot allocated into an empty ring is in a head
register five cycles later. From the gap stage on, ``vtmp_rspq`` keeps each
entry's gap ``stamp - now`` as a signed 49-bit value and subtracts every
advance delta from it at the select edge (see `Stamp arithmetic`_).

Release scheduler
-----------------

``vtmp_release`` sits at the west edge. It registers the advance beat, adds
its delta to ``now``, and in its select stage decides which head, if any, is
released. The select considers only heads that are due and have their data,
and it starts a response only while the proxy holds at least two response
credits. So a due head whose data is missing never holds back a due head with
data on the other ring, even a younger one. The select reads each ring's
present flag from a register that release fills a cycle ahead, by looking up
the arrival bit of the slot that will head the ring next. Release keeps its
own head pointer for that, which equals the head's slot because slots leave
each ring in allocation order. So data counts as present one cycle after its
arrival bit sets, and the 256-bit lookup stays out of the select loop. In
release 1.0 the register serves demand slots only, and a read-ahead head
counts as present from its source code, because its line was valid when it
hit. Release 1.1 fills the same register for read-ahead slots too (see
`Present flag`_). The two
response credits come off in the beat-1 cycle, and the flag "at least two
credits" is a register. Of two such heads, the older stamp
goes first. On equal stamps, the ring that the previous release (of any
stamps) did not choose wins. A core reset counts as a release of
pseudo-channel 1, so a first tie with no release before it goes to
pseudo-channel 0.

The select issues beat 0 and, in the next cycle, beat 1 of the same response.
In that beat-1 cycle the head is popped, the slot's arrival bit is cleared and
no second response can start, and the hold count of a read-ahead line drops
one cycle later. The beats are read from the data store and go through the
bank mux into the west output registers, which reset ``emu_rsp_data`` and
``emu_rsp_tag`` to 0. The scheduler returns the advance credit once neither
ring has a due head and ingress flags no due read waiting for an empty ring.
The ingress flags are registered and already take the delta of the beat in
the input register, so the credit never returns in that register's cycle, and
its pulse is on the pins three cycles after the beat at the earliest. Two
advance beats are therefore at least four cycles apart.
``WITHHELD_COUNT`` counts, one cycle late, the cycles in which the credit is
owed and a due head has no data. In release 1.0 only a demand head can lack
its data.

Register block
--------------

``vtmp_regs`` is an AHB-Lite slave on ``hclk``. The fabric side holds the
configuration registers and answers them with zero wait states. Configuration
crosses to the core by a four-phase request and acknowledge handshake with the
data held, and status comes back the same way as a snapshot. After a core
reset, the core grants no credit until it has received a full configuration
and a time load. The core's copy resets to the register reset values, and the
core marks it received from the first transfer until the next core reset.
The time to load, ``TIME_HI`` and ``TIME_LO``, stays on the fabric side with a
flag that a ``TIME_HI`` write sets. Every transfer carries the 48-bit value
and the flag, held like the configuration, and the flag clears when a
transfer completes. The core keeps a flop, set by its reset, that says it
waits for a time load. A transfer that carries the flag while that flop is
set loads ``now`` at the edge after its capture and clears the flop at the
same edge. ``config_valid``, which every credit grant waits for, is the
received mark with that flop clear. A time load that finds the flop clear is
ignored, so it never moves ``now`` under reads already in the rings, and no
gap or last stamp needs correcting. ``STATUS[2]`` reads the flop through a
synchroniser.

The core asks for configuration by a flop that its reset sets and a transfer
clears, so a core reset too short for ``hclk`` to see still gets a transfer.
A handshake that finds the core in reset is aborted and retried later, and
after an abort or a fabric reset the fabric waits at least four ``hclk``
cycles with the acknowledge low before it starts another, so that a late
acknowledge of the old request has passed. After a fabric reset, the
fabric loads the core's copy back by the snapshot handshake, taking the
core's values only if the core has received a configuration, and holds every
access in its data phase until then. The time registers are not reloaded,
because they hold the next time to load rather than a copy of the core's
state.

Data store
----------

``vtmp_data_store`` holds the six 256x128 macros, four for response data and
two for read-ahead lines. Each macro has a write buffer of four units in flops,
and reads win the port. It owns the release read port, which reads two macros
for each beat, and the bank mux, which selects the response-data pair or the
read-ahead pair into the release output registers. It keeps the arrival bits
and reports completed fills. A unit counts only once it has drained from its
write buffer into the macro. A slot's arrival bit is set at the edge that
writes its last unit, and a fill-done event is registered, so the read-ahead
buffer sees it one cycle after the last unit is written.

Wrappers
--------

The RTL reaches every SRAM, clock gate and synchroniser through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Wrapper
     - Contents
   * - ``vtmp_sram_256x128``
     - The kit macro ``fakeram_256x128``.
   * - ``vtmp_sram_128x64``
     - The kit macro ``fakeram7_128x64``.
   * - ``vtmp_clock_gate``
     - ``ICGx2_ASAP7_75t_R``, test enable on ``scan_en``.
   * - ``vtmp_sync``
     - Two flops, for a single bit that crosses between the clocks.
   * - ``vtmp_reset_sync``
     - Two flops, active-low asynchronous input, active-high synchronous reset
       output.

Every simulation uses the project's own behavioural models of the two macros
(``sim/fakeram_256x128.sv`` and ``sim/fakeram7_128x64.sv``), because the kit
ships only an empty stub for the 128x64. They read first, a write replaces the
word, and the read data is unknown in any cycle that follows one without a
read.

Memories and banking
====================

Every macro has one port. The kit's views of ``fakeram_256x128`` and
``fakeram7_128x64`` are abstract and typical-only, so every timing figure that
involves them is an estimate. Read data is valid in the cycle after the read.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 10 18 50

   * - Instance
     - Cell
     - Size (um)
     - Contents
   * - response data 0 to 3
     - 256x128
     - 16.72 x 84.0
     - Macro k holds unit k (bytes 16k to 16k+15) of every demand line, at
       address {pc, slot}.
   * - read-ahead 0 and 1
     - 256x128
     - 16.72 x 84.0
     - Macro j holds unit 2b+j of buffer line n, at address {n, b}.
   * - metadata 0 and 1
     - 128x64
     - 16.72 x 21.6
     - Slot metadata of ring pc, at address slot.

.. list-table:: Response data and read-ahead banking
   :header-rows: 1
   :widths: 16 28 28 28

   * - Macro
     - Holds
     - Read by
     - Written by
   * - data 0
     - beat 0, bits 127:0
     - beat 0 of a demand release
     - data unit 0 of a demand answer
   * - data 1
     - beat 0, bits 255:128
     - beat 0 of a demand release
     - data unit 1 of a demand answer
   * - data 2
     - beat 1, bits 127:0
     - beat 1 of a demand release
     - data unit 2 of a demand answer
   * - data 3
     - beat 1, bits 255:128
     - beat 1 of a demand release
     - data unit 3 of a demand answer
   * - read-ahead 0
     - bits 127:0 of both beats
     - both beats of a read-ahead release
     - data units 0 and 2 of a fill answer
   * - read-ahead 1
     - bits 255:128 of both beats
     - both beats of a read-ahead release
     - data units 1 and 3 of a fill answer

.. list-table:: Slot metadata word (128x64, one per ring)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - stamp
     - The read's stamp after raising for ring order.
   * - 55:48
     - tag
     - The emulator's tag, returned on both response beats.
   * - 63:56
     - source
     - 8'h00 invalid, 8'h01 demand data, {1'b1, line[6:0]} read-ahead buffer
       line.

Valid is one of the source codes, because stamp, tag, source and a separate
valid bit would need 65 bits.

Stamp arithmetic
================

Emulated time and stamps are 48-bit counts that wrap, so we do not compare two
of them directly. Instead, we take their difference modulo 2^48 and read it as a
signed 48-bit number, so that a stamp up to 2^47 - 1 cycles ahead of another
counts as later, and one up to 2^47 cycles behind counts as earlier. Three
places use this: the late check (``stamp - now`` against ``RTT_BUDGET``), the
order check (``stamp - last_stamp[pc]``) and the release order of two due
heads (``stamp0 - stamp1``).

A head's gap, ``stamp - now``, starts as that signed 48-bit difference and
then loses each advance delta. We keep it in 49 bits. With a plain 48-bit gap,
a stamp that arrived nearly 2^47 cycles late would wrap to a large positive gap
after one more advance and would never be released (its ring would then fill
and stop the traffic). The 49-bit gap needs no saturation, because it starts at
or above -2^47, and a head takes at most two advance beats of at most 65,535
once it is due, since the single advance credit is withheld while an allocated
head is due. In the select stage, a head is due when ``gap <= d``, where ``d`` is the
delta in the advance input register (0 when there is no beat). That is a
16-bit compare and a flag that the gap's upper bits are zero, or the gap's
sign. An entry that reaches the gap stage at the edge that applies a beat
takes that beat's delta on its way into the head register, so its gap is
measured against the new ``now``.

Both stamp checks run in the compare stage, against ``now`` of the cycle in
which the read leaves that stage. That is at the earliest two cycles after its
beat is on the pins and at the latest the cycle before its allocation, and on
an idle path exactly the cycle before. The late check uses the stamp as
received. The order check compares the stamp with the last stamp of its ring
(the last allocated stamp, after raising), which the bubble after every read
keeps current, and forms the raised stamp in the same stage. A last stamp
counts only while ``signed48(now - last_stamp[pc])`` has stayed at most 2^46
since it was written. Once the difference passes 2^46, the ring's valid bit
clears, and the next read of the ring is never an order error, as after a
reset. Without this rule a last stamp left alone for 2^47 emulated cycles
would seem to lie ahead of ``now`` and would raise every new stamp by mistake.
Because ``now`` moves at most 65,535 cycles a beat, the difference cannot jump
past the window between 2^46 and 2^47.

For example, take ``RTT_BUDGET`` = 1024 and ``now`` = 0xFFFF_FFFF_FF00, just
before the wrap, with no read since reset.

1. Read A to pseudo-channel 0 has stamp 0x0000_0000_0200. The difference
   0x200 - 0xFFFF_FFFF_FF00 is 0x300 modulo 2^48, which is +768. A is not due,
   but 768 is below the budget, so it is late (``LATE_COUNT`` + 1). It is the
   first read of its ring since reset, so there is no order check. Its gap is
   768.
2. Read B to pseudo-channel 0 has stamp 0xFFFF_FFFF_FFF0. Against the ring's
   last stamp, 0xFFFF_FFFF_FFF0 - 0x200 is 0xFFFF_FFFF_FDF0, which is -528,
   so B is raised to 0x0000_0000_0200 (``ORDER_COUNT`` + 1). B is also late.
   The ring now holds A then B, both with stamp 0x200.
3. An advance beat with delta 512 moves ``now`` to 0x0000_0000_0100 (it
   wraps). A's gap becomes 256, so A is not due and the advance credit
   returns.
4. An advance beat with delta 256 makes A due (256 <= 256). ``now`` becomes
   0x200. A is released when its data is present, and B, whose gap is now 0,
   follows it. If A's data is missing, the credit is withheld and
   ``WITHHELD_COUNT`` counts every cycle until the data arrives.

Read-ahead windows
==================

The read-ahead buffer has 128 lines, divided among the ``STREAMS`` windows.
Window w has ``L_w`` lines: ``floor(128 / STREAMS)``, plus one for the first
``128 mod STREAMS`` windows. So at 8 streams each window has 16 lines, at 16
streams 8 lines, and at 24 streams windows 0 to 7 have 6 lines and windows 8
to 23 have 5. Window w's first buffer line ``F_w`` is the sum of the lengths of
the windows below it.

A window covers the lines ``B`` to ``B + L - 1`` from its base ``B``. No data
moves when a window slides. Each window has a rotate pointer ``h``, and
line ``y`` lives in entry ``e = (h + (y - B)) mod L``, which is buffer line
``F_w + e``. When the base moves up by ``d`` lines, ``h`` moves up by ``d``
modulo ``L``, so a line that stays in the window keeps its entry, its state and
its data. The full rules are in the interface specification, section
Read-ahead buffer. Here we follow one window through a slide, a write and a
takeover. The example is at 16 streams (``L`` = 8) to keep the tables short,
and the design, at 8 streams, works the same way with 16 lines a window.

Window 3 starts at buffer line ``F_3`` = 24. Say it has base 500 and rotate
pointer 2. Its fills for lines 500 to 503 have returned, lines 504 and 505 are
requested, and lines 506 and 507 are empty.

.. list-table:: Window 3 before the slide (B = 500, h = 2)
   :header-rows: 1
   :stub-columns: 1

   * - Line
     - 500
     - 501
     - 502
     - 503
     - 504
     - 505
     - 506
     - 507
   * - Entry
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
   * - Buffer line
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
     - 24
     - 25
   * - State
     - valid
     - valid
     - valid
     - valid
     - requested
     - requested
     - empty
     - empty

**Slide.** A read of line 501 arrives. Entry 3 is valid, so the read is a hit:
its slot names buffer line 27, the hold count of buffer line 27 becomes 1, and
no host request is sent. The window then slides so that its base is 502. Two
lines leave (``d`` = 2), so entries 2 and 3 become empty and ``h`` becomes 4.
Entry 3 keeps its hold count of 1, and its data stays in the macros until the
read is released. Lines 502 to 507 keep their entries. The new lines 508 and
509 map to entries 2 and 3. Entry 2 is empty with hold 0, so the fill issuer
can request line 508 into buffer line 26. Entry 3 waits until the read of
line 501 has been released.

.. list-table:: Window 3 after the slide (B = 502, h = 4)
   :header-rows: 1
   :stub-columns: 1

   * - Line
     - 502
     - 503
     - 504
     - 505
     - 506
     - 507
     - 508
     - 509
   * - Entry
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3
   * - State
     - valid
     - valid
     - requested
     - requested
     - empty
     - empty
     - empty
     - empty (hold 1)

**Write into the window.** A write to line 504 is accepted. Entry 6 is
requested, so it becomes stale. The fill for line 504 is ahead of the write on
the link, so its answer carries the data from before the write. When that
answer arrives, it is written into buffer line 30 as usual, but the entry goes
from stale to empty instead of becoming valid. Only then can a new fill for
line 504 be issued, and it follows the write on the link, so it returns the
written data. A write to line 502 (valid) makes entry 4 empty, and the next
read of line 502 misses and goes to the host behind the write. A read of 502
that was accepted before the write, and hit, still releases the old data,
which is right because it came first.

**Takeover.** A read of line 900 matches no window. The least recently used
window is taken over, say window 9 (``F_9`` = 72) with rotate pointer 5. Its
base becomes 901, every valid entry becomes empty, every requested entry
becomes stale, and ``h`` stays 5, so line 901 lives in buffer line 77. The
read of line 900 itself is a demand read, and no fill is issued yet. A read
of line 901 then misses too, goes to the host and slides the window to base
902. That first slide starts the window's fills, nearest the base first: line
902, then 903 and so on, as their entries become empty with hold 0. A read of
line 902 that comes after its fill has returned is a hit.

A read of the line just past a window (``y`` = ``B + L``) slides it by
``L + 1``, so every entry leaves. In release 1.0 a read of a requested line in
a window is a miss and goes to the host as a demand read, and the window
slides past it, which wastes the fill (design review DR-17). Release 1.1 makes
it a pending hit, and the section `Lookup of reads`_ follows this window
through one.

Latency budgets
===============

Both latency limits are fixed latencies, for a request or a response that finds
its path idle. Cycle numbers below count from the cycle in which the beat is on
the west pins, which is cycle 0. Stage k is the register written at the end of
cycle k - 1.

Forward
-------

The forward latency runs from a request beat on the west pins to the first
flit that holds its header on the east pins. The limit is 6 cycles, and we use
all 6. The plan had five stages, with the sixth kept for a repeater. The
window compare and the stamp checks did not fit in one cycle with the
allocation, so they took the sixth stage.

.. list-table:: Forward pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - West input register. In the following cycle (cycle 1) the
       pseudo-channel is selected, and the beat is written into the ingress
       buffer and its queue.
   * - 2
     - Compare. The register takes the header from the input register, or
       from the buffer when older entries of the same queue wait or the
       other queue's head is older. In the following cycle (cycle 2 on an
       idle path) the late check
       against ``now`` of that cycle, the order check against the ring's last
       stamp, and the compare of the line against every window (match,
       inside, entry, entries leaving, next rotate pointer and base) are
       computed and registered into the decision stage.
   * - 3
     - Decision. Window pick (lowest match), entry states, hit, ring
       readiness from a copy one cycle old, slot allocation, entry, window
       and recency updates. The entry leaves the ingress buffer, and its
       credit goes to the output register, so the credit is on the pins in
       cycle 4.
   * - 4
     - Header build (host tag, generation, kind).
   * - 5
     - Flit pack.
   * - 6
     - East output register. The flit is on the pins in cycle 6.

A read in the decision stage holds the next request in the compare stage for
one cycle, so that stage always sees the windows and last stamps that the read
left behind. This bubble follows every read, read-ahead on or off, and limits
reads to one every two cycles (see `Throughput limits`_). A write's beats do
not cause it.

Release
-------

The release latency runs from an advance beat on the west pins to the first
beat, on the west pins, of the response that it makes due, with the data
present and response credits available. The limit is 6 cycles, and we use 4.
A fifth stage would push the second of two responses made due by one beat to
cycle 7, so the due compare sits inside the select stage instead of a stage of
its own.

.. list-table:: Release pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Advance input register.
   * - 2
     - Select. Due flags from each head's gap against the registered delta,
       data present, at least two response credits, older stamp first. The
       choice and the beat-0 macro address are registered while ``now`` and
       the gaps update.
   * - 3
     - Macro read.
   * - 4
     - Bank mux into the west output registers. Beat 0 is on the pins in
       cycle 4.

When one advance beat makes both heads due, the first response's beats are on
the pins in cycles 4 and 5. The select issues the second response in cycle 3,
so its first beat is on the pins in cycle 6, within the limit.

These figures hold for responses that were allocated and prefetched into the
head registers before the beat's cycle, with their arrival bits set by that
cycle. Data that completes while its response is already due puts the first
beat on the pins four cycles after its arrival bit sets. In release 1.1 both
figures hold in the same way for a pending hit, counted from its fill's last
unit (see `Present flag`_). Into an empty ring, a
read passes the allocation buffer, the bypass register, the capture register
and the gap stage, and it is in a head register five cycles after the cycle of
its allocation. So a read that is due when it is allocated, with its data
present (a read-ahead hit with a stamp already passed, for example), has its
first beat on the pins 8 cycles after the cycle of its allocation.

The tight path is stage 4, from the macro's clock to the west output
registers. The read-ahead pair stands farthest from the west edge.

.. list-table:: Stage 4 budget (estimate, typical-only macro view)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1000
   * - Macro clock to output, typical view (218 ps) with a 10% derate
     - 240
   * - Setup uncertainty
     - 30
   * - Output register setup and clock skew
     - about 80
   * - Left for the bank mux and the wire to the west output registers
     - about 650

Waits under load
----------------

Under load, a request also waits behind earlier traffic, and the testbench
reports these waits beside the fixed figures. Beyond its six stages, a request
waits two cycles for each earlier read and one cycle for each earlier write
beat still ahead of it in ingress (at most seven entries, of its own
pseudo-channel and older ones of the other that can pass), two cycles more
for each read that goes back to its queue in front of it, half a cycle for every unit
queued ahead of it in the transmit framer, and every cycle in which the proxy
holds no transmit credit. For example, in a run of back-to-back writes every
write needs 2.5 flits for its two beats, so the framer's queue grows by half a
flit per write. The framer takes no push while it holds more than five units,
and the fifth write's header leaves 8 cycles after its request. Once the
ingress buffer is full, the request credits hold the emulator to the link's
rate, and the wait stops growing.

A response waits two cycles for every response ahead of it on the response
channel, and every cycle in which the proxy holds fewer than two response
credits. So the k-th response that one advance beat makes due, in stamp order,
has its first beat on the pins in cycle 4 + 2(k - 1).

Throughput limits
=================

The target is one 256-bit flit a cycle each way on the host link, sustained.
Because every macro has a single port, the memories set the limits below.

**Receive at one flit a cycle.** A demand answer is five units (a header and
four data units), so at one flit a cycle the link brings at most 1.6 data units
a cycle and one line every 2.5 cycles. The two units of one flit always go to
different macros. Two data units in one flit are consecutive units of one line,
so they are units k and k + 1, which live in different data macros, and in a
fill they are one unit for each read-ahead macro. No macro takes more than one
write a cycle from the link.

**Response data banks.** A response's two beats are consecutive, and beat 0
reads macros 0 and 1 while beat 1 reads macros 2 and 3. So each data macro is
read at most every other cycle, and at the full response rate it has every
other cycle free. Two writes to the same data macro are at least five units
apart on the link, which is two cycles or more. A write that meets a read
waits one cycle, and the write buffer holds two units at most. The
data banks therefore take one flit a cycle in and one beat a cycle out at the
same time.

**Read-ahead pair at one line every four cycles.** A line costs each of the
two read-ahead macros two writes (the fill) and two reads (the release of a
hit). That is four port cycles per line on each macro, so the pair serves at
most one line every four cycles, and the fill issuer is limited to that rate.
Without the limit, a sequential stream at the link's rate would need 3.2 unit
accesses a cycle on the pair, which has two, and receive would fall to 62.5%.
Sequential reads beyond one line every four cycles go to the host as demand
reads, so a sequential workload still keeps the receive link full.

**Ingress.** Ingress takes a write beat every cycle but a read only every
other cycle, because of the bubble after each read (see `Forward`_). That is
enough: a read's answer is five units, two and a half flits, so 0.4 reads a
cycle fill the receive link, and reads pass at 0.5 a cycle. A fill takes the
header-build stage only in a cycle in which no request leaves the decision
stage, so it never delays a request. On the transmit link a read needs half a flit and a write two and a half flits for
its two beats, so writes alone fill the transmit link at 0.8 beats a cycle.

**Metadata macros.** While a ring holds more slots than its two head
registers, each pop costs a refill read, and refills win the port. Releases
pop at most one head every two cycles, so a ring that releases at full rate
still takes an allocation on at least every other cycle. A burst of reads into
one ring waits in the allocation buffer and then in ingress.

Derived sizes
=============

The credit round trip of a channel is the number of cycles from a credit
pulse on the proxy's pins, through the far side, to the pulse that returns the
same credit. With N credits, a channel carries at most N transfers in every
round trip, so it sustains one transfer a cycle only while the round trip is N
cycles or less. The integration notes allow the far side four cycles, from a
credit on the pins to the transfer that uses it on the pins. A registered
neighbour needs two. The rest of the loop is the proxy's own share.

**Ingress depth 8.** Every beat is written into the ingress buffer and stays
there until its request leaves the decision stage. On the request channel the
proxy's share is four cycles: the input register, the compare stage, the
decision stage, from which a leaving request's credit goes straight to the
output register, and the credit output register. The round trip is at most
4 + 4 = 8 cycles, so eight entries sustain one beat a cycle.

**Receive buffer 8 flits.** The receive buffer is a queue of seven flits and a
registered head flit. On the receive link the proxy's share is four cycles:
the queue entry, the head register, in whose cycle the flit leaves, the credit
counter and the credit output register. The round trip is at most 4 + 4 = 8
cycles, so eight flits sustain one flit a cycle with nothing to spare against
a far side that takes four cycles. A cycle in which a write buffer cannot take
a unit then costs the link a cycle. A registered neighbour, at two cycles,
leaves two flits to spare.

**Write buffer depth 4 units per macro.** For the data macros, two units are
enough (see `Throughput limits`_). The read-ahead pair is the hard case. Two
hits due together hold both read-ahead macros for four consecutive cycles,
while fill answers can arrive at the link's full rate of 0.8 units a cycle per
macro. That is 3.2 units per macro, so four entries carry two back-to-back
read-ahead releases at full receive rate without stopping the link. A longer
run of read-ahead releases fills the write buffers, the receive buffer then
holds its flits, and the receive credits stop until the macros catch up. No
unit is lost in either case. We use the same depth on all six macros.

These sizes rest on the proxy's shares of the credit loops, which follow from
its pipeline, and on the link formats.
The 0.8 units a cycle of fill answers is an upper bound, because fills are
issued at one line every four cycles and only bunch up when the host returns
them together.

Clocking and resets
===================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - func mode
     - shift mode
     - Domain
   * - core
     - ``clk``
     - 1000 ps
     - 10 ns
     - everything but the register block
   * - fabric
     - ``hclk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - register block (AHB-Lite side)

Setup is timed at SS, 0.63 V and 100 C with on-chip variation, and hold at SS
and FF. Setup uncertainty is 30 ps on ``clk`` and 120 ps on ``hclk``, and hold
uncertainty is 10 ps on both. In func mode the two clocks are asynchronous, so
only the register block's synchronisers (``vtmp_sync``, two flops) cross
between them. Every multi-bit value that crosses (configuration and snapshot)
is held stable by a four-phase handshake while the other side samples it, so
only the request and acknowledge bits pass through synchronisers. In shift
mode the tester drives both clock pins from one 100 MHz source, and the two
clocks are timed together.

Each reset pin (``rst_n`` for the core, ``hrst_n`` for the fabric) is active
low and asynchronous at the pin. It is synchronised into its own domain by two
flops (``vtmp_reset_sync``) and then used as a synchronous reset, because the
kit's scan flops have no asynchronous reset and every flop is on scan. The
clocks must run while a reset is asserted. At power-up both pins are held low
together for at least four cycles of each clock, and a reset of one domain
alone lasts at least four cycles of that domain's clock. The generation bit
also sees the fabric reset, synchronised into ``clk``.

**Core reset alone.** Every core unit returns to its reset state: the rings and
their allocation buffers are empty, the arrival bits are clear, every window
is invalid and every entry empty with hold 0, ``now`` and the counters are 0,
the last-stamp valid bits are clear and every credit counter is 0. The macros
are not cleared, because nothing reads a slot or line before it is written
again. The core's configuration copy returns to the register reset values
and is marked invalid, and the core waits for a time load. While the core is in reset, every valid and credit
output is low and no transfer is accepted. The generation bit toggles when the
reset ends. The fabric side keeps answering its own registers, completes
configuration writes, and answers snapshot reads with an error, including a
snapshot read that was waiting when the core entered reset. A handshake in
flight is aborted and retried. When the fabric sees that the core needs its
configuration, it sends a full configuration transfer. The core grants its
initial credits only once a transfer has also brought a time load, which
software owes after every core reset (``STATUS[2]`` tells it so). A time load
written during the reset, or before the fabric has seen it, stays owed until
a transfer completes after the reset. The framer and the receive steering
reset too, so a write cut off in the framer is never completed and a partly
received response is dropped, and the host's end must reset its framing in
the same way. A four-cycle core reset is about one ``hclk``
cycle, too short for the fabric to be sure to see, and the core's
configuration request flop makes the transfer happen all the same.

**Fabric reset alone.** The AHB slave and the fabric copies return to their
reset values, and the core is not disturbed, so traffic goes on with the core's
configuration. During the reset ``ahb_readyout`` is high, and a data phase that
was open when the reset came is abandoned, so masters must keep the bus idle
while ``hrst_n`` is low. When the fabric reset ends, the fabric loads the
core's copy back by a reload handshake, so that both copies agree. An access
whose address phase comes in the two ``hclk`` cycles after ``hrst_n`` rises,
while the synchronised reset is still high, or later during the reload, waits
in its data phase until the reload ends, then completes. A read returns the
reloaded value, and a write is applied after the reload and starts a transfer.
If the core is in
reset at that time, or has no configuration yet, the fabric keeps its reset
values, and the core receives them by the usual transfer.

**Both together (power-up).** Both pins are asserted together for at least
four cycles of each clock. The generation bit is cleared while both resets
are seen asserted in the ``clk`` domain, and a core reset during which it was
cleared does not toggle it when it ends. So power-up ends with the generation
at 0, whichever reset is released first. A core reset that overlaps a fabric
reset therefore sets the generation to 0 rather than toggling it, which may
leave it unchanged, and the host must treat any such reset as a power-up and
abandon its requests.

Cell list, Vt and hold buffers
==============================

The cell decision is made, and we build on the restricted list that the product
yield review approved. The setup script derives the list from the kit's
Liberty and LEF by removal only. It removes every cell whose drive is below 1
(names with ``xp``: the xp2, xp25, xp33, xp5, xp67 and xp75 sizes, which takes
out the hold buffers HB1 to HB4 and ``FILLERxp5``), and every SLVT flop, latch
and clock gate. No off-list instance may appear at any stage, including clock
tree, repair and hold fixing, and the sign-off audit of the final netlist must
show zero off-list instances.

Without ``FILLERxp5`` a one-site gap cannot be filled, so every legalisation
runs with one-site gaps disallowed.

.. list-table:: Cell targets
   :header-rows: 1

   * - Target
     - Limit
     - Note
   * - SLVT share
     - at most 35% of cells
     - combinational cells only, since no SLVT flop, latch or clock gate is on
       the list
   * - Hold buffers
     - under 8% of cell area
     - BUFx2 and up do the work of the removed HB cells
   * - Off-list instances
     - 0
     - audited on the final netlist

Clock gating comes from synthesis, with one integrated clock gate per register
group. Clock gates written in the RTL go through ``vtmp_clock_gate``
(``ICGx2_ASAP7_75t_R`` with its test enable on ``scan_en``). The clock tree is built from LVT or RVT
buffers. Without the small drives and the hold buffers, the 256-bit buses load
harder and hold fixing costs area, so the hold-buffer share is watched from the
first routed run.

Scan
====

Every flop is on scan, in eight chains balanced within 5% (the longest chain
is at most 5% longer than the shortest). The chains are stitched by location
after global placement, so ``scan_out`` is tied to 0 in the RTL and connected
in the layout. Where a chain passes from the ``hclk`` domain to the ``clk``
domain, or back, a lockup latch (``DLLx1``) sits between the two flops. The kit's
SDFH scan flops give inverted chains, which the shift simulation allows for.
Shift runs at 100 MHz with both clocks from one source, and ``scan_en`` also
drives the test enable of every clock gate.

Floorplan
=========

The outline is a rectangle of aspect 3:2, long side east-west, sized for 52%
utilisation (cells and macros together) at the floorplan, and frozen at RTL
freeze. The estimate below sized the plan. The frozen outline comes from the
netlist of the frozen RTL and is given in `RTL freeze`_.

.. list-table:: Outline from the estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells (50,000 cells, after scan)
     - about 8,700 um2
   * - Macros: 6 x 16.72 x 84.0 + 2 x 16.72 x 21.6
     - 8,427 + 722 = 9,150 um2
   * - Core area: (8,700 + 9,150) / 0.52
     - about 34,300 um2
   * - Core outline at 3:2
     - about 227 x 151 um

**Pins.** The emulator channels are on the west edge (655 pins), on M4 and M6.
The host links are on the east edge (516 pins), on M4 and M6. AHB, clocks,
resets and scan are on the north edge (107 pins), over standard cells and
not over macros.

**Macro row.** The six 256x128 macros stand upright in a row along the south
edge of the west two thirds, in data-flow order from the west: the beat-0 data
pair, the beat-1 data pair, the read-ahead pair. Their signal pins are on M4
on one vertical edge, so they are placed R0 or MY and never rotated. The two
macros of a pair stand back to back, pins outward, and every pin edge faces a
channel of at least 8 um. Six macros and four channels take about 133 um of
the 151 um of the west two thirds. The two 128x64 metadata macros stand near
the release scheduler, north-west, pins toward it.

**Regions.** Ingress and release hold the west strip and the area north of the
macro row. The framer holds the east third, full height. Request data crosses
the north half going east, and response data crosses the south channels going
west.

**Power grid.** The block's supply pins are its M9 straps, and the
section `Power grid`_ below sizes the grid from the block's current.

**Routing layers.** Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
==========

The grid carries the block's current from the chip's bumps to every cell
and macro pin within 2.5% of the supply on each rail, which is 17.5 mV at the
typical corner's 0.7 V. The drop analysis takes the power of the sustained
workload. Each macro counts with its Liberty power, about 2.7 mW at 1 GHz,
which is above the 2.5 mW (256x128) and 1.0 mW (128x64) that the
requirements give, so nothing is added to it.

Layers
------

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 14 30 56

   * - Layer
     - Shapes
     - Role
   * - M1, M2
     - 18 nm rails on every row
     - cell supply pins
   * - M5
     - 0.12 um straps, one for each net every 10.8 um
     - pick the rails up between the M8 straps
   * - M5 over macros
     - 0.12 um straps every 4.32 um
     - cross the macros' M4 supply pins
   * - M8
     - 1.6 um straps, east-west, one for each net every 10.8 um
     - spread the current across the block
   * - M9
     - 1.6 um straps, north-south, one for each net every 10.8 um
     - the block's supply pins, where the bumps land

The via stacks from M5 to M8 have at most eight rows of cuts, so that the
M6 pad of each stack is 0.6 um tall, under the 640 nm that M6 allows. The
stacks from M6 to M7 and from M8 to M9 keep the cut pitches that the deck
needs between cuts (0.078 and 0.114 um).

Sizing
------

The workload of run 07 drew 59 mW at the typical corner once the macro
power is counted once, 84 mA on each rail, or 2.0 uA for each um2 of the
core. The kit's sheet resistance is about 1.3 ohm a square on M1, 0.46 on M5
and 0.34 to 0.4 on M8 and M9, from the platform's resistance for each um of a
minimum-width wire. A cut costs 11.8 ohm from M4 to M6 and 8.2 ohm above.

.. list-table:: Drop budget by part of the grid, at 2.0 uA/um2
   :header-rows: 1
   :widths: 40 40 20

   * - Part
     - Model
     - Drop
   * - M8 and M9 mesh
     - each bump feeds 50 x 50 um, 5.0 mA, into a sheet of 2.3 ohm a square
       (0.34 x 10.8 / 1.6)
     - 1.5 mV
   * - M5 straps
     - 22 uA/um along 3.8 ohm/um, fed every 10.8 um from both ends
     - 1.2 mV
   * - stacks from M5 to M8
     - 0.23 mA through 3.5 ohm (eight cuts on each level)
     - 0.8 mV
   * - stacks from M2 to M5 and the rails
     - 12 uA through 46 ohm, and the rails between the M5 straps
     - 0.8 mV

The sum, about 4.3 mV (0.6%), holds for a uniform load. Clock buffers,
macro pins and dense register banks draw several times the mean, so the
grid keeps a margin of about four to the limit. Run 07's grid had 0.8 um
straps on M8 and M9 every 21.6 um, a mesh of 9.1 ohm a square, which alone
cost four times as much, and the flow's own drop estimate on run 08's
placement fell from 15.8% to 3.7% on VDD with the new grid at the same
power and bumps (see run 08's record).

Supply feed
-----------

The drop analysis feeds the grid where we assume the chip's bumps land. The
chip's flip-chip array has bumps 50 um apart in rows and columns, and along
each row the bumps alternate between VDD and VSS every 25 um. We assume that
chip integration centres the array on each instance, which puts four rows
of bumps over the block, 10.3 um inside the north and south edges and 50 um
apart, and five VDD and six VSS columns. Each bump's pad, 16 um across,
lands on every M9 strap of its net that passes under it.
``scripts/power_sources.tcl`` writes these feed points from the floorplan's
M9 straps into ``signoff/power_sources.toml``, and the floorplan stage
fails when the two disagree. An instance that sits elsewhere on the array
has other feed points, and its drop must be analysed again.

Protocol models
===============

Two Murphi models check the proxy's ordering and release rules, and the
protocol models document gives their rules, sizes, results and
counterexamples. ``make model`` runs both outside CI.

The message model (``model/protocol.m``) covers requests, fills, writes into
windows, host answers, response and advance credits, release and core reset. It
checks the ownership of buffer lines, that every response carries the data of
its position in acceptance order, that each ring stays in stamp order, DR-1
and deadlock. At full size it did not finish in five minutes, so it runs as two
configurations: one with timing and two rings of one slot but no read-ahead
window, and one with a window of two lines over four addresses and one ring of
one slot, in which every read is due on acceptance. No configuration holds two
hits on one line at once.

The release pipeline model (``model/release_pipeline.m``) steps the select,
pop, head refill and allocation buffer cycle by cycle. It checks that no
allocation is lost, duplicated or read stale, that releases keep stamp order,
that every gap equals its stamp minus ``now``, DR-1, the 4- and 6-cycle
release latency and bounded waits. It runs at two slots a ring, where the
prefetch holds the whole ring and the metadata macro's port is never
contended, so the collision of DR-12 rests on the bench's ring run. Its refill
goes from the macro read straight into the prefetch, while the RTL has a
capture register and a gap stage in between, so the RTL's refill timing is
not model-checked.

The models made us decide the following, and the RTL follows each point.

#. The models cover reads once they are allocated, and they showed that a
   read waiting in ingress cannot be protected under strict acceptance order:
   a due read behind a read for a full ring would hold time, and the full
   ring's head would never become due. Ingress therefore serves each
   pseudo-channel in its own order (see `Request ingress`_), and the advance
   credit also waits for due reads in ingress. The deadlock argument is in
   the interface specification, section Time advance. The message model
   now has the two queues (see the protocol models document), and the bench
   covers them too.
#. A read allocated in the cycle in which the advance credit returns counts as
   allocated after the return for the rings. It is protected all the same
   when its beat came at least four cycles before the credit pulse, through
   the ingress flag of the cycle before.
#. A ring whose entry is still in the allocation buffer or in the refill
   pipeline is not clear for the credit. The RTL counts every allocated slot
   until it is popped.
#. A head loaded into the prefetch at the edge that applies a beat takes its
   gap against the new ``now``.
#. The select considers only heads that are due and have their data, so a
   younger due response with data may leave ahead of an older one whose data
   is missing.
#. The release latency figures hold for responses allocated and prefetched,
   with their data, before the beat's cycle (see `Release`_).
#. After a core reset a fill may reuse a buffer line whose fill from before the
   reset is still unanswered. This is safe because the receive side drops the
   old answer's data units as well as its header.
#. A ring's last stamp must stop counting once it falls far behind ``now``.
   The models move it up to ``now``, and the RTL clears its valid bit after
   2^46 cycles (see `Stamp arithmetic`_).
#. The emulator must keep sending advance beats while it waits for request
   credits, or a ring full of reads that are not yet due deadlocks the request
   channel.

RTL freeze
==========

The RTL is frozen from this version of the specification on. It holds the
fixes of both design reviews, DR-21 and DR-24 among them, and handshake
requests that come straight from flops, which the crossings check asked for.
Any later change to the RTL needs a reason from a report, a review or a
failing test, and keeps the outline.

Synthesised at ``STREAMS`` = 8, the frozen RTL has 81,109 cells, with
11,107 um2 of standard cells before scan, 1,288 um2 more for the 17,666 scan
flops and 9,149 um2 of macros. At 52% starting utilisation that gives 77
groups of eight rows, and the outline is fixed at that size
(``FROZEN_CORE_ROW_GROUPS`` in the floorplan settings).

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 255.947 x 170.640 um, 43,675 um2
   * - Core
     - 251.586 x 166.320 um, 41,844 um2
   * - Margin to the die edge
     - 2.16 um on every side
   * - Utilisation at the floorplan
     - 51.5% (cells, scan and macros over the core)

Cells by unit
-------------

The requirements estimated about 50,000 cells. The flow's synthesis of the
frozen RTL at ``STREAMS`` = 8 reports 81,109 cells, eight of them macros, so
the estimate is corrected to about 81,000 cells, 1.6 times the first figure.
No logic was cut or added to move it. The flow synthesises flat, so its report
has no figure per unit. To see where the cells go, we ran the same synthesis
with the hierarchy kept and read Yosys's ``stat`` for each unit. The Liberty
is the flow's (SS, LVT, RVT and SLVT, and both macros), and the dont-use cells
are those of the cell list. These are the Yosys steps, without the flow's
clean-up passes between them:

.. code-block:: text

   read_liberty -lib <that Liberty>
   read_slang -D SYNTHESIS --keep-hierarchy --top vtmp -G STREAMS=8 <design.json files>
   hierarchy -check -top vtmp
   synth -top vtmp -run :fine -noabc -nofsm
   synth -top vtmp -run fine: -noabc -nofsm
   clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -min_net_size 4
   techmap -map cells_latch_L.v
   dfflibmap <that Liberty, the dont-use cells>
   abc -script abc_speed.script -D 1000 <that Liberty, the dont-use cells>
   stat <that Liberty>

It gives 81,100 cells, within nine of the flat synthesis.

.. list-table:: Cells by unit, synthesis with the hierarchy kept
   :header-rows: 1
   :widths: 30 24 16 14 16

   * - Unit
     - Module
     - Cells
     - Flip-flops
     - Share of cells
   * - Read-ahead buffer
     - ``vtmp_readahead``
     - 20,727
     - 2,767
     - 25.6%
   * - Data store (with 6 macros)
     - ``vtmp_data_store``
     - 19,582
     - 4,873
     - 24.1%
   * - Request ingress
     - ``vtmp_ingress``
     - 18,042
     - 4,337
     - 22.2%
   * - Host framer, transmit
     - ``vtmp_tx_framer``
     - 6,248
     - 1,300
     - 7.7%
   * - Response queues (with 2 macros)
     - ``vtmp_rspq``
     - 5,745
     - 1,376
     - 7.1%
   * - Host framer, receive
     - ``vtmp_rx_steer``
     - 5,629
     - 2,080
     - 6.9%
   * - Release scheduler
     - ``vtmp_release``
     - 3,500
     - 479
     - 4.3%
   * - Register block
     - ``vtmp_regs``
     - 1,612
     - 449
     - 2.0%
   * - Reset synchronisers
     - ``vtmp_reset_sync``
     - 15
     - 6
     - under 0.1%
   * - Total
     -
     - 81,100
     - 17,667
     - 100%

Three units hold 72% of the cells. The read-ahead buffer is mostly logic, about
7.5 cells for each of its flops, because every request's line is compared
against all eight windows in one stage, and each of the 128 buffer lines has
its state and hold count with their update and fill-issue logic. The data
store and ingress are built around wide registers and the multiplexers that
read them. The data store's write buffers of four units on six macros hold 3,072 bits of data and
its arrival bits 256 more, and ingress's eight entries of 368 bits hold 2,944.
None of these scale with ``STREAMS``, which is why every stream count that
the plan accepts stays far above the estimate.

Release 1.1: the pending read-ahead hit
=======================================

Release 1.0 misses a read of a line whose fill is still outstanding (design
review DR-17). The read goes to the host as a demand read and slides its
window past the line, so the fill turns stale and its answer is written but
never read. A sequential stream faster than the fill rate of one line every
four cycles reaches every line before its fill returns, so every fill is
wasted and takes receive bandwidth from the demand reads. On release 1.0's
RTL, the bench run ``+test=readahead_lead`` offers one stream at 0.4 reads a
cycle with the host answering in 60 to 80 cycles, and over reads 3000 to 3999
it gets 0.345 reads a cycle, no hit, and all 160 fills of those lines
wasted. The test plan's section Read-ahead lead (DR-17) describes the run.

Release 1.1 makes such a read a pending hit, and it repairs four faults of
release 1.0 that the pending hit alone leaves (see `Repairs`_). We call the
change ECO 1. It is laid out anew by release 1.0's flow (see
`Implementation`_). Release 1.0 stays buildable and signed off beside it, and
its behaviour, as the sections above describe it, does not change.

Lookup of reads
---------------

In release 1.1 a read whose line lies in a valid window is a hit when its
entry is valid, as before, and also when its entry is requested. We call the
second case a pending hit. It is a hit in every other way: the slot's source
names the buffer line, the entry's hold count goes up by one, ``HIT_COUNT``
counts it, and no host request is sent. Only its release differs, because it
must wait until the fill's data is present (see `Present flag`_). A read of a
stale entry, or of a line outside every window, still misses and goes to the
host as a demand read. A read whose line's fill completes in the read's own
decision cycle is a hit either way.

Slides and takeovers keep release 1.0's rules. Every read inside a window
slides it to start just after the read, so a pending hit moves its own entry
out of the window at once. The entry becomes stale and keeps its hold count,
and when the fill's answer arrives it goes from stale to empty.

For example, take window 3 of `Read-ahead windows`_ after its slide (``B`` =
502, ``h`` = 4), where line 504 is requested in entry 6, buffer line 30. In
release 1.1 a read of line 504 is a pending hit. Its slot names buffer line
30, the line's hold count becomes 1, and no host request is sent. The read
slides the window to base 505 (``d`` = 3), so entries 4 and 5 become empty,
entry 6 becomes stale with hold 1, and ``h`` becomes 7. When the fill's
answer arrives, it is written into buffer line 30 and entry 6 goes from stale
to empty, and the read's data counts as present. Entry 6 now stands for line
512, whose fill waits until the read of line 504 has been released. In
release 1.0 the same read goes to the host, and the fill's answer in buffer
line 30 is never read.

Writes, fills and releases
--------------------------

Writes, fills and releases follow release 1.0's rules, with two points that
matter once a read can hold a requested line.

A write to a line in a valid window makes its entry empty if it was valid
and stale if it was requested, in every window that holds the line. A stale
entry keeps its hold count. A pending hit accepted before the write still
returns the data from before the write, as every read accepted before a write
must. This holds because the fill's header went out on the link ahead of the
write's, and the host serves one address in link order, so the fill carries
the old data. A read accepted after the write misses and goes to the host
behind the write, unless a fill of the line was issued after the write. That
fill went to the host behind the write, so a hit or pending hit on it returns
the written data.

The fill issuer takes only an entry that is empty with hold 0, so no new fill
enters a line while its hold count is above 0. The data that a pending hit
waits for is therefore never replaced before its release. A fill's answer is
written into its buffer line whatever the entry's state. At the edge that
writes the last unit, the data store registers a fill-done event, and in the
next cycle the read-ahead buffer makes a requested entry valid and a stale
entry empty. When a read-ahead response is released, the line's hold count
goes down by one, as in release 1.0.

When ``READAHEAD_ENABLE`` goes to 0, no new pending hit is made, and fills
already issued complete as usual, so the pending hits already held get their
data and are released. A core reset clears the windows, the entries and the
slots, pending hits among them, as in release 1.0. The answer to a fill from
before the reset carries the old generation bit and is dropped.

Present flag
------------

A read-ahead slot's data is present once its buffer line has no fill
outstanding, that is once its entry is neither requested nor stale. Because
no new fill enters a held line, the flag can only rise while a slot waits on
it, and it is never 1 for a head whose fill is outstanding.

Read-ahead data must count as present exactly when demand data would
(design review DR-27). The data store sets a demand slot's arrival bit, and
registers a fill-done event, at the edge that writes the last unit, but the
entry's state changes one cycle after that. A flag that followed the state
alone would come one cycle late. Then, with one pending hit on each ring,
both fills' last units written in the cycle before the beat's cycle and both
heads due on that beat, the first beats would be on the pins in cycles 5 and
7, and the 6-cycle release latency would fail. So the lookup also takes the
fill-done events of its own cycle. A line's flag is 1 when its entry is
neither requested nor stale, or when a fill-done event for the line is in that
cycle. The present register then takes read-ahead data as present from the
cycle after the edge that writes its last unit, exactly as it takes a demand
slot's arrival bit, and the two responses' first beats are on the pins in
cycles 4 and 6 whether their data came by demand or by fill.

The present flag adds no flop (design review DR-29). Each ring's existing ``arrived_ahead``
register is filled a cycle ahead from the slot that will head the ring next
(head 1 on a pop, and the entry in the gap stage when the head register is
empty or popped). For a demand slot it takes the arrival bit, as in release
1.0, and for a read-ahead slot it takes the line's flag. ``present`` becomes
that register alone.

.. list-table:: Present and missing flags of a ring's head
   :header-rows: 1
   :widths: 24 38 38

   * - Signal
     - Release 1.0
     - Release 1.1
   * - ``arrived_ahead``, next value
     - arrival bit of the next head's slot
     - arrival bit for a demand slot, the line's flag for a read-ahead slot
   * - ``present``
     - ``arrived_ahead``, or the head's source is a read-ahead line
     - ``arrived_ahead``
   * - missing, for ``WITHHELD_COUNT``
     - a demand head whose arrival bit is clear
     - also a read-ahead head whose line's fill is outstanding

The select loop and the four release stages stay as they are (design review
DR-5). The flag lookup is a 128-to-1 select of a flag per line, from the
read-ahead entries in the west half into release at the west edge, and it is
budgeted as one full cycle at SS. A pending hit whose data completes while
its response is already due has its first beat on the pins four cycles after
its fill-done event, as a demand response has four cycles after its arrival
bit sets.

Counters
--------

Two counters change their meaning in release 1.1. The registers and their
offsets do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``HIT_COUNT``
     - Reads that hit a valid line.
     - Reads served from the read-ahead buffer, pending hits included. A
       pending hit counts at its lookup, as a hit on a valid line does, and
       not when its fill returns.
   * - ``WITHHELD_COUNT``
     - Cycles in which the advance credit is owed and a due demand head has
       no data.
     - Also the cycles in which a due read-ahead head's fill is outstanding.
       The other ring's due heads with data are still released.

Where requests meet
-------------------

The interface specification's table of the cases in which two requests, or a
request and an event, meet on one address or resource gives release 1.1's
outcomes, with release 1.0's where they differ. The table below gathers the
cases that differ. The read of a line whose fill is outstanding is the change
itself, and the others follow from it.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Case
     - Release 1.0
     - Release 1.1
   * - A read of a line whose fill is outstanding
     - The read misses and goes to the host as a demand read, and its slide
       makes the entry stale. The demand answer fills the slot, and the fill's
       answer fills the buffer line, which nothing reads.
     - A pending hit when the line lies in a valid window at a requested
       entry, also when the fill completes in the read's decision cycle. Its
       slot names the buffer line, the hold count goes up, ``HIT_COUNT``
       counts it and no host request is sent. Its response waits until the
       fill's data is present. A read of a stale entry still misses.
   * - A write into a read-ahead window
     - A valid line becomes empty and a requested line stale. Reads that hit
       the line before the write release the old data.
     - As in release 1.0, and a stale entry keeps its hold count. A pending
       hit accepted before the write returns the fill's data, which is the
       data from before the write.
   * - A fill's answer against a slide or takeover
     - The entry turns stale, and the answer is written into the buffer line
       without making it valid. No new fill enters the line until the old
       answer has arrived and its hold count is 0.
     - As in release 1.0. A stale entry keeps its hold count, so its pending
       hits are released with the fill's data.
   * - Both heads due on one beat
     - First beats in cycles 4 and 6, with both responses' data present by
       the beat's cycle.
     - The same whether the data came by a demand answer or by a fill, with
       the last units written in the cycle before the beat's cycle.
   * - A due head whose data is missing
     - Only a demand head can lack its data. The advance credit is withheld
       and ``WITHHELD_COUNT`` counts.
     - Also a read-ahead head whose fill is outstanding. The credit is
       withheld, ``WITHHELD_COUNT`` counts, and the other ring's due heads
       with data are still released.
   * - ``READAHEAD_ENABLE`` set to 0
     - Hits, slides, takeovers and new fills stop, and fills already issued
       complete.
     - As in release 1.0. Pending hits already held get their data from
       those fills and are released.
   * - A core reset with fills outstanding
     - Windows, entries and slots are cleared, and answers from before the
       reset are dropped by their generation bit.
     - As in release 1.0, and the pending hits are cleared with their slots.

Repairs
-------

Release 1.1 also repairs four faults of release 1.0, each at its cause. The
sections above keep describing release 1.0, and this section gives what
release 1.1 does instead.

**Fills under a sequential stream.** In release 1.0 the fill issuer picks the
empty entry with hold 0 nearest the base, from the state two cycles before
the fill can be taken. Under a steady stream that entry is the line that the
stream's next read takes. The pick reaches ingress only in that read's
allocation cycle, where a fill cannot enter, and is dropped in the next cycle
because the read has slid the line out. So a stream of one read every two or
three cycles gets no fill at all. In release 1.1, while a read is in the
compare or decision stage, the line at a window's base goes last, after every
other line of the window that needs a fill. At most one read passes the
decision stage in any two cycles, and a sequential read slides its window by
one line, so a pick beyond the base survives its two cycles. The fill then
goes out in the first cycle in which no read passes allocation, once five
cycles have passed since the last fill, and the read of its line is a hit or
a pending hit.

Release 1.1 keeps fills five cycles apart, one cycle more than release 1.0
(``fill_wait`` has three bits), so sequential reads beyond one line every
five cycles go to the host as demand reads. At the read-ahead pair's full
rate of a line every four cycles no port cycle is left over. The host may
return fill answers together, at up to 0.8 units a cycle for each macro, and
hits that fall due together are released back to back, each holding both
macros for two cycles. After such a run the two read-ahead write buffers stay
full and the receive head flit waits for them while the link is busy. With a
port cycle in five to spare, the buffers empty between runs. Note that this
is headroom, not a bound: a longer run of releases can still hold the link
back.

**Read order between the pseudo-channels.** In release 1.0 ingress looks
the heads' age up a cycle late, and a read passes an older read of the other
pseudo-channel whose ring does not look ready. With ``PC_SELECT`` at 6 a
stream's lines alternate between the pseudo-channels, so a younger read can
slide the stream's window past the older read's line. The older read then
misses, takes over a window, and wastes the fill of its line. In release 1.1
the age of the next cycle's heads is registered exactly, and a read that is
not due waits behind an older read of the other pseudo-channel that waits
for its ring. A read that is due is never held, because the advance credit
waits for it. Each queue counts the cycles in a row in which its head waits
for its ring (``order_wait``, four bits for each queue), and the count starts
again when the head changes. So every read that waits holds the other
pseudo-channel's younger reads for up to 15 cycles, also when both rings are
full and the heads take turns to wait, and a ring that stays full never stops
the other pseudo-channel for longer. Writes are never held.

**Full write buffers.** In release 1.0 a full write buffer refuses a unit in a
cycle in which it also drains one into its macro, so the receive head flit and
its credit wait a cycle. Two back-to-back read-ahead releases during a burst
of fill answers then cost the receive link a cycle. In release 1.1 each of the
six write buffers takes a unit when it is full and drains one in the same
cycle, because the drain reads its oldest entry before the edge that writes
the new unit into it. A buffer is then full for a unit only while the release
reads its macro.

**Crossings under a reset of one domain.** In release 1.0 a reset of one
domain can change words that the other domain is sampling. A core reset
clears the core's configuration while the fabric may be taking it for the
reload after a fabric reset, a fabric reset sets the fabric's transfer words
to their reset values while the core may still be capturing a transfer that
the reset cut off, and a core reset clears the core's acknowledges, so that
after a short reset the core takes a snapshot request twice. In release 1.1 no
value that the other domain may be sampling changes under a reset.

* The snapshot handshake also captures ``configuration_valid`` and the core's
  configuration into snapshot registers without reset, 40 flip-flops, and
  the reload takes its words from them.
* The core's request synchronisers and its two acknowledges keep their state
  through a core reset, and the core captures a request only outside reset.
  An acknowledge therefore stays high until its request falls, and the core
  never answers one request twice.
* The fabric's configuration copy, ``TIME_LO``, ``TIME_HI`` and the owed time
  load have no reset. They hold through a fabric reset and take the core's
  copy, or their reset values, when the reload ends. The reload waits for the
  guard cycles of both handshakes, so the core has finished any capture
  before the words change. No access reads them before the reload ends.

After every reset of either domain, both copies end with the core's
configuration or with the register reset values, never a mix, and ``now`` is
either still running, held at 0 while the core waits for a time load, or
loaded with a whole value that software wrote. The interface specification,
section Where requests meet, gives the cases in which a reset meets a
handshake.

Models and tests
----------------

Both protocol models get the pending hit before the RTL is patched. The
message model covers it at one window of two lines, with a write, a slide, a
takeover and a core reset against an outstanding fill, and the release
pipeline model gets the read-ahead present flag. Every counterexample becomes
a bench test. ECO 1's bench keeps release 1.0's twelve runs and adds
``readahead_lead``, which must now pass, and directed cases for the pending
hit (the test plan, section ECO 1's bench).

Implementation
--------------

Release 1.0's RTL, constraints and flow scripts stay as they are, so that
make rebuilds release 1.0's database exactly, and its RTL is locked. The RTL
and testbench changes of release 1.1 are patches in ``eco/eco1/``, which make
applies to a copy under ``build/eco1/``.

The repairs of release 1.1 add flip-flops (see `Repairs`_), and a new flop
needs a clock tree sink and a place on a scan chain. So release 1.1 is not
placed on release 1.0's routed database. We lay it out with release 1.0's own
flow, run anew from synthesis on the patched copy under ``build/eco1/flow``,
with release 1.0's constraints, floorplan, power grid, scan, repair and swap
scripts. The floorplan fixes the outline and the pin order, so release 1.1
has release 1.0's ports, pins and outline. ``make eco1-final`` runs every
stage, and ``make eco1-place`` and the like stop after one. Two settings
differ from release 1.0's, both passed by ``eco/eco1/eco1.mk``. Global
placement aims at a density of 0.58 instead of 0.62, and global routing may
take 60 extra iterations to remove overflow instead of 30, because release
1.1's netlist at 0.62 needed more than 30 and its incremental route after
repair then failed.

Release 1.1 adds one stage of its own, the electrical stage
(``flow/electrical/``), between the swap and final stages. Release 1.0's
stages judge their last repairs with extracted parasitics on wires that they
then route again, and on release 1.1 that left pins over the slew limit and
clock buffers on a row rail that no M5 strap reaches. The electrical stage
moves clock cells off the rails that run inside a macro's halo, strips every
signal wire and routes every net globally again. On those routes it splits
clock leaf nets whose far sinks' slew the new routes raise, repairs slew and
capacitance with a 40% margin, then setup, then hold with the hold buffer
alone and without breaking setup. It then legalises the new cells, routes
every net in detail, extracts and runs the swap script once more on the
result. Release 1.0's stages and their digests are unchanged by it.

A global route cannot show a detour that the detailed router then takes, so
release 1.1 ends with a slew stage (``flow/slew/``) between the electrical
and final stages. It reads the electrical stage's extracted parasitics,
repairs slew and capacitance with a 20% margin, and legalises only the new
and resized cells. The nets on those cells get new global routes, and every
other net keeps the electrical stage's. The stage then removes every signal
wire and routes the whole block in detail again from those guides, because
this router cannot route a few nets among kept wires. The swap script then
runs once more on the result.

ECO 1 signs off with ``signoff/vtmp_eco1.toml``, level ``vtmp_eco1``. It
includes release 1.0's locked limits and adds a ``[frozen]`` table, which
starts from release 1.0's database and keeps the ports, the pins, the pin
order and the outline. Its own goals are the ``readahead_lead`` figures.
``make signoff`` builds and signs off both release 1.0 and ECO 1, and CI
keeps checking release 1.0 and adds ECO 1's bench.

ECO size and bounds
~~~~~~~~~~~~~~~~~~~

Because release 1.1 is laid out anew, no bound on cells added, cells moved
or nets rerouted applies, and its sign-off configuration sets none. The
script that places the pending hit alone as a functional ECO on release
1.0's routed database stays in ``eco/eco1/``, outside the build, and the
README names the commit at which it runs. The records of runs 11 and 12 give
its trials.
