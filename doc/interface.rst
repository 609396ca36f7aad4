Pilcomayo-TMU interface
=======================

Pilcomayo-TMU inspects one 1,024-pixel band of a line-scan image. Pixels enter on an 8-bit AXI4-Stream
without back-pressure, defect records leave on a 64-bit AXI4-Stream, and an AHB-Lite slave carries the
settings, the counters and the template memory. The pixel side runs on ``pix_clk`` and the AHB side on
``fab_clk``. The two clocks are asynchronous, and each has its own reset.

This document states what is seen at the ports and in the registers. The window arithmetic (match rule and
score) and the array schedule are defined in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - port
     - functional
     - scan shift
     - notes
   * - ``pix_clk``
     - 13.333 ns
     - 40 ns
     - Pixel input, defect output, all processing. The pin sits at the south-west corner. Insertion delay
       is at most 3.5 ns and skew at most 0.6 ns, macro clock pins included.
   * - ``fab_clk``
     - 20 ns
     - 40 ns
     - AHB-Lite slave, registers and the fabric half of the crossings.
   * - ``pix_rst_n``
     - asynchronous
     - from the pin
     - Active low. Asserted asynchronously, released through a two-flop synchronizer on ``pix_clk``.
   * - ``fab_rst_n``
     - asynchronous
     - from the pin
     - Active low. Asserted asynchronously, released through a two-flop synchronizer on ``fab_clk``.

Every reset must be held for at least 8 cycles of ``fab_clk`` (160 ns) in functional mode, alone or
together with the other. That covers the other domain's synchronizer and every handshake that the reset
must clear. With ``test_mode`` high the synchronizers are bypassed and the resets act straight from the
pins.

Ports
-----

Budgets are external delays in functional mode, counted from the mean arrival of the port's clock at the
block's registers. An input budget is the latest arrival after the clock edge, and every input must hold
its value until that edge (a minimum delay of 0). An output budget is the time that the receiver needs
before the next edge, and the receiver needs no hold time after the edge. Every output is driven straight
from a flop. The ports are designed for a driver like ``sky130_fd_sc_hd__buf_4`` and a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 38 20

   * - port
     - dir
     - width
     - clock
     - description
     - budget
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock
     - 13.333 ns period
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock
     - 20 ns period
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
     - 13.333 ns to its synchronizer
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
     - 13.333 ns to its synchronizer
   * - ``s_axis_pix_tdata``
     - in
     - 8
     - pix
     - pixel value, unsigned
     - input 5.3 ns
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - pix
     - a pixel beat in this clock
     - input 5.3 ns
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - pix
     - first pixel of a frame (start of frame, SOF)
     - input 5.3 ns
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - pix
     - last pixel of a line
     - input 5.3 ns
   * - ``m_axis_def_tdata``
     - out
     - 64
     - pix
     - defect or end-of-frame record
     - output 6.0 ns
   * - ``m_axis_def_tvalid``
     - out
     - 1
     - pix
     - a record is offered
     - output 6.0 ns
   * - ``m_axis_def_tlast``
     - out
     - 1
     - pix
     - the record is an end-of-frame record
     - output 6.0 ns
   * - ``m_axis_def_tready``
     - in
     - 1
     - pix
     - the receiver takes the record
     - input 6.0 ns
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - slave select
     - input 10 ns
   * - ``ahb_haddr``
     - in
     - 16
     - fab
     - byte address
     - input 10 ns
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - transfer type
     - input 10 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - write transfer
     - input 10 ns
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - transfer size, only 2 (word) is accepted
     - input 10 ns
   * - ``ahb_hburst``
     - in
     - 3
     - fab
     - burst type, ignored
     - input 10 ns
   * - ``ahb_hprot``
     - in
     - 4
     - fab
     - protection, ignored
     - input 10 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - write data
     - input 10 ns
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - the previous transfer on the bus has completed
     - input 10 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - this slave completes its transfer
     - output 9 ns
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - ERROR response
     - output 9 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - read data
     - output 9 ns
   * - ``ahb_irq``
     - out
     - 1
     - fab
     - interrupt, active high
     - output 9 ns
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
     - static
   * - ``test_mode``
     - in
     - 1
     -
     - opens the clock gates and bypasses the reset synchronizers, 0 in functional operation
     - static
   * - ``scan_in``
     - in
     - 16
     - chain
     - scan chain inputs
     - input 5.0 ns
   * - ``scan_out``
     - out
     - 16
     - chain
     - scan chain outputs
     - output 5.0 ns

The pixel pins are on the west edge, the defect stream on the east edge, and the AHB, clock, reset and
scan pins on the south edge.

Pixel input
-----------

