==============================
Portree-VTMP integration notes
==============================

The chip carries four instances of ``vtmp``, one per emulated DRAM channel.
Each instance abuts the emulator-side neighbour on its west edge and faces the
host link on its east edge. This document gives what chip integration needs
to place, connect, time, power and test an instance. The ports, formats and
registers are in the interface specification, and the design is in the
specification. A figure from a run names that run. ``make handoff`` also
writes tables of its own beside the views (``handoff.rst``), with the timing
figures of the database that the views were written from.

Hand-off views
==============

``make handoff`` writes every view under ``build/handoff`` from the final
routed database, from a clean checkout after ``make final``. Each view that
needs timing comes from an OpenROAD session with its corner alone, because
with several corners loaded the fast model takes the slow corner's
clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``vtmp.gds``
     - Layout of the block, as the flow streamed it with the platform's layer
       map. The kit's SRAM macros have no layout and appear as empty cells.
   * - ``vtmp.lef``
     - Abstract: outline, signal pins with their layers and positions,
       obstructions on M1 to M8, supply pins on M9.
   * - ``vtmp_slow.lib``, ``vtmp_typical.lib``, ``vtmp_fast.lib``
     - Timing models of the ``func`` mode at SS, TT and FF.
   * - ``vtmp.v``, ``vtmp_physical.v``
     - Netlist without the fill, decap and tap cells, and with them and every
       supply connection.
   * - ``vtmp_slow.spef``, ``vtmp_typical.spef``, ``vtmp_fast.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the three files hold the same parasitics.
   * - ``vtmp_func_*.sdc``, ``vtmp_shift_*.sdc``
     - Constraints of each mode at each corner, with every port delay as a
       number from the clock pin (see `Port timing`_).
   * - ``scan_chains.tsv``, ``scan_order.tsv``
     - Scan chains with their ports, lengths and lockup latches, and the
       order of every chain flop by flop.
   * - ``cells/``, ``audit.txt``
     - The approved cell list with the removed and dont-use cells, and the
       cell-list audit of the final netlist and of both hand-off netlists.
   * - ``handoff.rst``
     - Clock arrivals, the port delays of each mode and corner, and the port
       timing of each model against the block's own.

Outline and pins
================

The die is 255.947 x 170.640 um, the core 251.586 x 166.320 um with 2.16 um to
the die edge on every side, fixed at RTL freeze. Every signal pin is at the die
edge, 0.384 um deep and three times its layer's minimum width. Pins on the
west and east edges alternate between M4 and M6. Pins on the north edge are
on M5, 0.96 um apart, over standard cells and not over macros. Buses run in
bit order, bit 0 nearest the north on the side edges and nearest the west on
the north edge. The table gives the pin centres as ``flow/floorplan/pins.tcl``
places them, and the LEF gives every pin.

.. list-table:: Pins by edge, in order along it
   :header-rows: 1
   :widths: 10 54 18 18

   * - Edge
     - Ports
     - From (um)
     - To (um)
   * - west
     - ``emu_req_valid``, ``emu_req_hdr``, ``emu_req_data``, ``emu_req_credit``
     - y 166.33
     - y 74.90
   * - west
     - ``emu_adv_credit``, ``emu_adv_delta``, ``emu_adv_valid``
     - y 74.65
     - y 70.48
   * - west
     - ``emu_rsp_valid``, ``emu_rsp_last``, ``emu_rsp_tag``, ``emu_rsp_credit``,
       ``emu_rsp_data``
     - y 70.19
     - y 4.33
   * - east
     - ``host_tx_valid``, ``host_tx_credit``, ``host_tx_flit``
     - y 166.35
     - y 85.50
   * - east
     - ``host_rx_credit``, ``host_rx_valid``, ``host_rx_flit``
     - y 85.14
     - y 4.33
   * - north
     - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``hclk``, ``hrst_n``
     - x 89.87
     - x 101.39
   * - north
     - ``ahb_sel``, ``ahb_write``, ``ahb_trans``, ``ahb_size``, ``ahb_ready``,
       ``ahb_addr``, ``ahb_wdata``, ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - x 102.35
     - x 183.95
   * - north
     - ``scan_out``
     - x 184.91
     - x 191.63

