Protocol models
===============

Two Murphi models check the proxy's ordering and release rules before the
release and read-ahead RTL is trusted. The first covers the messages between
the emulator, the proxy and the host. The second covers the release pipeline
and the response rings cycle by cycle. Both are checked with rumur, whose C
output is compiled with ``cc -O2 -mcx16``. ``make model`` (``make -C model
all``) runs every configuration below and every broken variant, and fails when
a configuration reports an error or does not finish inside 300 s, or when a
broken variant does not fail with its expected message. The build goes to
``build/model``.

Both models describe release 1.0, which is signed off, and each has a switch,
``PENDING_HIT``, that adds the pending read-ahead hit of release 1.1. Release
1.0's configurations are built without the switch, so they keep checking
release 1.0 exactly as before. The section `Release 1.1: the pending
read-ahead hit`_ describes what the switch adds and the configurations that
use it.

Message model
-------------

``model/protocol.m`` holds one proxy with its ingress queues and rings, one
read-ahead window of two lines over four line addresses, the host link and the
host. Every rule is one message or one step of a unit:

* the emulator sends reads (with a stamp at or up to ``AHEAD`` after now) and
  writes, grants response credits, and sends an advance beat while it holds
  the single advance credit;
* every request goes into the queue of its pseudo-channel, and the two queues
  share one pool of ``INGRESS_DEPTH`` entries;
* ingress takes the head of either queue, raises a stamp below the ring's
  last one, looks the line up in the window, slides or takes the window over,
  and allocates the ring's tail slot; a miss puts a demand header on the link,
  a write puts a write header on it and invalidates its line in the window;
* the read-ahead issues a fill for an empty entry whose hold count is zero;
* the host takes link headers strictly in link order (a write changes its
  memory, a read or fill captures the data as of that point) and answers the
  captured reads in any order;
* the proxy takes an answer (generation compare, then the slot or the buffer
  line), releases a due head with its data, and returns the advance credit
  when neither ring has a due head and no empty ring has a due read waiting
  for it;
* a core reset clears the proxy and toggles the generation, while headers on
  the link and answers in flight stay with the host.

A message that the receiving state does not expect is an error: a demand
answer for a free slot or for a slot that has its data, a fill answer for a
line that requested none, a response for a tag that the emulator is not
waiting for.

Each stamp is held as its gap to now, as the ring holds its head gaps, and
saturates at ``LAG`` behind now. Data is one bit, and only writes to line 0
change it. The window arithmetic is taken modulo four lines, which makes the
lines symmetric under rotation, so one watched line stands for all.

Ingress queues
~~~~~~~~~~~~~~

The model's ingress follows the RTL's request ingress. Each pseudo-channel's
queue passes in its own acceptance order, and a read whose ring is full holds
back only its own queue. Between the two queues the model lets either head go
first. That covers the RTL's pick of the older head and also the cycle in
which the younger head goes first, because the age is looked up a cycle late.
A request's pseudo-channel is its ring, the line modulo the ring count, so
requests to one line always share a queue, as they do with ``PC_SELECT`` at 6
or more.

The advance credit follows the release scheduler. For each pseudo-channel the
model finds the first read waiting in ingress and takes its stamp as
received, and the credit stays with the proxy while that read is due and its
ring is empty. The DR-1 check at each beat uses instead the stamp that a
waiting read will have after raising, which is the latest of its own stamp,
the ring's last stamp and the stamps of the ring's earlier waiting reads. So
the model checks the specification's argument that the first read speaks for
its whole queue and that the flag may be ignored while the ring holds reads.

A read enters its queue at the point where the ingress flag first sees it.
In the RTL that is four cycles after its beat, and a read whose beat comes
later than that before the credit pulse is not protected. In the model such
a read is simply sent after the credit returned.

Properties
~~~~~~~~~~

* Ownership: a fill answer never lands on a line whose hold count is not zero,
  and a fill is never issued while an older fill of the same line and
  generation is on the link or with the host. Hold counts always equal the
  slots that name the line.
