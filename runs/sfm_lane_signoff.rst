sfm_lane routed with its own tree, and its first whole sign-off run
===================================================================

Run lane-bal4 took the partition from the RTL of 129473d to GDS with both corners in the flow, the tree
balanced leaf by leaf and the inputs held 50 ps by the top (runs/sfm_lane_clock.rst), in 67 minutes on
cores 0 to 5 (synthesis through placement from lane-bal3, the rest in this run). The router finished with no
violation. A whole run of the sign-off command then read it (``signoff run signoff/sfm_lane.toml -D
variant=bal4``, 26 minutes on 6 cores).

.. code-block:: text

   PASS  slack        36 of 37 items passed, 156 s   (the 37th is an old open item)
        output_setup/func/SS pass 0.006268 ns (at least 0), u_bank/bank_rsp_min[8]$_SDFFE_PN0P_/QN to bank_rsp_min[8]
        hold/func/FF pass 0.005812 ns (at least 0), scan_in[3] to g_engine[0].u_engine/first_state[204]$_DFF_P_/SI
        port_skew/func/SS/clk pass 0.018407 ns (at most 0.04715), u_lookup_requester/lookup_req_index[22]$_DFF_P_/CLK
   OPEN  electrical   9 of 13 items passed
        fail slew/func/SS: 6 pins over; worst g_engine[0].u_engine/_6806_/A2 0.3214 ns (at most 0.32)
        fail slew/func/FF: 9 pins over; worst g_engine[0].u_engine/_6806_/A2 0.3265 ns (at most 0.32)
   drc    deck pass ran 258 rules (36 of 143 windows); 0 wires, vias or pins of the database missing from the GDS
   SIGNOFF FAIL sfm_lane (not signed off): 12 passed; ... open: electrical, record

Every other check that failed did so only on an open item that the run no longer needed, and those rows are
removed. The figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1 (stock tree, flow's timer)
     - lane-bal4 (sign-off command)
   * - worst setup slack, every mode and corner
     - +2.4 ps (SS only)
     - +6.3 ps (func, SS, output ``bank_rsp_min[8]``)
   * - worst hold slack
     - -46.8 ps (SS only)
     - +5.8 ps (FF, ``scan_in[3]``)
   * - register spread (own script, SS and FF)
     - 69.4 ps, 45.8 ps
     - 48.8 ps, 31.5 ps
   * - insertion (own script, SS and FF)
     - 308 ps, 184 ps
     - 324 ps, 189 ps
   * - port registers off the mean (sign-off, SS)
     - not judged
     - 18.4 ps, 0 of 536 over 47.2 ps
   * - utilization with padding, SLVT
     - 55%
     - 58.6% (56.2% without padding), 12.0%
   * - static drop (sign-off, M6 pins as ideal supplies)
     - not judged
     - 0.334% against 0.5%
   * - power on the workload run, TT
     - not judged
     - 40.9 mW, of which the macro model 31.3 mW
   * - coverage, mutants
     - not judged
     - 100% lines and branches, 28 of 30 and 20 of 20

Not met: the slew at 6 pins (SS) and 9 pins (FF) of one net group in ``g_engine[0]``, by up to 6.5 ps, and
the rule for non-leaf clock layers, which the project's rule report finds broken on 13 nets with 2.4 to 4.7 um
of M3 or M4 near their buffers (padding and the reserved M6 tracks show no violation). The figures rest on
the typical-only macro view derated by 10%, so the paths through the macros are estimates. The DRC deck ran
on a sample of 36 windows, as the command draws them. The two surviving mutants change only
``vrd_data`` while ``vrd_valid`` is low (the clock gate of the verdict data opening in reset), which the
specification leaves free, and bit 33 of a mode request's index (row 3), which no run of the bench observes.
Neither has a better test yet, and whether the second is observable at all was not analysed.

The project's own checks on the same database: ``make clock-reports-sfm_lane VARIANT=bal4`` and
``make scan-shift VARIANT=bal4`` pass (four chains of 1,578 to 1,579 flops), ``make check-floorplan-sfm_lane``
passes, and ``make rules-sfm_lane`` fails on the clock layers as above.

The ECO stage on lane-bal4
--------------------------

``make eco-route-sfm_lane VARIANT=bal4`` (variant eco2_bal4, 39 minutes on cores 0 to 5, most of it the
router's pass over the whole die) found the slew on one net, put one buffer on it, had no hold miss to mend
at its 5 ps margin, and rerouted two nets with no violation left:

.. code-block:: text

   before   setup slow     5.9 fast    74.2   hold slow    11.0 fast     5.9   hold misses slow    0 fast    0
   after    setup slow     6.2 fast    74.4   hold slow    10.8 fast     6.0   hold misses slow    0 fast    0
   eco: 0 routing violations
   eco: PASS

The whole sign-off run on eco2_bal4 passed electrical (13 of 13), slack (36 of 36, setup +5.4 ps, hold
+6.0 ps), clocks, DRC, LVS, IR (0.334%), power (40.9 mW) and every other check it judged, 24 in all, and
wrote runs/signoff.csv. Three checks could not run because the ECO's folder held no synthesized netlist
(size, equiv, gatesim: "there is no file .../eco2_bal4/1_2_yosys.v"); the ECO stage now copies its source's
netlist, which it does not change. The rule report's 13 non-leaf clock nets on M3 or M4 remain.

A second whole run on eco2_bal4, with the netlist in place (``signoff run signoff/sfm_lane.toml -D
variant=eco2_bal4 --record``, 31 minutes on 6 cores), ended in ``SIGNOFF PASS sfm_lane: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record`` and rewrote runs/signoff.csv.


At the RTL of d91505c
---------------------

The partition's own RTL is unchanged since 129473d, but its bench is the top-level testbench, which now runs
the top's new reset stages, arbiters and threshold controller. A whole run on eco_bal4 at d91505c
(``signoff run signoff/sfm_lane.toml -D variant=eco_bal4 -j 6 --record``, 50 minutes on cores 9 to 14)
ended in ``SIGNOFF PASS sfm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``. Its figures equal those of the run on eco_bal4 at ee2cbe7: setup +6.2 ps (func, SS), hold
+6.0 ps (FF), port registers within 18.2 ps of the mean, static drop 0.334%, 40.9 mW, 100% of lines and
branches, every mutant caught with the lane's own bench (93.3% of all and 100% of control ones by the
top-level bench alone, which binds at a release), no judged DRC marker (25,295 in 14 stock rules on 36 of
143 windows). The equivalence check notes that 5 of 19,729 compare points rest on 20,000 random cycles
(``u_record_input.index``), not on a proof.