The west edge has 655 pins, the east 516 and the north 107. The emulator-side
neighbour abuts the west edge, so its pins must face these in the same order.

Supply
======

The block's supply pins are its M9 straps, which run north-south from
y 2.151 to 168.489 um, 1.6 um wide, as ``flow/floorplan/power.tcl`` lays
them. VSS has 24 straps with their west edges at x 4.06 um and every 10.8 um
after it, to 252.46 um. VDD has 23, from x 9.46 um to 247.06 um at the same
pitch. The chip's M9 straps must land on these, one net on each, because M9
carries no obstruction in the LEF, and a strap of the other net would short
to the block's own. M8 carries the block's straps below them and is
obstructed. Signals use M1 to M7 only.

The static IR-drop limit is 2.5% per rail, from the chip's supply to every
cell, and the drops of the block and of the chip add. The block's analysis
covers the path from the bumps to the cells. It assumes that the chip's
flip-chip array, with bumps 50 um apart in rows and columns and VDD and VSS
alternating every 25 um along each row, is centred on the instance. Four rows
of bumps then stand over the block, 10.3 um inside its north and south
edges, and each bump's 16 um pad lands on the M9 straps of its net under it.
An instance placed otherwise on the array must have its drop analysed again
with its own feed points (``scripts/power_sources.tcl`` writes them from the
straps). Drop in the package and above the bumps is the chip's share. On
run 10's layout, at the workload's 58.8 mW at TT, sign-off read 1.95%
(13.7 mV) on VDD and 1.72% (12 mV) on VSS, both near x = 36 um, y = 129 um.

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
its own and divides none. Each clock enters at its north pin and reaches the
registers through the block's own tree of LVT buffers and clock gates.

The port budgets count from the clock's mean arrival at the block's
registers, not from its clock pin. The committed SDCs take the register whose
arrival is nearest the mean as the reference, at its late arrival for the
maximum delays and its early arrival for the minimum delays. The chip's clock
tree must therefore balance the far side's registers to that arrival, which
is the pin arrival plus the block's insertion delay. The hand-off tables give,
for each mode and corner, the mean arrival, the reference register and its
early and late arrival on the database that the views come from.

In run 10, the released layout, the registers' arrivals of ``clk`` in
``func`` mode spread from 308.6 to 419.2 ps at SS (mean 343.9 ps), from 232.7
to 321.0 ps at TT (mean 260.7 ps) and from 189.7 to 269.9 ps at FF (mean
214.6 ps). Those of ``hclk`` spread from 112.4 to 122.9 ps at SS (mean
116.1 ps). The registers on the port paths of ``clk`` are clocked within
34.2 ps of the mean at SS, where sign-off allows 50 ps, and those of ``hclk``
within 6.8 ps. Every register clock pin has at most 41.9 ps of slew at TT. The hand-off tables give
the same figures for every mode and corner of the delivered database.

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
   configuration by itself.
4. Software writes ``TIME_LO``, if the low half of the wanted time is not 0,
   and then ``TIME_HI`` once. The write to ``TIME_HI`` makes a time load owed,
   and the next configuration transfer carries it to the core.
5. Once the core has both the configuration and the time load, it grants its
   initial credits: 8 request credits, 1 advance credit and 8 receive
   credits, one pulse a cycle on each channel. ``STATUS[2]`` then reads 0.

Steps 4 and 5 follow every core reset, not only power-up, because a core reset
sets ``now`` to 0 and the core then waits for a time load before it grants a
credit. Software must write ``TIME_HI`` after the core reset has begun, and a
safe rule is to write ``TIME_LO`` and ``TIME_HI`` whenever ``STATUS[2]`` reads
1. A fabric reset returns both registers to 0 and drops an owed load, so after
a fabric reset that came while ``STATUS[2]`` read 1, software must write them
again. The interface specification, section Boot and time load, gives the
rules.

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

Channels and credits
====================

