# Balcarce-LXC

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. Each of its four identical slices
(`lxc_slice`) turns 16 record lines of 576 bits into 16 column lines, or back
again, correcting and re-encoding the SEC-DED (72,64) words on the way. The
top (`lxc`) holds the slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade.

![Placed top: the four slices along the south edge, the format-table macros and the top logic in the strip under the notch and at the south end of the north-west quarter](runs/lxc_place.png)

Release 1.3 is the design of commit 9c31963. Run `make_signoff_r16`
gave **SIGNOFF PASS** at the slice and **SIGNOFF OPEN** at the top, where
only the row that stands open for a fault of the command remains (the DRC
deck, which does not see the tile-buffer macros' pins inside the slice's
GDS). The top's drop now passes in `signoff`, since the slice's abstract
gives its supply straps in pieces at the pitch of the straps that draw the
current. Our stand-in for the DRC row passes, and so does every script of
our own, flat timing across both levels included. Since only SIGNOFF PASS
counts as signed off, the top is **not signed off** while that row stays
open. Run `make_signoff_r16` rebuilt what the change reaches from the build
folder of run `make_signoff_r15`, a clean `make signoff` of release 1.2
(commit 22a6114), whose slice database it keeps. Release 1.2 differs only
in the slice's abstract. Releases 1.1 and 1.0 are superseded: their
shift-mode hand-off SDC leaves every scan port untimed.

## Targets and results

Timing, power and drop figures rest on the typical-only SRAM models, so
they are estimates.

The release 1.3 column gives run `make_signoff_r16` (commit 9c31963), the
release 1.0 column run `make_signoff_r11` (commit b534c3c); the bench
figures come from the testbench's `turnaround` and `workload` runs. Releases
1.1 and 1.2 (runs `make_signoff_r14` and `make_signoff_r15`) gave the
figures of release 1.3 in every row but the top's drop in `signoff`, which
read 4.25% and 5.00% there.

| Target | Limit | Release 1.3 | Release 1.0 |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, derates and uncertainty | 1.0 ns | setup +15.0 ps, extracted, every corner and mode met | setup +16.5 ps, every corner and mode met |
| Core clock, top | 1.0 ns | met in `signoff` at every corner and mode (setup +13.4 ps at SS); flat across the hierarchy +3.1 ps at SS | met (setup +94.8 ps at SS); flat +42.4 ps at SS, on views without derates in their check arcs |
| Hold at SS and FF | met | slice +3.65 ps at FF; top +5.0 ps at FF; flat 22.2 ps at SS, 3.7 ps at FF | slice +0.22 ps at FF; top +3.7 ps at FF; flat 20.9 ps at SS, 2.9 ps at FF |
| Routing, DRC, LVS | clean | slice: no router markers, `drc` and `lvs` pass; top: no router markers, `lvs` and `routing` pass, `drc` fails only on 2,976 M4 via pads inside the slice, where the deck does not see the tile-buffer macros' pins (a `tool:` row; our stand-in passes) | as release 1.3, with 2,884 such markers |
| Ring clock, asynchronous | 100 MHz | met at the top, crossings pass | met, crossings pass |
| Max transition, data | 60 ps | none over in `signoff` at either level | none over (slice worst 58.7 ps at SS) |
| Max transition, clock | 40 ps | none over at any corner (slice worst 37.5 ps, top 38.1 ps, both at SS) | slice worst 39.8 ps, top 37.7 ps |
| Clock trunks on M5-M6 (slice), M6-M7 (top) | at least 95% | slice 95.3%, top 95.3% | **slice 94.1%**, top 95.8% |
| Skew across the hierarchy | 100 ps | 44.1 ps at SS, 42.3 ps at FF (flat timing, spread of the late arrivals) | 48.9 ps at SS, 47.0 ps at FF |
| Slice channel registers against the top's mean arrival | within 30 ps | -12.5 to +18.2 ps at SS, +3.0 to +25.0 ps at FF | not measured |
| Channel ports, ring ports | 400 ps, 4.5 ns | in the constraints, met at the top; the slice takes 0.52 ns of the channel budget | as release 1.3 |
| SLVT share | at most 32% | slice 7.5%, top 8.6% | slice 7.2%, top 8.6% |
| Slice utilization | 52% within 2 points | 52.9% routed, 114.0 x 153.4 um | 52.8% |
| Channels between slices | at most 12 um | 10.08, 9.94 and 10.08 um | the same |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.37% VDD, 0.32% VSS; top 0.95% VDD, 1.05% VSS in `signoff`, at the format-table macros, with the slices' pins at 0.41% and 0.47% (run `make_signoff_r16`, the `ir` run after the slice's own) | slice 0.37%, 0.32%; top 4.25% and 5.00% in `signoff`, 1.11% and 1.31% in ours |
| Tile turnaround | at most 11 cycles | 10 cycles | 10 cycles |
| Throughput, 24-cycle read latency | at least 0.92 lines per cycle | 0.953 | 0.953 |
| Cells, synthesis | planned 36,500 a slice, 12,500 top | 36,235 a slice, 12,131 top | the same netlists |
| Cells as placed | about 122,000 in all (first estimate) | 51,926 a slice and 25,455 in the top, 233,159 in all; after routing and the ECO 54,206 a slice and 30,504 in the top, 247,328 in all (fill, decap and taps left out); 66 macros | 51,926 a slice and 25,357 in the top; 245,949 in all after the ECO |

