Window schedule
===============

The front (``tmu_front``) turns the pixel stream into one byte stream per
template bank and one half-scale byte stream, all stepping together in array
time. Pixels are written into the line buffers as they arrive. Each stream
reads the rows of its current window back from the buffers into a two-row
queue and hands one byte per advance to its bank. The schedule is elastic:
array time stops whenever a stream lacks the byte for its next step, and it
may run up to one line ahead of the input.

Line buffer layout
------------------

The full-scale buffer stores received words of four pixels. Received column
``rc`` (0 to 1031 with OVERLAP 4, 0 to 1023 with OVERLAP 0) belongs to word
``w = rc div 4``, byte ``rc mod 4``. Words are interleaved over the four
macros, so the three words that hold one window row always sit in three
different macros and are read in one clock.

Each new row takes the next of seven row slots in rotation. The rotation runs
on across start of frame, so the first row of a frame overwrites the oldest
row, exactly as a row inside a frame does.

The half-scale buffer stores binned words of four binned pixels. Binned row
``k`` uses slot ``k mod 8``. The two words of one half-window row are an even
and an odd word at the same address, so both macros are read together.

.. list-table:: Line buffer addressing
   :header-rows: 1

   * - buffer
     - macro
     - address
     - capacity used
   * - full scale (u_lbf0..u_lbf3)
     - ``w mod 4``
     - ``65 s + w div 4``, row slot ``s`` = 0..6
     - 455 of 512 words a macro
   * - half scale (u_lbh0, u_lbh1)
     - ``h mod 2``, ``h = j div 4`` for binned column ``j``
     - ``64 (k mod 8) + h div 2``
     - 512 of 512 words a macro

A full window at position ``p`` reads, for each of its rows, the words
``w0 = (p - 4 + OV) div 4`` to ``w0 + 2``. The first band column
``p - 4`` is always 2 modulo 4, so the row is bytes 2 to 9 of the twelve.
With OVERLAP 0 the outermost windows reach word -1 and word 256, which hold
no pixels of the row. Their bytes are unspecified in the base revision.

Window-register load select
---------------------------

``tmu_window_select`` picks the eight bytes of a window row from the three
words. It is the only module that the functional ECO changes, and it sits
beside the full-scale macros in ``tmu_line_buffer``.

.. list-table:: tmu_window_select ports
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``word0``, ``word1``, ``word2``
     - 32 each
     - words ``w0``, ``w0 + 1``, ``w0 + 2`` of the row, byte 0 in bits 7:0
   * - ``column``
     - 11, signed
     - first band column of the window, ``p - 4`` (-2 to 1018)
   * - ``overlap``
     - 1
     - active OVERLAP setting
   * - ``row``
     - 64
     - window bytes ``m`` = 0..7 in bits ``8m + 7 : 8m``

In the base revision byte ``m`` of ``row`` is byte ``(column + 4 overlap) mod
4 + m`` of the twelve input bytes. The module computes this offset itself, so
the ECO can clamp each column to 0..1023 inside it without new inputs. The
half-scale rows need no select, because half windows are word aligned.

Port schedule
-------------

Only port 0 of each macro is used. A write has priority over every read, and
at most one read of each kind is granted per clock.

.. list-table:: Port 0 priority, full-scale buffer
   :header-rows: 1

   * - order
     - access
     - macros
     - rate at one pixel a clock
   * - 1
     - write of a completed word, one clock after its fourth pixel
     - 1
     - one each 4 clocks
   * - 2
     - binning read of the previous row, when its macro is not written
     - 1
     - at most one each 4 clocks, in half of the blocks
   * - 3
     - row read of one stream, when none of its three macros is taken, bank
       3 first, then banks 2, 1 and 0
     - 3
     - two rows a stream each 16 clocks

Per macro and 16 clocks this is one write, at most one binning read and six
word reads for the streams, so at most 8 of 16 clocks are used. Because a row
read needs three of the four macros, a write cycle usually blocks it, which
leaves six clocks in eight for the four streams.

The half-scale buffer gives the binned word write priority. A half row read
needs both macros and is granted in any clock without a write. Writes come at
most once in 8 clocks and the half stream needs one row each 8 steps.

Binning reads the previous raw row through a two-word prefetch buffer. The
prefetch runs one row ahead: once every word that the current row needs has
been requested, it starts on the words that the next row will bin and reads
each of them as soon as it has been written. The first block of a row
therefore never waits, even after a line gap of zero clocks. A binned pixel is
registered one clock after its second pixel, written into the half buffer with
its word, and copied into an eight-byte holding register when it belongs to
the half window of its block.