A beat is a clock with ``s_axis_pix_tvalid`` high. ``s_axis_pix_tvalid`` may be low in any clock, inside
lines too, and the block takes every beat (there is no ready). A beat with ``s_axis_pix_tuser`` high is the
first pixel of a frame, and a beat with ``s_axis_pix_tlast`` high is the last pixel of a line.

A line has 1024 + 2 OV pixels, where OV is 4 while the active OVERLAP is 1 and 0 otherwise. Received column
rc = 0 .. 1023 + 2 OV maps to band column c = rc - OV, and pixels with c outside 0 .. 1023 are overlap pixels.
Rows are counted from 0 at SOF. The frame number is an 8-bit count that is 0 for the first SOF after a
pixel reset and steps by one at every later SOF, in every mode, wrapping at 255.

After a pixel reset, after a flush and after idle is taken, beats are ignored up to the next SOF that is
accepted (see Resets). When a flush or idle is taken, or an SOF arrives, the windows of the rows complete at
that point are still judged. Of a row still in progress, only the windows already judged by then give results.
Its other windows give no record and are not counted.

A line of the wrong length is not supported. It sets the sticky LINE_ERROR status bit, and the windows of that
frame are undefined. The length is checked at the line's tlast and when the line grows past 1024 + 2 OV
beats, so a line cut by a flush or by idle, or ended by the next SOF before its tlast, sets no LINE_ERROR.

Windows
~~~~~~~

A full-scale window exists on every row y >= 7 at the positions p = 16i + 4(y mod 4) + 2, i = 0 .. 63. It
covers band columns p - 4 .. p + 3 and rows y - 7 .. y. In the base revision the columns outside the band
come from the overlap pixels. With OV = 0 in the base revision, the windows at p = 2 and p = 1022 read two
unspecified columns and their outcome is undefined. In the ECO revision a column c < 0 reads column 0 and
c > 1023 reads column 1023, whatever OVERLAP is.

The half-scale image is binned in 32 blocks of 32 band columns (block B = c div 32). Block B bins raw rows
2k + (B mod 2) and 2k + (B mod 2) + 1 into its binned row k. A binned pixel is the sum of its four raw
pixels plus 2, shifted right by 2. Binning never uses overlap pixels. A half-scale window (B, k)
exists for k >= 7. It covers binned columns 16B + 8(k mod 2) .. + 7 and binned rows k - 7 .. k, and it is
completed by raw row 2k + (B mod 2) + 1.

Defect output
-------------

Each window is judged against the templates of its scale in the active recipe, as the specification
defines. A window below the contrast limit gives no record and is counted in LOW_CONTRAST. A window that
matches a template gives no record. Every other window gives one window record that names its best
template. When a frame in inspect mode closes, one end-of-frame record follows every window record of that
frame. Frames in learn or idle mode give no records.

Window record
~~~~~~~~~~~~~

``m_axis_def_tlast`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 63:48
     - row
     - full scale: y. Half scale: k.
   * - 47:38
     - column
     - full scale: p. Half scale: 32B + 16(k mod 2) + 8, so the window covers band columns column - 8 ..
       column + 7.
   * - 37
     - scale
     - 0 full, 1 half
   * - 36:34
     - template
     - index of the best template within its scale (highest score, the lower index on a tie)
   * - 33:18
     - score
     - the best template's 16-bit score, an estimate of its squared normalized correlation (65535 for a
       perfect match, 0 when the correlation is not positive)
   * - 17:15
     - recipe
     - active recipe of the frame
   * - 14:7
     - frame
     - frame number
   * - 6:0
     - flags
     - bit 0 is 0. Bit 1 is set when a template that judges the window (T0 to T(F-1) at full scale, H0 to
       H7 at half scale) is flagged (Ep = 0) in the active recipe, whereas FLAGGED also shows the slots
       without a lane. Bits 6:2 are 0.

End-of-frame record
~~~~~~~~~~~~~~~~~~~

``m_axis_def_tlast`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 63:56
     - first frame
     - first frame number covered
   * - 55:40
     - written
     - window records written to the output FIFO for the covered frames, saturating at 65535
   * - 39:24
     - dropped
     - window records dropped for the covered frames, saturating at 65535
   * - 23:15
     - zero
     - 0
   * - 14:7
     - last frame
     - last frame number covered
   * - 6:0
     - flags
     - bit 0 is 1. Bit 1 (merged) is set when the record covers more than one frame. Bit 2 is set when a
       covered frame was closed by a flush or by idle. Bits 6:3 are 0.

Order, FIFO and latency
~~~~~~~~~~~~~~~~~~~~~~~

Records leave in the order of the raw row that completes their window. The order among the records of one
completing row is free. An end-of-frame record follows every window record of the frames that it covers.

