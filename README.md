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
from the `make signoff RELEASE=1` run R22 of commit bf9dc55, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs. The 900 MHz top of the same
run is in [doc/images/qce_top_g900.png](doc/images/qce_top_g900.png).

## Release 1.5

Release 1.5 is commit bf9dc55, run R22
([runs/r22_release_1_5_repair.rst](runs/r22_release_1_5_repair.rst)). It is
the release 1.5 of run R21 (commit 873af40) with the slice's completion hold
repaired and both grades laid out again from the one set of sources, each in
its own build folder (`build`, `build/g900`) with its own sign-off
configurations (`qce_slice`, `qce_top`, `qce_slice_g900`, `qce_top_g900`)
and its own hand-off set.

A completion to a second full CQ of a slice was held at the slice's
completion input until a parked completion of another CQ had left, so a
paused guest whose CQ owned the park stopped every completion of the engine
once that input had filled. The hold now also ends when the held
completion's own CQ head doorbell or context command passes the update
(specification, section 4.4; interface specification, section 6.5; design
review, row 68). The directed test of the fault runs at the end of the
`model_cases` run and failed on the RTL of 873af40 at both grades; the
unrepaired RTL stays as a sign-off fault that must fail it.

`make signoff RELEASE=1` from a clean checkout of commit bf9dc55 built both
grades (98 min). Every 800 MHz step passed, with SIGNOFF PASS at both levels
under the release bars:

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

At 900 MHz every own check and its bad case passed (flat timing, clock,
scan, floorplan, spares, SLVT, channels, layers, four-state run), and the
sign-off command passed every check but those that the testbench's workload
cannot serve, which the release bars count as failed:

    SIGNOFF FAIL qce_slice_g900 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL qce_top_g900 (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The IR sum of the 900 MHz grade cannot be formed (18 of 21 steps passed).
The 900 MHz grade is therefore timed and laid out but not signed off on
power and IR drop; the 800 MHz grade is signed off. `make handoff RUN=R22`
and `make handoff RUN=R22 SPEED_GRADE=900` built both sets (61 files each),
the 900 MHz set with the slice's power and IR drop and the IR sum carried
as open (integration notes, section 6). The routed DEFs are byte-equal to
those of the working builds from which `runs/signoff.csv` was recorded.

Changed since R21:

- RTL: the slice's completion path keeps the index of the held completion
  and releases the hold on its own queue pair's CQ head doorbell or context
  command (commit c2c7be8). No other RTL changed, so `ID` still reads
  release 0x14.
- Testbench: the second full CQ test, with rounds for the three mutants of
  the slice's input queue that survived the repaired RTL's draw (R22,
  section 2). The bench keeps twelve runs, the sign-off command's limit.
- Protocol models: decisions 2 and 3 take the repaired hold, and a hold
  check fails on the old rule (protocol models, sections 3 to 5).
- Constraints: the reason of the `apb_presetn` bound names the two
  synchronizers it reaches; its value is unchanged.
- Documents: the interface specification and the integration notes state
  what the ports and registers do where they were wrong or silent (ready
  of the doorbell skid buffer, the park's 8 entries, the outputs at a core
  reset, read timing, reset values, `ERR_QID`, the resets' effects).
- 800 MHz against R21: top setup +87.6 ps (+140.1), flat +76.1 ps (+98.2),
  hold +13.4 ps (+6.8) at the top; slice +78.0 and +15.9 ps (+76.1 and
  +17.7); power 5.544 mW a slice and 58.114 mW for the top (5.362 and
  56.691). The top's own logic did not change; its synthesis and placement
  follow the slice's new timing views, and its worst path is now in the
  merge buffer (R22, section 3).
- 900 MHz against R21: top setup +24.8 ps (+69.1), flat +51.3 ps (+66.5);
  slice +46.8 ps (+40.3). The top's worst path is a `cpl_data` input
  through four hold buffers (R22, section 3).

No ECO or metal change of an earlier release is needed by this layout; the
last one, release 1.1's ECO on the routed 1.0 top (`eco/`), runs at commit
1e9e9c8.

Open, with their reasons:

- The 900 MHz grade's power and IR drop. The specification's limits judge
  them on the testbench's workload, which the testbench runs at the reset
  divider of 8 (1.25 ns) at both grades; in this release the bench changed
  only by the second full CQ test. The sign-off command therefore measures
  no 900 MHz power for the slice, and the top's 900 MHz power (13.74 mW)
  leaves the slices out. Both verdicts at 900 MHz are OPEN on these items
  alone (`tb/pending`) and fail under the release bars. Scaled by 9/8 as if
  all dynamic, the 800 MHz figures bound them at 6.2 mW a slice, 65.4 mW
  for the top and 0.90% of IR drop summed, an estimate and not a check
  (design review, row 67).
- Top DRC is judged on samples of its 1,104 windows of 10 um at each grade:
  the release run's draw and one more draw with seed 2 on each grade's GDS,
  all clean, cover 304 windows at 800 MHz and 303 at 900 MHz (27.5% and
  27.4%). The other windows were not run through the deck.
- Hold buffers on `cpl_data` (353 at 800 MHz, 436 at 900 MHz): the
  specification's limits give the `cpl_` ports a minimum input delay of 0,
  and no neighbour's hold guarantee is stated. At 900 MHz four of them stand
  on the top's worst setup path. Scan-input hold buffers: 349 and 282.
- `ID` reads release 0x14 in 1.5, since the bench checks that value and
  changes in this release only by the second full CQ test (design review,
  row 64).
- Coverage. The slice's branch at `qce_slice_update.sv` line 461 (a fetch
  scheduler pick that does not fire) is not reached: release 1.4's longer
  error-log wait shifted the bench's shared random stream (R21, section
  7.2). The lock phase test bounds the ports' opening by the
  specification's lower bound and a time-out.
