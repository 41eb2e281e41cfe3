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
integrated PLL (`qce_pll`). The core runs at 800 MHz in ASAP7, and a
900 MHz speed grade is built from the same sources.

![Routed top level with its eight slices](doc/images/qce_top.png)

The routed top of release 1.5 at 800 MHz (left, 227.8 x 477.4 um) and the
slice (94.4 x 91.8 um, in [doc/images/qce_slice.png](doc/images/qce_slice.png))
from the `make signoff RELEASE=1` run R21 of commit 873af40, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs. The 900 MHz top of the same
run is in [doc/images/qce_top_g900.png](doc/images/qce_top_g900.png).

## Release 1.5

Release 1.5 is commit 873af40, run R21
([runs/r21_release_1_5.rst](runs/r21_release_1_5.rst)): release 1.4's RTL
and outline, with the 900 MHz grade laid out beside the 800 MHz grade, each
in its own build folder (`build`, `build/g900`) with its own sign-off
configurations (`qce_slice`, `qce_top`, `qce_slice_g900`, `qce_top_g900`)
and its own hand-off set.

`make signoff RELEASE=1` from a clean checkout of commit 873af40 built both
grades (122 min). Every 800 MHz step passed, with SIGNOFF PASS at both
levels under the release bars:

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

At 900 MHz every own check and its bad case passed (flat timing, clock,
scan, floorplan, spares, SLVT, channels, layers, four-state run), and the
sign-off command passed every check but those that the locked testbench
cannot serve, which the release bars count as failed:

    SIGNOFF FAIL qce_slice_g900 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL qce_top_g900 (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

In the working builds' runs without the release bars these items showed
as open, under their rows in `tb/pending`; the IR sum of the 900 MHz grade
cannot be formed (18 of 21 steps passed). The 900 MHz grade is therefore timed and laid out but not
signed off on power and IR drop; the 800 MHz grade is signed off. `make
handoff RUN=R21` built the 800 MHz set (61 files). At commit 873af40 `make
handoff RUN=R21 SPEED_GRADE=900` found every file that sign-off judged
missing, because it looked for them under `build/g900/build/g900`; commit
b85607b fixes the path, and the same command there, on the same build,
built the 900 MHz set (61 files), with the slice's power and IR drop and
the IR sum carried as open (integration notes, section 6). The commits
after b85607b change only documents, run records and excerpts.

Changed since 1.4:

- The 900 MHz grade is routed and timed at both levels: setup +40.3 ps in
  the slice and +69.1 ps at the top at sign-off, +66.5 ps flat; hold
  +15.0, +13.5 and +9.8 ps. The worst paths by class met at global
  routing and at sign-off, so no RTL changed (R21, section 4).
- The constraints' one-period bounds on `rst_n`, `apb_presetn` and the
  crossings between `apb_clk`, `ref_clk` and `core_clk` follow the grade's
  period (1,111 ps at 900 MHz), each with its synchronizer's reason
  (design review, row 59).
- Clock tree. The slices hang on the row taps without the branch buffer
  they had since release 1.0, which never delayed them but added 31 to
  33 ps to every sink. The insertion at SS is 560.2 ps at 800 MHz and
  556.8 ps at 900 MHz (592.8 ps in 1.4), and the skew 60.5 and 58.9 ps;
  `make top-clock-segments` gives the insertion by segment
  (specification, section 9.4).
- `make signoff` builds and signs off both grades (21 steps), and `make
  handoff SPEED_GRADE=900` builds the 900 MHz set in `build/g900/handoff`;
  the manifest names its grade.
- Top hold buffers at 800 MHz fell from 1,124 to 809 with the clock tree
  change (R21, section 2).
- The design review's section 10 holds the release's findings (rows 61 to
  67).

Open, with their reasons:

- The 900 MHz grade's power and IR drop. The specification's limits judge
  them on the testbench's workload, which the testbench locked at release
  1.4 runs at the reset divider of 8 (1.25 ns) at both grades. The sign-off
  command therefore measures no 900 MHz power for the slice, and the top's
  900 MHz power (13.8 mW) leaves the slices out. Both verdicts at 900 MHz
  are OPEN on these items alone (`tb/pending`), and fail under the release
  bars. Scaled by 9/8 as if all dynamic, the 800 MHz figures bound them at
  6.0 mW a slice, 63.8 mW for the top and 0.86% of IR drop summed, an
  estimate and not a check (R21, section 8; design review, row 67).
- Top DRC is judged on samples of its 1,104 windows of 10 um at each grade.
  The release draw and one more draw on each grade's GDS, all clean, cover
  304 windows at 800 MHz and 302 at 900 MHz (27.5% and 27.4%); the others
  were not run through the deck (R21, section 11).
- The top's hold at FF is +6.8 ps at 800 MHz (12.9 ps in 1.4): the routed
  ECO's hold trim took one of three buffers off the reference chain's scan
  input, which it timed with about 10 ps more margin than sign-off.
- Hold buffers on `cpl_data` (383 at 800 MHz, 363 at 900 MHz): the
  specification's limits give the `cpl_` ports a minimum input delay of 0,
  and no neighbour's hold guarantee is stated. Scan-input hold buffers (317
  and 346): stitching the top leaf by leaf was tried and removed 10 of 333
  at a cost of 70 ps of setup, so it was not taken (R21, section 7.1).
