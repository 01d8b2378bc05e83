Tile-buffer read enable on the workload
=======================================

All eight banks share one read enable, ``bank_ren[b] = s0_read``, and ``s0_read`` is the
stepper's ``go``. Since the macro clock gates, each bank's ``rclk`` runs only in cycles with the
enable high, and the placeholder Liberty charges 1.345 pJ on each edge of it, which is 2.69 mW
per bank at full duty. Sign-off's power check of release 1.0 read ``ren_in`` high in 85.2% of
the workload run. We counted how many of those reads the window actually needs, bank by bank,
to see whether a finer enable is worth building. The RTL was not changed.

Method
------

``tests/checks/read_enable.sh`` builds the testbench ``tb/wrp_tb.sv`` with Verilator 5.046 and
binds ``tests/checks/read_enable_monitor.sv`` into ``wrp``. The testbench and the cases are used
as they are. In every cycle the monitor reads ``s0_read``, ``s0_wx``, ``s0_wy``, ``s0_served``,
``s0_dx``, ``s0_fx``, ``s0_fy``, ``bank_raddr``, ``bank_wen`` and ``bank_waddr``, finds the banks
under the taps of the lanes served in that cycle, and keeps, per bank, the word its output holds
from its last read. In the macro's simulation model a bank output holds its word while
``rclk`` is gated. A read is counted as needed under each of these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - A bank is read when
   * - as built
     - ``s0_read`` is high
   * - footprint
     - a served lane's 2 x 2 footprint has a tap in the bank
   * - new word
     - the bank's output does not hold the addressed word (a write to that word since the last
       read makes it new)
   * - footprint and new word
     - both of the above
   * - weighted tap and new word
     - as above, but a tap of zero weight (``fx`` or ``fy`` zero) does not count

The monitor also counts a simpler form of the word rule that an RTL enable can use: compare
``bank_raddr`` with the bank's last read address, and drop the stored address when the bank is
written in the same half. In every run below it keeps exactly the reads of the word rule.

``model/read_enable.py`` counts the same rules from the reference model's anchor rule,
footprints and fill ranges. For each one-frame workload run the script compares the two, and
they agree in every figure. The counts are therefore exact for the RTL in these runs.

What was run, on two threads::

   tests/checks/read_enable.sh build/read_enable "+test=workload +case=ref" \
       "+test=backpressure +case=ref +seed=3" "+test=frame +case=origins +seed=1" \
       "+test=frame +case=negx +seed=4" "+test=frame +case=gaze +seed=2" \
       "+test=overrun +case=wide +seed=6"
   tests/checks/read_enable.sh build/read_enable_extra "+test=workload +case=wide" \
       "+test=workload +case=small"
   python3 model/read_enable.py

The first command ended with ``READ_ENABLE PASS`` (about 40 s). The second ended with
``READ_ENABLE FAIL`` because ``small`` fails the bench's throughput minimum (0.7351 pixels per
lane per cycle), since its eight tiles are too few to hide the first box's fetch. Its counts
still match the model's, and ``wide`` passes.

Reference frame
---------------

The workload run lasts 40,807 ``core_clk`` cycles from time zero to ``$finish``, and sign-off's
activity covers all of them. The frame takes 35,050 from ``sb_frame_start`` to the last beat.
The other 5,757 are reset, the AHB writes of the mesh and configuration, and the bench's wait
after the last beat.

.. code-block:: text

   READ_ENABLE cycles 40807
   READ_ENABLE start_to_last_beat 35050
   READ_ENABLE s0_read_cycles 34781
   READ_ENABLE second_cycles 2013

So ``s0_read`` is high in 34,781 cycles, which is 85.2% of the run and 99.2% of the frame.
The reads run without a gap from 264 cycles after ``sb_frame_start`` (the first box's setup and
fetch) to 6 cycles before the last beat (the window, lane and packer pipeline). Stalls already
cost no read, because ``go`` is low while the box is not ready or the output FIFO is full. The
backpressure run shows this, since four frames under random ``tready`` and AXI gaps gave exactly
four times the workload's reads under every rule.

