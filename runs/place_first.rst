Placement of the full design
============================

The RTL of every unit at full size (four lanes) was synthesized and placed at 1.0 GHz from the
first run. Synthesis gave 72,140 cells (9,033 um2 of standard cells, 9,313 flops, 15.5% SLVT)
against the plan's 50,000, mostly because the four lanes take about 20,000 cells and the
scheduler's tile queue and box engine about 16,000. Four lanes stay, since a tile row of 32
pixels and a four-pixel stream beat fix the group size. The cell ceiling of the specification
is 100,000.

The outline was derived from the synthesized area. Standard cells (9,033 um2) and macros
(3,651 um2) at 56% need 22,650 um2 of core, which at 3:2 gives the core of 184.95 x 123.12 um
(die 187.11 x 125.28 um, ratio 1.49, starting utilization 55.7%).

Three placements were run. The first had the plan's floorplan and reached a worst slack of
-14.9 ps. Its worst paths went from the AHB snapshot registers, which global placement had
pulled north towards the frame control, back to the AHB pins in the south-west. An inclusive
region for the hclk domain then kept those registers by their pins, but its first form failed
detailed placement (``DPL-0033``, 23 cells outside the region) and, once legal, the pins and
the region fought and the worst slack fell to -80.1 ps. With the pin order and the region
reworked the third placement met timing:

.. code-block:: text

   detailed place report_worst_slack
   worst slack max 17.66
   core_clk period_min = 982.34 fmax = 1017.97
   hclk period_min = 2370.75 fmax = 421.81

Three slew violations of at most 2.4 ps remained on the scan enable net of the AHB registers.

The CI run of commit 01984d9 from a clean clone (a dropped unused scheduler output, otherwise
the same RTL) synthesized 70,734 cells (8,884 um2, 9,313 flops, 16.8% SLVT) and placed them
at 55.0% starting utilization with a worst slack of -13.9 ps and a TNS of -23.1 ps. The worst
path runs from ``u_stepper.coord_group`` to ``u_stepper.coord_u[34]``, where the advance
select fans out through a buffer tree to every coordinate register. A global route trial on
that placed database gave no overflow and 27% usage (M2 49%, M3 42%). The floorplan check
passed every item: 16 chains (14 in core_clk, 2 in hclk) hold all 9,313 scan flops, and the
damaged copy failed with 10 faults.

The stepper loop, from the current group's registers through the anchor pick and fit check to
every stepper register that the hold select reaches (``make loop-place``, ideal clocks), on
the third placement and on the CI placement of 01984d9:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Worst setup endpoint
     - Hold slack (ps)
   * - SS, third placement
     - +207.4
     - ``u_stepper.cur_box_ok``
     - +40.7
   * - FF, third placement
     - +573.0
     - ``u_stepper.row_op[2]``
     - +15.3
   * - SS, 01984d9
     - +76.2
     - ``u_stepper.row_loaded``
     - +40.7
   * - FF, 01984d9
     - +503.8
     - ``u_stepper.row_loaded``
     - +15.3

The hold figures are on the scan inputs of the loop registers, before the clock tree and hold
repair.
