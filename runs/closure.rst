Closure on the frozen outline
=============================

The closure runs start from signoff-2 (commit fced377), whose clean
``make signoff`` ended with two misses: FF hold -3.3 ps into the kernel
bank's write data, and 101.9 ps of clock skew in the project's report. Each
was taken back to its cause in the scripts that ``make`` rebuilds from.

Outline
-------

The floorplan now takes the frozen core and die sizes as numbers (b7cb4bd).
The floorplan stage on signoff-2's netlist wrote a database byte-identical
to signoff-2's, and so did every placement stage after it, so the clock
trials below start from signoff-2's own scan-stitched placement. The
floorplan check passes on it (``PASS die: die 201.906 x 281.880 um
(56913.3 um2)``) and fails on its case, which now also grows the die by
1 um (``FAIL die: die 202.906 x 281.880 um``).

Clock skew
----------

On signoff-2's final database with sign-off's SS SPEF the spread was
222.2 ps to 323.6 ps. Grouping the registers by their gate showed three
causes, of which the record of signoff-2 had named two:

- ``u_cfg.kernel_write_data[134]_reg`` hung on a level-4 branch net beside
  six leaf buffers, 38 ps before the plain registers' mean. It was already
  there in the tree stage's database, so the builder, not the repair's
  legalization, had left it there.
- The gates with 120 to 140 registers (``u_filter.u_gate_high``,
  ``u_gate_low``, ``u_kernel_mem.u_gate_word_low``) had trees 80 to 85 ps
  deep below the gate, against 45 to 70 ps for the others, and their
  registers arrived up to 323.6 ps. The ``row_word`` gate's own three-level
  tree left two registers on a long leaf wire at 346 ps on estimates.
- Placement estimates missed the routed arrivals by 10 to 31 ps depending on
  the gate's place, so a balance made on them alone could not hold.

These trees were then tried on signoff-2's own scan-stitched placement
(figures on placement estimates at SS unless the column says otherwise):

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - result
   * - ``clock-dev3``
     - copies of the ``row_word`` gate only; late gates lifted to a buffer of
       their own, fed from the trunk
     - plain registers' mean from 300.9 to 342.4 ps in the second round,
       since each long wire on the trunk net delayed every register
   * - ``clock-dev5``
     - copies of every gate by 80 um and 64 registers, trunk-fed buffers
     - plain registers' mean 376.8 ps; trunk-fed buffers dropped
   * - ``clock-dev4``
     - copies by 80 um and 64 registers, no trunk-fed buffers
     - 57.1 ps of skew with 60 um regions, whose one-register copies came
       22 ps early; 136.2 ps with 64-register regions, where four copies
       arrived at 411 to 426 ps (not analysed further)
   * - ``clock-dev6``
     - copies by 80 um and 40 registers, regions of fewer than 16 merged,
       balance in the tree stage and again on the guides
     - 30.5 ps of skew (304.1 to 334.6 ps), 168 gates; on the guides after
       ``route_clock`` 33.8 ps (315.5 to 349.3 ps), with two gates moved
       there; 3,627 hold buffers after the tree (signoff-2 4,013)

``clock-dev6`` is the tree as committed (0fa86a9). Its first attempt at the
balance on the guides stopped in the repair after it::

    [ERROR EST-0104] inconsistent parasitics state

The resizer keeps a list of nets whose parasitics are stale, and edits made
outside its own commands leave nets on it that an estimate from the guides
does not clear. A placement estimate did clear it in a small trial but not
in the stage, so the balance became a stage of its own (``route_clock``),
and the repair on routed wires runs in a new session.

Hold into the SRAMs
-------------------

The flow's constraints now give the SRAM clock pins 23 ps of hold
uncertainty against the registers' 8 ps (8734ae1), so the repair after the
tree and after global routing leaves 15 ps more at every fakeram data,
address and control pin. On signoff-3's final database the worst hold at a
macro pin at FF is +18.1 ps (``addr_in[0]`` of ``u_line_grid.g_macro[2]``;
``wd_in[38]`` of the kernel bank +22.6 ps), timed with the functional
constraints on the finish stage's extraction, against -3.3 ps in signoff-2.
Sign-off's func hold at FF is +8.5 ps, on a register pair
(``u_window.delay_flags``).

ECO stage
---------

``make signoff`` now finishes from ``route/eco.odb`` (6881514). The stage
still removes every signal wire before it routes again. An incremental
reroute, with only the changed nets' wires removed and a further round for
nets that the router reports without pin access, was tried on a copy of
signoff-2's routed database. Its first round ended with a segmentation
fault of the router, and two later trials were stopped before they
finished, one of them to keep memory for signoff-3. The full reroute is
therefore kept, as the workaround that the stage's own comment records
(over a million markers on untouched nets, then a crash, in OpenROAD 26Q2).
In signoff-3 it took 45.0 minutes on 8 threads and peaked at 23.6 GB.

