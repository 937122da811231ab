Design review
=============

The plan was reviewed before the RTL was written, by reviewers who had only
the requirements and the plan. Each finding below is a concrete failing case
that they worked through, with the fix that went into the specification and
the test or run that covers it. A second review of the plan added S1 to S5.
Bench runs are named by their ``+test=`` plusarg (``tb/fie_tb.sv``).
The failing cases of R1 to R9, R13 and S1 to S5 are planted as patches in
``tests/faults`` and listed as faults in the base revision's sign-off
configurations, each with the run or model test that must fail with it. R10
to R12 are layout findings, covered by the floorplan check and timing. S2 has
no failing case in the base RTL, which drives obs_burst to 0, so its patch
takes the burst field out of the model's record and the field test fails.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Window end at cycle T. Slices see win_end and refill from about T+3,
       so new ``obs_`` values reach the observer by T+6 while records are written
       from T+2 to T+17. Half the records would carry the next fault's id.
     - high
     - The observer snapshots every copy's compare state in the strobe_sig
       cycle and its ``obs_`` fields in the cycle in which win_end retires the
       copies, before the refill can change them, and writes records from the
       snapshot. A window
       that closes before the previous records are written sets OVERRUN.
     - ``workload``, ``model_campaign`` (every record's fault id);
       ``windows`` (a window cut off by an overrun)
   * - R2
     - Stage registers gated by seg_in_valid stop during a bubble, so the
       last segments of a window leave only when the next window pushes them.
     - high
     - Each stage is gated by its own pipelined valid; the match stage is
       qualified by the same valid.
     - ``windows`` (bubbles, every valid segment at exactly 7 cycles);
       ``workload``
   * - R3
     - Result buffers drained only when full: a 160-record campaign never
       raises result_valid.
     - high
     - Swap when the drain side is idle and the active buffer holds records
       after a window's records, or on FLUSH; drain up to the write count.
     - ``model_campaign``, ``records`` (a short campaign drained without
       FLUSH; both buffers full, RECORD_DROPS and RECORD_DROP)
   * - R4
     - An 8-bit LFSR never outputs 0, so rate 1 never fires, its period
       aliases with the segment sweep, and neighbouring slots replay each
       other.
     - high
     - 31-bit LFSR per slot, 8 steps per cycle, top byte against the rate;
       seeds spaced along the sequence by a committed generator.
     - ``tests/model`` (rates 0, 1, 16, 128, 255; seed spacing);
       ``faults`` (rates 1, 16 and 255 at the ports)
   * - R5
     - A 10-bit duration cannot express a permanent stuck-at in a window
       longer than 1,023 steps.
     - high
     - Duration 0 lasts to the window end.
     - ``faults`` (stuck-at with duration 0 acting late in a long window)
   * - R6
     - A fault with more entries than SLOTS leaves its tail for the next
       window and gets a second record.
     - high
     - Entries beyond SLOTS are dropped, counted in DROP_COUNT and flagged in
       the record; one record per fault. SLOTS is 4, as planned.
     - ``faults`` (one record, dropped flag, DROP_COUNT)
   * - R7
     - Registers behind a clock gate whose enable is 0 in reset never take
       the synchronous reset, so result_valid can be unknown after reset.
     - high
     - Every clock gate's enable includes the synchronized reset.
     - ``reset_emu`` (a reset while records wait to drain). The four-state
       reset check (``make xcheck``) and ``reset_min`` do not catch a gate
       without the reset term, because they hold result_ready at 1 through
       reset, so a read opens the gate and its registers take the reset
   * - R8
     - rst_emu_n after a read completes clears the read data while reg_ack
       is still high, so the host can take stale data.
     - high
     - reg_rdata is a clk_reg register loaded when the synchronized
       acknowledge rises; reg_ack is forced low while clk_emu is in reset,
       and a held access is performed after the reset.
     - ``reset_emu``, ``reset_reg``, ``reset_crossing`` (each reset in
       every cycle of a register access)
   * - R9
     - A window that starts right after strobe_sig still runs old slots, and
       a slot loaded after its start step may never act.
     - high
     - A minimum gap of 16 + E cycles after strobe_sig, STATUS.WINDOW_READY,
       and a late flag in the record.
     - ``windows`` (every override at the minimum gap; the refill probe
       below it); ``workload`` (refill timing)
   * - R10
     - The SRAM column blocks M1 to M4 over most of the slice's east edge,
       so M4 pins there have no access.
     - high
     - East pins in the column's span are on M6; the column stands 2 um
       inside the edge.
     - Floorplan check in CI; global route of the slice
   * - R11
     - One outline for every partition puts the observer near 43%
       utilization instead of 53.5%.
     - medium
     - The observer is sized from its own estimate; measured area replaces
       both first cuts at RTL freeze.
     - Utilization in the floorplan check
   * - R12
     - Index, step, valid and ``ql_`` have one set of pins mid-stack but feed
       slices up to 174 um away.
     - medium
     - Their stage-1 registers are replicated per slice at its latitude;
       three path classes in the budgets.
     - Placed timing of the top; flat timing
   * - R13
     - The host selects the load bank while the slice swaps by itself, so
       the host can write into the bank being drained.
     - medium
     - The slice chooses its fill bank; the register selects only the slice.
     - ``queue`` (entries waiting in the load buffer while the refill
       swaps banks)
   * - S1
     - The one slice layout is placed four times, so seeds fixed in its
       netlist are the same in every slice: copies 0, 4, 8 and 12 with one
       intermittent fault fire in the same cycles.
     - high
     - A static slice_id[1:0] input, tied in the top, selects the seeds.
     - ``faults`` (copies 0, 4, 8 and 12 with one rate-16 fault do not
       fire together)
   * - S2
     - The final drop's burst-width counters need the fault's burst width,
       which the frozen ``obs_`` pins do not carry.
     - high
     - obs_burst (2 bits per copy) is reserved in the base, driven 0, and
       carried into the record.
     - Record layout in ``model_basic`` and ``tests/model``
   * - S3
     - A fault loaded between the observer's snapshot and the arrival of
       win_end at the slice is retired without a record.
     - high
     - Slots load only in a refill started by win_end or START; entries
       committed later wait for the next refill.
     - ``windows``; ``tests/model`` (START restarts the late check)
   * - S4
     - An accepted entry waiting in the load buffer follows a later change of
       LOAD_SELECT, or spills into the next bank, splitting a fault.
     - high
     - Each entry is tagged with its slice when accepted; at most 256 entries
       per slice between commits; a commit is ordered behind earlier entries and
       goes to the slice with the next entry or alone once the load buffer is
       empty; commits hold whole faults.
     - ``queue`` (the 256-entry limit, commits with and without a
       waiting bank); ``load_select`` (a LOAD_SELECT change with entries
       still in the load buffer, and the limit of one slice while another
       is selected)
   * - S5
     - Seeds spaced evenly along the sequence can make two slots' top bytes
       linearly dependent, so their rate-1 firings coincide twice as often.
     - high
     - The seed generator moves each offset until every pair's top bytes are
       independent in the same and neighbouring cycles.
     - ``tests/model`` (independence, and the check failing on a dependent
       pair)

Concerns without a failing case
-------------------------------

The reviewers also raised concerns that they could not show with a failing
case. Two of them concern the final RTL drop and were settled there:

- A burst from bit 61 or higher runs past the segment. The specification ends
  every burst at bit 63. The drop's ``burst`` run and
  ``tests/model/test_burst.py`` check flips from bits 60 to 63 at every width.
- The stage-4 reserve of 60 ps may be one or two gate levels short for the
  burst decode. Each slot registers its burst reach when it is loaded, and
  stage 3 registers its mask within its octet, so stage 4 gains about one
  two-input level on 21 of the 64 bits of a copy. The placed slice has 520 ps
  of setup slack into the stage-4 registers with the drop and 532 ps without
  it (the place checks of each revision).
