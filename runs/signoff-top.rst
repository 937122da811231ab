Whole sign-off of the top
=========================

The top was run whole twice at commit 82073e2, on the routed layout that the
flow of commit a3022d0 built (unchanged since; die 92.88 x 629.91 um, 10 um
columns), with the partitions' whole runs of
``signoff-1`` under ``build/signoff``. The first run was made with
``--record`` and wrote the top's rows into ``runs/signoff.csv``. It failed
only ``record``, because the pending list still held the row for the missing
record::

    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row fie_top:record: remove the row
          note: 18 figures were written to runs/signoff.csv, not compared

With the row removed, the second run, without ``--record``, compared its
figures with the committed file and passed every check::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run took about 15 minutes on this machine, against 44 minutes for the
earlier whole run of the top, most of it in drc and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - fie_top
   * - Setup slack, slow / typical / fast
     - +114.1 / +203.9 / +251.0 ps
   * - Hold slack, slow / typical / fast
     - +26.1 / +15.3 / +8.5 ps
   * - Worst setup path (slow)
     - scan_in[1] to a lane register's scan input
   * - Worst hold path (fast)
     - a register-control response register to the next scan input
   * - Port-register spread from the mean, clk_emu
     - 12.7 ps (slow), 13.6 ps (fast), against 50 ps
   * - Clock latency / skew, clk_emu, slow
     - 383.5 / 27.6 ps
   * - clk_reg mean arrival against clk_emu, fast
     - 13.8 ps earlier
   * - Clock slew at registers, typical
     - 34.1 ps, against 60 ps
   * - Static IR drop, VDD / VSS
     - 1.07% / 0.86%, against 2%
   * - Power (workload, typical)
     - 102.2 mW, of which 92.8 mW in macros (partitions and SRAMs)
   * - Cells, the top's own
     - 31,706, all levels 88,282

Power and IR drop take the SRAMs at their typical-only view and 3 mW each,
and the partitions as their Liberty views, so they are estimates. The
partitions are timed at the top through their views, which leave out paths
inside them. Flat timing of the same layouts (``make flat-timing``, commit
82073e2) gave setup +108.9 ps and hold +24.7 ps at the slow corner, and setup
+248.7 ps and hold +9.3 ps at the fast corner.

Not checked: the DRC deck ran on 126 of the die's 630 windows, as sign-off
draws them, and 245,025 markers in 15 rules that stock ASAP7 blocks also
break are not judged. ASAP7 has no LVS deck, so lvs traced the GDS's metal
and vias to the cells' pins without extracting devices, and did not look
inside the partitions. The kit has no antenna rules.
