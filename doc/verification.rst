Passionflower-WRP verification
==============================

The top-level testbench checks ``wrp`` at its ports against the specification and the
interface specification. It was written from those two documents and the port list, without the
RTL, by someone other than the RTL's authors. The ``bottom`` case and the sweep of second
commits in the ``commit_ahb`` run were written with the RTL at hand, to catch the listed mutants
below; their expected outcomes follow the specification. The expected pixels come from the reference model,
which writes each test case into ``tests/cases``. The bench is ``tb/wrp_tb.sv`` (top module
``wrp_tb``), and Verilator builds it with ``--binary --timing`` together with the RTL and the macro
models in ``tb/models``. Every run below is one entry of plusargs in ``design.json``, and the
sign-off command appends ``+period_ns`` to each.

Bench
-----

The bench places ``wrp`` once, as ``dut``, and plays the SoC around it. Every partner on the
``core_clk`` side resets with ``core_rst_n``, as the integration of the block requires.

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - Clocks
     - ``core_clk`` at ``+period_ns`` (1.0 ns by default). ``hclk`` at 2.5 ns with its first
       rising edge at 0.731 ns, so that no edge of one clock meets an edge of the other.
   * - Resets
     - Asserted at any time and released 0.1 ns after an edge of their own clock. The short
       resets use the specification's minimum, 8 ``core_clk`` and 4 ``hclk`` cycles.
   * - AHB-Lite master
     - Single transfers. While the bus is idle, ``hsel``, ``haddr``, ``hwrite`` and ``hsize``
       carry random values and ``htrans`` is IDLE. ``hready`` is the slave's own ``hreadyout``.
   * - AXI4 read memory
     - Answers each burst 64 cycles after its address and then gives one beat a cycle, in order,
       with any number of bursts open. The data is the address hash of the test case format.
       Optional random ``arready`` (high 70% of cycles), ``rvalid`` gaps (30%) and up to 47
       cycles of extra latency. Optional SLVERR and DECERR on chosen bursts of a frame.
   * - Stream sink
     - Compares every accepted beat with the expected stream. ``tready`` stays high, or is
       random (high 65% of cycles) with stalls of 20 to 179 cycles about every 400 cycles.
       It notes every cycle in which ``tready`` holds a valid beat, and that gives the expected
       ``CORE_STATUS.STREAM_STALL`` (cleared by a core reset and by each frame that the bench
       expects to be taken).
   * - Sideband
     - ``sb_frame_start`` is one cycle long. ``sb_eye`` carries the eye with it and a random
       value at all other times.
   * - Scan
     - ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

All stimulus that the test sequences drive changes 0.1 ns after a clock edge. We do this because
Verilator lets a nonblocking assignment made by a task that resumes at an edge reach the always
blocks of that same edge, which would move every input one cycle early.

``+case=NAME`` selects ``tests/cases/NAME``. The bench replays ``ahb.hex`` through the AHB master,
takes the eye and the counts from ``frame.hex``, compares the stream with ``expect.hex`` and the
beat spacing with ``groups.hex``. A missing file, a short or overlong one, or counts that do not
agree with the ``FRAME`` register fail the run. ``+case2=NAME``, which only the frame run takes,
runs the frame test a second time on ``tests/cases/NAME``, from a power-on reset of both domains.
Randomness comes from the bench's own generator, seeded by ``+seed`` (default 1).

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
   * - Stream
     - Every beat equals the expected one in ``tdata``, ``tlast`` and ``tuser``. No beat comes
       outside an expected frame or after its last beat. ``tvalid`` and the payload hold until
       ``tready``.
   * - AXI read
     - ``araddr`` is 32-byte aligned, a burst has at most 6 beats and does not cross 4 KB, and it
       lies within one row of one plane of the frame's eye (base, stride, height, and columns up
       to the plane width rounded up to 8). ``arcache`` and ``arprot`` match the configuration
       that the frame runs with. At most 16 bursts are open. A request holds until ``arready``.
       No read is issued outside a frame.
   * - Sideband
     - ``sb_region_swap`` pulses once between a frame start and the frame's first beat when a
       commit is pending, and never otherwise. ``sb_frame_done`` pulses once, within 4 cycles of
       the last beat, and never otherwise.
   * - AHB
     - No transfer waits more than 12 ``hclk`` cycles (DR-07), and the run prints the longest
       wait. ERROR takes its two cycles. An idle bus sees ``hreadyout`` high and OKAY. Every
       response is the one the test expects.
   * - Reset
     - From the fourth edge of a reset on, the handshake outputs of that domain are inactive
       (``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_tvalid``, ``sb_region_swap`` and
       ``sb_frame_done`` low, or ``ahb_hreadyout`` high and ``ahb_hresp`` low). We allow three
       edges, because the specification opens a clock gate for reset only once the reset's
       two-flop copy is asserted.
   * - Group timing
     - In every frame with ``tready`` held high, the spacing of beats within a tile is compared
       with ``groups.hex`` (see below).
   * - Watchdog
     - Each frame must end within 40 cycles a beat plus 20,000 cycles, and each run within a
       fixed number of cycles.