Every channel on the west and east edges is credit based. A credit is a pulse
of one cycle and is worth one beat or one flit, and a side sends only while
it holds a credit.

.. list-table:: Credit rules by channel
   :header-rows: 1
   :widths: 16 16 68

   * - Channel
     - Credits from
     - Rules
   * - ``emu_req_``
     - proxy
     - 8 credits, one for each ingress buffer entry. A read is one beat and a
       write two, the second beat next on the channel. A credit returns when
       its entry passes allocation.
   * - ``emu_rsp_``
     - emulator
     - At most 255 outstanding. The proxy starts a response only while it
       holds two credits and sends both beats in consecutive cycles, the
       second with ``emu_rsp_last``.
   * - ``emu_adv_``
     - proxy
     - Exactly one credit. It returns only when no read is due and still
       unreleased, at the earliest three cycles after the beat, so beats are
       at least four cycles apart.
   * - ``host_tx_``
     - host
     - At most 255 outstanding, one flit a cycle at most. Headers share flits
       with data units.
   * - ``host_rx_``
     - proxy
     - 8 credits, one for each flit of the receive buffer. A credit returns
       when its flit leaves the buffer.

The proxy's buffers are sized for a far side that turns a credit into a
transfer within four cycles, from the cycle in which the credit pulse is on the
proxy's pins to the cycle in which the transfer is on them. With that
turnaround, the emulator can send one request beat a cycle and the host one
flit a cycle. A registered neighbour needs two cycles.

Where the far side grants credits (``emu_rsp_credit``, ``host_tx_credit``), it
must keep enough outstanding to cover its own turnaround and the proxy's, and
never more than 255. The proxy's own share of these loops, from a credit pulse
on its pins to the transfer that uses it there, is three cycles on the transmit
link, and on the response channel five cycles to a response's first beat and
six to its second, because a response starts only with both credits held. To
receive one beat a cycle, an emulator that returns a credit R cycles after a
beat needs R + 6 response credits in circulation. To receive one flit a cycle,
the host needs R + 3 transmit credits in the same way.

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
deadlocks. Note that the advance credit waits for every due read whose beat
came at least four cycles before the credit pulse, whether the read is
allocated or still waits in the ingress buffer. Only a read whose beat came
later can be passed by time (the interface specification, section Time
advance).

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
specification, section Waits under load, describes. When one beat makes k
responses due, the k-th leaves 4 + 2(k - 1) cycles after it while the
emulator grants two or more response credits. Under the bench's workload the
worst figures were 17 cycles forward and 36 cycles for release (the test
plan, section Latency figures, gives every run). Reads enter at most one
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
setup. The minimum delays are 0 for hold on both sides. In ``func`` mode
``scan_en`` is held low, and ``scan_in`` and ``scan_out`` keep the west budget
of 400 ps, since the tester leaves them alone. In ``shift`` mode the tester
holds the functional inputs steady and reads no functional output, so those
ports are only bounded to 5 ns, half the shift period, with no hold check. The
resets each reach only a two-flop synchroniser, so they are bounded to one
``clk`` period in both modes and have no hold check.

The committed SDCs count these budgets from the reference register (see
`Clocks`_) through the sign-off command's ``sdc.tcl``, which the chip's tools
do not have. The hand-off SDCs are the same constraints with each port delay
as a number from the clock pin. The reference register's late arrival is
added to each maximum input delay and taken off each maximum output delay,
and its early arrival is used in the same way for the minimum delays, so a
hand-off SDC holds for its corner only. Timed on the block, it gives the same
port slacks as the committed SDC, and the hand-off tables show the largest
difference at the compared ports. On release 1.0's database that difference
was 0.0 ps in both modes at every corner.

