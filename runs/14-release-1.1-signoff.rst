Run 14: release 1.1 routed and signed off
=========================================

Run 14 continues run 13's database of release 1.1 from its global route
(``5_1_grt.odb``) through detailed routing, the ECO and swap stages and the
final stage, and then runs the project's own scripts and the sign-off of
``vtmp_eco1``. Every flow stage used eight threads. Release 1.0's database is
run 13's rebuild, unchanged, and ``signoff run signoff/vtmp.toml`` with
sign-off command 1.6d on a clean clone of commit 7daa283 gave **SIGNOFF
PASS** on it again, with 28 checks passed and its record check matching all
26 figures.

Detailed routing
----------------

The first detailed route of this run ran out of memory 30 minutes in, while
the sign-off of release 1.0 ran beside it, and the kernel stopped it. We
started it again from the saved global route with the same settings and the
machine to itself. It converged to no violation after 13 passes in 2 h 0 min,
with a peak of 38.6 GB. Release 1.0's detailed route (run 13) took 1 h 44 min
and 37.7 GB. The router laid 1,106,987 vias, against 1,077,780 for release
1.0.

ECO stage
---------

The ECO stage's repair session read the routed database with extracted
parasitics at both corners::

    Slack routed slow: setup WNS -34.1 TNS -464.7, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -19.3 TNS -88.2 (ps)
    Hold buffers routed: 9422, 686.9 um2 of 15677.1 um2 of cells (4.38%)
    ECO: 15 clock nets split
    [INFO RSZ-0034] Found 82 slew violations.
    [INFO RSZ-0038] Inserted 89 buffers in 83 nets.
    [INFO RSZ-0094] Found 87 endpoints with setup violations.
    [INFO RSZ-0051] Resized 181 instances: 38 up, 0 up match, 0 down, 143 VT
    [INFO RSZ-0046] Found 1287 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 771 hold buffers.
    Slack repaired slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack repaired fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    ECO: wires of 95920 nets removed

Release 1.0's database read -17.9 ps of setup and -29.7 ps of hold at the same
point (run 10), and its repair split 21 clock leaf nets where release 1.1's
splits 15. The worst setup path before repair ended at a write-data pin of
``data_store.macro[3]``, and the repair's last worst path at
``ingress.compare_hdr[79]``.

The reroute in a fresh session converged to no violation, its detailed
routing in 1 h 48 min with a peak of 37.9 GB.
The report session then read::

    Slack after ECO slow: setup WNS -22.7 TNS -51.8, hold WNS 0.0 TNS 0.0 (ps)
    Slack after ECO fast: setup WNS 0.0 TNS 0.0, hold WNS -9.0 TNS -15.5 (ps)
    Hold buffers after ECO: 10193, 743.1 um2 of 15982.9 um2 of cells (4.65%)

Release 1.0 read -28.7 ps and -4.4 ps here (run 10). As there, the reroute
moves every wire, so the slack that the repair session met with 10 ps of
margin opens again by a few tens of picoseconds.

Swap stage
----------

The swap stage changed the threshold voltage of 8 cells for setup and 6
flip-flops of the read-ahead windows for hold, with no pin or wire moved::

    Slack setup swap round 0 slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack hold swap round 0 fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    audit: 223586 instances, 0 off-list in .../eco1/5_route.odb
    cell_mix: SLVT share 4.0% (3940 of 97697 cells), within the limit of 35%
    cell_mix: hold-buffer area 5.1% (743.07 of 14570.51 um2), within the limit of 8%

Final stage and the project's own scripts
-----------------------------------------

The final stage wrote the GDS and the netlist::

    audit: 223586 instances, 0 off-list in .../eco1/6_final.odb
    audit: 97705 instances, 0 off-list in .../eco1/6_final.v
    cell_mix: SLVT share 4.0% (3940 of 97697 cells), within the limit of 35%
    cell_mix: hold-buffer area 5.1% (743.07 of 14570.51 um2), within the limit of 8%

