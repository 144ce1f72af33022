Run 07: the frozen RTL to GDS, and the first whole sign-off run
================================================================

Run 07 takes the frozen RTL (commit 1f7a3b7) from the clock tree of run 06 to
the GDS, and then runs ``make signoff`` on it with ``--record``. The route
stage ran with the flow of commit d15c452, which adds one round of slew,
capacitance and hold repair on global-route parasitics, and ``make signoff``
with commit 3f6689a, which changes no flow input. Every stage used eight
threads. The sign-off verdict is **SIGNOFF FAIL**, and this record lists each
miss with its cause. Some causes are flow bugs that the run exposed. Commit
89d6e0e fixes them, so the next run starts from placement.

.. image:: images/07-routed.png
   :width: 100%

The picture shows the final database's cells coloured by unit, with the
same colours as earlier runs. Fill, decap and tap cells are left out.

Clock tree and global routing
-----------------------------

The clock tree stage ran again on run 06's placement, because its settings
file had changed, and gave the same figures as run 06 (setup -30.3 ps at SS,
hold -19.2 ps at SS and -55.4 ps at FF, 13,671 hold buffers). Global routing
needed 19 extra iterations, against 13 in run 05, and ended with no
overflow and 1,043,296 um of wire. The route hook then found 202 slew and one
capacitance violation on global-route parasitics, and mended them with 320
buffers and 20 resized cells. Hold repair on the same parasitics took about
30 minutes for 2,410 endpoints and added 4,240 hold buffers::

    Slack global route slow: setup WNS -84.5 TNS -4229.1, hold WNS -73.8 TNS -5334.5 (ps)
    Slack global route fast: setup WNS 0.0 TNS 0.0, hold WNS -90.6 TNS -20613.4 (ps)
    Slack after repair slow: setup WNS -84.5 TNS -3330.9, hold WNS -18.7 TNS -31.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -51.4 TNS -283.3 (ps)
    Hold buffers after repair: 17911, 1305.7 um2 of 14824.2 um2 of cells (8.81%)

The whole route stage up to detailed routing took 46 minutes.

Detailed routing
----------------

Detailed routing converged as in run 05 and took 1 h 49 min on eight
threads, with a peak of 39.9 GB. It ended with 851,660 um of wire and one
violation, a metal spacing on M4 between the edge of the macro
``rspq.ring[0].metadata.sram`` and the net ``rspq.ring[1].macro_read_word[0]``
at (37.16, 146.90) um.

.. list-table:: Detailed routing of run 07
   :header-rows: 1

   * - pass
     - violations after it
   * - 1
     - 29,736
   * - 2
     - 4,206
   * - 3
     - 2,982
   * - 4
     - 45
   * - 5 and 6
     - 5
   * - 7 to 58
     - 1

The final stage and the GDS took about five minutes. ``make signoff`` took
27 minutes in all, of which the sign-off command took about 20 on twelve
threads.

Sign-off
--------

The figures below come from the sign-off command's report of this run, and
``runs/signoff.csv`` holds its recorded figures.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - endpoints missing hold
   * - func
     - SS
     - -0.096 (152 endpoints, -2.82 in all)
     - -0.017
     - 2
   * - func
     - TT
     - +0.159
     - -0.038
     - 4
   * - func
     - FF
     - +0.231
     - -0.049
     - 69
   * - shift
     - SS
     - +0.861
     - -0.177
     - 92 (-13.8 in all)
   * - shift
     - TT
     - +0.910
     - -0.141
     - 94
   * - shift
     - FF
     - +0.937
     - -0.125
     - 142

