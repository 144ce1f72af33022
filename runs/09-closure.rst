Run 09: the first closure run
=============================

Run 09 takes the frozen RTL (commit 1f7a3b7) from synthesis to the GDS with
every fix that runs 07 and 08 justified, and then runs ``make signoff`` on it
with ``--record``. Every stage used eight threads. Its floorplan and
placement ran twice, because global routing failed twice on the first one.

Floorplan and placement
-----------------------

The grid is run 08's (1.6 um M8 and M9 straps, one for each net every
10.8 um), with one change that global routing forced, described below: the
stacks from the macros' M5 straps to M8 have four rows of cuts instead of
eight. Global placement took 4 min 37 s. The stitch put 17,666 flops on 8
chains of 2,208 to 2,209 with 3 lockup latches and 9 port buffers
(24,897 um of chain wire by Manhattan distance).

Clock tree
----------

The tree stage reordered the chains by clock leaf net, repaired setup and
hold in func, and then hold in a shift session on the shift SDC alone::

    Slack before repair slow: setup WNS -225.5 TNS -8784.3, hold WNS -61.1 TNS -54659.1 (ps)
    Slack before repair fast: setup WNS 0.0 TNS 0.0, hold WNS -60.3 TNS -79661.9 (ps)
    [INFO RSZ-0046] Found 5077 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7820 hold buffers.
    Slack after repair slow: setup WNS -46.3 TNS -148.5, hold WNS 0.0 TNS 0.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack shift before repair fast: setup WNS 0.0 TNS 0.0, hold WNS -39.1 TNS -2248.7 (ps)
    [INFO RSZ-0032] Inserted 750 hold buffers.
    Hold buffers shift after repair: 8570, 624.8 um2 of 14089.0 um2 of cells (4.43%)

Run 08's tree stage had needed 20,790 hold buffers (10.1%). The registers on
port paths were clocked within 29.0 ps of the mean arrival at both corners
(our own count on the tree-stage database, estimated parasitics), against
the 30 ps that sign-off allows.

Global routing
--------------

On the first placement, global routing ended its 30 extra iterations with
one overflow on M6, over ``data_store.macro[0]``::

    violation type: Horizontal congestion
        comment: capacity:15 usage:16 overflow:1
        bbox = (47.8800, 112.2900) - (48.4500, 112.8600) on Layer -

Over a macro, wires that cross east-west have M6 alone, and the new grid's
stacks to M8, twice as many as run 07's, each left an M6 pad 0.6 um tall.
The overflowing GCells lay in rows beside those pads. With M6's adjustment
lowered from 0.2 to 0.15 the same placement ended with seven overflows.
With four rows of cuts under the macros (pads 0.29 um tall), the second
placement routed with no overflow after 28 extra iterations and
1,078,886 um of wire.

The route hook then repaired slew, hold and setup on global-route
parasitics::

    Slack global route slow: setup WNS -294.5 TNS -12988.4, hold WNS -5.4 TNS -9.2 (ps)
    Slack global route fast: setup WNS 0.0 TNS 0.0, hold WNS -25.4 TNS -336.6 (ps)
    [INFO RSZ-0034] Found 209 slew violations.
    [INFO RSZ-0038] Inserted 390 buffers in 208 nets.
    [INFO RSZ-0032] Inserted 331 hold buffers.
    Slack after hold repair slow: setup WNS -98.3 TNS -4071.1, hold WNS 0.0 TNS 0.0 (ps)
    [INFO RSZ-0099] Repairing 155 out of 155 (100.00%) violating endpoints...
    Slack after repair slow: setup WNS -5.3 TNS -19.8, hold WNS 0.0 TNS 0.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -27.4 TNS -76.9 (ps)
    Hold buffers after repair: 8900, 648.8 um2 of 14224.9 um2 of cells (4.56%)

Repairing the slew of long nets, which the placement estimate missed, took
setup from -294.5 ps to -98.3 ps, and setup repair on the same parasitics
brought it to -5.3 ps. The whole hook took 7 min 44 s. The last line's hold comes after legalisation and the incremental
reroute, which the ECO stage repairs on extracted parasitics.

Detailed routing
----------------

Detailed routing took 1 h 30 min on eight threads with a peak of 37.8 GB,
and ended with no violation after 20 passes::

    30506, 4675, 3797, 467, 99, 16, 13, 12, 12, 3, 3, 3, 3, 3, 4, 1, 1, 1, 1, 0

