Mauchline-SR design specification
=================================

Mauchline-SR is the luma detail-synthesis upscaler of the 4K120 TV SoC. It
takes 10-bit luma at up to 1920x1080 on a valid/ready stream and returns it at
twice the width and height, one output pixel per cycle of the 1.188 GHz pixel
clock. A 2x polyphase pre-scaler puts the image on the output grid, a
structure-tensor hash sorts every grid pixel into one of 64 buckets, and a
kernel chosen by the bucket and the pixel's phase adds detail. A blend stage
mixes the filtered pixel with the interpolated one, more filtered where the
neighbourhood has more range.

The block is one flat level, ``mauchline_sr``, on ASAP7 with eight SRAM
macros. The ports and registers are specified in the interface notes. This
document gives the arithmetic, the pipeline, the memories, the floorplan, the
clocking and the power grid.

Frame format
------------

The frame size register holds the input width ``W`` and height ``H``. The
output frame is ``2W`` x ``2H`` pixels, sent in raster order, with
``out_sof`` on pixel (0, 0) and ``out_eol`` on the last pixel of every row.

.. list-table:: Frame size range
   :header-rows: 1

   * - field
     - minimum
     - maximum
     - rule
   * - width ``W``
     - 48
     - 1920
     - multiple of 3
   * - height ``H``
     - 4
     - 1080
     -

The width is a multiple of 3 because the line macros hold three pixels a word.
The minimum width keeps a grid row longer than the pipeline between the
grid-line read and write, and the minimum height keeps the four-row pre-scaler
window inside one frame.

Arithmetic
----------

All shifts of signed values are arithmetic. ``clamp(v)`` limits ``v`` to
0..1023. "Round half up" of a sum ``s`` shifted by ``n`` is
``(s + 2^(n-1)) >> n``. Pixel values are unsigned 10-bit.

Pre-scaler
~~~~~~~~~~

The pre-scaler has four sets of four signed 8-bit taps: vertical phase 0 and
1 (``cv0``, ``cv1``) and horizontal phase 0 and 1 (``ch0``, ``ch1``). Taps
have 6 fractional bits, so a unit gain sums to 64. Tap ``k`` (0..3) applies to
the input sample at offset ``k - 1`` from the base position.

For input image ``I`` and grid row ``g`` (0 .. ``2H-1``), with ``r = g >> 1``
and phase ``p = g & 1``, the vertical pass gives for every input column ``c``::

    V[g][c] = clamp((sum over k of cvp[k] * I[rowclamp(r - 1 + k)][c] + 32) >> 6)

The horizontal pass gives grid pixel ``G[g][x]`` for ``x = 2c + q``::

    G[g][x] = clamp((sum over k of chq[k] * V[g][colclamp(c - 1 + k)] + 32) >> 6)

``rowclamp`` limits a row to 0 .. ``H-1`` and ``colclamp`` a column to
0 .. ``W-1``, which replicates the edge samples. The reset taps are
(0, 64, 0, 0) for phase 0 and (-4, 36, 36, -4) for phase 1 on both axes, so
even grid positions copy the input sample and odd ones interpolate halfway.

Window
~~~~~~

Every output pixel at grid position (``y``, ``x``) has a 5x5 window
``P[dy][dx]``, with ``dy`` and ``dx`` in -2..2::

    P[dy][dx] = G[clamp(y + dy, 0, 2H - 1)][clamp(x + dx, 0, 2W - 1)]

so the edge rows and columns of the grid are replicated. The hash, the blend
range and the filter all use this window.

Hash
~~~~

Gradients are central differences at the nine inner positions ``i``, ``j`` in
-1..1, scaled by 1/4 to 9-bit signed values::

    gx(i, j) = (P[i][j + 1] - P[i][j - 1]) >> 2
    gy(i, j) = (P[i + 1][j] - P[i - 1][j]) >> 2

The structure tensor sums over the nine positions::

    Sxx = sum gx^2      Syy = sum gy^2      Sxy = sum gx * gy
    a = Sxx - Syy       b = 2 * Sxy         T = Sxx + Syy

``Sxx`` and ``Syy`` fit in 20 bits unsigned, ``a`` in 21 bits signed, ``b`` in
22 bits signed and ``T`` in 21 bits unsigned.

The angle index (0..7) is the octant of the doubled orientation angle
``atan2(b, a)``, found from signs and one magnitude compare:

.. list-table:: Angle index
   :header-rows: 1

   * - ``b < 0``
     - ``a < 0``
     - ``|b| > |a|``
     - angle
   * - 0
     - 0
     - 0 / 1
     - 0 / 1
   * - 0
     - 1
     - 0 / 1
     - 3 / 2
   * - 1
     - 1
     - 0 / 1
     - 4 / 5
   * - 1
     - 0
     - 0 / 1
     - 7 / 6

The strength level (0..3) counts the strength thresholds that ``T`` reaches::

    strength = (T >= S1) + (T >= S2) + (T >= S3)

Coherence compares ``sqrt(a^2 + b^2) / T`` with a threshold, in squared form
on operands reduced by 7 bits::

    A = a >> 7     B = b >> 7     Tq = T >> 7
    coherence = (256 * (A^2 + B^2) >= C * Tq^2)

``C`` is the 8-bit coherence register, the square of the threshold in units of
1/256. A window with ``T = 0`` is coherent. The bucket is::

    bucket = 0                                        if strength = 0
    bucket = 8 * angle + 2 * strength + coherence     otherwise

A window at strength level 0 is flat and takes bucket 0 of its phase (angle
0, strength 0, incoherent), whatever its angle and coherence. Strength level
0 means that ``T`` reaches no threshold, which with the thresholds in the
usual order (``S1 <= S2 <= S3``) is ``T < S1``.

Below ``S1`` a window is flat by the software's own threshold, and its
angle is noise. A window with ``Tq = 0`` is also coherent whatever ``C`` is,
because ``C * Tq^2`` is then 0, so without the flat rule noisy flat areas
would take directional kernels. The rule acts on ``S1``, while the
``Tq = 0`` effect sits at ``T < 128``:

- With ``S1 = 0`` every window reaches strength 1, so the flat rule never
  applies.
- With ``S1`` below 128, a window with ``S1 <= T < 128`` keeps its angle and
  stays coherent. With ``S1 = 100``, a window at ``T = 110`` does.
- The ``Tq = 0`` effect is removed only while ``S1 >= 128``. The reset value
  is 256.
- A clean edge below ``S1`` is made flat too. With ``S1 = 256``, an edge at
  ``T = 201`` takes bucket 0.

Note that release 1.0 had no flat rule and spread strength-0 windows over
the angles and coherences. With ``S1 = 0`` no window is at strength 0, and
the block buckets exactly as release 1.0 did. Release 1.1 made the change as
ECO 1 on release 1.0's routed database (Release history). A kernel table
must be trained for the flat rule, since the other strength-0 entries
(``8 * angle`` and ``8 * angle + 1``, bucket 0 aside, 15 a phase) are never
read.

Kernels
~~~~~~~

The kernel entry address is ``{phase[1:0], bucket[5:0]}``, where
``phase = 2 * (y & 1) + (x & 1)`` from the output pixel's grid position. An
entry is 256 bits. The low kernel macro holds bits 127..0 and the high one
bits 255..128. Tap ``t`` is the signed 10-bit value in bits ``10t + 9 .. 10t``,
with 8 fractional bits. Bits above the last tap are stored but not used.

``KERNEL_TAPS`` (13 to 25) fixes the tap footprint. The 25 window positions
are ranked by ``dy^2 + dx^2`` and then in raster order (``dy``, then ``dx``),
and the footprint is the first ``KERNEL_TAPS`` of them. Taps are numbered in
raster order over the footprint. With 21 taps the footprint is the window
without its corners, tap 0 is (-2, -1) and tap 10 is the centre.

Filter
~~~~~~

::

    s = sum over t of k[t] * P[dy(t)][dx(t)]
    f = clamp((s + 128) >> 8)

Products are 20-bit signed and ``s`` fits in 25 bits signed. The sum keeps
its full word growth and is scaled once, by a fixed shift at the end. This is
the unconditional scaling that the reference paper on real-data DFTs by
pipelined FFT and memory-based FHT recommends for pipelined datapaths
(Section 4.2, Computational Accuracy for Fixed-Point Implementation), since a
pipeline cannot wait for a block exponent. In the same way the two kernel
banks hold the low and high halves of every entry at one address, so that one
parallel read gives the whole kernel, as the paper's partitioned data memory
gives all samples of a butterfly in one cycle (Section 3).

Blend
~~~~~

The range is the maximum minus the minimum of all 25 window pixels. Its top
four bits index the 16-entry blend table of 6-bit weights ``w``::

    w = table[range >> 6]
    out = (w * f + (64 - w) * P[0][0] + 32) >> 6

The result lies in 0..1023 because both inputs do and the weights sum to 64,
so the blend has no clamp.

Pipeline
--------

Lockstep and bubbles
~~~~~~~~~~~~~~~~~~~~

The pixel pipeline, from the input-line reads to the output register, moves
in lockstep on one enable, ``advance``. ``advance`` is high when the output
port can take a pixel on the next edge. Every pipeline register holds while it
is low, so every latency in this document is a count of advancing edges.

The pipeline walks the frame in passes. Pass ``g`` (0 .. ``2H+1``) makes grid
row ``g`` in the pre-scaler and a column of rows ``g-4`` .. ``g`` at the
window, whose centre row is ``y = g - 2``. Passes 0 and 1 only fill the grid
lines, and passes ``2H`` and ``2H+1`` only drain them. Each advancing cycle
moves one grid column into the window, so a pass takes ``2W`` advancing
cycles, and passes follow each other with no gap while their input rows are
stored.

A pass starts only when every input row that it reads is complete in the
input-line macros, so a column slot with no data (a bubble) can only fall
between passes. Bubbles and edge columns shift through the column registers
like data. Each column carries a valid tag and its edge flags (first, second,
second-to-last and last column of a row, first row of a frame) and phase
bits. The windows take out-of-row columns from in-row ones by these flags, so
a bubble or the neighbouring row's column next to an edge is never used. Only
arithmetic stages are also gated by the valid tag entering them.

A frame of 1080 rows takes ``2H + 2 = 2162`` passes of 3,840 cycles, which is
8,302,080 cycles, plus the time to store the first three input rows and the
pipeline latency. The specification's limit is 9,300,000.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input port
     - ``sr_in_port``
     - two-entry skid buffer with registered ``in_ready``, frame and row
       checks against the frame size, pause at the frame boundary
   * - input lines
     - ``sr_line_in``
     - packs three pixels to a word, writes and reads the two input-line
       macros, gives four input rows of one column to the pre-scaler
   * - pre-scaler
     - ``sr_prescale``
     - vertical pass, then horizontal pass, with row and column clamps
   * - grid lines
     - ``sr_line_grid``
     - four grid-line macros in rotation, gives a 5-pixel column each cycle
   * - window
     - ``sr_window``
     - column shift register, row and column edge selection, the hash window
       and the filter window ``D`` columns behind it
   * - hash
     - ``sr_hash``
     - gradients, tensor sums, bucket register; range and blend weight;
       centre pixel and weight delay line
   * - kernels
     - ``sr_kernel_mem``
     - two kernel macros, read per pixel and written from the register port
   * - filter
     - ``sr_filter``
     - multiply array, adder tree, round and clamp
   * - blend
     - ``sr_blend``
     - weight mix and round
   * - output port
     - ``sr_out_port``
     - registered ``out_ready``, ``advance``, two-entry output skid buffer
   * - register port
     - ``sr_cfg``
     - register port on ``clk_cfg``, handshake crossing, pixel-side
       registers, kernel staging

Hash path
~~~~~~~~~

The hash window register is edge 0. The bucket register is edge 9.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
   * - 0
     - hash window register (the window after edge selection)
   * - 1
     - gradients ``gx``, ``gy``; column maxima and minima; centre pixel
   * - 2
     - tensor sums, first carry-save levels; window maximum and minimum
   * - 3
     - tensor sums in carry-save form; range index ``range >> 6``
   * - 4
     - ``a``, ``b``, ``T``; blend weight ``w``
   * - 5
     - ``|a|``, ``|b|``, ``|A|``, ``|B|``, ``Tq``; strength
   * - 6
     - angle; ``A^2``, ``B^2``, ``Tq^2`` in carry-save form
   * - 7
     - ``A^2 + B^2``, ``Tq^2``
   * - 8
     - ``C * Tq^2`` in carry-save form
   * - 9
     - bucket register, with angle and coherence cleared at strength level 0

Kernel path
~~~~~~~~~~~

The kernel path runs from the bucket register to the output port in 9 edges,
against the specification's limit of 10.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
   * - 0
     - bucket register, drives the macro address
   * - 1
     - SRAM read
   * - 2
     - kernel word register beside the macros
   * - 3
     - kernel word register and window pixel register at the array
   * - 4, 5
     - products, in two stages
   * - 6
     - adder tree
   * - 7
     - round and clamp (``f``)
   * - 8
     - blend sum in carry-save form
   * - 9
     - blend final add, output register (``out_data``)