* Data: every response carries the line as the emulator's accepted writes left
  it when the read was accepted. The model records that value at acceptance
  from the host memory and the writes still on the link.
* Order: each ring stays in stamp order, and each ring's responses leave in
  stamp order after raising.
* DR-1: an advance beat is never applied while a read is due that was
  allocated, or waiting in ingress, when the credit returned. A waiting read
  counts with its raised stamp, and a read that is allocated keeps the
  protection that it had while it waited.
* Deadlock: whenever work is outstanding (a request in ingress, a header on
  the link, an answer at the host or a read without response), a rule other
  than a new request is enabled. This includes the case in which the credit
  waits for a due read in ingress, so the model checks that this wait never
  holds time for good. A liveness form (every read can still complete from
  every state) is in the file behind ``CHECK_LIVENESS``; its proof did not
  finish within five minutes, so it is not part of the run.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The full model (two slots, read-ahead, timing and reset together) grew past
170 million states in four minutes, so it runs as three cut-down
configurations. Each leaves out one side and checks it in another. With two
ingress entries and core reset together (the ``protocol_timing`` switches and
``-DINGRESS=2``), the verifier had passed 63 million states without an error
after 300 s on three threads and was still growing, so the queues run in a
configuration of their own without core reset.

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - leaves out
     - states
     - time
   * - ``protocol_timing``
     - two rings of one slot, two lines, one ingress entry, link of two
       headers, two host answers, stamps up to 1 ahead and 1 behind, beats of
       1 or 2, core reset
     - the read-ahead window (``READAHEAD_ENABLE`` = 0), and with one ingress
       entry the two queues never hold requests at once
     - 8,827,200
     - 159 s
   * - ``protocol_queues``
     - as ``protocol_timing``, but two ingress entries (two requests in one
       queue, or one in each)
     - the read-ahead window and core reset
     - 9,741,244
     - 209 s
   * - ``protocol_readahead``
     - one ring of one slot, window of two lines over four lines, one ingress
       entry, link of two headers, two host answers, core reset
     - stamps, advance beats and response credits (every read is due on
       acceptance), and the second pseudo-channel, so there is one queue
     - 15,016,080
     - 165 s

The figures come from one ``make model THREADS=2`` run with the options of
``model/Makefile``, which found no error in any configuration. Note that no
configuration has a ring of two slots with read-ahead, so two hits held on one
line at once are not covered, and a read that hits while an older hit of the
same line is held is checked only through the hold-count invariant.

The read-ahead configuration can do with one queue, because the window sees
only the order in which requests pass allocation. Every order that two queues
give is also the order of some single stream of requests, which that
configuration explores. The queues matter for time and credits, and those are
checked in ``protocol_queues``.

The message model leaves out these parts of ingress, and none of its
configurations checks them:

* The two beats of a write are one entry. So the model has no first beat that
  waits for its second, no lock that serves only the write's queue until the
  second beat comes, and no first beat that goes back because the emulator
  has no credit for the second.
* Acceptance is one step. The ring readiness that is a cycle old, and a read
  that goes back to its queue from the decision stage, are not modelled.
* ``PC_SELECT`` below 6, and a change of ``PC_SELECT`` while requests wait,
  where two requests to one line can fall on different queues.
* More than two waiting requests. The RTL's pool has eight entries, and the
  model has two in ``protocol_queues`` and one elsewhere.

The bench's ``waiting_reads`` run has a full ring 0 with pseudo-channel 1
traffic passing its waiting reads, and a due read behind a write while the
framer is full.

Release pipeline model
----------------------

