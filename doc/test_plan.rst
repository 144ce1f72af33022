=======================
Portree-VTMP test plan
=======================

The self-checking testbench (``tb/vtmp_tb.sv``, with the reference model in
``tb/vtmp_model.sv``) runs twelve times, once for each plusarg set in
``design.json``: ``latency``, ``workload``, ``late``, ``ring``, ``readahead``,
``readahead_full``, ``core_reset``, ``fabric_reset``, ``ahb`` and three
``random`` runs, the last two with only two and three response credits. The
``readahead``, ``core_reset`` and first ``random`` runs each play their test
at several seeds (see `Runs outside the list`_). The
design review names the run that covers each finding. This plan lists the
phases that the second review of the plan added, and the checks that every
run makes since.

Waiting reads, time load and resets
-----------------------------------

These phases test the rules that the interface specification states for due
reads that wait in ingress, for the order between the pseudo-channels, for the
time load after a core reset, for the link framing at a core reset, and for the
first credits and the configuration reload after a reset. They are written from
the interface specification, and each one runs inside an existing bench run, so
the bench check runs them on every landing. Each can also be run alone with the
test name in the last column, for example ``+test=time_load``.

What every run now checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench follows the boot sequence of the interface specification, section
Boot and time load. After power-up and after every core reset it writes
``TIME_LO`` (when the low half of the emulator's time is not 0) and then
``TIME_HI``, and it fails a run in which a request, advance or receive credit
arrives before that ``TIME_HI`` write has completed. In most runs the emulator
starts again from time 0 after a core reset, so the load is 0.

The check of the advance credit now covers waiting reads. When the credit
returns in cycle x, every read whose beat was on the pins in cycle x - 4 or
earlier, allocated or still in ingress, must not be due with its raised stamp,
unless its release has already been selected. A read that breaks this fails the
run with a "DR-1" message that says whether it was allocated or waiting.

On the host link each pseudo-channel must keep acceptance order, and the order
between the two is free. A write passed by a later header of its own
pseudo-channel fails the run. Requests of the other pseudo-channel are left
waiting. ``STATUS`` reads are expected with bit 2 set during a core reset.

Because the order between the pseudo-channels is free, the bench cannot tell
from a request credit alone which entry left ingress, and a read-ahead hit
never shows on the host link. For the credit-based checks (lateness, the
advance credit and the release waits) the bench gives each credit by the
model's rule (the older queue head, unless it is a read whose ring the bench
counts as full) and gives the credits again whenever the host link shows
another order. The read-ahead checks are judged against every order that the
link and the interface specification allow. We follow each such order of the
two pseudo-channels through allocation, with its own read-ahead windows:

* Each credit pulse extends every order by either queue head that could have
  left, that is, a beat whose credit comes at least four cycles after it.
  The second beat of a write always follows its first.
* A header keeps the orders that passed its request at least two cycles
  before the header and after every request seen on the link before it. In
  such an order every request that passed in between was a hit, and the
  order's windows must allow that hit.
* A fill keeps the orders whose windows mapped its line to its buffer line in
  some state since the lookup of the last header. With the proxy quiet, every
  request that an order passed without a header must be a hit that the order
  allows.

So a hit, a miss or a fill fails a run only when no order explains it, and
the message is that of the order that follows the model's rule most closely.
Where the link leaves one order, the checks are those that the model's rule
alone gives. In ECO 1's bench each order also keeps its own fill takes, slides
and hits, so that the pending-hit prediction, the check that no fill enters a
line that a hit holds, and the check that a hit's data was present at its
release are judged in every order as well. The release wait of a hit counts
from the latest fill data that a remaining order allows, and a hit whose fill
some order does not know is held to no wait bound.

The orders can grow in number while hits of both pseudo-channels go unseen,
so the bench keeps the 48 that least often let a younger head pass right
after a beat of its own pseudo-channel, since the proxy mostly alternates.
It logs every credit, header and fill since the last point at which a single
order was left and none had been dropped. When no kept order explains an
observation, the bench plays the log again from that point with up to 256
and then 2048 orders, and the check fails only when that finds none either.
For 32 cycles after a request reached the link ahead of its credit, which
happens behind the initial grants after a reset, a credit is not held to two
cycles before its header. Every run prints how many orders it followed at
most, how many it dropped and how often a replay explained an observation.
Following the orders costs run time. In the sign-off's bench check, ECO 1's
``readahead`` run (four seeds, then ``readahead_lead``) took 34 s of its 40 s,
and the twelve runs took 60 s together, where release 1.0's ``readahead`` run
took 20 s.

Phases
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 30 10

   * - Run
     - What it drives
     - What it checks
     - Alone
   * - ``late``
     - Ring 0 full with 128 reads from stamp now + 1000, one more ring 0 read
       waiting, a ring 1 read stamped now + 900 behind it, then an advance of
       950, with ``RTT_BUDGET`` 500.
     - The ring 1 read passes the waiting ring 0 read and reaches the host
       link. The advance credit returns only after its release is selected.
     - ``waiting_reads``
   * - ``late``
     - With the framer full and no transmit credit, a write, a read of the same
       line stamped 10 ahead and a read of the other pseudo-channel. An advance
       of 10 makes the read due, then the host grants one credit every 10 to 30
       cycles.
     - The credit is withheld while the read waits behind the write, and
       returns only after its release. The write's header comes before the
       read's, and the read returns the written data.
     - ``waiting_reads``
   * - ``late``
     - Ring 0 full of reads that are not due, three more ring 0 reads waiting
       (one out of order), and 40 requests to pseudo-channel 1, a third of
       them writes and some reads of written lines. Then time reaches ring 0.
     - Every pseudo-channel 1 read reaches the host link while ring 0 is full.
       Once time passes ring 0, the waiting reads are released, and the
       credit is withheld while they are due.
     - ``waiting_reads``
   * - ``late``
     - The existing phase for model counterexample P5: a read made due by a
       beat while the framer is full.
     - The credit is withheld until the host frees the framer and the read is
       released. ``LATE_COUNT`` does not change.
     - none
   * - ``core_reset``
     - Power-up released 0.63 of a period after a ``clk`` edge, with two
       response credits and one transmit credit, and 40 requests.
     - The first response and transmit credit pulses are at the fourth rising
       edge after ``rst_n`` rises, and the traffic completes, which it cannot
       if one pulse is lost.
     - ``credit_phase``
   * - ``core_reset``
     - Three core resets, each while the host has taken one or two flits of a
       write (three, two and four of its data units left) and while a response
       is sent in part (three, one and two units left, one round with an idle
       unit first). The host then follows the framing rule.
     - After each reset the first unit each way is a header, the cut write
       never reaches the host, and every later read, including one of the cut
       write's line, returns the right data.
     - ``link_reset``
   * - ``core_reset``
     - A read in slot 5 with tag 5A whose answer the host holds, two core
       resets 30 cycles apart, the answer abandoned, then a new read in slot 5
       with tag 5A, made due before its answer is sent.
     - The new read's host tag and generation repeat the old read's. It is not
       released before its own answer and returns its own data.
     - ``link_reset``
   * - ``core_reset``
     - Four core resets in mid-traffic, asserted and released at 0.05, 0.5,
       0.95 and 0.31 of a period, with two response credits and one transmit
       credit.
     - The first credit pulses are at the fourth edge after ``rst_n`` rises,
       and the traffic after each reset completes.
     - ``credit_phase``
   * - ``ahb``
     - Time run up to 1,000,000 (or a million cycles further), a core reset,
       and a time load 300 cycles late. Then reads stamped 100 behind, 500
       ahead and 2000 ahead of that time, and a read due with its data late.
     - No credit and ``STATUS`` 4 before the load, ``NOW_LO`` 0 before it and
       the loaded time after it, ``TIME_LO`` and ``TIME_HI`` read back. Two
       reads are late, the one behind is released without a beat, the others
       exactly 4 cycles after the beat that reaches their stamp and not one
       cycle before, and the credit waits for the late data.
     - ``time_load``
   * - ``ahb``
     - A time load while the core runs, then a time load written during a
       core reset in place of the one after it.
     - The first is ignored: ``NOW`` and the release of later reads follow
       the running time. The second reaches the core, and credits and ``NOW``
       follow it.
     - ``time_load``
   * - ``fabric_reset``
     - Two fabric resets alone while the core runs with ``PC_SELECT`` 7. A
       write of 9 has its address phase in the first ``hclk`` cycle after
       ``hrst_n`` rises, or in a later one, and another write follows during
       the reload.
     - Both writes wait for the reload and complete OKAY, ``PC_SELECT`` reads
       back 9, and reads whose address bits 7 and 9 differ go to the
       pseudo-channel of bit 9.
     - ``fabric_reload``
   * - ``fabric_reset``
     - Both resets together in mid-traffic, once with a write of 9 in the
       first ``hclk`` cycle after they end and once without.
     - The core ends with ``PC_SELECT`` 9, or with the reset values, and later
       reads follow it.
     - ``fabric_reload``

