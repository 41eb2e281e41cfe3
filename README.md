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

The routed top (left, 257.9 x 477.4 um) and slice (109.5 x 91.8 um, in
[doc/images/qce_slice.png](doc/images/qce_slice.png)) of commit 540bc34,
drawn by `flow/qce_top/picture.tcl` (cells and routing layers M2 to M7) and
`flow/common/picture.tcl` from the final DEFs of the `make signoff` run from
a clean checkout (R11). The layout of release 1.0 (R13) differs from it
only by the write-count change of R12.

## Release 1.0

Release 1.0 is commit 9f793bc. `make signoff RELEASE=1` from a clean
checkout of it (run R13, [runs/r13_release.rst](runs/r13_release.rst))
gave SIGNOFF PASS at both levels with the sign-off command's release bars,
and every own check and its bad case passed:

    SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt

`make handoff RUN=R13` on that build then collected the hand-off set
(doc/integration.rst, section 6). The pending list is empty. Later commits
change documents, run records and the testbench only; the testbench case
added after the release has not been through a sign-off run.

Closed for the release: the held-completion case (a completion held behind
another CQ's full park across a disable and re-enable now is dropped and
logged, with its test failing on the frozen RTL); a sign-off fault for each
high finding of the design review except 13; the locked limits with both
fixed outlines; the top's supply sources corrected to the bumps, with IR
drop computed on them; the held-completion case in every slice and the
ready levels after each reset in the bench, which catch the four
write-count mutants that survived R12; formal checks of the surviving
mutants; the hand-off views, `make handoff` with its manifest, and the
integration notes.

Listed, with their reasons:

- Mutants. At the top, 27 of 30 were caught in R13 (90.0%, limit 85%), at
  the slice 29 of 30 (96.7%). The slice's survivor (bank 0's write clock
  gate of the pointer memory held enabled) is proved equal at the pointer
  memory's ports by `make mutant-proofs`. The top's `release_age[1]` stuck
  at 1 is proved to leave `walks_done` unchanged in functional mode; that
  the ports then stay equal is argued in the check, not run, and test mode
  is not covered. The top's bank 0 read of slice 5's pointer memory on
  every index changes that memory's output after a reset that follows an
  odd read; it is proved equal only in the cycles after a read, and the
  slice's update stage uses the data only then, which was read in the RTL
  and not proved. The top's mutant 29 (slot 1's occupied bit of slice 1's
  input queue inverted on a commit) survived R13 because no case held a
  completion in the queue while older entries were taken. A case added
  after the release (commit 484afd4) catches it: the mutants check of the
  CI run on that commit caught 28 of 30 at the top (93.3%), with the two
  survivors above left. That case has not been through a sign-off run.
- DRC of the top is judged on samples: three draws of 250 windows on this
  layout, all clean, cover at least 437 of the 1,248 windows (35.0%). The
  draws overlap more than independent ones would, which was not explained.
- Finding 19's fix (doorbells and reports never wait for output space)
  can be reverted without any bench run failing, because commands wait on
  the same output space; its fault reverts the turn-taking half instead.
  Finding 5's core-reset assertion is caught only by runs that pulse
  `rst_n`, not by the PLL run, whose model keeps the clock running while
  unlocked. Finding 14's fault is caught only because the bench starts
  memories at 0. Finding 13 has no fault, since it lives in the clock tree.
- A fetch-done report that arrives out of order cannot be detected by the
  engine (design review, case 15).
- The top's timing models carry no on-chip variation derate, and each
  output's one table serves its earliest change too, so hold into the
  neighbours' registers read from the model is optimistic
  (doc/integration.rst).
- Margins: clock insertion 574.4 ps against 600 ps at SS (25.6 ps, 21 ps
  in R11), top hold +7.9 ps at FF (8.5 ps in R11, cause in the R12
  record), and the top's core chains hold 954 of the allowed 1,000 flops.
- No document bounds the time from a reset's end to the ports opening, so
  the bench checks a lower bound only.

The planned size of the top is corrected from 16,000 to about 28,800 cells:
the 202-bit entry chain registered at every station, the three return
chains and the per-slice MSI-X buffers at the egress account for the
difference.

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R13 is the release run: `make signoff
RELEASE=1` from a clean checkout of commit 9f793bc, both levels' layouts,
their sign-off with the release bars, and the project's own checks on the
routed assembly.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 800 MHz | setup +90.2 ps top, +55.4 ps slice | R13 sign-off |
| hold, FF | 0 | +7.9 ps top, +14.8 ps slice | R13 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +60.0 ps, hold +10.9 ps | R13 flat script |
| clock insertion from the PLL, flat | 600 ps | 574.4 ps SS | R13 clock script |
| clock skew, both levels | 100 ps | 69.1 ps func, 72.2 ps shift (SS) | R13 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 16.7 ps SS, 10.4 ps FF | R13 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 12.3 ps on core_clk, 67.0 ps worst on the 10 ns clocks | R13 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.23% slice, 1.23% top, 1.46% sum (VDD) | R13 |
| SLVT share | 35% | 0.4% slice, 0.1% top | R13 SLVT script |
| slice starting utilization | 54% | 54.0% (sign-off's figure 65.1%) | R05, R13 |
| channels between slices | 12 um | 7.464 um | R13 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R13 layer script |
| scan chains, flushed in simulation | every chain | 8 of 8 slice, 74 of 74 top | R13 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | R13 bench, workload run |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | R13 bench, latency run |
| cells, slice and top (planned) | 22,000 and 16,000 | 22,416 and 28,797 synthesized | R13 |
| completion FIFO depth | 4 to 16, nearest 22,000 slice cells | 9 (21,973 cells at first synthesis) | R01 |
| DRC, LVS | none | clean at both levels (top DRC on 250 of 1,248 windows) | R13 |
| mutants caught | 85% | 96.7% slice, 90.0% top | R13 sign-off |
| line and branch coverage | 90% | 100% and 100% slice, 99.6% and 99.2% top | R13 sign-off |

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench and mutants checks at both levels, the
four-state run of the control outputs, the slice flow through global
placement with its checks and equivalence, the early sign-off of both
levels, the floorplan check and the formal checks of the surviving
mutants, and ends with a count of passed and failed
steps. `make signoff` builds both levels to GDS and runs the sign-off command
and the project's own checks (`RELEASE=1` applies the release bars);
`make handoff` collects the hand-off views in `build/handoff` from that
build. Every stage's inputs include the thread count, so `make handoff`
must run with the `THREADS` of `make signoff` (8 by default), or it
rebuilds the layout. `make mutant-proofs` runs the formal checks of the
surviving mutants. `make model` runs the protocol models, outside CI.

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
