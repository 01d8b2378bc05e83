Power by unit and clock gating
==============================

Sign-off's power check gives the block's power by class only (Passionflower-WRP
specification, Power). We split the same figures by unit to see where the standard cells'
23.17 mW goes and what the clock gates cover. ``flow/power_by_unit.py`` does this on a build
folder's sign-off run, and ``make power-by-unit`` (``flow/power.mk``) writes its tables into
``build/power/by_unit.rst``. This record holds the tables of release 1.0 (fourth full pass)
and the figures of release 1.1 (fifth full pass, ``make signoff`` in the clone of 0325173).

In release 1.1 the standard cells take 22.46 mW. The lanes fell from 8.55 to 8.14 mW and the
scheduler from 3.23 to 3.10, mostly in combinational power after the ECO's power recovery, and
the 17 buffers in front of the macro pins gave way to the 17 macro clock gates (banks 0.21 to
0.11 mW). The flops behind a gate are the same 8,153. All 17 macro clock pins are now gated,
with a mean enable duty of 0.446 (read gates 0.852, write gates 0.077 to 0.105, the mesh RAM's
gate 0.016).

Method
------

The script reads four files of the build folder. Sign-off's power of every instance comes from
``signoff/full/power/instances.tsv`` and its figures from ``signoff/full/report.json``. The units
come from the layout dump that the layout pictures are drawn from (``flow/pictures/layout.txt``).
Each cell takes its unit from ``flow/layout_pictures.py`` by the rule of the record Layout
pictures without fill (Cells and units), and the nine SRAMs form a unit of their own. The
enables of the clock gates come from the workload's pin activity
(``signoff/full/activity/activity.tcl``), which is kept by pin, so each gate's ``ENA`` is found
by its instance name. The macros' stated power is taken from the limits (1.5 mW a bank and
3 mW for the mesh RAM).

Sign-off's classes were found by summing. The clock class holds every cell on a clock tree
(tree buffers, dummy loads and clock gates), the sequential class holds the 9,321 flops, and
every other standard cell counts as combinational. Fill, decap and tap cells draw no power in
the report. The script fails when a class differs from report.json by more than 0.01 mW, when
a row cannot be parsed, when an instance has no unit, or when a cell of the dump is missing from
the power report or has another master there.

A flop counts as gated when a clock gate stands between it and its clock port in the dump's
trees. The enable duty of a gate is the share of the run in which its ``ENA`` is high, and a
unit's mean weights each gate by its flops. No gate of this database stands behind another.

Run
---

``make -f Makefile -f flow/power.mk power-by-unit power-by-unit-selftest
POWER_DATABASE=/var/cache/wrp-rel4-build`` read the signed database of the fourth full pass
(record Fourth full pass), which releases 1.0 and 1.0.1 hand over. Sign-off's power run there
is on workload ``test=workload,case=ref``, functional mode, SS. ``flow/layout_pictures.py`` on
the layout dump in that folder drew ``wrp_units.png`` and ``wrp_clock.png`` identical to the
committed pictures, byte for byte, so the dump is the one they were drawn from. The report took
about 6 s and the self-test 12 s more, on two CPUs.

.. code-block:: text

   9974 cells named by unit, 66081 assigned by fan-out, 525 by neighbours, 153 left to the top level (127 with a split fan-out)
   ok clock: 4.2718 mW summed, 4.2718 mW in report.json
   ok sequential: 6.4238 mW summed, 6.4238 mW in report.json
   ok combinational: 12.4747 mW summed, 12.4747 mW in report.json
   ok macro from Liberty: 47.1519 mW summed, 47.1519 mW in report.json
   ok block with stated macro power: 85.3221 mW summed, 85.3221 mW in report.json
   build/power/by_unit.rst: 15 units, 101 clock gates, 8,153 of 9,321 flops behind a gate

The self-test gives the script five damaged copies of its inputs, and each one failed with its
own message:

.. code-block:: text

   row_removed: power_by_unit: 1 cells and macros of layout.txt are missing from instances.tsv, first _065838_
   unparsed: power_by_unit: build/power/selftest/unparsed.tsv line 3: cannot parse '_065839_\tINVx1_ASAP7_75t_R\t0.0\t0.0\t9.610719997610317e-10\tn/a'
   no_unit: power_by_unit: instance stray_buffer (BUFx2_ASAP7_75t_R) has no unit: layout.txt holds no cell or macro of that name
   clock_total: power_by_unit: the split by class differs from report.json by more than 0.01 mW
   no_enable: power_by_unit: no activity for gen_lane[0].u_lane.u_s2_gate.u_icg.ENA
   power-by-unit-selftest: the script failed on each bad input, as it must

Block
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Block power, with 15.0 mW stated for the macros (mW)
     - 85.32
     - 59.27
   * - Macros from their Liberty (mW)
     - 47.15
     - 21.81
   * - Standard cells (mW)
     - 23.17
     - 22.46
   * - Clock, sequential, combinational (mW)
     - 4.27, 6.42, 12.47
     - 4.21, 6.48, 11.77
   * - Flops behind a clock gate
     - 8,153 of 9,321 (87.5%)
     - 8,153 of 9,321 (87.5%)
   * - Macro clock pins behind a clock gate
     - 0 of 17
     - 17 of 17 (mean enable duty 0.446)

Units
-----

