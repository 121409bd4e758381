=====================
R11: the present flow
=====================

1. Result
=========

The RTL at commit 04424af, at its chosen four lanes (45,559 cells, 16,008
registers, 1.07 mm2 of cells), went from the floorplan through the
finishing stage on the approved views of the project's kit step. The core
came out at 1562.9 by 2188.6 um with five bands of 192.8 um. The floorplan
and scan target check passed all 19 of its checks on the placed and on the
finished database.

Against R8 the flow has three changes, each first tried at eight lanes (R9)
or on this netlist: the line start register stands in the top row under
its pin; the sample registers keep to a region over the west strip, since
59 of 385 had left it, some for the east side of the macro column; and
each macro's clock feed is chosen by timing each candidate (see the macro
clock record).

The table gives the figures against the targets that the layout measures.

=====================================  ===========  ==================
Target                                 Limit        R11
=====================================  ===========  ==================
utilization at the start               52%          52.0%
core height over width                 1.4          1.400
band height                            120 um       192.8 um
placed setup WNS, slow corner          -0.37 ns     +0.929 ns
routed setup WNS                       0 ns         +0.870 ns
routed hold WNS                        0 ns         +0.041 ns
clock insertion, slow corner           3.0 ns       2.13 ns
spread over every sink, slow, late     0.6 ns       0.355 ns
macros early, slow                     0.2 ns       +0.03 to +0.15 ns
hold buffers, routed                   8%           4.77%
global-route overflow                  0            1 edge
detailed-route violations              0            0
antenna violations                     0            0
supply drop, typical                   2%           0.24% VDD, 0.29% VSS
scan chains on clk, lengths            balanced     1969 to 1970
scan chain on ring_clk                 --           252
=====================================  ===========  ==================

The clock figures come from the tree stage's report of every sink's late
arrival. The routed latency report, which sets early derates against late
ones, reads 1.438 to 1.981 ns at the slow corner. The supply drop is the
flow's own analysis with default activity and every TopMetal1 strap as a
source.

The same flow on the eight-lane netlist of R9 gave +0.649 ns placed,
+0.810 ns routed, +0.048 ns of hold, no overflow, and 0.306 ns of spread
over every sink.

2. Placed timing
================

The worst placed paths are the window reads, from the macro's clock to the
read-data register at its pins, as planned:

::

    Startpoint: g_cluster[0].g_window[1].u_window.u_sram.u_macro
    Endpoint: g_cluster[0].g_window[1].u_window.read_data[6]$_DFFE_PP_
      5.531    5.531 ^ .../u_macro/A_DOUT[6] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.148    5.679 ^ rebuffer17503/X (sg13g2_buf_4)
      0.109    5.788 v _050429_/Y (sg13g2_a22oi_1)
      0.080    5.867 ^ _050430_/Y (sg13g2_inv_1)
               0.929   slack (MET)

Once routed, a window read is still the worst path, at +0.870 ns, from
window 4 (cluster 2).

3. Unchecked
============

The figures rest on the flow's own timing and extraction. The sign-off
command's early run passed its constrained and sdc checks on R9's placed
design and failed on four exceptions of the constraint files that lack a
reason; its whole run, shift-mode timing and LVS were not run. The kit's
DRC deck ran on R9's GDS without its extra rules and density, and found
only 7,680 markers of metal1_pin_Offgrid, all inside the ten macros: the
kit's own layout of the SRAM holds 513 Metal1 pin shapes off the 5 nm grid
even unplaced. Whether the sign-off deck counts them was not checked.

4. R9, at eight lanes
=====================

R9 ran the eight-lane RTL at commit 1458187 with the line start register
under its pin and a macro feed chosen by arrival within a fixed reach:
+0.667 ns placed, +0.568 ns routed, +0.057 ns of hold, no overflow, 4.44%
of hold buffers and 0.66% of supply drop, with macros from 0.15 ns late to
0.16 ns early. Its GDS, merged by the project's script in 9 s, holds no
TopMetal2 shape; the DRC run above took 29 minutes on 8 cores.
