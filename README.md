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
a clean checkout (R11).

## Status

Both levels are signed off. In `make signoff` from a clean checkout of
commit 540bc34 (run R11) the sign-off command gave SIGNOFF PASS on the slice
`qce_slice` (28 checks passed) and on the top `qce_top` (30 checks passed),
and the pending list is empty. The RTL is frozen (runs/runs.rst, RTL
freeze): later RTL changes need a reason from a report, a review or a
failing test.

Closed: the whole RTL at full size with the testbench passing every run at
both levels, 93% and 97% of mutants caught, 99.6% and 100% line coverage,
DRC, LVS, electrical and IR drop at both levels, flat timing across both
levels in both modes at SS and FF, clock insertion and skew, the arrival of
`core_clk_out` against the port registers, SLVT share, channels, layers,
the scan shift simulation of every chain of the slice and of the top (74
chains), and the four-state check of the control outputs.

Open, or judged in part only:

- The sign-off command checks a large die's DRC on a sample of windows:
  250 of the top's 1,248 in R11, and three more draws of 250 (`--seed 2`
  to `4`, DRC only) on the same layout, all clean. How far the draws
  overlap was not measured, and the windows outside them are not judged
  by the deck.
- A completion held behind another CQ's full park across a disable and
  re-enable of its queue pair can reach the new queue (interface
  specification, section 6.6).
- A fetch-done report that arrives out of order cannot be detected by the
  engine (design review, case 15).
- Two of the top's 30 mutants survive the bench in R11 (93.3% caught,
  limit 85%): `release_age[1]` stuck at 1, which ends the wait on the
  stations' ready levels one cycle early after a reset, and the bank-0
  read enable of slice 5's pointer RAM stuck on when bank 1 is read, an
  unused read. Both were judged by reading the RTL to change no port,
  which was not proved, and no test tells them apart yet. The slice's one
  survivor (R05) is of the same kind.
- The clock insertion margin is 21 ps at SS (579 ps against 600 ps), and the
  top's core chains hold 951 of the allowed 1,000 flops.

The planned size of the top is corrected from 16,000 to about 29,300 cells:
the 202-bit entry chain registered at every station, the three return
chains and the per-slice MSI-X buffers at the egress account for the
difference.

## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). R11 is the `make signoff` run from a clean
checkout of commit 540bc34: both levels' layouts, their sign-off, and the
project's own checks on the routed assembly. The slice in R11 is identical
to that of R07 (same netlist), and the top to that of R10.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 800 MHz | setup +120.4 ps top, +55.0 ps slice | R11 sign-off |
| hold, FF | 0 | +8.5 ps top, +14.5 ps slice | R11 sign-off |
| flat timing, both levels, SS and FF, func and shift | met | setup +54.0 ps, hold +9.9 ps | R11 flat script |
| clock insertion from the PLL, flat | 600 ps | 579 ps SS | R11 clock script |
| clock skew, both levels | 100 ps | 60 ps func, 76 ps shift (SS) | R11 clock script |
| core_clk_out after the port registers' mean arrival | 0 to 62.5 ps | 30.7 ps SS, 17.3 ps FF | R11 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 15.6 ps on core_clk, 72.9 ps worst on the 10 ns clocks | R11 sign-off |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.26% slice, 1.23% top, 1.49% sum (VDD) | R11 |
| SLVT share | 35% | 0.4% slice, 0.7% top | R11 SLVT script |
| slice starting utilization | 54% | 54.0% (sign-off's figure 64.8%) | R05, R11 |
| channels between slices | 12 um | 7.464 um | R11 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R11 layer script |
| scan chains, flushed in simulation | every chain | 8 of 8 slice, 74 of 74 top | R11 scan targets |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | bench workload |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | bench latency |
| cells, slice and top (planned) | 22,000 and 16,000 | 22,121 and 29,322 synthesized | R11 |
| completion FIFO depth | 4 to 16, nearest 22,000 slice cells | 9 (21,973 cells at first synthesis) | R01 |
| DRC, LVS | none | clean at both levels (top DRC on 250 of 1,248 windows) | R11 |

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench and mutants checks at both levels, the
four-state run of the control outputs, the slice flow through global
placement with its checks and equivalence, the early sign-off of both
levels and the floorplan check, and ends with a count of passed and failed
steps. `make signoff` builds both levels to GDS and runs the sign-off command
and the project's own checks; `make handoff` collects the hand-off views in
`build/handoff`. `make model` runs the protocol models, outside CI.

`build/` is the only output folder; make it a link to a folder with room
(the layouts take a few GB).

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level; only its
  SIGNOFF PASS counts as signed off;
- OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
  read_slang, Verilator 5, KLayout, Python 3 with docutils, ImageMagick for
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