``model/release_pipeline.m`` has one rule, the core clock edge. Its inputs in
each cycle are an advance beat (while the emulator holds the credit), a
response credit pulse, an allocation from ingress into either ring (with a
stamp at now or one after, raised to the ring's last stamp), and the arrival
of the data of a ring's oldest missing slot. Time and stamps are counters
modulo six compared by the sign of their difference, so they wrap as the
48-bit counters do.

It holds every table of the release side as the contract orders it:

* the advance input register, ``now`` and the select stage with the due flag
  computed as gap at or below the registered delta, data present, two
  response credits, the older stamp and alternation on a tie;
* the issue, macro read and output stages, with beat 1 in the cycle after
  beat 0 and the pop when beat 1 issues;
* per ring, the metadata macro with one port and a read that returns in the
  next cycle, two prefetched head entries with their gaps, the two-entry
  allocation buffer, head refills that win the port, and the bypass from the
  allocation buffer into the prefetch;
* the arrival bits and the advance credit return (ring empty, or head
  prefetched and not due; a head being refilled is not clear).

Ring 0 has three slots, the smallest size at which the prefetch, the
allocation buffer and the macro all hold entries at once; ring 1 has one or
two. Release 1.0's configurations leave out read-ahead sources (every slot is
a demand read), and every configuration leaves out the data path of the
response macros and out-of-order arrival within a ring.

Properties
~~~~~~~~~~

* A selected head is the oldest allocation of its ring, with its stamp and
  its allocation's lap bit, so no allocation is lost, duplicated or read
  stale from the macro (DR-12). The bypass always takes the oldest buffered
  allocation.
* No response is selected before its stamp is reached.
* Across rings, a response never leaves ahead of an older due response whose
  data is present.
* Every prefetched gap equals its stamp minus now.
* DR-1, as in the message model, at the edge that applies each beat.
* Latency: when a beat finds the pipeline idle, four response credits, nothing
  due yet, and makes one or two prefetched responses with data due, the first
  response's beat 0 is on the west pins in cycle 4 and the second's in cycle 6
  (the beat is on the pins in cycle 0).
* Bounded waits in place of deadlock: a due head with its data and two credits
  is selected within four edges, and the advance credit returns within four
  edges once nothing is due.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - leaves out
     - states
     - time
   * - ``release_latency``
     - ring 0 of two slots, ring 1 of one, four response credits
     - entries in the macro (with two slots the prefetch holds the whole
       ring, so the macro port is never used)
     - 1,717,026
     - 143 s on two threads
   * - ``release_allocation``
     - both rings of two slots, two response credits, every stamp at now
       when allocated (then raised), time modulo four
     - the latency checks (they need four credits), stamps ahead of now, and
       entries in the macro (two slots fit in the prefetch)
     - 593,212
     - 39 s on two threads

With ring 0 at three slots and ring 1 at one, the ``release_allocation``
configuration passed 41 million states without an error but did not finish
inside five minutes, so it was cut down to two slots a ring. At that size the
prefetch holds the whole ring and the metadata macro's port is never contended.
The collision that DR-12 names (a refill read takes the port while the
allocation buffer holds an entry and the macro holds an unfetched one) needs
four slots in a ring, so the model does not check it. The allocation buffer's
behaviour under that collision rests on the bench burst run.

What the models forced us to decide
-----------------------------------

These are the questions that the specification left open, with the reading
that the models use.

#. The models' reading was that DR-1 covers reads once they are allocated,
   not reads waiting in the ingress buffer. A read held in ingress (the
   framer has no room because the host withholds transmit credits, or the
   read waits behind a full ring) was invisible to the credit rule, so time
   could pass its stamp. Covering it was not possible with strict acceptance
   order: a due read for one pseudo-channel behind a read for a full ring of
   the other would hold time, and the full ring's head would never become
   due. The design has since closed it (design review DR-21): ingress
   serves each pseudo-channel in its own order and the credit also waits for
   due reads in ingress. The message model now has the two queues and the
   credit rule of the RTL, and checks DR-1 for waiting reads. Three broken
   variants show what each part is for. With one queue for both
   pseudo-channels (``protocol_strict_order``) the model deadlocks in the
   case of DR-21, where a due ring 1 read waits behind a ring 0 read whose
   ring is full of reads that are not due. A credit that ignores waiting reads
   (``protocol_credit_ignores_ingress``) lets time pass a due read in ingress
   (case P5 below). A flag that counts even while the ring holds reads
   (``protocol_waiting_any_ring``) deadlocks on a waiting read whose stamp is
   due as received but is raised to a full ring's head that is not due.