Streams and their rows
----------------------

Full window ``i`` of row ``y`` enters bank 0 in its slot and visits banks 0
to 3 for 16 steps each. At bank ``b`` it streams window rows ``2b`` (steps 0
to 7) and ``2b + 1`` (steps 8 to 15). Each bank stream therefore needs a new
row every eight steps.

Every stream has a queue of two rows (head and tail). A row read is requested
as soon as the queue holds, or has in flight, fewer than two rows. The row it
requests is the one after the queued rows in the stream's fixed sequence, so
the queue stays in step with array time whatever the stalls. A row read
granted in clock ``c`` is in the queue at the end of clock ``c + 3``. When the
queue is empty the arriving row gives its first byte in that same clock.

Slots that hold no window, or a cancelled window, take their place in the
queue without a read.

Rows 0 to 5 of a window are complete when the window is issued. Only the bank
3 stream can meet a row that is still arriving:

.. list-table:: Row read readiness, bank 3
   :header-rows: 1

   * - window row
     - raw row
     - read when
   * - 6
     - ``y - 1``
     - that row is complete, or its words up to ``w0 + 2`` are written
   * - 7
     - ``y``
     - the same rule for row ``y``

The half stream queue holds binned rows 0 to 6 of its window, which are
always complete. Steps 56 to 63 take binned row 7 from the holding register.
Step ``56 + m`` may go once binned pixel ``m`` has been made, and in the clock
in which it is made it is taken straight from the binning register.

Array time
----------

Array time advances in a clock only if every stream has the byte for its next
step (the advance). Full and half streams, the template read sequencers and
the lanes move only on the advance.

Full windows enter bank 0 every 16 array clocks. Half window ``n`` of a row
is placed beside full window ``4n + 1`` of the same completing row. Its step
63 comes 7 array clocks after step 15 at bank 3 of that full window, so its
step 0 is 23 array clocks after full window ``4n`` entered bank 0. The half
step is thus 7 modulo 16 behind the full step, and port 0 of the banks serves
word B and word H in alternate clocks of array time.

To keep this placement after any gap, window ``i`` enters bank 0 only at a
slot whose position within the 64-clock period equals ``i mod 4``. Slots
before it stay empty. This matters only for the first window of a frame.

Window outputs
--------------

.. list-table:: Stream signals toward the array (stage R)
   :header-rows: 1

   * - signal
     - width
     - source
   * - ``adv``
     - 1
     - flop
   * - ``full_step``, ``half_step``
     - 4, 6
     - flops, loaded on the advance
   * - ``full_pixel``, ``half_pixel``
     - 32, 8
     - flops, loaded on the advance
   * - ``full_live``, ``half_live``
     - 4, 1
     - AND of two flops of the window registers
   * - ``full_desc0`` .. ``full_desc3``, ``half_desc``
     - 34 each
     - window registers, updated at step 0 of a window's visit
   * - ``in_flight``
     - 1
     - flop

``full_live`` and ``half_live`` fall within a window when it is cancelled. A
window is judged only if it is live at its last step (``full_step`` = 15 at
bank 3, ``half_step`` = 63).

Issue, speculation and cancellation
-----------------------------------

Windows of row ``y`` are issued in order of ``i`` once row ``y - 1`` has
begun, so the array runs at most one line ahead. The first window of a frame,
``(7, 0)``, waits for row 6. A window whose row has not begun is speculative.
It streams its old rows and then stalls at its row 7 until the row arrives.

A start of frame, and ``close_frame`` (flush or idle), end the frame. At that
clock every live window whose completing row is complete is marked finished:
it streams on without further data checks and is judged. Every other window
is cancelled. A cancelled window keeps its slot and streams without stalling,
but it reads nothing and is shown with ``full_live`` or ``half_live`` low.
Note that after ``close_frame`` the windows of a partly received row are
cancelled with the speculative ones, because the rest of that row is ignored.
After ``close_frame`` no window is issued until the next start of frame, and
the array runs on so that the finished windows drain. ``in_flight`` is high
while a live window whose row has begun is in the streams.

Stall rule
----------

The advance is withheld in a clock when any of these holds:

* a stream queue has neither a head row nor a row arriving in that clock,
* the half stream is at steps 56 to 63 of a live window and binned pixel
  ``m`` of its row 7 has not been made,
* a slot starts and the next window of an open frame is not yet issuable.

