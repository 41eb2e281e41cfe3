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

Not signed off at the last commit. Both levels were signed off in R11
(`make signoff` from a clean checkout of commit 540bc34). Since then one RTL
change followed the freeze, for a failing test: a completion held behind
another CQ's full park across a disable and a re-enable of its queue pair
reached the new queue (interface specification, section 6.6). It is now
dropped and logged (runs/r12_write_count.rst). In R12, on the layout of
that change (commit f6bf85c, whose DEFs equal those of 89bf968), the slice
passed 28 checks and failed only the record of its figures, which a second
run with `--record` renewed and passed, and the top passed 29 checks and
failed only `levels`, because the slice's report of that run said FAIL.
The top's own checks, the scan shift of both levels and the four-state run
passed. No `make signoff` from a clean checkout of the last commit has been
run, and release 1.0 has not been made.

Closed since R11: the held-completion case, with its test failing on the
frozen RTL and passing after the change, and the change read against the
specifications (design review, section 5); a sign-off fault for each high
finding of the design review except 13 (8 at the slice, 5 at the top, all
caught by the faults check run alone); the locked limits with both fixed
outlines; the top's hand-off views (abstract with the bump straps, Liberty
at SS, TT and FF with a comparison against flat timing, stand-alone
constraints) and `make handoff` with a manifest; the integration notes
(doc/integration.rst); the PLL written as an empty structure in the GDS.

Open, or judged in part only:

- No clean `make signoff` at the last commit, no release run with
  `--release`, and `make handoff` has not been run on a signed-off build
  of it.
- The top's VDD supply sources in the sign-off configuration did not
  match the bump script (24 feed points missing, 18 one strap beside their
  pad); they were corrected after R12, and a new own check compares them,
  so the top's IR drop has not been computed with the right sources yet.
- DRC of the top is judged on samples: three draws of 250 windows (seeds
  1 to 3, all clean) cover at least 437 of the 1,248 windows (35.0%).
  The draws overlap more than independent ones would, which was not
  explained.
- The three surviving mutants (at the top `release_age[1]` stuck at 1 and
  the bank-0 read enable of slice 5's pointer RAM stuck on, in the slice
  the write clock gate enable of pointer bank 0 stuck at 1) have no test
  or proof yet; work on a test and a formal proof did not land.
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
- The clock insertion margin is 25.6 ps at SS (574.4 ps against 600 ps,
  R12), top hold at FF is +7.9 ps (R12, 0.6 ps less than R11, cause in the
  R12 record), and the top's core chains hold 951 of the allowed 1,000
  flops.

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