#. A read allocated in the same cycle in which the advance credit returns is
   treated as allocated after the return for the rings. It is protected all
   the same when it already waited in ingress before the return, and the
   message model checks that too.
#. The ring's clear test for the credit must count entries in the allocation
   buffer and in a refill read as present. A ring whose only entry is still in
   the allocation buffer is not empty (case R2).
#. A head entry loaded into the prefetch at the edge that applies a beat takes
   its gap against the new now (case R1).
#. Across rings, the select compares only heads that are due and have their
   data. A younger due response with data leaves ahead of an older due one
   whose data is missing, because waiting would delay a response that is
   already due for one that is already late.
#. The latency bound of 4 and 6 cycles holds for responses that are
   allocated and prefetched, with their data, before the beat's cycle. A read
   that is late on arrival and has the same stamp as the second response
   takes its turn by the tie rule, so the second response leaves in cycle 8
   (case R3). A read allocated in the beat's own cycle is still in the
   allocation buffer and is not covered by the bound (case R4).
#. After a core reset, the read-ahead may issue a fill into a buffer line
   whose fill from before the reset is still unanswered. The generation
   compare drops the old answer before it is written, so this is safe only
   because the receive side drops the data units too, not only the header
   (case P6).
#. The ingress's last stamp per ring is compared by the sign of a 48-bit
   difference. After 2^47 emulated cycles without a read on a pseudo-channel
   it appears to be ahead of now and would raise a new stamp by mistake. The
   models move it up to now when it falls behind; the RTL needs the same rule
   (clear the valid bit once the stamp is behind now) or a written reason why
   it cannot happen.

Counterexamples as bench scenarios
----------------------------------

Every counterexample below came from the model runs. Cycles count from the
cycle in which the advance beat is on the west pins. Unless stated, ``now``
starts at 0, every ring is empty, read-ahead is off and the emulator holds
enough response credits. "Allocated in cycle N" means the allocation inside
the proxy; the request credit that it returns is on the west pins one cycle
later. Each scenario is a phase of a bench run, named there by its id:
P1 and P6 in ``+test=core_reset``, P2, P3, P5, R1 and R2 in ``+test=late``,
R3 and R4 in ``+test=latency`` and P4 in ``+test=readahead``.

P1, generation (broken variant ``protocol_no_generation``). Send a read to
line 0 (pseudo-channel 0) with stamp 0. Let the host take the demand header
and hold its answer. Reset the core. Send a new read to line 0, which is
allocated to the same slot. Then let the host send the answer from before
the reset. The proxy must drop it and return its receive credit, and the new
read must receive the data of its own answer. Without the generation compare
the old answer lands in the new slot (or in a free slot).

P2, credit with a present due head (broken variant
``protocol_credit_ignores_present``). Send a read with stamp 0 and an advance
beat of 1 before the read is allocated. Answer the read. Withhold response
credits. The proxy must not return the advance credit while the head is due,
even though its data is present. A credit returned here lets the next beat
pass the response.

P3, stamp raising (broken variant ``protocol_no_raise``). Send a read with
stamp 1, then a read to the same pseudo-channel with stamp 0. The second
must be raised to 1 and counted in ``ORDER_COUNT``, and the responses must
leave in that order.

P4, fill into a stale line (broken variant ``protocol_refill_stale``). With
read-ahead on, read line 0 (the window moves to lines 1 and 2 and a fill for
line 1 is issued), then write line 1 before the fill's answer, so the entry
becomes stale. No new fill for line 1 may be issued until the first fill has
been answered and dropped. Then read line 1: it must miss, or hit only after
the new fill, and return the written data.

P5, read held in ingress (broken variant
``protocol_credit_ignores_ingress``). Withhold host transmit credits until
the framer is full. Send a read with stamp 1 to an empty ring, then advance
beats of 1 while the read waits. With a credit that ignores ingress, the
proxy returns the advance credit after each beat, and ``now`` passes the
read's stamp before it is allocated. The design withholds the credit while
the read is due (DR-21), and the bench phase expects that.