Failures seen on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran each phase once on an input that it must reject. For the waiting reads
and the time load, the RTL before these rules is that input. For the others we
used a copy of the bench or the RTL that breaks one rule, outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - What the bench reported
   * - RTL without waiting-read protection
     - The ring 1 read did not pass the full ring, the credit returned while it
       waited and was due, and it was not released. In ``ahb``, ``random``
       and ``readahead`` reads whose beat came four or five cycles before the
       credit were passed while due.
   * - RTL without the time load
     - Credits before the load, ``STATUS`` without bit 2, ``TIME_LO`` read 0,
       ``NOW`` wrong by the loaded time, reads released late or never.
   * - Host that keeps a partly received write across a core reset
     - The next header was taken as write data, and a read hit before any
       fill.
   * - Host that goes on with a partly sent response after a core reset
     - A data unit shaped as a header was taken for slot 0, and the read in
       that slot returned wrong data.
   * - Host that answers the abandoned read after the second reset
     - The new read was released before its own answer, with the old read's
       data.
   * - First credit pulses at the second edge after ``rst_n`` rises
     - The traffic stopped. At the third edge the pulses were still counted,
       so the RTL keeps one edge of margin.
   * - Register block that lets a write complete during the reload
     - ``PC_SELECT`` read back 7, and reads went to the pseudo-channel of bit 7.
   * - Register block that drops an address phase in the reset's last cycles
     - The write of 9 did not wait, and ``PC_SELECT`` read back 7.

Fill spacing and last stamps
----------------------------

Three more phases run inside existing bench runs, so the bench check runs
them on every landing.

.. list-table::
   :header-rows: 1
   :widths: 16 44 30 10

   * - Run
     - What it drives
     - What it checks
     - Alone
   * - ``readahead_full``
     - Four rounds in which a window is taken over and slid by two reads, so
       that it issues its 16 fills back to back while nothing else is queued
       for the host link.
     - Every gap between two fill headers on the link is at least four
       cycles, the spacing that the specification states. With the framer
       otherwise empty, a fill header reaches the link a fixed number of
       cycles after its take, so the link shows the take's spacing exactly.
       The run prints the gaps, 4 cycles in every round.
     - ``fill_spacing``
   * - ``ahb``
     - A time load of 0xA000_0000_4000 and a read on each pseudo-channel
       there. Then a core reset, 100 cycles in which the core waits for its
       time load with ``now`` at 0, and a load 1900 cycles behind those
       reads' stamps, followed by a read on each pseudo-channel stamped 500
       ahead.
     - Neither read is raised or counted in ``ORDER_COUNT``, and both are
       released within 6 cycles of the beat that reaches their stamp and not
       one cycle before. While ``now`` was 0, the last stamps from before the
       reset lay more than 2^46 behind it, so this is the case that the clear
       of a stale last stamp decides.
     - ``last_stamp``
   * - ``ahb``
     - The worked example of the specification, section Stamp arithmetic: a
       time load of 0xFFFF_FFFF_FF00, ``RTT_BUDGET`` 1024, reads A and B on
       pseudo-channel 0 and beats of 512 and 256.
     - ``LATE_COUNT`` 2 and ``ORDER_COUNT`` 1. ``now`` wraps to 0x100 and A
       stays held, then A's first beat is 4 cycles after the second beat and
       B's 2 cycles after A's.
     - ``last_stamp``

Note that the bench writes ``TIME_LO`` only when the low half of the time to
load is not 0, as the boot sequence allows, so a phase that loads a time must
keep its low half nonzero once ``TIME_LO`` holds another value.

Latency figures
---------------

The latency limits of the specification are fixed latencies, for a request
or a response that finds its path idle, and ``+test=latency`` measures them
(``FIGURE forward_latency_cycles`` and ``release_latency_cycles``, 6 and 6).
Under load, every run also keeps the worst latency of all its traffic and
prints it at its end in one line, for example:

.. code-block:: text

   figure forward_latency_worst=17 release_latency_worst=36 (test workload, 1900 requests and 204 of 1219 responses measured)

The forward latency of a request runs from its first beat on the west pins
to the first flit on the east pins that holds its header. Every request that
reaches the host link counts, and read-ahead hits never reach it. The release
latency of a response runs from the advance beat that made it due to its
first beat on the west pins. The specification defines it with the data
present, so it counts only for a read whose request credit and data were on
the pins by that beat, as was the data of every read ahead of it in its ring.
Reads that were due when they arrived or while they waited in ingress, and
reads whose data came after the beat, are left out. In ``+test=workload``
emulated time runs far ahead of the host's answers, so most responses are due
before their data arrives. ``FIGURE release_wait_max_cycles`` gives their
wait, counted from the data.

