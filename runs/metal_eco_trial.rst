Metal ECO trial on the sixth pass
=================================

``make metal`` ran the change list ``flow/eco/stream_stall.txt`` on the sixth full pass's
database (release 1.2's candidate, not signed off) in ``/work/wrp-121r``, with the RTL of
7683e88 synthesized for ``files.synth``. The route took 33.5 minutes at 14 threads and 31.5 GB
at its peak, and a first attempt beside the sixth pass's sign-off run was stopped by the
kernel for memory.

.. code-block:: text

   [INFO FLW-0962] 37 connections changed on 27 nets, 14 spare cells used
   [INFO DRT-0199]   Number of violations = 0.

``signoff run --only frozen,equiv,crossings,slack`` on it:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  frozen       5 of 5 items passed, 108 s
   PASS  slack        36 of 36 items passed, 127 s

``frozen`` read 0 changes in the base layers, ports, pins, pin order and outline, with 0 cells
added, removed, resized or moved and 561 nets routed again. ``equiv`` proved 9,341 registers'
next states against the new RTL (three more than release 1.2's 9,338), and the crossings check
took the new synchronizer under the status entry (7 crossings, 6 before). Setup is +13.6 ps at
SS and hold +5.9 ps at FF, as on the database it started from. The other checks, the frozen
self-test, the pictures and the views were not run, and the change list must be written again
on release 1.2's signed database, whose clock leaves and net names may differ.

The trial's ``6_final.def`` holds 129,702 patch shapes (``RECT`` entries of the nets; the
sixth pass's final stage wrote 129,690), and its GDS merge joined no path. Release 1.2's first
release run lost all but 589 of them when its timing ECO extracted the design in the same
session before writing its database (main, ``runs/seventh_pass.rst``): ``metal_eco.tcl``
writes its database without extracting, and the final report extracts only after writing.
