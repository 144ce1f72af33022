Run 15: release 1.1's electrical stage and sign-off
===================================================

Run 14's sign-off of release 1.1 failed on slew at 29 pins and on a VSS drop
of 2.60%. Run 15 finds the cause of both, adds a stage to release 1.1's flow
that repairs them on the swapped database, routes the result, and signs it
off. Release 1.0's flow, database and sign-off are as in run 14, and every
stage of release 1.0 found its inputs unchanged. Every flow stage used eight
threads.

Why slew failed
---------------

We read the 29 pins again with the flow's own extraction of the routed ECO
database (``5_4_eco_routed.spef``) and with the sign-off's, each at SS in
OpenSTA. Both gave the same slews to 0.1 ps, so the flow could see the misses
itself. They sit on six nets:

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - net
     - driver and loads
     - wire capacitance
     - worst slew at SS
   * - ``net14147``
     - ``BUFx3`` at (106, 87) um, three of its four loads at x = 29 to 31 um
     - 36.2 fF
     - 403.8 ps
   * - ``net24355``
     - ``BUFx16f`` at (137, 88) um, three gates at (30, 48) um
     - 41.7 fF
     - 378.4 ps
   * - ``net24277``
     - ``BUFx16f`` at (130, 99) um, three gates at (26 to 30, 45) um
     - 41.2 fF
     - 371.8 ps
   * - ``net24381``
     - ``BUFx16f`` at (76, 139) um, three gates at (16 to 29, 54) um
     - 39.9 fF
     - 353.8 ps
   * - ``net24310``
     - ``BUFx16f`` at (122, 88) um, three gates at (29 to 33, 54) um
     - 34.2 fF
     - 338.6 ps
   * - ``scan_enable_0_39``
     - ``BUFx4`` at (32, 92) um, 32 scan-enable pins of ``data_store.macro[1]``
     - 24.7 fF, and 25.6 to 33.7 fF of pins
     - 342.6 ps

Four of the six are the ECO stage's own long-wire buffers (``wire24356`` and
the like), whose output nets it had never seen routed. Its repair reads the
routed parasitics, but it judges every net that it changes with wire-load
models (``EST-0027 no estimated parasitics. Using wire load models.``), which
give a 147 um wire almost no load. Once routed, those nets came out at
about 0.28 fF and 53 ohm for each micron of their span. The ECO
stage then strips every wire and routes again, so old nets such as
``net14147`` can come back longer too.

A probe on the swapped database read the same pins with three kinds of
parasitics. Placement estimates gave a third of the routed slew on the long
nets (131 ps for ``place14147/A``), the global routes of the ECO stage about
the routed slew within a quarter either way (515 ps, 383 ps, and 258 ps on
the scan-enable pin).

Why VSS dropped
---------------

Sign-off's worst VSS points all lie on one row rail at y = 122.04 um, between
x = 37 and 52 um, just under ``rspq.ring[0].metadata.sram``. The next worst
point elsewhere read 9.1 mV (1.3%). That rail runs inside the macro's halo,
where the core grid's M5 straps stop, so it reaches M5 only beyond the
macro's ends, 19 um apart. Sign-off's power figures for the 102 cells on
that stretch add up to 59.4 uW, and three clock buffers on it draw 51 of
them::

    44.55  clkbuf_3_2_0_clk_regs     12.10 uW  18.0 mV
    45.58  delaybuf_26_clk           19.40 uW  18.2 mV
    48.06  delaybuf_25_clk           19.47 uW  17.4 mV

Release 1.0's tree had no such cell there.

The electrical stage
--------------------

``make eco1-electrical`` (``flow/electrical/``) runs after the swap stage on
release 1.1 alone, and its result goes on to the final stage as
``5_route.odb``:

#. The repair session reads the swapped database with its extracted
   parasitics, and traces the clock cells (buffers, inverters and clock
   gates from the register clock pins up). A clock cell on a row whose rail
   lies inside a macro's halo moves two rows away. On this layout one row
   has such a rail, and five clock cells moved (the three above, a
   ``BUFx16f`` and a ``clkload`` inverter).
