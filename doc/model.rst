Reference model
===============

The reference model in ``model/`` computes the stream that ``wrp`` must produce for a given
configuration, mesh and source memory, bit for bit. It follows the specification step by step:
the mesh words give each tile's origin and differences in 13.22 with a 35-bit wrap, the
polynomial gives every pixel's source position, the box rules pick the plane and the box, the
footprints are clamped to the box, and the bilinear filter rounds each channel once. The model
also counts the stepper cycles of every group by the anchor rule, which the testbench compares
with the design, and the AXI bursts of every box.

It is written in Python 3.11 with numpy, which is used only for the mesh fit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/wrp_model.py``
     - mesh word format, tile parameters, box and plane choice, footprints, filter, anchor rule,
       bursts, register writes, frame walk and the cycle estimate
   * - ``model/lens.py``
     - the reference lens and the least-squares fit of mesh cells
   * - ``model/frames.py``
     - configuration and mesh of each test case
   * - ``model/make_cases.py``
     - writes ``tests/cases/<name>/`` and prints what each case covers
   * - ``model/estimate.py``
     - the throughput estimate of the reference frame
   * - ``model/test_model.py``
     - self-checks of the model

Running it
----------

From the top of the checkout::

   python3 model/test_model.py
   python3 model/test_model.py --mutants
   python3 model/estimate.py
   python3 model/make_cases.py

The second command runs every self-check once against a deliberately wrong model (mixed term
left out of the tile origin, ties rounded down, no clamp of the box at the plane edge, the
first lane always the anchor, signed fields read as unsigned, bursts not split at 4 KB, base
bits 39:32 not written, lanes in the wrong order) and passes only if every check fails there.

Reference lens and mesh
-----------------------

The lens of the reference frame is evaluated at pixel centres. Output pixel (X, Y) has
x = X + 0.5 - 256 and y = Y + 0.5 - 128, and the lens value u, v is taken directly as the
12.14 source coordinate. Each 64 x 32 mesh cell is fitted by least squares over its 2,048
pixels to ``U0 + i*UX + j*UY + C(i)*UXX + C(j)*UYY + i*j*UXY``, and v likewise, and the fitted
values are rounded to their field units.

Every field fits its range with the reference lens. The largest fit error over the 64 cells is
0.072 px in u and 0.049 px in v. The fullest fields are ``VXY`` at 98%, ``UXX`` at 73% and
``UX`` at 51% of their ranges. An earlier layout with 24-bit first differences could not hold
the 2.05 that the lens needs at the frame's left edge, which is why they are 25 bits wide.
The mesh words define the warp, so the fit error changes the picture but neither the
bit-exact results nor the throughput figure by a measurable amount.

Throughput estimate
-------------------

The estimate counts the stepper cycles of every group of the reference frame by the anchor
rule. It then charges each tile the largest of its stepper cycles, the fetch beats of the next
box and the scheduler's floor of 128 cycles. The frame adds the first box's start (128 cycles to
compute the box, 64 cycles of memory latency and its beats) and 10 cycles of pipeline.
``python3 model/estimate.py`` printed these figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - groups
     - 32,768
   * - groups taking a second cycle
     - 2,013 (6.1%), none taking a third
   * - second cycles in the fovea, mid ring and periphery
     - 2.4%, 5.2% and 7.3% of their groups
   * - stepper cycles
     - 34,781
   * - tiles bound by the stepper, by the 128-cycle floor
     - 240, 16
   * - largest fetch of one box
     - 126 beats, below the floor
   * - frame cycles
     - 35,013
   * - pixels per lane per cycle
     - 0.936

The estimate is above 0.85, so the stepper needs no lane skew. The quarter plane carries most
of the frame, and its sample spacing is a quarter of the full plane's, so its groups straddle
a source row less often than the fovea's shear alone would suggest.

Test cases
----------

``model/make_cases.py`` writes the cases listed in the testbench's case directory and prints
which box origins, widths, planes, cuts and clamps each one reaches. The cycle count in each
case's ``frame.hex`` comes from the estimate above, so it is a guide for the testbench and not
a cycle-exact figure.
