===============================================================================
Patch lists for metal-only changes
===============================================================================

-------------------------------------------------------------------------------
1  Format
-------------------------------------------------------------------------------

A metal-only change of a released layout is given as a patch list, which the
build takes from ``ECO_PATCH`` (``make ECO_PATCH=eco/rxbf_patch.csv``). The
patch stage moves exactly the pins that the list names, and the spare check
holds the finished layout to it. Without a list no spare may be used and
every spare branch stays off, and a list that ``ECO_PATCH`` names but that
does not exist stops the build and fails the check.

The list is a comma-separated file with one row for each pin that changes.
Lines that start with ``#`` are comments, and the header line names the four
columns given in the following table.

==============  ===============================================================
Column          Content
==============  ===============================================================
``instance``    Instance of the pin, as the netlist names it, without escapes
                (``u_line_seq.cnt_pos_err_inc[0]`` stays as written)
``pin``         Pin of the cell (``A``, ``D``, ``Y``)
``net_before``  Net of the pin in the base layout, empty for an open pin
``net_after``   Net of the pin after the change. A net that the base lacks is
                created.
==============  ===============================================================

A pin appears once at most. A spare is used when a row names one of its pins.
Every input that a change moves off its tie and every new load of a spare's
output must have a row. A load behind a buffer or inverter on a spare flop's
Q counts as a new load too, since only the scan path (the next flop's
``SCD``, a scan output gate or a ``scan_out`` port) may stand there without a
row.

-------------------------------------------------------------------------------
2  Spare flops and their branches
-------------------------------------------------------------------------------

The spare flops of each logic area are clocked through one clock gate, the
area's branch, whose enable is held low by a tie-low of its own. The spare
flops therefore shift in scan but take no clock in functional mode. The
branches are ``strip``, ``east`` and ``band0`` to ``band4`` from south to
north, with ``ring`` for the ring group, and the spare map gives the branch
of every flop (Integration Notes, section 11).

A list that uses a spare flop must turn on its branch, with a row that moves
the gate's enable from the tie-low's net to a new net:

::

    spare_branch_east_gate,GATE,spare_branch_east_off,spare_branch_east_on

The tie-high ``spare_branch_east_tiehi`` stands beside the gate with its
output open, so the patch stage connects it to the new net and marks that
net ``dont_touch`` like every tie net. A row for its ``L_HI`` pin may be
given as well. No other pin of a branch gate or its ties may change. A
branch that is turned on clocks every spare flop of its area and the tree
buffers behind its gate in every cycle, so a change should take its flops
from as few branches as it can.