P6, fill across a core reset (found while writing the model). Write line 0,
read line 2 (window moves to lines 3 and 0, fill for line 3 goes to buffer
line 0), and let the host take both headers without answering. Reset the
core, then read line 0 (demand; the window moves to lines 1 and 2 and a fill
for line 1 goes to buffer line 0 again). Answer the old fill, then the new
one, then read line 1: it must hit and return the data of line 1, never that
of line 3.

R1, gap of a head loaded at an advance (broken variant
``release_gap_old_now``). In cycle 0 send a beat of 1 and allocate a read to
an empty pseudo-channel 0 with stamp 1. The entry reaches the prefetch at the
edge that applies the beat, and its gap must be 0 (due), not 1. Give it its
data and credits: it must be released, and the advance credit must stay
withheld until it is.

R2, credit while a head is in the allocation buffer (broken variant
``release_clear_ignores_refill``). Send a beat of 1 in cycle 0 and allocate
a read with stamp equal to the new now in cycle 1, with no data. The credit
must not return while the entry is only in the allocation buffer. If it
returns and the emulator sends another beat, time passes a missing response
that was allocated before the credit returned.

R3, tie with a late read during a double release. Allocate two reads to
pseudo-channel 0 with stamp 1 and their data, and hold four response credits.
Send a beat of 1 in cycle 0. In cycle 1 allocate a read to pseudo-channel 1
with stamp 1 (late on arrival) and deliver its data in cycle 2. The first
pseudo-channel 0 response leaves in cycle 4, the pseudo-channel 1 response in
cycle 6 by the tie rule, and the second pseudo-channel 0 response in cycle 8.

R4, read allocated in the beat's cycle. As R3, but allocate the
pseudo-channel 1 read with stamp 1 in cycle 0 together with the beat, and
deliver its data in cycle 1. It is due after the beat but not prefetched, and
the bench must not count it against the 6-cycle limit.

The trace of ``protocol_strict_order`` is the deadlock that DR-21 names for
withholding the credit under strict acceptance order. Its case is the first
phase of the ``waiting_reads`` run already. The model with the two queues
found no new counterexample, so no phase was added for them.

Release 1.1: the pending read-ahead hit
---------------------------------------

Release 1.1 makes a read of a line whose fill is outstanding a pending hit
(the specification, section Release 1.1: the pending read-ahead hit). With
``PENDING_HIT`` defined, the message model takes such reads as hits, and the
release pipeline model gets each ring's read-ahead present flag. Both were
run before the RTL patch. Neither found a counterexample against the planned
behaviour, so every scenario at the end of this section comes from a broken
variant.

Message model with pending hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch changes three rules of the message model:

* The lookup hits an entry that is valid or requested. A pending hit takes
  the hold at its lookup, and its own slide then makes the entry stale with
  the hold kept.
* A fill's answer is written into its line whatever the entry's state, and
  makes a requested entry valid and a stale one empty. Release 1.0's check
  that no answer lands on a held line is dropped, because a stale line can
  now be held.
* A read-ahead head is released only once its line has no fill outstanding,
  that is once its entry is neither requested nor stale.

The fill issuer keeps release 1.0's rule and takes only an empty entry with
hold 0.

Three checker fields come with the switch. Every answer carries the line that
the host read, the entry records that line and the answer's generation when
it takes the data, and every read-ahead slot records the line that its read
asked for. Nothing reads the data of an empty line that no slot holds, so the
model undefines it. That is why ``protocol_pending_hit`` has fewer states
than ``protocol_readahead`` at the same size.

These properties are added, and every other property of release 1.0 stays:

* A pending hit returns the line as the accepted writes left it when the
  read was accepted, also when a write to the line is accepted after the hit.
  This holds because the fill's header is on the link ahead of the write's
  and the host serves one address in link order. The data check at release
  covers it.
