Pilcomayo-TMU specification
===========================

Pilcomayo-TMU finds defects in one 1,024-pixel band of an inner-layer PCB line-scan image. Every
8x8 window on a fixed lattice, at full scale and at 2x2-binned half scale, is correlated with the
templates of the selected layer recipe. A window whose best normalized correlation stays below the
threshold is reported as a 64-bit defect record. The block is hardened flat in sky130hd as one level
(``tmu``, top module ``pilcomayo_tmu``) with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros: four
full-scale line-buffer macros, two half-scale line-buffer macros and four template banks. Ports and
registers are specified in the document "Interface". The cycle-by-cycle placement of windows in the
array and the latency derivation are in the document "Array schedule".

Normal operation
----------------

Software loads the templates of up to eight recipes over AHB while the block is idle, selects a
recipe, a threshold and a minimum contrast, and sets the mode to inspect. From the next start of
frame on, the camera interface sends one pixel per ``pix_clk`` cycle on ``s_axis_pix``. Each band
line is written into the full-scale line buffer and binned 2x2 into the half-scale buffer. Once a
row completes a window, the window streams through the four template banks, where 32 lanes
correlate it with six full-scale or eight half-scale templates. The normalizer tests every pair of
window and template, and the reporter writes one record for every window that matches no template.
Every frame in inspect mode ends with an end-of-frame record. The sustained rate is 32
window-template pairs per 64 pixel clocks, which is one pixel per clock.

In learn mode the correlation array is stopped and the learn unit captures golden windows at
positions set over AHB, removes their mean and writes them as templates with their energies.

The parameter ``LANES`` (24, 28 or 32, default 32) sets the number of lanes. There are
F = (LANES - 8) / 4 full-scale templates per window (6 at 32) and always eight half-scale templates.

Pixel input and frames
----------------------

A beat is a clock with ``tvalid`` high. ``tuser`` marks the first pixel of a frame (start of frame,
SOF) and ``tlast`` marks the last pixel of a line. ``tvalid`` may be low in any clock, inside lines
too, and the array then stalls.

A line has 1024 + 2 OV pixels, with OV = 4 when ``CTRL.OVERLAP`` is 1 (the base revision's camera
interface) and OV = 0 otherwise. Received column rc = 0 .. 1023 + 2 OV maps to band column
c = rc - OV. Pixels with c outside 0..1023 are overlap pixels. They are used by full-scale windows
only. Rows are counted from 0 at each SOF.

The frame number is an 8-bit counter. It is 0 for the first frame after a pixel reset and increases
by one at every later SOF, wrapping at 256. After a pixel reset, after a flush and after idle is
entered, pixels are ignored until the next SOF.

A line of the wrong length is not supported. It sets the sticky status bit ``LINE_ERROR``, and the
windows it touches are undefined.

Windows
-------

Full scale
~~~~~~~~~~

On row y >= 7 there are 64 full-scale windows, at positions

    p = 16 i + 4 (y mod 4) + 2,   i = 0..63.

The window at (y, p) covers band columns p-4 .. p+3 and rows y-7 .. y. Its pixel (j, m), j and
m = 0..7, is band pixel (y-7+j, p-4+m), and its byte index is 8j + m. The four row phases
(y mod 4) shift the lattice by 4 columns, so every band pixel is covered by four windows.

The outermost windows (p = 2 and p = 1022) reach two columns across the band edge.

* Base revision, OV = 4: those columns are the overlap pixels.
* Base revision, OV = 0: those columns are unspecified. The records of windows with p = 2 or
  p = 1022 are not judged by verification in this setting.
* ECO revision, either OV: a column c < 0 reads column 0 and c > 1023 reads column 1023 (edge
  replication). The ECO changes only ``tmu_window_select``.

Half scale
~~~~~~~~~~

The band is split into 32 blocks of 32 columns (block B = c div 32). Block B bins the raw rows
2k + (B mod 2) and 2k + (B mod 2) + 1 into its binned row k, so alternate blocks complete their
binned rows on alternate raw rows. Binned column j = c div 2 (0..511) of binned row k is

    h(k, j) = (a + b + d + e + 2) >> 2

over the four raw pixels in rows 2k + (B mod 2) + {0, 1} and band columns 2j and 2j + 1. Binning
never uses overlap pixels.

A half-scale window (B, k) exists for k >= 7. It covers binned columns 16B + 8 (k mod 2) .. +7 and
binned rows k-7 .. k of block B, and never crosses a band edge. Its pixel (j, m) is binned pixel
(k-7+j, 16B + 8 (k mod 2) + m), with byte index 8j + m. It is
completed by raw row r = 2k + (B mod 2) + 1. Each raw row r >= 15 completes 16 half windows,
n = 0..15, with

    B = 2n + ((r + 1) mod 2),   k = (r - 1 - (B mod 2)) / 2.

Order of judgement
~~~~~~~~~~~~~~~~~~

Every window completed by raw row r is judged before any window completed by row r + 1, so records
come in the order of the rows that complete their windows. Within one completing row the order
follows the array schedule and is free for verification. The end-of-frame record follows every
window record of the frames it covers.

Line buffer and binning
-----------------------

The full-scale line buffer uses port 0 of the four macros ``u_lbf0`` .. ``u_lbf3``. It holds seven
raw rows. Row y is kept in row slot y mod 7, with four received pixels a word (word w = rc div 4
holds columns 4w .. 4w + 3 in byte lanes 0..3), and the words of a slot are interleaved over the
four macros. The arriving row overwrites the oldest slot. A window's rows y-7 .. y-1 are all in the
buffer when row y begins, and the array reads row y-7 of a window (its bank 0 visit) well before
the arriving row y overwrites those columns. Row y is read after its pixels are written, and a step
that needs a word not yet written stalls the array.

The half-scale line buffer uses port 0 of ``u_lbh0`` and ``u_lbh1``. It holds eight binned rows in
slots k mod 8, 512 binned pixels a row, four a word. Binning combines the arriving raw row with the
previous raw row read back from the full-scale buffer. Eight slots are needed because the binned
row k of a block is written during the raw row that completes window (B, k), and that window still
needs binned row k-7. The newest binned row is either read back after it is written or taken from
the binning logic, as the front chooses.

