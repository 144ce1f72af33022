==============================
Portree-VTMP integration notes
==============================

The chip carries four instances of ``vtmp``, one per emulated DRAM channel.
Each instance abuts the emulator-side neighbour on its west edge and faces the
host link on its east edge. This document gives what chip integration needs
to place, connect, time and power an instance. The ports, formats and
registers are in the interface specification, and the design is in the
specification. Where a figure comes from a run (outline, latencies, timing,
insertion delay, IR drop), the README's results table gives it.

Hand-off views
==============

The Makefile builds every view from the final routed database, from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Layout of the block. The kit's SRAM macros have no layout of their
       own and appear as empty cells.
   * - LEF
     - Abstract: outline, pins, routing blockages on M1 to M7, supply pins on
       M9.
   * - Liberty
     - Timing model of the block's ports, for the chip's static timing.
   * - Netlist
     - Verilog netlist after routing, with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - Constraints for each mode, ``func`` and ``shift``.

The kit's SRAM views are abstract and typical-only, so every timing figure in
these views that involves a macro is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - func mode
     - shift mode
   * - ``clk``
     - 1.0 GHz core clock, the host link's rate
     - 100 MHz
   * - ``hclk``
     - 250 MHz fabric clock, asynchronous to ``clk``
     - 100 MHz, from the same source as ``clk`` and in phase

In ``func`` mode, ``scan_en`` is low. In ``shift`` mode, the tester drives both
clock pins from one source and ``scan_en`` is high. The block has no clock of
its own and divides none. The port budgets below are measured against the
mean arrival of each clock at the block's port registers, not at its clock
pin. The chip's clock tree must therefore balance the far side's registers to
that arrival, which is the pin arrival plus the block's insertion delay. The
README's results table gives the insertion delay.

Resets
======

Both resets are active low and asynchronous at the pins. The block
synchronises each into its own domain, so the chip drives them from any clean
source. Both clocks must run while either reset is asserted.

The power-up sequence is:

1. Start ``clk`` and ``hclk``.
2. Assert ``rst_n`` and ``hrst_n`` together and hold them for at least four
   cycles of each clock (16 ns at the functional rates).
3. Release them. The fabric side sees the core leave reset and sends it the
   configuration, and the proxy then grants its initial credits: 8 request
   credits, 1 advance credit and 8 receive credits, one pulse a cycle on each
   channel.

A reset of one domain alone lasts at least four cycles of that domain's clock.
A core reset alone stops all traffic of the instance, and a fabric reset alone
disturbs none. During a fabric reset ``ahb_readyout`` is high, and the AHB
masters must keep the bus idle while ``hrst_n`` is low, because a transfer
open when the reset comes is abandoned. The interface specification, section
Resets and credits, gives what each port does.

The far sides of the five channels must follow ``rst_n``:

* The emulator and the host reset their credit counters for the instance with
  ``rst_n``, and treat every transfer in flight at the reset as lost.
* The emulator and the host send their first credit pulse
  (``emu_rsp_credit``, ``host_tx_credit``) no earlier than the fourth rising
  edge of ``clk`` after ``rst_n`` rises.
* The host must have answered or abandoned every request from before a core
  reset by the time the next core reset ends. A core reset that overlaps a
  fabric reset, even briefly, sets the generation bit to 0 rather than
  toggling it, so it counts as a power-up for the host link, and the host then
  abandons every request it holds.

Far-side duties
===============

The proxy's buffers are sized for a far side that turns a credit into a
transfer within four cycles, from the cycle in which the credit pulse is on the
proxy's pins to the cycle in which the transfer is on them. With that
turnaround, the emulator can send one request beat a cycle and the host one
flit a cycle. A registered neighbour needs two cycles.

Where the far side grants credits (``emu_rsp_credit``, ``host_tx_credit``), it
must keep enough outstanding to cover its own turnaround and the proxy's, and
never more than 255. The proxy's own share of these loops is three cycles on
the transmit link and five on the response channel, from a credit pulse on its
pins to the transfer that uses it there. To receive one beat a cycle, an
emulator that returns a credit R cycles after a beat needs R + 5 response
credits in circulation. To receive one flit a cycle, the host needs R + 3
transmit credits in the same way.

Where the proxy grants credits, its own share is four cycles on both channels
when nothing holds it up, from a transfer on its pins to the pulse that
returns its credit. With a far side of four cycles, the eight request credits
and the eight receive credits just sustain one transfer a cycle. A faster far side leaves credits to spare,
which absorb the cycles in which the proxy holds a flit back because a write
buffer is full.