* A read-ahead response carries the data of the line that its read asked
  for, taken by a fill of the current generation. So no fill enters a held
  line before its release, and no answer from before a core reset reaches a
  line.
* A stale entry keeps its hold count (the hold-count invariant), and its
  fill's data is written when it arrives (a response released before its
  line has data is an error).

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - leaves out
     - states
     - time
   * - ``protocol_pending_hit``
     - as ``protocol_readahead``: one ring of one slot, window of two lines
       over four lines, one ingress entry, link of two headers, two host
       answers, core reset
     - stamps, advance beats and response credits, and the second ring. With
       one slot no read is accepted while a pending hit is held, so only
       writes meet a held pending hit here.
     - 9,565,160
     - 102 s on two threads
   * - ``protocol_pending_rings``
     - as ``protocol_pending_hit``, but two rings of one slot
     - core reset, stamps, advance beats and response credits
     - 4,872,680
     - 81 s on two threads

In ``protocol_pending_rings`` one ring can hold a pending hit while reads on
the other ring slide its window further or take it over, and each ring can
hold a pending hit at once. The two configurations are split because two
rings with core reset together had passed 18.7 million states after 300 s on
two threads without an error, and one ring of two slots with core reset had
passed 23 million, both still growing.

Release pipeline model with the present flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the switch, an allocation is a demand read or a read-ahead hit, in
either ring. A read-ahead slot starts with its line's fill outstanding, so
its entry is stale. A hit on a valid line is the case in which the fill's
last unit is written in the allocation's own edge. The inputs of a cycle
gain the last unit of the oldest outstanding fill of one ring, or of each
ring in the same cycle, in place of a demand arrival.

The data store's timing is as in the RTL. A demand slot's arrival bit sets at
the edge that writes its last unit. A fill's last unit registers a fill-done
event at that edge, and at the next edge the entry leaves the stale state.
Each ring has its ``arrived_ahead`` register, and at every edge it takes the
flag of the slot that heads the ring after the edge (head 1 on a pop, or the
entry that a refill read or the bypass loads into an empty head register).
For a demand slot that flag is the arrival bit. For a read-ahead slot it is
the line's flag, which is 1 when the fill is no longer outstanding or when a
fill-done event for the line is in that cycle. ``present`` is
``arrived_ahead`` alone. The missing flag that ``WITHHELD_COUNT`` counts is,
for the current head, a clear arrival bit or a read-ahead line whose fill is
outstanding with no fill-done event in that cycle.

A read-ahead slot holds its buffer line alone, so the model keeps the line's
entry state and fill-done event with the slot. This holds in the design
because every hit slides its window past its own line. A held line is stale
or empty, and it can be hit again only after a new fill, which waits for
hold 0.

Two reductions keep the run short, and neither changes an outcome. At the end
of every edge the model moves ``now`` and every stamp back by ``now``. Every
comparison takes the difference of two counters modulo the span, so states
that differ only in ``now`` are merged, while stamps still wrap. The lap bits
stay 0 (``NO_LAPS``), because at two slots a ring the prefetch holds the whole
ring, the metadata macro is never written and a stale word cannot occur.
With lap bits and with both sources in both rings, the configuration took
3,325,741 states and 528 s, which is past the limit.

These properties are added, and every property of release 1.0 stays:

* The present flag is set only for a head whose data was written at an
  earlier edge. It is never 1 for a head whose fill is outstanding, and
  read-ahead data never counts as present earlier than demand data would.
* A response is selected only when its data has been written.
* DR-27: the latency probe of release 1.0 now takes responses whose data came
  by either path. A response counts when its last unit was written in the
  cycle before the beat's cycle or earlier. The first beats must be on the
  pins in cycles 4 and 6.
* ``WITHHELD_COUNT``: in every cycle in which the advance credit is owed, the
  count's condition holds exactly when a due head's data is not yet written.