The placement of words in the macros is given in "Array schedule". It is not visible at the
ports.

Array schedule
--------------

The array has one time base, array time, that advances in every clock in which each active stream
can take its next step. All full-scale streams, the half-scale stream, the template read
sequencers, the lanes and the energy lanes move only on these advances, in lockstep.

* A full window enters bank 0 every 16 array clocks and visits banks 0, 1, 2 and 3 for 16 array
  clocks each. At bank b, step k = 0..15 streams window byte 16b + k (rows 2b and 2b + 1) to the
  eight lanes of bank b.
* A half window enters every 64 array clocks. Its step s = 0..63 streams window byte s. During steps
  16r .. 16r + 15 the half stream carries row pair r to all four banks, and the half lanes of bank
  b work on template pair (b - r) mod 4.
* The half-window steps are offset from the full-window steps by an odd amount modulo 16. Port 0 of
  every bank then reads word B (T4 and T5) and word H (a half-scale pair) in alternate array clocks,
  and the full-scale and half-scale bursts reach the normalizer in different clocks.
* Windows are issued in order. The array may run at most one line ahead of the pixels, that is, it
  may start windows of row y + 1 once row y has begun. Such a window is speculative until its row
  begins. A SOF, a flush or a change to idle cancels the speculative windows. They keep streaming
  without stalling, but are marked dead and give no result and no count.
* The advance is withheld (a stall) while a step needs a line-buffer word that has not been
  written yet. Only the rows not yet complete can stall, in practice the row-7 steps.

The latency from the clock in which a window's last pixel is on ``s_axis_pix`` (``tvalid`` high)
to the clock in which its record is on ``m_axis_def`` with ``tvalid`` high is at most 73 clocks when
``tready`` is high, the output FIFO is empty and the lines arrive one pixel a clock, as the camera
interface sends them. This leaves 4 clocks of the specification's 77. The derivation is in "Array
schedule". Because all streams move in lockstep, a clock with ``tvalid`` low inside a line delays
every window that waits for a pixel after it, so gaps inside a line stretch the latency of the
windows around them by up to the length of the gap.

Template memory
---------------

Each template bank TB0 .. TB3 holds 512 words of 32 bits. Byte lane m of a word is bits
[8m+7:8m]. A template is 64 signed bytes with byte index 8 (row) + (column). Bank b holds template
bytes 16b .. 16b + 15 (rows 2b and 2b + 1) of every full-scale template. Below, k = 0..15 is the byte
within the bank's part (template byte 16b + k).

Recipe R (0..7) occupies words 56R .. 56R + 55 of every bank:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - word
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 56R + k, k = 0..15 (word A)
     - T0[k]
     - T1[k]
     - T2[k]
     - T3[k]
   * - 56R + 16 + k/2, k even (word B)
     - T4[k]
     - T4[k+1]
     - T5[k]
     - T5[k+1]
   * - 56R + 24 + 8i + k/2, i = 0..3, k even (word H(i))
     - H2i[q+k]
     - H2i[q+k+1]
     - H2i+1[q+k]
     - H2i+1[q+k+1]

with q = 16 ((b - i) mod 4). Half-scale pair i (templates H2i and H2i+1) so keeps its row pair r
(bytes 16r .. 16r + 15) in bank (r + i) mod 4, and the four pairs always read four different banks.
With ``LANES`` below 32 the unused full-scale template bytes are still stored, and the array gives
them no weight.

The energy words hold, for template slot s of recipe R, its energy Et and its sum St. Slots 0..5
are T0 .. T5 and slots 6..13 are H0 .. H7.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bank
     - word
     - contents
   * - R mod 4
     - 448 + 28 (R div 4) + 2s
     - Et, unsigned, bits [20:0], upper bits 0
   * - R mod 4
     - 448 + 28 (R div 4) + 2s + 1
     - St, signed, bits [13:0], sign-extended to 32 bits
   * - every bank
     - 504 .. 511
     - unused

Et must be the sum of t\ :sup:`2` and St the sum of t over the stored template for the results to
be meaningful. The hardware uses what is stored, and only the bits named above.

Template memory is read and written over AHB only while the active mode is idle. Any other access
gets an ERROR response.

Port 0 of a bank belongs to the template read sequencer while the lanes run and to the shared
template port otherwise. The template port takes one request a clock: either the learn unit's
capture writes, one per bank with its own word and byte mask, or one access from the bus that the
energy loader, learn post-processing and the AHB template access share. A capture write comes first,
and an access in the same clock is not served. The port registers its choice on the south-east side
and sends it to all four banks on one bus.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - field
     - nets
     - capture write
     - access
   * - select
     - 4
     - the banks written
     - the bank addressed
   * - write
     - 1
     - 1
     - write or read
   * - learn
     - 1
     - 1
     - 0
   * - address
     - 4 x 9
     - each bank's own word
     - the word, in every field
   * - mask
     - 4 x 4
     - each bank's byte lanes
     - the byte mask, in every field
   * - data
     - 32
     - byte b for bank b, written to every lane of its mask
     - the whole word

The bus has 90 nets. The two write buses that it replaces had 137 distinct nets (learn data 32,
learn addresses 36, learn masks 16, learn enables 4, and 49 of the access bus). A read returns its
word five clocks after the request leaves its user: the template port, the bank's pin registers,
the macro, the word H register of the bank's lanes and the read word register after the 4:1 bank
choice take one clock each. Requests reach the macros in the order in which they were made.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

Every quantity is an exact integer. The model and the RTL must agree bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - name
     - definition
     - format
     - range used
   * - p
     - pixel
     - unsigned 8
     - 0 .. 255
   * - t
     - template byte
     - signed 8
     - -128 .. 127
   * - Q
     - sum over the 64 bytes of p t (lane accumulator)
     - signed 22
     - abs(Q) <= 2,088,960
   * - S1
     - sum of p
     - unsigned 14
     - <= 16,320
   * - S2
     - sum of p\ :sup:`2`
     - unsigned 22
     - <= 4,161,600
   * - E64
     - 64 S2 - S1\ :sup:`2`
     - unsigned 28
     - <= 66,585,600
   * - St
     - energy word bits [13:0]
     - signed 14
     - -8,192 .. 8,191
   * - Et
     - energy word bits [20:0]
     - unsigned 21
     - <= 2,097,151
   * - Ep
     - 64 Et - St\ :sup:`2`, 0 if negative
     - unsigned 27
     - <= 134,217,664
   * - thr
     - ``THRESHOLD[7:0]``
     - unsigned 8
     - 0 .. 255
   * - K
     - thr\ :sup:`2` Ep
     - unsigned 43
     -
   * - C
     - 64 Q - S1 St
     - signed 30
     - abs(C) <= 267,386,880
   * - C\ :sup:`2` 2\ :sup:`16`
     - left side of the match test
     - unsigned 74
     -
   * - K E64
     - right side of the match test
     - unsigned 71
     -

