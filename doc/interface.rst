Mauchline-SR interface notes
============================

Mauchline-SR takes luma frames on a valid/ready stream at its west edge and
sends the doubled frame on a stream of the same kind at its east edge, both on
``clk_pix``. Software loads the frame size, the pre-scaler taps, the hash
thresholds, the blend table and the kernels through a request/acknowledge
register port on ``clk_cfg``. This note gives everything that can be seen at
the ports, and the outcome wherever two requests meet on one register,
memory or stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 1.188 GHz (841.75 ps)
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel-side reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 200 MHz, asynchronous to ``clk_pix``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_pix``
     - input pixel valid
   * - ``in_data``
     - in
     - 10
     - ``clk_pix``
     - input pixel
   * - ``in_sof``
     - in
     - 1
     - ``clk_pix``
     - first pixel of a frame
   * - ``in_eol``
     - in
     - 1
     - ``clk_pix``
     - last pixel of a row
   * - ``in_ready``
     - out
     - 1
     - ``clk_pix``
     - the block takes the input pixel
   * - ``out_valid``
     - out
     - 1
     - ``clk_pix``
     - output pixel valid
   * - ``out_data``
     - out
     - 10
     - ``clk_pix``
     - output pixel
   * - ``out_sof``
     - out
     - 1
     - ``clk_pix``
     - first pixel of an output frame
   * - ``out_eol``
     - out
     - 1
     - ``clk_pix``
     - last pixel of an output row
   * - ``out_ready``
     - in
     - 1
     - ``clk_pix``
     - the compositor takes the output pixel
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - register address (32-bit words)
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs (0 in the RTL; chains are stitched in layout)

Every stream and register-port signal is driven from, or captured in, a
register next to its pin. ``in_ready``, ``out_valid`` and ``cfg_ack`` then
pass one gate with their domain's synchronized reset, so that each is 0 from
the first edge at which its domain is in reset (Resets).

Streams
-------

A pixel moves on a rising edge of ``clk_pix`` where valid and ready are both
high. The source may raise ``in_valid`` without waiting for ``in_ready``, and
must hold the pixel and its flags until it is taken. The block does the same
on the output: ``out_valid`` stays high with the pixel stable until
``out_ready`` takes it, so the compositor may wait for ``out_valid`` before
raising ``out_ready``. ``out_ready`` may be low for any number of cycles.

The output frame of an input frame of ``W`` x ``H`` is ``2W`` x ``2H`` pixels
in raster order. ``out_sof`` is high on pixel (0, 0) only, and ``out_eol`` on
the last pixel of each row only. The output pixel values are given in the
design specification (Arithmetic).

Input checks
~~~~~~~~~~~~

The input port counts every row against the frame size and hands on exactly
``W`` x ``H`` pixels a frame. A row, in this table, starts with the first
pixel after the previous row's end, or with the start-of-frame pixel.

.. list-table::
   :header-rows: 1

   * - case
     - what the block does
     - status bit
   * - waiting for a frame, pixel without ``in_sof``
     - takes the pixel and drops it
     - ``missing_sof``
   * - waiting for a frame, ``pause`` set
     - holds ``in_ready`` low, takes nothing
     -
   * - ``in_eol`` on column ``c < W - 1``
     - keeps the pixel, then holds ``in_ready`` low and fills columns
       ``c + 1`` .. ``W - 1`` with copies of it. The port may take one more
       pixel before ``in_ready`` falls, and keeps it as the first pixel of
       the next row
     - ``early_eol``
   * - no ``in_eol`` on column ``W - 1``
     - keeps the pixel as the row's last, then takes and drops pixels up to
       and including the next one with ``in_eol``
     - ``late_eol``
   * - ``in_sof`` inside a frame, or on a dropped pixel
     - ignores the flag
     -

A frame ends with the last pixel of row ``H - 1``, after which the port waits
for the next start-of-frame. Where that pixel has no ``in_eol``, the port
first drops pixels up to and including the next one with ``in_eol``.

Pause and idle
~~~~~~~~~~~~~~

The input port follows the frame position of every pixel as it is taken at
the pins, and ``pause`` is looked at only once a frame has ended there. With
``pause`` set, the port holds ``in_ready`` low at the frame boundary, from the
cycle after it takes the pixel that ends a frame until ``pause`` is cleared.
That pixel is the last of row ``H - 1``, the pixel with ``in_eol`` that ends
that row early, or the dropped pixel with ``in_eol`` after a late end of
that row. A frame whose start-of-frame has been taken always finishes.
``pause`` is a pixel-side register, so ``in_ready`` falls in the cycle after
a write of ``pause`` takes effect there, and a start-of-frame taken in that
cycle starts its frame.

