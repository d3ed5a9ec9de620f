Sign-off from a clean checkout
==============================

``make signoff`` was run twice on a fresh clone, with ``NUM_CORES=8``, each
time from an empty build folder: synthesis, every placement and route stage,
the final database and GDS, ``signoff run`` on the result and the project's
own checks. The flow took about 70 minutes and sign-off about 25.
``lock`` reads N/A in a clone outside the project's workspace, since the
locked files are compared there and not in a clone.

signoff-1 (fba54e9)
-------------------

The first run built the same design as ``route-13`` and gave the same
misses. Every other check passed, DRC with no violation on the 122 windows
that the deck ran, and ``record`` failed because ``runs/signoff.csv`` had no
row yet::

    SIGNOFF FAIL mauchline_sr (not signed off): 23 passed; failed: record;
    open: rtl, slack, clocks, electrical

.. list-table:: signoff-1 misses and their fixes in signoff-2
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - electrical: 6,377 pins over slew, worst 252 ns at SE pins
     - ``scan_en`` was held at 0 in the flow, so repair left it unbuffered
     - the flow reads ``mauchline_sr_flow.sdc``, which leaves it free
   * - electrical: 11 ports with no buffer; 58 pins on one tie cell
     - no port buffering; synthesis leaves one tie cell
     - ``buffer_ports`` and ``repair_tie_fanout`` in the stitching stage
   * - shift: ``scan_out[7]`` output setup -2.65 ns
     - the held-field bound caught the path from the last flop of chain 7
     - the bound ends at the pixel registers
   * - shift: ``scan_in`` hold -70.5 ps at SS
     - the scan inputs had no hold check in the flow
     - the flow file gives them the shift mode's minimum delay
   * - func setup SS -21.7 ps, hold FF -10.8 ps
     - extracted wires on the channel paths; 5 ps of hold margin
     - 10 ps of hold margin, 10 ps of setup margin at global route
   * - clocks: 167.6 ps slew at 18 ``row_word`` clock pins; own report
       365.4 ps insertion
     - leaf nets of up to 160 um under the word gate; gate branches on the
       registers' nets
     - the gate feed and the word gate's own tree
   * - rtl: 224 of 6,850 registers differ
     - register arrays merged into wide words and named by word
     - arrays mapped by element before synthesis

A routed trial between the two runs (``route-dev2``: the array-mapped
netlist, the new flow constraints, the old tree) passed rtl, the port
buffers and the scan-enable slew. It still missed by 25 ps on the path to
``scan_out[4]``, because the flow had timed the scan outputs against the
shift budget instead of their functional bound, and by up to 20 ps of slew
on 57 pins. The scan outputs then kept their functional bound in the flow,
and ``repair_design`` got a slew margin of 20%.

signoff-2 (fced377)
-------------------