* A due head whose fill is outstanding holds the advance credit (the DR-1
  check, since the clear test does not look at data), and the other ring's
  due head with its data and credits is selected within four edges (the
  bounded wait, which now measures from the data being written).

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - leaves out
     - states
     - time
   * - ``release_pending_hit``
     - ring 0 of two slots, ring 1 of one, four response credits, demand and
       read-ahead slots in both rings, stamps at now or one after, lap bits
       at 0
     - entries in the metadata macro, and a ring of three slots
     - 845,684
     - 108 s on two threads

What the release 1.1 models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the sizes in the tables, neither model checks these:

* More than one window, and ``READAHEAD_ENABLE`` changing while pending hits
  are held.
* A fill that completes in the read's own decision cycle. The message model
  applies an answer in one step, and the release model starts every
  read-ahead slot with its fill outstanding or with the last unit in the
  allocation's edge.
* The 128-to-1 flag lookup's timing, the read-ahead data macros and the bank
  mux.
* Two slots holding one line, which the design never has (see above).
* Fills of one ring that complete out of allocation order. Within a ring,
  fills complete in order and demand data arrives in order, in any order
  against each other.
* In the message model, stamps and credits (every read is due on acceptance,
  and the withheld credit is checked in the release model), two slots in a
  ring, and a core reset with both rings.

What the release 1.1 models forced us to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A held entry is never requested, because the pending hit's own slide
   makes it stale. So the present flag and the missing flag must treat a
   stale entry as outstanding. A flag that tested for requested alone would
   take every pending hit as present at once.
#. A stale line's fill data must be written. Release 1.0's plan calls a
   stale fill "dropped on return", which now means its entry state only.
   Dropping the data makes every pending hit return nothing
   (``protocol_stale_fill_dropped``).
#. The hold of a pending hit is taken although its entry turns stale in the
   same step (``protocol_pending_no_hold``).
#. ``arrived_ahead`` must take the flag of the slot that will head the ring
   after a pop, not of the head it has. A register that keeps the popped
   head's flag presents the next head before its data
   (``release_flag_current_head``).
#. The flag lookup takes the fill-done events of its own cycle (DR-27).
   Without them the first beat is on the pins in cycle 5
   (``release_flag_without_fill_done``).
#. For ``WITHHELD_COUNT``, a read-ahead head is missing until the cycle of
   its fill-done event, as a demand head is missing until the cycle after its
   arrival bit sets. A missing flag from the entry state alone counts the
   fill-done cycle too, one cycle more than a demand head gets
   (``release_missing_from_state``). The specification's "whose line's fill
   is outstanding" must be read that way.

Broken variants as bench scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortened counterexample of a broken variant, and
the test plan's case that covers it is named. In the message traces every
read is due on acceptance and read-ahead is on. In the release traces,
cycles count from the first cycle of the trace, ``now`` starts at 0 and
every ring is empty.

P7, pending hit before its fill (``protocol_pending_always_present``). Read
line 0, which misses and moves the window to lines 1 and 2, and a fill for
line 1 goes out. Answer the demand read and release it. Read line 1 while the
host holds the fill. It is a pending hit, and its response must not leave
until the fill's answer is written. Test plan case: pending hit due before
its fill.

P8, write after a pending hit (``protocol_write_ahead_of_fill``). Read line
2 (the window moves to lines 3 and 0, and a fill for line 0 goes out), and
answer and release it. Read line 0, a pending hit, then write line 0 with
new data. The fill's header is ahead of the write's on the link, so the
pending hit returns the data from before the write. A write header that
overtakes the fill makes it return the new data. Test plan case: pending
hit, then a write.

P9, data of a stale fill (``protocol_stale_fill_dropped``). Read line 0, let
the host take the fill for line 1, and answer and release the read. Read
line 1, a pending hit whose slide makes its entry stale. Then send the
fill's answer. Its data must be written into the buffer line, and the hit
returns it. Test plan case: pending hit, then a slide past its line.

P10, fill into a held line (``protocol_fill_ignores_hold``). Read line 0 and
let the fill for line 1 return, so line 1 is valid. Read line 1, a hit that
slides the window to lines 2 and 3, so that the hit's buffer line now stands
for line 3. No fill for line 3 may enter that buffer line before the read of
line 1 is released. A fill that does makes the read return line 3's data.
Test plan cases: pending hit, then a slide past its line, and then a
takeover.

