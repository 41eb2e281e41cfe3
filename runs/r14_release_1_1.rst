.. ==========================================================================
.. r14_release_1_1.rst -- release 1.1 ECO and its sign-off run
.. ==========================================================================

=======================
R14 Release 1.1 run
=======================

Release 1.1 makes one late functional change on the routed 1.0 top:
``ERR_QID`` keeps the first drop of a burst instead of the last. The change
was made as an ECO on the 1.0 database with the spare gates that the 1.0
flow placed, scripted in ``eco/err_qid_first.tcl``. ``make signoff
RELEASE=1`` was run in a fresh clone of commit 1e9e9c8 with an empty build
folder. It built the slice and the 1.0 top from their RTL, checked that both
equal release 1.0, ran the ECO on the 1.0 top, and ran the sign-off command
with its release bars on all three configurations and the project's own
checks on both assemblies. ``make handoff RUN=R14`` then collected the 1.1
hand-off set from the ECO's database.

1 The change and its bench case
===============================

The rule of both releases is given in the interface specification, section
5.4. In release 1.1 a drop of ``ERR`` bits 2 to 7 loads ``ERR_QID`` only if
every bit of 2 to 7 that was set before its ``apb_pclk`` cycle is written 1
by an ``ERR`` write in that cycle, or none was set. The RTL change is one
term in the load enable of the ``ERR_QID`` register
(``eco/err_qid_first.rtl.patch``). The text was then read against the
interface specification and the change alone; the ten cases found, nine
fixed in the text and one left open (``ID`` does not tell the release), are
rows 29 to 38 of the design review.

The bench case was written first (``eco/err_qid_first.bench.patch``). It
changes the reference model's rule, runs after the errors case in the
``errors`` run, and covers a burst, partial and full clears, a drop in the
cycle of the clearing write (swept over the write's cycle, for another bit
and for the bit being cleared), several drops at the clearing write,
``DB_RANGE``, ``DB_VALUE``, ``CMD_ABORT`` and ``CMD_DONE``, a bit masked in
``IRQ_EN``, a divider change and a core reset with bits set, a core reset
swept over a drop's crossing, and the APB reset. With the bench patch alone,
on the 1.0 RTL, the errors run failed with 33 mismatches and the case alone
(``+test=err_qid``) with 29, for example:

.. code-block:: text

   ERROR 1117.810 ns: burst, second drop: ERR_QID: register 054 reads 00000148, expected 00000143 (mask ffffffff)
   ERROR 13327.810 ns: write clearing the same bit at offset 2: ERR_QID: register 054 reads 0000015e, expected 00000151 (mask ffffffff)
   ERROR 23057.810 ns: drop after the core reset: ERR_QID: register 054 reads 00000151, expected 00000143 (mask ffffffff)
   BENCH FAIL (29 mismatches)

With both patches all twelve runs pass. The twelve runs are the sign-off
command's limit, so the case has no run of its own in the ECO
configuration.

2 The ECO
=========

The script finds the 11 ``ERR_QID`` registers by name, the load enable
that their D logic shares, the input of its driver that comes from the
error handshake, the six drop flags, the ``ERR`` write strobe and the write
data bits by query of the netlist, and takes the spare gates nearest the
enable's driver. It rewires them inside one incremental global route,
removes the wires of the nets that lost a pin, and routes the changed nets
in detail. The final stage and the GDS merge of the stock flow then run on
its database as the flow variant ``eco``.

