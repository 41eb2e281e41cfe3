.. ==========================================================================
.. r05_slice_signoff.rst -- slice sign-off at the final outline
.. ==========================================================================

=====================================
R05 Slice sign-off at the 54% outline
=====================================

The slice was rebuilt at commit ef5e12e on its widened outline of 109.512 x
91.8 um, which brings the starting utilization by the plan's definition to
54.0%, and the whole sign-off was run with its figures recorded in
``runs/signoff.csv``. The command's verdict was SIGNOFF PASS, with 27 checks
passed and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. The verdict lines are in ``runs/excerpts/qce_slice_signoff.txt``.

The figures that the specification bounds came out as follows.

===============================  ==================  ==========
Figure                           Result              Limit
===============================  ==================  ==========
setup slack, func, slow          +58.8 ps            0
hold slack, func, fast           +15.9 ps            0
clock latency, slow              146 ps              n/a
clock skew, port skew            7.9 ps, 4.1 ps      30 ps
clock slew at typical            33.4 ps             60 ps
IR drop                          0.28%               0.6%
DRC and router markers           0, 0                0
mutants caught, control          96.7%, 100%         85%, 70%
line and branch coverage         100%, 100%          90%
synthesized cells                22,121              66,000
placed cells                     26,513              n/a
utilization, sign-off's figure   64.7%               n/a
===============================  ==================  ==========

Compared with R02, setup slack fell from +77.7 to +58.8 ps on the wider
outline, where the placer spread the logic further, and the structure
failure is gone now that the six constant address bits are listed. One
mutant survives, the write clock gate enable of pointer bank 0 stuck at 1; it
only lets the clock run while the bank is idle, and the bank still writes
only when its write enable is high, so no output changes.

Not covered by this run: timing across the slice boundary, which the flat
timing of the top covers, and the power and IR drop of the SRAMs beyond
their Liberty and the specification's allowances, which the command marks as
estimates.
