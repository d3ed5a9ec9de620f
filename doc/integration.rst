Mauchline-SR integration notes
==============================

Mauchline-SR is one flat ASAP7 block, ``mauchline_sr``, with eight fakeram
macros inside. It sits on the main video path between the frame-buffer
reader on its west edge and the compositor on its east edge, and software
reaches it through a register port on its south edge. These notes give what
the chip must provide around it and what the hand-off views contain. The
ports and registers are specified in the interface notes, and the design in
the design specification. Figures name the run that made them (runs table
in ``runs/``), and a figure that rests on the typical-only SRAM views is an
estimate.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the final
database, which is the ECO stage's result taken through the finish stage.
``make signoff`` builds them too. The LEF and the two Liberty models of
main's layout (signoff-7, not released) are committed under ``views/``, and
sign-off proves that they equal the rebuilt ones. Those of release 1.0 are
the files of ``views/`` at commit b556faa (signoff-5), and those of release
1.1 are in ``views/1.1/``. In signoff-7 the GDS is 187 MB, the LEF 22 kB,
each Liberty model 102 kB, the netlists 5.9 MB and 48 MB, and each SPEF 84
MB.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mauchline_sr.gds``
     - the block's layout with every standard cell as an instance of the
       kit's own GDS cell. The kit has no layout for the fakeram macros, so
       their eight instances (six ``fakeram7_2048x39``, two
       ``fakeram_256x128``) point to empty cells, and the chip must supply
       the SRAM layouts. The routing to the macro pins is in the top cell.
   * - ``mauchline_sr.lef`` (committed)
     - abstract: the 201.906 x 281.88 um outline, every signal pin on its
       layer, VDD and VSS on the 19 M7 straps each, and obstructions over
       the whole core on M1 to M7. Nothing of the block is above M7.
   * - ``mauchline_sr_ss.lib``, ``mauchline_sr_ff.lib`` (committed)
     - timing models at SS and FF, each written in a session with only
       that corner's libraries and the extracted SPEF, from the functional
       SDC without its port driver and port load
   * - ``mauchline_sr.v``, ``mauchline_sr_power.v``
     - final netlist, without and with the supply-only cells (fillers, taps,
       end caps) and supply pins
   * - ``mauchline_sr_ss.spef``, ``mauchline_sr_ff.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so both
       files carry the same values
   * - ``mauchline_sr_func.sdc``, ``mauchline_sr_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out with
       the port budgets' reference registers resolved to pins
   * - ``mauchline_sr_ss_clock.txt``, ``mauchline_sr_ff_clock.txt``
     - the mean clock insertion of the registers, for the top level's tree

``make views-check`` compares each model with the block's own extracted
timing at the same corner: setup and hold at every stream and register
input, and clock-to-output at every output, both edges, with zero port
delays, a 10 fF load, no uncertainty and no derates on both sides. The
tolerance is 0.5 ps at the inputs and 3 ps at the outputs, because the model
lumps the load at the output buffer and leaves out the short wire to the pin,
which makes its clock-to-output up to 2.3 ps early. The check also compares
the LEF with the database. Reset and scan pins are left out, because the SDC
bounds them by exceptions and not by budgets.

Points that the models do not carry:

- No derate and no uncertainty. The chip applies its own on-chip variation
  to the block's arcs.
- One clock-to-output arc for each output, from the latest path. The
  earliest edge at an output comes sooner, by the differences in the table
  of earliest clock-to-output below, so a hold check at the top against the
  block's outputs is optimistic by that much.
- The setup arcs of the reset and scan pins come from their
  ``set_max_delay`` bounds. The chip must constrain those pins as the
  block's SDC does.

Release 1.1
-----------

Release 1.1 is ECO 1, made on release 1.0's routed database. A window at
strength level 0 now takes bucket 0 of its phase (design specification,
Hash). For the chip this means:

- Nothing changes at the ports, pins, LEF abstract or clocks. The ECO's
  sign-off holds ports, pins, pin order, outline, placement and clock tree
  to release 1.0's final database of signoff-5, and no cell of release 1.0
  moves.