A further trial, ``eco-trial-5``, ran incremental rounds (not committed) on
a copy of signoff-5's routed database. The routed database was extracted in
a session of its own (37 seconds), so that the wires that OpenRCX rewrites
never reach the router; the repair then added the same 20 slew and 292 hold
buffers as the committed stage, legalization moved no other cell, and only
the 604 changed nets were left without wires, with the clock nets'
double-spacing rule held off while the kept clock wires were routed beside.
The router's lines, on 6 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:24, memory = 8203.58 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:04:26, memory = 17048.93 (MB).
        Completing 30% with 158 violations.
        elapsed time = 00:07:27, memory = 20410.42 (MB).

The machine then ran out of memory, with two sign-off runs beside it, and
the kernel stopped the router (``Out of memory: Killed process 30625
(openroad.bin) ... anon-rss:20964644kB``). With the untouched wires kept
the markers stayed in the hundreds, not the million of the first trial, but
the router took as much memory as the full reroute, and its first
iteration went no faster (30% in 7.5 minutes on 6 threads, against 80% in
22 minutes on 8 in the detailed-route stage of signoff-5). The
trial did not reach a routed database, and it was not run again in this
session, since a run needs the machine to itself for about as long as the
full reroute.

.. list-table:: signoff-3, ECO stage on its own extraction
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup SS
     - -11.3 ps (1 endpoint)
     - +5.4 ps
   * - hold SS
     - +0.4 ps
     - +29.1 ps
   * - setup FF
     - +143.3 ps
     - +132.3 ps
   * - hold FF
     - -2.6 ps (``scan_in[0]``, flow constraints)
     - +3.1 ps
   * - cells
     -
     - 268 added, 1 resized

The one setup miss before the ECO ran from the read data of
``u_line_grid.g_macro[1]`` into ``u_line_grid.row_word[4][26]_reg``. Under
signoff-2's tree the ``row_word`` registers were 40 to 55 ps late, which
gave that path useful skew. Balanced to the mean, they now capture 49 ps
before the macro is clocked, so SS setup ends at +5.4 ps instead of
signoff-2's +12.1 ps.

signoff-3
---------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean clone of
4766b02 took 171 minutes and ended ``SIGNOFF RUN FAIL``::

    SIGNOFF FAIL mauchline_sr (not signed off): 22 passed; failed: routing,
      drc, lvs, slack, electrical; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

The lock check read N/A because the clone had no locked files beside it.
Every own check passed::

    utilization       PASS    placed 53.08% final 54.87%, target 53% +-1.5 on the placed design
    clock-final       PASS    clk_pix.insertion 316.0 ps limit 350.0 PASS clk_pix.skew 41.0 ps limit 80.0 PASS REPORT PASS
    slvt-share        PASS    18.85% (10114 of 53644 cells), limit 28.0%
    kernel-latency    PASS    9 edges from u_hash.kernel_addr to u_out_port.out_data, limit 10
    full-frame        PASS    full_frame_cycles 8307883 FULL FRAME PASS
    views-check       PASS    PASS

The clock report on the final database and its extracted SPEF::

    CLOCK clk_pix.earliest 275.0 ps
    CLOCK clk_pix.mean 298.3 ps
    CLOCK clk_pix.insertion 316.0 ps limit 350.0 PASS
    CLOCK clk_pix.skew 41.0 ps limit 80.0 PASS
    CLOCK clk_pix.port_spread 7.9 ps limit 30.0 PASS
    CLOCK buffers 1161 inverters 0

This leaves 34 ps of insertion, 39 ps of skew and 22 ps of port spread for
later ECO buffers and extraction. Sign-off's own figures are 38.3 ps of skew,
27.0 ps of clock-pin slew at TT and 15.8 ps of port skew.

.. list-table:: signoff-3, worst path for each mode and corner (sign-off, extracted)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +5.4 ps, ``g_macro[1]`` read data to ``row_word[4][26]``
     - +29.1 ps, ``u_hash.tensor_sum`` to ``tensor_carry``
   * - func TT
     - +92.0 ps, ``g_macro[2]`` read data to ``row_word[1][9]``
     - +16.0 ps, ``u_hash.centre_late`` to ``weight_late``
   * - func FF
     - +132.3 ps, as TT
     - +8.5 ps, ``u_window.delay_flags[11][1]`` to ``[12][1]``
   * - shift SS
     - +643.1 ps, ``u_cfg.pixel_rdata[7]`` to ``cfg_rdata[7]``
     - +29.1 ps, as func
   * - shift TT
     - +709.8 ps, as SS
     - +14.9 ps, ``u_reset_cfg.stage_2`` to ``scan_out[7]``
   * - shift FF
     - +745.5 ps, as SS
     - -14.3 ps, ``u_reset_cfg.stage_2`` to ``scan_out[7]``

