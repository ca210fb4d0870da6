sfm_lane clock tree and port timing
===================================

The first full pass of the partition moved from the flow's stock tree to a tree that is balanced leaf by leaf
after it is built, and from one corner to two. Each run below restarted from the placement or the tree of the
one before, on cores 0 to 5, and was stopped once its tree step had shown what it had to show. Figures are
the flow's own, at placement parasitics after the tree and its repair.

.. list-table:: Tree step of each run
   :header-rows: 1

   * - run
     - change
     - register spread at SS
     - setup after repair
     - hold after repair
     - hold buffers
   * - lane-ctree
     - both corners, hold margin 15 ps
     - 74 ps (293 to 367 ps)
     - -59.9 ps
     - -39.4 ps
     - 1,137
   * - lane-bal
     - buffers ahead of early clock gates (21)
     - 77 ps
     - -49.7 ps
     - -39.2 ps
     - 1,355
   * - lane-bal2
     - buffers ahead of early leaves, BUFx4 steps (145)
     - 54 ps
     - -46.2 ps
     - -37.9 ps
     - 1,215
   * - lane-bal3
     - BUFx2 steps (172), hold margin 10 ps, inputs held 20 ps
     - 45 ps
     - -47.1 ps
     - +9.0 ps
     - 4,332
   * - lane-bal4
     - inputs held 50 ps
     - 45 ps
     - +1.3 ps
     - +9.0 ps
     - 3,467

The stock tree builds the branches behind the lane's 49 clock gates apart from the free registers and
balances them only roughly. The decode branch of the record input reached its 225 registers 45 ps ahead of
the registers' mean, and the verdict and key branches 16 to 27 ps ahead. Port budgets count from that mean,
so the record inputs lost 45 ps of setup before any wire. Balancing by gate alone left early leaves inside the
free tree (``u_record_input/data_q`` at 308 ps against a mean of 345 ps), so the step now works on each leaf
driver, with the target fixed at the first pass and one target for each clock.

With the tree balanced the record inputs still missed setup by 47 ps. The path of ``rec_data[86]`` shows why:

.. code-block:: text

                      743.0 1086.5 ^ input external delay
     1    2.5   19.6    8.0 1094.5 ^ rec_data[86] (in)
     1    3.8   27.9   31.1 1125.6 ^ hold6694/Y (BUFx2_ASAP7_75t_L)
     1    3.2   24.2   32.9 1158.5 ^ hold3149/Y (BUFx2_ASAP7_75t_L)
     1    3.1   23.7   31.4 1189.9 ^ hold6695/Y (BUFx2_ASAP7_75t_L)
     1    2.3   19.1   29.0 1218.8 ^ input605/Y (BUFx2_ASAP7_75t_L)
     1    1.7   15.6   25.7 1244.6 ^ hold3150/Y (BUFx2_ASAP7_75t_L)
                            1244.9   data arrival time
                      308.9 1251.9   clock network delay (propagated)
                             -47.1   slack (VIOLATED)

The four hold buffers give about 10 ps each at FF, where the input is held only by its minimum delay, and
cost 125 ps at SS. The 5% derate on 345 ps of clock takes another 35 ps, since the port's reference register
and the capturing register share no credited path. The lane's 200 ps share cannot carry both. The top now
holds every lane input at least 50 ps after the edge: its own register gives 27 ps, and the top's flow pads
the rest where its paths have room (section Partition budgets of the specification). In lane-bal4 the inputs
need no hold buffer, and setup and hold both close at the tree step.

Not judged here: the routed figures, which the route record gives, and the top's side of the 50 ps, which
only flat timing of the routed top can show.
