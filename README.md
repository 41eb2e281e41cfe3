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
integrated PLL (`qce_pll`). The core runs at 800 MHz in ASAP7.

![Routed top level with its eight slices](doc/images/qce_top.png)

The routed top of release 1.2 (left, 257.9 x 477.4 um) and the slice
(109.5 x 91.8 um, in [doc/images/qce_slice.png](doc/images/qce_slice.png))
from the `make signoff RELEASE=1` run R16 of commit 829c887, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs.

## Release 1.2

Release 1.2 is commit 829c887, run R16
([runs/r16_release_1_2.rst](runs/r16_release_1_2.rst)), a full spin of
both levels from the RTL. Its job is power: on the testbench's workload at
the typical corner the slice draws 5.43 mW and the top 57.30 mW with its
eight slices, against 12.28 and 112.2 mW in release 1.1 and the
specification's limits of 11.0 and 101.0 mW. Function, clock, outline and
the other limits are those of release 1.1, and the locked testbench is
release 1.1's.

`make signoff RELEASE=1` from a clean checkout of commit 829c887 built both
levels and gave SIGNOFF PASS at both with the sign-off command's release
bars; every own check and its bad case passed (11 steps):

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

`make handoff RUN=R16` then collected the 1.2 hand-off set
(doc/integration.rst, section 6).

Changed since 1.1:

- Release 1.1's `ERR_QID` change is in `rtl/`, and `tb/` is the locked copy
  of release 1.1's bench with the merge case that catches the top's mutant
  8, which has now been through a whole `make signoff`. The 1.1 ECO, its
  configuration and the release check have left the repository. `ID` still
  reads 0x51CE0001, which the locked bench reads (design review, row 34).
- Run R15 laid out the folded sources and measured where the power goes
  (specification, section 8.1): 5,559 of the slice's 6,040 flops loaded on
  an enable through a hold multiplexer and were clocked every cycle, and
  with their clock leaves they drew about 7 mW of each slice's 12.28 mW.
- 71 clock gates in the slice (`qce_clock_gate`, test enable from
  `scan_en`) now clock 5,543 flops only in the cycles that load them: every
  FIFO, queue, park and fetch store entry by its write decode, and the
  output, marker, command head, update stage and held request banks by
  their enables (specification, section 11.1). The gates are sized to ICGx4
  before the tree, since at ICGx1 the tree grew two levels and the top's
  insertion reached 636 ps. The change was read against the requirements
  and the specification alone (design review, section 7).
- Each level's flow ends in an ECO stage on its routed database
  (`flow/common/eco_power.tcl`, database `5_4_eco.odb`): power recovery
  down to a setup margin (12 ps slice, 40 ps top), hold kept, no SLVT
  added, changed nets routed again. It saves little (0.03 mW a slice), as
  R15's breakdown predicted.
- Spares are placed by their distance to the registers at both levels,
  with INVx3, NAND2x2 and NOR2x2 first, so that every register has each
  within 30 um; `make slice-spares top-spares` report it from the routed
  DEF (specification, section 11.2).
- The top's repairs keep 15 ps of hold margin (8 before).

Listed, with their reasons:

- The slice's starting utilization is 43.7% against the 54% at which its
  outline was fixed, since the gates removed the hold multiplexers and the
  outline stays (60.3% by sign-off's definition). The floorplan check
  prints it as open from `tb/pending`.
- Setup margins are thinner than in 1.1: +19.6 ps in the slice (+55.4 in
  1.1) and +36.9 ps at the top (+90.1), spent by power recovery for a
  saving under 1%.
- Mutants. The top caught 28 of 30 (93.3%) and the slice 30 of 30. The
  draw follows the RTL's text, so it changed with the slice's gates. The
  top's survivors 16 (`release_age[1]` stuck at 1, proved to leave
  `walks_done` unchanged in functional mode, ports argued, test mode not
  covered) and 17 (bank 0 read of slice 5's pointer memory, proved equal
  only after reads) are release 1.0's 15 and 16 (`make mutant-proofs`).
  The merge case that caught 1.1's mutant 8 has been through this whole
  `make signoff`: the bench's merge run passed and caught the draw's merge
  buffer mutant (9). Release 1.1's mutant 8 is not in this draw and was not
  run again.
- DRC of the top is judged on samples of 250 of its 1,248 windows, drawn
  with a weight that favours windows with many signal wires. The release
  draw and three further draws (seeds 2 to 4) on the 1.2 GDS, all clean,
  cover at least 494 windows (39.6%); the others were not run through the
  deck (R16, section 7).
