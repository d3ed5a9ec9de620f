Synthesis script
================

The flow maps the block with ABC. ABC's speed and area scripts were compared
on the first complete RTL (21 taps), both with ``SYNTH_ARGS = -noabc`` and an
empty adder map, at SS with ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - run
     - script
     - cells
     - cell area, macros aside (um2)
     - SLVT cells
     - worst setup slack (ps)
   * - ``synth-21-speed``
     - speed (``ABC_AREA = 0``)
     - 50,672
     - 6,473
     - 13.9%
     - -95 (316 endpoints, hash and pre-scaler)
   * - ``synth-21``
     - area (``ABC_AREA = 1``)
     - 56,392
     - 6,855
     - 17.6%
     - +18.5

The area script maps for delay at the clock period and then recovers area,
so it met the period where the speed script did not, and it was kept. The speed
run used RTL from a few minutes earlier, so the comparison is close rather
than exact. The SLVT share grows with repair against its 28% limit and is
checked again at each placement.
