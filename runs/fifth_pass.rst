Fifth full pass: macro clock gates
==================================

A fresh clone of main beside the checkout (``/work/wrp-r11``) at 8f10b24, with an empty build
folder (a new folder under ``/var/cache``, linked as ``build``), ran ``make signoff``. It built
every stage to the ECO and then stopped in the scan shift check, which had no simulation model
for the macro gates' ICGx4 cell. A ``signoff run --record`` on that ECO database passed every
check but one goal: standard-cell power 23.457 mW against 23.17. Two fixes followed in 0325173
(below), and ``make signoff`` in a second fresh clone of 0325173 on the same build folder reran
the ECO and everything after it. The stages up to the final stage are those of the first
clone; their keys did not change.

What changed since release 1.0
------------------------------

Sign-off's power check of release 1.0 gave 85.32 mW on the reference workload, of which
45.74 mW was the placeholder Liberty's clock energy on the 17 macro clock pins, all clocked in
every cycle (runs/power_by_unit.rst). Each bank wrapper now gates ``wclk`` by the bank's write
enable and ``rclk`` by its read enable, and the mesh wrapper gates its clock by ``ce``, each
through ``wrp_clock_gate`` with ``scan_en`` as test enable (8f10b24). The macro models ignore
an edge with the enable low, so no cycle of the block changes.

The clock-tree hooks hold the gates' clock inputs off the tree, size the gates to ICGx4 (the
drive of the BUFx8 that fed each macro pin in 1.0) and hang each on the net that feeds the
leaf buffer nearest its macro pin, beside the pin (``flow/tcl/cts_pre.tcl``,
``flow/tcl/cts_post.tcl``).

Clock tree
----------

.. code-block:: text

   [INFO FLW-0940] 17 macro clock gates held off the tree
   [INFO FLW-0942] 17 macro clock gates hung on the register tree beside their pins
   [INFO RSZ-0032] Inserted 2846 hold buffers.
   [INFO FLW-0944] core_clk port registers at the slow corner: -55.9 to +48.6 ps off the mean before, -41.1 to +41.6 after (731 registers)
   [INFO RSZ-0032] Inserted 196 hold buffers.
   [INFO FLW-0954] core_clk port registers at the slow corner after the stage: -41.1 to +42.2 ps off the mean (731 registers)

The two repair rounds inserted 3,042 hold buffers, against 4,303 in release 1.0. The largest
group of 1.0's buffers sat on the bank write inputs (runs/hold_buffers.rst), where the write
clock came a leaf level after the write registers. Each gate takes the same net as 1.0's
BUFx8 did, so the change of count comes from the gate's own delay and the new netlist and
placement. The buffers were not sorted by group on this pass
(``tests/checks/hold_sources.tcl`` was not run on it). Setup after the stage was -8.8 ps in the flow's estimate (1.0: +30.6), on fill
paths from ``m_axi_rlast`` into ``u_fill.cur_box_last`` and ``u_fill.desc_count``. The bank
read gates' enables had +419 ps (``u_stepper.stop_hold`` to ``gen_bank[0].u_bank.u_read_gate``,
placement parasitics, SS).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Fourth pass (1.0)
     - Fifth pass (1.1)
   * - synthesis
     - cells, area, flops, SLVT
     - 71,403, 8,954.2 um2, 9,321, 16.1%
     - 71,915, 9,015.0 um2, 9,321, 17.0%
   * - clock tree
     - far registers moved, buffered; hold buffers
     - 90, 29; 3,797 + 506
     - 76, 44; 2,846 + 196
   * - clock tree
     - worst setup, hold after the stage (flow)
     - +30.6 ps, +14.9 ps
     - -8.8 ps, +15.0 ps
   * - global route
     - overflow, extra iterations, wire length
     - 0, 3, 656,516 um
     - 0, 3, 679,896 um
   * - global route
     - worst setup slack after repair (flow); hold buffers
     - +13.1 ps; 142
     - +19.7 ps; 179
   * - detailed route
     - markers after each pass
     - 25,885, 3,427, 2,209, 76, 11, 11, 0
     - 26,823, 3,635, 2,503, 84, 19, 19, 6, 0
   * - detailed route
     - time, peak memory (14 threads)
     - 56.5 min, 29.5 GB
     - 61.5 min, 29.1 GB
   * - final report
     - worst setup slack, TNS (extracted, flow)
     - -5.5 ps, -5.5 ps
     - +11.6 ps, 0
   * - ECO
     - cells swapped; worst setup, hold (flow, both corners)
     - 37 to SLVT; -23.9 -> +13.8 ps, +9.3 -> +8.5 ps
     - 15 to SLVT; +6.1 -> +11.6 ps, +8.5 ps
   * - ECO with power recovery (0325173)
     - cells one flavour slower; worst setup, hold (flow)
     -
     - 9,206; +12.3 ps, +10.7 ps

