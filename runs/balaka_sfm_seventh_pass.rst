balaka_sfm seventh pass: the partition's crossbar pins on its north edge
========================================================================

The sixth pass found the north half of the die nearly empty at the cut x = 170 um, because every
partition pin stands on the partition's south edge, so that the crossbars' ends lie in the south and middle
channels (``runs/balaka_sfm_sixth_pass.rst``). This pass moved the crossbar pins to the partition's north
edge, built the partition with that pin plan, and placed the top in three floorplans that use it. Each was
judged by a global route of its placement with the top's router settings and no extra iterations (``make
grt-probe DB=.../3_place.odb``, one thread, eight for top-g14), against the same route of top-g11's placement. None came out
better, so the specification's pin plan stays (44e660f), and the partition's database stays
eco_moves_bal4.

The partition with two pin edges
--------------------------------

At a2cacdb the partition keeps rec, reset and vrd on its south edge and puts scan, key, cfg, lookup, clock,
bank, event and stat on its north edge, the edge of the macros, on M5 over them. A first build with
``rst_n`` on the north edge missed setup by 49.9 ps at placement on ``rst_n`` to
``u_record_input/rec_ready``, which the reset clears directly, so the reset went back to the south edge
before the build that counts (run lane-mid, ``make final-sfm_lane VARIANT=mid``, 6 threads on cores 0 to
5, synthesis as lane-bal4).

