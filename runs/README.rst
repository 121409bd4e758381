========================
Arandal-RXBF layout runs
========================

1. Runs
=======

Each run takes a netlist synthesized from the RTL at the commit given,
with the project's synthesis script and the approved cell list, through the
layout stages of ``flow/`` as far as the stage given. Setup and hold are at
the slow and fast corners with the functional constraints, 5% OCV and 0.22 ns
setup uncertainty; placed figures use placement estimates and ideal clocks,
routed figures use parasitics extracted with the kit's rules. Overflow is the
count of global-route edges over capacity after the last global route, DRC
the detailed router's violations, and area the cells and macros together.

The table lists every run that decided something, in order.

=====  ==========  =========  ========  ========  ========  ========  ===  ==========  ========================
Run    RTL         Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC  Area (um2)  Record
=====  ==========  =========  ========  ========  ========  ========  ===  ==========  ========================
R1     2225afa     route      +0.564    0.000     +0.054    2         0    2,451,744   first_flow.rst
R2     2225afa     place      -4.999    -1055.3   (-0.588)  --        --   --          lane_guides.rst
R3     2225afa     cts        +0.709    0.000     +0.100    --        --   --          macro_clocks.rst
R4     2225afa     route      +0.617    0.000     +0.057    0         0    2,466,591   macro_clocks.rst
R5     1458187     route      +0.628    0.000     +0.038    271       0    2,428,592   east_edge.rst
R6     1458187     route      +0.539    0.000     +0.051    26        0    --          east_edge.rst
R7     1458187     route      +0.763    0.000     +0.061    0         0    2,425,526   east_edge.rst
R8     1458187     finish     +0.672    0.000     +0.029    1         0    2,434,042   east_edge.rst
R9     1458187     finish     +0.568    0.000     +0.057    0         0    2,428,038   baseline.rst
R10    1458187     cts        +0.224    0.000     -0.610    --        --   --          trunk.rst
R11    04424af     finish     +0.870    0.000     +0.041    1         0    2,198,005   baseline.rst
R12    41cb6ff     finish     +0.785    0.000     +0.074    0         0    2,200,206   scan_outputs.rst
R13    41cb6ff     eco        +0.862    0.000     +0.068    --        0    2,208,286   eco.rst
R14    41cb6ff     place      -3.270    -125.9    (-0.577)  --        --   --          band_guides.rst
R15    41cb6ff     place      +0.773    0.000     (-0.636)  --        --   --          band_guides.rst
R16    41cb6ff     place      +0.797    0.000     (-0.561)  --        --   --          band_guides.rst
R17    41cb6ff     finish     +0.859    0.000     +0.071    0         0    2,200,395   band_guides.rst
R18    f1f901f     signoff    +0.728    0.000     +0.028    1         0    2,201,518   signoff_first.rst
R19    f1f901f     finish     +0.845    0.000     +0.064    --        0    2,198,925   signoff_first.rst
R20    f1f901f     finish     +0.804    0.000     +0.069    4         0    --          signoff_first.rst
R21    f1f901f     signoff    +0.694    0.000     +0.019    1         0    2,193,027   signoff_final.rst
R22    f1f901f     signoff    +0.866    0.000     +0.026    1         0    2,192,990   signoff_final.rst
R23    51a949a     signoff    +0.866    0.000     +0.026    1         0    2,192,990   release.rst
R24    51a949a     signoff    +0.866    0.000     +0.026    1         0    2,192,990   release.rst
R25    51a949a     signoff    +0.866    0.000     +0.026    1         0    2,192,990   release.rst
R26    51a949a     release    +0.866    0.000     +0.026    1         0    2,192,990   release.rst
R27    8bbe76c     finish     +0.765    0.000     +0.043    1         0    2,423,962   rxbf8.rst
R28    8bbe76c     signoff    +0.704    0.000     +0.028    1         0    2,423,962   rxbf8.rst
R29    8bbe76c     signoff    +0.704    0.000     +0.028    1         0    2,423,962   rxbf8.rst
R30    8bbe76c     release    +0.704    0.000     +0.028    1         0    2,423,962   rxbf8.rst
R31    51a949a     signoff    +0.866    0.000     +0.026    1         0    2,192,990   rxbf8.rst
R32    51a949a     finish     +0.788    0.000     +0.066    1         0    2,257,663   spares.rst
R33    8bbe76c     finish     +0.795    0.000     +0.073    --        0    2,494,081   spares.rst
R34    51a949a     finish     +0.843    0.000     +0.075    1         0    2,259,274   spares.rst
R35    8bbe76c     finish     +0.738    0.000     +0.081    1         0    2,520,549   spares.rst
R36    51a949a     signoff    +0.832    0.000     +0.063    1         0    2,259,274   spares.rst
R37    8bbe76c     signoff    +0.703    0.000     +0.074    1         0    2,520,549   spares.rst
R38    51a949a     release    +0.832    0.000     +0.063    1         0    2,259,274   spares.rst
R39    8bbe76c     release    +0.703    0.000     +0.074    1         0    2,520,549   spares.rst
R40    ed555de     patch      +0.843    0.000     +0.075    1         0    2,259,274   patch.rst
R41    ed555de     patch      +0.738    0.000     +0.081    1         0    2,520,549   patch.rst
R42    ed555de     signoff    +0.832    0.000     +0.063    1         0    2,259,274   patch.rst
R43    ed555de     signoff    +0.703    0.000     +0.074    1         0    2,520,549   patch.rst
R44    ed555de     release    +0.832    0.000     +0.063    1         0    2,259,274   patch.rst
R45    ed555de     release    +0.703    0.000     +0.074    1         0    2,520,549   patch.rst
R46    ed555de     checks     +0.703    0.000     +0.074    1         0    2,520,549   patch.rst
R47    ed555de     power      +0.832    0.000     +0.063    1         0    2,259,274   power.rst
R48    ed555de     power      +0.703    0.000     +0.074    1         0    2,520,549   power.rst
R49    69fd026     power      +0.811    0.000     +0.057    --        --   --          power.rst
R50    69fd026     power      --        --        --        --        --   --          power.rst
R51    69fd026     power      +0.903    0.000     +0.032    --        --   --          power.rst
R51    69fd026     power      +0.842    0.000     +0.030    --        --   --          power.rst
R52    69fd026     partial    +0.928    0.000     +0.057    3         0    --          power.rst
R53    69fd026     signoff    +0.930    0.000     +0.050    1         0    2,261,030   power.rst
R54    69fd026     signoff    +0.928    0.000     +0.057    3         0    2,500,856   power.rst
R55    69fd026     patch      --        --        --        1         0    --          power.rst
R56    69fd026     release    +0.930    0.000     +0.050    1         0    2,261,030   power.rst
R57    69fd026     release    +0.928    0.000     +0.057    3         0    2,500,856   power.rst
R58    69fd026     timing     -0.170    -17.84    +0.050    1         0    2,261,030   fast_grade.rst
R59    69fd026     timing     +0.206    0.000     +0.057    1         0    2,245,840   fast_grade.rst
R60    8efac36     timing     +0.230    0.000     +0.036    1         0    2,251,926   fast_grade.rst
R61    8efac36     partial    --        --        --        --        --   --          fast_grade.rst
R62    8efac36     signoff    +0.230    0.000     +0.036    1         0    2,251,926   fast_grade.rst
R63    8efac36     signoff    +0.945    0.000     +0.056    1         0    2,497,978   fast_grade.rst
R64    8efac36     release    +1.330    0.000     +0.036    1         0    2,251,926   fast_grade.rst
R65    8efac36     release    +0.230    0.000     +0.036    1         0    2,251,926   fast_grade.rst
R66    8efac36     release    +0.945    0.000     +0.056    1         0    2,497,978   fast_grade.rst
R67    981be0a     checks     +0.230    0.000     +0.049    --        0    --          channel_mask.rst
R68    c5852bf     partial    +0.230    0.000     +0.049    --        0    --          channel_mask.rst
R69    c5852bf     eco        +0.975    0.000     -0.421    --        0    --          channel_mask.rst
R70    7b73ab4     signoff    +1.330    0.000     +0.030    --        0    2,258,621   channel_mask.rst
R71    c3f8915     signoff    +0.230    0.000     +0.030    --        0    2,258,621   channel_mask.rst
R72    2d3e90a     signoff    +0.936    0.000     --        --        0    --          channel_mask.rst
R73    ddbcb99     signoff    +0.886    0.000     +0.026    --        0    2,505,920   channel_mask.rst
R74    12dccfc     release    +1.330    0.000     +0.030    --        0    2,258,621   channel_mask.rst
R75    12dccfc     release    +0.230    0.000     +0.030    --        0    2,258,621   channel_mask.rst
R76    12dccfc     release    +0.886    0.000     +0.026    --        0    2,505,920   channel_mask.rst
R77    dd5d656     signoff    +0.230    0.000     +0.030    --        0    2,258,621   test_mode.rst
R78    72e5a77     signoff    +0.886    0.000     +0.026    --        0    2,505,920   test_mode.rst
R79    a94d911     release    +1.330    0.000     +0.030    --        0    2,258,621   test_mode.rst
R80    a94d911     release    +0.230    0.000     +0.030    --        0    2,258,621   test_mode.rst
R81    a94d911     release    +0.886    0.000     +0.026    --        0    2,505,920   test_mode.rst
=====  ==========  =========  ========  ========  ========  ========  ===  ==========  ========================

