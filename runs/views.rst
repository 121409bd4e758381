=====================================
Hand-off views and their own check
=====================================

1. Views
========

``make handoff`` writes the block's views from the finished database of R22's
layout into ``build/handoff`` (scripts/handoff.mk). Each timing model comes
from a router session of its own with only that corner's cell and macro
views and that corner's parasitics, under the functional constraints without
their ``set_driving_cell`` line, because the model writer would count the
clock port's driving cell into every arc. The abstract and the three models
are committed in ``views/`` and compared with the built ones by the
sign-off's rebuilt check (4 of 4 items in R24). A rebuild of the views was
byte-identical to the first.

2. Check
========

``make check-views`` reads the views back in fresh sessions. The abstract is
held to the final netlist's ports and directions, the layout's outline,
supply pins on TopMetal1 only, no shape on TopMetal2, obstructions on every
layer used and every signal pin on its die edge. Each model is held to the
netlist's ports, and its setup and hold at ``smp_*`` and ``line_start`` and
its clock-to-output at ``beam_*`` to the layout's own timing of those ports
at the same corner, within 5% (or 5 ps for figures near zero). In R24 the
check passed 33 of 33 items. The worst figures of each corner are given in
the following table, in ns, model against layout.

========  =================  =================  ==========================
Corner    Setup ``smp_*``    Setup line_start   Clock-to-output ``beam_*``
========  =================  =================  ==========================
slow      -0.569 / -0.569    0.231 / 0.231      2.659 / 2.659
typical   -0.342 / -0.342    0.129 / 0.129      1.631 / 1.630
fast      -0.218 / -0.218    0.094 / 0.094      1.042 / 1.042
========  =================  =================  ==========================

The largest difference on any compared port was 0.9 ps. The models carry
the insertion delay of ``clk`` from 1.648 to 1.926 ns at slow, 1.009 to
1.185 ns at typical and 0.654 to 0.776 ns at fast, and of ``ring_clk`` from
0.426 to 0.449, 0.266 to 0.282 and 0.176 to 0.187 ns.

3. Failing views
================

``make case-views`` drops the pin ``beam_valid`` from a copy of the abstract
and must be refused. In R24 it gave::

    FAIL abstract pins: 1 missing (beam_valid)
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)

Three wrong models were also checked once by hand, outside the Makefile:

==========================================  ===================================
Model given to the check                    Result
==========================================  ===================================
Slow model, checked at the fast corner      2 passed, 6 failed (clock-to-output
                                            2.586 ns against the layout's 1.017)
Typical model, checked at the slow corner   2 passed, 6 failed
Slow model with ``line_start`` removed      5 passed, 3 failed (1 pin missing,
                                            line_start not timed)
==========================================  ===================================

4. Not checked
==============

The comparison uses zero input slew, and leaves out the ring, scan and
reset ports. The models carry no arc for exceptions given with ``-through``
or ``-to``. The netlist with supply connections has had no LVS of its own,
and joining the block's TopMetal1 pins from a TopMetal2 grid has not been
tried at a chip level.
