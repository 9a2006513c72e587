Runs
====

Each run that decided something has its own record. Slack is at SS for setup
and FF for hold, with ideal clocks before the tree and propagated clocks from
the tree on. Before global routing, overflow is the placer's own estimate of
routing overflow. The area is that of the cells without SRAMs.

================  ===========  ===============  ============  =========  ================  =====  ==========
run               stage        setup WNS (ps)   TNS (ps)      hold (ps)  overflow          DRC    area (um2)
================  ===========  ===============  ============  =========  ================  =====  ==========
`ink_gp_1`_       global       -123.9           -433,072      +0.1       5.6% of tiles     n/a    8,373
                  placement
`ink_place_1`_    detailed     +17.6            0             -0.5       4.75% of tiles    n/a    7,783
                  placement
`ink_cts_1`_      clock tree   -4.5             -7.1          +11.9      n/a               n/a    n/a
`ink_route_1`_    global       +0.3             0             +14.7      0                 n/a    8,692
                  route
`ink_route_1`_    detailed     -7.7             -7.7          +0.1       0                 0      8,692
                  route
`ink_signoff`_    sign-off     +10.7            0             +1.9       0                 0      8,581
`ink_route_2`_    global       +0.1             0             +14.7      0                 n/a    8,706
                  route
`ink_route_2`_    detailed     -4.5             -4.5          +1.6       0                 0      8,706
                  route
`ink_route_2`_    sign-off     +11.5            0             +4.4       0                 0      8,595
`ink_clean_1`_    sign-off     +11.5            0             +4.4       0                 0      8,595
                  (clean
                  checkout)
`top_gp_1`_       global       n/a              n/a           n/a        diverged          n/a    n/a
                  placement
`top_place_1`_    detailed     -158.6           -6,817        -330.1     221,730 (route)   n/a    n/a
                  placement
`top_place_2`_    detailed     -67.2            -626          -330.1     24,177 (route)    n/a    2,697
                  placement
`top_place_3`_    detailed     -1.9             -2.1          -42.6      24,631 (route)    n/a    2,700
                  placement
`top_place_4`_    detailed     -333.2           -549.2        -42.5      13,140 (route)    n/a    2,721
                  placement
`top_place_5`_    detailed     -174.1           -841.3        -42.6      4,084 (route)     n/a    2,716
                  placement
`top_place_6`_    detailed     +5.7             0             -45.0      23 (route)        n/a    3,036
                  placement
`top_place_7`_    detailed     +5.7             0             -45.6      0 (route)         n/a    3,040
                  placement
`top_cts_1`_      clock tree   -266.1           n/a           -551.7     n/a               n/a    n/a
                  (unusable)
`top_cts_2`_      clock tree   -19.0            -218.5        -41.7      1,900 (route)     n/a    n/a
                  (trunk)
`top_cts_3`_      clock tree   -102.1           -2,558.6      -90.0      n/a               n/a    n/a
                  (gates
                  split)
`top_cts_4`_      clock tree   -0.5             -0.5          +3.8       n/a               n/a    n/a
                  (shared
                  chains)
`top_route_1`_    global       +0.5             0             +0.7       0                 n/a    n/a
                  route
`top_route_1`_    detailed     -26.1 (flat)     n/a           -28.4      0                 3,154  n/a
                  route, 4
                  iterations
`top_route_2`_    detailed     +2.3             0             n/a        n/a               n/a    n/a
                  placement
                  (128 bins)
`top_route_2`_    clock tree   -0.8             -0.8          +0.2       n/a               n/a    n/a
                  (after
                  repair)
`top_route_2`_    global       +0.4             0             +10.0      0                 n/a    n/a
                  route
`top_route_2`_    detailed     n/a              n/a           n/a        0                 1,613  n/a
                  route,
                  stopped
                  after 8
                  iterations
`top_route_2`_    detailed     +8.6             0             n/a        n/a               n/a    n/a
                  placement
                  (wider bay)
`top_route_2`_    clock tree   -9.6             n/a           +4.4       n/a               n/a    n/a
                  (after
                  repair)
`top_route_2`_    global       -1.0             n/a           +10.0      0                 n/a    n/a
                  route
`top_eco_1`_      swap to SL   +11.8            0             +6.0       n/a               40     n/a
                  on the
                  capped
                  route
`signoff_1`_      clock tree   -7.8             n/a           +6.6       n/a               n/a    n/a
                  (after
                  repair)
`signoff_1`_      global       -0.1             -0.1          +8.9       0                 n/a    n/a
                  route
`signoff_1`_      detailed     -29.4            -742.2        +5.4       0                 0      n/a
                  route
`signoff_1`_      sign-off     +16.95           0             +5.41      0                 0      n/a
                  (after the
                  swap)
`signoff_2`_      sign-off     +12.5            0             -13.6      0                 0      8,600
                  of the
                  partition,
                  with gates
`signoff_2`_      detailed     -48.5            -2,354.7      +5.5       0                 0      n/a
                  route, top
