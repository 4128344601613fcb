# Balcarce-LXC

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. Each of its four identical slices
(`lxc_slice`) turns 16 record lines of 576 bits into 16 column lines, or back
again, correcting and re-encoding the SEC-DED (72,64) words on the way. The
top (`lxc`) holds the slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade.

![Placed top: the four slices along the south edge, the format-table macros and the top logic in the strip under the notch and at the south end of the north-west quarter](runs/lxc_place.png)

The block is **not signed off**. Release 1.0 (commit b534c3c, run
`make_signoff_r11`) stands: the slice reads **SIGNOFF PASS**, the top
**SIGNOFF OPEN** on the two rows that stand open for faults of the command
(the drop fed at one point of each slice pin, and the DRC deck that does not
see the tile-buffer macros' pins inside the slice), with our own stand-ins
for those rows passing, and among our own scripts only the slice's trunk
share misses (94.1% against 95%).

The flow on main has since closed the slice's trunk share. Run
`make_signoff_r13`, a `make signoff` from a clean checkout of commit af4ba2f
at 8 threads, gave **SIGNOFF PASS** at the slice (the release bars too) with
its trunk at 95.3%, and at the top **SIGNOFF OPEN** on the same two rows.
But our flat timing across both levels failed there: -23.2 ps of setup at SS
on slice 3's reset, a path that the top read at +30.5 ps through the slice's
Liberty view, because the view writer leaves the derates out of the slice's
check arcs. Main now measures those arcs again with the derates. A top
rebuilt on such views from the same slice (run `top_derated_views`, not a
`make` result) read -1.8 ps in flat timing, on a channel input whose budget
the two analyses count from different mean arrivals (open items). Every
miss stands in `signoff/pending`.

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

The release column gives run `make_signoff_r11` (commit b534c3c), the main
column run `make_signoff_r13` (commit af4ba2f); the bench figures come from
the testbench's `turnaround` and `workload` runs.

| Target | Limit | Release 1.0 | Main |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +16.5 ps, extracted, every corner and mode met | setup +15.0 ps, every corner and mode met |
| Core clock, top | 1.0 ns | met at every corner and mode (setup +94.8 ps at SS); flat across the hierarchy +42.4 ps at SS | met in `signoff` (+30.5 ps at SS); **flat across the hierarchy -23.2 ps at SS** on slice 3's reset |
| Hold at SS and FF | met | slice: worst +0.22 ps at FF; top: +3.7 ps at FF; flat 20.9 ps at SS, 2.9 ps at FF | slice +3.65 ps at FF; top +4.9 ps at FF; flat 22.3 ps at SS, 1.0 ps at FF |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no router markers, `lvs` and `routing` pass, `drc` fails only on M4 via pads inside the slice, where the deck does not see the tile-buffer macros' pins (a `tool:` row; our stand-in passes) | as release 1.0, with 2,928 such M4 markers at the top (2,884 before); the stand-in passes |
| Ring clock, asynchronous | 100 MHz | met at the top, crossings pass | met, crossings pass |
| Max transition, data | 60 ps | none over at any corner at either level (slice worst 58.7 ps at SS) | none over in `signoff` at either level |
| Max transition, clock | 40 ps | none over at either level (slice worst 39.8 ps, top 37.7 ps, both at SS) | slice worst 37.5 ps, top 38.8 ps, both at SS |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | **slice 94.1%**, top 95.8% | slice 95.3%, top 95.7% |
| Skew across the hierarchy | 100 ps | 48.9 ps at SS, 47.0 ps at FF (flat timing, spread of the late arrivals) | 75.7 ps at SS, 59.8 ps at FF |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints, met at the top; the slice takes 0.52 ns of the channel budget | as release 1.0 |
| SLVT share | at most 32% | slice 7.2%, top 8.6% | slice 7.5%, top 8.4% |
| Slice utilization | 52% within 2 points | 52.8% routed, 114.0 x 153.4 um | 52.9% |
| Channels between slices | at most 12 um | 10.08, 9.94 and 10.08 um | the same |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top 4.25% and 5.00% in `signoff`, which feeds each slice pin at one point, and 1.11% VDD, 1.31% VSS in our own analysis with the pins cut at the slice's straps | slice 0.37% VDD, 0.32% VSS; top 4.25% and 5.00% in `signoff`, 1.09% VDD and 1.33% VSS in our own analysis |
| Tile turnaround | at most 11 cycles | 10 cycles | 10 cycles |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | 0.953 |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,235 a slice, 12,131 top | the same netlists |
| Cells as placed | about 122,000 in all (first estimate) | 51,926 a slice and 25,357 in the top, 233,061 in all; after routing and the ECO 54,090 a slice and 29,589 in the top, 245,949 in all (fill, decap and taps left out); 66 macros | 51,926 a slice and 25,221 in the top as placed, 232,925 in all; 66 macros |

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
8 threads, 15.1 minutes from commit a5e22bf beside a `make signoff` run and
16.1 minutes from commit 7034666 beside a `signoff` run of the top;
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
commit af4ba2f it ran end to end in 2 hours 39 minutes on 8 threads (run
`make_signoff_r13`), and from commit b534c3c in 4 hours 19 minutes beside
other runs (run `make_signoff_r11`, below). Each level's verdict and figures go into
`runs/signoff.csv`. The slice's ECO stage starts with a hold repair on the
extracted database that adds buffers only at the endpoints under its margin
(`flow/eco_hold.tcl`). The ECO stage ends at both levels with a step that repairs the
drivers of the nets left near the slew limits on the extracted wires
(`flow/eco_slew.tcl`: the SLVT twin first, which keeps its wires, then
larger sizes, a copy of a buffer that misses at every size, and a buffer
after a gate with no larger size) and a reroute of the nets that the router
leaves marked; the slice runs that step and the reroute twice, since the
first reroute can leave a net over the limit. `NO_ECO=<level>` still makes a level's routed views its final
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
Its RTL, constraints, long-life set-up and sign-off configurations are
those of main. Main's flow differs in the slice's route and ECO stages, the
top's ECO slew step and the ECO logs (run `make_signoff_r13`, above), and in
the check arcs of the timing views (run `top_derated_views`), and
main adds a report script (`scripts/trunk_pins.tcl`). Release 1.0's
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

- The slice's trunk share, 94.1% against 95%. Main's flow closes it
  (95.3%, run `make_signoff_r13`).
- Its slice Liberty views carry no derate in their check arcs (found in
  run `make_signoff_r13`, open items). Its flat timing, which applies the
  derates, passed at +42.4 ps.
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

- Flat timing across both levels (`flat_timing_lxc` in `signoff/pending`):
  -23.2 ps of setup at SS in run `make_signoff_r13`, on the five paths from
  `u_spine3.u_reset_pipe.stage_n[1]` into slice 3's registers. The top read
  the same path at +30.5 ps through the slice's Liberty view, and so did
  `signoff`, which times the top by the view as given. The view's setup arc
  on `rst_n` is 210.1 ps; the slice's own path with the derates needs 256.2
  ps. `write_timing_model` writes the same view with the long-life derates
  loaded and without them, so no check arc at a slice pin carries the
  slice's derates (run record `make_signoff_r13`). Release 1.0's views were
  written the same way, and its flat timing passed by 42.4 ps. The slice's
  new hold step put a buffer on `rst_n` (the arc rose from 177.8 to 210.1
  ps), and the top's reset path runs 560 ps from a register some 250 um from
  slice 3. `flow/abstract.tcl` now measures every setup and hold value of a
  view again with the derates in force (the `rst_n` arc 256.3 ps). A top
  rebuilt on such slice views from `make_signoff_r13`'s slice (run
  `top_derated_views`) moved the reset paths out of the worst five and read
  -1.8 ps, on `ch3_wr_ready` into slice 3's write-data registers, which the
  top reads at +31.0 ps. The channel budget counts from the mean clock
  arrival at the registers: the top takes the mean of its own registers,
  flat timing that of both levels, 29.6 ps later. Which mean the budget
  means, and so which analysis is right, is open; then a clean run. Placing
  the reset pipeline's last stage beside each slice's `rst_n` pin would give
  that path room as well, and is not done.