Window offset
~~~~~~~~~~~~~

The filter's window is taken ``D`` columns behind the hash window register,
so that the kernel word and its pixels reach the array on the same edge.
``D`` counts 9 edges from the hash window register to the bucket register and
3 from there to the kernel word register at the array, less the one register
that the pixels get at the array::

    D = 9 + 3 - 1 = 11

The hash window register holds the window of shift register position 2 one
edge late, so its centre stands for position 3, and the filter window is
centred on position 14 (``WINDOW_OFFSET`` = 11).

The centre pixel ``P[0][0]`` and the weight ``w`` are taken from the hash
window and delayed so that they reach ``sr_blend`` at edge 7 of the kernel
path, one edge ahead of ``f``. The valid tag, ``sof`` and ``eol`` flags ride
the same delay line to edge 8.

Output port and advance
~~~~~~~~~~~~~~~~~~~~~~~~

``out_ready`` is registered at the east port (``out_ready_q``)::

    advance = out_ready_q | ~out_valid

where ``out_valid`` is the output register's valid bit. When ready falls, the
pixel delivered on the next advancing edge goes to the second skid entry, so
nothing is lost and the compositor may hold ready low for any time.
``advance`` is computed one cycle early into a decision register at the east
port, and fans out from it through a buffered tree, which placement repair
builds, to the clock-gate enables. Copies of the register would be merged by
synthesis, so the tree is left to the buffering.

Sizing
~~~~~~

``KERNEL_TAPS`` sets the size. At 21 taps synthesis gave 56,392 cells and the
first placement 54,278 cells before repair, against some 48,000 planned, so
13 taps were chosen, the lowest value the requirements accept. After the timing
changes the block places 45,144 cells before repair and 46,695 after it at
13 taps, and a tap costs about 914 cells. The clock tree and hold repair add
some 1,000 to 1,500 cells more, so 13 taps stays the nearest to 48,000. The
13-tap footprint is the diamond of radius 2, and the sizing run record gives
the counts.

Clock gates
~~~~~~~~~~~

Every pipeline register group sits behind its own leaf clock gate
(``sr_clock_gate``), placed beside it. The enable is ``advance``, and for
arithmetic stages ``advance`` and the incoming valid tag. Every enable is
forced high while the pixel domain's synchronized reset is active, so that a
reset during a stall still reaches every register. In the ``shift`` mode the
test enable, ``scan_en``, opens every gate.

Front end
---------

The front end turns the input stream into one grid column per advancing
cycle and gives the hash and the filter their 5x5 windows. It has five
units: the input port, the input lines with the pass scanner, the
pre-scaler, the grid lines and the window. Everything from the scanner to
the window moves on ``advance``. Only the input port and the write side of
the input lines run on their own, since the input stream does not wait for
the output.

Stages
~~~~~~

A slot is one advancing cycle's column, either a column of a pass or a
bubble. Stages count advancing edges from the scanner's slot register.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - registers
   * - 0
     - input lines
     - scanner slot, read requests and addresses of both macros
   * - 1
     - input lines
     - column tag
   * - 2
     - input lines
     - row words of taps 0 and 1 (loaded after a phase 3 read) or taps 2
       and 3 (after a phase 0 read)
   * - 5
     - input lines
     - tails of the tap 2 and 3 words, loaded at phase 3
   * - 6
     - input lines
     - four tap pixels after the row clamps
   * - 7
     - pre-scaler
     - vertical operands (tap pixels and the taps of the vertical phase)
   * - 8
     - pre-scaler
     - vertical products
   * - 9
     - pre-scaler
     - vertical result ``V``, delay line position 0
   * - 10 .. 15
     - pre-scaler
     - delay line positions 1 to 6
   * - 13
     - pre-scaler
     - (position 4) the column at the horizontal centre tap
   * - 14
     - pre-scaler, grid lines
     - horizontal operands, grid-line read requests and read address
   * - 15
     - pre-scaler
     - horizontal products
   * - 16
     - pre-scaler, grid lines
     - grid pixel ``G[g][x]``, row words of rows g-1 .. g-4, pending grid
       write
   * - 17
     - grid lines
     - column after the row selection, with its tags
   * - 18 .. 34
     - window
     - column shift register positions 0 to 16
   * - 20
     - window
     - hash window centre at position 2
   * - 21
     - window
     - hash window register (hash path edge 0)
   * - 32
     - window
     - filter window centre at position 14, ``WINDOW_OFFSET`` = 11 columns
       behind the hash window register

Every slot carries a column tag, and the units steer by it alone.

.. list-table:: Column tag
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - the slot is a column of a pass
   * - prescale
     - 1
     - ``g < 2H``: the pass reads input rows and writes a grid row
   * - window
     - 1
     - ``g >= 2``: the centre row ``y = g - 2`` is an output row
   * - column flags
     - 4
     - grid column 0, 1, ``2W-2`` and ``2W-1``
   * - input column flag
     - 1
     - input column ``W-2`` (dropped after stage 13)
   * - phase
     - 3
     - ``x mod 6``
   * - pass
     - 2
     - ``g mod 4``; bit 0 is the vertical phase and ``y[0]``
   * - row flags
     - 4
     - ``y`` = 0, 1, ``2H-2`` and ``2H-1``
   * - tap controls
     - 4
     - macro of taps 0 and 2, and the three row clamps (stages 0 to 5 only)

Input port
~~~~~~~~~~

``in_ready`` is a register, and the two entries of the skid buffer load
straight from the pins. ``in_ready`` is set for the next cycle only when the
second entry will be empty, so a pixel taken in the cycle that the port
stops is never lost. A small state machine (waiting, in a row, padding,
dropping) applies the input checks of the interface notes to the pixel at
the head of the buffer and counts the column and row against the frame size.
It decides on a pixel as soon as the pixel reaches the head, whatever
``pause`` is, so a start-of-frame that was taken always starts its frame.

The head decides one or more cycles after a pixel was taken, and by then
``in_ready`` may have let the next one in. So a second, smaller machine
(waiting, in a row, dropping) follows the same row and frame rules at the
pins, on each pixel in the cycle it is taken, with its own column and row
counters. ``pause`` acts only through it: ``in_ready`` is held low while it
waits for a start-of-frame and ``pause`` is set, which takes ``in_ready`` low
in the cycle after the pixel that ends a frame is taken. The port reports
waiting to the idle logic only when the head machine waits with the buffer
empty. ``in_ready`` leaves the port through one AND gate with the pixel
domain's synchronized reset (Resets). The padding copies are the early
end-of-line pixel itself, kept at the head of the buffer until column
``W-1`` is sent, and ``in_ready`` is held low meanwhile. The port hands on
each pixel with flags for the last column and the last pixel of the frame.
These flags are registers beside the column and row counters, set when the
count reaches local copies of ``W - 2`` and ``H - 2``. The frame size
changes only while the block is idle, so copies one edge behind are exact.

Input lines
~~~~~~~~~~~

The write side packs three pixels into a word and places it in a pending
register with its address, which is counted on from the slot's base as the
words are packed. The pending word is written in the first cycle
in which the scanner's slot asks nothing of its macro. The third pixel of
the next word waits while a word is pending, so the input is held back only
by a full slot or a long output stall. Each slot has a full bit, set when
the last word of its row is written and cleared when the last pass that
reads the row leaves stage 0. Row ``k`` of a frame goes in slot ``k mod 6``
(macro ``k mod 2``, word address ``640 * ((k mod 6) >> 1)``), and a row can
start only in a slot that is not full.

The scanner makes the slots. A pass is ``2W`` slots long. When one ends,
the next pass starts in the following slot if the slot of its last input row
``min(r + 2, H - 1)`` is full, and otherwise bubbles are made until it is.
Passes ``2H`` and ``2H + 1`` read no input rows and start at once. A pass
frees row ``r - 1`` at its end when ``g`` is odd and ``3 <= g <= 2H - 1``,
and pass ``2H - 1`` also frees row ``H - 1``.

The pass after the current one is worked out over three advancing edges
after the current one starts: first its index and base slot, then its flags
and the slot that it waits for, and then the read requests and addresses of
its first slot. A pass is at least 96 slots long, so all of them are settled
well before the start decision reads them. Each macro also has two address
counters for the running pass, one for the phase 0 reads and one for the
phase 3 reads. The read address registers load from these registers through
one multiplexer, so no adder follows the start decision. The scanner keeps
its own copies of the frame size, which are exact for the same reason as in
the input port.

The four taps read rows ``r - 1`` .. ``r + 2``, which alternate between the
two macros. Within each group of six columns, taps 2 and 3 are read at
phase 0 and taps 0 and 1 at phase 3, one read on each macro each time, so
a macro sees two reads three columns apart. A tap whose row is clamped is
not read, and the tap selection copies its neighbour instead:

.. list-table::
   :header-rows: 1

   * - pass row ``r``
     - taps
   * - 0
     - tap 0 repeats tap 1
   * - ``H - 2``
     - tap 3 repeats tap 2
   * - ``H - 1``
     - taps 2 and 3 repeat tap 1

The phase 3 words are in place for exactly the six slots that use them at
stage 5. The phase 0 words arrive three slots early, so pixels 1 and 2 of
the old word are kept in a 20-bit tail for the last three slots. A pass
starts its reads in its own first slot, so two passes can follow with no
gap. Reads on one macro are at least three advancing cycles apart, and a
pending write fires in the cycle after the read that blocked it, so a macro
sees at most four accesses in six cycles.

Pre-scaler
~~~~~~~~~~

The vertical pass is computed for even grid columns only, and its result
register holds through the odd column after it. The delay line of vertical
results moves on every advancing edge. For grid column ``x = 2c + q`` at
position 4, the horizontal taps take ``V[c-1]``, ``V[c]``, ``V[c+1]`` and
``V[c+2]`` from positions 6, 4, 2 and 0. The column clamps pick within the
line by the flags of the column at position 4: at input column 0, tap 0
takes position 4; at ``W-2``, tap 3 takes position 2; at ``W-1``, taps 2
and 3 take position 4. Positions beyond a row's edge may hold the next
pass or a bubble and are never selected. Products are 18 bits signed, and
each axis sums four of them, adds 32 and shifts by 6 before the clamp.

Each axis registers its operands next to its multipliers: the four pixels
(for the horizontal pass, after the column clamps) and the four taps of the
phase, selected by the column's tag. The products then start from local
flip-flops, and the tap registers of ``sr_cfg`` and the clamp selection
each have a cycle of their own. The products take one edge and the sum,
rounding and clamp the next.

Grid lines
~~~~~~~~~~

The read requests and the read address are registered at stage 14 from
the tag of the column at stage 13. When a column with ``x mod 3 = 0`` is at
stage 14, word ``x / 3`` of rows ``g-1`` .. ``g-4`` is read from macros
``(g-j) mod 4``, and the four row words are loaded on the next advancing
edge, in step with ``G[g][x]`` at stage 16. Rows that are not used are not
read: none in passes 0 and 1, row
``g-4`` in passes 2 and 3, row ``g-3`` in pass 2, and row ``g-1`` in pass
``2H + 1``. The three pixels of grid row ``g`` go into a pending word,
which is written to macro ``g mod 4`` in a cycle with no read at stage 14
on that macro. Word ``w`` of row ``g-4`` is read at column ``3w``, before
word ``w`` of row ``g`` is complete.

The column is formed from the stage 16 registers and registered with its
tags at stage 17, so the window takes it straight from flip-flops. The lane
of each column (``x mod 3``) is decoded into a register at the load stage,
because it selects among 120 bits of row words. The column replicates the
edge rows:

.. list-table::
   :header-rows: 1

   * - centre row
     - dy = -2
     - dy = -1
     - dy = +1
     - dy = +2
   * - ``y = 0``
     - row y
     - row y
     - row y+1
     - row y+2
   * - ``y = 1``
     - row y-1
     - row y-1
     - row y+1
     - row y+2
   * - ``y = 2H-2``
     - row y-2
     - row y-1
     - row y+1
     - row y+1
   * - ``y = 2H-1``
     - row y-2
     - row y-1
     - row y
     - row y

Window
~~~~~~

The window is a 17-column shift register that moves on ``advance`` alone.
Positions 0 to 4 give the hash window, centred on position 2 with ``dx =
+2`` at position 0, and positions 12 to 16 the filter window, centred on
position 14. Each window replaces its out-of-row columns by the flags of its
own centre column: at the first column, ``dx = -1`` and ``-2`` take the
centre; at the second, ``dx = -2`` takes ``dx = -1``; at the second to
last, ``dx = +2`` takes ``dx = +1``; at the last, ``dx = +1`` and ``+2``
take the centre.

The hash window is registered after its edge selection (the hash window
register, 250 bits with the tags of position 2), so the fanout of the edge
flags and the column muxes end in a register and the hash starts from
flip-flops. The filter window goes to the array register unregistered.

