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