The five failed checks had four causes:

.. list-table::
   :header-rows: 1

   * - check
     - tool lines
     - cause
     - fix
   * - routing, drc
     - ``Min_Area/M2: 15959``, ``Corner_Spacing/M3: 2822``,
       ``V1.M2.EN.2: 32904``; "no wire has a patch: extract_parasitics
       drops them, so write the database and the DEF before it"
     - the ECO stage wrote ``eco.odb`` after its own extraction, which had
       dropped the router's patch wires
     - the stage writes the database before extraction (a5d838e)
   * - lvs (and drc)
     - ``gds/wires: 6 wires, vias or pins of the database are missing from
       the GDS: on M2 at 118.554 68.697 um ...``
     - where the router ends a wire with a 3 nm step and an extension of 0,
       KLayout's DEF reader drops the half-width extension that the
       database gives the segment before it, and the GDS came 6 to 9 nm
       short
     - the stream puts a square of the wire's width on each such point
       (3f98b6b); sign-off's lvs check on signoff-3's database with that GDS
       passes 7 of 7
   * - slack
     - ``output_hold/shift/FF: -0.014291 ns ... u_reset_cfg.stage_2_reg/QN
       to scan_out[7]``
     - the shift constraints timed chain 7's pins against ``clk_pix``,
       clocked 131 ps after ``clk_cfg`` at FF, and the flow never saw that
       requirement
     - chain 7's pins are timed against ``clk_cfg`` (2ffebf0); sign-off's
       slack check on signoff-3's database passes 36 of 36
   * - electrical
     - ``slew/func/SS: 1 pins over; worst _59625_/A1 0.3278 ns (at most
       0.32)``
     - the ECO's reroute lengthened one net past the 20% slew margin that
       the flow left at global route
     - the ECO stage runs ``repair_design`` first (125b13d)

Figures of signoff-3 that passed: IR VDD 0.84% (5.87 mV) and VSS 0.76%
(5.35 mV), estimates,
power 69.7 mW at TT (estimate), die 56,913.26 um2, 47,740 synthesized and
53,644 placed cells, frame cycles 8,307,882 (bench) and 8,307,883 (one
frame on RTL), coverage 100% of lines and branches, mutants 96.7% and 100%
of control.

signoff-4 and the release trial
-------------------------------

signoff-4 ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in
signoff-3's checkout, updated to 3f98b6b. Synthesis, placement, the tree and
routing were up to date, since their inputs had not changed, so the run
started at the ECO stage (50 minutes) and then built the finish, the views
and sign-off, 120 minutes in all. Once ``make views`` had written the views,
the run was held before sign-off, the three committed views and their
``[[rebuilt]]`` entries were committed with an empty pending list (affb8e7),
the checkout was updated to that commit, and the run went on. The locked
files were put beside the checkout, so the lock check ran. Every stage of
affb8e7 is the content of this build, and the run's verdict is::

    SIGNOFF PASS mauchline_sr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF RUN PASS

``signoff run signoff/mauchline_sr.toml --release`` on the same build and
commit, beside it (40 minutes), ended::

    SIGNOFF PASS mauchline_sr: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: signoff-4, ECO stage on its own extraction
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup SS
     - -11.3 ps (1 endpoint)
     - +8.6 ps
   * - hold SS
     - +0.4 ps
     - +13.7 ps
   * - setup FF
     - +143.3 ps
     - +139.9 ps
   * - hold FF
     - -2.6 ps
     - +2.7 ps
   * - cells
     -
     - 312 added (20 of them for slew), 1 resized

.. list-table:: signoff-4, worst path for each mode and corner (sign-off, extracted)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +8.6 ps, ``g_macro[3]`` read data to ``row_word[4][24]``
     - +13.7 ps, ``u_filter.kernel_low[53]`` to ``u_cfg.kernel_write_data[37]``
   * - func TT
     - +96.9 ps, ``g_macro[1]`` read data to ``row_word[4][26]``
     - +7.1 ps, as SS
   * - func FF
     - +139.9 ps, ``g_macro[2]`` read data to ``row_word[1][9]``
     - +2.7 ps, as SS
   * - shift SS
     - +645.2 ps, ``u_cfg.pixel_rdata[7]`` to ``cfg_rdata[7]``
     - +13.7 ps, as func
   * - shift TT
     - +710.9 ps, as SS
     - +7.1 ps, as func
   * - shift FF
     - +746.3 ps, as SS
     - +2.7 ps, as func

The clock report on the final database and its extracted SPEF::

    CLOCK clk_pix.earliest 275.7 ps
    CLOCK clk_pix.mean 298.8 ps
    CLOCK clk_pix.insertion 315.8 ps limit 350.0 PASS
    CLOCK clk_pix.skew 40.1 ps limit 80.0 PASS
    CLOCK clk_pix.port_spread 8.0 ps limit 30.0 PASS

