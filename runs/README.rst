Runs
====

One row a run that reached a stage worth recording. WNS and TNS are setup at
the slow corner; before the clock tree they come from placement parasitics
with ideal clocks. Hold, overflow and DRC counts exist only from the clock
tree and routing on; a dash means the run did not reach the stage that
measures them. Instances are those that the cell-list audit counted, taps and macros
included. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - 01
     - f153c76
     - synthesis, STREAMS 8, 16 and 24
     - +28 (16, ideal)
     - 0
     - -
     - -
     - -
     - 10,835 (16)
     - 79,956 cells (16)
   * - 02
     - f153c76
     - detailed placement
     - -338
     - -212
     - -
     - -
     - -
     - 12,167
     - 86,278
   * - 03
     - c33c9cc
     - detailed placement
     - -72
     - -1.9
     - -
     - -
     - -
     - 11,842
     - 81,194
   * - 04
     - 48eda0a
     - detailed placement, scan stitched
     - -37
     - -0.12
     - -
     - -
     - -
     - 11,844
     - 81,238
   * - 05
     - 48eda0a
     - detailed routing, pass 35 (ended with an error)
     - -19.5 after the tree; -242 at global route
     - -0.09; -8.6
     - -24.4 (SS), -51.2 (FF)
     - 0
     - 1 router violation from the seventh pass on; no database written
     - 13,799
     - 98,953
   * - 06
     - 1f7a3b7 (frozen)
     - clock tree and repair (stopped)
     - -30.3 after the tree
     - -0.07
     - -31.9 (SS), -55.4 (FF)
     - -
     - -
     - 14,427
     - 104,607
   * - 07
     - 1f7a3b7 (frozen)
     - GDS and the first whole sign-off run (SIGNOFF FAIL)
     - -96 at sign-off; -84.5 at global route
     - -2.82
     - -17 (SS), -49 (FF) in func; -177 (SS) in shift
     - 0
     - 1 router violation; 448 deck markers in 4 rules
     - 14,824
     - 103,096 in the netlist
   * - 08
     - 1f7a3b7 (frozen)
     - clock tree, stopped at global routing
     - 0 after the tree
     - 0
     - -47.9 (FF) after the func repair; met after the shift session
     - -
     - -
     - 14,977
     - 105,726
   * - 09
     - 1f7a3b7 (frozen)
     - GDS and sign-off (SIGNOFF FAIL); ECO stage not completed
     - -17.9 at sign-off; -5.3 at global route
     - -0.25
     - -29.7 (FF), -20.6 (TT) in both modes
     - 0
     - 0 router violations; 0 judged deck markers
     - 14,225
     - 94,311 in the netlist
   * - 10
     - 1f7a3b7 (frozen)
     - run 09's routing, then ECO, swaps, GDS and sign-off (SIGNOFF PASS)
     - +1.2 at sign-off; -28.7 after the ECO's reroute
     - 0
     - +1.0 in both modes
     - 0
     - 0 router violations; 0 judged deck markers
     - 14,311
     - 95,266 in the netlist
   * - 11
     - 1f7a3b7 (frozen), with ECO 1's patch
     - release 1.0 rebuilt to routing; ECO 1's patch placed on the routed
       database, routing stopped for memory
     - -17.9 at routing, as run 10
     - -0.25
     - -29.7 (FF) at routing, as run 10
     - 0
     - -
     - -
     - 1,407 cells added and 785 removed by the patch
   * - 12
     - 1f7a3b7 (frozen), with ECO 1's patch
     - release 1.0 rebuilt to GDS; ECO 1's patch on the final database,
       detailed routing stopped four times (pin access twice, unrouted new
       nets, a port net)
     - 0.0 after swaps, as run 10
     - 0
     - 0.0 after swaps, as run 10
     - 0
     - -
     - 14,311
     - 95,266 in release 1.0's netlist; 1,407 cells added and 799 removed by
       the patch
   * - 13
     - 1f7a3b7 (frozen), with release 1.1's patch of commit bed8d23
     - release 1.0 rebuilt to GDS, as run 10; release 1.1 laid out anew to
       global routing
     - -9.7 after the route stage's repair (release 1.1)
     - -0.02
     - -11.8 (FF) after the route stage's repair
     - 0
     - -
     - 14,491
     - 101,812 at the clock tree (release 1.1)
   * - 14
     - 1f7a3b7 (frozen), with release 1.1's patch of commit bed8d23
     - release 1.1 routed, through the ECO and swap stages to GDS; its
       sign-off fails on slew (29 pins at SS) and VSS drop (2.60%)
     - 0.0 after swaps (release 1.1)
     - 0
     - 0.0 after swaps (release 1.1)
     - 0
     - 0 router violations
     - 14,571
     - 97,705 in the final netlist (release 1.1)
   * - 15
     - 1f7a3b7 (frozen), with release 1.1's patch of commit bed8d23
     - release 1.1's electrical stage (clock cells off a cut rail, every net
       routed again, slew, setup and hold repaired on global routes) to GDS
     - 0.0 after swaps (release 1.1)
     - 0
     - 0.0 after swaps (release 1.1)
     - 0
     - 0 router violations
     - 14,858
     - 99,136 in the final netlist (release 1.1)
   * - 16
     - 1f7a3b7 (frozen), with release 1.1's patch of commit 8172c16
     - release 1.1 with the order hold of each queue, at a target density of
       0.58: through the electrical stage, 28 pins over the slew limit; the
       slew stage's routing stopped with DRT-1231
     - 0.0 after the electrical stage's swaps (release 1.1)
     - 0
     - 0.0 (FF) after the electrical stage's swaps
     - 0
     - 0 router violations
     - 15,025
     - 229,839 with fill after the electrical stage (release 1.1)
