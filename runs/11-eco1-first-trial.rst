Run 11: release 1.0 rebuilt, and ECO 1's first trial
=====================================================

Run 11 rebuilds release 1.0's database from committed files on a new machine,
and tries ECO 1's patch stage on the routed database that the rebuild's route
stage leaves, ahead of release 1.0's own ECO stage. It is not a sign-off run.
The ECO's final stage and both sign-offs are still to run.

Release 1.0 rebuilt
-------------------

``make final`` ran in a clean clone of commit e8988fd with an empty build
folder, on eight threads. The route stage printed the same figures as in run
10's record::

    Slack routed slow: setup WNS -17.9 TNS -252.2, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -29.7 TNS -214.9 (ps)
    Hold buffers routed: 8900, 648.8 um2 of 15514.3 um2 of cells (4.18%)

The first detailed routing was killed by the kernel for memory at 70% of its
first pass, with 34 GB of its own beside other jobs on the 47 GB machine. The
second took 2 h 02 min (peak 39.2 GB), against 1 h 25 min in runs 09 and 10.
Synthesis took 2 min 19 s, placement 8 minutes, the clock tree 6 and global
routing with its repair 29. Release 1.0's ECO stage then started its full
reroute, and the rebuild's final stage is still to come.

ECO 1's patch
-------------

``make eco1-synth`` synthesised release 1.0's RTL and the patched copy with
release 1.0's script, each once whole and once up to flip-flop mapping. The
release run's netlist equalled the release flow's own, so the register names
hold for the database. ``eco/eco1/cones.py`` then compared the two designs and
wrote the patch::

    patch points changed: 97 (gate 1, register 96)
    release 1.0 cone of the changed points: 2138 cells
    patched RTL cone of the changed points: 2872 cells
    cells copied into the database: 1407
    release nets reused as cone inputs: 292

The patch stage (``eco/eco1/patch.tcl``) on a copy of ``5_3_fillcell.odb``
printed::

    ECO 1: 1407 cells added, 97 pins rewired
    ECO 1: 785 cells removed
    ECO 1: 0 start cells moved, new cells legalised up to 9.8 um from their centres
    ECO 1: 89304 fill cells taken out, 87195 back unchanged
    ECO 1: 2470 nets to route

The new cells (cyan, drawn 1 um larger on each side) lie in the west half,
between the read-ahead entries, the response queues and the release
scheduler at the west edge.

.. image:: images/11-eco1-trial.png
   :width: 600

The placed patch, before routing, went through sign-off's own checks of an
ECO, with the patched RTL's netlist as ``files.synth`` and the trial's start
database as the frozen start (``signoff run --only equiv,frozen``)::

    PASS  frozen       5 of 5 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 195 s

Its figures were 1,407 cells added, 785 removed, none resized and none moved.
The specification's section ECO size and bounds sets the sign-off goals from
them.

Routing, and what it showed
---------------------------

The first attempt stopped with a segmentation fault in the global router's
``updateDirtyRoutes``, at ``global_route -end_incremental``. The patch had
destroyed nets while the incremental global route was open. The stages now
make every edit first and open the incremental route only to mark the touched
nets, and the second attempt passed global routing.

Its detailed routing read 1,046,229 guides and track-assigned 452,712
vertical wires, against 454,118 in the full routing. So the router, even in
the session of the incremental global route, takes up every net that has a
guide, and the stage costs as much as a full detailed routing. The kernel
killed it for memory in its first pass at about 17 GB, beside release 1.0's
ECO stage at about 31 GB.

A test on the platform's small example design then compared two ways.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Detailed routing after one buffer insertion
     - Guides on every net
     - Guides on the 2 touched nets only
     - Guides on the touched nets and the 37 nets that share a global-routing
       cell with them
   * - Vertical wires track-assigned (full routing 1,464)
     - 1,467
     - 4
     - 248
   * - Nets whose wires changed, of 441
     - 7
     - 2
     - not measured
   * - Result
     - 0 violations
     - 4 M1 spacing violations in the first pass, 83 after 64 passes, not
       routed
     - 4 M1 spacing violations through 9 passes, 12 after, stopped

With guides on every net the router reproduced almost every wire, but at full
size that is a full routing of two hours and 39 GB. With fewer guides it
routed only what it was given, but could not clear four spacing violations on
M1 next to the new buffer. So ``eco/eco1/incremental.tcl`` keeps the guides on
every net for now, and the full-size stage needs the memory of a full
detailed routing, with nothing else of that size beside it.

The first attempt on the final database
---------------------------------------

Release 1.0's ECO, swap and final stages then completed on the rebuild, and
``make eco1-final`` ran the patch on release 1.0's final database. The patch
stage printed the same cone figures, 799 cells removed (785 in the trial)
and 2,474 nets to route. The detailed router took up every net again, reached 1,112
violations after its second pass (21 minutes a pass, 39.4 GB at peak), and
stopped in its third::

    [ERROR DRT-1231] Pin rspq.ring\[0\].bypass_word\[58\]$_DFFE_PP_/SE does not have access point

That flop is untouched, and the trial's placement put a new cell in the row
beside it. Its scan-enable net kept its old wire, so the router found no
access point for the pin. ``signoff help closing`` reports the same stop on
untouched nets in an ECO's routing, cleared by destroying their wires too. So
the stage now also routes again the nets of every cell that abuts a new or
moved cell in its row or the rows beside it. On the trial's placement that
is 6,953 cells on 11,418 nets, and the flop's scan-enable net is among them.

Still to run
------------

* Release 1.0's sign-off on the rebuilt database.
* ECO 1's routing, extraction, release 1.0's report and swap stages, the
  repair round, the final stage, the project's own scripts and the sign-off of
  ``vtmp_eco1``.
* The release run of ``vtmp_eco1``, the hand-off views of its database and
  the before-and-after table against run 10.