Every run also checks each release against the specification, section Waits
under load. A response leaves at most 4 cycles after the beat, plus two
cycles for each response whose first beat comes between the beat and its
own, plus every cycle in which the proxy may hold fewer than two response
credits. The bound holds for heads that were prefetched with their arrival
bits set, which the pins cannot show, so the bench holds to it only reads
whose request credit and data came at least 16 cycles before the beat. Closer
to the beat, allocation and the receive buffer add up to three cycles in
``core_reset``, ``fabric_reset``, ``readahead`` and ``readahead_full``, and
the figures include them. The forward waits are not checked, because most terms of the
specification's rule (units queued in the transmit framer, reads that go
back to their queue, fills in the decision stage) cannot be seen at the pins.

.. list-table:: Worst latencies of ``make bench`` on the frozen RTL, in cycles
   :header-rows: 1
   :widths: 40 15 15 30

   * - Run
     - Forward
     - Release
     - Responses measured
   * - ``latency``, fixed figures on an idle path
     - 6
     - 6
     -
   * - ``latency``
     - 7
     - 14
     - 44 of 65
   * - ``workload``
     - 17
     - 36
     - 204 of 1219
   * - ``late``
     - 664
     - 318
     - 717 of 1036
   * - ``ring``
     - 404
     - 282
     - 1073 of 1152
   * - ``readahead``
     - 17
     - 24
     - 972 of 1436
   * - ``readahead_full``
     - 17
     - 254
     - 730 of 1058
   * - ``core_reset``
     - 53
     - 88
     - 329 of 682
   * - ``fabric_reset``
     - 19
     - 44
     - 715 of 816
   * - ``ahb``
     - 18
     - 74
     - 222 of 321
   * - ``random``, seed 1
     - 277
     - 166
     - 393 of 646
   * - ``random``, seed 2, two response credits
     - 582
     - 1023
     - 546 of 660
   * - ``random``, seed 3, three response credits
     - 258
     - 483
     - 622 of 631

The worst figures describe each run's traffic more than the pipelines. When
one beat makes many responses due, the k-th leaves 4 + 2(k - 1) cycles after
it, so the 17th of ``workload`` leaves after 36 cycles, the sixth of
``latency`` after 14 and the 140th of ``ring`` after 282. In the ``random``
runs with two and three response credits, the emulator's credits set the
pace. The large forward figures of ``late``, ``ring`` and ``random`` belong to
reads that waited in ingress for a full ring of 128 slots, and to writes
behind them on their pseudo-channel, and in ``core_reset`` the proxy held a
single transmit credit. Every run passes, as it did before the figures were
added, with the same traffic.

We ran the bench once on a copy of the release scheduler, outside the
repository, that idles for one cycle after every response. The wait check
failed in ten of the twelve runs, and in ``workload``, ``readahead``,
``readahead_full``, ``core_reset`` and ``fabric_reset`` no other check fails.
The runs with two and three response credits passed, because their credits
already keep responses apart.

Read-ahead lead (DR-17)
-----------------------

The run ``+test=readahead_lead`` measures the case of DR-17, which stays open
on release 1.0's frozen RTL. It is not one of the twelve runs in ``design.json``, which
is the most the bench check takes, and it fails. A failing run in the sign-off
configuration, as a bench run or as an extra bench, stops the coverage and
mutant checks too, because both need every run to pass. So it is run by hand
on the bench that ``make bench`` builds:

.. code-block:: text

   build/signoff/bench/bench/obj/bench +test=readahead_lead +period_ns=1

One sequential stream of 4000 reads is offered at 0.4 reads a cycle (read k
goes 2.5k cycles after the first, plus 0 to 2 cycles that do not add up), with
stamps 20,000 ahead and the host answering 60 to 80 cycles after each header,
against a window lead of 40 cycles (16 lines at 0.4 reads a cycle). The
specification's read-ahead goal is that a sequential stream keeps the receive
link full of data that it reads. So the run expects no fill wasted and at
least 0.39 reads a cycle, the offered 0.4 less the edges of the window. The
figures are taken over reads 3000 to 3999, once the rings have filled and the
request credits set the stream's rate. A fill counts as wasted when its line
was read from the host, so every fill of a line that the stream read without
a hit.

.. list-table:: ``+test=readahead_lead``, reads 3000 to 3999
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - host answers in 60 to 80 cycles
     - in 10 to 20 cycles
   * - reads a cycle (offered 0.4)
     - 0.345
     - 0.336
   * - demand reads a cycle
     - 0.345
     - 0.336
   * - hits
     - 0
     - 0
   * - fills of the measured lines, all wasted
     - 160 (0.055 a cycle)
     - 176 (0.059 a cycle)
   * - receive link taken by answers, of it by wasted fills
     - 1.00 flit a cycle, 0.14
     - 0.99 flit a cycle, 0.15

The second column comes from the same command with ``+lead_low=10
+lead_high=20``, a round trip well within the lead. It wastes as many fills,
so the loss does not come from the round trip alone. Fills go to the empty
line nearest the base at one every four cycles, which a stream at 0.4 reads a
cycle always reaches before the fill returns, and a pick whose line leaves the
window within two cycles is dropped. A stream paced at exactly 2.5 cycles a
read therefore gets no fill at all and keeps 0.4 demand reads a cycle. Any
jitter lets some picks through, every one of them is wasted, the wasted fills
take their share of the receive link, and the stream slows, which lets more
fills through. The run ends with BENCH FAIL on the DR-17 expectation, and it
stays a listed miss on release 1.0, whose RTL does not change. The pending hit
of release 1.1 is built by ECO 1, whose bench runs ``readahead_lead`` as a
passing run (see `ECO 1's bench`_).

Release 1.1's run
~~~~~~~~~~~~~~~~~

In ECO 1's bench the run must also show that the stream is served from the
read-ahead buffer, because reads a cycle and wasted fills alone are met by a
proxy that issues no fill at all. Its stream is therefore paced so that the
buffer can serve it. Read k goes at 2.5k cycles exactly, so the beats are
alternately 3 and 2 cycles apart, each read is stamped 100 cycles ahead of
``now``, every register keeps its reset value (``PC_SELECT`` 6, so consecutive
lines alternate between the pseudo-channels), and time runs ahead in steps of
300 to 800 cycles, so that a read is due at the next advance and is released
as soon as its data is present. The host answers 60 to 80 cycles after each
header, as before. With stamps 20,000 ahead, as in release 1.0's run, every
hit would hold its buffer line for about 640 cycles (256 slots at 0.4 reads a
cycle), and the 16 lines of the stream's window would allow about 62 hits in
the measured reads whatever the fill issuer does.