The first failure prints ``BENCH FAIL`` with the run, the reason and, for a stream mismatch, the
beat, its tile, row and group, and the expected and seen fields, and then ends the run. The last
line is ``BENCH PASS`` only when nothing failed. Each run also prints the core cycle at which
each frame and each reset starts, so that a failure can be placed in its run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Findings
   * - ``+test=workload +case=ref``
     - The reference frame at full memory rate, bit-exact. Prints ``FIGURE pixels_per_lane_cycle``,
       the beats over the cycles from ``sb_frame_start`` to the last beat, and fails below 0.8.
       Prints the model's estimate beside it.
     - DR-03
   * - ``+test=backpressure +case=ref +seed=3``
     - Four frames of the reference case with random ``tready`` and stalls, random ``arready``,
       ``rvalid`` gaps and extra latency, bit-exact, the later three without a commit and without
       a region swap. ``CORE_STATUS.STREAM_STALL`` reads 1 after each of them and still 1 after
       500 idle cycles. A frame with ``tready`` held high and the same read gaps reads 0 after its
       256th beat and after it ends. A frame under back-pressure reads 1 after its 1,024th beat,
       then a core reset cuts it and every sticky flag reads 0. The frame after the reset reads 0.
     - DR-01, DR-10
   * - ``+test=registers +case=small +seed=3``
     - Read-back of every configuration register after the script, and of every mesh part
       written by 32-bit parts. Random, all-ones and all-zero patterns, and the unlisted bits read
       0. Unlisted addresses read 0 and change nothing. Parts 0 to 2 of a mesh word leave the RAM
       word unchanged until part 3. Every ``hsize`` other than 2 gets ERROR and writes nothing,
       ``CTRL`` included. A frame runs while software reads and rewrites its mesh words and
       overwrites the working set, and ``CORE_STATUS`` shows the frame busy. A frame without a
       commit keeps the active configuration. Of two commits the second is used. A cropped
       configuration is taken whole.
     - DR-07, DR-09
   * - ``+test=frame +case=origins +seed=1``
     - Boxes at every origin column mod 8, 40 pixels wide, both parities on the coarser planes,
       bursts split at 4 KB, bit-exact with group timing. Then six frames under back-pressure, as
       in the back-pressure run, in every frame run, after which ``CORE_STATUS.STREAM_STALL``
       reads 1.
     - DR-01, DR-10
   * - ``+test=frame +case=negx +seed=4``
     - Tiles with a negative x difference and row straddles, bit-exact, with the cycles of every
       group compared with the model's anchor rule.
     - DR-02
   * - ``+test=frame +case=gaze +seed=2 +case2=bottom``
     - Plane fallback near the frame edges, positions beyond the plane edges, a tile wholly
       outside the plane and a quarter-plane box cut to 40 x 24. ``CORE_STATUS.BOX_OVERFLOW`` set.
       Then the ``bottom`` case: boxes down to the last row of each of the three planes with
       positions below it, two quarter-plane tiles wholly below the plane, and two reaching one
       column past the quarter plane's last. The read check rejects any row or column outside
       the plane.
     -
   * - ``+test=axi_error +case=small +seed=5``
     - SLVERR on one burst and DECERR on another. The frame completes bit-exact with the data as
       received, ``CORE_STATUS.AXI_ERROR`` is set, and the next frame clears it. Then a frame with
       SLVERR alone and one with DECERR alone, each of which must set the flag, each followed by a
       clean frame that clears it.
     -
   * - ``+test=overrun +case=wide +seed=6``
     - Two frame starts during a frame, one with the other eye. They are ignored, the frame is
       bit-exact, nothing follows it, ``CORE_STATUS.OVERRUN`` is set with the frame's eye, and the
       next frame clears it. The case is the widest frame (32 tiles on 16 mesh cells, with the
       fovea and mid ring ending at the right edge), timed group by group.
     -
   * - ``+test=resets +case=small +seed=7``
     - A core reset alone, at the minimum length, three times in the fetch or the output of a
       frame, with a mesh read racing it, and each time a full frame after it on the re-offered
       commit. A long core reset during which ``CORE_STATUS``, a mesh read and a mesh part 3
       write get ERROR and write nothing, while ``STATUS.CORE_IN_RESET`` reads 1. An AHB reset
       alone, twice, in a frame and in AHB traffic: the frame completes, the working set is kept,
       the commit is gone. A long AHB reset with a commit pending, twice, once from before the
       frame start and once from the frame start on: the core gives up the copy and the whole frame
       runs bit-exact in the old configuration, without a region swap, before the AHB side leaves
       reset. A core reset after an AHB reset leaves no valid configuration and the
       frame start is dropped. Both resets together, twice, in mid-traffic, then a dropped frame
       start and a full frame after a new commit.
     - DR-05, DR-07, DR-08
   * - ``+test=first_cycle +case=small +seed=8``
     - An AHB write then read in the first ``hclk`` cycle after ``ahb_hresetn`` rises, a read in
       the first cycle, a mesh word written from the first cycle and a mesh read in the first
       cycle. ``sb_frame_start`` in the first ``core_clk`` cycle after ``core_rst_n`` rises,
       four times, each frame bit-exact. Both resets, then a frame start in the first cycle that
       must be dropped.
     - DR-04
   * - ``+test=commit_core +case=small +seed=9``
     - A core reset that the core first sees 0 to 35 cycles after the frame start, through the
       whole commit handshake. The aborted frame gives no beat and no ``sb_frame_done``, and the
       next frame start applies the last commit with a region swap, bit-exact. Each position is
       run twice, with the next frame start a few cycles after the reset and in its first cycle.
       Then 20 frame starts, with no valid configuration, that are dropped while a commit waits
       for their copy, each followed by a second frame start 0 to 19 cycles after the commit's
       address phase (see below).
     - DR-06
   * - ``+test=commit_ahb +case=small +seed=10``
     - An AHB reset asserted 0 to 35 cycles after the frame start (plus a random fraction of a
       cycle). The frame completes whole in the configuration that the region swap names, and
       the commit is no longer pending. Then commit writes racing the frame start over 40 steps
       of 0.5 ns: a commit done before the start must be taken, a later one is taken or stays
       pending for the next frame. Then the same 40 steps with the other configuration already
       committed and pending at the frame start, and the second commit writing the active
       configuration back (see below).
     - DR-06, DR-07