.. list-table:: Checks
   :header-rows: 1

   * - check
     - result
     - what failed, and why
   * - lock, design, bench, coverage, size, sdc, constrained, exceptions, goals
     - pass
     -
   * - gatesim, equiv, rtl, crossings, placement, macros, antenna, power,
       lvs, corners, parasitics
     - pass
     - Each failed only because its row in ``signoff/pending`` was still
       there with nothing left under it. The rows are removed.
   * - slack
     - fail
     - Setup at SS misses by 96 ps from ``advance_delta`` to
       ``data_store.read_readahead``. Its launch is clocked 65 ps after its
       capture, and a weak buffer drives a long net. The worst hold miss in
       func is a scan input clocked 90 ps after the flop that drives it at
       FF, although the chains were ordered by clock arrival, because that
       order came from the tree stage's estimate and not from routed wires.
       The worst in shift is a data path from ``hclk`` to ``clk``. The shift
       mode times the two clocks in phase, while the flow repairs against
       the func constraints alone, where such paths are crossings.
   * - clocks
     - fail
     - 467 register clock pins have a slew over 60 ps at TT, up to 329 ps
       at ``data_store.macro[1].entry_data[0][25]``, on branches behind
       clock gates.
   * - electrical
     - fail
     - Scan-enable pins have slews up to 1.59 ns (1,883 pins over 320 ps at
       SS), and ``scan_en`` carries 212 to 221 fF against 184. The
       scan-enable tree stayed do-not-touch to the end, so no repair reached
       it. ``scan_en`` and ``scan_in[2]`` to ``scan_in[4]`` meet logic with
       no buffer.
   * - structure
     - fail
     - ``scan_in[0]``, ``[1]``, ``[5]`` and ``[6]`` drive nothing. The clock
       tree stage ran again on run 06's placement, and the scan reorder read
       back the order file that its own earlier run had written, so it
       restitched from the wrong chain heads.
   * - grid
     - fail
     - The 1,142 supply pins of the 571 scan-enable buffers are on no net,
       because ``global_connect`` skips do-not-touch cells.
   * - ir
     - fail
     - The drop could not be computed, for the same reason. On a copy of the
       final database with those pins connected, the same check read 9.0% on
       VDD (63 mV at ``rspq.ring[1].metadata.sram``) and 7.4% on VSS, both in
       the north-west, against 2.5%.
   * - routing
     - fail
     - One M4 spacing violation by the macro, as above.
   * - drc
     - fail
     - 448 markers in four rules on 94 of the die's 468 windows. Pins at
       twice the minimum width break M4.W.3 (154), M5.W.3 (64) and M6.W.3
       (154). M6 landing pads of the via stacks from M5 to M8 are wider than
       640 nm (M6.W.2, 76).
   * - record
     - fail
     - Only its pending row. This run wrote ``runs/signoff.csv``.

Power on the workload run at TT is 75.9 mW, 40.3 mW of it in the macros.
The die is 255.947 x 170.640 um (43,675 um2), the core 251.586 x 166.320 um,
and cells and macros fill 60.2% of the core.

The project's own scripts in ``make signoff`` gave these results.

.. list-table:: Project scripts on the final layout
   :header-rows: 1

   * - script
     - result
   * - cell-list audit of ``6_final.odb`` and ``6_final.v``
     - pass, 0 off-list among 103,096 instances of the netlist
   * - SLVT share
     - pass, 3.7%
   * - hold-buffer area
     - fail, 8.8% (17,911 buffers) against under 8%
   * - floorplan and scan check on the final layout
     - fail, 4 chains traced of the 8 expected, for the reason above
   * - scan shift simulation
     - fail, chains 0, 1, 5 and 6; the simulation first stopped because the
       netlist kept tap cells, which is fixed, and then found exactly these
       four chains broken
   * - scan shift failing case
     - fail, because four chains were already broken
   * - four-state simulation and its failing case
     - pass

What changed after the run
--------------------------

Commits 89d6e0e and 9bc42ab fix the causes that lie in the flow. The scan
reorder reads the stitch's order from a file that only placement writes. On a
trial placement of that flow, we ran the tree stage twice, and the shift
simulation of the second clock-tree database passed on all eight chains. The
scan-enable buffers are released after global placement, so that
``global_connect`` reaches their supply pins, and the tree gets one
``repair_design`` with ``scan_en`` free of its case analysis, since the
resizer leaves a constant net alone. On a trial placement of that flow, no
slew or capacitance violation was left at the slow corner, where 1,305
scan-enable pins had been over, and every buffer's supply pins were on their
nets. Pins are three times the minimum width. These changes touch the floorplan and placement scripts,
so the next run starts from the floorplan. What stays open for it is setup
at SS, hold in both modes, the clock slew behind clock gates, the hold-buffer
area, buffers on the scan ports, the IR drop, which needs a stronger grid,
the M6 via pads and the spacing violation by the macro.
