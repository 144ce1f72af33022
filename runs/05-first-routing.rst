Run 05: clock tree and routing of the full design
=================================================

Run 05 takes the netlist of run 04 through the clock tree, repair, global
routing and detailed routing for the first time. It is ``make final`` in a
checkout of commit 83517c6 (the RTL of run 04), with eight threads. Synthesis
and placement repeat run 04 exactly: 75,911 cells, 81,238 instances placed,
SLVT 3.5% of the cells, eight chains of 2,174 or 2,175 flops.

Clock tree
----------

The first tree, with the builder's own sink clustering, spread the register
arrivals of ``clk`` from 274 to 473 ps at the slow corner. Clock gates sit high
in the tree, so their enable paths lost up to 317 ps of setup skew, and the
scan chains, stitched by location before the tree existed, had 2,657 hops whose
capturing flop was clocked more than 10 ps after its driver. Hold repair then
used 14,805 buffers (7.84% of cell area) and still missed by 82 ps at the slow
corner::

    Slack after repair slow: setup WNS -10.3 TNS -23.3, hold WNS -81.5 TNS -27510.4 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -65.9 TNS -44469.8 (ps)
    Hold buffers after repair: 14805, 1079.3 um2 of 13766.2 um2 of cells (7.84%)

We read the failing hold paths. At the fast corner 3,417 of about 5,000 were
scan inputs between neighbours on different branches, and most of the rest were
input ports captured by flops clocked up to 90 ps after the mean arrival that
the port budgets count from, and the metadata macros' data inputs. Three
changes went into the run:

* Each chain's runs of one domain are reordered after the tree by falling clock
  arrival, in bins of 10 ps walked by location (``flow/cts/scan_reorder.tcl``).
  The late hops fell from 2,657 (1,069 without clustering) to none.
* The tree is built without the builder's sink clustering, which narrowed the
  arrivals to 323 to 453 ps.
* Each macro's clock pin joins the earliest leaf within 40 um rather than the
  nearest one.

.. list-table:: After the tree and repair, slow and fast corners
   :header-rows: 1

   * - tree
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
     - hold TNS slow / fast (ns)
     - hold buffers (share of cell area)
   * - clustered, stitched by location
     - -10.3
     - -81.5 / -65.9
     - -27.5 / -44.5
     - 14,805 (7.84%)
   * - clustered, chains reordered
     - -4.6
     - -52.4 / -65.5
     - -12.3 / -20.1
     - 12,390 (6.65%)
   * - run 05: unclustered, reordered, early macro leaves
     - -19.5
     - -24.4 / -51.2
     - -3.0 / -13.8
     - 13,729 (7.25%)

The shift simulation passed through all eight reordered chains of the
clock-tree database (2,271 cycles).

Global routing
--------------

Global routing needed 13 extra iterations and ended with no overflow, 25% of
the routing resources used and 955,436 um of wire. We turned off the flow's
repair on global-route parasitics, because each of its rounds reroutes for ten
minutes at this size and setup repair alone had crawled for ten minutes over
149 endpoints. In that stopped attempt, the repair had first found 105 slew
and one capacitance violations on global-route parasitics, which now stay as
they are. Setup on global-route parasitics read::

    Slack global route slow: setup WNS -242.2 TNS -8611.8, hold WNS -28.4 TNS -4590.8 (ps)
    Slack global route fast: setup WNS 0.0 TNS 0.0, hold WNS -51.2 TNS -18993.1 (ps)

The router also warned that ``scan_en`` drives 17,480 pins on one net. The
floorplan builds a tree of 561 buffers for it, but timing-driven placement
removes every buffer first, and the resizer never rebuilds a net that the SDC
holds constant. A trial placement with those buffers marked do-not-touch kept
the tree, took 15 minutes on three threads instead of 22 on eight, and placed
with setup met at the slow corner (WNS 0 against -37 ps). That change goes into
the next run.

Detailed routing
----------------

Detailed routing took 32 minutes for its first pass on eight threads, with a
peak of 36 GB, and left 31,087 violations, most of them on M2 (6,933
end-of-line keep-outs, 1,900 shorts and 7,396 to recheck) and M3. We meant to
stop the run 90% through its third pass, because it could not reach the GDS
and a sign-off run in the time we had left, but the router's process outlived
the stop and went on. Its log shows how routing converges at this size:

.. list-table:: Detailed routing of run 05, eight threads
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
   * - 1
     - 32
     - 31,087
   * - 2
     - 41
     - 3,740
   * - 3
     - 23
     - 2,607
   * - 4
     - 11
     - 104
   * - 5
     - 3
     - 26
   * - 6
     - 4
     - 13
   * - 7 to 35
     - under 1 each
     - 1 (metal spacing on M4)

After 2 h 09 min, in its 35th pass, the router ended with an error, because
its work folder had been removed, and it wrote no database. So no routed
database, GDS or sign-off run exists for run 05.

What this leaves for the next run, besides the frozen RTL itself: repair of
slew and capacitance on global-route parasitics without the flow's slow
incremental rounds, hold closure (51 ps at the fast corner, with 0.75% of cell
area left under the 8% limit), and more room on M2 for pin access.
