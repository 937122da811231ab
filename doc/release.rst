Release 1.3
===========

Release 1.3 of Rorqual-FIE is commit d1354d9. It holds both revisions of the
block, each built by ``make signoff`` from that commit alone:

- the base revision, the frozen RTL of commit 7ec1c12;
- the final RTL drop, the patches in ``eco/drop`` applied to a copy, with
  burst flips (``SLICE_CONFIG.BURST``) and the ``BURST_COUNT`` registers, in
  the same outline and with the same pins.

Each revision comes with its RTL, testbench, constraints by mode, layout flow
and hand-off views (``make handoff``, ``make drop-handoff``): GDS, abstract
LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC for
``fie_top`` and both partitions. ``doc/integration.rst`` says how to place
the block.

Release 1.3 has the layouts of every level of release 1.2 (commit 20ebdf5),
the same outline and the same pins, and the same recorded figures. It differs
from release 1.2 in the testbench alone:

- Three runs of the design's list go on, after a fresh reset, with a second
  test: ``model_basic`` with ``flip_octet``, ``model_campaign`` with
  ``late`` and ``reset_reg`` with ``load_select``. A release judges the
  design's list alone, so these three tests, which stood in the extra bench,
  now count at a release: in its bench, coverage and mutant checks, and in
  the gate-level check, which repeats the list on the netlists
  (``doc/testbench.rst``).
- The slice and top configurations have no extra bench left. The observer's
  keeps ``statistics`` and ``carry``, which run for hundreds of thousands of
  cycles.

Release 1.2 differed from release 1.1 (commit c1835e6) in the top's power
grid, whose via stacks from the rails to the M7 straps are one cut wide
(``runs/top-grid.rst``), in the final GDS, which a make keeps when only its
time stamps change (``scripts/final_gds.py``), and in the observer's
``carry`` run (``runs/carry.rst``).

Sign-off
--------

From a fresh clone of d1354d9 with an empty build folder, every level of both
revisions gave SIGNOFF PASS with the release bars, and the project's own
checks (flat timing at the slow and fast corners, scan shift through every
chain, the four-state reset check and the targets) passed in both revisions
(``runs/release-1.3.rst``).

Estimates
---------

The SRAMs have only a typical Liberty view. The slow and fast timing of
every path into or out of an SRAM uses that view with a 10% derate, and the
power and IR-drop figures take each SRAM at 3 mW, so all of these are
estimates. The IR-drop figures also assume the bump grid of
``flow/fie_top/power_sources.toml`` and leave the package out.

Open
----

- The drop's top ends its global route one gcell edge over the adjusted
  capacity, by one track and with free tracks, in the channel above the
  observer where the ``obs_`` runs turn to the observer's pins. Detailed
  routing then ends with no violation, but the rule of routing in detail
  only without overflow is not kept in the drop's top
  (``runs/top-grid.rst``).
- The partitions' layout flows repair slew with scan_en held by case
  analysis, so the scan enable's nets inside a partition are checked only by
  sign-off (worst about 200 ps in the slice, against 320 ps).
- ASAP7 has no sign-off DRC, LVS or antenna deck. Sign-off ran the flow's DRC
  deck on sampled windows and did not judge the rules that stock blocks also
  break, traced the layout's metal to every pin without extracting devices,
  and made no antenna check.
- The bench's known weaknesses and the mutants that no run can reach are in
  ``doc/testbench.rst``. The observer's extra bench (``statistics``,
  ``carry``) does not count at a release.