Hold in brackets is before the clock tree, with ideal clocks, and is not
repaired at that stage. Runs up to R10 are at eight lanes, the others at
the chosen four lanes, but for R27 to R30, rxbf8 at eight. R18, R21 and R22 are whole sign-off runs on the Makefile's
build, whose WNS and hold are the command's over both modes and all corners;
the other figures are the flow's own. R19 adds the port buffers, R20 the
blocked end rows, R21 is the first run at the frozen RTL and outline, and
R22, with rows cut 4 um from the macros' sides, is the present flow. R23
and R24 are whole sign-off runs on the same layout after the closure
changes, whose RTL differs from f1f901f in its assertions only and
synthesizes to the same netlist. R25 rebuilt that layout from a fresh
clone of the release commit with identical figures, and R26 is the release
run on R25's build. R27 to R30 are the eight-lane derivative rxbf8, whose
RTL is the frozen one under the top of commit 8bbe76c: R27 is its first
layout with the sign-off command run on it without DRC, R28 a whole
sign-off in a clone, R29 the recorded whole sign-off in a fresh clone and
R30 its release run (release 1.1). R31 is rxbf's whole sign-off after the
changes made for rxbf8, on a layout rebuilt byte-identical to R22's. R32
to R39 lay both designs out again with spare cells (release 1.2): R32 and
R33 with a first grid that left cells out of reach, R34 and R35 with the
grid of each logic area, R36 and R37 the recorded whole sign-off runs in
fresh clones, and R38 and R39 their release runs. Their overflow is one
track on one edge, as before; R33's was not kept. R13 is the ECO stage on a
routed design that a test case had broken. R9 and R11 used the
approved views that the project's own kit step writes, the others a copy
made with the same list of 21 removed cells. R22's placed design is shown
below (macros green).