The reference arrivals of the ``func`` mode on release 1.0's database are
below, in ps. For example, the west inputs' maximum delay at SS becomes
400 + 373.7 = 773.7 ps from the ``clk`` pin, and their minimum delay 314.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Corner
     - Clock
     - Early arrival
     - Late arrival
     - Mean of all registers
     - Skew of all registers
   * - SS
     - ``clk``
     - 314.0
     - 373.7
     - 343.9
     - 110.6
   * - TT
     - ``clk``
     - 239.7
     - 281.8
     - 260.7
     - 88.3
   * - FF
     - ``clk``
     - 197.3
     - 232.0
     - 214.6
     - 80.2
   * - SS
     - ``hclk``
     - 106.3
     - 125.9
     - 116.1
     - 10.5
   * - TT
     - ``hclk``
     - 80.0
     - 94.4
     - 87.2
     - 7.7
   * - FF
     - ``hclk``
     - 65.6
     - 76.9
     - 71.2
     - 6.5

Timing models
=============

The Liberty models are written from the ``func`` constraints without
``set_driving_cell``, which ``write_timing_model`` would otherwise count into
every arc from an input. Each was read back into OpenSTA alone and its port
timing held against the block's own at a few ports of every interface, and
the hand-off tables give both. Two limits of the models must be known at the
chip level:

* Each output has one clock-to-output arc, from its latest path, so the model
  shows no earlier change of an output. Hold at the chip level against the
  block's outputs must come from flat timing with the netlist and SPEF, or
  allow for the spread between latest and earliest change that the hand-off
  tables show at the compared outputs.
* The models carry no derate. The chip's derates apply to their delay arcs as
  to any cell, but not to their setup and hold arcs, which therefore lack the
  block's 5% on the clock and data paths inside.

The ``shift`` mode has no model, so timing of the scan ports at the chip level
uses the hand-off SDC of that mode.

Drivers and loads
=================

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and the
clock pins by ``BUFx8_ASAP7_75t_R``. The chip must drive each input at least as
strongly and keep the load on each output within the figure below. In
``shift`` mode every output is timed with 8 fF.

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
   held high, which holds every scan flop on its scan input and opens every
   clock gate. Eight chains enter at ``scan_in[7:0]`` and leave at
   ``scan_out[7:0]``.

Scan
====

Every flop is on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after global placement. In run 10 the chains held 2,208
or 2,209 flops each, with three lockup latches. The hand-off's chain table
gives each chain's length and latches for the delivered database, and its
order file every flop in order. Every scan flop is an SDFH cell, which drives
its next scan input from QN, so a chain of N flops inverts N times and a
chain of odd length inverts the data that it shifts.

A chain that passes from the ``hclk`` domain to the ``clk`` domain, or back,
does so through a lockup latch (``DLLx1``). The latch is clocked by the launching
flop's clock and is open while that clock is low, so the capturing flop takes
the value half a cycle later, and skew between the two trees cannot break
hold.

The tester shifts as follows:

#. Hold ``rst_n`` and ``hrst_n`` high and every functional input steady, and
   set ``scan_en`` high.
#. Drive ``clk`` and ``hclk`` from one 100 MHz source, in phase. The two
   clocks must never come from separate sources in ``shift`` mode, because
   the chains cross between the domains and the ``shift`` SDC times the two
   clocks in phase.
#. Change ``scan_in`` no earlier than a rising edge and at most 2 ns after
   it, and take ``scan_out`` at most 2 ns before the next rising edge. These
   are the ``shift`` budgets, which count from the reference register as
   every budget does (see `Port timing`_).

``scan_en`` also drives the test enable of every clock gate, so the gated
registers shift whatever their functional enables are. ``scripts/scan_shift.tcl``
with ``scripts/scan_shift_tb.sv`` flushes every chain of a netlist in this way.
Only shift is constrained, and a capture cycle has no SDC of its own.

Macros
======

The block holds eight of the kit's SRAM macros: six ``fakeram_256x128``
(16.72 x 84.0 um) for response data and read-ahead lines, and two
``fakeram7_128x64`` (16.72 x 21.6 um) for slot metadata. The kit ships them
with one typical Liberty view, an abstract LEF and no layout, so every
corner reads the same view with a 10% derate on their cells, and the GDS has
them as empty cells. The kit's simulation model of ``fakeram7_128x64`` is an
empty stub, and the project writes its own. Every timing figure that involves
a macro is therefore an estimate, and so are the models' arcs through them,
among them the response data outputs ``emu_rsp_data``, which come from the
macros through the bank mux.