The lanes draw 8.55 mW, 36.9% of the standard cells' power, and 6.47 mW of it is
combinational. The stepper (4.01 mW), the window (3.93 mW) and the scheduler (3.23 mW) follow.
The scheduler has the largest clock figure (1.01 mW). The four lanes are within 0.15 mW of
each other.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Standard cells, 1.0 (mW)
     - Share
     - Standard cells, 1.1 (mW)
   * - lanes
     - 21,369
     - 0.672
     - 1.405
     - 6.472
     - 8.549
     - 36.9%
     - 8.139
   * - stepper
     - 12,687
     - 0.868
     - 1.477
     - 1.667
     - 4.013
     - 17.3%
     - 3.957
   * - window
     - 7,960
     - 0.618
     - 1.256
     - 2.051
     - 3.925
     - 16.9%
     - 3.994
   * - scheduler
     - 17,107
     - 1.013
     - 1.241
     - 0.977
     - 3.232
     - 13.9%
     - 3.099
   * - packer
     - 5,971
     - 0.388
     - 0.704
     - 0.360
     - 1.452
     - 6.3%
     - 1.377
   * - fill
     - 6,574
     - 0.171
     - 0.234
     - 0.907
     - 1.312
     - 5.7%
     - 1.310
   * - AHB, configuration and frame control
     - 4,352
     - 0.121
     - 0.106
     - 0.036
     - 0.262
     - 1.1%
     - 0.241
   * - top level and repair buffers
     - 153
     - 0.209
     - 0.000
     - 0.005
     - 0.214
     - 0.9%
     - 0.235
   * - banks (tie cells and clock buffers)
     - 560
     - 0.212
     - 0.000
     - 0.000
     - 0.212
     - 0.9%
     - 0.105
   * - total
     - 76,733
     - 4.272
     - 6.424
     - 12.475
     - 23.170
     - 100.0%
     - 22.457

The lanes split into 2.145, 2.054, 2.126 and 2.199 mW for lanes 0 to 3. The 93,931 fill, decap
and tap cells add nothing, and the nine macros take 47.152 mW from their Liberty.

The ten largest standard cells are clock buffers of 13.3 to 15.8 uW. Five are ``core_clk``
tree buffers that the fan-out rule leaves to the top level. The other five are among the 17
buffers in front of the macro clock pins (``clkbuf_macro_*``), which count for the banks, and
for the mesh RAM's pin with the scheduler.

.. code-block:: text

   Instance                      Cell                Unit       Class  Power (uW)
   clkbuf_1_0_0_core_clk         BUFx12_ASAP7_75t_L  top        clock        15.8
   clkbuf_4_7__f_core_clk_regs   BUFx8_ASAP7_75t_L   top        clock        15.2
   clkbuf_4_13__f_core_clk_regs  BUFx8_ASAP7_75t_L   top        clock        15.1
   delaybuf_9_core_clk           BUFx8_ASAP7_75t_L   top        clock        13.7
   delaybuf_19_core_clk          BUFx8_ASAP7_75t_L   top        clock        13.6
   clkbuf_macro_16               BUFx8_ASAP7_75t_L   scheduler  clock        13.3
   clkbuf_macro_5                BUFx8_ASAP7_75t_L   banks      clock        13.3
   clkbuf_macro_3                BUFx8_ASAP7_75t_L   banks      clock        13.3
   clkbuf_macro_2                BUFx8_ASAP7_75t_L   banks      clock        13.3
   clkbuf_macro_1                BUFx8_ASAP7_75t_L   banks      clock        13.3

Clock gating
------------

Of the 9,321 flops, 8,153 (87.5%) stand behind one of the 101 clock gates, and none of the 17
macro clock pins does. The lanes, the stepper and the packer are gated for about 98% of their
flops. The scheduler is the least covered, with 882 of its 2,293 flops on the free-running
clock. Where the gates are, the lanes' and the window's enables are high 80.3% of the run, so
those flops still take four edges in five. The packer's eleven entry gates (126 flops each)
never opened in this run, and the enables of the AHB, configuration and frame registers were
high for 0.1% of it on average.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Share, 1.0
     - Gates
     - Mean enable duty
     - Share, 1.1
   * - lanes
     - 804
     - 792
     - 98.5%
     - 12
     - 0.803
     - 98.5%
   * - stepper
     - 1,618
     - 1,595
     - 98.6%
     - 11
     - 0.525
     - 98.6%
   * - window
     - 611
     - 528
     - 86.4%
     - 4
     - 0.803
     - 86.4%
   * - scheduler
     - 2,293
     - 1,411
     - 61.5%
     - 6
     - 0.100
     - 61.5%
   * - packer
     - 1,668
     - 1,632
     - 97.8%
     - 16
     - 0.121
     - 97.8%
   * - fill
     - 648
     - 599
     - 92.4%
     - 18
     - 0.123
     - 92.4%
   * - AHB, configuration and frame control
     - 1,679
     - 1,596
     - 95.1%
     - 34
     - 0.001
     - 95.1%
   * - total
     - 9,321
     - 8,153
     - 87.5%
     - 101
     - 0.283
     - 87.5%

Each lane has three gates over 198 of its 201 flops. The stepper's coordinate, current and next
registers (839 flops) have enables high 80.3% of the run, and its other eight gates 0.6 to 84.8%.
The fill's descriptor queue (16 gates, 304 flops) was enabled 0.4% of the run, and its write
and carry registers 24 to 25%.

Not checked
-----------

* A cell without a unit in its name takes the unit of its fan-out (Layout pictures without
  fill), which was compared with the hierarchical synthesis unit by unit only. Clock tree buffers
  follow the same rule, so a unit's clock figure holds the tree below its registers.
* The figures are sign-off's, for one workload in functional mode at SS, without glitches. The
  shift mode, other corners and other workloads were not looked at. The macro figures rest on
  the kit's placeholder Liberty and are estimates.
* The enable duty is read at each gate's ``ENA`` from the same run without cell delays. The
  gated clocks' own activity was not compared with it.
* Release 1.1 has not been run.