- The slice's trunk share is closed on main: the trunk guides below M5 are
  cut to the trunk loads' pins before detailed routing, where most of the
  wire off M5 and M6 lay (run record `slice_trunk_guides`), and the trunk
  nets' global routes are built at a Prim-Dijkstra alpha of 0.8 for their
  slew (95.3% in run `make_signoff_r13`, 94.1% in release 1.0). The hold and
  slew misses that the cut first brought (run `make_signoff_r12`) are
  repaired by the slice's ECO stage on the extracted database (run record
  `slice_eco_hold`). The share keeps 0.3 points of margin.
- `tool:` rows in `signoff/pending`: the top's drop, where `signoff` feeds
  each slice pin at one point, and the top's DRC on the slice's via pads over
  the tile-buffer macros, whose pins the deck does not see inside the slice's
  GDS. Both were tried again with `signoff` 1.6d on the databases of run
  `make_signoff_r8` (run record `top_tool_rows_retry`) and in runs
  `top_signoff_r9`, `make_signoff_r11` and `make_signoff_r13`, and the drop
  once more on the databases of `make_signoff_r11` (run `top_ir_retry`,
  `signoff --only ir`), with the same figures (2,928 M4.W.3 markers in
  `make_signoff_r13`, against 2,884 before). Our own drop analysis
  (`make ir-spread-lxc`) and `make drc-standin-lxc` stand in for them and
  pass.
- The top's Liberty views give a `core_clk` clock-tree path whose minimum lies
  above its maximum (475.8 and 312.1 ps at SS in run `make_signoff_r11`), so
  they carry no usable insertion delay; the integration notes give it from
  flat timing. The maximum matches the arrival at the slices' clock pins and
  the minimum the top's earliest registers; the view writer was not traced.
- The ECO slew step (`flow/eco_slew.tcl`) stopped the top of run
  `make_signoff_r12` on a slice instance's pin (`u_slice1/job_data[123]`).
  It now looks such a pin up by its plain name, which found that pin on the
  routed top of `make_signoff_r12` in a scratch session. The top of
  `make_signoff_r13` had no slew miss at a slice pin, so the step did not
  meet one in a flow run.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.
- The documents were read once more for wording before release 1.0, the
  scripts only read: about half of their comments explain where a label
  would do, and some blocks repeat across the check scripts and the ECO
  steps. Only the stale delay-cell comment in `flow/lxc_slice/clock.tcl` was
  taken out, with the flow of run `make_signoff_r13`.
- The hold step's own figures file (`eco_report.txt`) keeps its marker count
  when the reroute after it finds none to route, so the slice's file read 61
  markers in run `slice_eco_hold` where the final database had none. The
  step logs give the final count.

The release column describes commit b534c3c (run `make_signoff_r11`), the
main column commit af4ba2f (run `make_signoff_r13`), which main has changed
since in its timing views (run `top_derated_views`) and the names of repeated ECO logs.