`signoff_2`_      swap to SL   +14.6            0             +5.5       n/a               0      n/a
`signoff_2`_      sign-off     +11.5            0             +4.4       0                 0      8,595
                  of the
                  partition,
                  third
                  attempt
`signoff_2`_      global       +20.58           0             n/a        0                 n/a    n/a
                  route, top,
                  third
                  attempt
`signoff_2`_      detailed     -16.2            -328.2        +3.1       0                 0      n/a
                  route, top
`signoff_2`_      sign-off     +22.46           0             +5.95      0                 0      3,508
                  of the top
                  (after the
                  swap)
`signoff_2`_      global       +22.22           0             n/a        0                 n/a    n/a
                  route, top,
                  fourth
                  attempt
`signoff_2`_      detailed     -10.7            -12.5         -6.4       0                 0      n/a
                  route, top
`signoff_2`_      sign-off     +13.0            0             -1.0       0                 0      3,544
                  of the top
                  (after the
                  swap)
`signoff_2`_      sign-off     +13.0            0             +2.8       0                 0      3,544
                  of the top,
                  fifth
                  attempt
`signoff_2`_      global       +20.1            0             +10.0      0                 n/a    n/a
                  route, top,
                  sixth
                  attempt
`signoff_2`_      detailed     -28.1            -1,386.2      +1.9       0                 0      n/a
                  route, top
`signoff_2`_      sign-off     +9.5             0             +3.5       0                 0      3,578
                  of the top
                  (after the
                  swap)
`signoff_2`_      sign-off     +10.6            0             +4.7       0                 0      8,614
                  of the
                  partition,
                  seventh
                  attempt
`signoff_2`_      global       +18.9            0             n/a        0                 n/a    n/a
                  route, top,
                  seventh
                  attempt
`signoff_2`_      global       +10.6 (flat)     0             +4.7       n/a               n/a    n/a
                  route, flat
`signoff_2`_      detailed     -24.1            -642.2        +2.5       0                 0      n/a
                  route, top
`signoff_2`_      swap to SL   +10.5            0             +2.5       n/a               0      n/a
`signoff_2`_      sign-off     +10.5            0             +7.0       0                 0      3,571
                  of the top
`signoff_2`_      flat         +10.6            0             +4.7       n/a               n/a    n/a
                  timing,
                  routed
`top_clock_1`_    global       +7.46            n/a           +5.23      0                 n/a    n/a
                  route, top,
                  gates split
                  and SL
                  chains
`idle_gates_2`_   global       +2.8             n/a           +12.8      0                 n/a    n/a
                  route of
                  the
                  partition,
                  with gates
`idle_gates_3`_   global       +0.6             n/a           +14.4      0                 n/a    n/a
                  route,
                  wide leaves
                  split
`idle_gates_4`_   global       +2.3             n/a           +14.0      0                 n/a    n/a
                  route,
                  branch nets
                  mended
`idle_gates_5`_   global       +0.3             n/a           +8.6       0                 n/a    n/a
                  route,
                  SRAM
                  crossings
                  twinned
`idle_gates_6`_   global       +1.0             n/a           +8.0       0                 n/a    n/a
                  route, gate
                  buffers
                  beside
                  their gates
`idle_gates_7`_   global       +1.6             n/a           +8.4       0                 n/a    n/a
                  route, SRAM
                  gates and
                  clk port
                  buffered
`idle_gates_7`_   final        +9.6             n/a           -7.4       0                 0      n/a
                  stage of
                  the gated
                  partition
`idle_gates_7`_   sign-off     +15.3            n/a           -9.0       n/a               n/a    n/a
                  slack of
                  the gated
                  partition
`top_clock_2`_    global       +20.53           0             +8.82      0                 n/a    n/a
                  route, top,
                  trunk
                  repeated
`top_clock_2`_    detailed     -22.5            -498.8        -1.9       0                 0      n/a
                  route, top
`top_clock_2`_    ECO, top     +16.3            0             +1.4       n/a               0      n/a
`top_clock_2`_    sign-off     +16.3            0             +2.6       n/a               n/a    n/a
                  slack of
                  the top
`top_clock_3`_    clock tree,  -0.2             n/a           +0.6       n/a               n/a    n/a
                  top, lane
                  feeds
                  repeated
`top_clock_3`_    global       +20.1            0             +10.0      0                 n/a    n/a
                  route, top
`top_clock_3`_    global       +5.3 (flat)      0             +1.7       n/a               n/a    n/a
                  route, flat
                  estimate
`top_clock_3`_    final        +17.7 (flat)     0             -6.3       0                 0      n/a
                  stage,
                  flat, views
                  derate 0.85
`idle_gates_8`_   global       -0.9             n/a           +15.0      0                 n/a    n/a
                  route,
                  partition,
                  input hold
                  margin
`idle_gates_8`_   final        +6.0             n/a           -2.6       0                 0      n/a
                  stage,
                  partition
`idle_gates_8`_   sign-off     +10.6            n/a           +4.7       n/a               n/a    n/a
                  slack of
                  the
                  partition
