Run 08: the new grid, and why the tree stage needed 20,790 hold buffers
======================================================================

Run 08 takes the frozen RTL (commit 1f7a3b7) through synthesis, the
floorplan, placement and the clock tree with the first closure fixes
(commits f60590f to b26ca1d), and stops at global routing by our hand. It
decided four things: the power grid, the shift constraints, how the tree
stage repairs hold, and the scan order. Every stage used eight threads, and
the trials beside it four. The machine was new, so synthesis ran again and
gave the same netlist as run 07 (81,109 cells).

Floorplan and placement
-----------------------

The grid now has 1.6 um straps on M8 and M9, one for each net every 10.8 um,
and the M5 to M8 stacks have at most eight rows of cuts. Every M6 pad of
those stacks is then 0.6 um or 0.578 um tall, under the 640 nm of M6.W.2,
where run 07 had 76 deck markers. ``scripts/power_sources.tcl`` wrote the
feed points for the drop analysis from the floorplan's M9 straps: 20 VDD
bumps with 160 points and 24 VSS bumps with 180 points.

The port buffers first went in by ``insert_buffer``, which stopped global
placement's hook on stale parasitics::

    [ERROR EST-0104] inconsistent parasitics state

They are made in odb now, after the scan-enable buffers are released. The
placed design then had nine port buffers, 3 lockup latches and 8 chains of
2,208 to 2,209 flops, and ``make check-floorplan`` passed every item.

The early sign-off on the placed database failed one item, because the
shift SDC's full false path to the scan flops' D pins took away the setup
bound of the crossings between ``clk`` and ``hclk``::

    FAIL  constrained  18 of 19 items passed, 381 s
            fail crossings/shift: clk to hclk: no bound on the paths to fabric_reset_sync.sampled$_DFF_P_/D, ...

The shift SDC now drops only their hold check (commit 18f26e9).

Drop estimate
-------------

The sign-off drop analysis needs extracted parasitics, so it cannot judge a
placed design (``error run: extraction found no routed net``). The flow's own
analysis (``analyze_power_grid`` with bumps 50 um apart, 0.1 input activity,
typical corner, 112 mW in all) gave the worst drop on the same placement with
three grids:

.. list-table:: Flow's drop estimate on run 08's placement
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 07's grid (0.8 um M8 and M9 straps every 21.6 um)
     - 15.77%
     - 7.88%
   * - the new grid
     - 3.74%
     - 3.73%
   * - the new grid with 0.408 um M5 straps every 2.16 um over the macros
     - 3.74%
     - 3.73%

The estimate places its own bumps and counts more power than the workload
gives, so only the ratio counts here. The macro straps did not move the
worst point, so they stay as they were.

Clock tree
----------

The tree stage repaired setup, then hold in func, then hold again in a
shift session. The figures::

    Slack after repair slow: setup WNS 0.0 TNS 0.0, hold WNS -11.4 TNS -542.4 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -47.9 TNS -10575.7 (ps)
    Hold buffers after repair: 13545, 987.4 um2 of 14449.0 um2 of cells (6.83%)
    Hold buffers shift after repair: 20790, 1515.6 um2 of 14977.2 um2 of cells (10.12%)

Three causes showed in the logs.

* ``-balance_levels`` is obsolete (``CTS-0132``) and did nothing, so the tree
  was the builder's usual one. The option is gone again.
* The func hold repair stopped after one call (``RSZ-0064``) with 2,361 data
  inputs still missing, the worst at -38.8 ps on ``ingress.input_hdr``. A
  second call on the same database fixed all of them with 2,227 buffers.
  The flow now repeats the call while a corner misses.
* The shift session read the shift SDC on top of the func SDC that
  ``load_design`` had read, so it repaired a mixture of both modes, and added
  7,245 buffers. It now loads the shift SDC alone.

We counted the hold buffers by the pin that each chain of them ends on:

.. list-table:: Hold buffers of run 08's tree stage by endpoint
   :header-rows: 1

   * - endpoint
     - buffers
   * - scan input (SI)
     - 13,452
   * - scan input and logic
     - 1,348
   * - logic on a data path
     - 4,280
   * - flop data input (D)
     - 758
   * - macro input
     - 949 (3 more also feed logic)

The scan inputs took two thirds. The reorder walked each 10 ps bin of clock
arrival by location, so that neighbours in a chain often hung on different
leaf buffers and shared little of the tree. The timer's reconvergence credit
then removes little of the 5% early and late derates, and a hop missed hold
by a few picoseconds although both flops were clocked within a bin. The
reorder now walks each bin by clock leaf net, then by location (commit
fcc5f13). On run 08's placement with the tree stage alone:

.. list-table:: Scan order against hold repair after the tree (func)
   :header-rows: 1

   * - scan order
     - endpoints missing hold before repair
     - hold TNS at FF before repair
     - hold buffers
     - hold after repair
   * - bins walked by location
     - 12,112
     - -115 ns
     - 13,545 (6.83%)
     - -47.9 ps at FF
   * - bins walked by leaf net
     - 5,160
     - -85 ns
     - 8,922 (4.61%)
     - met at SS and FF

The hold buffer is also the SRAM flavour now, the kit's highest Vt. Its BUFx2
gives 15.2 ps at the fast corner against 12.8 ps for the RVT one, on the same
0.073 um2. Run 09 carries all of these.
