Run 16: release 1.1 with the order hold of each queue
=====================================================

Release 1.1's ingress now counts the order hold for each queue, so that
every read that waits for its full ring holds the other pseudo-channel's
younger reads (the specification, section Repairs). That changes the
netlist, so run 16 lays release 1.1 out again from synthesis by release
1.0's flow and release 1.1's electrical stage, which now splits clock leaf
nets on its new global routes. Release 1.0's flow, database and sign-off are
as in run 14. Every flow stage used eight threads.

The order hold in the bench
---------------------------

``stream_goal`` case (b) at ``PC_SELECT`` 9 offers one stream at 0.4 reads a
cycle with stamps 300 cycles ahead, where both rings stay full. We built
ECO 1's bench at 8 streams with the copy before the change and with the
changed copy, as ``make test-repairs`` builds them, and ran the test at
seeds 1 to 4. Reads 3000 to 3999 gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - seed
     - before: fills wasted of the measured lines' fills
     - after
   * - 1
     - 146 of 202
     - 0 of 62
   * - 2
     - 58 of 122
     - 0
   * - 3
     - 138 of 202
     - 0
   * - 4
     - 76 of 140
     - 0

The read rate was 0.349 or 0.350 in every run, the bound of the advance loop
and the rings that the test plan derives, so case (b) now asks only for no
wasted fill. ``make test-repairs`` then passed all 24 of its runs, with no
fill wasted in ``stream_goal`` at 8, 16 or 24 streams and either
``PC_SELECT``. ``signoff run signoff/vtmp_eco1.toml --only
lock,design,bench,coverage,mutants`` passed its bench (16 of 16), coverage
and mutants (28 of 30, 19 of 20 in control logic). The one survivor in
control logic is new: it makes ingress count a write at the head of
pseudo-channel 0 as a read waiting for its ring, and no run had a write
waiting for its second beat at the head of a queue whose ring is full.

Global routing
--------------

Synthesis gave 83,590 instances, with the four flops of the second order
count and their logic, where run 15's netlist had 82,823 cells. The
floorplan and placement ran as in run 15. The route stage's global routing
then failed twice:

#. With the flow's 30 extra iterations it ended with three overflows, one
   track each on M4 at x = 37 to 48 um and y = 99 to 114 um. Release 1.0's
   rebuild had needed 29 of the 30, and an earlier layout of release 1.1 25.
#. With 60 iterations it routed without overflow after 38, and the route
   stage's repair then inserted 26 buffers, resized 441 cells and moved
   cells by up to 16.7 um. Its incremental route stopped with GRT-0116.

So this layout sat at the edge of routability where release 1.0's placement
packed it. Release 1.1 now places at a target density of 0.58 instead of
the floorplan settings' 0.62, and keeps 60 iterations. Both reach the flow as
make variables from ``eco/eco1/eco1.mk``, so release 1.0's settings and
digests stay as they were. The first global route then needed 24 iterations,
and the incremental route after repair passed::

    Slack global route slow: setup WNS -207.8 TNS -15776.7, hold WNS -75.3 TNS -340.5 (ps)
    Slack after repair slow: setup WNS -161.6 TNS -597.1, hold WNS 0.0 TNS 0.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -3.8 TNS -3.8 (ps)
    Hold buffers after repair: 8755, 638.2 um2 of 14575.1 um2 of cells (4.38%)

The setup repair itself ended at +0.1 ps. The incremental route of the
changed nets took a few paths back to -161.6 ps, with -597 ps of TNS in all,
which the ECO stage repairs on extracted parasitics after detailed routing.

The electrical stage's clock split
----------------------------------

Run 15's sign-off failed on nine clock pins of one leaf net,
``clknet_3_5__leaf__078809_``. On run 15's routed database that net has
129 um of wire, 51 um of it on M3, for ten sinks 21 to 29 um from its
``BUFx16f`` (23.4 fF of wire, 3.8 kOhm), and the report of the electrical
stage now lists exactly those nine pins over 60 ps (140.1 ps at SS). We
stripped that database's signal wires and routed it globally again, as the
stage does. The global routes then read the same net at 46.8 ps, and other
leaf nets as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - worst sink slew on global routes
     - leaf nets, of 1,961
   * - over 45 ps
     - 2
   * - over 40 ps
     - 10
   * - over 35 ps
     - 27
   * - over 30 ps
     - 65
   * - over 25 ps
     - 142