- Software must load a kernel table trained for the buckets of release 1.1.
  A table of release 1.0 still loads and runs, but its strength-0 entries
  other than bucket 0 are not read (interface notes, Kernel entries). With
  ``STRENGTH_1`` at 0 the block buckets exactly as release 1.0.
- The views of release 1.1 were built by the targets of commit a4578cc
  from the ECO's final database, by release 1.0's rules. Their LEF and
  both Liberty models are committed under ``views/1.1/``, and release 1.0's
  stay in ``views/``. On main, ``make views`` builds the views from the
  final database. The LEF of release 1.1 is byte-identical to release
  1.0's, and the timing models differ by at most a few thousandths of a
  picosecond in some input arcs. The sizes are release 1.0's to within
  0.1% (signoff-6: GDS 190,365,880 bytes, netlists 6,069,064 and
  47,379,859, each SPEF 86,138,454 bytes).

Earliest clock-to-output
~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models give each output the clock-to-output
arc of its latest path. OpenSTA's ``write_timing_model`` fixes the max
analysis and cannot write the earliest arc, so ``make output-timing``
measures the earliest and the latest path at every output, in each corner's
own session, and tabulates the largest difference of each port. It reads
the final database, as ``make views`` does. The gap is in the
clock tree to the port registers, because the early analysis takes each
load pin's capacitance at the low end of its Liberty range. On main's
layout the gap of ``in_ready``, ``out_valid`` and ``cfg_ack`` is also the
reset synchronizer's path through their AND gate, which is their latest
path. Release 1.0's figures were measured on signoff-5's database, and
main's on signoff-7's, with ``make output-timing``.

.. list-table:: Earliest clock-to-output, ahead of the model's arc (ps)
   :header-rows: 1

   * - output
     - 1.0, SS
     - 1.0, FF
     - 1.1, SS
     - 1.1, FF
     - main, SS
     - main, FF
   * - ``in_ready``
     - 27.4
     - 16.3
     - 27.4
     - 16.3
     - 76.0
     - 46.7
   * - ``out_eol``
     - 31.6
     - 18.7
     - 31.6
     - 18.7
     - 30.3
     - 18.0
   * - ``out_sof``
     - 31.3
     - 18.5
     - 31.3
     - 18.5
     - 30.3
     - 18.0
   * - ``out_valid``
     - 32.5
     - 18.6
     - 32.5
     - 18.6
     - 233.3
     - 170.3
   * - ``out_data``
     - 32.3
     - 19.0
     - 32.3
     - 19.0
     - 32.2
     - 18.9
   * - ``cfg_ack``
     - 10.5
     - 5.2
     - 10.5
     - 5.2
     - 70.1
     - 36.2
   * - ``cfg_rdata``
     - 13.8
     - 6.6
     - 13.8
     - 6.6
     - 15.4
     - 7.3

The figures of release 1.1 were measured by the targets of commit a4578cc
on eco1-dev-2's final database, whose DEF signoff-6 rebuilt byte for byte,
and equal release 1.0's. A hold check at the top must take the model's arc
less these differences.

Main's layout (not released)
----------------------------

Main places and routes release 1.1's function, with the two port repairs
of the interface notes, in the same outline, pins and power grid, with the
flow that release 1.2 started (run record, Port repairs). It is not
released. What the chip can rely on, as checked on signoff-7:

- Ports, pins, pin shapes, pin order, supply pins and the outline are
  release 1.1's. ``make lef-compare`` checks the abstract against
  ``views/1.1/mauchline_sr.lef`` and passed on signoff-7.
- The LEF's obstructions cover the whole die (0 0 201.906 281.88) on every
  layer that the block uses, where release 1.1's ended at 280.931 um. The
  chip still routes over the block on M8 and M9 only.
- The clock files' mean ``clk_pix`` insertion is 258.0 ps at SS and 179.9
  ps at FF, against release 1.1's 264.2 and 187.7 ps (``make
  clock-mean``). The compositor's clock follows the new mean.
- The netlist and both Liberty models change, since every cell is placed
  and sized again. The netlist holds ASAP7's ``xp`` cells, the hold cells
  HB1 and HB4 among them, which the chip's timing and LVS set-up must read
  from the same libraries as the other cells.
