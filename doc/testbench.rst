Testbench
=========

The testbench (``tb/fie_tb.sv``) drives ``fie_top`` at its ports only. It
plays the fabric, the load path and the host, and checks every valid segment,
every record and every register it reads against a model of the interface
specification (``tb/fie_tb_model_pkg.sv``). A run is chosen with ``+test=``
and ``+seed=``. The design's bench lists twelve runs, which is as many as
sign-off takes there, and a release judges that list alone.

A run can therefore carry further tests, named in a list with ``+then=``
(``+then=late`` or ``+then=reset_write,commit_held``). The n-th test of the
list, counted from 0, takes the seed ``+then_seed=`` plus n. Once a test has
ended, the bench waits for a falling clk_emu edge that is also a whole number
of clk_reg periods, where both clocks stand as they did at time 0. There it
pulls both resets low and returns every variable of its own (model,
scoreboards, record and segment counts, queues, host state, watchdog) to its
value at time 0, and the next test starts as if the run had just begun. With
the same seed it runs exactly as it would alone, to the cycle. A failure in any
test fails the run, and the run's ``FIGURE cycles`` counts them all. The first
test runs first so that its checks, and the random numbers they draw, stay as
they were.

The tests that can follow another run in processes of their own, a few tests
to each, and the tests of `Port tests`_ run there also when they come first.
The simulator inlines every test into the process that calls it, so the main
process is one very large function. When two tests were called from a loop in
that process, the compiler took about four times as long over it (638 s
against 140 s for that file alone), and sign-off's bench check in the base top
took 668 s instead of 290 s.

Folded tests
------------

These tests ran as an extra bench of the slice and top configurations until
they were folded into runs of the design's list, so a release now judges them
too:

.. list-table::
   :header-rows: 1

   * - Test
     - Carried by
     - What it checks
   * - ``late``
     - ``model_campaign``, ``+then_seed=11``
     - A single segment of the next window arrives in the middle of the
       refill that strobe_sig starts, and nothing follows until the refill
       is over. The refill probe shows which slots were loaded in time to
       act on it, and every copy with a slot that missed it must report
       late, although no segment arrived while that slot was loaded.
   * - ``load_select``
     - ``reset_reg``, ``+then_seed=12``
     - Entries for slice 0, whose fill bank is closed, wait in the load
       buffer while LOAD_SELECT moves to slice 1 and entries for slice 1
       are offered behind them. After START lets slice 0 swap banks, each
       fault must act, and give its record, in the slice that LOAD_SELECT
       named when the fault transferred. STATUS and LOAD_COUNT are read
       while the entries wait. Then 256 entries for slice 2 stop
       load_ready, slice 3 takes an entry as soon as it is selected, and
       slice 2 stays closed when it is selected again.
   * - ``flip_octet``
     - ``model_basic``, ``+then_seed=13``
     - Every slot of a fault flips its own bit of one octet, so that over
       64 windows each slot flips every bit while every other slot of the
       copy flips a neighbour in the same cycle. Then each ordered pair of
       slots flips one bit together, which must invert it once. In the
       final RTL drop the rounds run at every BURST, so that neighbouring
       bursts overlap and run into the next octet.
   * - ``counters``
     - start of ``records``
     - Six windows with one copy loaded in each of two groups of four,
       copies 0 and 12 first, so that the writer's pick skips whole groups.
       Then every histogram bin and every class past 256 records, CLEAR with
       every counter above 0, and counting again after CLEAR (9,420 records
       before CLEAR). The ``records`` run starts with this sequence, from
       the reset state that it needs, and then runs its own checks.

Port tests
----------

These tests check the segment outputs and records at the ports themselves,
rather than against the model. Where a window end meets a running refill, the
interface fixes that every fault gives exactly one record, but not in which
window, so the model's order of records cannot stand for it. The bench keeps
the outputs and records of such a test (scoreboard mode ``CHECK_PORTS``), and
the test requires one record for every fault it loaded, from a copy of the
fault's slice, and no record of anything else. ``drain_status`` checks its
records against the model, as the older tests do.

