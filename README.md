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
(run `slice_signoff_r5`, SIGNOFF OPEN) passes everything, hold in both modes and the drop
(0.37% against 0.5%) among them, except the data slew: 77 pins over 60 ps at
SS, 19 at TT and 21 at FF, the worst 69 ps on the `ch_wr_ready` enable net.
The top (run `top_signoff_r5`, with that slice's views) passes timing at every
corner and mode, the gate-level bench, crossings, equivalence, the macros,
LVS and routing. It misses the data slew at 15 pins at SS and one at TT, in
the strip under the notch. Two items stand open for faults of the command:
the drop analysis feeds each slice's current into the middle of each supply
pin (4.25% against 1.5%, where our own analysis with the pins cut at the
slice's straps gives 1.38% and 1.48%), and the DRC deck sees the slice's M4
via pads without the tile-buffer macros' pins that they land on. Among our
own checks, flat timing and skew across the hierarchy pass (83 ps at SS),
the top's clock slew and trunk share pass, and the slice misses the clock
slew at four pins (42.2 ps at SS) and the trunk share (94.5%). Every miss
stands in `signoff/pending`.

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +16.3 ps, extracted, every corner and mode met | `slice_signoff_r5` |
| Core clock, top | 1.0 ns | met at every corner and mode (setup +23.9 ps at SS); flat across the hierarchy +16.2 ps at SS | `top_signoff_r5` |
| Hold at SS and FF | met | slice: worst +0.08 ps at FF; top: +3.6 ps at FF; flat 20.9 ps at SS, 0.6 ps at FF | `slice_signoff_r5`, `top_signoff_r5` |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no router markers, `lvs` and `routing` pass, `drc` fails on M4 via pads inside the slice, where the deck does not see the tile-buffer macros' pins (a `tool:` row) | `slice_signoff_r5`, `top_signoff_r5` |
| Ring clock, asynchronous | 100 MHz | met at the top, crossings pass | `top_signoff_r5` |
| Max transition, data | 60 ps | slice: 77 pins over at SS (worst 69.0 ps), 19 at TT, 21 at FF; top: 15 pins over at SS (worst 84.0 ps), 1 at TT | `slice_signoff_r5`, `top_signoff_r5` |
| Max transition, clock | 40 ps | slice: 4 tree pins over at SS (worst 42.2 ps), none at TT and FF; top: none (worst 39.0 ps at SS) | `slice_signoff_r5`, `top_signoff_r5` |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | slice 94.5%, top 96.2% | `slice_signoff_r5`, `top_signoff_r5` |
| Skew across the hierarchy | 100 ps | 83.3 ps at SS, 65.8 ps at FF (flat timing) | `top_signoff_r5` |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints, met at the top; the slice takes 0.52 ns of the channel budget | `top_signoff_r5` |
| SLVT share | at most 32% | slice 7.1%, top 8.3% | `slice_signoff_r5`, `top_signoff_r5` |
| Slice utilization | 52% within 2 points | 52.8% routed, 114.0 x 153.4 um | `slice_signoff_r5` |
| Channels between slices | at most 12 um | 10.08, 9.94 and 10.08 um | `top_signoff_r5` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top 4.25% and 5.00% in `signoff`, which feeds each slice pin at one point, 1.38% and 1.48% in our own analysis with the pins cut at the slice's straps | `slice_signoff_r5`, `top_signoff_r5` |
| Tile turnaround | at most 11 cycles | 10 cycles | bench `turnaround` |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | bench `workload` |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,235 a slice, 12,131 top | `slice_signoff_r5`, `top_signoff_r5` |

The top's die is 529.7 x 353.2 um less its notch (run `top_route_strip15`),
and `signoff` puts the top's power at 512 mW, 124 mW of it in each slice.
The top's full run reads FAIL only on its `levels` item, since the
slice's whole run on file was then the one that read FAIL on stale pending
rows. The slice's whole run with the rows up to date reads OPEN, and with it
the top's `levels` item reads OPEN as well (`--only levels`), so the top's
results read OPEN.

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
each check also on a damaged input that it must refuse. It took 21.7 minutes
from a clean checkout of commit 5acc804 with an empty HOME on 8 threads, with
a sign-off run of the top beside it (19.1 minutes alone, commit 1aa1ab7).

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

- The data slew at both levels. The slice's misses are spread thinly, the
  worst on the `ch_wr_ready` enable net (one BUFx24 into 49 gates), and the
  top's sit in the strip under the notch, west of its corner. The slice's
  routed ECO still reroutes over 6,000 nets and stops on pins without access
  points, so the slice keeps its routed views (`NO_ECO=lxc_slice`).
- The slice's clock slew (4 leaf buffer inputs at SS, 42.2 ps) and trunk
  share (94.5%, the rest in pin access on M2 to M4).
- `tool:` rows in `signoff/pending`: the top's drop, where `signoff` feeds
  each slice pin at one point and our own analysis stands in, and the top's
  DRC on the slice's via pads over the tile-buffer macros, whose pins the
  deck does not see inside the slice's GDS. Both were run again with
  `signoff` 1.6d, with the same figures.
- The top's stages ran with the views of `slice_signoff_r4`, whose abstract
  equals that of `slice_signoff_r5`; its GDS and sign-off take the final
  slice's views.
- `make signoff` end to end from a clean checkout has not been run; the
  levels were built stage by stage.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.

The results and open items above describe the flow of commit 1e2bfa8.