The slice is about twice the first estimate of 27,000 cells. Synthesis
already gives 36,235 (6,310 flip-flops, and the crossbar's and rotator's
16-way selections on 576 bits), and placement adds about 15,700 cells, mostly
buffers for the slew limit, the port buffers and the hold cells at the
channel inputs.

The top's die is 529.7 x 353.2 um less its notch (run `top_route_strip15`),
and `signoff` puts the top's power at 513 mW, 124 mW of it in each slice
(run `make_signoff_r15`).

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
16.1 minutes from commit 7034666 beside a `signoff` run of the top, and
14.5 minutes from commit 9bea0e1 beside a `signoff run --release` of the
top; in one line, as before commit a5e22bf, it took 28.5 minutes alone. On
the slower build machine of run `make_signoff_r15` it took 26.9 minutes from
commit d1fca26, alone but for the first four minutes, above the 20-minute
aim.

`make signoff` builds every level to GDS through the clock tree, routing and
the ECO stage, writes the hand-off views (`make handoff`, below), runs
`signoff` on the slice and on the top, then the project's own scripts
(`make own-checks`: clock slew at every clock-tree pin, trunk-layer report,
SLVT share, slice utilization and channel widths, flat timing and skew
across the hierarchy with each slice's channel registers held within 30 ps
of the top's mean clock arrival, and `make drc-standin-lxc`, which stands in for the
`lxc:drc:rule/M4.W.3` row and passes only when every marker of a judged rule
in the top's `drc` run is an M4.W.3 marker on one of the slice's via pads
over a tile-buffer macro's supply pin), the scan shift simulation of every
chain on the final databases and the four-state reset simulation. It fails
unless `signoff` gives SIGNOFF PASS at both levels and every script
passes. It takes hours and runs outside CI. From a clean checkout of
commit 40738eb it ran end to end in 2 hours 59 minutes on 8 threads, beside
another run for its first hour (run `make_signoff_r14`), and from commit
af4ba2f in 2 hours 39 minutes alone (run `make_signoff_r13`). On a build
machine with slower cores each step of the run of commit 22a6114 took about
twice as long (run `make_signoff_r15`, below). Each level's verdict and
figures go into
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
have one corner) and the SDC of each mode, each mode from a session of its
own. It fails when a written shift SDC declares a false path on a scan port,
or either mode's file lacks its clock, scan budgets or `scan_en` case
(`scripts/handoff_sdc.sh`; `make handoff-sdc-refuses-damage` shows it
refusing a shift file with the functional false paths). The integration notes
list each view with what it is written from. The trunk-layer report of each level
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

## Release 1.3

Release 1.3 is the design of commit 9c31963 (run `make_signoff_r16`).
Against release 1.2 it changes the slice's abstract alone: each supply strap
is written as pieces of 5.4 um, the pitch of the slice's M5 straps, because
the drop analysis of `signoff` feeds a block's current at the middle of each
pin shape. The slice's database is that of run `make_signoff_r15`, a clean
`make signoff` of release 1.2. Make redid the slice's views and the top from
its floorplan on, in a copy of that run's build folder, and the steps of
`make signoff` then ran side by side (run record `make_signoff_r16`). The
top's final DEF equals release 1.2's apart from its header.