The block is idle when ``pause`` is set, the port waits for a start-of-frame
with no pixel held, and every pixel of every frame taken has left the output
port. ``pause`` is set by reset, so the block comes out of reset idle and the
kernels can be loaded before the first frame. Clearing ``pause`` lets the
port take the next start-of-frame.

Register port
-------------

A transaction starts when ``cfg_req`` is high with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable, and ends with a one-cycle pulse on
``cfg_ack``. The fields must stay stable until that cycle. For a read,
``cfg_rdata`` holds the data in the cycle of ``cfg_ack``, and for a write it
is 0 with ``cfg_ack``. ``cfg_rdata`` keeps its value until the next
acknowledge, 0 after a write. The master may drop ``cfg_req`` or present the
next transaction in the cycle after ``cfg_ack``. A transaction takes a few
cycles of each clock, because it crosses to the pixel side and back through
two-stage synchronizers.

``clk_cfg`` may be stopped between transactions. The pixel side runs on
without it.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words. Bits not listed read 0 and ignore writes.
Reads of unlisted addresses return 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ``CONTROL``
     - 0
     - rw
     - 1
     - ``pause``
   * - 0x001
     - ``STATUS``
     - 0
     - ro
     - 1
     - ``idle``
   * -
     -
     - 1
     - w1c
     - 0
     - ``refused``: a filter-state write came while not idle
   * -
     -
     - 2
     - w1c
     - 0
     - ``late_eol``
   * -
     -
     - 3
     - w1c
     - 0
     - ``early_eol``
   * -
     -
     - 4
     - w1c
     - 0
     - ``missing_sof``
   * -
     -
     - 5
     - w1c
     - 0
     - ``size_error``: a frame size write was out of range
   * - 0x002
     - ``FRAME_SIZE``
     - 10..0, 26..16
     - rw, idle
     - 1920, 1080
     - width ``W``, height ``H``
   * - 0x004
     - ``PRESCALE_V0``
     - 31..0
     - rw, idle
     - 0x00004000
     - vertical phase 0 taps, tap ``k`` in bits ``8k + 7 .. 8k``, signed
   * - 0x005
     - ``PRESCALE_V1``
     - 31..0
     - rw, idle
     - 0xFC2424FC
     - vertical phase 1 taps
   * - 0x006
     - ``PRESCALE_H0``
     - 31..0
     - rw, idle
     - 0x00004000
     - horizontal phase 0 taps
   * - 0x007
     - ``PRESCALE_H1``
     - 31..0
     - rw, idle
     - 0xFC2424FC
     - horizontal phase 1 taps
   * - 0x008
     - ``STRENGTH_1``
     - 20..0
     - rw, idle
     - 256
     - strength threshold ``S1``
   * - 0x009
     - ``STRENGTH_2``
     - 20..0
     - rw, idle
     - 4096
     - strength threshold ``S2``
   * - 0x00A
     - ``STRENGTH_3``
     - 20..0
     - rw, idle
     - 32768
     - strength threshold ``S3``
   * - 0x00B
     - ``COHERENCE``
     - 7..0
     - rw, idle
     - 64
     - coherence threshold ``C``
   * - 0x00C .. 0x00F
     - ``BLEND_TABLE``
     - 29..24, 21..16, 13..8, 5..0
     - rw, idle
     - entry ``i`` is ``4i + 3``
     - entry ``4n + j`` of word ``0x00C + n`` in bits ``8j + 5 .. 8j``
   * - 0x800 .. 0xFFF
     - ``KERNEL``
     - 31..0
     - wo, idle
     - none
     - word ``k`` of entry ``e`` at ``0x800 + 8e + k``; reads return 0

The ``late_eol``, ``early_eol`` and ``missing_sof`` bits are set when the
input port hands the pixel concerned on to the input lines, or drops it, and
not when the pixel is taken. The input lines hold the port back while they
are full, so with the output stalled a bit can be set long after its pixel
was taken, and a clear written in between does not remove it. Each bit is
set at the latest once every frame then in the block has left the output
port.

"rw, idle" and "wo, idle" registers hold the filter state. A write to one of
them is applied only while the block is idle. At any other time it is
acknowledged without effect and sets ``refused``. ``CONTROL`` and ``STATUS``
can be written at any time.

A ``FRAME_SIZE`` write while idle is applied only if the width is a multiple
of 3 from 48 to 1920 and the height is from 4 to 1080. Otherwise the register
keeps its value and ``size_error`` is set.

Kernel loading
~~~~~~~~~~~~~~

A kernel entry is 256 bits, word ``k`` holding bits ``32k + 31 .. 32k``. Words
0 to 6 go into a staging register, each with a valid bit, and word 7 writes
the whole entry to both kernel macros in one cycle, since the macros have no
write mask. Word 7 commits only if words 0 to 6 are all valid for the same
entry. Otherwise the macros keep the entry as it was, and ``refused`` is set.
Either way word 7 clears every valid bit. A word for another entry than the
staged words clears their valid bits before it is staged. Words 0 to 6 may
come in any order and may be written again before word 7.

