# Balcarce-LXC

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. Each of its four identical slices
(`lxc_slice`) turns 16 record lines of 576 bits into 16 column lines, or back
again, correcting and re-encoding the SEC-DED (72,64) words on the way. The
top (`lxc`) holds the slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade.

![Routed slice: the tile-buffer macros in two rows along the north edge, ingress and merge along the south edge](runs/lxc_slice_final.png)

The block is **not signed off**. Both levels are routed with no router
markers and streamed to GDS, and `signoff` has run in full on each. The slice
(run `slice_signoff_r3`) gives SIGNOFF OPEN: everything passes, the drop
(0.37% against 0.5%) and hold in both modes among them, except the data slew
at SS, where 212 pins break the 60 ps limit in the crowded ingress corner.
The top (run `top_signoff_grid`, with the slice's views of `slice_signoff_r3`)
passes timing at every corner and mode, the gate-level bench, crossings,
equivalence, LVS and routing. It misses the data slew at 10 pins, and three
items stand open for reasons of the command or of this pass: the drop
analysis feeds each slice's current into the middle of each supply pin
(4.25% against 1.5%, where our own analysis with the pins cut at the
slice's straps gives 1.38% and 1.48%), the DRC deck sees the slice's M4 via pads
without the tile-buffer macros' pins that they land on, and the top was
placed with the previous slice abstract, whose obstructions differ by 8 nm.
Among our own checks, flat timing and skew across the hierarchy pass (75 ps
at SS), and the clock slew and trunk share miss at both levels. Every miss
stands in `signoff/pending`.

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +8.9 ps, extracted, every corner and mode met | `slice_signoff_r3` |
| Core clock, top | 1.0 ns | met at every corner and mode; flat across the hierarchy +6.6 ps at SS | `top_signoff_grid` |
| Hold at SS and FF | met | slice: worst +2.6 ps at FF; top: met in both modes; flat 21.5 ps at SS, 2.6 ps at FF | `slice_signoff_r3`, `top_signoff_grid` |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no router markers, `lvs` and `routing` pass, `drc` fails on M4 via pads inside the slice, where the deck does not see the tile-buffer macros' pins (a `tool:` row) | `slice_signoff_r3`, `top_signoff_grid` |
| Ring clock, asynchronous | 100 MHz | met at the top, crossings pass | `top_signoff_grid` |
| Max transition, data | 60 ps | slice: 212 pins over at SS (worst 94 ps), none at TT and FF; top: 10 pins over at SS (worst 78 ps) | `slice_signoff_r3`, `top_signoff_grid` |
| Max transition, clock | 40 ps | slice: 31 tree pins over at SS (worst 57.3 ps), 24 at TT and FF; top: 2 at SS (worst 50.9 ps), 1 at TT and FF | `slice_signoff_r3`, `top_signoff_grid` |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | slice 94.0%, top 94.99% | `slice_signoff_r3`, `top_signoff_grid` |
| Skew across the hierarchy | 100 ps | 75.2 ps at SS, 65.0 ps at FF (flat timing) | `top_signoff_grid` |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints, met at the top; the slice takes 0.52 ns of the channel budget | `top_signoff_grid` |
| SLVT share | at most 32% | slice 7.0%, top 8.3% | `slice_signoff_r3`, `top_signoff_grid` |
| Slice utilization | 52% within 2 points | 53.3% routed, 114.0 x 153.4 um | `slice_signoff_r3` |
| Channels between slices | at most 12 um | 10.08, 9.94 and 10.08 um | `top_signoff_grid` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top 4.25% and 5.00% in `signoff`, which feeds each slice pin at one point, 1.38% and 1.48% in our own analysis with the pins cut at the slice's straps | `slice_signoff_r3`, `top_signoff_grid` |
| Tile turnaround | at most 11 cycles | 10 cycles | bench `turnaround` |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | bench `workload` |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,235 a slice, 12,131 top | `slice_signoff_r3`, `top_signoff_grid` |

The top's die is 529.7 x 353.2 um less its notch (run `top_route_strip15`),
and `signoff` puts the top's power at 512 mW, 124 mW of it in each slice. The
top's full run reads FAIL, since its four misses were not yet on the pending
list when it ran.

## RTL freeze

The RTL is frozen at commit 7a85fdc, whose last change made the crossbar's
bank selects one-hot. From here on an RTL change needs a reason from a report,
a review row or a failing test.

## Running it

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff` on both levels for the lock, the design files, the
testbench, coverage and mutants, checks the generated long-life set-up,
synthesises and places the slice and synthesises the top, runs
`signoff --early` on both, the floorplan and scan check of the placed slice,
the scan shift simulation of its chains and the four-state reset simulation,
each check also on a damaged input that it must refuse. It took 19.1 minutes
from a clean checkout of commit 1aa1ab7 with an empty HOME on 8 threads, with
nothing else running.

`make signoff` builds every level to GDS through the clock tree, routing and
the ECO stage, writes the hand-off views (`make handoff-lxc_slice
handoff-lxc`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode
SDCs, under `build/handoff/`), runs `signoff` on the slice and on the top,
then the project's own scripts (`make own-checks`: clock slew at every
clock-tree pin, trunk-layer report, SLVT share, slice utilization and channel
widths, flat timing and skew across the hierarchy, and the top's drop with
each slice's supply pins cut at its straps, which stands in for the drop
item of `signoff` while that stays open), the scan shift simulation
of every chain on the final databases and the four-state reset simulation. It
fails unless `signoff` gives SIGNOFF PASS at both levels and every script
passes. It takes hours and runs outside CI. `NO_ECO=lxc_slice` makes the
slice's routed views its final ones, as in this pass, since its ECO does not
converge. The maximum transition on data
nets is set in the SDC and judged by `signoff`'s electrical check, so no
script of our own covers it.

Other targets: `make place-lxc`, `make route-lxc_slice`, `make route-lxc`,
`make check-floorplan-lxc`, `make runs/lxc_place.png`, `make tech` (writes
the long-life set-up under `tech/`).

Required tools, all installed on the build machine: `signoff` (the sign-off
command, which is the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `tests/` | the four-state simulation, the scan bench and the damaged inputs of the checks |
| `constraints/` | SDC per level and mode |
| `tech/` | the generated long-life set-up and its generator |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records and layout pictures |

## Open items

- The slice's data slew at SS (212 pins): about 1,700 hold cells on the
  channel inputs fill the ingress corner, and legalisation leaves some far
  from their neighbours. The route steps of run `slice_signoff_r3` halved the
  global-route estimate but not the routed count. Fewer hold cells there, by
  an earlier clock at the first registers or a hold budget on the channel
  inputs, is the next step.
- The slice's clock slew (31 pins at SS, the macro branch and level-5 tree
  buffers in the macro pin channels) and trunk share (94.0%), and the top's
  clock slew (one H-tree leg, 50.9 ps) and trunk share (94.99%).
- The top's data slew at SS (10 ECO buffers in the strip under the notch).
- A top pass from the floorplan with the slice's current abstract, which
  clears the `macros` item.
- `tool:` rows in `signoff/pending`: the top's drop, where `signoff` feeds
  each slice pin at one point and our own analysis stands in, and the top's
  DRC on the slice's via pads over the tile-buffer macros, whose pins the
  deck does not see inside the slice's GDS.
- `make signoff` end to end from a clean checkout has not been run; the
  levels were built stage by stage, the top with frozen copies of the
  slice's views.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.

The results and open items above describe commit d6d6428.
