balaka_sfm tenth pass: the overflow of the top by bus and by unit
=================================================================

Nine different attempts have left the top unroutable (``signoff/pending``, row ``balaka_sfm:routing``).
This pass measured how much of the global-route overflow each bus and each unit of the top carries, to
judge which change of the plan could make it route before any of them is made.

Method
------

``make grt-probe`` routes a saved database of the top with the flow's router settings. From 41d5a26 it
can take buses or units out of the route first (``flow/global_route_probe.tcl``). ``DETACH`` names
partition pins, and every net that the pin reaches through buffers and inverters loses its pins.
``DETACH_UNITS`` names instances, and every net that joins only those instances loses its pins, as if the
units stood inside the partitions. Cells stay where the placer put them, so the figures show the wires'
share of the overflow for that placement and not the result of a new placement. A pattern that matches
no pin or no net stops the probe (seen with ``u_lane*/no_such_pin`` and ``no_such_unit*``).

Every probe read ``4_cts.odb`` of top-g16 (RTL of 121fc78) and ran with no extra iterations on 3 threads,
about 20 s of routing each. The probe with nothing taken out gives 510,959, against 510,802 in the flow's
global route of the same database.

Results
-------

.. list-table::
   :header-rows: 1

   * - taken out
     - nets
     - overflow
     - M2, M4, M6
     - wire (um)
   * - nothing
     - 0
     - 510,959
     - 167,029, 185,066, 145,427
     - 1,894,681
   * - request index bits 18 to 35 of every lane (a request over two cycles)
     - 1,214
     - 438,544
     - 138,420, 157,794, 130,475
     - 1,781,454
   * - the same and the records of ports 1, 3 and 5
     - 2,572
     - 395,616
     - 131,073, 149,609, 105,530
     - 1,660,452
   * - the same and verdict bits 36 to 71 of every lane (a verdict over two cycles)
     - 3,416
     - 309,283
     - 101,291, 113,580, 86,034
     - 1,580,606
   * - every request and merged request (``lookup_req_*``, ``bank_req_*``)
     - 4,235
     - 338,012
     - 106,287, 120,094, 101,018
     - 1,565,096
   * - every response, credit and sweep pin (``bank_rsp_*``, ``lookup_rsp_*``, ``lookup_credit``)
     - 2,203
     - 324,306
     - 105,915, 116,385, 93,868
     - 1,670,944
   * - both crossbars
     - 6,438
     - 187,776
     - 56,637, 65,883, 58,647
     - 1,337,829
   * - every signal pin of the partitions but the clock
     - 15,816
     - 60,149
     - 27,129, 13,475, 16,406
     - 891,393
   * - the arbiters' own nets and the merged requests (arbiters inside the partitions)
     - 21,642
     - 362,896
     - 122,319, 119,983, 109,691
     - 1,517,247
   * - the same, the request and verdict halves and the odd ports' records
     - 25,036
     - 188,119
     - 62,816, 62,403, 55,094
     - 1,204,314
   * - the arbiters and capture buffers inside the partitions
     - 26,879
     - 302,692
     - 105,234, 100,325, 86,856
     - 1,406,829
   * - the same, the request and verdict halves and the odd ports' records
     - 30,273
     - 147,009
     - 49,420, 51,725, 38,183
     - 1,092,199

``make congestion-bands-balaka_sfm`` on the probe without any partition pin puts its overflow in the north
channel at x = 57 to 114 um, where the threshold controller, key store and timers stand in a strip of the
north fence, and vertically in the channels between columns 2 and 3, where the arbiters of banks 4 and 5
stand. The top's own logic therefore overflows its channels at this placement even with no crossbar.

Conclusion
----------

No single change of the list routes the top, and neither does the largest combination that was probed:
the arbiters and capture buffers moved into the partitions, requests and verdicts sent over two cycles and
the records of the odd ports taken out altogether still leave 147,009 of overflow, 29% of the present
figure. Of the present 510,959, the crossbars carry about 323,000 and the partition pins about 451,000,
and the top's own cells leave 60,149 with no partition pin connected. Routing the top within the
specification's 12 um channels therefore needs a change of the plan itself, such as fewer or narrower
crossbar buses together with the top's logic moved out of the channels, or more routing capacity than the
channels and the reserved quarter of M6 give. Either changes the architecture and needs its own review
before RTL is written.

Not run
-------

The same probes with 50 extra iterations of the global router (nothing taken out, every partition pin,
both crossbars, and the largest combination) and two probes that take the arbiters' or the north
controllers' nets out as well as every partition pin were started on 3 threads and 1 thread and stopped
before they ended, so the table has no figure after the router's own overflow repair. No new placement was
made, so how the placer would use the freed capacity is not measured.
