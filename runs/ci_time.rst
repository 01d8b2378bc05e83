CI run time
===========

CI runs ``.ci/run`` on a clean clone with an empty home folder, and that makes ``make ci``: the
model checks, case freshness, lint, the four-state check and its self-test, ``signoff run --only
lock,design,bench,coverage,mutants``, synthesis, floorplan and placement, the floorplan check and
its self-test, and ``signoff run --early`` on the placed database. The last two CI runs took
1,370 s and 1,513 s against an aim of 20 minutes (1,200 s).

How we measured
---------------

Every run below starts from a fresh clone with an empty build folder and an empty home folder,
with ``SIGNOFF_CORES=4`` and ``FLOW_CORES=4`` (which becomes ORFS's ``NUM_CORES``). The first
run called make once for each target of ``make ci``, in its order, and timed each call. The
others ran ``.ci/run`` pinned to four CPUs with ``taskset``, and there the recipe shell was
replaced, through ``MAKEFLAGS``, by a small wrapper that logs the start and end of each
top-level recipe line, and a target's time runs from its first line's start to its last line's
end. ORFS's own ``Elapsed time`` lines give the steps inside a stage. Other jobs ran on the
machine at the same time, among them a detailed route on 14 threads (load average up to 17
during the 9d191e0 and 266ba93 runs), so two runs of the same work can differ by 10 to 20%.
Synthesis of 9d191e0, for example, took 172 s alone and 215 s beside the sign-off bench on the
same four CPUs.

Where the time goes
-------------------

Before the change every target ran after the one before it, although only the floorplan check,
its self-test and the early sign-off need the flow. In the serial run of 9d191e0 (1,725.6 s)
placement took 55% of the time, the sign-off bench 13% (mutants are 204 to 286 s of it at four
cores, but the bench runs its checks side by side), synthesis 10% and floorplan 9%. The three
placement checks took 12% together and the five source checks under 1%.

Global placement (``3_3_place_gp``) is the largest single step, 617 s of the 954 s placement.
Its time hardly falls with more threads. On 5e62c25 it took 494 s at two threads and 409 s at
four, and both gave the same database (``31da67ffff8a5e45cae6``). Fitted to a serial and a
parallel part, that is about 270 s that does not scale, since the routability and timing-driven
iterations run mostly on one thread. Eight threads, the CI default, would save about 40 s over
four, and sixteen about 60 s, so we left ``FLOW_CORES`` and ``SIGNOFF_CORES`` as they are.

ORFS writes a timing report (``report_metrics``) at the end of four steps. We timed each on the
databases of the serial 9d191e0 run, with four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Report
     - Time (s)
   * - ``2_1_floorplan``
     - ``2_floorplan_final.rpt``
     - 59.8
   * - ``3_3_place_gp``
     - ``3_global_place.rpt``
     - 66.7
   * - ``3_4_place_resized``
     - ``3_resizer.rpt``
     - 93.4
   * - ``3_5_place_dp``
     - ``3_detailed_place.rpt``
     - 78.3

That is about 300 s, all on the critical path, and no check in CI reads these reports. CI
synthesizes once. ``1_1_yosys_canonicalize`` (3 s) only reads the RTL, and the sign-off bench
and mutants read the RTL with their own tools.

Changes
-------

``.ci/run`` now calls ``make -j 8 --output-sync=target ci SKIP_REPORT_METRICS=1``. The source
checks and the sign-off bench start beside synthesis, so the bench is hidden behind synthesis
and floorplan, and the floorplan check, its self-test and the early sign-off run together once
placement is done. ``SKIP_REPORT_METRICS`` is ORFS's switch that turns ``report_metrics`` into
a no-op. It is set on CI's command line only, so ``make place`` and ``make signoff`` still
write every report. Because make waits for the jobs that are running after a failure, the log
may end on a passing target, so ``.ci/run`` then prints a ``CI FAIL`` line.

In ``flow/flow.mk`` the ORFS call (``FLOW_ORFS``) now passes ``-j1``. ORFS lists a stage's steps
as goals with no order between them (``do-place`` is ``do-3_1_place_gp_skip_io do-3_2_place_iop
...``), so under our ``-j`` its make would start them all at once. With ``-j1`` it runs them in
order and prints ``warning: -j1 forced in submake`` once for each ORFS call (five in CI).
Nothing else in either file changed, and the ``Makefile`` is unchanged.

The placed databases of the serial run, the ``-j`` run and both runs without reports are
identical (``3_5_place_dp`` ``4278b05f312ab9cf555e`` in all four logs), so the checks judge the
same placement as before.

Result
------

Seconds per target. In the ``-j`` runs the targets overlap, so the total is the time to the last
target's end. Columns: (a) 5e62c25, serial, not pinned; (b) 9d191e0, serial; (c) 9d191e0, ``-j
8``; (d) 9d191e0, ``-j 8`` without stage reports; (e) 266ba93 with the final ``.ci/run`` and
``flow/flow.mk``. The placement inputs of 266ba93 are those of 9d191e0.

.. list-table::
   :header-rows: 1

   * - Target
     - (a)
     - (b)
     - Share of (b)
     - (c)
     - (d)
     - (e)
   * - model-check
     - 4.0
     - 6.0
     - 0.3%
     - 4.5
     - 4.8
     - 5.7
   * - cases-check
     - 2.1
     - 1.9
     - 0.1%
     - 4.1
     - 3.3
     - 3.3
   * - lint
     - 0.9
     - 0.7
     - 0.0%
     - 1.8
     - 1.3
     - 1.5
   * - xcheck
     - 0.9
     - 0.6
     - 0.0%
     - 1.2
     - 1.3
     - 1.5
   * - xcheck-selftest
     - 0.9
     - 0.6
     - 0.0%
     - 0.9
     - 1.1
     - 1.4
   * - bench-signoff
     - 206.2
     - 220.9
     - 12.8%
     - 264.6
     - 269.7
     - 288.0
   * - synth
     - 160.5
     - 171.9
     - 10.0%
     - 214.8
     - 202.2
     - 194.4
   * - floorplan
     - 136.6
     - 159.9
     - 9.3%
     - 176.8
     - 104.6
     - 104.6
   * - place
     - 693.9
     - 953.5
     - 55.3%
     - 1,007.2
     - 768.2
     - 695.2
   * - floorplan-check
     - 48.2
     - 56.0
     - 3.2%
     - 53.4
     - 55.5
     - 69.5
   * - floorplan-check-bad
     - 48.4
     - 55.8
     - 3.2%
     - 68.7
     - 79.4
     - 65.6
   * - early
     - 81.1
     - 96.4
     - 5.6%
     - 110.9
     - 125.7
     - 96.9
   * - **total**
     - **1,383.8**
     - **1,725.6**
     -
     - **1,511.2**
     - **1,202.3**
     - **1,092.6**

Run (e) took 18.2 minutes, 37% less than (b). Its critical path is synthesis (ends at 195.9 s),
floorplan (300.5 s), placement (995.7 s) and the early sign-off (1,092.6 s). Every check ran
and gave the same verdict as before (the self-test of the floorplan check must fail):

.. code-block:: text

   XCHECK PASS
   XCHECK SELFTEST PASS (the check failed on the bad input as it must)
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 286 s
   FLOORPLAN CHECK PASSED
   FLOORPLAN CHECK FAILED (10)
   PASS  constrained  19 of 19 items passed, 96 s

With one line added to ``tests/cases/ref/ahb.hex`` in a scratch clone whose flow was already
built, ``.ci/run`` stopped with ``tests/cases/ref is stale`` and ``make: *** [Makefile:27:
cases-check] Error 1``, waited for the running jobs and exited with status 2 after 321 s. That
run had the ``-j`` change but not yet the ``CI FAIL`` line, which we tried on a small makefile
only.

What was not measured
---------------------

- The CI machine itself. We used four threads. The serial run of 5e62c25 (1,383.8 s) came
  within 1% of the last CI run's 1,370 s, but the CI machine runs the flow and sign-off at
  eight threads, and its times after this change are not known yet.
- The lock check was N/A in every run, because the clones had no locked limits beside them, so
  its time in CI is not known.
- Thread counts above four. The estimate of 40 s to 60 s for more placement threads is fitted
  from two points on 5e62c25.
- CI no longer writes the four stage reports above, so a CI run gives no placement WNS or TNS
  of its own. Outside CI the flow writes them as before, and ``make loop-place`` gives the
  stepper loop's slack on CI's placed database.