.. list-table::
   :header-rows: 1

   * - figure (flow's timer)
     - lane-bal4
     - lane-mid
   * - setup after detailed placement
     - +3.7 ps
     - -17.5 ps
   * - setup after the tree and repair
     - +1.3 ps
     - -0.5 ps
   * - detailed route
     - 1 h 50 min, 0 violations, 206,273 um
     - 1 h 14 min, 0 violations, 205,067 um
   * - setup at the end of the flow
     -
     - +1.75 ps

The floorplan check passes on lane-mid's placement with the pin edges of a2cacdb and fails on lane-bal4's
(``FAIL 267 signal pins off their edge``). The partition's views for the top were written from lane-mid's
tree database (``make lane-abstract DB=.../mid/4_cts.odb``, into a folder of their own), with ``SYMMETRY
X`` in the LEF for the mirrored row.

Three floorplans
----------------

.. list-table::
   :header-rows: 1

   * - run, commit
     - floorplan
   * - top-g12, a2cacdb
     - north row mirrored, so that every lane's crossbar edge faces the middle channel; the capture buffers
       of lanes 0 to 5 fenced in the middle channel beside their lane (south row in its lower half, north
       row in its upper half); the capture buffers of lanes 6 and 7 fenced west of the corner and the
       arbiters of banks 6 and 7 in the vertical channel below it; the north row's verdicts in the north
       channel to verdict buffers at the north end of the west channel
   * - top-g12b, c713df9
     - as top-g12, with the arbiters of banks 6 and 7 left to global placement
   * - top-g13, d8324d0
     - every lane unflipped: the south row's crossbar in the middle channel, the north row's in the lower
       half of the north channel, the key store, threshold controller and timers in its upper half, the
       north row's verdicts in the middle channel as before

The mirrored row of top-g12 needs a row pitch that puts the mirrored lane's VDD groups on the south row's
2.56 um supply grid. The lane's lowest VDD group is centred 2.384 um above its origin, so the pitch is
136.028 um, the middle channel 11.288 um and the box 568.512 x 284.58 um (1.9977:1). The top's grid then
made the same 38,112 VDD and 37,050 VSS stacks to the lanes' M6 wires as top-g11's.

Before top-g12 was placed, the change was reviewed on paper against the requirements and the plan. The
review found two faults. Lanes 6 and 7 face only the strip of the middle channel below the packet buffer,
5.58 um high (358 tracks), so with their capture buffers there all eight response buses and, with the
arbiters of banks 6 and 7 beside their banks, all nine request buses would cross the corner, about 914 wires
against 845 tracks. And the broadcast buses alone, 766 wires, exceed the middle channel's 724 tracks at the
cut, so they need the free M6 tracks over both rows as well. The corner fences of top-g12 answer the first.

Global route of the placement
-----------------------------

Overflow of the global route of each placement, no extra iterations:

.. list-table::
   :header-rows: 1

   * - layer
     - top-g11
     - top-g12
     - top-g12b
     - top-g13
   * - M2
     - 127,362
     - 177,035
     - 172,287
     - 132,204
   * - M3
     - 6,289
     - 68,827
     - 12,061
     - 16,990
   * - M4
     - 153,871
     - 162,174
     - 154,620
     - 151,239
   * - M5
     - 2,576
     - 31,404
     - 7,530
     - 6,999
   * - M6
     - 115,874
     - 139,995
     - 138,901
     - 137,093
   * - M7
     - 3,154
     - 26,690
     - 9,772
     - 8,562
   * - total
     - 409,126
     - 606,125
     - 495,171
     - 453,087

After the tree (``make grt-probe DB=.../4_cts.odb``) top-g12 overflows by 941,832 and top-g13 by 574,691,
against 467,422 for top-g11.

``make congestion-bands-balaka_sfm REPORT=...`` (``flow/congestion_bands.py``, new in this pass) adds up the
overflow of the congested gcells in each router report by band of y and by column of 57 um. On top-g12 the
arbiters of banks 6 and 7 filled the vertical channel below the corner with their own wires: the south
row's band between x = 285 and 399 um carries 62,660 of vertical overflow, against 2,818 on top-g11 and
6,346 on top-g12b, which leaves those arbiters unfenced. In top-g13, against top-g11:

.. code-block:: text

   horizontal overflow by band   top-g11   top-g13
     south                          4801      3171
     south_row                     14063     12732
     middle                         1964      2953
     north_row                      4856      5209
     north                          1690      2308
   vertical overflow by band
     south_row                      3709      4760
     middle                         2907      3233
     north_row                      5106     12325

Moving the crossbar edge moves the broadcast buses from one pair of channels to another but does not make
them fewer. The south half loses some horizontal overflow in top-g13, the middle channel and the north
half take it, and the hops between the channels add vertical overflow over the north row, chiefly at its
west end and beside the corner. What limits the top is the number of wires that cross the die, so the next
attempt has to remove wires: responses without the tags that a capture buffer can keep itself, and
verdicts that cross in two beats. Neither was made in this pass.

What crosses the south channel
------------------------------

``make route-cut-balaka_sfm VARIANT=g11`` (``flow/route_cut.tcl``) follows the 628 nets that cross x = 170 um
in the south channel of top-g11 to the units at their ends. 192 of them are port 3's records
(``rec3_data``, ``rec3_valid``), which run from their die pins to the pins of lane 3:

.. code-block:: text

   == south
      192  port -> lane port
       85  lane -> {g_capture[i].u_capture}
       81  lane -> {g_verdict[i].u_verdict}
       57  lane -> {g_bank[i].u_arbiter}
       41  u_key_store -> lane

The die pins of ports 2 and 3 share column 1 in port order, port 2 in its west half and port 3 in its east
half (x = 173 to 223 um), while both lanes, as copies, have their record pins at x = 126 to 196 um. Each of
port 3's records therefore runs about 47 um west along the south channel before it climbs over lane 2 on
M7, across the cut at the middle of the column, and ports 1 and 5 do the same in columns 0 and 2. With the
north row mirrored about the y axis and the partition's record pins narrowed to the west half of its south
edge, the record pins of both lanes in a column would stand over their own port's die pins and the
records would run straight north.

That was tried last (006b1f6). The partition gives its record group the west half of its south edge and
the other groups the rest in proportion, as before (run lane-recw, placement and the tree on 8 threads,
setup +1.5 ps and hold +9.6 ps after the tree and repair, against +1.3 and +9.0 on lane-bal4). The top
mirrors the north row about the y axis (its M5 pins stay on the top's tracks, 552 of 552 shapes on
u_lane1), and each port's die pins take the half of the column over its lane's record pins (run top-g14,
placement on lane-recw's tree views, 8 threads). Its placement overflows by 461,838 (M2 161,024, M3 13,180,
M4 154,536, M5 7,412, M6 118,049, M7 7,637), against 409,126 for top-g11:

.. code-block:: text

   horizontal overflow by band   top-g11   top-g14
     south                          4801      6663
     south_row                     14063     15384
   vertical overflow, x = 0 to 57 um
     south_row                       180      6851
     north_row                      1212     14072

The mirrored lanes put their crossbar, key and configuration pins in the west part of each column, so
lane 1's meet the west channel's verdict and register traffic, and the crossbar ends of the two rows no
longer stand one over the other. d11f05e takes the change out again.

Not run in this pass: the tree of top-g12b and top-g14, detailed routing of any of the four, and the
partition's ECO and sign-off on lane-mid, which the pin plan of 44e660f no longer builds.
