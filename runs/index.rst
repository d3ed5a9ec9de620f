Runs
====

Each run is named after its stage and tap count. Figures are at SS
(0.63 V, 100 C) with the func SDC (5% derates, 25 ps setup uncertainty),
placement parasitics and the typical-only SRAM views derated by 10%, so every
slack here is an estimate until routing. Sign-off figures are extracted, and
those that touch a macro still rest on the typical-only views. "not run"
means the step was not reached or not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area, cells
     - record
   * - ``synth-21-speed``
     - before c5b118e
     - synthesis, ABC speed script
     - -95 (ideal clocks, no wires)
     - not run
     - not run
     - not run
     - not run
     - 6,473 um2 of cells, 50,672 cells
     - synthesis script
   * - ``synth-21``
     - c5b118e
     - synthesis, ABC area script
     - +18.5 (ideal clocks, no wires)
     - 0
     - -14 (ideal clocks)
     - not run
     - not run
     - 6,855 um2 of cells, 56,392 cells
     - synthesis script
   * - ``place-21``
     - c5b118e
     - detailed placement, buffered copy
     - -447.5
     - -281.5
     - not run
     - 0 (estimate, 9.1% usage)
     - not run
     - 54,278 placed cells, 52.99%
     - first placement
   * - ``place-21-repair``
     - c5b118e
     - setup repair on a copy, stopped after 1,720 passes
     - -97.6
     - -73.4
     - not run
     - not run
     - not run
     - not recorded
     - first placement
   * - ``cts-trial-21``
     - c5b118e
     - clock-tree trial, no repair
     - -629.3
     - not recorded
     - -43.3
     - not run
     - not run
     - insertion 439 ps, skew 137 ps
     - clock-tree trial
   * - ``place-13``
     - 0e46f5d
     - placement repair
     - -105.9
     - -34.8
     - not run
     - not run
     - not run
     - 49,261 placed cells (51,448 repaired), 51.86%
     - sizing
   * - ``place-13-closed``
     - 11d692d
     - placement repair
     - -1.0
     - -0.0012
     - not run
     - not run
     - not run
     - 45,144 placed cells (46,695 repaired), 51.59%, SLVT 17.3%
     - placed timing, sizing
   * - ``place-18``
     - 11d692d with 18 taps
     - global placement (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51,771 synthesized, 49,715 placed cells
     - sizing
   * - ``place-13-53``
     - 1b70fc9
     - placement repair, outline for 53%
     - +5.5
     - 0
     - not run
     - not run
     - not run
     - 45,144 placed cells (46,732 repaired), 52.99% (53.45% repaired), SLVT 17.2%
     - placed timing
   * - ``route-13``
     - 1b70fc9 netlist; stage scripts of 9a39fba and later
     - detailed routing, finish, full sign-off (stopped)
     - after global-route repair +1.8; sign-off setup func SS -21.6
     - sign-off 9 endpoints, -0.095
     - sign-off func FF -10.6, SS -9.8
     - 0 on every layer (9.47% usage)
     - 0 router violations; sign-off DRC not reported yet
     - 57,101 cells after tree repair; insertion 365.4 ps, skew 79.4 ps
     - first routing

   * - ``signoff-1``
     - fba54e9, clean clone
     - ``make signoff``: GDS, sign-off, own checks
     - sign-off setup func SS -21.7
     - sign-off 8 endpoints
     - sign-off func FF -10.8; shift SS -70.5
     - 0 on every layer
     - 0 router violations, 0 sign-off DRC
     - 50,636 placed cells; insertion 365.4 ps, skew 79.4 ps
     - sign-off from a clean checkout
   * - ``route-dev2``
     - fee97fa netlist and flow, tree of 909b91b
     - detailed routing, finish, sign-off timing, electrical, clocks, rtl
     - sign-off setup func SS -0.6; scan_out[4] -25.4
     - not recorded
     - sign-off func FF -1.6
     - 0 on every layer
     - 0 router violations
     - 57 pins up to 20 ps over slew
     - sign-off from a clean checkout
   * - ``signoff-2``
     - fced377, clean clone
     - ``make signoff``: GDS, sign-off, own checks
     - sign-off setup func SS +12.1, shift SS +617.0
     - 0
     - sign-off func and shift FF -3.3 (6 endpoints), SS +12.8
     - 0 on every layer (9.58% usage)
     - 0 router violations, 0 sign-off DRC
     - 47,740 synthesized, 53,688 placed cells; insertion 346.3 ps, skew 101.9 ps
     - sign-off from a clean checkout
   * - ``eco-2``
     - 0b941ce ECO on signoff-2's routed database
     - ECO, finish, sign-off slack, electrical and clocks only
     - sign-off setup +10.7
     - 0
     - sign-off +5.6 (every mode and corner)
     - not run
     - 0 router violations; sign-off DRC not run
     - 215 cells added
     - sign-off from a clean checkout
   * - ``clock-dev3``
     - b7cb4bd flow, tree script under work, on signoff-2's stitched placement
     - clock tree only; gate copies for the ``row_word`` gate, trunk-fed
       buffers for late gates
     - not run
     - not run
     - not run
     - not run
     - not run
     - plain registers' mean 300.9 to 342.4 ps after the trunk-fed buffers
     - closure on the frozen outline
   * - ``clock-dev5``
     - as clock-dev3, copies by 80 um and 64 registers
     - clock tree only
     - not run
     - not run
     - not run
     - not run
     - not run
     - plain registers' mean 376.8 ps; trunk-fed buffers dropped
     - closure on the frozen outline
   * - ``clock-dev4``
     - as clock-dev5, no trunk-fed buffers
     - clock tree only
     - not run
     - not run
     - not run
     - not run
     - not run
     - skew 57.1 ps (copies of one register), then 136.2 ps (64-register
       regions, not analysed)
     - closure on the frozen outline
   * - ``clock-dev6``
     - 0fa86a9 tree (40-register regions), on signoff-2's stitched placement
     - clock tree, repair, route_clock, global route
     - global route +11.9
     - 0
     - global route +8.7
     - 0
     - not run
     - skew 30.5 ps on placement estimates, 33.8 ps on the guides
     - closure on the frozen outline
   * - ``signoff-3``
     - 4766b02, clean clone
     - ``make signoff``: ECO stage, GDS, views, sign-off, own checks
     - sign-off setup func SS +5.4, shift SS +643.1
     - 0
     - sign-off func FF +8.5; shift FF -14.3 (scan_out[7])
     - 0 on every layer
     - 0 router violations in the ECO; sign-off routing 20,529 and DRC
       35,113 markers (patches lost in the ECO's extraction)
     - 53,644 placed cells; insertion 316.0 ps, skew 41.0 ps (extracted)
     - closure on the frozen outline
   * - ``signoff-4``
     - 3f98b6b flow in signoff-3's checkout, sign-off on affb8e7
     - ``make signoff``: ECO stage, GDS, views, sign-off, own checks
     - sign-off setup func SS +8.6, shift SS +645.2
     - 0
     - sign-off +2.7 at FF, +7.1 at TT, +13.7 at SS, both modes
     - 0 on every layer
     - 0 router violations, 0 sign-off DRC
     - 47,740 synthesized, 53,688 placed cells; insertion 315.8 ps, skew
       40.1 ps (extracted); SIGNOFF PASS, SIGNOFF RUN PASS
     - closure on the frozen outline
   * - ``release-trial``
     - affb8e7, signoff-4's build
     - ``signoff run --release``
     - as signoff-4
     - 0
     - as signoff-4
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, lock included
     - closure on the frozen outline
   * - ``signoff-5``
     - b556faa, fresh clone, empty build
     - ``make signoff``: every stage from synthesis, GDS, views, sign-off,
       own checks
     - sign-off setup func SS +8.6, shift SS +645.2
     - 0
     - sign-off +2.7 at FF, +7.1 at TT, +13.7 at SS, both modes
     - 0 on every layer
     - 0 router violations, 0 sign-off DRC
     - 47,740 synthesized, 53,688 placed cells; insertion 315.8 ps, skew
       40.1 ps (extracted); SIGNOFF PASS, SIGNOFF RUN PASS, 328 minutes
     - closure on the frozen outline
   * - ``eco-trial-5``
     - b556faa with the incremental ECO rounds (not committed), on a copy
       of signoff-5's routed database
     - ECO stage: separate extraction, repair, reroute of the 604 changed
       nets only
     - not reached
     - not reached
     - not reached
     - not run
     - 158 router markers at 30% of the first iteration, then killed
     - 20.4 GB when the machine's memory ran out beside two sign-off runs
     - closure on the frozen outline
   * - ``release-1.0``
     - b556faa, signoff-5's build
     - ``signoff run --release``
     - as signoff-5
     - 0
     - as signoff-5
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, lock included
     - closure on the frozen outline
   * - ``eco1-trial``
     - 73de462 (scripts run by hand), on a copy of signoff-5's final
       database
     - ECO 1: netlist patch, placement, hold buffers, scratch route,
       splice, finish
     - patched inputs +190.0 (coherence) and +569.0 (angles), placement
       parasitics
     - 0
     - patched inputs +11.9 to +18.4 at FF after 7 hold buffers
     - not run
     - 0 router violations in the scratch session
     - 13 cells added, 11 swept, 25 fillers removed, 13 placed; frozen
       check: 13 added, 0 moved, 32 nets rerouted; equiv PASS
     - ECO 1
   * - ``eco1-trial-2``
     - as eco1-trial, router patches of the held nets read from the DEF
     - scratch route, splice, finish, sign-off routing check
     - not run
     - not run
     - not run
     - not run
     - the same corner-spacing marker on M3 (``_02699_``, ``net6374``)
     - not run
     - ECO 1
   * - ``eco1-dev-1``
     - 71aa5dd, signoff-5's checkout, 1.0 stages reused
     - ``make eco1``, ``make signoff`` (release 1.1)
     - as signoff-5
     - 0
     - as signoff-5
     - 0
     - 1 sign-off routing marker (corner spacing, M3), 0 DRC
     - SIGNOFF FAIL, 29 passed, routing failed
     - ECO 1
   * - ``eco1-dev-2``
     - f87dc3b, signoff-5's checkout, 1.0 stages reused
     - ``make eco1`` (two route rounds), ``make signoff
       SIGNOFF_ARGS=--record``
     - sign-off setup func SS +8.6, shift SS +645.2
     - 0
     - sign-off +2.7 at FF, +7.1 at TT, +13.7 at SS, both modes
     - 0
     - 0 router violations, 0 sign-off DRC
     - 46,070 resynthesized, 53,690 placed; 13 added, 11 removed, 0 moved,
       32 nets rerouted; SIGNOFF PASS (30 passed), SIGNOFF RUN PASS
     - ECO 1
   * - ``release-1.1-dev``
     - ff20c85, eco1-dev-2's build
     - ``signoff run --release``
     - as eco1-dev-2
     - 0
     - as eco1-dev-2
     - 0
     - 0
     - SIGNOFF PASS, 31 passed, lock, rebuilt views and record included
     - ECO 1
   * - ``signoff-6``
     - fresh clone, empty build: ``make final`` at 03da712, then
       ``make signoff`` at a4578cc
     - release 1.0 to its final database, ECO 1, views, sign-off, own
       checks
     - sign-off setup func SS +8.6, shift SS +645.2
     - 0
     - sign-off +2.7 at FF, +7.1 at TT, +13.7 at SS, both modes
     - 0 on every layer
     - 0 router violations, 0 sign-off DRC
     - 46,070 resynthesized, 53,690 placed; 13 added, 11 removed, 0 moved,
       32 nets rerouted; SIGNOFF PASS (30 passed), SIGNOFF RUN PASS, 290
       minutes
     - ECO 1
   * - ``release-1.1``
     - a4578cc, signoff-6's build
     - ``signoff run --release``
     - as signoff-6
     - 0
     - as signoff-6
     - 0
     - 0
     - SIGNOFF PASS, 31 passed, lock, rebuilt views and record included
     - ECO 1
   * - ``recovery-2``
     - f3b33e8, main's checkout
     - release 1.2 flow to the routed database, finish without post-route
       stage, views, sign-off, own checks
     - sign-off setup func SS -10.6 (2 endpoints)
     - -0.011
     - sign-off +5.2 at FF
     - 0
     - 0 router violations, 0 sign-off DRC
     - 6,783.9 um2, 49,765 placed; 66.44 mW; SIGNOFF FAIL (slack,
       electrical, rebuilt, record)
     - Release 1.2: area and power recovery
   * - ``recovery-3``
     - 657607b and the post-route stage's rounds, main's checkout, empty
       build
     - release 1.2 flow to the routed database (as recovery-2), then the
       post-route stage
     - before the stage: func SS -10.6 (2 endpoints)
     - -0.011
     - before the stage: +5.2 at FF, 34 endpoints under the margin
     - not reached
     - routed database 0 router violations; post-route stage: incremental
       route stopped by pins without access in 3 rounds, scratch route 10
       markers on changed nets, whole-block reroute 596 markers; no
       database saved
     - 80 cells added, 7 resized, 155 to 158 nets changed; stopped at the
       post-route stage
     - Release 1.2: area and power recovery
   * - ``signoff-7``
     - f942299, main's checkout, empty build on a new machine
     - main with the port repairs: whole flow, post-route stage (whole-block
       reroute after the incremental route stopped), views, sign-off, own
       checks
     - sign-off setup func SS +13.0, shift SS +514.0
     - 0
     - sign-off +9.5 at FF, +15.9 at TT, +27.9 at SS, both modes
     - 0 on every layer
     - 0 router violations, 0 sign-off DRC
     - 6,938.0 um2; 47,232 synthesized; 62 cells added and 3 resized after
       routing; 66.59 mW; SIGNOFF PASS (29 passed), SIGNOFF RUN OPEN
       (clock-final skew 53.2 ps against 45.1)
     - Port repairs
