# Balcarce-LXC

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. Each of its four identical slices
(`lxc_slice`) turns 16 record lines of 576 bits into 16 column lines, or back
again, correcting and re-encoding the SEC-DED (72,64) words on the way. The
top (`lxc`) holds the slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade.

![Placed top: the four slices along the south edge, the format-table macros and the top logic in the strip under the notch and at the south end of the north-west quarter](runs/lxc_place.png)

The block is **not signed off**. Run `make_signoff_r11`, a `make signoff`
from a clean checkout of commit b534c3c at 8 threads, rebuilt both levels
with every step run by make. The slice reads **SIGNOFF PASS**. The top reads
**SIGNOFF OPEN**: it passes every check of `signoff` except the two rows that
stand open for faults of the command (the drop fed at one point of each slice
pin, and the DRC deck that does not see the tile-buffer macros' pins inside
the slice), and our own stand-ins for those rows pass. Among our own scripts
only the slice's trunk share misses (94.1% against 95%); the rest pass, the
top's trunk share at 95.8%. Every miss stands in `signoff/pending`. This is
release 1.0 (below). Its trunk miss has a found cause and a fix that routes
the slice at 96.1% (run `make_signoff_r12`), which is not in the release
since that run's slice missed hold and slew elsewhere (open items).

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +16.5 ps, extracted, every corner and mode met | `make_signoff_r11` |
| Core clock, top | 1.0 ns | met at every corner and mode (setup +94.8 ps at SS); flat across the hierarchy +42.4 ps at SS | `make_signoff_r11` |
| Hold at SS and FF | met | slice: worst +0.22 ps at FF; top: +3.7 ps at FF; flat 20.9 ps at SS, 2.9 ps at FF | `make_signoff_r11` |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no router markers, `lvs` and `routing` pass, `drc` fails only on M4 via pads inside the slice, where the deck does not see the tile-buffer macros' pins (a `tool:` row; our stand-in passes) | `make_signoff_r11` |
| Ring clock, asynchronous | 100 MHz | met at the top, crossings pass | `make_signoff_r11` |
| Max transition, data | 60 ps | none over at any corner at either level (slice worst 58.7 ps at SS) | `make_signoff_r11` |
| Max transition, clock | 40 ps | none over at either level (slice worst 39.8 ps, top 37.7 ps, both at SS) | `make_signoff_r11` |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | **slice 94.1%**, top 95.8%; slice 96.1% with the trunk guides cut at the pins, a flow not in release 1.0 | `make_signoff_r11`; `make_signoff_r12` |
| Skew across the hierarchy | 100 ps | 48.9 ps at SS, 47.0 ps at FF (flat timing, spread of the late arrivals) | `make_signoff_r11` |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints, met at the top; the slice takes 0.52 ns of the channel budget | `make_signoff_r11` |
| SLVT share | at most 32% | slice 7.2%, top 8.6% | `make_signoff_r11` |
| Slice utilization | 52% within 2 points | 52.8% routed, 114.0 x 153.4 um | `make_signoff_r11` |
| Channels between slices | at most 12 um | 10.08, 9.94 and 10.08 um | `make_signoff_r11` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top 4.25% and 5.00% in `signoff`, which feeds each slice pin at one point, and 1.11% VDD, 1.31% VSS in our own analysis with the pins cut at the slice's straps | `make_signoff_r11` |
| Tile turnaround | at most 11 cycles | 10 cycles | bench `turnaround` |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | bench `workload` |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,235 a slice, 12,131 top | `make_signoff_r11` |
| Cells as placed | about 122,000 in all (first estimate) | 51,926 a slice and 25,357 in the top, 233,061 in all; after routing and the ECO 54,090 a slice and 29,589 in the top, 245,949 in all (fill, decap and taps left out); 66 macros | `make_signoff_r11` |

The slice is about twice the first estimate of 27,000 cells. Synthesis
already gives 36,235 (6,310 flip-flops, and the crossbar's and rotator's
16-way selections on 576 bits), and placement adds about 15,700 cells, mostly
buffers for the slew limit, the port buffers and the hold cells at the
channel inputs.

The top's die is 529.7 x 353.2 um less its notch (run `top_route_strip15`),
and `signoff` puts the top's power at 512 mW, 124 mW of it in each slice
(run `make_signoff_r11`).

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
each check also on a damaged input that it must refuse. The slice's
function run goes beside the other checks, which run in order. It took 12.7
minutes alone from a clean checkout of commit 3a7661f with an empty HOME on
8 threads, and 15.1 minutes from commit a5e22bf beside a `make signoff` run;
in one line, as before commit a5e22bf, it took 28.5 minutes alone.