DR-11 concerns the power grid and is covered by the flow, not by the bench.

Group timing
~~~~~~~~~~~~

The model gives, for every group of four pixels, the number of stepper cycles that the anchor
rule needs. The bench cannot see the stepper, so it measures the spacing of stream beats. Within
a tile the box is complete before the first group is read, so the fetch cannot stall the
stepper there. With ``tready`` held high the output FIFO never fills, and the filter pipeline
after the stepper has a fixed latency. The spacing from one beat to the next within a tile row is
then exactly the cycles of the later group, and the bench requires equality. The first group of a
row may start after a bubble, so there the bench requires at least the model's count and reports
the sum of the extra cycles. The first group of each tile is not timed, because its box may
still be arriving.

Two configurations
~~~~~~~~~~~~~~~~~~

The reset and commit runs need two configurations whose streams are both known. The case's own
configuration is one. The other crops the frame to one tile less in x and in y and inverts every
bit of ``ARCACHE`` and ``ARPROT``. Tiles do not depend on the frame size, so its stream is the
case's top-left tiles in raster order. Every run that uses it checks the whole stream and the AXI
attributes of every read against the configuration named by the region swap, so a configuration
taken in part fails.

Outcomes in the commit sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Expected outcome
   * - Core reset anywhere in the handshake
     - The frame ends with no beat and no ``sb_frame_done``. The next frame start applies the
       last commit, with ``sb_region_swap``.
   * - AHB reset before the second ``hclk`` edge after the frame start
     - The AHB side cannot yet have granted the copy, so the commit is cancelled. No region swap,
       and the frame runs in the old configuration.
   * - AHB reset later
     - Either configuration, whole, as named by the region swap.
   * - Commit done before the frame start
     - Taken by the frame, with ``sb_region_swap``.
   * - Commit done later
     - Taken by the frame, or left pending and taken by the next frame start.
   * - Second commit done before the frame start, with a first one pending
     - The frame runs on the second, with ``sb_region_swap``, and nothing is left pending.
   * - Second commit done later, with a first one pending
     - The frame always swaps. It runs on the second only if that commit completed before the
       AHB side granted the copy, and then ``STATUS.PENDING`` reads 0. Otherwise it runs on the
       first, ``STATUS.PENDING`` reads 1, and the next frame start applies the second.