R47 and R48 measured release 1.3's layouts with the operating-power window
of release 2.0. R49 to R51 are the power checks of the two attempts, with
the sign-off's timing groups on R49 and R51; R51 has a row for each design.
R52 is rxbf8's main build at the final flow with the sign-off's timing,
logic, power and drop checks. R53 and R54 are the whole sign-off runs of
release 2.0 from fresh clones, R56 and R57 their release runs, and R55 a
trial of the metal-only change stage on release 2.0. Their figures are the
command's, and their overflow the last global route's.

From R58 on the table's timing is at 6.25 ns, the fast grade rxbf160's
period, unless the run is rxbf8's. R58 is release 2.0's layout timed at
6.25 ns, R59 and R60 the two attempts at closing it (release 2.0's RTL, then
the RTL with the split adds), each with the sign-off's timing group, and
R62 the recorded whole sign-off of both grades from a fresh clone, whose
figures at 7.35 ns are +1.330 ns setup and the same hold. R61 was rxbf8's
first recorded run on the new RTL, stopped after its electrical check
failed. R63 is rxbf8's recorded whole sign-off from a fresh clone at
7.35 ns, and R64 to R66 the release runs of rxbf, rxbf160 and rxbf8 (R64's
timing at 7.35 ns). Their area is the flow's final figure (R58, release
2.0's sign-off figure). ``fast_grade.rst`` records them and release 3.0.