Records pass through a 16-entry FIFO. A window record is written only while at least two entries are free,
otherwise it is dropped, counted in DROPS, and it sets the sticky OVERFLOW status bit and IRQ_STATUS bit 1.
The last entry is therefore always free for an end-of-frame record. A frame in inspect mode closes at the
next SOF, on COMMAND.FLUSH, or when idle is taken, and its end-of-frame record is written once every window
of the frame has been judged. When no entry is free at that moment, the newest entry is an end-of-frame
record that has not left yet. The new one then merges into it: the first frame is kept, the last frame is
updated, the counts are added and the merged flag is set.

The skipped inspect frames of "Requests that meet" share one end-of-frame record. Its first and last frame
are the first and last of them, both counts are 0, bit 2 is set when one of them was closed by a flush or by
idle, and the merged flag is set when it covers more than one of them. Like any end-of-frame record, it
merges into the newest entry when no entry is free.

A record stays on ``m_axis_def_tdata`` with ``m_axis_def_tvalid`` high until a clock with
``m_axis_def_tready`` high. While ``m_axis_def_tready`` stays high and the FIFO is empty, a window record has
``m_axis_def_tvalid`` high at most 77 clocks after the clock in which the last pixel of its window was on
``s_axis_pix``. The block sustains one pixel per clock with 32 window-template pairs judged per 64 band
pixels.

Modes and settings
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - MODE
     - name
     - effect
   * - 0
     - idle
     - Beats are stored and counted in BAND_PIXELS and FRAMES, no window is judged, and the template memory
       is open to AHB.
   * - 1
     - inspect
     - Every window is judged, records are written and all counters count.
   * - 2
     - learn
     - The correlation array is stopped. The learn unit captures the armed windows into the template memory.
       Only BAND_PIXELS and FRAMES count.
   * - 3
     - idle
     - as 0

The registers CTRL, THRESHOLD, CONTRAST, LEARN_ARM and LEARN_POS form the shadow, which is what they read.
Every write to one of them, and every COMMAND write, sends the whole shadow with the commands to the pixel
side through a four-phase handshake. STATUS.PENDING is high from the write until the pixel side has taken
that set. The pixel side keeps the latest set that it has taken (the taken set), and COMMAND bits act once,
when their set is taken.

The set taken at the SOF beat belongs to the frame that the SOF starts: its overlap applies from that beat
on, and once every window of the previous frame has been judged (the drain), it becomes the active set
(mode, recipe, overlap, threshold, contrast, learn arm and learn positions). A set taken during the drain
waits for the next SOF. So a whole frame is judged under one set. After a pixel reset no SOF is accepted
until the set that the fabric side sends again has been taken. In an inspect frame the energy loader then reads the active recipe's energy words,
which finishes before row 7 of the frame. The drain also waits until the energy load and learn post-processing
have finished, so the active mode never changes while either of them uses the template memory. STATUS shows
the active mode, recipe and overlap.

A taken set with mode idle acts without waiting for SOF. No new window is issued, windows started ahead of
their row are cancelled, and once the array and the normalizer are empty and no energy load or learn
post-processing is running, the active mode becomes idle. An energy load ends at most 660 ``pix_clk`` cycles
after the drain that starts it, and at most 760 on the 90 MHz grade. An open inspect frame is then closed with
bit 2 of its end-of-frame record set, an unfinished learn is abandoned, and beats are ignored up to the next
SOF.

Learn
~~~~~

In learn mode the learn unit captures, for each armed slot s (LEARN_ARM bit s) not yet captured, the window
at LEARN_POS[s] of the slot's scale in the active recipe. Slots 0 to 5 are the full-scale templates T0 to T5
and slots 6 to 13 the half-scale templates H0 to H7. A frame captures one scale only: full scale while any
armed full-scale slot is uncaptured, then half scale. A window is captured into at most one slot per frame,
the lowest armed uncaptured slot whose position equals it. Another slot that names the same window is
captured in a later frame. A learn frame whose recipe differs from that of the learn's earlier frames starts
the captures again in its own recipe, and the slots captured under the earlier recipe keep the raw pixels
written there.

A captured window's raw pixels are written in place, unsigned, into the slot's own template bytes. Once every
armed slot is captured, each slot's mean m = (S + 32) >> 6 is formed from the sum S of its 64 pixels, each
byte g becomes t = (g - m) >>> 1 (arithmetic shift), and Et = sum(t^2) and St = sum(t) are written to the
slot's energy words. The LEARN_DONE bits are then set and IRQ_STATUS bit 0 rises. This post-processing starts at
most 73 ``pix_clk`` cycles after the last pixel of the last captured window and finishes one slot at a time, in
140 cycles for each of T0 to T3 and 76 cycles for each other slot.

