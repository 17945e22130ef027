# Runs

One row per run that decided something. Times are in ns at the slow corner
(hold at the fast corner), area is the placed standard-cell area. Records
of each run are in this folder.

| Run | Commit | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area (mm2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 to place-5 | before 1578604 | placement | +0.42 to -0.61 | down to -0.37 | -0.245 (ideal clocks) | not routed | not routed | 0.83 | [place_first.rst](place_first.rst) |
| place-6 | f6023e3 | placement | +0.657 | 0 | not judged before the tree | not routed | not routed | 0.83 | [place_first.rst](place_first.rst) |
| place-7 | 9d2896d | placement | -0.717 | -21.216 | not judged before the tree | not routed | not routed | 0.83 | [place_repair.rst](place_repair.rst) |
| place-8 | 9d664d4 | placement | +0.177 | 0 | not judged before the tree | not routed | not routed | 0.83 | [place_repair.rst](place_repair.rst) |
| place-9 | 79fc520 | placement | +0.206 | 0 | not judged before the tree | not routed | not routed | 0.84 | [place_repair.rst](place_repair.rst) |
| cts-1 | netlist of 79fc520, flow/cts.tcl added after 8961282 | clock trees | -0.001 | | +0.047 (margin 0.05) | not routed | not routed | | [cts_first.rst](cts_first.rst) |
| bench-1 | 18a4aa1 | RTL simulation | | | | | | | [bench_first.rst](bench_first.rst) |
| mutants-1 | 6095d0c | RTL mutants | | | | | | | [bench_first.rst](bench_first.rst) |
| place-10 | 735b3e4 (first try) | placement | -2.274 (rx_data into a core_clk scan input) | -11.099 | not judged | not routed | not routed | not kept | [route_first.rst](route_first.rst) |
| place-11 | 735b3e4 (before ties) | placement | +0.206 | 0 | not judged | not routed | not routed | not kept | [route_first.rst](route_first.rst) |
| place-12 | 735b3e4 | placement | +0.206 | 0 | not judged | not routed | not routed | 0.93 | [route_first.rst](route_first.rst) |
| cts-3 | 3e1e115 | clock trees | -0.0002 | | +0.047 | not routed | not routed | | [route_first.rst](route_first.rst) |
| grt-1 | 3e1e115, adjustments 0.65/0.5/0.15/0.15 | global route | | | | over 50 extra iterations, NDRs dropped; stopped | | | [route_first.rst](route_first.rst) |
| grt-2 | same database, adjustments 0.4/0.3/0.1/0.1 | global route | | | | 0 | | | [route_first.rst](route_first.rst) |
| grt-3 | 3e1e115 | global route, antennas | -0.523 | -10.673 | -0.147 (not repaired) | 0 | | | [route_first.rst](route_first.rst) |
| route-1 | 1f97fe4 | detailed route | -2.906 (own extraction, func) | -511.6 | -0.185 | 0 | 0 router violations, 79 antenna nets | 0.93 placed | [signoff_first.rst](signoff_first.rst) |
| signoff-1 | 1f97fe4 | GDS, sign-off without verdict (drc unfinished) | -3.889 (func, bist) | -661.9 | -0.125 (fast) | 0 | see signoff_first.rst | 0.93 placed | [signoff_first.rst](signoff_first.rst) |
| eco-1 | route-1 database, flow/eco.tcl trial | ECO | | | | | stopped at DRT-1010 | | [signoff_first.rst](signoff_first.rst) |
| signoff-2 | 2b412b3 (layout of 1f97fe4) | GDS, complete sign-off, SIGNOFF OPEN | -3.889 (func, bist) | -661.9 | -0.125 (fast) | 0 | 15 density markers | 0.93 placed | [signoff_first.rst](signoff_first.rst) |
| exp-1 to exp-7 | route-1 database | extraction read back, wire estimates fitted | -3.982 (sign-off's extraction) | -826.3 | -0.409 | | | | [closure_first.rst](closure_first.rst) |
| eco-1 to eco-4 | route-1 database, flow/eco.tcl trials | ECO | -3.654 after sizing | | +0.05 (estimate) | 55 at global route | stopped: maze routing, congestion, DRT-1010, 711,771 violations | | [closure_first.rst](closure_first.rst) |
| cts-4, cts-5 | fitted estimates, trees at 150 um and 300 um | clock trees | -1.082 (spi_miso), -1.001 | | +0.022, +0.024 | | | | [closure_first.rst](closure_first.rst) |
| place-13 | 67761c0 | placement | +0.002 | 0 | not judged | | | 0.94 | [closure_first.rst](closure_first.rst) |
| cts-6 | eb43f05 | clock trees | -0.005 | | +0.031 | | | | [closure_first.rst](closure_first.rst) |
| grt-4 | eb43f05 | global route, antennas | -1.146 (estimate) | | -0.770 (not repaired) | 0 | | | [closure_first.rst](closure_first.rst) |
| route-2 | eb43f05 | detailed route | -1.514 (own extraction, slow) | -13.7 | -0.074 | 0 | 0 router violations, 48 antenna nets | | [closure_first.rst](closure_first.rst) |
| eco-5 | route-2 database | ECO | | | | 18 at global route | stopped: 840,216 violations in the first iteration | | [closure_first.rst](closure_first.rst) |
| signoff-3 | ad18ed3 (layout route-2) | GDS, complete sign-off, SIGNOFF FAIL (two stale pending rows, clock-pin slew) | -1.388 (func, bist) | -9.046 | -0.029 (fast) | 0 | 0 markers | 0.94 | [closure_first.rst](closure_first.rst) |
| eco-probes | route-2 database | detailed route probes (no edit; extended wires removed; old full global route) | | | | probe D stopped in overflow rounds | 2,667 and 5,550 in the first iteration | | [eco_stage.rst](eco_stage.rst) |
| eco-6 | route-2 database, flow/eco.tcl of this record | ECO, eco.odb written | -0.136 (own extraction, slow) | -0.136 | -0.019 | 0 at global route | 0 router violations (9,501 in the first iteration), 0 antenna nets | | [eco_stage.rst](eco_stage.rst) |
| place-14 | capture flops held at their pins, 2 rows | placement | -0.458 (30 chained rebuffers) | | not judged | | | | [closure_second.rst](closure_second.rst) |
| place-15, cts-7 | same, chains of rebuffers removed | clock trees | -0.071 | | +0.034, 721 hold buffers | | | | [closure_second.rst](closure_second.rst) |
| grt-5 | cts-7 | global route | | | | 7 (mouth of the u_rate3 channel); with 100 rounds 0, but -6.604 ns from detours | | | [closure_second.rst](closure_second.rst) |
| place-16, cts-8, grt-6 | capture flops held 30 um from their pins, 4 rows | global route | -0.041 (tree stage) | | +0.039 | 71 | | | [closure_second.rst](closure_second.rst) |
| place-17, cts-9 | placer's own capture flops; lead dlygate4sd3_1 and buf_8 | clock trees | +0.001 | 0 | +0.031, 896 hold buffers | | | 0.94 | [closure_second.rst](closure_second.rst) |
| grt-7 | cts-9 | global route and repair | -1.726 before repair | -232.5 | -1.000 | 0 | repair stopped after 44 minutes | | [closure_second.rst](closure_second.rst) |
| place-18 | repair margins at placement | placement | | | | | | utilization 0.5498, margins moved to the tree stage | [closure_second.rst](closure_second.rst) |
| cts-10, grt-8 | 74d0f7c; lead dlygate4sd2_1 and buf_8, tree stage with margins | global route | +0.081 (tree stage) | 0 | +0.031, 1,539 hold buffers | 5 (same mouth), Metal3 derated 0.3 | | | [closure_second.rst](closure_second.rst) |
| grt-9 | cts-10, Metal3 derated 0.25 | global route and repair | -2.007 before repair, -10.517 after setup repair | -189.9 | -0.784 before repair, 616 endpoints | 0 | stopped in hold repair | | [closure_second.rst](closure_second.rst) |
| cts-11, grt-10 | margins without the wire limit (flow of this record) | global route | -0.819 (global routes) | -84.9 | -0.737 (not repaired) | 0 | | | [closure_second.rst](closure_second.rst) |
| signoff-4 | route-2 with eco-6, ECO of 968149b | GDS, sign-off with the pending list of signoff-3 | met in every mode and corner | 0 | met | 0 | see the record | 0.94 | [closure_second.rst](closure_second.rst) |
| eco-trial | route-2 database with eco-6's extraction, repair part of flow/eco.tcl at 3b1b1b5 | ECO repair, not routed | setup and hold met (resizer's view) | | met | | 26 slew and 25 capacitance pins left, pads and one SRAM BIST data pin (150 and 49 after the old repair) | | [closure_third.rst](closure_third.rst) |
| grt-11 | placement density 0.45 (one setting changed), flow of 3254c42 | global route | -1.569 (global routes), -0.365 placed | | -0.452 (not repaired) | 0 | | 6.15 m of wire against 5.64 | [closure_third.rst](closure_third.rst) |
| route-3 | make build of 3b1b1b5 (flow of 62c7d70 with the new ECO stage) | detailed route and ECO | -0.870 before the ECO, -0.072 after (own extraction, slow) | -0.421 after | -0.185 after (own) | 0 | 0 router violations, 0 antenna nets after the ECO | 0.94 | [closure_third.rst](closure_third.rst) |
| grt-12 | route-3's placement, macro clock buffers (86cb244) | global route | -0.826 | -129.5 | -0.409 (not repaired) | 0 | | | [closure_third.rst](closure_third.rst) |
| signoff-5 | route-3 (make build of 3b1b1b5) | GDS, complete sign-off, SIGNOFF FAIL (hold; stale clock-slew row) | +0.141 (func, bist) | 0 | -0.147 (fast, typical) | 0 | 0 markers | 0.94 | [closure_third.rst](closure_third.rst) |
| trial-1 | route-3's ECO database, timing round of the ECO stage | ECO round, sign-off of slack and electrical only | +0.026 (sign-off) | 0 | +0.040 (sign-off) | | 0 router violations, 0 antenna nets | | [closure_third.rst](closure_third.rst) |
| trial-2 | trial-1's database, 6 SRAM pins buffered at the pin (ECO stage of 1f59875) | ECO round, detailed route | | | | | stopped unfinished in the router's third iteration (2,467 markers) | | [closure_third.rst](closure_third.rst) |
| release-1 | make signoff from a clean clone of 78ce2a9, empty build folder | GDS and views (157 minutes) | +0.091 after the ECO (own extraction, slow) | 0 | +0.036 after the ECO (own) | 0 | 0 router violations, 0 antenna nets | 0.94 | [release_1.0.rst](release_first.rst) |
| signoff-6 | release-1, started by make signoff | complete sign-off, SIGNOFF OPEN (`routing` tool row, `electrical` rx_clav) | +0.305 (func, bist) | 0 | +0.076 (fast) | 0 | 0 markers, every deck | 0.94 | [release_1.0.rst](release_first.rst) |
| release-check-1 | release-1, `--release` beside signoff-6 | release run, SIGNOFF FAIL (`routing`, `electrical`, `record`) | +0.305 | 0 | +0.076 | 0 | 0 markers (extra decks left out by the release bars) | | [release_1.0.rst](release_first.rst) |
| record-1 | release-1, `--only` timing, placement, power and routing groups with `--record` | runs/signoff.csv renewed (76101ed) | +0.305 | 0 | +0.076 | | | | [release_1.0.rst](release_first.rst) |
| cw-widen | release-1's final.def with every tapered clock piece drawn at the rule's width | router's checker on the whole die | | | | | 161 markers against 53 unchanged: 114 new spacing markers | | [release_1.0.rst](release_first.rst) |
| release-check-2 | release-1, `--release` at 76101ed (renewed runs/signoff.csv) | release run, SIGNOFF FAIL (`routing` tool row, `electrical` rx_clav only) | +0.305 | 0 | +0.076 | 0 | 0 markers (extra decks left out by the release bars) | | [release_1.0.rst](release_first.rst) |
| tl-1 | release-1 at 76101ed, signoff 1.6d | `signoff run --only routing` | | | | | `top_layer` fails as before (60 ports on their bond pads) | | [release_1.0.rst](release_first.rst) |
| antenna-strict-1 | release-1's `final.gds` | the kit's antenna deck made stricter (`signoff help closing`), 116 minutes | | | | | 6 gate areas of 3 nets at 200.1 to 200.5 (220 may stand) | | [release_1.0.rst](release_first.rst) |
| widen trials | release-1's `final.def`, scratch scripts of the clock-width stage | widening, checks, rerouting | +0.443 (own extraction, func) | 0 | +0.037 | | see the record (the held check then left out patches) | | [clock_width.rst](clock_width.rst) |
| widen-1 | 6c68e82 in release-1's clone (stages to the ECO kept, inputs unchanged) | clock-width stage, final, GDS, views | +0.444 (own extraction, func) | 0 | +0.037 | 0 | 0 new markers in either check, 216 nets rerouted in 3 rounds, 0 antenna nets | 0.94 | [clock_width.rst](clock_width.rst) |
| signoff-7a | widen-1 | sign-off, stopped after its first groups | | | | | `placement` failed: 23,729 cells outside the rows (partial blockages left hard by the DEF round trip) | | [clock_width.rst](clock_width.rst) |
| signoff-7 | widen-1 with the final stage of 177c539 (blockages soft again) | complete sign-off, SIGNOFF FAIL (`routing`, `drc`; `electrical` open on rx_clav), 26 passed | +0.305 (func, bist) | 0 | +0.076 (fast) | 0 | 8 M2.b markers and 4 pad-pin shorts added by the widening; LVS 27 of 27; clock width 0 narrow | 0.94 | [clock_width.rst](clock_width.rst) |
| antenna-strict-2 | widen-1's `final.gds` | stricter antenna deck, 110 minutes | | | | | the same 6 gate areas at 200.1 to 200.5 | | [clock_width.rst](clock_width.rst) |
| widen-2 | 92eda1e, `make widen final` on release-1's ECO database (scratch build) | clock-width stage (judged as sign-off draws the clock nets), final | +0.443 (own extraction, func) | 0 | +0.037 | 0 | 0 new markers after 2 rounds, 167 nets rerouted; 1 antenna net; 2 narrow pad-pin pieces | 0.94 | [clock_width.rst](clock_width.rst) |
| so-widen-2 | widen-2 | `signoff run --only routing,antenna` | | | | | `routing` OPEN (tool row only), `antenna` FAIL (`net19328`, 212.33) | | [clock_width.rst](clock_width.rst) |
| lift-1 | widen-2's layout with the two pad-pin pieces lifted to Metal3 (`flow/widen.py lift`) | the stage's check | | | | | 2 new Metal3 shorts of `spi_sck_core` with two pad nets, none at `port_clk_core` | | [clock_width.rst](clock_width.rst) |
| antenna-trial-1 | widen-2's first rerouting session with antenna rounds | diodes and routing again; no DEF (stopped at `check_placement`) | | | | | `net19328` cleared in 2 antenna rounds (2 diodes) | | [clock_width.rst](clock_width.rst) |
| widen-3 | a33e89d, `make signoff` on widen-2's stages up to the ECO (scratch build) | clock-width stage with pad-pin lift and antenna rounds, final | +0.443 (own extraction, func) | 0 | +0.037 | 0 | 0 new markers after 3 rounds, 171 nets rerouted, 4 diodes, 0 antenna nets (114 minutes) | 0.94 | [clock_width.rst](clock_width.rst) |
| widen-4 | 362b7c6 (router stopped after iteration 4, and after iteration 1 in antenna rounds), same scratch start | clock-width stage, failed after 4 rounds (60 minutes) | | | | | 2 new markers left: shorts with `VSS` of `net27053` (Metal4) and `_21108_` (Metal2) | | [clock_width.rst](clock_width.rst) |
| signoff-8 | widen-3 (a33e89d), started by its make signoff | complete sign-off, SIGNOFF OPEN (`routing` tool row, `electrical` rx_clav), 27 passed; every own check passed | +0.302 (func, bist) | 0 | +0.075 (fast) | 0 | 0 markers, every deck (6,235 s); LVS 27 of 27; antenna pass; clock width 0 narrow of 9,224 | 0.94 | [clock_width.rst](clock_width.rst) |
| antenna-strict-3 | widen-3's `final.gds` | stricter antenna deck, 89 minutes | | | | | the same 6 gate areas at 200.07 to 200.53 (220 may stand) | | [clock_width.rst](clock_width.rst) |
| widen-5 | 1ddbbe1 (antenna rounds at 1 iteration), same scratch start as widen-3 | clock-width stage, final | | | | 0 | 0 new markers after 3 rounds, 171 nets rerouted, 0 antenna nets (112 minutes); not signed off | | [clock_width.rst](clock_width.rst) |
| tl-2 | signoff-8's build (widen-3, a33e89d), signoff 1.6d | `signoff run --only routing`, 490 s | | | | | `top_layer` fails as before (60 ports on their bond pads); the rest of `routing` passes | | [release_1.0.rst](release_1.0.rst) |
| signoff-9 | widen-5 (1ddbbe1), GDS and views made in its scratch clone | complete sign-off, SIGNOFF OPEN (`routing` tool row, `electrical` rx_clav), 27 passed; own checks not run but `check-views` and `ir-em-report` | +0.302 (func, bist) | 0 | +0.075 (fast) | 0 | 0 markers, every deck (8,276 s on 4 threads); LVS 27 of 27; antenna pass | 0.94 | [clock_width.rst](clock_width.rst) |
| release-2 (release 1.0) | make signoff from a clean clone of 38fb1be, empty build folder | every stage, GDS and views (270 minutes, 105 in the clock-width stage); `route.odb`, `eco.odb` as release-1, `final.def` as widen-5 | +0.443 after the clock-width stage (own extraction, func) | 0 | +0.037 (own) | 0 | 0 new markers, 171 nets rerouted, 4 diodes, 0 antenna nets; clock width 0 narrow of 9,224 | 0.94 | [release_1.0.rst](release_1.0.rst) |
| signoff-10 | release-2, started by make signoff | complete sign-off, SIGNOFF OPEN (`routing` tool row, `electrical` rx_clav), 27 passed, 107 minutes; all 22 own checks passed | +0.302 (func, bist) | 0 | +0.075 (fast) | 0 | 0 markers, every deck (6,420 s); LVS 27 of 27; antenna pass | 0.94 | [release_1.0.rst](release_1.0.rst) |
| release-check-3 | release-2, `--release` beside signoff-10 | release run, SIGNOFF FAIL (`routing` tool row, `electrical` rx_clav only), 27 passed, `record` 25 of 25 | +0.302 | 0 | +0.075 | 0 | 0 markers (extra decks left out by the release bars, 3,406 s) | | [release_1.0.rst](release_1.0.rst) |
| antenna-strict-4 | release-2's `final.gds` | stricter antenna deck beside signoff-10, 97 minutes | | | | | the same 6 gate areas of 3 nets at 200.07 to 200.53 (220 may stand) | | [release_1.0.rst](release_1.0.rst) |
| pw-1 | release-2's build (38fb1be) with the `[power]` window of 1c63a05 | `signoff run --only power,ir --record`, then `check-em` on its currents | | | | | | | [release_1.1.rst](release_1.1.rst) |
| place-16 | 1c63a05 (development build) | placement with 31 spare clusters | +0.008 | 0 | not judged | | | 0.95 | [release_1.1.rst](release_1.1.rst) |
| spares-logic-1 | place-16 | `signoff run --only equiv,rtl,structure,crossings -D stage=place`, and `--early` | | | | | | | [release_1.1.rst](release_1.1.rst) |
| cts-8, grt-5 | 1c63a05 (development build) | clock trees, global route | +0.052 (cts), -0.934 (grt, not repaired) | -142.6 (grt) | +0.023 (cts), -0.567 (grt) | 0 | | | [release_1.1.rst](release_1.1.rst) |
| hx-1 to hx-4 | release-2's clock-width round 3 input | the router's checker on the held view, four ways of holding the clock shapes | | | | | 62, 63, 2 and 0 markers | | [clock_width.rst](clock_width.rst) |
| release-3 | make signoff from a clean clone of 1c63a05, empty build folder | stopped in the ECO stage after 97 minutes (DPL-0033, a resized `FIRM` gate over a row's end); detailed route 79 minutes, 0 violations | | | | 0 | | | [release_1.1.rst](release_1.1.rst) |
| release-3b | release-3's build at e369bb0, `make views` from the ECO stage | ECO repair round done (30 router passes, 0 violations, 0 antenna nets); stopped in its timing round at the session's end | -0.307 after the repair round (own extraction) | -4.62 | -0.145 | 0 | | | [release_1.1.rst](release_1.1.rst) |
| ci-10 | clean clone of 1c63a05, empty HOME | `.ci/run`, passed in 24.7 minutes | | | | | | | [release_1.1.rst](release_1.1.rst) |
| wt-1 | 9fcba7c in a scratch clone, release-3b's repair-round database as `eco.odb`, router on 4 threads | clock-width stage, passed in 92 minutes (3 rounds, router left 20 then 0 markers, 0 added) | | | | | 0 added | | [release_1.1.rst](release_1.1.rst) |
| release-3c | release-3's build at 9fcba7c, `make signoff` from the ECO stage | ECO 193 minutes (repair round and two timing rounds, 0 violations), clock-width stage 36 minutes (0 added), GDS and views; sign-off started (see the record for how far it got) | -0.043 after the ECO (own extraction); +0.369 final stage | -0.17 | +0.031 after the ECO; +0.035 final stage | 0 | 0 router markers | 1.10 | [release_1.1.rst](release_1.1.rst) |
| stats-1 | `final.odb` of release-2 and release-3c | instance counts by name and master (hold buffers `hold*`, spares `spare_*`, diodes, fill left out) | | | | | | 1.09 and 1.10 | [release_1.1.rst](release_1.1.rst) |
| signoff-11a | release-3c's build (9fcba7c) | `signoff run -j 8` from `make signoff`, stopped before `drc`, `levels`, `goals`, `faults`, `record`: 24 groups passed, `electrical` and `routing` open on the standing rows; own checks: 17 passed, `check-spares` and its bad case failed | +0.125 | 0 | +0.072 | 0 | not reached | 1.10 | [release_1.1.rst](release_1.1.rst) |
| savetest-1 | f6d962e's saving session on release-3c's `widen.def` | `check-spares` passed on the written database; the new clock bad case failed with its two faults | | | | | | | [release_1.1.rst](release_1.1.rst) |
| release-3d | release-3c's build at f6d962e, `make views` from the clock-width stage | clock-width stage again (41 minutes, 0 added, `dont_touch` set on 899 instances and nets); `final.def` and `final.v` identical to release-3c's; `check-spares` and its two bad cases passed on `final.odb`; no sign-off | | | | | | | [release_1.1.rst](release_1.1.rst) |
| record-3e | release-3d's build at 58bc8e3 | `signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 4`: 23 figures written to `runs/signoff.csv`, committed as eaf0fb6 | +0.125 | | +0.072 | | | 1.10 | [release_1.1.rst](release_1.1.rst) |
| release-3e | release-3d's build at 58bc8e3, then eaf0fb6 (`runs/signoff.csv` only) | `make signoff`: GDS and views 12 minutes, sign-off and own checks 129 minutes, exit 0 | | | | | | | [release_1.1.rst](release_1.1.rst) |
| signoff-11b | release 1.1 (eaf0fb6), release-3e's build | `signoff run -j 8` from `make signoff`: SIGNOFF OPEN, 27 passed, `electrical` and `routing` open on the two standing rows; every own check and bad case passed, `check-em` 0.654 | +0.125 | 0 | +0.072 | 0 | 0 in every deck | 1.10 | [release_1.1.rst](release_1.1.rst) |
| release-check-4 | release 1.1 (eaf0fb6), release-3e's build | `signoff run --release -j 6`, 56 minutes: SIGNOFF FAIL on `routing` and `electrical` (the two standing rows) alone; 27 passed, `record` 25 of 25, DRC without the extra decks in 3,338 s | | | | | | | [release_1.1.rst](release_1.1.rst) |
| antenna-strict-5 | release 1.1 GDS | the kit's antenna deck without credit for a diode joined only above, one thread, 103 minutes: six gate areas of three nets at 200.04 to 200.59 (limit 200, 220 may stand), none of release 1.0's | | | | | | | [release_1.1.rst](release_1.1.rst) |
| vdrv-1 | e2e2e3d in a scratch clone with `set_driving_cell` deleted from `sdc/abr_chip.sdc`, on the release 1.1 `final.odb` | `flow/views.tcl` at the slow and typical corners, Liberty compared with the released views: clock to output +0.302 ns (`port_clk`) and +0.361 ns (`spi_sck`) at the slow corner from the driving cell | | | | | | | [release_1.1.rst](release_1.1.rst) |
| ci-12 | clean clone of e2e2e3d, empty HOME | `.ci/run`, passed in 1,503 s | | | | | | | [release_1.1.rst](release_1.1.rst) |
| bist-escape-1 | patched copies of b1e1ba0's sources; release 1.1's `final.v` and the ECO build's | `scripts/bist_write_on_read.sh`: one macro's `A_BIST_WEN` held active (`u_rate1`, `u_cal_tail`) on the RTL bench and the final netlist; base: BIST flags nothing in 4 of 4 cases (17.6 minutes); ECO: the macro alone flagged in 4 of 4 (13.8 minutes) | | | | | | | [release_1.2.rst](release_1.2.rst) |
| views-1 | working tree before a2aa5b1, on release 1.1's layout | views without the board driver against a timing made the same way: every arc within 0.00001 ns but `rx_clav` (0.094 ns); old views fail 446 of 462 values | | | | | | | [release_1.2.rst](release_1.2.rst) |
| gds-bytes-1 | release 1.1's `final.def` | two GDS writes differed in 416 header dates alone; with zero dates two writes give d7af5373 | | | | | | | [release_1.2.rst](release_1.2.rst) |
| eco-1 | working tree, ECO build | routing session alone: 8 nets routed among 50,150 held nets, 2 markers left after 57 passes (a held net over the spare mux's output pin) | | | | | 2 | | [release_1.2.rst](release_1.2.rst) |
| eco-2, eco-3 | working tree | `flow/metal_eco.tcl`: eco-2 stopped (its session script edited during the run); eco-3 two rounds, 9 nets, 0 markers in the whole layout, 5 minutes | | | | | 0 | 1.10 | [release_1.2.rst](release_1.2.rst) |
| so-eco-1, so-eco-2 | eco-3 | `signoff run signoff/abr_chip_eco.toml --only frozen,equiv,rtl,goals`: `equiv` passed, `frozen` could not read the base DEF (platform technology LEF, no pad views); with the base as a database `frozen` 7 of 7 and `rtl` 6 of 6 | | | | | | | [release_1.2.rst](release_1.2.rst) |
| compare-gds-1 | eco-3 | 12 of 59 GDS layers changed, Via4 and Metal5 among them; touched nets then kept to Metal4 (eco-4) | | | | | | | [release_1.2.rst](release_1.2.rst) |
| so-eco-3 | eco-4 | layout and timing groups: `slack` passed, `background` to `A_BIST_DIN` +0.086 ns (+0.449 in 1.1), the mux on the register's own net | +0.086 | 0 | +0.072 | 0 | 0 | 1.10 | [release_1.2.rst](release_1.2.rst) |
| so-eco-4 | eco-6 | `electrical`: fanout 9 on `place18510/X`, shown as open under the `rx_clav` row's key | +0.112 | 0 | +0.072 | 0 | 0 | 1.10 | [release_1.2.rst](release_1.2.rst) |
| so-eco-5 | eco-7 | `slack` 57 of 57, `frozen` 13 of 13, `equiv`, `antenna`, `structure` passed; `electrical` and `routing` open on the two standing rows alone | +0.112 | 0 | +0.072 | 0 | 0 | 1.10 | [release_1.2.rst](release_1.2.rst) |
| record-4 | eco-7 | `signoff run --record` on bench, size, placement, routing, power, slack, constrained and exceptions: 23 figures written to `runs/signoff.csv` (b9d513f) | +0.112 | | +0.072 | | | 1.10 | [release_1.2.rst](release_1.2.rst) |
| compare-gds-2 | eco-7 | 10 of 59 layers changed: Metal1 to Metal4, Via1 to Via3, fill of Metal2 to Metal4 | | | | | | | [release_1.2.rst](release_1.2.rst) |
| ci-13a | clean clone of 494ec77, empty HOME | `.ci/run` failed in `check-em-bad`: `check_em.py` could not follow the configuration's include list (fixed in 57ccab4) | | | | | | | [release_1.2.rst](release_1.2.rst) |
| release-4 | clean clone of 494ec77, empty build folder | `scripts/release_run.sh` with `BESIDE=1`: synthesis, base, ECO (6 minutes), final, GDS and views in 20 minutes; stopped 10 minutes into sign-off, after `xcheck-final` failed on a doubled RTL path in the own checks' recursive make, which every check behind the final database shares (fixed in 0d8139c); `scan-shift`, its bad case and `xcheck` had passed | | | | | | | [release_1.2.rst](release_1.2.rst) |
| ci-13b | clean clone of 6af6e7f, empty HOME | `.ci/run`, passed in 1,492 s | | | | | | | [release_1.2.rst](release_1.2.rst) |
| release-5 | clean clone of 0d8139c, empty build folder | `scripts/release_run.sh` with `BESIDE=1`: `make signoff` exit 0 in 154 minutes (synthesis 1, ECO 8, final and GDS 10, views 1, sign-off and own checks 135); every own check and bad case passed | +0.112 | 0 | +0.072 | 0 | 0 in every deck | 1.10 | [release_1.2.rst](release_1.2.rst) |
| signoff-12 | release 1.2 (0d8139c), release-5's build | `signoff run signoff/abr_chip_eco.toml -j 8` from `make signoff`: SIGNOFF OPEN, 28 passed, `electrical` and `routing` open on the two standing rows; `frozen` 13 of 13, DRC 7,238 s, `check-em` 0.654 | +0.112 | 0 | +0.072 | 0 | 0 in every deck | 1.10 | [release_1.2.rst](release_1.2.rst) |
| release-check-5 | release 1.2 (0d8139c), release-5's build | `signoff run signoff/abr_chip_eco.toml --release -j 6` beside signoff-12, 64 minutes: SIGNOFF FAIL on the two standing rows alone; 28 passed, `record` 25 of 25 | | | | | | | [release_1.2.rst](release_1.2.rst) |
| ci-13c | clean clone of 833de6a, empty HOME | `.ci/run`, passed in 1,290 s | | | | | | | [release_1.2.rst](release_1.2.rst) |
| mend-1 | new tests on the RTL of 03fcef6 (release 1.2) | bench `queues` and `lowrate`, unit `tcr` and `low`, `split-reset-bad` (14 splits, 7 runs failed): each fails on its fault | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| mend-2 | 97fcb9c, merged mends | lint, bench 9 of 9, unit 21 of 21, four-state, `split-reset` (0 splits to inject): pass | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| mend-3, mend-4 | d89a692 placement | `check-floorplan-bad` case `monitor_short` (426 um: 0.199) and `check-spi-budget-bad` (launch on the rising edge) fail as they must; `check-spi-budget` passes in `func` and `bist` | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| fn-13 | 97fcb9c | `make signoff-function`: lock, design, bench, coverage, mutants passed; mutants 29 of 30, survivor 12 (`spi_bridge` zero answer) | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| fn-14, cov-14 | 5cd3f14, 6830023 | mutants 30 of 30 and 20 of 20; lines 99.498%, branches 98.66% | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| grt-13 to grt-17 | 97fcb9c, channels at 50% | global route: 11 overflows at the `u_rate3` channel mouth; Metal3 0.2: 9; halo region adjustment: 12; 100 congestion rounds: 0 but -11.0 ns from detours | -11.001 (grt-16) | | -0.400 | 11, 9, 12, 0 | | 0.95 | [mends_1.3.rst](mends_1.3.rst) |
| grt-18 | 10d3010, channels at 35% | floorplan to global route | -1.649 (+0.062 tree stage) | | -0.422 | 0 | | 0.95 | [mends_1.3.rst](mends_1.3.rst) |
| ci-14 | clean clone of 10d3010, empty HOME | `.ci/run`, passed in 824 s (split captures and the SPI budget check included) | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| route-14 | 10d3010, grt-18 | detailed routing, 43 minutes, 22 passes | | | | 0 | 0 | 0.95 | [mends_1.3.rst](mends_1.3.rst) |
| eco-14 | 10d3010, route-14 | ECO stage, 41 minutes: repair round (1,541 cells, 2,457 nets rerouted) and one timing round (217 cells, 409 nets) | +0.032 (-1.494 before) | 0 | +0.017 (-0.174 before) | | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| widen-6 | 10d3010, eco-14 | clock-width stage: round 1 left 15 new markers; round 2's routing session stopped on a segmentation fault in the router's DEF parser | | | | | 15 | | [mends_1.3.rst](mends_1.3.rst) |
| widen-7 | 10d3010, eco-14 | clock-width stage again: the same 15 markers after round 1 and the same crash in round 2, whose ten nets include the pad net `tx_data_pad[3]` | | | | | 15 | | [mends_1.3.rst](mends_1.3.rst) |
| widen-8 | ed7956b, eco-14 | clock-width stage with gap patches at the rule's width: 2 rounds, 205 nets rerouted, 0 markers added, 0 antenna nets, 16 minutes | | | | | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| signoff-13 | 244b19a, development build (widen-8) | `make signoff`: final setup +0.183 ns, hold +0.002 ns (flow's extraction); SIGNOFF FAIL on `crossings` (reset synchronizer stage ahead of a lockup latch), `drc` (Metal2 density 24.869% in the monitor's window) and `record` (5 figures moved); LVS 27 of 27, `slack` 57 of 57; `check-views` failed (`rx_clav` 0.04 ns) | +0.183 | 0 | +0.002 | | 1 rule | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| fill-1, fill-2 | signoff-13's final.def | GDS written again with Metal2 tiles 0.42 um apart (fill-1) and also 0.8 um from wires (fill-2); KLayout count of the monitor's density window: 25.39% and 25.37% (24.87% before) | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| ci-15 | clean clone of dcc6aae, empty HOME | `.ci/run`, passed in 1,077 s (new `check-floorplan-bad` case `sync_before_lockup` included) | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-6 | clean clone of 9cc01f4, moved to dcc6aae before its GDS stage | `scripts/release_run.sh` with `BESIDE=1` (release check stopped before it started): global route -1.668 ns, route 0 markers (98 minutes), ECO 85 minutes to -0.020 ns setup and +0.038 ns hold in its extraction, clock-width stage 14 minutes (0 added), final +0.170 ns and +0.032 ns; sign-off running at the session's end | +0.170 | 0 | +0.032 | 0 | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| signoff-14 | dcc6aae, release-6's build | `make signoff`'s sign-off run, read at 07:20 UTC: `crossings` 17 of 17, `slack` 57 of 57 and 19 more passed, `electrical` and `routing` open on the two standing rows; LVS 27 of 27 at 07:38; DRC and `record` not ended; own checks up to `bist-escape` passed but `check-views` (`rx_clav` -0.042 ns) and with it `check-views-bad`; power 60.06 mW | +0.117 | 0 | +0.079 | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-7 | clean clone of d6e9eee (release-6's flow inputs) on a new machine | `scripts/release_run.sh` with `BESIDE=1` (release check stopped before it started): global route -1.668 ns, route 0 markers (146 minutes), ECO repair round to -0.085 ns setup and -0.249 ns hold, timing round 1 to -0.012 ns and -0.070 ns in its extraction; timing round 2 routing at the session's end | -0.012 (ECO round 1) | | -0.070 | 0 | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| eco-resume-1 | d6e9eee's release-7 clone, with 3f01a55's `scripts/eco_resume.py` | ECO timing round 2 run in a fresh session from timing round 1's `eco_routed.odb` (23:57 to 00:45 UTC): the same 61 changed cells and 119 nets as in the stage's own session, but 0 repeated guides removed (146,298 there) and 3,843 router markers at the first pass (1,965 there); 0 markers at the end; its extraction showed clock nets with broken RC networks (setup -0.482 ns); clock-width stage 2 rounds, 0 new markers; final -0.034 ns setup and +0.064 ns hold in the flow's extraction | -0.034 (final) | -0.255 | +0.064 | | | | [mends_1.3.rst](mends_1.3.rst) |
| signoff-15 | eco-resume-1's layout | `make signoff`'s sign-off run, stopped at 02:08 UTC after LVS: `lvs` 26 of 27 (436 opens, all on clock nets), `routing` 3 of 10 (the same opens, 428 Metal2 and Metal3 minimum-area markers), `parasitics` 0 of 3 (436 nets partly annotated), `slack` 55 of 57 (setup -0.271 ns on `u_mem_bist.background` to `u_param0` `A_BIST_DIN[7]`, func and bist modes); 21 other checks passed, `electrical` open on the standing row; own checks up to `bist-final-bad` passed but `check-views`; the layout is invalid | -0.271 | -3.533 | | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-7b | release-7's clone (d6e9eee), ECO stage from `route.odb` again | `make signoff` from the ECO stage, 02:09 UTC: ECO 146 minutes, the same figures as release-7 through timing round 1, round 2 61 cells and 119 nets, 0 markers, -0.020 ns setup and +0.038 ns hold in its extraction; clock-width stage 28 minutes, no new marker; final +0.170 ns and +0.032 ns (05:08), as release-6; GDS, views and sign-off running at the session's end | +0.170 | 0 | +0.032 | | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| views-cause-1 | release 1.2's layout built again from 0d8139c in a scratch clone; scripts of facfbf1 | `rx_clav`'s latest paths with and without the board load at each corner: `write_timing_model` anchors the output at the latest arrival with the pad's own 0.2369 pF (fast: 2.2348 ns rising, 2.0803 ns falling, through `c2p_en`, which the model gives to 0.1 ps) and stretches it with the data arc; `check-views` and `check-views-bad` pass on that build's views with the enable tolerance applied at either load | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-8 | clean clone of e989c4f (release-6's flow inputs) on the next machine | `scripts/release_run.sh`: global route -1.668 ns, route 0 markers (about 143 minutes), ECO repair round to -0.085 ns setup and -0.249 ns hold, timing round 1 to -0.012 ns and -0.070 ns in its extraction, as release-7; round 2 -0.020 ns and +0.038 ns, final +0.170 ns and +0.032 ns, GDS at 20:30; signoff-16 running at the session's end (23 checks passed, only the two standing rows open, LVS and DRC not ended) | +0.170 | 0 | +0.032 | 0 | 0 | | [mends_1.3.rst](mends_1.3.rst) |
| tl-3 | release 1.2's layout built again from 0d8139c (views-cause-1's scratch clone) | `signoff run signoff/abr_chip_eco.toml --only routing` with signoff 1.6d, 832 s: 5 of 6 items passed, `top_layer` open on its `tool:` row (60 signal ports counted on their bond pads on TopMetal2, the first `bist_mode`) | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| nrm-1, nrm-2 | 61ca2de, 41abf5d | RTL simulation, bench runs on hand-made mutants of the Nrm seed masks | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-20 | clean clone of ac2c661 (release-6's flow inputs), on a machine since replaced | `scripts/release_run.sh`: `make signoff` ended in 256 minutes (route 72, ECO 77, sign-off 79); global route -1.668 ns, 0 overflow; route 0 markers; final +0.170 ns and +0.032 ns in the flow's extraction; build not kept | +0.170 | 0 | +0.032 | 0 | 0 | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| signoff-17 | ac2c661, release-20's build | `make signoff`'s sign-off run: SIGNOFF FAIL, 26 checks passed (DRC 3 of 3 decks, LVS 27 of 27, `slack` 57 of 57), `electrical` and `routing` open on the two standing rows, `record` failed alone on five figures moved from release 1.2's; every own check and bad case passed, `check-views` +0.044 ns within 0.12 ns | +0.117 | 0 | +0.079 | | 0 | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| record-5 | ac2c661, release-20's build | `signoff run --record` on bench, size, placement, routing, power, slack, constrained and exceptions: 23 figures written; lost with the machine before they were committed | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| ci-21 | clean clone of ac2c661, empty HOME, on a new machine | `.ci/run`, passed in 1,032 s | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
| release-21 | clean clone of ac2c661 on the next machine | `make views` in 181 minutes (route 77, ECO 76): global route -1.668 ns, 0 overflow; route 0 markers; final +0.170 ns and +0.032 ns in the flow's extraction, as release-20 | +0.170 | 0 | +0.032 | 0 | 0 | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| record-6 | ac2c661, release-21's build | `signoff run --record` on bench, size, placement, routing, power, slack, constrained and exceptions, 4 minutes: the 23 figures of record-5, committed in 88cd8a4 | +0.117 | | +0.079 | | | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| signoff-18 | 88cd8a4, release-21's build | `make signoff`, exit 0 in 74 minutes: SIGNOFF OPEN, 27 checks passed (DRC 3 of 3 decks in 3,956 s, LVS 27 of 27, `slack` 57 of 57, `record` 25 of 25), `electrical` and `routing` open on the two standing rows alone; every own check and bad case passed | +0.117 | 0 | +0.079 | | 0 | 1.13 | [mends_1.3.rst](mends_1.3.rst) |
| ci-21b | clean clone of 00e11ef, empty HOME | `.ci/run`, passed in 889 s | | | | | | | [mends_1.3.rst](mends_1.3.rst) |
