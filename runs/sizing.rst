Sizing: KERNEL_TAPS
===================

The specification plans some 48,000 placed cells and lets ``KERNEL_TAPS``
move between 13 and 25 to reach it. The whole block was synthesized and placed
at the planned 21 taps first, with every unit at full size and the eight
macros at their real size.

.. list-table::
   :header-rows: 1

   * - run
     - taps
     - synthesized cells
     - placed cells (taps aside)
     - taps and end caps
     - utilization
   * - ``synth-21``, ``place-21``
     - 21
     - 56,392
     - 54,278
     - 6,962
     - 52.99%
   * - ``synth-13``, ``place-13``
     - 13
     - 51,203
     - 49,261
     - 6,970
     - 51.86%

Placement removes the 2,106 buffers that synthesis strings on high-fanout
nets, which is why it holds fewer cells than synthesis.

Synthesizing the filter alone with generic Yosys gave 7,292 cells at 13 taps,
11,750 at 21 and 13,905 at 25, about 560 cells a tap. At 21 taps the placed
block is 6,300 cells above 48,000, so every tap count above 13 moves it
further away. 13 was chosen, the lowest count accepted, estimated at about 49,800
placed cells. ``place-13`` placed 49,261 cells before repair (1,261 above
48,000), and 51,448 after buffering and setup repair. The utilization is
51.86% there, because the outline was sized from the 21-tap placement; the
outline is derived again from the placed area when the RTL is frozen. The 13-tap footprint is the diamond of radius 2 (the
centre, its four neighbours, the four diagonals and the four pixels two away
on each axis).

The bench cases are regenerated from the model for 13 taps
(``python3 model/gen_cases.py`` reads the top's parameter), and all eleven
bench runs pass at 13 taps.

Sizing again after timing closure
---------------------------------

The pipeline registers added for timing (placed timing record) changed the
arithmetic, and the cell count fell. It was measured again at 13 taps and at
18, on the same RTL (commit 11d692d).

.. list-table::
   :header-rows: 1

   * - run
     - taps
     - synthesized cells
     - placed cells before repair
     - after setup repair
   * - ``place-13-closed``
     - 13
     - 47,131
     - 45,144
     - 46,695
   * - ``place-18``, stopped after global placement
     - 18
     - 51,771
     - 49,715
     - not run

A tap now costs about 914 placed cells. The clock tree and hold repair still
add cells after placement repair: the trial on the first placement added 780
clock buffers, and hold repair adds some hundreds more. At 13 taps the final
block is therefore close to 48,000 cells, and each further tap would move it
about 900 cells above, so the block keeps 13 taps.