`make signoff` builds every level to GDS through the clock tree, routing and
the ECO stage, writes the hand-off views (`make handoff`, below), runs
`signoff` on the slice and on the top, then the project's own scripts
(`make own-checks`: clock slew at every clock-tree pin, trunk-layer report,
SLVT share, slice utilization and channel widths, flat timing and skew
across the hierarchy, the top's drop with each slice's supply pins cut at
its straps, which stands in for the drop item of `signoff` while that stays
open, and `make drc-standin-lxc`, which stands in for the
`lxc:drc:rule/M4.W.3` row and passes only when every marker of a judged rule
in the top's `drc` run is an M4.W.3 marker on one of the slice's via pads
over a tile-buffer macro's supply pin), the scan shift simulation of every
chain on the final databases and the four-state reset simulation. It fails
unless `signoff` gives SIGNOFF PASS at both levels and every script
passes. It takes hours and runs outside CI. From a clean checkout of
commit b534c3c it ran end to end in 4 hours 19 minutes on 8 threads (run
`make_signoff_r11`, below). Each level's verdict and figures go into
`runs/signoff.csv`. The ECO stage ends at both levels with a step that repairs the
drivers of the nets left near the slew limits on the extracted wires
(`flow/eco_slew.tcl`: the SLVT twin first, which keeps its wires, then
larger sizes, a copy of a buffer that misses at every size, and a buffer
after a gate with no larger size) and a reroute of the nets that the router
leaves marked. `NO_ECO=<level>` still makes a level's routed views its final
ones. The maximum transition on data nets is set in the SDC and judged by
`signoff`'s electrical check, so no script of our own covers it.

`make handoff` writes both levels' hand-off views under
`build/handoff/<level>/`: the routed database (ODB and DEF), GDS, LEF,
Liberty at SS, TT and FF, the netlist, one SPEF (the kit's extraction rules
have one corner) and the SDC of each mode. The integration notes list each
view with what it is written from. The trunk-layer report of each level
lands in `build/checks/<level>/trunk_report.txt` (`make trunk-report-<level>`),
and `make tech-check` shows that the long-life set-up under `tech/`
regenerates unchanged from the installed kit and that the loose policy is
refused.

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
| `scripts/` | the project's own checks, and a report on the trunk wire at the pins |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records and layout pictures |

## Release 1.0

Release 1.0 is the design of commit b534c3c, and it is **not signed off**.
The commits after it change documents, run records, the reasons given in
the pending list and the `ci` target, and add a report script
(`scripts/trunk_pins.tcl`) and the trial script of one run record. Two
commits changed the slice's route stage for the trunk share, and a third
took them out again (run record `slice_trunk_guides`), so the flow and
every design file are those of commit b534c3c. Its
`make signoff` ran from a clean clone at 8 threads, with no step by hand, in
4 hours 19 minutes (run `make_signoff_r11`), and ended with `make signoff: failed:
signoff-lxc own-checks`, for the two `tool:` rows and the slice's trunk share
below. Every database came out byte for byte that of the runs that judged
it before: the slice that of `make_signoff_r8`, the top that of
`top_signoff_r9`.

| Step | Verdict |
|---|---|
| `signoff` on `lxc_slice` | SIGNOFF PASS (27 passed) |
| `signoff run --release`, `lxc_slice` | SIGNOFF PASS (29 passed, `lock` included) |
| `signoff` on `lxc` | SIGNOFF OPEN: only `ir` and `drc` open, on their `tool:` rows; 26 checks pass |
| `signoff run --release`, `lxc` | SIGNOFF FAIL (28 passed): `ir` and `drc` fail on the figures of their `tool:` rows, since the release bars allow no open item |
| own scripts, both levels | trunk share fails in the slice (94.1%); the top's trunk share (95.8%), clock slew, SLVT share, floorplan figures, flat timing and skew, our drop (1.11%, 1.31%) and the DRC stand-in (2,884 of 2,884 markers) pass |
| scan shift on the final databases | pass, 8 chains in the slice and 5 at the top |
| four-state reset simulation | pass, all three cases |

What is closed: every check of `signoff` at the slice, every check of
`signoff` at the top but the two `tool:` rows, and every own script but the
slice's trunk share. What is open:

- The slice's trunk share, 94.1% against 95%, which larger leaf clusters
  have not closed (below).
- `lxc:ir:drop/VDD` and `lxc:ir:drop/VSS`, `tool:` rows: `signoff` feeds
  each slice's supply pin at one node, and reads 4.25% and 5.00%. Our own
  analysis with the pins cut at the slice's straps (`make ir-spread-lxc`)
  stands in and reads 1.11% and 1.31% against 1.5%.
- `lxc:drc:rule/M4.W.3`, a `tool:` row: the deck does not see the
  tile-buffer macros' pins inside the slice's GDS. `make drc-standin-lxc`
  stands in and passes, with 2,884 of 2,884 markers on the slice's via pads
  over those pins.

The hand-off views of both levels were written by the run under
`build/handoff/`, as listed in the integration notes. The two `--release`
runs read the run's databases from the project's own checkout, so that
`lock` compared the limits too (run record `make_signoff_r11`).

## Open items

- The slice's trunk share: 94.1% against 95%. Most of the wire off M5 and
  M6 lies at the trunk loads' input pins: the global router's guides below
  M5 cover the whole 0.57 um routing cell at each pin, and where the trunk's
  M5 drop ends beside the pin the detailed router joins them along M3 and M4
  (0.45 um a pin, against 0.17 um where the drop ends over the pin; our
  report `scripts/trunk_pins.tcl` splits the wire so). Cutting those guides
  to the pins before detailed routing routed the slice at 96.1% with no
  router markers (runs `slice_trunk_guides` and `make_signoff_r12`), but in
  `make_signoff_r12` the slice then failed `signoff` on hold at FF (0.54 ps
  short on `job_data[7]`, the path that held +0.22 ps in release 1.0) and on
  one channel input delay cell at 67.6 ps, and our clock-slew check on
  `clknet_5_22_0_core_clk` at 42.9 ps, whose placement estimate is 29.7 ps.
  With an 8 ps hold margin as well (run `slice_hold_margin_8`), hold (+2.9
  ps) and that clock net (39.3 ps) met and the trunk stayed at 95.9%, but
  the channel input delay cells left 13 pins over the data slew limit
  (worst 100.7 ps, at an HB3 cell placed 14 um from its register in the
  crowded ingress corner). The cut was taken out
  again and waits for fixes to those misses. Fewer
  trunk loads (leaves of 24, 26 and 28, run records `trunk_clusters` and
  `make_signoff_r9`) and loads moved onto the tracks (run
  `slice_trunk_on_tracks`, 94.50%) did not close it. The row stays in
  `signoff/pending`.
- `tool:` rows in `signoff/pending`: the top's drop, where `signoff` feeds
  each slice pin at one point, and the top's DRC on the slice's via pads over
  the tile-buffer macros, whose pins the deck does not see inside the slice's
  GDS. Both were tried again with `signoff` 1.6d on the databases of run
  `make_signoff_r8` (run record `top_tool_rows_retry`) and in runs
  `top_signoff_r9` and `make_signoff_r11`, and the drop once more on the
  databases of `make_signoff_r11` (run `top_ir_retry`, `signoff --only ir`),
  with the same figures. The DRC row was not run again there, since neither
  the command (1.6d) nor the database had changed since `make_signoff_r11`
  judged it the same day. Our own drop analysis
  (`make ir-spread-lxc`) and `make drc-standin-lxc` stand in for them and
  pass.
- The top's Liberty views give a `core_clk` clock-tree path whose minimum lies
  above its maximum (475.8 and 312.1 ps at SS in run `make_signoff_r11`), so
  they carry no usable insertion delay; the integration notes give it from
  flat timing. The maximum matches the arrival at the slices' clock pins and
  the minimum the top's earliest registers; the view writer was not traced.
- The ECO slew step (`flow/eco_slew.tcl`) stops when the timer's slew report
  names a pin of a slice instance: at the top of run `make_signoff_r12`,
  built on other slice views, it could not look up `u_slice1/job_data[123]`
  and ended the run. Release 1.0's top had no slew miss at a slice pin, so
  the fault did not show there; it is not fixed.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.
- The documents were read once more for wording before release 1.0, the
  scripts only read: about half of their comments explain where a label
  would do, some blocks repeat across the check scripts and the ECO steps,
  and the delay-cell comment in `flow/lxc_slice/clock.tcl` is stale (the hold
  repair does use the HB2 and HB3 delay cells; the 78 ps figure is HB4's).
  Any script edit means a new clean run, so they change with the next flow
  change.

The results above describe commit b534c3c (run `make_signoff_r11`).