P11, hold of a pending hit (``protocol_pending_no_hold``). Read line 0, let
the fill for line 1 go out, and read line 1. The hold count of the line
becomes 1 although its entry is stale.

P12, fill answer across a core reset (``protocol_fill_no_generation``). Read
line 2 (the window moves to lines 3 and 0, and a fill for line 3 goes out),
let the host take both headers, and reset the core. Then send the fill's
answer. The generation compare drops it. Without the compare it reaches an
empty entry. Test plan case: pending hit across a core reset.

R5, pending hit selected without data (``release_source_present``). Send a
response credit in cycles 0 and 1, and in cycle 0 allocate a pending hit to
pseudo-channel 0 with stamp 0. In cycle 2 the head is due and its fill is
outstanding, so it must not be selected. Release 1.0's rule, which takes a
read-ahead source as present, selects it. Test plan case: pending hit due
before its fill.

R6, present flag after a pop (``release_flag_current_head``). Allocate a
pending hit to pseudo-channel 0 with stamp 0 in cycle 0, write its fill's
last unit in cycle 1, and send response credits in cycles 1 and 2. In cycle
3 allocate a demand read to pseudo-channel 0 with stamp 0, whose data never
comes. The pending hit is selected in cycle 3. When it pops, the present
register must take the demand head's arrival bit, and the demand response
must not leave. This belongs in the case pending hit due before its fill.

R7, DR-27 (``release_flag_without_fill_done``). Send response credits in
cycles 0 to 3. In cycle 1 allocate a pending hit to pseudo-channel 0 with
stamp 1, write its fill's last unit in cycle 2, and send an advance beat of
1 in cycle 3. The first beat must be on the pins in cycle 7, four cycles
after the beat. A flag without the fill-done event puts it in cycle 8. Test
plan case: two pending hits due on one beat.

R8, withheld count for a pending hit (``release_missing_demand_only``).
Allocate a pending hit to pseudo-channel 0 with stamp 1 in cycle 0 and send
an advance beat of 1 in cycle 1. From cycle 2 the head is due with its fill
outstanding, and ``WITHHELD_COUNT`` must count every such cycle. Release
1.0's missing flag, which covers demand heads only, counts none. Test plan
case: pending hit due before its fill.

R9, withheld count in the fill-done cycle (``release_missing_from_state``).
Allocate a pending hit to pseudo-channel 0 with stamp 0 in cycle 0, and in
cycle 1 send an advance beat of 1 and write the fill's last unit. Cycle 2
holds the fill-done event, and ``WITHHELD_COUNT`` must not count it, as it
does not count a demand head whose last unit was written in cycle 1. Test
plan case: pending hit due before its fill.

R10, the other ring goes on (``release_select_blocked_by_missing``). Send
response credits in cycles 0 and 1. In cycle 0 allocate a read to
pseudo-channel 0 with stamp 1. In cycle 1 send an advance beat of 1,
allocate a read to pseudo-channel 1 with stamp 0 whose data never comes, and
deliver the data of the pseudo-channel 0 read. The pseudo-channel 0 response
must leave while the older pseudo-channel 1 head waits. A select that orders
the due heads before it asks for data holds both. The model's shortest trace
has a demand read on pseudo-channel 1, and the bench case puts a pending hit
there. Test plan case: pending hit due before its fill.

Running the models
------------------

``make -C model all`` runs the eight configurations and then every line of
the broken-variant list in the test cases (name, model, switches and the
message that the checker must report). ``make -C model release-1.0`` runs
release 1.0's five configurations alone, and ``make -C model release-1.1``
release 1.1's three. A single configuration runs with ``make -C model
protocol_timing`` and so on. ``THREADS`` (default 4) and ``LIMIT`` (default
300 s) may be set on the command line. Every figure in this document comes
from one ``make model THREADS=2`` run, which took 21 minutes.