- ``in_ready``, ``out_valid`` and ``cfg_ack`` pass an AND gate with their
  domain's synchronized reset, so each model's arc for them is the latest
  path, which comes from the reset synchronizer, and their earliest path
  from the port register is up to 233.3 ps ahead of it (``out_valid`` at
  SS, table below).

Pins
----

The tables below are written by ``make pin-map`` (``scripts/pin_map.tcl``)
from the final database and the scan order stage's chain file, here those of
signoff-7. Positions are pin centres in um from the die's SW corner, along
the edge: from the west edge for pins on the south edge, and from the south
edge for pins on the west and east edges. Every signal pin is a 0.024 x
0.084 um rectangle at the die edge, and the bits of a bus stand 0.768 um
apart, bit 0 first.

.. include:: integration_pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - what the chip provides
   * - ``clk_pix``
     - 1.188 GHz, from the SoC's clock root at the block's SW corner
   * - ``clk_cfg``
     - 200 MHz, asynchronous to ``clk_pix``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 0 in functional mode. In shift both clock pins carry the 100 MHz
       shift clock.

The block's own tree is built and balanced inside it. Its insertion delay
from each clock pin to the registers, which the chip's tree must allow for,
is:

.. list-table:: Mean insertion of the registers (signoff-5, from the views' clock files)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk_pix``
     - 264.2 ps
     - 187.7 ps
   * - ``clk_cfg``
     - 84.9 ps
     - 56.1 ps

At SS the project's clock report on the extracted final database gives
``clk_pix`` a latest register or SRAM pin at 315.8 ps, a skew of 40.1 ps
and the port registers within 8.0 ps of the mean (signoff-5).

The east port meets the compositor on the same clock because the block's
insertion is capped at 350 ps at SS. The compositor's registers should be
clocked at the block's mean register arrival at ``clk_pix`` plus the pin's
own arrival, so that the port budgets below hold as they were signed off.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, as
the block's SDC sets them with ``at_mean_arrival``.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay
     - output delay
     - clock
   * - input stream
     - west
     - 380 ps
     - 380 ps (``in_ready``)
     - ``clk_pix``
   * - output stream
     - east
     - 420 ps (``out_ready``)
     - 340 ps
     - ``clk_pix``
   * - register port
     - south
     - 2.0 ns
     - 2.0 ns
     - ``clk_cfg``
   * - scan
     - south
     - 4.0 ns
     - 4.0 ns
     - shift clock

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load,
and every port has a buffer of its own inside the block.

``make port-slack`` (``scripts/port_slack.tcl``) reads the table below on
the final database, with the finish stage's extraction. The figures of
release 1.1 were measured by the targets of commit a4578cc on the ECO's
final database of eco1-dev-2. The ECO left every stream port path as it
was.
On signoff-5's database the same script reads signoff-4's FF figures
exactly and its SS figures within 0.8 ps.

.. list-table:: Stream port slack of release 1.1 (eco1-dev-2's final database), functional constraints, finish stage's extraction
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - east outputs (``out_*``)
     - +271.6 ps
     - +127.4 ps
     - +376.8 ps
     - +64.3 ps
   * - ``out_ready`` in
     - +56.8 ps
     - +63.0 ps
     - +219.3 ps
     - +16.5 ps
   * - west inputs (``in_*``)
     - +63.7 ps
     - +69.2 ps
     - +239.6 ps
     - +15.8 ps
   * - ``in_ready`` out
     - +208.6 ps
     - +196.4 ps
     - +325.4 ps
     - +91.6 ps

The closest east path is ``out_ready`` into the output port's clock-gate enable (``u_out_port.u_gate_head``), +56.8 ps at
SS.

.. list-table:: Stream port slack of main's layout (signoff-7's final database), functional constraints, finish stage's extraction
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - east outputs (``out_*``)
     - +86.1 ps
     - +131.6 ps
     - +222.8 ps
     - +68.4 ps
   * - ``out_ready`` in
     - +53.7 ps
     - +70.8 ps
     - +221.8 ps
     - +22.4 ps
   * - west inputs (``in_*``)
     - +24.2 ps
     - +75.1 ps
     - +203.3 ps
     - +25.8 ps
   * - ``in_ready`` out
     - +102.2 ps
     - +226.8 ps
     - +272.4 ps
     - +107.3 ps

On main's layout the closest east output is ``out_valid``, whose latest
path comes from the pixel side's reset synchronizer through the AND gate
(sign-off: +87.9 ps at SS). The closest path of all is a west input, +24.2
ps at SS.

Resets
------

``rst_pix_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each must be held for at least three cycles of its own clock with the clock
running. Both edges of each pass a two-stage synchronizer, and the domain is
then reset synchronously, because ASAP7's scan flops have no asynchronous
reset. Counting rising edges of the domain's clock from the first one after
the pin falls (``E1``), the domain enters reset at ``E3``, the first edge at
which its registers take their reset values, or at ``E4`` where the pin
falls close to an edge. The ports and the register port work normally until
then. From that edge until the domain has left reset, ``in_ready`` and
``out_valid`` (pixel side) or ``cfg_ack`` (register port) are 0, so no pixel
moves and no transaction ends. The domain leaves reset at the third rising
edge after the pin rises, or the fourth close to an edge, and those outputs
can be 1 from the cycle after it.

- After ``rst_pix_n``, the block is paused and idle. The kernels in the
  macros are kept, and the other pixel-side registers take their reset
  values.
- A request presented before the register port enters reset that has no
  ``cfg_ack`` by then is a transaction cut by the reset.
- After ``rst_cfg_n``, the register port takes a request from the first
  cycle after its domain leaves reset. A request in the first cycle after
  either reset is carried out once and acknowledged once.
- A reset of one side during a register transaction has the outcomes given
  in the interface notes (Resets).

Software loads the kernels (256 entries of eight words), the pre-scaler
taps, the hash thresholds, the blend table and the frame size, and then
clears the pause bit. To change any of them later, it sets the pause bit,
waits for the idle bit, writes, and clears the pause bit again. A write of
the filter state at any other time is refused and flagged in the status
register.

Scan
----

Eight chains are stitched in the layout: seven on ``clk_pix`` and one on
``clk_cfg``. ``scan_en`` high selects shift in every flop, and every clock
gate is then open. The chains are listed with the pins above. ``scan_in``
and ``scan_out`` each have a buffer at the port. Chain 7 runs on
``clk_cfg``, so the tester must clock both pins. No chain ends on a
synchronizer's first stage.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS, 19 each, 0.544 um
wide at a 10.8 um pitch). The chip's M8 and M9 grid runs over the block and
feeds those straps where its M8 straps cross them, and M8 and M9 carry no
signal of the block. The static drop is judged from feed points where M8
straps, 25 um apart for each rail, cross the block's M7 straps. The chip must
keep its M8 straps over the block at that pitch or closer, and its own grid
budget sits on top of the block's share.

.. list-table:: Power and static drop (signoff-5, sign-off's power and IR checks, estimates)
   :header-rows: 1

   * - figure
     - value
   * - power at the throughput workload, TT
     - 69.7 mW, of which the macros 49.8 mW and the clock 9.0 mW
   * - worst static drop, VDD
     - 0.84% (5.90 mV) against 3%
   * - worst static drop, VSS
     - 0.77% (5.38 mV) against 3%

The workload is the bench's throughput run, and the activity comes from a
simulation without cell delays, so glitch power is left out.

For the drop analysis the macros are taken at 2.5 mW for each 2048x39 and
4 mW for each 256x128, since the fakeram views carry no power data.

Estimates and what sign-off did not judge
-----------------------------------------

- The fakeram Liberty views are typical only. Every slack, clock and power
  figure that touches a macro pin rests on them, with a 10% derate, and is an
  estimate.
- The fakeram GDS cells are empty, so DRC and LVS saw the macros as black
  boxes with their LEF pins.
- Sign-off does not compare the block's Liberty models with its layout. The
  project's view check does, at SS and FF, within the tolerances above.
- The models carry no derate or uncertainty, and their output arcs are the
  latest paths only.
