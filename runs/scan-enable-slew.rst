Slew of the scan enable's nets at the top
=========================================

The drop's top of commit 5acaced failed its whole sign-off run on six pins
over the 320 ps slew limit at the slow corner, while the ECO stage of the same
layout reported none::

    fail slew/func/SS: 6 pins over; worst rebuffer2927/A 0.3876 ns (at most 0.32), u_register_control.u_capture_gate.u_icg/SE 0.3837 ns (at most 0.32)
    eco: 0 pins over the slew limit:

All six pins are on one net of the scan enable's tree, driven by a BUFx2
(``rebuffer2878``) and loading 11 scan flops, a clock gate's SE pin and two
buffers in the register control. Both modes hold ``scan_en`` by case
analysis, and the timer gives a driver whose input is constant no output
slew. In the ECO stage's session, with the same extraction, the driver's
output read 0 ps and the far pins only the wire's own degradation
(``rebuffer2927/A`` at 249 ps). Sign-off reads the net as a switching one.
The flow's slew repairs, at placement and after global routing, were blind
to these nets in the same way, which is why the tree was left with a BUFx2
driving 29 fF of wire.

Fix
---

The top's slew repairs now run with ``scan_en`` free and put the case
analysis back for timing repair (``flow/fie_top/scan_enable.tcl``): the
placement step's repair through ``PRE_RESIZE_TCL``, both repairs after
global routing, and the ECO stage's measure. With ``scan_en`` free, the ECO
stage's measure of the failing layout gave the pins that sign-off gives, at
nearly the same slew, and mended them::

    rebuffer2927/A                        320.00  388.44  -68.44 (VIOLATED)
    u_register_control.u_capture_gate.u_icg/SE  320.00  384.59  -64.59 (VIOLATED)
    eco: 8 pins over the slew limit: rebuffer2927/A ... u_register_control.u_capture_gate.u_icg/SE ...
    eco: every pin within the slew limit

That is the ECO check failing once on a bad input. Both tops rebuilt with
the fix reach the ECO stage with nothing to mend, and pass sign-off's
``electrical`` and ``slack`` checks in runs of those checks alone::

    eco: 0 pins over the slew limit:
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

The drop's worst slew is now 266 ps at the slow corner, on a repair buffer's
input (``load_slew8488/A``). The partitions were not changed. Their flows
have the same blind spot, and the slice's worst slew in a sign-off run is
also on a scan enable pin, but at 198 ps it is far from the limit.

Global routing
--------------

The top's global route still ends a few gcell edges over the adjusted
capacity, each by one track and each with free tracks, and the detailed
router then finishes with no violation. Two changes were judged at global
routing and not kept:

.. list-table::
   :header-rows: 1

   * - Top
     - First route, base
     - After repair, base
     - First route, drop
     - After repair, drop
   * - As built (10 um columns)
     - 5
     - 8
     - 32
     - 30
   * - Columns of 10.5 um (die 92.56 um wide)
     - 0
     - 9
     - 3
     - 17
   * - Hold repaired only after global routing
     - 15
     - 12
     - 22
     - 21

The overflow sits where the west column's vertical layers are full (0 to 3
free tracks a gcell beside the north end of slice 2, with the register
control's and the load unit's nets running along the column) and in the
channel above the observer, where the ``obs_`` lanes of the east column turn to
their pins. Wider columns cleared the first route but not the edges that
the last hold repair adds. Deferring the whole hold repair to global
routing saved only 660 of about 9,400 delay cells (8,709 against 4,577 and
4,792 in the two stages), so the input ports' hold, not a second repair, is
what fills the column. The rule of routing in detail only without overflow
is still not kept at the top.

Not checked
-----------

The partitions' flows were left with the blind spot described above. The
figures in this record come from sign-off runs of single checks; the whole
runs are in ``outline-55.rst``.
