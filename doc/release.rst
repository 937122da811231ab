Release 1.1
===========

Release 1.1 of Rorqual-FIE is commit c1835e6. It holds both revisions of the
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

Release 1.1 has the layouts of release 1.0 (commit d4a0b5a): the final DEF of
every level of both revisions is the same. It differs from release 1.0 in
these points:

- The bench's ``records`` run starts with the counter sequence, so that a
  release counts it: with the design's twelve runs alone, the observer's
  mutants rose from 29 of 30 and 14 of 20 in control logic to 30 and 16 in
  the base revision, and from 29 and 15 to 30 and 15 in the drop.
- ``runs/signoff.csv`` comes from one whole run of every level with
  ``--record``.
- ``make route-regions`` measures the top's routed wire by net group and
  region, and the plan and integration notes say where ``rb_`` runs.

Sign-off
--------

From a fresh clone of c1835e6 with an empty build folder, every level of both
revisions gave SIGNOFF PASS with the release bars, and the project's own
checks (flat timing at the slow and fast corners, scan shift through every
chain, the four-state reset check and the targets) passed in both revisions
(``runs/release-1.1.rst``).

Estimates
---------

The SRAMs have only a typical Liberty view. The slow and fast timing of
every path into or out of an SRAM uses that view with a 10% derate, and the
power and IR-drop figures take each SRAM at 3 mW, so all of these are
estimates. The IR-drop figures also assume the bump grid of
``flow/fie_top/power_sources.toml`` and leave the package out.

Open
----

- The top's global route ends a few gcell edges over the adjusted capacity
  (8 in the base, 30 in the drop), each by one track and each with free
  tracks. Detailed routing then ends with no violation, but the rule of
  routing in detail only without overflow is not kept at the top
  (``runs/scan-enable-slew.rst``).
- The partitions' layout flows repair slew with scan_en held by case
  analysis, so the scan enable's nets inside a partition are checked only by
  sign-off (worst about 200 ps in the slice, against 320 ps).
- ASAP7 has no sign-off DRC, LVS or antenna deck. Sign-off ran the flow's DRC
  deck on sampled windows and did not judge the rules that stock blocks also
  break, traced the layout's metal to every pin without extracting devices,
  and made no antenna check.
- The bench's known weaknesses and the mutants that no run can reach are in
  ``doc/testbench.rst``. The extra bench (``late``, ``load_select``,
  ``flip_octet``, ``statistics``) does not count at a release.
