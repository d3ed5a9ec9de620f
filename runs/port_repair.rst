Port repairs
============

The input port at a paused frame boundary, and the handshakes at the edge
at which a reset acts.

Two faults of release 1.1's ports were mended in the RTL (commit 98aca1a)
and the block was laid out again from its sources with main's flow. This
record gives the causes, the testbench runs that show them, and the layout
run.

Causes and repairs
------------------

- With ``pause`` set, ``sr_in_port`` registered ``in_ready`` from the state
  of the pixel at the head of its skid buffer. A frame's last pixel is taken
  one or more cycles before it reaches the head, so ``in_ready`` stayed high
  across the boundary and the next start-of-frame was taken. It then waited
  at the head in ``WAIT_SOF`` until ``pause`` was cleared, while the port
  reported waiting and the block read idle with the pixel inside. The port
  now follows the frame position at the pins as well (``pin_state``, with
  its own row and column counts), ``pause`` acts only there, the head
  decides on every pixel as soon as it arrives, and the port reports waiting
  only with its buffer empty.
- ``sr_reset_sync`` makes the domain's reset active after the second edge
  after the pin falls, and it acts at the third. ``in_ready``, ``out_valid``
  and ``cfg_ack`` were plain registers, cleared only at that third edge, so
  at the third edge they still showed what the second had loaded, and a
  pixel was taken by a port whose buffer was cleared at the same edge. Each
  is now its register ANDed with the inverted synchronized reset. The
  architecture notes keep these outputs in registers next to their pins.
  A registered repair would need the synchronizer's first stage, which
  sign-off's crossing rules keep from any logic, or a reset one edge later,
  which moves the edge at which the domain enters reset but not the
  transfers at the pins. So the gate is the only logic between the three
  registers and their pins, and the interface notes say so.

Testbench runs
--------------

