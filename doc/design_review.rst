==========================
Portree-VTMP design review
==========================

Before the design work, the architecture was reviewed by working concrete
cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. The table
below is the result. Each finding has the case that fails, its severity, the
fix that went into the specification (or the reason for none), and the test or
run that covers it. Bench runs are named by their plusarg. The message
protocol model is ``model/protocol.m`` and the release pipeline model is
``model/release_pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - With several advance credits, or a missing response behind a head that
       is present, beats move ``now`` past a due response whose data is
       missing. For example, four beats of 10 take ``now`` from 95 past a
       late stamp of 100.
     - One advance credit, returned only when neither ring's head is due.
       Each ring is kept in stamp order (a lower stamp is raised and
       counted), so no slot behind a head that is not due can be due. This
       covers allocated reads. Reads still waiting in the ingress buffer
       were left out at first, because protecting them would deadlock under
       strict acceptance order. DR-21 covers them since.
     - Message protocol model. ``+test=late``, which asserts that
       ``now`` never passes the stamp of a missing response. Every bench run
       checks at each credit return that every allocated read already due
       is released within the next six cycles.
   * - DR-2
     - serious
     - Pseudo-channel 0 has 127 slots in use and four reads to it are already
       sent on credit. The last three find no slot.
     - Request credits count ingress buffer entries. An entry leaves only when
       its ring has a free slot, and its credit returns then.
     - ``+test=ring``, which fills one ring to 128 slots with credits
       outstanding.
   * - DR-3
     - serious
     - A write to line 503 waits in the framer. A window then slides over line
       503, and its fill overtakes the write on the link. A later read hits
       the old data.
     - Every header enters the link in the order in which ingress accepted
       the request that caused it, and the host serves one address in link
       order.
     - Message protocol model. ``+test=readahead``, with writes just ahead of
       a window. ``+test=random`` with seeds 1 to 3, which mix reads and
       writes on a few hot lines with back-pressure on every channel.
   * - DR-4
     - serious
     - Four read-ahead hits due together hold the read-ahead pair for eight
       cycles, while about 13 fill units arrive for it with nowhere to go.
       The data is lost.
     - A write buffer of four units on each macro. A flit leaves the receive
       buffer, and its credit returns, only when the write buffers can take
       its units.
     - ``+test=readahead_full``, with hits released together while fills and
       demand data arrive at full receive rate.
   * - DR-5
     - serious
     - One beat makes both heads due. With five release stages, the second
       response's first beat leaves in cycle 7.
     - Four release stages, with the due compare inside the select stage.
     - ``+test=latency``, with both heads due on one beat. Release pipeline
       model.
   * - DR-6
     - serious
     - A head whose stamp has passed gets an unsigned gap near 2^48 and is
       never due. A stamp that is late on arrival is never released, its ring
       fills and the traffic stops.
     - The gap is signed and kept in 49 bits, which cannot wrap because a
       due head holds back the advance credit. Stamps are ordered by the sign
       of their 48-bit difference.
     - ``+test=late``, with stamps far behind and far ahead of ``now``, so
       that an unsigned gap would lie near 2^48. ``+test=ahb`` loads ``now``
       with 0xFFFF_FFFF_FF00 through the time load and runs the worked
       example of the specification across the wrap of ``now``.
   * - DR-7
     - serious
     - After a core reset, the host answers host tag 0x000 from before the
       reset, and the new read in slot 0 is released with the wrong data.
     - A generation bit in the host tag, changed at every core reset. Old
       answers are dropped and their credits returned.
     - ``+test=core_reset``, with host answers in flight across the reset.
   * - DR-8
     - serious
     - A window is taken over while a fill for line 19 is outstanding. The old
       fill's answer makes line 19 valid for the new stream.
     - A takeover or slide marks requested lines stale. No new fill goes into
       a line until its old fill has returned and its last release has read
       it.
     - Message protocol model, at one window of two lines. ``+test=readahead``,
       with takeovers.
   * - DR-9
     - serious
     - After a core reset alone, the core uses the reset value of
       ``PC_SELECT`` while AHB still reads 12. After a fabric reset alone, the
       reverse.
     - The core takes a full configuration transfer before its first credits.
       The fabric loads the core's copy back after its own reset.
     - ``+test=core_reset`` and ``+test=fabric_reset``, each in mid-traffic,
       reading every register back after the reset. ``+test=ahb``.
   * - DR-10
     - serious
     - Back-to-back writes need 2.5 flits for every two beats, so the fifth
       write's header leaves 8 cycles after its request (7 with the five
       stages of the plan).
     - None to the pipeline. Both latency limits are fixed latencies, for a
       request or response that finds its path idle. The specification
       bounds the waits behind earlier traffic, and the bench reports them
       beside the fixed figures.
     - ``+test=latency`` for the fixed figures. ``+test=workload`` reports the
       waits under load.
   * - DR-11
     - serious
     - A sequential stream at the link's rate needs 3.2 unit accesses a cycle
       on the read-ahead pair, which has two, so receive falls to 62.5%.
     - Fills at most one line every four cycles. Sequential reads beyond that
       go to the host as demand reads.
     - ``+test=workload``, with a sequential receive phase, in which
       ``host_rx_flit_pct`` must reach 100.
   * - DR-12
     - serious
     - A ring pops every other cycle while a read to it arrives every cycle.
       Allocation writes and head refills need more than one access a cycle on
       the 128x64 macro, so a latency is missed.
     - Head refills win the port. Allocations wait in a two-entry buffer that
       bypasses into the head prefetch, and ingress holds a request while that
       buffer is full.
     - ``+test=ring``, with a burst of reads into one ring while it
       releases, as fast as ingress takes them (one every two cycles). The
       release pipeline model checks allocation and pop at two
       slots a ring, where the macro port is not contended (see the protocol
       models document).
   * - DR-13
     - minor
     - Stamp 48, tag 8, source 8 and a valid bit make 65 bits in a 64-bit
       word.
     - Valid is one of the source codes (invalid, demand, or one of 128
       lines).
     - The slot metadata table in the specification. Mutants on the source
       decode.
   * - DR-14
     - minor
     - At 24 streams, 128 lines do not divide into equal windows.
     - Window lengths from a table: eight windows of 6 lines and sixteen of 5
       at 24 streams.
     - Elaboration of the RTL at 8, 16 and 24 streams in CI.