Clock gates
~~~~~~~~~~~

Each register group of the front end has its own ``sr_clock_gate``. Tags,
scanner, delay lines, the grid column and window positions are enabled by
``advance``; the row words by ``advance`` and their load phase; the tap
pixels, operands, products, ``V`` and ``G`` by ``advance`` and the incoming
valid tag. The window is
split into four gates (positions 0 to 4 with the tags, 5 to 8 with the
delayed flags, 9 to 11, 12 to 16), and the hash window register into two
(rows 0 to 2 with its tags, rows 3 and 4), so no group exceeds about 290
flip-flops.

Frame cycles
~~~~~~~~~~~~

With an always-ready output, passes follow each other without bubbles, also
across frames, as long as the input keeps up with one row in four ``W``
cycles. A frame then takes ``(2H + 2) * 2W`` cycles plus the fill of its
first three input rows and the 20-edge latency to the hash window centre.
For 1080 rows this is 8,302,080 plus about 5,800 cycles, which is below the
9,300,000 limit.

Back end
--------

Hash unit
~~~~~~~~~

``sr_hash`` takes the hash window register at edge 0 and ends at the bucket
register at edge 9. Every arithmetic register group is clocked through its
own gate, enabled by ``advance`` together with the valid tag that enters the
stage. Bit counts are those of the RTL, before synthesis removes constant
bits of the carry-save rows.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - bits
   * - 1
     - ``gx`` and ``gy`` at the nine inner positions (9-bit signed), column
       maxima and minima (5 + 5 x 10 bits), centre pixel
     - 272
   * - 2
     - ``Sxx`` and ``Syy`` as 12 rows each, ``Sxy`` as 17 rows (21 bits),
       after four 3:2 levels; window maximum and minimum
     - 881
   * - 3
     - ``Sxx``, ``Syy``, ``Sxy`` as sum and carry rows, range index
     - 130
   * - 4
     - ``a`` (21 bits), ``b`` (22 bits), ``T`` (21 bits), ``w``
     - 70
   * - 5
     - ``|a|``, ``|b|``, ``|A|`` (14 bits), ``|B|`` (15 bits), ``Tq`` (14
       bits), the signs of ``a`` and ``b``, strength
     - 90
   * - 6
     - angle, strength, ``A^2``, ``B^2`` and ``Tq^2`` as sum and carry rows
       (30 bits)
     - 185
   * - 7
     - ``A^2 + B^2`` and ``Tq^2`` (28 bits), angle and strength
     - 61
   * - 8
     - ``C * Tq^2`` as sum and carry rows (36 bits), ``A^2 + B^2``, angle and
       strength
     - 105
   * - 9
     - bucket register ``{phase, angle, strength, coherence}``
     - 8

Each tensor sum is one carry-save tree, and all rows are unsigned:

- ``Sxy`` has 82 rows, one for each multiplier bit of the nine 9 x 9 signed
  products and a constant row. The bits that carry the sign bit of either
  operand are inverted (Baugh-Wooley), which leaves ``-2^17 + 2^9`` for each
  product, and the nine products' share is the constant row.
- ``Sxx`` and ``Syy`` have 55 rows, six for each square and a constant row.
  With ``u = x[7:0]``, a signed square is ``u^2 - x[8] * u * 2^9 + x[8] *
  2^16``. ``u^2`` takes five rows (row ``i`` holds ``x[i] * 2^(2i)`` and the
  cross terms ``x[i] * x[j]`` for ``j > i``, and rows ``i`` and ``i + 5``
  share one), and the sign terms take one row of inverted bits and the same
  constant as a product.
- The sums are taken modulo ``2^21``, which is exact because ``Sxx`` and
  ``Syy`` are below ``2^20`` and ``|Sxy|`` below ``2^20``.
- Edge 2 holds the rows after four 3:2 levels, and edge 3 the last two rows
  (five more levels for ``Sxx`` and ``Syy``, six for ``Sxy``). Edge 4 adds
  them into ``a``, ``b`` and ``T``.

``A``, ``B`` and ``Tq`` are the top bits of ``a``, ``b`` and ``T``
(arithmetic shifts by 7). Their squares are formed from magnitudes, each as
eight rows (row ``i`` holds ``x[i] * 2^(2i)`` and the cross terms
``x[i] * x[j]`` for ``j > i``, and rows ``i`` and ``i + 8`` share a row) and
four 3:2 levels. ``C * Tq^2`` takes eight rows of ``Tq^2`` and four levels.
The coherence bit is the sign of ``256 * (A^2 + B^2) - C * Tq^2`` modulo
``2^36``, which is exact because both terms are below ``2^35``. The angle's
``|b| > |a|`` compare is made at edge 6 from the edge 5 magnitudes, and the
range's column and window extremes compare all pairs of their five values at
once.

The flat rule sits in front of the bucket register. Angle and coherence are
computed as for any window, and the strength-0 term clears them as the
register loads::

    flat_8      = (strength_8 == 0)
    kernel_addr = {phase, angle_8 & {3{~flat_8}}, strength_8, coherence & ~flat_8}

The strength thresholds, ``C`` and the blend table are copied into
``sr_hash`` on every edge with ``advance`` (167 bits), so the register port's
registers have no path into the hash arithmetic. They are written only while
no pixel is in the pipeline, so a copy one edge late is always current when
a pixel uses it.

Delay line
~~~~~~~~~~

The valid tag, ``sof``, ``eol`` and ``eof`` of the hash window's centre, with
``P[0][0]`` from edge 1 and ``w`` from edge 4, ride a delay line that moves
on ``advance`` alone. The tags end at hash edge 16, which is kernel path edge
7, so they reach ``sr_blend`` on the same edge as ``f``. The centre and the
weight end one edge earlier, at hash edge 15, because ``sr_blend`` forms its
base term from them one edge ahead of ``f``. The phase rides the same line to
the bucket register. The line is two gated groups: edges 1 to 9 (162 bits)
beside the hash, and edges 10 to 16 (124 bits) along the kernel path. The
valid tag at edge 9 is ``kernel_valid``.

Kernel memory
~~~~~~~~~~~~~

``sr_kernel_mem`` drives both kernel macros with one address: the write
address while ``write`` is high, otherwise the bucket register. Both macros
are read in every cycle with ``advance`` and ``kernel_valid``, so the bucket
register always holds a pixel's address when it is read. A write puts bits
127..0 of the entry in the low macro and bits 255..128 in the high one in the
same cycle. An assertion checks that a read and a write never meet.

The kernel word register (kernel path edge 2) loads from the wrappers' read
data on advancing edges whose edge 1 valid tag is set. It is split by macro:
bits 127..0 from the low macro and ``10 * KERNEL_TAPS - 128`` bits from the
high one. Tap 12 straddles the two halves.

Filter
~~~~~~

The footprint is fixed by a constant function at elaboration. Window
positions are ranked by ``dy^2 + dx^2`` and then in raster order, the first
``KERNEL_TAPS`` are kept, and they are numbered in raster order. With 13 taps
the footprint is the diamond of radius 2, and with 25 the whole window.

Edge 3 registers the kernel word and the footprint pixels at the array, in
two gated halves of about ``KERNEL_TAPS / 2`` taps each (kernel and pixels
together, 220 and 200 bits at 21 taps). From there the whole sum is kept in
carry-save form until edge 6:

- Each product contributes ten rows of ``tap bit AND pixel``. The row of the
  tap's sign bit is inverted, and the resulting offset of
  ``-(2^19 - 2^9)`` for each tap is added once as a constant row. Every row
  is then unsigned and the sum is taken modulo ``2^25``.
- The rounding half (128) is part of the same constant row.
- Rows are ordered by weight and reduced by 3:2 compressors, three rows to
  two at each level, until two rows remain.
- Edge 4 holds the rows after all but the last six levels, in two gated
  groups. Edge 5 holds the three rows before the last level, edge 6 the sum
  of those three (``s + 128``, 25 bits), and edge 7 the clamp of its bits
  24..8 to 0..1023.

.. list-table:: Carry-save levels
   :header-rows: 1

   * - ``KERNEL_TAPS``
     - rows
     - levels
     - levels before edge 4
     - rows at edge 4
   * - 13
     - 131
     - 11
     - 5
     - 18
   * - 17
     - 171
     - 12
     - 6
     - 16
   * - 21
     - 211
     - 12
     - 6
     - 19
   * - 25
     - 251
     - 13
     - 7
     - 16

Edges 4 to 7 are gated by ``advance`` and the valid tag entering each stage,
which ``sr_filter`` carries from ``kernel_word_valid``.

Blend
~~~~~

``sr_blend`` forms ``w * f + (64 - w) * P[0][0] + 32`` over two edges, with
every sum in carry-save form, and every term and the result below ``2^16``:

- At kernel path edge 7, the base term ``(64 - w) * P[0][0] + 32`` is
  registered as two rows, with a copy of ``w``. ``64 - w`` is taken as
  ``~w + 1`` on the 6-bit weight, so the base term is eight rows: six of
  ``~w[k] AND P[0][0]``, the centre and the constant 32.
- At edge 8, the six rows of ``w[k] AND f`` and the two base rows are reduced
  to two rows and registered.
- The final add of those two rows feeds the output port, which registers bits
  15..6 of it as ``out_data`` at edge 9.

The centre and the weight therefore arrive one edge ahead of ``f`` and the
tags. The base register moves on ``advance`` alone, the edge 8 rows are gated
by ``advance`` and the incoming valid tag, and the tags move on ``advance``
alone.

Output port
~~~~~~~~~~~

The port has an output entry (kernel path edge 9) and a skid entry. Pixels
leave in order, the output entry always holding the older one.

.. list-table::
   :header-rows: 1

   * - register
     - contents
     - reset
   * - output entry
     - valid (``out_valid`` through an AND gate with the synchronized
       reset), ``out_data``, ``out_sof``, ``out_eol``, ``eof``; all but the
       valid bit behind a gate enabled while the entry is free
     - valid and flags 0
   * - skid entry
     - valid, pixel, ``sof``, ``eol``, ``eof``
     - valid 0
   * - ``out_ready_q``
     - ``out_ready`` of the last edge
     - 0
   * - decision
     - ``advance``
     - 1

On every edge the output entry is free when it is empty or ``out_ready`` is
high. A free entry takes the skid entry if that is full, else the pixel that
``sr_blend`` delivers on an advancing edge. A pixel that finds the output
entry busy goes to the skid entry. The decision register is loaded with
``out_ready | ~(out_valid | skid_valid | push)``, which is
``out_ready_q | ~out_valid`` one cycle early. This admits at most one pixel more than the output entry can
pass after ``out_ready`` falls, and the skid entry holds it. The decision
register is low while both entries are full, so nothing is lost however long
``out_ready`` stays low, and ``out_valid`` stays high with the pixel stable
until it is taken. With ``out_ready`` held high, the port passes one pixel
per cycle with the skid entry empty.

``out_ready`` itself feeds five loads at the east edge: ``out_ready_q``, the
decision register, the two valid bits and the enable of the output entry's
gate. Each takes it in the last gate before its input, so the pin's late
arrival leaves the rest of the cycle to the wire. The data and flags of the
output entry are loaded through that gate, with no select from
``out_ready``. The skid entry is behind a gate enabled by the arriving pixel. ``frame_done`` is high for one cycle, in the cycle after the
edge on which the ``eof`` pixel is taken.

Clock gate groups
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - gates
     - enable
   * - ``sr_window``
     - shift register in four groups, hash window register in two
     - ``advance`` or ``rst``
   * - ``sr_hash``
     - edges 1 and 3 to 9, and edge 2 in three groups (one tensor sum each,
       the window range with ``Sxx``)
     - ``advance`` and the stage's incoming valid, or ``rst``
   * - ``sr_hash``
     - delay line, edges 1 to 9 and 10 to 16; static copies
     - ``advance`` or ``rst``
   * - ``sr_kernel_mem``
     - kernel word, low and high halves
     - ``advance`` and the edge 1 valid, or ``rst``
   * - ``sr_kernel_mem``, ``sr_filter``, ``sr_blend``
     - valid tags
     - ``advance`` or ``rst``
   * - ``sr_filter``
     - edges 3 and 4 in two halves each, edges 5 to 7
     - ``advance`` and the stage's incoming valid, or ``rst``
   * - ``sr_blend``
     - base term and weight copy (edge 7)
     - ``advance`` or ``rst``
   * - ``sr_blend``
     - blend rows (edge 8)
     - ``advance`` and ``valid``, or ``rst``
   * - ``sr_out_port``
     - output entry data and flags
     - entry free (empty or ``out_ready``) or ``rst``
   * - ``sr_out_port``
     - skid entry
     - arriving pixel or ``rst``

The test enable of every gate is ``scan_en``. The valid bits of both
entries, the decision register and ``out_ready_q`` are on the plain clock.

Memories
--------

