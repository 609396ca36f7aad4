r03: placement after the learn fix
==================================

Commit d3acc05, the CI run of that commit (``.ci/run`` in a clean clone, 10 min 52 s in all).

Learn post-processing now forms each slot's sum during capture and squares a byte a clock, so a
14-slot learn finishes in 1,293 pixel clocks and the drain waits for it (before, the drain did not
wait and an inspect frame straight after a learn abandoned it). That added 241 registers and about
1,100 cells to the pixel domain. Synthesis gave 48,552 cells and 11,274 registers; the outline grew to
2,921.3 x 1,460.6 um at 45.4%.

Placed timing at ss, ideal clocks::

    worst slack max 0.75
    tns max 0.00

The scan chains are 709 or 710 flops on ``pix_clk`` (15 chains) and 638 on ``fab_clk`` (one chain),
10.1% apart against the plan's 10%. Each chain keeps one clock and the fabric domain is one chain, so
the pixel domain would need 16 flops fewer to fit. The miss is listed in ``signoff/pending``, and the
floorplan check reports it as open.

The global-route estimate still overflows 6% of the die, up to 406% near (1407.6, 400.2) um, at the
east mouth of the lower west channel, as in r01. The same run passed the bench (15 of 15), coverage
(98.8% of lines, 97.6% of branches), mutants (bars met, two survivors), the equivalence proof of the
placed netlist (64 s and 2 s) and the early sign-off.