Per bank, 196,703 of the 278,248 bank reads can be dropped without changing any register
outside the banks' outputs:

.. list-table::
   :header-rows: 1

   * - Bank
     - Reads as built
     - Word already held
     - No served tap
     - Either, so droppable
     - Reads kept
     - Duty kept, frame
     - Duty kept, run
   * - 0
     - 34,781
     - 20,098
     - 15,006
     - 23,168
     - 11,613
     - 33.1%
     - 28.5%
   * - 1
     - 34,781
     - 21,725
     - 12,313
     - 23,499
     - 11,282
     - 32.2%
     - 27.6%
   * - 2
     - 34,781
     - 22,579
     - 15,013
     - 24,437
     - 10,344
     - 29.5%
     - 25.3%
   * - 3
     - 34,781
     - 22,846
     - 18,651
     - 27,203
     - 7,578
     - 21.6%
     - 18.6%
   * - 4
     - 34,781
     - 20,104
     - 15,006
     - 23,164
     - 11,617
     - 33.1%
     - 28.5%
   * - 5
     - 34,781
     - 21,777
     - 12,313
     - 23,567
     - 11,214
     - 32.0%
     - 27.5%
   * - 6
     - 34,781
     - 22,632
     - 15,013
     - 24,477
     - 10,304
     - 29.4%
     - 25.3%
   * - 7
     - 34,781
     - 22,893
     - 18,651
     - 27,188
     - 7,593
     - 21.7%
     - 18.6%
   * - all
     - 278,248
     - 174,654
     - 121,966
     - 196,703
     - 81,545
     - 29.1%
     - 25.0%

The largest share is the same word read again. Most of the frame runs on the quarter plane,
where a group of four output pixels moves about one source pixel, so a bank's word changes only
every few groups. The footprint rule treats a footprint's upper and lower rows alike, so banks
``b`` and ``b + 4`` get the same count there. The 2,013 second cycles of split groups hold
16,104 bank reads, and 11,637 of them can be dropped (7,148 of them read a word already held).
Dropping taps of zero weight as well would keep 80,866 reads instead of 81,545. That is 0.2%
of the reads, and it would let words that were never written reach the lane registers.

Other cases
-----------

One frame of each case, from the model. The bench runs above gave exactly these figures times
the number of frames in each run (seven for ``frame``, two for ``overrun``).

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles with ``s0_read``
     - Second cycles
     - Bank reads as built
     - New word
     - Footprint
     - Footprint and new word
   * - ``ref``
     - 34,781
     - 2,013
     - 278,248
     - 103,594 (37.2%)
     - 156,282 (56.2%)
     - 81,545 (29.3%)
   * - ``small``
     - 1,034
     - 10
     - 8,272
     - 3,873 (46.8%)
     - 5,564 (67.3%)
     - 3,427 (41.4%)
   * - ``origins``
     - 2,150
     - 102
     - 17,200
     - 8,930 (51.9%)
     - 12,096 (70.3%)
     - 8,146 (47.4%)
   * - ``negx``
     - 1,865
     - 841
     - 14,920
     - 10,178 (68.2%)
     - 7,210 (48.3%)
     - 4,887 (32.8%)
   * - ``gaze``
     - 3,781
     - 1,733
     - 30,248
     - 13,124 (43.4%)
     - 11,310 (37.4%)
     - 5,492 (18.2%)
   * - ``wide``
     - 4,300
     - 204
     - 34,400
     - 10,267 (29.8%)
     - 17,986 (52.3%)
     - 6,979 (20.3%)

Power
-----

Each read that stays costs 2.69 pJ on ``rclk``. Over the 40,807 cycles that sign-off's power
check averages, the read clocks draw:

