First placement at 21 taps
==========================

The first full run (``place-21``) took the synthesized netlist through the
project's floorplan, scan replacement, taps, power grid, timing-driven global
placement and legalization. The floorplan check passed (21 items): 52.99%
utilization, macro orientation and channels, pin sides, layers and scan
flops. Global routing as an estimate found no overflow (9.1% usage, M3 at
22.8%).

Placement leaves high-fanout nets unbuffered, so its own timing report
(-5,843 ps) says little. A copy was buffered (``repair_design``), and
the failing endpoints were grouped by unit:

.. list-table:: Worst setup slack at SS after buffering, placement parasitics
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
   * - ``u_cfg``, ``u_cfg`` (held fields, then bounded at 841.75 ps)
     - 863
     - -447.5
   * - ``u_window``, ``u_hash``
     - 108
     - -438.1
   * - ``u_hash``, ``u_hash``
     - 420
     - -361.7
   * - ``u_line_in``, ``u_line_in``
     - 12
     - -348.9
   * - ``u_line_grid``, ``u_line_grid``
     - 24
     - -326.7
   * - ``u_line_in``, ``u_prescale``
     - 54
     - -301.1
   * - ``u_line_grid``, ``u_window``
     - 50
     - -269.6
   * - ``u_prescale``, ``u_prescale``
     - 72
     - -261.6
   * - ``u_hash``, ``u_blend``
     - 10
     - -227.7
   * - ``u_filter``, ``u_filter``
     - 145
     - -162.9
   * - ``out_ready``, ``u_out_port``
     - 13
     - -70.0

The worst path runs from the window's edge flags through the column edge
selection and the column maximum into the hash's first register, about 30
logic levels and 1,244 ps of arrival against 793 ps required::

    Startpoint: u_window.hash_flags[0][9]
    Endpoint:   u_hash.column_max[0][3]

Synthesis had estimated +18.5 ps with ideal wires, so wires and fanout cost
300 to 450 ps on every unit. Timing repair (sizing, Vt swaps and buffering)
on the same copy reached -97.6 ps after 1,720 passes and was stopped there,
still in the hash products and the filter's carry-save levels.

The held register-port fields had been bounded at one pixel period. The
access that reads them is taken on the third ``clk_pix`` edge after their
request is launched, so they have two periods. The bound is set to 1,600 ps,
which leaves 83 ps for skew, and the frame-size check behind them then
passes.

What followed:

- ``KERNEL_TAPS`` went to 13 (sizing record).
- The RTL gets more pipeline registers where the table shows, rather than
  exceptions: a registered hash window after edge selection, split squares,
  local copies of static configuration values, and the front end's address
  and product paths.
- A placement repair stage (``place_repair``: buffering and setup repair at
  SS) was added after legalization, and the placed timing is judged there.