After each point ``STATUS.PENDING`` must read as the outcome predicts.

With a first commit pending, a region swap may apply either configuration, so the bench tells
them apart by the ``ARCACHE`` and ``ARPROT`` of the frame's reads, which differ in every bit,
and then checks the whole stream against that configuration. The copy takes the snapshot that is
pending at the grant, and a commit during the copy waits until the copy ends (specification,
Configuration and commit). A commit that completed in the cycle of the grant without waiting
would replace the snapshot under the copy while leaving the pending flag set, so the frame would
run on the second commit with ``STATUS.PENDING`` still 1.

The dropped frame starts of the ``commit_core`` run test that the core waits for ``copy_ack`` to
fall before it asks for the next copy. Both resets first leave no valid configuration and
nothing pending. The bench gives a frame start, polls ``STATUS`` back to back until
``COPY_BUSY`` reads 1 (at most 16 reads), and then commits, so the commit waits for the copy of
a start that must be dropped. The second frame start follows the commit's address phase. A core
that asked for a copy while it still saw the old ``copy_ack`` would finish that copy on the old
grant and drop the second start as well.

.. list-table::
   :header-rows: 1

   * - Event
     - Expected outcome
   * - First frame start, with no valid configuration
     - Dropped. No region swap, read or beat.
   * - Second frame start while the core is busy with the first
     - Ignored. ``CORE_STATUS.OVERRUN`` reads 1 and ``CONFIG_VALID`` 0, the commit stays pending
       and the next frame start takes it.
   * - Second frame start that the core takes
     - The commit completed when ``copy_ack`` fell, before the AHB side can see the new request,
       so the frame runs on it with ``sb_region_swap``.

Results
-------

All twelve runs were made on the RTL of ``design.json`` with ``+period_ns=1.0``. Each time is
the wall-clock time of the run on the build machine, one run at a time while the layout flow ran
beside them on eight threads, and together they take 4.7 s. The
workload run gives 35,050 cycles for the reference frame, 0.935 pixels per lane per cycle, against
35,013 cycles (0.936) in the model's estimate. The longest AHB wait seen in any run is 7 ``hclk``
cycles. In every frame with ``tready`` held high, each group took exactly the model's count, with
no extra cycle at any row start.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``test=workload,case=ref``
     - pass, figure 0.9349
     - 0.29
   * - ``test=backpressure,case=ref,seed=3``
     - pass
     - 1.88
   * - ``test=registers,case=small,seed=3``
     - pass
     - 0.06
   * - ``test=frame,case=origins,seed=1``
     - pass
     - 0.17
   * - ``test=frame,case=negx,seed=4``
     - pass
     - 0.10
   * - ``test=frame,case=gaze,seed=2,case2=bottom``
     - pass
     - 0.28
   * - ``test=axi_error,case=small,seed=5``
     - pass
     - 0.06
   * - ``test=overrun,case=wide,seed=6``
     - pass
     - 0.08
   * - ``test=resets,case=small,seed=7``
     - pass
     - 0.19
   * - ``test=first_cycle,case=small,seed=8``
     - pass
     - 0.09
   * - ``test=commit_core,case=small,seed=9``
     - pass
     - 0.56
   * - ``test=commit_ahb,case=small,seed=10``
     - pass
     - 0.91