That leaves 34.2 ps of insertion, 39.9 ps of skew and 22.0 ps of port
spread. Sign-off's own figures are 37.5 ps of skew, 26.9 ps of clock-pin
slew at TT and 15.2 ps of port skew.

.. list-table:: signoff-3 and signoff-4 against signoff-2
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
     - signoff-4
   * - setup func SS
     - +12.1 ps
     - +5.4 ps
     - +8.6 ps
   * - hold FF (worst mode)
     - -3.3 ps
     - -14.3 ps (shift, ``scan_out[7]``)
     - +2.7 ps
   * - hold TT
     - +5.0 ps
     - +14.9 ps
     - +7.1 ps
   * - clock skew, project report
     - 101.9 ps (placement estimate)
     - 41.0 ps (extracted)
     - 40.1 ps (extracted)
   * - insertion, project report
     - 346.3 ps
     - 316.0 ps
     - 315.8 ps
   * - routing, DRC, LVS
     - pass
     - fail (lost patches, short wire ends)
     - pass
   * - IR, VDD and VSS
     - 0.53%, 0.62%
     - 0.84%, 0.76%
     - 0.84% (5.90 mV), 0.77% (5.38 mV)
   * - placed cells, final utilization
     - 53,688, 54.73%
     - 53,644, 54.87%
     - 53,688, 54.88%

Two figures moved the wrong way. SS setup is 3.5 ps below signoff-2,
because the balanced tree no longer gives the grid-line macros' read data
the useful skew of the late ``row_word`` registers. The static drop rose by
0.3 points on VDD and 0.15 on VSS. Its worst point is beside a gate-feed
buffer (``clkbuf_pix_gates_49``), and the tree now has 1,161 buffers with
the gate copies and delay buffers, which is taken to be the cause, though
the drop was not analysed further. Both stay within their limits.

signoff-5 and release 1.0
-------------------------

signoff-5 ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of b556faa, with an empty build folder, on a new machine of the same
kind (15 cores at 2.0 GHz, 47 GB). The locked files were put beside the
checkout, so the lock check ran. b556faa holds the scripts, constraints and
committed views of affb8e7; the commits between them change documents only.
Every stage ran, 328 minutes in all:

.. list-table:: signoff-5, stage times on 8 threads
   :header-rows: 1

   * - stages
     - minutes
   * - synthesis to scan stitching
     - 13
   * - tree, tree repair, clock route, global route
     - 38
   * - detailed route
     - 101
   * - ECO stage (reroute 99.9 minutes, peak 23.9 GB)
     - 109
   * - finish
     - 4
   * - views
     - 7
   * - sign-off, beside the release run
     - 44
   * - own checks
     - 11

The run's verdicts::

    SIGNOFF PASS mauchline_sr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF RUN PASS

The router of the detailed-route stage took 94 minutes here, against 48 in
signoff-3, on a slower machine, and ended with 0 violations as there. Every
figure came out as in signoff-4. The ECO stage saw the same timing before
its repair (SS setup -11.3 ps on one endpoint, FF hold -2.6 ps) and after it
(SS setup +8.6 ps, FF hold +2.7 ps, 312 cells added, one resized); the LEF
and both Liberty views are byte-identical to the committed ones, which
sign-off's rebuilt check also proved; ``runs/signoff.csv`` as written by
``--record`` equals signoff-4's; and every other sign-off figure quoted
below and in the README is signoff-4's. The one difference is in the mutant
check, whose notes now name a second survivor (design specification,
mutants); it passes with 28 of 30 caught (93.3%) and 20 of 20 in control
logic.

release-1.0 ran ``signoff run signoff/mauchline_sr.toml --release --out
build/signoff/release -j 7`` on signoff-5's build, started once ``make
views`` had written the views, beside the make run's own sign-off
(50 minutes). It ended::

    SIGNOFF PASS mauchline_sr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is therefore b556faa. The earlier ``--release`` run on
signoff-4's build (``release-trial``, affb8e7) had also ended
``SIGNOFF PASS`` with 30 checks passed.

.. image:: ../doc/images/routed.png
   :width: 400

The routed block of signoff-5.

What is open
------------

- The ECO stage still routes the whole block again, as the workaround that
  its comment records. The incremental reroute has not reached a routed
  database in four trials: a router crash, two trials stopped before they
  finished (one to keep memory for signoff-3), and ``eco-trial-5``, stopped
  by the machine's memory.
- SS setup is +8.6 ps, 3.5 ps below signoff-2, and the static drop rose by
  0.3 points on VDD; the rise was not analysed beyond its worst point.
- The fakeram views are typical only, so every figure that rests on them is
  an estimate.
