Clock-tree trial on the first placement
=======================================

``clk_pix`` enters at the SW corner and must reach 5,129 registers and eight
SRAM clock pins within 350 ps, with 80 ps of skew and the port registers
within 30 ps of the mean arrival, at SS. 1,198 registers sit on the plain
clock, and the rest behind 42 leaf clock gates (4 to 288 registers each).
``clk_cfg`` has 133 registers near the register port.

The trees were built on a copy of the legalized placement
(``detail_place.odb`` of 2026-12-20 16:37:18 UTC, sha256 ``9f5eda1c...``),
taken before placement was rebuilt at 16:53. The stage is ``make cts-trial``
and the figures come from ``make clock-report``. Every figure is a late
arrival at SS with the SDC's derates and placement parasitics (M5 clock
wire), so all are estimates until routing. The macro clock pins load their
branches with the typical-only SRAM view (25 fF each), so the macro arrivals
are estimates on that view too.

The tree
--------

- A trunk of BUFx12f buffers (LVT) runs from the pin towards the centre of
  the ``clk_pix`` sinks (113, 77 um), one buffer at the pin and one about
  every 65 um.
- The tree builder gets the trunk's end net, the 42 gate output nets and
  ``clk_cfg`` as roots. It places the leaf gates on one small tree and the
  plain registers on another, both from the trunk's end.
- The SRAM clock pins are taken off before the build. Each gets a BUFx12f
  beside its clock pin, fed from the input net of the nearest register leaf
  buffer. The 24 read-data registers that placement put up the macro
  channels (up to 150 um north of the band) ride on the same branch.

Runs
----

.. list-table:: ``clk_pix`` at SS, placement parasitics
   :header-rows: 1

   * - run
     - insertion (ps)
     - skew (ps)
     - port spread (ps)
     - hold WNS / TNS (ps)
     - setup WNS (ps)
   * - before the tree (ideal)
     -
     -
     -
     - -7.9 / -247
     - -612.5
   * - 1: trunk of 4, plan as written
     - 509.3
     - 174.3
     - 21.4
     - -358.9 / -17,476
     - -606.7
   * - 2: trunk of 3, channel registers moved
     - 371.8
     - 118.8
     - 43.9
     - -270.7 / -13,646
     - -606.7
   * - 3: gate branches balanced
     - 439.0
     - 136.9
     - 21.9
     - -43.3 / -1,552
     - -629.3

No run meets the limits. Run 3 is the committed script. ``clk_cfg`` came out
at 119.4 ps insertion, 8.3 ps skew and 4.3 ps port spread in every run.
Setup was already 612 ps short before the tree, on the kernel and
register-port paths, so the tree moves it little.

Run 1
~~~~~

The latest sinks were three leaf buffers of read-data registers at
x = 127 um, y = 195 to 267 um, up the pin channel between the third and
fourth grid-line macros::

    6   43.6   20.1   25.2 1132.1 ^ clkbuf_4_10__f_clk_pix_trunk_3_regs/Y (BUFx12f_ASAP7_75t_L)
    4    4.5   28.6  155.0 1287.1 ^ clkbuf_leaf_35_clk_pix_trunk_3_regs/Y (BUFx8_ASAP7_75t_L)

The 24 channel registers also pulled the register tree's root into the
macro band (125, 135 um). The trunk's last buffer and the tree builder's two
root buffers (``clkbuf_regs_0_``, ``clkbuf_0_...``) all sat at the tap and
cost 112 ps between them. The channel registers were then moved onto the macro
branches and ended the trunk one stage early, at the builder's root.

Run 2
~~~~~

The plain registers dropped to 253 to 304 ps, but the gated ones stayed at
290 to 372 ps. The log shows why::

    [WARNING CTS-0179] No paths found for pin u_line_grid.g_macro\[2\].u_sram.rd_hold\[26\]_reg/CLK.
    [INFO CTS-0036]  inserted 0 delay buffers

The builder's latency balancer only follows clock paths that start on the
root net it was given, and with the clock defined on the port it finds none
below the trunk. For the build, run 3 defines ``clk_pix`` at the trunk's
end and reads the SDC again afterwards. The gate tree also takes clusters of
10 gates within 100 um in place of the defaults (4 and 50 um), which are
sized for SRAM pins.

Run 3
~~~~~

The balancer inserted 4 delay buffers. The plain and gated means now agree
(353 ps each), and hold TNS fell from -13,646 to -1,552 ps, but the plain
registers were delayed to meet the gated ones instead of the reverse::

    CLOCK clk_pix.earliest 302.1 ps
    CLOCK clk_pix.mean 349.5 ps
    CLOCK clk_pix.insertion 439.0 ps limit 350.0 FAIL
    CLOCK clk_pix.skew 136.9 ps limit 80.0 FAIL
    CLOCK clk_pix.port_spread 21.9 ps limit 30.0 PASS

The registers end at 381 ps. The 439 ps sinks are the macro branches. They
hang below the leaf input net, which the delay buffers made later, and
drive 25 fF of SRAM pin plus up to 150 um of channel wire.

.. list-table:: Run 3, where the time goes (ps)
   :header-rows: 1

   * - segment
     - plain registers
     - gated registers
   * - port driver (BUFx4 in the SDC)
     - 5
     - 5
   * - trunk, 3 stages, 184 um
     - 103
     - 103
   * - tree to the gate's clock pin
     -
     - 108 to 131
   * - leaf gate
     -
     - 31 to 33
   * - tree to the register
     - 213 to 264
     - 55 to 110
   * - arrival
     - 320 to 371
     - 302 to 381

Next
----

- Shorten the gated path rather than lengthen the plain one. Feed the leaf
  gates from an upper level of a single register tree, so that the gate and
  its own tree stand in for the levels below. The tree to each gate's clock
  pin (about 120 ps) is the largest single item.
- Placement should keep the read-data registers at the channel mouths, beside
  the macro clock pins. The read data has slack, so the data can run down the
  channel instead of the clock running up it.
- The builder added 496 dummy loads, many of them SLVT inverters, which count
  against the SLVT share. ``-dont_use_dummy_load`` should be tried once the
  structure holds.

Not checked
-----------

- Hold and setup at FF, and any corner but SS. The FF views were not loaded.
- Routed or extracted clock wires. The trunk's M5 and M6 layers are only the
  estimate's, and no non-default rule or routing layer is set on the trunk.
- Clock slew and the signoff run. Neither ``signoff run --only timing`` nor
  ``--early`` was run on the tree database.
- Timing repair after the tree, and whether the port delays follow the new
  mean arrival (the SDC's ``at_mean_arrival`` is only read, not re-checked).

The report exits non-zero on a database without a tree. On the placed
database it printed ``CLOCK clk_pix.tree FAIL 1248 sinks on the port net
clk_pix, no tree``. With the limits raised for the test
(``CLOCK_INSERTION_PS=500 CLOCK_SKEW_PS=200``) it passed and exited 0 on
run 3. The stage takes under a minute on four threads (the tree builder
itself 14 to 18 s), and the report about 20 s.
