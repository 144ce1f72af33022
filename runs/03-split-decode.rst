Run 03: placement after the ingress split
=========================================

Run 02 failed timing by 338 ps on the ingress decode stage. Between runs 02
and 03 the RTL changed in three ways: the decode stage became a compare stage
and a decision stage, using the sixth forward stage (commit "Split the
ingress decode stage"); ``STREAMS`` went to 8; and demand requests came ahead
of fills at header build, with fills starting at a window's first slide
(commit "Demand requests before fills"). The netlist had 75,654 cells.

The flow was ``make place`` from a clean build folder at commit c33c9cc, with
the same floorplan as run 02 (core 248.35 x 164.16 um, 52.7% utilisation at
the floorplan with taps, as the floorplan check measured it on the flow's
database). Synthesis took 2 min 3 s and global placement 22 min 58 s. The
cell-list audit found no off-list instance among 81,194, and SLVT was 4.4% of
the cells.

Placed timing at the slow corner, with placement parasitics and ideal clocks,
read::

    worst slack max -72.33
    tns max -1919.58

All 194 failing endpoints now lie in the release select loop, and none in
ingress. The worst path starts at a prefetched head's slot register, looks up
the slot's arrival bit among 256 (about ten levels of OR5 and AND3), forms
the present and due flags, selects, and ends at the response credit count
(-72 ps). The other endpoints of the loop are the credit-ready flag (-56 ps),
the data store's read index (-49 ps), the arrival clear index (-36 ps) and
the release registers (-35 to -15 ps). A group of 152 endpoints of the data
store's written-unit tracking stands at -8 ps. The fix is to take the arrival
lookup out of the select loop: a registered present flag for each prefetched
head, computed a cycle ahead.

.. image:: images/03-placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - 02
     - detailed placement
     - -338
     - -212
     - 1,895 (first attempt)
   * - 03
     - detailed placement
     - -72
     - -1.9
     - 194