| Step | Verdict |
|---|---|
| `make handoff`, both levels | views written, and the SDC check passes at both levels |
| `signoff` on `lxc_slice` | SIGNOFF PASS (27 passed) |
| `signoff` on `lxc`, beside the slice's run | SIGNOFF FAIL: `drc` open on its `tool:` row (2,976 M4.W.3 markers), and `levels` failed, as did the power, since the slice's report was missing when the run began; 26 checks pass |
| `signoff` on `lxc`, run again alone after the slice's run | SIGNOFF OPEN: only `drc` open, on its `tool:` row (2,976 M4.W.3 markers); 27 checks pass, `ir` at 0.95% and 1.05% with 512.5 mW |
| own scripts, both levels | all pass: clock slew, trunk share (95.3% at both levels), SLVT share, floorplan figures, flat timing and skew with the channel registers against the top's mean, and the DRC stand-in (2,976 of 2,976 markers, on the top's first full run) |
| scan shift on the final databases | pass, 8 chains in the slice and 5 at the top |
| four-state reset simulation | pass, all three cases |

The top's first run started beside the slice's, while the slice's report
folder was empty, so it gave each slice no power, judged the drop on
16.5 mW and failed `levels`. The top was therefore judged again alone once
the slice's report was written, and that run's verdict stands. `signoff run
--release` gave SIGNOFF PASS at the slice on the databases of release 1.2
(29 passed, `lock` included), and was not run at the top, where the DRC
row stays open and the release bars allow none.

The hand-off views of both levels were written by the run under
`build/handoff/`, as listed in the integration notes.

## Open items

- The `tool:` row in `signoff/pending`: the top's DRC on the slice's via
  pads over the tile-buffer macros, whose pins the deck does not see inside
  the slice's GDS (2,976 M4.W.3 markers). It was tried again with `signoff`
  1.6d in every sign-off run since `top_signoff_grid`, last in runs
  `top_tool_rows_retry2` and `make_signoff_r16`, with the same result.
  Drawing the macro's LEF pins into its cell of the slice's GDS cleared
  M4.W.3 at the top, but broke the slice's own `drc` or `lvs` (run record
  `make_signoff_r16`), so the cells stay empty. `make drc-standin-lxc`
  stands in and passes.
- Thin margins in release 1.3: flat setup at SS is +3.1 ps, on the path from
  the one reset pipeline register that synthesis keeps for all four spines
  (`u_spine3.u_reset_pipe.stage_n[1]`) to slice 3's `rst_n`, 286 um away;
  hold at FF is +3.65 ps in the slice and +3.7 ps flat; the trunk share
  keeps 0.3 points at both levels. Keeping one reset pipeline register per
  spine, beside its slice, would give the reset path room, and is not done.
- The slice's timing views have scalar check arcs, measured with an ideal
  input edge. The slice's own path from `rst_n` loses about 8 ps for every
  20 ps of slew at the pin, so the top's timer read the reset path at
  +13.4 ps where flat timing reads +3.1 ps (run record `top_balance`). Flat
  timing stays the judge of paths into the slices.
- The top's Liberty views give a `core_clk` clock-tree path that is no
  insertion delay: at TT and FF its minimum lies above its maximum (361.3
  and 242.4 ps at TT, 294.2 and 199.7 ps at FF in run `make_signoff_r15`),
  and at SS both lie far below the registers' arrivals. The integration
  notes give the insertion delay from flat timing. The view writer was not
  traced.
- The ECO slew step looks a slice instance's pin up by its plain name, which
  found `u_slice1/job_data[123]` on the routed top of `make_signoff_r12` in a
  scratch session. No top since has had a slew miss at a slice pin, so the
  step has not met one in a flow run.
- The surviving mutants and the checks not yet run are listed in the
  verification notes.
- The documents were read once more for wording before release 1.0, the
  scripts only read: about half of their comments explain where a label
  would do, and some blocks repeat across the check scripts and the ECO
  steps.
- The hold step's own figures file (`eco_report.txt`) keeps its marker count
  when the reroute after it finds none to route, so the slice's file read 61
  markers in run `slice_eco_hold` where the final database had none. The
  step logs give the final count.

Both columns of the table above describe releases: release 1.3 is commit
9c31963 (run `make_signoff_r16`), release 1.0 commit b534c3c (run
`make_signoff_r11`). Main after 9c31963 has changed records and documents,
and no longer runs our own drop analysis, which stood in for the top's drop
item of `signoff` until that passed.
