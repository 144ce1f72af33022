=======================
Portree-VTMP test plan
=======================

The self-checking testbench (``tb/vtmp_tb.sv``, with the reference model in
``tb/vtmp_model.sv``) runs twelve times, once for each plusarg set in
``design.json``: ``latency``, ``workload``, ``late``, ``ring``, ``readahead``,
``readahead_full``, ``core_reset``, ``fabric_reset``, ``ahb`` and three
``random`` seeds, the last two with only two and three response credits. The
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
from a request credit alone which entry left ingress. It gives each credit by
the model's rule (the older queue head, unless it is a read whose ring the
bench counts as full) and gives the credits again, with the read-ahead lookups
replayed, whenever the host link shows another order. Read-ahead hits never
reach the link, so their order can stay unknown. Once a fill does not match the
model's windows in a stretch where the proxy could have passed either
pseudo-channel, the bench holds fills only to a line that a slid window covered
and stops checking which window a hit came from, until the next core reset. The
run prints how many fills it checked this way. None of the bench runs does,
and one of 36 further random seeds that we tried did.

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

Mutant survivors
----------------

The mutants check of ``signoff run signoff/vtmp.toml --only
lock,design,bench,coverage,mutants`` caught 27 of 30 mutants over all
modules and 19 of 20 in control logic before these phases, and 27 of 30 and
20 of 20 after. Of the four survivors of the fixed draw, one now fails a run.
We argue below that no test written from the specifications can catch the
other three, and that argument is reasoning, not proof.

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
  each header, it must reach at least 0.39 reads a cycle and waste no fill.
  ECO 1's sign-off configuration holds both figures as goals
  (``bench_readahead_lead_reads_per_cycle`` at least 0.39 and
  ``bench_readahead_lead_fills_wasted`` at most 0).
* Six directed pending-hit cases, in the table below.

The sign-off command takes at most twelve bench runs. So ``readahead_lead``
and the six cases run after two of release 1.0's tests in the same run, which
``+then=`` names: ``readahead_lead`` after ``readahead``, and the six cases,
as the test ``pending_hits``, after ``core_reset``. Each case can also run
alone, as ``+test=pending_hit_write`` and so on, for debugging.

On the patched RTL of commit 3321379, ``signoff run signoff/vtmp_eco1.toml
--only design,bench`` passed all 16 bench items. ``readahead_lead`` gave 0.400
reads a cycle with no fill wasted, the pending hits' release latency was 6
cycles, the fixed latencies 6 and 6, and both host links 100%. The bench's C++
took most of the run's 15 minutes to compile. Coverage and mutants have not
run on the patched RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 18 34 36 12

   * - Case
     - What it drives
     - What it checks
     - Run
   * - ``readahead_lead``
     - One sequential stream of 4000 reads at 0.4 reads a cycle, stamps
       20,000 ahead, host answers in 60 to 80 cycles.
     - At least 0.39 reads a cycle and no fill wasted over reads 3000 to
       3999.
     - ``+test=readahead +then=readahead_lead``
   * - Pending hit, then a write
     - A read of a line whose fill the host holds, then a write to that
       line, a later read of it, and the fill's answer.
     - The first read sends no host request and counts in ``HIT_COUNT``, and
       it returns the data from before the write. The later read misses and
       returns the written data.
     - ``+test=core_reset +then=pending_hits``
   * - Pending hit, then a slide past its line
     - A pending hit, then reads that slide its window further while the
       fill is held, so that the hit's entry stands for new lines.
     - The hit returns the fill's data. No fill enters the hit's buffer line
       before the hit is released.
     - ``+test=core_reset +then=pending_hits``
   * - Pending hit, then a takeover
     - A pending hit, then reads that match no window until its window is
       taken over, while the fill is held.
     - The hit returns the fill's data. No fill enters its buffer line before
       the hit is released, and reads of the new window's lines never return
       the old line's data.
     - ``+test=core_reset +then=pending_hits``
   * - Pending hit across a core reset
     - Pending hits with their fills held, a core reset, and the old fills'
       answers sent after the reset.
     - No response leaves for the reads from before the reset, the old
       answers are dropped with their credits returned, and reads after the
       reset into the same buffer lines return their own data.
     - ``+test=core_reset +then=pending_hits``
   * - Pending hit due before its fill
     - A pending hit made due while the host holds its fill, and a due
       demand read with its data on the other ring.
     - The advance credit is withheld and ``WITHHELD_COUNT`` counts while the
       fill is outstanding. The other ring's response is released meanwhile.
       The pending hit is released once its fill has arrived, and the credit
       then returns.
     - ``+test=core_reset +then=pending_hits``
   * - Two pending hits due on one beat
     - One pending hit on each ring, both fills' last units written in the
       cycle before the beat's cycle, and both heads due on that beat.
     - First beats on the pins in cycles 4 and 6 after the beat's cycle
       (DR-27).
     - ``+test=core_reset +then=pending_hits``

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

The sign-off runs the listed seeds only. Runs of ``readahead``,
``readahead_full`` and ``random`` with seeds 11 to 20, built outside the
sign-off at -O0, gave the results below. The misses stay listed until the bench
is mended.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ECO 1's bench on the patched RTL
     - Release 1.0's bench on release 1.0's RTL
   * - ``readahead``, seeds 11 to 20
     - all pass
     - seeds 14, 15 and 19 fail. Seed 15 fails in cycle 20062, where read
       1043 hits in the read-ahead buffer before any fill of its line was
       delivered by the bench's account. The cause is not known yet.
   * - ``readahead_full``, seeds 11 to 20
     - all pass
     - all pass
   * - ``random``, seeds 11 to 20
     - seeds 12, 15 and 16 fail. The bench infers the order of credits from
       the request headers, and a pending hit sends no header, so later
       headers can push it back by more than the one place that the bench's
       recovery tries. Its window model then lets another read take over
       the window ahead of the hit (in seed 15, the fill into buffer line 71
       in cycle 426 is reported as matching no window). The RTL's order was
       traced and is legal. This is a miss of the bench.
     - all pass
   * - ``core_reset``, seed 12
     - fails in cycle 10308 (link reset round 1 answer not sent in part)
     - fails the same way
