.. ==========================================================================
.. r01_slice_depth.rst -- completion FIFO depth from the first synthesis
.. ==========================================================================

==============================================
R01 Completion FIFO depth from first synthesis
==============================================

The slice was synthesized at the slow corner with the project's synthesis
script at several values of ``CPL_FIFO_DEPTH``, with every other setting
fixed. Each slot of the completion FIFO costs about 300 to 500 cells.

========  ======  ======  ======  ======  ======  ======  ======
Depth     6       7       8       9       10      12      16
========  ======  ======  ======  ======  ======  ======  ======
Cells     20,711  20,977  21,607  21,973  22,783  23,868  25,909
========  ======  ======  ======  ======  ======  ======  ======

The credit loop of the completion FIFO, from grant to freed slot, measured
5 cycles in simulation, so depth 4 caps a burst to one CQ at 0.8 completions
per cycle and every depth of 5 or more sustains one per cycle. Among those
depths, 9 brings the slice nearest the planned 22,000 cells (21,973), so
``CPL_FIFO_DEPTH`` was set to 9.

The slice RTL changed after this run (a context write drops parked
completions), so the count at depth 9 is repeated with each new netlist and
given in the run table.
