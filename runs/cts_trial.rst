Clock tree and global route trial
=================================

The placed database was taken through the clock tree and into global routing in a separate
build folder, to see every class of problem ahead of the first full pass. This run did not
finish and decided the next work.

The tree was built with the macro clock pins held off and hung on register-tree leaves
afterwards. Timing repair after the tree could not close hold at the tile-buffer write inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 4291 endpoints with hold violations.
   0 |       0 |       0 |            0 |    +0.0% | -192.929 | -59926.762 | gen_bank[2].u_bank.u_ram/wdata_in[41]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1357 hold buffers.
   worst slack max -88.64
   worst slack min -134.93

The banks need 50 ps of hold (55 ps with the typical-only derate), and their clock pins were
hung on leaves whose arrival is later than the fill's gated write registers. An earlier trial
on the first placement had reached -1.3 ps of setup and +8.3 ps of hold after the same repair,
so the leaf choice, not the tree itself, is the cause. The fix to try is to hang each bank's
clock pin on the leaf that clocks the fill's write registers, or to tap the tree ahead of the
leaves so the macros see the mean register arrival.

Global routing then ran 88 extra iterations without removing overflow and was stopped. It
took the non-default rule off three clock nets of the configuration registers to save room, so the
south-west corner, where the hclk region packs the working set and snapshot registers, is one
place short of tracks. The congestion map was not read in this
session. Detailed routing, fill, GDS and the full sign-off run were not reached.

Second trial
------------

Reading the worst hold path at the fast corner showed the cause. The bank's ``wclk`` came
187.6 ps after its leaf buffer, because the chosen leaf net's flops lay near the bank but its
buffer did not:

.. code-block:: text

   32.8  285.7 ^ clkbuf_leaf_72_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
  187.6  473.3 ^ gen_bank[2].u_bank.u_ram/wclk (fakeregfile_128x64)

``flow/tcl/cts_post.tcl`` now picks the leaf net whose buffer stands nearest to each macro clock
pin. On the placement of 03:12 (RTL of 01984d9) the tree and its repair then ended at a setup
WNS of -45.1 ps and a hold WNS of +8.4 ps, but hold repair needed 7,147 buffers for 4,470
endpoints, which is far more than the macros' 713 input pins. The worst endpoint before repair
was a scan input (``u_stepper.coord_valid`` SI, -128.0 ps), so scan paths between flops on
differently gated branches, which the flow's SDC times because it leaves ``scan_en`` free, are
the next thing to read. This run stopped after the tree, and global routing was not tried on it.

Global route on the second tree also started extra iterations to remove overflow and had run
73 of them after 21 minutes without finishing, so it was stopped. A global route of the
placed database before the tree gave no overflow and 27% usage, so the tree's 7,147 hold
buffers and the double-spaced clock nets (1,626 of them) are what fill the tracks. Cutting the
hold buffers, by reading the scan paths above, comes before any further routing attempt.

Third trial: a buffer for each macro clock pin
----------------------------------------------

Reading the worst setup path after the second tree showed that the bank clock pins, hung
directly on leaf nets, loaded those leaves. One leaf with two bank pins (25 fF each) drove
112 fF at a 197 ps slew, and its flops clocked 87.5 ps after the buffer, among them
``u_stepper.coord_valid``, which launches into the stepper loop:

.. code-block:: text

     8  112.4  197.1   58.2  462.5 ^ clkbuf_leaf_70_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
               312.3   87.5  550.0 ^ u_stepper.coord_valid$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_L)
   ...
                             -30.7   slack (VIOLATED)

``flow/tcl/cts_post.tcl`` now gives each macro clock pin a BUFx8 of its own, fed by the net
that feeds the nearest leaf buffer. On the same placement, setup before repair went from
-198.0 to -131.9 ps, and the mean slow-corner arrival was 448.8 ps at the free flops and
438.6 ps at the gated ones. Chains were then reordered by clock arrival in 10 ps bins. Hold
repair still needed 4,613 buffers, 2,297 of them on SI pins. The worst setup path left,
-44.6 ps, was the core reset into the AHB side's reset flag, where the one-period crossing
bound left no time inside the block once the port's input delay counts from the mean clock
arrival. The SDC now bounds that path at 2,000 ps, like the AHB reset's.

Fourth trial: chains walked leaf by leaf
----------------------------------------

Flops on two different leaves share only part of their clock path, and at the fast corner
the 5% derates on the unshared part, the 8 ps uncertainty and the 10 ps repair margin took
more than an SDFH's clock-to-output delay. ``flow/tcl/scan_reorder.tcl`` now walks each
chain through its flops leaf net by leaf net, from the latest leaf to the earliest, nearest
neighbour within a leaf, and keeps each chain's flops, ports and domain.

.. code-block:: text

   [INFO FLW-0963] chain 0: 583 flops on 108 leaves, mean arrivals 205..257 ps
   [INFO FLW-0964] 8437 scan inputs reconnected
   worst slack max -97.68
   worst slack min -110.46
   [INFO RSZ-0046] Found 1569 endpoints with hold violations.
   worst slack max -0.10
   worst slack min 9.45

The tree then took 2,420 hold buffers (349 on SI pins, 1,325 on functional paths and 223 at
macro inputs), against 7,147. Global routing with the stock 25% reduction on every layer
overflowed by single tracks at the west edge of the hclk region (x 20 to 30 um) and over
bank 4. With M4 to M7 reduced by 15% (``flow/tcl/grt_pre.tcl``) it reached no overflow after
10 extra iterations, at 29.0% usage and 679,918 um of wire, and the flow's repair after
global routing ended at a setup WNS of +0.15 ps and a hold WNS of +5.8 ps with 6 more hold
buffers. These trials ran in scratch build folders on the placement of 01984d9's RTL; the
first full pass repeats them from synthesis.