Because row reads for the newest rows wait for their words, the first two
causes come down to data that has not arrived. Row reads of complete rows are
requested at least eight steps before they are needed.

Worst record latency
--------------------

Latency counts from the clock in which a window's last pixel is on
``s_axis_pix`` to the clock in which its record is on ``m_axis_def`` with
``tvalid`` high. It is the sum of four parts:

.. list-table:: Latency parts
   :header-rows: 1

   * - part
     - full window
     - half window
   * - data delay ``D`` to the last step at stage R, no wait
     - 16
     - 3
   * - wait ``W`` in array time
     - see below
     - see below
   * - array ``A``: stage R to the lane operand register
     - 3
     - 3
   * - back ``B``: lane operand register to ``m_axis_def_tvalid``
     - F + 8 = 14
     - 16

``A`` is the template read: the word for a step is requested in the clock of
the step at stage R and registered at the lanes at the end of the second
clock after it. In ``B`` the lane's product register, its accumulator and the
pair register put a window's first pair on the pair bus three clocks after
the operand register. The window's other pairs follow one a clock, F - 1 (5
at 32 lanes) at full scale and 7 at half scale, and its record has ``tvalid`` high six
clocks after its last pair (five normalizer stages and the output register).
A half window therefore spends two clocks more in ``B`` than a full window.

The full-window data delay, with ``t`` the clock of the window's last pixel
(byte 1 of word ``w0 + 2``):

.. list-table:: Full window, row 7 at bank 3
   :header-rows: 1

   * - clock
     - event
   * - t
     - last pixel of the window on ``s_axis_pix``
   * - t + 2
     - byte 3 of word ``w0 + 2`` on ``s_axis_pix``
   * - t + 3
     - word complete in the input register, counted as written
   * - t + 4
     - write at the macro pins, which keeps the row read off that macro
   * - t + 5
     - row read granted on three macros
   * - t + 7
     - data after the falling edge, registered
   * - t + 8
     - row selected into the bank 3 queue and the advance for step 56 decided
   * - t + 9
     - step 56 at stage R
   * - t + 16
     - step 63 at stage R

The half-window data delay:

.. list-table:: Half window, row 7 from the binning
   :header-rows: 1

   * - clock
     - event
   * - t
     - last pixel (band column ``32B + 16 (k mod 2) + 15``) on ``s_axis_pix``
   * - t + 1
     - pixel in the input register, binned sum formed
   * - t + 2
     - binned byte registered and the advance for step 63 decided
   * - t + 3
     - step 63 at stage R

The wait follows from where each window sits in array time. Let every step
with a data condition have an offset ``o``, the earliest clock at which the
step can be at stage R less its array time. The array then reaches a step at
its array time plus the largest offset of all steps up to it, and a window
waits that maximum less its own offset. With rows starting every ``P = 1024 +
2 OV + G`` clocks (``G`` the line gap) and ``X = P - 1024``, and a common
constant left out:

.. list-table:: Offsets of the last step
   :header-rows: 1

   * - window
     - offset
   * - full, row ``y``
     - ``X y + 4 (y mod 4) + OV - 42``
   * - half, completing row ``r``
     - ``X r + h(r) + OV - 68``, ``h`` = 48, 0, 32, 16 for ``r mod 4`` = 0, 1, 2, 3

Full window ``i`` and half window ``n`` share these offsets for every ``i``
and ``n``, because both move 16 columns per 16 array clocks. The largest
offset belongs to the half windows of rows with ``r mod 4 = 0``, whose last
pixels lie 48 columns later in their 64-column period than those of rows with
``r mod 4 = 1``.

With OVERLAP 0 and ``G = 0`` (``X = 0``) every wait is measured against
``OV - 20``:

* A half window of a row with ``r mod 4 = 1`` waits ``-20 - (0 - 68) = 48``.
* A full window of a row with ``y mod 4 = 0`` waits ``-20 - (0 - 42) = 22``.
  Half window ``n`` of its own row is placed before full windows ``4n + 2``
  and ``4n + 3`` and needs a pixel up to 26 columns later.

With OVERLAP 4 and ``G = 0`` (``X = 8``) the half window of a row with ``r mod
4 = 1`` is measured against the half windows of the row before, ``8 (r - 1) +
4 - 20``, and waits 40. The full window of a row with ``y mod 4 = 0`` still
waits 22, because the window it waits for is in its own row. A longer line gap
only raises ``X`` and shortens the waits from earlier rows.

