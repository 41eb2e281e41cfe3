# Binturong-QCE

Binturong-QCE is the doorbell and queue-context engine of an NVMe SSD
controller. It keeps the submission and completion queue state of one
physical and 63 virtual functions with 32 queue pairs each, 2,048 queue pairs
in all. It takes doorbell writes from the PCIe transaction layer and
completions from the back end, one of each per cycle, and returns SQ fetch
requests, completion queue entries with their phase tag, and MSI-X requests.
Eight hardened slices of 256 queue pairs each (`qce_slice`, three SRAM macros
apiece) flank a vertical spine in the top level `qce_top`, which also holds
the doorbell merge buffer, the return network, the APB registers and the
integrated PLL (`qce_pll`). The core runs at 800 MHz in ASAP7. A 900 MHz
speed grade is a build option, so far taken through placement and global
routing only.

![Routed top level with its eight slices](doc/images/qce_top.png)

The routed top of release 1.4 (left, 227.8 x 477.4 um) and the slice
(94.4 x 91.8 um, in [doc/images/qce_slice.png](doc/images/qce_slice.png))
from the `make signoff RELEASE=1` run R20 of commit 8433a51, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs.

## Release 1.4

Release 1.4 is commit 8433a51, run R20
([runs/r20_release_1_4.rst](runs/r20_release_1_4.rst)): release 1.3's
outline, floorplan and limits, with the speed grade as a build parameter,
the slice's setup margin and the top's hold buffers fixed at their causes.
The 800 MHz grade is the one laid out and signed off.

`make signoff RELEASE=1` from a clean checkout of commit 8433a51 built both
levels and gave SIGNOFF PASS at both with the sign-off command's release
bars; every own check and its bad case passed (11 steps):

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

`make handoff RUN=R20 HANDOFF_RELEASE=1.4` then collected the 1.4 hand-off
set (Binturong-QCE integration notes, section 6); at commit 8433a51 the
manifest's release still defaults to 1.3. The commits after 8433a51 change
only documents, run records and excerpts, the manifest's default release
and `scripts/hold_classes.py`, which no build step reads.

Changed since 1.3:

- Speed grade. `qce_top` has the parameter `SPEED_GRADE` (800 or 900 MHz,
  make variable `SPEED_GRADE`, default 800). It sets the highest `FB_DIV`
  that `PLL_CTRL` accepts (8 or 9), the core period of the functional
  constraints at both levels (1.25 or 1.111 ns) and the grade field of
  `ID`, which now reads 0x51CE1408 and gives the part, the release and the
  grade (interface specification, sections 5.2, 5.5 and 7.1;
  specification, section 9.5). The testbench reads the grade from the
  build and checks the highest divider in traffic and the next one refused
  at both grades. CI runs the design and bench checks at 900 MHz too.
- Slice setup. The repair after global routing had no setup miss to fix
  and sized the MSI-X credit adder down to RVT, ending about 16 ps above its
  10 ps margin. With a margin of 30 ps the slice's setup slack at sign-off
  is +76.1 ps (1.3: +36.6 ps).
- Top hold buffers, 2,672 in 1.3, are 1,124. The repairs timed the
  core-clock inputs 40 ps early for flat timing, where the measured lead is
  11.5 ps (now 15 ps), and the routed ECO removes hold buffers whose paths
  keep the margin on extracted wires (specification, section 11.3).
- Top clock tree and SLVT. The leaf trees are built to 55 ps of skew
  instead of 25, which took a balancing level of BUFx24 out of the bottom
  band (315 tree-builder cells, 415 in 1.3), and the repair on the built
  tree uses no SLVT (top SLVT share 0.2%, 3.0% in 1.3). The clock
  insertion rose to 592.8 ps (limit 600).
- The 900 MHz grade was taken through placement and global routing at both
  levels (run R19, [record](runs/r19_grade_900_trial.rst)). Both met setup
  there, the slice by +23.6 ps and the top by +12.4 ps, with the top's
  input ports the tightest class. It is neither routed nor signed off.
- The design review's section 9 holds the speed grade's review (rows 55 to
  60).

Listed, with their reasons:

- Top DRC is judged on samples of its 1,104 windows of 10 um. The release
  draw and further draws on the 1.4 GDS, all clean, cover 541 of the 1,104
  windows (49.0%, at most 50.2% with the unplaced clips) in 7 draws; the
  others were not run through the deck (R20, section 6).