Review of the six-stage ingress
===============================

The ingress decode stage was split in two for timing (a compare stage and a
decision stage, with a bubble after every read), which changed the
architecture, so the change had a review of its own on the same terms: the
requirements, the plan and the changed sections of the specification, with
failing cases worked out in numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-15
     - serious
     - Fills took header build ahead of the request in the decision stage. A
       read that arrives on an idle channel while a window's fills are
       pending loses its decision cycle to a fill, and its flit reaches the
       east pins in cycle 7.
     - Demand requests come first. A fill enters header build only in a cycle
       in which no request leaves the decision stage, which every read leaves
       behind it.
     - ``+test=latency``, with idle reads while fills are pending.
   * - DR-16
     - serious
     - With read-ahead on, every random read takes over a window, whose fills
       (one every four cycles) are discarded at the next takeover. The
       discarded answers take 0.625 flits a cycle of the receive link, and
       demand reads fall to 0.15 a cycle against 0.4.
     - A taken-over window issues no fill until its first slide, and fills go
       nearest the base first.
     - ``+test=workload``, whose random-read phase counts the fills on the
       transmit link.
   * - DR-17
     - serious
     - A single sequential stream at 0.4 reads a cycle meets its line 40
       cycles after the line enters the window. When the host's round trip is
       longer, the line is still requested, the read goes to the host and the
       slide makes the fill stale, so fills are spent and demand reads fall
       toward 0.15 a cycle.
     - None in release 1.0, where it stays open. ECO 1 (release 1.1) is the
       change that closes it. There a read of a requested line is a pending
       hit, which names the line as its source and holds it, and its release
       waits for the fill's data, which changes the release's data-present
       test. The specification's section Release 1.1: the pending read-ahead
       hit gives the rules, and DR-27 to DR-29 review them.
     - Open on release 1.0, a listed miss. ``+test=readahead_lead`` (run by hand, see the
       test plan) offers one stream at 0.4 reads a cycle with the host
       answering in 60 to 80 cycles. Over reads 3000 to 3999 it measures 0.345
       demand reads a cycle and no hit, and all 160 fills of those lines
       wasted (0.055 a cycle, 0.14 flits a cycle of the receive link),
       against no fill wasted and 0.4 reads a cycle. With answers in 10 to 20
       cycles it wastes 176 fills at 0.336 reads a cycle, because fills go to
       the line nearest the base and never run ahead of the stream. On
       release 1.1 the same run is part of ECO 1's bench and must reach at
       least 0.39 reads a cycle with no fill wasted. The run that closes
       DR-17 is ECO 1's sign-off run, run 11.
   * - DR-18
     - serious
     - Two windows cover the same lines after a slide onto another window's
       lines. A write that invalidates the line only in the lowest matching
       window leaves a valid copy in the other, and a later read hits the old
       data.
     - A write invalidates the line in every window that holds it, as the
       interface specification states.
     - ``+test=readahead``, which builds two overlapping windows, writes a
       line that both hold and reads it through the second window.
   * - DR-19
     - minor
     - The specification's pipeline table and the interface specification
       named different cycles for the ``now`` of the late check, so a bench
       written from one document would count a late read that the other does
       not.
     - Both now say the cycle after the request enters the compare register
       (cycle 2 on an idle path).
     - ``+test=late``, which predicts ``LATE_COUNT``.
   * - DR-20
     - minor
     - A last stamp 2^46 behind ``now`` compared with a stamp 1.5 x 2^46 ahead
       gives a difference that wraps negative, and the read is raised and
       released early.
     - The interface specification requires stamps within 2^46 of ``now``.
     - None. It is a rule for the emulator.