.. list-table:: Worst latency, clocks
   :header-rows: 1

   * - window
     - revision
     - D + W (front)
     - A + B
     - total
     - limit
   * - half, ``r mod 4 = 1``
     - OVERLAP 0
     - 3 + 48 = 51
     - 3 + 16
     - 70
     - 73
   * - half, ``r mod 4 = 1``
     - OVERLAP 4
     - 3 + 40 = 43
     - 3 + 16
     - 62
     - 73
   * - full, ``y mod 4 = 0``
     - OVERLAP 0
     - 16 + 22 = 38
     - 3 + 14
     - 55
     - 73
   * - full, ``y mod 4 = 0``
     - OVERLAP 4
     - 16 + 22 = 38
     - 3 + 14
     - 55
     - 73

The worst record latency is ``51 + 3 + 16`` = 70 clocks, within the 73 that
the specification allows, as long as the half window's ``B`` is at most 19.
With OVERLAP 0 and continuous pixels the front share (``D + W``) of rows 16
and later is 38, 34, 30 and 26 clocks for full windows of ``y mod 4`` = 0 to
3 (28 for the window at ``p = 1022``, whose last pixel is column 1023) and 3,
51, 19 and 35 for half windows of ``r mod 4`` = 0 to 3, which gives the
latencies at the ports below. Windows of earlier rows come sooner,
because the half windows that hold the array back, those with ``r mod 4 =
0``, begin at row 16.

.. list-table:: Latency by row phase, OVERLAP 0, continuous pixels, clocks
   :header-rows: 1

   * - window
     - phase 0
     - phase 1
     - phase 2
     - phase 3
   * - full
     - 55
     - 51
     - 47
     - 43 (45 at ``p = 1022``)
   * - half
     - 22
     - 70
     - 38
     - 54
   * - full, 90 MHz grade
     - 57
     - 53
     - 49
     - 45 (47 at ``p = 1022``)
   * - half, 90 MHz grade
     - 24
     - 72
     - 40
     - 56

The 90 MHz grade adds two clocks to ``B`` and none to ``D``, ``W`` or ``A``:
the normalizer registers the pair bus before any arithmetic, and the reporter
writes its queue from a registered record. With the half window's ``B`` = 18
the worst record latency is ``51 + 3 + 18`` = 72 clocks, within the 73. The
grade's head stage adds no clock while tready is high, because a record goes
from the record register straight into the output register when the queue is
empty. The locked bench measures 57 clocks on the grade against 55 on the
base.

The derivation assumes that ``tvalid`` stays high inside a line. A clock with
``tvalid`` low delays every later pixel, so it never lengthens the wait of a
window behind it in the line. It can lengthen the wait of a window placed
behind a window whose last pixel comes later: full windows ``4n + 2`` and
``4n + 3`` of rows with ``y mod 4 = 0`` (26 and 10 columns), half windows of
rows with ``r mod 4 = 1`` (10 columns), and 2 columns in the other rows. Each
clock with ``tvalid`` low in that range can add one clock to the latency of
such a window.

Overwrite margins
-----------------

A window's row 0 is read from the slot that its own row 7 will overwrite. The
read is requested before the window enters bank 0, at least 56 steps before
its row 7 is streamed. While the array waits for a pixel, the window at bank 0
starts at least 15 columns after that pixel (the case of a half window with
``h = 48``), so its row 0 has been read before the arriving row reaches it.

The half buffer keeps eight binned rows, so binned row ``k`` overwrites row
``k - 8``, which no window still needs. The holding register for binned row 7
is overwritten by the next half window of its row. The smallest margin is 8
clocks, for the last half window of a row with ``r mod 4 = 0`` followed by a
row with ``r mod 4 = 1`` and ``G = 0``.

Signals between the floorplan halves
------------------------------------

The streams and their control are registered in the line-buffer half and
cross to the bank half:

.. list-table:: Crossing signals
   :header-rows: 1

   * - signals
     - bits
     - destination
   * - ``full_pixel`` (four streams of 8 bits)
     - 32
     - bank channels, one byte each
   * - ``half_pixel``
     - 8
     - middle channel, all four banks
   * - ``adv``, ``full_step``, ``half_step``, ``full_live``, ``half_live``
     - 16
     - template sequencers and lanes
   * - ``full_desc3``, ``half_desc``
     - 68
     - the completing windows, toward the normalizer

``full_desc0`` to ``full_desc2`` describe windows that are still streaming
and are not needed beyond the front, so they can stay unconnected at the top.
