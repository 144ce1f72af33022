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
with sign-off command 1.6d. It fails on the electrical check::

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