Every check passed except one hold path group at FF, and three pending rows
that no longer had a miss under them::

    SIGNOFF FAIL mauchline_sr (not signed off): 23 passed; failed: rtl, clocks,
    electrical; open: slack
    fail pending/*: nothing fails under the pending row mauchline_sr:rtl: remove the row

The rows were removed and the run's figures written to ``runs/signoff.csv``
(``--record``). ``make signoff`` was then run again in the same checkout on
commit 1023673. Every stage was up to date, so only sign-off and the own
checks ran again, and the verdict was open on the one hold miss::

    SIGNOFF OPEN mauchline_sr (not signed off): 27 passed; open: slack
    PASS  record       16 of 16 items passed, 0 s

The project's summary (``build/signoff/own/summary.txt``) read, once the
pending row of the clock report was named after its part::

    signoff-full      OPEN    OPEN mauchline_sr (not signed off): 27 passed; open: slack
    scan-sim          PASS    PASS
    reset-sim         PASS    PASS
    utilization       PASS    placed 53.08% final 54.73%, target 53% +-1.5 on the placed design
    clock-final       OPEN    clk_pix.insertion 346.3 ps limit 350.0 PASS clk_pix.skew 101.9 ps limit 80.0 FAIL
    slvt-share        PASS    18.84% (10117 of 53688 cells), limit 28.0%
    kernel-latency    PASS    9 edges from u_hash.kernel_addr to u_out_port.out_data, limit 10
    exceptions-check  PASS    func 18338 paths from 747 starts, none covered; shift 18323 paths from 747 starts, none covered
    full-frame        PASS    full_frame_cycles 8307883 FULL FRAME PASS
    SIGNOFF RUN OPEN

With an empty pending list the same summary reads ``SIGNOFF RUN FAIL``.

The worst paths per mode and corner, extracted, with the
typical-only SRAM views (so every figure that touches a macro is an
estimate):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst hold path
   * - func SS
     - +12.1
     - +12.8
     - ``u_hash.kernel_addr[7]_reg`` to ``u_window.filter_column[12][8]_reg/SI``
   * - func TT
     - +102.3
     - +5.0
     - ``u_line_grid.row_word[3][19]_reg`` to ``u_hash.middle_yy[9][11]_reg/SI``
   * - func FF
     - +140.2
     - -3.3 (6 endpoints, 8.1 ps in all)
     - ``u_cfg.kernel_write_data[231]_reg`` to the kernel macro's ``wd_in[103]``
   * - shift SS
     - +617.0
     - +12.8
     - as func SS
   * - shift TT
     - +693.6
     - +5.0
     - as func TT
   * - shift FF
     - +735.0
     - -3.3
     - as func FF

The worst setup path at SS runs inside the hash
(``u_hash.gradient_y[3][1]_reg`` to ``u_hash.middle_yy[1][6]_reg``). Every
scan output met its functional bound by 109 ps.

Global routing had no overflow, with 9.58% of the resources used and M3 the
busiest layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              919304        144355           15.70%             0 /  0 /  0
    M3             1164834        274824           23.59%             0 /  0 /  0
    M4              892243         49786            5.58%             0 /  0 /  0
    M5             1078498         84485            7.83%             0 /  0 /  0
    Total          5911906        566234            9.58%             0 /  0 /  0

Detailed routing converged in five passes (9,537, 1,027, 650, 9 and 0
violations) in 47 minutes.

.. list-table:: signoff-2 figures
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis, placed with repair, taps aside)
     - 47,740; 53,688
   * - hold buffers (after the tree, after global route)
     - 4,013; 498
   * - utilization (placed before repair, final)
     - 53.08%, 54.73%
   * - SLVT share
     - 18.84% (10,117 of 53,688 cells)
   * - static IR drop (sign-off, estimate)
     - VDD 0.53%, VSS 0.62% (against 3%)
   * - power at TT (sign-off, estimate)
     - 67.6 mW, 49.8 mW of it the macros' stated power
   * - clock, own report at SS on the final database
     - insertion 346.3 ps, skew 101.9 ps, port registers 27.4 ps
   * - clock, sign-off at SS
     - mean arrival 244.9 ps, clock-pin slew 29.7 ps at TT, port skew 50.7 ps
   * - frame cycles (one full frame on RTL)
     - 8,307,883
   * - mutants, coverage
     - 29 of 30 and 20 of 20 caught; 100% of 1,267 lines and 430 branches
   * - DRC
     - 0 violations of 258 rules

What stayed open:

- The hold miss at FF into the kernel macro's write-data pins. The macro
  needs its hold time at every corner, and the flow's 10 ps of margin on
  estimated wires was 3.3 ps short after extraction.
- The routed tree's skew of 101.9 ps in the project's report, against 62 ps
  after the tree was built. Both ends are narrow. At the early end one
  register (``u_cfg.kernel_write_data[134]_reg``, 244.4 ps) stands 16 ps
  before the next (``u_line_grid.lane_data``, 260.9 ps), so it has most
  likely been moved beside its leaf buffer by the repair legalization. At
  the late end the ``row_word`` registers on the word gate's own tree
  arrive up to 346.3 ps, 55 ps after the mean of 291.0 ps. Without the one
  register the skew would be 85.4 ps, so the word gate's tree needs one
  stage less. Sign-off's own figure for the skew on extracted wires is
  87.3 ps.

ECO on signoff-2 (eco-2)
------------------------

The ECO stage (``eco.tcl``, 0b941ce) was then run by hand on a copy of
signoff-2's routed database, and its result taken through the finish stage
(``FINISH_START``) and sign-off's slack, electrical and clocks checks, with
signoff-2's synthesized netlist. The stage's own extraction matched
sign-off's figures before the repair to 0.1 ps::

    eco before: fast hold worst -3.3 ps, total -8.1 ps
    eco: 0 routing violations
    eco after: slow setup worst 10.7 ps, total 0.0 ps
    eco after: fast hold worst 5.6 ps, total 0.0 ps
    eco: 215 cells added, 0 resized

.. list-table:: Sign-off on the ECO result, worst over SS, TT and FF
   :header-rows: 1

   * - check
     - signoff-2
     - eco-2
   * - setup, func and shift
     - +12.1 ps
     - +10.7 ps
   * - hold, func and shift
     - -3.3 ps (6 endpoints)
     - +5.6 ps
   * - electrical, clocks
     - pass
     - pass

The reroute took 33.5 minutes of the stage's 40, with a peak of 24.1 GB on
eight threads. Sign-off's only failure on the ECO result was the slack row
of the pending list, which no longer had a miss under it. The other checks
(DRC, LVS, rtl, IR and the rest) were not run on it, so the ECO is not yet
part of ``make signoff`` and the row stays until a clean run includes it.
