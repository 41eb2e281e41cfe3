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
[doc/images/qce_slice.png](doc/images/qce_slice.png)) of commit ef833da,
drawn by `flow/qce_top/picture.tcl` and `flow/common/picture.tcl` from the
final DEF in the `make signoff` run from a clean checkout.

## Status

The slice `qce_slice` is signed off: the sign-off command gave SIGNOFF PASS
on it (R05, and R07 after the tie change). The assembly is not signed off. The top `qce_top` passed every
check but four in its last whole sign-off run (R06): DRC (1,827 markers of
the rule M6.W.2, wide M6 shapes that the power grid builds in the spine),
LVS (8 shorts between slice pins that the slice joined to one tie cell),
structure (reserved fields not yet listed) and record. In the top's rerun
on the fixed slice (R08) structure and LVS pass; the DRC markers are open,
and 9 pins now exceed the slew limit at SS. Each open item stands in `signoff/pending` with its figure. The RTL is
frozen (runs/runs.rst, RTL freeze): later RTL changes need a reason from a
report, a review or a failing test.

Closed: the whole RTL at full size with the testbench passing every run at
both levels, 93% and 97% of mutants caught, 99.6% and 100% line coverage,
flat timing across both levels in both modes at SS and FF, clock insertion
and skew, IR drop, SLVT share, channels, layers, the scan shift simulation
of the slice's chains and the four-state check of the control outputs.

Open: the top's M6 width markers and a clean top sign-off; a scan shift
simulation through the top's own chains (the slice's is done); the arrival
of `core_clk_out` against the port registers on the routed layout, which is
reported at placement only; a completion held behind another CQ's full park
across a disable and re-enable of its queue pair (interface specification,
section 6.6). The planned size of the top is corrected from 16,000 to about
28,700 cells: the 202-bit entry chain registered at every station, the three
return chains and the per-slice MSI-X buffers at the egress account for the
difference.


## Targets and results

The figures below come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst): R05 is the slice's sign-off at commit
ef5e12e and R06 the top's sign-off, flat timing and own checks at commit
ef833da.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 800 MHz | setup +28.0 ps top, +58.8 ps slice | R06 top, R05 slice |
| hold, FF | 0 | +9.8 ps top, +15.9 ps slice | R06, R05 |
| flat timing, both levels, SS and FF, func and shift | met | setup +61.4 ps, hold +9.9 ps | R06 flat script |
| clock insertion from the PLL, flat | 600 ps | 588 ps SS | R06 clock script |
| clock skew, both levels | 100 ps | 60 ps func, 85 ps shift (SS) | R06 clock script |
| port registers from the mean arrival (sign-off) | 5% of the period | 28.5 ps on core_clk, 68.6 ps worst on the 10 ns clocks | R06 |
| static IR drop per rail | 0.6% slice, 1.4% top, 2% sum | 0.26% slice, 1.22% top, 1.48% sum | R07, R06 |
| SLVT share | 35% | 0.4% slice, 0.1% top | R06 SLVT script |
| slice starting utilization | 54% | 54.0% (sign-off's figure 64.7%) | R05 |
| channels between slices | 12 um | 7.464 um | R06 channel script |
| routing layers | M1-M6 slice, M1-M7 top | met | R05, R06 |
| doorbell and completion rate | 0.99 per cycle | 1.000 and 1.000 | bench workload |
| fetch and entry latency | 14 cycles | 12 and 11 cycles | bench latency |
| cells, slice and top (planned) | 22,000 and 16,000 | 22,121 and 28,712 synthesized | R05, R06 |
| completion FIFO depth | 4 to 16, nearest 22,000 slice cells | 9 (21,973 cells at first synthesis) | R01 |
| DRC, LVS | none | slice clean; top LVS clean, 1,888 M6.W.2 markers | R07, R08 |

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
