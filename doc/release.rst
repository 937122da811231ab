Release 1.0
===========

Release 1.0 of Rorqual-FIE is commit d4a0b5a. It holds both revisions of the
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

Sign-off
--------

From a fresh clone of d4a0b5a with an empty build folder, every level of both
revisions gave SIGNOFF PASS with the release bars, and the project's own
checks (flat timing at the slow and fast corners, scan shift through every
chain, the four-state reset check and the targets) passed in both revisions
(``runs/release-1.0.rst``).

Estimates
---------

The SRAMs have only a typical Liberty view. The slow and fast timing of
every path into or out of an SRAM uses that view with a 10% derate, and the
power and IR-drop figures take each SRAM at 3 mW, so all of these are
estimates. The IR-drop figures also assume the bump grid of
``flow/fie_top/power_sources.toml`` and leave the package out.

Open
----

- The top's global route ends a few gcell edges over the adjusted capacity,
  each by one track and each with free tracks. Detailed routing then ends with
  no violation, but the rule of routing in detail only without overflow is not
  kept at the top (``runs/scan-enable-slew.rst``).
- ASAP7 has no sign-off DRC, LVS or antenna deck. Sign-off ran the flow's DRC
  deck on sampled windows and did not judge the rules that stock blocks also
  break, traced the layout's metal to every pin without extracting devices,
  and made no antenna check.
- The bench's known weaknesses and the mutants that no run can reach are in
  ``doc/testbench.rst``. The extra bench does not count at a release.
