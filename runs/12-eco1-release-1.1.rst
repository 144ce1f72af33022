Run 12: ECO 1 on release 1.0's final database
==============================================

Run 12 finishes release 1.0's rebuild from run 11 and takes ECO 1 through
routing, repair and the final stage on release 1.0's final database, then
signs off both levels.

Release 1.0 rebuilt to the end
------------------------------

Release 1.0's ECO stage, which run 11 left in its reroute, completed in
1 h 47 min, and the swap and final stages followed. Every stage printed the
figures of run 10's record::

    Slack after ECO slow: setup WNS -28.7 TNS -101.3, hold WNS 0.0 TNS 0.0 (ps)
    Slack after ECO fast: setup WNS 0.0 TNS 0.0, hold WNS -4.4 TNS -14.9 (ps)
    Hold buffers after ECO: 9740, 710.1 um2 of 15843.8 um2 of cells (4.48%)
    Slack after swaps slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    audit: 95266 instances, 0 off-list in .../base/6_final.v
    cell_mix: SLVT share 4.2% (3967 of 95258 cells), within the limit of 35%
    cell_mix: hold-buffer area 5.0% (710.08 of 14310.88 um2), within the limit of 8%

The final netlist has the 95,266 instances of run 10.

A second stop in detailed routing
---------------------------------

Run 11's record gives the first attempt on the final database, which stopped
in the detailed router's third pass on an untouched flop's scan-enable pin
beside a new cell. The stage then routed the nets of the cells beside the
patch too, 11,484 nets in all. The router stopped at the same place, on
another flop's scan-enable pin::

    [INFO DRT-0199]   Number of violations = 1791.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin data_store.macro\[1\].entry_data\[0\]\[107\]$_DFFE_PP_/SE does not have access point

On the trial's placement that flop is 1.9 um from the nearest new cell, so
nearness alone does not explain it. Both pins are the scan enables of
``SDFHx1`` flops, whose pin has an M2 strip 1.02 um long across the cell,
where most pins are M1 alone. So the stage now also routes again the nets on
every pin with an M2 shape of 0.5 um or more. In the library those are 80
pins, on 696 nets of the design, 541 of them named as scan-enable nets::

    ECO 1: 6990 cells within reach of 1407 changed cells, on 11468 nets
    ECO 1: 80 library pins with a long M2 shape, on 696 nets
    ECO 1: 11982 nets to route

Nets that the global router never saw
-------------------------------------

With those nets destroyed too, the detailed router passed its third pass and
converged to no violation in 1 h 40 min (peak 39.8 GB). The stage's own check
then found nets left unrouted, and since it ended the session before writing
the database, the routing was lost. The stage now writes the database first
and lists the nets.

The platform's small example design showed the cause. A net that the patch
makes before the incremental global route opens is unknown to the global
router, and reconnecting one of its pins gets it no guide, so the detailed
router leaves it out. Destroying a net inside the incremental route had
crashed the global router (run 11), so the patch still makes every edit
first. The stage then moves the pins of every net without a guide to a new net
of the same name, made inside the incremental route, and destroys the old one
after the route closes. On the example design, with one buffer added and 105
nets routed again, the new net got its guides and the design routed with no
violation and no unrouted net.

Release 1.0's sign-off on the rebuilt database
----------------------------------------------

The project's own scripts passed on the rebuilt database in a clean clone of
commit 0b2b236 (the cell-list audits, the cell mix, the floorplan and scan
check with 8 chains traced, the shift simulation and the four-state check,
each with its failing case). A first sign-off run there was killed by the
kernel for memory beside the ECO's detailed routing. With the machine free,
``signoff run signoff/vtmp.toml -j 12 --record`` in the same clone at commit
eaa0018, whose release 1.0 files are unchanged, gave::

    SIGNOFF PASS vtmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It took 24 minutes, and the figures that it wrote to ``runs/signoff.csv``
left the file unchanged, so the rebuild reproduces release 1.0 exactly.

The fourth attempt and a port net
---------------------------------

The fourth attempt remade the patch's 1,407 new nets inside the incremental
route, and its detailed router passed three passes (33,228, 2,804 and 1,764
violations) without a stop on a pin. After the fourth pass, in its own check
of connectivity, it stopped::

    Error: emu_adv_valid 1 pin not visited #guides = 109
    [ERROR DRT-0206] checkConnectivity error.

``emu_adv_valid`` is an input port's net, routed again because its input
buffer ``input71`` abuts a new cell. The router did not reach the port's pin.
So the stage now keeps the wires of every net on a port, among both the
neighbours' nets and the nets on long M2 pins. This change has not run yet.

What came next
--------------

ECO 1's routing with the port nets kept never ran. The repairs that release
1.1 then took up add flip-flops, so release 1.1 is laid out anew by release
1.0's flow, and run 13 begins that. The ECO stage's scripts stay in the tree
at the commit that the README names.
