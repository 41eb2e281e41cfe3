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

The routed top of release 1.3 (left, 227.8 x 477.4 um) and the slice
(94.4 x 91.8 um, in [doc/images/qce_slice.png](doc/images/qce_slice.png))
from the `make signoff RELEASE=1` run R18 of commit f5d99c4, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs.

## Release 1.3

Release 1.3 is commit f5d99c4, run R18
([runs/r18_release_1_3.rst](runs/r18_release_1_3.rst)): release 1.2's
design in a smaller outline. The slice is derived again from its gated scan netlist at 54%
starting utilization, 94.446 x 91.8 um (8,670 um2, 10,053 in 1.2), and the
die follows with release 1.2's spine, bands and channels, 227.772 x
477.36 um (108,729 um2, 123,113 in 1.2). The RTL, the function, the clock,
the locked testbench and every other limit are release 1.2's.

`make signoff RELEASE=1` from a clean checkout of commit f5d99c4 built both
levels and gave SIGNOFF PASS at both with the sign-off command's release
bars; every own check and its bad case passed (11 steps):

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

`make handoff RUN=R18` then collected the 1.3 hand-off set, with the new
slice abstract and die (Binturong-QCE integration notes, section 6).

R18 was run twice. The first run's build was lost with its machine before
its DRC draws and record landed; a second run from another clean checkout
of the same commit gave the same sign-off lines and figures and the same
hold buffer counts, and the DRC draws, the hand-off set and the top's hold
buffer trace are from it.

Changed since 1.2:

- The slice outline (specification, section 6.1): 279 sites fewer in the
  core, 54.0% starting utilization by the plan's definition, 56.6% placed
  and 63.4% by sign-off's. The floorplan check holds 54% with nothing
  listed.
- The die (section 6.2): 30.132 um narrower, ratio 2.10; the top's pin
  regions move with the spine, the scan pins stay out of the PLL's
  keep-out, and the bump columns stand midway between a VDD and a VSS M9
  strap, so that every bump has two feed points (140). M6 and M7 are no
  longer derated in the top's global routing, which otherwise overflowed by
  a track at the M8 straps' via rows.
- The slice's scan chains are stitched gate by gate. The hold buffer trace
  (`make slice-hold-trace`, specification, section 11.3) put 4,541 of
  release 1.2's 6,098 hold buffers on shift paths that crossed from one
  bank gate to another; on the 1.3 outline the count falls from 6,346 to
  2,442.
- The top's bottom band clock leaves hold at most 560 registers each, with
  a trunk-size first buffer, since on the narrower die one leaf of 962
  registers took the flat insertion to 662 ps (limit 600); the insertion is
  now 580.4 ps. The repair keeps every port buffer, after it removed those of
  `apb_paddr[1:0]` in one layout.
- Power recovery after routing is left out at both levels: kept above 40 ps
  of setup at sign-off it has less than 1% of either level's power to save
  (section 8.2.1). Setup slack at SS is +36.6 ps in the slice and
  +115.0 ps at the top (1.2: +19.6 and +36.9 ps).
- The planned cell counts are those of the gated design at
  `CPL_FIFO_DEPTH` 9 (section 13), and `core_clk_out`'s offset rise in 1.2
  is traced (section 9.3).
- The design review's section 8 holds the review of the new floorplan and
  the faults found at layout (rows 44 to 54).

Listed, with their reasons:

