Mends at the ports, and four slots
==================================

Driving ``fie_top`` at its ports against the interface showed six defects in
the base RTL, which the final RTL drop shares. Each was mended at its cause,
the slice was built at the planned four override slots, and every level of
both revisions was laid out again in new outlines and signed off.

Defects and mends
-----------------

**A window end during a running refill.** The observer took the copies' fault
state in the strobe_sig cycle, while the window end retires the slots at the
slices 4 cycles later. A refill still running from the previous window end
loaded faults in those cycles that no snapshot showed, and the retire then
dropped them without a record. A window end that met a fault still being
loaded also cut it in two, and its tail started again as a new fault with the
same id. The observer now takes the fault state in the cycle in which
win_end retires the copies (strobe words and compare state keep their
timing), and a window end or START that meets a running refill keeps the
copy being loaded: the refill finishes that fault, which runs in the next
window and gives its one record there. The first record of a window now
comes 18 + R cycles after its strobe_sig, against 14 + R.

**The register port across resets and behind a held commit.** An
acknowledge raised just before a clk_emu reset crossed to clk_reg ahead of
the reset state, so the host saw a write acknowledged that the reset then
wiped. rst_emu_n now also enters clk_reg through a synchronizer of its own,
and reg_ack can rise only at the first clk_reg edge of the reset (the first
two when the synchronizer resolves late). A request whose acknowledge had
been shown was passed on again after a clk_emu reset and answered a later
access; it now waits for reg_req to fall. A commit needed a slot in the
4-entry load buffer, so commits behind entries for a closed fill bank locked
the port, START included, and a clk_reg reset could not free it. A commit now
travels with the next entry or alone once the buffer is empty, and a commit
of an empty fill bank changes nothing.

**OBS_STATUS** counted only the records left in the observer's buffers, not
those in the top's 16-record result buffer. The top now returns each
transfer on the observer's new input ``result_taken``, and OBS_STATUS counts
every record on the drain side.

**A CLEAR between a dropped record's count updates.** RECORD_DROPS counted a
dropped record a cycle before its class and histogram counts, so a CLEAR in
between kept one and cleared the other. All of a record's updates now change
at one edge.

**Slot 1's seed** lay 2^25 steps from state 1, in a stretch of states with few
ones, and fired at rate 16 three times too often over the first few hundred
decisions. The seed generator now keeps every seed 32,768 steps from any
state of four or fewer ones, and checks the firing over 256, 4,096 and 65,536
decisions.

**SLOTS** was 6, chosen in the first synthesis to come near the slice's cell
estimate. It is now the planned 4, which takes some 3,900 cells from each
slice.

Results at the ports, from directed runs before and after each mend:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Window ends 24 to 30 cycles apart, faults with no record
     - 4, 8, 12, 12, 8, 4, 0
     - 0 at every spacing
   * - Window ends 2 to 8 cycles apart, queued faults lost
     - 4, 8, 12, 16, 12, 8, 4, and records twice at 3 and 4
     - 0, none twice
   * - Faults of 6 entries cut by a window end 24 cycles on
     - 36 records for 32 faults
     - 32 records
   * - LOAD_SELECT written across a clk_emu reset
     - acknowledged at the second clk_reg edge of the reset, reads 0
     - acknowledged at the first edge or after the reset, reads 2
   * - Read of ID after an acknowledged read held across a reset
     - 0x00000006
     - 0x52460001
   * - Commits behind a closed fill bank, then START
     - port held for good
     - every commit acknowledged in 6 clk_reg cycles, START too
   * - OBS_STATUS readings that count fewer records than wait
     - 31 of 32
     - 0 of 32
   * - CLEAR sweeps where class counts differ from RECORD_DROPS
     - 80 of 235
     - 0
   * - Slot 1 firings in 256 segments at rate 16 (16 expected)
     - 47
     - within 3 standard deviations for every slot
   * - SLOT_COUNT
     - 6
     - 4

Outlines
--------

Each partition's outline was derived again from the drop's final netlist at
55% of the core less the SRAMs (``flow/fie_slice/config.mk``,
``flow/fie_observer/config.mk``). The observer's die margin is 0.81 um, since
with the slice's 1.08 um its die came to 7,367 um2, over the goal of 7,340
um2, which sign-off's ``goals`` check failed in a first run. With narrower
slices more ``obs_`` lanes lie in the east column and turn west in the
channel above the observer, where the base top's global route ended 21 gcell
edges over the adjusted capacity at 10 um. That channel is now 11.8 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Die before (um)
     - Die now (um)
     - Final netlist, drop / base
   * - fie_slice
     - 71.55 x 112.86
     - 65.72 x 103.68
     - 55.1% / 52.5%
   * - fie_observer
     - 68.04 x 107.73
     - 67.50 x 107.73
     - 54.9% / 53.0%
   * - fie_top
     - 91.53 x 621.27
     - 87.48 x 586.17
     - n/a

