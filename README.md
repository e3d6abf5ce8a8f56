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

![Routed top, run top-15](runs/sgdma_top_routed.png)

The routed top (run top-15, from the clean rebuild of release 1.1, 8 um a
pixel): the spine with the three context SRAMs against its west edge, and
the four slices stacked east of it, slices 2 and 3 mirrored so that every
slice's host pins face the centre.

## Release 1.1

Release 1.1 is commit c1835d9, tagged `v1.1`. Its figures come from a
clean checkout of that commit with an empty build folder
(`runs/release_1_1.rst`), in which `make signoff THREADS=8` built both
levels and ran the slice's sign-off and the own checks. The top's run was
started by hand with the same command as soon as the slice's had passed,
beside the strict antenna check, and make was stopped so that it would not
start it a second time (the record gives the reason and what that changed).
The layouts came out as runs slice-20 and top-15.

Both levels are signed off. The rebuild ended `SIGNOFF PASS` at
`sgdma_slice` (29 checks) and at `sgdma_top` (30 checks) with
`--record`, every own check passed, and the slice's `--release` run passed
too (30 checks). The top's `--release` run has not been run.

Release 1.1 mends five faults of release 1.0's RTL, the design review's
findings S25 and S28 to S31 (`runs/discarded_lookup_fix.rst`,
`runs/design_faults.rst`):

* The inbound mapper presents no lookup for a frame discarded in that
  cycle, so the walk's result can no longer be taken for the next frame
  (S25).
* An MBIST engine that has begun its test keeps its part of the core held
  until `rst_n`, whatever the start level does, so no held frame resumes on
  the SRAMs that the test overwrote (S28).
* An engine raises done 16 `clk` cycles after its fail bit is final, so a
  TAP capture that shows done also shows fail (S29).
* An outbound frame whose first beat leaves in the cycle of its tag's
  abort ends with all its beats, `dpN_tx_last` and `dpN_tx_error` (S30).
* Each drive port takes one end or abort at a time from a table of 16 in
  the top, so a port whose link stalls delays only its own commands and a
  COMMAND write never waits for a port (S31).

Release 1.0 (commit 39616cf, tagged `v1.0`, `runs/release_1_0.rst`) is
the previous release with both levels signed off.

## Targets and results