#. It then strips every signal wire and routes every net globally again, so
   that repair sees each net on the guides that the detailed router then
   follows. With ``scan_en`` free it repairs slew and capacitance on those
   global routes with a margin of 40%, then setup and hold with the ECO
   stage's margins and cells. The legaliser places only new, resized and
   moved cells, never on a cut rail.
#. A fresh session routes the database in detail, a third extracts it and
   reports slack and slew, and the swap script then runs again on the
   result, in a folder of its own.

A first attempt with a margin of 30% and without the timing repair routed to
no violation in 1 h 32 min (peak 38.8 GB)::

    [INFO RSZ-0034] Found 256 slew violations.
    [INFO RSZ-0038] Inserted 390 buffers in 239 nets.
    Slack repaired, global-route parasitics slow: setup WNS -22.4 TNS -109.8, hold WNS -5.8 TNS -5.8 (ps)
    Slack repaired, global-route parasitics fast: setup WNS 0.0 TNS 0.0, hold WNS -23.0 TNS -279.1 (ps)
    Slack after electrical repair slow: setup WNS -21.2 TNS -293.7, hold WNS -12.7 TNS -12.7 (ps)
    Slack after electrical repair fast: setup WNS 0.0 TNS 0.0, hold WNS -21.8 TNS -261.9 (ps)

Three pins stayed 0.4 to 2.3 ps over the slew limit. The new global routes
had moved the clock nets too, so hold opened at FF and, on one scan path
behind an ECO clock buffer, at SS. The global routes had read the routed
slack within 7 ps at both checks, so the stage now repairs timing on them as
well, with a margin of 40% for slew. The swap script closed setup in its
first round (13 swaps) and then stopped with a segmentation fault in
OpenSTA's ``getProperty`` for a pin, in its first hold round. That weakness
of the swap script is open; it does not show when hold is met before it
runs.

The second repair session read the same global routes, so the first
figures repeat. With the margin of 40% and the timing repair it gave::

    Clock cells moved off cut rails: 5
    Electrical: wires of 98101 nets removed
    [INFO GRT-0303] Global routing runtime = 00:07:47
    Slack new global routes slow: setup WNS -66.2 TNS -519.1, hold WNS -5.8 TNS -5.8 (ps)
    Slack new global routes fast: setup WNS 0.0 TNS 0.0, hold WNS -23.0 TNS -279.1 (ps)
    [INFO RSZ-0034] Found 628 slew violations.
    [INFO RSZ-0039] Resized 84 instances.
    [INFO RSZ-0038] Inserted 1077 buffers in 591 nets.
    [INFO RSZ-0094] Found 61 endpoints with setup violations.
    [INFO RSZ-0051] Resized 139 instances: 26 up, 0 up match, 0 down, 113 VT
    [INFO RSZ-0046] Found 300 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 239 hold buffers.
    Slack repaired, global-route parasitics slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack repaired, global-route parasitics fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Hold buffers repaired: 10538, 768.4 um2 of 16270.7 um2 of cells (4.72%)

A run of that session with hold repair allowed to break setup had put three
hold buffers on the launch of a setup path from ``data_store.macro[5]`` to
``data_store.fill_done_valid[1]`` and read -87.4 ps of setup at SS, so we
stopped it before routing, and hold repair now keeps setup.

The legaliser moved no new cell more than 17.9 um, and the detailed routing
converged to no violation after 17 passes in 1 h 31 min, with a peak of 38.6
GB and 1,117,171 vias. The report session then read, on extracted
parasitics::

    Slack after electrical repair slow: setup WNS -20.6 TNS -246.6, hold WNS 0.0 TNS 0.0 (ps)
    Slack after electrical repair fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Hold buffers after electrical repair: 10538, 768.4 um2 of 16302.2 um2 of cells (4.71%)

with no pin over the slew, capacitance or fanout limits at either corner,
``scan_en`` free. The swap script closed setup with four swaps to faster
flavours::

    Slack after swaps slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)

Final stage
-----------