.. list-table::
   :header-rows: 1

   * - Test
     - Carried by
     - What it checks
   * - ``refill_lost``
     - ``reset_min``, seed 21
     - Each slice takes four one-entry faults at START, with a fault of 22
       entries and seven one-entry faults behind them. A window without
       segments closes, the next one closes 24 to 31 cycles later, while
       the refill of 25 entries may still run, and four more follow 80
       cycles apart.
   * - ``refill_split``
     - ``reset_min``, seed 22
     - Four faults of six entries run in each slice and four more wait, so
       the refill after the first window takes 24 entries. The next window
       closes 24 to 27 cycles later, and two windows 60 cycles apart follow
       with a segment of zero data. Every copy must force the bits of one
       whole fault or none.
   * - ``refill_overrun``
     - ``reset_crossing`` seed 9, seed 23
     - Four one-entry faults run in each slice and four more wait. The next
       window closes 1 to 12 cycles after the first, below the 24-cycle
       minimum. Only records of the first window may be missing, and only
       those of its highest copies, with OBS_STATUS.OVERRUN set. Every
       waiting fault must give one record, and none two.
   * - ``drain_status``
     - ``reset_crossing`` seed 9, seed 24
     - Two windows of 16 records close with result_ready at 0, and the host
       takes one record at a time. Before each and after the last,
       OBS_STATUS bits 12:4 and 21:13 together must count every record not
       yet taken, and bit 3 must be 1 while any is.
   * - ``reset_write``
     - ``reset_reg``, seed 13
     - Writes of LOAD_SELECT and of SLICE_CONFIG 1 with rst_emu_n falling 17
       to 23 clk_emu cycles after reg_req rose. A reg_ack that rose before
       the fall, or at the first clk_reg edge at which rst_emu_n is low,
       answers a write that the reset undoes. Any later one must not come
       while the domain is in reset, and must find the write in effect
       afterwards.
   * - ``reset_after_ack``
     - ``reset_reg``, seed 14
     - A read of SLOT_COUNT 1 whose reg_req stays up 12 clk_reg cycles past
       reg_ack, with rst_emu_n falling 0 to 2 clk_emu cycles after the
       acknowledge. The next read of ID must give the ID, and with no request
       up reg_ack must stay 0 for 40 clk_reg cycles.
   * - ``commit_held``
     - ``reset_reg``, seed 15
     - Before START, slice 0 has a drain bank, a waiting bank and two entries
       in the load buffer, and takes four more commits. Each must be
       acknowledged within 16 clk_reg cycles. One that is not fails the
       test and is cut off by a clk_reg reset, after which a read of ID in
       the first clk_reg cycle must be answered. START must then be
       acknowledged, and all five faults must give one record each.
   * - ``clear_drops``
     - ``reset_reg``, seed 16
     - With result_ready at 0 from reset, windows of 16 detected records fill
       the active buffer while the drain side holds records. Each further
       window is dropped whole, with OBS_CONTROL.CLEAR written so that its
       reg_req rises from 16 cycles before strobe_sig to 30 after it, one
       cycle later each window. CLASS_COUNT 1 and HISTOGRAM 0 must equal
       RECORD_DROPS every time, and the drained records must be exactly those
       of the filling windows.
   * - ``slot_rates``
     - ``model_basic``, seed 14
     - Every slot of every copy holds an intermittent flip at rate 16 on its
       own bit, and the first 256 valid segments after reset match them all.
       Each slot's firings over the first 128 and the first 256 segments must
       lie within binomial bounds that leave at most 10^-5 of a correct
       slot's counts outside on either side: 0 to 22 and 2 to 35.
   * - ``slot_count``
     - ``model_basic``, seed 15
     - SLOT_COUNT reads 4 in every slice, and a fault of five stuck-at-1
       entries forces four bits, counts the fifth in DROP_COUNT and sets
       dropped in its record.

Two checks of every run hold reg_ack to the interface's rule for a clk_emu
reset. The clk_reg monitor requires reg_ack to be 0 from the second clk_reg
edge at which rst_emu_n is low until the domain is out of reset. Where
rst_emu_n falls at the very time of a clk_reg edge, the synchronizer may take
it an edge late, so the monitor then allows one edge more
(``EMU_RESET_ACK_EDGES`` gives the first case). The reset sweep of
``reset_crossing`` and ``reset_write`` count an access as performed before
the reset only when its reg_ack rose before the fall or at an edge where it
still may, and otherwise require it to be performed after the reset.

Run cycles
----------

