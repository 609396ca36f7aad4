Design review
=============

The plan was reviewed before any design work, and the plan as changed by that review was reviewed once
more. Each finding below was shown with a concrete case that fails, and the plan was
changed for each. Findings 1 to 10 come from the first review, 11 to 15 from the second, and 16 to 30 from the review of the plan with elastic array time, made by a reviewer who saw only the requirements and the specification. The last column
names the bench runs and the layout runs that cover the finding. A run marked "not run yet" has no script or result so far.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one start offset per scale, the last full-scale window of a row with y mod 4 = 3 and the first
       window of the next row are ready 12 clocks apart (6 without overlap), but a bank visit lasts 16.
       Half-scale windows come 24 clocks apart (16 without overlap) against 64 clocks in the lanes, and the
       bursts of 6 and 8 pairs reach the normalizer in the same clocks.
     - high
     - Windows enter the array in order, one full-scale window per bank and one half-scale window at a time,
       and wait for their turn (up to 12 and 48 clocks). Full-scale and half-scale steps keep a fixed odd
       phase modulo 16, so their bursts never meet. The worst latency is derived in the specification. The
       fixed slots first chosen for this gave way to elastic array time (finding 11).
     - workload (all four row phases, record_latency_clocks), edges (back-to-back lines and frames), gaps
   * - 2
     - Back-to-back frames with a recipe change. When TUSER comes, window i = 63 of a row with y mod 4 = 3
       still has about 50 clocks to go at banks 1 to 3, so it would read the new recipe, threshold and
       energies. A change to idle after the last frame would never take effect.
     - high
     - The taken settings become active only once every window of the previous frame has been judged,
       before row 7 of the new frame. Every window carries its frame number, and the energies load after
       that drain. Idle takes effect as soon as the array is empty.
     - settings
   * - 3
     - A pixel reset after a threshold write but before the pixel side takes it clears the setting, which is
       never sent again, so the registers read a value that is not in use. A fabric reset within two pixel
       clocks of a take lets the pixel side capture a holding register that is being cleared.
     - high
     - The whole shadow is sent again when a pixel reset ends. The holding register has no reset, and after
       a fabric reset the taken set is read back into the registers.
     - resets (pix_reset, fab_reset, min_resets)
   * - 4
     - A rounded template does not sum to zero (St of -48 or +16, by rounding). A saturated copper window
       (E64 = 0) then correlates as 255 St and flips between defect and match, and an all-zero window gives
       a score of 0/0.
     - medium
     - The test uses the zero-mean correlation C = 64 sum(pt) - sum(p) St and the template energy
       E't = 64 Et - St^2. Windows below a minimum contrast give no record and are counted. A template with
       E't = 0 is flagged and never matches.
     - flat (flat windows at 0 and 255, flat and odd-sum templates), and the reference model
   * - 5
     - TLAST on the last record of a frame cannot be sent within 77 clocks. A frame whose last defect lies in
       row 100 of 2,000 must send that record long before the frame ends, and a frame without defects has no
       record at all.
     - medium
     - Every inspect frame ends with an end-of-frame record that carries TLAST, its frame number and its
       counts. It goes into a FIFO entry kept free for it, once the frame's last window is judged after the
       next SOF or a flush.
     - backpressure (full FIFO and flush), settings (defect-free frames, a frame closed by idle)
   * - 6
     - The score keeps no sign. With a template T0 and its inverse T3, a window at -0.9 against T0 and +0.6
       against T3 reports T0 with a score above the threshold.
     - medium
     - The score is 0 whenever C <= 0.
     - flat (inverse templates), and the reference model
   * - 7
     - With port 0 of TB2 and TB3 facing south, about 280 bits of hand-offs and results cross the south bank
       row. Its three gaps of about 20 um offer about 188 vertical tracks on met2 and met4 before the pin
       escapes.
     - high
     - TB2 and TB3 are mirrored (MX), so lanes 4 to 7 of all banks sit in the middle channel. The crossings
       that remain are serialized, and the specification keeps a track budget for each gap.
     - global-route congestion map with overflow per gap, at placement and first routing (not run yet)
   * - 8
     - The macros with their 10 um halos block 3.069 mm2. At 0.38 to 0.39 mm2 of cells a 46% core is only
       2,791 to 2,799 um wide, which leaves 59 to 67 um for the gaps against 80 um needed.
     - medium
     - The outline follows from the trial synthesis. Four columns meet 46% from 0.407 mm2 of cells, and
       below that the gaps narrow toward 10 um where the pin escapes allow. If the macros still do not fit,
       the outline is the smallest 2:1 rectangle that holds them, and the utilization is listed as a miss.
       The design is never padded.
     - the floorplan script's outline report and the CI floorplan check (not run yet)
   * - 9
     - The 256 spare words of a bank, less 112 for energies, leave 144 words, but staging 14 windows needs 224.
     - medium
     - Each window is staged in place, in the words of its own target template. The spare words hold only
       the energies and sums.
     - learn_save_restore (all 14 positions, then save, restore and inspect)
   * - 10
     - The pixel input registers beside the south-west clock entry are the earliest sinks. With the other
       sinks at the late end of a 0.6 ns spread, they sit 0.55 ns before the mean, beyond sign-off's 0.5 ns
       limit for a block with macros.
     - medium
     - Registers on port paths are held within 0.25 ns of their clock's mean arrival.
     - the clock-tree report of the flow (not run yet), and sign-off's clocks check
   * - 11
     - Fixed slots counted from each line's first pixel leave too little of the latency budget. With the
       offsets at 0 or more, a full-scale window of row phase 0 in the ECO revision with OVERLAP 0 takes its
       last step 62 clocks after its last pixel. About 11 clocks are then left for the lanes, the normalizer
       and the reporter, which a normalizer of one pair a clock cannot meet.
     - high
     - Elastic array time with one line of run-ahead. The array advances in every clock in which each active
       stream has its data, may start the windows of the next row once the current row has begun, and stalls
       only on a line-buffer word not yet written. The only slot wait is then the row phase (up to 12 clocks
       at full scale and 48 at half scale).
     - workload (record_latency_clocks at most 77), edges and edges_overlap0 (ECO revision, OVERLAP 0)
   * - 12
     - Port 0 of a bank alternates between word B and word H. Counted in clocks from the line's start, an
       odd idle gap between lines shifts the parity, and two windows then need port 0 in the same clock.
     - high
     - Port 0 alternates in array time, which does not advance during line gaps, so gaps cannot move the
       parity.
     - gaps (odd and even line gaps, stalls inside lines)
   * - 13
     - ``pix_rst_n`` is asserted asynchronously. A reset that falls between clock edges while an SRAM write is
       under way clears the address and enable registers, so the macro can see its address move during the
       write.
     - high
     - The SRAM wrapper registers every macro input in flops without asynchronous reset. Only the enables are
       reset, synchronously, from the synchronous copy of the reset, so SRAM pins change only at clock edges.
     - min_resets, and a structural check that every SRAM input comes from such a flop (not written yet)
   * - 14
     - A setting written just before a fabric reset and taken meanwhile. After the reset the registers would
       read their reset values while the next frame uses the taken set.
     - medium
     - After a fabric reset the fabric side reads the taken set back into the registers before it accepts a
       transfer, so the registers show the set that the next frame uses.
     - settings (a fabric reset while a taken set waits for the next frame, then that frame's
       records), fab_reset
   * - 15
     - ``m_axis_def_tready`` held low across two frame ends with a full FIFO. The second end-of-frame record
       finds no free entry and is lost.
     - medium
     - A window record is written only while two entries are free, which keeps one for an end-of-frame
       record. A closing record that still finds no free entry merges into the unsent end-of-frame record at
       the FIFO's end, which then covers both frames.
     - backpressure
   * - 16
     - A flush or a change to idle in the middle of a line. The rest of the line is ignored, so a window waiting for one of its last pixels would stall for good, the frame would never close and no later setting would apply.
     - high
     - The close cancels every window of the cut row that is not yet judged, as well as the speculative ones. A cancelled window streams without stalling and gives no result; windows of the cut row that were already judged keep their records.
     - backpressure (a flush 400 pixels into a row, then a normal frame); settings (idle after the last frame); idle in mid-line is not in any run
   * - 17
     - OVERLAP 0 and window p = 1022: columns 1024 and 1025 lie in word 256, which a 1,024-pixel line never writes, so a stall on that word would wait for the next line.
     - high
     - The stall test counts only words inside the received line; columns beyond it never stall. Their bytes are unspecified in the base revision and replicated from the edge column in the ECO revision.
     - gaps (frame with OVERLAP 0); the ECO revision's edge run is not built yet
   * - 18
     - tvalid low for 100 clocks right after a window's last pixel. All streams move in lockstep, so a window behind a later-needed pixel waits for it, and the latency bound of 77 clocks is broken.
     - high
     - None in the design. The latency limit holds for lines delivered one pixel a clock, as the camera interface sends them; the specification states that gaps inside a line stretch the latency of the windows around them.
     - workload (latency figure on gap-free lines); gaps shows the rule without a latency check
   * - 19
     - The last pixel of every full-scale window is byte 1 of its line-buffer word, so the word is written two pixels later.
     - medium
     - Accepted: the two clocks are part of the latency derivation in the array schedule.
     - the array schedule's derivation, workload
   * - 20
     - Four macro widths and three 20 um gaps need a core of at least 2,792 um, so the macros take at most 73% of the outline, not four-fifths.
     - medium
     - The outline comes from the arrangement and the 46% rule on the synthesized cell area (0.509 mm2 gives a 2,910 x 1,455 um die with 49 um gaps).
     - floorplan stage report, floorplan check (r01)
   * - 21
     - The last armed learn slot lies in a frame's last row and the next frame starts at once: the energy loader would read the energy words before post-processing has written them.
     - medium
     - The drain waits for the learn unit as well, so the energies load only after post-processing has finished.
     - learn_save_restore
   * - 22
     - AHB-Lite asks a subordinate to hold HREADYOUT high during reset.
     - medium
     - None: the specification requires that no port accepts a transfer while the logic behind it is in reset, so ahb_hreadyout stays low during the fabric reset and the read-back. The interface document states it for the bus integrator.
     - fab_reset
   * - 23
     - Every setting change sends the whole set again, LEARN_ARM included, so a threshold write during a learn would look like a new learn.
     - medium
     - A write to LEARN_ARM sets a one-shot learn-start command that travels with the set; only that command starts a learn.
     - learn_save_restore
   * - 24
     - A pixel reset during the read-back after a fabric reset, and a SOF within the few clocks after a pixel reset before the resent set is taken.
     - low
     - A pixel reset during the read-back gives the registers their reset values, which are then sent. After a pixel reset no SOF is accepted until the first set has been taken.
     - min_resets, pix_reset
   * - 25
     - After a long gap and SOF the drain ends at once while cancelled windows still read both bank ports; the energy loader would share port 0 with them.
     - low
     - The lanes are stopped and the access port takes port 0 only while the loader runs after the drain; cancelled windows give no result, so their reads are harmless.
     - settings, workload
   * - 26
     - OVERLAP changes between back-to-back frames: the drain ends up to 73 clocks after SOF, so the first pixels of row 0 would be judged with the old overlap.
     - low
     - The set taken at the SOF beat is the frame's own: the front uses its overlap from the SOF beat on, and the active set is loaded from that snapshot at the drain.
     - gaps (OVERLAP 4 then 0 in back-to-back frames)
   * - 27
     - A speculative learn window writes raw pixels into an armed slot and is then cancelled by the SOF.
     - low
     - Accepted: the bytes of an armed slot are undefined until the learn finishes, and the slot is captured in full in a later frame.
     - learn_save_restore
   * - 28
     - The partial sums of lanes 0 to 3 go from bank 1 in the north channel to bank 2 in the south channel, across both bank rows.
     - low
     - The hand-off is serialized, four wires a lane for six clocks of the visit.
     - global-route congestion map (not run yet at routing)
   * - 29
     - The die centre falls inside a macro halo, so a clock branch point there cannot be placed.
     - low
     - The pixel-clock trunk branches at the west end of the middle channel.
     - clock-tree report (not run yet)
   * - 30
     - The score estimate's error reaches 2^0.38, and PAIRS grows by 64F + 128 a line, which is 512 only at 32 lanes.
     - low
     - The specification states both figures.
     - flat, workload