The run prints ``FIGURE readahead_lead_hits``, the hits among reads 3000 to
3999, and fails below 250. We derive the bound from the specification as
follows. A hit holds its buffer line until its response has left, and no fill
enters the line before that (the interface specification, section Writes,
fills and releases). Here a response leaves once its fill's data is in, so a
buffer line is busy for one fill's round trip for each hit: the fill's header
three cycles after its take, the host's answer within 80 cycles, five units on
the receive link and a release of two beats, about 95 cycles in all. The line
that takes the entry next is read at most one window lead later, 40 cycles
(16 lines at 2.5 cycles a line). So each of the window's 16 entries serves at
least one hit every 135 cycles, which over the 2,497 cycles of the measured
reads is 16 x 2,497 / 135, about 296 hits, provided that the fill issuer fills
every entry that needs it and no fill is wasted. The fill limit of one line
every four cycles allows 624 and does not bind. The bound of 250 leaves room
for answers that queue behind others on the full receive link. ECO 1's
sign-off configuration holds it as the goal ``bench_readahead_lead_hits``
with a minimum of 250.

.. list-table:: Release 1.1's ``+test=readahead_lead``, reads 3000 to 3999
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL patches of this commit
     - RTL patch before the read-ahead repairs
   * - reads a cycle (offered 0.4)
     - 0.400
     - 0.400
   * - fills wasted
     - 0
     - 0
   * - hits
     - 333
     - 0
   * - fills of the measured lines
     - 333 (0.133 a cycle)
     - 0
   * - verdict
     - BENCH PASS
     - BENCH FAIL on the hits

The left-hand column comes from ``signoff run signoff/vtmp_eco1.toml --only
lock,design,bench``, in which ``readahead_lead`` follows four seeds of
``readahead``. The right-hand column is the release 1.1 RTL of commit fe105f4,
whose fill issuer drops every pick under an exactly paced stream, run alone on
a build of ECO 1's bench outside the sign-off, at -O0. It meets the first two
goals with no fill issued and fails the hits.

Mutant survivors
----------------

