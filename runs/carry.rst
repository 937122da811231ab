Counter reads at a carry
========================

Each 32-bit counter of the observer is a lower and an upper half of 16 bits,
and the specification lets a read in the cycle in which a counter changes
return either value. Until commit 0f3724d no run read a counter while a
carry into its upper half was still pending, so a read that left the carry
out (65,536 short) would have passed every run.

The ``carry`` run now takes CLASS_COUNT 1 past 2^16 and 2^17 records and
HISTOGRAM 0 and 1 past 2^16. Before each carry come six windows of 16
records of one kind, which the observer counts in 16 consecutive cycles, so
the value read tells in which cycle the read sampled. Each window's read
moves the next window until the last read lands one record before, at or
one record after the carry. Every read must lie between the bench's own
counts before and after its window and must never fall. In the final RTL
drop every slice runs with BURST 3, and BURST_COUNT 3 takes its carry
first. The run stands in the observer's extra bench of both revisions.

Seen to fail
------------

On a throwaway copy of the RTL whose read data leaves the pending carry out,
the run failed at the first carry::

    BENCH FAIL t=119895000 cycle 119895: CLASS_COUNT 1 read 0 (00000000) from cycle 119820 to 119895, while it went from 65528 to 65544

A copy whose carry flag comes one cycle late failed the read one record
after the carry as well (``CLASS_COUNT 1 read 196609``), and the drop's copy
with the first change failed at BURST_COUNT 3. None of these copies was
committed.

Whole sign-off of 19e5ea3
-------------------------

A fresh clone of commit 19e5ea3, with an empty build folder, ran
``make signoff``. It took 6,531 s on 15 cores and ended with exit status 0,
with SIGNOFF PASS at all six levels, every ``record`` check passed, and the
own checks passed in both revisions with the lines of the release 1.1 run.
The final DEF of every level of both revisions has the same ``sha1sum`` as
in the release 1.1 run. The reads landed where they were
aimed in both revisions, and every value read was coherent::

    fie_tb: carry, CLASS_COUNT 1 read 65536, 0 from the carry at 65536, shift -5
    fie_tb: carry, HISTOGRAM 0 read 65535, -1 from the carry at 65536, shift -5
    fie_tb: carry, CLASS_COUNT 1 read 131073, 1 from the carry at 131072, shift -5
    fie_tb: carry, HISTOGRAM 1 read 65536, 0 from the carry at 65536, shift -5
    fie_tb: carry, 131592 records, CLASS_COUNT 1 at 131592, over 255640 cycles
    fie_tb: carry, BURST_COUNT 3 read 65536, 0 from the carry at 65536, shift -5   (drop)

With the extra bench, the mutant checks caught the same counts as the record
run of eb183b4 (``release-1.1.rst``), so no survivor was newly caught. The
check credits the ``carry`` run with mutant 90 of the observer (the carry
condition of HISTOGRAM 0 held at 0). The one survivor of the observer in
both revisions is still bit 14 of the upper half of HISTOGRAM 13.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - Lines / branches
   * - fie_slice
     - 29 / 18
     - 100 / 100%
   * - fie_observer
     - 30 / 19
     - 100 / 100%
   * - fie_top
     - 28 / 19
     - 99.8 / 99.3%
   * - fie_slice, drop
     - 29 / 19
     - 100 / 100%
   * - fie_observer, drop
     - 30 / 19
     - 100 / 100%
   * - fie_top, drop
     - 28 / 19
     - 99.8 / 99.3%

Every other figure of every level came out as in the release 1.1 run.

Not checked
-----------

The reads land where they are aimed only while clk_reg runs at exactly five
clk_emu cycles, as in sign-off. At another ratio the run fails with a bench
error. Each read is checked against the 16 values that its window's counter
can take, not against the one cycle in which it sampled, and only the
cycles one record before, at and after each carry are aimed at. The run is
in the extra bench, so a release does not count it.