The runs also pass with ``core_clk`` at 0.8, 1.3 and 2.0 ns. They pass as well when built with
``--x-initial unique`` and started from three random initial states. Every randomized run passes
with 30 further seeds. The two runs that hold the ``bottom`` case and the sweep of second
commits, the ``gaze`` frame run and the ``commit_ahb`` run, were made again in their present form at those three
periods, from three random initial states (``+verilator+rand+reset+2`` with
``+verilator+seed+1`` to ``3``) and with seeds 101 to 130, and pass every time. In each of those
30 seeds 21 of the 40 second commits were taken by their frame. In the dropped frame starts of the ``commit_core`` run, the second frame
start is ignored at the first step for 21 of those seeds and at no step for the other 9, and the
core takes it at every later step.

An earlier state of the RTL lost a tile under back-pressure: a tile whose box had arrived while
the tile before it was held by ``tready`` started late and was wrong from its first beat. With
seed 4 the ``negx`` frame run showed it at stream beat 256 of its first frame under
back-pressure, and 6 of 20 seeds failed that run. The fault no longer shows in any of the 30
further seeds of the ``negx``, ``gaze``, ``origins`` and back-pressure runs. ``+seed=4`` stays
in the ``negx`` run.

Release 1.3's sign-off run (runs/ninth_pass.rst) ran the bench as it was at 8650cc3, without
the ``bottom`` case and the sweep of second commits, on the RTL (``bench``, 16 of 16 items), and at gate level on the synthesized and the final netlists, each run from four
initial states (``gatesim``, 24 of 24 items).

Stream stall mutants
--------------------

The sign-off command draws its mutants at random over the whole RTL, so it may never place one
in the stream stall flag. ``make stall-mutants`` (``tests/checks/stall_mutants.sh``) therefore
applies its own mutants of that logic, one at a time, to a copy of the RTL under
``build/stall_mutants``. It builds the bench with Verilator for each copy and runs the workload
and back-pressure runs. It fails when the unmutated copy fails a run, when a mutant passes both
runs, and when a mutant's substitution does not change exactly one line. A run that hangs is
stopped after 120 s and counts as caught. ``make stall-mutants-selftest`` gives it a substitution
that matches no line and a mutant that cannot change any output (the set condition also
excludes a frame start, which clears the flag first anyway), and passes only if the check fails
on both.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``never_set``
     - the flag is never set
     - back-pressure, after the first frame
   * - ``kept_at_take``
     - a frame start that the core takes does not clear the flag
     - back-pressure, in the frame without back-pressure
   * - ``kept_at_reset``
     - a core reset does not clear the flag
     - back-pressure, after the core reset
   * - ``ready_inverted``
     - the flag is set by ``tvalid`` with ``tready`` high
     - workload, after the frame
   * - ``valid_alone``
     - the flag is set by ``tvalid`` alone
     - workload, after the frame
   * - ``level_not_flag``
     - bit 6 shows the present stall instead of the flag
     - back-pressure, after the first frame
   * - ``read_as_zero``
     - the AHB read multiplexer returns 0 in bit 6
     - back-pressure, after the first frame

All seven were caught, and the run took 4.5 minutes with four build jobs. The same run on main
after release 1.2.1's merge (2c139ce's RTL and bench) caught all seven again, and the
self-test failed on both bad inputs as it must. The check is not part
of ``make ci``, since each mutant needs its own bench build.

Listed mutants
--------------

The sign-off command draws its mutants at random over the whole RTL, so it may never place one
in the plane clamps of the scheduler's box or in the wait of a commit during a copy. The
quarter-plane clamps show only in the ``bottom`` case, the one case with quarter-plane boxes at
the plane's last row and column; the full and half plane clamps show in the ``gaze`` case. The
three mutants of the commit's wait show only in the sweep of second commits: with no commit
pending at the frame start, a commit that completes in the cycle of the grant ends as it would
after waiting, since the grant then says that nothing is to be copied.

