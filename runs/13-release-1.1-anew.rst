Run 13: release 1.1 laid out anew, to global routing
====================================================

Run 13 rebuilds release 1.0's database on a new machine, and starts release
1.1's own layout with the four repairs of release 1.1 in its RTL patch
(the specification, section Repairs). It is not a sign-off run. Every stage
used eight threads.

Why release 1.1 leaves the ECO stage
------------------------------------

ECO 1's stage places the pending hit on release 1.0's routed database and
keeps the clock tree and the scan chains, so it adds no flip-flop. The
repairs need 45 new flip-flops: 40 snapshot registers that carry the core's
configuration to the reload, ``order_wait`` (four bits) in ingress, and a
third bit of ``fill_wait`` in the read-ahead buffer. A new flop needs a clock
tree sink and a place on a scan chain, which the stage cannot give it. So
release 1.1 now runs release 1.0's own stages on the patched copy, from
synthesis, under ``build/eco1/flow`` (``make eco1-final``). The floorplan
script fixes the outline and the pins, so the ``[frozen]`` table keeps
release 1.0's ports, pins, pin order and outline, and no longer its clock
tree.

Release 1.0 rebuilt
-------------------

``make final`` ran from committed files with an empty build folder. Every
stage printed run 10's figures::

    Slack routed slow: setup WNS -17.9 TNS -252.2, hold WNS 0.0 TNS 0.0 (ps)
    Slack routed fast: setup WNS 0.0 TNS 0.0, hold WNS -29.7 TNS -214.9 (ps)
    Slack after ECO slow: setup WNS -28.7 TNS -101.3, hold WNS 0.0 TNS 0.0 (ps)
    Slack after ECO fast: setup WNS 0.0 TNS 0.0, hold WNS -4.4 TNS -14.9 (ps)
    Hold buffers after ECO: 9740, 710.1 um2 of 15843.8 um2 of cells (4.48%)
    Slack after swaps slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after swaps fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    audit: 95266 instances, 0 off-list in .../base/6_final.v
    cell_mix: SLVT share 4.2% (3967 of 95258 cells), within the limit of 35%
    cell_mix: hold-buffer area 5.0% (710.08 of 14310.88 um2), within the limit of 8%

Detailed routing took 1 h 44 min and the ECO stage 1 h 45 min, of which its
router took 1 h 33 min (peak 37.9 GB), and the whole rebuild 4 h 26 min, with
the bench's builds of this run beside it. Its sign-off did not run
again in this run, since run 12 signed off the same figures.

The bench runs of both releases changed in ``design.json`` during this run,
and the synthesis digest then covered that file, so every stage of the
rebuilt database counted as stale. Synthesis reads only the file list, which
the digest still covers by name and content, so the digest now leaves the
design file out. The rebuilt database's digests were written again with
``make final ORFS=true``, which runs no tool, and ``make final`` then found
every stage's inputs unchanged.

Release 1.1 to global routing
-----------------------------

Synthesis of the patched copy gives 82,823 cells, against 81,109 for release
1.0. After placement, with ideal clocks and placement parasitics, the worst
setup slack at SS was -17.9 ps (TNS -67.4 ps) with the three read-ahead,
ingress and write buffer repairs and before the others, where release 1.0's
database read -14.5 ps (TNS -31.7 ps) at the same stage. The worst paths ran
into ``readahead.decide_match`` and ``decide_inside``, as in release 1.0, and
into ``ingress.waiting_due``.

With every repair in, the clock tree stage closed both checks in both modes::

    Slack after repair slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Hold buffers after repair: 8169, 595.5 um2 of 14283.1 um2 of cells (4.17%)
    Slack shift after repair slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack shift after repair fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 (ps)
    Hold buffers shift after repair: 8743, 637.4 um2 of 14324.9 um2 of cells (4.45%)

Release 1.0's tree stage left -46.3 ps of setup at SS (run 09), so release
1.1 starts routing with more margin.

Global routing found no overflow on any layer, with 1,100,671 um of wire
against release 1.0's 1,078,886. The route stage's repair then read::

    Slack global route slow: setup WNS -142.3 TNS -6763.6, hold WNS -0.5 TNS -0.5 (ps)
    Slack global route fast: setup WNS 0.0 TNS 0.0, hold WNS -35.0 TNS -1027.8 (ps)
    Slack after repair slow: setup WNS -9.7 TNS -18.0, hold WNS 0.0 TNS 0.0 (ps)
    Slack after repair fast: setup WNS 0.0 TNS 0.0, hold WNS -11.8 TNS -25.9 (ps)
    Hold buffers after repair: 9422, 686.9 um2 of 14491.3 um2 of cells (4.74%)

Release 1.0's database read -5.3 ps of setup and -27.4 ps of hold at the same
point, with 8,900 hold buffers (4.56%), and its ECO and swap stages closed
both. Detailed routing of release 1.1 was started and did not finish within this
run, so it has no result here.

.. image:: images/13-clock-tree.png
   :width: 100%

The picture shows release 1.1's cells after the clock tree, coloured by unit
as in run 10's record. The units stand where release 1.0's do: the macros
along the south edge and in the north-west, ingress along the west edge and
across the north, the read-ahead windows in the west half, and the data
store's write buffers around the macros.

Still to run
------------

* Release 1.1's detailed routing, the ECO and swap stages, and the final
  stage.
* The project's own scripts on its layout, the sign-off of ``vtmp_eco1``, its
  release run, the hand-off views and the before-and-after table against
  run 10.
* Coverage and mutants of release 1.1.