Whenever the emulator holds the advance credit, it must keep sending advance
beats as emulated time passes, even while it waits for request credits, and
it must grant response credits independently of both. A ring that is
full of reads that are not yet due holds the request channel until time
advances, so an emulator that stops time while it waits for a request credit
deadlocks. Note that the proxy withholds the advance credit only for reads it
has allocated. A read still waiting in the ingress buffer can be passed by
time and is then counted late.

Latencies
=========

The chip's latency budget sees two fixed latencies of the block, for a request
or response that finds its path idle. The forward latency, from a request beat
on the west pins to the first flit holding its header on the east pins, is at
most 6 cycles, and the pipeline has 6 stages. The request credit for an idle
request is on the west pins 4 cycles after its beat. The release latency, from
an advance beat on the west pins to the first beat of the response it makes
due, is at most 6 cycles, and the pipeline has 4 stages, so the second of two
responses made due by one beat starts in cycle 6. This holds for responses
allocated, with their data, before the beat. The README's results table gives
the measured figures. Waits behind earlier traffic come on top, as the
specification, section Waits under load, describes. Reads enter at most one
every two cycles, which is more than the 0.4 a cycle that fills the receive
link.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Note
   * - ``emu_*``, west
     - ``clk``
     - 400 ps
     - 400 ps
     - The emulator-side neighbour abuts.
   * - ``host_*``, east
     - ``clk``
     - 500 ps
     - 500 ps
     - Host link.
   * - ``ahb_*``, north
     - ``hclk``
     - 2 ns
     - 2 ns
     - AHB-Lite, 4 ns period.
   * - ``scan_en``, ``scan_in``, ``scan_out``, north
     - ``clk``
     - 2 ns
     - 2 ns
     - ``shift`` mode, a fifth of the 10 ns period.

Each input delay is the share of the cycle that the far side uses before the
pin, and each output delay the share that it uses after the pin, including its
setup. The minimum delays are 0 for hold on both sides. The west, east and AHB
budgets are the same in both modes. In ``func`` mode ``scan_en`` is held low,
and ``scan_in`` and ``scan_out`` keep the west budget of 400 ps, since the
tester leaves them alone. The resets each reach only a two-flop synchroniser,
so they are bounded to one ``clk`` period and have no hold check.

Drivers and loads
=================

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and the
clock pins by ``BUFx8_ASAP7_75t_R``. The chip must drive each input at least as
strongly and keep the load on each output within the figure below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Output load
   * - ``emu_*``, west
     - 4 fF
   * - ``host_*``, east
     - 8 fF
   * - ``ahb_*``, north
     - 8 fF
   * - ``scan_out``, north
     - 8 fF

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``emu_req_*``, ``emu_rsp_*``, ``emu_adv_*``
     - 655, on M4 and M6
   * - east
     - ``host_tx_*``, ``host_rx_*``
     - 516, on M4 and M6
   * - north
     - ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``ahb_*``, ``scan_*``
     - 107, over standard cells and not over macros

The exact pin positions are in the LEF. The outline is a 3:2 rectangle with its
long side east-west, frozen at RTL freeze. The README's results table gives
its size.

Power
=====

The block's supply pins are its M9 straps. Signals use M1 to M7 only, and M8
and M9 carry the block's power grid.

The static IR-drop limit is 2.5% per rail, from the chip's supply to every
cell. The block's own drop, from its M9 supply pins to its cells and macros,
is part of that 2.5%, and the README's results table gives it. The chip level
must hold its own drop, from the supply to the block's M9 pins, to the rest,
so that the two add to no more than 2.5% per rail. The block's drop is computed
with 2.5 mW per 256x128 macro and 1.0 mW per 128x64 macro, and the standard
cells' power from the sustained workload's activity.

Modes
=====

The block has two modes, each with its own SDC.

``func``
   Both clocks at their functional rates, asynchronous to each other.
   ``scan_en`` low. Setup at SS, 0.63 V and 100 C with on-chip variation, and
   hold at SS and FF. Setup uncertainty 30 ps on ``clk`` and 120 ps on
   ``hclk``, hold uncertainty 10 ps.

``shift``
   Both clocks at 100 MHz from one source, timed together. ``scan_en`` is
   high while the chains shift and is timed with them. Eight chains enter at
   ``scan_in[7:0]`` and leave at ``scan_out[7:0]``.
