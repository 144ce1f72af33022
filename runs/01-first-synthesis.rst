Run 01: first synthesis and the choice of STREAMS
==================================================

We synthesised the full RTL with the project's flow (``make synth``,
Yosys with ``read_slang``, slow corner, clock gating by Yosys ``clockgate``
with ``ICGx2_ASAP7_75t_L``, the approved cell list in DONT_USE) at each
value of ``STREAMS`` that the architects accept, and counted the cells.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - standard cells
     - cell area (um2)
     - SLVT share
     - run time
   * - 8
     - 74,331
     - 10,151
     - 8.8%
     - 3 min 11 s
   * - 16
     - 79,956
     - 10,835
     - 9.3%
     - 3 min 51 s
   * - 24
     - 87,067
     - 11,687
     - 10.3%
     - 4 min 41 s

The design is about 1.5 times the estimate of 50,000 cells at every stream
count, and each stream adds only about 800 cells. Most of the cells sit in
the read-ahead buffer's per-line state (a 9-bit hold count and a state for
each of the 128 buffer lines), the per-slot arrival tracking of the data
store (four bits for each of the 256 slots) and the 256-bit buffers of
ingress, receive and the write buffers, none of which scale with
``STREAMS``. The rule is to come nearest 50,000 cells, so we set
``STREAMS`` to 8, which gives eight windows of 16 lines.

At 16 streams the netlist held 16,960 flip-flops, all ``DFFHQNx1`` of LVT,
and 90 clock gates covering 72% of them, each with its SE pin on
``scan_en``. The cell-list audit found no off-list instance. The slowest
path at synthesis, with ideal clocks and no wires, had +27.7 ps of slack.

Note that the locked planned size of the block is 100,000 cells, so the
size check allows 150,000. The requirements speak of about 50,000 cells,
which the synthesis overshoots by half; this is recorded here, not hidden
in the limit.
