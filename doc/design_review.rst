Mauchline-SR design review
==========================

The architecture plan was reviewed before design work by reviewers who had no
part in it, working from the requirements and the plan alone. A second review
of the specification followed. Each finding below was worked as a concrete
case. The table keeps the failing case, its severity, what the design does
about it, and the test or run that covers it. Where the covering run has not
been made yet, the table says so.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A macro read at edge n is followed by a stall. The macro model drives X
       on ``rd_out`` after the next edge with ``ce_in`` low, so the word
       register loads X and a pixel nine cycles later is X. A grid-line word
       read once for three columns is lost at the next edge.
     - serious
     - Each memory wrapper keeps a read-data register that loads on the edge
       after every read, whatever ``advance`` is, and serves the live word in
       the cycle after the read and the held word after that. Reads happen
       only on advancing cycles with a known address.
     - bench run ``backpressure`` (ready drops of one to three cycles at
       every phase, distinct kernels for every entry); wrapper assertions that
       no X is loaded and no macro sees a read and a write in one cycle
   * - R2
     - With gates enabled by the stage's own valid, the first column after a
       bubble is lost. With the incoming valid, padding columns never enter
       the window, and the window at (y+1, 0) takes pixels from row y's right
       edge, so columns 0, 1, 3838 and 3839 of every row are wrong.
     - serious
     - Column registers, delay lines and line-word registers move on
       ``advance`` alone. Every column carries a valid tag and edge flags.
       The windows take out-of-row columns from in-row ones by the centre
       column's flags, and rows above and below the grid from the edge row.
       A pass starts only when its input rows are stored, so bubbles fall
       only between passes.
     - bench run ``edges`` (sharp edge rows and columns, every pixel and the
       ``out_sof`` and ``out_eol`` positions checked)
   * - R3
     - With frames back to back, or with ready held low through blanking,
       the pipeline is never empty, so a load that waits for an empty
       pipeline blocks the port for a frame, and a reload of 2,048 writes
       spans several frames with a half-old kernel set.
     - serious
     - A pause bit finishes the frame in flight and holds the next
       start-of-frame. Filter-state writes apply only while the block is
       idle, and are otherwise acknowledged without effect with a sticky
       refused bit. A 256-bit staging register writes each entry to both
       macros in one cycle.
     - bench run ``reload`` (full reload under pause with blanking stalls,
       frame N on the old set and frame N+1 on the new, a refused write)
   * - R4
     - With a toggle handshake, a pixel reset alone after one write makes
       ``cfg_ack`` pulse without a request, and a configuration reset alone
       makes the pixel side replay a write to address 0.
     - serious
     - Four-phase level handshake. The pixel side acts only when armed, which
       needs the request seen low after its reset, and its armed flag is
       synchronized back so that the configuration side withdraws and
       retakes a request cut by a pixel reset. After a configuration reset
       no request starts until the synchronized acknowledge is low.
     - bench runs ``reset_pix_ready_low``, ``reset_pix_ready_high`` and
       ``reset_cfg`` (requests during each reset and in the first cycle after
       it, no ``cfg_ack`` without a request, read-back)
   * - R5
     - With ready low and a pixel held, every leaf gate is closed, so a pixel
       reset reaches no gated register and the old frame's pixels leave
       before the new start-of-frame.
     - serious
     - Every gate enable is forced high while the pixel domain's
       synchronized reset is active.
     - bench runs ``reset_pix_ready_low`` and ``reset_pix_ready_high``
       (``out_valid`` low from the reset, the next output starts with
       ``out_sof``), and the extra bench run ``reset_edge`` (each reset
       alone with both streams moving and an acknowledge due: no pixel
       moves and no ``cfg_ack`` comes from the first edge at which the reset
       acts until the domain has left reset)
   * - R6
     - The farthest sinks are about 310 um from the southwest clock pin. Wire
       alone is about 170 ps, and a stock tree at this size was about 300 ps,
       against the 350 ps insertion limit and 80 ps skew.
     - serious
     - Macro clock pins at the macros' south ends, the kernel pair at the
       south end of the macro band, a placed trunk on M5 and M6, every gate
       output listed for the tree builder, a clock budget in the
       specification, and port registers within 30 ps of the mean.
     - clock-tree trial on the first placement, measured by the project's
       insertion and skew script at SS (not run yet)
   * - R7
     - A full frame is 8.3 million cycles, about 9 s on RTL and minutes to
       hours on netlists, and gate simulation, mutants and power repeat
       every run, which breaks the 40 s bench budget.
     - serious
     - The workload is a full-width frame of four rows set through the frame
       size register. It prints ``FIGURE frame_cycles`` projected from the
       measured fill, row and flush cycles. A project script runs one full
       1920x1080 frame on RTL outside CI.
     - bench run ``workload`` timed in ``signoff run --only bench``; the
       full-frame script (not written yet)
   * - R8
     - Sizing the core from synthesis area gives 53%, but scan flops, taps
       and end caps bring the placed design to about 55%, and the outline is
       frozen at RTL freeze.
     - serious
     - 53% is measured on the placed, scan-replaced design with taps, before
       timing repair, by the project's floorplan check. The final figure is
       reported beside it.
     - the floorplan check in CI on the placed database
   * - S1
     - Pixels A, B and C use different buckets. A's word is on ``rd_out``
       and B is read at the same edge. The next cycle stalls. A word register
       that loads on every edge after a read would take B over A before the
       array register has taken A, so A's pixels get B's kernel.
     - serious
     - The kernel word register beside the macros loads only on advancing
       edges, from the wrapper's output, which serves the live word in the
       cycle after a read and holds it after that. The wrapper's held word is
       replaced only by the next read, which happens only on an advancing
       edge, when the word register takes the current one.
     - bench run ``backpressure`` with distinct kernels for every entry and
       images whose neighbouring pixels fall in different buckets
   * - S2
     - Words 0 to 6 of a kernel entry are acknowledged, then a pixel reset
       clears the staging register, and word 7 writes an entry of seven zero
       words with normal acknowledges. Or word 7 commits, the reset clears
       the acknowledge before ``clk_cfg`` samples it, and the replay commits
       an empty staging register.
     - serious
     - Each staged word has a valid bit, cleared by reset and by every word
       7. Word 7 commits only if words 0 to 6 are valid for its entry, and
       otherwise sets the refused bit. A replayed word 7 therefore finds no
       valid words, is refused, and leaves the entry as the first word 7
       wrote it.
     - bench run ``staging``; the one-sided reset outcomes in the interface
       notes

