<!-- ========================================================================
     README.md
     Planet-SGDMA block: what it is, status, how to build
     ======================================================================== -->

# Planet-SGDMA

Planet-SGDMA is the scatter-gather DMA engine of an 8-port 3 Gb/s SAS/SATA
RAID-on-chip controller, built in IHP SG13G2 for a 135 MHz core clock. The
top level `sgdma_top` holds the AXI4 manager (128-bit data, 40-bit address),
the context manager with its element fetcher for 256 tags, the host arbiter,
the register port, the TAP and MBIST. It places one hardened slice,
`sgdma_slice`, four times. Each slice serves two drive ports with a reorder
tracker, frame buffers in four two-port SRAMs, a frame splitter and byte
realigners. The design has 19 SRAMs.

![Routed top, run top-14](runs/sgdma_top_routed.png)

The routed top (run top-14, from the clean rebuild of commit b282706, 8 um
a pixel): the spine with the three context SRAMs against its west edge,
and the four slices stacked east of it, slices 2 and 3 mirrored so that
every slice's host pins face the centre.

## Release 1.0

Release 1.0 is commit 39616cf, tagged `v1.0`. Its figures come from one
`make signoff THREADS=8` on a clean checkout of that commit with an empty
build folder (`runs/release_1_0.rst`). The layouts came out as runs
slice-17 and top-10.

Both levels are signed off. The release's rebuild ended `SIGNOFF PASS`
at `sgdma_slice` (29 checks) and at `sgdma_top` (30 checks) with
`--record`, every own check passed, and the slice's `--release` run passed
too (30 checks). The top's `--release` run has not been run yet, and the
release carries one known fault of the inbound mapper (S25, below), fixed
in the RTL since.

## Targets and results

The table gives each target of the specification against the release's
clean rebuild and against the clean rebuild of commit b282706, the current
design, in which the top's sign-off run was not made
(`runs/rebuild_b282706.rst`). Sign-off figures are from each rebuild's
`--record` run (`runs/signoff.csv` holds the release's top and the
current slice), the others from the own checks of the same run unless the
row says otherwise.