Read data is valid for one cycle only, because the kit's model drives X on
``rd_out`` after any edge with ``ce_in`` low. Each memory wrapper therefore
keeps a read-data register that loads on the edge after every read, whatever
``advance`` is, and gives the live ``rd_out`` in the cycle right after a read
and the held word after that. A stage that takes a macro word loads it on an
advancing edge from the wrapper's output. Reads are issued only on advancing
cycles with a known address, so a held word is never replaced before the
stage after the wrapper has taken it.

.. list-table::
   :header-rows: 1

   * - macros
     - role
     - organisation
     - accesses
   * - 2 x ``fakeram7_2048x39``
     - input lines
     - three pixels a word (bits 9..0, 19..10, 29..20; 38..30 written 0), 640
       words a slot, three line slots a macro
     - at most 4 in 6 cycles on one macro
   * - 4 x ``fakeram7_2048x39``
     - grid lines
     - one grid row (up to 1,280 words) a macro, same packing
     - one read and one write in 3 cycles
   * - 2 x ``fakeram_256x128``
     - kernel banks
     - entry ``{phase, bucket}``, low and high halves of the 256-bit entry
     - one read each advancing cycle with a valid pixel; writes only while
       idle

Input-line slots
~~~~~~~~~~~~~~~~

The six input-line slots form a ring: slot ``s`` is macro ``s mod 2`` at word
address ``640 * (s >> 1)``. Consecutive input rows take consecutive slots, so
the four rows that a pass reads lie two in each macro. Row ``k`` of a frame
goes in slot ``k mod 6``. A slot is written once the row that it held is no
longer read, which for row ``k`` is after pass ``min(2k + 3, 2H - 1)``. Four
slots feed the vertical filter, one is being written and one is slack, so
the input can run up to two rows ahead of the pass that reads it.

A pass reads each of its distinct rows once, one word every six advancing
cycles, so a macro sees at most two reads in six cycles. The write of a
packed word waits for a cycle in which its macro is not read, and the input
brings at most one word in three cycles, so a macro sees at most four
accesses in six cycles.

Grid-line slots
~~~~~~~~~~~~~~~

Pass ``g`` writes grid row ``g`` to macro ``g mod 4``, which held row ``g-4``,
and reads rows ``g-4`` .. ``g-1`` from all four. On the macro being replaced,
word ``w`` of row ``g-4`` is read before word ``w`` of row ``g`` is written,
one read and one write in three cycles. Rows of the previous frame left in the
macros are never used, because the row selection takes rows above the top of
the frame from row 0.

Kernel slots
~~~~~~~~~~~~

Both kernel macros are read on every advancing cycle whose column at the
bucket register is valid. The register port writes both macros in one cycle
only while the block is idle, when no pixel is in the pipeline, so a kernel
write never meets a pipeline read.

Register port
-------------

The register port (``sr_cfg``) takes requests on ``clk_cfg`` and carries them
out on ``clk_pix``, where every register of the map lives. A transaction
crosses as held fields with a four-phase level handshake: a request flag goes
to the pixel side and an acknowledge flag comes back, each through a
two-stage synchronizer (``sr_sync``). A third flag, ``armed``, tells the
configuration side whether the pixel side is out of reset and ready.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - reset
     - role
   * - ``cfg_req_q``
     - 1
     - ``clk_cfg``
     - 0
     - request captured at the pin
   * - ``cfg_write_q``, ``cfg_addr_q``, ``cfg_wdata_q``
     - 45
     - ``clk_cfg``
     - none
     - fields captured at the pins
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - 45
     - ``clk_cfg``
     - none
     - fields of the request in flight
   * - ``handshake_req``
     - 1
     - ``clk_cfg``
     - 0
     - request flag
   * - ``request_history``
     - 2
     - ``clk_cfg``
     - 0
     - ``handshake_req`` at the last two edges
   * - ``ack_pulse``, ``cfg_rdata``
     - 33
     - ``clk_cfg``
     - 0
     - acknowledge and read data at the pins (``cfg_ack`` through an AND
       gate with the synchronized reset)
   * - ``armed``
     - 1
     - ``clk_pix``
     - 0
     - set once the synchronized request is seen low
   * - ``handshake_ack``
     - 1
     - ``clk_pix``
     - 0
     - acknowledge flag
   * - ``pixel_rdata``
     - 32
     - ``clk_pix``
     - none
     - read data of the last access, 0 for a write
   * - register map, status bits
     - 323
     - ``clk_pix``
     - as in the interface notes
     - ``CONTROL`` to ``BLEND_TABLE``
   * - ``frames_in_flight``
     - 2
     - ``clk_pix``
     - 0
     - frames started and not yet done
   * - ``staged_valid``, ``kernel_write_addr``
     - 15
     - ``clk_pix``
     - 0
     - staged words 0 to 6 and the staged entry
   * - ``kernel_write_data``
     - 256
     - ``clk_pix``
     - none
     - staged words, word 7 loaded with the commit
   * - ``kernel_write``
     - 1
     - ``clk_pix``
     - 0
     - one-cycle write of both kernel macros

The held fields, ``pixel_rdata`` and the staged kernel words have no reset.
The held fields must stay stable for the few pixel cycles in which the pixel
side can still act on a request that a configuration reset has dropped, and
``pixel_rdata`` must stay stable while the configuration side may be taking it
across a pixel reset.

Handshake
~~~~~~~~~

On the configuration side:

- A request is taken when ``cfg_req_q``, the synchronized ``armed`` and a low
  synchronized acknowledge are seen, and ``handshake_req`` has been low for
  the last two edges. The captured fields are copied to the hold registers and
  ``handshake_req`` rises.
- The synchronized flags are looked at only from the third edge after
  ``handshake_req`` rises, because the two samples before that were taken
  before the pixel side could see the request.
- A high acknowledge ends the transaction: ``cfg_rdata`` takes ``pixel_rdata``,
  ``cfg_ack`` pulses for one cycle and ``handshake_req`` falls.
- A low ``armed`` without an acknowledge withdraws the request, since the
  pixel side has been reset and will not act on it. The master still holds
  ``cfg_req``, so the request is taken again once ``armed`` returns.

On the pixel side, an access is carried out in the cycle where ``armed`` and
the synchronized request are high and ``handshake_ack`` is low. A read loads
``pixel_rdata``, a write updates the register map, and ``handshake_ack``
rises. It falls once the synchronized request is seen low.

A transaction takes five ``clk_cfg`` cycles from the request at the pin to
``cfg_ack``. A request that the master holds through ``cfg_ack`` is taken at
the third edge after ``cfg_ack`` rises, with the fields presented in the cycle
after ``cfg_ack``.

Without the two ignored samples, a pixel reset that ends just before a new
request reaches the pixel side leaves a stale ``armed`` of 0 in the
configuration synchronizer. The request is then withdrawn although the pixel
side, armed again, carries it out, so it is carried out twice and the next
acknowledge is taken for the wrong request. This was seen in simulation, and
the settle step costs no time, because a true acknowledge cannot arrive
sooner.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
     - synchronizer
   * - ``handshake_req``
     - ``clk_cfg``
     - ``clk_pix``
     - synchroniser
     - ``u_request_sync``
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - ``clk_cfg``
     - ``clk_pix``
     - qualified
     - ``u_request_sync``
   * - ``handshake_ack``
     - ``clk_pix``
     - ``clk_cfg``
     - synchroniser
     - ``u_ack_sync``
   * - ``armed``
     - ``clk_pix``
     - ``clk_cfg``
     - synchroniser
     - ``u_armed_sync``
   * - ``pixel_rdata``
     - ``clk_pix``
     - ``clk_cfg``
     - qualified
     - ``u_ack_sync``

The held fields are loaded at the edge where ``handshake_req`` rises and are
first used two pixel cycles after it, so their paths to the pixel registers
must settle within two pixel periods (1.68 ns) less the clock skew.
``pixel_rdata`` is loaded with ``handshake_ack`` and is read at least two
``clk_cfg`` cycles later.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what happens
   * - request while the pixel side is in reset
     - ``armed`` is low, so the request is not taken. After the reset,
       ``armed`` rises and the request is carried out once.
   * - pixel reset before the pixel side acts
     - ``armed`` falls and stays low while the request is high, so the
       request is withdrawn and carried out once after the reset.
   * - pixel reset after the pixel side acts, before ``cfg_ack``
     - if the acknowledge reached the configuration side first, the
       transaction ends with the first result. Otherwise it is withdrawn
       and carried out again on the reset values. Either way there is one
       ``cfg_ack``.
   * - pixel reset after ``cfg_ack``
     - the acknowledge falls early and the port goes on as usual.
   * - configuration reset during a transaction
     - ``handshake_req`` falls and no ``cfg_ack`` is given. The pixel side
       may already have acted. A new request waits until the synchronized
       acknowledge is low.
   * - request during or right after a configuration reset
     - ``cfg_req_q`` is held at 0 during the reset, so the request is taken
       from the first cycle after it.

Resets
------

``rst_pix_n`` and ``rst_cfg_n`` are asynchronous at the pins. Each passes a
two-stage synchronizer (``sr_reset_sync``) and then resets its own domain
synchronously, since ASAP7's scan flops have no asynchronous reset. A pixel
reset clears the pipeline, the ports' stream state and every pixel-side
register to its reset value, and sets the pause bit. The kernel macros keep
their contents. A configuration reset clears the register port's own state.
The outcome of every transaction that a one-sided reset cuts is given in the
interface notes.

The synchronized reset rises after the second edge and acts at the third
(``E3`` in the interface notes). A handshake register loaded at the second
edge would still show its old value at the third, and a transfer would then
meet a port in reset. ``in_ready``, ``out_valid`` and ``cfg_ack`` are
therefore their registers ANDed with the inverted synchronized reset, so each
falls right after the second edge and is 0 at the third and at every edge
until the domain has left reset. The gate is the only logic between these
registers and their pins. It adds the reset net's delay to the
clock-to-output paths of the three pins, which keep their budgets (stream
port slack table in the integration notes).

Synthesis
---------

The block is synthesized flat by OpenROAD-flow-scripts with Yosys and the
slang front end, at the slow corner (SS, 0.63 V, 100 C). The settings follow
from the pixel clock and from the Vt and scan targets.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT is the primary flavour, so flops, tie cells and clock buffers are
       LVT. RVT and SLVT are open to the mapper.
   * - ``CORNER``
     - WC
     - the flow's default is the fast corner
   * - ``SYNTH_ARGS``, ``ABC_AREA``
     - ``-noabc``, 1
     - one technology mapping, by ABC's area script, which maps for delay
       at 841.75 ps and then sizes
   * - ``ADDER_MAP_FILE``
     - empty
     - the kit's full and half adder cells make slow carry chains
   * - ``DONT_USE_CELLS``
     - ``SYNTH_DONT_USE`` in ``flow/flow.mk``
     - given on the command line, because the platform sets its own list.
       The entries and their reasons are in the table below
   * - flop names
     - ``-nofsm``; ``splitnets`` and ``rename -wire`` before ``dfflibmap``
     - every flop is named after its register bit
       (``u_cfg.hold_addr[3]_reg``), so that equivalence pairs registers by
       name
   * - register arrays
     - ``memory_collect`` and ``memory_map`` before ``synth``
     - the front end reads an unpacked register array as a memory, and
       synth's memory passes join neighbouring elements into wide words.
       Mapped first, each element keeps its own flops and name
       (``u_hash.gradient_x[4][0]_reg``)
   * - ``keep`` on ``u_line_grid.row_source``
     - set between the coarse and fine passes
     - the four one-hot row selects hold equal bits in rotation, and a
       merged copy would load two rows of the macro read path and leave the
       rows behind it unproved against the RTL

Synthesis and the placement library keep different cells out. The
placement library (``dont_use_cells`` in ``flow/scripts/settings.tcl``) is
the one that placement, the clock tree and every repair use.

.. list-table:: Cells kept out
   :header-rows: 1

   * - cells
     - synthesis
     - placement library
     - reason
   * - ``*xp*``, ``*x1p*`` (low-drive gates such as ``NAND2xp33`` and
       ``INVxp67``, and the hold cells ``HB1`` to ``HB4``)
     - kept out
     - allowed
     - ABC maps onto the full-drive cells, and the sizing at global route
       takes cells down once their placement is known. Repair uses the
       low-drive gates and the hold cells
   * - ``SDF*``
     - kept out
     - kept out
     - scan flops are swapped in and stitched by the flow's own scan step
   * - ``ICG*``
     - kept out
     - kept out
     - clock gates are instantiated in the RTL and copied and placed by the
       flow's own clock-tree step
   * - ``DFFHQx4``
     - kept out
     - not listed
     - it has no scan twin, so every flop maps to ``DFFHQNx1`` to ``x3``,
       which the scan step swaps for ``SDFH``. No plain flop is left for
       placement

