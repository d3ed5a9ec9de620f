Release 1.2: area and power recovery
====================================

Release 1.2 places and routes release 1.1's function again in 1.1's
outline, pins and power grid, to take back cell area and power. Main's
synthesis of the folded RTL gives exactly the netlist that ECO 1's
resynthesis gave (46,078 cells in Yosys's count, the files equal but for
their source paths), so every difference below comes from placement, the
tree, repair and routing.

The tables come from ``make recovery`` (``scripts/recovery_report.tcl`` and
``scripts/recovery_tables.py``). The hold table lists every endpoint within
60 ps of zero at FF on the finish stage's extraction, with the hold cells on
its worst path, and counts each hold cell once, with the first class whose
paths it is on. Power is sign-off's per-instance table at TT at the
workload, grouped by class. It leaves out the macros' fixed power from the
limits, which sign-off adds to give ``power_mw``, so its total is below that
figure. Power and every figure that touches a macro rest on the typical-only
SRAM views and are estimates.

Release 1.1 as built
--------------------

The baseline is signoff-6's build (a4578cc), read with this session's
scripts.

.. list-table:: Cell area by class, release 1.1 (signoff-6)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - registers, plain clock
     - 1,259
     - 458.9
   * - registers, behind a clock gate
     - 5,018
     - 1,829.1
   * - clock tree buffers
     - 1,161
     - 290.5
   * - clock gates
     - 168
     - 44.1
   * - logic
     - 38,708
     - 3,992.8
   * - repair buffers and inverters
     - 3,212
     - 414.6
   * - hold cells (BUFx2)
     - 4,106
     - 299.3
   * - total, without macros, taps and fillers
     - 53,632
     - 7,329.3

.. list-table:: Hold endpoints within 60 ps at FF, release 1.1 (signoff-6)
   :header-rows: 1

   * - class
     - endpoints
     - with hold cells
     - hold cells
     - area (um2)
     - delay needed, median / 90% / max (ps)
   * - macro inputs
     - 525
     - 428
     - 732
     - 53.4
     - 25.1 / 44.1 / 57.2
   * - scan shift (SI)
     - 6,269
     - 1,657
     - 2,657
     - 193.7
     - 12.1 / 28.6 / 43.0
   * - ports
     - 90
     - 81
     - 144
     - 10.5
     - 15.7 / 21.5 / 46.2
   * - register to register, no logic
     - 3,026
     - 604
     - 470
     - 34.3
     - 10.3 / 21.2 / 31.7
   * - register to register, logic
     - 1,511
     - 240
     - 47
     - 3.4
     - 2.6 / 12.9 / 17.5

.. list-table:: Power by group at TT, workload, release 1.1 (signoff-6), mW
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
   * - macros (instance table)
     - 25.577
     - 0.185
     - 1.031
     - 26.793
   * - registers, plain clock
     - 1.705
     - 0.014
     - 0.003
     - 1.722
   * - registers, behind a clock gate
     - 4.910
     - 0.485
     - 0.014
     - 5.408
   * - clock tree buffers
     - 5.352
     - 3.294
     - 0.005
     - 8.651
   * - clock gates
     - 0.168
     - 0.148
     - 0.000
     - 0.317
   * - logic
     - 1.436
     - 1.427
     - 0.129
     - 2.991
   * - repair buffers and inverters
     - 0.223
     - 0.397
     - 0.009
     - 0.629
   * - hold cells
     - 0.122
     - 0.060
     - 0.000
     - 0.183

Of the 10,132 SLVT cells, 8,527 are logic cells that repair resized, 739
logic cells that repair moved to SLVT at the same size, 371 logic cells
that repair added, 341 logic cells that synthesis mapped to SLVT, and 154
repair buffers.

Causes
------

- Scan shift holds two thirds of the hold cells. The chains were ordered
  by placement before the tree existed, and 3,115 of their 6,269 steps
  pass from one leaf clock net to another. On such a step the late
  capture clock and the early launch clock differ by the 5% derates on
  every stage below the last common one: in a sample of 627 shift
  endpoints the capture came 34 to 35 ps after the launch (median), with
  or without hold cells. Two flops on one leaf net share their whole clock
  path, and the pessimism removal takes the derates back.
- The hold cell was BUFx2, 14 to 21 ps at FF (RVT, Liberty tables at a
  10 ps input slew and 1.4 to 5.8 fF) for 0.073 um2. HB4 gives 35 to 50 ps
  for 0.102 um2 and HB1 13 to 18 ps for 0.058 um2 (0.4 to 1.4 fF). The
  platform's list kept both out with every ``xp`` cell.
