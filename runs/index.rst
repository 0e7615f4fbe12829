Runs
====

One row per run that decided something. WNS, TNS and hold are at the stage reached, SS corner
with 5% derate and the specification's uncertainties unless the record says otherwise. Hold is
the worst of SS and FF. Area is the placed standard-cell area with taps. Each run has a
record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 12 10 10 8 12

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile_place_a
     - tile
     - placement
     - -1774
     - -1130.5
     - -89.7
     - n/a
     - n/a
     - 2986
   * - tile_place_b
     - tile
     - placement
     - -386
     - -253.6
     - -80.9
     - n/a
     - n/a
     - 3013
   * - tile_place_c
     - tile
     - placement
     - -239
     - -30.2
     - -81.1
     - n/a
     - n/a
     - 3067
   * - cluster_place_a
     - top
     - placement
     - -48.5 (own paths)
     - n/a
     - -16.1
     - n/a
     - n/a
     - 2182
   * - tile_cts_a
     - tile
     - clock tree
     - -137.5
     - -23.6
     - -53.2
     - n/a
     - n/a
     - see record
   * - cluster_cts_a
     - top
     - clock tree
     - -147.5 (own paths)
     - n/a
     - +3.9
     - n/a
     - n/a
     - see record
   * - tile_cts_b
     - tile
     - clock tree
     - -129.2
     - -27.2
     - -51.0
     - n/a
     - n/a
     - 3213
   * - tile_place_d
     - tile
     - placement
     - -164.3
     - -10.2
     - -80.7
     - n/a
     - n/a
     - 2863
   * - flat_a
     - flat
     - clock tree
     - -505.5 (tile to tile)
     - n/a
     - +249.4 (tile to tile)
     - n/a
     - n/a
     - n/a
   * - tile_place_d (tree)
     - tile
     - clock tree
     - -160.9
     - -21.4
     - -53.8
     - n/a
     - n/a
     - 3170
   * - flat_b
     - flat
     - clock tree
     - -602.7 (tile to tile)
     - n/a
     - +224.6 (tile to tile)
     - n/a
     - n/a
     - n/a
   * - tile_route_a
     - tile
     - detailed route (stopped)
     - -163.1 (global route)
     - -37.2
     - -57.0
     - 0
     - 149 (pass 8)
     - 3065
   * - tile_grt_e (D)
     - tile
     - global route
     - -136.0
     - -20.9
     - -51.9
     - 0
     - n/a
     - 3236
   * - tile_grt_e (E)
     - tile
     - global route
     - -118.6
     - -16.6
     - -63.2
     - 0
     - n/a
     - 3102
   * - tile_grt_e (flat)
     - flat
     - clock tree
     - -396.3 (tile to tile)
     - n/a
     - +118.4 (tile to tile)
     - n/a
     - n/a
     - n/a
   * - cluster_route_a
     - top
     - detailed route, final
     - -41.3 (own paths, extracted)
     - n/a
     - -8.8
     - 0
     - 2
     - n/a
   * - tile_grt_f
     - tile
     - global route
     - -222.8
     - -32.7
     - -47.5
     - 0
     - n/a
     - 3144
   * - tile_grt_f (flat)
     - flat
     - clock tree
     - -35.9 (tile to tile)
     - n/a
     - +123.3 (tile to tile)
     - n/a
     - n/a
     - n/a
   * - tile_grt_g
     - tile
     - global route
     - -183.7
     - -34.3
     - -63.6
     - 0
     - n/a
     - 3222
   * - tile_grt_h
     - tile
     - global route
     - -195.4
     - -20.8
     - -53.0
     - 0
     - n/a
     - 3144
   * - tile_grt_h (flat)
     - flat
     - clock tree
     - -3.0 (tile to tile)
     - n/a
     - +132.6 (tile to tile)
     - n/a
     - n/a
     - n/a
   * - tile_route_b
     - tile
     - routed, extracted (sign-off)
     - -113.3
     - -17.3
     - -64.1
     - 0
     - 0 router; deck clean on 36 of 65 windows
     - 3102
   * - tile_grt_i (A)
     - tile
     - global route
     - -169.3
     - -14.8
     - -56.0
     - 0
     - n/a
     - 3136
   * - tile_grt_i (B)
     - tile
     - global route
     - -48.7
     - -4.1
     - -44.2
     - 0
     - n/a
     - 3068
   * - tile_route_c
     - tile
     - routed, extracted (sign-off)
     - -42.5
     - -0.529
     - -54.7
     - 0
     - 0 router; deck clean on 36 of 65 windows
     - 3049
   * - cluster_route_b
     - top
     - routed, extracted (sign-off)
     - -390.1 (row), -47.2 (own paths)
     - n/a
     - -15.0 (own paths)
     - 0
     - 0 router
     - see record
   * - cluster_eco_a
     - top
     - ECO after detailed route
     - -44.5 (own paths, extracted)
     - n/a
     - +4.3
     - n/a
     - 0
     - n/a
   * - cluster_route_c
     - top
     - global route (stand-in tile views); detailed route stopped at 19 M3 shorts
     - -24.2 (own paths), +101.1 (row)
     - -0.161
     - +5.0
     - 0
     - n/a
     - see record
   * - cluster_grt_d
     - top
     - global route (stand-in tile views); two-cut rail stacks only
     - -5.8 (own paths)
     - n/a
     - +4.8
     - 0
     - n/a
     - see cluster_route_d
   * - tile_route_d
     - tile
     - routed, extracted (sign-off); ECO trials tile_eco_a and tile_eco_b in its record
     - -43.4
     - -0.542
     - -53.8
     - 0
     - 0 router; deck clean on 36 of 65 windows
     - 3017
   * - cluster_route_d
     - top
     - routed, ECO, extracted (sign-off against the views of tile_route_d)
     - -71.5 (own paths), +23.1 (flat tile to tile)
     - -1.196
     - +5.2
     - 0
     - 0 router; deck clean on 168 of 836 windows
     - 2617
   * - cluster_grt_e
     - top
     - global route (stand-in tile views); payload straps at their former pitch
     - -44.6 (own paths)
     - -0.135
     - +4.7
     - 0
     - n/a
     - see record
   * - tile_route_e
     - tile
     - routed, ECO (slew and setup), extracted (sign-off)
     - -17.4
     - -1.395
     - -46.0
     - 0
     - 0 router; deck passed
     - 3067
   * - cluster_route_f
     - top
     - routed, ECO, extracted (sign-off against the views of tile_route_e); bumps on the M8 crossings
     - -12.9 (own paths), +52.6 (flat tile to tile)
     - -0.015
     - +2.3 (sign-off), -8.4 (flat)
     - 0
     - 0 router; deck passed
     - 2559
   * - tile_route_f
     - tile
     - global route (stopped in detailed routing); hop floor, pin-to-pin feedthrough bounds
     - -37.6
     - -0.620
     - -8.7
     - 0
     - n/a
     - 3049
   * - tile_route_g
     - tile
     - global route (stopped in detailed routing); one setup uncertainty per split
     - -26.4
     - -0.289
     - -10.8
     - 0
     - n/a
     - 3039
   * - tile_route_h
     - tile
     - routed, ECO (slew and setup), extracted (sign-off); early results one buffer late
     - +1.1
     - 0.000
     - -17.7
     - 0
     - 0 router; deck passed
     - 3048
   * - tile_route_i
     - tile
     - tile_route_h's routed tile with a new ECO (slew, setup, hold padding), extracted (sign-off)
     - +0.5
     - 0.000
     - -5.0
     - 0
     - 0 router; deck passed
     - 3053
   * - cluster_eco_i
     - top
     - cluster_route_f's routed top, ECO with the slew pass, against the views of tile_route_i (sign-off)
     - -15.2 (views), +17.1 (flat tile to tile)
     - -0.035
     - +11.3 (sign-off), 0.0 (flat)
     - 0
     - 0 router; deck passed
     - 2615
   * - tile_route_j
     - tile
     - rebuilt from RTL on a new machine; ECO with an SLVT first rung, its detailed route stalled at 634 violations
     - -26.7 (extracted, before the ECO)
     - -0.043
     - -21.0 (FF, before the ECO)
     - 0
     - 0 router (route stage)
     - see record
   * - cluster_route_g
     - top
     - rebuilt from RTL against tile_route_j's stand-in; detailed route; row chain through the views -18.0, flat +33.5 (diagnosis)
     - -13.6 (own paths, global route)
     - -0.076
     - +23.8 (SS, global route)
     - 0
     - 0 router
     - see record
   * - tile_route_k
     - tile
     - tile_route_j's routed tile, ECO routed with the clock trunks' rule lifted, extracted (sign-off)
     - -1.5
     - -0.001
     - -5.0
     - 0
     - 0 router; deck passed
     - 3054
   * - tile_route_l
     - tile
     - second ECO pass on tile_route_k's routes, up to eight padding rounds, extracted (sign-off PASS)
     - +1.3
     - 0.000
     - +2.0
     - 0
     - 0 router; deck passed
     - 3057
   * - cluster_eco_l
     - top
     - cluster_route_g's routed top, ECO against tile_route_l's views, extracted (sign-off)
     - -15.1
     - -0.023
     - +14.8
     - 0
     - 0 router; deck passed
     - 2627
   * - cluster_eco_m
     - top
     - as cluster_eco_l with tiles 6 and 7 clocked later (two clock buffers weakened), extracted (sign-off)
     - +0.9
     - 0.000
     - +14.5
     - 0
     - 0 router; deck passed
     - 2627
   * - signoff_clean_a
     - both
     - make signoff from a clean checkout of 8d1832c; both levels in detailed route when recorded
     - tile -10.5, top own paths -61.6 (SS, global route)
     - tile -0.079, top -1.666
     - tile -13.4; top +3.6 (FF, global route)
     - see record
     - not reached
     - see record
   * - signoff_clean_b
     - both
     - make signoff from a clean checkout of 7f363d7; stopped in the tile's second ECO (GRT-0013)
     - tile -2.0 after the first ECO; top own paths -18.8 (SS, global route)
     - tile -0.007 after the first ECO; top -0.091 (global route)
     - tile -7.8 (FF) after the first ECO; top +5.1 (FF, global route)
     - 0
     - 0 router at both levels' detailed route
     - see record
   * - cluster_grt_ra
     - top
     - global route of signoff_clean_b's clock tree, layers assigned by resistance
     - +7.9
     - 0.000
     - +5.0 (FF)
     - 0
     - not reached
     - see record
   * - ir_grid
     - top
     - static drop of cluster_eco_m at 4.98 mW a memory, sign-off and own check; straps widened in the database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 3.07% (sign-off)
   * - views_fix
     - tile
     - tile_route_l's views regenerated without port loads, bounded inputs, derated checks; against flat
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - counter_handshake
     - top
     - bench runs of the counter handshake before and after its tags, the core reset sweep and six clock pairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - reset_pair
     - top
     - bench runs of a fabric reset right after a short core reset, before and after the counters' ready register, eight sweep clocks and six clock pairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - tag_restart
     - top
     - bench runs of the tag restart sweep before and after the slave's pause, at hclk 2.0, 0.7 and 3.3 ns, six clock pairs and eight reset pair clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - signoff_clean_k
     - both
     - both levels from a clean checkout with the RTL of dac629c; the top routed with 0 violations against the tile's stand-in views, the tile still in detailed route at landing; no sign-off
     - +6.5 (top, global route)
     - 0.0
     - +5.0 (FF, top, global route)
     - 0
     - 0 (top)
     - see record
   * - signoff_clean_l
     - both
     - both levels from a clean checkout with the RTL of dac629c; tile SIGNOFF PASS; the top's second ECO pass stopped with RSZ-0074 and runs through with 50fe14e; the top's later passes and sign-off had not ended at landing
     - +1.4 (tile); -5.9 (top, after the first ECO pass)
     - see record
     - +0.8 (FF, tile); +14.4 (FF, top, after the first ECO pass)
     - 0
     - 0 (tile)
     - see record
   * - signoff_clean_m
     - both
     - signoff_clean_l's build taken on by make signoff at 45cc001 (the first ECO pass sets the late tiles' clock buffers' flavour on the extracted routes; later passes remove no buffer; a fourth ECO pass); SIGNOFF PASS iex_tile and SIGNOFF PASS iex_cluster
     - +1.4 (tile); +6.5 (top)
     - 0.0
     - +0.8 (FF, tile); +15.1 (FF, top)
     - 0
     - 0 (both)
     - see record
   * - power_up
     - top
     - bench runs from power-up states of the counter handshake, two fixed cases and three sweeps of 300, before and after the restart in a restart under way
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - signoff_clean_j
     - both
     - both levels with the tag restart of ac93751; tile SIGNOFF PASS, top SIGNOFF FAIL on one slew pin (337.6 ps), a stale pending row and the record, OPEN on the slew pin once both files are brought up to date
     - +0.7
     - n/a
     - +15.6 (FF, top)
     - 0
     - 0
     - see record
   * - signoff_clean_h
     - top
     - the tag restart of 4f2c991 laid out twice (hold margins 15 and 10 ps); the first ECO pass stalled at 350 router violations at 15 ps, and the second pass stopped with RSZ-0074 in both
     - -1.9 (global route)
     - n/a
     - n/a
     - 0
     - 350 (ECO, margin 15)
     - see record
   * - north_slew_a
     - both
     - trial of an 80 ps slew bound on the tile's north inputs in the views; stopped at the top's global-route floor
     - -72.6
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - signoff_clean_c
     - both
     - both levels from a clean checkout with the tagged counter handshake; tile SIGNOFF PASS, top SIGNOFF FAIL (setup, one slew, TT port skew, record)
     - -22.4
     - n/a
     - +11.8 (FF, top)
     - 0
     - 0
     - see record
   * - signoff_clean_d
     - top
     - signoff_clean_c's build with the top's second ECO pass repairing setup; tile SIGNOFF PASS, top SIGNOFF FAIL (setup at an input port, one slew, TT port skew, record)
     - -20.1
     - n/a
     - +11.8 (FF)
     - 0
     - 0
     - see record
   * - signoff_clean_e
     - both
     - the counters' ready register, tile kept by its stamps; tile SIGNOFF PASS, top SIGNOFF FAIL (setup at an input port, hold at a scan input, record)
     - -2.8
     - n/a
     - -5.4 (FF)
     - 0
     - 0
     - see record
   * - signoff_clean_f
     - top
     - signoff_clean_e's build with the top's ECO timing the inputs with their driving cell and repairing hold in its second pass; tile SIGNOFF PASS, top SIGNOFF FAIL (setup, one endpoint)
     - -2.4
     - n/a
     - +15.0 (FF)
     - 0
     - 0
     - see record
   * - signoff_clean_g
     - top
     - signoff_clean_f's build with a setup margin of 15 ps in the top's second ECO pass; tile SIGNOFF PASS, top SIGNOFF FAIL (setup, one endpoint)
     - -1.0
     - n/a
     - +15.0 (FF)
     - 0
     - 0
     - see record
