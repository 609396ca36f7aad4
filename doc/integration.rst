Integration notes
=================

Pilcomayo-TMU is delivered as one flat sky130hd block, ``tmu`` (top module ``pilcomayo_tmu``). The
processor carries four instances, one for each 1,024-pixel band of the camera. This note lists what the
chip top must provide and what it can rely on. Ports, registers and record formats are in "Interface".

Clocks and resets
-----------------

``pix_clk`` (75 MHz) enters at the south-west corner of the block, beside the chip's clock buffer and the
camera receivers; the port budgets of the pixel and defect interfaces count from the mean arrival of
``pix_clk`` at the block's registers, and the clock tree keeps the registers on port paths within 0.25 ns
of that mean. ``fab_clk`` (50 MHz) enters on the south edge. The clocks are asynchronous to each other,
and every path between them goes through the block's own handshakes. In scan shift both clocks run at
25 MHz.

Both resets are active low, asserted asynchronously and released through a synchronizer in their own
domain. Each must be held for at least 8 cycles of ``fab_clk`` (160 ns). A fabric reset alone leaves
inspection running on the active settings; a pixel reset alone clears the pixel domain and the fabric side
sends the settings again. ``ahb_hreadyout`` stays low during a fabric reset and the read-back after it,
so the bus must not address the block then.

Pins and power
--------------

The pixel stream is on the west edge, the defect stream on the east edge, and AHB, ``fab_clk``, the resets
and the scan ports on the south edge, with ``pix_clk`` at the south-west corner. The supplies are ``VPWR``
and ``VGND``; the SRAM supplies ``vccd1`` and ``vssd1`` join them inside the block. The block's supply pins
are the ends of its met5 straps on the west and east edges. Signals use met1 to met4 only, so the top may
route over the block on met5 alone.

Test
----

Scan has 16 chains, each in one clock domain. ``test_mode`` drives the test enable of every clock gate
and bypasses the reset synchronizers; ``scan_en`` selects the shift path. In functional mode both are
held low.

Revisions
---------

Two revisions are delivered. The base revision expects each band with four overlap columns on each side
(1,032 pixels a line, ``CTRL.OVERLAP`` = 1). The ECO revision also accepts bands without overlap
(``CTRL.OVERLAP`` = 0), replicating the edge column for windows within three columns of a band edge. Both
have the same ports, pins and outline.

Hand-off views
--------------

``make gds timing`` builds the GDS with the SRAM layouts merged, the final netlist, the DEF and the SPEF
of the slow and fast corners from the routed database; the SDC is the committed one of each mode. The
LEF abstract and the Liberty timing views per corner are not built yet. See the README for the state
of the layout.