Up to release 1.1 the placement library was the platform's stock list,
which keeps out every ``xp`` and ``x1p`` cell because of their pin access.
Release 1.2's development run is the routed trial of these cells, and they
stay in the placement library only if it routes clean. The run record
(Release 1.2: area and power recovery) gives the trial's router and DRC
results.

ABC's two scripts were compared on the first complete RTL, at SS with ideal
clocks and no wires. The area script meets the pixel period, and the speed
script misses it in the hash and the pre-scaler.

.. list-table::
   :header-rows: 1

   * - script
     - cells
     - cell area (macros aside)
     - SLVT cells
     - worst setup slack
   * - speed (``ABC_AREA = 0``)
     - 50,672
     - 6,473 um2
     - 13.9%
     - -95 ps (316 endpoints)
   * - area (``ABC_AREA = 1``)
     - 56,392
     - 6,855 um2
     - 17.6%
     - +18 ps

The flow uses the area script. Placement, the clock tree and repair add to the SLVT
share, which must stay at or below 28%, so the choice is checked again at the
first placement.

The clock gates are instantiated in the RTL (``ICGx1_ASAP7_75t_L`` in
``sr_clock_gate``), and synthesis keeps them as they are. The flow infers no
gates of its own.

Clocks and modes
----------------

The constraints are written in ps and fF, one file per mode
(``constraints/mauchline_sr_func.sdc`` and
``constraints/mauchline_sr_shift.sdc``). Sign-off reads them on the flat
layout. The flow reads the functional file up to scan stitching, and from
then on ``constraints/mauchline_sr_flow.sdc``, which sources it and leaves
``scan_en`` free. The enable net is then buffered like any other net, and
the scan inputs get the shift mode's minimum delay against the clock of
their chain, so that repair covers shift hold as well. The scan outputs keep
their functional bound, which is the tighter one. The flow repairs
setup only at the functional period, because shift gives ten times the
period.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk_pix``
     - ``clk_pix``
     - 841.75 ps
     - 10,000 ps
     - 25 ps
     - 8 ps
   * - ``clk_cfg``
     - ``clk_cfg``
     - 5,000 ps
     - 10,000 ps
     - 150 ps
     - 8 ps

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.
In ``shift`` both clock pins carry the tester's clock. Cell and net delays are
derated by 5% early and late. The fakeram views are typical only, so the
macros' delays are derated by 10%, and every figure that rests on them is an
estimate. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
drives 10 fF.

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so they hold once the clock tree is built. Minimum
delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
     - mode
   * - west, input stream
     - ``in_valid``, ``in_data``, ``in_sof``, ``in_eol``; ``in_ready``
     - ``clk_pix``
     - 380 ps
     - 380 ps
     - ``func``
   * - east, output stream
     - ``out_valid``, ``out_data``, ``out_sof``, ``out_eol``; ``out_ready``
     - ``clk_pix``
     - 420 ps
     - 340 ps
     - ``func``
   * - south, register port
     - ``cfg_*``
     - ``clk_cfg``
     - 2,000 ps
     - 2,000 ps
     - ``func``
   * - south, scan
     - ``scan_en``, ``scan_in``; ``scan_out``
     - ``clk_pix``
     - 4,000 ps
     - 4,000 ps
     - ``shift``

In ``shift`` both clock pins carry the one shift clock, and each chain's
scan pins are timed against the mean arrival of its own clock, so the
``clk_cfg`` chain's pins count from ``clk_cfg``. Timed against ``clk_pix``,
``scan_out[7]`` missed its hold at FF by 14.3 ps in signoff-3, because the
``clk_pix`` registers are clocked 131 ps after the ``clk_cfg`` ones there.

Exceptions
----------

