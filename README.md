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

The routed top of release 1.1 (left, 257.9 x 477.4 um) and the slice
(109.5 x 91.8 um, in [doc/images/qce_slice.png](doc/images/qce_slice.png))
from the `make signoff RELEASE=1` run R14 of commit 1e9e9c8, drawn by
`flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs of the ECO and of the slice.

## Release 1.1

Release 1.1 is commit 1e9e9c8, run R14
([runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)). It changes one
register: `ERR_QID` keeps the first drop of a burst, logged while `ERR`
bits 2 to 7 were all 0, instead of the last (interface specification,
section 5.4, which gives both rules). The change is an ECO on the routed 1.0
top (`eco/`): the RTL change and its bench case are patches applied to a
copy of the sources, and `eco/err_qid_first.tcl` finds the registers and
their load enable by query, rewires 19 spare gates that the 1.0 flow
placed, adds two inverters in the places of two fillers, and routes the
changed nets. `rtl/`, the 1.0 layout scripts and the constraints' commands
are unchanged, and `make release-check` shows that the 1.0 databases still
rebuild equal to release 1.0.

`make signoff RELEASE=1` from a clean checkout of commit 1e9e9c8 built the
slice, the 1.0 top and the ECO, and gave SIGNOFF PASS on all three
configurations with the sign-off command's release bars; every own check
and its bad case passed (16 steps in 1 h 43 min):

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS qce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

`make handoff RUN=R14` then collected the 1.1 hand-off set from the ECO's
database (doc/integration.rst, section 6). The pending list is empty.

Changed since 1.0:

- The `ERR_QID` rule, its bench case (which fails on the 1.0 RTL) and the
  specification's cases found by reading the change against the interface
  specification alone (design review, section 6).
- The ECO and its sign-off configuration `signoff/qce_top_eco.toml`, which
  includes the locked top limits, freezes placement, clock tree, ports,
  pins, pin order and outline against the routed 1.0 top, and compares the
  ECO netlist with the patched RTL synthesized again. The spares alone broke
  the slew limit on the long way from weak drivers to the nearest spare row,
  so two cells were added and base layers are not frozen (R14, section 2):
  2 cells added, none moved, removed or resized, 129 nets rerouted.
- A testbench case behind the two hold false paths through the PLL's lock
  output: lock moved to random phases around the reference edge.
- The clock script measures the port registers that sign-off takes (644,
  not 628), and the integration notes' supply table comes from the
  configuration (68 feed points on each rail, not 62).
- `make signoff` runs the sign-off command on the three configurations in
  turn beside the own checks, since two top-level runs side by side would
  not fit in memory. CI also runs the ECO configuration's lock, design,
  bench and mutants checks.

Listed, with their reasons:

- Mutants. The top caught 28 of 30 (93.3%) in the 1.0 configuration, with
  the case added after R13 now through a whole sign-off run, and 27 of 30
  (90.0%) in the ECO configuration, whose patched bench let mutant 8 (a
  merge buffer age bit inverted) survive where the 1.0 bench's merge run
  caught it. A merge case added to the bench patch after the release run
  (commit bd80490) catches it: the ECO configuration's bench, coverage,
  gate-level and mutants checks with it on the R14 build passed with 28 of
  30 caught, but that bench has not been through a whole `make signoff`
  (R14, section 8). The slice caught 29 of 30. The survivors 15
  (`release_age[1]` stuck at 1, proved to leave `walks_done` unchanged in
  functional mode, ports argued, test mode not covered), 16 (bank 0 read of
  slice 5's pointer memory, proved equal only after reads) and the slice's
  write gate (proved equal at the pointer memory's ports) are those of
  release 1.0 (`make mutant-proofs`).
- DRC of the top is judged on samples of 250 of its 1,248 windows, drawn
  with a weight that favours windows with many signal wires, so draws
  overlap (R14, section 5). The release draw and four further draws
  (seeds 2 to 5) on the 1.1 GDS, all clean, cover at least 566 windows
  (45.4%); the others were not run through the deck.
- `ID` reads 0x51CE0001 in both releases, so firmware cannot tell them
  apart (design review, row 34).
- The design review's faults run in the 1.0 configuration only, since
  their patches apply to the checkout's RTL.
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
- Margins: clock insertion 574.7 ps against 600 ps at SS, top hold +7.9 ps
  at FF, and the top's core chains hold 954 of the allowed 1,000 flops.

## Release 1.0

Release 1.0 is commit 9f793bc, run R13
([runs/r13_release.rst](runs/r13_release.rst)): SIGNOFF PASS at both
levels with the release bars, and the hand-off set of `make handoff
RUN=R13`. The hand-off include keeps a setting for the 1.0 top
(`HANDOFF_RELEASE=1.0`), which was not run in R14.

The planned size of the top is corrected from 16,000 to about 28,800 cells:
the 202-bit entry chain registered at every station, the three return
chains and the per-slice MSI-X buffers at the egress account for the
difference.

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R14 is the release 1.1 run: `make signoff
RELEASE=1` from a clean checkout of commit 1e9e9c8, the layouts of both
levels and of the ECO, their sign-off with the release bars, and the
project's own checks on both routed assemblies. Top-level figures are the
ECO's unless the 1.0 top's are given too.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 800 MHz | setup +90.1 ps top (1.0: +90.2), +55.4 ps slice | R14 sign-off |
| hold, FF | 0 | +7.9 ps top, +14.8 ps slice | R14 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +60.0 ps, hold +10.8 ps (1.0: +10.9) | R14 flat script |
| clock insertion from the PLL, flat | 600 ps | 574.7 ps SS (1.0: 574.4) | R14 clock script |
| clock skew, both levels | 100 ps | 69.3 ps func, 72.6 ps shift (SS) | R14 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 16.6 ps SS, 10.3 ps FF (644 port registers) | R14 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 12.3 ps on core_clk, 67.2 ps worst on the 10 ns clocks | R14 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.23% slice, 1.23% top, 1.46% sum (VDD) | R14 |
| SLVT share | 35% | 0.4% slice, 0.1% top | R14 SLVT script |
| slice starting utilization | 54% | 54.0% (sign-off's figure 65.1%) | R05, R14 |
| channels between slices | 12 um | 7.464 um | R14 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R14 layer script |
| scan chains, flushed in simulation | every chain | 8 of 8 slice, 74 of 74 top | R14 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | R14 bench, workload run |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | R14 bench, latency run |
| cells, slice and top (planned) | 22,000 and 16,000 | 22,416 and 28,797 synthesized (patched RTL: 28,860) | R14 |
| ECO cells added, moved | goals 2 and 0 | 2 and 0, 129 nets rerouted | R14 frozen check |
| completion FIFO depth | 4 to 16, nearest 22,000 slice cells | 9 (21,973 cells at first synthesis) | R01 |
| DRC, LVS | none | clean at both levels and on the ECO top DRC on 566 of 1,248 windows over five draws | R14 |
| mutants caught | 85% | 96.7% slice, 93.3% top, 90.0% ECO (93.3% with the case of bd80490) | R14 sign-off |
| line and branch coverage | 90% | 100% and 100% slice, 99.6% and 99.2% top | R14 sign-off |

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