The tests that follow another went to the shorter runs of the list. Each
run's cycles, test by test, are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Base revision
     - Final RTL drop
   * - ``model_basic`` then ``flip_octet``, ``slot_rates``, ``slot_count``
     - 4,068 + 14,863 + 1,434 + 1,678
     - 4,358 + 50,418 + 1,434 + 1,678
   * - ``model_campaign`` then ``late``
     - 6,763 + 4,705
     - 7,053 + 4,930
   * - ``reset_reg`` then ``load_select``, ``reset_write``,
       ``reset_after_ack``, ``commit_held``, ``clear_drops``
     - 6,638 + 8,488 + 3,173 + 2,468 + 1,287 + 24,369
     - 7,793 + 8,713 + 3,173 + 2,468 + 1,287 + 24,369
   * - ``reset_min`` then ``refill_lost``, ``refill_split``
     - 33,633 + 9,499 + 4,378
     - 36,558 + 9,499 + 4,378
   * - ``reset_crossing`` seed 9 then ``refill_overrun``, ``drain_status``
     - 26,108 + 11,503 + 3,651
     - 51,830 + 11,520 + 3,659

Each test that follows another takes the same number of cycles as it does
alone, and the bench spends a few more between the tests to reach the clocks'
phase of time 0. In sign-off's bench check of the base revision the twelve
runs took 20 s together on a shared machine, inside the 40 s that sign-off
allows. The port tests take 0.06 s to 1.1 s each, about 2.6 s in all, of which
``clear_drops`` takes 1.1 s and ``refill_overrun`` 0.5 s. Most of the bench
check's 377 s goes to the build, 171 s of it to the translation to C++.

Extra bench
-----------

The observer's configurations keep two runs as an extra bench. Each lasts
hundreds of thousands of cycles, which is too long for the gate-level check,
since that repeats every run of the design's list from four starting states on
two netlists. An extra bench counts for the coverage and mutant checks of a
sign-off run, but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``statistics``
     - Bins 0, 3 and 5 past 65,536 records each, so that the upper halves of
       their counters and of CLASS_COUNT 1 take carries, then CLEAR (196,800
       records, about 350,000 clk_emu cycles). In the final RTL drop every
       slice runs with BURST 3, so BURST_COUNT 3 counts every record as well.
   * - ``carry``
     - CLASS_COUNT 1 past 65,536 and 131,072 records and HISTOGRAM 0 and 1
       past 65,536, with reads of the counter in the cycles around each
       carry into its upper half (see `Weaknesses`_), then CLEAR (131,592
       records, about 260,000 cycles). In the final RTL drop every slice
       runs with BURST 3, and BURST_COUNT 3 takes a carry first.

With the design's list alone, the whole sign-off run of the present layout
caught these mutants (base slice at commit d14a98c, every other level at
b000ab7). That run's lists did not yet hold the port tests. With them, the
landing check at commit ad19840 caught 28 and 19 in both tops. The one more
control mutant that they catch holds a slot's retire on while its copy is
kept by a running refill (``fie_slice_copy.sv``).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - fie_slice
     - 29
     - 18
   * - fie_observer
     - 30
     - 19
   * - fie_top
     - 28
     - 18
   * - fie_slice, drop
     - 29
     - 19
   * - fie_observer, drop
     - 30
     - 19
   * - fie_top, drop
     - 28
     - 18

The observer's one survivor in each revision is the upper-bit mutant of a
histogram counter described below.

Slice and top
-------------

The slice's mutants are judged through the top, with the mutant placed in
``u_slice0``, and the top's through its own ports. The mutants below survive
every run because none of them can change an output of ``fie_top`` that the
specification defines. Each is a change that the slice's or the top's own
pins would show, on an input sequence that the top never produces.

**Slice, fault-state reset of copy 3** (``fie_slice_copy.sv``, bit 14 of the
constant that ``start_fault`` loads into ``obs_fire_step``). The first-firing
step is only read by the observer together with the fired flag: the latency
is computed only when the fault fired, and the first firing overwrites the
step. A fault that never fires therefore gives the same record whatever step
it was loaded with.

**Slice, stage-3 valid in reset** (``fie_slice_copy.sv``, ``reset_n`` stuck
at 1 in ``stage2_valid & reset_n``, copy 0). The valid can only differ while
the copy is in reset, where stage 4 masks it again and the slots' act flags are
held at 0, so no segment and no firing leave the copy. It would matter on the
copy's last reset cycle, but the top releases the segment lanes four cycles
after the partitions' resets, so no valid segment reaches a copy before it is
out of reset. A clk_emu reset shorter than the 40 cycles that the
specification asks for would be needed to show it.

**Slice, commit without valid** (``fie_slice_queue.sv``, ``load_valid``
stuck at 1 in ``load_valid && load_commit``). The top raises ``ql_commit``
only together with ``ql_valid``, and holds both at 0 through reset, so the
commit never sees the two differ.