- `ID` reads release 0x14 in 1.5, since the RTL did not change and the
  locked testbench checks 0x14 (design review, row 64).
- Coverage. The slice's branch at `qce_slice_update.sv` line 461 (a fetch
  scheduler pick that does not fire) is not reached: release 1.4's longer
  error-log wait shifted the bench's shared random stream (R21, section
  7.2). The lock phase test bounds the ports' opening by the
  specification's lower bound and a time-out.
- The bottom band's leaves stand 8 to 20 ps ahead of the balance target,
  since one delay buffer there overshoots (design review, row 62).
- Mutants. The top caught 28 of 30 (93.3%) and the slice 30 of 30; the
  top's survivors 16 and 17 are release 1.3's (`make mutant-proofs`).
- `SPEED_GRADE` is checked by make and the constraints; the RTL itself
  does not check the value.
- 2,441 hold buffers remain in each 800 MHz slice and 2,574 in each 900 MHz
  slice, most on scan inputs, SRAM inputs and functional inputs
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
- Power recovery after routing stays left out at both levels.

## Rebuilding a release

Each release rebuilds from a clean checkout of its commit with `make signoff
RELEASE=1` and then `make handoff RUN=<run>`, with `build/` a link to an
empty folder. The layouts repeat exactly at the default 8 threads.