``make listed-mutants`` (``tests/checks/listed_mutants.sh``) applies each mutant of the list
below, one at a time, to a copy of the RTL under ``build/listed_mutants``, builds the bench with
Verilator for each copy (two builds at a time) and runs every run of ``design.json`` in order
until one fails. It fails when the unmutated copy fails a run, when a mutant passes every run,
when a copy does not build, and when a substitution does not change exactly one line. A run that
hangs is stopped after 120 s and counts as caught. ``make listed-mutants-selftest`` gives it a
substitution that matches no line and a mutant that no output can show (the two terms of the
``COPY_BUSY`` OR swapped), and passes only if the check fails on both. Both are part of
``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``plane_h2_plus``
     - ``wrp_tile_sched``: quarter plane height ``+ 1`` instead of ``- 1``
     - frame run, ``bottom`` case: a read of quarter-plane row 100, past the last
   * - ``plane_w2_plus``
     - ``wrp_tile_sched``: quarter plane width ``+ 1`` instead of ``- 1``
     - frame run, ``bottom`` case: a read of columns past the quarter plane's last
   * - ``plane_h1_plus``
     - the same for the half plane's height
     - frame run, ``gaze`` case: a read past the plane's last row
   * - ``plane_w1_plus``
     - the same for the half plane's width
     - frame run, ``gaze`` case: a stream beat
   * - ``plane_h0_plus``
     - the same for the full plane's height
     - frame run, ``gaze`` case: a read past the plane's last row
   * - ``plane_w0_plus``
     - the same for the full plane's width
     - frame run, ``gaze`` case: a stream beat
   * - ``copy_busy_and``
     - ``wrp_config_sync``: ``COPY_BUSY`` the AND of the two levels
     - ``commit_ahb`` run: a frame on the second commit, done 7.7 ns after the frame start,
       with ``STATUS.PENDING`` still 1
   * - ``copy_busy_ack``
     - ``wrp_config_sync``: ``COPY_BUSY`` the synchronized ``copy_ack`` alone
     - ``commit_ahb`` run, as ``copy_busy_and``
   * - ``commit_no_wait``
     - ``wrp_ahb_slave``: a commit completes whatever ``COPY_BUSY`` reads
     - ``commit_ahb`` run: a frame on the second commit, done 20.2 ns after the frame start,
       with ``STATUS.PENDING`` still 1

All nine were caught; the run took 4.9 minutes while the layout flow ran beside it, and the
self-test failed on both bad inputs as it must (50 s). The ``copy_busy_and`` mutant was also
caught in each of 30 further seeds (101 to 130) of the ``commit_ahb`` run, and with ``core_clk``
at 0.8, 1.3 and 2.0 ns.

Crossings at their bounds
-------------------------

Every run above gives the clock domain crossings no delay, so a first synchronizer stage always
samples a level that changed at least one edge before. ``make crossing-bounds``
(``tests/checks/crossing_bounds.sh``) builds the bench with ``tests/checks/crossing_bounds.sv``,
which is bound into ``wrp_config_sync`` and moves the input of each first stage to exactly its
bound in the functional SDC, 1000 ps after the launching edge for ``copy_req``, ``copy_ack``,
``mesh_req``, ``mesh_ack`` and the core status, and 2000 ps for the two reset flags. A receiving
edge at that instant takes the old value, as a first stage with no setup margin may. It then
runs ``+test=reset_commit`` twice (``small`` with seed 11 and ``negx`` with seed 12).

``reset_commit`` places ``hclk`` edges on ``core_clk`` edges every 5 ns, releases a four-cycle
AHB reset 0.9 ns after an ``hclk`` edge, late in its input budget, and gives a frame start in
each of 25 ``core_clk`` cycles from 12.5 ns before the first ``hclk`` edge out of reset (H0) to
11.5 ns after it. Each frame start is paired once with a ``COMMIT`` whose address phase is at H0
and once with one at H1, and each commit carries the configuration that is not active. The
commit must be taken by its frame, or ``STATUS.PENDING`` must read 1 and the next frame start
must apply it. The check fails on a build error, a missing ``BENCH PASS`` or summary line, a
model that did not start, and a run over 60 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - Taken by the frame
     - Applied by the next frame start
     - Lost
   * - this RTL, each run
     - 22
     - 28
     - 0
   * - ``wrp_config_sync`` of release 1.2.1 (``tests/cases/crossing_bad``), each run
     - 24
     - 24
     - 2