- The top's limit of 101.0 mW is 9.9% below release 1.1's 112.2 mW, and
  eight slices at their 11.0 mW limit would give 101.9 mW at the top
  (design review, row 41). Both figures are met by far.
- `ID` reads 0x51CE0001 in every release, so firmware cannot tell them
  apart (design review, row 34).
- Finding 19's fix can be reverted without any bench run failing, because
  commands wait on the same output space; finding 5's core-reset assertion
  is caught only by runs that pulse `rst_n`; finding 14's fault is caught
  only because the bench starts memories at 0; finding 13 has no fault.
- A fetch-done report that arrives out of order cannot be detected by the
  engine (design review, case 15).
- The top's timing models carry no on-chip variation derate, and each
  output's one table serves its earliest change too, so hold into the
  neighbours' registers read from the model is optimistic
  (doc/integration.rst).
- The top's own registers (stations, egress, merge buffer) are not gated;
  they draw about 7.6 mW, and gating them was left for a later release
  (specification, section 8.2).

## Rebuilding a release

Each release rebuilds from a clean checkout of its commit with `make signoff
RELEASE=1` and then `make handoff RUN=<run>`, with `build/` a link to an
empty folder. The layouts repeat exactly at the default 8 threads.

| Release | Commit | Run | Commands | What it is |
|---|---|---|---|---|
| 1.2 | 829c887 | R16 ([record](runs/r16_release_1_2.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R16` | full spin: slice bank clock gates, power recovery, spares by distance |
| 1.1 | 1e9e9c8 | R14 ([record](runs/r14_release_1_1.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R14` | 1.0 and an ECO on its routed top: `ERR_QID` keeps the first drop |
| 1.0 | 9f793bc | R13 ([record](runs/r13_release.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R13` | first release |

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R16 is the release 1.2 run: `make signoff
RELEASE=1` from a clean checkout of commit 829c887, the layouts of both
levels, their sign-off with the release bars, and the project's own checks
on the routed assembly.

| Target | Limit | Measured | Source |
|---|---|---|---|
| power on the workload, TT | 11.0 mW slice, 101.0 mW top | 5.43 mW slice, 57.30 mW top (1.1: 12.28, 112.2) | R16 sign-off |
| core clock, SS, 5% OCV | 800 MHz | setup +36.9 ps top, +19.6 ps slice | R16 sign-off |
| hold, FF | 0 | +14.1 ps top, +16.1 ps slice | R16 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +16.8 ps, hold +14.4 ps | R16 flat script |
| clock insertion from the PLL, flat | 600 ps | 576.1 ps SS, 347.2 ps FF | R16 clock script |
| clock skew, both levels | 100 ps | 62.0 ps func, 65.9 ps shift (worst of SS and FF) | R16 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 33.9 ps SS, 18.9 ps FF (644 port registers) | R16 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 11.4 ps slice, 18.8 ps top on core_clk, 53.9 ps worst on the 10 ns clocks | R16 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.17% slice, 0.56% top, 0.74% sum (VDD) | R16 |
| SLVT share | 35% | 0.3% slice, 0.1% top | R16 SLVT script |
| slice starting utilization | 54% | 43.7%, listed (sign-off's figure 60.3%) | R16 floorplan check |
| spare inverter, NAND2, NOR2 from any register | 30 um | 19.7 um slice, 24.5 um top | R16 spare script |
| channels between slices | 12 um | 7.464 um | R16 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R16 layer script |
| scan chains, flushed in simulation | every chain, 1,000 flops at most | 8 of 8 slice (755), 74 of 74 top (955 at most) | R16 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | R16 bench, workload run |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | R16 bench, latency run |
| cells, slice and top (planned) | 22,000 and 16,000 | 14,547 and 28,856 synthesized | R16 |
| completion FIFO depth | 4 to 16, nearest 22,000 slice cells | 9 (21,973 cells at first synthesis) | R01 |
| DRC, LVS | none | clean at both levels; top DRC clean on 494 of 1,248 windows over four draws | R16 |
| mutants caught | 85% | 100% slice (30 of 30), 93.3% top (28 of 30) | R16 sign-off |
| line and branch coverage | 90% | 100% and 100% slice, 99.6% and 99.2% top | R16 sign-off |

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
model` runs the protocol models, outside CI.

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