- The top's 1,124 hold buffers include 671 on the completion inputs, which
  take a minimum input delay of 0, and 333 on scan inputs, most on shift
  paths between clock leaves. A minimum input delay given to the neighbour
  and stitching the top leaf by leaf would remove most of them; neither is
  done in 1.4.
- The clock insertion is 592.8 ps at SS, 7.2 ps under its limit, after the
  leaf trees' skew bound was raised.
- Mutants. The top caught 28 of 30 (93.3%) and the slice 30 of 30. The
  top's survivors 16 (`release_age[1]` stuck at 1) and 17 (bank 0 read of
  slice 5's pointer memory) are release 1.3's (`make mutant-proofs`).
- Coverage. The bench changes of 1.4 left one branch of the slice's update
  unit unreached that 1.3 reached (a fetch scheduler pick that does not
  fire); line and branch coverage stay above 90% (R20, section 4).
- The bench's lock phase test now bounds the ports' opening from the
  specification's lower bound and a time-out, no longer from the RTL's
  exact cycle count.
- The 900 MHz grade is not routed or signed off, and the constraints'
  bounds of one core period stay at 1,250 ps there (design review, row 59).
- `SPEED_GRADE` is checked by make and the constraints; the RTL itself
  does not check the value.
- 2,441 hold buffers remain in each slice, 796 of them on the SRAMs'
  inputs behind the memory gates and 668 on functional inputs
  (specification, section 11.3).
- The top's limit of 101.0 mW is 9.9% below release 1.1's 112.2 mW, and
  eight slices at their 11.0 mW limit would give 101.9 mW at the top
  (design review, row 41). Both figures are met by far.
- Finding 19's fix can be reverted without any bench run failing, because
  commands wait on the same output space; finding 5's core-reset assertion
  is caught only by runs that pulse `rst_n`; finding 14's fault is caught
  only because the bench starts memories at 0; finding 13 has no fault.
- A fetch-done report that arrives out of order cannot be detected by the
  engine (design review, case 15).
- The top's timing models carry no on-chip variation derate, and each
  output's one table serves its earliest change too, so hold into the
  neighbours' registers read from the model is optimistic
  (Binturong-QCE integration notes).
- The top's own registers (stations, egress, merge buffer) are not gated.
- The spares' reach rests on their distance to the registers and a slew
  estimate; no ECO net has been routed through them.
- Power recovery after routing stays left out at both levels; it was not
  measured again on the slice's larger setup margin.

## Rebuilding a release

Each release rebuilds from a clean checkout of its commit with `make signoff
RELEASE=1` and then `make handoff RUN=<run>`, with `build/` a link to an
empty folder. The layouts repeat exactly at the default 8 threads.