The detailed router's detour is what raised that net, and the global route
cannot see it. The stage now splits every leaf net with a sink over 35 ps,
at the centre of its sinks over 25 ps, which would have taken in the failing
net with room to spare. A first probe with the ECO stage's thresholds (45 and
30 ps) split two nets and ran clean.

Keeping the clock nets' wires from the ECO stage and routing only the
signals again would avoid the detour. We tried that on the platform's small
``gcd`` design: with the clock wires kept and every signal routed again, the
detailed router stopped with 4 violations that it did not take up again,
where the full routing of the same design had none. So the stage routes the
clock nets again, and splits them.

Route and ECO stages
--------------------

At the target density of 0.58 placement gave 89,893 instances and the clock
tree 102,156. The detailed routing of the route stage converged to no
violation in 19 passes, in 1 h 46 min with a peak of 40.2 GB, and 1,125,359
vias on 937,920 um of wire. The ECO stage then read, on extracted
parasitics::

    Slack routed slow: setup WNS -96.4 TNS -935.6, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -5.3 TNS -68.3 (ps)

It split 36 clock leaf nets (15 in run 14), inserted 111 buffers on 112
slew violations, repaired setup at 99 endpoints and hold at 1,670 with 1,095
hold buffers, and read::

    Slack repaired slow: setup WNS -19.8 TNS -385.4, hold WNS 0.0 TNS 0.0 (ps)
    Slack repaired fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)

before it stripped every wire and routed again. That detailed routing
converged to no violation in 1 h 44 min (peak 39.1 GB, 1,134,789 vias), and
on extracted parasitics the stage read::

    Slack after ECO slow: setup WNS -55.5 TNS -923.7, hold WNS 0.0 TNS 0.0 (ps)
    Slack after ECO fast: setup WNS 0.0 TNS 0.0, hold WNS -9.4 TNS -39.3 (ps)
    Hold buffers after ECO: 9850, 718.1 um2 of 16033.5 um2 of cells (4.48%)

Its database has 228,208 instances with fill, none off the list, SLVT 4.1%
and hold buffers 4.9% of cell area as the cell-mix script counts them. The
swap stage's 74 swaps, in nine setup rounds and one hold round, then left::

    Slack after swaps slow: setup WNS -3.3 TNS -4.5, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS -1.0 TNS -1.0 (ps)

The picture shows the route stage's database (``5_3_fillcell.odb``),
coloured by unit as in run 15's record. The units sit where run 15 put them,
a little more spread at the lower density.

.. image:: images/16-routed.png
   :width: 100%

Electrical stage
----------------

The first attempt stopped after its repair with ``invalid command name
"NULL"`` in the cut-rail check. ``insert_buffer`` appends a number to the
buffer name that it is given, so the stage found no instance under the name
of its first split. The stage now takes each split's buffer from the driver
of its new net and fails if that is not the clock buffer. A copy of those
lines on the platform's ``gcd`` design named ``electrical_clock_buffer_0126``
and stopped with the stage's error when told to expect another cell.

The second attempt moved four clock cells off a cut rail, removed the wires
of 98,786 nets and routed every net globally again::

    Slack new global routes slow: setup WNS -98.3 TNS -8443.9, hold WNS 0.0 TNS 0.0 (ps)
    Slack new global routes fast: setup WNS 0.0 TNS 0.0, hold WNS -10.5 TNS -121.6 (ps)
    Electrical: 51 clock nets split
    [INFO RSZ-0034] Found 697 slew violations.
    [INFO RSZ-0038] Inserted 1131 buffers in 651 nets.
    [INFO RSZ-0094] Found 91 endpoints with setup violations.
    [INFO RSZ-0046] Found 396 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 522 hold buffers.
    Slack repaired, global-route parasitics slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack repaired, global-route parasitics fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)

The detailed routing converged to no violation in ten passes, in 1 h 50 min
with a peak of 40.3 GB and 1,139,946 vias. On extracted parasitics the stage
then read::

    Slack after electrical repair slow: setup WNS -13.4 TNS -57.3, hold WNS 0.0 TNS 0.0 (ps)
    Slack after electrical repair fast: setup WNS 0.0 TNS 0.0, hold WNS -1.7 TNS -1.7 (ps)
    Register clock pins: worst slew 57.5 ps, 0 over 60 ps

and its swap script closed both with seven swaps. So the split took every
register clock pin under 60 ps, at the worst corner. But 28 pins on eight
nets were over the slew limit of 320 ps, up to 715.1 ps::

    data_store.macro[0].entry_data[2][24]$_DFFE_PP_/D  320.00  715.07 -395.07 (VIOLATED)
    _096840_/A                                         320.00  580.83 -260.83 (VIOLATED)
    data_store.macro[1].entry_data[1][24]$_DFFE_PP_/D  320.00  345.28  -25.28 (VIOLATED)

