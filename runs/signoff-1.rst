Whole sign-off of the partitions
================================

Both partitions were run whole with ``signoff run ... --record`` on the
layouts of run ``partitions-hold``, with the twelve-run bench at the top and
the partition's bench taking the workload alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
   * - fie_observer
     - SIGNOFF PASS, 27 checks passed
     - none
   * - fie_slice
     - SIGNOFF FAIL, 26 checks passed
     - mutants: 24 of 30 (80%, at least 85%)

The slice's mutants were judged on the workload run alone, which never puts a
stuck-at or a flip on every copy and bit, and never leaves a late slot::

    survivor 17 (all): rtl/slice/fie_slice_copy.sv:150: 'force_value[b] | act_value[slot]' inverted ...
    survivor 22 (all): rtl/slice/fie_slice_refill.sv:161: u_refill.seen stuck at 0

The fix was in the bench, not the design: the partitions' benches now take all
twelve runs of the top bench, and the ``faults`` run gained a stuck-at sweep
over every slot, copy and bit. The slice's mutation check then caught 28 of 30
(93.3%) and 18 of 20 control mutants (``--only mutants``, commit ff2f300), and a second whole run of the slice
gave SIGNOFF PASS, 27 checks passed.

Main figures from the whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - fie_slice
     - fie_observer
   * - Setup slack, slow corner
     - +232 ps
     - +317 ps
   * - Hold slack, fast corner
     - +9.3 ps
     - +9.7 ps
   * - Clock latency / skew
     - 207 / 19.6 ps
     - 170 / 16.1 ps
   * - Port-register spread from the mean
     - 11.3 ps
     - 8.5 ps
   * - Power (workload, typical)
     - 19.6 mW
     - 14.6 mW
   * - Static IR drop
     - 0.27%
     - 0.31%

Power and IR drop take the SRAMs at their typical-only view and 3 mW each, so
they are estimates. Not run here: the top's whole sign-off with these
partition runs.
