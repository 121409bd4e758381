====================
R9: the present flow
====================

1. Result
=========

The RTL at commit 1458187 (58,391 cells, 17,954 registers, 1.27 mm2 of
cells) went from the floorplan through the finishing stage, on the approved
views of the project's kit step. Against R8, the line start register now
stands under its pin and each macro's clock feed is kept within 250 um.
The floorplan and scan target check passed all 19 of its checks on the
placed and on the finished database.

The table gives the figures against the targets that the layout measures.

=====================================  ===========  ==================
Target                                 Limit        R9
=====================================  ===========  ==================
utilization at the start               52%          52.0%
core height over width                 1.4          1.400
band height                            120 um       219.2 um
placed setup WNS, slow corner          -0.37 ns     +0.667 ns
routed setup WNS                       0 ns         +0.568 ns
routed hold WNS                        0 ns         +0.057 ns
clock insertion, slow corner           3.0 ns       2.21 ns
spread over every sink, slow, late     0.6 ns       0.333 ns
macros early, slow                     0.2 ns       -0.15 to +0.16 ns
hold buffers, routed                   8%           4.44%
global-route overflow                  0            0
detailed-route violations              0            0
antenna violations                     0            0
supply drop, typical                   2%           0.57% VDD, 0.66% VSS
scan chains on clk, lengths            balanced     2212 to 2213
scan chain on ring_clk                 --           252
=====================================  ===========  ==================

The clock figures come from the tree stage's report of every sink's late
arrival. The routed latency report, which sets early derates against late
ones, reads 1.615 to 2.170 ns at the slow corner. The supply drop is the
flow's own analysis with default activity and every TopMetal1 strap as a
source.

2. Placed timing
================

The worst placed paths are the window reads, from the macro's clock to the
read-data register at its pins, as planned:

::

    Startpoint: g_cluster[2].g_window[1].u_window.u_sram.u_macro
    Endpoint: g_cluster[2].g_window[1].u_window.read_data[22]$_DFFE_PP_
      5.626    5.626 ^ .../u_macro/A_DOUT[22] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.162    5.788 ^ max_cap35201/X (sg13g2_buf_1)
      0.145    5.933 ^ rebuffer19582/X (sg13g2_buf_2)
      0.120    6.053 v _070166_/Y (sg13g2_a22oi_1)
      0.078    6.130 ^ _070167_/Y (sg13g2_inv_1)
               0.667   slack (MET)

Once routed, a window read is still the worst path, at +0.568 ns, from
window 4, the macro clocked latest (0.15 ns behind the registers' mean).
Its clock reaches the macro at 2.155 ns and its read-data register at
1.713 ns at the slow corner, derates included.

3. Unchecked
============

The figures rest on the flow's own timing and extraction; the sign-off
command, shift-mode timing, the DRC and LVS decks and the GDS merge were
not run on this database.