Second review of the plan
=========================

A later reading of the requirements and the plan raised six cases, each worked
through step by step. Every case got a directed bench phase, run on the design
as it stood and on the design as changed. Two cases failed and were fixed in
the design (DR-21 and DR-24). The other four held, because the interface
specification already had a rule that covers them; the phases confirm the rule
and the specification now states the reason where it was missing.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-21
     - serious
     - ``now`` is 0 and ``RTT_BUDGET`` 500. Ring 0 holds 128 reads from
       stamp 1000, one more ring 0 read waits at the head of ingress, and a
       ring 1 read stamped 900 waits behind it while ring 1 is empty. A beat
       of 950 leaves no ring with a due head, so the credit returns and the
       emulator passes 900 without that read's response. Withholding the
       credit alone would deadlock, because ring 0 drains only when time
       reaches 1000.
     - Ingress keeps one pool of eight entries but serves each
       pseudo-channel in its own acceptance order, so a full ring holds back
       only its own pseudo-channel. The advance credit also waits for the
       first waiting read of each pseudo-channel, by its raised stamp. Reads
       whose beat came at least four cycles before the credit are
       protected. The specification's section Time advance gives the
       argument that this cannot deadlock.
     - ``+test=late`` (alone ``+test=waiting_reads``), with the case above,
       a due read behind a write while the host withholds transmit credits,
       and a full ring 0 with traffic to pseudo-channel 1. Every run checks
       the credit against waiting reads.
   * - DR-22
     - serious
     - A core reset falls after the first flit of a write (header and data
       unit 0). The proxy restarts with a header, which a host that kept its
       framing writes into memory as data. The receive side has the same
       fault with a half-sent response.
     - The interface specification now states that the host end's link
       framing resets with ``rst_n``: the host drops a partly received
       request and stops a partly sent response, and both directions start
       again with a header. The proxy's framer and receive steering already
       reset so.
     - ``+test=core_reset`` (alone ``+test=link_reset``), with a reset in the
       middle of a write on the transmit link and of a response on the
       receive link. It fails with a host that keeps its framing.
   * - DR-23
     - serious
     - A read is outstanding with slot 5 and generation 0. Two core resets
       before the host answers take the generation to 1 and back to 0, a new
       read gets slot 5, and the old answer matches it.
     - Already handled. The host must have answered or abandoned every
       request from before a core reset by the end of the next core reset, so
       no answer can cross two resets. The specification now gives the
       reason: one generation bit tells apart only neighbouring epochs.
     - ``+test=core_reset``, with two resets within one round trip. It fails
       with a host that answers the old read after the second reset.
   * - DR-24
     - serious
     - The core alone is reset at emulated time 1,000,000. ``now`` restarts
       at 0, the next read stamped 1,000,400 is held for a million cycles,
       and the advance credit keeps returning while the emulator passes its
       stamp.
     - ``now`` is loadable. Software writes ``TIME_LO`` and ``TIME_HI``, the
       configuration transfer carries the load, and after every core reset
       the proxy grants its credits only once it has both a configuration and
       a time load. ``STATUS[2]`` shows the wait.
     - ``+test=ahb`` (alone ``+test=time_load``), with a reset at 1,000,000,
       a load, reads stamped from there and a load while running, which is
       ignored. Every run checks that no credit comes before the load.
   * - DR-25
     - serious
     - The proxy leaves reset two or three edges after ``rst_n`` rises, and
       an emulator that grants its two response credits at once loses both,
       so no response can ever leave.
     - Already handled. The interface specification counts credit pulses
       into the proxy from the fourth rising edge of ``clk`` after ``rst_n``
       rises, and the far side must send none earlier.
     - ``+test=core_reset`` (alone ``+test=credit_phase``), with the first
       pulses on exactly that edge after power-up and after core resets, and
       so few credits that one lost pulse stops the run. Pulses on the second
       edge stop it.
   * - DR-26
     - minor
     - After a fabric reset alone, the fabric reloads ``PC_SELECT`` = 7 from
       the core while software writes 9, and the reload overwrites the
       acknowledged write.
     - Already handled. A transfer during the reload waits in its data phase
       and completes after it, so the write wins. When the core has no
       configuration, the fabric keeps its reset values and sends them.
     - ``+test=fabric_reset`` (alone ``+test=fabric_reload``), with writes in
       the first cycles after the reset and during the reload. It fails on a
       copy in which the write completes during the reload.

