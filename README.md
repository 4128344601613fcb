# Balcarce-LXC

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. Each of its four identical slices
(`lxc_slice`) turns 16 record lines of 576 bits into 16 column lines, or back
again, correcting and re-encoding the SEC-DED (72,64) words on the way. The
top (`lxc`) holds the slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade.

![Routed slice: the tile-buffer macros in two rows along the north edge, ingress and merge along the south edge](runs/lxc_slice_final.png)

The block is **not signed off**. The slice is routed with no router markers
(WNS +4.4 ps at SS on extracted wires) and streamed to GDS. Its second full
`signoff` run gives SIGNOFF OPEN: every check passes, the drop (0.37%
against 0.5%) and hold in both modes among them, except the data slew, which
breaks the 60 ps limit at 235 pins at SS. The ECO stage that would buffer
them does not converge in detailed routing, so the slice's final views are
its routed database (`make route-lxc_slice NO_ECO=lxc_slice`). The slice
also misses the 40 ps clock slew at 50 tree pins and the trunk share on M5
and M6 (91.5%). The top routes globally with no overflow, but its detailed
route still had 19 router markers when it was stopped, so it has no GDS and
no full run. `make signoff` has not been run end to end. Every miss stands in
`signoff/pending`.

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +4.4 ps, extracted, every corner and mode met | `slice_signoff_regrid` |
| Core clock, top | 1.0 ns | WNS +22.2 ps at global route | `top_route_first` |
| Hold at SS and FF | met | slice: met at every corner in both modes, worst +1.3 ps at FF; top 19.3 / 5.0 ps at global route | `slice_signoff_regrid`, `top_route_first` |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no global-route overflow, 19 router markers when detailed routing was stopped | `slice_signoff_regrid`, `top_route_first` |
| Ring clock, asynchronous | 100 MHz | constrained, crossings bounded at 1.0 ns; the top is not routed | |
| Max transition, data | 60 ps | slice: 235 pins over at SS (worst 117 ps), 25 at TT, 23 at FF | `slice_signoff_regrid` |
| Max transition, clock | 40 ps | slice: 50 clock-tree pins over at SS (worst 63.2 ps), 40 at TT, 40 at FF | `slice_signoff_regrid` |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | slice 91.5%; top not routed | `slice_signoff_regrid` |
| Skew across the hierarchy | 100 ps | 67 ps at SS, 45 ps at FF from the top's tree stage with the slice's view; flat timing not run | `top_cts_final_slice_pins` |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints; the slice takes 0.52 ns of the channel budget | |
| SLVT share | at most 32% | slice 7.0% (routed), top 8.4% (placed) | `slice_signoff_regrid`, `top_place_on_track` |
| Slice utilization | 52% within 2 points | 53.2% routed, 114.0 x 153.4 um | `slice_signoff_regrid` |
| Channels between slices | at most 12 um | 10 um as placed | `top_cts_final_slice_pins` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top not run | `slice_signoff_regrid` |
| Tile turnaround | at most 11 cycles | 10 cycles | bench `turnaround` |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | bench `workload` |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,251 a slice, 12,137 top | `slice_onehot_pins` |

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
each check also on a damaged input that it must refuse. It took 16.5 minutes
from a clean checkout with an empty HOME on 8 threads, with a routing run on
the machine beside it.

`make signoff` builds every level to GDS through the clock tree, routing and
the ECO stage, writes the hand-off views (`make handoff-lxc_slice
handoff-lxc`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode
SDCs, under `build/handoff/`), runs `signoff` on the slice and on the top,
then the project's own scripts (`make own-checks`: clock slew at every
clock-tree pin, trunk-layer report, SLVT share, slice utilization and channel
widths, flat timing and skew across the hierarchy), the scan shift simulation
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

- The slice's data slew (235 pins at SS): the hold cells of the channel
  inputs have spread away from their pins across the ingress corner and drive
  long wires to their input buffers. The repair has to come before detailed
  routing without flooding that corner, since the ECO's buffering on the
  routed slice left the detailed router at 1,890 markers.
- The slice's clock slew (50 pins at SS, worst 63.2 ps) and trunk share
  (91.5%), both on the tree net that feeds nineteen leaf buffers across the
  ingress corner.
- The top's detailed route: 19 markers left in its 43rd round, gathered at
  the notch's inner corner; then its ECO,
  GDS, drop at the bumps, full `signoff` run, flat timing and the channel
  widths.
- `make signoff` end to end from a clean checkout.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.

The results and open items above describe commit 3a8775f.