Considered and not adopted
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - item
     - failing case
     - severity
     - decision
     - covered by
   * - R9
     - The chip's M8 and M9 drop adds to the block's, so a block share below
       3% was proposed.
     - none
     - Not adopted. The block is one level, its supply pins are its M7
       straps, and 3% is the specification's limit for the block's own drop
       from feed points under the chip's M8 straps. The integration notes
       state that feed assumption, so the chip's grid budget sits above it.
     - ``signoff`` ir with those feed points as sources (not run yet)

Minor points
------------

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - point
     - outcome
     - covered by
   * - The window offset ``D`` must be stated in edges, since an off-by-one
       gives each pixel its neighbour's kernel.
     - ``D = 11`` (design specification, Window offset).
     - every checked bench run, with distinct kernels and images whose
       neighbours fall in different buckets and phases
   * - The access-slot map of each line macro must be given.
     - Given in the design specification (Input-line slots, Grid-line
       slots). An input-line macro sees at most four accesses in six cycles.
     - wrapper assertion against a read and a write in one cycle
   * - The 21-operand sum and the blend are the heavy stages.
     - Products are kept in carry-save form over two stages, then one stage
       of adder tree and one of round and clamp.
     - placed timing at SS
   * - A macro enabled with an unknown address fills its whole array with X.
     - Reads only with a known address; the bucket register is reset.
     - wrapper assertion on the address
   * - A width above 1920 needs 2,049 words in a 2,048-word macro.
     - The frame size changes only while idle and is range-checked.
     - bench run ``registers`` (``size_error``)

ECO 1 (release 1.1)
-------------------