Sign-off
--------

The first ``signoff run --record`` (ECO of 8f10b24, no power recovery) gave ``SIGNOFF FAIL``
with 27 checks passed and one failed:

.. code-block:: text

   goals standard_cell_power_mw 23.457 (at most 23.17)
   goals power_mw 60.272 (at most 64)

Its combinational power was 12.77 mW, 0.30 mW over release 1.0, on a netlist with 512 more
synthesized cells and a 3.5% longer wire. The leakage at SS of the standard cells was 0.54 mW in
19,715 SLVT cells and 0.37 mW in 43,418 LVT cells. The ECO now also moves every cell whose
setup slack at the slow corner exceeds 60 ps (SLVT) or 100 ps (LVT) one flavour slower, and
puts back the swaps on any path that falls under +10 ps. The scan shift script writes the larger
ICG sizes as the ICGx1 model under their own names, since ``tb/`` holds only ICGx1's model.

``make signoff`` in the clone of 0325173:

.. code-block:: text

   [INFO FLW-0970] power recovery: 9206 cells one flavour slower, worst setup now +12.3 ps
   [INFO FLW-0967] after the ECO: 15 cells to SLVT, worst setup +12.3 ps, worst hold +10.7 ps
   SCAN SHIFT PASS
   SIGNOFF FAIL wrp (not signed off): 28 passed; failed: record

The record check compares with ``runs/signoff.csv`` of release 1.0 (85.32 mW) and lacks the new
standard-cell figure, so ``signoff run --record`` in the same clone renewed it. Every other
check passed, the goals among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fourth pass)
     - Release 1.1 (fifth pass)
   * - setup, worst (SS)
     - +21.4 ps
     - +12.3 ps
   * - hold, worst (FF)
     - +3.0 ps (``m_axi_rdata[248]`` to ``u_fill.carry_pixel[24]``)
     - +9.9 ps (``m_axi_rdata[206]`` to ``u_fill.write_data2[14]``)
   * - port skew, core_clk at SS; clock-pin slew at TT
     - 38.5 ps; 40.2 ps
     - 42.6 ps; 39.8 ps
   * - slew, worst (SS)
     - 0.284 ns
     - 0.308 ns (limit 0.32)
   * - IR drop, VDD and VSS
     - 1.62%, 1.64%
     - 0.97%, 0.98%
   * - power
     - 85.32 mW
     - 59.27 mW
   * - standard-cell power
     - 23.17 mW
     - 22.46 mW
   * - cells, cell area, wire
     - 76,733, 10,256 um2, 530,930 um
     - 76,107, 10,258 um2, 554,794 um
   * - mutants, gate-level runs, DRC, LVS
     - 30/30 and 19/20, 24/24, pass, 0/0
     - the same

Power
-----

Sign-off's power check (workload ``test=workload,case=ref``, functional mode, SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (mW)
     - 8f10b24, no recovery (mW)
     - Release 1.1 (mW)
   * - macros, own Liberty
     - 47.15 (internal 45.74)
     - 21.81
     - 21.81 (internal 20.40)
   * - macros, stated
     - 15.0
     - 15.0
     - 15.0
   * - clock
     - 4.27
     - 4.21
     - 4.21
   * - sequential
     - 6.42
     - 6.48
     - 6.48
   * - combinational
     - 12.47
     - 12.77
     - 11.77
   * - standard cells in all
     - 23.17 (leakage 0.91)
     - 23.46 (leakage 0.97)
     - 22.46 (leakage 0.63)
   * - block
     - 85.32
     - 60.27
     - 59.27

Each bank now takes 2.66 to 2.74 mW from its Liberty (5.38 before) and the mesh RAM 0.17 mW
(2.69 before). The macro figures rest on the placeholder views. The power recovery took
1.0 mW off the standard cells, all of it in the combinational class, 0.34 mW of it leakage
(0.97 to 0.63 mW), with 9,206 cells moved. The split
by unit is in runs/power_by_unit.rst.

Release run
-----------

``signoff run --release`` in a fresh clone of 5105d5a (which holds the renewed
``runs/signoff.csv``) on the same build folder:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

* The macro saving rests on the placeholder Liberty, which charges clock energy on every edge.
  Real SRAMs spend most of it in enabled cycles, so 1.1's 59.27 mW is an estimate on these
  views, as 1.0's 85.32 mW was.
* The hold buffers of this pass were not sorted by cause, and none of the fixes in
  runs/hold_buffers.rst was built.
* The slowest pin slew rose to 0.308 ns at SS (limit 0.32), and the power recovery left alone
  only cells whose own output slew was over 100 ps. Which swap raised it was not traced.
* The per-bank read enable (runs/read_enable.rst) was not built.
