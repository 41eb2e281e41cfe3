.. ==========================================================================
.. runs.rst -- table of layout and sign-off runs
.. ==========================================================================

==================
Binturong-QCE runs
==================

Each row is one run that decided something. Setup is the worst slack at the
slow corner, hold at the fast corner; TNS is the setup total; area is the
standard-cell area. A record of each run stands beside this file.

===  ==============================  ==============  ==========  ===  ==========  ========  =====  ==========
Run  Level and stage reached         RTL commit      Setup       TNS  Hold        Overflow  DRC    Area (um2)
===  ==============================  ==============  ==========  ===  ==========  ========  =====  ==========
R01  slice, synthesis at 7 depths    before 3d40fe7  n/a         n/a  n/a         n/a       n/a    3,285
R02  slice, routed and signed off    3d40fe7         +77.7 ps    0    +14.0 ps    0         0      6,240
R03  top, placed, stand-in slice     3d40fe7         +103.7 ps   0    +39.2 ps    n/a       n/a    4,128
R04  top, routed, flat timing        7b45c4d         +77.7 ps    0    +4.6 ps     0         0      5,849
R05  slice, SIGNOFF PASS             7b45c4d         +58.8 ps    0    +15.9 ps    0         0      6,231
R06  top, SIGNOFF FAIL               7b45c4d         +28.0 ps    0    +9.8 ps     0         1,827  5,627
R07  slice, SIGNOFF PASS, port ties  7b45c4d         +55.0 ps    0    +14.5 ps    0         0      6,233
R08  top, SIGNOFF FAIL, LVS clean    7b45c4d         +77.6 ps    0    +10.2 ps    0         1,888  5,696
R09  top, SIGNOFF FAIL, grid fixed   7b45c4d         +77.3 ps    0    +9.3 ps     0         0      5,648
R10  top, routed, clock rebalanced   7b45c4d         +54.0 ps    0    +9.9 ps     0         n/a    5,679
R11  both, SIGNOFF PASS, clean       7b45c4d         +120.4 ps   0    +8.5 ps     0         0      5,679
R12  both, write-count change        f6bf85c         +90.2 ps    0    +7.9 ps     0         0      5,668
R13  both, release 1.0, PASS         9f793bc         +90.2 ps    0    +7.9 ps     0         0      5,667
R14  all three, release 1.1, PASS    1e9e9c8, ECO    +90.1 ps    0    +7.9 ps     0         0      5,668
R15  both, 1.1 folded, power only    e2b9955         n/a         n/a  n/a         0         n/a    n/a
R16  both, release 1.2, PASS         829c887         +36.9 ps    0    +14.1 ps    0         0      5,517
R17  both, 1.3 outline layouts       829c887         +115.0 ps   0    +14.3 ps    0         0      5,711
R18  both, release 1.3, PASS         f5d99c4         +115.0 ps   0    +14.3 ps    0         0      5,711
R19  both, 900 MHz, global route     a3b3ebb         +12.4 ps    0    +14.7 ps    0         n/a    5,658
R20  both, release 1.4, PASS         8433a51         +131.4 ps   0    +12.9 ps    0         0      5,541
R21  both, release 1.5, 800 PASS     873af40         +140.1 ps   0    +6.8 ps     0         0      5,516
R21  both, 900 MHz, power open       873af40         +69.1 ps    0    +13.5 ps    0         0      5,493
R22  both, release 1.5, 800 PASS     bf9dc55         +87.6 ps    0    +13.4 ps    0         0      5,506
R22  both, 900 MHz, power open       bf9dc55         +24.8 ps    0    +12.6 ps    0         0      5,499
===  ==============================  ==============  ==========  ===  ==========  ========  =====  ==========

The RTL is frozen at commit 7b45c4d (record R06, section 3). Two changes
followed the freeze: for the failing held-completion case of R12 (section
1), the count of context writes that a waiting completion has passed
(commits 20e23c9 and 89bf968), and in release 1.5 the release of a
completion held behind another CQ's park by its own CQ head doorbell or
context command (commit c2c7be8, record R22). R13 is release 1.0, made with the
sign-off command's release bars from a clean checkout of commit 9f793bc.
R14 is release 1.1: the slice and the 1.0 top rebuilt equal to R13, and
the ECO on the routed 1.0 top that makes ``ERR_QID`` keep the first drop,
with its RTL change and bench case as patches (``eco/`` at that commit),
signed off with the release bars from a clean checkout of commit 1e9e9c8.
R15 laid out the sources with release 1.1's change folded in and measured
their power. R16 is release 1.2, with the slice's bank clock gates and the
flows' power recovery, signed off with the release bars from a clean
checkout of commit 829c887. R17 is the series of layouts that found
release 1.3's smaller outline, with its failed runs, and the recording
sign-off runs. R18 is release 1.3, signed off with the release bars from a
clean checkout of commit f5d99c4; it was run a second time from another
clean checkout after the first run's build was lost with its machine, with
equal figures, and the second run's build gave the DRC draws, the hand-off
set and the top's hold buffer trace. R19 is a placed trial of the 900 MHz grade from
commit a3b3ebb: both levels taken through global routing at 1.111 ns and
neither routed in detail nor signed off. Both met setup there (slice
+23.6 ps, top +12.4 ps by the flow's judge), and the top's input ports keep
the least margin. R20 is release 1.4, with the speed grade as a build
parameter, the slice's larger setup margin and the top's hold buffers and
clock tree fixed at their causes, signed off with the release bars from a
clean checkout of commit 8433a51. R21 is release 1.5 as first built from commit 873af40, both
grades laid out and the 800 MHz grade signed off with the release bars,
the 900 MHz grade open on its power and IR drop. R22 is release 1.5 with the
slice's completion hold repaired, both grades laid out again and signed off
with the release bars from a clean checkout of commit bf9dc55, with the
same verdicts as R21.
