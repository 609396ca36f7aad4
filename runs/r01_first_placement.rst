r01: first synthesis and placement of the full design
=====================================================

Commit 98ccad2, ``make place check_floorplan picture``, eight threads. This was the first run of the
whole RTL, with 32 lanes, at the full size of the specification.

Synthesis gave 47,002 cells with the ten macros and 10,976 registers, 0.509 mm2 of standard cells.
That is about 20% above the planned 39,000 cells. The array alone takes 23,400 cells (about 513 a
lane, 555 an energy lane, plus the serializer and hand-off registers) and the back 11,400 (the
normalizer 6,500). ``LANES`` stays at 32, because 24 or 28 lanes would give 24 or 28 pairs per 64
clocks against the specification's 32, so the planned size is corrected to the measured one.

The outline follows from the 46% rule: die 2,910.4 x 1,455.2 um, 45.5% of the core less the macros
and their halos, 49 um between macros, west channels of 78.6 and 96.1 um, east channels of 60, 120
and 60 um, and a south-east region 371 um high. The floorplan check passed every target, and the 16
scan chains hold 638 to 693 flops, one clock each (one chain on ``fab_clk``)::

    pass: die 2910.40 x 1455.20 um, aspect ratio 2.0000
    pass: utilization 45.6% at the floorplan
    pass: 16 chains of 638 to 693 flops, one clock each

Placed timing at ss with scan flops, derates and uncertainty, ideal clocks::

    worst slack max 0.96
    tns max 0.00
    u_array.u_lanes3.g_full[2].u_lane.accumulator[19]  (lane stage 2)

The lane's carry-propagate stage is the worst path, so no RTL change was needed to meet the 5% bound.

The global-route estimate made at the end of placement overflows::

    7% of the die asks for more than detailed routing can fill, up to 251% near (1476.6, 427.8) um

The hot spot is the east mouth of the lower west channel, between LBH1's halo and the corner of TB3,
where gcells have no horizontal capacity left. The nets there are the learn-position buses (the 364
bits of ``u_control.u_registers.pos_q`` and ``u_settings_cdc.taken_pos``), the access port and the
streams crossing between the halves: the placer spreads the fabric-side registers and the settings
crossing over both halves. The next run confines the control, crossings and learn unit to the
south-east region and keeps the channel mouths free, before any routing.

Not run: clock tree, routing, hold, power and IR drop.
