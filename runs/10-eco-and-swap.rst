Run 10: the ECO stage and the swap stage
========================================

Run 10 continues run 09's database from the router's result
(``5_3_fillcell.odb``). The stages up to routing had unchanged inputs, so
``make`` kept them, and only the ECO stage, the new swap stage, the final
stage and sign-off ran. Every stage used eight threads.

Why run 09's ECO failed
-----------------------

Run 09's third ECO attempt stripped the wires of the 408 nets that its repair
had touched and called the router in the same session. The router's first
pass reached 1,480,399 violations at 30% and 3,742,450 at 100%, and its
post-processing stopped with ``DRT-0206``. Track assignment had laid 454,572
vertical wires, as many as the full routing of run 09. A router that has not
routed the database in the same session takes it up anew, and it routed
every net that had a guide again on top of the wires that the net kept. Its memory reached 45.8 GB with the extracted
parasitics of both corners held beside it.

The ECO stage is now three sessions.

#. ``flow/eco/timing_eco.tcl`` extracts the routed database, reads the
   parasitics into each corner, repairs, legalises the new and resized cells,
   places fill, and routes globally in incremental mode. It then removes
   every signal wire and writes ``5_4_eco_placed.odb`` with the new guides.
#. ``flow/eco/eco_route.tcl`` routes that database in a fresh session, with
   the arguments of the flow's own detailed routing.
#. ``flow/eco/eco_report.tcl`` extracts the result and reports slack, hold
   buffers and clock slew.

Repair on extracted parasitics
------------------------------

Two of run 09's misses had causes that the ECO's repair can reach.

Clock slew. The 72 register clock pins over 60 ps at TT all sat on nine leaf
nets of the gated branches of ``data_store.macro[2].entry_data`` and
``data_store.macro[0].entry_address``. Their ``BUFx12`` drivers stand near
x = 55 um, with a slew of 13 ps at their outputs, while their 7 to 9
flops stand at x = 7 to 24 um. The tree stage estimates clock wires with
M5's resistance, but the leaf nets route on M4 and up, so 30 to 48 um of
wire gave up to 208 ps at the far flops, nearly the same at every corner.
The repair session now gives every clock leaf net with a register sink over
45 ps a ``BUFx8`` at the centre of its sinks over 30 ps, which then drives
them (``flow/eco/eco.mk``).

Scan-enable slew. The clock gates' SE pins hung on ``scan_en_buffered``, a
net of 122 pins that no repair after placement had touched, because the
function mode holds ``scan_en`` at 0 and the resizer leaves a constant net
alone. The repair session releases the case analysis for one
``repair_design`` call and sets it again.

The repair session's own lines::

    Slack routed slow: setup WNS -17.9 TNS -252.2, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -29.7 TNS -214.9 (ps)
    ECO: clock net clknet_4_5_0__077127_, 7 sinks up to 208.0 ps, buffer at (15.06, 64.22)
    ECO: 21 clock nets split
    [INFO RSZ-0034] Found 79 slew violations.
    [INFO RSZ-0038] Inserted 92 buffers in 79 nets.
    [INFO RSZ-0094] Found 74 endpoints with setup violations.
    [INFO RSZ-0051] Resized 74 instances: 14 up, 0 up match, 0 down, 60 VT
    [INFO RSZ-0046] Found 1210 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 840 hold buffers.
    Slack repaired slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack repaired fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    ECO: wires of 93517 nets removed

The repair keeps 10 ps at both checks (``-setup_margin``, ``-hold_margin``),
because every wire is routed again. The session took 4 min 30 s. The
``repair_design`` call split the scan-enable net into six nets of 8 to 35
pins.

The reroute converged to no violation after 21 passes, in 1 h 33 min with a
peak of 38.0 GB and 876,824 um of wire. The report session read::

    Slack after ECO slow: setup WNS -28.7 TNS -101.3, hold WNS 0.0 TNS 0.0 (ps)
    Slack after ECO fast: setup WNS 0.0 TNS 0.0, hold WNS -4.4 TNS -14.9 (ps)
    Hold buffers after ECO: 9740, 710.1 um2 of 15843.8 um2 of cells (4.48%)
    Clock sinks after ECO: 20 over 45 ps, worst 49.0 ps

Nine setup endpoints missed, ``ingress.waiting_due[1]`` by 28.7 ps and eight
``readahead.decide_match`` and ``decide_inside`` flops by up to 14.8 ps, and
six hold endpoints in ``readahead.g_window[*].base`` by up to 4.4 ps. The
10 ps margins did not cover the change, for two reasons. New nets have no
extracted parasitics in the repair session, so the 92 slew buffers and the
new clock nets were timed without wire. The worst path runs through one of
them: ``place10020`` (``BUFx10``) drives 74 pins with 71.9 fF, and the
``OR3x1`` behind it took 142.8 ps. Besides, the full reroute moves every
wire.