**Top, observer channel enable** (``fie_top_register_control.sv``,
``g_request[4].channel_enable`` inverted). The mutant loads the observer's
``rb_`` request registers in every cycle except the one meant for them. The held
address, direction and write data are captured two cycles before that cycle
and stay unchanged until the access is acknowledged, so the registers hold the
right values whenever rb_valid is 1, and the observer uses them only then.

**Top, west lane enable under reset** (``fie_top_segment_lane.sv``,
``!reset_n`` stuck at 1 in the west enable of lane 2). The lane's stage-1
data, index and step then follow the pins in every cycle instead of holding
the last valid segment. The slice takes them only with a valid segment,
except in its reset, when its stage registers load whatever they see. That
reaches seg_out_data only before the first segment after a reset, where the
specification leaves seg_out_data undefined.

**Top, slice 1 queue empty** (``fie_slice_queue.sv``, ``committed`` stuck at
0 in ``queue_empty`` of ``u_slice1``). A committed bank swaps in at once when
the drain side is empty, so the two differ only in the one cycle in which a
commit reaches a slice whose refill has just run dry. The mutant ends that
refill, and the committed faults are loaded by the next one. The host cannot
place a commit against that cycle, because reg_ack only says that the commit
is queued, and either outcome keeps the specification.

Observer
--------

Counter runs
~~~~~~~~~~~~

Both runs use one kind of window. Every loaded copy holds a one-entry single
flip on one segment index, and that flip acts on the window's only segment at
step 0. The strobe words then decide each record: an alarm at step L gives a
detected record with latency L (histogram bin L at HIST_SHIFT 0), a functional
mismatch a residual one, a differing signature a latent one, and no mismatch a
safe one. The bench counts the expected records from these outcomes, apart
from the model. Both counts must agree, and the registers must read the same.
Every record is also checked field by field against the model as it drains.

Counter bits out of reach
~~~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit counter is a lower and an upper half of 16 bits. The upper half
steps once every 65,536 records of its own class or bin, and nothing loads a
counter: reset and CLEAR set both halves to 0, and the RTL has no scan path.
A fault on upper bit k therefore shows no earlier than the
(2^16 x 2^k)-th record counted in that one counter.

The mutant that holds bit 14 of the next value of ``upper`` at 0 in the
counter of histogram bin 13 is of this kind. It is not equivalent, because the
counters wrap modulo 2^32 and so the specification allows a count of 2^30. It
changes HISTOGRAM 13 once that bin has taken 2^30 = 1,073,741,824 records
since the last reset or CLEAR. A window gives at most 16 records, and windows
whose faults fire come at least 28 cycles apart (a segment, strobe_sig 8
cycles later, then 16 + 4 cycles before the next segment). Reaching the count
therefore takes at least 1.9 x 10^9 clk_emu cycles, about 1.9 s of engine time.
In the clean pass of the observer's mutant check (``--only`` sign-off run of
the base configuration) the ``statistics`` run simulated 349,005 cycles in
18.8 s, so the bench would need more than a day for this one mutant. We
leave it as a survivor. The same holds, at a lower cost, for every upper bit
above the first few of every counter.

Weaknesses
----------

The late flag counts segments from the cycle in which win_end reaches the
refill, four cycles after strobe_sig at the pins. Reading the RTL, a segment
sent in the first cycle after strobe_sig is still matched by the retiring
slots, and the refill forgets it unless another segment follows in the next
cycle, so a fault whose slots are loaded later is not flagged late. Such a
segment breaks the minimum gap, and the specification does not say whether it
belongs to the window that has just closed. No run checks that case.

The ``carry`` run reads counters in the cycles around a carry into the upper
half. Before each carry come six windows whose 16 records all count in the one
counter, in 16 consecutive cycles, so the value read shows in which cycle the
read sampled it. One read is launched from a clk_reg edge in each window, and
each moves the next window against its read until the read lands after 8 of
the window's records. The last window's read then lands one record before the
carry of HISTOGRAM 0, one after the second carry of CLASS_COUNT 1, and at the
first carry of CLASS_COUNT 1, of HISTOGRAM 1 and, in the final RTL drop, of
BURST_COUNT 3. Every value read must lie between the counts before and after
its window and must not fall below the previous read. A read that leaves out
the pending carry is 65,536 short and fails the run, as it did on a copy of
the RTL whose read data drops that carry. In the clean pass of the observer's
mutant check (``--only`` sign-off run of the base configuration) the run
simulated 258,883 cycles in 6.8 s.

The reads land where they are aimed only while clk_reg runs at exactly five
clk_emu cycles, as in sign-off. At another ratio the clocks drift, a read
lands a record away, and the run fails with a bench error rather than pass
without the cycles it must cover.