- The second full CQ test sees its cases at the ports only: that a
  completion waits at the ingress rather than inside the slice is inferred,
  its timing is the same at every seed and both grades, and the slot sweep
  runs in slice 1 alone (R22, section 5).
- The park queue holds 8 completions; a CQ whose host stops consuming while
  more arrive stops `cpl_ready` for every queue pair (integration notes,
  section 7). The limit is stated, not tested.
- The protocol models never end a hold by a context command, since their
  firmware disables a queue pair only when no completion is in flight.
- Mutants. The top caught 28 of 30 (93.3%) and the slice all 50; the top's
  survivors 16 and 17 are release 1.3's (`make mutant-proofs`).
- The bottom band's leaves stand ahead of the balance target, since one
  delay buffer there overshoots (design review, row 62).
- `SPEED_GRADE` is checked by make and the constraints; the RTL itself
  does not check the value.
- 2,345 hold buffers remain in each 800 MHz slice and 2,555 in each 900 MHz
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
| 1.5 | bf9dc55 | R22 ([record](runs/r22_release_1_5_repair.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R22`, `make handoff RUN=R22 SPEED_GRADE=900` | release 1.5 with the slice's completion hold repaired, both grades laid out again (900 MHz open on power and IR drop) |
| 1.5, first build | 873af40 | R21 ([record](runs/r21_release_1_5.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R21`; then at b85607b `make handoff RUN=R21 SPEED_GRADE=900` | both speed grades from one set of sources (900 MHz open on power and IR drop); clock tree without the slices' branch buffers |
| 1.4 | 8433a51 | R20 ([record](runs/r20_release_1_4.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R20 HANDOFF_RELEASE=1.4` | speed grade parameter (800 MHz built), slice setup margin, top hold buffers and clock tree |
| 1.3 | f5d99c4 | R18 ([record](runs/r18_release_1_3.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R18` | release 1.2's design in a smaller outline: slice 94.446 x 91.8 um, die 227.772 x 477.36 um |
| 1.2 | 829c887 | R16 ([record](runs/r16_release_1_2.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R16` | full spin: slice bank clock gates, power recovery, spares by distance |
| 1.1 | 1e9e9c8 | R14 ([record](runs/r14_release_1_1.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R14` | 1.0 and an ECO on its routed top: `ERR_QID` keeps the first drop |
| 1.0 | 9f793bc | R13 ([record](runs/r13_release.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R13` | first release |

## Targets and results

The figures below come from run R22, recorded in
[runs/runs.rst](runs/runs.rst): `make signoff RELEASE=1` from a clean
checkout of commit bf9dc55, the layouts of both levels at both grades, their
sign-off with the release bars, and the project's own checks on each routed
assembly. The hold buffer counts come from `make slice-hold-trace` and
`make top-hold-trace` on working builds whose DEFs are byte-equal to the
release run's. The 900 MHz grade shares every limit of the 800 MHz grade
but the core period and the `core_clk_out` window.

| Target | Limit | 800 MHz | 900 MHz | Source |
|---|---|---|---|---|
| slice outline | 8,560 to 8,790 um2 | 8,670 um2, 94.446 x 91.8 um | same | R22 sign-off |
| die | 110,000 um2 | 108,730 um2, 227.772 x 477.36 um | same | R22 sign-off |
| slice starting utilization | 54%, one point either way | 54.0%; 56.6% placed | 54.2%; 56.9% placed | R22 floorplan check |
| power on the workload, TT | 11.0 mW slice, 101.0 mW top | 5.54 mW slice, 58.11 mW top | open: the workload runs at 800 MHz; top 13.74 mW without the slices | R22 sign-off |
| core clock, SS, 5% OCV | 1.25 or 1.111 ns | setup +87.6 ps top, +78.0 ps slice | +24.8 ps top, +46.8 ps slice | R22 sign-off |
| hold, FF | 0 | +13.4 ps top, +15.9 ps slice | +12.6 ps top, +14.9 ps slice | R22 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +76.1 ps, hold +14.2 ps | setup +51.3 ps, hold +13.5 ps | R22 flat script |
| clock insertion from the PLL, flat | 600 ps | 562.4 ps SS, 333.8 ps FF | 560.3 ps SS, 339.3 ps FF | R22 clock script |
| clock skew, both levels | 100 ps | 62.8 ps func, 87.2 ps shift | 60.1 ps func, 69.0 ps shift | R22 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 5% of the period | 9.1 ps SS, 11.0 ps FF (62.5) | 28.6 ps SS, 20.2 ps FF (55.6) | R22 clock script |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.20% slice, 0.61% top, 0.80% sum (VDD) | open (slice not measured) | R22 |
| SLVT share | 35% | 1.3% slice, 0.3% top | 1.8% slice, 1.3% top | R22 SLVT script |
| spare inverter, NAND2, NOR2 from any register | 30 um | 23.2 um slice, 26.0 um top | 21.9 um slice, 25.6 um top | R22 spare script |
| channels between slices | 12 um | 7.464 um | 7.464 um | R22 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | met | R22 layer script |
| scan chains, flushed in simulation | every chain, 1,000 flops at most | 8 of 8 slice, 74 of 74 top | 8 of 8, 74 of 74 | R22 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | same cycles (bench at the reset divider) | R22 bench |
| fetch and entry latency | 14 cycles | 12 (13 for the second request of a wrapped range) and 12 cycles | same | specification, section 5.1 |
| cells, slice and top's own, synthesized | planned 14,500 and 29,000 | 14,492 and 28,921 | 14,563 and 27,961 | R22 |
| cells, slice and top's own, placed | none (190,000 over the die, planned) | 19,119 and 36,437 | 19,443 and 35,370 | R22 SLVT script |
| completion FIFO depth | 9, at least the credit loop | 9 | 9 | R01 |
| hold buffers, slice and top | none | 2,345 and 804 | 2,555 and 817 | R22 hold traces |
| DRC, LVS | none | clean at both levels; top DRC clean on 304 of 1,104 windows over 2 draws | clean at both levels; top DRC clean on 303 of 1,104 windows over 2 draws | R22 |
| mutants caught | 85% | 100% slice, 93.3% top | same RTL and bench | R22 sign-off |
| line and branch coverage | 90% | 100% and 99.6% slice, 99.6% and 99.0% top | 100% and 99.6% slice, 99.6% and 99.0% top | R22 sign-off |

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