``clk_pix`` and ``clk_cfg`` are asynchronous, so no path between them is
timed as a single-cycle path, and none is cut. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` and has no hold check. The held write
flag, address and data are read by the pixel side at the third ``clk_pix``
edge after the request reaches the first synchronizer stage, so they get two
pixel periods less the skew (1,600 ps). The request, acknowledge and armed
levels and the held read data get one pixel period. No exception covers the
output-ready path or the kernel path.

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - mode
     - reason
   * - ``rst_pix_n``, ``rst_cfg_n`` to their synchronizers
     - 841.75 ps, no hold
     - both
     - asynchronous reset pins
   * - ``clk_cfg`` to ``u_request_sync``
     - 841.75 ps, no hold
     - both
     - request level into its synchronizer
   * - ``clk_pix`` to ``u_ack_sync`` and ``u_armed_sync``
     - 841.75 ps, no hold
     - both
     - acknowledge and armed levels into their synchronizers
   * - ``hold_write``, ``hold_addr``, ``hold_wdata`` to ``clk_pix``
     - 1,600 ps, no hold
     - both
     - held fields, read after the synchronized request
   * - ``pixel_rdata`` to ``clk_cfg``
     - 841.75 ps, no hold
     - both
     - held read data, taken after the synchronized acknowledge
   * - ``scan_in`` in, ``scan_out`` out
     - 841.75 ps, no hold on inputs
     - ``func``
     - static pins in functional mode; applied once the chains are stitched
   * - stream and register ports
     - 10,000 ps, no hold on inputs
     - ``shift``
     - held by the tester while it shifts; no budget in this mode

Floorplan
---------

The block is a 1.4:1 rectangle with its long side north-south. The eight
macros stand in one band along the north edge, and the logic fills the band
below them in data-flow order from west to east: input-line control and the
pre-scaler under the input-line pair, window and hash under the grid-line
pairs, the multiply array and adder tree under the kernel pair, and the blend
and output skid buffer at the east edge.

Outline
~~~~~~~

Utilization is the placed area of the cells (with scan flops, taps and end
caps) plus the macros, over the core, measured by the project's floorplan
check on the placed, scan-replaced design before timing repair. The target
is 53%, and the check allows 1.5 points either way. The core was first sized
from the synthesis area with a scan-flop allowance, placed the 21-tap design
(52.99% on a 202.446 x 283.5 um core), and then sized it again from the
placed area of the 13-tap design with its timing registers (commit 11d692d):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - macros
     - 23,131
     - 6 x 20.33 x 166.6 + 2 x 16.72 x 84
   * - placed cells, taps and end caps
     - 6,480
     - 45,144 placed cells and 6,886 taps and end caps, before repair
   * - core
     - 55,870
     - (placed cells + macros) / 0.53

The core is then 199.746 x 279.720 um, the width rounded to the 0.054 um
site and the height to the 0.27 um row. The die adds 1.08 um (four rows) on
every side, 201.906 x 281.880 um (56,913 um2). The placed design measures
52.99% (``place-13-53``), and 53.45% after placement repair. The final figure
after the clock tree and routing is reported beside it. The macro band needs
195.42 um of the core's width for the macros and their channels, which
leaves 1.44 um between the pairs.

The outline is frozen with the RTL. The floorplan settings give the core and
die sizes as numbers, so a later netlist, ECO or synthesis change cannot move
them, and the floorplan check fails when the database's core or die differs
from them by more than 1 nm. The sign-off limits hold the die area to 56,900
to 56,914 um2.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - pair, west to east
     - macros
     - orientation
     - channel
   * - input lines
     - ``u_line_in`` banks 0, 1
     - R180, MX
     - 8 um
   * - grid lines
     - ``u_line_grid`` banks 0, 1
     - R180, MX
     - 8 um
   * - grid lines
     - ``u_line_grid`` banks 2, 3
     - R180, MX
     - 8 um
   * - kernel banks
     - ``u_kernel_mem`` high, low
     - R180, MX
     - 16 um

The fakeram LEF puts every signal pin on the macro's west edge, with
``rd_out`` at the bottom and ``wd_in``, ``addr_in``, ``we_in``, ``ce_in`` and
``clk`` above it. R180 turns the west macro of a pair so that its pins face
east, and MX flips the east macro so that its pins stay on the west edge.
Both then have the clock, address and write pins at the south end, next to
the register tree, and the read data at the north end, from where it returns
down the channel. The 2048x39 clock pin lands 1.9 um above the macro's south
edge and the 256x128 one 0.4 um above it.

- The 2048x39 macros are placed flush with the core's north edge. The kernel
  pair stands at the south end of the band, so that the kernel word leaves
  its channel next to the array. The area north of the kernel pair (about
  49 x 80 um) is reached only through that channel, so it has no rows and
  takes no cells.
- The kernel channel carries about 490 nets (256 write-data bits, the 130
  read-data bits in use at 13 taps, addresses and controls) and is 16 um wide. The
  other channels carry about 180 nets each and are 8 um wide. With 2 um keep-outs
  on each side, each channel keeps 4 um (12 um for the kernels) of rows for
  the macros' hold buffers.
- The pairs stand back to back with equal gaps, 1.44 um with this core,
  too narrow for rows. The floorplan fails if the gap falls below 1 um.
- Global placement keeps logic out of the channels (soft blockages) and
  holds the 12 um below each channel mouth at half density, which leaves
  room for about five hold buffers on each macro input (50 ps at every
  corner). The read-data registers of two grid-line macros are still drawn
  to ``rd_out`` and end up in the channel rows at its north end. Without the
  soft blockages the channels fill with logic and the slack after buffering
  is 125 ps worse.
- Macros are placed with their pins on the M4 tracks and their origin on the
  manufacturing grid. The flow stops on a macro outside the core, off the
  grid or overlapping another, and on a role whose instances are not found.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position (fraction of the edge from its south or west end)
     - layer
   * - ``in_*``
     - west
     - 0.10 to 0.45
     - M4
   * - ``out_*``
     - east
     - 0.10 to 0.45
     - M4
   * - ``clk_pix``, ``rst_pix_n``
     - south
     - 0.00 to 0.03, ``clk_pix`` at the SW corner
     - M5
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - south
     - 0.35 to 0.68, in that order
     - M5
   * - ``scan_*``
     - south
     - 0.72 to 0.88
     - M5

Pins are placed in bus order at 0.768 um. Signals use M2 to M7, and M8 and
M9 are left to the chip's grid.

Clocking
--------

``clk_pix`` enters at the SW corner, under the SoC's clock root. A placed
trunk of clock buffers on M5 and M6 runs from the pin to the centre of the
logic band, about 160 um away, and a balanced tree runs from there to the
leaf clock gates. Every gate output is listed for the tree builder. The
macros' clock pins are taken off the tree builder's macro tree and hang on
the register tree, since a separate macro tree clocks SRAMs well before their
flops. The farthest sinks, in the band's NE corner under the kernel pair and
at the east port, are about 310 um from the pin.

Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
51 ohm/um. The budget below is at SS (0.63 V, 100 C) with LVT buffers, from
the Liberty delays at the stated loads.

.. list-table:: Insertion delay budget, ``clk_pix``
   :header-rows: 1

   * - segment
     - assumption
     - delay (ps)
   * - pin driver
     - BUFx4 driving cell at the port
     - 25
   * - trunk
     - three BUFx12f, about 55 um of M5 and M6 each (24 ps a stage, 5 ps of
       wire)
     - 85
   * - tree
     - three levels from the band centre, up to 160 um (33 to 40 ps a level,
       10 ps of wire)
     - 120
   * - leaf gates
     - ICGx3 with about 32 flops on its net (46 ps at 14 fF, 10 ps more at
       the full load)
     - 55
   * - total
     -
     - 285
   * - margin
     - against 350
     - 65

.. list-table:: Skew budget, ``clk_pix``
   :header-rows: 1

   * - source
     - skew (ps)
   * - tree imbalance between leaves
     - 30
   * - gated against ungated branches
     - 25
   * - 5% derate on the unshared part of the tree (about 100 ps)
     - 10
   * - total
     - 65
   * - margin against 80
     - 15

The gate size matters more than any other entry. ICGx1, which the clock gate
wrapper instantiates now, takes 88 ps at 14 fF and 220 ps at 40 fF. The
current netlist has 42 gates for 5,258 flops (125 flops a gate), so each gate
drives a buffered net, which adds a tree level (about 35 ps) and leaves about
30 ps of margin. The budget holds if the gates are ICGx3 or larger and carry
some 32 flops each, as planned. Registers on port paths are also kept within
30 ps of the mean arrival. A clock-tree trial on the first placement measures
insertion and skew with the project's own script.

``clk_cfg`` enters by the register port in the middle of the south edge and
clocks only the register port. Its tree is small and not budgeted.

Clock-tree trial
~~~~~~~~~~~~~~~~

The budget below is the clock-tree trial on the first placement (run 3 of
the clock-tree trial record). Every figure is a late arrival at SS with the SDC's
derates and placement parasitics, so it is an estimate until the tree is
routed. The macro branches rest on the typical-only SRAM view.

.. list-table:: ``clk_pix`` insertion, worst gated register (ps)
   :header-rows: 1

   * - segment
     - measured
   * - pin driver (BUFx4 in the SDC)
     - 5
   * - trunk, 3 BUFx12f stages over 184 um
     - 103
   * - tree from the trunk's end to the leaf gate
     - 108 to 131
   * - leaf gate (ICGx1)
     - 31 to 33
   * - tree from the gate to the register
     - 55 to 110
   * - worst register
     - 381
   * - worst SRAM clock pin
     - 439
   * - margin against 350
     - -89

.. list-table:: ``clk_pix`` skew (ps)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - plain registers
     - 320 to 371
     -
   * - gated registers
     - 302 to 381
     -
   * - skew over registers and SRAM pins
     - 137
     - 80
   * - port registers against the mean (349.5)
     - 21.9
     - 30

The trunk costs about 34 ps a stage, and the 42 gates sit four tree levels
below its end. The margin must come from the gated path. If the gates hang
two levels below the trunk's end (about 60 ps) and the read-data registers
are placed at the channel mouths, the worst register would arrive at about
310 ps, which leaves 40 ps against 350. That estimate has not been run yet.
``clk_cfg`` measured 119 ps of insertion and 8 ps of skew.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The tree is built by ``flow/scripts/clock_tree.tcl`` on the scan-stitched
placement and balanced again by ``flow/scripts/route_clock.tcl`` on the
first global route. The procedures that both share are in
``flow/scripts/clock_balance.tcl``. The tree has these parts:

- A trunk of three BUFx12f (LVT) from the ``clk_pix`` pin in the SW corner
  to the centre of the registers and gates, one buffer at the pin and one
  about every 60 um. Its end net is the tap.
- The tree builder's tree below the tap for the plain registers. The gates
  are taken off the tap before the build, because the builder treats them
  like macros there and hangs every plain register one level lower. Dummy
  loads and the builder's latency balancer are not used. This tree and the
  trunk keep the builder's BUFx12f, because the plain registers' mean sets
  the point to which the gates are balanced and the insertion that the
  chip's clock files give.
- Gate copies. A gate with more than 40 registers, or with registers spread
  over more than 80 um, is copied, one copy for each region of its registers,
  with the same clock, enable and test enable. A region of fewer than 16
  registers joins its nearest neighbour. The 55 gates of the netlist become
  168. Below one gate the builder's tree for 120 to 140 registers was 80 ps
  deep, against 45 to 60 ps for 40, and the ``row_word`` registers span
  298 um along the macro band.
- The tree builder's trees below each gate output. Once the builder has
  run, every BUFx12f in these trees is swapped for a BUFx6f (710 buffers in
  release 1.2's development run). A gate's tree drives 25 to 40 registers
  within about 30 um, a load at which BUFx6f is as fast as BUFx12f at half
  the power and input load.
- Far registers. A register more than 30 um from its leaf buffer, or left
  by the builder on a net that also feeds buffers, moves to the nearest leaf
  net of the same tree, or gets a BUFx6f of its own, in the plain tree as in
  the gated ones. In signoff-2 such a register
  (``u_cfg.kernel_write_data[134]_reg``) was the earliest of the block, 38 ps
  before the plain registers' mean on extracted wires.
- A gate feed from the input of the last trunk stage. Region buffers beside
  that stage drive group buffers placed beside the gates. A gated register
  sits two stages below its gate's feed, so the feed starts one trunk stage
  early, and no register net carries a gate branch.
- Gate balance. Each gate's registers are brought within 12.5 ps of the
  plain registers' mean, one step a round for up to three rounds. An early
  gate gets a BUFx2 in front, which drives only the gate's clock pin and
  adds about 10 to 15 ps a step (a BUFx12f added about 25 ps). A late gate
  loses that buffer or moves up to its region buffer. A gate never moves
  back the way it came. A buffer of its own beside a late gate, fed from
  the trunk, was tried and dropped, because each long wire on the trunk net
  delayed every register by about 5 ps.
- The eight SRAM clock pins are taken off before the build. Each gets a
  BUFx8 at the channel mouth below its pin, hung on the register tree net
  whose arrival, with the branch, comes closest to the plain registers'
  mean.

Read-data registers that placement leaves up the macro channels are moved
to the channel mouths before the build, so that the data, which has slack,
runs down the channel and the clock does not.

Placement estimates missed the routed clock arrivals of signoff-2 by 10 to
31 ps, depending on the gate's distance from the trunk, while the guides'
parasitics missed them by 31 to 44 ps, more evenly. So the ``route_clock``
stage routes the block globally, attaches moved registers again and runs the
same gate balance and SRAM attachment on the guides' parasitics, for up to
two rounds. The repair on routed wires then runs in a session of its own
(``global_route``), because after such edits the resizer stops with
EST-0104 in the same session.

After the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival at the registers.

.. list-table:: ``clk_pix`` on signoff-2's stitched placement, SS (run clock-dev6)
   :header-rows: 1

   * - figure
     - signoff-2, placement estimate
     - signoff-2, guides
     - as now built, placement estimate
     - as now built, guides
   * - earliest register
     - 244.3 ps
     - 254.7 ps
     - 304.1 ps
     - 315.5 ps
   * - latest register or SRAM pin
     - 346.4 ps
     - 355.1 ps
     - 334.6 ps
     - 349.3 ps
   * - skew
     - 102.1 ps
     - 100.4 ps
     - 30.5 ps
     - 33.8 ps
   * - hold buffers in the repair after the tree
     - 4,013
     -
     - 3,627
     -

Every figure in this table is an estimate. The project's clock report on the
final database reads the extracted SPEF that the finish stage writes. On the
routed, extracted block of signoff-5 it gives 315.8 ps of insertion, 40.1 ps
of skew and 8.0 ps of port spread at SS, which leaves 34 ps, 40 ps and 22 ps
for later ECO buffers. The SLVT tree buffers that were tried
earlier gave 298.4 ps of insertion but 77.6 ps of skew, since the LVT gates
do not speed up with them, so the tree stays LVT.

Release 1.2 builds the tree again, and the chip must see the same clock.
Its bounds are taken from release 1.1 (signoff-6), which kept release 1.0's
tree:

- insertion at SS at most 320.8 ps, within 5 ps of release 1.1's 315.8 ps
- skew at SS at most 45.1 ps, within 5 ps of release 1.1's 40.1 ps
- the mean ``clk_pix`` insertion in the views' clock files within 10 ps of
  release 1.1's 264.2 ps at SS and 187.7 ps at FF

The chip clocks the compositor at that mean, so a shift of it comes
straight off the 340 ps output budget. The 5 ps bounds keep most of the
reserve for later ECO buffers.

Routing
~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7, as the floorplan
settings give. M1 carries only the cell pins and rails, and M8 and M9 stay
free for the chip's grid. Global routing uses the platform's derating of
0.25 on every layer and must end with no overflow, or the flow stops there.

.. list-table:: Stages after placement
   :header-rows: 1

   * - stage
     - script
     - database
   * - clock tree
     - ``clock_tree.tcl``
     - ``cts/clock_tree.odb``
   * - scan chains ordered by leaf clock net
     - ``scan_order.tcl``
     - ``route/scan_order.odb``
   * - setup and hold repair at SS and FF
     - ``cts_repair.tcl``
     - ``route/cts_repair.odb``
   * - global route, clock balance on its parasitics
     - ``route_clock.tcl``
     - ``route/route_clock.odb``
   * - global route, repair and sizing down on its parasitics
     - ``global_route.tcl``
     - ``route/global_route.odb``
   * - detailed route, 8 threads
     - ``detail_route.tcl``
     - ``route/detail_route.odb``
   * - ECO on extracted parasitics
     - ``eco.tcl``
     - ``route/eco.odb``
   * - fill, final database, DEF, GDS, SPEF and antenna check
     - ``finish.tcl``
     - ``final/final.odb``

Setup is repaired against the SS views and hold at both SS and FF, with
10 ps of margin over the SDC's 8 ps hold uncertainty, and with 10 ps of
setup margin at global route. Both margins and a 20% slew margin in
``repair_design`` cover the gap between estimated and extracted wires that
the first routed run showed. At the SRAM clock pins the flow's constraints
raise the hold uncertainty to 23 ps, so the repair leaves 15 ps more at the
fakeram data, address and control pins. In signoff-2 the 10 ps margin was
13 ps too little there after extraction (FF hold -3.3 ps into the kernel
bank's write data).

Hold is repaired in two passes after the tree and at global route
(``flow/scripts/hold_repair.tcl``). The first pass takes every endpoint
below zero and lets the resizer choose its cell, which is HB4, the hold
cell with the most delay per area. The second pass takes the rest, which
are only a few ps short, to the 10 ps margin with HB1 alone, the smallest
hold cell.

At global route, after the setup repair, ``repair_timing -recover_power
100`` sizes cells with slack down and moves them to slower Vt, before any
wire is routed. The pass heeds neither the slew limit nor the setup margin,
so slew (20% margin) and setup (10 ps margin) are repaired again after it,
and hold last.

The post-route stage (``make eco``) fixes the last violations on the
routed database, and ``make signoff`` finishes from its result. It extracts
the routed database with OpenRCX in a session of its own, since extraction
drops the router's patch wires, and reads the SPEF at SS and FF. Inside an
incremental global route it then makes only three kinds of change (design
review, Release 1.2, P4): slew repair (20% margin) with its buffers and
sizes, setup repair by Vt swaps alone (``repair_timing -sequence vt_swap
-match_cell_footprint``, 3 ps of margin), which keep each cell's footprint
and pins, and hold repair in the two passes above to the flow's 10 ps
margin. Only new and resized cells are legalized. The changed nets are the
signal nets of every new, resized or moved cell and every net that gained or
lost a pin. Their wires are removed and the router routes them beside the
kept wires (incremental method). If the router stops on a pin without
access (DRT-1231), the nets that the error names lose their wires too and
it runs once more. If it fails or leaves a marker, the changed nets are
routed in a scratch session of their own with every other wire in their
area held as special shapes, and spliced back, in up to three rounds with
keep-outs (scratch method). Only when both fail is every signal wire
removed and the block routed again from its guides (full method, warning
FLW-610 "ECO ROUTE FALLBACK"), which took 87 to 100 minutes and up to
24 GB. The stage logs the method, the nets changed and the nets rerouted
(every net whose wire differs from the routed database's). The database is
written before the final extraction, and it becomes ``eco.odb`` only if no
routing violation remains and no corner's negative slack is worse than
before. The router needs about the memory of a full route (about 22 GB), so
the stage runs alone. ``FINISH_START=build/flow/route/detail_route.odb``
skips it.

The fakeram inputs need
about 50 ps of hold at every corner, and the repair adds buffers at the
channel mouths for them. The ASAP7 technology LEF has no antenna rules and
the kit no diode, so ``check_antennas`` is run and finds nothing to repair.
Only plain fillers are placed after routing, since decap cells placed then
can break spacing to the wires above them.

The GDS is streamed by KLayout with the platform's layer map. The LEF files
are passed by absolute path, since the platform's ``.lyt`` looks for them
relative to the DEF, and every standard cell stays an instance of the
kit's own GDS cell. KLayout's DEF reader leaves out the half-width
extension of a segment inside a path, which the database keeps, so the
stream adds a square of the wire's width on every routing point without an
extension of its own. Without it, six wire ends of signoff-3 came 6 to 9 nm
short of the database. The fakeram macros have no layout in the kit and stay
empty cells.

For the static drop, the supply is fed at M7 points where the assumed M8
straps cross the M7 straps: every 25 um on each strap, VDD from 12.5 um
above the die's bottom edge and VSS 12.5 um above that.
``flow/scripts/power_sources.tcl`` writes the points from the final
database.

Hold by cause
~~~~~~~~~~~~~

Hold endpoints at FF fall into five classes, and each class gets the fix
that suits its cause. An endpoint is put in the first class that fits.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - fix
   * - macro inputs
     - data, address and control pins of the fakeram macros, under the
       kit's hold model
     - hold cells at the channel mouths
   * - ports
     - paths that start or end at a port
     - hold cells
   * - scan shift
     - SI pins, fed by the previous flop of the chain
     - chains ordered by leaf clock net after the tree (see Order, under
       Scan), and hold cells on the steps between leaves
   * - register to register, no logic
     - paths with only buffers and inverters between the registers
     - hold cells
   * - register to register, logic
     - paths through at least one logic cell
     - hold cells

``make recovery`` (``scripts/recovery_report.tcl``) reports them on the
final database with the finish stage's extraction. It lists every endpoint
within 60 ps of zero at FF with its class, the hold cells on its worst path
and the delay that it needs, beside the cell area and the power of each
class of cell and the origin of every SLVT cell.

Scan
----

Every flop of the block is a scan flop. Synthesis maps the registers to
``DFFHQNx1`` to ``x3``, and the scan step swaps each one for the ``SDFHx1`` of
the same Vt after the floorplan. ``scan_en`` drives every SE pin and the test
enable of every clock gate, so in shift every gate is open and every flop takes
its SI. The flops are stitched into eight chains on the repaired placement
and ordered again after the clock tree. Each chain runs on one clock, so no
chain crosses a clock domain and no lockup latch is needed.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flops
     - contents
   * - 0 to 6
     - ``clk_pix``
     - 877 or 878
     - strips of the die from west to east, cut at equal flop counts
   * - 7
     - ``clk_cfg``
     - 133
     - the register port's ``clk_cfg`` flops and ``u_reset_cfg``

The counts are those of the current placement (6,276 flops) and follow the
netlist.

Order
~~~~~

- The stitching stage takes the flops of a chain in nearest-neighbour order
  by Manhattan distance, starting from the chain's ``scan_in`` pin.
- After the tree, a stage of its own (``flow/scripts/scan_order.tcl``,
  ``make scan-order``) orders each chain again. It keeps the chain's flops,
  its scan ports and its synchronizer pairs, starts from ``scan_in`` and
  finishes each leaf clock net before it moves to the next, each step to
  the nearest flop. Two flops on one leaf share their whole clock path, so
  the 5% derates cancel on the shift path between them and it needs no hold
  cell. The ``scan_out`` buffer moves beside the new last flop.
- The first stage of a synchronizer (``*stage_1_reg`` in ``sr_sync`` and
  ``sr_reset_sync``) is followed directly by its own second stage. No chain
  ends on a first stage, and no first stage feeds any other flop.
- ``SDFHx1`` has only QN, so every flop inverts the shifted bit. The flop at
  position ``p`` (0 next to ``scan_in``) holds the ``scan_in`` bit inverted
  ``p + 1`` times, and a chain of ``n`` flops returns it inverted ``n`` times.

The stitching stage writes its order beside its database as
``scan_stitch.chains``, which the ordering stage reads. The final chain
table is ``build/flow/route/scan_order.chains``, and the shift simulation
and the integration notes' chain table are taken from it.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``scan_en``
     - in
     - 1 in shift, 0 in functional mode
   * - ``scan_in[i]``
     - in
     - SI of the first flop of chain ``i``
   * - ``scan_out[i]``
     - out
     - QN of the last flop of chain ``i``, through a ``BUFx4`` placed beside it

Every switching port, scan pins included, gets a ``BUFx4_ASAP7_75t_R`` at
its pin in the stitching stage, and every constant input of a cell gets its
own tie cell beside it, since synthesis leaves one tie cell for the block.

The scan pins are placed on the south edge east of the register port. The RTL
declares them, ties ``scan_out`` low and leaves ``scan_in`` open, so sign-off
lists them as inserted ports and compares the netlist with ``scan_en`` held
at 0.

Constraints
~~~~~~~~~~~

- ``shift``: both clocks at 10 ns. ``scan_in`` and ``scan_out`` have 4.0 ns
  each way against the mean arrival of the chain's own clock, ``clk_cfg`` for
  chain 7 and ``clk_pix`` for the others. The held-field bound of the register port ends at the
  pixel registers, because the last flop of chain 7 is a held field and its
  path to ``scan_out[7]`` is a shift path.
- ``func``: ``scan_in`` is bounded to 841.75 ps with no hold check and
  ``scan_out`` to 841.75 ps, as static pins. The bound applies once the chains
  are stitched.
- Hold in shift must be repaired after the clock tree. With ideal clocks the SI
  paths between neighbouring flops have 15 ps of hold slack at FF and 40 ps at
  SS, so the tree's local skew alone can break them.

Verification
~~~~~~~~~~~~

The scan-shift simulation (``make scan-sim``) runs the final netlist of the
views in Icarus Verilog with both clocks at the shift period. It loads a
random pattern into all eight chains, reads every flop by name at sixteen
edges once the longest chain is full, and checks each chain's length, order
and inversions against ``scan_order.chains``. ``make scan-sim-bad`` breaks
chain 3 in a copy of the stitched netlist and passes only when chain 3 alone
is reported.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps, the block's VDD and VSS pins
   * - M5 over macros
     - vertical
     - 0.12
     - 2.7
     - macro grid on the fakeram M4 supply bars

Vias from M6 to M7 are cut at a 0.078 um pitch, because the default array
puts V6 cuts 34 nm apart against the rules' 45 nm. The macros' VDD and VSS
pins are joined to the supply nets by global connection, and the flow stops
on an unconnected supply pin or a grid piece that does not reach the pins.

The chip's M8 and M9 grid feeds the block's M7 straps where its M8 straps
cross them. The analysis assumes M8 straps 25 um apart for each rail, so every M7 strap
has a feed every 25 um. The 3% limit (21 mV at 0.7 V) is the block's own drop
from those points. The integration notes state this assumption, so that the
chip's grid budget is set above it.

Static drop estimate
~~~~~~~~~~~~~~~~~~~~

The estimate takes the block at 79 mW at TT (0.7 V): 23 mW for the macros
(2.5 mW for each 2048x39 and 4 mW for each 256x128) and 56 mW for the cells,
from the placed netlist with every net toggling 0.15 times a cycle. The
cells' 80 mA is spread over the 150 x 115 um that they occupy, or
4.6 uA/um2. Strap resistances follow the platform's per-layer values: M7
0.74 ohm/um, M6 1.3 ohm/um, M5 3.9 ohm/um and the paired M1 and M2 rails
28 ohm/um. A via stack from M2 to M5 has one cut on each level, 46 ohm in
all.

The drop is taken as the sum of the worst drops on each layer, with the
current spread evenly over the logic band and each layer fed at its straps
above. A strap of resistance ``r`` per um that carries ``i`` per um over a
half-span ``L`` drops ``r i L^2 / 2``.

.. list-table::
   :header-rows: 1

   * - path
     - half-span (um)
     - drop (mV)
   * - M7 strap between feeds
     - 12.5
     - 2.9
   * - M6 strap between M7 straps
     - 5.4
     - 0.5
   * - M5 strap between M6 straps
     - 2.7
     - 0.4
   * - via stack M2 to M5, one cut each
     -
     - 0.6
   * - M1 and M2 rails between M5 straps
     - 2.7
     - 0.3
   * - total
     -
     - 4.6 (0.65%)

OpenROAD's static analysis of the placed grid agrees. With feeds on a 25 um
grid of M7 points, fewer than one on every strap every 25 um, it gives
7.0 mV (1.0%) worst and 0.8 mV on average at 79 mW. The drop scales with
power, so the limit leaves room for about three times this estimate.

The cell power is the uncertain part. Activities propagated from the inputs
add up through the multiply array's XOR trees and give 305 mW, with a worst
drop of 51 mV (7.3%) in the array rows under the kernel pair and 3.9 mV on
average. That figure overstates the array, but it shows where the grid is
weakest. The workload's activity decides at sign-off, with the feeds given
as ``power.sources`` at the M7 points under the assumed M8 straps. If it
confirms more than about 200 mW, the M7 pitch over the array is halved to
5.4 um.

Own checks
----------

Sign-off does not measure every target, so the project keeps short scripts for the
rest. Each prints one verdict line with its figure and exits non-zero when the
target is missed or the script cannot run (a missing database, a path end that
is not found). ``make signoff`` runs them beside the sign-off command, prints
a table of their figures and fails if any of them fails. The last column
gives the bad input on which each is seen to fail, most of them through a
``-bad`` make target.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - check
     - measures
     - limit
     - seen to fail on
   * - ``utilization``
     - Cells (with scan flops, taps and end caps) and macros over the core,
       on the placed design before timing repair. The final figure is given
       beside it, without fillers and decaps.
     - 53% +-1.5 (placed)
     - a target of 60%
   * - ``clock-report``
     - Latest and earliest ``clk_pix`` arrival at the register and macro clock
       pins at SS, and the spread of port registers about the mean. On the
       final database it reads the SPEF that the finish stage extracts, and
       on a placed one it estimates the wires.
     - 350 ps insertion, 80 ps skew, 30 ps spread
     - tightened limits
   * - ``clock-final``
     - The clock report on the final database, with release 1.2's bounds
       (Clock tree as built).
     - 320.8 ps insertion, 45.1 ps skew, 30 ps spread
     - as ``clock-report``
   * - ``clock-mean``
     - Mean ``clk_pix`` insertion in the views' clock files at SS and FF,
       against release 1.1's.
     - 264.2 ps (SS) and 187.7 ps (FF), 10 ps either way
     - a clock file 12.7 ps late at SS
   * - ``lef-compare``
     - The views' abstract LEF against release 1.1's
       (``views/1.1/mauchline_sr.lef``). Size, pins, pin shapes, pin order
       and supply pins must be equal, and the obstructions must cover the
       die on every layer that they block.
     - equal
     - three changes to release 1.1's abstract, each reported for its own
       pin: ``out_data[3]`` one M4 track north, ``out_valid`` left out, and
       ``cfg_ack`` after ``cfg_addr[0]``
   * - ``slvt-share``
     - SLVT cells over all standard cells of the final database, and their
       count. Taps, end caps, fillers and decaps are not counted. The count
       is held because fewer hold cells alone raise the share.
     - 28%, and at most 10,132 cells (release 1.1's count)
     - a limit of 5%, and a count limit of 100 cells
   * - ``recovery``
     - Area of the hold-repair cells in the final database, from the
       tables of ``make recovery`` (Hold by cause).
     - 149.6 um2, half of release 1.1's 299.3 um2 (signoff-6)
     - hand-written tables with 0.16 um2 of hold cells against 0.1 um2
   * - ``kernel-latency``
     - Register edges from the bucket register (``u_hash.kernel_addr``) to the
       ``out_data`` registers in the synthesized netlist. The walk follows flop
       data pins and macro inputs and takes the fewest edges to each register.
     - 10 edges
     - a limit of 8
   * - ``exceptions-check``
     - Every setup and hold path from the ready path's starts (``out_ready``,
       ``out_ready_q``, the advance decision register) and from every register
       and macro between the bucket register and ``out_data`` is a
       single-cycle check on the plain clock edge, in both modes. No endpoint
       may be lost to case analysis or a disabled arc.
     - no exception
     - a multicycle path through ``out_ready_q`` and a false path through one
       kernel word register
   * - ``scan-sim``
     - Each of the eight chains of the final netlist is loaded and unloaded
       in shift (Icarus). Its length and flop order must match the chain
       table of the ordering stage.
     - every chain
     - chain 3 broken in a copy of the stitched netlist
   * - ``reset-sim``
     - No control output is unknown after either reset (Icarus, four-state).
     - no unknown
     - resets never asserted
   * - ``full-frame``
     - Cycles of one 1920x1080 frame on RTL with the compositor always ready.
     - 9,300,000
     - a limit of 8,000,000
   * - ``views-check``
     - The hand-off Liberty models against the block at SS and FF (input
       setup and hold, output clock-to-output, both edges), and the abstract
       LEF against the database (pins, supply pins on M7, obstructions on M1
       to M7).
     - 0.5 ps (inputs), 3 ps (outputs)
     - a LEF without its M3 obstruction, and an SS model with ``out_ready``
       50 ps late

The kernel walk counts 9 edges on the 13-tap netlist. The skid entry gives a
longer route to ``out_data``, but only a stalled pixel takes it, so it is not
counted.

The exceptions check times the worst path of every start and endpoint pair
after the constraints are read. A path that has become unconstrained, is
bound by ``set_max_delay`` or ``set_min_delay``, or is checked a whole period
away from the next edge is reported. An endpoint that the start reached
before the constraints but not after is reported as cut. Note that a
``-through`` exception on an inner pin, covering only some of the routes
between one register pair, is not seen, because only the worst path of each
pair is examined.

In ``shift`` the scan enable's case analysis is set aside, since it takes every
functional path out by design. The segments that begin or end at a stream port
are listed but not judged in that mode, because the tester holds those ports
and the mode bounds them to one shift period.

Testbench
---------

The top-level testbench, ``tb_mauchline_sr``, is written from this
specification and the interface notes alone. It stands the block once, with
its default parameters, drives both clocks (``clk_cfg`` at 5.0 ns, started off
phase so that its edges walk across ``clk_pix``) and reads its stimulus and
expected pixels from ``tests/cases``. The reference model (``model/sr_model.py``)
computes every expected pixel bit for bit from the Arithmetic section, and
``python3 model/gen_cases.py`` writes the cases with fixed seeds (numpy is
needed). The generator takes ``KERNEL_TAPS`` from the top's parameter line, so
the cases follow the tap count.

Stimulus is applied on the falling edge of ``clk_pix``. The source may leave
gaps between pixels but holds a pixel until it is taken. The register port
master keeps its fields stable until ``cfg_ack`` and starts the next
transaction in the cycle after it. Every run ends with ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog.

These checks hold in every run:

- Every output pixel is compared with the model, and ``out_sof`` and
  ``out_eol`` with the frame position.
- While ``out_ready`` is low, ``out_valid`` stays high and the pixel and flags
  stay stable.
- No pixel is left over after the expected frames.
- ``cfg_ack`` comes only for a presented request, once for each transaction,
  never while ``rst_cfg_n`` is low, and never while the pixel side has been in
  reset for four ``clk_cfg`` edges. ``cfg_rdata`` is 0 with a write
  acknowledge.
- From the third ``clk_pix`` edge after ``rst_pix_n`` falls until it rises,
  ``in_ready`` and ``out_valid`` are 0 (checked between edges, after that
  edge). The extra bench run ``reset_edge`` checks the edge itself.

The ``cfg_ack`` check above is stricter than the port. A transaction may
end at ``E1`` or ``E2`` (interface notes, Resets), where ``rst_cfg_n`` is
already low, and the check would fail it, so no run lets an acknowledge
fall due at those edges. Sign-off allows the bench twelve runs, which the
runs above up to ``test=flat`` fill, so ``pause_boundary`` and
``reset_edge`` stand as an extra bench of the same testbench
(``[[extra_bench]]`` in the sign-off configuration). Sign-off runs an extra
bench in its coverage and mutant checks, where each run must pass, but not
in its bench and gate-level checks, and it does not count it at a release.
In ``pause_boundary`` the first frame with early end-of-lines matches no
case, so its padded output is compared with the same frame sent without
``pause`` in the same run, not with the model.
- While ``pause`` is set and the port waits for a start-of-frame,
  ``in_ready`` is 0.

Images are textured, with the contrast and the stripe angle changing every few
columns, so that neighbouring output pixels fall in different buckets as well
as phases. The generator checks that a kernel taken one column late changes
more than half of the pixels of every case (over 90% in practice), so a
kernel-to-pixel misalignment always fails the bench.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - what it does
     - covers
     - assertions beyond the common ones
   * - ``test=workload``
     - loads all 256 kernel entries and the registers, then a 1920x4 frame
       with the output always ready
     - throughput, R7
     - every output row takes exactly ``2W`` cycles; prints the fill, the
       row cycles, the flush and ``FIGURE frame_cycles`` projected to
       1920x1080
   * - ``test=backpressure +seed=1``, ``+seed=2``
     - 48x6 frame, 256 distinct entries, random one- to three-cycle
       ``out_ready`` drops at every cycle phase, random input gaps
     - R1, kernel alignment
     - pixels and flags only
   * - ``test=edges``
     - two 48x6 frames whose outer and second rows and columns differ sharply
       from their neighbours, the source slower than the passes so that
       bubbles enter between them
     - R2
     - ``out_sof`` and ``out_eol`` positions; STATUS 0 after the frames
   * - ``test=reload``
     - frame N on set A, a filter-state and a kernel write inside it, pause,
       ``out_ready`` held low around the frame end, full reload of set B and
       new registers, frame N+1 on set B
     - R3
     - refused writes set ``refused`` and change nothing; ``idle`` reads 1 only
       after the last pixel of frame N; no pixel of frame N+1 is taken while
       paused
   * - ``test=reset_pix_ready_low``, ``test=reset_pix_ready_high``
     - ``rst_pix_n`` twice in mid-frame, with ``out_ready`` held low through
       it and with it high; a request during the first reset and one in the
       first ``clk_cfg`` cycle after the second
     - R4, R5, resets alone
     - the request waits and returns reset values; every register reads its
       reset value; the output restarts with ``out_sof`` and correct pixels
       on the kernels loaded before the reset
   * - ``test=reset_cfg``
     - ``rst_cfg_n`` in mid-frame, once cutting a read and with another request
       held through the reset, once with a request in the first cycle after it
     - R4, resets alone
     - no ``cfg_ack`` for the cut read; each later request acknowledged once
       with its own data; every pixel still correct
   * - ``test=malformed``
     - stray pixels before a frame, an early and a late end-of-line, and
       start-of-frame flags inside a frame and on a dropped pixel, then a
       clean frame
     - input checks
     - output frames as the input-check rules give them; ``late_eol``,
       ``early_eol`` and ``missing_sof`` set, then cleared by writing 1
   * - ``test=registers``
     - read-back of every register after reset, after all ones and after a
       pattern; frame sizes at and beyond the limits
     - register map, frame size range
     - unlisted bits, unmapped and kernel addresses read 0; ``size_error`` and
       ``refused`` set and cleared; writes refused while not idle; a pixel
       reset restores every reset value
   * - ``test=staging``
     - a pixel reset between words 0..6 and word 7 of an entry, a word of
       another entry between them, and an entry written in reverse order with
       one word repeated
     - kernel loading, one-sided resets
     - the first two word 7 writes are refused and leave their entries as
       they were; the third commits; the frame shows all three
   * - ``test=flat``
     - all 256 kernel entries loaded once, then four 48x8 frames with 10%
       input gaps and ready drops, each after a pause and its own
       thresholds (``S1 = 0``, the reset values, ``S1 = 100``, and
       ``S1 = S2 = S3 = 2^21 - 1``)
     - flat rule, E1, E3
     - ``idle`` reads 1 after the frames. The generator stops unless frame 0
       equals release 1.0's output, the review's windows take their listed
       buckets, and every window whose bucket changes also changes its pixel
   * - ``test=pause_boundary`` (extra bench)
     - the reset case's 48x4 frame sent twice with no source gaps, ``pause``
       written in the first frame's row 1: the next start-of-frame offered
       from the cycle after the last pixel, after an early end-of-line on
       the last row (and on row 0's start-of-frame), and, on the flat case's
       48x8 frame, with a 100-cycle output stall from column 44 of the last
       row and the next start-of-frame offered at once or 13 cycles later;
       17 trials of a start-of-frame offered 6 to 22 cycles after a
       ``pause`` request
     - pause at the frame boundary, idle
     - ``in_ready`` 0 from the cycle after the last pixel until ``pause`` is
       cleared; ``idle`` read only once the frame's output has left; the
       next frame complete and correct after the clear; a start-of-frame
       that is taken finishes its frame with ``pause`` set, and both
       outcomes occur among the trials
   * - ``test=reset_edge`` (extra bench)
     - four pixel resets (3 to 12 edges, the pin falling at 0.36 to 0.64 of
       the cycle) with both streams moving on every cycle, and four
       configuration resets, each cutting a read whose acknowledge is due
       at the second or third edge; a transaction in the first cycle after
       each reset
     - R5, resets alone
     - no pixel moves and no ``cfg_ack`` comes from ``E3`` through ``R3``;
       the transaction after each reset is carried out and acknowledged
       once, and two frames then pass

In the flat run, bucket 0 of each phase holds a kernel of about a quarter
of unit gain and the other entries one near unit gain, so every window that
the flat rule moves shows in its output pixel. The generator computes every
flat frame under release 1.0's rule as well and lists in
``flat_changed.hex`` the output pixels where the two rules differ. With
``--rule 1.0`` it writes release 1.0's expected outputs instead. The
review's windows are 6x6 input patches typed into the generator, each of
which alone decides its window's tensor:

.. list-table:: Review windows of the flat run
   :header-rows: 1

   * - window
     - frame
     - grid position
     - ``a``, ``b``, ``T``
     - bucket without the flat rule
     - bucket
   * - E1, flat
     - 1 (reset thresholds)
     - (6, 32)
     - -20, 40, 100
     - 17
     - 0
   * - E3, clean edge
     - 1 (reset thresholds)
     - (9, 52)
     - 201, 0, 201
     - 1
     - 0
   * - E3, coherent
     - 2 (``S1 = 100``)
     - (7, 40)
     - 42, -60, 110
     - 51
     - 51

Mutants
~~~~~~~

Sign-off's mutant check on the RTL of commit 11d692d
caught 29 of 30 mutants over all modules and 20 of 20 in control logic. The
survivor inverts bit 0 of the valid index ``HASH_CENTRE`` (2) in the window's
end-of-frame flag, so the flag reads ``centre_valid[3]``, an element that the
three-entry array does not have. Verilator returns a fixed value for that
read, 1 in the check's runs, so the mutant flags the end of a frame on the
last column of the bottom row whether or not that column is valid. A value
of 0 would never flag it, and the reload and workload runs fail on that.

``make mutant-proof`` (``scripts/mutant_proof.sh``, part of ``make test``)
shows that the survivor changes no output of the block in functional mode.
On the flattened RTL the flag's forward cone, with ``frame_done`` cut, stays
inside the window, hash, blend and output port and reaches no port. A miter
of those four units, once with the original and once with the mutant copy,
on the same free inputs and from free start states, then proves with
SymbiYosys and ABC's PDR engine that ``frame_done`` is equal on every cycle.
The proof is complete (an inductive invariant), not bounded. It assumes
``scan_en`` low and the pixel reset held over the first two edges. With
``scan_en`` free it finds a counterexample of 51 steps, in which the open
gates reload the output entry on a bubble. Sign-off holds ``scan_en`` at 0 in
every mutant run, and in the netlist ``scan_en`` turns every flop into a
shift stage, so that is not counted as a weakness of the bench.
``make mutant-proof-bad`` must find a counterexample for a copy whose flag is
never set (49 steps).

In signoff-5, and in CI on b556faa, with the ``signoff`` command at version
1.6d, the check caught 28 of 30 mutants over all modules (93.3%, one more
proved equivalent by the check itself) and still 20 of 20 in control logic.
The second survivor holds bit 0 of the left operand of one compare
``values[i] >= values[j]`` in the hash's column maximum (``largest`` in
``sr_hash``, on ``u_window.window_upper[140]``) at 0. The compare then
differs only where the left value is odd and equal to the right one; the
right value then wins its own compares, and since the function ORs the
winners, the result is the same. ``make compare-proof``
(``scripts/compare_proof.sh``, part of ``make test``) takes the function
from the RTL, mutates each of its 20 compares in turn in the same way, and
proves with Yosys's SAT solver, over all 50 input bits, that the result is
unchanged: complete, since the function is combinational. Holding bit 0 at 1
is equivalent too, so ``make compare-proof-bad`` holds bit 9 at 1 and must
find a counterexample.

With the two extra runs the check caught 27 of 30 mutants over all
modules and 19 of 20 in control logic (the check at its default seed, on
commit 98aca1a). Two of the survivors, and three more drawn with
``--seed 2``, sit in the input port's column count at the pins
(``pin_column``, ``pin_last_column``, ``pin_late`` and the dropping state).
That logic cannot change ``in_ready``: a row at the pins always ends on a
pixel with ``in_eol``, since a late row drops up to the next one, so the
frame ends at the pins with the ``H``-th end-of-line. Four such mutations
ran against the original module for 2,000,000 random cycles (3,601 frames)
with no difference at the outputs, where a mutation of ``pin_last_row``
differed in 702,620 cycles. A formal proof was not completed (stopped
undecided after about six minutes), so this rests on simulation. The logic
stays as it was laid out. A ``skid_sof`` survivor of ``--seed 2`` is killed
by the back-to-back frames added to ``pause_boundary`` afterwards (a copy
of that mutation fails it), but the seed-2 draw was not run again.

RTL freeze
----------

The RTL is frozen at commit 11d692d (``rtl/`` and the KERNEL_TAPS of 13).
The first full pass through scan, the clock tree, routing and sign-off
called for no further RTL change. Its misses were in synthesis (register
arrays named by word, which the comparison with the RTL could not pair),
in the flow (scan enable, port buffers, tie cells, the clock tree, repair
margins) and in the shift constraints, and each was fixed there. The review
table has no open row, and every bench run passes.

From the freeze on, an RTL change needs a reason from a report, a review row
or a failing test, and the reason goes with the change.

The outline is fixed with the RTL, at 53% utilization and 1.4:1, long side
north-south:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 199.746
     - 279.720
     - 55,873
   * - die
     - 201.906
     - 281.880
     - 56,913

Release history
~~~~~~~~~~~~~~~

Release 1.0 is commit b556faa, signed off in signoff-5. Release 1.1 is
commit a4578cc, signed off in signoff-6. It added the flat rule as ECO 1 on
release 1.0's routed database, with placement, pins and clock tree frozen:

- A patch of the netlist, matched to the resynthesized RTL by function and
  proved net by net, added 6 gates in front of the bucket register, swept
  the 11 gates that then drove nothing, and added 7 hold buffers at the
  patched register inputs.
- The 21 changed nets were routed in a scratch session with every other
  net held as special shapes, and spliced into the patched database.
  Release 1.0's finish stage then placed fillers, wrote the GDS and
  extracted.
- Sign-off of the result used its own configuration with the same locked
  limits and a ``[frozen]`` table on release 1.0's final database.

The run record (ECO 1) gives the details. The files of that flow stay at
a4578cc: the patches and scripts in ``eco/1/`` (``netlist_patch.py``,
``patch.tcl``, ``route_scratch.tcl``, ``route_splice.tcl``), the sign-off
configuration ``signoff/mauchline_sr_eco1.toml``, and the cross checks that
ran each release's bench and cases against the other's.

Commit 5a97340 folded the change into ``rtl/``, the model, the bench and
``design.json``, and ``make signoff`` on main builds 1.1's function from
these sources through the whole flow. Synthesis of the folded RTL maps the
whole design afresh, so main's netlist is not release 1.1's patched one.
The LEF and Liberty models of release 1.0 are committed in ``views/`` and
those of release 1.1 in ``views/1.1/``.
