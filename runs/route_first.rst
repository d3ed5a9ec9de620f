First route to GDS
==================

The first run of the stages after placement took the scan-stitched
placement on the 53% outline through the clock tree, setup and hold
repair at SS and FF, global and detailed routing, the antenna check, fill,
and the final database, DEF and GDS. The sign-off command was then run once
on the result. Timing figures up to global routing use placement or
global-route parasitics and the typical-only SRAM views, so they are
estimates. The sign-off figures are extracted.

Clock tree
----------

The trial on the first placement missed at 439 ps of insertion and 137 ps
of skew. Its three fixes were applied:

- The 43 read-data registers up the macro channels are moved to the channel
  mouths before the build, and the SRAM clock pins hang on the register tree
  through a buffer at the mouth.
- The builder's latency balancer is left out, so the plain registers are
  not delayed to meet the gated ones. ``clk_pix`` stays defined on the port
  during the build, and no dummy loads are added.
- Each leaf gate and SRAM branch is moved up the tree to the net whose
  arrival, with the branch's own depth, meets the plain registers' mean.

On the 53% outline the figures from ``make clock-report`` were::

    CLOCK clk_pix.earliest 286.0 ps
    CLOCK clk_pix.mean 331.0 ps
    CLOCK clk_pix.insertion 365.4 ps limit 350.0 FAIL
    CLOCK clk_pix.skew 79.4 ps limit 80.0 PASS
    CLOCK clk_pix.port_spread 15.3 ps limit 30.0 PASS

The same script on the earlier, larger outline gave 434 ps and 143 ps, so
the smaller core accounts for much of the gain. Moving the branches costs
the plain registers too: they arrived at 255 to 297 ps before the move and
at 328 to 370 ps after it, because each gate's branch wire lands on a net
that the registers share. On the earlier outline three other ways were
tried, and none was better:

.. list-table:: Tree variants on the earlier outline, SS, placement parasitics
   :header-rows: 1

   * - variant
     - insertion (ps)
     - skew (ps)
   * - gates moved anywhere on the tree, two passes (committed)
     - 434.4
     - 142.9
   * - gates moved only within the gate tree
     - 436.3
     - 208.3
   * - as above, ICGx4 gates, at most four new branches a net
     - 442.7
     - 164.7
   * - ICGx4 gates, not moved
     - 467.6
     - 192.1
   * - late gates fed by their own BUFx12f from the trunk's last input
     - 507.4
     - 296.7

The last variant put nine long branches on one trunk net and delayed every
sink behind it by about 140 ps. The insertion miss needs a gate feed that
shares no net with the plain registers, such as a second spine from the
pin with its own buffers near each group of gates.

Repair and routing
------------------

.. list-table:: Stage figures (worst over the corners loaded, SS only in the tree stage)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - other
     - run time
   * - placement repair, then scan stitching (8 chains)
     - +5.5 / 0 (ideal clocks)
     - not run
     -
     -
   * - clock tree
     - -228.2 / -7,651.5
     - -58.6 / -7,188.8
     - 917 clock buffers
     - 1 min
   * - repair after the tree
     - -4.2 / -7.4
     - +4.7 / 0
     - 2,446 hold buffers, 57,101 cells
     - 2 min
   * - global route, before repair
     - -64.5
     - -10.7
     - overflow 0, 9.5% usage
     - 1 min
   * - global route, after repair
     - +1.8 / 0
     - +5.0 / 0
     - 384 more hold buffers, 407,110 um
     - 9 min
   * - detailed route
     - not measured
     - not measured
     - 0 violations, 320,895 um, 473,358 vias
     - 48 min

Global routing had no overflow at any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              ...
    Total          5912134        559650            9.47%             0 /  0 /  0

Detailed routing on eight threads converged in five passes (9,911, 1,027,
569, 40 and 0 violations), in 48 minutes and 5 h 41 min of CPU, with a
peak of 22.9 GB. The first two passes took 17 minutes each. Most of the
early markers were end-of-line keep-outs and shorts on M2::

    [INFO DRT-0199]   Number of violations = 9911.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The hold repair after the tree is the largest change in cell count: 1,602
endpoints failed hold before it, against 671 on the earlier outline's tree,
whose gated branches came later. The SDC's 8 ps of hold uncertainty and the
flow's 5 ps of margin are both in the figure.

Finish
------

The finish stage placed 628,138 fillers (FILLER and FILLERxp5 in each Vt)
on every row, wrote the final database and DEF, and streamed the GDS with
the platform's layer map. Every standard cell is an instance of the kit's
GDS cell, and only the two fakeram cells are empty::

    Design area 30310 um^2 54% utilization.
    cells 150, empty 2 (fakeram7_2048x39, fakeram_256x128), orphans 0

The design area leaves the fillers out. ``check_antennas`` ran for more
than ten minutes on the routed block without a result and was stopped, so
the stage now runs it after the files are written. The technology LEF has
no antenna rules, and sign-off reports the antenna check as not applicable.

The first sign-off start stopped in its netlist step::

    ERROR: Cannot add cell `\clk_pix_trunk_0' because a signal with the
    same name was already created

The tree script gave each trunk buffer the name of the net it drives. It
now names them ``clkbuf_pix_trunk_N`` on ``clknet_pix_trunk_N``. In this
run's final database the three buffers were renamed in place, and the DEF
and GDS written again from it. The wires did not change.

Sign-off
--------

The run (``signoff run`` on a copy of the configuration that points at
this run's files, ``-j 8``) was still going when this record was written.
Of the checks that had finished, these passed: lock, size, structure,
design, crossings, bench, equiv, placement, coverage, grid, parasitics,
corners, lvs, power, constrained, exceptions, sdc, gatesim and macros.
``antenna`` was not applicable. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause as far as seen
   * - electrical, slew
     - 6,355 pins over at SS, worst 270.5 ns at ``SE`` pins
     - the scan enable net is not buffered
   * - electrical, port buffers
     - 11 ports with no buffer (``in_valid``, resets, scan pins)
     - no port buffering in the flow
   * - slack, setup func SS
     - -21.6 ps, 9 endpoints, SRAM read data into ``row_word``
     - extracted wires on the channel path
   * - slack, hold func SS, TT, FF
     - -9.8, -3.7 and -10.6 ps, worst FF into a fakeram ``wd_in``
     - 5 ps of margin was not enough after extraction
   * - slack, shift mode
     - ``scan_out[7]`` output setup -2.65 ns, ``scan_in`` hold -69 ps
     - scan paths were not repaired in the shift mode
   * - clocks, slew at TT
     - 168.2 ps against 60 at 18 ``row_word`` clock pins
     - a leaf net overloaded by the branch moves
   * - rtl, registers
     - 224 of 6,850 registers differ from the RTL
     - not diagnosed yet; the netlist is the synthesis of the current RTL
       (the same file as the main build), so it is not an older netlist,
       and the bench passes on both netlists in gatesim

The clock latency, skew and port-register checks of the clocks group
passed. The run stopped before routing, IR drop, DRC and the mutants
reported, so those checks have no result yet.

Not checked
-----------

- Repair and global routing ran with both FF releases of the RVT simple
  cells loaded (``211120`` and ``250407``). The settings now load only the
  release that matches the SS views, so the next run may move the hold
  figures by a few ps.
- No timing was taken from extracted parasitics inside the flow. The
  figures above rest on placement or global-route parasitics.
- ``check_antennas`` finds nothing because the technology LEF has no
  antenna rules. No antenna was judged in the GDS.

.. image:: ../doc/images/routed.png
   :width: 400