The metadata macros, now one row group apart, left no violation at their
corner.

ECO stage
---------

On parasitics extracted from the routed database the ECO stage read::

    Slack routed slow: setup WNS -17.9 TNS -252.2, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -29.7 TNS -214.9 (ps)
    Hold buffers routed: 8900, 648.8 um2 of 15514.3 um2 of cells (4.18%)

It did not complete, three times:

#. Setup repair stopped with a segmentation fault in the resizer's buffer
   removal (``Resizer::stitchTrees`` from ``UnbufferMove``) while it repaired
   31 endpoints. Setup repair now runs with ``-skip_buffer_removal``.
#. The second attempt repaired setup and hold and left 408 nets to route
   again, and the kernel then stopped the session for want of memory (47.5 GB
   resident) in detailed routing, with the function checks running beside
   it. The session holds the extracted parasitics of both corners while it
   routes.
#. The third attempt routed those nets and stopped
   in the router's post-processing::

       [ERROR DRT-0206] checkConnectivity error.

We ran out of session time for a fourth, so the final stage took the
router's own database (``5_route.odb``, unchanged by the ECO stage) through
the flow's ``do-finish`` and ``do-gds`` directly, outside ``make``, and the
sign-off below judges that. The ECO stage remains to be fixed: the repair
and the reroute belong in two sessions, so that the router runs without the
parasitics in memory, and the nets whose wires it removes must keep their
guides.

Sign-off
--------

.. image:: images/09-routed.png
   :width: 100%

The picture shows the final database's cells coloured by unit, as in run
07's record. ``signoff run signoff/vtmp.toml -j 12 --record`` ran in a clean
clone of commit 7f8d078 with the flow's results of this run, and the
project's own scripts ran beside it. Its verdict is **SIGNOFF FAIL**.

.. list-table:: Slack at sign-off (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -17.9 (31 endpoints, -252 in all)
     - +156.9
     - +229.6
     - +0.6
     - -20.6 (4)
     - -29.7 (52, -178 in all)
   * - shift
     - +854.7
     - +904.4
     - +931.5
     - +0.6
     - -20.6 (4)
     - -29.7 (8)

The worst setup path runs from ``readahead.candidate_line[2]`` to
``fill_line[19]``, and the worst hold path is a scan hop inside
``data_store.macro[2].entry_data``, whose capturing flop has the worst clock
slew (below).

.. list-table:: Other figures at sign-off
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, worst rail
     - 1.95% (13.6 mV), at the 160 VDD and 180 VSS feed points
   * - power on the workload at TT
     - 58.7 mW (macros 23.3, clock 13.4, leakage 1.16)
   * - clock latency, skew
     - 343.8 ps at SS, 103 ps of skew; port registers within 33 ps
   * - clock slew at TT
     - 203.9 ps, 72 of 17,669 register clock pins over 60 ps
   * - slew at SS
     - 377 pins over, up to 1.57 ns on the clock gates' SE pins
   * - DRC
     - 0 markers in judged rules (94 of 468 windows), 34,338 in rules
       that stock blocks break too
   * - routing
     - 0 router violations, 876,665 um of signal wire
   * - hold buffers, SLVT share
     - 8,900 buffers, 4.6% of cell area; SLVT 4.1%
   * - instances
     - 94,311 in the final netlist, 0 off the list

Passing checks: design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, grid, placement, macros, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, goals. The lock check had nothing
to compare in the clone and passed in the checkout (``signoff lock``).
structure, grid, ir, drc and routing failed only on their stale pending
rows, which are removed. crossings failed on the shift mode's static
entry, which matched nothing once shift holds ``scan_en`` at 1, because
sign-off then searches no crossing in shift; without the entry the check
passed (``--only crossings``). The project's own scripts all passed: the
cell-list audit of the final database and netlist, the SLVT share and
hold-buffer area, the floorplan and scan check (8 chains traced), the shift
simulation (8 chains, 2,305 cycles), its failing case, the four-state check
and its failing case.

What remains
------------

* Setup and hold, by the ECO stage once it completes.
* Clock slew behind the clock gates on routed wires, which the tree stage's
  estimate (at most 50.5 ps at TT) did not see.
* The clock gates' SE pins. Every repair after placement runs with
  ``scan_en`` held at 0, and the resizer leaves a constant net alone, so the
  slew of those nets is never repaired on routed wires.
