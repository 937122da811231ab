Runs
====

One row per run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty unless
a column says otherwise. Area is standard-cell area over the core less macros.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, utilization
   * - `first-synthesis <first-synthesis.rst>`_
     - f014fc6
     - fie_slice (SLOTS 2, 4, 6), fie_observer
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,134 / 13,036 / 16,971; 13,031
   * - `placement-1 <placement-1.rst>`_
     - 5b5100e
     - fie_slice
     - placement and repair
     - +223 ps / 0
     - +0.9 ps (fast, ideal clock)
     - not routed
     - not routed
     - 18,144, 49.9%
   * - `placement-1 <placement-1.rst>`_
     - 5b5100e
     - fie_observer
     - placement and repair
     - +324 ps / 0
     - +0.9 ps (fast, ideal clock)
     - not routed
     - not routed
     - 16,622, 53.5%
   * - `partitions-hold <partitions-hold.rst>`_
     - 5a13f78
     - fie_slice
     - GDS
     - +232 ps / 0
     - +9.3 ps (fast)
     - 0
     - 0
     - 18,541, 49.8%
   * - `partitions-hold <partitions-hold.rst>`_
     - 5a13f78
     - fie_observer
     - GDS
     - +317 ps / 0
     - +9.7 ps (fast)
     - 0
     - 0
     - 17,734, 53.5%
   * - `signoff-1 <signoff-1.rst>`_
     - f355f5f
     - fie_slice, fie_observer
     - whole sign-off
     - +232 / +317 ps
     - +9.3 / +9.7 ps
     - 0
     - 0 router, 0 deck
     - as above
   * - `signoff-top <signoff-top.rst>`_
     - 82073e2
     - fie_top
     - whole sign-off, GDS
     - +114 ps / 0
     - +8.5 ps (fast)
     - 0
     - 0 router; no judged deck marker
     - 31,706 top cells, 23.6% of the top's rows
   * - `drop-1 <drop-1.rst>`_
     - 4b9c992
     - fie_slice, fie_observer, fie_top (final RTL drop)
     - whole sign-off, GDS; top by slew ECO
     - +234 / +312 / +116 ps
     - +9.6 / +7.7 / +4.4 ps (fast)
     - 0
     - 0 router; no judged deck marker
     - 19,455, 52.7%; 18,020, 54.6%; 31,633 top cells
   * - `clean-signoff <clean-signoff.rst>`_
     - b6a6f53
     - every level of both revisions
     - ``make signoff`` from a clean clone, GDS and whole sign-off
     - as in signoff-1, signoff-top and drop-1
     - as in signoff-1, signoff-top and drop-1
     - 0
     - 0 router; no judged deck marker
     - as in signoff-1, signoff-top and drop-1
   * - `outline-55 <outline-55.rst>`_
     - 983df1a
     - fie_slice, fie_observer, fie_top (base, 55% outline)
     - whole sign-off, GDS
     - +222 / +317 / +106 ps
     - +8.8 / +9.7 / +6.0 ps (fast)
     - 0 / 0 / 10 edges, all with free tracks
     - 0 router; no judged deck marker
     - 18,420, 52.1%; 17,734, 53.5%; 32,381 top cells
   * - `top-cells <top-cells.rst>`_
     - 104c957, 5292b6e
     - fie_top, both revisions
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - placed cells by kind; 34,913 to 32,381 (base)
   * - `outline-55 <outline-55.rst>`_
     - 5acaced
     - fie_slice, fie_observer, fie_top (drop, 55% outline)
     - whole sign-off, GDS
     - +256 / +312 / +78 ps
     - +9.9 / +7.7 / +10.3 ps (fast)
     - 0 / 0 / 40 edges, all with free tracks
     - 0 router; no judged deck marker; top failed slew at 6 pins
     - 19,398, 55.2%; 18,020, 54.6%; 31,575 top cells
   * - `scan-enable-slew <scan-enable-slew.rst>`_
     - 20f3537
     - fie_top, both revisions
     - GDS; electrical and slack checks
     - +118 / +48 ps (base / drop top)
     - +8.7 / +8.9 ps (fast)
     - 8 / 30 edges, all with free tracks
     - 0 router; slew ECO found nothing
     - n/a
   * - `release-1.0 <release-1.0.rst>`_
     - d4a0b5a
     - every level of both revisions
     - ``make signoff`` from a clean clone, release bars
     - +222 / +317 / +118 ps; drop +256 / +312 / +48 ps
     - +8.8 / +9.7 / +8.7 ps; drop +9.9 / +7.7 / +8.9 ps (fast)
     - 0 / 0 / 8 edges; drop 0 / 0 / 30, all with free tracks
     - 0 router; no judged deck marker
     - 18,420 / 17,734 / 25,535; drop 19,398 / 18,020 / 25,940
   * - `release-1.1 <release-1.1.rst>`_
     - c1835e6
     - every level of both revisions
     - ``make signoff`` from a clean clone, release bars
     - +222 / +317 / +118 ps; drop +256 / +312 / +48 ps
     - +8.8 / +9.7 / +8.7 ps; drop +9.9 / +7.7 / +8.9 ps (fast)
     - 0 / 0 / 8 edges; drop 0 / 0 / 30, all with free tracks
     - 0 router; no judged deck marker
     - 18,420 / 17,734 / 25,535; drop 19,398 / 18,020 / 25,940
   * - `carry <carry.rst>`_
     - 19e5ea3
     - every level of both revisions
     - ``make signoff`` from a clean clone, with the ``carry`` run
     - as release-1.1
     - as release-1.1
     - as release-1.1
     - 0 router; no judged deck marker
     - as release-1.1
   * - `route-hold <route-hold.rst>`_
     - c0b76c0 (reverted in 98affb8, ce8a471)
     - fie_top, both revisions
     - global routing; sign-off of the base top
     - +94 ps (base top)
     - -3.7 ps (shift, fast; sign-off failed)
     - 3 / 31 edges, all with free tracks; floorplan trials 0 to 8
     - 0 router
     - 26,016 / 26,414 top cells (trial, not kept)
   * - `top-grid <top-grid.rst>`_
     - d5c892e
     - fie_top, both revisions
     - GDS; whole sign-off of both tops with ``--record``
     - +115 / +100 ps (base / drop top)
     - +9.2 / +6.5 ps (fast)
     - 0 / 1 edges, with free tracks (8 / 30 before)
     - 0 router; no judged deck marker; slew ECO found nothing
     - 26,373 / 26,383 top cells
   * - `release-1.2 <release-1.2.rst>`_
     - 20ebdf5
     - every level of both revisions
     - ``make signoff`` from a clean clone, release bars
     - +222 / +317 / +115 ps; drop +256 / +312 / +100 ps
     - +8.8 / +9.7 / +9.2 ps; drop +9.9 / +7.7 / +6.5 ps (fast)
     - 0 / 0 / 0 edges; drop 0 / 0 / 1, with free tracks
     - 0 router; no judged deck marker
     - 18,420 / 17,734 / 26,373; drop 19,398 / 18,020 / 26,383
   * - `release-1.3 <release-1.3.rst>`_
     - d1354d9
     - every level of both revisions
     - ``make signoff`` from a clean clone, release bars; folded bench tests
     - +222 / +317 / +115 ps; drop +256 / +312 / +100 ps
     - +8.8 / +9.7 / +9.2 ps; drop +9.9 / +7.7 / +6.5 ps (fast)
     - 0 / 0 / 0 edges; drop 0 / 0 / 1, with free tracks
     - 0 router; no judged deck marker
     - 18,420 / 17,734 / 26,373; drop 19,398 / 18,020 / 26,383
   * - `port-mends <port-mends.rst>`_
     - d14a98c (slice), b000ab7
     - every level of both revisions
     - whole sign-off with ``--record``, bench before the port tests
     - +236 / +314 / +85 ps; drop +265 / +321 / +104 ps
     - +9.8 / +8.3 / +8.7 ps; drop +7.3 / +9.3 / +7.6 ps (fast)
     - 0 / 0 / 1 edges; drop 0 / 0 / 0, with free tracks
     - 0 router; no judged deck marker
     - 14,793 / 17,750 / 25,874; drop 15,418 / 17,976 / 25,862