The mutants check of ``signoff run signoff/vtmp.toml --only
lock,design,bench,coverage,mutants`` caught 27 of 30 mutants over all
modules and 19 of 20 in control logic before these phases, and 27 of 30 and
20 of 20 after. Of the four survivors of the fixed draw, one now fails a run.
We argue below that no test written from the specifications can catch the
other three, and that argument is reasoning, not proof. With the bench runs
of several seeds, release 1.0's draw still gives 27 of 30 and every
control-logic mutant. ECO 1's bench on release 1.1 (``make eco1-function``)
caught 28 of 30 and 19 of the 20 in control logic, with the order hold of
each queue and before ``write_head_order`` existed. Two survivors are in the
data store's line-set decode, one that counts a unit as written on every
drain and one that never counts it, of the kind that the table below argues
no test can catch. The third makes ingress count a write at the head of
pseudo-channel 0 as a read waiting for its ring. ``write_head_order`` was
written for it, and it fails on copies with that fault at either
pseudo-channel, built by hand. With it in the bench, the mutants check of an
unrecorded sign-off run on run 16's layout killed that mutant and caught 28
of 30 and all 20 in control logic, and only the two line-set survivors
remain (run 16's record).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Mutant
     - What it changes
     - Verdict
   * - ``last_stamp_valid`` set instead of cleared on a stale last stamp
       (ingress, control logic)
     - A last stamp from before a core reset becomes valid again while it is
       more than 2^46 behind ``now``.
     - Caught by the last-stamp phase of ``+test=ahb``: the read after the
       time load is raised to the old stamp, and the credit returns while it
       is due.
   * - ``fill_wait`` bit 1 inverted (read-ahead)
     - After a take the count still reaches 0 in the fourth cycle, so fills
       stay at least four cycles apart. A fill that misses that cycle waits
       three more cycles instead of one.
     - Not caught. The specifications bound fill spacing from below only
       (at least four cycles apart) and leave free when a fill goes after
       that, so the mutant is within the specification. The fill spacing
       phase prints 4-cycle gaps with it as without it.
   * - Unit 1 of buffer line 47 counted as written on every drain of
       read-ahead macro 1
     - The unit's flag is set before the unit is written.
     - Not caught. The host sends a fill's four data units in order, units
       0 and 2 go to read-ahead macro 0 and units 1 and 3 to macro 1, and
       both write buffers drain in the same cycles, so a line's units are
       written in order or two at once. Unit 1 is always written by the time
       unit 3 completes the line, so its early flag is never read. The split
       fills phase of ``+test=readahead_full`` already holds back each line's
       last unit, which is the only order the interface leaves open.
   * - Unit 3 of buffer line 97 never counted as written
     - The unit's flag stays clear.
     - Not caught, for the same reason. Unit 3 is always written last, or
       together with unit 2, and the drain that writes it counts itself, so
       its flag is never read before the line is complete.

None of the three is shown untestable by a proof. The sign-off's mutant check
replaces a mutant that its proof shows to change no output under any inputs,
and it kept all three as survivors.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Mutant
     - Shown by
     - Why it stands there
   * - ``fill_wait`` bit 1 inverted
     - reasoning
     - The mutant does change an output, the cycle in which a later fill
       header reaches the host link, so no proof can show it untestable. What
       stands is the argument that the specifications leave that cycle free.
   * - Unit 1 of buffer line 47 counted early
     - reasoning
     - The argument rests on the order in which a fill's units reach the
       read-ahead macros, which the link's framing and the write buffers fix.
       The check's proof allows any inputs and did not settle it, and no
       proof under the interface's rules has been run.
   * - Unit 3 of buffer line 97 never counted
     - reasoning
     - As for unit 1 of buffer line 47.

ECO 1's bench
-------------

ECO 1 builds release 1.1, which adds the pending hit of the specification's
section Release 1.1: the pending read-ahead hit. Its bench is release 1.0's
testbench and reference model with the ECO's patches, which make applies
with the RTL's to the copy that it builds. The reference model must predict
pending hits, so that a read that missed in release 1.0 and is a pending hit
now is checked as a hit. Release 1.0's bench and its twelve runs stay as they are
and keep checking release 1.0, where DR-17 stays a listed miss.

The bench is planned with these runs and cases:

* Release 1.0's twelve runs, with every check that they make.
* ``readahead_lead``, which must pass. Over reads 3000 to 3999 of one stream
  offered at 0.4 reads a cycle, with the host answering 60 to 80 cycles after
  each header, it must reach at least 0.39 reads a cycle, waste no fill and
  serve at least 250 of the reads from the read-ahead buffer (see `Release
  1.1's run`_). ECO 1's sign-off configuration holds the three figures as
  goals (``bench_readahead_lead_reads_per_cycle`` at least 0.39,
  ``bench_readahead_lead_fills_wasted`` at most 0 and
  ``bench_readahead_lead_hits`` at least 250).
* Six directed pending-hit cases, in the table below.

The sign-off command takes at most twelve bench runs. So ``readahead_lead``
and the six cases run after two of release 1.0's tests in the same run, which
``+then=`` names: ``readahead_lead`` after ``readahead``, and the six cases,
as the test ``pending_hits``, after ``core_reset``. Each case can also run
alone, as ``+test=pending_hit_write`` and so on, for debugging.

On the patched RTL of commit 3321379, ``signoff run signoff/vtmp_eco1.toml
--only design,bench`` passed all 16 bench items. The pending hits' release
latency was 6 cycles, the fixed latencies 6 and 6, and both host links 100%.
The bench's C++ took most of the run's 15 minutes to compile. Coverage and
mutants have not run on the patched RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 18 34 36 12

   * - Case
     - What it drives
     - What it checks
     - Run
   * - ``readahead_lead``
     - One sequential stream of 4000 reads at 0.4 reads a cycle, beats
       alternately 3 and 2 cycles apart, stamps 100 ahead, time in steps of
       300 to 800, host answers in 60 to 80 cycles.
     - At least 0.39 reads a cycle, no fill wasted and at least 250 hits over
       reads 3000 to 3999.
     - ``+test=readahead +seeds=1,14,15,19 +then=readahead_lead``
   * - Pending hit, then a write
     - A read of a line whose fill the host holds, then a write to that
       line, a later read of it, and the fill's answer.
     - The first read sends no host request and counts in ``HIT_COUNT``, and
       it returns the data from before the write. The later read misses and
       returns the written data.
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``
   * - Pending hit, then a slide past its line
     - A pending hit, then reads that slide its window further while the
       fill is held, so that the hit's entry stands for new lines.
     - The hit returns the fill's data. No fill enters the hit's buffer line
       before the hit is released.
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``
   * - Pending hit, then a takeover
     - A pending hit, then reads that match no window until its window is
       taken over, while the fill is held.
     - The hit returns the fill's data. No fill enters its buffer line before
       the hit is released, and reads of the new window's lines never return
       the old line's data.
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``
   * - Pending hit across a core reset
     - Pending hits with their fills held, a core reset, and the old fills'
       answers sent after the reset.
     - No response leaves for the reads from before the reset, the old
       answers are dropped with their credits returned, and reads after the
       reset into the same buffer lines return their own data.
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``
   * - Pending hit due before its fill
     - A pending hit made due while the host holds its fill, and a due
       demand read with its data on the other ring.
     - The advance credit is withheld and ``WITHHELD_COUNT`` counts while the
       fill is outstanding. The other ring's response is released meanwhile.
       The pending hit is released once its fill has arrived, and the credit
       then returns.
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``
   * - Two pending hits due on one beat
     - One pending hit on each ring, both fills' last units written in the
       cycle before the beat's cycle, and both heads due on that beat.
     - First beats on the pins in cycles 4 and 6 after the beat's cycle
       (DR-27).
     - ``+test=core_reset +seeds=1,12 +then=pending_hits``

Read-ahead fills behind read-ahead releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release latency check counts a response's wait from the beat, or from
the cycle its data was on the receive pins if that is later. For a pending
hit, the data is a read-ahead fill, and the specification's section Derived
sizes lets a run of read-ahead releases fill the read-ahead pair's write
buffers until the macros catch up. Such a fill is written late, and its hit is
released later than data on the pins would allow, which is not a fault. The
bench therefore models the read-ahead macros' writes (in link order, one unit
a cycle, no earlier than four cycles after the pins, and never in the two
cycles before a read-ahead response's first beat) and counts a pending hit's
data as on the pins no earlier than four cycles before its fill's last unit is
written. The bound is unchanged, but fewer reads are held to it. Over the
``readahead`` and ``readahead_full`` runs with seeds 11 to 20, 3,183 reads
were held to it where 3,256 were before, and the 73 others are the reads whose
fills the model shows waiting behind read-ahead releases. An RTL altered to
make a read-ahead head present one cycle late fails the check (``readahead``
seed 11 with 12 errors, ``readahead_full`` seeds 11 and 14 with 41 each).

Runs outside the list
~~~~~~~~~~~~~~~~~~~~~

A run can play its test at several seeds, each from a new power-up, which
``+seeds=`` lists. The sign-off's bench check runs ``readahead`` at seeds 1,
14, 15 and 19, ``core_reset`` at 1 and 12 and ``random`` at 1, 12, 15 and 16
this way, in both benches. Note that a seed in such a run gives the same
traffic as the seed alone but not in the same cycles, because the clocks'
phase has moved on. Runs of ``readahead``, ``readahead_full``, ``core_reset``
and ``random`` at seeds 1 to 40, one seed a run and built outside the sign-off
at -O0, gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run, seeds 1 to 40
     - Release 1.0's bench on release 1.0's RTL
     - ECO 1's bench on the RTL patches of this commit
   * - ``readahead``
     - all pass, 53 replays at 35 seeds, two of them with 2048 orders
     - all pass, no replay
   * - ``readahead_full``
     - all pass, one replay at each of 8 seeds
     - all pass, one replay at each of 14 seeds, two of them with 2048 orders
   * - ``core_reset``
     - all pass, no replay
     - all pass, no replay
   * - ``random``
     - all pass, no replay
     - all pass, no replay

A replay is counted where no kept order explained an observation and the
log played again did. Every replay explained its observation. A replay with
2048 orders is slow, and ``readahead_full`` at seeds 31 and 36 of ECO 1's
bench took 125 s and 139 s at -O0 for their one replay each.

The runs that failed before have these causes. Each was a fault of the bench,
and in every case that we traced the proxy's behaviour was legal. Each is
mended, in both benches.

* ``readahead`` at seeds 14, 15 and 19 on release 1.0's bench. In the rounds
  whose streams cross a multiple of 2^b lines, few random bits are left for
  large b, so two streams could start on overlapping lines (at seed 14, lines
  1fffffffffe and 1fffffffffd). Two windows then covered the same lines and
  the lowest index decided which one a read slid, and the bench's model slid
  the other window and expected a hit where the proxy missed (seed 14, read
  1037 of line 1ffffffffff). The bench draws the bases of those rounds at
  least 80 lines apart, the largest b first. At seed 15 the bench also kept
  one delivery cycle for each line and overwrote it with the latest fill, so
  line 20000000002, filled into one buffer line about 730 cycles before read
  1043 and into another in the cycle in which the read was accepted, counted
  as not filled. The bench records every fill by its buffer line, and a hit
  needs a fill of its line delivered before the lookup into a buffer line
  that no later fill had taken by then.
* ``core_reset`` at seed 12 (link reset round 1, answer not sent in part).
  The host had queued the answer of the round's first read ahead of the
  answer that it was to send in part, so that answer began in the second
  half of a flit, and the link's framing then never let the host stop after
  four units. The test waits until the host's receive queue is empty, so the
  answer starts a flit, and the round reaches the core reset with one unit of
  the answer outstanding.
* ``random`` at seed 10 of release 1.0's bench, seed 14 of ECO 1's bench,
  and seeds 2, 12, 15, 16, 30, 33, 34 and 35 of ECO 1's bench on the RTL
  patch before the ingress repair. The bench followed one order of the
  pseudo-channels, the model's rule corrected by the host link. A read-ahead
  hit sends no header, so when the link showed an order that this guess could
  not explain, the bench gave the credits again and could place a hit several
  places late, where its model let other reads take over or slide the hit's
  window. Release 1.0's bench then failed seed 10 in cycle 526 on a fill of
  line 0075bd8a082 into buffer line 53 that matched no window. At seed 14 of
  ECO 1's bench read 826 of line 01d9caa4ea5 was a legal pending hit on
  window 0, and the bench, which had placed it seven places late behind three
  takeovers, failed it in cycle 2601 because no window of its model held the
  line. A search that moved one read by up to seven places was not enough
  either, because a placement that explained one observation failed a later
  one. The bench now keeps every order that explains all observations so far
  (see `What every run now checks`_), and release 1.0's seed 10 and ECO 1's
  seed 14 pass. On the RTL patch of commit fe105f4, before the ingress
  repair, ECO 1's bench now passes ``random`` at seeds 2, 12, 15, 16, 30, 33,
  34 and 35 as well.

We ran the read-ahead checks once on a proxy that hits lines that no window
holds. ``tests/cases/readahead_hit_outside_window.patch`` lets release 1.0's
read-ahead buffer hit any valid entry at the read's offset from a window's
base, whether or not that window holds the line, and ``make
test-window-check`` builds that copy with release 1.0's bench, runs
``readahead`` at seed 1 and expects BENCH FAIL with a failed hit. The run
fails the data check of read 4 of line 025a9b10ede in cycle 402, and in cycle
1875, when a later header shows that the read hit, the hit check fails it in
every order ("read 4 of line 025a9b10ede hit in the read-ahead buffer before
a fill of the line was delivered into a buffer line that still held it").

Release 1.1 repairs
-------------------

Four tests of ECO 1's bench check the repairs of release 1.1: the fill issue under a steady stream, the read-ahead
goal at every ``PC_SELECT``, the receive link behind two read-ahead releases, and the crossings under a reset of one
domain. They are written from the specification and the interface specification and drive the ports only, except
for the crossing model described below. Each runs alone by its name (``+test=fill_stream`` and so on), and
``+test=repairs`` runs all four in one run. The sign-off's bench runs ``fill_stream`` after ``late``,
``crossing_resets`` after ``fabric_reset`` and ``release_burst`` after ``ahb`` (``+then=``), and a fifth test of
the order hold, ``write_head_order`` (below), after ``ring``. ``stream_goal`` runs
four streams of 4,200 reads, about 48,500 cycles, which is more than the sign-off's bench allows for all its runs
together (40 seconds), so it runs in ``make test-repairs`` only.

The sign-off's bench is built at the default of 8 streams. ``make test-repairs`` builds ECO 1's patched copy three
more times with Verilator, at 8, 16 and 24 streams, and runs the four tests on each. Verilator sets the parameters
of the top module only, which is the bench, and the bench must not override the design's parameters, so the target
sets the default of ``STREAMS`` in each copy, in the design and in the bench's model alike. These builds also hold
the crossing model, and at 8 streams the target runs every run of ECO 1's bench with the model built in too, which
must pass as it does without it. A run fails the target when it prints ``BENCH FAIL`` or ends without
``BENCH PASS``. The target lists every run's verdict and figures in ``build/tests/repairs/summary.txt``.

Fills under a steady stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_stream`` sets ``PC_SELECT`` to 47, so that every request falls on pseudo-channel 0, and keeps the other
registers at their reset values. The emulator holds 128 response credits and sends an advance beat of delta 4
whenever it holds the advance credit, and the host answers every header 5 to 10 cycles after it. One stream of 300
reads of consecutive lines then goes with one read beat every 2 cycles, then one every 3 and one every 4, each read
stamped 50 cycles ahead of ``now`` at its beat.

The interface specification's section Writes, fills and releases lets fills run at one every four cycles, each in
a cycle in which no read passes allocation. Release 1.1 keeps them five cycles apart, so the bound below, which
takes four, is the stricter one. One read every ``g`` cycles therefore leaves a fill period ``P`` of 4
cycles at ``g`` = 2 and 4, and of 4.5 cycles at ``g`` = 3, where every other fill meets a read and waits a cycle.
The bench works ``P`` out from the pattern of beats. A hit also keeps its entry from a new fill until its release,
because no fill enters a line whose hold count is above 0. With ``H`` the hits' mean cycles from their decision to
their first beat and ``L`` the window's lines, an entry can serve a hit at most once in ``ceil((H + 4) / (L g))``
passes of the stream over the window, where the 4 cycles run from the release to the next take. So the later reads
of the stream, from read ``2L + 2`` on, hit at most in the share

.. code-block:: text

   s = min(1, g / P, 1 / ceil((H + 4) / (L g)))

The test requires at least four fifths of that share to hit, which leaves room for the pick's latency and the
window's edges. It also requires no fill wasted (a fill of a line that the stream then read from the host), fill
headers at least four cycles apart, and ``HIT_COUNT`` up by exactly the reads that never reached the host. It prints
``FIGURE fill_stream_gapG_fills``, ``_hits``, ``_hit_count`` and ``_fills_wasted`` for each gap.

Stream goal at each PC_SELECT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stream_goal`` offers one stream of 4,200 reads of consecutive lines, with beats alternately 3 and 2 cycles apart
(0.4 reads a cycle), to ``PC_SELECT`` 6, the reset value, at which consecutive lines alternate between the
pseudo-channels, and to ``PC_SELECT`` 9. Each read is stamped (a) 100 and (b) 300 cycles ahead of ``now`` at its
beat. The host answers every header 60 to 80 cycles after it, and the emulator holds 128 response credits and sends
an advance beat of delta 4 whenever it holds the advance credit. As ``readahead_lead`` does, the test measures reads
3000 to 3999. It requires no fill wasted in both cases, and at least 0.39 reads a cycle in case (a). Case (b) has no
rate to meet, because of the bound in the note below. It bounds the hits from below with the share of ``fill_stream``, with ``g`` = 2.5 and a fill period of 5
cycles, and prints ``FIGURE stream_goal_pcN_aheadM_reads_per_cycle``, ``_fills_wasted`` and ``_hit_share``, and the
emulated time per cycle and the most reads of the stream held in the rings.

Note that the read rate here also has a bound that no read-ahead sets. Every response leaves two cycles after the one
before it, and the advance credit returns only when no head is due, at the earliest three cycles after the beat. So a
beat of delta ``d`` that makes ``k`` heads due takes at least ``3 + 2k`` cycles, and with ``r`` reads a cycle and
``t`` units of emulated time a cycle, ``k = d r / t``. The reads wait ``A / t`` cycles in the rings for a stamp ``A``
cycles ahead, and the rings hold 256. At ``d`` = 4, ``A`` = 300 and full rings this gives ``t`` = 0.41 and ``r`` =
0.35 reads a cycle, whatever the read-ahead does. Both rings then stay full, and reads of both pseudo-channels wait
for their rings in turn. At ``PC_SELECT`` 9 a stream's lines fall on each pseudo-channel in groups of eight, so
case (b) there checks that every read that waits for its ring holds the other pseudo-channel's younger reads back,
as the interface specification's section Acceptance requires, and that the window therefore slides in line order.

Receive link behind two read-ahead releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``release_burst`` follows the specification's section Derived sizes. With ``PC_SELECT`` 6, reads of lines ``y`` and
``y + 1`` start a window's fills, which the host answers in 4 cycles, and reads of ``y + 2`` and ``y + 3``, one on
each pseudo-channel, stamped 3,000 ahead of ``now``, are hits on valid lines held by their stamp. Reads of two new
lines in each of further windows start about 80 fills, whose answers the host holds. The host then sends them all,
one flit a cycle, each flit no earlier than the fourth cycle after the receive credit that it uses, which is the far
side that the integration notes' section Channels and credits allows. 45 cycles into that stream one advance beat
makes both hits due, so that the two releases read both read-ahead macros for four consecutive cycles.

The eight receive credits just cover a far side of four cycles, so any cycle in which a write buffer holds a flit
back makes the host wait for a credit. The test requires no such cycle in the 44 cycles before the beat or in the 40
after it, and the first beats of the two hits 4 and 6 cycles after the beat. It prints
``FIGURE release_burst_receive_waits_before``, ``_receive_waits_after``, ``_first_beat_cycles`` and ``_second_beat_cycles``.

Crossings under a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay simulation samples a word that crosses between ``clk`` and ``hclk`` either wholly before or wholly after
its change, so it cannot show a word torn by the spread of the crossing paths. The bench therefore models that
spread. Every register that one domain writes and the other samples, the qualified and synchroniser lists of the
``[[crossing]]`` entries in ECO 1's sign-off configuration, shows a random mix of its old and new bits for a random
window after each change, shorter than one period of the writing clock. The writing domain's own logic samples the
register only at its next edge, after the window, so only the other domain can see the mix. A handshake's request is
bit 0 of its state register, so the model mixes that register. The model forces the registers through hierarchical
names, which the sign-off's bench must not use, so it is built only when ``VTMP_CROSSING_TEAR`` is defined, as
``make test-repairs`` does. In the sign-off's own bench, ``crossing_resets`` runs its rounds without the model and
says so.

``crossing_resets`` then runs 12 times five rounds, each from a quiet proxy that holds a random configuration with
every register away from its reset value:

* Two reload rounds (case A). A fabric reset alone, with an access in the first ``hclk`` cycle after ``hrst_n``
  rises, measures the ``hclk`` edge at which the reload ends, with the crossing model off. In the same reset once
  more, a core reset acts on the last ``clk`` edge before that ``hclk`` edge, the one before it or the one after it,
  because the synchronisers can move the reload by an edge from one reset to the next.
* A write transfer round (case B with a write). Three configuration writes back to back start a transfer, and a
  fabric reset acts from the second ``hclk`` edge after the transfer starts, with ``hrst_n`` falling only once the
  last write has completed, so that the bus is idle during the reset.
* Two reset transfer rounds (case B after a core reset). A core reset with a time load written during it, after which
  the fabric sends the configuration and the load by itself. A dry run with the model off measures the first request
  credit after the reset, and in the same sequence once more a fabric reset acts a number of ``hclk`` edges before
  that credit. The number follows the outcomes: one edge earlier after a round that ends with the fabric's copy, and
  one later after a round that ends with the reset values, so that the fabric reset keeps meeting the transfer.

After each round the bench waits until no transfer is owed, writes the time load again while ``STATUS[2]`` reads 1,
and waits for the initial credits. The core's copy is then read back through a fabric reset alone, which reloads it.
The core's copy and the fabric's must be equal and must be one of the configurations that the documents allow (the
values written before the round, those of the round's writes, or the register reset values, never a mix), and
``NOW`` must read the loaded time. Eight reads then check that the core uses that configuration. The test prints the
rounds' outcomes, ``FIGURE crossing_resets_rounds`` and ``FIGURE crossing_resets_tears_sampled``, the count of
``clk`` or ``hclk`` edges that fell inside a window of the other domain's registers.

Order behind a write that waits for its second beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_head_order`` checks the order between the pseudo-channels while a write waits at the head of its queue. For
each pseudo-channel in turn, we fill its ring with 128 answered reads that are not due. We then send three reads of
the other pseudo-channel and a write's first beat, and keep the second beat back for 24 cycles, as an emulator
without a credit for it would. The interface allows idle cycles between the two beats, and the bench keeps the beat
back while a test sets ``second_beat_held``. Then the second beat goes, with a read of the write's pseudo-channel and
a younger read of the other right behind it, and six cycles later an advance beat makes the full ring's head due,
which frees one slot.

The test requires that the write stays off the host link until its second beat is sent, and that the three earlier
reads reach the link at the idle forward latency of 6 cycles, each at most two cycles after the one before. The read
behind the write waits for the freed slot for fewer than 15 cycles, so the younger read must reach the link after it
(the interface specification, section Acceptance), however long the write waited before. The bench also requires
that the read did wait for its ring, for 1 to 12 cycles, because otherwise the case shows nothing. On release 1.1 the
read waits 8 cycles, and the younger read reaches the link 15 cycles after its beat.

The test fails on a copy whose ingress counts a write at a queue's head as a read that waits for its ring, at either
pseudo-channel. Such a copy spends the order hold's 15 cycles on the write's wait, so the read behind the write holds
nothing, and the younger read passes it 6 cycles after its beat. Note that the three earlier reads pass at the idle
latency on that copy too. Ingress takes the beat after a write's first beat as its second beat, so no read is
younger than a first beat that waits, and the write alone never holds a read back.

``write_head_order`` takes 1,762 cycles alone. The sign-off's bench runs it after ``ring``
(``+test=ring +then=write_head_order``), which makes that run 6,658 cycles instead of 4,898.

Results
~~~~~~~

We ran every test with seed 1 on two copies of each stream count, built as ``make test-repairs`` builds them.
``make test-repairs`` on the patches as they stand passes all 24 of its runs, with the mended copy's figures below.
The copy before the mends is release 1.1 as it stood before them, release 1.0's RTL with ECO 1's RTL patch and bench
patch of commit fe105f4. The mended copy is release 1.1 with all four repairs, before the fills were kept five cycles
apart and before each queue counted its own head's wait for the order hold. With the fills five cycles apart, at 8
streams ``fill_stream`` gave 51, 94 and 133 hits of 78, 125 and 167 fills, and with the order hold of each queue
``stream_goal`` case (b) at ``PC_SELECT`` 9 gave the figures of the last column below. The other figures did not
change. The crossing model of the copy before the mends leaves out the four snapshot registers of the core's copy,
which only the crossings patch adds. Every listed figure of ``fill_stream`` is over reads ``2L + 2`` to 299.

.. list-table:: ``fill_stream``, hits of the later reads against the bound, and fills in the whole stream
   :header-rows: 1
   :widths: 16 28 28 28

   * - Streams, copy
     - one read every 2 cycles
     - every 3 cycles
     - every 4 cycles
   * - 8, before
     - 0 hits (at least 106), 16 fills
     - 0 (at least 141), 16 fills
     - 130 (at least 106), 170 fills
   * - 8, mended
     - 51 (at least 35), 78 fills
     - 94 (at least 70), 125 fills
     - 133 (at least 106), 167 fills
   * - 16, before
     - 0 (at least 112), 8 fills
     - 0 (at least 150), 8 fills
     - 96 (at least 75), 112 fills
   * - 16, mended
     - 30 (at least 22), 43 fills
     - 60 (at least 45), 75 fills
     - 95 (at least 75), 111 fills
   * - 24, before
     - 0 (at least 114), 6 fills
     - 0 (at least 152), 6 fills
     - 72 (at least 57), 84 fills
   * - 24, mended
     - 24 (at least 16), 34 fills
     - 45 (at least 38), 56 fills
     - 72 (at least 57), 84 fills

No fill was wasted in any of these streams. Before the mends, the fills of one window's first lines are the only
fills at one read every 2 or 3 cycles, and every later read goes to the host, so the run fails. At one read every 4
cycles the stream already gets nearly all the hits that the hold counts allow, because a hit holds its entry for
about 75 cycles, longer than the 64 cycles in which the stream passes over a window of 16 lines. So that case passes
before the mends, and the test fails on the other two. After the mends the hits hold their entries longer (165 and
104 cycles at 2 and 3 cycles a read), because the pending hits' releases keep time back, and the bound follows.

.. list-table:: ``stream_goal``, reads 3000 to 3999: reads a cycle, fills wasted of the measured lines' fills, hits
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Streams, copy
     - PC_SELECT 6, (a)
     - PC_SELECT 6, (b)
     - PC_SELECT 9, (a)
     - PC_SELECT 9, (b)
   * - 8, before
     - 0.400, 0 of 0, 0 hits
     - 0.350, 126 of 213, 87
     - 0.400, 0 of 0, 0
     - 0.345, 205 of 269, 64
   * - 8, mended
     - 0.400, 0 of 102, 102
     - 0.349, 0 of 64, 64
     - 0.400, 0 of 98, 98
     - 0.349, 0 of 62, 62
   * - 16, before
     - 0.400, 0 of 0, 0
     - 0.350, 113 of 159, 46
     - 0.400, 0 of 0, 0
     - stopped by 40 errors
   * - 16, mended
     - 0.400, 0 of 55, 55
     - 0.349, 0 of 24, 24
     - 0.400, 0 of 55, 55
     - 0.349, 0 of 28, 28
   * - 24, before
     - 0.400, 0 of 0, 0
     - 0.350, 83 of 122, 39
     - 0.400, 0 of 0, 0
     - 0.325, 221 of 241, 20
   * - 24, mended
     - 0.400, 0 of 42, 42
     - 0.349, 0 of 24, 24
     - 0.400, 0 of 42, 42
     - 0.349, 0 of 24, 24

The mended copy wastes no fill in either case at any stream count, and case (a) meets 0.39 reads a cycle. Case (b)
sits at the bound of the note above, 0.35 reads a cycle, because emulated time ran at 0.40 a cycle there and the
rings held 263 reads of the stream. Note how the order hold decides case (b) at ``PC_SELECT`` 9. With both rings full
the heads of the two queues wait for their rings in turn. When one queue's count of waiting cycles ran on while the
other queue's head began to wait, an older read could get a hold of one cycle, and the younger read of the other
pseudo-channel then slid the window past its line. At 8 streams and seeds 1 to 4 that copy wasted 146 of 202, 58 of
122, 138 of 202 and 76 of 140 fills, and the mended copy none, with the same bench.

.. list-table:: ``release_burst``: cycles in which the host waited for a receive credit, and the hits' first beats
   :header-rows: 1
   :widths: 25 25 25 25

   * - Streams, copy
     - 44 cycles before the beat
     - 40 cycles after it
     - first beats after the beat
   * - 8, before
     - 0
     - 1
     - 4 and 6
   * - 8, mended
     - 0
     - 0
     - 4 and 6
   * - 16, before
     - 0
     - 1
     - 4 and 6
   * - 16, mended
     - 0
     - 0
     - 4 and 6
   * - 24, before
     - 0
     - 1
     - 4 and 6
   * - 24, mended
     - 0
     - 0
     - 4 and 6

At 24 streams the copy before the mends also released demand read 32 (slot 16 of pseudo-channel 0) with the data of
the answer to the fill of buffer line 2, which arrived during the burst, and the bench's data check failed it. The
mended copy released every read of the run with its own data. Which mend removed the fault, or whether it only no
longer shows, is not known yet.

``crossing_resets`` failed on the copy before the mends at 8 streams with seeds 1, 2 and 3, with 3, 5 and 6 errors.
Each seed had torn configurations after reload rounds (for example ``PC_SELECT`` 6 with ``RTT_BUDGET`` 0x182C1212,
where 22 and another budget were written) and after reset transfer rounds, and seeds 2 and 3 had torn time loads
(``NOW`` read 0x320200000000 after a load of 0xFE82C13130DE). With the mends the 60 rounds all ended with allowed
values at 8, 16 and 24 streams: the reload rounds 23 times with the written values and once with the reset values,
the write transfer rounds 12 times with the new values, and the reset transfer rounds 12 times with the fabric's copy
and 12 times with the reset values. ECO 1's twelve runs passed with the crossing model built in at 8 streams on the
mended copy, and on a copy with the read-ahead mends but without the crossings patch.

Note that the write transfer rounds cannot show a tear in this model. The core takes a transfer within three ``clk``
cycles of its request unless the request's own window delays it, and that window ends before the second ``hclk``
edge after the request, where the earliest fabric reset with an idle bus acts. These rounds only check that the
outcome is allowed. The reload and reset transfer rounds meet the hazard in a few rounds in each run, so a seed can
pass on a torn design by chance. At 8 streams each of three seeds failed before the mends.