A template is flagged when Ep = 0, which includes the case where 64 Et - St\ :sup:`2` is negative
(an inconsistent pair of energy words). St, Ep, K and the flags of all 14 slots are formed once per
frame from the active recipe and threshold.

Match test
~~~~~~~~~~

C is the correlation of the window with the template after both means are removed, scaled by 64.
E64 and Ep are the two energies, scaled the same way, so C\ :sup:`2` / (E64 Ep) is the squared
normalized correlation. A pair matches when

    not flagged, and C > 0, and C\ :sup:`2` 2\ :sup:`16` >= K E64,

which is a normalized correlation of at least thr / 256 with no divider or square root.

Score
~~~~~

The score of a pair is a 16-bit estimate of 65535 C\ :sup:`2` / (E64 Ep). It is 0 when the template
is flagged, when C <= 0 or when E64 = 0. Otherwise it is formed from a logarithm in units of 1/16
octave. For x >= 1, let n = floor(log2 x) and f = floor(16 x / 2\ :sup:`n`) - 16, the four bits below
the leading one, zero-filled. Then

    lam(x) = 16 n + LOG16[f]

    D = 2 lam(C) - lam(E64) - lam(Ep).

If D >= 0 the score is 65535. Otherwise, with m = -D, q = m >> 4 and r = m & 15, the score is 0 when
q >= 16 and EXP16[r] >> q otherwise. Both tables are normative. LOG16 is close to
16 log2(1 + f/16), and EXP16[r] is round(65536 2\ :sup:`-r/16`), held at 65535 for r = 0.

.. list-table::
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - LOG16
     - 0
     - 1
     - 3
     - 4
     - 5
     - 6
     - 7
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 15
     - 16
   * - EXP16
     - 65535
     - 62757
     - 60097
     - 57549
     - 55109
     - 52773
     - 50535
     - 48393
     - 46341
     - 44376
     - 42495
     - 40693
     - 38968
     - 37316
     - 35734
     - 34219

The estimate stays within a factor of about 2\ :sup:`0.38` of 65535 C\ :sup:`2` / (E64 Ep). LOG16[f]
differs from 16 log2(1 + f/16) by -0.40 (f = 1) to +1.27 (f = 13) sixteenths. With the truncation of f
included, lam(x) lies from 1.72 below to 1.27 above 16 log2 x for every x >= 1.

Window judgement
~~~~~~~~~~~~~~~~

A window is low contrast when E64 = 0 or E64 < ``CONTRAST[27:0]``. It gives no record and is
counted in ``LOW_CONTRAST``. Otherwise, if any template of its scale matches, it gives no record.
Otherwise it gives one record for its best template: the highest score, and the lower index on a
tie (index 0 .. F-1 at full scale, 0..7 at half scale). Only the F full-scale templates take part at
full scale.

Records
-------

Records leave on ``m_axis_def`` as 64-bit words. ``tdata``, ``tvalid`` and ``tlast`` come from flops,
and a record stays on the bus until ``tready`` is high. ``tvalid`` is low while the pixel domain is in
reset.

Window record
~~~~~~~~~~~~~