| Target | Limit | Release 1.0 (runs slice-17 and top-10) | Commit b282706 (runs slice-19 and top-14) |
|---|---|---|---|
| Slice cells (synthesis) | 34,000 (17,000 planned) | 27,105 | 27,524 |
| Top cells of its own (synthesis) | 28,000 (14,000 planned) | 25,903 | not judged (the top's run was not made) |
| Tracker depth per port | 8 to 20 | 8 | 8 |
| Slice utilization at floorplan | 50% | 49.9% | 50.0% |
| Slice outline | about 2:1 | 1,013.3 x 2,022.3 um (2,049,156 um2) | the same |
| Top die | column of four slices | 1,893.1 x 8,161.0 um (15,449,790 um2) | the same |
| Setup and hold, every mode and corner | no negative slack | slice +0.149 / +0.101 ns; top +0.349 / +0.083 ns | slice +0.269 / +0.093 ns; top not judged |
| Flat timing across the hierarchy | no negative slack | top func +0.159 ns setup, +0.074 ns hold; shift hold +0.033 ns | top func +0.200 ns setup, +0.103 ns hold; shift hold +0.103 ns |
| Clock insertion, flat | 5.1 ns | 3.632 ns | 3.563 ns |
| Clock skew across all slices, flat | 0.6 ns | 0.302 ns over the slices' registers, 0.454 ns with the top's own | 0.356 ns over the slices' registers, 0.385 ns with the top's own |
| Static IR drop at 1.25 times, per level | 1.0% | slice 0.18% / 0.15%, top 0.56% / 0.60% (VDD / VSS) | slice 0.12% / 0.11%, top 0.58% / 0.60% |
| Static IR drop at 1.25 times, both levels | 2% | 0.74% / 0.74% | 0.70% / 0.71% |
| Supply EM, worst segment | 0.35 of the LEF DC limit at 1.25 times | slice 0.57 / 0.58, top 0.42 / 0.41 of the limit (VDD / VSS) | slice 0.43 / 0.42, top 0.43 / 0.42 of the limit |
| DRC and LVS | clean | clean at both levels (the kit's main rules; LVS of the top with the slice as a checked block) | slice clean; the top's not run by sign-off. On top-14 the main rules and four of six parts of extra rules are clean; two extra parts did not end, and 13 density rules fail for lack of fill |
| Inbound rate, one slice | 91% or more | 99.2% | 99.2% |
| Outbound rate, one slice | 91% or more | 98.5% | 98.5% |
| Header to first host request | 12 cycles or fewer | 11 | 11 |
| Peak workload, aggregate AXI rate | | 32.65 Gb/s | 32.65 Gb/s |
| Bench runs passing on the RTL and both netlists | 12 of 12 | 12 of 12 at both levels, from three random starts and from all ones (`runs/release_1_0.rst`) | slice: every run passes on the RTL and both netlists, from three random starts and from all ones |
| Coverage, lines and branches | 90% | slice 98.8% / 97.7%, top 98.8% / 98.0% | slice 98.8% / 97.7% |
| Mutants caught, all and control | 85%, 70% | slice 27 of 30 / 19 of 20, top 26 of 30 / 19 of 20 | slice 27 of 30 / 19 of 20 |
| Scan chains shift | every chain | 20 chains: the top's four of 2,698 cells, the slices' sixteen of 1,668 or 1,669 | the same 20 chains |
| Control outputs known after reset | every output | 25 slice and 65 top outputs | 25 slice and 65 top outputs |
| Protocol models | pass | 7 configurations pass and every rule variant fails as expected (`make model`, not run in the rebuild) | 7 configurations pass and every rule variant fails as expected (`make model`, 29 min) |
| Protocol rules caught when broken | P2, P3, P4, P12 | 4 of 4 on assertions inside the RTL; P3 also at the ports (faults run, not in the rebuild) | 4 of 4 on assertions inside the RTL; P3 and P4 change the ports, P3 caught there (`make fault-ports`); faults run 7 of 7 |

The EM ratio is that of the worst supply segment's current density, at
1.25 times the workload's power, to the specification's 0.35 of the
technology LEF's DC limit.

## Open items

The items below are open in release 1.0. `signoff/pending` lists those
of the current commit with their reasons.

| Item | State |
|---|---|
| Frame discarded at its lookup (design review S25) | In release 1.0 a frame discarded in the cycle in which the inbound mapper presents a lookup for it still has that lookup walked, and the walk's result can be taken for the next frame. The slice then asks for a host write of 0 bytes and the AXI write channel stalls. The RTL of the current commit fixes it (below); release 1.0 keeps it until the next rebuild. |
| Top's sign-off of the current design | The clean rebuild of commit b282706 signed off the slice (`--record` and `--release`) and passed every own check, but the top's run was not made: on the machine of that rebuild, about twice as slow as release 1.0's, it would take about 6 hours, most of it in the sign-off command's clocks check, and could not end within the working day (`runs/rebuild_b282706.rst`). |
| Top's `--release` run | Not yet run. It takes about as long as the top's whole run (about three hours on release 1.0's machine). |
| Protocol rules P2, P4 and P12 | Broken, they are caught only by assertions inside the RTL, which gate-level simulation lacks. Traced at all 233 ports of the top (`make fault-ports`), P2 and P12 change nothing, and P4 changes only the order of two done log entries, which the interface leaves free (`runs/fault_ports.rst`). |
| Placed slice utilization | 53.1% in release 1.0, 0.1 point over the floorplan check's window of 50% +/- 3. The current commit places the slice at 52.6% (CI's floorplan check). |
| Top's extra DRC rules and density | On the top's GDS of run top-14 the main rules and four of the six parts of extra rules ran clean; the front-end extra rules and the latch-up rules LU.c and LU.c1 did not end within the working day. The slice's extra rules pass. 12 density rules fail on the slice and 13 on the top for lack of fill, which the chip must add (`runs/decks_beyond_release.rst`, `doc/integration.rst`, section 7). |

## Since release 1.0

The commits after the release change the flow, the bench and one line of
the RTL. Their clean rebuild, of commit b282706, signed off the slice and
passed every own check; the top's sign-off run was not made
(`runs/rebuild_b282706.rst`):

* The inbound mapper presents no lookup for a frame discarded in that
  cycle, which closes design review S25. The case `make discarded-lookup`
  and a variant with the next frame on another tag pass, the bench and
  mutant figures are unchanged, and synthesis gives the slice 27,114 cells
  (`runs/discarded_lookup_fix.rst`).
* The final reports take OpenROAD's extraction, as sign-off does, and read
  the parasitics before the constraints. The flow's last slack now lies
  within 9 ps of sign-off's at every mode and corner of both levels, where
  the top's functional setup had read 190 ps low
  (`runs/flow_signoff_extraction.rst`).
* The top's clock tree balances the slices against the top's registers
  after it is built, and the reset-free registers' tie is left to the
  design repair. The slice places at 52.8% (run slice-18), and the top on
  its views (run top-13) passes the flat skew and shift hold checks and
  sign-off's slack, electrical and clocks checks (`runs/top_clock_balance.rst`).
* The layouts of the current commit (runs slice-19 and top-14) pass
  sign-off's slack and electrical checks (slice +0.269 / +0.093 ns, top
  +0.247 / +0.071 ns), where the flow's final report reads the same setup
  within 1 ps, and the own flat timing, clock spread and utilization
  checks (flat skew 0.385 ns, flat shift hold +0.103 ns).
* The bench sees its port-5 read-error and walk-turns checks fail on
  planted faults, plants rule P7 at the bench's tracker depth, marks an
  aborted tag from the start of the abort's register write, and carries
  the case of the discarded lookup (`runs/bench_faults_and_discarded_lookup.rst`).
* `make fault-ports` plants the faults of rules P2, P3, P4 and P12 in the
  RTL and compares every port of the top, cycle by cycle, with a run
  without the fault. P3 and P4 show at the ports, P2 and P12 do not; P4
  only reorders two done log entries, which the interface allows, so the
  specification's section 11 is corrected (`runs/fault_ports.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the slice flow through placement with the flow's own
checks, equivalence of the placed slice against the RTL, early sign-off of
both levels, the floorplan check with its bad case, the own layout checks
on their bad cases, and the proofs of the mutants that change no port
(`make mutant-proofs`), and the port traces of the protocol faults
(`make fault-ports`). The floorplan check must fail on exactly the items
listed in `tests/listed_misses/floorplan.txt`, which is now empty.

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on the slice with the project's own checks beside it
(scan shift through every chain, the four-state reset simulation, flat
timing of every mode at both corners, clock insertion and skew,
utilization, supply current density and static drop, and the strict
antenna check of the top's merged GDS), and then, once the slice's run has
passed, the top's run alone, all with `--record`. Each step's time and
peak memory go to `build/signoff-status/steps.csv`. The release's rebuild
took 4 h 07 min on 15 cores (`runs/release_1_0.rst`); on a machine of 15
cores at 2.0 GHz every step took about twice as long, and the whole run
would take about 9 hours (`runs/rebuild_b282706.rst`). The top's DRC needs
about 30 GB, so nothing large should run beside the top's run.
`make signoff SIGNOFF_FLAGS=--release` runs the release bars instead.

`make layout` builds both levels, `make handoff` writes and checks the
hand-off views of both, `make timing-correlation` sets the flow's final
timing against the last sign-off run, `make model` runs the protocol
models, and `make discarded-lookup` and `make discarded-lookup-other-tag`
run the bench cases of design review S25 (all outside CI).

The project needs the sign-off command `signoff`, which judges every level,
OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`;
`make model` also needs the Rumur model checker (Debian package `rumur`)
and a C compiler. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`. `build/` may be a link to a
folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, wrappers in `rtl/common` |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models of walks, tags and the tracker |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage |
| `tools/` | tool commands, the synthesis script, hooks and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, sign-off figures, run records and the layout pictures |
| `scripts/` | the project's own checks and their benches |
| `mk/` | make rules for CI, sign-off, own checks and models |
| `tests/cases/` | bad inputs that each own check must fail on |