Access by mode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - access
     - idle
     - inspect
     - learn
     - pixel domain in reset
   * - ID, CTRL, THRESHOLD, CONTRAST, STATUS, IRQ_STATUS, IRQ_ENABLE, LEARN_ARM, LEARN_POS
     - OKAY
     - OKAY
     - OKAY
     - OKAY, and setting writes are sent once the reset ends
   * - COMMAND write, COMMAND read (0)
     - OKAY
     - OKAY
     - OKAY
     - write ERROR, read OKAY
   * - LEARN_DONE, FLAGGED, counters (read)
     - OKAY
     - OKAY
     - OKAY
     - ERROR
   * - template memory, read or write
     - OKAY
     - ERROR
     - ERROR
     - ERROR
   * - write to a read-only register, unmapped address, not a word transfer
     - ERROR
     - ERROR
     - ERROR
     - ERROR

For a template access the active mode counts in the pixel clock in which the pixel side serves the request.

AHB-Lite transfers
------------------

A transfer starts in a clock with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high, so SEQ is taken as
NONSEQ and IDLE and BUSY start nothing. ``ahb_hburst`` and ``ahb_hprot`` are ignored. Only word transfers
(``ahb_hsize`` = 2 with ``ahb_haddr[1:0]`` = 0) are accepted, and every other size gets ERROR. ERROR is the
standard two-cycle response.

Every transfer has wait states (``ahb_hreadyout`` low in its data phase). Registers that live in the pixel
domain (LEARN_DONE, FLAGGED, the counters and the template memory) are served through a second four-phase
handshake, the access handshake, and take several clocks of both domains. Once the pixel side has taken a
request, it answers a template read six ``pix_clk`` cycles later, a template write one cycle later and
every other request in the same cycle. No request waits for the array, so a transfer to the pixel domain that
no reset meets ends within 20 ``fab_clk`` cycles of the start of its data phase. ``ahb_hrdata`` is 0 on writes.
``ahb_hreadyout`` is low while ``fab_rst_n`` is asserted and during the read-back that follows it.

Register map
------------

``ahb_haddr`` is a byte address. Addresses not listed get ERROR.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 54

   * - address
     - register
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - block identity
   * - 0x0004
     - CTRL
     - RW
     - mode, recipe, overlap
   * - 0x0008
     - THRESHOLD
     - RW
     - match threshold
   * - 0x000C
     - CONTRAST
     - RW
     - minimum window energy
   * - 0x0010
     - COMMAND
     - WO
     - flush and clear
   * - 0x0014
     - STATUS
     - RO
     - active settings and state
   * - 0x0018
     - IRQ_STATUS
     - RW1C
     - interrupt events
   * - 0x001C
     - IRQ_ENABLE
     - RW
     - interrupt enables
   * - 0x0020
     - LEARN_ARM
     - RW
     - slots to learn
   * - 0x0024
     - LEARN_DONE
     - RO
     - slots learned
   * - 0x0028
     - FLAGGED
     - RO
     - flagged slots of the active recipe
   * - 0x0040 + 4s, s = 0 .. 13
     - LEARN_POS[s]
     - RW
     - learn position of slot s
   * - 0x0080 .. 0x0098
     - counters
     - RO
     - seven 32-bit counters
   * - 0x4000 .. 0x5FFF
     - TEMPLATE
     - RW
     - template memory, idle mode only

Reset values hold after both domains have been reset. After a fabric reset alone the shadow registers read
the taken set instead (see Resets).

ID (0x0000)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 31:0
     - ID
     - RO
     - 0x544D0100
     - constant

CTRL (0x0004)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 1:0
     - MODE
     - RW
     - 0
     - 0 idle, 1 inspect, 2 learn, 3 idle
   * - 6:4
     - RECIPE
     - RW
     - 0
     - layer recipe 0 .. 7 used by inspect and learn
   * - 8
     - OVERLAP
     - RW
     - 1
     - 1 when the camera sends four overlap columns on each side of the band (1,032 pixels a line), 0 for
       none (1,024)
   * - others
     -
     - RO
     - 0
     -

THRESHOLD (0x0008)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 7:0
     - THRESHOLD
     - RW
     - 0
     - threshold fraction t (t / 256 of a perfect correlation), as used by the match rule
   * - 31:8
     -
     - RO
     - 0
     -

CONTRAST (0x000C)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 27:0
     - CONTRAST
     - RW
     - 1
     - a window with E64 = 0 or E64 < CONTRAST is low contrast: no record, counted in LOW_CONTRAST
   * - 31:28
     -
     - RO
     - 0
     -

COMMAND (0x0010)
~~~~~~~~~~~~~~~~