ECO 1 was first planned to clear the coherence bit of every window at
strength level 0, as an ECO on release 1.0's routed database with placement,
pins and clock tree frozen, at most 20 cells added and 200 nets rerouted. A
reviewer who had no part in it read that plan against the requirements, the
specification as built and the closure record. All five findings were
adopted, and the design specification (ECO 1) gives the change as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At reset settings a noisy flat window with ``T = 100``, ``a = -20``,
       ``b = 40`` has strength 0 and angle 2, and release 1.0 reads bucket
       17. The first plan sent it to bucket 16, an entry that release 1.0
       never reads while ``S1 <= 256``, since any negative ``a`` or ``b``
       then makes the window coherent. A flat window still chose among the
       angles, and at angles 2 to 7 it reached an entry with no trained
       kernel.
     - serious
     - Every window at strength level 0 takes bucket 0 of its phase (angle
       0, incoherent), one flat kernel a phase. A kernel table is trained
       for the buckets of release 1.1.
     - bench run ``flat``, frame 1, the E1 window at grid (6, 32), with
       buckets 0, 16 and 17 giving three different pixels
   * - E2
     - The routing targets rested on an incremental route that had never
       finished on this block. Release 1.0's ECO stage removes every wire,
       and the incremental trials crashed, were stopped or were killed at
       20 GB. Routed that way, the ECO reroutes every net against a goal
       of 200.
     - serious
     - Only the changed nets are routed, in a scratch session with every
       other net held as special shapes inside the patch region, and the
       routes are spliced into the patched database, in rounds until the
       router's check finds no marker on a changed net. A full reroute
       would be a listed miss, not the method. Routing in the patched
       database itself was not tried.
     - the ECO's route on a copy of release 1.0's final database
       (eco1-trial), then in eco1-dev-2 and signoff-6: 21 nets, two
       rounds, sign-off routing and DRC clean (run record, ECO 1)
   * - E3
     - The stated reason did not match the rule. The rule acts on ``S1``,
       while release 1.0's ``Tq = 0`` effect sits at ``T < 128``. With
       ``S1 = 100`` a window at ``T = 110`` keeps ``Tq = 0`` and stays
       coherent, and with ``S1 = 256`` a clean edge at ``T = 201`` is made
       flat.
     - minor
     - The rule is stated as what it is, flat meaning ``T`` below ``S1``.
       The specification says that the ``Tq = 0`` effect is removed only
       while ``S1 >= 128`` (reset value 256), and that with ``S1 = 0``
       release 1.1 buckets exactly as release 1.0. Both cases are then as
       specified.
     - bench run ``flat``: frame 0 (``S1 = 0``, equal to release 1.0), the
       edge at grid (9, 52) of frame 1 and the window at grid (7, 40) of
       frame 2
   * - E4
     - Release 1.0's final database is filled, so a new cell displaces
       fillers. A removed filler fails the frozen placement, and the refill
       adds instances to ``cells_added``.
     - serious
     - Only the fillers under the new cells are removed. signoff 1.6d
       leaves fillers out of the frozen placement and of its cell figures,
       so ``except`` lists the swept gates alone (a first trial that listed
       the fillers failed on names that match no change). The goal of at
       most 40 cells added is met with the fillers counted by hand.
     - the frozen check of the ECO's sign-off configuration:
       ``cells_added`` 13, ``cells_moved`` 0, ``cells_removed`` 11, and 26
       added with the 13 new fillers (run record, ECO 1)
   * - E5
     - signoff-5 took 328 minutes. The ECO's finish, views, sign-off and own
       checks would add about 66, and a full reroute about 109, so one
       ``make signoff`` with release 1.0's sign-off and the ECO's on top
       would pass 480 minutes.
     - minor
     - ``make signoff`` builds release 1.0 to its final database, the
       frozen start, applies the ECO and signs off the ECO's result, which
       is what ships. Release 1.0's own sign-off is left to
       ``make signoff-1.0``.
     - ``make signoff`` from an empty build, timed per stage
       (signoff-6, 290 minutes)

Release 1.2
-----------

