Design review: runs for R1 to R12
==================================

Each fault R1 to R12 of the design review names the test or run that covers it. This record gives the
run that was made for each at the RTL of d91505c, or at the commit named in the row, and its result. The
benches are the top-level testbench's runs in the sign-off command (``signoff run signoff/balaka_sfm.toml
--only lock,design,bench``, ten runs, all passing at 342d2ce). d91505c changed only logic that reads
``scan_en``, which every bench holds low, and the partition's whole sign-off run at d91505c (record
sfm_lane_signoff.rst) ran the same benches again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - named test or run
     - run made
     - result
   * - R1
     - ``model bank_pipeline``, ``bench run review``
     - ``make model-pipeline`` on two cores, ``make model-negative``; bench run ``test=review``
     - model: no error found, 6,020,001 states in 208 s; its three planted variants end with their own
       errors. On one shared core the same search had not ended at the 300 s limit. Bench: PASS
   * - R2
     - ``model sketch_messages``, ``bench run contention``
     - ``make model-messages``; bench run ``test=contention``
     - model: no error found, 1,182,684 states in 157 s. Bench: PASS
   * - R3
     - ``bench run keys``
     - bench run ``test=keys``
     - PASS
   * - R4
     - four-state reset simulation, ``bench run resets``
     - ``make reset-x`` and ``make reset-x-bad`` at d91505c; bench runs ``test=resets`` with seeds 1 and 2
     - RESET-X PASS (58,090 flop bits in 3,176 checked groups); the planted fault fails as it must
       (``vrd<p>_valid`` unknown). Bench: PASS
   * - R5
     - ``bench run resets``, ``csr`` port budgets in sign-off
     - bench runs ``test=resets``; the budgets need the top's routed database
     - Bench: PASS. Port budgets: not run, the top is not routed
   * - R6
     - first synthesis of ``sfm_lane``, ``bench run workload``
     - bench run ``test=workload``
     - 3 engines since the first synthesis; ``bench_record_interval_cycles`` = 7.0 against 7.0, PASS
   * - R7
     - ``bench run review``
     - bench run ``test=review``
     - PASS
   * - R8
     - ``bench run review``
     - bench run ``test=review``
     - PASS
   * - R9
     - global route of ``balaka_sfm``, overflow and congestion map at the corner
     - global route of run top-g8 (record balaka_sfm_fourth_pass.rst); the congestion map of top-g2 in the
       third pass
     - overflow 637,909 on top-g8 (558,797 on top-g2). Horizontal overflow fell (M2, M4, M6), and vertical
       overflow rose, most of it in the west channel beside the register port (M3 120,310); the corner at
       (336 to 348, 168 to 180) um shows up to 2,300. Not met
   * - R10
     - routed timing of ``balaka_sfm`` at SS on the ``vrd`` ports
     - not run, the top is not routed
     - At placement of top-g4 the ``vrd`` output paths no longer fail once the west fence takes its own
       buffer trees (record balaka_sfm_fourth_pass.rst). This is the flow's estimate, not the named run
   * - R11
     - rule report, early drop analysis of both levels, sign-off ``ir`` at both levels
     - partition: rule report and sign-off ``ir`` on eco_bal4; top: early analysis only
     - Partition: reserved M6 and padding rules 0 violations, non-leaf clock layers 6 (not met); ``ir``
       0.334% against 0.5%, PASS. Top: early drop 3.50% and 3.87% against 1.5% (run top-place-1), sign-off
       ``ir`` not run
   * - R12
     - floorplan check in CI (channel widths, outline ratio)
     - ``make ci-flow`` in a clean clone of 07c7c17 (``.ci/run``, 53 minutes on 6 cores); the floorplan step
       of run top-g8
     - The partition's floorplan check passes in CI. The top's floorplan step reports channels of 11.232 um
       (west, between the columns, east), 11.968 um (south), 10.940 um (middle) and 11.652 um (north)
       against 12 um, in the box of 568.512 x 284.04 um (2.0015:1). The partition's check script does not
       read a top database (``make check-floorplan-balaka_sfm`` stops on the top's pins), so the top has
       no scripted check of its own

``make model`` needs two free cores for its verifiers: each runs two threads, and the pipeline model's
search takes about 3.5 of its 5 minutes on two cores.
