Timing models safe for hold
===========================

Release 1.0 handed over one Liberty model per corner, written by ``write_timing_model``. Its
output arcs carry only the latest arrival, so at the SoC the earliest delay of an output came
out 12 to 27 ps late on the ``core_clk`` outputs and 146 ps (FF) to 262 ps (SS) late on
``ahb_hreadyout`` (``build/views/read.rpt`` of the fourth full pass). Hold at the SoC's
capturing registers was optimistic by that much. This record covers the models of release
1.0.1, written from the same signed database (fourth full pass, runs/fourth_pass.rst). The
database was not changed.

One file or two
---------------

We first tried one file with two arcs for each output, the late one and an early one 100 ps
sooner. OpenSTA read it without a warning but kept only the first arc: the hold slack at the
probed outputs did not move. A file with both arcs would therefore be wrong in whichever check
the second arc serves, so each corner now has a late model (``wrp_SS_max.lib``, read with
``read_liberty -max``) and an early one (``wrp_SS_min.lib``, read with ``-min``). The two have
the same ports and arcs and differ only in the output tables.

How the tables are made
-----------------------

``write_timing_model`` still writes the skeleton: ports, pin capacitances, the input setup and
hold arcs and the clock tree arcs. Its input arcs already hold the worst margin for each check
and matched the block exactly on the probed inputs. Its output tables were replaced. For every
point of a table the block is timed with the point, less the output pin's own capacitance, as
the port's external load, and the latest and earliest arrival and slew from the clock (or from
the input, on the one combinational arc) go into the max and min table.

Two things in OpenSTA shaped this:

* After ``set_load`` on a port, OpenSTA kept the net's reduced parasitics from the first delay
  calculation. On ``m_axi_arvalid`` loads of 5, 10 and 20.4 fF all gave the same driver load
  (30.70 fF) and arrival (531.23 ps), and 40 fF dropped the wire altogether (40.00 fF, no wire
  delay). With the SPEF read again after each ``set_load`` the driver saw 25.70, 35.70 and
  65.70 fF for 0, 10 and 40 fF, as it should. The sweep therefore reads the extraction again at
  each of its seven steps (about 16 s each).
* The skeleton's tables add the load to the output driver as if the wire from the driver to the
  port had no resistance. At small loads they were 10 to 20 ps late, and at large loads far too
  early: ``scan_out[0]`` at 737 fF read 792.6 ps in the skeleton and 2,211 ps on the block. The
  largest difference was 1,418.6 ps at SS and 1,477.5 ps at FF.

Table points below the pin's own capacitance cannot occur at the SoC, so they are moved to
points spread between it and the first point above. A check in the same session compares, at
zero external load, the worst arrival at every output from any startpoint with the arcs that
the sweep found. It passed on all 225 outputs with arcs at both corners.

Results
-------

``make views views-read views-read-selftest`` on the signed database of the fourth full pass:

.. code-block:: text

   sweep: the worst arrival at every output with no external load is one of its arcs
   sweep: 7 load points timed
   skeleton: latest arrivals differ from the sweep's by up to 1418.6 ps
   ...
   0 optimistic by more than 1.0 ps
   ...
   12 optimistic by more than 1.0 ps
   views-read-selftest: the read failed on late models only, as it must

.. list-table::
   :header-rows: 1

   * - Model
     - Output hold at SS, model minus block (ps)
     - Output hold at FF (ps)
     - Worst difference, all probed checks
   * - release 1.0 (late arcs only), four outputs probed
     - +23.8 to +262.1
     - +12.3 to +145.8
     - 262.1 ps optimistic
   * - release 1.0.1, max and min pair
     - -0.1 to 0.0
     - -0.1 to 0.0
     - 0.1 ps optimistic (setup of the combinational path at FF), within the 1 ps limit
   * - self-test, max model in place of min
     - +13.0 to +458.6
     - +6.8 to +229.3
     - 458.6 ps optimistic (``ahb_hrdata[0]``), read fails

The read now covers ten ports and the ``ahb_hwdata[0]`` to ``ahb_hreadyout`` path, setup and
hold at SS and FF, at the SDC's 5 fF load.

Release run
-----------

A fresh clone of d0327ff beside the checkout, on the build folder of the fourth full pass, ran
one ``make signoff``. Every stage key matched, so no stage ran again. The project's checks, the
full ``signoff run``, the pictures, the views, the read and its self-test ran, in 29 minutes:

.. code-block:: text

   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 optimistic by more than 1.0 ps
   12 optimistic by more than 1.0 ps
   views-read-selftest: the read failed on late models only, as it must

``signoff run --release`` in the same clone then gave the same verdict with ``release`` true
(15 minutes). The figures equal the fourth pass's (setup +21.4 ps at SS, hold +3.0 ps at FF,
85.32 mW, 76,733 cells).

Not checked
-----------

* The comparison is made at 5 fF only. At other loads the tables are exact at their points
  (timed on the block) and linear between them, and the error between points was not measured.
* Only the probed ports are compared with the block in a separate read. The other outputs rest
  on the sweep and on the zero-load check above.
* The SRAM macros have typical views only, so arcs set by paths through them are estimates.