The first form used the spares alone (six AOI22, four NOR2, two NAND2) and
routed clean, but broke sign-off's slew limit of 0.32 ns at SS on 56 pins.
The nearest spare row lies 64 um below the flags, and the nets that had to
reach it were driven weakly: the ``ERR`` write strobe by an INVx1 that
already drives the clear of every bit (0.52 ns), and the flags by the QN
outputs of their scan flops (0.33 to 0.37 ns). A second form took the
strobe and the data inverted, and the inverted data's inverters, the
strongest of them near the ports, broke the limit again (up to 0.95 ns).
The final form takes the strobe before its inverter (an OR2x2) and inverts
it at the spares, takes the flags of bits 2 to 5 from the inverters that
synthesis left on their QN outputs, and adds an INVx2 for bits 6 and 7,
which have none, in the place of a decap filler of the same width beside
each register. The spares could therefore not carry the change within the
metal layers alone: two cells are added, none moved, and the frozen list
keeps placement, clock tree, ports, pins, pin order and outline, without
base layers. The logic uses 19 spares, one INVx2, sixteen NAND2x1 and two
NOR2x1, from the spare clusters 0 to 7 in the row at y = 119 um, whose
inputs leave their tie nets (``eco_cells.txt`` of the ECO's reports):

.. code-block:: text

   change  instance  cell  x_um  y_um  drives
   spare spare_3_1 INVx2 119.610 119.880 eco_err_write
   spare spare_2_4 NAND2x1 118.314 118.800 eco_err_keep_2
   spare spare_2_5 NAND2x1 117.450 119.610 eco_err_free_2
   spare spare_3_4 NAND2x1 119.934 118.800 eco_err_keep_3
   spare spare_3_5 NAND2x1 120.204 119.070 eco_err_free_3
   spare spare_1_5 NAND2x1 115.992 119.610 eco_err_keep_4
   spare spare_1_4 NAND2x1 115.614 119.880 eco_err_free_4
   spare spare_4_5 NAND2x1 122.904 119.340 eco_err_keep_5
   spare spare_4_4 NAND2x1 122.904 118.800 eco_err_free_5
   spare spare_0_5 NAND2x1 113.292 119.610 eco_err_keep_6
   spare spare_0_4 NAND2x1 113.184 119.070 eco_err_free_6
   spare spare_5_4 NAND2x1 124.848 119.610 eco_err_keep_7
   spare spare_5_5 NAND2x1 124.416 118.800 eco_err_free_7
   spare spare_6_5 NAND2x1 126.522 119.610 eco_err_held_23
   spare spare_6_4 NAND2x1 127.116 119.610 eco_err_held_45
   spare spare_7_5 NAND2x1 128.790 119.880 eco_err_held_67
   spare spare_2_7 NOR2x1 118.368 119.340 eco_err_free_2345
   spare spare_7_4 NAND2x1 128.358 119.340 eco_err_take_2345
   spare spare_2_6 NOR2x1 118.044 119.610 eco_err_qid_take
   added eco_err_invert_6 INVx2 122.310 184.680 eco_err_flag_6
   added eco_err_invert_7 INVx2 122.850 186.300 eco_err_flag_7
   removed FILLER_684_2265 DECAPx1 122.310 184.680 -
   removed FILLER_690_2275 DECAPx1 122.850 186.300 -

The frozen check of the ECO's sign-off, against the routed 1.0 DEF:

=====================  ======
Figure                 Value
=====================  ======
cells added            2
cells removed          0
cells resized          0
cells moved            0
nets rerouted          129
=====================  ======

The two decap fillers that the inverters replaced are not counted as
removed cells. The nets rerouted are the 43 whose pins changed and their
neighbours that the router moved; clock tree cells, places and sinks are
unchanged, and the flat clock insertion rose by 0.3 ps (section 3).

3 Release run
=============

The run took 1 h 43 min: the layouts on cores 0 to 7 at 8 threads, then the sign-off command on the three configurations in turn on cores 0 to 7 beside the own checks on cores 8 to 14. The highest memory use seen was 27 GB. Every step passed:

.. code-block:: text

   === slice-layout     passed     74 s
   === top-layout       passed    111 s
   === release-check    passed     27 s
   === eco-layout       passed     37 s
   === slice-scan       passed      2 s
   === slice-floorplan  passed      5 s
   === slice-signoff    passed    980 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === top-checks       passed   1871 s
   === top-scan         passed      5 s
   === eco-checks       passed    783 s
   === xcheck           passed      0 s
   === mutant-proofs    passed    653 s
   === top-signoff      passed   2446 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === eco-signoff      passed   2508 s  SIGNOFF PASS qce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   === top-ir           passed      0 s
   === eco-ir           passed      0 s
   16 passed, 0 failed

The 1.0 databases rebuilt from this commit equal those of R13: the DEFs,
netlists and parasitics of both levels byte for byte and the GDS files with
their dates set aside (``make release-check``, digests in
``eco/release_1.0.sha256``; its bad case, a listing with one digest
changed, failed). The check lines of the three sign-off runs are in
``runs/excerpts/*_r14.txt``. The release bars found nothing open: the
pending list is empty and every lock check passed.

=====================================  =============  =============  ===============
Figure (sign-off)                      ``qce_slice``  ``qce_top``    ``qce_top_eco``
=====================================  =============  =============  ===============
setup slack, ``func``, SS              +55.4 ps       +90.2 ps       +90.1 ps
hold slack, FF                         +14.8 ps       +7.9 ps        +7.9 ps
IR drop, worst rail                    0.23%          1.23%          1.23%
port registers from their mean, SS     4.8 ps         12.3 ps        12.3 ps
DRC violations                         0              0              0
faults caught                          8 of 8         5 of 5         none listed
mutants caught                         96.7%          93.3%          90.0%
line and branch coverage               100%, 100%     99.6%, 99.2%   99.6%, 99.2%
placed cells                           26,813         38,930         38,932
=====================================  =============  =============  ===============

The own checks passed on both assemblies after their bad cases were seen
to fail. On the ECO'd assembly flat timing gave setup +60.0 ps (``func``,
SS) and hold +10.8 ps (FF, 0.1 ps less than 1.0); the clock script gave an
insertion of 574.7 ps (0.3 ps more), skew of 69.3 ps (``func``) and 72.6 ps
(``shift``) at SS, and a ``core_clk_out`` offset of 16.6 ps at SS and
10.3 ps at FF over its 644 port registers; the SLVT share, channels and
routing layers were those of 1.0; the scan shift passed through all 74
chains with its bad case failing; the four-state run of the patched RTL
passed and failed without resets. Summed with the slice's, ``VDD`` drops
1.46% against the 2% of the specification in both assemblies.

The top's mutants check caught 28 of 30 in both configurations, so the case
added after R13 (commit 484afd4) has now been through a whole sign-off run
and catches mutant 29. The survivors are those of R13, section 2.

4 Timing before and after
=========================

The flat timing script reports the paths into the ``ERR_QID`` registers on
both assemblies, and sign-off times the whole top. The 1.0 column is the 1.0
top of this run, which equals R13.

===========================  =========  =========  ========  ========
Worst path into ``ERR_QID``  1.0 setup  1.1 setup  1.0 hold  1.1 hold
===========================  =========  =========  ========  ========
``func``, SS                 978.9 ps   977.8 ps   113.8 ps  113.8 ps
``func``, FF                 1114.7 ps  1114.3 ps  46.1 ps   46.1 ps
``shift``, SS                9728.9 ps  9727.8 ps  115.6 ps  115.6 ps
``shift``, FF                9864.7 ps  9864.3 ps  46.9 ps   46.9 ps
===========================  =========  =========  ========  ========

Over the whole top, sign-off's setup slack moved from +90.157 to +90.146 ps
and hold stayed at +7.9 ps; in flat timing the ``shift`` setup at SS fell
from 4627.0 to 4385.0 ps on a scan path near the changed nets, far from any
limit.

The ``ERR_QID`` registers are on the 10 ns APB clock, so the 64 um to the
spares cost about 1 ps of a microsecond of slack.

5 Findings of the release 1.0 review
====================================

Clock script port registers. The script took the flops on the worst path
of each stream port, 628 on R13, while sign-off counted 644. The 16 it
missed are the first and last flops of the core-clock scan chains, whose
only port paths run from ``scan_in`` or to ``scan_out``, and
``walks_done``, which gates the ready and valid outputs but is never the
worst start point of their paths. The script now chooses the port
registers as sign-off does; on R13 the lists are equal at SS and FF in both
modes (644 in ``func``, 645 in ``shift``), the mean moved by 0.1 ps and the
``core_clk_out`` offset from 16.7 to 16.6 ps at SS. The earlier rise from
617 to 628 was the 11 marking registers of the completion ingress added by
the write-count change of R12.

DRC windows. The sign-off command checks a die of more than 36 windows of
10 um on 36 of them or a fifth, whichever is more: 250 of the top's 1,248.
The draw is not uniform. Each window's rank is an exponential draw divided
by its count of signal wires plus a small floor, so windows with many wires
are taken in almost every draw, while those over the slices' bodies, which
hold few top-level wires, are rarely taken. This is why three draws of 250
covered only 437 windows. Further draws were run on the release 1.1 GDS
of this run, each with its own output folder (``--only drc --seed N``), and
the distinct windows were counted from their clips by
``scripts/drc_windows.py``. Every draw was clean.

.. code-block:: text

   build/signoff/qce_top_eco/drc: 250 clips, 247 placed, 247 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_eco_drc_seed2/drc: 250 clips, 249 placed, 102 not in earlier draws, 1 too sparse to place
   build/signoff/qce_top_eco_drc_seed3/drc: 250 clips, 248 placed, 88 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_eco_drc_seed4/drc: 250 clips, 243 placed, 67 not in earlier draws, 7 too sparse to place
   build/signoff/qce_top_eco_drc_seed5/drc: 250 clips, 248 placed, 62 not in earlier draws, 2 too sparse to place
   distinct placed windows 566 of 1248 (45.4%), at most 581 (46.6%) with the 15 unplaced clips

The windows not counted lie mostly over the slices' bodies and the PLL,
which few of the top's own wires cross. The slices' DRC at their own level
is sampled in the same way (36 of their 110 windows a draw).

Picture. The README's picture is now the ECO's routed layout from this run.

Supply table. The integration notes gave 62 VDD feed points, while the
configuration lists 68 on each of ``VDD`` and ``VSS``. Section 1.3 is now
generated from the configuration by ``scripts/integration_pins.py
--supplies``, which also checks each point against the M9 straps of the
routed DEF.

Lock hold false paths. The hold false paths through ``u_pll/lock`` to
``ref_clk`` and ``scan_clk`` now rest on the testbench's ``lock_phase``
case at the end of the ``pll`` run: the PLL model moves 32 lock changes to
random phases up to 0.6 ns either side of the reference edge, and the bench
checks ``STATUS.PLL_LOCK``, the core reset release and the ports' opening
against bounds counted from that edge, with traffic after each relock. It
failed on a late lock rise, on a one-stage core reset synchronizer and on a
bypassed reference synchronizer (scratch copies):

.. code-block:: text

   ERROR 58704.000 ns: lock phase 7, lock loss: ports open 259 core cycles after the launching edge (phase -0.427 ns), before the synchronizers could pass lock
   ERROR 39628.571 ns: lock phase 0, divider: ports open 261 core cycles after the launching edge (phase -0.567 ns), before the synchronizers could pass lock

6 Hand-off
==========

``make handoff RUN=R14`` ran on the release build at the same 8 threads and
rebuilt no layout. It took the top from the ECO: GDS, netlist, SPEF, the
abstract written from the ECO's database, and Liberty written from the ECO
netlist, one corner a session. It collected 61 files (415 MB) with their
SHA-256 in ``MANIFEST``, which names release 1.1, run R14 and commit
1e9e9c8 for each; the flat reports now include the paths into ``ERR_QID``.
The top's models were compared with flat timing of the ECO'd assembly on 31
figures a corner (tolerance 25 ps or 3%):

.. code-block:: text

   MODEL ss 31 figures, largest judged difference 13.1 ps, tolerance 25 ps or 3%  pass
   MODEL tt 31 figures, largest judged difference 7.6 ps, tolerance 25 ps or 3%  pass
   MODEL ff 31 figures, largest judged difference 4.7 ps, tolerance 25 ps or 3%  pass

On the same build the comparison failed on the bad model (``apb_pready``
195.9 ps off), the stand-alone constraints read cleanly with the hand-off
views and failed on the bad copy that names a pin inside the PLL, and the
manifest check failed on a changed, a removed and an unlisted file.

7 Not run and open
==================

The design review's faults were run on the 1.0 configuration only: their
patches apply to the RTL of the checkout, which the ECO configuration does
not read, so it lists none. The ECO's bench case has no bench run of its
own (section 1). ``ID`` still reads 0x51CE0001 (design review, row 34).
The ``HANDOFF_RELEASE=1.0`` setting of the hand-off was not run. DRC of the
top covers at least 566 of 1,248 windows (45.4%) of its windows over the draws of section 5; the rest were
not run through the deck.

8 After the release
===================

The top's mutant 8, an age bit of merge buffer entry 11 inverted while the
entry is held, survived the ECO configuration in this run (27 of 30,
90.0%), while the 1.0 configuration's merge run caught it. Its wrong
doorbell values are logged as an extra ``DB_SIZE`` drop. Under the 1.0 rule
that drop was left in ``ERR_QID``, which the model found among no logged
drop; under the 1.1 rule ``ERR_QID`` keeps the first drop of the merge
run's flood and hides it. After the run (commit bd80490) the bench patch's
merge run repeats the congestion with valid doorbells only, so that ``ERR``
must read exactly the flood's ``FD_DISABLED`` bit. The mutant, run from the
sign-off command's own mutated netlist, fails it:

.. code-block:: text

   ERROR 7537.810 ns: valid doorbells in congestion: ERR reads 00000018, expected 00000010 (optional 00000000)

The sign-off command's bench, coverage, gate-level and mutants checks of
the ECO configuration (``--only``, in an output folder of their own) then
ran with that bench on the ECO netlist of this build and passed, with 28 of
30 mutants caught (93.3%) and the survivors 15 and 16. That bench has not
been through a whole ``make signoff``, so release 1.1 stands as judged
here.