Writes carry the commands through the settings handshake. Reads return 0. A write while the pixel domain is
in reset gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - FLUSH
     - WO
     - 0
     - 1 closes the open inspect frame with bit 2 of its end-of-frame record set, and beats are ignored up to
       the next SOF. The windows still judged are given under Pixel input.
   * - 1
     - CLEAR
     - WO
     - 0
     - 1 clears the counters and the sticky OVERFLOW and LINE_ERROR bits
   * - 31:2
     -
     - WO
     - 0
     - ignored

STATUS (0x0014)
~~~~~~~~~~~~~~~

STATUS is a copy of pixel-domain state that the fabric side refreshes all the time, so it lags the pixel
domain by a few clocks. Poll it rather than expect a change in a given clock. While the pixel domain is in
reset, every field but PIX_RESET and PENDING reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 1:0
     - MODE
     - RO
     - 0
     - active mode, 0 idle, 1 inspect or 2 learn (a MODE of 3 is shown as 0)
   * - 2
     - PIX_RESET
     - RO
     - 0
     - the pixel domain is in reset
   * - 3
     - PENDING
     - RO
     - 0
     - a setting or command has been written and not yet taken by the pixel side
   * - 4
     - LEARN_BUSY
     - RO
     - 0
     - a learn has started and not all its armed slots are finished. 0 while the active mode is not learn
       or no slot is armed, so an arm taken in idle reads 0 until learn mode is active.
   * - 5
     - ARRAY_EMPTY
     - RO
     - 1
     - no live window is in the array or the normalizer
   * - 6
     - OVERFLOW
     - RO
     - 0
     - sticky: a window record was dropped since the last CLEAR or pixel reset
   * - 7
     - LINE_ERROR
     - RO
     - 0
     - sticky: a line of the wrong length arrived since the last CLEAR or pixel reset
   * - 10:8
     - RECIPE
     - RO
     - 0
     - active recipe
   * - 11
     - OVERLAP
     - RO
     - 1
     - active overlap
   * - 31:12
     -
     - RO
     - 0
     -

After both resets STATUS reads 0x00000820.

IRQ_STATUS (0x0018)
~~~~~~~~~~~~~~~~~~~

A bit is set by its event and cleared by writing 1 to it. ``ahb_irq`` is the OR of IRQ_STATUS and IRQ_ENABLE,
taken from a flop one ``fab_clk`` cycle later.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - LEARN_DONE
     - RW1C
     - 0
     - a learn has finished
   * - 1
     - OVERFLOW
     - RW1C
     - 0
     - a window record was dropped
   * - 2
     - END_OF_FRAME
     - RW1C
     - 0
     - an end-of-frame record was written to the FIFO (a merge counts too)
   * - 31:3
     -
     - RO
     - 0
     -

IRQ_ENABLE (0x001C)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 2:0
     - ENABLE
     - RW
     - 0
     - bit n lets IRQ_STATUS bit n drive ``ahb_irq``
   * - 31:3
     -
     - RO
     - 0
     -

LEARN_ARM (0x0020)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 13:0
     - ARM
     - RW
     - 0
     - bit s arms slot s. Every write, also of the same value, starts a new learn when its set is taken.
   * - 31:14
     -
     - RO
     - 0
     -

LEARN_DONE (0x0024)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 13:0
     - DONE
     - RO
     - 0
     - slots captured and finished by the last learn. Cleared when a new learn starts and by a pixel reset.
   * - 31:14
     -
     - RO
     - 0
     -

FLAGGED (0x0028)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 13:0
     - FLAGGED
     - RO
     - 0
     - slot s of the active recipe has Ep = 64 Et - St^2 = 0 (or below), so it never matches. Loaded with the
       energies at the start of every inspect frame, slot by slot, so a read during the energy load can mix
       the bits of the old and the new recipe. The bits are final once the load has ended.
   * - 31:14
     -
     - RO
     - 0
     -