A full load of 256 entries is 2,048 writes.

Kernel entries
~~~~~~~~~~~~~~

Each output pixel reads entry ``64 * phase + bucket``, with the phase and
bucket of the design specification (Arithmetic). In release 1.1 (ECO 1) a
window at strength level 0, with ``T`` below every strength threshold, takes
bucket 0 of its phase. Every other window takes
``8 * angle + 2 * strength + coherence``, as in release 1.0.

A kernel table must be trained for the buckets of release 1.1. A table
trained for release 1.0 still loads and runs, but release 1.1 does not read
its strength-0 entries other than bucket 0 (buckets ``8 * angle`` and
``8 * angle + 1`` of each phase, bucket 0 aside). With ``STRENGTH_1`` at 0
every window reaches strength 1, and release 1.1 buckets exactly as
release 1.0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - filter-state write against pixel use
     - cannot meet: filter state changes only while idle, when no pixel is
       in the block
   * - kernel write against kernel read
     - cannot meet: the macros are read only for valid pixels, written only
       while idle
   * - ``pause`` written in the cycle that a start-of-frame is taken, or in
       the cycle before
     - the frame is taken and finishes; the block goes idle after its last
       output pixel
   * - ``pause`` set before a frame ends at the pins
     - ``in_ready`` is 0 from the cycle after the frame's last pixel is
       taken, and the next start-of-frame waits until ``pause`` is cleared
   * - ``pause`` cleared
     - the input port takes the next start-of-frame
   * - ``STATUS`` bit set by the block in the cycle that software clears it
     - the bit stays set
   * - ``STATUS`` read in the cycle that a bit is set
     - the read may return the bit either way; the bit stays set
   * - ``cfg_req`` held high through ``cfg_ack``
     - taken as the next transaction, with the fields of the cycle after
       ``cfg_ack``

Resets
~~~~~~

Each reset acts on its own domain. ``rst_pix_n`` clears the pipeline, the
input and output ports, the pixel-side registers (to the reset values above,
``pause`` set), the sticky status bits and the kernel staging register. The
kernel macros keep their contents. ``rst_cfg_n`` clears the register port's
handshake and its ``cfg_ack`` and ``cfg_rdata`` registers. Neither reset
touches the other side's registers.

Each reset pin passes a two-stage synchronizer on its domain's clock. Where
the pin falls between rising edges ``E0`` and ``E1``, away from both, the
synchronizer takes it at ``E1`` and ``E2``, and the domain enters reset at
``E3``, the first edge at which its registers take their reset values. Where
the pin changes close to an edge, each of these edges may be one later. Up
to ``E2`` the ports and the register port work normally, so a transfer at
``E1`` or ``E2`` completes. From ``E3`` until the domain has left reset,
``in_ready`` and ``out_valid`` (pixel reset) or ``cfg_ack`` (configuration
reset) are 0, so no pixel moves and no transaction ends. Where the pin rises
between ``R0`` and ``R1``, the registers take their reset values for the
last time at ``R2``, and the domain leaves reset at ``R3``, the first edge at
which it runs normally. The three outputs can be 1 again from the cycle
after ``R3``.

Pixels of a frame cut by a pixel reset are lost, and after it the output
starts with a new frame's ``out_sof``. A request that the master presents
before the configuration side enters reset, and that has no ``cfg_ack`` by
then, is a transaction cut by the reset (table below).

.. list-table:: One-sided resets and the register port
   :header-rows: 1

   * - case
     - outcome
   * - request while the pixel side is in reset
     - waits, with ``cfg_ack`` low; carried out once after the reset ends
   * - pixel reset before the pixel side has carried out the request
     - the request is withdrawn and carried out once after the reset, on the
       reset register values
   * - pixel reset after the pixel side has carried it out, before
       ``cfg_ack``
     - if the acknowledge crossed before the reset, the transaction ends
       with the first result. Otherwise it is carried out a second time after
       the reset, on the reset values. Either way there is one ``cfg_ack``. A
       second kernel word 7 finds no valid staged words and is refused, so the
       entry keeps what the first one wrote
   * - pixel reset after ``cfg_ack``
     - no effect on the register port
   * - configuration reset during a transaction
     - no ``cfg_ack`` from ``E3``, even where the acknowledge was due at
       that edge; the pixel side may or may not have carried it out.
       After the reset the port takes no request until the pixel side has
       finished the cut handshake
   * - request while the configuration side is in reset
     - not taken; taken normally from the first cycle after the reset ends
   * - request in the first cycle after either reset ends
     - carried out once and acknowledged once

The block never raises ``cfg_ack`` without a request, and never carries out a
transaction that the master has not presented.