R67 onwards are the channel mask's ECO on release 3.0's layouts, release
3.1. R67 to R69 are trial passes of the ECO stage on the main build (rxbf,
rxbf again, then rxbf8's first), whose figures are the flow's own, R69's
before its repair. R70 is rxbf_mask's whole sign-off on the main build at
7.35 ns, R71 the recorded whole sign-off of rxbf_mask and rxbf160_mask from
a fresh clone (its timing at 6.25 ns), R72 rxbf8_mask's first, which failed
equivalence (its WNS the flow's), R73 rxbf8_mask's recorded run, and R74 to
R76 their release runs. The incremental router of the ECO gives no overflow
figure. ``channel_mask.rst`` records them and release 3.1.

R77 and R78 are release 3.2's recorded whole sign-offs from fresh clones,
of rxbf_mask and rxbf160_mask (timing at 6.25 ns) and of rxbf8_mask, on
release 3.1's layouts rebuilt byte for byte, and R79 to R81 their release
runs. ``test_mode.rst`` records them and release 3.2.

.. image:: rxbf_placed.png
   :width: 320

The checks made on R22's layout after it signed off have records of their
own: ``closure.rst`` (the findings settled and their runs), ``mutants.rst``
(the new bench runs and mutant scores), ``clock_tree.rst`` (the clock tree
on each corner's parasitics) and ``views.rst`` (the hand-off views and their
check). ``release.rst`` records R23 to R26 and release 1.0, ``rxbf8.rst`` R27 to
R31, the derivative rxbf8 and release 1.1, ``spares.rst`` R32 to R39, the
spare cells and release 1.2, and ``patch.rst`` R40 to R46, the error flag as
a metal-only patch and release 1.3. R40 to R46 lay out the released netlists
of release 1.2 and patch them to the function of the RTL of ed555de, the
commit that the table gives; R40 and R41 are rxbf and rxbf8 in the main
build, with the flow's own final timing. The routed layouts of release 1.2 are shown in
``rxbf_final.png`` and ``rxbf8_final.png``, and their spare groups in
``rxbf_spares.png`` and ``rxbf8_spares.png``. ``rxbf_placed.png`` above is
R22's, without spares. ``release_history.rst`` gathers the releases 1.0 to
3.0 with their commits, runs and rebuild commands.

2. What the runs leave unchecked
================================

Up to R11 no run used the netlist of the project's own synthesis step,
which had not been rebuilt from the full RTL when these ran; each used a
netlist that the same script and cell list produced from the commit given,
in a scratch folder. From R12 on the netlist comes from the Makefile's
synthesis step, run in a clean checkout of the commit given. The routed figures come from the flow's own extraction at the slow
and fast corners, not from the sign-off command, and shift-mode timing,
the DRC and LVS decks and the GDS were not run.