`atpg_1`_         stuck-at     n/a              n/a           n/a        n/a               n/a    n/a
                  test (TC
                  99.04%
                  partition,
                  98.80%
                  whole,
                  96.55%
                  top's own)
`atpg_2`_         stuck-at     n/a              n/a           n/a        n/a               n/a    n/a
                  test, final
                  netlists
                  (TC 98.83%
                  whole,
                  97.01%
                  top's own)
`release_2_1`_    release      +10.6            0             +4.7       0                 0      n/a
                  (stuck-at
                  TC 97.04%
                  top's own)
`capture_1`_      flat         +3,452.4         0             +4.7       n/a               n/a    n/a
                  timing,
                  capture
                  mode
`signoff_3`_      sign-off     +10.6            0             +4.7       0                 0      8,614
                  of the
                  partition
`signoff_3`_      clock tree   -4.2             -7.2          -50.2      n/a               n/a    n/a
                  (after
                  repair)
`signoff_3`_      global       +6.3             0             +10.0      0                 n/a    n/a
                  route, top
`signoff_3`_      detailed     +0.5             0             +3.6       0                 0      n/a
                  route, top
`signoff_3`_      swap to SL   +15.0            0             +3.6       n/a               0      n/a
`signoff_3`_      sign-off     +15.0            0             +5.0       0                 0      3,578
                  of the top
`signoff_3`_      flat         +10.6            0             +4.7       n/a               n/a    n/a
                  timing,
                  routed
`signoff_3`_      stuck-at     n/a              n/a           n/a        n/a               n/a    n/a
                  test (TC
                  98.89%
                  whole,
                  97.60%
                  top's own)
================  ===========  ===============  ============  =========  ================  =====  ==========

.. _ink_gp_1: ink_gp_1.rst
.. _ink_place_1: ink_place_1.rst
.. _ink_cts_1: ink_cts_1.rst
.. _ink_route_1: ink_route_1.rst
.. _ink_signoff: ink_signoff_1.rst
.. _ink_route_2: ink_route_2.rst
.. _ink_clean_1: ink_clean_1.rst
.. _top_gp_1: top_gp_1.rst
.. _top_place_1: top_place_1.rst
.. _top_place_2: top_place_2.rst
.. _top_place_3: top_place_3.rst
.. _top_place_4: top_place_4.rst
.. _top_place_5: top_place_5.rst
.. _top_place_6: top_place_6.rst
.. _top_place_7: top_place_7.rst
.. _top_cts_1: top_cts_1.rst
.. _top_cts_2: top_cts_2.rst
.. _top_cts_3: top_cts_3.rst
.. _top_cts_4: top_cts_4.rst
.. _top_route_1: top_route_1.rst
.. _top_route_2: top_route_2.rst
.. _top_eco_1: top_eco_1.rst
.. _signoff_1: signoff_1.rst
.. _signoff_2: signoff_2.rst
.. _idle_gates_2: idle_gates_2.rst
.. _top_clock_1: top_clock_1.rst
.. _top_clock_2: top_clock_2.rst
.. _top_clock_3: top_clock_3.rst
.. _idle_gates_3: idle_gates_3.rst
.. _idle_gates_4: idle_gates_4.rst
.. _idle_gates_5: idle_gates_5.rst
.. _idle_gates_6: idle_gates_6.rst
.. _idle_gates_7: idle_gates_7.rst
.. _idle_gates_8: idle_gates_8.rst
.. _atpg_1: atpg_1.rst
.. _atpg_2: atpg_2.rst
.. _capture_1: capture_1.rst
.. _release_2_1: release_2_1.rst
.. _signoff_3: signoff_3.rst

For the top, the overflow is the total of a trial global route of the placed
design, and the clock tree's slack is before its repair. Up to `top_place_5`_
slack leaves out the flow-only path from ``scan_mode`` to ``reg_ack`` (-4.3
ns, see `top_place_1`_), which the flow's SDC cuts from `top_place_6`_ on.
Up to `top_place_2`_ the
partition was a stand-in abstract without a clock tree, which set the hold
figure. From `top_place_3`_ on it has views from its clock-tree database, and
the hold figure is that of ideal clocks at the top.

The placement checks of the flow and CI were also run once on broken inputs,
to see each of them fail: `ink_checks_1 <ink_checks_1.rst>`_.
The flat timing, power and IR scripts were run once on the placed top before
it had a clock tree: `checks_dev_1 <checks_dev_1.rst>`_. The scorer SRAM
check of the power figures was run once on bad dumps, and sign-off's power
figures were compared with ours: `checks_dev_2 <checks_dev_2.rst>`_.
The flat timing check's ``scan_en`` bound and its comparison of the
partition's view with the flat design were run on the clean build, and once
on bad inputs: `checks_dev_3 <checks_dev_3.rst>`_.

Release 1.0 and its verdicts are recorded in `release_1_0
<release_1_0.rst>`_, and release 2.0, the first signed off, in
`release_2_0 <release_2_0.rst>`_.