The bench in ``design.json`` holds the twelve runs that sign-off allows, so
the two new runs of ``tb/tb_mauchline_sr.sv`` stand as an extra bench of the
same testbench, which sign-off runs in its coverage and mutant checks. Each
was run on the RTL before the repair (commit 5f81a64, in a copy of the
project with that commit's ``rtl/``) and on commit 98aca1a.

.. list-table::
   :header-rows: 1

   * - run and case
     - 5f81a64
     - 98aca1a
   * - ``pause_boundary``, next start-of-frame from the cycle after the
       last pixel
     - ``in_ready high while paused at a frame boundary``, 193 input words
       taken while paused (192 expected); STATUS idle 100 and 3,000 cycles
       later with the pixel held
     - passes
   * - early end-of-line on the last row
     - 129 words taken while paused (128 expected)
     - passes
   * - output stalled from column 44 of the last row, next start-of-frame
       at once, and 13 cycles later
     - 385 words taken (384 expected); with the 13-cycle gap ``in_ready``
       high through the gap and the start-of-frame taken (16 errors)
     - passes
   * - start-of-frame offered 6 to 22 cycles after a ``pause`` request
     - at offset 14 ``STATUS.idle read 1 with 0 of 768 output pixels
       delivered`` and the frame not finished with ``pause`` set; offsets
       6 to 13 one cycle of ``in_ready`` high after the frame's end
     - passes, both outcomes among the trials
   * - ``reset_edge``, four pixel resets
     - ``in_ready 1 at edge 3 after the pin fell`` and ``out_valid 1 at
       edge 3`` for every reset
     - passes
   * - four configuration resets, acknowledge due at the second edge
       (three) or the third (one)
     - ``cfg_ack 1 at edge 3 after the pin fell`` for the three, with
       ``cfg_ack during rst_cfg_n``
     - passes

On commit 98aca1a with the final testbench (commit f2dbbea), sign-off's
design, bench and coverage checks pass (100% of lines and branches with the
extra bench, 100% and 99.6% by the design's bench alone), and the mutant
check catches 27 of 30 mutants and 19 of 20 in control logic. The survivors
in the pin-side column count cannot change an output (design
specification, Testbench, Mutants). The four-state reset simulation
(``make reset-sim``) passes on commit 98aca1a. On plain RTL the two runs
take 1.34 s and 0.44 s.

Not checked: in ``pause_boundary`` the first frame with early end-of-lines
is compared with the same frame sent without ``pause``, not with the model,
and the bench cannot tell which of the 17 trials meets the edge at which
``pause`` changes. The extra bench runs in no gate-level simulation.

Layout run signoff-7
--------------------

``signoff-7`` builds commit f942299 from an empty build on this machine:
``make detail-route NUM_CORES=8`` and ``make final NUM_CORES=8``, then
``make views`` and ``make views-commit``, then ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record``. The flow is the one of release 1.2's development
runs. Unlike recovery-2, this run went through the post-route stage.

.. list-table:: Stage times (wall clock, this machine)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and placement stages
     - 5 min
     - 53.01% placed
   * - clock tree, scan order, tree repair, clock routes
     - 8 min
     -
   * - global route
     - 18 min
     - no overflow on any layer; setup +8.0 ps at SS, hold +10.0 ps
   * - detailed route
     - 29 min
     - 9,731 markers after the first iteration, 0 at the end; 21.8 GB peak
   * - post-route stage, incremental route
     - 24 min
     - stopped by DRT-1231 at ``u_window.delay_column[5][1]_reg/SI``, a pin
       the repair did not touch, with 638 markers; FLW-612
   * - post-route stage, whole-block reroute
     - 47 min
     - every signal net but the 1,337 clock nets rerouted, 0 markers;
       23.3 GB peak
   * - finish, views, sign-off and own checks
     - 31 min
     - ``SIGNOFF PASS`` (29 passed), ``SIGNOFF RUN OPEN``

The post-route stage began on the routed database's extraction with setup
+5.4 ps at SS and hold +3.9 ps at FF, both positive. Slew repair found 24
pins over the limit with its margin and put 35 buffers on 21 nets and resized 3
cells. Setup repair found nothing to do, and the second hold pass put 27
hold buffers on endpoints under the 10 ps margin. In all, 62 cells were
added (45 HB1, one of them SLVT, and 17 BUFx2), 3 resized and none moved, and
113 nets changed. After the reroute the stage's own timing read setup
+13.0 ps at SS and hold +9.5 ps at FF.

.. list-table:: recovery-2 (no post-route stage) against signoff-7
   :header-rows: 1

   * - figure
     - recovery-2
     - signoff-7
   * - cell area (sign-off)
     - 6,783.9 um2
     - 6,938.0 um2 (goal 7,110, met)
   * - power at the workload, TT (estimate)
     - 66.44 mW
     - 66.59 mW, clock 6.21 (goal 68.70, met)
   * - hold-repair cells (own report)
     - 106.8 um2
     - 125.4 um2 in 1,584 cells (limit 149.6, pass)
   * - SLVT cells
     - 7,689 (15.45%)
     - 7,801 (15.17%), pass
   * - setup func SS / hold FF (sign-off)
     - -10.6 / +5.2 ps
     - +13.0 / +9.5 ps, pass
   * - slew (sign-off)
     - 4 pins over 320 ps
     - 0 pins over, worst 270.9 ps, pass
   * - clock insertion, skew, port spread (SS, extracted, own report)
     - 320.0, 45.7, 5.9 ps
     - 319.0 (pass), 53.2 (bound 45.1, miss), 14.8 ps (pass)
   * - clock files' mean insertion SS / FF
     - 259.4 / 180.7 ps
     - 258.0 / 179.9 ps, pass
   * - IR drop, worst rail (estimate)
     - 0.62%
     - 0.70% (VSS, 4.91 mV)
   * - wire length (sign-off)
     - 316,095 um
     - 322,538 um
   * - DRC, router violations, LEF compare, scan shift, views check
     - pass
     - pass

Sign-off's checks all pass, the bench's twelve runs among them at gate
level on the synthesized and the final netlists. The one miss is the
project's own ``clock-final``. The skew of ``clk_pix``, 53.2 ps, exceeds the
flow's bound of release 1.1's 40.1 ps plus 5, and meets the specification's
80 ps (sign-off's clock check reads 48.1 ps). The sinks spread evenly, 1%
of them below 271.7 ps and 1% above 316.1 ps, from the earliest at 265.9
ps (``u_hash.range_index[1]_reg``, on reach buffer 7) to the latest at
319.0 ps (``u_hash.centre_early``, behind its line's gate). The reason why
this tree spreads more than recovery-2's was not analysed. The miss stands
in the pending list.

Not run: ``signoff run --release``, since nothing is released from main;
the two new bench runs at gate level (sign-off runs only the bench's
twelve there). The stage that routes only the changed nets did not serve
this database (open item).