The table gives each target of the specification against the clean
rebuilds of the two releases. Sign-off figures are from each rebuild's
`--record` run (`runs/signoff.csv` holds release 1.1's), the others from
the own checks of the same run unless the row says otherwise. Cell counts
are synthesis's logic cells.

| Target | Limit | Release 1.0 (runs slice-17 and top-10) | Release 1.1 (runs slice-20 and top-15) |
|---|---|---|---|
| Slice cells (synthesis) | 34,000 (17,000 planned) | 27,105 | 27,138 |
| Top cells of its own (synthesis) | 28,000 (14,000 planned) | 25,903 | 27,298 |
| Tracker depth per port | 8 to 20 | 8 | 8 |
| Slice utilization at floorplan | 50% | 49.9% | 50.0% |
| Slice outline | about 2:1 | 1,013.3 x 2,022.3 um (2,049,156 um2) | the same |
| Top die | column of four slices | 1,893.1 x 8,161.0 um (15,449,790 um2) | the same |
| Setup and hold, every mode and corner | no negative slack | slice +0.149 / +0.101 ns; top +0.349 / +0.083 ns | slice +0.267 / +0.099 ns; top +0.411 / +0.093 ns |
| Flat timing across the hierarchy | no negative slack | top func +0.159 ns setup, +0.074 ns hold; shift hold +0.033 ns | top func +0.181 ns setup, +0.110 ns hold; shift hold +0.082 ns |
| Clock insertion, flat | 5.1 ns | 3.632 ns | 3.677 ns |
| Clock skew across all slices, flat | 0.6 ns | 0.302 ns over the slices' registers, 0.454 ns with the top's own | 0.402 ns over all 37,431 registers, 0.301 ns over the top's own |
| Static IR drop at 1.25 times, per level | 1.0% | slice 0.18% / 0.15%, top 0.56% / 0.60% (VDD / VSS) | slice 0.12% / 0.10%, top 0.55% / 0.58% |
| Static IR drop at 1.25 times, both levels | 2% | 0.74% / 0.74% | 0.66% / 0.68% |
| Supply EM, worst segment | 0.35 of the LEF DC limit at 1.25 times | slice 0.57 / 0.58, top 0.42 / 0.41 of the limit (VDD / VSS) | slice 0.39 / 0.37, top 0.32 / 0.41 of the limit |
| DRC and LVS | clean | clean at both levels (the kit's main rules; LVS of the top with the slice as a checked block) | clean at both levels (the kit's main rules; LVS of the top with the slice as a checked block) |
| Inbound rate, one slice | 91% or more | 99.2% | 99.2% |
| Outbound rate, one slice | 91% or more | 98.5% | 98.5% |
| Header to first host request | 12 cycles or fewer | 11 | 11 |
| Peak workload, aggregate AXI rate | | 32.65 Gb/s | 32.65 Gb/s |
| Bench runs passing on the RTL and both netlists | 12 of 12 | 12 of 12 at both levels, from three random starts and from all ones (`runs/release_1_0.rst`) | 12 of 12 at both levels, on the synthesized and final netlists, from three random starts and from all ones |
| Coverage, lines and branches | 90% | slice 98.8% / 97.7%, top 98.8% / 98.0% | slice 99.0% / 97.9%, top 98.9% / 98.0% |
| Mutants caught, all and control | 85%, 70% | slice 27 of 30 / 19 of 20, top 26 of 30 / 19 of 20 | slice 27 of 30 / 19 of 20, top 26 of 30 / 18 of 20 in the release run, 27 of 30 / 19 of 20 with the bench since (CI) |
| Scan chains shift | every chain | 20 chains: the top's four of 2,698 cells, the slices' sixteen of 1,668 or 1,669 | 20 chains: the top's four of 2,718 cells, the slices' sixteen of 1,668 or 1,671 |
| Control outputs known after reset | every output | 25 slice and 65 top outputs | 25 slice and 65 top outputs |
| Protocol models | pass | 7 configurations pass and every rule variant fails as expected (`make model`, not run in the rebuild) | not run in the rebuild; the models are unchanged since `make model` passed on commit b282706 (`runs/rebuild_b282706.rst`) |
| Protocol rules caught when broken | P2, P3, P4, P12 | 4 of 4 on assertions inside the RTL; P3 also at the ports (faults run, not in the rebuild) | 4 of 4 on assertions inside the RTL; P3 and P4 change the ports, P3 caught there (`make fault-ports`); the faults configuration was not run on this release |

The EM ratio is that of the worst supply segment's current density, at
1.25 times the workload's power, to the specification's 0.35 of the
technology LEF's DC limit.

## Open items

The items below are open in release 1.1. `signoff/pending` lists those
of the current commit with their reasons.

| Item | State |
|---|---|
| Top's `--release` run | Not yet run on any release. It takes about as long as the top's whole run (about three hours). The slice's passed on release 1.1. |
| Protocol rules P2, P4 and P12 | Broken, they are caught only by assertions inside the RTL, which gate-level simulation lacks. Traced at all 233 ports of the top (`make fault-ports`), P2 and P12 change nothing, and P4 changes only the order of two done log entries, which the interface leaves free (`runs/fault_ports.rst`). |
| Faults configuration | Not run on release 1.1 itself. `signoff/sgdma_slice_faults.toml` passed 9 of 9 on commit d9acce6, whose RTL is release 1.1's, with the bench since the release (`runs/frame_len_count.rst`). |
| Weaknesses of the directed cases | The cases of S28 to S31 leave parts unjudged, among them a TAP reset through `tms`, a failing SRAM in the top's engine and an abort joining its tag's queued end on more than one port (`runs/design_faults.rst`, section 3). Of the error log's causes only `FRAME_LEN`, `WRITE_RESP` and `READ_RESP` are counted, so a second entry of another cause passes, and the one zero-length transfer request goes to drive port 5 alone (`runs/frame_len_count.rst`, section 4). |
| Bench run `reorder` at seed 3 | It fails with `tag 3 spanned at most 7 elements, short of the limit of 8`: at that seed the random traffic does not reach the reorder limit. Sign-off runs the bench at seed 1. |
| Top's extra DRC rules and density | On the top's GDS of run top-14 the main rules and four of the six parts of extra rules ran clean; the front-end extra rules and the latch-up rules LU.c and LU.c1 did not end within the working day. The slice's extra rules pass. 12 density rules fail on the slice and 13 on the top for lack of fill, which the chip must add (`runs/decks_beyond_release.rst`, `doc/integration.rst`, section 7). |

Release 1.0 carries the five faults that release 1.1 mends, and its placed
slice utilization of 53.1% lay 0.1 point over the floorplan check's window
of 50% +/- 3; release 1.1 places the slice at 52.6%.

## Since release 1.1

The commits after the release change neither the RTL nor the layout. They
add to the bench the directed cases of S28 to S31 (`make design-faults`,
in `make test`), a check in the link-port model that fails a request
completed while one of its frames is open, and a phase of the `registers`
run with all 16 entries of the command table in use, which catches two
mutants that had survived (`runs/design_faults.rst`, section 5). With
them the top's mutant check catches 27 of 30 and 19 of 20 in CI. The
bench's model now also counts `FRAME_LEN` entries, each frame or request
of a bad length logged once, so that a zero-length request logged twice
fails the errors run (`runs/frame_len_count.rst`). The release's sign-off
bench ran without these changes.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the slice flow through placement with the flow's own
checks, equivalence of the placed slice against the RTL, early sign-off of
both levels, the floorplan check with its bad case, the own layout checks
on their bad cases, and the proofs of the mutants that change no port
(`make mutant-proofs`), the port traces of the protocol faults
(`make fault-ports`), and the directed cases of review findings S28 to S31
(`make design-faults`). The floorplan check must fail on exactly the items
listed in `tests/listed_misses/floorplan.txt`, which is now empty.

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on the slice with the project's own checks beside it
(scan shift through every chain, the four-state reset simulation, flat
timing of every mode at both corners, clock insertion and skew,
utilization, supply current density and static drop, and the strict
antenna check of the top's merged GDS), and then, once the slice's run has
passed, the top's run alone, all with `--record`. Each step's time and
peak memory go to `build/signoff-status/steps.csv`. Release 1.0's rebuild
took 4 h 07 min on 15 cores (`runs/release_1_0.rst`), release 1.1's
3 h 40 min with the top's run started beside the strict antenna check
(`runs/release_1_1.rst`); on a machine of 15 cores at 2.0 GHz every step
took about twice as long (`runs/rebuild_b282706.rst`). The top's DRC needs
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