| Release | Commit | Run | Commands | What it is |
|---|---|---|---|---|
| 1.5 | 873af40 | R21 ([record](runs/r21_release_1_5.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R21`; then at b85607b `make handoff RUN=R21 SPEED_GRADE=900` | both speed grades from one set of sources (900 MHz open on power and IR drop); clock tree without the slices' branch buffers |
| 1.4 | 8433a51 | R20 ([record](runs/r20_release_1_4.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R20 HANDOFF_RELEASE=1.4` | speed grade parameter (800 MHz built), slice setup margin, top hold buffers and clock tree |
| 1.3 | f5d99c4 | R18 ([record](runs/r18_release_1_3.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R18` | release 1.2's design in a smaller outline: slice 94.446 x 91.8 um, die 227.772 x 477.36 um |
| 1.2 | 829c887 | R16 ([record](runs/r16_release_1_2.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R16` | full spin: slice bank clock gates, power recovery, spares by distance |
| 1.1 | 1e9e9c8 | R14 ([record](runs/r14_release_1_1.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R14` | 1.0 and an ECO on its routed top: `ERR_QID` keeps the first drop |
| 1.0 | 9f793bc | R13 ([record](runs/r13_release.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R13` | first release |

## Targets and results

The figures below come from run R21, recorded in
[runs/runs.rst](runs/runs.rst): `make signoff RELEASE=1` from a clean
checkout of commit 873af40, the layouts of both levels at both grades, their
sign-off with the release bars, and the project's own checks on each routed
assembly. The 900 MHz grade shares every limit of the 800 MHz grade but the
core period and the `core_clk_out` window.

| Target | Limit | 800 MHz | 900 MHz | Source |
|---|---|---|---|---|
| slice outline | 8,560 to 8,790 um2 | 8,670 um2, 94.446 x 91.8 um | same | R21 sign-off |
| die | 110,000 um2 | 108,730 um2, 227.772 x 477.36 um | same | R21 sign-off |
| slice starting utilization | 54%, one point either way | 54.2%; 56.8% placed | 54.2%; 56.9% placed | R21 floorplan check |
| power on the workload, TT | 11.0 mW slice, 101.0 mW top | 5.36 mW slice, 56.69 mW top | open: the workload runs at 800 MHz; top 13.78 mW without the slices | R21 sign-off |
| core clock, SS, 5% OCV | 1.25 or 1.111 ns | setup +140.1 ps top, +76.1 ps slice | +69.1 ps top, +40.3 ps slice | R21 sign-off |
| hold, FF | 0 | +6.8 ps top, +17.7 ps slice | +13.5 ps top, +15.0 ps slice | R21 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +98.2 ps, hold +10.6 ps | setup +66.5 ps, hold +9.8 ps | R21 flat script |
| clock insertion from the PLL, flat | 600 ps | 560.2 ps SS, 338.3 ps FF | 556.8 ps SS, 328.9 ps FF | R21 clock script |
| clock skew, both levels | 100 ps | 60.5 ps func, 69.8 ps shift | 58.9 ps func, 71.2 ps shift | R21 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 5% of the period | 20.3 ps SS, 18.1 ps FF (62.5) | 22.6 ps SS, 18.7 ps FF (55.6) | R21 clock script |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.17% slice, 0.59% top, 0.76% sum (VDD) | open (slice not measured) | R21 |
| SLVT share | 35% | 0.9% slice, 0.2% top | 1.9% slice, 1.9% top | R21 SLVT script |
| spare inverter, NAND2, NOR2 from any register | 30 um | 20.4 um slice, 22.4 um top | 21.8 um slice, 22.8 um top | R21 spare script |
| channels between slices | 12 um | 7.464 um | 7.464 um | R21 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | met | R21 layer script |
| scan chains, flushed in simulation | every chain, 1,000 flops at most | 8 of 8 slice, 74 of 74 top | 8 of 8, 74 of 74 | R21 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | same cycles (bench at the reset divider) | R21 bench |
| fetch and entry latency | 14 cycles | 12 (13 for the second request of a wrapped range) and 12 cycles | same | R21 bench |
| cells, slice and top's own, synthesized | planned 14,500 and 29,000 | 14,547 and 28,849 | 14,581 and 28,821 | R21 |
| cells, slice and top's own, placed | none (190,000 over the die, planned) | 19,146 and 36,348 | 19,341 and 36,236 | R21 SLVT script |
| completion FIFO depth | 9, at least the credit loop | 9 | 9 | R01 |
| hold buffers, slice and top | none | 2,441 and 809 | 2,574 and 872 | R21 hold traces |
| DRC, LVS | none | clean at both levels; top DRC clean on 304 of 1,104 windows over 2 draws | clean at both levels; top DRC clean on 302 of 1,104 windows over 2 draws | R21 |
| mutants caught | 85% | 100% slice, 93.3% top | same RTL and bench | R21 sign-off |
| line and branch coverage | 90% | 100% and 99.6% slice, 99.6% and 99.0% top | 100% and 99.6% slice, 99.6% and 99.0% top | R21 sign-off |

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench, mutants and coverage checks at both levels,
the lock of the 900 MHz configurations and the top's design and bench at
900 MHz, the four-state run of the control outputs, the formal checks of the
surviving mutants, the slice flow through global placement with its checks
and equivalence, the early sign-off of both levels and the floorplan check,
and ends with a count of passed and failed steps. `make signoff` builds both
levels of each grade to GDS, each ending in the ECO stage on its routed database, and runs
the sign-off command on both levels and the project's own checks on the
routed assembly (`RELEASE=1` applies the release bars); `make handoff`
collects the hand-off views in `build/handoff` (`build/g900/handoff` with
`SPEED_GRADE=900`) from that build. Every
stage's inputs include the thread count, so `make handoff` must run with
the `THREADS` of `make signoff` (8 by default), or it rebuilds the layout.
`make mutant-proofs` runs the formal checks of the surviving mutants. `make
model` runs the protocol models, outside CI. `SPEED_GRADE=900` on any make
command builds, checks or hands off the 900 MHz grade, in `build/g900`;
`make signoff` builds and signs off both grades (`SIGNOFF_GRADES=800` or
`900` for one).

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