The final stage wrote the GDS and the netlist::

    audit: 224876 instances, 0 off-list in .../eco1/6_final.odb
    audit: 99136 instances, 0 off-list in .../eco1/6_final.v
    cell_mix: SLVT share 4.1% (4085 of 99128 cells), within the limit of 35%
    cell_mix: hold-buffer area 5.2% (768.38 of 14858.27 um2), within the limit of 8%

.. image:: images/15-routed.png
   :width: 100%

The picture shows the final database coloured by unit, as in run 14's
record.

Hand-off views
--------------

``make eco1-handoff`` wrote the views from this database beside the
sign-off run. Each hand-off SDC reproduced the committed SDC's port slacks to
0.0 ps in both modes at every corner. The models' setup, hold and latest
output change are within 32.5 ps of the block's at SS, 24.5 ps at TT and
20.0 ps at FF, and the earliest output change differs by up to 417.2 ps at
SS. The mean clock arrival of ``clk`` at the registers in function mode is
325.0 ps at SS, 246.8 ps at TT and 203.5 ps at FF.

Sign-off
--------

``make eco1-signoff SIGNOFF_RECORD=--record`` ran in a clean clone of commit
8f257f9 with the build folder of this run, and every stage of both releases
found its inputs unchanged there. The project's own scripts all passed: the
cell-list audits, the SLVT share and hold-buffer area, the floorplan and scan
check (8 chains of 2,213 or 2,214 flops, all 17,711 flops on them), the shift
simulation (``SCAN SHIFT PASS: 8 chains, 2310 cycles``) and its failing case,
and the four-state check of the patched RTL.

``signoff run signoff/vtmp_eco1.toml -j 12 --record`` (sign-off command 1.6d)
then took 62 minutes. Its verdict is **SIGNOFF FAIL**, with 27 checks passed
and the clocks check failed::

    PASS  electrical   13 of 13 items passed, 2322 s
    PASS  slack        36 of 36 items passed, 2325 s
    PASS  ir           2 of 2 items passed, 2789 s
    FAIL  clocks       14 of 16 items passed, 3075 s
            fail slew/func/TT: 137.62 ps (at most 60), rspq.ring[1].capture_word[8]$_DFFE_PP_/CLK; 9 of 17714 pins over
            fail slew/shift/TT: 137.62 ps (at most 60), rspq.ring[1].capture_word[8]$_DFFE_PP_/CLK; 9 of 17714 pins over
    SIGNOFF FAIL vtmp_eco1 (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

So the stage cleared both of run 14's failures. No pin is over the slew
limit, and the drop is 1.29% on VSS and 1.80% on VDD, where run 14 read
2.60% and 1.80%. The nine clock pins over 60 ps are all
``rspq.ring[1].capture_word`` registers (0, 1, 2, 5 to 8, 45 and 46), at 131
to 138 ps. The new global routing routed the clock nets again as well, and
the stage, unlike the ECO stage, splits no clock leaf net whose sinks' slew
the new routes raise. Because the run failed, its figures were not committed
to ``runs/signoff.csv``.

Every other measured check passed. Setup and hold are met in both modes at
every corner, with worst slacks of::

    func   setup  SS +1.6 ps   TT +161.3 ps   FF +232.4 ps
    func   hold   SS +26.7 ps  TT +15.3 ps    FF +5.0 ps
    shift  setup  SS +855.5 ps, hold as in func

Frozen (4 of 4), LVS, DRC, routing, equivalence, crossings, the bench (16 of
16), coverage, mutants (the same two survivors in the data store's line-set
decode), the gate-level simulation (24 of 24), constraints and power
(59.3 mW) passed, and the goals passed, ``readahead_lead`` with 0.4 reads a
cycle, no fill wasted and 333 hits. Port skew is 43.9 ps and clock skew
98.1 ps.

Still to run
------------

* A split of the clock leaf net of ``rspq.ring[1].capture_word`` in the
  electrical stage, as the ECO stage splits leaf nets whose sinks' slew is
  over 45 ps, then the routing, the sign-off with ``--record``, the release
  run and the hand-off views again.
* The before-and-after table against run 10.