.. list-table::
   :header-rows: 1

   * - Read enable
     - Bank reads
     - ``rclk`` power (mW)
     - Saving (mW)
   * - ``s0_read`` (as built)
     - 278,248
     - 18.34
     -
   * - footprint
     - 156,282
     - 10.30
     - 8.04
   * - new word
     - 103,594
     - 6.83
     - 11.51
   * - footprint and new word
     - 81,545
     - 5.38
     - 12.97

During the frame itself the saving is 15.1 mW. These are estimates on the placeholder Liberty,
which charges the clock edge and not the read. For scale, release 1.0 gave 85.32 mW with
45.74 mW on the 17 macro clock pins. With the measured duties (``rclk`` 85.2%, ``wclk`` 7.7%
to 10.5%, the mesh RAM 1.6%) those pins come to about 20.4 mW, so the block would be near
60 mW with the present gates and near 47 mW with the finer enable. No power run was made for
either figure, and the gates' own cells are not in them.

What a finer enable needs
-------------------------

The enable of bank ``b`` (column ``q = b mod 4``) would be
``go & column_used[q] & ~(held_valid[b] & (bank_raddr[b] == held_address[b]))``.
``column_used[q]`` is set when a lane in ``served_now`` has its left or right tap in column
``q``, and the tap columns come from ``cur_xr`` bits 2:1 and from ``cur_xr + 1``.
``held_address[b]`` and ``held_valid[b]`` are loaded on each read of the bank, and
``held_valid[b]`` is cleared by core reset and by a write to the bank in the half of the held
address. That is 64 flip-flops, eight 7-bit comparators and the tap decode, and it keeps exactly
the 81,545 reads counted above. The bench checks the result bit for bit and the group timing,
and a check bound like the monitor can assert that no served tap lands on a bank whose read
was dropped.

Today's enable is an easy path. ``go`` is ``cur_valid & cur_box_ok & ~stop_hold``, one gate
after three flip-flops. It feeds the loop through ``group_done`` but does not depend on it. The
enable above does depend on the loop, since ``served_now`` comes out of the anchor and fit
select, and ``bank_raddr`` comes from the anchor's column through the address adder. On the
signed database of release 1.0 (``make loop-corners``, SS) the loop's worst path runs from
``u_stepper.cur_served[1]`` to the coordinate gate's enable with 51.5 ps of slack, and that
gate's clock arrives 222 ps before the launching flop's (185.8 against 408.3 ps). The bank gates
hang on leaf nets beside the pins, so they see a later clock, but the enable would add the
compare, the OR over lanes and the wire from the window to both bank rows, and its extra load
on the anchor and fit nets would slow the loop itself. None of this was timed.

The loop can be kept out of the enable. In the stepper's next stage the first cycle's anchor is
fixed (lane 0, or lane 3 for a negative x direction), and the fit table gives the lanes it
serves and hence the second cycle's anchor. The two windows' bank addresses and column masks
can therefore be computed there and registered with the group. The enable then compares
registered addresses with the held ones and selects by whether ``cur_served`` is zero, which
leaves about as short a path as today. A third cycle, which the reference frame never takes,
can simply read every bank. This costs about 110 more flip-flops and a second copy of the
window's address logic.

Conclusion
----------

The 85.2% is the share of the whole bench run, and within the frame the enable is high in
99.2% of cycles. The window needs far less. A per-bank enable keeps 29.1% of frame cycles on
average (21.6% to 33.1% by bank), which is 25.0% of sign-off's run. It would save about 13.0 mW
of the 18.3 mW that the read clocks draw on the workload, for fewer than 200 flip-flops.
We think that is worth building, with the addresses and masks registered one stage early so
that the bank gates stay off the loop. The bench, the monitor's count and a timing run of the
bank gates' enables would then decide it.

No RTL was changed here, nothing was synthesized or timed, and no power run was made. The
power figures are arithmetic on the placeholder Liberty and are estimates.