The first review also found sound the line-buffer capacity (1,806 of 2,048 words at full scale, and 896 of
1,024 at half scale, which later grew to eight binned rows and all 1,024 words) and its port load, the template layout (448 of 512 words a bank) and the port-0 alternation, the accumulator
width, the 2^16 scaling of the threshold test, the 64-bit record, the half-cycle template read (about 4.5 ns
of slack on the typical-only SRAM view, an estimate), the two-stage lane, the port budgets against their pin
sides, the SRAM address slew and the size of the ECO.

Review of the pixel-clock distribution
--------------------------------------

The changed plan for the pixel clock (the specification's "Pixel clock distribution") was reviewed by
a reviewer who saw only the requirements and the plan, with figures from the Liberty tables at ss, tt
and ff and nothing placed or routed. The findings below are those of that review. The last column
gives what the layout did about each and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - item
     - failing case
     - severity
     - suggested fix
     - status
   * - 31
     - The plan's own estimate, 4.5 ns at ss, misses the 3.5 ns insertion target. With each level's
       input slew taken from the level above, the ten levels come to about 5.1 ns at ss.
     - high
     - Four node levels of fanout 4 to 6 at 0.25 to 0.35 pF, about 3.4 ns at ss before wire RC.
     - open: the target is missed (4.64 ns, clock report of runs r09 and r10); spines from a hub to
       the third node level reached 3.92 ns at the tree stage and overflowed global routing (run
       r10)
   * - 32
     - The level budget takes 0.22 ns of input slew at every level. Below the root the input slew is
       0.47 to 0.50 ns, where a clkinv_16 at 0.45 pF takes 0.58 ns and a gate copy 0.55 ns.
     - high
     - Derive each level at the slew of the level above.
     - open: the budget in the specification is at 0.22 ns
   * - 33
     - At the real input slew a clkinv_16 reaches 0.5 ns of slew at 0.45 pF, so the node limit leaves
       no room for extraction or the wire's own slope.
     - high
     - Node loads of about 0.35 pF.
     - tried at the tree stage in run r10: 4.72 ns at ss against 4.49 ns with 0.45 pF, as the upper
       groups exceed the limit anyway; the limit stays at 0.45 pF. Of the clock nets only one leaf
       output (``pix_clk_leaf_81``, 0.69 ns at ss) is among the electrical check's misses
   * - 34
     - The gate copies' CLK pins are Liberty clock pins. Driven by a node level at up to 0.45 pF
       they see about 0.30 ns of slew at tt, twice the sign-off's 150 ps if that check covers them.
     - high
     - Keep the node level that drives the copies under about 0.17 pF.
     - open: judged by the sign-off's clock check on run r09
   * - 35
     - A root inverter, two inverting repeaters and six inverting levels give an odd count, and every
       register would clock on the falling edge.
     - high
     - Name each stage's cell and state the count.
     - done: the script makes the root a clock buffer where the count would be odd, and fails no
       stage on it; run r09 has a clkinv_16 root and an even count
   * - 36
     - A leaf buffer slowed to match a gate copy reaches 150 ps at tt; gate copies sized down by
       load (sdlclkp_2 at 0.035 pF) reach 188 ps.
     - medium
     - Fixed leaf cells, with the difference taken at the last node level.
     - open
   * - 37
     - The smallest balance buffer adds 0.34 ns at a leaf and 0.55 ns at a node, more than the
       0.28 ns trigger, so balanced groups overshoot and raise the latest arrival.
     - medium
     - Balance by driver size first, buffers only for offsets over 0.5 ns.
     - open
   * - 38
     - Balancing works against the latest arrival, so a light group of port registers can sit near
       0.25 ns from the mean.
     - medium
     - Own leaf drivers for the port registers, balanced to the mean.
     - checked by the clock report at every corner of run r09
   * - 39
     - Delays are matched at ss only; a branch matched by size is 0.12 ns early at ff, and a scan
       stitch between such groups can miss hold.
     - medium
     - Estimate skew at tt and ff; equalize by load rather than by size.
     - open: hold is repaired at both corners and judged by the sign-off
   * - 40
     - With the two shift clocks asynchronous in the constraints, the lockup latch's crossing is
       untimed, and a latch on the pixel clock would lose a bit.
     - medium
     - dlxtn on fab_clk, last in the fabric part of chain 0.
     - done: the latch is on fab_clk; the scan shift bench with the clocks a quarter period apart
       covers it, the crossing is not timed
   * - 41
     - About 1,370 gate copies each hold a latch, which a proof that pairs state elements cannot
       match.
     - medium
     - Name each copy after its original, or prove the copies apart.
     - done: the copies carry their original's name; the final netlist is proved with registers free
   * - 42
     - The load limits leave no margin over the fitted wire values; each 10% of load adds about
       0.43 ns of insertion.
     - medium
     - Limits at about 80% of each slew point.
     - open
   * - 43
     - SCE of every copy is test_mode, so the enable logic is not observed in capture.
     - low
     - SCE from scan_en.
     - open, as in the RTL's clock gate
   * - 44
     - The copies and leaf buffers add about 11% of cell area outside the floorplan's sizing, and CI
       sees none of it.
     - low
     - Report area after the tree.
     - run r09 record
   * - 45
     - The root strip run is 1.4 mm, and its layer is not named.
     - low
     - met3 and met4 for the trunk.
     - done: clocks route on met3 and met4 only; the trunk climbs the west edge, not the gap
   * - 46
     - The tree switches up to about 160 pF, about 30 to 39 mW at 75 MHz.
     - low
     - State the clock power.
     - sign-off power of run r09
   * - 47
     - Two new ECO flops on a leaf already at its limit push it over 150 ps at tt.
     - low
     - Leave load margin on the leaves beside the window select.
     - done: on the base's leaves the new flops reached 190 ps; they now have three leaf buffers of
       their own, and the ECO's clock checks pass (run r10)

The review found sound the choice of inverters for the node levels, the SRAM clock pins (6.9 fF, no
slew concern, 0.05 to 0.08 ns early at ss), the half-cycle SRAM read on the typical-only view, the duty
cycle through ten levels (about 0.04 ns), the trunk's own RC on met3 and met4 at double width, the
isolated root strip, the clock rule on the trunk and node nets, sdlclkp_4 at 0.035 pF (120 ps at tt),
gate copies at the leaf level, the enables' setup time, and a lockup latch on the fabric clock.

The shared template port, the read word register and the channel spines of the pixel clock were
reviewed together by a reviewer who saw only the requirements, the specification and the interface.
Findings 48 to 59 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 48
     - Access reads pass the lanes' word H register, which sits behind the lanes' clock gate, and
       every access read comes while the lanes are stopped.
     - high
     - Open the gate for a read in flight.
     - template_access and learn_save_restore read back every written and learned word in idle and
       pass
   * - 49
     - Windows of the last row may still step and read port 0 while the energy loader issues its
       reads after SOF, and the template port holds no access back while the sequencer owns port 0.
     - high
     - Start the energy load and take idle only when no window has a step left.
     - done: the sequencer owns port 0 only in inspect mode once the energy load has finished, the load
       starts at the drain, and every access user requests only while the template port owns port 0, so
       no access meets a window step. Every run requires each pixel-domain transfer to end within 20
       fabric cycles and passes. template_access races zero Et words into inspect against FLAGGED and
       loads another recipe right after the last row of an inspect frame, and passes
   * - 50
     - The 2.5 ns bound is not that of the planned tree, whose far paths have eight or nine levels
       (3.0 to 3.4 ns at the table's middle delays).
     - high
     - Give the bound of the planned levels as well.
     - run r11: 3.141 ns at ss on the routed layout
   * - 51
     - Balancing overshoots by up to a step, and port registers are balanced to the latest arrival,
       not the mean.
     - medium
     - Finer trim steps, port registers to the mean.
     - run r11: skew 0.443 ns, port registers within 0.091 ns of the mean at ss
   * - 52
     - Skew is planned at ss only; near groups carry many balance buffers, far groups long wires.
     - medium
     - Estimate ff skew, reserve hold rows.
     - run r11: skew 0.259 ns tt, 0.210 ns ff; hold +0.079 ns at sign-off
   * - 53
     - The gaps hold about 443 vertical tracks, so 450 crossing nets fill them.
     - medium
     - Size the gaps from the track count.
     - not met as stated: 453 nets cross on the global route of commit e259696 (run r12), 235 of
       them in the gap between the south banks. With the middle channel at 230 um and the port
       registers beside their macros, the global route of run r12 ends at 6 tracks on 6 gcell edges
       and the detailed route is clean; the gaps were not widened, since the outline is fixed
   * - 54
     - A learn-arm write during post-processing is not in "Requests that meet".
     - medium
     - Finish post-processing before a new arm, or state the outcome.
     - outcome stated in "Requests that meet": the step stops and the learn is abandoned; template_access
       arms again during post-processing, expects LEARN_DONE 0 and no learn-done event, learns the slots
       in the next frame and passes. The metal revision holds the arm until the step ends instead;
       learn_rearm_post expects the learn-done event and every finished slot, passes on the metal RTL and
       fails on the ECO revision's RTL
   * - 55
     - A template write answered before it reaches the macro can be lost to a pixel reset.
     - low
     - State the outcome.
     - outcome and the software rule stated in "Requests that meet"; min_resets resets the pixel domain
       at every half pixel clock of a template write in two passes and passes, and of the 80 writes one
       is lost after OKAY and two are made after ERROR
   * - 56
     - Order across a change of mode is not stated for an access still in the port registers.
     - low
     - Add the row.
     - row added to "Requests that meet"; template_access checks it both ways (FLAGGED after the race
       into inspect, the first read after idle during post-processing and during the energy load) and
       passes
   * - 57
     - Macro clock pins balanced to the latest arrival can eat into the half-cycle SRAM read.
     - medium
     - One tap for a macro pin and its pin registers.
     - run r11: setup +0.829 ns at sign-off
   * - 58
     - The parity rule does not name the rib driver's sense, and the replanning loop has no stop.
     - low
     - Name the cells, stop the loop.
     - done: rib drivers are clkinv_16, and the script stops after four plans that do not settle
   * - 59
     - The plan names neither the tap cell nor a clock transition limit.
     - low
     - Name cells and limits.
     - done in the specification's level table; the sign-off's clock checks pass (run r11)


Review of the spare islands and the metal revision
--------------------------------------------------

The spare islands and the metal revision of the learn unit were reviewed against the requirements, the
specification and the interface only, by a reviewer who saw no other part of the project. Cell figures
come from the Liberty tables at ss and the cell LEF, with nothing placed or routed. Findings 60 to 78 come
from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 60
     - The NOR2 of drive 4 is not the weakest spare. The mux and the AND-OR have no drive named, and at
       drive 1 they reach 0.5 ns at ss near 35 and 37 fF. At 180 um with two 4.5 fF loads (47 fF) they
       reach about 0.66 and 0.63 ns. The loads are not 4.5 fF when a spare drives another island's
       NOR2 (8.7 fF a pin), and a NOR2 at 180 um with two such loads reaches 0.57 ns.
     - medium
     - Name mux2_2 and a21o_2 (0.060 and 0.064 pF at 0.5 ns, and the box still fits). Derive the reach
       with the largest spare input pin, which gives about 140 um for the NOR2.
     - done in the specification (drives named, about 140 um with larger loads); the final layout of run r14 has every kind within 156 um of every cell
   * - 61
     - The rule covers only a spare's output. A spare whose input taps an existing net adds up to
       180 um of wire (38 fF) and its pin to a driver that the metal revision cannot resize. A dfrtp_1
       already at 10 fF reaches about 0.77 ns at ss with that wire and a NOR2 input, and an inv_1 with
       a NAND2 input about 0.65 ns.
     - medium
     - Give the rule for the input leg as well. The drivers of the nets that a planned fix taps (for the
       learn fix, the arm and busy nets) keep at least 50 fF of slew margin at ss in the base, and
       the check reports that margin.
     - stated in the specification; a tap is judged by the sign-off's timing, as on the metal revision (run r14)
   * - 62
     - "Within 180 um, centre to centre" does not say Manhattan. A cell 127 um east and 127 um north of
       a spare is 180 um away in a straight line but needs 254 um of wire, where the NOR2 reaches 0.64 ns.
       New nets in the middle channel and near the gaps detour around congestion, and the check measures
       placement only.
     - medium
     - Measure Manhattan distance, and give a routed length limit for a new net that the metal
       revision's route is checked against.
     - done: Manhattan distance in the specification and the check; the metal revision routes its nets on met1 to met3 and lists them
   * - 63
     - The gap exception buffers only output legs, with one buffer an island. An input leg of 300 um
       (63 fF) from an inv_1 in the gap with 10 fF of load reaches about 1.0 ns at ss. A gate inserted
       into a gap net needs an unbuffered and a buffered leg of about 300 um each, through the gap where
       the global route of run r12 already ended with overflow. The text also places islands over every
       region that holds logic, although the gaps hold lanes 6 and 7 and no island.
     - medium
     - State that logic in the gaps is not fixed in metal alone, or reserve tracks and a buffer pair at
       each gap end. Name the two gaps by their macros, so that the check can find them.
     - stated in the specification; the check holds gap cells to 300 um (worst 270 um in run r14)
   * - 64
     - The cover is made from global placement. Detailed placement, the clock tree (about 2,000 taps,
       leaf buffers and gate copies), timing repair and hold buffers add and move cells after it, so the
       check on the final layout can fail with no stage left that adds an island. The check does not
       say which cells count, for example the express spine repeaters on the west edge, tap, tie and
       fill cells.
     - medium
     - Cover with a smaller radius (about 140 um) to allow for later moves, and run the check after every
       stage. Count only logic cells and the clock cells that a fix could tap.
     - done: the islands are made on the routed layout after the rounds, and the check runs on the islands' layout and the final one
   * - 65
     - "Every input is tied ..., the flop's reset high and the rest low" ties SCE and SCD low, yet the
       flop is stitched into its chain. With SCE low the flop loads D = 0 in shift, so every bit shifted
       through an island reads 0 at ``scan_out``.
     - medium
     - State that SCD comes from the chain and SCE from ``scan_en``, and that only D is tied low. The
       scan shift simulation covers a chain through an island.
     - done in the specification; the scan shift simulation of the final netlist passes through all 16 chains with the spare flops in them
   * - 66
     - The spare flop takes the clock of its nearest register. In the south-east region the learn unit
       stands beside the AHB slave, the registers and the crossings on ``fab_clk``, and its own
       registers sit behind its clock gate. A spare on ``fab_clk`` cannot hold a pixel-domain arm, and
       a CLK pin moved to a pixel leaf leaves it in a fabric chain without a lockup latch. A spare
       behind the learn unit's gate stops when the gate closes. After post-processing ends in inspect
       mode the held arm then does not act in the next clock, and LEARN_DONE keeps the old slots until
       the next learn frame.
     - high
     - At least one island flop within reach of ``tmu_learn`` hangs on an ungated ``pix_clk`` leaf and
       in a pixel chain, and the check tests it. State whether the learn unit's gate enable must also
       take the held arm, and count that gate in the fix.
     - done: a spare flop joins an ungated leaf of its region's clock where one is within 60 um, else the nearest gated one, and the metal change takes only a spare flop on the learn unit's own ungated clock (run r14)
   * - 67
     - A used spare flop keeps its reset tied high. An arm taken during post-processing sets the held
       flop, then ``pix_rst_n`` is asserted. Post-processing is abandoned, the flop stays 1, and one
       clock after the release it acts as an arm with the reset arm of 0. That starts a learn that never
       finishes, so STATUS.LEARN_BUSY reads 1 after the reset. After power-up the flop is unknown, so
       STATUS does not read 0x00000820 in the four-state simulation.
     - high
     - Count the reset in the fix. The used flop's RESET_B is rewired to the pixel domain's released
       reset (after the test-mode bypass), from a reset net branch that the plan places within reach
       of the learn unit's islands, with recovery and removal timed. A synchronous clear through a
       spare gate is the alternative.
     - done: the used flop's reset is rewired to the learn unit's reset net, which the metal change checks; the reset simulation of the metal netlist passes
   * - 68
     - The plan gives no count of islands or their area, and none of it is in the 46% sizing. The
       channels were sized to their logic (the middle channel at 230 um). One conb_1 drives 18
       inputs of its island, which the sign-off's fanout check may count. The requirements ask that
       every cell serve the function, and the plan does not give the spares' reason in those terms.
     - low
     - Put the count and area of the islands in "Sizes and margins", keep each tie's fanout within
       the design's limit, and state that the spares serve the metal revision.
     - done in the specification and the integration notes (count and share); the sign-off's fanout check passes on the ties' loads (run r14)
   * - 69
     - Metal-only rests on nets that the plan does not keep. The fix must cut the learn-start pulse
       and read the post-processing busy state. After flat synthesis the start pulse can be merged into
       the next-state logic of LEARN_DONE, the capture flags and the post-processing state, and each
       such net then needs its own gate. The fix also assumes that the learn unit keeps its own copy of
       the running learn's arm. If post-processing reads the taken set, an old arm of 0x0003 and a held
       arm of 0x0020 make the old learn finish slot 5, and LEARN_DONE shows 0x0020. That needs 14 more
       flops, which no island has.
     - high
     - State that the learn unit keeps the running learn's arm in its own register. Keep the learn-start
       and busy nets through synthesis (a kept cell on each), and have the check show them in the base
       netlist.
     - the learn unit reads the active arm, which changes only at a drain, and the drain waits for post-processing; the metal change finds the learn command by query and stops unless exactly one gate forms it
   * - 70
     - The learn fix does not fit one island. It takes three inverters and three NAND2, and an island
       holds two of each. Under a 160 um cover the next island's centre can lie about 320 um away. A
       nand2_2 driving 320 um (67 fF) and two 4.5 fF loads reaches about 0.63 ns at ss.
     - medium
     - Map the fix onto one island's cells (a NOR2 with one input low is an inverter, and the mux and
       AND-OR serve as gates), or state the largest distance between neighbouring islands and derive
       its reach.
     - done: the change maps onto one island, with the mux as an inverting gate (run r14)
   * - 71
     - A metal revision cannot add a hold buffer. The held flop stands on the leaf of its nearest
       register, not on the learn unit's. Its paths to and from the learn unit's registers are one to
       three gates, against the fast corner's skew between leaves.
     - low
     - State that hold is checked at the fast corner before the edit is accepted, and that only spare
       inverters and buffers may serve as delay.
     - done: hold at the fast corner is judged by the sign-off on the metal layout (run r14)
   * - 72
     - An arm taken between the last capture and the start of post-processing (up to 73 clocks) still
       abandons a learn whose captures are all made, which is the loss the metal revision is meant to
       avoid. STATUS.LEARN_BUSY reads 1 in both cases, so software cannot tell which outcome it gets.
       The row gives no rule for an arm taken in the clock in which post-processing ends, or while a
       slot waits for the energy loader.
     - medium
     - Hold the arm from the clock in which every armed slot is captured until LEARN_DONE is set, and
       state both ends by the clock. At the ports, give the outcome from the last pixel of the last
       captured window, and declare the outcome free inside the first 73 clocks.
     - open: an arm taken before post-processing starts still abandons the learn, as the interface states
   * - 73
     - LEARN_DONE shows the old learn for one ``pix_clk`` cycle. The held arm clears it in the next
       clock, and LEARN_DONE is read through the access handshake. Software that takes the learn-done
       interrupt reads 0, and a testbench cannot check "LEARN_DONE shows the armed slots" at the ports.
       "The armed slots" is also ambiguous, because LEARN_ARM already reads the new arm.
     - medium
     - State that LEARN_DONE reads 0 once the held arm has acted, and that IRQ_STATUS bit 0 and the
       template words show the finished learn (the old learn's slots).
     - done in the interface; learn_rearm_post reads the event and LEARN_DONE 0 after it
   * - 74
     - Learn frame N captures its last slot in its last row, and frame N+1 starts at once in learn
       mode. An arm taken during post-processing before that SOF is in the set taken at the SOF, and
       the drain ends with post-processing. The held arm acts one clock later, long before row 7.
       Whether frame N+1 or N+2 is the first to capture under the new arm is not stated. Neither is
       whether idle, taken in the clock in which the held arm acts, abandons the new learn.
     - medium
     - State that the held arm acts as if taken in its release clock, so the first capturing frame is
       the first that begins in learn mode after it (N+2), and that idle taken then does not abandon it.
     - done in the interface: capture under the new arm starts with the next frame that begins in learn mode
   * - 75
     - A second arm during the hold has no stated outcome. One flop holds one start, so two LEARN_ARM
       writes during post-processing can only give one new learn.
     - low
     - State that arms taken during the hold merge into one learn under the last taken set.
     - done in the interface: a second arm during the hold acts once, like one arm
   * - 76
     - The plan does not say how the metal revision is verified. No check shows that no cell was added,
       moved or resized, no mask list is given (li1 and mcon, or met1 and above only), and antenna
       repair cannot add a diode. No sign-off configuration or frozen table is named. The requirements
       deliver two revisions, and the hand-over does not list the metal revision.
     - medium
     - Give the metal revision its own sign-off configuration with the ECO's limits and a frozen table
       of every instance. A compare script fails on any change of instance, master, place or
       orientation against the ECO revision. State the masks, antenna repair by layer change only,
       and whether the metal revision is delivered.
     - done: the metal revision's sign-off configuration freezes the base layers, the clock tree and met4 to met5, and the README lists the masks that change
   * - 77
     - The base netlist gains the spare flops and gates that the base RTL lacks, and each spare flop's
       Q feeds the next flop's SCD. The equivalence check of the base and the ECO must leave them
       unmatched, and the metal revision's proof must match its new register in ``tmu_learn`` to a spare
       flop of another name. The plan states neither.
     - medium
     - State how the spares are treated in every equivalence check (unmatched registers with
       ``scan_en`` held at 0), and name the spare flop that the metal revision's register maps to.
     - done: equivalence of the metal netlist with the metal RTL, in the project's proof and the sign-off's
   * - 78
     - The ECO revision places about 100 gates and two flops beside the full-scale macros, among the
       islands there. Its legalization can move a spare, which breaks "none moves after placement" and
       counts against the 250. The plan does not say whether the ECO may use spares. If the customer
       declines the overlap change, the base revision has no metal revision.
     - low
     - Fix the spares in place before the ECO, count any spare that the ECO uses in its 250, and state
       that the metal revision exists only on the ECO revision.
     - done: the spares are fixed and held, and the ECO revision moves no base cell (frozen placement)


Review of the 90 MHz grade
--------------------------

The grade was reviewed twice before its RTL was written. Findings 79 to 83 come from the review of the
plan's grade section. Findings 84 to 90 come from a reviewer who saw only the requirements and the plan,
and who worked each case in numbers or clocks. The last column names the test or run that covers each
finding, and "not run yet" marks one that has no result so far.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 79
     - The base's routed cut between the south banks is 228 nets against about 230 tracks. An
       eight-line RTL change once took the first global route from 21 to 742 tracks of overflow, and
       spares of 1.4% of the cells gave 4,167 edges of overflow. The grade's added logic may not route
       in the base's channels.
     - high
     - Count each fix's cells by region before the floorplan is fixed, add no net across the south
       bank row (its cut held to the base's 492 nets at global route and 481 at the end), and judge a
       trial placement and global route of the grade's RTL before the floorplan is fixed.
     - the trial runs of run r16 (overflow by gap, congestion map, the row's cut by
       ``flow/south_row_cut.tcl``); the grade's own checks hold the cut at both stages (476 nets at
       global route, 462 at the end)
   * - 80
     - ``m_axis_def_tready`` shows 1.72 ns of setup at the pin in the base's ss view against a mean
       register clock arrival of 2.98 ns, which leaves 11.111 - 0.4 - 6.0 - 2.98 - 1.72 = 0.01 ns at
       90 MHz, negative with the sign-off's buf_4 driver.
     - medium
     - tready drives only a head stage at the east edge (output register, one skid register and the
       read pointer's take), so no queue entry or count depends on it within the clock.
     - the sign-off's port timing of the grade; ``make fast_tready_toggle`` (the locked bench's
       backpressure and workload cases with tready alternating every clock, 336 and 107 records)
   * - 81
     - A reset register per region after the test-mode bypass carries chain data in shift and clears
       its region mid-shift; one outside the chains leaves its region running when ``pix_rst_n`` is
       asserted with the clock stopped.
     - medium
     - The base's reset path stands. Its released net is a designed tree (``flow/reset_tree.tcl``:
       root, trunk with repeaters, region buffers, leaf buffers of up to 32 registers), dont_touch
       for the repairs, with no register added.
     - scan shift through all 16 chains; the reset simulation with both clocks stopped
       (``netlist_reset`` with the grade's settings); recovery and removal at ss and ff
       (``make check_reset_tree`` and the sign-off)
   * - 82
     - The fixes can spend the latency reserve: one register each in binning, the pixel control, the
       MAC, the normalizer and the reporter takes the worst half window from 69 to 74 clocks, and
       tvalid gaps add more.
     - medium
     - The 73-clock design bound stands. Every fix's clocks on the path from a window's last pixel to
       its record are counted in the specification, and registers stand off that path where the
       endpoint allows.
     - the window schedule's derivation (two clocks added, 72 of 73); the locked bench's latency
       (57 clocks on the workload and gaps runs)
   * - 83
     - The worst path is the one-clock accumulate loop selected by the first-visit flag through 13
       repeaters. A third MAC stage outside the loop leaves the ripple adder, and synthesis merges flag
       copies with equal inputs, which brings the repeater chain back.
     - low
     - The loop keeps the carry-save merge and one prefix adder whose carry terms are kept nets;
       each lane registers its own controls beside its loop, kept through synthesis.
     - ``flow/check_copies.py`` on the synthesized and the final netlist (130 copies); the grade's
       worst paths at placement and global route (run r16)
   * - 84
     - The half-period template read rests on the SRAM's typical view with a 10% derate. At 90 MHz it
       has 11.111 / 2 - 0.4 = 5.16 ns. If the macro at ss were 1.8 times its typical clock to data,
       a 2.5 ns typical read plus 0.6 ns of wire and 0.3 ns of clock skew would miss by 0.24 ns.
     - high
     - No slow view of the macro exists in the kit, so the sign-off's 10% derate stands, as the
       specification's limit says. The template-read slack is stated as an estimate on the typical
       view, and its endpoints are named in the run record.
     - the sign-off's slack at ss, +0.428 ns with the template reads among its paths, an estimate on
       the typical view (run r16)
   * - 85
     - The plan's "73 stands, 4 in reserve" and "a register on the path only within the reserve"
       seem to contradict each other: a registered record, a binning register and a normalizer stage
       take the worst window from 73 to 76.
     - medium
     - The specification's derivation reaches 70 clocks, with a back-end depth of 16 for a half window,
       so the reserve is the three clocks up to 73. The grade adds two (the reporter's record and the
       normalizer's input registers), 72 of 73, and none in binning.
     - the window schedule's derivation; the locked bench's latency (57 clocks)
   * - 86
     - A register added to one scale's path only shifts that scale's bursts by a clock, and the half
       burst then lands on the full burst's first clock at the normalizer, which has no back-pressure.
     - medium
     - No register is added on one scale only: the normalizer's input registers take every field of
       the pair bus, both scales alike, and the front adds no clock.
     - the locked bench's workload and edges runs, whose records would lose a pair
   * - 87
     - Static drop grows with 6 mW macros and faster logic, and the fixed supply pin ends rule out more
       feed straps.
     - medium
     - The base's drop is 0.27% per rail at sign-off; 1.2 times that with the grade's cells stays far
       below 3% on the same grid, so the grid is unchanged.
     - the sign-off's static IR drop of the grade with 6 mW macros: 0.31% (run r16)
   * - 88
     - Flag copies on the lanes' gated clock load only while the gate is open, so the first window
       after the gate opens could see a stale flag.
     - low
     - The copies sit on the lane group's gated clock, as the lanes do, and are loaded one clock ahead
       of their use; a lane's loop reads them only while the gate is open for that step.
     - the locked bench's settings run (idle, recipe changes) and learn runs; equivalence with the RTL
   * - 89
     - The plan's starting-point counts add up to 831 endpoints against "about 770".
     - low
     - The starting point is measured again on the base's own layout at 11.111 ns and kept by class.
     - run r16: 766 endpoints, worst -2.13 ns, by class
   * - 90
     - The held learn arm that the grade carries is not described in the plan.
     - low
     - The specification describes it (an arm taken while the learn unit finishes its captures is
       held until the step ends) and the grade carries the metal revision's RTL for it.
     - the locked bench's learn_rearm_post run