On release 1.2.1's module both lost commits had their frame start at H0 - 0.5 ns, one with the
commit at H0 and one at H1, and ``STATUS.PENDING`` read 0 after the frame. The same module
loses none without the delay model. ``make crossing-bounds-selftest`` runs the check on that
module and passes only if every run fails on lost commits. Both take about 35 s and are part of
``make ci`` and ``make signoff``. The specification's table of handshake guards (Configuration
and commit, Handshake guards) gives the margins that this run does not measure.

Known misses
------------

* The crossing bounds check simulates two arrival times, at the bound and, in the other runs,
  with no delay. Arrivals in between, and a sample with no margin that takes the new value, are
  not simulated. ``reset_commit`` uses one phase relation between the clocks, runs only with
  ``core_clk`` at 1.0 ns, and hits the mesh crossings with no margin in few or no cycles. Its
  model of the ``core_rst_n`` flag is exact only at 1.0 ns.

* The group timing is checked only while ``tready`` stays high, so it is off in every frame under
  back-pressure.
* ``CORE_STATUS.BOX_OVERFLOW`` is expected set for the ``gaze`` case alone, from the case's
  description, and clear for every other case.
* ``CORE_STATUS.STREAM_STALL`` is compared after frames and at two points in frames of the
  back-pressure run. A read cannot place the cycle in which the flag was set, so a flag that
  comes some cycles late passes as long as it arrives before the read. Every frame under
  back-pressure also has long stalls, so a flag that needed more than one stalled cycle in a row
  would pass.
* After a dropped frame start only ``CONFIG_VALID`` and ``FRAME_BUSY`` of ``CORE_STATUS`` are
  checked, since the specification gives no value for the other bits then. The one exception is
  ``OVERRUN`` after a frame start that came while the core was busy with a dropped one.
* The specification does not say what the mesh staging register holds after an AHB reset, so
  the bench writes whole mesh words again after any reset that cuts one.
* A mesh word written with a new value while a frame reads it is not tested, because the
  specification leaves the order free. Rewrites during frames use the word's own value.
* The clock ratio is fixed at 2.5, so the two clocks take only five phase relations. The AHB reset
  sweep adds fractions of a cycle to its reset times, and random idle cycles vary the phase of
  each frame start.
* The RTL runs start from Verilator's initial values. Resets from a random state are covered by
  the gate-level runs of the sign-off command, and four-state behaviour after reset by the
  project's own Icarus run.
* The scan chains are not exercised here.
* ``COPY_BUSY`` taken as the synchronized ``copy_req`` alone passes every run. It ends the
  busy time one ``hclk`` cycle early, in the cycle after ``copy_req`` is seen low, while
  ``copy_ack`` is still high, so ``STATUS.COPY_BUSY`` reads 0 and a waiting commit completes
  one cycle sooner. The core has then finished its copy, so the frame runs on the same
  snapshot. The specification gives the order of the handshake but no cycle count for the end
  of a copy, and ``copy_ack`` is not a port, so no run holds the block to that cycle.
* ``STATUS.COPY_BUSY`` is checked at rest, and during a copy only in that it must read 1 at some
  point of the copy of a dropped frame start. The wait of a commit during a copy is tested
  through the snapshot that the frame runs on, in the sweep of second commits, which steps the
  commit by 0.5 ns at one phase relation of the clocks; the bit is not compared cycle by cycle.
* The read check passes a burst that lies in one row of any plane of the frame's eye, so a read
  past one plane's last row that fell inside another plane would pass. In every case the three
  planes of each eye leave gaps of more than two rows between them, so reads of up to two rows
  past a plane fail.
* The ``bottom`` case reaches the last row of every plane and the last column of the quarter
  plane on eye 0 alone. The last columns of the full and half planes are reached by the
  ``gaze`` case, also on eye 0.
* No run writes a ``TILES_X`` or ``TILES_Y`` outside 1 to 32, since the specification gives no
  outcome for such values. Logic that only such values reach, such as the carry into bit 5 of
  the scheduler's tile column, is not exercised.
