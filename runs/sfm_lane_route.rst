sfm_lane to GDS with the stock clock tree
=========================================

The placed partition of lane-place-2 was taken on through the clock tree, global and detailed routing, fill
and GDS (``make final-sfm_lane``, 52 min 46 s on cores 0 to 5) to see how far placement carries and what the
first full pass must fix. The clock tree is the flow's stock tree with the clock wire estimated on M5; the
project's own tree and its balancing are not built yet.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 210091 um.
   Total number of vias = 380198.
   Design area 6634 um^2 55% utilization.
   finish report_wns
   wns max 0.00
   worst slack max 2.44
   227.31 setup skew
                                -46.82   slack (VIOLATED)

.. list-table:: Placement against the routed partition (flow's own timer, SS, after the tree)
   :header-rows: 1

   * - figure
     - placement
     - routed
   * - worst setup slack
     - +15.6 ps (ideal clocks)
     - +2.4 ps
   * - worst hold slack
     - +1.8 ps (ideal clocks)
     - -46.8 ps
   * - clock skew
     - ideal
     - 227 ps (latency 124 to 322 ps)
   * - router violations
     - not routed
     - 0

The hold miss is on the path from the ``rst_n`` pin to the lane's reset register and on record inputs, whose
minimum input delay is 0 while their registers sit late on the stock tree. The skew is almost three times the
80 ps limit, with the engines' clock gates early and the port registers late. Both point at the same fix: the
project's own tree, balanced with the gated branches, before any further hold repair. The figures come from the
flow's final report, not from the sign-off command, so they are estimates until a whole sign-off run reads
the extracted parasitics.

Not run: the rule report on the routed wires, the project's skew and insertion script, DRC and LVS through
the sign-off command, and a whole sign-off run.