Threshold-voltage swaps
-----------------------

A second reroute would cost another 1.5 hours and move every wire again. The
kit draws every flavour of a cell alike, so a swap between flavours moves no
pin and no wire, and the extracted parasitics stay exact. The new swap stage
(``flow/swap/vt_swap.tcl``, ``make swap``) reads the ECO's database and its
parasitics, walks the data paths of the failing endpoints, and swaps a cell
one flavour faster for setup or slower for hold. It keeps a swap only where
the repaired side's total negative slack improves and the other side's worst
slack gets no worse than zero or than it was. The flops have no SLVT flavour
on the approved list. In two setup rounds and one hold round it kept 23
swaps::

    Slack setup swap round 0 slow: setup WNS -1.5 TNS -1.5, hold WNS 0.0 TNS 0.0 (ps)
    Slack setup swap round 1 slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)

The setup rounds kept 16 swaps on the failing paths' gates. The hold round
took seven ``SDFHx1`` flops from LVT to RVT, which slows the clock-to-output
of the launching flops of the failing hops into ``readahead.g_window[*].base``.
The stage took three minutes.

Sign-off
--------

.. image:: images/10-routed.png
   :width: 100%

The picture shows the final database's cells coloured by unit, as in run
09's record. ``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of
commit 4255a02 with the flow's results of this run. Its stages up to the
swap stage found their inputs unchanged, the final stage wrote the GDS, the
project's own scripts ran, and then the sign-off command. Its verdict is
**SIGNOFF PASS**, with 27 checks passed and lock, frozen, antenna, rebuilt,
levels, faults and record not applicable. The lock check had nothing to
compare in the clone, and ``signoff lock`` passes in the checkout. An earlier
run of the same command on commit 61c5887 passed every measured item too, and
failed only on the three pending rows, under which nothing failed any more.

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
     - +1.2
     - +155.0
     - +228.2
     - +22.9
     - +12.2
     - +1.0
   * - shift
     - +854.7
     - +904.3
     - +931.4
     - +22.9
     - +12.2
     - +1.7

.. list-table:: Other figures at sign-off
   :header-rows: 1

   * - figure
     - value
   * - static IR drop
     - 1.95% (13.7 mV) on VDD, 1.72% (12 mV) on VSS
   * - power on the workload at TT
     - 58.8 mW (macros 23.3, clock 13.4, leakage 1.16)
   * - clock latency, skew
     - 343.9 ps at SS, 110.5 ps of skew; port registers of ``clk`` within
       34.2 ps of the mean (at most 50 ps), of ``hclk`` within 6.8 ps
   * - clock slew at TT
     - 41.9 ps at worst, 0 of 17,669 register clock pins over 60 ps
   * - slew and capacitance
     - 0 pins over at any corner; worst slew 310.4 ps at SS against 320 ps
   * - DRC
     - 0 markers in judged rules (94 of 468 windows), 34,414 in rules
       that stock blocks break too
   * - routing
     - 0 router violations, 876,824 um of signal wire
   * - hold buffers, SLVT share
     - 9,740 buffers, 5.0% of cell area; SLVT 4.2%
   * - instances
     - 95,266 in the final netlist, 0 off the list
   * - mutants
     - 27 of 30 over all modules, 20 of 20 in control logic

The macros' own clock pins are not register clock pins, and the clocks check
does not hold them to 60 ps. At TT they read up to 75.3 ps
(``data_store.macro[3]``), within their Liberty limit.

The project's own scripts all passed on the final layout: the cell-list
audit of every database and of the final netlist, the SLVT share and
hold-buffer area, the floorplan and scan check (8 chains traced), the shift
simulation (8 chains, 2,305 cycles) and its failing case, and the four-state
check and its failing case.

The release run, ``signoff run signoff/vtmp.toml --release`` on the same
clone and results, gave **SIGNOFF PASS** with 28 checks passed. Its record
check matched all 26 figures that the first run wrote to
``runs/signoff.csv``. With the locked limits in reach of the clone,
``--only lock`` passed too.

``make handoff`` then wrote the views from the same database in 17 minutes.
Each hand-off SDC reproduced the committed SDC's port slacks to 0.0 ps in
both modes at every corner. The models' setup, hold and latest output change
are within 31.7 ps of the block's at SS, 23.8 ps at TT and 19.5 ps at FF.
The earliest output change differs by up to 398.2 ps at SS, because a model
has one clock-to-output arc an output (the integration notes, section
Timing models).

What remains
------------

* The ECO's reroute moves every wire. A repair that reroutes only the nets
  that it touches would keep the slack that the repair session reads, and
  would save 1.5 hours a run.
* The tree stage estimates clock wires with M5's resistance while the leaf
  nets route on M4. The ECO's split buffers repair the result, but the
  estimate should use the layer that the leaf nets take.