- The clock tree spends 8.65 mW in 1,161 buffers. 999 are BUFx12f, at
  about 4.6 uW internal and 2.7 uW switching each at TT, of which 168 stand
  in front of clock gates only to delay them and about 550 drive 10 to 40
  registers below the gates, a load at which BUFx6f is as fast at half the
  internal power and input load.
- Setup repair sized 8,527 logic cells to SLVT and up. A trial of
  ``repair_timing -recover_power`` on signoff-6's global-route database
  (``xp`` cells still barred) resized 2,457 cells in 386 s, took cell area
  from 7,306.1 to 7,263.6 um2 and SLVT cells from 10,115 to 8,662, and
  left setup at +1.8 ps against +3.5 ps before, below the 10 ps margin, so
  setup must be repaired to the margin again after it.

Changes
-------

- Library. The placement library now bars only scan flops and clock gates
  (``SDF*``, ``ICG*``). The ``xp`` and ``x1p`` cells, the hold cells HB1 to
  HB4 among them, are allowed, and the development run below is their
  routed trial. Synthesis keeps its own list.
- Scan order. A stage after the tree (``make scan-order``) orders each
  chain again within its own flops, finishing each leaf clock net before it
  moves to the nearest flop of the next.
- Hold repair in two passes (``flow/scripts/hold_repair.tcl``), at the tree
  and at global route: endpoints below zero first with the resizer's own
  choice (HB4), then the rest to the 10 ps margin with HB1 alone. On the
  tree stage's database of recovery-1 one pass gave 1,255 HB4 (128.1 um2)
  and the two passes 632 HB4 and 683 HB1 (104.3 um2).
- Clock tree. The tree builder's BUFx12f below the clock gates are swapped
  for BUFx6f, gate delays are BUFx2 and far-register buffers BUFx6f. The
  plain registers' tree keeps BUFx12f. A first trial that gave every tree
  level BUFx4, BUFx6f and BUFx8 made the plain tree 14.5 ps slower (mean
  333.2 ps against 318.7 ps at the tree stage), which every gate then
  followed, and was stopped at the tree stage.
- Sizing at global route. ``repair_timing -recover_power 100`` after setup
  repair, then slew, setup and hold repaired again to the flow's margins.

Runs
----

