Run 04: placement after the release select fix
==============================================

Run 03 left all of its 194 failing endpoints in the release select loop,
whose worst path looked up the head slot's arrival bit among 256 inside the
loop (-72 ps). For run 04 the release scheduler reads a present flag that it
registers a cycle ahead, from its own head pointer, and takes the two
response credits off in the beat-1 cycle behind a registered ready flag
(commit "Take the arrival lookup out of the release select loop"). The scan
chains are now stitched after global placement.

The run is ``make test``'s flow part on a fresh clone of commit 48eda0a with
an empty home folder, as CI runs it: synthesis 2 min 6 s (75,911 cells),
floorplan, global placement 21 min 57 s, detailed placement. The cell-list
audit found no off-list instance among 81,238, and SLVT was 3.5% of the
cells. The floorplan check passed every item, with eight chains of 2,174 or
2,175 flops and all 17,393 flops on them.

Placed timing at the slow corner, with placement parasitics and ideal clocks,
read::

    worst slack max -36.81
    tns max -124.68

Six endpoints fail. Four are the read-ahead fill pick (``candidate_line``,
-37 ps), whose path starts at the ``READAHEAD_ENABLE`` register, fans out
through a slow AND5 and runs through the nearest-line search. Two are the
data store's fill-done flags (-14 ps). The release select loop no longer
appears. The result is within the 50 ps that the placement target allows; the
fill pick is the next path to shorten, by registering the enable's fan-out or
splitting the search.

.. image:: images/04-placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst group
   * - 03
     - -72
     - -1.9
     - 194
     - release select loop
   * - 04
     - -37
     - -0.12
     - 6
     - read-ahead fill pick