A window record has ``tlast`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 63:48
     - row: y at full scale, k at half scale
   * - 47:38
     - column: p at full scale, 32B + 16 (k mod 2) + 8 at half scale (the window covers band
       columns column-8 .. column+7)
   * - 37
     - scale: 0 full, 1 half
   * - 36:34
     - best template, index within its scale
   * - 33:18
     - score of the best template
   * - 17:15
     - recipe
   * - 14:7
     - frame number
   * - 6:2
     - 0
   * - 1
     - 1 when a template of this scale is flagged
   * - 0
     - 0

End-of-frame record
~~~~~~~~~~~~~~~~~~~

An end-of-frame record has ``tlast`` high. It normally covers one frame. It covers several when it
was merged (see Output FIFO below), or when it is the shared record of skipped frames (see
"Interface", Requests that meet).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 63:56
     - first frame number covered
   * - 55:40
     - window records written to the FIFO for the covered frames, saturating at 65535
   * - 39:24
     - window records dropped for the covered frames, saturating at 65535
   * - 23:15
     - 0
   * - 14:7
     - last frame number covered
   * - 6:3
     - 0
   * - 2
     - 1 when a covered frame was closed by a flush or by idle
   * - 1
     - 1 when the record is merged and covers more than one frame
   * - 0
     - 1

A frame in inspect mode closes at the next SOF, on ``COMMAND.FLUSH`` or when idle is taken. Its
end-of-frame record is written once every window of the frame has been judged. A frame that
completes no window still gets its end-of-frame record, with both counts 0. Frames in learn or idle
mode give no records at all.

Output FIFO
~~~~~~~~~~~

The output FIFO has 16 entries. The rules are these:

* A window record is written only while at least two entries are free. Otherwise it is dropped,
  counted in ``DROPS`` and in the end-of-frame record, sets the sticky status bit ``OVERFLOW`` and
  raises the overflow interrupt event.
* The last entry is so always free for an end-of-frame record.
* When an end-of-frame record is written and no entry is free, the newest entry is necessarily an
  unsent end-of-frame record. The new one is merged into it: the first frame is kept, the last frame
  is updated, the counts are added (saturating), bit 2 is the OR of both, and the merged bit is set.

When ``tready`` stays high the FIFO never fills, because a window gives at most one record, at most
five windows are judged in 64 array clocks, and the FIFO drains one record a clock.

Modes and settings
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``CTRL.MODE``
     - behaviour
   * - 0 idle
     - No window is issued. Template memory is accessible over AHB.
   * - 1 inspect
     - Windows are judged, and records and counts are produced.
   * - 2 learn
     - The lanes are stopped and the learn unit captures windows.
   * - 3
     - Acts as idle.

The fabric side keeps the register values (the shadow). Every change of a setting sends the whole
setting set (mode, recipe, overlap, threshold, contrast, learn arm and learn positions) to the pixel
side through a four-phase handshake, with the data held in a holding register until it is
acknowledged. The pixel side keeps the latest set it received (the taken set). ``STATUS.PENDING``
is high while a written setting is not yet taken.

The taken set at the SOF beat belongs to the new frame. The front stores the new frame's beats with
its overlap from the SOF beat on, and each window carries the overlap of its own frame as a tag, so a
window of the previous frame whose rows are read after the SOF is read with the previous frame's
overlap. Once every window of the previous frame has been judged (the drain), that set becomes
the active set. A set taken during the drain waits for the next frame. The energy loader then reads the active recipe's 28 energy words and forms
St, Ep, K and the flag of all 14 slots. This ends long before row 7 of the new frame, the first row
with a window. Recipe, overlap, threshold and contrast so apply to whole frames. A setting taken
before a SOF applies to the frame that SOF starts. The drain also waits for learn post-processing,
so the energies of a recipe that was just learned load only once they are written, and for the
energy load of the previous frame.

Frames whose SOFs come while one drain waits keep their order, each with the set taken at its own
SOF beat and its own frame number, and so do the flushes and idles between them. A waiting frame
that a later SOF follows before it opens has no window. Post-processing ends at most 1,394 clocks
after the first waiting SOF, and the queue acts five clocks after a drain ends (four quiet ones and
the one in which it acts). Only one such frame, the held one, opens ahead of the newest, and its
energy load takes at most 760 clocks. The newest frame so opens within 2,164 clocks of the first
waiting SOF, and a frame that ends before it opens is shorter
than three lines, whereas the first window is in row 7. The held frame's active threshold and
contrast, which only windows use, are those of the newest frame. Which frames are held, which are
skipped and how the skipped ones share an end-of-frame record is given in "Interface" (Requests
that meet).

Idle is the exception. When the taken set has mode idle, no new window is issued, speculative
windows are cancelled, and once the array and the normalizer are empty and neither the energy
loader nor learn post-processing is busy, the active mode becomes idle. The AHB template access
shares the access bus with those two and is served as soon as the mode is idle, so the change waits
until their last access has been made. The energy load takes 657 pixel clocks (757 on the 90 MHz
grade), which can hold back idle written just after a SOF in inspect mode by as much. An open inspect
frame is then closed with bit 2 of its end-of-frame record set. Only the active mode changes at that
point, and the other active settings keep their values until the next SOF.

``COMMAND.FLUSH`` closes an open inspect frame in the same way (bit 2 set). After it, pixels are
ignored until the next SOF, in every mode. ``COMMAND.CLEAR`` clears the counters, ``OVERFLOW`` and
``LINE_ERROR``. Command bits are one-shot actions carried by the same handshake.

Learn
-----

Learn works in frames whose active mode is 2. The lanes are stopped. For each armed slot
(``LEARN_ARM`` bit s) not yet captured, the learn unit captures the window of the slot's scale
whose record row and column equal ``LEARN_POS[s]``, in the active recipe. Slots 0..5 are full-scale
templates T0 .. T5 and slots 6..13 are half-scale templates H0 .. H7.

* Only one scale is captured in a frame. The frame captures full scale while any armed full-scale
  slot is uncaptured at its SOF, and half scale after that.
* A window is captured into at most one slot per frame, the lowest armed uncaptured slot whose
  position equals it. Another slot naming the same window is captured in a later frame.
* The raw pixels g are written in place, unsigned, into the slot's own template bytes (the layout
  above), through port 0 of each bank, one write per step per bank at most. The sum S of each slot
  is accumulated during capture.
* The bytes of an armed slot are undefined until the learn finishes: a speculative window that is
  cancelled can leave raw pixels in them, and the slot is then captured in full in a later frame.

When every armed slot has been captured, each slot is finished:

    mean = (S + 32) >> 6

    t = (g - mean) >>> 1   (arithmetic shift, always within -128 .. 127)

Et (the sum of t\ :sup:`2`) and St (the sum of t) are computed from the new bytes and written to
the slot's energy words. Then ``LEARN_DONE`` takes the armed slots and the learn-done interrupt
event is raised. The post-processing of all 14 slots takes 1,321 pixel clocks, so a drain
that waits for it still ends well before row 7 of the next frame.

A write to ``LEARN_ARM`` starts a new learn and clears ``LEARN_DONE``. In the base and ECO
revisions, a write taken during the finishing step stops the step, so the slots of the old learn
stay undefined until they are learned again. The metal revision (the ECO revision with a change to
``tmu_learn`` only) holds such a write until the step has ended. The old learn then finishes in
full, with its learn-done event and every armed slot in ``LEARN_DONE``, and the held arm acts in
the next clock.

Leaving learn mode before every armed slot is captured abandons the learn. The slots already
captured keep their raw pixels, and a later learn frame starts again from no captured slot. A learn with no armed slot captures
nothing and never finishes. A position that names no window of an existing row is never captured.

Counters
--------

The counters are 32 bits wide and wrap. They are cleared by a pixel reset and by
``COMMAND.CLEAR``. Their addresses are in "Interface".

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - counter
     - counts
   * - ``PAIRS``
     - window-template pairs judged: F per full-scale window and 8 per half-scale window judged,
       low-contrast windows included
   * - ``BAND_PIXELS``
     - band pixels received (not overlap pixels, not ignored pixels), in every mode
   * - ``WINDOWS``
     - windows judged, low-contrast windows included
   * - ``RECORDS``
     - window records written to the FIFO
   * - ``LOW_CONTRAST``
     - windows below the minimum contrast
   * - ``DROPS``
     - window records dropped
   * - ``FRAMES``
     - SOF beats accepted, in every mode

All but ``BAND_PIXELS`` and ``FRAMES`` count only in inspect mode. Over whole lines of rows 15 and
later, ``PAIRS`` grows by 64F + 128 for each 1,024 band pixels, which is 512 (32 pairs per 64 pixels) at 32 lanes.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``pix_rst_n`` alone
     - Clears the pixel domain. The taken and active settings return to the registers' reset
       values. Line-buffer contents are kept but not used, and template memory is kept. Pixels are dropped until the next SOF, ``m_axis_def_tvalid`` is held low, and an
       outstanding handshake is abandoned on both sides. AHB transfers that need the pixel domain
       get ERROR while it is in reset. When the reset ends, the fabric side sends the whole shadow
       again, so the active settings come to equal what the registers read.
   * - ``fab_rst_n`` alone
     - Clears the AHB side. Inspection goes on with the active settings, and the holding register
       of the handshake is not cleared. ``ahb_hreadyout`` is low during the reset and until the
       fabric side has read the taken set back into the shadow registers.
   * - both
     - Both of the above. The registers return to their reset values.

Both resets are asserted asynchronously and released through ``tmu_reset_sync`` in their own
domain. Each reset must be held for at least 8 ``fab_clk`` cycles (160 ns, 12 ``pix_clk`` cycles)
in functional mode. This covers the two-flop release of the reset's own domain and lets the other
domain's handshake synchronizers (two flops each, at most 3 cycles of the slower clock, 60 ns) see
every handshake signal return to rest. The first transfer after a reset is allowed in the first
cycle after the synchronizer releases it. On AHB that is the first cycle with ``ahb_hreadyout``
high, and on ``s_axis_pix`` the first SOF accepted, which comes only once the settings that the fabric
side sends again have been taken ("Interface", Resets, gives the cycle). ``ahb_hreadyout`` is held
low during the fabric reset and the read-back that follows it, so that no transfer is accepted while
the logic behind the port is in reset; this differs from the
usual AHB-Lite rule of a high HREADYOUT in reset, and the bus must not address the block then. SRAM pins change only at clock edges, because ``tmu_sram`` registers every macro input with a
synchronous reset of the enables. In test mode both resets bypass their synchronizers.

Floorplan and clocking
----------------------

The die is a rectangle of 2:1 aspect ratio, sized at the first synthesis so that the
standard-cell area is 46% of the core less the macros and their 10 um halos. The ten macros
(683.1 x 416.5 um each) take about 70% of the outline: four macro widths side by side already need
2,732 um, so the arrangement, not the four-fifths of the requirements, sets the least outline.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west half
     - ``u_lbf0`` .. ``u_lbf3``, ``u_lbh0`` and ``u_lbh1`` in two columns by three rows, each port 0
       facing a channel. The channels hold the line-buffer control, binning, the window select and
       the window streams. The pixel pins sit on the west edge at a channel.
   * - east half
     - the template banks in ring order, TB0 north-west, TB1 north-east, TB2 south-east and TB3
       south-west. TB0 and TB1 are R0, TB2 and TB3 are MX, so every port 0 faces the middle channel.
       Lanes 0..3 of TB0 and TB1 sit in the north channel (about 60 um), lanes 4 and 5 of all banks,
       the shared template bus and the half-scale stream in the middle channel (230 um, because lanes
       4..7 of four banks need about 100,000 um2 of rows, and the nets across the south bank row
       need room: at 170 um the first global route of run r12 overflowed in the gap between the
       south banks), the half-scale lanes 6 and 7 over the gap between the south banks, and lanes
       0..3 of TB2 and TB3 below them. Each bank's port registers (``tmu_sram``) stand in a strip
       two rows high along the macro edge that holds that port's pins, outside the halo, so that
       the words and addresses into a macro cross no bank row. The read word register, which holds
       the bank choice of the port-0 words for the access users, is placed beside the banks.
   * - south-east
     - normalizer, reporter (defect pins on the east edge), learn unit, AHB slave, registers and
       crossings (AHB pins on the south edge), and the register of the shared template port. The
       normalizer's first-stage registers and the correlation tree that feeds them from the pair
       bus are fenced at the west end of TB2, 20 um below its port-1 strip, where the bus comes
       down the gap between the south banks, and the reporter is fenced along the east edge beside
       the defect pins.

Macros stand at least 20 um apart so that their pins can escape. The gap between the two west
columns carries only the line buffers' side pins and is 21 um, and the last 100 um of the lower
west channel before it is held to 65% density at global placement, so that the repairs leave
tracks for those pins; the two gaps beside the banks are
73 um, because about 400 nets cross the south bank row there. Only the four full-scale streams,
the half-scale stream and the shared template bus cross between the halves, all registered.

Spare islands
~~~~~~~~~~~~~

Spare cells stand in islands over every region that holds logic, so that a later change can be
made in metal alone. An island holds two NAND2 (``nand2_2``), two NOR2 (``nor2_4``), two inverters
(``inv_2``), a 2:1 mux (``mux2_2``), an AND-OR (``a21o_2``), a buffer (``buf_4``), one scan flop
with asynchronous reset (``sdfrtp_2``) and a tie cell. The data inputs are tied through the tie
cell, the flop's reset high and the rest low, and the outputs are open. The flop's scan data input
and scan enable are in its chain like any other flop's. Every spare is held from the repairs and
resizing and is fixed in place.

The islands are made on the routed layout, once the timing rounds have settled, so that the
placement, the clock tree and the routes of run r12 stay as they were. Each island takes a window of
three rows by 20.24 um and its cells fill the stretches between the window's fixed cells (taps,
clock cells, port buffers and ties with a site on each side). The logic under a window and within
20 um of it moves aside, at most 20 um, the nets of the moved and new cells are routed again, and
the timing rounds run once more on the whole layout. The spare flop takes the clock that most
registers within the island's reach use. Of the leaves of that clock that have no spare flop yet,
it joins the one with a pin nearest to it whose load with the flop, estimated as the tree estimates
a leaf's, stays within what the leaf's size drives under the clock-pin slew limit. Ungated leaves
come first. Where none has a pin within 60 um, as along the lanes of the north channel, which run
on their banks' gated clocks, a gated leaf may serve, and the flop is clocked as its region is.
Where no leaf stays within that load, the flop joins the least loaded one if it is at most 25% over
(the estimate reads high), and otherwise, as in an island with no register within 150 um, it gets
a clkbuf_4 leaf of its own beside it, on the nearest tap. It goes into the scan chain just ahead of
the chosen leaf's register nearest to it. Using the flop so changes no clock cell and no sink, and
it counts in the clock-pin slew and the skew of the base.

The weakest spare, the NOR2 of drive 4, reaches the design's 0.5 ns slew limit at ss near
0.048 pF. With two loads of 4.5 fF (a drive-2 input) that leaves about 180 um of wire at
0.21 fF/um, so every standard cell has a spare of each kind within 180 um, Manhattan distance
between cell centres. The mux and the AND-OR reach 0.060 and 0.064 pF. Loads of larger inputs, such
as another NOR2 of drive 4 (8.7 fF), shorten the reach to about 140 um. The rule covers a spare's
output. A spare input that taps an existing net adds its wire to that net's driver, which a metal
change cannot resize, so such a tap is checked by the sign-off's timing like any other net. Islands
are set by a greedy cover of the routed cells, each covering its cells within 160 um of its
window's centre (the 20 um that a window spans from its centre kept in hand). The gaps beside the
south bank row, which the nets across that row use (runs r08 and r12), hold no island. Cells inside
them are served by the islands at both ends of each gap, within 300 um, where the island's buffer
(0.11 pF at 0.5 ns, about 480 um) repeats a spare's output. A fix to logic inside a gap may so need
a buffer on each leg. The check of the islands (``make check_spares`` on the islands' layout and
``make route_check_spares`` on the final one) measures both distances for every cell but taps,
fill, ties and spares, and fails on any cell out of reach, a kind missing or a spare in a gap.

A used spare flop is rewired in metal: its data input to the new logic and its reset to the reset
net of the registers that it joins, since a flop held in reset by its tie would come up unknown and
keep its state through a reset. The mix is sized from the fixes that the open rows of the design
review would need. Holding a learn arm during post-processing takes a flop and six gates, which
fit one island with the mux serving as an inverting gate. Keeping a template write through a pixel
reset takes a flop and two gates, and a hold-back or error path on the template port a mux, an
AND-OR and a flop. A metal change cannot add a hold buffer, so hold at the fast corner is judged
on the changed layout before it is accepted, and only spare inverters and buffers serve as delay.

The pixel clock enters at the south-west corner, where a strip of rows under the lower west macros
holds its root inverter beside the pin. Below the root the distribution is built by the layout
script, not by the tree builder. Express spines of clkinv_16 repeaters follow the channels as the
signal wires do: along the strip, up the gap between the west columns to both west channels, and
up the gap between the halves to the south-east region and the middle and north channels. They
carry no taps. At each channel's entry a rib runs along the channel, and rib drivers along it each
drive the taps of their own stretch, either straight from the spine or through feeders (a head
before the feeders where the entry has many). A feeder stands on its rib at most 1 mm before the
last rib driver that it drives, so that no feeder drives more than about 1 mm of wire. The taps are clock inverters over groups of leaf
drivers, which are clock buffers for free registers and SRAM pins and copies of the clock gates
for gated registers, each beside its cluster. The spines and feeders use the clock routing rule
(double width and spacing); the nets from the rib drivers down keep the default rule. The fabric
clock stays in the south region and keeps the tree builder. Clock gates (``tmu_clock_gate``) stop
each bank's lanes, the learn unit and the energy loader when they are not used. A bank's lanes are
clocked while a live window is at the bank and for 12 clocks after, and also in the clock of every
hand-off that loads the bank's registers from the bank before it, so a window that waits at a step
into an idle bank is not lost.

Pixel clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~

The farthest sinks set the insertion delay. The north channel's east end lies about 4.3 mm of
channel from the pin (1.4 mm along the strip, 1.4 mm up the gap between the halves and 1.45 mm
along the north channel), which is also the Manhattan distance. A clkinv_16 repeater carries a
clock wire about 1.1 mm in 0.4 ns at ss, so four stages reach that corner in about 1.6 ns. Below
the last repeater at least a tap and a leaf follow. Each level is taken at the input slew that the
level above gives it (0.25 to 0.35 ns): a tap at 0.3 pF takes about 0.45 ns and a gate copy at
0.035 pF about 0.45 ns. The lower bound is therefore about 2.5 ns at ss. The rib drivers and
feeders that spread the clock along a channel add one or two levels of 0.3 to 0.4 ns on the far
paths.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - level
     - drivers
     - load limit
     - delay at ss (each)
   * - root and express repeaters
     - 1 and about 5
     - 0.35 pF or 1 mm
     - 0.35 to 0.47 ns
   * - heads and feeders
     - 0 to 2 heads, about 14 feeders
     - 0.35 pF
     - 0.15 to 0.37 ns
   * - rib drivers
     - about 30
     - 0.30 pF
     - 0.25 to 0.40 ns
   * - taps
     - about 125
     - 0.30 pF
     - about 0.45 ns at their input slew
   * - leaf buffers and gate copies
     - about 550 and 1,390
     - 0.08 and 0.035 pF
     - about 0.46 ns

Every path from the pin has an even count of inverters. A rib whose entry lies at an even depth
takes feeders; at an odd depth it takes its rib drivers straight from the spine where one feeder's
load would do, else a head and feeders. As the depths follow from the loads, the script plans the
spines again until every rib's choice holds. On the far paths that gives eight or nine cell levels
from the pin to a register. Taps whose leaves come more than 0.30 ns before the latest take clock
buffers (clkbuf_8, about 0.35 ns each) at their input, in up to six rounds, and leaf drivers then
take clkbuf_2 in two rounds, so a balanced group never overshoots the latest arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - pixel clock
     - 13.333 ns (75 MHz) at ss, 1.60 V, 100 C
   * - fabric clock
     - 20 ns (50 MHz), asynchronous to the pixel clock
   * - scan shift
     - 40 ns on both clocks, 16 chains balanced within 10%, one domain each but chain 0, which
       ends with pixel-domain flops behind a lockup latch
   * - pixel-clock insertion delay
     - at most 3.5 ns, SRAM clock pins included
   * - pixel-clock skew
     - at most 0.6 ns
   * - port registers
     - within 0.25 ns of their clock's mean arrival
   * - routing
     - signals on met1 to met4, power on met4 straps and met5
   * - static IR drop
     - at most 3% per rail, each SRAM at 5 mW

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - derivation
     - result
   * - full-scale line buffer
     - 7 rows of 1,032 pixels at 4 a word (258 words)
     - 1,806 of 2,048 words
   * - half-scale line buffer
     - 8 binned rows of 512 pixels at 4 a word (128 words)
     - 1,024 of 1,024 words
   * - template words a bank
     - 8 recipes of 56 words
     - 448 words
   * - energy words a bank
     - 2 recipes (R and R + 4) of 14 slots, 2 words each
     - 56 words, 504 of 512 in use
   * - lane accumulator
     - 64 x 255 x 128 = 2,088,960 < 2\ :sup:`21`
     - 22 bits signed
   * - Et
     - 64 x 128\ :sup:`2` = 2\ :sup:`20` for a learned template
     - 21 bits
   * - St
     - 64 x (-128) = -8,192
     - 14 bits signed
   * - C
     - 64 x 2,088,960 + 16,320 x 8,192 = 267,386,880 < 2\ :sup:`28`
     - 30 bits signed, one spare
   * - pairs per 64 pixels
     - 4 full windows x 6 templates + 1 half window x 8 templates
     - 32
   * - lane use
     - 32 pairs x 64 products on 32 lanes in 64 clocks
     - 100% at one pixel a clock
   * - line margin
     - 1,032 clocks a line for 1,024 band pixels with OV = 4
     - 8 clocks a line
   * - template read
     - 8 ports x 32 bits every clock
     - 256 bits a clock
   * - normalizer
     - 32 pairs per 64 clocks at one pair a clock
     - 50% busy
   * - window record
     - 16 + 10 + 1 + 3 + 16 + 3 + 8 + 7 bits
     - 64 bits
   * - record latency
     - the specification's 77 clocks less 4 spare
     - at most 73 clocks
   * - spare islands
     - a NOR2 of drive 4 at 0.5 ns at ss: 0.048 pF less two 4.5 fF loads, at 0.21 fF/um
     - 180 um to a spare of each kind; 92 islands, 1,012 cells (1.4% of the cells)

The line-buffer figure holds for OV = 0 as well (7 x 256 = 1,792 words). A raw row 1,024 pixels
wide bins into 512 pixels, so the half-scale buffer is exactly full with eight rows.

90 MHz grade
------------

The grade (level ``tmu_fast``) is the metal revision's function, the base RTL with the edge
replication and the held learn arm, laid out anew for an 11.111 ns pixel clock. It keeps the base's
outline (2,921.28 x 1,460.64 um), signal pins and supply pin ends, so that the chip can take either
block with no change at the top, and ``flow/compare_abstracts.py`` holds its abstract to the base's.
``flow/pin_positions.py`` holds its final pins to the base's. The grade's RTL is the metal
revision's with the modules of ``fast/rtl/`` in place of their namesakes. Every port, register and result
in the interface stays as it is, with two exceptions. The latency from a window's last pixel to its record
grows by two clocks, and the energy load takes longer (see Modes and settings), which also delays idle
written just after a SOF in inspect mode.

Timing fixes
~~~~~~~~~~~~

The base's final layout, timed at 11.111 ns on the flow's slow extraction, fails 766 endpoints, the
worst by 2.13 ns. Each class is fixed at the cause that its worst paths show. Cells are counted from
the synthesized netlists, and "record path" counts the clocks added between a window's last pixel
and its record.

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 16 8

   * - class (endpoints, worst)
     - cause
     - fix
     - cells added, region
     - record path
   * - lane accumulators (214, -2.13 ns)
     - The first-visit flag comes from the array control through 13 repeaters, 2.7 ns, and synthesis
       folded the written-out prefix adder into rippling full adders (0.75 ns a cell at ss).
     - Every merged carry term of the prefix adder is a kept net. Each lane registers its step,
       first-visit and inject controls beside its loop, fed one clock ahead by the control.
     - about 30 a lane and 60 an energy lane; 130 control copies and 32 pixel operand copies; bank
       channels
     - 0
   * - energy final and half energy (12, -1.08 ns)
     - The same ripple, and the load and select flags through 3.2 ns of repeaters.
     - The prefix adder, and load and select registered beside the stage.
     - about 140, middle channel
     - 0
   * - reporter queue (281, -0.46 ns)
     - The tail pointer was decoded and the newest entry read, summed and saturated for a merge in
       the clock that wrote every entry.
     - Entries are written from a registered record through one-hot write enables in flops, and a
       merge adds to registers that hold the last end-of-frame record.
     - 142 flops, south-east
     - 1
   * - ``m_axis_def_tready`` (0.01 ns by the plan)
     - tready reached the queue's read pointer and count within the clock.
     - A head stage (output register and one skid register): tready reaches only the tvalid flop,
       the skid flop and the output register's clock gate. The queue keeps 14 entries, so the FIFO
       still holds 16 records.
     - in the reporter's count
     - 0
   * - normalizer (54, -0.74 ns)
     - The pair bus crosses the south bank row into stage 1's rows, and stage 2's 30-bit sum was a
       ripple.
     - The pair bus is registered beside the normalizer before any arithmetic. Stage 2 uses the
       prefix adder, S1 is taken from the bus without a hold multiplexer, and each constant ring
       keeps three times its head's limit in a register.
     - 181 flops, south-east
     - 1
   * - energy loader (31, -0.74 ns)
     - A 28-bit add selected by the multiplier's low bit, and a 28-bit subtract before the clamp.
     - The multiplier keeps its high word in carry-save form and resolves it in two halves, which adds
       two steps to every multiply. Ep is formed in two halves before the clamp, in three more states.
       The load of each slot so takes seven clocks more, and the threshold square two.
     - 30 flops, south-east
     - 0
   * - pixel counters (18, -0.56 ns)
     - A 32-bit carry chain.
     - Two 16-bit halves, with the high half's carry kept as a flag one count ahead. The read value
       is unchanged.
     - 7 flops, south-east
     - 0
   * - binning, pixel input and pixel control (59, -0.81 ns)
     - The start-of-frame accept flag and the frame overlap made a round trip through the pixel
       control in the south-east.
     - Both are copied beside the pixel input register from the settings crossing, and the write
       slot no longer waits for the frame close.
     - 2 flops, west channels
     - 0
   * - line-buffer addresses and window streams (36, -0.61 ns)
     - The slot-entry and half-fetch decodes of the array time were deep logic, and the full-scale
       row base took the overlap through 8 ns of ripple arithmetic.
     - Seven decode flops are updated with the counters, and the overlap only chooses among the base
       and its two neighbours.
     - 7 flops, west channels
     - 0
   * - learn (49, -0.91 ns)
     - The learn unit compared the window keys of the streams, which pulled the streams' row
       registers toward the south-east, and its write address was match, then slot, then adder.
     - Kept copies of the keys (43 flops), and the six candidate addresses formed ahead of the match.
     - 43 flops, south-east
     - 0

The synthesized grade has 51,051 cells by the sign-off's count (the base 48,092), within the
104,000 of the specification's limit. No multicycle or false path is added inside ``pix_clk``.

Reset distribution
~~~~~~~~~~~~~~~~~~

The base's reset path stands: ``pix_rst_n`` is asserted asynchronously, released through one
synchronizer and passes the test-mode bypass. Its released net, which the base leaves to the
repairs as a chain of some 25 buffers, is built in the grade as a tree by ``flow/reset_tree.tcl``
after global placement, and every cell and net of it is dont_touch for the later repairs.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - level
     - cell
     - count
     - fan-out
   * - root, beside the bypass multiplexer
     - buf_16
     - 1
     - 1
   * - trunk nodes, three levels
     - buf_16
     - 11
     - 2 to 3
   * - trunk repeaters, at most 300 um apart
     - buf_12
     - 24
     - 1
   * - region buffers (west channels, north, middle and south channels, south-east)
     - buf_16
     - 20
     - 2 to 12 leaves
   * - leaf buffers
     - buf_8
     - 136
     - up to 32 registers

A register is at most about 13 buffers from the multiplexer. No register is added on the reset
path, so scan shift and the asynchronous assertion with the clock stopped work as in the base.
The reset minimum of 8 ``fab_clk`` cycles (160 ns) is 14 ``pix_clk`` cycles at 90 MHz.

Floorplan and flow
~~~~~~~~~~~~~~~~~~

The grade keeps the base's macro positions and channel widths. Its trial placements and global
routes (run r16) showed the need for the changes below, all in the grade's settings
(``flow/fast_settings.tcl``). The base fences its own normalizer registers and holds the lower west
channel's mouth to 65%, with the values that its layout needed, and the grade keeps its own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - change
     - reason
   * - released pixel reset built as the tree above
     - Left to the repairs, it took 425 buffers across the die, and the first global route of the
       unchanged RTL overflowed 6,512 tracks against 3,591 with the tree.
   * - normalizer's input registers fenced at the west end of the strip below the south-east bank
     - Left free, they sat beside the serializer in the middle channel, and the pair bus crossed the
       south bank row twice.
   * - density held to 50% at global placement in the last 110 um of the lower west channel
     - The side pins of four line-buffer macros meet the gap between the west columns there, and
       every global route of the grade overflowed there once the repairs had added their cells
       (418 tracks on 206 edges). At 35% the window streams' logic spread through the gap.
   * - repairs on the global routes aim 0.1 ns beyond 0
     - The new routes of the nets that each repair changes took about 0.1 ns back.
   * - spare islands made on the global placement, before the clock tree and the scan chains
     - With the changes above the grade's floorplan keeps routing margin, so the islands are made
       as spares usually are: their flops join the chains and the clock tree like any register,
       and the layout after the timing rounds is the final one.
   * - signal pins moved to the base's shapes in the first timing round
     - The pins stage places the pins for the grade's netlist, and the first timing round moves
       them to the base's shapes (``flow/base_pins.txt``) with the clock wires held and no repair,
       puts a port buffer that the move leaves more than 300 um away beside its pin (the 62 AHB
       buffers), and routes their nets again; the next rounds repair on the extraction. Placed at
       the base's shapes before placement, the pins took the global route out of closure in three
       attempts (run r16).

Fences for the south banks' lanes 0 to 3 below them were tried and dropped: the lanes' results and
hand-offs then crossed the south bank row, and the first global route overflowed 12,386 tracks.
Widening the gap between the west columns to 31 um moved the overflow to the gap between the south
banks (319 tracks). No net is added across the south bank row: 476 nets cross it on the grade's
global routes against the base's 492.

Design decisions
----------------

Six decisions set the design apart from the first arrangement considered for it. Each is given with its reason.

1. The array runs on an elastic array time, with one line of run-ahead, instead of fixed slots
   counted from each line's first pixel. With fixed slots the ECO revision's worst window (full
   scale, row phase 0, OV = 0) reaches its last step 62 clocks after its last pixel, which leaves
   about 11 clocks for the lanes, the normalizer and the reporter. Running ahead and stalling on
   missing data makes the wait for the row phase the only slot wait (at most 12 clocks at full
   scale and 48 at half scale). It also removes the port-0 conflict after odd line gaps, because
   port 0 alternates in array time, and it removes the row-0 holding register, because row 0 of a
   window is read well before the arriving row overwrites it.
2. The half-scale line buffer holds eight binned rows instead of seven, so that binned row k never
   overwrites row k-7 while a window still needs it.
3. The lane accumulator is 22 bits wide instead of 20, so that any template written over AHB is
   summed exactly.
4. The learn unit captures one scale per frame and one slot per window per frame, so that capture
   writes never meet at a bank port.
5. ``tmu_sram`` registers every macro input, so that SRAM pins change only at clock edges whatever
   the reset does.
6. The access users get one registered word after the bank choice, and the learn capture writes and
   the accesses share one registered template port, in place of four port-0 words and two write
   buses that each crossed the south bank row. On the global routes of run r08, 612 nets crossed
   that row east of the line buffers against about 500 tracks, which left no room for slew repair
   buffers. By the counts of that run the two registers bring the crossing down to about 450 nets
   (32 read word nets in place of 136, and the 90-net template bus in place of 152 write bus and
   bank register nets), an estimate until the layout is routed again. Access reads take two clocks
   more and learn post-processing 28 clocks more, which neither the pixel path nor the sustained
   rate sees.
