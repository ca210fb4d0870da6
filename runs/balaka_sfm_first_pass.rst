balaka_sfm first pass: scan, the stock tree and global routing
==============================================================

Run top-scan5 took the top from synthesis with its own scan chains (three in ``clk`` of 2,334 to 2,335 flops
and one in ``reg_clk`` of 89, none ending on a synchronizer's first stage) through the tree, hold repair and
into global routing, on the views of the lane's placed database and cores 10 to 13. It was stopped after 18
of the global router's 30 extra iterations for overflow, after about an hour of global routing, so the top
has no routed database, GDS or whole sign-off run yet.

The tree
--------

The stock tree builder puts the 139 clock gates and the eight lanes on a tree of their own, with their
insertion delay, and delays the register tree with chains of up to twelve delay buffers to match them. After
leaf balancing the top's ``clk`` registers lay between about 590 and 930 ps at SS, the lane pins at 435 to
520 ps, and a gate's clock pin could stand 377 ps ahead of the registers that launch its enable:

.. code-block:: text

     4   16.4   27.5   38.4  310.5 ^ clkbuf_2_2_1_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.3   11.0   30.2  340.6 ^ delaybuf_102_clk/Y (BUFx12_ASAP7_75t_L)
     ... seven more delay buffers ...
     1    1.3   20.1   21.4  623.0 ^ clone_1_g_bank[7].u_arbiter/g_slot_index[3].u_gate/u_icg/GCLK
                77.5   23.8  716.0 ^ g_bank[7].u_arbiter/g_slot_index[3].index[16]$_DFF_P_/CLK
     ...
                16.4    0.7 1282.1 ^ g_verdict[7].u_verdict/u_head_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
                            -746.5   slack (VIOLATED)

The worst setup paths after the tree (-746 ps) run from the ``vrd`` ports on the west edge to the clock gates
of verdict buffers that placement left beside lanes 6 and 7, 500 um east, and from the arbiters of banks 3 to
7 into their lanes' ``bank_req`` pins. Hold repair stopped at the resizer's limit (RSZ-0060) after 13,931
buffers, with its worst endpoints on scan paths between branches of the tree. The tree builder also cloned clock gates
and left the clones' enable nets unbuffered (79.6 fF, 1.4 ns of slew), so the hook now repairs slew before
timing, and timing repair no longer clones gates.

Scratch sessions on the placed database, outside the flow, traced the depth to the tree's root standing in
the die's middle behind three long-wire repeaters (about 120 ps), nine BUFx12 levels along out-and-back
H-tree branches, leaf clusters matched to far branches (one leaf net ran 330 um through four repeaters), and
gated nets that placement spreads over the whole die. A tree built from channel taps (BUFx24), clock gates
cloned once for each channel region they reach (251 clones), a hand-placed trunk along the middle channel to
the lanes, and BUFx2 padding to a common target gave, at placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - top registers at SS (ps)
     - at FF (ps)
     - lane pins at SS (ps)
   * - stock, lanes on the tree
     - 590 to 859 (mean 739)
     - 367 to 545
     - 402 to 443
   * - channel taps and trunk
     - 555 to 594 (mean 569)
     - 316 to 377
     - 307 to 335

It is not in the flow yet. Even so, a lane's internal registers would come to 595 to 624 ps (its pin plus
its view's 257 ps mean insertion), over the 600 ps target, because lane 7's pin is 665 um of wire from the
clock port on the west edge.

Global routing
--------------

The router's extra iterations did not clear the overflow. The design review's corner case (R9) predicts it:
with the arbiters and capture buffers of banks and lanes 6 and 7 unfenced, the request and four-counter
response buses turn the L's corner under the packet buffer, about 1,170 wires against 811 usable tracks. The
congestion map was not written, because the run was stopped.

Open after this pass: the corner fences (R9), the verdict buffers at the west edge (R10), the tree, timing
repair, routing, GDS and every layout check at the top, flat timing and the top's scan shift simulation.