In a clean clone of commit cb0f4ab with the build folder of this run, every
stage of release 1.1 found its inputs unchanged. The project's own scripts of
``make eco1-signoff`` all passed there: the cell-list audit of the final
database and netlist, the SLVT share and hold-buffer area, the floorplan and
scan check (8 chains of 2,213 or 2,214 flops, all 17,711 flops on them), the
shift simulation (``SCAN SHIFT PASS: 8 chains, 2310 cycles``) and its failing
case, and the four-state check of the patched RTL (``XCHECK PASS: 672
cycles``).

.. image:: images/14-routed.png
   :width: 100%

The picture shows release 1.1's final database coloured by unit, as in run
10's record. The units stand where release 1.0's do.

Sign-off
--------

``signoff run signoff/vtmp_eco1.toml -j 12 --record`` ran in the same clone
with sign-off command 1.6d, in 65 minutes. Its verdict is **SIGNOFF FAIL**,
with 26 checks passed and the electrical and IR checks failed. Because the
run failed, its figures were not committed to ``runs/signoff.csv``, and the
release run was not started. The electrical check::

    FAIL  electrical   7 of 13 items passed, 1662 s
            fail slew/func/SS: 29 pins over; worst place14147/A 0.4038 ns (at most 0.32), place14146/A 0.4031 ns (at most 0.32)
            fail slew/func/TT: 15 pins over; worst place14147/A 0.3753 ns (at most 0.32), place14146/A 0.3746 ns (at most 0.32)
            fail slew/func/FF: 15 pins over; worst _096242_/B 0.3699 ns (at most 0.32), _080620_/B 0.3699 ns (at most 0.32)

The shift mode gives the same pins. At SS the pins sit on a few long nets and
on the scan-enable pins of ``data_store.macro[1]``'s registers. ``net14147``
runs from a ``BUFx3`` at x = 105 um to four buffers at x = 29 to 31 um, and
``net24355`` from a ``BUFx16f`` at (136, 87) um to three gates at (30, 48) um.
The ECO stage's repair session repairs slew with a margin of 10% on the
routed wires, and its reroute then routes every net again, so a net whose new
route is longer can end over the limit. Release 1.0's worst slew after the
same stages was 310.4 ps (run 10).

Every other measured check passed. Setup and hold are met in both modes at
every corner (slack check, 36 of 36 items), with worst slacks of::

    func   setup  SS +0.5 ps   TT +160.6 ps   FF +230.7 ps
    func   hold   SS +19.4 ps  TT +13.8 ps    FF +0.9 ps
    shift  setup  SS +866.9 ps, hold as in func

The frozen check (4 of 4) holds ports, pins, pin order and outline to
release 1.0's database. LVS, DRC, routing, equivalence, crossings, the bench
(16 of 16 runs), coverage, mutants, the gate-level simulation (24 of 24),
clocks, constraints and power passed as well. The goals passed, among them
``readahead_lead`` with 0.4 reads a cycle, no fill wasted and 333 hits.
Power on the workload at TT is 59.1 mW, against release 1.0's 58.8 mW.

The IR check fails on VSS::

    FAIL  ir           1 of 2 items passed, 3894 s
            fail drop/VSS: 2.6007 % (at most 2.5), 18.2 mV at delaybuf_26_clk (45.576, 122.04)

VDD drops 1.80% at worst, at ``rspq.ring[0].metadata.sram`` (45.5, 133.9) um.
Release 1.0 read 1.95% on VDD and 1.72% on VSS (run 10). Both worst points
lie beside the north-west macros, and the cause of the higher VSS drop is not
analysed yet.

Hand-off views
--------------

``make eco1-handoff`` wrote the views from the same database in about 12
minutes. Each hand-off SDC reproduced the committed SDC's port slacks to 0.0
ps in both modes at every corner. The models' setup, hold and latest output
change are within 34.6 ps of the block's at SS, 25.9 ps at TT and 21.4 ps at
FF, and the earliest output change differs by up to 461.4 ps at SS. The
views are of a database that fails sign-off.

Still to run
------------

* A repair of the slew misses on the routed database that routes only the
  nets that it changes, and an analysis of the VSS drop.
* Then the sign-off of ``vtmp_eco1`` with ``--record``, its release run and
  the hand-off views again, and the before-and-after table against run 10.
