=====================================
R12: gated scan outputs and ECO stage
=====================================

1. Cause
========

Every scan chain ends on a flop without reset, and stitching let that flop
drive its ``scan_out`` port directly. In functional mode the RTL ties
``scan_out`` low, but the four-state reset simulation of the finished
netlist (R11's flow, here on its trial database) found every scan output
unknown after both resets:

::

    FAIL scan_out[7:0]: unknown in 400 of 400 cycles, first in cycle 3 after release as xxxxxxxx
    FAIL scan_out[8]: unknown in 40 of 40 cycles, first in cycle 3 after release as x
    reset X: FAIL, 2 of 7 outputs unknown after the resets settled

The simulator also warned that each macro's clock buffer and its net had
the same name (``macro_clock_window_0`` names an instance and a net).

2. Fix
======

Stitching now drives each ``scan_out[k]`` through an ``sg13g2_and2_1``
(``scan_out_gate_k``) of the chain's last flop and ``scan_mode``, in place
of the RTL's tie, so that the output is 0 whenever ``scan_mode`` is 0. The
nine gates took ``scan_mode`` to 11 loads, over the fanout limit of 8, and
repair leaves a port under case analysis alone, so the eight core gates
share one ``sg13g2_buf_2`` (``scan_mode_buffer``). Gates and buffer are
dont-touch, since the layout's constraints hold ``scan_mode`` at 0. The
chain list keeps its format, because the shift test drives ``scan_mode``
at 1.

The tree stage now names each macro's clock buffer
``macro_clock_buffer_ROLE`` and its net ``macro_clock_ROLE``.

A new stage, ``flow/eco.tcl``, runs after routing (see the ECO record). On
R12 it found nothing to fix and saved the routed design unchanged.

3. Figures
==========

R12 ran the RTL at commit 41cb6ff, synthesized by the Makefile's own
synthesis step in a clean checkout of that commit (45,777 cells, 16,057
registers), through every stage in 75 s on 8 threads.

The table compares R11 with R12.

=====================================  ==============  ==============
Figure                                 R11             R12
=====================================  ==============  ==============
placed setup WNS                       +0.929 ns       +0.662 ns
setup WNS after the tree               --              +0.808 ns
routed setup WNS                       +0.870 ns       +0.785 ns
routed hold WNS                        +0.041 ns       +0.074 ns
hold buffers, routed                   4.77%           4.13%
spread over every sink                 0.355 ns        0.326 ns
macros early, slow                     +0.03 to +0.15  -0.05 to +0.25
global-route overflow                  1 edge          0
detailed-route violations              0               0
supply drop, VDD and VSS               0.24%, 0.29%    0.39%, 0.42%
reset X simulation, scan outputs       unknown         PASS
scan shift, 9 chains                   --              PASS
=====================================  ==============  ==============

The shift simulation passed all nine chains (1975 or 1976 flops on clk,
252 on ring_clk), and the reset simulation passed all seven outputs, with
no name warning.

4. Unchecked
============

Windows 0 and 7 were clocked 0.235 and 0.254 ns ahead of the registers'
mean at the tree stage, over the plan's bound of 0.2 ns, because the feed
search stops within its tolerance of the aim on the estimate. The routed
clock check script was not run on R12. R14 to R17 (placement guides) moved
every macro back inside the bound.

The floorplan and scan target check fails on the new netlist: its chain
walk passes buffers and inverters but not the AND gate, so it reports
``chain 0 breaks after 1975 flops`` for every chain. The script must learn
to step through ``scan_out_gate_*``. The sign-off command was not run.