Release 1.1
===========

Release 1.1 (ECO 1) adds the pending read-ahead hit to release 1.0 and
repairs four of its faults (the specification, section Repairs). It is laid
out anew by release 1.0's flow on release 1.0's floorplan, with an
electrical stage of its own after the swap stage (run 15), and ``make
eco1-handoff`` writes its views, as ``make handoff`` does release 1.0's,
under ``build/handoff_eco1``. It is not signed off yet, so its views are not
for integration. Everything above is release 1.0's. What changes for chip
integration once release 1.1 is signed off follows, with the figures of run
15. Run 15 laid out release 1.1 before its last RTL change, the order hold
of each queue, and run 16 lays it out again, so every figure below will
change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.1 against release 1.0
   * - Outline, pins and supply
     - Unchanged. The sign-off of ECO 1 holds the ports, the pin shapes, the
       pin order and the outline to release 1.0's database, so the LEF's
       outline and pins stay as they are.
   * - Clock tree and scan
     - Built anew. The repairs add 49 flip-flops, so the clock arrivals and
       the scan chains' order differ from release 1.0's. Run 15's final
       database had eight chains of 2,213 or 2,214 flops, 17,711 in all
       before the order-hold change added four, with three
       lockup latches. The mean clock arrival at the registers of ``clk`` in
       function mode is 325.0 ps at SS, 246.8 ps at TT and 203.5 ps at FF,
       against release 1.0's 343.9 ps at SS.
   * - Port timing and models
     - Every cell is placed and routed anew, so the models and SDCs must be
       taken from release 1.1's own hand-off. Its hand-off SDCs reproduce the
       committed SDCs' port slacks to 0.0 ps in both modes at every corner.
       The models' setup, hold and latest output change are within 32.5 ps
       of the block's at SS, 24.5 ps at TT and 20.0 ps at FF, and the
       earliest output change differs by up to 417.2 ps at SS, for the
       reason that `Timing models`_ gives.
   * - Order between the pseudo-channels
     - Every read that waits for its full ring holds back the other
       pseudo-channel's younger reads that are not due, for up to 15 cycles,
       also while both rings are full and the two heads wait in turn. Writes
       and due reads still pass (the interface specification, section
       Acceptance).
   * - Resets of one domain
     - A fabric reset holds the configuration copy and the time registers
       until the reload ends, and a snapshot read that meets a core reset
       may return the values from before the reset instead of an ERROR (the
       interface specification, section Where requests meet).
   * - ``HIT_COUNT``
     - Counts pending hits too, at their lookup. Software that took hits as
       reads served from valid lines must take them as reads served from the
       read-ahead buffer (the interface specification, section Registers).
   * - ``WITHHELD_COUNT``
     - Also counts cycles in which a due read-ahead response waits for its
       fill. A rising count under a sequential stream is then host latency,
       as it is for demand reads.

Open items
==========

Release 1.0 is signed off: run 10's ``make signoff`` gave SIGNOFF PASS, and
the views come from its database. What integration must still allow for:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State at release 1.0
   * - Pending hit (DR-17)
     - A read-ahead hit on a line whose fill is still outstanding is missed.
       With the host answering in 60 to 80 cycles, one stream at 0.4 reads a
       cycle gets 0.345 reads a cycle and wastes every fill (bench run
       ``+test=readahead_lead``, a listed miss in the test plan).
   * - Macros
     - Typical-only timing views and no layout, so every figure through a
       macro is an estimate (see `Macros`_).
   * - Timing models
     - One clock-to-output arc an output, and no derate on setup and hold
       arcs (see `Timing models`_). Chip-level hold against the block's
       outputs needs flat timing or the spread in the hand-off tables, up to
       398 ps at SS.
   * - Test
     - Only shift is constrained. A capture cycle has no SDC and no timing
       model.
   * - Slack margin
     - Setup at SS and hold at FF pass by about 1 ps. The chip's own
       wiring and clock can move either by more than that, so chip
       integration must time the block flat with its netlist and SPEF.
