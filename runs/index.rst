Runs
====

Each run that decided something has a record in this folder. Slack is at the
slow corner with 5% OCV and 30 ps setup uncertainty. Up to detailed placement it
comes from placement estimates, with no clock tree and no parasitics; for the
routed run it comes from the flow's own extraction of the final layout. Hold is
the worst of the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-first
     - 2a2e655
     - 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,100
     - ``trial_size.rst``
   * - place-lanes4
     - before 09651ed
     - 4
     - detailed placement
     - -2.0
     - -20.0
     - 
     - 
     - 
     - 16,725
     - ``trial_size.rst``
   * - sweep-lanes2, -4, -6
     - 09651ed
     - 2, 4, 6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,500, 14,200, 16,500
     - ``trial_size.rst``
   * - place-lanes2
     - 09651ed
     - 2
     - detailed placement
     - -4.3
     - -5.7
     - 
     - 
     - 
     - 15,064
     - ``trial_size.rst``
   * - ci-61895f8
     - 61895f8
     - 2
     - detailed placement
     - +0.8
     - 0
     - 
     - 
     - 
     - 15,114
     - ``place_lanes2.rst``
   * - place-lanes4-final
     - 890ae3b
     - 4
     - detailed placement, global route for congestion
     - -23.3
     - -26.0
     - 
     - 2 (M7), 29.8% used
     - 
     - 15,825
     - ``trial_size.rst``
   * - signoff-4cfdbb6
     - 4cfdbb6 (RTL 61895f8)
     - 2
     - GDS, full sign-off
     - -27.5
     - -796
     - +0.4 (FF)
     - 0 at global route
     - router 0; deck 395 (M7.W.2)
     - 15,748
     - ``first_pass.rst``
   * - closure-1
     - 0b86d17 (flow of a839fb3)
     - 2
     - global route, failed: stopped at extra iteration 20 with M2 at 0.5; with 0.25, overflow 1,562 after 50 (GRT-0116)
     - -0.2 (tree repair)
     - -0.2
     - -12.8 (FF, one endpoint)
     - 1,562 (M4 566, M6 590)
     - grid from M5 up: 100 (stock classes)
     - 17,508 placed
     - ``closure.rst``
   * - closure-2
     - 0b86d17 (flow of abd13ac, routed with c3d01be)
     - 2
     - detailed route; repair after it stopped in its reroute
     - -49.95 routed, -21.2 after repair
     - -9,711 routed, -204 after repair
     - +4.3 routed, +10.0 after repair
     - 0, 35.2% used
     - 0 after 5 passes
     - 17,371 placed
     - ``closure.rst``
   * - closure-3
     - 7b9d5fd (flow of c3d01be, repair stage of 3179ab7)
     - 2
     - final database, reroute after the repair not clean
     - -5.7 global route, -44.4 routed, -19.9 final
     - -78.6 global route, -2,954 routed, -514 final
     - +4.7 (FF) final
     - 0, 36.0% used
     - 0 after the first route, 2,901 after the reroute
     - 17,393 placed
     - ``closure.rst``
   * - closure-4
     - 7b9d5fd (closure-3 through the first route, then flow of a7d2a58 and b44a9b4)
     - 2
     - final database
     - +20.1 repair estimate, -20.0 rerouted, -16.7 final
     - -1,070 rerouted, -320 final
     - +3.4 (FF) final
     - 0, 36.0% used
     - 0 after the reroute
     - 17,393 placed
     - ``closure.rst``
   * - closure-5
     - c6b551d (flow of 2122d51, leaf and repair stages of 8af71e2)
     - 2
     - repair after routing; reroute not run
     - +8.1 global route, -30.6 first route, +40.0 repair estimate
     - -482 first route
     - +10.0 (FF) global route
     - 0, 34.8% used
     - 9,156 after the first route's three passes (by design)
     - 17,759.5 placed
     - ``closure.rst``
   * - closure-5r
     - c473033 (RTL of c6b551d)
     - 2
     - final database and GDS; sign-off run signoff-closure-5r (setup +9.0, hold +3.1 at FF)
     - +8.1 global route, +9.0 final (flow's extraction)
     - 0 final
     - +3.1 (FF) final
     - 0, 34.8% used
     - 0 after the reroute
     - 17,759.5 placed
     - ``closure.rst``
   * - closure-5m
     - f9be53f (closure-5r through its Vt stage, then the mend stages)
     - 2
     - final database and GDS; sign-off run signoff-closure-5m (setup +10.1, hold +1.2 at FF; clocks and electrical failed only on their stale rows, and pass without them in run c5m-rows)
     - +10.1 final (flow's extraction and signoff)
     - 0 final
     - +1.2 (FF) final
     - 
     - 0 after the reroute
     - 18,525.2 (signoff)
     - ``closure.rst``
   * - closure-6
     - b9aa86c (mends ahead of the repair after routing; withdrawn in 45966f8)
     - 2
     - final database and GDS in 4 h 41 min from an empty folder; sign-off run signoff-closure-6 stopped before its end, lvs failed on 24 open mend split nets
     - +8.1 global route, +11.8 final (flow's extraction)
     - 0 final
     - +1.3 (FF) final
     - 0, 34.8% used
     - 0 after the reroute; 24 nets open (signoff lvs)
     - 17,759.5 placed
     - ``closure.rst``
   * - eco-c5r
     - 8f6d3cf (ECO stages on closure-5r's final database)
     - 2
     - kit ECO's final database and GDS; sign-off run signoff-eco-c5r
     - -14.8 rerouted, +8.9 final (flow's extraction, updated rules)
     - -41.7 rerouted, 0 final
     - +7.3 (FF) final; signoff +1.8 (SS)
     - 
     - 0 after the reroute
     - 18,893 (signoff)
     - ``eco.rst``
   * - incr-c6
     - 1aef553 (``flow/eco_route.tcl`` on closure-6's repaired database, 8 threads)
     - 2
     - incremental detailed route of 2,378 changed nets and 95 nets with a cut in a pin, no DRT-1231
     - 
     - 
     - 
     - 
     - 0 after 9 passes, from 20,939 after the first
     - 
     - ``closure.rst``
   * - closure-7
     - 1aef553 (one full route, calibrated global route, incremental route; stacks on the track grid)
     - 2
     - first route, repair and incremental route, each to no marker; Vt swaps; the final stage stopped unfinished
     - -0.9 global route, -17.3 first route, -2.1 incremental route (flow's extraction)
     - -209 first route
     - -1.4 (FF) global route, -4.9 first route, +7.0 incremental route
     - 0, 34.8% used
     - 0 after each route
     - 17,755.6 placed
     - ``closure.rst``
   * - signoff-c7
     - 1aef553 (``make signoff`` in closure-7's build folder, from its Vt stage on)
     - 2
     - final database and GDS, frozen level's sign-off: SIGNOFF OPEN (24 passed; open bench, coverage, mutants, gatesim); own port skew check failed at +36.7 ps
     - +12.1 (signoff)
     - 0
     - +3.6 (FF, signoff)
     - 
     - pass on 98 of 486 windows
     - 18,631 (signoff)
     - ``closure.rst``
   * - eco-c7
     - 1aef553 (kit ECO on closure-7's final database, 8 threads, beside signoff-c7)
     - 2
     - kit ECO's final database; sign-off run signoff-eco-c7: SIGNOFF FAIL on one hold endpoint
     - pass (signoff)
     - 
     - -4.6 (FF, signoff), one endpoint
     - 
     - 0 after the incremental route (5,766 s)
     - 
     - ``eco.rst``
   * - closure-8
     - 02ea8e0 (synthesis buffers removed before placement, chains ordered by leaf, SRAM clock buffers, stacks on the track grid)
     - 2
     - first route to no marker, its extraction and repair; stopped in the incremental route
     - +5.0 global route, +0.2 first route (flow's extraction)
     - 0
     - +7.6 (FF) global route, +3.6 first route
     - 0, 32.95% used
     - 0 after the first route
     - 17,669.9 placed
     - ``closure.rst``
   * - function-858d8b1-models
     - bench of 8582b29 on the RTL of 858d8b1
     - 2
     - bench: 9 of 16 items; the continuation, both-resets, early-write and mesh runs fail
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mends.rst``
   * - function-b69635b
     - b69635b (the five mends and their tests)
     - 2
     - lock, design, bench, coverage, mutants all pass
     - 
     - 
     - 
     - 
     - 
     - 16,377.7 synthesised
     - ``mends.rst``
   * - closure-9
     - 8582b29 (the five mends)
     - 2
     - final database and GDS; frozen sign-off SIGNOFF OPEN (signoff-closure-9, port skew row)
     - -7.0 global route, -17.7 first route, -2.5 final (flow's extraction), +4.9 sign-off
     - -7.6 final
     - +9.7 (FF) global route, +7.0 (FF) final
     - 0, 33.77% used
     - 0 after the first and the incremental route
     - 18,051.3 with scan flops at floorplan
     - ``mends.rst``
   * - eco-c9
     - 8582b29
     - 2
     - kit ECO on closure-9 in 2,882 s; sign-off SIGNOFF FAIL (signoff-eco-c9: slack, clocks, stale slew rows)
     - -2.4 (flow's extraction), -22.1 sign-off (``axi_wdata`` outputs)
     - -4.6 (flow)
     - +8.6 (FF) sign-off
     - 
     - 0 after the route
     - 19,307.2
     - ``eco.rst``
   * - function-4b97d77
     - 4b97d77 (the fence and read-out mends and their tests)
     - 2
     - lock, design, bench, coverage, mutants all pass
     - 
     - 
     - 
     - 
     - 
     - 16,351.0 synthesised
     - ``mends_fences.rst``
   * - closure-10
     - 4b97d77
     - 2
     - final database and GDS; frozen sign-off SIGNOFF FAIL (signoff-closure-10: hold on two scan inputs, rtl's first cycle, a stale row), OPEN with the rows (closure-10-rows)
     - -3.8 placement, +9.0 global route, +3.8 first route, +14.4 final (flow's extraction), +11.0 sign-off
     - 0 final
     - +10.1 (FF) global route, +10.2 (FF) final, -2.2 (FF) sign-off
     - 0, 33.45% used
     - 0 after the first and the incremental route
     - 18,022.9 with scan flops at floorplan
     - ``mends_fences.rst``
   * - eco-c10
     - 4b97d77
     - 2
     - kit ECO on closure-10 in 2,910 s; sign-off SIGNOFF FAIL (signoff-eco-c10: assembler slew, rtl's first cycle, the stale ``axi_wdata`` row)
     - +1.1 (flow's extraction), +7.4 sign-off
     - 0 (flow)
     - +9.0 (FF) sign-off
     - 
     - 0 after the route
     - 19,194.1
     - ``eco.rst``