Testbench
---------

Each case above became a test of the bench, written from the interface and
the expected outcome (``doc/testbench.rst``), and each failed on the RTL
before its mend::

    refill_lost      strobe_sig 24 cycles apart: fault 006 of slice 0 (1 entries) gave no record
    refill_overrun   strobe_sig 2 cycles apart: fault 025 of slice 0 (1 entries) gave no record
    refill_split     fault 008 of slice 0 (6 entries) gave 2 records
    reset_write      reg_ack seen 12.2 clk_emu cycles after rst_emu_n fell, with the domain in reset, and LOAD_SELECT reads 0
    reset_after_ack  the next read, of ID, gave 00000006
    commit_held      the read of ID in the first clk_reg cycle after a clk_reg reset, behind commit 4, gave 00000000 without reg_ack
    drain_status     OBS_STATUS 00008108 (active 16, left to drain 4, draining 1) with 32 of 32 records still to be taken
    clear_drops      CLASS_COUNT 1 16 and HISTOGRAM 0 16 against RECORD_DROPS 15
    slot_rates       slot 1 of copy 0 (slice 0) fired 27 times in the first 128 segments at rate 16, 8.0 expected, 0 to 22 allowed
    slot_count       SLOT_COUNT of slice 0 (1003) reads 00000006, expected 00000004

On the mended RTL every one passes. The ten tests take about 2.6 s of
simulation together, but they lengthen sign-off's bench check of the base
top from about 230 s to about 380 s, nearly all of it in translating the
bench to C++. The register port's reset checks of the existing runs now count
clk_reg edges, as the interface does, and were not run on the RTL before the
mends.

Sign-off
--------

``signoff run ... --record`` ran level by level: the base slice at commit
d14a98c, then, after the observer's first run failed its die area goal, the
observer, the top and the final RTL drop's three levels at commit b000ab7.
The bench was the one before the port tests::

    SIGNOFF PASS fie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_observer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fie_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_observer-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_top-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

Every ``frozen`` check of the drop found 0 changes, and both slew ECO stages
reported ``eco: 0 pins over the slew limit``. The project's own checks (scan
shift, four-state checks, targets) passed in both revisions, but flat timing
failed in both on one driver without parasitics, the unconnected carry of a
full adder in the observer's new status adder. The check now counts only
drivers with a load (commit 5c6c39c), and it still fails on a copy of the
observer's parasitics without the wire of that adder's loaded sum output.
Run again on the same layouts, it meets both corners::

    base  flat timing slow setup WNS 82.7 ps, hold 22.9 ps; fast setup 230.5 ps, hold 8.3 ps
    drop  flat timing slow setup WNS 101.1 ps, hold 25.9 ps; fast setup 242.6 ps, hold 9.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.3)
     - Base
     - Drop
   * - Setup slack, slice / observer / top
     - +222 / +317 / +115 ps; drop +256 / +312 / +100 ps
     - +236 / +314 / +85 ps
     - +265 / +321 / +104 ps
   * - Hold slack at the fast corner
     - +8.8 / +9.7 / +9.2 ps; drop +9.9 / +7.7 / +6.5 ps
     - +9.8 / +8.3 / +8.7 ps
     - +7.3 / +9.3 / +7.6 ps
   * - Placed cells
     - 18,420 / 17,734 / 26,373; drop 19,398 / 18,020 / 26,383
     - 14,793 / 17,750 / 25,874
     - 15,418 / 17,976 / 25,862
   * - Global route, gcell edges over
     - top 0; drop 1
     - top 1, by one track
     - top 0
   * - Mutants caught, all / control
     - slice 29 / 18, observer 30 / 16, top 28 / 19
     - 29 / 18, 30 / 19, 28 / 18
     - 29 / 19, 30 / 19, 28, 18

With the port tests in the lists, the landing check ran the bench, coverage
and mutant checks of both tops (28 of 30 and 19 of 20 mutants in each), and
the gate-level and planted-fault checks of the base revision passed at every
level (``--only gatesim,faults``, the top at commit 4199f36, slice and
observer at aa0e52d)::

    fie_top       PASS  gatesim  24 of 24 items passed    PASS  faults  2 of 2 items passed
    fie_slice     PASS  gatesim  24 of 24 items passed    PASS  faults  9 of 9 items passed
    fie_observer  PASS  gatesim  24 of 24 items passed    PASS  faults  4 of 4 items passed

Not run: the drop's gate-level and fault checks with the port tests, the
whole sign-off of any level with them, and a release run.
