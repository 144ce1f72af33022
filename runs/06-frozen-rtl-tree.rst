Run 06: the frozen RTL through the clock tree
=============================================

Run 06 is ``make cts`` on the RTL and flow of commit 22c0d44: the frozen RTL,
with the outline fixed at 77 row groups and the scan-enable tree kept through
placement. It shows what those changes do. It stopped after the clock tree,
because detailed routing would not have ended in the time left.

Synthesis gave 81,109 cells (0 off-list). With the 571 scan-enable buffers
kept, global placement took about eight minutes on eight threads, against 22
in run 05, where the placer had worked around one net of 17,480 pins. The
chains are eight of 2,208 or 2,209 flops with three lockup latches, and the
reorder after the tree removed all 1,233 hops that were clocked more than 10 ps
after their driver::

    Slack after repair slow: setup WNS -30.3 TNS -74.4, hold WNS -31.9 TNS -3794.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -55.4 TNS -14974.8 (ps)
    Hold buffers after repair: 13670, 996.5 um2 of 14426.5 um2 of cells (6.91%)

.. list-table:: After the tree and repair
   :header-rows: 1

   * - run
     - cells
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - hold buffers
   * - 05, RTL of run 04
     - 75,911
     - -19.5 ps / -0.09 ns
     - -24.4 / -51.2 ps
     - 13,729 (7.25%)
   * - 06, frozen RTL
     - 81,109
     - -30.3 ps / -0.07 ns
     - -31.9 / -55.4 ps
     - 13,670 (6.91%)

The clock-tree database stays in the build folder, and ``make route`` goes on
from it. Routing, the GDS and the sign-off run were not run. Hold at the fast
corner is the first thing to close, and global routing needs slew repair of
its own before detailed routing starts.