| Release | Commit | Run | Commands | What it is |
|---|---|---|---|---|
| 1.4 | 8433a51 | R20 ([record](runs/r20_release_1_4.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R20 HANDOFF_RELEASE=1.4` | speed grade parameter (800 MHz built), slice setup margin, top hold buffers and clock tree |
| 1.3 | f5d99c4 | R18 ([record](runs/r18_release_1_3.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R18` | release 1.2's design in a smaller outline: slice 94.446 x 91.8 um, die 227.772 x 477.36 um |
| 1.2 | 829c887 | R16 ([record](runs/r16_release_1_2.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R16` | full spin: slice bank clock gates, power recovery, spares by distance |
| 1.1 | 1e9e9c8 | R14 ([record](runs/r14_release_1_1.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R14` | 1.0 and an ECO on its routed top: `ERR_QID` keeps the first drop |
| 1.0 | 9f793bc | R13 ([record](runs/r13_release.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R13` | first release |

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R20 is the release 1.4 run: `make signoff
RELEASE=1` from a clean checkout of commit 8433a51, the layouts of both
levels, their sign-off with the release bars, and the project's own checks
on the routed assembly.

| Target | Limit | Measured | Source |
|---|---|---|---|
| slice outline | 8,560 to 8,790 um2 | 8,670 um2, 94.446 x 91.8 um | R20 sign-off |
| die | 110,000 um2 | 108,730 um2, 227.772 x 477.36 um | R20 sign-off |
| slice starting utilization | 54%, one point either way | 54.2%; 56.8% placed, 63.5% by sign-off's definition | R20 floorplan check |
| power on the workload, TT | 11.0 mW slice, 101.0 mW top | 5.36 mW slice, 56.76 mW top (1.3: 5.48, 58.23) | R20 sign-off |
| core clock, SS, 5% OCV | 800 MHz | setup +131.4 ps top, +76.1 ps slice (1.3: +115.0, +36.6) | R20 sign-off |
| hold, FF | 0 | +12.9 ps top, +17.7 ps slice | R20 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +98.2 ps, hold +13.3 ps | R20 flat script |
| clock insertion from the PLL, flat | 600 ps | 592.8 ps SS, 355.1 ps FF | R20 clock script |
| clock skew, both levels | 100 ps | 69.1 ps func, 74.9 ps shift (worst of SS and FF) | R20 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 24.7 ps SS, 21.1 ps FF (645 port registers) | R20 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 7.8 ps slice, 19.8 ps top on core_clk, 63.6 ps worst on the 10 ns clocks | R20 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.17% slice, 0.59% top, 0.76% sum (VDD) | R20 |
| SLVT share | 35% | 0.9% slice, 0.2% top | R20 SLVT script |
| spare inverter, NAND2, NOR2 from any register | 30 um | 20.4 um slice, 22.4 um top | R20 spare script |
| channels between slices | 12 um | 7.464 um | R20 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R20 layer script |
| scan chains, flushed in simulation | every chain, 1,000 flops at most | 8 of 8 slice (755), 74 of 74 top (955 at most) | R20 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | R20 bench, workload run |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | R20 bench, latency run |
| cells, slice and top's own, synthesized | planned 14,500 and 29,000 | 14,547 and 28,849 | R20 |
| cells, slice and top's own, placed | none (190,000 over the die, planned) | 19,146 and 36,657; 189,825 over the die | R20 SLVT script |
| completion FIFO depth | 9, at least the credit loop | 9 | R01 |
| hold buffers, slice and top | none | 2,441 and 1,124 (1.3: 2,442 and 2,672) | R20 hold traces |
| DRC, LVS | none | clean at both levels; top DRC clean on 541 of 1,104 windows over 7 draws | R20 |
| mutants caught | 85% | 100% slice (30 of 30), 93.3% top (28 of 30) | R20 sign-off |
| line and branch coverage | 90% | 100% and 99.6% slice, 99.6% and 99.0% top | R20 sign-off |
| speed grade 900 MHz, placed and globally routed | none | setup +23.6 ps slice, +12.4 ps top at global route | R19 |

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench, mutants and coverage checks at both levels,
the four-state run of the control outputs, the formal checks of the
surviving mutants, the slice flow through global placement with its checks
and equivalence, the early sign-off of both levels and the floorplan check,
and ends with a count of passed and failed steps. `make signoff` builds both
levels to GDS, each ending in the ECO stage on its routed database, and runs
the sign-off command on both levels and the project's own checks on the
routed assembly (`RELEASE=1` applies the release bars); `make handoff`
collects the hand-off views in `build/handoff` from that build. Every
stage's inputs include the thread count, so `make handoff` must run with
the `THREADS` of `make signoff` (8 by default), or it rebuilds the layout.
`make mutant-proofs` runs the formal checks of the surviving mutants. `make
model` runs the protocol models, outside CI. `SPEED_GRADE=900` on any make
command builds the 900 MHz grade; every stage's stamp holds the grade, so a
change of grade in one build folder rebuilds every stage, and a folder of
its own (`BUILD_DIR`) keeps both.

`build/` is the only output folder; make it a link to a folder with room
(the layouts take a few GB).

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level; only its
  SIGNOFF PASS counts as signed off;
- OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
  read_slang, SymbiYosys with Yices and ABC for the mutant proofs,
  Verilator 5, KLayout, Python 3 with docutils, ImageMagick for
  the layout pictures, and rumur for the models;
- the synthesis, layout, equivalence and simulation tools named in
  [tools/README.rst](tools/README.rst), which also says which step each one
  runs.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design as a datasheet: units, pipeline, floorplan, clocking, resets, power, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and ordering rules, complete enough to verify from |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/model.rst](doc/model.rst) | the protocol and pipeline models |
| [runs/runs.rst](runs/runs.rst) | table of layout and sign-off runs, with a record of each |