- Mutants. The top caught 28 of 30 (93.3%) and the slice 30 of 30. The
  top's survivors 16 (`release_age[1]` stuck at 1, proved to leave `walks_done`
  unchanged in functional mode, ports argued, test mode not covered) and 17
  (bank 0 read of slice 5's pointer memory, proved equal only after reads)
  are release 1.0's 15 and 16 (`make mutant-proofs`).
- DRC of the top is judged on samples of its 1,104 windows of 10 um (221
  a draw on the 1.3 die), drawn with a weight that favours windows with
  many signal wires. The release draw and six further draws on the 1.3
  GDS, all clean, cover 544 of the 1,104 windows (49.3%); the others were
  not run through the deck (R18, section 6).
- The slice's setup slack at sign-off is +36.6 ps without power recovery,
  against +55.4 ps in release 1.1 before the clock gates. The worst path is
  the same in both, from `msix_ready` through the MSI-X credit adder, and
  its logic is 22.2 ps slower, with the adder's cells at RVT where 1.1's
  were LVT (R18, section 8); why the repair left them was not traced.
- 2,442 hold buffers remain in each slice, 750 of them on the SRAMs' inputs
  behind the memory gates and 684 on inputs from the ports (specification,
  section 11.3).
- The top's hold buffers rose from 1,933 to 2,672 and were traced after
  the release run (`make top-hold-trace`, R18, section 7): 1,233 stand on
  the completion inputs, whose skid registers now take the clock with its
  mean arrival, 123 on the doorbell inputs, whose registers now stand
  near their pins, and 481 on paths from the slices' outputs that have
  19.5 ps of hold slack or more without them at sign-off. None of the
  three is fixed in 1.3.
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
  (Binturong-QCE integration notes).
- The top's own registers (stations, egress, merge buffer) are not gated;
  they draw about 7.7 mW (specification, section 8.2).
- The spares' reach rests on their distance to the registers and a slew
  estimate; no ECO net has been routed through them.

## Rebuilding a release

Each release rebuilds from a clean checkout of its commit with `make signoff
RELEASE=1` and then `make handoff RUN=<run>`, with `build/` a link to an
empty folder. The layouts repeat exactly at the default 8 threads.

| Release | Commit | Run | Commands | What it is |
|---|---|---|---|---|
| 1.3 | f5d99c4 | R18 ([record](runs/r18_release_1_3.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R18` | release 1.2's design in a smaller outline: slice 94.446 x 91.8 um, die 227.772 x 477.36 um |
| 1.2 | 829c887 | R16 ([record](runs/r16_release_1_2.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R16` | full spin: slice bank clock gates, power recovery, spares by distance |
| 1.1 | 1e9e9c8 | R14 ([record](runs/r14_release_1_1.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R14` | 1.0 and an ECO on its routed top: `ERR_QID` keeps the first drop |
| 1.0 | 9f793bc | R13 ([record](runs/r13_release.rst)) | `make signoff RELEASE=1`, `make handoff RUN=R13` | first release |

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R18 is the release 1.3 run: `make signoff
RELEASE=1` from a clean checkout of commit f5d99c4, the layouts of both
levels, their sign-off with the release bars, and the project's own checks
on the routed assembly.

| Target | Limit | Measured | Source |
|---|---|---|---|
| slice outline | 8,560 to 8,790 um2 | 8,670 um2, 94.446 x 91.8 um (1.2: 10,053 um2) | R18 sign-off |
| die | 110,000 um2 | 108,730 um2, 227.772 x 477.36 um (1.2: 123,113 um2) | R18 sign-off |
| slice starting utilization | 54%, one point either way | 54.0%; 56.6% placed, 63.4% by sign-off's definition | R18 floorplan check |
| power on the workload, TT | 11.0 mW slice, 101.0 mW top | 5.48 mW slice, 58.23 mW top (1.2: 5.43, 57.30) | R18 sign-off |
| core clock, SS, 5% OCV | 800 MHz | setup +115.0 ps top, +36.6 ps slice | R18 sign-off |
| hold, FF | 0 | +14.3 ps top, +13.9 ps slice | R18 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +39.2 ps, hold +14.5 ps | R18 flat script |
| clock insertion from the PLL, flat | 600 ps | 580.4 ps SS, 349.4 ps FF | R18 clock script |
| clock skew, both levels | 100 ps | 54.0 ps func, 81.3 ps shift (worst of SS and FF) | R18 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 23.4 ps SS, 21.6 ps FF (645 port registers) | R18 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 6.6 ps slice, 14.5 ps top on core_clk, 58.1 ps worst on the 10 ns clocks | R18 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.16% slice, 0.60% top, 0.76% sum (VDD) | R18 |
| SLVT share | 35% | 0.9% slice, 3.0% top | R18 SLVT script |
| spare inverter, NAND2, NOR2 from any register | 30 um | 22.0 um slice, 25.6 um top | R18 spare script |
| channels between slices | 12 um | 7.464 um | R18 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R18 layer script |
| scan chains, flushed in simulation | every chain, 1,000 flops at most | 8 of 8 slice (755), 74 of 74 top (955 at most) | R18 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | R18 bench, workload run |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | R18 bench, latency run |
| cells, slice and top's own, synthesized | planned 14,500 and 29,000 | 14,547 and 28,807 | R18 |
| cells, slice and top's own, placed | none (190,000 over the die, planned) | 18,930 and 38,996; 190,436 over the die | R18 SLVT script |
| completion FIFO depth | 9, at least the credit loop | 9 | R01 |
| slice hold buffers | none | 2,442 (1.2: 6,098) | R18 hold trace |
| DRC, LVS | none | clean at both levels; top DRC clean on 544 of 1,104 windows over seven draws | R18 |
| mutants caught | 85% | 100% slice (30 of 30), 93.3% top (28 of 30) | R18 sign-off |
| line and branch coverage | 90% | 100% and 100% slice, 99.6% and 99.2% top | R18 sign-off |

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