- recovery-1 (f3b33e8 and earlier working copies, main's checkout): three
  tree trials, then global route with sizing but no slew repair after it
  (526 slews over the limit, up to 920 ps). Stopped at the start of
  detailed routing.
- recovery-2 (f3b33e8, main's checkout, 8 threads for routing): global
  route again with slew and setup repaired after sizing, detailed route
  (9,342 markers after the first iteration, 0 after the seventh, 91
  minutes, 21.6 GB peak, no pin without access), then the finish stage
  straight from the routed database, since the post-route stage that
  routes only its changed nets is not finished (design review, P4). Views,
  ``signoff run`` and the own checks ran beside each other.

.. list-table:: Release 1.1 (signoff-6) against recovery-2
   :header-rows: 1

   * - figure
     - 1.1
     - recovery-2
   * - cell area (sign-off)
     - 7,331.8 um2
     - 6,783.9 um2 (goal 7,110, met)
   * - placed cells
     - 53,690
     - 49,765
   * - power at the workload, TT (estimate)
     - 69.70 mW, clock 8.97
     - 66.44 mW, clock 6.20 (goal 68.70, met)
   * - hold-repair cells (own report)
     - 4,106 BUFx2, 299.3 um2
     - 719 HB1, 635 HB4, 1 BUFx2, 106.8 um2 (limit 149.6, pass)
   * - SLVT cells
     - 10,132 (18.87%)
     - 7,689 (15.45%), pass
   * - setup func SS / hold FF (sign-off)
     - +8.6 / +2.7 ps
     - -10.6 ps (2 endpoints) / +5.2 ps: miss, no post-route repair
   * - slew (sign-off)
     - pass
     - 4 pins over 320 ps (worst 398.5 ps): miss, no post-route repair
   * - clock insertion, skew, port spread (SS, extracted)
     - 315.8, 40.1, 8.0 ps
     - 320.0 (pass), 45.7 (bound 45.1, miss), 5.9 ps
   * - clock files' mean insertion SS / FF
     - 264.2 / 187.7 ps
     - 259.4 / 180.7 ps, pass
   * - IR drop, worst rail (estimate)
     - 0.84%
     - 0.62%
   * - wire length
     - 325,359 um
     - 316,095 um
   * - DRC, router violations, LEF compare, scan shift, views check
     - pass
     - pass

Sign-off of recovery-2 ended SIGNOFF FAIL (26 passed): slack and
electrical as above, rebuilt (views not yet committed, and the check read
before ``make views`` had written them) and record (area and power moved
past the record's band). Before any post-route repair the routed database
has only 34 hold endpoints under the 10 ps margin, 3 setup endpoints under
3 ps and 4 slew pins, against about 300 endpoints in release 1.0's.

recovery-3: the post-route stage
--------------------------------

recovery-3 builds main's checkout (657607b, with the stage's make rounds
added after it) from an empty build on this machine, 8 threads for routing: the
flow of recovery-2 up to the routed database, then the post-route stage that
routes only the nets it changes (design review, Release 1.2, P4).

Tree. The flow up to the routed database is recovery-2's, and it gave the
same routed database (9,342 markers after the first iteration, 0 after the
seventh; 33 minutes on this machine against 91 for recovery-2, 21.4 GB
peak). Two tree trials, read at the tree stage on placement estimates
(clock report; tree of recovery-2: earliest 300.6 ps, mean 315.8 ps,
insertion 341.2 ps, skew 40.6 ps), were stopped there and reverted:

- reach buffers BUFx12f, as in release 1.1: earliest 284.4 ps, insertion
  344.5 ps, skew 60.0 ps. Three reach groups came 20 to 30 ps earlier, the
  latest ones no earlier.
- reach buffers attached by arrival within their tree: all 12 reach buffers
  stand below clock gates, and none was more than 15 ps off its gated
  tree's mean, so nothing moved. The late registers are the spread inside
  the gated trees (up to 19 ps, for example 350.8 to 369.8 ps under one
  gate before the balance) on top of the gate balance's 12.5 ps tolerance.

Post-route repair, on the routed database's extraction: setup func SS
-10.6 ps (total -11.1 ps), hold +5.2 ps at FF with 34 endpoints under the
10 ps margin. Slew repair found 30 nets over the limit with its margin and
resized 5 cells and inserted 47 buffers on 26 nets; setup repair made 2 Vt
swaps; hold repair's first pass found no endpoint below zero, and its
second inserted 33 HB1. 80 cells added, 7 resized, none moved: 155 nets
changed.

Route of the changed nets:

- Incremental, round 1: the router stopped with DRT-1231 (a scan flop's SE
  pin without access point, on a net the repair did not touch) in its
  first iteration, after 621 s. The error reaches the script only as its
  number, and the router keeps its memory after it (30 GB in use), so the
  stage now stops (FLW-612) and make runs it again with the nets of the
  pins that the log names opened.
- Round 2 (156 nets): 1,247 markers after the first iteration, 591 after
  the second, then DRT-1231 on two more pins (a D pin and an SE pin of
  untouched flops) in the third, after 1,514 s.
- Round 3 (158 nets): DRT-1231 on two more pins, after 1,560 s. The
  router reroutes neighbours in its later iterations and then meets pins
  whose access it never computed.
- Scratch method in the same session: round 1 routed the 158 nets in 596 s
  (2 markers in the scratch session, 23.2 GB peak) and left 10 markers on
  changed nets against held wires after the splice (313 markers on other
  nets, counted and not judged); round 2, with keep-outs and 5 held nets
  opened, left the same 10.
- The scratch method's third round left the same 10 markers (rounds of
  596, 636 and 648 s), and the stage fell back to the whole-block reroute
  (FLW-610) in the same session.
- Whole-block reroute: 50,228 nets routed again, 9,711 markers after the
  first iteration, and 596 still after the 64th (31.5 minutes, 23.4 GB
  peak), unchanged from the 10th on: 585 metal spacing (443 on M2, 147 on
  M1), 6 end-of-line keep-out, 2 shorts, 2 end-of-line spacing, 1 cut
  spacing, spread over the die, most of them between clock tree nets
  (gated trees' nets among them) and the VDD or VSS rails. The stage
  therefore stopped (FLW-602) and saved no database, so recovery-3 has no
  final database, no views and no sign-off. The same routed database was
  routed from its guides to 0 markers in seven iterations, where the clock
  nets came already routed from the clock-routing stage; why the reroute of
  the clock nets fails here was not analysed.

The five pins without access were all on scan flops (SDFHx1), 2.4 to
13.2 um from the nearest of the 80 new cells (read on the stage's patched
database). A next step, not tried: open before the incremental route the
nets of every flop pin within about 15 um of a new or resized cell, so that
the router computes their access with the changed neighbourhood from the
start.

The router computes pin access for the whole design at the start of each
try (33,047 groups in each round), so the five pins without access arose
only later, as the router rerouted neighbours. A try with an explicit
``pin_access`` after the stage's legalization was stopped once its log
showed the router's own pin access as before, and not kept.