LEARN_POS[s] (0x0040 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 15:0
     - ROW
     - RW
     - 0
     - row of the window to capture, as in its record (y or k)
   * - 25:16
     - COLUMN
     - RW
     - 0
     - column of the window to capture, as in its record (p, or 32B + 16(k mod 2) + 8)
   * - 31:26
     -
     - RO
     - 0
     -

Counters (0x0080 .. 0x0098)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter is 32 bits, read-only and wraps. All reset to 0 and are cleared by a pixel reset and by
COMMAND.CLEAR. They count only in inspect mode, but for BAND_PIXELS and FRAMES, which count in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - address
     - counter
     - counts
   * - 0x0080
     - PAIRS
     - window-template pairs judged (F per full-scale window, 8 per half-scale window)
   * - 0x0084
     - BAND_PIXELS
     - band pixels taken (not overlap pixels, not beats that are ignored)
   * - 0x0088
     - WINDOWS
     - windows judged, low-contrast windows included
   * - 0x008C
     - RECORDS
     - window records written to the FIFO
   * - 0x0090
     - LOW_CONTRAST
     - windows below the contrast limit
   * - 0x0094
     - DROPS
     - window records dropped
   * - 0x0098
     - FRAMES
     - SOF beats accepted

F = (LANES - 8) / 4 is the number of full-scale templates a window is judged against, 6 at the planned
32 lanes. The sustained rate is read as 64 x dPAIRS / dBAND_PIXELS over whole lines.

Template memory
---------------

The window 0x4000 .. 0x5FFF holds the four template banks TB0 to TB3, 512 words of 32 bits each. The bank is
``ahb_haddr[12:11]`` and the word ``ahb_haddr[10:2]``. It is read and written only while the active mode is
idle, and every other access gets ERROR. Byte lane m of a word is bits 8m + 7 .. 8m, and every word of the
window can be written and read back, the unused ones too.

A template is 64 signed bytes with byte index 8 row + column. Bank b holds bytes 16b .. 16b + 15 (template
rows 2b and 2b + 1) of every full-scale template. Below, k = 0 .. 15 is the byte index within the bank's part
(template byte 16b + k). Recipe R = 0 .. 7 occupies words 56R .. 56R + 55 of every bank.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - word of bank b
     - lanes 0, 1, 2, 3
   * - 56R + k, k = 0 .. 15
     - T0[k], T1[k], T2[k], T3[k]
   * - 56R + 16 + k/2, k even
     - T4[k], T4[k+1], T5[k], T5[k+1]
   * - 56R + 24 + 8i + k/2, i = 0 .. 3, k even
     - H(2i)[q+k], H(2i)[q+k+1], H(2i+1)[q+k], H(2i+1)[q+k+1], with q = 16((b - i) mod 4)

So half-scale pair i (templates H2i and H2i+1) keeps its row pair r (bytes 16r .. 16r + 15) in bank
(r + i) mod 4. With LANES < 32 the bytes of the full-scale templates that have no lane are still stored and
are not used.

The energy words of slot s = 0 .. 13 of recipe R (slots 0 .. 5 are T0 .. T5, slots 6 .. 13 are H0 .. H7) lie
in bank R mod 4.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - word
     - contents
   * - 448 + 28(R div 4) + 2s
     - Et, unsigned, bits 20:0, upper bits 0
   * - 448 + 28(R div 4) + 2s + 1
     - St, signed, bits 13:0, sign-extended to 32 bits
   * - 504 .. 511
     - unused

Et must be the sum of t^2 and St the sum of t over the stored template for the results to be meaningful.
The block uses what is stored. Software saves a recipe by reading its 56 words in each bank and its 28 energy
words, and restores it by writing them back, as the same or another recipe.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - seen at
     - ``pix_rst_n`` asserted alone
     - ``fab_rst_n`` asserted alone
   * - pixel input
     - beats ignored, up to the first SOF accepted after the reset ends
     - taken and inspected as before, on the active settings
   * - defect output
     - ``m_axis_def_tvalid`` low, FIFO emptied, records of the open frame lost
     - records go on
   * - AHB
     - pixel-domain reads and COMMAND writes get ERROR, STATUS.PIX_RESET reads 1, other transfers as usual
     - ``ahb_hreadyout`` low, no transfer, ``ahb_hresp`` and ``ahb_irq`` low
   * - registers
     - shadow kept and sent whole again once the reset ends
     - IRQ_STATUS and IRQ_ENABLE cleared, shadow read back from the taken set
   * - pixel-domain state
     - counters, sticky bits, LEARN_DONE, FLAGGED, taken and active sets cleared to reset values, frame
       number restarts at 0, any learn abandoned. Line buffer and template memory contents kept.
     - kept

When ``pix_rst_n`` is released, the fabric side sends the whole shadow again, and the first SOF after that
set is taken applies it, so the active settings again equal what the registers read. Until then the active
set holds the reset values, with mode idle. An access handshake that was running when the reset came is
abandoned on both sides, and its transfer gets ERROR.

When ``fab_rst_n`` is released, the fabric side first reads the taken set back into CTRL, THRESHOLD,
CONTRAST, LEARN_ARM and LEARN_POS, with ``ahb_hreadyout`` low, and only then accepts a transfer. The
settings holding register is not cleared by a fabric reset, so a set that was being taken is taken whole or
not at all. If the pixel domain is in reset during the read-back, or has taken no set since its own reset, the
shadow takes the reset values and the whole set is sent once the read-back has ended. Events
that arrive while ``fab_rst_n`` is asserted may be lost from IRQ_STATUS.

The first transfer after a reset is allowed in the first cycle after its synchronizer releases it. On AHB that
is the first cycle with ``ahb_hreadyout`` high after a fabric reset, and the first transfer after
STATUS.PIX_RESET reads 0 for an access to the pixel domain. On the pixel input after a pixel reset it is the
first SOF accepted, which needs the set that the fabric side sends again. After a pixel reset alone the pixel
domain leaves reset at the second ``pix_clk`` edge after ``pix_rst_n`` rises and signals it at the third, the
fabric side sends the set at the third ``fab_clk`` edge after that, and an SOF sampled at the fourth
``pix_clk`` edge after the set was sent is the first that can be accepted. At 75 MHz and 50 MHz that is the
SOF sampled at the 10th or 11th ``pix_clk`` edge after ``pix_rst_n`` rises, by the phase of the two clocks
(the 10th to 12th at 90 MHz). An SOF sampled earlier is ignored with its whole frame and is not counted in
FRAMES. After both resets the fabric side sends the set once its read-back has ended and the pixel domain is
out of reset, with no register write. With ``pix_rst_n`` released first or together with ``fab_rst_n``, the
first SOF accepted is then the one sampled at the 50th to 52nd ``pix_clk`` edge at 75 MHz (about 34
``fab_clk`` cycles) after the later release, and with ``pix_rst_n`` released up to 100 ns after ``fab_rst_n``,
the one sampled at the 32nd to 52nd ``pix_clk`` edge after ``pix_rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - AHB template access against learn writes or inspection
     - The template memory is open to AHB only while the active mode is idle, and learn writes, template
       reads, learn post-processing and the energy loader run only in learn or inspect mode. A template
       access gets ERROR outside idle, so the two never meet. Idle is taken only once the energy load and
       post-processing have no read or write in flight or waiting, and after a learn whose slots are all
       captured has written its templates and energies. After a CTRL write of idle, template accesses get
       ERROR until STATUS.MODE reads 0, which can be up to the end of an energy load that is running.
   * - AHB template write, then AHB template read of the same word
     - The read returns the written word. The pixel side serves one access at a time, and every access
       reaches the bank in the order in which it was served.
   * - template access still on its way to the bank when the active mode changes
     - Order is kept across the change. An AHB access served in the last clock of idle reaches the bank
       before the energy load or any learn access of the new mode, so the energy load of an inspect frame
       reads each energy word as the last template write served before the change left it. After a change
       to idle, the first template access that gets OKAY already finds every word that post-processing
       wrote. Whether a transfer that races the change is served before it (OKAY) or after it (ERROR) is
       free.
   * - learn post-processing read and write-back of one template word
     - The raw byte is read first and its new value is written seven ``pix_clk`` cycles later. The reads
       and writes of post-processing use alternate cycles, so none of them waits or is lost.
   * - energy load against learn post-processing
     - They never meet. The drain waits for post-processing, so the energy load of the next inspect
       frame reads the energy words that the learn has written. Post-processing of a slot starts only
       while no energy load is running.
   * - setting write against a pending take
     - The write is held with wait states until the handshake in progress has completed. It then lands in
       the shadow and the whole set is sent again. The pixel side takes each set whole, never part of two.
   * - several setting writes within one frame
     - The next frame uses the last set taken before its SOF beat. Earlier sets may never become active.
   * - setting write while the pixel domain is in reset
     - OKAY. The value stays in the shadow and is sent when the reset ends.
   * - flush against a full FIFO
     - The end-of-frame record of the flushed frame merges into the newest FIFO entry, which is then an
       end-of-frame record that has not left. Merging works the same at SOF and when idle is taken.
   * - flush with no open inspect frame
     - No record. Beats are ignored up to the next SOF, which also ends capture for the rest of a learn frame.
   * - mode change in mid-frame
     - The current frame finishes under its own settings. The new mode takes effect at the drain of the
       next frame. A change to idle takes effect as soon as the array is empty and no energy load or
       post-processing is running, without waiting for SOF.
   * - recipe, threshold, contrast or overlap change in mid-frame
     - Takes effect at the drain of the next frame, like the mode.
   * - counter read against counting
     - The read returns the counter's value in one pixel clock between request and answer. Whether events
       in the clocks around the read are included is free. Separate reads are no common snapshot.
   * - CLEAR against counting
     - The counters clear in the pixel clock in which the command is taken. An event in that same clock is
       not counted, and later events count from 0. The counts in end-of-frame records are not changed.
   * - FLUSH and CLEAR in one write
     - Both act when the set is taken.
   * - learn-arm write during a learn
     - When its set is taken, the learn in progress is abandoned, LEARN_DONE clears, and captures made so
       far are discarded (their template bytes keep raw pixels until captured again). Nothing more is
       captured in the current frame. Capture under the new arm starts with the next frame that begins in
       learn mode.
   * - learn-arm write during post-processing
     - Base and ECO revisions: post-processing stops when the set is taken, and no learn-done event is raised.
       Slots finished before keep their new bytes and energy words, the slot in progress holds raw and new
       bytes and may hold old energy words or a new Et with an old St, and the slots after it keep their raw
       pixels. LEARN_DONE clears, and capture under the new arm starts with the next frame that begins in
       learn mode, as above. The recipe is undefined in the slots of the stopped learn until a learn that
       arms them has finished.

       Metal revision: the arm is held until post-processing has finished. Every armed slot then holds its
       new bytes and energy words, IRQ_STATUS bit 0 rises and LEARN_DONE shows the armed slots. In the next
       ``pix_clk`` cycle the arm acts as during a learn: LEARN_DONE clears, and capture under the new arm
       starts with the next frame that begins in learn mode. A second arm taken while one is held acts
       once, with the last taken arm. An arm taken after the last capture but before post-processing
       starts still abandons the learn, as during a learn.
   * - change to idle during a learn
     - A learn that still has uncaptured slots is abandoned, and LEARN_DONE stays 0. A learn whose slots are
       all captured finishes first.
   * - IRQ_STATUS clear against a new event
     - The event wins, and the bit stays set.
   * - fabric reset during a settings transfer
     - The holding register is kept, so the pixel side takes the whole set or none of it. After the reset
       the read-back returns the taken set, which is the set that the next frame uses. A setting written just
       before the reset may so be lost, and software should check it after the reset.
   * - fabric reset during a template write
     - The word may or may not take the new value, and the next access is served normally.
   * - pixel reset during a settings or access transfer
     - The handshake is abandoned on both sides. An access that the pixel side has not answered gets ERROR,
       and one that it has answered may still end with OKAY. Settings are sent whole again once the reset
       ends.
   * - pixel reset during a template write
     - The word holds either its old or the new value, whatever the response. The pixel side answers a
       write in the cycle in which it enters the template port, two ``pix_clk`` cycles before it reaches the
       macro, so a reset asserted in the first of those cycles loses the write even though the transfer may
       end with OKAY. A write whose transfer ended before ``pix_rst_n`` was asserted is kept. Software that
       asserts the pixel reset while template writes may run must write the last word again once
       STATUS.PIX_RESET reads 0, since only one transfer is in progress at a time.
   * - SOF while the previous frame drains
     - The new frame's beats are stored at once. Its windows are judged under the new set, after the last
       window of the previous frame, whose end-of-frame record comes first. Every window keeps the overlap
       of its own frame, also where its rows are read after the new frame's SOF.
   * - SOFs while one drain waits
     - The frames wait in order, each with the set taken at its own SOF beat and its own frame number, and a
       flush or idle closes the frame of the last SOF before it. A waiting frame that a later SOF follows
       before it opens has no window (see the specification, "Modes and settings"). The first such frame,
       when no other such frame waits, is held: it opens in its turn under its own set, with the newest
       frame's threshold and contrast, which only windows use, and in inspect mode it gives its own
       end-of-frame record with both counts 0. Each later one is skipped: it waits until the newest frame
       opens and never opens itself, so its set never becomes active. It neither starts nor abandons a
       learn, and no template access is served in its time. The skipped inspect frames share one
       end-of-frame record (see "Order, FIFO and latency"). When the newest frame opens, the record of the
       frame before it comes first and the shared record next, both ahead of the newest frame's window
       records. Which frames are held and which are skipped depends on the clock in which the drain ends,
       and either outcome is allowed. Every inspect frame is covered by exactly one end-of-frame record, in
       frame order.
   * - flush or idle taken next to an SOF
     - A set taken before the ``pix_clk`` edge that samples the SOF beat comes first: the open frame is
       closed with bit 2 set, and the new frame is judged in full (or runs idle). A set taken at that edge
       or later comes after the SOF: the open frame is closed by the SOF with bit 2 clear, and the new frame
       is closed by the flush or idle with bit 2 set and its later beats ignored. Idle taken at the edge of
       the SOF beat itself is also the new frame's own set: the open frame is closed by the SOF with bit 2
       clear, and the new frame runs idle with its beats after the SOF beat ignored, so it gives no record
       and counts one beat. The pixel input, the window streams, the counters and the end-of-frame records
       all follow the one order.

Scan and test
-------------

``scan_en`` and ``test_mode`` are held at 0 in functional operation. In scan shift both are 1 and both clocks
run at 25 MHz. ``test_mode`` opens every clock gate and takes every reset straight from its pin. There are 16
scan chains, each within one clock domain but chain 0, which ends with pixel-domain flops behind a
lockup latch, and with the SRAMs outside them. The layout assigns the chains to
the ports by place and lists each chain's clock and length in its chain file. Each scan port is timed against
its chain's clock.
