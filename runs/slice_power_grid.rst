Slice: power grid for the static drop
=====================================

The first full sign-off run (``slice_signoff_first``) gave 3.31% of static
drop on ``VDD`` and 3.15% on ``VSS`` against 0.5%, worst at the tile-buffer
macros of the northern row. The drop check's own solver script (from the
sign-off run's ``ir`` folder, with its instance powers and its M6 source
shapes) was run again on copies of that routed slice whose supply grid had
been removed and rebuilt with a changed ``flow/lxc_slice/power.tcl``. The
signal wires stay as routed, so these figures say where the current flows,
not what a rerouted slice will give. They rest on the typical-only macro
models and are estimates.

Each ``fakeregfile_32x46`` draws about 6.7 mW (9.6 mA) under the workload,
107 of the slice's 124 mW, through eleven M4 stripes per rail. The core M5
straps every 5.4 um crossed each macro once or twice, so a few vias carried
each macro's current.

=========================================================  ========  ========
grid                                                        VDD       VSS
=========================================================  ========  ========
as routed, M5 and M6 straps every 5.4 um                    3.31%     3.15%
M5 straps 0.12 um wide every 1.2 um over the macros         1.48%
same, M6 straps every 2.7 um                                1.38%
macro straps 0.216 um wide, core M5 every 2.7 um            0.64%
macro straps 0.216 um, core M5 every 1.8 um                 0.41%
macro straps 0.216 um, a strap pair beside each macro       0.31%     0.45%
column, core M5 every 5.4 um
same, macro straps every 0.96 um (chosen)                   0.37%     0.32%
same, M6 straps every 2.7 um                                0.24%     0.31%
=========================================================  ========  ========

With the macros fed, the worst points moved to the macro clock buffers in
the pin channels. The rails there end at the macro halos, and the nearest
core strap could be 5 um away. A strap pair just outside each edge of a
macro column feeds those rail ends, and did more than halving the core strap
pitch everywhere. Denser M6 straps would change the block's supply pins and
take a quarter of the slice's top routing layer, so they were left out.

The first route with the chosen grid overflowed in the ingress band (87
gcells, M3 and M5), where the new strap pairs took M5 tracks. Below the macro
rows they serve nothing, so the floorplan cuts them back to the rows. The
drop with the cut pairs was the same, 0.37% and 0.32%.
