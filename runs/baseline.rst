====================
R8: the present flow
====================

1. Result
=========

The RTL at commit 1458187 (58,391 cells, 17,954 registers, 1.27 mm2 of
cells) went from the floorplan through the finishing stage. The floorplan
and scan target check passed all 17 of its checks on the placed database.

The table gives the figures against the targets that the layout measures.

=====================================  ===========  ==================
Target                                 Limit        R8
=====================================  ===========  ==================
utilization at the start               52%          52.0%
core height over width                 1.4          1.400
band height                            120 um       219.2 um
placed setup WNS, slow corner          -0.37 ns     +0.707 ns
routed setup WNS                       0 ns         +0.672 ns
routed hold WNS                        0 ns         +0.029 ns
clock insertion, slow corner           3.0 ns       2.07 ns
spread over every sink, slow, late     0.6 ns       0.165 ns
macros early, slow                     0.2 ns       -0.04 to +0.02 ns
hold buffers, routed                   8%           4.44%
global-route overflow                  0            1 edge
detailed-route violations              0            0
antenna violations                     0            0
supply drop, typical                   2%           0.53% VDD, 0.62% VSS
scan chains on clk, lengths            balanced     2212 to 2213
scan chain on ring_clk                 --           252
=====================================  ===========  ==================

The clock figures come from the tree stage's report of every sink's late
arrival. The routed latency report, which sets early derates against late
ones, reads 1.558 to 2.029 ns at the slow corner. The supply drop is the flow's own analysis with
default activity (122 mW) and every TopMetal1 strap as a source.

2. Placed timing
================

The worst placed paths are the window reads, from the macro's clock to the
read-data register at its pins, as planned:

::

    Startpoint: g_cluster[0].g_window[0].u_window.u_sram.u_macro
    Endpoint: g_cluster[0].g_window[0].u_window.read_data[24]$_DFFE_PP_
      5.618    5.618 ^ .../u_macro/A_DOUT[24] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.156    5.773 ^ max_cap29395/X (sg13g2_buf_1)
      0.120    5.893 ^ rebuffer19474/X (sg13g2_buf_2)
      0.103    5.996 v _069724_/Y (sg13g2_a22oi_1)
      0.091    6.087 ^ _069725_/Y (sg13g2_inv_1)
     -0.337    6.793   library setup time
               0.707   slack (MET)

3. Unchecked
============

The figures rest on the flow's own timing and extraction; the sign-off
command, shift-mode timing, the DRC and LVS decks and the GDS merge were
not run on this database.