Review of ECO 1
===============

The pending hit of ECO 1 (release 1.1) changes the architecture, so its plan
had a review on the same terms, looking for faults where the pending hit
meets the parts that it touches: ordinary operation, limits, errors and mode
changes, and the mechanics of the ECO itself. These cases held as planned:
hold counts (a pending hit slides its own window, so its requested entry
turns stale and keeps its count), writes after a pending hit, a fill that
completes in the decision cycle, core resets and ``READAHEAD_ENABLE`` set to
0 while pending hits are held, pops and head loads, and the data store's
write buffers. Three cases failed, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-27
     - minor, with a target at stake
     - One pending hit on each ring, both fills' last units written in cycle
       b - 1, and both heads due on the beat in cycle b. The entry states
       change at the end of cycle b, and a present flag that follows them is
       1 in cycle b + 2, so the first beats leave in cycles b + 5 and b + 7.
       Demand data written in cycle b - 1 leaves in b + 4 and b + 6. The
       6-cycle release latency fails.
     - Read-ahead data counts as present exactly when demand data would,
       from the cycle after its last unit is written. The flag lookup takes
       the fill-done events of its own cycle as well as the entry states.
     - ECO 1's bench: two pending-hit responses due on one beat, with the
       fills' last units written in the cycle before the beat, and first
       beats in cycles 4 and 6 (the test plan, section ECO 1's bench).
   * - DR-28
     - minor
     - The change sits behind ``lookup_hit`` and ``lookup_buffer_line``,
       combinational unit ports that a flat synthesis does not keep. Patch
       points at unit ports would name nets that release 1.0's netlist
       lacks, and the locked RTL cannot gain a keep attribute.
     - Patch points are register outputs and D pins only, found by name. The
       real changed cone is counted in release 1.0's netlist before the cell
       bound is set.
     - The records of runs 11 and 12, with the patch points, the cone size
       counted and the cells added and removed. Release 1.1 is now laid out
       anew from its own synthesis, so no patch point is used.
   * - DR-29
     - minor
     - A new present-flag flop in each ring would add a sink to a gated
       clock leaf, while the ``[frozen]`` table of ECO 1's sign-off keeps the
       clock tree.
     - No flop is added. Each ring's existing ``arrived_ahead`` register
       takes the line's flag for a read-ahead slot, and ``present`` is that
       register alone. The clock tree and the scan chains stay frozen.
     - The pending hit adds no flop. The repairs of release 1.1 add
       flip-flops, so release 1.1 is laid out anew and its sign-off keeps
       release 1.0's ports, pins and outline but not the clock tree (the
       specification, section Implementation). The scan chains are traced
       and the shift simulation runs on release 1.1's layout.