Each of those nets is driven by a ``BUFx16f`` repeater 70 to 125 um
across from its loads. The worst net, ``net24278``, has 58.1 fF of wire for
four flop inputs about 125 um away, which is a detour of the detailed router
that the global route did not show, the same kind of miss as run 15's clock
net. The loads are ``data_store`` registers just left of the large macros, and
the repeaters stand 70 to 125 um to their right, so these nets run across
or beside the macros. Their routes were not traced layer by layer.

.. image:: images/16-electrical.png
   :width: 100%

The picture shows the electrical stage's database after the final stage,
coloured by unit as above.

The slew stage
--------------

Release 1.1 now ends with a slew stage after the electrical stage. It repairs
slew and capacitance against extracted parasitics with a 20% margin,
legalises the new cells, removes the wires of the nets on them and routes
those nets alone. On run 16 it found 16 slew violations and inserted 8
buffers in 16 nets. The detailed routing of those nets took four tries:

#. In the repair session, after an extraction in the same session and with
   the electrical stage's guides on every net, the router's first pass
   reached 1.6 million violations at 30% and 44 GB, and we stopped it.
#. With the guides cleared from every net that keeps its wires, the same
   happened. On ``gcd`` the cause showed: an extraction in the session
   leaves wires that the router reads as broken (``checkConnectivity
   break`` on untouched nets), and without extraction that test routed to
   no violation.
#. Routing in a session of its own failed on ``gcd`` with DRT-0206, as run
   09's ECO had.
#. The repair session now reads the electrical stage's SPEF instead of
   extracting, keeps the guides of the touched nets and of the 299 nets
   with a non-default rule (on ``gcd`` such a net without its guide left
   four spacing violations that the router never cleared), and routes in
   the same session. Its first pass on run 16 ended with 1,275 violations
   after 25 minutes, at a peak of 39.4 GB, and its second with 938. The
   third pass stopped::

       [ERROR DRT-1231] Pin rx_steer.queue\[5\]\[143\]$_DFFE_PP_/D does not have access point

   on a net that the stage had not touched.

So release 1.1 has no final database of this RTL yet. The violations that
the slew stage's passes left were not read, because its first report was
due after the fifth pass. The stage now keeps the repair session's steps,
then removes every signal wire and routes the whole block again in a
session of its own, from the electrical stage's guides and the new guides
of the touched nets. On ``gcd``, with two buffers inserted, that routing
converged to no violation in three passes. On this layout we ran its repair
session alone, outside make. It found the same 16 violations, inserted the
same 8 buffers, routed 16 nets globally again, placed 89,535 fill cells and
removed the wires of 100,487 nets. Its detailed routing has not run.

Sign-off of the electrical stage's layout
-----------------------------------------

To see what else the layout would fail, we ran the final stage by hand on
the electrical stage's database and ``signoff run signoff/vtmp_eco1.toml -j
12`` (sign-off command 1.6d) on the result, without ``--record`` and with
its output outside the build folder. It took 64 minutes. The project's own
scripts did not run. Its verdict is **SIGNOFF FAIL**, with 28 checks
passed::

    FAIL  electrical   7 of 13 items passed, 2869 s
            fail slew/func/SS: 28 pins over; worst data_store.macro[0].entry_data[2][24]$_DFFE_PP_/D 0.7151 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2873 s
    PASS  ir           2 of 2 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 3215 s
    PASS  clocks       16 of 16 items passed, 3669 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vtmp_eco1 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The record check fails because the run was not recorded. The electrical
check fails on the same 28 pins at every corner in both modes. Every other
measured check passed. The clocks check, which failed run 15, passed with 47.0 ps of
clock slew at TT and 42.7 ps of port skew. The worst setup slack was +0.8
ps and the worst hold slack +0.9 ps, the worst drop 1.79% (12.6 mV) and the
power 60.1 mW. The mutants check killed 28 of 30 and all 20 in control
logic, so ``write_head_order`` kills the order-hold survivor, and only the
two survivors in the data store's line-set decode remain. The goals passed,
``readahead_lead`` with 0.4 reads a cycle, no fill wasted and 333 hits.

Still to run
------------

The slew stage as it now stands, the final stage, the project's scripts and
``signoff run signoff/vtmp_eco1.toml --record`` on a clean clone, the
release run, the hand-off views and the before-and-after table against run
10.