The plan of release 1.2 was first written as a second place and route of
1.1's function with HB1 to HB4 allowed for hold repair, the other ``xp``
cells tried on a routed trial, ``repair_timing -recover_power`` after
routing, a post-route route of the changed nets only, an abstract LEF
byte-equal to 1.1's, and goals on cell area, power and SLVT share. It was
read against the requirements, the specification as built, the run records
and the flow scripts. Five findings were adopted, with two lesser points:
the SLVT goal is a count (at most 10,132), since fewer hold cells raise the
share, and a goal that three attempts miss stays pending, with 1.1 the
latest release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The locked bench is 1.1's, while main held 1.0's bench and cases, so
       ``make test`` failed the lock. ECO 1's targets would apply its
       patches to sources that already hold the change.
     - serious
     - The fold is the first commit (5a97340). ECO 1's targets left
       ``make test`` and ``make signoff``, and the README says how 1.0
       and 1.1 build at their commits and that their sign-off now fails
       the lock check.
     - ``signoff lock`` (LOCK PASS) and ``.ci/run`` on fresh clones of
       5a97340 (13 targets, 23 minutes) and 9a1633b (16 targets, 21
       minutes)
   * - P2
     - ``write_abstract_lef -bloat_occupied_layers`` ends 1.1's obstructions
       at the block's highest shape (280.931 um), so a new route moves the
       LEF.
     - serious
     - The obstructions cover the whole die on every layer that the block
       uses. ``make lef-compare`` checks size, pins, pin shapes, pin order
       and supply pins against ``views/1.1/mauchline_sr.lef``.
     - the LEF written by the new rule from 1.1's final database passes
       (146 items); ``make lef-compare-bad`` (a pin moved one track, a pin
       missing, two pins swapped) in ``make test``
   * - P3
     - The hand-off clock files give the port registers' mean insertion,
       at which the chip clocks the compositor. A new tree moves it, and an
       earlier macro clock for hold spends the 40 ps skew reserve.
     - serious
     - The mean stays within 10 ps of 1.1's at SS and FF, and insertion and
       skew at SS within 5 ps of 1.1's 315.8 and 40.1 ps. The plain
       registers' tree keeps its strong buffers, since it sets the mean,
       and the macros are clocked as before.
     - ``make clock-mean`` and ``make clock-final`` on recovery-2: mean
       259.4 ps (SS) and 180.7 ps (FF), insertion 320.0 ps, pass; skew
       45.7 ps against 45.1, a listed miss (run record, Release 1.2)
   * - P4
     - ``recover_power`` after routing changes footprints across the die,
       so a changed-nets route becomes a whole-die route, and a reroute
       once broke the slew limit.
     - serious
     - Sizing down runs at global route, followed by slew and setup repair
       to the flow's margins, since the pass heeds neither (recovery-1 left
       slews up to 920 ps). After routing only same-footprint Vt swaps and
       the repair's hold and slew cells are meant. The post-route stage
       (``make eco``) does that: slew repair, setup by Vt swaps alone,
       hold with HB1 to HB4, then a route of only the changed nets in the
       router's incremental mode, and the whole-block reroute, which keeps
       the clock nets' wires, in a fresh session when that fails. The
       scratch route runs only by hand.
     - recovery-2's global route (5,778 cells resized, 526 slew violations
       then repaired, 0 left); before any post-route repair recovery-2's
       routed database has 34 hold endpoints under the 10 ps margin, 3
       setup endpoints under 3 ps and 4 slew pins (run record).
       recovery-3: the stage changed 155 nets (80 cells added, 7
       resized); the incremental route stopped on pins without access in
       all three rounds and the scratch route left 10 markers on changed
       nets, and the whole-block reroute that it then fell back to ended
       with 596 markers, most between clock nets and the rails, so no
       database was saved (run record, recovery-3). signoff-7: 113 nets
       changed (62 cells added, 3 resized); the incremental route stopped
       on a pin without access that the repair had not touched, and the
       whole-block reroute ended with 0 markers; sign-off's slew, slack and
       routing checks pass (run record, Port repairs). Open for the route
       of only the changed nets.
   * - P5
     - HB1 to HB4 fall under the ``*xp*`` entry, once kept out for pin
       access, and hold repair would put them in the densest pin clusters.
     - serious
     - The ``xp`` cells, hold cells included, are tried in a full place
       and route before they stay, with the router's and sign-off's
       results. The post-route patch part of the trial waits for the
       post-route stage (P4).
     - recovery-2: 5,663 ``xp`` cells and 1,355 hold cells placed, detailed
       route from 9,342 markers to 0 in seven iterations, no pin without
       access; sign-off's routing and DRC results in the run record
