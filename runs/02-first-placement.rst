Run 02: first placement at full size
====================================

The first placement ran on the netlist of run 01 at ``STREAMS`` = 16
(80,223 cells, 17,169 flip-flops) with the designed floorplan: a core of
248.35 x 164.16 um (die 252.71 x 168.48 um) sized for 52% utilisation, the
six 256x128 macros in pairs along the south edge, the metadata macros stacked
in the north-west, scan flops swapped in before placement.

First attempt
-------------

The first attempt used channels between the macro pairs with placement
blockages of 50% density. Global placement and resizing went through, and
detailed placement then stopped::

    [INFO DPL-0035]  data_store.macro\[3\].entry_data\[2\]\[38\]$_DFFE_PP_
    ...
    [ERROR DPL-0036] Detailed placement failed.

All 835 cells that could not be legalised were write-buffer flip-flops of
the data store, packed by global placement into the channels beside the
macros' pins at x 60 to 143 um. The partial blockages let global placement
fill the channels past what the rows there can hold. We made the channel
blockages soft (no cell may be placed there, buffers aside), which the next
attempt used.

Second attempt
--------------

With soft channel blockages, detailed placement legalised every cell with
no one-site gap. Global placement took 20 min 52 s, most of it in the
timing-driven repair. Placed timing at the slow corner, with placement
parasitics and ideal clocks, read::

    worst slack max -337.94
    tns max -212260.97

Every failing path starts at the ingress decode register. The worst runs
from ``ingress.decode_hdr`` through the read-ahead window compare, the entry
state read, the ring readiness and the allocation into the header build
register ``ingress.build_hdr``, 22 to 28 logic levels of OR4 and AND5 chains
(about 1,270 ps against 940 ps), with a round trip of about 190 um between
ingress in the north-west and the read-ahead compare in the middle of the
north half. The worst endpoint groups were the header build (-375 ps), the
read-ahead entry states and its LRU matrix (-314 ps), the response queues'
allocation buffer (-293 ps) and the clock-gate enables of wide registers
(-285 ps). The release read path through the macros and the bank mux to the
west pins did not appear among the failures.

Placement cannot recover 300 ps of logic depth, so the decode stage is split
in the RTL, using the sixth forward stage that the latency limit allows.

.. image:: images/02-placement.png
   :width: 600

The picture shows the second attempt's placement, registers coloured by
unit (ingress red, read-ahead orange, response queues green, data store
blue, receive steering pink, transmit framer brown, register block yellow)
and unnamed logic grey.

.. list-table::
   :header-rows: 1

   * - attempt
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - first
     - global placement, detailed placement failed
     - -375
     - -240
     - 1,895
   * - second
     - detailed placement
     - -338
     - -212
     - not counted
