Sign-off of both revisions from a clean checkout
================================================

``make signoff`` ran once in a fresh clone of commit b6a6f53 with an empty
build folder. It built every level of the base revision to GDS, ran the
whole sign-off of each and the project's own checks, then laid out the final
RTL drop's copy, built it with the top's slew ECO, and ran its sign-off and
own checks. It took 65 minutes and ended without an error::

    SIGNOFF PASS fie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_observer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fie_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_observer-drop: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_top-drop: 31 passed; not applicable: antenna, rebuilt, faults

Every run's ``record`` check compared its figures with ``runs/signoff.csv``
and passed, and the slack, power and area figures came out equal to those of
the kept build (``signoff-1``, ``signoff-top``, ``drop-1``), because each
layout repeats exactly at its fixed thread count. Each drop level's
``frozen`` check found 0 changes of ports, pins, pin order and outline
against the base layout built in the same run. The own checks passed on
both revisions: scan shift through every chain, the four-state reset check
on RTL and netlists, ``targets: all met``, and flat timing::

    base  slow setup +108.9 ps, hold +24.7 ps; fast setup +248.7 ps, hold +9.3 ps
    drop  slow setup +115.6 ps, hold +20.6 ps; fast setup +254.3 ps, hold +7.5 ps

The drop bench of this commit has the octet sweep in its ``faults`` run,
which catches the two mask-merge mutants that survived in ``drop-1``:

.. list-table::
   :header-rows: 1

   * - Mutants caught, all / control
     - Base
     - Drop
   * - fie_slice
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - fie_observer
     - 29 of 30, 14 of 20
     - 29 of 30, 15 of 20
   * - fie_top
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The survivors left are in base logic (long counters of the observer, a
register-control channel enable, a lane's clock enable under reset, the
refill's ``seen`` flag) and, in the drop, bit 15 of a burst counter's lower
half, which only 32,768 records of one width would reach. The flip masks are
merged octet by octet like the force masks, and no sweep places two flip
slots of one copy in the same octet, so a flip-path mutant of the same kind
could survive a later draw.

Not checked: the DRC deck ran on a sample of the top's windows, as sign-off
draws them, and markers in the 15 rules that stock ASAP7 blocks also break
are not judged. ASAP7 has no LVS deck or antenna rules.
